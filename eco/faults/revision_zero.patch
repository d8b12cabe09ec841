deliberate test bug: STATUS.REVISION reads 0, as in release 1.0

diff -ruN a/build/eco/src/rtl/eq_regs.sv b/build/eco/src/rtl/eq_regs.sv
--- a/build/eco/src/rtl/eq_regs.sv	2026-12-25 05:12:47.513143480 +0000
+++ b/build/eco/src/rtl/eq_regs.sv	2026-12-25 05:12:48.130922300 +0000
@@ -53,7 +53,7 @@
   localparam logic [7:0]  ADDR_TAP_EXPONENT = 8'h0D;
   localparam logic [31:0] BLOCK_ID          = 32'h4845_5131;
   localparam logic [3:0]  LANE_COUNT        = 4'(SOLVER_LANES);
-  localparam logic [3:0]  REVISION          = 4'd1;
+  localparam logic [3:0]  REVISION          = 4'd0;
 
   logic              write_access;
   logic              sequence_selected;
