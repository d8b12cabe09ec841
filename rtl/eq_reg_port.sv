// Register port crossing

module eq_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  output logic        access,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        irq
);

  logic        reg_reset_n;
  logic        core_copy_n;
  logic        reg_side_rst_n;
  logic        reg_copy_n;
  logic        core_side_rst_n;
  logic        request_seen;
  logic        core_ack;
  logic [31:0] read_hold;
  logic        ack_synced;
  logic        ack_seen;
  logic        read_capture;
  logic [31:0] rdata_q;

  // Synchronize each reset into both clocks
  eq_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_reset_n)
  );

  eq_reset_sync u_core_copy (
    .clk       (reg_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_copy_n)
  );

  eq_reset_sync u_reg_copy (
    .clk       (core_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_copy_n)
  );

  // Clear each handshake synchronizer from either reset
  assign core_side_rst_n = rst_n & reg_copy_n;
  assign reg_side_rst_n  = reg_reset_n & core_copy_n;

  // Take the request into the core
  eq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (core_side_rst_n),
    .d     (reg_req),
    .q     (request_seen)
  );

  always_ff @(posedge core_clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= request_seen;
    end
  end

  // Execute once, from the port values that the master holds
  assign access       = request_seen & ~core_ack;
  assign access_write = reg_we;
  assign access_addr  = reg_addr;
  assign access_wdata = reg_wdata;

  always_ff @(posedge core_clk) begin
    if (access) begin
      read_hold <= access_rdata;
    end
  end

  // Return the acknowledge to the register clock
  eq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_side_rst_n),
    .d     (core_ack),
    .q     (ack_synced)
  );

  always_ff @(posedge reg_clk or negedge reg_side_rst_n) begin
    if (!reg_side_rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_synced;
    end
  end

  // Capture read data on the edge at which the acknowledge rises
  assign read_capture = ack_synced & ~ack_seen & ~reg_we;

  always_ff @(posedge reg_clk) begin
    if (read_capture) begin
      rdata_q <= read_hold;
    end
  end

  // Rise with the captured data, fall as soon as the core drops its acknowledge
  assign reg_ack   = ack_synced & ack_seen;
  assign reg_rdata = rdata_q;

  eq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (reg_clk),
    .rst_n (reg_reset_n),
    .d     (irq),
    .q     (reg_irq)
  );

endmodule
