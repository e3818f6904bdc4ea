diff -ruN a/rtl/cmb_ahb_regs.v b/rtl/cmb_ahb_regs.v
--- a/rtl/cmb_ahb_regs.v	2026-12-24 19:23:41.422099994 +0000
+++ b/rtl/cmb_ahb_regs.v	2026-12-24 19:23:41.432173740 +0000
@@ -18,6 +18,7 @@
     output reg          commit_req,
     output reg          read_req,
     output reg          read_status,
+    output reg          read_slip,
     output reg  [6:0]   read_index,
     input               commit_ack,
     input               read_ack,
@@ -31,7 +32,10 @@
     output reg  [11:0]  bank_gain,
     output reg  [3:0]   bank_shift,
     output reg  [107:0] bank_delay,
-    output reg  [47:0]  bank_frac
+    output reg  [47:0]  bank_frac,
+    output reg          bank_slip_en,
+    output reg  [11:0]  bank_slip_lane,
+    output reg  [11:0]  bank_delay_mark
 );
 
     localparam [31:0] INFO = (48 / NUM_MACS) * 256 + NUM_MACS;
@@ -39,7 +43,7 @@
     reg         hreadyout_q;
     reg         hresp_q;
     reg [31:0]  hrdata_q;
-    reg [15:0]  write_select;
+    reg [16:0]  write_select;
     reg         read_wait;
     reg         read_sent;
     reg         commit_armed;
@@ -56,16 +60,18 @@
     wire hit_commit = word == 10'h002;
     wire hit_info = word == 10'h003;
     wire hit_param = word == 10'h004;
+    wire hit_slipmask = word == 10'h005;
     wire hit_delay = (word[9:4] == 6'h01) & (word[3:2] != 2'b11);
     wire hit_status = word == 10'h020;
