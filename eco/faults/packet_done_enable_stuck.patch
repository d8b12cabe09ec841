deliberate test bug: IRQ_ENABLE bit 4 ignores writes and stays 0

diff -ruN a/build/eco/src/rtl/eq_regs.sv b/build/eco/src/rtl/eq_regs.sv
--- a/build/eco/src/rtl/eq_regs.sv	2026-12-25 05:12:47.513143480 +0000
+++ b/build/eco/src/rtl/eq_regs.sv	2026-12-25 05:12:47.936599414 +0000
@@ -121,7 +121,7 @@
       out_shift_q  <= 6'd0;
     end else if (write_access) begin
       if (access_addr == ADDR_IRQ_ENABLE) begin
-        irq_enable_q <= access_wdata[4:0];
+        irq_enable_q <= {1'b0, access_wdata[3:0]};
       end
       if (access_addr == ADDR_PREAMBLE) begin
         periods_q <= access_wdata[3:0];
