deliberate test bug: the end of a packet no longer sets IRQ_STATUS bit 4

diff -ruN a/build/eco/src/rtl/eq_regs.sv b/build/eco/src/rtl/eq_regs.sv
--- a/build/eco/src/rtl/eq_regs.sv	2026-12-25 05:12:47.513143480 +0000
+++ b/build/eco/src/rtl/eq_regs.sv	2026-12-25 05:12:48.357737209 +0000
@@ -91,7 +91,7 @@
   end
 
   // Set interrupt bits from events, which win over a clearing write
-  assign irq_events = {packet_done, buffer_held_off, estimate_dropped, pivot_clamped, taps_ready};
+  assign irq_events = {1'b0, buffer_held_off, estimate_dropped, pivot_clamped, taps_ready};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
