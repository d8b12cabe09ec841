// Memory BIST testbench

package mbist_check_pkg;
  int monitors = 0;
  int passed = 0;
  event report;
endpackage

// BIST traffic and read data at one macro
// The monitor keeps its own copy of every word that the BIST pins write and compares each BIST read with it
// half a cycle after the read edge, independently of the design's collars.
module mbist_macro_monitor #(
  parameter int WIDTH = 32,
  parameter int WORDS = 256,
  parameter int MARCH_OPERATIONS = 5
) (
  input logic             write_clk,
  input logic             write_bist_en,
  input logic             write_men,
  input logic             write_wen,
  input logic [7:0]       write_addr,
  input logic [WIDTH-1:0] write_din,
  input logic [WIDTH-1:0] write_bm,
  input logic             read_clk,
  input logic             read_bist_en,
  input logic             read_men,
  input logic             read_wen,
  input logic             read_ren,
  input logic [7:0]       read_addr,
  input logic [WIDTH-1:0] read_dout
);
  timeunit 1ns;
  timeprecision 1ps;

  logic [WIDTH-1:0] stored [WORDS];
  bit written [WORDS];
  int enabled_edges = 0;
  int writes = 0;
  int reads = 0;
  int mismatches = 0;
  bit pending = 1'b0;
  logic [7:0] pending_addr;
  logic [WIDTH-1:0] pending_value;

  initial
    mbist_check_pkg::monitors++;

  // Record each BIST write
  always @(posedge write_clk) begin
    if (write_bist_en === 1'b1)
      enabled_edges++;
    if (write_bist_en === 1'b1 && write_men === 1'b1 && write_wen === 1'b1) begin
      stored[write_addr] = (stored[write_addr] & ~write_bm) | (write_din & write_bm);
      written[write_addr] = 1'b1;
      writes++;
    end
  end

  // Take the expected word at each BIST read
  always @(posedge read_clk) begin
    if (read_bist_en === 1'b1 && read_men === 1'b1 && read_ren === 1'b1 && read_wen !== 1'b1) begin
      reads++;
      pending = 1'b1;
      pending_addr = read_addr;
      pending_value = written[read_addr] ? stored[read_addr] : 'x;
    end
  end

  // Compare once the read data has settled
  always @(negedge read_clk) begin
    if (pending) begin
      pending = 1'b0;
      if (read_dout !== pending_value) begin
        mismatches++;
        if (mismatches <= 3)
          $display("mbist: %m reads 0x%0h at address %0d, the BIST wrote 0x%0h", read_dout, pending_addr, pending_value);
      end
    end
  end

  always @(mbist_check_pkg::report) begin
    if (enabled_edges > 0 && writes == MARCH_OPERATIONS * WORDS && reads == MARCH_OPERATIONS * WORDS && mismatches == 0) begin
      mbist_check_pkg::passed++;
      $display("mbist: PASS %m, BIST_EN at %0d edges, %0d writes and %0d reads compared", enabled_edges, writes, reads);
    end else begin
      $display("mbist: FAIL %m, BIST_EN at %0d edges, %0d writes, %0d reads compared, %0d mismatches",
               enabled_edges, writes, reads, mismatches);
    end
  end
endmodule

// Single-port buffer banks: BIST writes and reads on port A
bind RM_IHPSG13_1P_256x48_c2_bm_bist mbist_macro_monitor #(.WIDTH(48)) u_mbist_monitor (
  .write_clk     (A_BIST_CLK),
  .write_bist_en (A_BIST_EN),
  .write_men     (A_BIST_MEN),
  .write_wen     (A_BIST_WEN),
  .write_addr    (A_BIST_ADDR),
  .write_din     (A_BIST_DIN),
  .write_bm      (A_BIST_BM),
  .read_clk      (A_BIST_CLK),
  .read_bist_en  (A_BIST_EN),
  .read_men      (A_BIST_MEN),
  .read_wen      (A_BIST_WEN),
  .read_ren      (A_BIST_REN),
  .read_addr     (A_BIST_ADDR),
  .read_dout     (A_DOUT)
);

// Two-port matrix banks: BIST writes on port B and reads on port A
bind RM_IHPSG13_2P_256x32_c2_bm_bist mbist_macro_monitor #(.WIDTH(32)) u_mbist_monitor (
  .write_clk     (B_BIST_CLK),
  .write_bist_en (B_BIST_EN),
  .write_men     (B_BIST_MEN),
  .write_wen     (B_BIST_WEN),
  .write_addr    (B_BIST_ADDR),
  .write_din     (B_BIST_DIN),
  .write_bm      (B_BIST_BM),
  .read_clk      (A_BIST_CLK),
  .read_bist_en  (A_BIST_EN),
  .read_men      (A_BIST_MEN),
  .read_wen      (A_BIST_WEN),
  .read_ren      (A_BIST_REN),
  .read_addr     (A_BIST_ADDR),
  .read_dout     (A_DOUT)
);

