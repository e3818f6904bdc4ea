`timescale 1ns/1ps

module four_state_tb;

    localparam N = 8;
    localparam SYNC_STAGES = 2;
    localparam LANES_USED = 3;
    localparam FRAMES = 80;

    reg          clk = 1'bx;
    reg          hclk = 1'bx;
    reg          rst_n = 1'bx;
    reg          hresetn = 1'bx;
    reg  [11:0]  ant_valid = 12'bx;
    reg  [95:0]  ant_i = 96'bx;
    reg  [95:0]  ant_q = 96'bx;
    reg          ahb_hsel = 1'bx;
    reg  [11:0]  ahb_haddr = 12'bx;
    reg  [1:0]   ahb_htrans = 2'bx;
    reg          ahb_hwrite = 1'bx;
    reg  [2:0]   ahb_hsize = 3'bx;
    reg  [31:0]  ahb_hwdata = 32'bx;
    reg          other_ready = 1'bx;
    reg          test_mode = 1'bx;
    reg          scan_en = 1'bx;
    reg  [7:0]   scan_in = 8'bx;

    wire         comb_valid;
    wire [15:0]  comb_i;
    wire [15:0]  comb_q;
    wire [31:0]  ahb_hrdata;
    wire         ahb_hreadyout;
    wire         ahb_hresp;
    wire [7:0]   scan_out;

    // one slave, so hready follows it once the port is up
    wire ahb_hready = hresetn === 1'b1 ? ahb_hreadyout : other_ready;

    echinacea dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ant_valid     (ant_valid),
        .ant_i         (ant_i),
        .ant_q         (ant_q),
        .comb_valid    (comb_valid),
        .comb_i        (comb_i),
        .comb_q        (comb_q),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // clocks, unknown for the first 20 ns
    initial begin
        #20;
        clk = 1'b0;
        forever #3.571 clk = ~clk;
    end

    initial begin
        #23.3;
        hclk = 1'b0;
        forever #5 hclk = ~hclk;
    end

    // verdict
    initial $timeformat(-9, 1, " ns", 0);

    integer failures = 0;
    integer comb_samples = 0;
    integer comb_nonzero = 0;
    integer reads = 0;

    reg [8*24-1:0] first_unknown = "";
    realtime first_time = 0.0;

    task fail;
        input [8*24-1:0] signal;
        begin
            if (failures == 0) begin
                first_unknown = signal;
                first_time = $realtime;
            end
            failures = failures + 1;
            if (failures <= 10)
                $display("%0t unknown %0s", $realtime, signal);
        end
    endtask

    // the last line, naming the first unknown output if any
    task finish;
        input [8*64-1:0] problem;
        begin
            if (failures)
                $display("FOUR STATE FAIL %0d unknown output samples, the first on %0s at %0t%0s%0s", failures,
                         first_unknown, first_time, problem == "" ? "" : ", then ", problem);
            else if (problem != "")
                $display("FOUR STATE FAIL %0s", problem);
            else
                $display("FOUR STATE PASS %0d combined samples (%0d not zero), %0d reads", comb_samples, comb_nonzero, reads);
            $finish;
        end
    endtask

    // sample-domain outputs
    // Each edge checks the values that it samples, from the first edge after
    // the reset synchronizer lets the domain go.
    integer sample_edges = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b1 && sample_edges >= SYNC_STAGES) begin
            if (^comb_valid === 1'bx)
                fail("comb_valid");
            if (^comb_i === 1'bx)
                fail("comb_i");
            if (^comb_q === 1'bx)
                fail("comb_q");
            if (^scan_out === 1'bx)
                fail("scan_out");
            if (comb_valid === 1'b1)
                comb_samples = comb_samples + 1;
            if (comb_valid === 1'b1 && (comb_i | comb_q) != 16'd0)
                comb_nonzero = comb_nonzero + 1;
        end
        sample_edges <= rst_n === 1'b1 ? sample_edges + 1 : 0;
    end

    // fabric outputs, from the first edge after the release
    always @(posedge hclk)
        if (hresetn === 1'b1) begin
            if (^ahb_hreadyout === 1'bx)
                fail("ahb_hreadyout");
            if (^ahb_hresp === 1'bx)
                fail("ahb_hresp");
            if (^ahb_hrdata === 1'bx)
                fail("ahb_hrdata");
        end

    // AHB-Lite master
    // Outside a transfer every address, control and data line is unknown.
    task bus_idle;
        begin
            ahb_hsel = 1'b0;
            ahb_htrans = 2'b00;
            ahb_haddr = 12'bx;
            ahb_hwrite = 1'bx;
            ahb_hsize = 3'bx;
        end
    endtask

    task transfer;
        input         write;
        input  [11:0] address;
        input  [31:0] data;
        output [31:0] read_data;
        integer waits;
        begin
            @(posedge hclk);
            #1;
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = address;
            ahb_hwrite = write;
            ahb_hsize = 3'b010;
            waits = 0;
            @(posedge hclk);
            while (ahb_hready !== 1'b1 && waits < 200) begin
                waits = waits + 1;
                @(posedge hclk);
            end
            if (waits >= 200)
                finish("an address phase was never accepted");
            #1;
            bus_idle;
            ahb_hwdata = write ? data : 32'bx;
            waits = 0;
            @(posedge hclk);
            while (ahb_hreadyout !== 1'b1 && waits < 200) begin
                waits = waits + 1;
                @(posedge hclk);
            end
            if (waits >= 200)
                finish("a transfer never completed");
            if (ahb_hresp !== 1'b0)
                finish("a transfer was answered with ERROR");
            read_data = ahb_hrdata;
            if (!write) begin
                reads = reads + 1;
                if (^read_data === 1'bx)
                    fail("read data");
            end
            #1;
            ahb_hwdata = 32'bx;
        end
    endtask

    reg [31:0] read_data;
    integer polls;

    task commit_wait;
        begin
            polls = 0;
            transfer(1'b0, 12'h008, 32'd0, read_data);
            while (read_data[1:0] !== 2'b00 && polls < 100) begin
                polls = polls + 1;
                transfer(1'b0, 12'h008, 32'd0, read_data);
            end
            if (polls >= 100)
                finish("BUSY or SAMPLE_RESET never fell");
        end
    endtask

    // antenna streams
    // A lane's data is unknown in every cycle in which its valid is low.
    integer frame;
    integer lane;
    integer phase;

    task stream;
        input integer frames;
        begin
            for (frame = 0; frame < frames; frame = frame + 1) begin
                for (phase = 0; phase < N; phase = phase + 1) begin
                    @(posedge clk);
                    #0.5;
                    ant_i = 96'bx;
                    ant_q = 96'bx;
                    ant_valid = 12'd0;
                    if (phase == 0) begin
                        for (lane = 0; lane < LANES_USED; lane = lane + 1) begin
                            ant_valid[lane] = 1'b1;
                            ant_i[8*lane +: 8] = $random;
                            ant_q[8*lane +: 8] = $random;
                        end
                    end
                end
            end
            @(posedge clk);
            #0.5;
            ant_valid = 12'd0;
            ant_i = 96'bx;
            ant_q = 96'bx;
        end
    endtask

    initial begin
        // unknown inputs with the clocks running, then both resets
        #60;
        rst_n = 1'b0;
        hresetn = 1'b0;
        #20;
        test_mode = 1'b0;
        scan_en = 1'b0;
        ant_valid = 12'd0;
        other_ready = 1'b1;
        bus_idle;
        repeat (12) @(posedge hclk);

        // fabric on an hclk edge, sample domain between edges
        #1;
        hresetn = 1'b1;
        #2.2;
        rst_n = 1'b1;

        // idle, then the automatic commit
        repeat (300) @(posedge hclk);
        commit_wait;
        transfer(1'b0, 12'h00c, 32'd0, read_data);
        transfer(1'b0, 12'h000, 32'd0, read_data);
        transfer(1'b0, 12'h080, 32'd0, read_data);

        // a few adapting lanes with small delays
        transfer(1'b1, 12'h010, 32'h0310_0005, read_data);
        for (lane = 0; lane < LANES_USED; lane = lane + 1)
            transfer(1'b1, 12'h040 + 4 * lane, 32'h0003_0002 + lane, read_data);
        transfer(1'b1, 12'h000, 32'h0000_1000 | ((1 << LANES_USED) - 1), read_data);
        transfer(1'b1, 12'h008, 32'd1, read_data);
        commit_wait;

        fork
            stream(FRAMES);
            begin
                repeat (200) @(posedge hclk);
                transfer(1'b0, 12'h080, 32'd0, read_data);
                transfer(1'b0, 12'h400, 32'd0, read_data);
                transfer(1'b0, 12'h404, 32'd0, read_data);
                transfer(1'b0, 12'h448, 32'd0, read_data);
            end
        join
        repeat (100) @(posedge clk);
        transfer(1'b0, 12'h400, 32'd0, read_data);
        transfer(1'b0, 12'h080, 32'd0, read_data);

        if (comb_samples < FRAMES / 2)
            finish("too few combined samples");
        finish("");
    end

    // watchdog
    initial begin
        #200000;
        finish("simulation time-out");
    end

endmodule
