deliberate test bug: IRQ_STATUS bit 4 is set one core_clk cycle after PACKET_COUNT counts the packet

diff -ruN a/build/eco/src/rtl/eq_regs.sv b/build/eco/src/rtl/eq_regs.sv
--- a/build/eco/src/rtl/eq_regs.sv	2026-12-25 05:12:47.513143480 +0000
+++ b/build/eco/src/rtl/eq_regs.sv	2026-12-25 05:12:54.063694708 +0000
@@ -91,7 +91,17 @@
   end
 
   // Set interrupt bits from events, which win over a clearing write
-  assign irq_events = {packet_done, buffer_held_off, estimate_dropped, pivot_clamped, taps_ready};
+  logic packet_done_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      packet_done_q <= 1'b0;
+    end else begin
+      packet_done_q <= packet_done;
+    end
+  end
+
+  assign irq_events = {packet_done_q, buffer_held_off, estimate_dropped, pivot_clamped, taps_ready};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
