diff -ruN a/tb/echinacea_tb.sv b/tb/echinacea_tb.sv
--- a/tb/echinacea_tb.sv	2026-12-23 00:42:19.182115235 +0000
+++ b/tb/echinacea_tb.sv	2026-12-23 00:42:19.187212051 +0000
@@ -17,6 +17,7 @@
   localparam logic [11:0] A_COMMIT = 12'h008;
   localparam logic [11:0] A_INFO = 12'h00c;
   localparam logic [11:0] A_PARAM = 12'h010;
+  localparam logic [11:0] A_SLIPMASK = 12'h014;
   localparam logic [11:0] A_DELAY = 12'h040;
   localparam logic [11:0] A_STATUS = 12'h080;
   localparam logic [11:0] A_SLIPCOUNT = 12'h0c0;
@@ -25,6 +26,9 @@
   localparam logic [31:0] INFO_VALUE = 32'h0000_0806;
   localparam logic [31:0] GARBAGE = 32'hffff_ffff;
 
+  // the final drop, echinacea_slip, maps SLIPMASK and SLIP_EN and answers SLIPCOUNT on clk
+  bit slip_drop = 1'b0;
+
   // ports
 
   logic clk = 1'b0;
@@ -233,11 +237,13 @@
 
   function automatic bit local_register(input logic [11:0] address);
     return address == A_CONTROL || address == A_RELOAD || address == A_COMMIT || address == A_INFO ||
