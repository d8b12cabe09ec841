// Known outputs after reset
module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 6.45;
  localparam real REG_PERIOD_NS = 50.0;
  localparam real REG_PHASE_NS = 3.1;
  localparam real UNKNOWN_NS = 20.0;
  localparam real RESET_NS = 150.0;
  localparam real DRIVE_NS = 1.0;
  localparam int ACK_CYCLES = 40;
  localparam int READY_CYCLES = 4000;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h03;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h04;
  localparam logic [31:0] ID_VALUE = 32'h4845_5131;

  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        reg_rst_n = 1'bx;

  logic [23:0] s_axis_tdata = 'x;
  logic        s_axis_tuser = 1'bx;
  logic        s_axis_tvalid = 1'bx;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'bx;

  logic        reg_req = 1'bx;
  logic        reg_we = 1'bx;
  logic [7:0]  reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;

  logic        test_mode = 1'bx;
  logic        test_scan_en = 1'bx;
  logic [7:0]  test_scan_in = 'x;
  logic [7:0]  test_scan_out;
  logic        test_mbist_en = 1'bx;
  logic        test_mbist_done;
  logic        test_mbist_fail;

  harbor_eq dut (.*);

  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // Control outputs, checked from the release of both resets on
  bit          checking = 0;
  int          unknown [string];
  int          checks = 0;
  int          outputs = 0;
  int          accesses = 0;
  int          errors = 0;
  logic        read_pending = 0;

  function automatic void check_known(string name, logic [31:0] value);
    if (!$isunknown(value)) begin
      return;
    end
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      $display("xcheck: unknown %s = %h at %.2f ns", name, value, $realtime);
    end
    unknown[name]++;
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      checks++;
      check_known("s_axis_tready", s_axis_tready);
      check_known("m_axis_tvalid", m_axis_tvalid);
      check_known("m_axis_tuser", m_axis_tuser);
      check_known("reg_ack", reg_ack);
      check_known("reg_irq", reg_irq);
      check_known("test_mbist_done", test_mbist_done);
      check_known("test_mbist_fail", test_mbist_fail);
      check_known("test_scan_out", test_scan_out);

      // Data while it is qualified
      if (m_axis_tvalid === 1'b1) begin
        check_known("m_axis_tdata while m_axis_tvalid", m_axis_tdata);
      end
      if (reg_ack === 1'b1 && read_pending) begin
        check_known("reg_rdata while reg_ack", reg_rdata);
      end
    end
  end

  // Count the transferred outputs
  always @(posedge core_clk) begin
    if (checking && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      outputs++;
    end
  end

  // Take outputs on three cycles of four
  always @(posedge core_clk) begin
    if (checking) begin
      #(DRIVE_NS) m_axis_tready = $urandom_range(0, 3) != 0;
    end
  end

  // One four-phase register transfer on reg_clk
  task automatic access(input logic write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int waited;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    reg_req = 1'b1;
    read_pending = !write;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_CYCLES);
    value = reg_rdata;
    if (reg_ack !== 1'b1) begin
      $display("xcheck: no acknowledge for address %h after %0d reg_clk cycles", address, ACK_CYCLES);
      errors++;
    end
    #(DRIVE_NS);
    reg_req = 1'b0;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_CYCLES);
    read_pending = 0;
    accesses++;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    access(1'b1, address, data, ignored);
    $display("xcheck: wrote %h to register %h", data, address);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    access(1'b0, address, 'x, value);
    $display("xcheck: read %h from register %h", value, address);
  endtask

  // Send one packet start and then samples at random gaps
  task automatic send_samples(input int count);
    int waited;
    for (int sample = 0; sample < count; sample++) begin
      repeat ($urandom_range(0, 6)) @(posedge core_clk);
      #(DRIVE_NS);
      s_axis_tvalid = 1'b1;
      s_axis_tuser = sample == 0;
      s_axis_tdata = $urandom;
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (s_axis_tready !== 1'b1 && waited < READY_CYCLES);
      if (s_axis_tready !== 1'b1) begin
        $display("xcheck: sample %0d not taken after %0d cycles", sample, READY_CYCLES);
        errors++;
      end
      #(DRIVE_NS);
      s_axis_tvalid = 1'b0;
      s_axis_tuser = 1'bx;
      s_axis_tdata = 'x;
    end
    $display("xcheck: sent %0d samples at %.2f ns", count, $realtime);
  endtask

  initial begin
    int seed;
    int samples;
    int cycles;
    logic [31:0] value;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("samples=%d", samples)) begin
      samples = 120;
    end
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 1500;
    end
    void'($urandom(seed));

    // Start from unknown inputs and state, then assert both resets for the minimum length
    #(UNKNOWN_NS);
    value = {s_axis_tready, m_axis_tvalid, m_axis_tuser, reg_ack, reg_irq, test_mbist_done, test_mbist_fail};
    $display("xcheck: control outputs before reset %b", value[6:0]);
    if (!$isunknown(value[6:0])) begin
      $display("xcheck: every control output was known before reset, so the run did not start from X");
      errors++;
    end
    $display("xcheck: both resets asserted for %.1f ns at %.2f ns", RESET_NS, $realtime);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    test_scan_in = '0;
    test_mbist_en = 1'b0;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    reg_req = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    checking = 1;
    $display("xcheck: both resets released at %.2f ns, checking every core_clk cycle", $realtime);

    // Idle, then registers and a packet that the flush ends early
    repeat (40) @(posedge core_clk);
    fork
      send_samples(samples);
      begin
        read_register(ADDR_ID, value);
        if (value !== ID_VALUE) begin
          $display("xcheck: ID read %h, expected %h", value, ID_VALUE);
          errors++;
        end
        write_register(ADDR_IRQ_ENABLE, 32'hF);
        read_register(ADDR_STATUS, value);
      end
    join
    write_register(ADDR_CTRL, 32'h1);
    read_register(ADDR_IRQ_STATUS, value);
    read_register(ADDR_STATUS, value);

    // Let the equalizer drain
    while (checks < cycles) begin
      @(posedge core_clk);
    end
    checking = 0;

    $display("xcheck: %0d cycles checked, %0d register transfers, %0d outputs taken", checks, accesses, outputs);
    foreach (unknown[name]) begin
      $display("xcheck: %s unknown in %0d cycles", name, unknown[name]);
      errors++;
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
