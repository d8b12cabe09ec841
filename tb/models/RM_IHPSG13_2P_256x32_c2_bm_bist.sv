// Two-port SRAM model with a collision check

// Collision checks, judged once the testbench has seen a reset clear the logic
package sram_check_pkg;
  bit armed = 1'b0;
  int banks = 0;
endpackage

// The macro has no collision handling, and the kit's array model returns the old word on a read of an address
// that is written in the same cycle, so this model flags a read and a write of one address at edges of the
// two ports less than SAME_CYCLE_NS apart. Each port takes its BIST pins while its BIST_EN is 1, as the array does.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam real SAME_CYCLE_NS = 1.0;

  // Array of the kit
  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (B_DOUT),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  // Access of each port at its last edge
  logic a_clock;
  logic b_clock;
  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;

  real a_time = -1.0e9;
  real b_time = -1.0e9;
  bit a_access = 1'b0;
  bit a_write = 1'b0;
  bit b_access = 1'b0;
  bit b_write = 1'b0;
  logic [7:0] a_address = '0;
  logic [7:0] b_address = '0;

  initial
    sram_check_pkg::banks++;

  function automatic bit collision();
    real apart;
    apart = a_time - b_time;
    if (apart < 0.0)
      apart = -apart;
    return sram_check_pkg::armed && apart < SAME_CYCLE_NS && a_access && b_access && (a_write || b_write)
           && a_address == b_address;
  endfunction

  // Compare at each edge with the other port's last access, so the later of two edges in a cycle catches it
  always @(posedge a_clock) begin
    a_time = $realtime;
    if (A_BIST_EN === 1'b1) begin
      a_access = A_BIST_MEN === 1'b1 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1);
      a_write = A_BIST_MEN === 1'b1 && A_BIST_WEN === 1'b1;
      a_address = A_BIST_ADDR;
    end else begin
      a_access = A_MEN === 1'b1 && (A_WEN === 1'b1 || A_REN === 1'b1);
      a_write = A_MEN === 1'b1 && A_WEN === 1'b1;
      a_address = A_ADDR;
    end
    if (collision())
      $error("collision in %m: port A %s and port B %s address %0d in one cycle",
             a_write ? "writes" : "reads", b_write ? "writes" : "reads", a_address);
  end

  always @(posedge b_clock) begin
    b_time = $realtime;
    if (B_BIST_EN === 1'b1) begin
      b_access = B_BIST_MEN === 1'b1 && (B_BIST_WEN === 1'b1 || B_BIST_REN === 1'b1);
      b_write = B_BIST_MEN === 1'b1 && B_BIST_WEN === 1'b1;
      b_address = B_BIST_ADDR;
    end else begin
      b_access = B_MEN === 1'b1 && (B_WEN === 1'b1 || B_REN === 1'b1);
      b_write = B_MEN === 1'b1 && B_WEN === 1'b1;
      b_address = B_ADDR;
    end
    if (collision())
      $error("collision in %m: port A %s and port B %s address %0d in one cycle",
             a_write ? "writes" : "reads", b_write ? "writes" : "reads", b_address);
  end

endmodule