-           address == A_PARAM || (address >= A_DELAY && address < A_DELAY + 4 * LANES && address[1:0] == 2'b00);
+           address == A_PARAM || (slip_drop && address == A_SLIPMASK) ||
+           (address >= A_DELAY && address < A_DELAY + 4 * LANES && address[1:0] == 2'b00);
   endfunction
 
   function automatic bit clk_register(input logic [11:0] address);
-    return address == A_STATUS || (address >= A_WEIGHT && address < A_WEIGHT + 32 * LANES);
+    return address == A_STATUS || (address >= A_WEIGHT && address < A_WEIGHT + 32 * LANES) ||
+           (slip_drop && address >= A_SLIPCOUNT && address < A_SLIPCOUNT + 4 * LANES);
   endfunction
 
   bit mon_judge = 1'b0;
@@ -991,7 +997,7 @@
   int case_frames = 0;
 
   task automatic run_case(input string name);
-    string path = {"tests/cases/", name, ".txt"};
+    string path = {"build/slip/src/tests/cases/", name, ".txt"};
     string text;
     int fd;
     int line_no = 0;
@@ -1009,6 +1015,10 @@
     logic [15:0] out_q;
     logic [11:0] address;
     logic [31:0] data;
+    logic [31:0] read_data;
+    int read_waits;
+    bit dropped_read = 1'b0;
+    logic [11:0] dropped_address = '0;
     byte command;
 
     fd = $fopen(path, "r");
@@ -1027,7 +1037,8 @@
       if (frame_pending && command != "O")
         fail($sformatf("%s: S line with F = 1 not followed by its O line", where));
 
-      if (command inside {"W", "R", "E", "C"}) begin
+      if (command inside {"W", "R", "E", "C", "H"}) begin
+        wait_beside();
         if (after_stream)
           ant_idle(DRAIN);
         after_stream = 1'b0;
@@ -1081,7 +1092,37 @@
           count = $sscanf(text, "R %h %h", address, data);
           if (count != 2 || text.len() != 14)
             malformed(text);
-          ahb_check(address, data, clk_register(address) ? 1 : 0, clk_register(address) ? STOPPED_LIMIT : MAX_WAITS);
+          if (dropped_read && address == dropped_address) begin
+            dropped_read = 1'b0;
+            ahb_read(address, read_data, read_waits, 1, STOPPED_LIMIT);
+            if (read_data !== data && read_data !== {16'h0, data[15:0]})
+              fail($sformatf("%s: read of %h after a dropped read expected %h, or %h with COUNT and LIMIT cleared, got %h",
+                             where, address, data, {16'h0, data[15:0]}, read_data));
+          end else begin
+            ahb_check(address, data, clk_register(address) ? 1 : 0, clk_register(address) ? STOPPED_LIMIT : MAX_WAITS);
+          end
+        end
+        "H": begin
+          count = $sscanf(text, "H %h %d", address, cycles);
+          if (count != 2 || cycles < 1 || !slip_drop)
+            malformed(text);
+          fabric_reset_in_read(address, cycles);
+          dropped_read = 1'b1;
+          dropped_address = address;
+        end
+        "K": begin
+          if (text.len() != 1 || !after_stream || ant_valid != '0)
+            malformed(text);
+          wait_beside();
+          bus_phase();
+          ahb_write(A_COMMIT, 32'h1, 0, 0);
+          stream_phase = 1'b1;
+        end
+        "P": begin
+          if (text.len() != 1)
+            malformed(text);
+          wait_beside();
+          run_beside(JOB_FABRIC_PULSE);
         end
         "E": begin
           count = $sscanf(text, "E %h", address);
@@ -1128,6 +1169,7 @@
       fail($sformatf("%s: X without Z", path));
     if (case_frames == 0)
       fail($sformatf("%s holds no frame", path));
+    wait_beside();
     stream_phase = 1'b0;
     bus_phase();
     ant_idle(DRAIN);
@@ -1168,7 +1210,7 @@
 
     where = "ahb: INFO and read after write";
     prog = {ahb_rd(A_INFO, INFO_VALUE), ahb_rd(A_INFO, INFO_VALUE),
-            ahb_wr(A_CONTROL, GARBAGE, 0, 0), ahb_rd(A_CONTROL, 32'h0000_1fff),
+            ahb_wr(A_CONTROL, GARBAGE, 0, 0), ahb_rd(A_CONTROL, slip_drop ? 32'h0001_1fff : 32'h0000_1fff),
             ahb_wr(A_RELOAD, GARBAGE, 0, 0), ahb_rd(A_RELOAD, 32'h0000_0fff),
             ahb_wr(A_PARAM, GARBAGE, 0, 0), ahb_rd(A_PARAM, 32'h0f0f_ff0f),
             ahb_wr(A_INFO, GARBAGE), ahb_rd(A_INFO, INFO_VALUE),
@@ -1177,6 +1219,12 @@
       prog.push_back(ahb_wr(A_DELAY + 12'(4 * a), GARBAGE, 0, 0));
       prog.push_back(ahb_rd(A_DELAY + 12'(4 * a), 32'h000f_01ff));
     end
+    if (slip_drop) begin
+      prog.push_back(ahb_wr(A_SLIPMASK, GARBAGE, 0, 0));
+      prog.push_back(ahb_rd(A_SLIPMASK, 32'h0000_0fff));
+      prog.push_back(ahb_wr(A_SLIPMASK, 32'h0, 0, 0));
+      prog.push_back(ahb_rd(A_SLIPMASK, 32'h0));
+    end
     run_prog();
     prog = {ahb_wr(A_CONTROL, 32'h0), ahb_wr(A_RELOAD, 32'h0), ahb_wr(A_PARAM, 32'h0300_0105)};
     for (int a = 0; a < LANES; a++)
@@ -1213,11 +1261,13 @@
     where = "ahb: unmapped and reserved addresses";
     prog = {};
     foreach (unmapped[k]) begin
+      if (slip_drop && unmapped[k] == A_SLIPMASK)
+        continue;
       prog.push_back(ahb_wr(unmapped[k], GARBAGE));
       prog.push_back(ahb_rd(unmapped[k], 32'h0));
     end
     for (int a = 0; a < LANES; a++)
-      prog.push_back(ahb_rd(A_SLIPCOUNT + 12'(4 * a), 32'h0, 0, STOPPED_LIMIT));
+      prog.push_back(ahb_rd(A_SLIPCOUNT + 12'(4 * a), 32'h0, slip_drop ? 1 : 0, STOPPED_LIMIT));
     prog.push_back(ahb_rd(A_CONTROL, 32'h0));
     prog.push_back(ahb_rd(A_RELOAD, 32'h0));
     prog.push_back(ahb_rd(A_PARAM, 32'h0300_0105));
@@ -1275,6 +1325,11 @@
     prog = {ahb_wr(A_COMMIT, 32'h1), ahb_rd(A_COMMIT, 32'h1), ahb_rd(A_PARAM, 32'h0800_0000),
             ahb_wr(A_PARAM, 32'h0700_0000, 1), ahb_rd(A_COMMIT, 32'h0), ahb_rd(A_PARAM, 32'h0700_0000)};
     run_prog();
+    if (slip_drop) begin
+      prog = {ahb_wr(A_COMMIT, 32'h1), ahb_wr(A_SLIPMASK, 32'h0000_0081, 1), ahb_rd(A_COMMIT, 32'h0),
+              ahb_rd(A_SLIPMASK, 32'h0000_0081)};
+      run_prog();
+    end
     own_apply();
     own_stream(20, N);
     ant_idle(DRAIN);
@@ -1498,6 +1553,8 @@
             ahb_wr(A_CONTROL, 32'h0000_0821, 0, 0), ahb_rd(A_PARAM, 32'h0700_0000),
             ahb_rd(A_CONTROL, 32'h0000_0821), ahb_err(1'b0, A_STATUS), ahb_err(1'b0, A_WEIGHT),
             ahb_wr(A_COMMIT, 32'h1, 0, 0), ahb_rd(A_COMMIT, 32'h2)};
+    if (slip_drop)
+      prog.push_back(ahb_err(1'b0, A_SLIPCOUNT + 12'h02c));
     run_prog();
     commit_wait(STOPPED_LIMIT);
     for (int k = 0; k < 10; k++) begin
@@ -1559,6 +1616,39 @@
     pulse_fabric_reset();
   endtask
 
+  task automatic background_fabric_pulse();
+    pulse_active = 1'b1;
+    pulse_fabric_reset();
+    pulses_done++;
+    pulse_active = 1'b0;
+  endtask
+
+  // hresetn a number of hclk cycles into the data phase of a read, then a
+  // read in the first hclk cycle after the release
+  task automatic fabric_reset_in_read(input logic [11:0] address, input int cycles);
+    xfer_t result;
+    bit completed;
+    bus_sync();
+    bus_observe(completed, result);
+    bus_drive(ahb_rd_any(address), 1'b1);
+    bus_next();
+    for (int k = 0; k < cycles; k++) begin
+      bus_observe(completed, result);
+      if (completed)
+        fail($sformatf("%s: read of %h completed %0d hclk cycles into its data phase, before hresetn", where, address, k));
+      bus_idle();
+      bus_next();
+    end
+    hresetn = 1'b0;
+    bus_data_valid = 1'b0;
+    bus_addr_valid = 1'b0;
+    bus_ready = 1'b1;
+    bus_idle();
+    release_fabric_reset();
+    ahb_check(A_CONTROL, bank_control);
+    pulses_done++;
+  endtask
+
   task automatic reset_fabric_directed();
     where = "reset_fabric: two lanes streaming";
     plan_delay[1] = 4;
@@ -1924,6 +2014,7 @@
   localparam int JOB_STREAM_60 = 4;
   localparam int JOB_SWEEP = 5;
   localparam int JOB_HELD_VALID = 6;
+  localparam int JOB_FABRIC_PULSE = 7;
   int beside_job = JOB_NONE;
 
   task automatic run_beside(input int job);
@@ -1944,6 +2035,7 @@
         JOB_STREAM_60: own_stream(60, N);
         JOB_SWEEP: sweep_resume();
         JOB_HELD_VALID: held_valid();
+        JOB_FABRIC_PULSE: background_fabric_pulse();
         default: fail($sformatf("unknown background job %0d", beside_job));
       endcase
       beside_job = JOB_NONE;
@@ -1955,9 +2047,12 @@
   initial begin
     string test = "workload";
     string case_name;
+    string drop = "base";
     void'($value$plusargs("test=%s", test));
     case_name = test;
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("drop=%s", drop));
+    slip_drop = drop == "slip" || (test.len() > 5 && test.substr(0, 4) == "slip_");
 
     reset_both();
 
@@ -1991,7 +2086,9 @@
     if (outputs_checked == 0)
       fail("no combined output was checked");
     $display("%0d combined outputs and %0d AHB transfers checked", outputs_checked, transfers_seen);
-    if (test == "workload") begin
+    if (slip_drop && pulses_done != 0)
+      $display("%0d hresetn pulses in all", pulses_done);
+    if (test == "workload" || test == "slip_workload") begin
       if (best_length < 100)
         fail($sformatf("no sustained stream: longest run of equal output spacing is %0d samples", best_length));
       $display("FIGURE sample_cycles %0d", best_spacing);
