`timescale 1ns/1ps

// Final drop: a fabric reset at a commit's copy point, with the fabric reset
// state reaching the request window and the lanes' withdrawal registers on
// different clk edges.
//
// The specification (Events around a slip; Fabric reset alone) asks that a
// copy and a lane's withdrawal of its slip steering always agree: the copy
// is made with the slip cancelled, or the copy is dropped and the slip made
// whole. The assertion of hresetn is asynchronous to clk, so registers that
// sample it through logic may see it on different edges. A zero-delay
// simulation gives them all the same edge, so this bench makes the skew:
// two copies of the final drop get the same stimulus, except that hresetn
// falls 1 ns before clk edge E in copy a and 1 ns after it in copy b. Right
// after edge E, one branch of copy a is given copy b's values, as if the
// reset had reached that branch one edge later:
//   +branch=lanes   the twelve lanes' withdrawal registers
//   +branch=window  the request window register
// The check, on copy a in every clk cycle and for every lane: the lane's
// slip withdrawal equals the configuration copy at the end of that cycle.
// Every commit here clears SLIP_EN, so each copy cancels in every lane.
// The bench reaches inside the design, so it is the project's own test and
// not one of sign-off's bench runs.

module fabric_skew_tb;

  localparam logic [11:0] A_CONTROL = 12'h000;
  localparam logic [11:0] A_COMMIT = 12'h008;
  localparam int RESETS = 12;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn_a = 1'b0;
  logic hresetn_b = 1'b0;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire [31:0] hrdata_a, hrdata_b;
  wire hreadyout_a, hreadyout_b;
  wire hresp_a, hresp_b;
  wire comb_valid_a, comb_valid_b;
  wire [15:0] comb_i_a, comb_q_a, comb_i_b, comb_q_b;
  wire [7:0] scan_out_a, scan_out_b;

  echinacea dut_a (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn_a),
    .ant_valid (12'd0), .ant_i (96'd0), .ant_q (96'd0),
    .comb_valid (comb_valid_a), .comb_i (comb_i_a), .comb_q (comb_q_a),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite), .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata),
    .ahb_hready (hreadyout_a), .ahb_hrdata (hrdata_a), .ahb_hreadyout (hreadyout_a),
    .ahb_hresp (hresp_a),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out_a)
  );

  echinacea dut_b (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn_b),
    .ant_valid (12'd0), .ant_i (96'd0), .ant_q (96'd0),
    .comb_valid (comb_valid_b), .comb_i (comb_i_b), .comb_q (comb_q_b),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite), .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata),
    .ahb_hready (hreadyout_a), .ahb_hrdata (hrdata_b), .ahb_hreadyout (hreadyout_b),
    .ahb_hresp (hresp_b),
    .test_mode (1'b0), .scan_en (1'b0), .scan_in (8'd0), .scan_out (scan_out_b)
  );

  always #(7.142 / 2.0) clk = ~clk;
  initial begin
    #3.3;
    forever #5.0 hclk = ~hclk;
  end

  string branch = "lanes";
  int mismatches = 0;
  int copies = 0;
  int reset_copies = 0;
  int first_copies = 0;
  int plan_edges = 0;
  int reset_drops = 0;
  bit at_reset = 1'b0;
  event skew;

  // one branch of copy a takes copy b's values just after edge E
  genvar g;
  generate
    for (g = 0; g < 12; g = g + 1) begin : lane_skew
      always @(skew)
        if (branch == "lanes")
          dut_a.lane[g].slip.withdraw_planned = dut_b.lane[g].slip.withdraw_planned;
    end
  endgenerate

  always @(skew)
    if (branch == "window")
      dut_a.cdc.requests_open = dut_b.cdc.requests_open;

  // the check, on the values before each edge
  wire [11:0] withdrawn;
  generate
    for (g = 0; g < 12; g = g + 1) begin : lane_view
      assign withdrawn[g] = dut_a.lane[g].slip_withdrawn;
    end
  endgenerate
  wire copy = dut_a.cdc.commit_copy;

  always @(posedge clk)
    if (rst_n) begin
      if (withdrawn != {12{copy}}) begin
        mismatches++;
        if (mismatches <= 5)
          $display("%t: copy %b, lanes' withdrawal %b", $realtime, copy, withdrawn);
      end
      if (copy) begin
        copies++;
        if (at_reset)
          reset_copies++;
      end
    end

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk) #1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(posedge hclk) #1;
    while (!hreadyout_a) @(posedge hclk) #1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(posedge hclk) #1;
    while (!hreadyout_a) @(posedge hclk) #1;
  endtask

  // a commit whose copy meets a fabric reset: hresetn falls just before the
  // clk edge that is `after` edges past the end of the COMMIT write, so that
  // over the runs it falls before, on and after the edge on which the copy's
  // plan is registered (the plan edge, seen in copy b, which has not yet
  // seen the reset there)
  task automatic commit_into_reset(input int after);
    ahb_write(A_COMMIT, 32'd1);
    @(negedge clk);
    repeat (after) @(negedge clk);
    #(7.142 / 2.0 - 1.0);
    at_reset = 1'b1;
    hresetn_a = 1'b0;
    #2.0;
    hresetn_b = 1'b0;
    #0.5;
    if (dut_b.lane[0].slip.withdraw_planned)
      plan_edges++;
    -> skew;
    repeat (4) @(posedge clk);
    at_reset = 1'b0;
    repeat (10) @(posedge hclk);
    #1;
    hresetn_a = 1'b1;
    hresetn_b = 1'b1;
    repeat (40) @(posedge clk);
  endtask

  initial begin
    void'($value$plusargs("branch=%s", branch));
    if (branch != "lanes" && branch != "window") begin
      $display("FABRIC SKEW FAIL unknown branch %s", branch);
      $finish;
    end
    // both resets, with hclk running long enough to clear the bank
    repeat (12) @(posedge hclk);
    #1;
    hresetn_a = 1'b1;
    hresetn_b = 1'b1;
    rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // commits that meet no reset: a copy and a withdrawal every time (the
    // sample reset's own commit of the cleared bank is counted before them)
    first_copies = copies;
    ahb_write(A_CONTROL, 32'h0000_0fff);
    ahb_write(A_COMMIT, 32'd1);
    repeat (60) @(posedge clk);
    ahb_write(A_COMMIT, 32'd1);
    repeat (60) @(posedge clk);
    if (copies - first_copies != 2) begin
      $display("FABRIC SKEW FAIL %0d copies of two commits without a reset", copies - first_copies);
      $finish;
    end

    // commits into a fabric reset at 0 to RESETS - 1 edges after the write
    for (int r = 0; r < RESETS; r++) begin
      ahb_write(A_CONTROL, 32'h0000_0fff ^ r);
      commit_into_reset(r);
    end

    $display("FABRIC SKEW: branch %s, %0d copies, %0d of them within four edges of a fabric reset, %0d resets on a plan edge, %0d mismatches",
             branch, copies, reset_copies, plan_edges, mismatches);
    if (mismatches != 0)
      $display("FABRIC SKEW FAIL branch %s: the lanes' slip withdrawal and the copy disagree in %0d cycles", branch, mismatches);
    else if (plan_edges == 0 || reset_copies == 0 || reset_copies == RESETS)
      $display("FABRIC SKEW FAIL the resets did not fall before, on and after a plan edge, so the case was not reached");
    else
      $display("FABRIC SKEW PASS branch %s", branch);
    $finish;
  end

  initial begin
    #200000;
    $display("FABRIC SKEW FAIL watchdog");
    $finish;
  end

endmodule