+    wire hit_slipcount = (word[9:4] == 6'h03) & (word[3:2] != 2'b11);
     wire hit_weight = (word[9:8] == 2'b01) & ~word[7] & ~(word[6] & word[5]);
-    wire clk_register = hit_status | hit_weight;
+    wire clk_register = hit_status | hit_slipcount | hit_weight;
 
     wire [11:0] delay_decode = 12'd1 << word[3:0];
-    wire [15:0] write_target = {delay_decode & {12{hit_delay}}, hit_param, hit_commit, hit_reload, hit_control};
+    wire [16:0] write_target = {hit_slipmask, delay_decode & {12{hit_delay}}, hit_param, hit_commit, hit_reload, hit_control};
 
     // data phase write
-    wire [15:0] write_now = write_select & {16{hreadyout_q}};
+    wire [16:0] write_now = write_select & {17{hreadyout_q}};
     wire commit_write = write_now[2] & ahb_hwdata[0];
     wire bank_clear = sample_reset_seen & ~fabric_up;
 
@@ -89,6 +95,12 @@
     wire [3:0] mu_next = bank_clear ? 4'd0 : write_now[3] ? ahb_hwdata[3:0] : bank_mu;
     wire [11:0] gain_next = bank_clear ? 12'd0 : write_now[3] ? ahb_hwdata[19:8] : bank_gain;
     wire [3:0] shift_next = bank_clear ? 4'd0 : write_now[3] ? ahb_hwdata[27:24] : bank_shift;
+    wire slip_en_next = bank_clear ? 1'b0 : write_now[0] ? ahb_hwdata[16] : bank_slip_en;
+    wire [11:0] slip_lane_next = bank_clear ? 12'd0 : write_now[16] ? ahb_hwdata[11:0] : bank_slip_lane;
+
+    // A DELAY write marks its lane, so that the next commit sets the delay
+    // even when INTEGER is unchanged. The mark clears as RELOAD does.
+    wire [11:0] delay_mark_next = bank_clear | commit_done ? 12'd0 : bank_delay_mark | write_now[15:4];
 
     wire [107:0] delay_next;
     wire [47:0] frac_next;
@@ -112,6 +124,9 @@
         bank_shift <= shift_next;
         bank_delay <= delay_next;
         bank_frac <= frac_next;
+        bank_slip_en <= slip_en_next;
+        bank_slip_lane <= slip_lane_next;
+        bank_delay_mark <= delay_mark_next;
     end
 
     // read copy of the delay registers
@@ -145,14 +160,17 @@
     wire [3:0] frac_read = bank_clear ? 4'd0 : delay_written ? ahb_hwdata[19:16] : port_frac[4*word[3:0] +: 4];
 
     wire [31:0] local_word =
-          ({32{hit_control}} & {19'd0, adapt_en_next, lane_en_next})
+          ({32{hit_control}} & {15'd0, slip_en_next, 3'd0, adapt_en_next, lane_en_next})
         | ({32{hit_reload}} & {20'd0, reload_next})
         | ({32{hit_commit}} & {30'd0, sample_reset_seen, busy_next})
         | ({32{hit_info}} & INFO)
         | ({32{hit_param}} & {4'd0, shift_next, 4'd0, gain_next, 4'd0, mu_next})
+        | ({32{hit_slipmask}} & {20'd0, slip_lane_next})
         | ({32{hit_delay}} & {12'd0, frac_read, 7'd0, delay_read});
 
-    wire [31:0] hold_word = read_status ? {read_hold[27:12], 4'd0, read_hold[11:0]} : {{4{read_hold[27]}}, read_hold};
+    // SLIPCOUNT arrives as {LIMIT, COUNT, NET}
+    wire [31:0] slip_hold = {read_hold[13], 7'd0, read_hold[12:5], {11{read_hold[4]}}, read_hold[4:0]};
+    wire [31:0] hold_word = read_status ? {read_hold[27:12], 4'd0, read_hold[11:0]} : read_slip ? slip_hold : {{4{read_hold[27]}}, read_hold};
 
     // response
     always @(posedge hclk or negedge hresetn)
@@ -160,7 +178,7 @@
             hreadyout_q <= 1'b1;
             hresp_q <= 1'b0;
             hrdata_q <= 32'd0;
-            write_select <= 16'd0;
+            write_select <= 17'd0;
             read_wait <= 1'b0;
         end else if (!hreadyout_q) begin
             if (hresp_q) begin
@@ -180,7 +198,7 @@
         end else begin
             hresp_q <= 1'b0;
             hrdata_q <= 32'd0;
-            write_select <= 16'd0;
+            write_select <= 17'd0;
             if (transfer) begin
                 if (malformed) begin
                     hreadyout_q <= 1'b0;
@@ -207,6 +225,7 @@
     always @(posedge hclk)
         if (hreadyout_q & transfer & ~malformed & ~ahb_hwrite & clk_register) begin
             read_status <= hit_status;
+            read_slip <= hit_slipcount;
             read_index <= word[6:0];
         end
 
diff -ruN a/rtl/cmb_cdc.v b/rtl/cmb_cdc.v
--- a/rtl/cmb_cdc.v	2026-12-24 19:23:41.422563991 +0000
+++ b/rtl/cmb_cdc.v	2026-12-24 19:32:11.446101503 +0000
@@ -8,6 +8,7 @@
     input               commit_req,
     input               read_req,
     input               read_status,
+    input               read_slip,
     input       [6:0]   read_index,
     input       [11:0]  bank_lane_en,
     input               bank_adapt_en,
@@ -16,6 +17,8 @@
     input       [3:0]   bank_shift,
     input       [107:0] bank_delay,
     input       [47:0]  bank_frac,
+    input               bank_slip_en,
+    input       [11:0]  bank_slip_lane,
     output              commit_ack,
     output              read_ack,
     output              sample_reset_seen,
@@ -27,9 +30,12 @@
     input       [1727:0] weights,
     input       [11:0]  lane_miss,
     input       [15:0]  overrun,
+    input       [167:0] slip_status,
     output              commit_pending,
+    output              requests_next,
     output              read_pending,
     output              status_clear,
+    output      [11:0]  slip_clear,
     output reg  [11:0]  cfg_lane_en,
     output      [11:0]  cfg_lane_en_next,
     output reg          cfg_adapt_en,
@@ -37,7 +43,9 @@
     output reg  [11:0]  cfg_gain,
     output reg  [3:0]   cfg_shift,
     output reg  [107:0] cfg_delay,
-    output reg  [47:0]  cfg_frac
+    output reg  [47:0]  cfg_frac,
+    output reg          cfg_slip_en,
+    output reg  [11:0]  cfg_slip_lane
 );
 
     wire commit_toggle;
@@ -50,6 +58,15 @@
     reg sample_active;
     reg fabric_reset_seen;
     reg [3:0] ignore_count;
+    // The window is registered from the two registers above, so that the
+    // lanes can take its next state for their withdrawal registers.
+    // fabric_run falls asynchronously and is sampled by fabric_reset_seen
+    // alone: taken into the window's next state as well, one edge could load
+    // the window and the lanes' withdrawal registers with different values.
+    // The window closes one edge after fabric_reset_seen is set, two edges
+    // after hresetn falls, which is still before the cleared request toggle
+    // can leave its four-stage synchronizer.
+    reg requests_open;
     reg commit_taken;
     reg read_taken;
     reg [3:0] cfg_mu;
@@ -132,16 +149,17 @@
         if (!rst_sync_n) begin
             fabric_reset_seen <= 1'b0;
             ignore_count <= 4'd10;
+            requests_open <= 1'b0;
         end else begin
             fabric_reset_seen <= ~fabric_run;
             if (fabric_reset_seen)
                 ignore_count <= 4'd4;
             else if (ignore_count != 4'd0)
                 ignore_count <= ignore_count - 4'd1;
+            requests_open <= requests_next;
         end
 
-    wire requests_open = ~fabric_reset_seen & (ignore_count == 4'd0);
-
+    assign requests_next = ~fabric_reset_seen & (ignore_count <= 4'd1);
     assign commit_pending = requests_open & (commit_toggle ^ commit_taken);
     assign read_pending = requests_open & (read_toggle ^ read_taken);
 
@@ -149,6 +167,7 @@
     wire read_copy = read_now & read_pending;
 
     assign status_clear = read_copy & read_status;
+    assign slip_clear = {12{read_copy & read_slip}} & (12'd1 << read_index[3:0]);
 
     // either reset leaves the toggles at 0, so the taken copies are held at 0
     // while requests are closed and an early request waits instead of being
@@ -177,6 +196,8 @@
             cfg_shift <= 4'd0;
             cfg_delay <= 108'd0;
             cfg_frac <= 48'd0;
+            cfg_slip_en <= 1'b0;
+            cfg_slip_lane <= 12'd0;
         end else if (commit_copy) begin
             cfg_lane_en <= bank_lane_en;
             cfg_adapt_en <= bank_adapt_en;
@@ -185,6 +206,8 @@
             cfg_shift <= bank_shift;
             cfg_delay <= bank_delay;
             cfg_frac <= bank_frac;
+            cfg_slip_en <= bank_slip_en;
+            cfg_slip_lane <= bank_slip_lane;
         end
 
     assign cfg_mu_next = commit_copy ? bank_mu : cfg_mu;
@@ -197,7 +220,8 @@
 
     // read hold
     wire [17:0] weight_word = weights[read_index * 18 +: 18];
-    wire [27:0] hold_word = read_status ? {overrun, lane_miss} : {{10{weight_word[17]}}, weight_word};
+    wire [13:0] slip_word = slip_status[read_index[3:0] * 14 +: 14];
+    wire [27:0] hold_word = read_status ? {overrun, lane_miss} : read_slip ? {14'd0, slip_word} : {{10{weight_word[17]}}, weight_word};
 
     always @(posedge clk)
         if (read_copy)
diff -ruN a/rtl/cmb_cmac.v b/rtl/cmb_cmac.v
--- a/rtl/cmb_cmac.v	2026-12-24 19:23:41.422837823 +0000
+++ b/rtl/cmb_cmac.v	2026-12-24 19:23:41.430314461 +0000
@@ -6,7 +6,9 @@
     input       [7:0]   sample_q,
     output reg  [17:0]  product_rr,
     output reg  [17:0]  product_ii,
-    output reg  [19:0]  product_sum
+    output reg  [19:0]  product_sum,
+    output      [9:0]   operand_i,
+    output      [9:0]   operand_q
 );
 
     // Three real products: I = rr - ii and Q = sum - rr - ii, where sum is
@@ -35,4 +37,7 @@
         product_sum <= $signed(ws) * $signed(xs);
     end
 
+    assign operand_i = wr;
+    assign operand_q = wi;
+
 endmodule
diff -ruN a/rtl/cmb_mac_array.v b/rtl/cmb_mac_array.v
--- a/rtl/cmb_mac_array.v	2026-12-24 19:23:41.423851611 +0000
+++ b/rtl/cmb_mac_array.v	2026-12-24 19:23:41.430523837 +0000
@@ -7,7 +7,10 @@
     input   [1727:0]            weights,
     input   [1151:0]            tap_sample,
     input   [71:0]              tap_valid,
-    output  [NUM_MACS*56-1:0]   products
+    input   [11:0]              measure_ready,
+    output  [NUM_MACS*56-1:0]   products,
+    output  [((NUM_MACS == 8) ? 2 : 3)-1:0] slip_call,
+    output  [((NUM_MACS == 8) ? 2 : 3)-1:0] slip_call_down
 );
 
     // Six units form three groups of two, which take two cycles an antenna.
@@ -28,6 +31,32 @@
     genvar u;
     generate
         for (g = 0; g < GROUPS; g = g + 1) begin : group
+            wire [UNITS*10-1:0] operand_i;
+            wire [UNITS*10-1:0] operand_q;
+            reg                 ready;
+
+            integer first;
+
+            // slip measure of the antenna whose first operands are selected
+            always @* begin
+                ready = 1'b0;
+                for (first = 0; first < N; first = first + HALVES)
+                    if (frame_step[5 + first])
+                        ready = ready | measure_ready[g*LANES + first/HALVES];
+            end
+
+            cmb_slip_measure #(
+                .UNITS  (UNITS),
+                .STAGES ((N == 4) ? 1 : 2)
+            ) measure (
+                .clk       (clk),
+                .ready     (ready),
+                .operand_i (operand_i),
+                .operand_q (operand_q),
+                .call      (slip_call[g]),
+                .down      (slip_call_down[g])
+            );
+
             for (u = 0; u < UNITS; u = u + 1) begin : unit
                 reg  [10:0] upper_i;
                 reg  [10:0] upper_q;
@@ -74,7 +103,9 @@
                     .sample_q   (operand[15:8]),
                     .product_rr  (products[(g*UNITS + u)*56 +: 18]),
                     .product_ii  (products[(g*UNITS + u)*56 + 18 +: 18]),
-                    .product_sum (products[(g*UNITS + u)*56 + 36 +: 20])
+                    .product_sum (products[(g*UNITS + u)*56 + 36 +: 20]),
+                    .operand_i   (operand_i[u*10 +: 10]),
+                    .operand_q   (operand_q[u*10 +: 10])
                 );
             end
         end
diff -ruN a/rtl/cmb_ring.v b/rtl/cmb_ring.v
--- a/rtl/cmb_ring.v	2026-12-24 19:23:41.424187368 +0000
+++ b/rtl/cmb_ring.v	2026-12-24 19:23:41.430794423 +0000
@@ -7,32 +7,40 @@
     input          lane_stop,
     input          frame_start,
     input          read_slot,
+    input          spare_slot,
+    input          spare_read,
     input  [8:0]   write_pointer,
     input  [15:0]  write_sample,
     input  [8:0]   delay,
     output [15:0]  read_sample,
-    output         read_valid
+    output         read_valid,
+    output [15:0]  skipped_sample
 );
 
     reg  [8:0]  read_pointer;
     reg         valid;
     reg  [8:0]  count;
     reg  [31:0] capture;
+    reg  [15:0] skipped;
 
+    wire        spare;
     wire        access;
+    wire [7:0]  spare_address;
     wire [7:0]  address;
     wire [31:0] ram_out;
     wire [15:0] half;
 
-    // write slot, then read slot
-    assign access = (frame_start | read_slot) & lane_en & ~scan_en;
-    assign address = read_slot ? read_pointer[8:1] : write_pointer[8:1];
+    // write slot, read slot, then the spare read of a slip down
+    assign spare = spare_slot & spare_read;
+    assign access = (frame_start | read_slot | spare) & lane_en & ~scan_en;
+    assign spare_address = read_pointer[8:1] + {7'd0, read_pointer[0]};
+    assign address = read_slot ? read_pointer[8:1] : spare ? spare_address : write_pointer[8:1];
 
     cmb_ring_ram ram (
         .clk        (clk),
         .enable     (access),
-        .write      (~read_slot),
-        .read       (read_slot),
+        .write      (~read_slot & ~spare),
+        .read       (read_slot | spare),
         .address    (address),
         .data_in    (write_sample),
         .write_high (write_pointer[0]),
@@ -65,6 +73,21 @@
             capture <= ram_out;
     end
 
+    // skipped sample
+    // The spare read fetches the word of the sample after the one read, and
+    // the macro and the capture register hold it until the next read. This
+    // register follows the capture register a cycle behind, so at the pass
+    // start it still holds that word's other half, which the pointer of the
+    // next read, two samples on, selects in the same way.
+    always @(posedge ring_clk or negedge rst_n) begin
+        if (!rst_n)
+            skipped <= 16'd0;
+        else
+            skipped <= read_pointer[0] ? capture[15:0] : capture[31:16];
+    end
+
+    assign skipped_sample = skipped;
+
     // half select
     assign half = read_pointer[0] ? capture[31:16] : capture[15:0];
     assign read_sample = valid ? half : 16'd0;
diff -ruN a/rtl/cmb_slip.v b/rtl/cmb_slip.v
--- a/rtl/cmb_slip.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/cmb_slip.v	2026-12-24 19:32:17.247667530 +0000
@@ -0,0 +1,204 @@
+module cmb_slip #(
+    parameter NUM_MACS = 6,
+    parameter LANE = 0
+) (
+    input          clk,
+    input          rst_n,
+    input  [18:1]  frame_step,
+    input          commit_now,
+    input          commit_ready_next,
+    input          requests_next,
+    input          lane_en,
+    input          adapt_en,
+    input          slip_en,
+    input          slip_lane,
+    input  [8:0]   integer_delay,
+    input          bank_lane_en,
+    input          bank_adapt_en,
+    input          bank_slip_en,
+    input          bank_slip_lane,
+    input          bank_reload,
+    input          bank_delay_mark,
+    input  [5:0]   tap_valid,
+    input          call,
+    input          call_down,
+    input          clear,
+    output         measure_ready,
+    output [8:0]   delay,
+    output         spare_read,
+    output         slip_up,
+    output         slip_down,
+    output         slip_withdrawn,
+    output [13:0]  status
+);
+
+    localparam integer N = 48 / NUM_MACS;
+    localparam integer UNITS = (NUM_MACS == 6) ? 2 : 4;
+    localparam integer GROUPS = NUM_MACS / UNITS;
+    localparam integer LANES = 12 / GROUPS;
+    localparam integer HALVES = 4 / UNITS;
+    localparam integer CAPTURE = 5 + HALVES * (LANE % LANES) + ((HALVES == 2) ? 4 : (N == 4) ? 2 : 3);
+    localparam [4:0] WINDOW_UP = 5'd8;
+    localparam [4:0] WINDOW_DOWN = 5'b11000;
+    localparam [6:0] HOLDOFF = 7'd64;
+    localparam [1:0] IDLE = 2'd0;
+    localparam [1:0] CALLED = 2'd1;
+    localparam [1:0] AGED = 2'd2;
+    localparam [1:0] ARMED = 2'd3;
+
+    reg  [4:0]  net;
+    reg  [7:0]  count;
+    reg         limit;
+    reg  [6:0]  holdoff;
+    reg  [1:0]  stage;
+    reg         down;
+    reg         refused_ahead;
+    reg         withdraw_planned;
+    reg         recent_cancel;
+    reg         late;
+
+    wire        pass_start;
+    wire        sets_delay;
+    wire        cancels;
+    wire        cancel_now;
+    wire        delay_set;
+    wire        capture;
+    wire        aged;
+    wire        dropped;
+    wire        due;
+    wire        made;
+    wire        refused;
+    wire        refuse;
+    wire        steer_up;
+    wire        steer_down;
+    wire [4:0]  step;
+    wire [4:0]  offset;
+
+    integer s;
+
+    assign pass_start = frame_step[4];
+
+    // copies that set the delay or end the lane's measure
+    assign sets_delay = (bank_lane_en ^ lane_en) | bank_reload | bank_delay_mark;
+    assign cancels = sets_delay | ~bank_adapt_en | ~bank_slip_en | ~bank_slip_lane;
+    assign cancel_now = commit_now & cancels;
+    assign delay_set = commit_now & sets_delay;
+
+    // The measure of the last lanes of a group can arrive after the next
+    // pass start. Only the following frame can stand at steps 5 to
+    // CAPTURE - N then, so those steps, or a pass start at the capture
+    // itself, show that the call is already a pass old.
+    always @* begin
+        late = 1'b0;
+        for (s = 5; s <= CAPTURE - N; s = s + 1)
+            late = late | frame_step[s];
+    end
+
+    assign capture = frame_step[CAPTURE] & call;
+    assign aged = late | pass_start;
+    assign dropped = (late & recent_cancel) | cancel_now;
+
+    always @(posedge clk or negedge rst_n)
+        if (!rst_n)
+            recent_cancel <= 1'b0;
+        else if (pass_start)
+            recent_cancel <= cancel_now;
+
+    // pending slip
+    // A call waits for three pass starts, aged one already when a pass start
+    // came between the measure and its capture. The limits are judged at the
+    // second, and the tap line, weights and read are steered after it.
+    assign steer_up = (stage == ARMED) & ~down & ~refused_ahead;
+    assign steer_down = (stage == ARMED) & down & ~refused_ahead;
+
+    // delay in force for the next read
+    assign step = {{4{steer_down}}, steer_up | steer_down};
+    assign offset = net + step;
+    assign delay = integer_delay + {{4{offset[4]}}, offset};
+
+    // limits, judged while no step is steered
+    assign refuse = down ? ((delay == 9'd0) | (net == WINDOW_DOWN)) : ((delay == 9'd511) | (net == WINDOW_UP));
+
+    assign due = pass_start & (stage == ARMED);
+    assign made = due & ~refused_ahead;
+    assign refused = due & refused_ahead;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            stage <= IDLE;
+            down <= 1'b0;
+            refused_ahead <= 1'b0;
+        end else if (capture) begin
+            stage <= dropped ? IDLE : aged ? AGED : CALLED;
+            down <= call_down;
+        end else if (due | cancel_now) begin
+            stage <= IDLE;
+        end else if (pass_start & (stage != IDLE)) begin
+            stage <= stage + 2'd1;
+            refused_ahead <= refuse;
+        end
+    end
+
+    // An idle copy on the edge before a frame starts can cancel a slip whose
+    // operands are already being formed. It is known a cycle ahead, so the
+    // first form phase drops the steering then. The copy also needs a
+    // pending commit on its edge. While a copy is ready the request toggle
+    // cannot change, and a fabric reset closes the request window before its
+    // cleared toggle arrives, so the window's next state stands for it. That
+    // next state comes from registers alone, never from the asynchronous
+    // fabric reset state, so the window and this register load the same
+    // value on every edge. Taken
+    // from the pending commit itself, the withdrawal missed the form stage by
+    // 0.63 ns at global route (run s3_slip).
+    always @(posedge clk or negedge rst_n)
+        if (!rst_n)
+            withdraw_planned <= 1'b0;
+        else
+            withdraw_planned <= commit_ready_next & cancels & requests_next;
+
+    assign slip_withdrawn = withdraw_planned;
+
+    // hold-off in passes
+    // A copy at a pass start holds passes p to p + 63 and an idle copy the
+    // same from the next pass, which the extra count covers. A call that a
+    // delay-setting copy has already held longer keeps that count.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            holdoff <= 7'd0;
+        else if (delay_set)
+            holdoff <= pass_start ? HOLDOFF : HOLDOFF + 7'd1;
+        else if (capture & ~holdoff[6])
+            holdoff <= aged ? HOLDOFF - 7'd1 : HOLDOFF;
+        else if (pass_start & (holdoff != 7'd0))
+            holdoff <= holdoff - 7'd1;
+    end
+
+    // net slip, count and limit
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            net <= 5'd0;
+            count <= 8'd0;
+            limit <= 1'b0;
+        end else begin
+            if (delay_set)
+                net <= 5'd0;
+            else if (made)
+                net <= offset;
+            if (clear)
+                count <= {7'd0, made};
+            else if (made & (count != 8'hff))
+                count <= count + 8'd1;
+            if (clear)
+                limit <= refused;
+            else if (refused)
+                limit <= 1'b1;
+        end
+    end
+
+    assign measure_ready = lane_en & adapt_en & slip_en & slip_lane & (&tap_valid) & (holdoff == 7'd0);
+    assign spare_read = (stage == AGED) & down;
+    assign slip_up = steer_up;
+    assign slip_down = steer_down;
+    assign status = {limit, count, net};
+
+endmodule
diff -ruN a/rtl/cmb_slip_measure.v b/rtl/cmb_slip_measure.v
--- a/rtl/cmb_slip_measure.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/cmb_slip_measure.v	2026-12-24 19:23:41.432286054 +0000
@@ -0,0 +1,122 @@
+module cmb_slip_measure #(
+    parameter UNITS = 2,
+    parameter STAGES = 2
+) (
+    input                       clk,
+    input                       ready,
+    input   [UNITS*10-1:0]      operand_i,
+    input   [UNITS*10-1:0]      operand_q,
+    output reg                  call,
+    output reg                  down
+);
+
+    // The operands are the registered filter weights of the MAC units, one
+    // tap a unit. With two units an antenna takes two cycles, taps 0 and 1
+    // first, and the energies of the first cycle wait for the second.
+    localparam [14:0] MARGIN = 15'd16;
+
+    wire [UNITS*12-1:0] energy_now;
+    wire [47:0]         energy;
+    wire [11:0]         e0;
+    wire [11:0]         e1;
+    wire [11:0]         e2;
+    wire [11:0]         e3;
+    wire [14:0]         excess;
+    wire [12:0]         tilt;
+    wire                floor_met;
+    wire                decision;
+
+    reg                 selected;
+
+    // square of five bits as three rows of partial products, using
+    // x1 + x0 x1 = 2 x0 x1 + x1 ~x0 in bits 2 and 3
+    function [9:0] square;
+        input [4:0] x;
+        square = {1'b0, x[4], 1'b0, x[3], 1'b0, x[2], 1'b0, x[1] & ~x[0], 1'b0, x[0]}
+               + {1'b0, x[3] & x[4], x[2] & x[4], x[1] & x[4], x[0] & x[4], x[0] & x[3], x[0] & x[2], 3'b0}
+               + {3'b0, x[2] & x[3], x[1] & x[3], x[1] & x[2], x[0] & x[1], 3'b0};
+    endfunction
+
+    // tap energy q_I^2 + q_Q^2, q = abs(w10) >> 4
+    // q is 32 only for w10 = -512, when its low five bits are zero, so the
+    // squares are taken of five bits and 32 adds its square as bit 10.
+    genvar u;
+    generate
+        for (u = 0; u < UNITS; u = u + 1) begin : unit
+            wire [9:0]  wi = operand_i[u*10 +: 10];
+            wire [9:0]  wq = operand_q[u*10 +: 10];
+            wire [10:0] magnitude_i = wi[9] ? -{wi[9], wi} : {1'b0, wi};
+            wire [10:0] magnitude_q = wq[9] ? -{wq[9], wq} : {1'b0, wq};
+            wire [5:0]  qi = magnitude_i[9:4];
+            wire [5:0]  qq = magnitude_q[9:4];
+            wire [9:0]  square_i = square(qi[4:0]);
+            wire [9:0]  square_q = square(qq[4:0]);
+
+            assign energy_now[u*12 +: 12] = {1'b0, qi[5], square_i} + {1'b0, qq[5], square_q};
+        end
+    endgenerate
+
+    // lane selected in the operand cycle
+    always @(posedge clk)
+        selected <= ready;
+
+    generate
+        if (UNITS == 2) begin : two_cycles
+            reg [23:0] first;
+            reg [23:0] second;
+            reg        selected_first;
+            reg        selected_second;
+
+            always @(posedge clk) begin
+                first <= energy_now;
+                second <= first;
+                selected_first <= selected;
+                selected_second <= selected_first;
+            end
+
+            assign energy = {first, second};
+
+            always @(posedge clk) begin
+                call <= selected_second & decision;
+                down <= tilt[12];
+            end
+        end else if (STAGES == 2) begin : registered_energy
+            reg [47:0] held;
+            reg        selected_held;
+
+            always @(posedge clk) begin
+                held <= energy_now;
+                selected_held <= selected;
+            end
+
+            assign energy = held;
+
+            always @(posedge clk) begin
+                call <= selected_held & decision;
+                down <= tilt[12];
+            end
+        end else begin : one_stage
+            // four cycles a sample leave no time for a register between the
+            // energies and the call
+            assign energy = energy_now;
+
+            always @(posedge clk) begin
+                call <= selected & decision;
+                down <= tilt[12];
+            end
+        end
+    endgenerate
+
+    // call
+    // The largest energy reaches FLOOR (32) when any bit from bit 5 up is
+    // set. E_out > E_in + MARGIN is taken as e0 + e3 - e1 - e2 - 17 >= 0.
+    assign e0 = energy[11:0];
+    assign e1 = energy[23:12];
+    assign e2 = energy[35:24];
+    assign e3 = energy[47:36];
+    assign floor_met = |{e0[11:5], e1[11:5], e2[11:5], e3[11:5]};
+    assign excess = {3'd0, e0} + {3'd0, e3} - {3'd0, e1} - {3'd0, e2} - MARGIN - 15'd1;
+    assign tilt = {1'b0, e3} - {1'b0, e0};
+    assign decision = floor_met & ~excess[14] & (tilt != 13'd0);
+
+endmodule
diff -ruN a/rtl/cmb_tapline.v b/rtl/cmb_tapline.v
--- a/rtl/cmb_tapline.v	2026-12-24 19:23:41.424905713 +0000
+++ b/rtl/cmb_tapline.v	2026-12-24 19:23:41.432345757 +0000
@@ -4,6 +4,9 @@
     input          rst_n,
     input          shift,
     input          lane_stop,
+    input          hold,
+    input          double,
+    input  [15:0]  skipped_sample,
     input  [15:0]  read_sample,
     input          read_valid,
     output [95:0]  tap_sample,
@@ -13,10 +16,13 @@
     reg  [95:0] taps;
     reg  [5:0]  flags;
 
-    // samples, clocked only at the shift edge
+    // samples, clocked only at the shift edge, which a slip up withholds
+    // A slip down shifts by two, the skipped sample entering at T1.
     always @(posedge tap_clk or negedge rst_n) begin
         if (!rst_n)
             taps <= 96'd0;
+        else if (double)
+            taps <= {taps[63:0], skipped_sample, read_sample};
         else
             taps <= {taps[79:0], read_sample};
     end
@@ -28,7 +34,9 @@
             flags <= 6'd0;
         else if (lane_stop)
             flags <= 6'd0;
-        else if (shift)
+        else if (shift & double)
+            flags <= {flags[3:0], 1'b1, read_valid};
+        else if (shift & ~hold)
             flags <= {flags[4:0], read_valid};
     end
 
diff -ruN a/rtl/cmb_weight_bank.v b/rtl/cmb_weight_bank.v
--- a/rtl/cmb_weight_bank.v	2026-12-24 19:23:41.425040610 +0000
+++ b/rtl/cmb_weight_bank.v	2026-12-24 19:23:41.431223764 +0000
@@ -19,6 +19,9 @@
     input   [8:0]   dither,
     input           carry_set,
     input           carry_keep,
+    input           slip_up,
+    input           slip_down,
+    input           slip_withdrawn,
     output  [143:0] weights
 );
 
@@ -37,6 +40,8 @@
     wire [143:0] weight;
     wire [143:0] loading;
     wire [143:0] staged;
+    wire up_first;
+    wire down_first;
     wire [71:0] seed;
     reg  [9:0] mu_select;
     wire seed_ok;
@@ -75,6 +80,16 @@
         end
     endgenerate
 
+    // slip steering
+    // On a slip each slot is updated from its neighbour's weight and sample,
+    // and the new tap from zeros, which gives the update followed by the
+    // move. The phase selects are moved by one slot rather than the data, so
+    // the data selects stay as they are. An idle copy that cancels the slip
+    // on the edge of the first phase withdraws the steering of that phase
+    // only, because a frame start in the same cycle would withhold the copy.
+    assign up_first = slip_up & ~slip_withdrawn;
+    assign down_first = slip_down & ~slip_withdrawn;
+
     // update units
     // Way k handles component p*WAYS + k in phase p, which is tap
     // (p*WAYS + k)/2, real part for even k and imaginary part for odd k.
@@ -129,15 +144,35 @@
             wire [8:0]  upper;
             wire        over;
             wire        under;
+            reg  [3:0]  source;
+            reg         up;
+            reg         down;
 
             integer i;
+            integer t;
+
+            // slot whose weight and sample this way takes
+            always @* begin
+                source = 4'd0;
+                for (i = 0; i < PHASES; i = i + 1) begin
+                    up = (i == 0) ? up_first : slip_up;
+                    down = (i == 0) ? down_first : slip_down;
+                    for (t = 0; t < 4; t = t + 1)
+                        if ((i*WAYS + k)/2 == t)
+                            source[t] = source[t] | (form_phase[i] & ~up & ~down);
+                        else if ((i*WAYS + k)/2 + 1 == t)
+                            source[t] = source[t] | (form_phase[i] & up);
+                        else if ((i*WAYS + k)/2 - 1 == t)
+                            source[t] = source[t] | (form_phase[i] & down);
+                end
+            end
 
-            // sample of this phase, taps 2 to 5 before the shift
+            // sample, taps 2 to 5 before the shift
             always @* begin
                 x = 16'd0;
-                for (i = 0; i < PHASES; i = i + 1)
-                    if (form_phase[i])
-                        x = x | tap_sample[((i*WAYS + k)/2)*16 +: 16];
+                for (t = 0; t < 4; t = t + 1)
+                    if (source[t])
+                        x = x | tap_sample[t*16 +: 16];
             end
 
             // uI = sr xr + si xi, uQ = si xr - sr xi
@@ -178,9 +213,9 @@
             // operand.
             always @* begin
                 operand = 18'd0;
-                for (i = 0; i < PHASES; i = i + 1)
-                    if (form_phase[i])
-                        operand = operand | loading[(i*WAYS + k)*18 +: 18];
+                for (t = 0; t < 4; t = t + 1)
+                    if (source[t])
+                        operand = operand | loading[(2*t + k % 2)*18 +: 18];
             end
 
             always @(posedge clk)
diff -ruN a/rtl/echinacea.v b/rtl/echinacea.v
--- a/rtl/echinacea.v	2026-12-24 19:23:41.425212221 +0000
+++ b/rtl/echinacea.v	2026-12-24 19:23:41.431379278 +0000
@@ -33,12 +33,15 @@
 
     localparam integer N = 48 / NUM_MACS;
     localparam integer SUM_WIDTH = (NUM_MACS == 8) ? 40 : 60;
+    localparam integer GROUP_LANES = (NUM_MACS == 8) ? 6 : 4;
+    localparam integer GROUPS = 12 / GROUP_LANES;
 
     wire           rst_sync_n;
 
     wire           commit_req;
     wire           read_req;
     wire           read_status;
+    wire           read_slip;
     wire [6:0]     read_index;
     wire           commit_ack;
     wire           read_ack;
@@ -52,10 +55,15 @@
     wire [3:0]     bank_shift;
     wire [107:0]   bank_delay;
     wire [47:0]    bank_frac;
+    wire           bank_slip_en;
+    wire [11:0]    bank_slip_lane;
+    wire [11:0]    bank_delay_mark;
 
     wire           commit_pending;
+    wire           requests_next;
     wire           read_pending;
     wire           status_clear;
+    wire [11:0]    slip_clear;
     wire [11:0]    cfg_lane_en;
     wire [11:0]    cfg_lane_en_next;
     wire           cfg_adapt_en;
@@ -64,6 +72,8 @@
     wire [3:0]     cfg_shift;
     wire [107:0]   cfg_delay;
     wire [47:0]    cfg_frac;
+    wire           cfg_slip_en;
+    wire [11:0]    cfg_slip_lane;
 
     wire           frame_start;
     wire [11:0]    valid_enabled_next;
@@ -76,6 +86,7 @@
     wire [26:0]    channel_write_pointer;
     wire [2:0]     channel_read_slot;
     wire [2:0]     channel_shift;
+    wire [2:0]     channel_spare_slot;
     wire           idle;
     wire           commit_ready_next;
     wire           commit_due;
@@ -94,6 +105,10 @@
     wire [8:0]     dither;
     wire           carry_set;
     wire           carry_keep;
+    wire [11:0]    measure_ready;
+    wire [GROUPS-1:0] slip_call;
+    wire [GROUPS-1:0] slip_call_down;
+    wire [167:0]   slip_status;
 
     // sample-domain reset
     cmb_reset_sync sample_reset (
@@ -122,6 +137,7 @@
         .commit_req        (commit_req),
         .read_req          (read_req),
         .read_status       (read_status),
+        .read_slip         (read_slip),
         .read_index        (read_index),
         .commit_ack        (commit_ack),
         .read_ack          (read_ack),
@@ -134,7 +150,10 @@
         .bank_gain         (bank_gain),
         .bank_shift        (bank_shift),
         .bank_delay        (bank_delay),
-        .bank_frac         (bank_frac)
+        .bank_frac         (bank_frac),
+        .bank_slip_en      (bank_slip_en),
+        .bank_slip_lane    (bank_slip_lane),
+        .bank_delay_mark   (bank_delay_mark)
     );
 
     cmb_cdc cdc (
@@ -146,6 +165,7 @@
         .commit_req        (commit_req),
         .read_req          (read_req),
         .read_status       (read_status),
+        .read_slip         (read_slip),
         .read_index        (read_index),
         .bank_lane_en      (bank_lane_en),
         .bank_adapt_en     (bank_adapt_en),
@@ -154,6 +174,8 @@
         .bank_shift        (bank_shift),
         .bank_delay        (bank_delay),
         .bank_frac         (bank_frac),
+        .bank_slip_en      (bank_slip_en),
+        .bank_slip_lane    (bank_slip_lane),
         .commit_ack        (commit_ack),
         .read_ack          (read_ack),
         .sample_reset_seen (sample_reset_seen),
@@ -164,9 +186,12 @@
         .weights           (weights),
         .lane_miss         (lane_miss),
         .overrun           (overrun),
+        .slip_status       (slip_status),
         .commit_pending    (commit_pending),
+        .requests_next     (requests_next),
         .read_pending      (read_pending),
         .status_clear      (status_clear),
+        .slip_clear        (slip_clear),
         .cfg_lane_en       (cfg_lane_en),
         .cfg_lane_en_next  (cfg_lane_en_next),
         .cfg_adapt_en      (cfg_adapt_en),
@@ -174,7 +199,9 @@
         .cfg_gain          (cfg_gain),
         .cfg_shift         (cfg_shift),
         .cfg_delay         (cfg_delay),
-        .cfg_frac          (cfg_frac)
+        .cfg_frac          (cfg_frac),
+        .cfg_slip_en       (cfg_slip_en),
+        .cfg_slip_lane     (cfg_slip_lane)
     );
 
     // input stage and sequencer
@@ -216,18 +243,18 @@
 
     // channel copies
     // Each SRAM channel and its four lanes get their own write pointer,
-    // read slot and tap-line shift, because one register each could not
-    // reach all twelve rings and tap lines in the cycle.
+    // read slot, spare read slot and tap-line shift, because one register
+    // each could not reach all twelve rings and tap lines in the cycle.
     genvar c;
     generate
         for (c = 0; c < 3; c = c + 1) begin : channel
             cmb_duplicate #(
-                .WIDTH (11)
+                .WIDTH (12)
             ) copy (
                 .clk   (clk),
                 .rst_n (rst_sync_n),
-                .d     ({write_pointer_next, frame_step[1], frame_step[3]}),
-                .q     ({channel_write_pointer[9*c +: 9], channel_read_slot[c], channel_shift[c]})
+                .d     ({write_pointer_next, frame_step[1], frame_step[2], frame_step[3]}),
+                .q     ({channel_write_pointer[9*c +: 9], channel_read_slot[c], channel_spare_slot[c], channel_shift[c]})
             );
         end
     endgenerate
@@ -245,6 +272,12 @@
             wire        lane_commit;
             wire [15:0] read_sample;
             wire        read_valid;
+            wire [15:0] skipped_sample;
+            wire [8:0]  delay;
+            wire        spare_read;
+            wire        slip_up;
+            wire        slip_down;
+            wire        slip_withdrawn;
 
             // frame start held next to the weight bank
             cmb_frame_detect frame_detect (
@@ -289,6 +322,10 @@
                 if (rst_sync_n)
                     assert (bank_step == frame_step[3:2])
                         else $error("lane %0d: frame-step copies %b, frame steps %b", a, bank_step, frame_step[3:2]);
+            always @(negedge clk)
+                if (rst_sync_n)
+                    assert (!slip_withdrawn || commit_pending)
+                        else $error("lane %0d: slip withdrawn with no commit pending", a);
             // synthesis translate_on
 
             cmb_clock_gate ring_gate (
@@ -303,7 +340,7 @@
                 if (!rst_sync_n)
                     tap_enable <= 1'b0;
                 else
-                    tap_enable <= cfg_lane_en[a] & frame_step[3];
+                    tap_enable <= cfg_lane_en[a] & frame_step[3] & ~slip_up;
 
             cmb_clock_gate tap_gate (
                 .clk         (clk),
@@ -321,11 +358,14 @@
                 .lane_stop     (lane_stop),
                 .frame_start   (frame_start),
                 .read_slot     (channel_read_slot[a/4]),
+                .spare_slot    (channel_spare_slot[a/4]),
+                .spare_read    (spare_read),
                 .write_pointer (channel_write_pointer[9*(a/4) +: 9]),
                 .write_sample  (write_sample[16*a +: 16]),
-                .delay         (cfg_delay[9*a +: 9]),
+                .delay         (delay),
                 .read_sample   (read_sample),
-                .read_valid    (read_valid)
+                .read_valid    (read_valid),
+                .skipped_sample (skipped_sample)
             );
 
             cmb_tapline tapline (
@@ -334,6 +374,9 @@
                 .rst_n       (rst_sync_n),
                 .shift       (channel_shift[a/4]),
                 .lane_stop   (lane_stop),
+                .hold        (slip_up),
+                .double      (slip_down),
+                .skipped_sample (skipped_sample),
                 .read_sample (read_sample),
                 .read_valid  (read_valid),
                 .tap_sample  (tap_sample[96*a +: 96]),
@@ -361,8 +404,45 @@
                 .dither       (dither),
                 .carry_set    (carry_set),
                 .carry_keep   (carry_keep),
+                .slip_up      (slip_up),
+                .slip_down    (slip_down),
+                .slip_withdrawn (slip_withdrawn),
                 .weights      (weights[144*a +: 144])
             );
+
+            cmb_slip #(
+                .NUM_MACS (NUM_MACS),
+                .LANE     (a)
+            ) slip (
+                .clk               (clk),
+                .rst_n             (rst_sync_n),
+                .frame_step        (frame_step),
+                .commit_now        (commit_now),
+                .commit_ready_next (commit_ready_next),
+                .requests_next     (requests_next),
+                .lane_en           (cfg_lane_en[a]),
+                .adapt_en          (cfg_adapt_en),
+                .slip_en           (cfg_slip_en),
+                .slip_lane         (cfg_slip_lane[a]),
+                .integer_delay     (cfg_delay[9*a +: 9]),
+                .bank_lane_en      (bank_lane_en[a]),
+                .bank_adapt_en     (bank_adapt_en),
+                .bank_slip_en      (bank_slip_en),
+                .bank_slip_lane    (bank_slip_lane[a]),
+                .bank_reload       (bank_reload[a]),
+                .bank_delay_mark   (bank_delay_mark[a]),
+                .tap_valid         (tap_valid[6*a +: 6]),
+                .call              (slip_call[a/GROUP_LANES]),
+                .call_down         (slip_call_down[a/GROUP_LANES]),
+                .clear             (slip_clear[a]),
+                .measure_ready     (measure_ready[a]),
+                .delay             (delay),
+                .spare_read        (spare_read),
+                .slip_up           (slip_up),
+                .slip_down         (slip_down),
+                .slip_withdrawn    (slip_withdrawn),
+                .status            (slip_status[14*a +: 14])
+            );
         end
     endgenerate
 
@@ -376,7 +456,10 @@
         .weights    (weights),
         .tap_sample (tap_sample),
         .tap_valid  (tap_valid),
-        .products   (products)
+        .measure_ready (measure_ready),
+        .products   (products),
+        .slip_call  (slip_call),
+        .slip_call_down (slip_call_down)
     );
 
     cmb_combiner #(
