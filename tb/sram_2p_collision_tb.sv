// Two-port SRAM collision testbench
module sram_2p_collision_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 6.45;
  localparam real DRIVE_NS = 1.0;

  logic        clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        read = 1'b0;
  logic [7:0]  read_addr = '0;
  logic [31:0] rdata;
  logic        write = 1'b0;
  logic [7:0]  write_addr = '0;
  logic [31:0] wdata = '0;
  logic        bist_enable = 1'b0;
  logic        bist_write = 1'b0;
  logic        bist_read = 1'b0;
  logic [7:0]  bist_addr = '0;
  logic        bist_pattern = 1'b0;
  logic        bist_check = 1'b0;
  logic        bist_expect = 1'b0;
  logic        bist_fail;

  eq_sram_2p u_bank (
    .clk          (clk),
    .test_mode    (test_mode),
    .read         (read),
    .read_addr    (read_addr),
    .rdata        (rdata),
    .write        (write),
    .write_addr   (write_addr),
    .wdata        (wdata),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_fail    (bist_fail)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  int errors = 0;

  // Present one cycle of port requests, taken at the edge that ends it
  task automatic functional_cycle(bit do_read, int raddr, bit do_write, int waddr, logic [31:0] data);
    @(posedge clk);
    #(DRIVE_NS);
    read = do_read;
    read_addr = 8'(raddr);
    write = do_write;
    write_addr = 8'(waddr);
    wdata = data;
  endtask

  task automatic bist_cycle(bit do_read, bit do_write, int addr, bit pattern);
    @(posedge clk);
    #(DRIVE_NS);
    bist_read = do_read;
    bist_write = do_write;
    bist_addr = 8'(addr);
    bist_pattern = pattern;
  endtask

  task automatic expect_read(logic [31:0] value, string what);
    @(posedge clk);
    @(posedge clk);
    #(DRIVE_NS);
    if (rdata !== value) begin
      $display("collision tb: error: %s read 0x%08x, expected 0x%08x", what, rdata, value);
      errors++;
    end
  endtask

  initial begin
    string fault;
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    $display("collision tb: fault %s", fault);
    sram_check_pkg::armed = 1'b1;

    // Legal traffic: other addresses in one cycle, and one address in consecutive cycles
    functional_cycle(1'b0, 0, 1'b1, 9, 32'h1234_5678);
    functional_cycle(1'b1, 11, 1'b1, 10, 32'h0bad_cafe);
    functional_cycle(1'b1, 9, 1'b0, 0, '0);
    functional_cycle(1'b0, 0, 1'b0, 0, '0);
    expect_read(32'h1234_5678, "address 9 after its write");
    functional_cycle(1'b1, 10, 1'b0, 0, '0);
    functional_cycle(1'b0, 0, 1'b1, 10, 32'h5555_aaaa);
    functional_cycle(1'b1, 10, 1'b0, 0, '0);
    functional_cycle(1'b0, 0, 1'b0, 0, '0);
    expect_read(32'h5555_aaaa, "address 10 after a read and a write in consecutive cycles");
    $display("collision tb: functional traffic done");

    // Legal BIST: a write and then a read of one address
    bist_enable = 1'b1;
    bist_cycle(1'b0, 1'b1, 3, 1'b1);
    bist_cycle(1'b1, 1'b0, 3, 1'b1);
    bist_cycle(1'b0, 1'b0, 0, 1'b0);
    expect_read(32'hffff_ffff, "BIST address 3");
    bist_enable = 1'b0;
    $display("collision tb: BIST traffic done");

    // The faulty cycle
    case (fault)
      "functional": begin
        $display("collision tb: read and write of address 9 in one cycle");
        functional_cycle(1'b1, 9, 1'b1, 9, 32'h0000_0001);
        functional_cycle(1'b0, 0, 1'b0, 0, '0);
      end
      "bist": begin
        $display("collision tb: BIST read and write of address 3 in one cycle");
        bist_enable = 1'b1;
        bist_cycle(1'b1, 1'b1, 3, 1'b0);
        bist_cycle(1'b0, 1'b0, 0, 1'b0);
        bist_enable = 1'b0;
      end
      "none": ;
      default: begin
        $display("collision tb: error: no fault named %s", fault);
        errors++;
      end
    endcase
    repeat (4) @(posedge clk);

    if (sram_check_pkg::banks != 1) begin
      $display("collision tb: error: collision check bound to %0d macros, expected 1", sram_check_pkg::banks);
      errors++;
    end
    if (errors == 0)
      $display("collision tb: end, every read as expected");
    else
      $error("collision tb: %0d errors", errors);
    $finish;
  end

endmodule