module mbist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 6.45;
  localparam real REG_PERIOD_NS = 50.0;
  localparam real RESET_NS = 150.0;
  localparam real DRIVE_NS = 1.0;
  localparam int MACROS = 16;
  localparam int MATRIX_BANKS = 8;
  localparam int DONE_CYCLES = 8000;
  localparam int HOLD_CYCLES = 64;
  localparam int CLEAR_CYCLES = 16;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mbist_en = 1'b0;
  logic test_mbist_done;
  logic test_mbist_fail;
  logic s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tvalid;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic [7:0] test_scan_out;

  harbor_eq dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .s_axis_tdata    (24'd0),
    .s_axis_tuser    (1'b0),
    .s_axis_tvalid   (1'b0),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (1'b1),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (8'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_irq         (reg_irq),
    .test_mode       (1'b0),
    .test_scan_en    (1'b0),
    .test_scan_in    (8'd0),
    .test_scan_out   (test_scan_out),
    .test_mbist_en   (test_mbist_en),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail)
  );

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("mbist: error: %s", message);
  endfunction

  initial begin
    int waited;

    // Reset both domains
    $display("mbist: resets for %0.0f ns", RESET_NS);
    #(RESET_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    sram_check_pkg::armed = 1'b1;
    if (test_mbist_done !== 1'b0 || test_mbist_fail !== 1'b0)
      fail($sformatf("test_mbist_done %b and test_mbist_fail %b before BIST", test_mbist_done, test_mbist_fail));

    // Run March C- and wait for its end
    #(DRIVE_NS);
    test_mbist_en = 1'b1;
    $display("mbist: test_mbist_en raised");
    waited = 0;
    while (test_mbist_done !== 1'b1 && waited < DONE_CYCLES) begin
      @(posedge core_clk);
      waited++;
      if (waited % 1000 == 0)
        $display("mbist: %0d cycles", waited);
    end
    if (test_mbist_done !== 1'b1)
      fail($sformatf("test_mbist_done is %b %0d cycles after entry", test_mbist_done, waited));
    else
      $display("mbist: test_mbist_done %0d cycles after entry, test_mbist_fail %b", waited, test_mbist_fail);
    if (test_mbist_fail !== 1'b0)
      fail($sformatf("test_mbist_fail is %b", test_mbist_fail));

    // Hold the result, then clear it
    repeat (HOLD_CYCLES) @(posedge core_clk);
    if (test_mbist_done !== 1'b1)
      fail("test_mbist_done not held while test_mbist_en is 1");
    #(DRIVE_NS);
    test_mbist_en = 1'b0;
    repeat (CLEAR_CYCLES) @(posedge core_clk);
    if (test_mbist_done !== 1'b0 || test_mbist_fail !== 1'b0)
      fail($sformatf("test_mbist_done %b and test_mbist_fail %b %0d cycles after test_mbist_en fell",
                     test_mbist_done, test_mbist_fail, CLEAR_CYCLES));

    // Report each macro
    -> mbist_check_pkg::report;
    #(DRIVE_NS);
    if (mbist_check_pkg::monitors != MACROS)
      fail($sformatf("%0d macros monitored, the design has %0d", mbist_check_pkg::monitors, MACROS));
    if (mbist_check_pkg::passed != MACROS)
      fail($sformatf("%0d of %0d macros passed", mbist_check_pkg::passed, MACROS));
    if (sram_check_pkg::banks != MATRIX_BANKS)
      fail($sformatf("collision check bound to %0d two-port macros, the design has %0d", sram_check_pkg::banks, MATRIX_BANKS));
    if (errors == 0) begin
      $display("MBIST PASS, %0d macros", mbist_check_pkg::passed);
    end else begin
      $display("MBIST FAIL, %0d errors", errors);
      $error("mbist: %0d errors", errors);
    end
    $finish;
  end

endmodule
