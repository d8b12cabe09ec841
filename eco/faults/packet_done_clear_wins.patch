deliberate test bug: a clearing write to IRQ_STATUS bit 4 beats the PACKET_DONE event of the same cycle

diff -ruN a/build/eco/src/rtl/eq_regs.sv b/build/eco/src/rtl/eq_regs.sv
--- a/build/eco/src/rtl/eq_regs.sv	2026-12-25 05:12:47.513143480 +0000
+++ b/build/eco/src/rtl/eq_regs.sv	2026-12-25 05:12:47.680632814 +0000
@@ -98,6 +98,7 @@
       irq_status_q <= '0;
     end else if (write_access && access_addr == ADDR_IRQ_STATUS) begin
       irq_status_q <= (irq_status_q & ~access_wdata[4:0]) | irq_events;
+      irq_status_q[4] <= (irq_status_q[4] | packet_done) & ~access_wdata[4];
     end else begin
       irq_status_q <= irq_status_q | irq_events;
     end
