module echinacea #(
    parameter NUM_MACS = 6
) (
    input          clk,
    input          rst_n,
    input          hclk,
    input          hresetn,

    input  [11:0]  ant_valid,
    input  [95:0]  ant_i,
    input  [95:0]  ant_q,

    output         comb_valid,
    output [15:0]  comb_i,
    output [15:0]  comb_q,

    input          ahb_hsel,
    input  [11:0]  ahb_haddr,
    input  [1:0]   ahb_htrans,
    input          ahb_hwrite,
    input  [2:0]   ahb_hsize,
    input  [31:0]  ahb_hwdata,
    input          ahb_hready,
    output [31:0]  ahb_hrdata,
    output         ahb_hreadyout,
    output         ahb_hresp,

    input          test_mode,
    input          scan_en,
    input  [7:0]   scan_in,
    output [7:0]   scan_out
);

    localparam integer N = 48 / NUM_MACS;
    localparam integer SUM_WIDTH = (NUM_MACS == 8) ? 40 : 60;

    wire           rst_sync_n;

    wire           commit_req;
    wire           read_req;
    wire           read_status;
    wire [6:0]     read_index;
    wire           commit_ack;
    wire           read_ack;
    wire           sample_reset_seen;
    wire [27:0]    read_hold;
    wire [11:0]    bank_lane_en;
    wire           bank_adapt_en;
    wire [11:0]    bank_reload;
    wire [3:0]     bank_mu;
    wire [11:0]    bank_gain;
    wire [3:0]     bank_shift;
    wire [107:0]   bank_delay;
    wire [47:0]    bank_frac;

    wire           commit_pending;
    wire           read_pending;
    wire           status_clear;
    wire [11:0]    cfg_lane_en;
    wire [11:0]    cfg_lane_en_next;
    wire           cfg_adapt_en;
    wire [3:0]     cfg_mu_next;
    wire [11:0]    cfg_gain;
    wire [3:0]     cfg_shift;
    wire [107:0]   cfg_delay;
    wire [47:0]    cfg_frac;

    wire           frame_start;
    wire [11:0]    valid_enabled_next;
    wire           spaced_next;
    wire [191:0]   write_sample;
    wire [11:0]    lane_miss;
    wire [15:0]    overrun;
    wire [18:1]    frame_step;
    wire [8:0]     write_pointer_next;
    wire [26:0]    channel_write_pointer;
    wire [2:0]     channel_read_slot;
    wire [2:0]     channel_shift;
    wire           idle;
    wire           commit_ready_next;
    wire           commit_due;
    wire           commit_now;
    wire           read_now;

    wire [1151:0]  tap_sample;
    wire [71:0]    tap_valid;
    wire [1727:0]  weights;
    wire [NUM_MACS*56-1:0] products;
    wire [SUM_WIDTH-1:0] lane_sum_i;
    wire [SUM_WIDTH-1:0] lane_sum_q;
    wire [23:0]    array_i;
    wire [23:0]    array_q;
    wire [47:0]    error_sign;
    wire [8:0]     dither;
    wire           carry_set;
    wire           carry_keep;

    // sample-domain reset
    cmb_reset_sync sample_reset (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    // register port and crossings
    cmb_ahb_regs #(
        .NUM_MACS (NUM_MACS)
    ) regs (
        .hclk              (hclk),
        .hresetn           (hresetn),
        .ahb_hsel          (ahb_hsel),
        .ahb_haddr         (ahb_haddr),
        .ahb_htrans        (ahb_htrans),
        .ahb_hwrite        (ahb_hwrite),
        .ahb_hsize         (ahb_hsize),
        .ahb_hwdata        (ahb_hwdata),
        .ahb_hready        (ahb_hready),
        .ahb_hrdata        (ahb_hrdata),
        .ahb_hreadyout     (ahb_hreadyout),
        .ahb_hresp         (ahb_hresp),
        .commit_req        (commit_req),
        .read_req          (read_req),
        .read_status       (read_status),
        .read_index        (read_index),
        .commit_ack        (commit_ack),
        .read_ack          (read_ack),
        .sample_reset_seen (sample_reset_seen),
        .read_hold         (read_hold),
        .bank_lane_en      (bank_lane_en),
        .bank_adapt_en     (bank_adapt_en),
        .bank_reload       (bank_reload),
        .bank_mu           (bank_mu),
        .bank_gain         (bank_gain),
        .bank_shift        (bank_shift),
        .bank_delay        (bank_delay),
        .bank_frac         (bank_frac)
    );

    cmb_cdc cdc (
        .clk               (clk),
        .rst_sync_n        (rst_sync_n),
        .hclk              (hclk),
        .hresetn           (hresetn),
        .test_mode         (test_mode),
        .commit_req        (commit_req),
        .read_req          (read_req),
        .read_status       (read_status),
        .read_index        (read_index),
        .bank_lane_en      (bank_lane_en),
        .bank_adapt_en     (bank_adapt_en),
        .bank_mu           (bank_mu),
        .bank_gain         (bank_gain),
        .bank_shift        (bank_shift),
        .bank_delay        (bank_delay),
        .bank_frac         (bank_frac),
        .commit_ack        (commit_ack),
        .read_ack          (read_ack),
        .sample_reset_seen (sample_reset_seen),
        .read_hold         (read_hold),
        .commit_due        (commit_due),
        .commit_now        (commit_now),
        .read_now          (read_now),
        .weights           (weights),
        .lane_miss         (lane_miss),
        .overrun           (overrun),
        .commit_pending    (commit_pending),
        .read_pending      (read_pending),
        .status_clear      (status_clear),
        .cfg_lane_en       (cfg_lane_en),
        .cfg_lane_en_next  (cfg_lane_en_next),
        .cfg_adapt_en      (cfg_adapt_en),
        .cfg_mu_next       (cfg_mu_next),
        .cfg_gain          (cfg_gain),
        .cfg_shift         (cfg_shift),
        .cfg_delay         (cfg_delay),
        .cfg_frac          (cfg_frac)
    );

    // input stage and sequencer
    cmb_ant_in #(
        .N (N)
    ) ant_in (
        .clk          (clk),
        .rst_n        (rst_sync_n),
        .ant_valid    (ant_valid),
        .ant_i        (ant_i),
        .ant_q        (ant_q),
        .lane_en      (cfg_lane_en),
        .lane_en_next (cfg_lane_en_next),
        .status_clear (status_clear),
        .frame_start  (frame_start),
        .valid_enabled_next (valid_enabled_next),
        .spaced_next  (spaced_next),
        .write_sample (write_sample),
        .lane_miss    (lane_miss),
        .overrun      (overrun)
    );

    cmb_sched #(
        .N (N)
    ) sched (
        .clk            (clk),
        .rst_n          (rst_sync_n),
        .frame_start    (frame_start),
        .commit_pending (commit_pending),
        .read_pending   (read_pending),
        .frame_step     (frame_step),
        .write_pointer_next (write_pointer_next),
        .idle           (idle),
        .commit_ready_next (commit_ready_next),
        .commit_due     (commit_due),
        .commit_now     (commit_now),
        .read_now       (read_now)
    );

    // channel copies
    // Each SRAM channel and its four lanes get their own write pointer,
    // read slot and tap-line shift, because one register each could not
    // reach all twelve rings and tap lines in the cycle.
    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : channel
            cmb_duplicate #(
                .WIDTH (11)
            ) copy (
                .clk   (clk),
                .rst_n (rst_sync_n),
                .d     ({write_pointer_next, frame_step[1], frame_step[3]}),
                .q     ({channel_write_pointer[9*c +: 9], channel_read_slot[c], channel_shift[c]})
            );
        end
    endgenerate

    // lanes
    genvar a;
    generate
        for (a = 0; a < 12; a = a + 1) begin : lane
            wire        ring_clk;
            wire        tap_clk;
            reg         tap_enable;
            wire        lane_stop;
            wire        bank_frame_start;
            wire [3:2]  bank_step;
            wire        lane_commit;
            wire [15:0] read_sample;
            wire        read_valid;

            // frame start held next to the weight bank
            cmb_frame_detect frame_detect (
                .clk           (clk),
                .rst_n         (rst_sync_n),
                .valid_enabled (valid_enabled_next),
                .spaced        (spaced_next),
                .frame_start   (bank_frame_start)
            );

            // The two phases after the frame start are also counted next to
            // the weight bank, because the form stage selects its operands by
            // phase. Taken from the block's frame steps, they reached the form
            // stage late in runs s2 (final drop, -0.348 ns at sign-off) and s3
            // (base, -0.315 ns after detailed routing).
            cmb_duplicate #(
                .WIDTH (2)
            ) bank_step_copy (
                .clk   (clk),
                .rst_n (rst_sync_n),
                .d     ({bank_step[2], bank_frame_start}),
                .q     (bank_step)
            );

            // The lane takes the commit strobe from its own copy of the frame
            // start, which equals the decode in every cycle, to keep the pin
            // registers off the paths into its tap line and weights.
            assign lane_commit = commit_due & ~bank_frame_start;

            // a lane that the copy disables clears its history at that edge
            assign lane_stop = lane_commit & ~bank_lane_en[a];

            // synthesis translate_off
            // The copy must equal the decode in every cycle, or the form stage
            // and the commit of this lane act on the wrong cycle. Checked
            // mid-cycle, after the edge's updates.
            always @(negedge clk)
                if (rst_sync_n)
                    assert (bank_frame_start == frame_start)
                        else $error("lane %0d: frame-start register %b, decode of the pin registers %b", a, bank_frame_start, frame_start);
            always @(negedge clk)
                if (rst_sync_n)
                    assert (bank_step == frame_step[3:2])
                        else $error("lane %0d: frame-step copies %b, frame steps %b", a, bank_step, frame_step[3:2]);
            // synthesis translate_on

            cmb_clock_gate ring_gate (
                .clk         (clk),
                .enable      (cfg_lane_en[a]),
                .test_enable (scan_en),
                .gated_clk   (ring_clk)
            );

            // tap line shift enable, a cycle ahead of the pass start
            always @(posedge clk or negedge rst_sync_n)
                if (!rst_sync_n)
                    tap_enable <= 1'b0;
                else
                    tap_enable <= cfg_lane_en[a] & frame_step[3];

            cmb_clock_gate tap_gate (
                .clk         (clk),
                .enable      (tap_enable),
                .test_enable (scan_en),
                .gated_clk   (tap_clk)
            );

            cmb_ring ring (
                .clk           (clk),
                .ring_clk      (ring_clk),
                .rst_n         (rst_sync_n),
                .scan_en       (scan_en),
                .lane_en       (cfg_lane_en[a]),
                .lane_stop     (lane_stop),
                .frame_start   (frame_start),
                .read_slot     (channel_read_slot[a/4]),
                .write_pointer (channel_write_pointer[9*(a/4) +: 9]),
                .write_sample  (write_sample[16*a +: 16]),
                .delay         (cfg_delay[9*a +: 9]),
                .read_sample   (read_sample),
                .read_valid    (read_valid)
            );

            cmb_tapline tapline (
                .tap_clk     (tap_clk),
                .ring_clk    (ring_clk),
                .rst_n       (rst_sync_n),
                .shift       (channel_shift[a/4]),
                .lane_stop   (lane_stop),
                .read_sample (read_sample),
                .read_valid  (read_valid),
                .tap_sample  (tap_sample[96*a +: 96]),
                .tap_valid   (tap_valid[6*a +: 6])
            );

            cmb_weight_bank #(
                .NUM_MACS (NUM_MACS)
            ) weight_bank (
                .clk          (clk),
                .rst_n        (rst_sync_n),
                .scan_en      (scan_en),
                .frame_step   ({frame_step[4], bank_step, bank_frame_start}),
                .commit_now   (lane_commit),
                .commit_ready_next (commit_ready_next),
                .lane_en      (cfg_lane_en[a]),
                .adapt_en     (cfg_adapt_en),
                .bank_mu      (bank_mu),
                .bank_lane_en (bank_lane_en[a]),
                .bank_reload  (bank_reload[a]),
                .bank_frac    (bank_frac[4*a +: 4]),
                .tap_sample   (tap_sample[96*a+32 +: 64]),
                .tap_valid    (tap_valid[6*a+2 +: 4]),
                .error_sign   (error_sign[4*a +: 4]),
                .dither       (dither),
                .carry_set    (carry_set),
                .carry_keep   (carry_keep),
                .weights      (weights[144*a +: 144])
            );
        end
    endgenerate

    // filter, sums and error
    cmb_mac_array #(
        .NUM_MACS (NUM_MACS)
    ) mac_array (
        .clk        (clk),
        .frame_step (frame_step),
        .lane_en    (cfg_lane_en),
        .weights    (weights),
        .tap_sample (tap_sample),
        .tap_valid  (tap_valid),
        .products   (products)
    );

    cmb_combiner #(
        .NUM_MACS (NUM_MACS)
    ) combiner (
        .clk        (clk),
        .rst_n      (rst_sync_n),
        .frame_step (frame_step),
        .shift      (cfg_shift),
        .products   (products),
        .lane_sum_i (lane_sum_i),
        .lane_sum_q (lane_sum_q),
        .array_i    (array_i),
        .array_q    (array_q),
        .comb_valid (comb_valid),
        .comb_i     (comb_i),
        .comb_q     (comb_q)
    );

    cmb_lms_error #(
        .NUM_MACS (NUM_MACS)
    ) lms_error (
        .clk        (clk),
        .rst_n      (rst_sync_n),
        .frame_step (frame_step),
        .gain       (cfg_gain),
        .mu_next    (cfg_mu_next),
        .lane_sum_i (lane_sum_i),
        .lane_sum_q (lane_sum_q),
        .array_i    (array_i),
        .array_q    (array_q),
        .error_sign (error_sign),
        .dither     (dither),
        .carry_set  (carry_set),
        .carry_keep (carry_keep)
    );

    // scan chains are stitched by the flow
    assign scan_out = 8'd0;

endmodule
