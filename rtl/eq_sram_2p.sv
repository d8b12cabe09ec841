// Two-port 256x32 SRAM

module eq_sram_2p (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [31:0] rdata,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [31:0] wdata,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_expect,
  output logic        bist_fail
);

  logic        macro_clk;
  logic [31:0] read_dout;
  logic [31:0] write_dout;
  logic [31:0] bist_din;
  logic [31:0] read_q;

  // Clock both ports only for an access
  eq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (read | write | bist_read | bist_write),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  // Read on port A and write on port B, in BIST too
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (read),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_read),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (macro_clk),
    .B_MEN       (write),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (write_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (macro_clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_write),
    .B_BIST_WEN  (1'b1),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Register the read at the macro pins on the ungated clock
  always_ff @(posedge clk) begin
    read_q <= read_dout;
  end

  assign rdata = read_q;

  eq_mbist_collar #(
    .WIDTH (32)
  ) u_collar (
    .clk          (clk),
    .bist_enable  (bist_enable),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .read_data    (read_q),
    .pattern_data (bist_din),
    .bist_fail    (bist_fail)
  );

endmodule
