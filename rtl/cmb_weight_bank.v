module cmb_weight_bank #(
    parameter NUM_MACS = 6
) (
    input           clk,
    input           rst_n,
    input           scan_en,
    input   [4:1]   frame_step,
    input           commit_now,
    input           commit_ready_next,
    input           lane_en,
    input           adapt_en,
    input   [3:0]   bank_mu,
    input           bank_lane_en,
    input           bank_reload,
    input   [3:0]   bank_frac,
    input   [63:0]  tap_sample,
    input   [3:0]   tap_valid,
    input   [3:0]   error_sign,
    input   [8:0]   dither,
    input           carry_set,
    input           carry_keep,
    output  [143:0] weights
);

    // The eight updates are computed on WAYS units in PHASES cycles before
    // the pass start. A unit forms the sign-weighted sample and the dither
    // carries in one cycle, and registers the weight operand in the same
    // cycle, then applies them in the next. The apply stage uses mu, which
    // an idle copy can change as late as edge 0, so its first phase ends at
    // edge 1.
    localparam integer N = 48 / NUM_MACS;
    localparam integer PHASES = (N == 8) ? 4 : (N == 6) ? 2 : 1;
    localparam integer WAYS = 8 / PHASES;

    wire [PHASES-1:0] form_phase;
    wire [WAYS*18-1:0] next;
    wire [143:0] weight;
    wire [143:0] loading;
    wire [143:0] staged;
    wire [71:0] seed;
    reg  [9:0] mu_select;
    wire seed_ok;
    wire seed_now;
    reg  seed_planned;
    reg  weight_enable;
    wire weight_clk;

    // The weight-write add covers the low ten bits only, and the upper bits
    // are chosen from w - 1, w and w + 1.

    // step size
    // Each bank keeps its own copy of mu, loaded with the configuration, so
    // that the weight-write path starts next to the bank. The load waits for
    // the lane's own enable, which keeps the twelve copies apart in
    // synthesis; a disabled lane never updates, and the commit that enables
    // it loads mu. The copy is one-hot, so that the shift and the rounding
    // carry are one AND-OR level. A step of 10 bits shifted by 9 or more
    // leaves only its sign, so mu of 9 to 15 share the last select.
    always @(posedge clk or negedge rst_n)
        if (!rst_n)
            mu_select <= 10'd1;
        else if (commit_now & bank_lane_en)
            mu_select <= (bank_mu > 4'd8) ? 10'h200 : (10'd1 << bank_mu);

    // phase selects, phase 0 by default
    genvar p;
    generate
        for (p = 1; p < PHASES; p = p + 1) begin : phase
            assign form_phase[p] = frame_step[4 - PHASES + p];
        end
        if (PHASES > 1) begin : phase_default
            assign form_phase[0] = ~|form_phase[PHASES-1:1];
        end else begin : phase_single
            assign form_phase[0] = 1'b1;
        end
    endgenerate

    // update units
    // Way k handles component p*WAYS + k in phase p, which is tap
    // (p*WAYS + k)/2, real part for even k and imaginary part for odd k.
    genvar k;
    generate
        for (k = 0; k < WAYS; k = k + 1) begin : way
            localparam IMAG = (k % 2) == 1;

            reg  [15:0] x;
            reg  [17:0] operand;
            reg  [17:0] w;
            reg  [9:0]  formed_step;
            reg  [9:0]  formed_carry;

            wire [7:0]  x_first;
            wire [7:0]  x_second;
            wire        nz_first;
            wire        neg_first;
            wire        nz_second;
            wire        neg_second;
            wire [7:0]  part_first;
            wire [7:0]  part_second;
            wire [9:0]  step;
            wire [9:0]  dithered;
            wire [9:0]  carry;
            reg  [9:0]  step_shifted;
            reg  [9:0]  shifted;
            (* keep *) wire        round_early;
            (* keep *) wire        round_set;
            (* keep *) wire        round_keep;
            (* keep *) wire        round;
            (* keep *) wire [5:0]  bottom_plain;
            (* keep *) wire [5:0]  bottom_rounded;
            (* keep *) wire [5:0]  top_plain;
            (* keep *) wire [5:0]  top_carried;
            wire [6:0]  bottom_wide;
            wire [6:0]  top_wide;
            wire [5:0]  bottom;
            wire [10:0] low;
            wire [8:0]  high;
            wire [8:0]  high_up;
            wire [8:0]  high_down;
            (* keep *) wire [8:0]  upper_carry;
            (* keep *) wire [8:0]  upper_plain;
            (* keep *) wire        big_carry;
            (* keep *) wire        big_plain;
            (* keep *) wire        near_carry;
            (* keep *) wire        near_plain;
            (* keep *) wire        under_carry;
            (* keep *) wire        under_plain;
            wire        ones;
            wire [8:0]  upper;
            wire        over;
            wire        under;

            integer i;

            // sample of this phase, taps 2 to 5 before the shift
            always @* begin
                x = 16'd0;
                for (i = 0; i < PHASES; i = i + 1)
                    if (form_phase[i])
                        x = x | tap_sample[((i*WAYS + k)/2)*16 +: 16];
            end

            // uI = sr xr + si xi, uQ = si xr - sr xi
            // error_sign is {Q negative, Q nonzero, I negative, I nonzero}
            assign x_first = x[7:0];
            assign x_second = x[15:8];
            if (IMAG) begin : quadrature
                assign nz_first = error_sign[2];
                assign neg_first = error_sign[3];
                assign nz_second = error_sign[0];
                assign neg_second = ~error_sign[1];
            end else begin : in_phase
                assign nz_first = error_sign[0];
                assign neg_first = error_sign[1];
                assign nz_second = error_sign[2];
                assign neg_second = error_sign[3];
            end

            // A negated term is its complement plus one. The first one is
            // added here, the second enters the dither carries.
            assign part_first = {8{nz_first}} & (x_first ^ {8{neg_first}});
            assign part_second = {8{nz_second}} & (x_second ^ {8{neg_second}});
            assign step = {{2{part_first[7]}}, part_first} + {{2{part_second[7]}}, part_second} + {9'd0, nz_first & neg_first};

            // carries into bits 0 to 9 of step + lfsr + second carry
            assign dithered = {1'b0, step[8:0]} + {1'b0, dither} + {9'd0, nz_second & neg_second};
            assign carry = dithered ^ {1'b0, step[8:0] ^ dither};

            always @(posedge clk) begin
                formed_step <= step;
                formed_carry <= carry;
            end

            // weight of the next phase
            // The operand is taken a cycle ahead, so that the phase select
            // stays off the weight-write path. A seed load on the same edge
            // (an idle copy at edge 0) passes its seed straight to the
            // operand.
            always @* begin
                operand = 18'd0;
                for (i = 0; i < PHASES; i = i + 1)
                    if (form_phase[i])
                        operand = operand | loading[(i*WAYS + k)*18 +: 18];
            end

            always @(posedge clk)
                w <= operand;

            // w + ((u + d) >>> mu), the carry into bit mu taking the place of d
            // The shift is assigned alone, because an unsigned operand in
            // the same expression would make it a logical shift.
            always @* begin
                shifted = 10'd0;
                for (i = 0; i < 10; i = i + 1) begin
                    step_shifted = $signed(formed_step) >>> i;
                    shifted = shifted | ({10{mu_select[i]}} & step_shifted);
                end
            end

            // rounding carry
            assign round_early = (|(mu_select[8:0] & formed_carry[8:0])) | (mu_select[9] & formed_step[9] & formed_carry[9]);
            assign round_set = mu_select[9] & formed_step[9];
            assign round_keep = mu_select[9] & ~formed_step[9] & formed_carry[9];
            assign round = round_early | (round_set & carry_set) | (round_keep & carry_keep);

            // low ten bits
            // Synthesis maps this logic for area and turns a select behind an
            // add back into a carry that ripples through it. Each half of the
            // add is therefore formed for both carries in, and the sums are
            // kept, so that the rounding carry and the carry out of the bottom
            // half only select. A carry in enters through an extra low bit,
            // so that no sum is built as an increment of another.
            assign bottom_plain = {1'b0, w[4:0]} + {1'b0, shifted[4:0]};
            assign bottom_wide = {1'b0, w[4:0], 1'b1} + {1'b0, shifted[4:0], 1'b1};
            assign bottom_rounded = bottom_wide[6:1];
            assign top_plain = {1'b0, w[9:5]} + {1'b0, shifted[9:5]};
            assign top_wide = {1'b0, w[9:5], 1'b1} + {1'b0, shifted[9:5], 1'b1};
            assign top_carried = top_wide[6:1];

            assign bottom = round ? bottom_rounded : bottom_plain;
            assign low = bottom[5] ? {top_carried, bottom[4:0]} : {top_plain, bottom[4:0]};

            // upper bits and limit flags for either carry out of bit 9
            assign high = {w[17], w[17:10]};
            assign high_up = high + 9'd1;
            assign high_down = high - 9'd1;
            assign upper_carry = shifted[9] ? high : high_up;
            assign upper_plain = shifted[9] ? high_down : high;

            // limits -131072 and +130943
            assign big_carry = ~upper_carry[8] & upper_carry[7];
            assign big_plain = ~upper_plain[8] & upper_plain[7];
            assign near_carry = ~upper_carry[8] & (&upper_carry[6:0]);
            assign near_plain = ~upper_plain[8] & (&upper_plain[6:0]);
            assign under_carry = upper_carry[8] & ~upper_carry[7];
            assign under_plain = upper_plain[8] & ~upper_plain[7];
            assign ones = &low[9:7];

            assign upper = low[10] ? upper_carry : upper_plain;
            assign over = low[10] ? (big_carry | (near_carry & ones)) : (big_plain | (near_plain & ones));
            assign under = low[10] ? under_carry : under_plain;
            assign next[k*18 +: 18] = over ? 18'h1ff7f : under ? 18'h20000 : {upper[7:0], low[9:0]};
        end
    endgenerate

    // results of the earlier phases wait in a chain until the pass start
    genvar c;
    generate
        if (PHASES > 1) begin : chain
            reg [WAYS*18-1:0] stage [0:PHASES-2];
            integer s;

            always @(posedge clk) begin
                stage[0] <= next;
                for (s = 1; s < PHASES - 1; s = s + 1)
                    stage[s] <= stage[s-1];
            end

            for (c = 0; c < 8; c = c + 1) begin : component
                if (c / WAYS == PHASES - 1) begin : direct
                    assign staged[c*18 +: 18] = next[(c % WAYS)*18 +: 18];
                end else begin : waited
                    assign staged[c*18 +: 18] = stage[PHASES-2-c/WAYS][(c % WAYS)*18 +: 18];
                end
            end
        end else begin : direct
            assign staged = next;
        end
    endgenerate

    // weight clock
    // The gate enable is registered a cycle ahead, so that the gated branch
    // can be clocked as early as its insertion delay needs. A copy at a pass
    // start is known then, but an idle copy can still be withheld by a frame
    // start in its own cycle. The clock then runs with no copy, and the
    // weights keep their value on that edge.
    assign seed_ok = bank_lane_en & (~lane_en | bank_reload);
    assign seed_now = commit_now & seed_ok;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seed_planned <= 1'b0;
            weight_enable <= 1'b0;
        end else begin
            seed_planned <= commit_ready_next & seed_ok;
            weight_enable <= (frame_step[3] & lane_en & adapt_en & (&tap_valid)) | (commit_ready_next & seed_ok);
        end
    end

    cmb_clock_gate weight_gate (
        .clk         (clk),
        .enable      (weight_enable),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    cmb_seed_rom seed_rom (
        .fraction (bank_frac),
        .seed     (seed)
    );

    // weights, a seed load taking the place of the update
    generate
        for (c = 0; c < 8; c = c + 1) begin : weight_reg
            wire [17:0] seed_value;
            reg  [17:0] value;

            if ((c % 2) == 1) begin : quadrature
                assign seed_value = 18'd0;
            end else begin : in_phase
                assign seed_value = seed[(c/2)*18 +: 18];
            end

            assign loading[c*18 +: 18] = seed_now ? seed_value : value;

            always @(posedge weight_clk or negedge rst_n) begin
                if (!rst_n)
                    value <= 18'd0;
                else if (seed_planned)
                    value <= loading[c*18 +: 18];
                else
                    value <= staged[c*18 +: 18];
            end

            assign weight[c*18 +: 18] = value;
        end
    endgenerate

    assign weights = weight;

endmodule
