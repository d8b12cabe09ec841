--- a/rtl/eq_regs.sv
+++ b/rtl/eq_regs.sv
@@ -53,13 +53,14 @@
   localparam logic [7:0]  ADDR_TAP_EXPONENT = 8'h0D;
   localparam logic [31:0] BLOCK_ID          = 32'h4845_5131;
   localparam logic [3:0]  LANE_COUNT        = 4'(SOLVER_LANES);
+  localparam logic [3:0]  REVISION          = 4'd1;
 
   logic              write_access;
   logic              sequence_selected;
   logic [9:0]        status_q;
-  logic [3:0]        irq_status_q;
-  logic [3:0]        irq_events;
-  logic [3:0]        irq_enable_q;
+  logic [4:0]        irq_status_q;
+  logic [4:0]        irq_events;
+  logic [4:0]        irq_enable_q;
   logic [3:0]        periods_q;
   logic [23:0]       noise_gain_q;
   logic [3:0]        load_floor_q;
@@ -90,13 +91,13 @@
   end
 
   // Set interrupt bits from events, which win over a clearing write
-  assign irq_events = {buffer_held_off, estimate_dropped, pivot_clamped, taps_ready};
+  assign irq_events = {packet_done, buffer_held_off, estimate_dropped, pivot_clamped, taps_ready};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       irq_status_q <= '0;
     end else if (write_access && access_addr == ADDR_IRQ_STATUS) begin
-      irq_status_q <= (irq_status_q & ~access_wdata[3:0]) | irq_events;
+      irq_status_q <= (irq_status_q & ~access_wdata[4:0]) | irq_events;
     end else begin
       irq_status_q <= irq_status_q | irq_events;
     end
@@ -113,14 +114,14 @@
   // Write the configuration
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      irq_enable_q <= 4'd0;
+      irq_enable_q <= 5'd0;
       periods_q    <= 4'd8;
       noise_gain_q <= 24'd0;
       load_floor_q <= 4'd10;
       out_shift_q  <= 6'd0;
     end else if (write_access) begin
       if (access_addr == ADDR_IRQ_ENABLE) begin
-        irq_enable_q <= access_wdata[3:0];
+        irq_enable_q <= access_wdata[4:0];
       end
       if (access_addr == ADDR_PREAMBLE) begin
         periods_q <= access_wdata[3:0];
@@ -198,9 +199,9 @@
     end else begin
       case (access_addr)
         ADDR_ID:           access_rdata = BLOCK_ID;
-        ADDR_STATUS:       access_rdata = {16'd0, LANE_COUNT, status_q[9:6], 2'b00, status_q[5:0]};
-        ADDR_IRQ_STATUS:   access_rdata = {28'd0, irq_status_q};
-        ADDR_IRQ_ENABLE:   access_rdata = {28'd0, irq_enable_q};
+        ADDR_STATUS:       access_rdata = {12'd0, REVISION, LANE_COUNT, status_q[9:6], 2'b00, status_q[5:0]};
+        ADDR_IRQ_STATUS:   access_rdata = {27'd0, irq_status_q};
+        ADDR_IRQ_ENABLE:   access_rdata = {27'd0, irq_enable_q};
         ADDR_PREAMBLE:     access_rdata = {28'd0, periods_q};
         ADDR_NOISE_GAIN:   access_rdata = {8'd0, noise_gain_q};
         ADDR_LOAD_FLOOR:   access_rdata = {28'd0, load_floor_q};
