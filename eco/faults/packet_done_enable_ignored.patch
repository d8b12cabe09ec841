deliberate test bug: PACKET_DONE raises the interrupt whatever IRQ_ENABLE bit 4 holds

diff -ruN a/build/eco/src/rtl/eq_regs.sv b/build/eco/src/rtl/eq_regs.sv
--- a/build/eco/src/rtl/eq_regs.sv	2026-12-25 05:12:47.513143480 +0000
+++ b/build/eco/src/rtl/eq_regs.sv	2026-12-25 05:12:47.827959755 +0000
@@ -107,7 +107,7 @@
     if (!rst_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |(irq_status_q & irq_enable_q);
+      irq <= |(irq_status_q & {1'b1, irq_enable_q[3:0]});
     end
   end
 
