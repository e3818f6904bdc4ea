module cmb_lms_error #(
    parameter NUM_MACS = 6
) (
    input                                       clk,
    input                                       rst_n,
    input   [18:1]                              frame_step,
    input   [11:0]                              gain,
    input   [3:0]                               mu_next,
    input   [((NUM_MACS == 8) ? 40 : 60)-1:0]   lane_sum_i,
    input   [((NUM_MACS == 8) ? 40 : 60)-1:0]   lane_sum_q,
    input   [23:0]                              array_i,
    input   [23:0]                              array_q,
    output  [47:0]                              error_sign,
    output  [8:0]                               dither,
    output reg                                  carry_set,
    output reg                                  carry_keep
);

    // E_a = G y - (1024 + G) y_a. The products P_a = (1024 + G) y_a are
    // formed as the antenna sums arrive and wait in free-running chains,
    // G y is their sum less 1024 y, and the signs come from comparing G y
    // with P_a at fixed chain positions in the cycles after it.
    localparam integer N = 48 / NUM_MACS;
    localparam integer UNITS = (NUM_MACS == 6) ? 2 : 4;
    localparam integer GROUPS = NUM_MACS / UNITS;
    localparam integer LANES = 12 / GROUPS;
    localparam integer HALVES = 4 / UNITS;
    localparam integer COMPARE = (N == 8) ? 4 : (N == 6) ? 3 : 1;
    localparam integer PUSH = 8 + N + COMPARE;
    localparam integer BROADCAST = (N == 4) ? 1 : 2;

    reg  [12:0] factor;
    reg  [47:0] queue_0;
    reg  [47:0] queue_1;
    reg  [47:0] queue_2;
    reg  [1:0]  count;
    reg  [48*BROADCAST-1:0] stage;
    reg  [15:0] lfsr;
    reg  [14:0] lfsr_out;
    reg  [20:19] late_step;

    wire [47:0] pushed;
    wire [5:0]  wide_mask;
    wire [20:1] step;

    // The pass ends after edge 18, so the steps are extended by two.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            late_step <= 2'd0;
        else
            late_step <= {late_step[19], frame_step[18]};
    end

    assign step = {late_step, frame_step};

    // gain of the pass, captured before the first product
    always @(posedge clk) begin
        if (step[6 + HALVES])
            factor <= {1'b0, gain} + 13'd1024;
    end

    genvar g;
    genvar r;
    genvar e;
    generate
        if (HALVES == 2) begin : alternating_product
            // One multiplier a group takes I and then Q of each antenna sum,
            // entry e (I for even e) reaching the chain head at edge 9 + e.
            localparam integer ENTRIES = 2*LANES;
            localparam integer PER = ENTRIES / COMPARE;

            wire [GROUPS*33-1:0] head;
            wire [35:0] head_sum;
            wire [35:0] result;
            wire        kind_q;
            wire        first;
            wire        last;
            wire        read_q;

            reg  [35:0] partial_i;
            reg  [35:0] partial_q;
            reg  [35:0] gy_i;
            reg  [35:0] gy_q;

            for (g = 0; g < GROUPS; g = g + 1) begin : group
                reg  [19:0] held_q;
                reg  [32:0] chain [0:ENTRIES-1];
                wire [19:0] operand;
                wire        take_i;
                integer     s;

                wire [LANES-1:0] fresh;
                for (e = 0; e < LANES; e = e + 1) begin : slot
                    assign fresh[e] = step[9 + 2*e];
                end
                assign take_i = |fresh;

                always @(posedge clk)
                    held_q <= lane_sum_q[g*20 +: 20];

                assign operand = take_i ? lane_sum_i[g*20 +: 20] : held_q;

                always @(posedge clk) begin
                    chain[0] <= $signed(operand) * $signed({1'b0, factor});
                    for (s = 1; s < ENTRIES; s = s + 1)
                        chain[s] <= chain[s-1];
                end

                assign head[g*33 +: 33] = chain[0];

                // compare, comparator r reading position COMPARE*(r + 1) - 1
                for (r = 0; r < PER; r = r + 1) begin : compare
                    wire [35:0] gy = read_q ? gy_q : gy_i;
                    wire [32:0] entry = chain[COMPARE*(r + 1) - 1];
                    wire [35:0] product = {{3{entry[32]}}, entry};
                    wire [1:0]  sign_now = {$signed(gy) < $signed(product), gy != product};
                    reg  [1:0]  history [0:COMPARE-2];
                    integer     h;

                    always @(posedge clk) begin
                        history[0] <= sign_now;
                        for (h = 1; h < COMPARE - 1; h = h + 1)
                            history[h] <= history[h-1];
                    end

                    // entry ENTRIES - COMPARE*(r + 1) + i is read in compare cycle i
                    for (e = 0; e < COMPARE; e = e + 1) begin : field
                        localparam integer ENTRY = ENTRIES - COMPARE*(r + 1) + e;
                        localparam integer LANE = g*LANES + ENTRY/2;
                        localparam integer FIELD = 4*LANE + 2*(ENTRY % 2);
                        if (e == COMPARE - 1) begin : now
                            assign pushed[FIELD +: 2] = sign_now;
                        end else begin : earlier
                            assign pushed[FIELD +: 2] = history[COMPARE-2-e];
                        end
                    end
                end
            end

            // running sums, I at even and Q at odd entries
            // G y = sum of P_a - 1024 y, completed at edges 16 (I) and 17 (Q).
            wire [35:0] sum_in [0:GROUPS];
            assign sum_in[0] = 36'd0;
            for (g = 0; g < GROUPS; g = g + 1) begin : head_add
                assign sum_in[g+1] = sum_in[g] + {{3{head[g*33 + 32]}}, head[g*33 +: 33]};
            end
            assign head_sum = sum_in[GROUPS];

            wire [ENTRIES/2-1:0] odd_entry;
            for (e = 0; e < ENTRIES/2; e = e + 1) begin : odd
                assign odd_entry[e] = step[11 + 2*e];
            end
            assign kind_q = |odd_entry;

            // Q entries are read in the odd compare cycles
            wire [COMPARE/2-1:0] odd_read;
            for (e = 0; e < COMPARE/2; e = e + 1) begin : odd_compare
                assign odd_read[e] = step[PUSH - COMPARE + 2 + 2*e];
            end
            assign read_q = |odd_read;
            assign first = step[10] | step[11];
            assign last = step[8 + 2*LANES] | step[9 + 2*LANES];

            wire [35:0] base = first ? 36'd0 : kind_q ? partial_q : partial_i;
            wire [23:0] array_sum = kind_q ? array_q : array_i;
            wire [35:0] scaled_array = last ? {{2{array_sum[23]}}, array_sum, 10'd0} : 36'd0;
            assign result = base + head_sum - scaled_array;

            always @(posedge clk) begin
                if (kind_q)
                    partial_q <= result;
                else
                    partial_i <= result;
                if (last & ~kind_q)
                    gy_i <= result;
                if (last & kind_q)
                    gy_q <= result;
            end
        end else begin : parallel_product
            // Two multipliers a group, entry e of each part reaching the
            // chain head at edge 8 + e.
            localparam integer ENTRIES = LANES;
            localparam integer PER = ENTRIES / COMPARE;

            wire [GROUPS*66-1:0] head;
            wire first;
            wire last;

            reg  [35:0] partial_i;
            reg  [35:0] partial_q;
            reg  [35:0] gy_i;
            reg  [35:0] gy_q;

            for (g = 0; g < GROUPS; g = g + 1) begin : group
                reg  [32:0] chain_i [0:ENTRIES];
                reg  [32:0] chain_q [0:ENTRIES];
                integer     s;

                always @(posedge clk) begin
                    chain_i[0] <= $signed(lane_sum_i[g*20 +: 20]) * $signed({1'b0, factor});
                    chain_q[0] <= $signed(lane_sum_q[g*20 +: 20]) * $signed({1'b0, factor});
                    for (s = 1; s <= ENTRIES; s = s + 1) begin
                        chain_i[s] <= chain_i[s-1];
                        chain_q[s] <= chain_q[s-1];
                    end
                end

                assign head[g*66 +: 33] = chain_i[0];
                assign head[g*66 + 33 +: 33] = chain_q[0];

                // compare, comparator r reading position COMPARE*(r + 1)
                for (r = 0; r < PER; r = r + 1) begin : compare
                    wire [32:0] entry_i = chain_i[COMPARE*(r + 1)];
                    wire [32:0] entry_q = chain_q[COMPARE*(r + 1)];
                    wire [35:0] product_i = {{3{entry_i[32]}}, entry_i};
                    wire [35:0] product_q = {{3{entry_q[32]}}, entry_q};
                    wire [3:0]  sign_now = {$signed(gy_q) < $signed(product_q), gy_q != product_q, $signed(gy_i) < $signed(product_i), gy_i != product_i};

                    // entry ENTRIES - COMPARE*(r + 1) + i is read in compare cycle i
                    if (COMPARE > 1) begin : delayed
                        reg  [3:0] history [0:COMPARE-2];
                        integer    h;

                        always @(posedge clk) begin
                            history[0] <= sign_now;
                            for (h = 1; h < COMPARE - 1; h = h + 1)
                                history[h] <= history[h-1];
                        end

                        for (e = 0; e < COMPARE; e = e + 1) begin : field
                            localparam integer LANE = g*LANES + ENTRIES - COMPARE*(r + 1) + e;
                            if (e == COMPARE - 1) begin : now
                                assign pushed[4*LANE +: 4] = sign_now;
                            end else begin : earlier
                                assign pushed[4*LANE +: 4] = history[COMPARE-2-e];
                            end
                        end
                    end else begin : direct
                        localparam integer LANE = g*LANES + ENTRIES - (r + 1);
                        assign pushed[4*LANE +: 4] = sign_now;
                    end
                end
            end

            // running sums, G y = sum of P_a - 1024 y completed at edge 8 + N
            wire [35:0] sum_i [0:GROUPS];
            wire [35:0] sum_q [0:GROUPS];
            assign sum_i[0] = first ? 36'd0 : partial_i;
            assign sum_q[0] = first ? 36'd0 : partial_q;
            for (g = 0; g < GROUPS; g = g + 1) begin : head_add
                assign sum_i[g+1] = sum_i[g] + {{3{head[g*66 + 32]}}, head[g*66 +: 33]};
                assign sum_q[g+1] = sum_q[g] + {{3{head[g*66 + 65]}}, head[g*66 + 33 +: 33]};
            end
            assign first = step[9];
            assign last = step[8 + N];

            always @(posedge clk) begin
                partial_i <= sum_i[GROUPS];
                partial_q <= sum_q[GROUPS];
                if (last) begin
                    gy_i <= sum_i[GROUPS] - {{2{array_i[23]}}, array_i, 10'd0};
                    gy_q <= sum_q[GROUPS] - {{2{array_q[23]}}, array_q, 10'd0};
                end
            end
        end
    endgenerate

    // sign queue, three entries of zero signs after reset
    // Each pass start takes the head for its update and each pass pushes
    // its own signs, so the head at pass m holds the signs of pass m - 3.
    // The pass start reaches the queue from a copy of its own, because the
    // sequencer's step register is placed among the tap lines it shifts.
    wire        pop;
    wire        push = step[PUSH];
    reg  [47:0] next_0;

    cmb_duplicate pop_copy (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (frame_step[3]),
        .q     (pop)
    );

    reg  [47:0] next_1;
    reg  [47:0] next_2;
    reg  [1:0]  next_count;

    always @* begin
        next_0 = queue_0;
        next_1 = queue_1;
        next_2 = queue_2;
        next_count = count;
        if (pop) begin
            next_0 = queue_1;
            next_1 = queue_2;
            next_count = count - 2'd1;
        end
        if (push) begin
            case (next_count)
                2'd0:    next_0 = pushed;
                2'd1:    next_1 = pushed;
                default: next_2 = pushed;
            endcase
            next_count = next_count + 2'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_0 <= 48'd0;
            queue_1 <= 48'd0;
            queue_2 <= 48'd0;
            count <= 2'd3;
        end else begin
            queue_0 <= next_0;
            queue_1 <= next_1;
            queue_2 <= next_2;
            count <= next_count;
        end
    end

    // broadcast stages to the weight banks
    // At N = 4 the loop is one cycle short for a second stage.
    generate
        if (BROADCAST == 2) begin : two_stages
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    stage <= 96'd0;
                else
                    stage <= {stage[47:0], queue_0};
            end
        end else begin : one_stage
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    stage <= 48'd0;
                else
                    stage <= queue_0;
            end
        end
    endgenerate

    assign error_sign = stage[48*BROADCAST-1 -: 48];

    // dither, stepped at every pass start after its use
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lfsr <= 16'hace1;
            lfsr_out <= 15'h2ce1;
        end else begin
            if (pop)
                lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
            lfsr_out <= lfsr[14:0];
        end
    end

    // For mu above 9 the carry into bit mu passes bits 9 to mu - 1 of the
    // dither, which every unit sees as the same sign bits of its step.
    // Both carries are registered from the values that lfsr_out and mu take
    // at the same edge, so they match them in every cycle.
    genvar m;
    generate
        for (m = 0; m < 6; m = m + 1) begin : wide
            assign wide_mask[m] = mu_next > 4'd9 + m;
        end
    endgenerate

    assign dither = lfsr_out[8:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carry_set <= 1'b0;
            carry_keep <= 1'b1;
        end else begin
            carry_set <= |(lfsr[14:9] & wide_mask);
            carry_keep <= &(lfsr[14:9] | ~wide_mask);
        end
    end

endmodule
