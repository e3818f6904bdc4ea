module cmb_cdc (
    input               clk,
    input               rst_sync_n,
    input               hclk,
    input               hresetn,
    input               test_mode,

    input               commit_req,
    input               read_req,
    input               read_status,
    input       [6:0]   read_index,
    input       [11:0]  bank_lane_en,
    input               bank_adapt_en,
    input       [3:0]   bank_mu,
    input       [11:0]  bank_gain,
    input       [3:0]   bank_shift,
    input       [107:0] bank_delay,
    input       [47:0]  bank_frac,
    output              commit_ack,
    output              read_ack,
    output              sample_reset_seen,
    output reg  [27:0]  read_hold,

    input               commit_due,
    input               commit_now,
    input               read_now,
    input       [1727:0] weights,
    input       [11:0]  lane_miss,
    input       [15:0]  overrun,
    output              commit_pending,
    output              read_pending,
    output              status_clear,
    output reg  [11:0]  cfg_lane_en,
    output      [11:0]  cfg_lane_en_next,
    output reg          cfg_adapt_en,
    output      [3:0]   cfg_mu_next,
    output reg  [11:0]  cfg_gain,
    output reg  [3:0]   cfg_shift,
    output reg  [107:0] cfg_delay,
    output reg  [47:0]  cfg_frac
);

    wire commit_toggle;
    wire read_toggle;
    wire fabric_run;
    wire commit_ack_synced;
    wire read_ack_synced;
    wire sample_running;

    reg sample_active;
    reg fabric_reset_seen;
    reg [3:0] ignore_count;
    reg commit_taken;
    reg read_taken;
    reg [3:0] cfg_mu;
    reg [1:0] commit_ack_delay;
    reg [1:0] read_ack_delay;

    // requests and fabric reset state into clk
    cmb_sync #(.STAGES(4)) commit_req_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (commit_req),
        .q     (commit_toggle)
    );

    cmb_sync #(.STAGES(4)) read_req_sync (
        .clk   (clk),
        .rst_n (1'b1),
        .d     (read_req),
        .q     (read_toggle)
    );

    cmb_reset_sync fabric_reset_sync (
        .clk        (clk),
        .rst_n      (hresetn),
        .test_mode  (test_mode),
        .rst_sync_n (fabric_run)
    );

    // acknowledges and sample reset state into hclk
    cmb_sync #(.STAGES(2)) commit_ack_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (commit_taken),
        .q     (commit_ack_synced)
    );

    cmb_sync #(.STAGES(2)) read_ack_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (read_taken),
        .q     (read_ack_synced)
    );

    always @(posedge clk or negedge rst_sync_n)
        if (!rst_sync_n)
            sample_active <= 1'b0;
        else
            sample_active <= 1'b1;

    // not reset by hresetn, or a fabric reset would pass for a sample reset
    cmb_sync #(.STAGES(2)) sample_state_sync (
        .clk   (hclk),
        .rst_n (1'b1),
        .d     (sample_active),
        .q     (sample_running)
    );

    assign sample_reset_seen = ~sample_running;

    // a sample reset clears the taken toggles at once, while its state can
    // reach hclk up to two edges later through its own synchronizer, so the
    // acknowledges are delayed by two registers and the reset is seen first
    always @(posedge hclk or negedge hresetn)
        if (!hresetn) begin
            commit_ack_delay <= 2'b00;
            read_ack_delay <= 2'b00;
        end else begin
            commit_ack_delay <= {commit_ack_delay[0], commit_ack_synced};
            read_ack_delay <= {read_ack_delay[0], read_ack_synced};
        end

    assign commit_ack = commit_ack_delay[1];
    assign read_ack = read_ack_delay[1];

    // a toggle that the hclk side clears on seeing a short sample reset can
    // leave the request synchronizers up to about 54 ns after the release, so
    // requests stay closed for ten cycles after it, and for four cycles after
    // a fabric reset ends
    always @(posedge clk or negedge rst_sync_n)
        if (!rst_sync_n) begin
            fabric_reset_seen <= 1'b0;
            ignore_count <= 4'd10;
        end else begin
            fabric_reset_seen <= ~fabric_run;
            if (fabric_reset_seen)
                ignore_count <= 4'd4;
            else if (ignore_count != 4'd0)
                ignore_count <= ignore_count - 4'd1;
        end

    wire requests_open = ~fabric_reset_seen & (ignore_count == 4'd0);

    assign commit_pending = requests_open & (commit_toggle ^ commit_taken);
    assign read_pending = requests_open & (read_toggle ^ read_taken);

    wire commit_copy = commit_now & commit_pending;
    wire read_copy = read_now & read_pending;

    assign status_clear = read_copy & read_status;

    // either reset leaves the toggles at 0, so the taken copies are held at 0
    // while requests are closed and an early request waits instead of being
    // absorbed
    always @(posedge clk or negedge rst_sync_n)
        if (!rst_sync_n) begin
            commit_taken <= 1'b0;
            read_taken <= 1'b0;
        end else if (!requests_open) begin
            commit_taken <= 1'b0;
            read_taken <= 1'b0;
        end else begin
            if (commit_copy)
                commit_taken <= commit_toggle;
            if (read_copy)
                read_taken <= read_toggle;
        end

    // configuration copy
    always @(posedge clk or negedge rst_sync_n)
        if (!rst_sync_n) begin
            cfg_lane_en <= 12'd0;
            cfg_adapt_en <= 1'b0;
            cfg_mu <= 4'd0;
            cfg_gain <= 12'd0;
            cfg_shift <= 4'd0;
            cfg_delay <= 108'd0;
            cfg_frac <= 48'd0;
        end else if (commit_copy) begin
            cfg_lane_en <= bank_lane_en;
            cfg_adapt_en <= bank_adapt_en;
            cfg_mu <= bank_mu;
            cfg_gain <= bank_gain;
            cfg_shift <= bank_shift;
            cfg_delay <= bank_delay;
            cfg_frac <= bank_frac;
        end

    assign cfg_mu_next = commit_copy ? bank_mu : cfg_mu;

    // The frame start is left out of this select, which keeps the pin
    // registers' decode off the path. A frame start withholds the copy, but
    // it also holds off a frame in the next cycle, so the next cycle's frame
    // decode never uses these enables then.
    assign cfg_lane_en_next = commit_due ? bank_lane_en : cfg_lane_en;

    // read hold
    wire [17:0] weight_word = weights[read_index * 18 +: 18];
    wire [27:0] hold_word = read_status ? {overrun, lane_miss} : {{10{weight_word[17]}}, weight_word};

    always @(posedge clk)
        if (read_copy)
            read_hold <= hold_word;

endmodule
