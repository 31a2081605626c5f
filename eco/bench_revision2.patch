Revision 2 of chest, testbench: ID 0x43480002 and STATUS bits 5:2 in every
check, and a run with a front end that ignores re_ready on each lane alone.
Applied by make to a copy of the source in build/eco/src with patch -p1.

--- a/tb/chest_tb.sv
+++ b/tb/chest_tb.sv
@@ -20,7 +20,7 @@
   localparam logic [15:0] ADDR_SHAPE    = 16'h1000;
   localparam logic [15:0] ADDR_PROFILE  = 16'h2000;
   localparam logic [15:0] ADDR_SEQUENCE = 16'h4000;
-  localparam logic [31:0] ID_VALUE      = 32'h4348_0001;
+  localparam logic [31:0] ID_VALUE      = 32'h4348_0002;
 
   localparam int REG_CFG    = 0;
   localparam int REG_ZC     = 1;
@@ -182,6 +182,7 @@
 
   // ---- RE lanes -------------------------------------------------------------
   logic [3:0]  lanes_on;
+  logic [3:0]  ready_ignored;
   int          lane_sent   [4];
   int          lane_limit  [4];
   int          lane_held   [4];
@@ -230,9 +231,12 @@
         end
       end
 
-      // a word offered stays until it is taken
+      // a word offered stays until it is taken, unless the front end ignores re_ready
       if (!lanes_on[k]) begin
         re_valid[k] <= 1'b0;
+      end else if (ready_ignored[k]) begin
+        re_valid[k]         <= 1'b1;
+        re_data[32*k +: 32] <= 32'(cycle);
       end else if (!(re_valid[k] && !accepted)) begin
         if (next < lane_limit[k] && !(k == starve_lane && starve_gap[k] > 0)) begin
           re_valid[k]        <= 1'b1;
@@ -695,12 +699,15 @@
         ahb_check(ue_address(u, r), ue_shadow[u][r]);
     end
 
+    // The case files come from the revision-1 model, so an ID after-check
+    // expects this revision's ID instead.
     for (int i = 0; i < after_count; i++) begin
       if (int'(after_words[3*i]) == symbol) begin
+        automatic logic [31:0] expected = after_words[3*i+1][15:0] == ADDR_ID ? ID_VALUE : after_words[3*i+2];
         ahb_read(after_words[3*i+1][15:0], data);
-        if (data !== after_words[3*i+2])
+        if (data !== expected)
           fail($sformatf("after-check %0d (symbol %0d) of %04h: expected %08h actual %08h",
-                         i, symbol, after_words[3*i+1][15:0], after_words[3*i+2], data));
+                         i, symbol, after_words[3*i+1][15:0], expected, data));
       end
     end
   endtask
@@ -753,7 +760,7 @@
     if (timing_seen != timing_total)
       fail($sformatf("%0d timing words, expected %0d", timing_seen, timing_total));
     ahb_read(ADDR_STATUS, status);
-    if (status[1]) fail("STATUS.OVERFLOW set");
+    if (status[5:1] != 5'b0) fail($sformatf("STATUS.OVERFLOW or OVERFLOW_LANE set: %08h", status));
   endtask
 
   // Setup, every symbol and its after-checks, and the final counts.
@@ -948,6 +955,72 @@
     ahb_check(ADDR_STATUS, {16'd1, 8'(timing_per_symbol), 8'h00});
   endtask
 
+  // ---- run: front end that ignores re_ready --------------------------------
+  // Words offered while re_ready is 0 are not transferred, so a partition
+  // never receives a word with no free place and STATUS stays clear.
+  localparam int PAIR_WORDS = 512;
+  localparam int ROUND_TRIP = 10;
+
+  task automatic push_until_full(input int lane);
+    int accepted;
+    accepted = lane_sent[lane];
+    lanes_on            = 4'b0001 << lane;
+    ready_ignored[lane] = 1'b1;
+    repeat (PAIR_WORDS + 100) @(posedge clk);
+    accepted = lane_sent[lane] - accepted;
+    $display("lane %0d: %0d words accepted with re_ready ignored", lane, accepted);
+    if (accepted < PAIR_WORDS - ROUND_TRIP || accepted > PAIR_WORDS)
+      fail($sformatf("lane %0d: %0d words accepted by a partition with no pass A", lane, accepted));
+    if (re_ready !== ~(4'b0001 << lane))
+      fail($sformatf("lane %0d full: re_ready %b", lane, re_ready));
+    ahb_check(ADDR_STATUS, 32'h0);
+  endtask
+
+  task automatic run_ignore_ready();
+    ahb_check(ADDR_ID, ID_VALUE);
+    ahb_check(ADDR_STATUS, 32'h0);
+
+    for (int k = 0; k < 4; k++) begin
+      push_until_full(k);
+
+      // after the traffic
+      lanes_on         = 4'b0000;
+      ready_ignored[k] = 1'b0;
+      repeat (20) @(posedge clk);
+      ahb_check(ADDR_STATUS, 32'h0);
+
+      // AHB reset alone leaves the core and its full buffers as they are
+      @(negedge hclk);
+      hresetn = 1'b0;
+      repeat (4) @(posedge hclk);
+      @(negedge hclk);
+      hresetn     = 1'b1;
+      ahb_aligned = 1'b1;
+      ahb_check(ADDR_STATUS, 32'h0);
+      if (re_ready !== ~(4'b0001 << k))
+        fail($sformatf("lane %0d after hresetn: re_ready %b", k, re_ready));
+
+      // core reset in mid-traffic empties the buffers
+      lanes_on         = 4'b0001 << k;
+      ready_ignored[k] = 1'b1;
+      repeat (50) @(posedge clk);
+      assert_core_reset();
+      repeat (30) @(posedge clk);
+      release_core_reset();
+      push_until_full(k);
+
+      lanes_on         = 4'b0000;
+      ready_ignored[k] = 1'b0;
+      repeat (20) @(posedge clk);
+      assert_core_reset();
+      repeat (30) @(posedge clk);
+      release_core_reset();
+      repeat (20) @(posedge clk);
+      repeat (4) @(posedge hclk);
+      ahb_check(ADDR_STATUS, 32'h0);
+    end
+  endtask
+
   // ---- run: register and memory access rules --------------------------------
   localparam int SPARE_WORDS = 24;
 
@@ -1179,6 +1252,7 @@
     scan_mode           = 1'b0;
     scan_in             = '0;
     lanes_on            = 4'b0000;
+    ready_ignored       = 4'b0000;
     lanes_gated         = 1'b1;
     profile_checks      = 1'b1;
     starve_lane         = -1;
@@ -1245,6 +1319,7 @@
         run_case();
       end
       "tables":       run_tables();
+      "ignore_ready": run_ignore_ready();
       "pool": begin
         load_case("pool");
         run_case();
