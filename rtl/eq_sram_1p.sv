// Single-port 256x48 SRAM

module eq_sram_1p (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata,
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
  logic        bist_access;
  logic [47:0] macro_dout;
  logic [47:0] bist_din;
  logic [47:0] read_q;

  assign bist_access = bist_write | bist_read;

  // Clock the macro only for an access
  eq_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (enable | bist_access),
    .test_mode (test_mode),
    .gated_clk (macro_clk)
  );

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({48{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_access),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({48{1'b1}})
  );

  // Register the read at the macro pins on the ungated clock
  always_ff @(posedge clk) begin
    read_q <= macro_dout;
  end

  assign rdata = read_q;

  eq_mbist_collar #(
    .WIDTH (48)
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
