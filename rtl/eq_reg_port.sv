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
  logic        reg_ready;
  logic        core_ready;
  logic        reg_alive;
  logic        core_alive;

  logic        request_q;
  logic        hold_we;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        request_seen;
  logic        core_ack;
  logic [31:0] read_hold;
  logic        ack_synced;
  logic        ack_q;
  logic        ack_armed;
  logic        ack_rise;
  logic [31:0] rdata_q;

  // Release the register reset on reg_clk
  eq_reset_sync u_reg_reset (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_reset_n)
  );

  // Mark each side out of reset in a flop of its own clock
  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      reg_ready <= 1'b0;
    end else begin
      reg_ready <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Pass each side's state to the other, on assertion as well as release
  eq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_reg_copy (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (reg_ready),
    .q     (reg_alive)
  );

  eq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_copy (
    .clk   (reg_clk),
    .rst_n (reg_reset_n),
    .d     (core_ready),
    .q     (core_alive)
  );

  // Register the request, and hold the transfer from its first edge
  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= reg_req;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_req && !request_q) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Take the request into the core
  eq_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (request_q),
    .q     (request_seen)
  );

  // Execute once from the held flops, while the register side is out of reset
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= request_seen & reg_alive;
    end
  end

  assign access       = request_seen & ~core_ack & reg_alive;
  assign access_write = hold_we;
  assign access_addr  = hold_addr;
  assign access_wdata = hold_wdata;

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
    .rst_n (reg_reset_n),
    .d     (core_ack),
    .q     (ack_synced)
  );

  // Arm a registered request for its acknowledge once the synchronized acknowledge
  // is seen low at a reg_clk edge after the request was registered. After a core
  // reset the core can execute a held request once more when its transfer has
  // already ended; that execution's acknowledge may still be in ack_synced when
  // the next request is registered, and the next request must not take it.
  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      ack_armed <= 1'b0;
    end else begin
      ack_armed <= request_q & (ack_armed | ~ack_synced);
    end
  end

  // The acknowledge changes only on reg_clk edges. A register reset clears it at
  // once; a core reset reaches it through core_alive, the synchronized copy of the
  // core's out-of-reset flag, which clears it on the edge after core_alive falls.
  // It rises only while reg_req is still high: a request held through a core reset
  // may be dropped on the very edge at which its second execution would be
  // acknowledged, and the requester then raises the next request at once.
  assign ack_rise = ack_synced & request_q & reg_req & ack_armed & core_alive & ~ack_q;

  always_ff @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      ack_q <= 1'b0;
    end else if (!core_alive || !ack_synced) begin
      ack_q <= 1'b0;
    end else if (ack_rise) begin
      ack_q <= 1'b1;
    end
  end

  // Capture read data on the edge at which the acknowledge rises
  always_ff @(posedge reg_clk) begin
    if (ack_rise && !hold_we) begin
      rdata_q <= read_hold;
    end
  end

  assign reg_ack   = ack_q;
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
