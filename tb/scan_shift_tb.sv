// Scan shift testbench
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 32768;
  localparam int MAX_REPORTS = 5;

  // Both clocks shift at 25 MHz
  localparam real SHIFT_PERIOD_NS = 40.0;

  logic        core_clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        reg_rst_n = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic [31:0] m_axis_tdata;
  logic        m_axis_tuser;
  logic        m_axis_tvalid;
  logic        s_axis_tready;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        test_mbist_done;
  logic        test_mbist_fail;

  // Scan shift mode, with every functional input held at 0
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
    .m_axis_tready   (1'b0),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (8'd0),
    .reg_wdata       (32'd0),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .reg_irq         (reg_irq),
    .test_mode       (1'b1),
    .test_scan_en    (1'b1),
    .test_scan_in    (scan_in),
    .test_scan_out   (scan_out),
    .test_mbist_en   (1'b0),
    .test_mbist_done (test_mbist_done),
    .test_mbist_fail (test_mbist_fail)
  );

  int          length [CHAINS];
  bit          on_reg_clk [CHAINS];
  int          margin;
  int          edges [CHAINS];
  int          hold_cycles [CHAINS];
  int          hold_errors [CHAINS];
  logic        held [CHAINS];
  bit          sent [CHAINS][MAX_CYCLES];
  logic        seen [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];

  // Step a 32-bit Galois LFSR (x^32 + x^22 + x^2 + x + 1)
  function automatic logic [31:0] step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  // Shift the chains of the selected clocks, and check that the others hold their outputs
  task automatic shift(input bit core, input bit register, input int cycles, input string label);
    bit pulse [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      pulse[chain] = on_reg_clk[chain] ? register : core;
      held[chain] = scan_out[chain];
    end
    $display("scan: %s, %0d cycles from %0t", label, cycles, $realtime);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle % 1000 == 999) begin
        $display("scan: %0d of %0d cycles at %0t", cycle + 1, cycles, $realtime);
      end

      // Sample each output and drive the next bit while both clocks are low
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!pulse[chain]) begin
          hold_cycles[chain]++;
          if (scan_out[chain] !== held[chain]) begin
            hold_errors[chain]++;
          end
        end else if (edges[chain] >= MAX_CYCLES) begin
          $fatal(1, "scan: chain %0d exceeds the bench's %0d cycles", chain, MAX_CYCLES);
        end else begin
          seen[chain][edges[chain]] = scan_out[chain];
          lfsr[chain] = step(lfsr[chain]);
          sent[chain][edges[chain]] = lfsr[chain][0];
          scan_in[chain] = lfsr[chain][0];
          edges[chain]++;
        end
      end

      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = core;
      reg_clk = register;
      #(SHIFT_PERIOD_NS / 2.0);
      core_clk = 1'b0;
      reg_clk = 1'b0;
    end
  endtask

  initial begin
    string clock;
    int longest [2];
    int failed;

    // Read each chain's length and clock, and the extra cycles
    $timeformat(-9, 0, " ns", 0);
    longest = '{0, 0};
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan: no length for chain %0d (+length%0d=N)", chain, chain);
      end
      if (!$value$plusargs($sformatf("clock%0d=%%s", chain), clock) || !(clock inside {"core_clk", "reg_clk"})) begin
        $fatal(1, "scan: no clock for chain %0d (+clock%0d=core_clk or reg_clk)", chain, chain);
      end
      on_reg_clk[chain] = clock == "reg_clk";
      if (length[chain] > longest[on_reg_clk[chain]]) begin
        longest[on_reg_clk[chain]] = length[chain];
      end
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
      $display("scan: chain %0d expects %0d flops on %s", chain, length[chain], clock);
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 256;
    end

    // Shift every chain at once, then each domain alone to show that no chain mixes the two clocks
    shift(1, 1, (longest[0] > longest[1] ? longest[0] : longest[1]) + margin, "both clocks");
    shift(1, 0, longest[0] + margin, "core_clk alone");
    shift(0, 1, longest[1] + margin, "reg_clk alone");

    // Compare each output with its input, delayed by the chain length
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int unknown;
      errors = 0;
      unknown = 0;
      for (int edge_index = length[chain]; edge_index < edges[chain]; edge_index++) begin
        if (seen[chain][edge_index] !== sent[chain][edge_index - length[chain]]) begin
          errors++;
          unknown += $isunknown(seen[chain][edge_index]);
          if (errors <= MAX_REPORTS) begin
            $display("scan: chain %0d edge %0d gave %b, expected %b", chain, edge_index, seen[chain][edge_index],
                     sent[chain][edge_index - length[chain]]);
          end
        end
      end
      if (errors == 0 && hold_errors[chain] == 0 && edges[chain] > length[chain]) begin
        $display("scan: PASS chain %0d, %0d flops, %0d bits compared, held for %0d cycles", chain, length[chain],
                 edges[chain] - length[chain], hold_cycles[chain]);
      end else begin
        $display("scan: FAIL chain %0d, %0d flops, %0d of %0d bits wrong, %0d unknown, %0d of %0d cycles not held",
                 chain, length[chain], errors, edges[chain] - length[chain], unknown, hold_errors[chain],
                 hold_cycles[chain]);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
