Revision 2 of chest, RTL: STATUS bits 5:2 OVERFLOW_LANE and ID 0x43480002.
Applied by make to a copy of the source in build/eco/src with patch -p1.

diff -ru a/rtl/chest.sv b/rtl/chest.sv
--- a/rtl/chest.sv
+++ b/rtl/chest.sv
@@ -304,6 +304,7 @@
     .ue_center     (ue_center),
     .busy          (busy),
     .overflow      (overflow),
+    .overflow_lane (stat_overflow_q),
     .subbands      (subbands),
     .symbol_done   (symbol_done),
     .update_valid  (update_valid),
diff -ru a/rtl/chest_config.sv b/rtl/chest_config.sv
--- a/rtl/chest_config.sv
+++ b/rtl/chest_config.sv
@@ -27,6 +27,7 @@
 
   input  logic                 busy,
   input  logic                 overflow,
+  input  logic [3:0]           overflow_lane,
   input  logic [7:0]           subbands,
   input  logic                 symbol_done,
 
@@ -36,7 +37,7 @@
   input  logic [5:0]           update_center
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4348_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4348_0002;
 
   localparam logic [2:0] REG_CFG    = 3'd0;
   localparam logic [2:0] REG_ZC     = 3'd1;
@@ -77,7 +78,10 @@
     end
   end
 
-  assign status_word = {symbols, subbands, 6'b0, overflow_seen, busy};
+  // Revision 2: OVERFLOW_LANE in bits 5:2 reads the top's registered copy
+  // of each partition's sticky stat_overflow, two cycles ahead of
+  // overflow_seen, which follows it through overflow.
+  assign status_word = {symbols, subbands, 2'b0, overflow_lane, overflow_seen, busy};
 
   // ---- UE registers, one clock gate for each UE
   for (genvar u = 0; u < UES; u++) begin : g_ue
diff -ru a/rtl/chest_control.sv b/rtl/chest_control.sv
--- a/rtl/chest_control.sv
+++ b/rtl/chest_control.sv
@@ -36,6 +36,7 @@
 
   input  logic                 busy,
   input  logic                 overflow,
+  input  logic [3:0]           overflow_lane,
   input  logic [7:0]           subbands,
   input  logic                 symbol_done,
 
@@ -179,6 +180,7 @@
     .ue_center      (ue_center),
     .busy           (busy),
     .overflow       (overflow),
+    .overflow_lane  (overflow_lane),
     .subbands       (subbands),
     .symbol_done    (symbol_done),
     .update_valid   (update_valid),
