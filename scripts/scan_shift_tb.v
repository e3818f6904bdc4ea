`timescale 1ns/10ps

module scan_shift_tb;

    reg         tester_clock = 1'b0;
    reg         rst_n = 1'b0;
    reg         hresetn = 1'b0;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;

    wire        comb_valid;
    wire [15:0] comb_i;
    wire [15:0] comb_q;
    wire [31:0] ahb_hrdata;
    wire        ahb_hreadyout;
    wire        ahb_hresp;

    // both clocks come from the tester in phase
    echinacea dut (
        .clk           (tester_clock),
        .rst_n         (rst_n),
        .hclk          (tester_clock),
        .hresetn       (hresetn),
        .ant_valid     (12'd0),
        .ant_i         (96'd0),
        .ant_q         (96'd0),
        .comb_valid    (comb_valid),
        .comb_i        (comb_i),
        .comb_q        (comb_q),
        .ahb_hsel      (1'b0),
        .ahb_haddr     (12'd0),
        .ahb_htrans    (2'b00),
        .ahb_hwrite    (1'b0),
        .ahb_hsize     (3'b010),
        .ahb_hwdata    (32'd0),
        .ahb_hready    (1'b1),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .test_mode     (1'b1),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    always #20 tester_clock = ~tester_clock;

    integer random_cycles;
    integer segment_cycles;
    integer flush_cycles;
    integer seed;
    integer trace;
    integer cycle;
    integer phase;
    integer phase_cycle;
    reg [1023:0] trace_name;

    initial begin
        if (!$value$plusargs("random=%d", random_cycles) || !$value$plusargs("segment=%d", segment_cycles)
            || !$value$plusargs("flush=%d", flush_cycles) || !$value$plusargs("trace=%s", trace_name)) begin
            $display("SCAN SHIFT FAIL testbench needs +random, +segment, +flush and +trace");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        trace = $fopen(trace_name, "w");

        // reset, then release both domains
        repeat (4) @(negedge tester_clock);
        rst_n = 1'b1;
        hresetn = 1'b1;
        repeat (2) @(negedge tester_clock);

        // random, zeros, ones, alternating, then zeros to flush
        // Each line holds what was driven on scan_in and seen on scan_out in
        // one cycle, scan_out sampled half a cycle after the shift edge.
        cycle = 0;
        for (phase = 0; phase < 5; phase = phase + 1) begin
            for (phase_cycle = 0; phase_cycle < (phase == 0 ? random_cycles : phase == 4 ? flush_cycles : segment_cycles);
                 phase_cycle = phase_cycle + 1) begin
                case (phase)
                    0: scan_in = $random(seed);
                    2: scan_in = 8'hff;
                    3: scan_in = cycle[0] ? 8'haa : 8'h55;
                    default: scan_in = 8'h00;
                endcase
                $fdisplay(trace, "%b %b", scan_in, scan_out);
                cycle = cycle + 1;
                @(negedge tester_clock);
            end
        end

        $fclose(trace);
        $display("shifted %0d cycles", cycle);
        $finish;
    end

endmodule
