module cmb_ant_in #(
    parameter N = 8
) (
    input          clk,
    input          rst_n,
    input  [11:0]  ant_valid,
    input  [95:0]  ant_i,
    input  [95:0]  ant_q,
    input  [11:0]  lane_en,
    input  [11:0]  lane_en_next,
    input          status_clear,
    output         frame_start,
    output [11:0]  valid_enabled_next,
    output         spaced_next,
    output [191:0] write_sample,
    output [11:0]  lane_miss,
    output [15:0]  overrun
);

    localparam integer SPACING = N - 1;

    reg  [11:0] valid_pin;
    reg  [95:0] i_pin;
    reg  [95:0] q_pin;
    reg  [2:0]  gap;
    reg  [15:0] overrun_count;
    reg  [11:0] miss;

    wire [11:0] valid_enabled;
    wire        spaced;
    wire        any_valid;
    wire        overrun_now;
    wire [11:0] miss_now;

    // pin registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pin <= 12'd0;
            i_pin <= 96'd0;
            q_pin <= 96'd0;
        end else begin
            valid_pin <= ant_valid;
            i_pin <= ant_i;
            q_pin <= ant_q;
        end
    end

    // frame start and spacing
    assign valid_enabled = valid_pin & lane_en;
    assign spaced = gap == 3'd0;
    assign any_valid = |valid_enabled;
    assign frame_start = any_valid & spaced;
    assign overrun_now = any_valid & ~spaced;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gap <= 3'd0;
        else if (frame_start)
            gap <= SPACING[2:0];
        else if (gap != 3'd0)
            gap <= gap - 3'd1;
    end

    // decode for the next cycle
    // The valid ports feed this logic ahead of their pin registers, so that
    // each weight bank can hold the frame start in a register of its own.
    // Their input budget covers the wire to the banks.
    assign valid_enabled_next = ant_valid & lane_en_next;
    assign spaced_next = ~frame_start & (gap <= 3'd1);

    // samples to the rings, zero for a missing lane
    genvar a;
    generate
        for (a = 0; a < 12; a = a + 1) begin : lane
            assign write_sample[16*a +: 16] = valid_pin[a] ? {q_pin[8*a +: 8], i_pin[8*a +: 8]} : 16'd0;
        end
    endgenerate

    // status
    assign miss_now = {12{frame_start}} & lane_en & ~valid_pin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            overrun_count <= 16'd0;
        else if (status_clear)
            overrun_count <= {15'd0, overrun_now};
        else if (overrun_now && overrun_count != 16'hffff)
            overrun_count <= overrun_count + 16'd1;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            miss <= 12'd0;
        else if (status_clear)
            miss <= miss_now;
        else
            miss <= miss | miss_now;
    end

    assign lane_miss = miss;
    assign overrun = overrun_count;

endmodule
