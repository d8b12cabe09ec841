// Harbor-EQ testbench
module harbor_eq_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // Register addresses
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h03;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_PREAMBLE = 8'h05;
  localparam logic [7:0] ADDR_NOISE_GAIN = 8'h06;
  localparam logic [7:0] ADDR_LOAD_FLOOR = 8'h07;
  localparam logic [7:0] ADDR_OUT_SHIFT = 8'h08;
  localparam logic [7:0] ADDR_CLAMP_COUNT = 8'h09;
  localparam logic [7:0] ADDR_DROP_COUNT = 8'h0A;
  localparam logic [7:0] ADDR_PACKET_COUNT = 8'h0B;
  localparam logic [7:0] ADDR_SOLVE_CYCLES = 8'h0C;
  localparam logic [7:0] ADDR_TAP_EXPONENT = 8'h0D;
  localparam logic [7:0] ADDR_SEQUENCE = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h4845_5131;

  // Status and interrupt bits
  localparam int STATUS_IDLE = 0;
  localparam int STATUS_SOLVER_BUSY = 1;
  localparam int STATUS_ESTIMATE_HELD = 2;
  localparam int STATUS_SHADOW_FULL = 3;
  localparam int STATUS_BUFFER_EMPTY = 4;
  localparam int STATUS_BUFFER_FULL = 5;
  localparam int IRQ_TAPS_READY = 0;
  localparam int IRQ_PIVOT_CLAMPED = 1;
  localparam int IRQ_ESTIMATE_DROPPED = 2;
  localparam int IRQ_BUFFER_FULL = 3;
  localparam int IRQ_PACKET_DONE = 4;
  localparam logic [31:0] IRQ_BITS = 32'h1F;

  // Revision field of STATUS
  localparam int REVISION = 1;

  // Block sizes from the specification
  localparam real RESET_NS = 150.0;
  localparam int BUFFER_WORDS = 2048;
  localparam int QUEUE_DEPTH = 8;
  localparam int MATRIX_BANKS = 8;
  localparam int BIST_CYCLES = 8000;

  // Bench sizes
  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_OUTPUTS = 32768;
  localparam int MAX_ALT = 65536;
  localparam int MAX_PACKETS = 512;
  localparam int MAX_BLOCKS = 4096;
  localparam int MAX_ERRORS = 30;

  // Inputs that tasks drive change this long after the clock edge, so that no flop samples them at it
  localparam real DRIVE_NS = 1.0;

  // Monitor modes
  localparam int MODE_NONE = 0;
  localparam int MODE_CASE = 1;
  localparam int MODE_ALT = 2;

  // Sink modes
  localparam int SINK_READY = 0;
  localparam int SINK_STALL = 1;
  localparam int SINK_RANDOM = 2;

  // Run options
  string test;
  int seed;
  real core_period = 6.45;
  real reg_period = 50.0;
  real reg_phase = 17.317;

  // Clocks and resets
  logic core_clk = 1'b0;
  bit core_clock_stopped = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n;
  logic reg_rst_n;

  // Sample stream
  logic [23:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;

  // Equalized stream
  logic [31:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;

  // Register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;

  // Test port
  logic test_mode = 1'b0;
  logic test_scan_en = 1'b0;
  logic [7:0] test_scan_in = '0;
  logic [7:0] test_scan_out;
  logic test_mbist_en = 1'b0;
  logic test_mbist_done;
  logic test_mbist_fail;

  harbor_eq dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_scan_in(test_scan_in),
    .test_scan_out(test_scan_out),
    .test_mbist_en(test_mbist_en),
    .test_mbist_done(test_mbist_done),
    .test_mbist_fail(test_mbist_fail)
  );

  // Errors and progress
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("%0.1f ns: error: %s", $realtime, message);
    if (errors == MAX_ERRORS)
      $display("%0.1f ns: further errors are counted but not printed", $realtime);
  endfunction

  function automatic string pick(bit condition, string yes, string no);
    if (condition)
      return yes;
    return no;
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    note($sformatf("end of test %s after %0d core cycles", test, cycle));
    if (sram_check_pkg::banks != MATRIX_BANKS)
      fail($sformatf("collision check in %0d two-port macro models, the design has %0d", sram_check_pkg::banks, MATRIX_BANKS));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // Count core cycles
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Case data
  string case_name = "";
  logic [40:0] cfg_mem [MAX_PACKETS];
  logic [25:0] in_mem [MAX_SAMPLES];
  logic [33:0] out_mem [MAX_OUTPUTS];
  logic [17:0] pkt_mem [MAX_PACKETS];
  logic [35:0] alt_mem [MAX_ALT];
  int cfg_count = 0;
  int in_count = 0;
  int out_count = 0;
  int pkt_count = 0;
  int case_drops = 0;
  int case_periods = 8;
  bit alt_used = 1'b0;

  // Blocks of the allowed outcomes
  int block_count = 0;
  int block_packet [MAX_BLOCKS];
  int block_source [MAX_BLOCKS];
  int block_length [MAX_BLOCKS];
  int block_start [MAX_BLOCKS];

  // Register values that the bench has written since the last core reset
  int periods_now = 8;

  // Last packet counted and last clear of PACKET_DONE, from the request to the acknowledge
  real done_event_ns = -1.0;
  real done_clear_request_ns = 0.0;
  real done_clear_ns = 0.0;

  // Segment bookkeeping, restarted at every core reset and case start
  int seg_packets = 0;
  bit seg_open = 1'b0;
  int seg_discarded = 0;
  int acc_len [MAX_PACKETS];
  int pkt_periods [MAX_PACKETS];
  bit pkt_closed [MAX_PACKETS];
  longint pre_end_cycle [MAX_PACKETS];
  real pre_end_ns [MAX_PACKETS];
  longint first_out_cycle [MAX_PACKETS];
  longint last_out_cycle [MAX_PACKETS];
  real first_out_ns [MAX_PACKETS];
  real last_out_ns [MAX_PACKETS];
  longint drain_start_cycle [MAX_PACKETS];
  int drain_start_index [MAX_PACKETS];
  int words_bound = 0;

  // Monitor state
  int mon_mode = MODE_NONE;
  int mon_packet = 0;
  int mon_index = 0;
  int mon_ptr = 0;
  int mon_outputs = 0;
  int last_own = 255;
  int own_block = -1;
  int current_block = -1;
  bit own_match = 1'b0;
  bit current_match = 1'b0;
  int first_miss_index = -1;
  logic [32:0] first_miss_got;
  logic [32:0] first_miss_expected;
  int drops_seen = 0;
  int ambiguous = 0;
  bit pkt_own [MAX_PACKETS];

  // Interrupt edges
  bit irq_watch = 1'b0;
  bit irq_at_ack = 1'b0;
  bit irq_high_check = 1'b0;
  bit irq_dropped = 1'b0;
  int irq_count = 0;
  longint irq_cycle [MAX_PACKETS];
  real irq_ns [MAX_PACKETS];

  // Source state
  bit src_run = 1'b0;
  bit src_hold_tuser = 1'b0;
  bit src_manual = 1'b0;
  int src_pace = 0;
  int src_step = 4;
  int src_period = 31;
  int src_index = 0;
  int src_scheduled = 0;
  longint src_due_cycle [MAX_SAMPLES];

  // Source check
  bit src_port_free = 1'b1;
  int src_offered = 0;
  bit src_late_reported = 1'b0;

  // Hold-offs at the sample port
  int held_off_samples = 0;
  int held_off_cycles = 0;
  int held_off_spells = 0;
  int held_off_spell = 0;
  int held_off_longest = 0;
  int backlog_peak = 0;

  // Sink state
  int sink_mode = SINK_READY;
  int sink_percent = 100;

  // Checks that follow the resets
  bit core_reset_seen = 1'b0;
  bit reg_reset_seen = 1'b0;
  int core_release_edges = 0;
  bit hold_check = 1'b1;
  bit hold_reported = 1'b0;
  bit bist_active = 1'b0;

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int ceil_half(int length);
    return (length + 1) / 2;
  endfunction

  // Load a case from its vector files
  task automatic load_case(string name);
    string base;
    int position;
    base = $sformatf("tests/cases/%s", name);
    foreach (cfg_mem[i]) cfg_mem[i] = '0;
    foreach (in_mem[i]) in_mem[i] = '0;
    foreach (out_mem[i]) out_mem[i] = '0;
    foreach (pkt_mem[i]) pkt_mem[i] = '0;
    foreach (alt_mem[i]) alt_mem[i] = '0;
    if (!file_exists({base, ".in.hex"})) begin
      fail($sformatf("case %s has no vectors", name));
      finish_run();
    end
    $readmemh({base, ".cfg.hex"}, cfg_mem);
    $readmemh({base, ".in.hex"}, in_mem);
    $readmemh({base, ".out.hex"}, out_mem);
    $readmemh({base, ".pkt.hex"}, pkt_mem);
    alt_used = file_exists({base, ".alt.hex"});
    if (alt_used)
      $readmemh({base, ".alt.hex"}, alt_mem);
    case_name = name;

    // Count the lists up to their end markers
    cfg_count = 0;
    while (cfg_count < MAX_PACKETS && cfg_mem[cfg_count][40]) cfg_count++;
    in_count = 0;
    while (in_count < MAX_SAMPLES && in_mem[in_count][25]) in_count++;
    out_count = 0;
    while (out_count < MAX_OUTPUTS && out_mem[out_count][33]) out_count++;
    pkt_count = 0;
    while (pkt_count < MAX_PACKETS && pkt_mem[pkt_count][17]) pkt_count++;

    // Take the preamble length from the register writes
    case_periods = 8;
    for (int i = 0; i < cfg_count; i++)
      if (cfg_mem[i][39:32] == ADDR_PREAMBLE)
        case_periods = int'(cfg_mem[i][3:0]) < 3 ? 3 : int'(cfg_mem[i][3:0]);

    // Check the framing of the lists against each other
    begin
      int outputs;
      int starts;
      outputs = 0;
      case_drops = 0;
      for (int p = 0; p < pkt_count; p++) begin
        outputs += ceil_half(int'(pkt_mem[p][15:0]));
        if (!pkt_mem[p][16])
          case_drops++;
      end
      starts = 0;
      for (int i = 0; i < in_count; i++)
        if (in_mem[i][24])
          starts++;
      if (outputs != out_count)
        fail($sformatf("case %s: %0d outputs listed, packets give %0d", name, out_count, outputs));
      if (starts != pkt_count)
        fail($sformatf("case %s: %0d packet starts, %0d packets listed", name, starts, pkt_count));
    end

    // Index the blocks of allowed outcomes
    block_count = 0;
    position = 0;
    if (alt_used) begin
      while (position < MAX_ALT && alt_mem[position][35] && block_count < MAX_BLOCKS) begin
        if (!alt_mem[position][34]) begin
          fail($sformatf("case %s: alternative list out of step at line %0d", name, position));
          break;
        end
        block_packet[block_count] = int'(alt_mem[position][31:24]);
        block_source[block_count] = int'(alt_mem[position][23:16]);
        block_length[block_count] = int'(alt_mem[position][15:0]);
        block_start[block_count] = position + 1;
        position += 1 + block_length[block_count];
        block_count++;
      end
    end
    note($sformatf("case %s: %0d samples, %0d packets, %0d outputs, %0d register writes, %0d preamble periods%s",
                   name, in_count, pkt_count, out_count, cfg_count, case_periods,
                   pick(alt_used, $sformatf(", %0d outcome blocks", block_count), "")));
  endtask

  // Build a case of short packets that are all cut short, so that every output is zero after reset
  task automatic build_zero_case(int packets, int length);
    foreach (in_mem[i]) in_mem[i] = '0;
    foreach (out_mem[i]) out_mem[i] = '0;
    foreach (pkt_mem[i]) pkt_mem[i] = '0;
    in_count = 0;
    out_count = 0;
    for (int p = 0; p < packets; p++) begin
      for (int i = 0; i < length; i++) begin
        in_mem[in_count] = {1'b1, i == 0, 24'($urandom)};
        in_count++;
      end
      for (int k = 0; k < ceil_half(length); k++) begin
        out_mem[out_count] = {1'b1, k == 0, 32'd0};
        out_count++;
      end
      pkt_mem[p] = {1'b1, 1'b0, 16'(length)};
    end
    pkt_count = packets;
    case_drops = packets;
    cfg_count = 0;
    alt_used = 1'b0;
    block_count = 0;
    case_name = "zero";
  endtask

  // Check exactly only where the vectors promise one outcome: eight lanes and the output ready held high
  int lanes_seen = 0;
  function automatic int case_mode(bit ready_high);
    if (!alt_used)
      return MODE_CASE;
    if (case_name != "short" && ready_high && lanes_seen >= 8)
      return MODE_CASE;
    return MODE_ALT;
  endfunction

  task automatic read_lanes();
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    lanes_seen = int'(data[15:12]);
  endtask

  // Restart the bookkeeping of packets, outputs and interrupts
  function automatic void segment_start();
    seg_packets = 0;
    seg_open = 1'b0;
    seg_discarded = 0;
    words_bound = 0;
    mon_packet = 0;
    mon_index = 0;
    mon_ptr = 0;
    mon_outputs = 0;
    last_own = 255;
    drops_seen = 0;
    ambiguous = 0;
    irq_count = 0;
    held_off_samples = 0;
    held_off_cycles = 0;
    held_off_spells = 0;
    held_off_spell = 0;
    held_off_longest = 0;
    backlog_peak = 0;
    for (int p = 0; p < MAX_PACKETS; p++) begin
      acc_len[p] = 0;
      pkt_closed[p] = 1'b0;
      pre_end_cycle[p] = -1;
      first_out_cycle[p] = -1;
      last_out_cycle[p] = -1;
      drain_start_cycle[p] = -1;
      drain_start_index[p] = 0;
      pkt_own[p] = 1'b0;
    end
  endfunction

  // Record a packet's end
  function automatic void close_packet();
    int p;
    p = seg_packets - 1;
    pkt_closed[p] = 1'b1;
    seg_open = 1'b0;
    if (mon_mode != MODE_NONE && p < pkt_count && acc_len[p] != int'(pkt_mem[p][15:0]))
      fail($sformatf("packet %0d ended after %0d samples, the case has %0d", p, acc_len[p], pkt_mem[p][15:0]));
  endfunction

  // Record an accepted sample
  function automatic void accept_sample(logic user);
    int p;
    if (user) begin
      if (seg_open)
        close_packet();
      if (seg_packets == MAX_PACKETS) begin
        fail("too many packets for the bench");
        return;
      end
      p = seg_packets;
      seg_packets++;
      seg_open = 1'b1;
      acc_len[p] = 1;
      pkt_periods[p] = periods_now;
      words_bound++;
    end else if (seg_open) begin
      p = seg_packets - 1;
      if (acc_len[p] % 2 == 0)
        words_bound++;
      acc_len[p]++;
      if (acc_len[p] == 32 * pkt_periods[p]) begin
        pre_end_cycle[p] = cycle;
        pre_end_ns[p] = $realtime;
      end
    end else begin
      seg_discarded++;
    end
  endfunction

  // Find the block of packet p that uses the taps of packet s
  function automatic int find_block(int p, int s);
    for (int b = 0; b < block_count; b++)
      if (block_packet[b] == p && block_source[b] == s)
        return b;
    return -1;
  endfunction

  // Judge a packet whose last output has arrived
  function automatic void end_packet();
    int p;
    p = mon_packet;
    done_event_ns = $realtime;
    if (mon_mode == MODE_ALT) begin
      if (own_match && current_match)
        ambiguous++;
      if (own_match) begin
        last_own = p;
        pkt_own[p] = 1'b1;
      end else if (current_match) begin
        drops_seen++;
      end else begin
        fail($sformatf("packet %0d matches none of its allowed outcomes (own taps %s, current taps of %0d %s); output %0d is %h, own taps give %h",
                       p, pick(own_block >= 0, "listed", "not listed"), last_own,
                       pick(current_block >= 0, "listed", "not listed"),
                       first_miss_index, first_miss_got, first_miss_expected));
      end
    end else begin
      pkt_own[p] = pkt_mem[p][16];
      if (!pkt_mem[p][16])
        drops_seen++;
    end
    if (mon_index >= 64)
      note($sformatf("packet %0d: %0d outputs checked%s", p, mon_index, pick(pkt_own[p], "", " with the current taps")));
    mon_packet++;
    mon_index = 0;
  endfunction

  // Check one output against the expected ones
  function automatic void take_output(logic user, logic [31:0] data);
    int p;
    int length;
    logic [32:0] got;
    logic [32:0] expected;
    p = mon_packet;
    got = {user, data};
    words_bound--;
    mon_outputs++;
    if (mon_mode == MODE_NONE) begin
      fail($sformatf("output %h with no packet expected", got));
      return;
    end
    if (p >= pkt_count) begin
      fail($sformatf("output %h after the last packet of case %s", got, case_name));
      return;
    end
    if (p >= seg_packets)
      fail($sformatf("output for packet %0d, which has not started", p));

    // Time the packet's outputs
    if (mon_index == 0) begin
      first_out_cycle[p] = cycle;
      first_out_ns[p] = $realtime;
    end
    last_out_cycle[p] = cycle;
    last_out_ns[p] = $realtime;
    if (pkt_closed[p] && drain_start_cycle[p] < 0) begin
      drain_start_cycle[p] = cycle;
      drain_start_index[p] = mon_index;
    end

    length = ceil_half(int'(pkt_mem[p][15:0]));
    if (mon_mode == MODE_CASE) begin
      expected = out_mem[mon_ptr][32:0];
      if (got !== expected && errors < MAX_ERRORS)
        fail($sformatf("packet %0d output %0d is %h, expected %h", p, mon_index, got, expected));
      else if (got !== expected)
        fail("output mismatch");
    end else begin
      if (mon_index == 0) begin
        own_block = find_block(p, p);
        current_block = find_block(p, last_own);
        own_match = own_block >= 0;
        current_match = current_block >= 0;
        first_miss_index = -1;
        if (own_block < 0 && current_block < 0)
          fail($sformatf("packet %0d has no allowed outcome with the current taps of %0d", p, last_own));
      end
      if (own_block >= 0) begin
        expected = {alt_mem[block_start[own_block] + mon_index][32], alt_mem[block_start[own_block] + mon_index][31:0]};
        if (got !== expected) begin
          if (own_match && first_miss_index < 0) begin
            first_miss_index = mon_index;
            first_miss_got = got;
            first_miss_expected = expected;
          end
          own_match = 1'b0;
        end
      end
      if (current_block >= 0) begin
        expected = {alt_mem[block_start[current_block] + mon_index][32], alt_mem[block_start[current_block] + mon_index][31:0]};
        if (got !== expected)
          current_match = 1'b0;
      end
    end
    mon_ptr++;
    mon_index++;
    if (mon_index == length)
      end_packet();
  endfunction

  // Drive the sample stream at its pace. Each sample comes due on its own schedule, and samples that
  // come due while s_axis_tready holds one off queue behind it and follow it back to back, because frame
  // sync at 10 Mbit/s cannot slow down.
  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (src_index > 0 && src_due_cycle[src_index - 1] >= 0 && cycle > src_due_cycle[src_index - 1] + 1)
        held_off_samples++;
      accept_sample(s_axis_tuser);
    end

    // Bring the next sample due
    if (src_run) begin
      src_pace += src_step;
      if (src_pace >= src_period) begin
        src_pace -= src_period;
        if (src_scheduled < in_count) begin
          src_due_cycle[src_scheduled] = cycle;
          src_scheduled++;
        end
      end
    end

    // Offer the oldest due sample once the port is free
    if (!src_manual && (!s_axis_tvalid || s_axis_tready)) begin
      if (src_run && src_index < src_scheduled && !(src_hold_tuser && in_mem[src_index][24])) begin
        s_axis_tvalid <= 1'b1;
        s_axis_tuser <= in_mem[src_index][24];
        s_axis_tdata <= in_mem[src_index][23:0];
        src_index++;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end

    // Track the queue behind the sample on the port
    if (src_run && !src_manual && !src_hold_tuser && src_scheduled - src_index > backlog_peak)
      backlog_peak = src_scheduled - src_index;
  end

  // Check the source against its schedule from the port. After an edge at which the port was free, the
  // oldest sample due by that edge must be on the port, and no sample may be there before its due edge.
  // The check samples at the falling edge, where both the source and the port have settled.
  always @(posedge core_clk)
    src_port_free = !s_axis_tvalid || s_axis_tready;

  always @(negedge core_clk) begin
    if (src_run && !src_manual && !src_hold_tuser) begin
      if (src_port_free && s_axis_tvalid)
        src_offered++;
      if (src_offered > src_scheduled) begin
        fail($sformatf("source offered sample %0d before it came due", src_offered - 1));
        src_offered = src_scheduled;
      end else if (src_port_free && !s_axis_tvalid && src_offered < src_scheduled && !src_late_reported) begin
        fail($sformatf("source left sample %0d, due at cycle %0d, off the free port at cycle %0d",
                       src_offered, src_due_cycle[src_offered], cycle - 1));
        src_late_reported = 1'b1;
      end
    end
  end

  // Measure the spells in which s_axis_tready holds a sample off
  always @(posedge core_clk) begin
    if (s_axis_tvalid && !s_axis_tready) begin
      if (held_off_spell == 0)
        held_off_spells++;
      held_off_spell++;
      held_off_cycles++;
      if (held_off_spell > held_off_longest)
        held_off_longest = held_off_spell;
    end else begin
      held_off_spell = 0;
    end
  end

  // Take and check outputs
  logic out_stalled = 1'b0;
  logic [32:0] out_held = '0;
  always @(posedge core_clk) begin
    if (core_rst_n && core_reset_seen) begin
      if (out_stalled && !(m_axis_tvalid && {m_axis_tuser, m_axis_tdata} === out_held))
        fail("m_axis changed while it was stalled");
      if (m_axis_tvalid && m_axis_tready)
        take_output(m_axis_tuser, m_axis_tdata);
    end
    out_stalled = core_rst_n && core_reset_seen && m_axis_tvalid && !m_axis_tready;
    out_held = {m_axis_tuser, m_axis_tdata};
  end

  // Drive the output ready
  always @(posedge core_clk) begin
    case (sink_mode)
      SINK_READY: m_axis_tready <= 1'b1;
      SINK_STALL: m_axis_tready <= 1'b0;
      default: m_axis_tready <= $urandom_range(99) < sink_percent;
    endcase
  end

  // Check the ports in and after a core reset
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen = 1'b1;
      sram_check_pkg::armed = 1'b1;
    end
    if (core_reset_seen) begin
      if ((!core_rst_n || (core_release_edges < 2 && !test_mode)) && s_axis_tready)
        fail(pick(core_rst_n, "s_axis_tready is 1 in the synchronizer release", "s_axis_tready is 1 in core reset"));
      if (!core_rst_n && m_axis_tvalid)
        fail("m_axis_tvalid is 1 in core reset");
    end
    // Check that the input is held off only for a full buffer or queue
    if (hold_check && core_reset_seen && core_rst_n && core_release_edges >= 2 && !bist_active
        && s_axis_tvalid && !s_axis_tready && !hold_reported) begin
      if (core_release_edges < 8 && words_bound == 0) begin
        fail($sformatf("s_axis_tready is 0 at core edge %0d after the core reset's release, which holds it for two cycles",
                       core_release_edges + 1));
        hold_reported = 1'b1;
      end else if (words_bound < BUFFER_WORDS - 48 && (!s_axis_tuser || seg_packets - mon_packet < QUEUE_DEPTH - 1)) begin
        fail($sformatf("input held off with at most %0d buffer words and %0d packets in use", words_bound, seg_packets - mon_packet));
        hold_reported = 1'b1;
      end
    end

    if (!core_rst_n)
      core_release_edges = 0;
    else if (core_release_edges < 1000)
      core_release_edges++;
  end

  // Restart the bookkeeping when the core is reset
  always @(negedge core_rst_n) begin
    segment_start();
    periods_now = 8;
    done_event_ns = -1.0;
    done_clear_request_ns = $realtime;
    done_clear_ns = $realtime;
    src_hold_tuser = 1'b1;
    hold_reported = 1'b0;
  end

  // Check the acknowledge in and after the resets. A core reset reaches reg_ack through a synchronizer,
  // which clears it on the third reg_clk edge after core_rst_n falls, or on the fourth when the fall is
  // close to the first. The edge counts below are taken before each edge, where reg_ack still shows the
  // value of the edge before.
  int core_fall_edges = 0;
  int core_rise_edges = 0;
  real ack_rise_ns = 0.0;

  always @(negedge core_rst_n)
    core_fall_edges = 0;

  always @(posedge core_rst_n)
    core_rise_edges = 0;

  always @(posedge reg_ack)
    ack_rise_ns = $realtime;

  always @(posedge reg_clk) begin
    if (!reg_rst_n)
      reg_reset_seen = 1'b1;
    if (reg_reset_seen && core_reset_seen && !reg_rst_n && reg_ack)
      fail("reg_ack is 1 in register reset");
    if (reg_reset_seen && core_reset_seen && reg_ack && core_fall_edges >= 4 && (!core_rst_n || core_rise_edges < 2))
      fail($sformatf("reg_ack is 1 after reg_clk edge %0d of a core reset, before the core has left it", core_fall_edges));
    if (core_fall_edges < 1000)
      core_fall_edges++;
    if (core_rst_n && core_rise_edges < 1000)
      core_rise_edges++;
  end

  always @(negedge reg_rst_n) begin
    reg_req = 1'b0;
    #0.1;
    if (reg_reset_seen && reg_ack)
      fail("reg_ack did not fall at once in register reset");
  end

  // Time the interrupt edges
  always @(posedge reg_irq) begin
    if (irq_watch && core_reset_seen && irq_count < MAX_PACKETS) begin
      irq_cycle[irq_count] = cycle;
      irq_ns[irq_count] = $realtime;
      irq_count++;
    end
  end

  // Register transfers
  real req_rise_ns = 0.0;
  real ack_ns = 0.0;

  // Read data stays until the next read is acknowledged
  bit read_held = 1'b0;
  logic [31:0] read_value = '0;
  always @(negedge core_rst_n or negedge reg_rst_n)
    read_held = 1'b0;

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit acked, input int lead = 1, input int patience = 200);
    acked = 1'b0;
    rdata = '0;
    repeat (lead) @(posedge reg_clk);
    #(DRIVE_NS);
    if (!reg_rst_n)
      return;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    req_rise_ns = $realtime;
    if (write && addr == ADDR_IRQ_STATUS && wdata[IRQ_PACKET_DONE]) begin
      done_clear_request_ns = $realtime;
      done_clear_ns = 1.0e12;
    end
    for (int n = 0; ; n++) begin
      @(posedge reg_clk);
      if (!reg_rst_n)
        return;
      if (write && read_held && core_rst_n && reg_rdata !== read_value)
        fail($sformatf("reg_rdata changed from %h to %h in a write", read_value, reg_rdata));
      if (reg_ack)
        break;
      if (n == patience) begin
        fail($sformatf("no acknowledge for a %s of address %h", pick(write, "write", "read"), addr));
        #(DRIVE_NS);
        reg_req = 1'b0;
        return;
      end
    end
    acked = 1'b1;
    ack_ns = $realtime;
    rdata = reg_rdata;
    irq_at_ack = reg_irq;
    if (write && addr == ADDR_IRQ_STATUS && wdata[IRQ_PACKET_DONE])
      done_clear_ns = $realtime;
    #(DRIVE_NS);
    if (reg_rst_n)
      reg_req = 1'b0;
    if (!write) begin
      read_held = 1'b1;
      read_value = reg_rdata;
    end
    for (int n = 0; ; n++) begin
      @(posedge reg_clk);
      if (!reg_ack || !reg_rst_n)
        break;
      if (n == 20) begin
        fail("reg_ack stays high after the request fell");
        break;
      end
    end
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] unused;
    bit acked;
    reg_access(1'b1, addr, data, unused, acked);
    if (acked && addr == ADDR_PREAMBLE)
      periods_now = int'(data[3:0]) < 3 ? 3 : int'(data[3:0]);
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, addr, 32'd0, data, acked);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: address %h reads %h, expected %h under mask %h", what, addr, data, value, mask));
  endtask

  // Reset helpers
  real last_core_edge_ns = 0.0;
  always @(posedge core_clk)
    last_core_edge_ns = $realtime;

  real last_reg_edge_ns = 0.0;
  always @(posedge reg_clk)
    last_reg_edge_ns = $realtime;

  // Move a reset edge off the clock edges, where its order against the flops would be a race of the bench
  task automatic avoid_edges();
    real core_since;
    real reg_since;
    forever begin
      core_since = $realtime - last_core_edge_ns;
      reg_since = $realtime - last_reg_edge_ns;
      if (core_since > 0.2 && core_since < core_period - 0.2 && reg_since > 0.2 && reg_since < reg_period - 0.2)
        break;
      #0.3;
    end
  endtask

  real reset_asserted_ns = 0.0;
  real reset_released_ns = 0.0;
  task automatic pulse_reset(bit core, bit regs, real length_ns);
    avoid_edges();
    reset_asserted_ns = $realtime;
    if (core)
      core_rst_n = 1'b0;
    if (regs)
      reg_rst_n = 1'b0;
    #(length_ns);
    avoid_edges();
    reset_released_ns = $realtime;
    if (core)
      core_rst_n = 1'b1;
    if (regs)
      reg_rst_n = 1'b1;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Write the case's registers
  task automatic configure_case();
    for (int i = 0; i < cfg_count; i++)
      reg_write(cfg_mem[i][39:32], cfg_mem[i][31:0]);
  endtask

  // Start the loaded case from its first sample
  task automatic start_case(int mode);
    src_run = 1'b0;
    @(posedge core_clk);
    segment_start();
    mon_mode = mode;
    src_index = 0;
    src_pace = 0;
    src_scheduled = 0;
    foreach (src_due_cycle[i]) src_due_cycle[i] = -1;
    src_offered = 0;
    src_late_reported = 1'b0;
    src_hold_tuser = 1'b0;
    src_run = 1'b1;
  endtask

  // Wait until every sample is accepted, end the last packet and wait for every output
  task automatic finish_case(int patience_cycles, bit serve_irq = 1'b0);
    int served;
    longint start;
    bit flushed;
    served = 0;
    flushed = 1'b0;
    start = cycle;
    while (mon_packet < pkt_count) begin
      @(posedge reg_clk);
      if (serve_irq && irq_count > served) begin
        served = irq_count;
        serve_taps_ready(served - 1);
      end
      if (!flushed && src_index == in_count && !s_axis_tvalid) begin
        reg_write(ADDR_CTRL, 32'd1);
        if (seg_open)
          close_packet();
        flushed = 1'b1;
      end
      if (cycle - start > patience_cycles) begin
        fail($sformatf("case %s: %0d of %0d packets, %0d of %0d outputs after %0d cycles",
                       case_name, mon_packet, pkt_count, mon_outputs, out_count, patience_cycles));
        break;
      end
    end
    src_run = 1'b0;
    if (held_off_spells > 0)
      note($sformatf("case %s: input held off in %0d spells of %0d cycles in all, the longest %0d, with up to %0d samples queued",
                     case_name, held_off_spells, held_off_cycles, held_off_longest, backlog_peak));
    if (serve_irq && irq_count > served)
      serve_taps_ready(irq_count - 1);
  endtask

  // Clear TAPS_READY after its interrupt and read the solver's own count
  longint solve_register [MAX_PACKETS];
  task automatic serve_taps_ready(int index);
    logic [31:0] data;
    int seen;
    seen = irq_count;
    reg_write(ADDR_IRQ_STATUS, 32'd1 << IRQ_TAPS_READY);
    reg_read(ADDR_SOLVE_CYCLES, data);
    solve_register[index] = longint'(data[15:0]);
    if (reg_irq && irq_count == seen)
      fail("reg_irq stays high after TAPS_READY was cleared");
  endtask

  // Compare the packet counters with the outcomes seen
  task automatic check_counters(bit exact_packets = 1'b1);
    logic [31:0] data;
    reg_read(ADDR_DROP_COUNT, data);
    if (int'(data[15:0]) < drops_seen || int'(data[15:0]) > drops_seen + ambiguous)
      fail($sformatf("DROP_COUNT is %0d, the outputs show %0d dropped packets", data[15:0], drops_seen));
    if (mon_mode == MODE_CASE && drops_seen != case_drops)
      fail($sformatf("%0d packets used the current taps, the case lists %0d", drops_seen, case_drops));
    reg_read(ADDR_PACKET_COUNT, data);
    if (exact_packets && int'(data[15:0]) != mon_packet)
      fail($sformatf("PACKET_COUNT is %0d after %0d packets", data[15:0], mon_packet));
    if (drops_seen > 0) begin
      reg_read(ADDR_IRQ_STATUS, data);
      if (!data[IRQ_ESTIMATE_DROPPED])
        fail("ESTIMATE_DROPPED is not set after a packet used the current taps");
    end
    check_done();
  endtask

  // Compare PACKET_DONE with the packets counted since its last clear, unless a count met that clear
  task automatic check_done();
    logic [31:0] data;
    bit expected;
    if (done_event_ns >= done_clear_request_ns && done_event_ns <= done_clear_ns)
      return;
    expected = done_event_ns > done_clear_ns;
    reg_read(ADDR_IRQ_STATUS, data);
    if (data[IRQ_PACKET_DONE] !== expected)
      fail($sformatf("PACKET_DONE is %0d, expected %0d: last packet counted at %0.1f ns, last clear acknowledged at %0.1f ns",
                     data[IRQ_PACKET_DONE], expected, done_event_ns, done_clear_ns));
  endtask

  // Wait for the block to go idle with an empty buffer and queue
  task automatic expect_idle(string what);
    logic [31:0] data;
    wait_core(400);
    reg_read(ADDR_STATUS, data);
    if (!data[STATUS_IDLE] || !data[STATUS_BUFFER_EMPTY] || data[11:8] != 0 || data[STATUS_SOLVER_BUSY]
        || data[STATUS_BUFFER_FULL] || data[STATUS_ESTIMATE_HELD] || data[STATUS_SHADOW_FULL])
      fail($sformatf("%s: STATUS is %h, expected idle and empty", what, data));
  endtask

  // Reset both domains at the start of a run
  task automatic start_reset();
    pulse_reset(1'b1, 1'b1, RESET_NS);
    wait_core(4);
  endtask

  // Run one case from reset to its last output
  task automatic run_case(string name, int patience_cycles);
    load_case(name);
    if (lanes_seen == 0)
      read_lanes();
    configure_case();
    start_case(case_mode(sink_mode == SINK_READY));
    finish_case(patience_cycles);
    note($sformatf("case %s: %0d packets and %0d outputs checked, %0d with the current taps",
                   name, mon_packet, mon_outputs, drops_seen));
    check_counters();
  endtask


  // Stop a run that hangs
  task automatic arm_watchdog(real limit_ns);
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test, limit_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none
  endtask

  // Workload: back-to-back packets of 1,300 samples with the figures for throughput and power
  task automatic run_workload();
    logic [31:0] data;
    int lanes;
    int bound;
    int own;
    longint solve_time;
    longint late;
    int first_sample [MAX_PACKETS];
    longint worst;
    int worst_packet;
    int waiting;
    bit queued;
    real drain;
    real rate;
    real peak_start;
    real peak_end;
    real overlap_start;
    real overlap_end;
    arm_watchdog(2.0e6);
    start_reset();
    read_lanes();
    lanes = lanes_seen;
    $display("FIGURE solver_lanes %0d", lanes);
    if (lanes < 3 || lanes > 10)
      fail($sformatf("STATUS.SOLVER_LANES is %0d", lanes));

    load_case("workload");
    configure_case();
    reg_write(ADDR_IRQ_ENABLE, 32'd1 << IRQ_TAPS_READY);
    irq_watch = 1'b1;
    start_case(case_mode(sink_mode == SINK_READY));

    // Read STATUS in the second packet's factorization, while the first one drains
    while (pre_end_cycle[1] < 0)
      @(posedge core_clk);
    wait_core(3000);
    reg_read(ADDR_STATUS, data);
    note($sformatf("STATUS %h in a solve", data));
    if (data[STATUS_IDLE] || !data[STATUS_SOLVER_BUSY] || data[STATUS_BUFFER_EMPTY] || data[11:8] == 0)
      fail($sformatf("STATUS is %h in a solve with packets in the buffer", data));
    finish_case(40000 * pkt_count + 40000, 1'b1);
    wait_core(200);
    note($sformatf("case %s: %0d packets and %0d outputs checked", case_name, mon_packet, mon_outputs));

    // Solve time of each packet that got its own taps, from its preamble's last sample to the interrupt.
    // The bound covers every such packet, also one whose estimate waited for the previous solve.
    first_sample[0] = 0;
    for (int p = 1; p < pkt_count; p++)
      first_sample[p] = first_sample[p - 1] + int'(pkt_mem[p - 1][15:0]);
    own = 0;
    worst = 0;
    worst_packet = -1;
    waiting = 0;
    for (int p = 0; p < mon_packet; p++) begin
      if (!pkt_own[p] || pre_end_cycle[p] < 0)
        continue;
      if (own >= irq_count) begin
        fail($sformatf("no TAPS_READY interrupt for packet %0d", p));
        break;
      end
      solve_time = irq_cycle[own] - pre_end_cycle[p];
      queued = own > 0 && irq_cycle[own - 1] > pre_end_cycle[p];
      late = pre_end_cycle[p] - src_due_cycle[first_sample[p] + 32 * pkt_periods[p] - 1] - 1;
      note($sformatf("packet %0d: preamble ends at cycle %0d, interrupt after %0d cycles, SOLVE_CYCLES %0d%s%s",
                     p, pre_end_cycle[p], solve_time, solve_register[own], pick(queued, ", waited for the solver", ""),
                     pick(late > 0, $sformatf(", last preamble sample taken %0d cycles after its due cycle", late), "")));
      if (solve_time <= 0)
        fail($sformatf("packet %0d: interrupt before its preamble ended", p));
      if (solve_register[own] == 0 || solve_register[own] > solve_time)
        fail($sformatf("packet %0d: SOLVE_CYCLES %0d against %0d cycles seen at the ports", p, solve_register[own], solve_time));
      if (queued)
        waiting++;
      if (solve_time > worst) begin
        worst = solve_time;
        worst_packet = p;
      end
      own++;
    end
    if (own != irq_count)
      fail($sformatf("%0d TAPS_READY interrupts for %0d solved packets", irq_count, own));
    if (waiting > 0)
      note($sformatf("%0d of %0d solved packets waited for the solver", waiting, own));
    // Report the worst against the bound, which the sign-off goal solve_bound_ratio judges from this figure.
    // The goal reads figures only from a run that passes, so a miss here must not fail the run.
    $display("FIGURE solve_cycles %0d", worst);
    bound = 18000 - 1600 * ((lanes < 3 ? 3 : lanes > 8 ? 8 : lanes) - 3);
    if (worst > bound)
      note($sformatf("MISS solve of packet %0d takes %0d cycles, the bound at %0d lanes is %0d", worst_packet, worst, lanes, bound));

    // Packets given the current taps
    reg_read(ADDR_DROP_COUNT, data);
    note($sformatf("%0d packets used the current taps, DROP_COUNT %0d", drops_seen, data[15:0]));
    $display("FIGURE current_taps_packets %0d", drops_seen);

    // Hold-offs at the sample port, and the samples that they delayed at the port or in the source's queue
    note($sformatf("%0d hold-off spells, %0d cycles in all, the longest %0d cycles", held_off_spells, held_off_cycles, held_off_longest));
    note($sformatf("%0d samples taken later than the cycle after they came due, at most %0d queued behind the sample on the port",
                   held_off_samples, backlog_peak));
    $display("FIGURE held_off_spells %0d", held_off_spells);
    $display("FIGURE held_off_cycles %0d", held_off_cycles);
    $display("FIGURE held_off_longest_cycles %0d", held_off_longest);
    $display("FIGURE held_off_samples %0d", held_off_samples);
    $display("FIGURE source_backlog_samples %0d", backlog_peak);

    // Drain rate, over the outputs of each packet that follow its end
    drain = 0.0;
    for (int p = 0; p < mon_packet; p++) begin
      int remaining;
      remaining = ceil_half(int'(pkt_mem[p][15:0])) - 1 - drain_start_index[p];
      if (drain_start_cycle[p] < 0 || remaining < 16)
        continue;
      rate = real'(last_out_cycle[p] - drain_start_cycle[p]) / real'(remaining);
      if (rate > drain)
        drain = rate;
    end
    $display("FIGURE drain_cycles_per_bit %0.3f", drain);
    if (drain == 0.0)
      fail("no packet drained from a closed buffer");

    // Longest interval with a solve in progress while outputs flow
    peak_start = 0.0;
    peak_end = 0.0;
    own = 0;
    for (int p = 0; p < mon_packet; p++) begin
      if (!pkt_own[p] || pre_end_cycle[p] < 0)
        continue;
      if (own >= irq_count)
        break;
      for (int q = 0; q < mon_packet; q++) begin
        if (first_out_cycle[q] < 0)
          continue;
        overlap_start = pre_end_ns[p] > first_out_ns[q] ? pre_end_ns[p] : first_out_ns[q];
        overlap_end = irq_ns[own] < last_out_ns[q] ? irq_ns[own] : last_out_ns[q];
        if (overlap_end - overlap_start > peak_end - peak_start) begin
          peak_start = overlap_start;
          peak_end = overlap_end;
        end
      end
      own++;
    end
    $display("FIGURE peak_start_ns %0.1f", peak_start);
    $display("FIGURE peak_end_ns %0.1f", peak_end);
    if (peak_end - peak_start < 2000.0 * core_period)
      fail($sformatf("solve and drain overlap for %0.0f cycles, at least 2000 are needed", (peak_end - peak_start) / core_period));

    check_counters();
    expect_idle("after the workload");
  endtask

  // Flush: a flush that meets a packet start, in each core cycle around its execution
  task automatic run_flush();
    arm_watchdog(1.0e6);
    start_reset();
    sweep_flush();
    expect_idle("after the flush sweep");
  endtask

  // Backpressure: back-to-back packets with an output stall past the buffer fill, so that the shadow set
  // stays full, a solution waits for it and a later estimate waits or is dropped
  task automatic run_backpressure();
    logic [31:0] data;
    bit shadow_seen;
    bit held_seen;
    bit full_seen;
    longint stall_end;
    arm_watchdog(3.0e6);
    start_reset();
    load_case("workload");
    read_lanes();
    configure_case();
    start_case(case_mode(1'b0));
    while (mon_packet < 1)
      @(posedge core_clk);

    // Stall while packets keep arriving, and watch the solver wait
    note("output stall of 40,000 cycles after the first packet");
    sink_mode = SINK_STALL;
    shadow_seen = 1'b0;
    held_seen = 1'b0;
    full_seen = 1'b0;
    stall_end = cycle + 40000;
    while (cycle < stall_end) begin
      reg_read(ADDR_STATUS, data);
      shadow_seen |= data[STATUS_SHADOW_FULL];
      held_seen |= data[STATUS_ESTIMATE_HELD];
      full_seen |= data[STATUS_BUFFER_FULL];
      wait_core(500);
    end
    note($sformatf("in the stall: SHADOW_FULL %0d, ESTIMATE_HELD %0d, BUFFER_FULL %0d", shadow_seen, held_seen, full_seen));
    if (!shadow_seen || !held_seen || !full_seen)
      fail("the stall did not show a full shadow set, a held estimate and a full buffer in STATUS");

    // Random backpressure to the end
    sink_mode = SINK_RANDOM;
    sink_percent = 80;
    finish_case(300000);
    sink_mode = SINK_READY;
    note($sformatf("case %s: %0d packets and %0d outputs checked, %0d with the current taps", case_name, mon_packet, mon_outputs, drops_seen));
    check_counters();
    expect_idle("after the backpressure");
  endtask

  // Check the register values that the loaded case wrote
  task automatic expect_case_registers(string what);
    logic [31:0] mask;
    for (int i = 0; i < cfg_count; i++) begin
      case (cfg_mem[i][39:32])
        ADDR_PREAMBLE, ADDR_LOAD_FLOOR: mask = 32'h0000_000F;
        ADDR_NOISE_GAIN: mask = 32'h00FF_FFFF;
        ADDR_OUT_SHIFT: mask = 32'h0000_003F;
        ADDR_IRQ_ENABLE: mask = IRQ_BITS;
        default: mask = 32'h0000_FFFF;
      endcase
      reg_expect(cfg_mem[i][39:32], mask, cfg_mem[i][31:0], what);
    end
  endtask

  // Check the reset values of the configuration
  task automatic expect_reset_registers(string what);
    reg_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, what);
    reg_expect(ADDR_PREAMBLE, 32'h0000_000F, 32'd8, what);
    reg_expect(ADDR_NOISE_GAIN, 32'h00FF_FFFF, 32'd0, what);
    reg_expect(ADDR_LOAD_FLOOR, 32'h0000_000F, 32'd10, what);
    reg_expect(ADDR_OUT_SHIFT, 32'h0000_003F, 32'd0, what);
    reg_expect(ADDR_IRQ_ENABLE, IRQ_BITS, 32'd0, what);
    reg_expect(ADDR_IRQ_STATUS, IRQ_BITS, 32'd0, what);
    reg_expect(ADDR_STATUS, 32'h000F_0000, 32'(REVISION) << 16, what);
    reg_expect(ADDR_PACKET_COUNT, 32'h0000_FFFF, 32'd0, what);
    reg_expect(ADDR_DROP_COUNT, 32'h0000_FFFF, 32'd0, what);
    for (int n = 0; n < 32; n += 7)
      reg_expect(ADDR_SEQUENCE + 8'(n), 32'h0000_FFFF, 32'd0, what);
  endtask

  // Read ID, or another register under a mask, in the first register cycle after a reset has ended
  task automatic first_access(string what, logic [7:0] addr = ADDR_ID, logic [31:0] mask = 32'hFFFF_FFFF,
                              logic [31:0] value = ID_VALUE);
    logic [31:0] data;
    bit acked;
    reg_access(1'b0, addr, 32'd0, data, acked, 1, 200);
    if (!acked)
      fail($sformatf("%s: the first access was not acknowledged", what));
    else if ((data & mask) !== (value & mask))
      fail($sformatf("%s: the first access read address %h as %h, expected %h under mask %h", what, addr, data, value, mask));
    else
      note($sformatf("%s: first access read address %h, requested at %0.1f ns", what, addr, req_rise_ns));
  endtask

  // Wait for a packet's preamble end and then a random share of a solve
  task automatic wait_in_solve(int packet, int spread);
    while (pre_end_cycle[packet] < 0)
      @(posedge core_clk);
    wait_core(200 + $urandom_range(spread));
  endtask

  // Resets: each domain alone and both, in traffic and across register transfers
  task automatic run_resets();
    arm_watchdog(3.0e6);

    // Reset both domains from a random state
    wait_core(12);
    pulse_reset(1'b1, 1'b1, RESET_NS);
    first_access("both resets from a random state", ADDR_STATUS, 32'h000F_0000, 32'(REVISION) << 16);
    expect_reset_registers("after the first reset");
    packet_done_phases();

    // Register reset alone while a packet is solved, with PACKET_DONE set and enabled
    load_case("plain");
    configure_case();
    start_case(case_mode(sink_mode == SINK_READY));
    wait_in_solve(0, 3000);
    note("register reset alone in traffic");
    register_reset_done("register reset alone");
    expect_case_registers("after a register reset");

    // Core reset alone while outputs flow and the next packet is solved
    if (pkt_count > 1)
      wait_in_solve(1, 2000);
    while (mon_outputs == 0)
      @(posedge core_clk);
    note($sformatf("core reset alone in traffic after %0d outputs", mon_outputs));
    if (!reg_irq)
      fail("reg_irq is 0 with PACKET_DONE set and enabled before the core reset");
    fork
      pulse_reset(1'b1, 1'b0, RESET_NS);
      begin
        bit levels [8];
        wait (!core_rst_n);
        irq_after_edges(3, levels);
        if (!levels[0] || levels[2])
          fail($sformatf("reg_irq is %0d %0d %0d after the first three reg_clk edges of the core reset; it falls on the second or third",
                         levels[0], levels[1], levels[2]));
      end
    join
    first_access("core reset alone");
    wait_core(300);
    src_run = 1'b0;
    note($sformatf("%0d samples discarded after the core reset", seg_discarded));
    expect_reset_registers("after a core reset");
    if (reg_irq)
      fail("reg_irq is 1 after a core reset");
    register_reset_count();

    // Traffic again, and both resets while it flows
    load_case("plain");
    configure_case();
    start_case(case_mode(sink_mode == SINK_READY));
    while (mon_packet < 1)
      @(posedge core_clk);
    wait_core($urandom_range(3000));
    note($sformatf("both resets in traffic after %0d outputs", mon_outputs));
    pulse_reset(1'b1, 1'b1, RESET_NS);
    first_access("both resets in traffic");
    expect_reset_registers("after both resets");

    // Whole case after the resets
    run_case("plain", 80000);
    expect_idle("after the resets in traffic");

    sweep_port_resets();
    sweep_held_resets();
    sweep_transfer_resets();
    scan_reset();
  endtask

  // Pulse core_rst_n in test_mode with core_clk stopped, as a tester does, just after the edge that
  // ends a packet. The reset must clear the close of that packet, because no edge follows it.
  task automatic scan_reset();
    zero_case_begin();
    zero_case_add(2);
    zero_case_add(2);
    src_manual = 1'b1;
    start_case(MODE_CASE);
    src_run = 1'b0;
    #(DRIVE_NS);
    test_mode = 1'b1;
    wait_core(4);
    send_manual(2);
    @(posedge core_clk);
    present_next();
    forever begin
      @(posedge core_clk);
      #0.1;
      if (seg_packets == 2)
        break;
    end
    core_clock_stopped = 1'b1;
    withdraw_sample();
    note("core_clk stopped after the start of a packet, core reset in test_mode");
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    #(3.0 * core_period);
    core_clock_stopped = 1'b0;
    wait_core(8);
    #(DRIVE_NS);
    test_mode = 1'b0;
    wait_core(8);

    // Traffic after the scan reset
    zero_case_begin();
    zero_case_add(61);
    zero_case_add(40);
    src_manual = 1'b0;
    start_case(MODE_CASE);
    finish_case(20000);
    note($sformatf("after the scan reset: %0d packets and %0d outputs checked", mon_packet, mon_outputs));
    check_counters();
    expect_idle("after the scan reset");
  endtask

  function automatic string reset_name(int kind);
    string names [3];
    names = '{"core", "register", "both"};
    return names[kind];
  endfunction

  function automatic string access_name(bit write);
    return pick(write, "write", "read");
  endfunction

  // Reset one or both domains at each point of a register transfer
  task automatic reset_trial(int kind, bit write, real offset_ns, int index);
    logic [31:0] data;
    logic [31:0] after;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit acked;
    bit after_acked;
    bit core;
    bit regs;
    real reset_ns;
    real trial_ack_ns;
    real trial_rise_ns;
    real release_ns;
    bit executed_before;
    bit run_again;
    string what;
    core = kind != 1;
    regs = kind != 0;
    old_value = 32'd4 + 32'(index % 3);
    new_value = 32'd12 + 32'(index % 3);
    what = $sformatf("%s reset %0.1f ns after the request of a %s", reset_name(kind), offset_ns, access_name(write));
    reg_write(ADDR_PREAMBLE, old_value);
    @(posedge reg_clk);
    reset_ns = $realtime + 4.0 * reg_period + offset_ns;
    fork
      reg_access(write, ADDR_PREAMBLE, new_value, data, acked, 4, 100);
      begin
        #(reset_ns - $realtime);
        pulse_reset(core, regs, RESET_NS);
      end
    join
    reset_ns = reset_asserted_ns;
    trial_ack_ns = ack_ns;
    trial_rise_ns = ack_rise_ns;
    release_ns = reset_released_ns;
    reg_access(1'b0, ADDR_PREAMBLE, 32'd0, after, after_acked, 1, 100);
    if (!after_acked) begin
      fail({what, ": the next access was not acknowledged"});
      return;
    end
    after &= 32'hF;
    data &= 32'hF;
    if (kind != 0 && acked && trial_ack_ns > reset_ns && trial_ack_ns < reset_ns + RESET_NS)
      fail({what, ": acknowledged in reset"});

    // An acknowledge that rises up to the fourth reg_clk edge of a core reset alone belongs to a transfer
    // that the core executed before the reset
    executed_before = acked && (trial_ack_ns < reset_ns || (kind == 0 && trial_rise_ns < reset_ns + 4.0 * reg_period));

    // Such a write can run again after the reset, as a request held through it, when the bench dropped
    // reg_req less than a reg_clk cycle before the core left reset, because the request is still
    // registered then
    run_again = write && acked && trial_ack_ns + DRIVE_NS > release_ns - reg_period;

    // Judge the outcome against the rules of the interface
    if (kind == 0) begin
      if (!acked)
        fail({what, ": the request held through the core reset was not executed"});
      else if (executed_before) begin
        if (after != 8 && !(run_again && after == new_value))
          fail($sformatf("%s: PREAMBLE is %0d, the reset value is 8%s", what, after,
                         pick(run_again, $sformatf(", or %0d when the write runs again", new_value), "")));
        if (!write && data != old_value)
          fail($sformatf("%s: read %0d before the reset, expected %0d", what, data, old_value));
      end else begin
        if (write && after != new_value)
          fail($sformatf("%s: PREAMBLE is %0d, the held write of %0d executes after the reset", what, after, new_value));
        if (!write && (data != 8 || after != 8))
          fail($sformatf("%s: read %0d after the reset, then %0d, expected 8", what, data, after));
      end
    end else if (kind == 1) begin
      if (write && acked && after != new_value)
        fail($sformatf("%s: PREAMBLE is %0d after an acknowledged write of %0d", what, after, new_value));
      if (write && after != old_value && after != new_value)
        fail($sformatf("%s: PREAMBLE is %0d, neither %0d nor %0d", what, after, old_value, new_value));
      if (!write && acked && data != old_value)
        fail($sformatf("%s: read %0d, expected %0d", what, data, old_value));
      if (!write && after != old_value)
        fail($sformatf("%s: PREAMBLE changed to %0d", what, after));
    end else if (acked && trial_ack_ns > reset_ns) begin
      if (write && after != new_value)
        fail($sformatf("%s: PREAMBLE is %0d after a write of %0d that followed the resets", what, after, new_value));
      if (!write && (data != 8 || after != 8))
        fail($sformatf("%s: read %0d after the resets, then %0d, expected 8", what, data, after));
    end else begin
      if (after != 8)
        fail($sformatf("%s: PREAMBLE is %0d, the reset value is 8", what, after));
      if (!write && acked && data != old_value)
        fail($sformatf("%s: read %0d, expected %0d", what, data, old_value));
    end
  endtask

  task automatic sweep_transfer_resets();
    int trials;
    trials = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        note($sformatf("sweep %s reset across register %ss", reset_name(kind), access_name(write[0])));
        for (real offset = -170.0; offset < 310.0; offset += 9.7) begin
          reset_trial(kind, write[0], offset, trials);
          trials++;
        end
      end
    end
    note($sformatf("%0d reset trials across register transfers", trials));
  endtask

  // Watch the register port in core resets alone. reg_ack and reg_rdata change only at reg_clk edges,
  // and reg_rdata only at the edge at which reg_ack rises. A change up to PORT_SETTLE_NS after an edge
  // counts as one at the edge, to allow for cell delays in a netlist simulation.
  localparam real PORT_SETTLE_NS = 2.0;
  bit port_watch = 1'b0;
  string port_trial = "";
  int port_failures = 0;
  int port_rises = 0;
  logic [31:0] port_rise_value = '0;
  logic port_ack_before = 1'b0;
  logic [31:0] port_rdata_before = '0;

  function automatic void port_fail(string message);
    port_failures++;
    fail({port_trial, ": ", message});
  endfunction

  always @(reg_ack or reg_rdata)
    if (port_watch && $realtime - last_reg_edge_ns > PORT_SETTLE_NS)
      port_fail($sformatf("reg_ack %0d and reg_rdata %h changed %0.2f ns after a reg_clk edge",
                          reg_ack, reg_rdata, $realtime - last_reg_edge_ns));

  always @(posedge reg_clk) begin
    #(PORT_SETTLE_NS + 0.5);
    if (port_watch) begin
      if (reg_ack && !port_ack_before) begin
        port_rises++;
        port_rise_value = reg_rdata;
      end else if (reg_rdata !== port_rdata_before) begin
        port_fail($sformatf("reg_rdata changed from %h to %h at a reg_clk edge at which reg_ack did not rise",
                            port_rdata_before, reg_rdata));
      end
    end
    port_ack_before = reg_ack;
    port_rdata_before = reg_rdata;
  end

  // Read PREAMBLE after a write of 5 over a held read of 8, with a core reset offset_ns after the
  // edge that registers the request
  task automatic port_read_trial(real offset_ns);
    logic [31:0] data;
    bit acked;
    port_trial = $sformatf("core reset %0.1f ns after the edge that registers a read", offset_ns);
    reg_read(ADDR_PREAMBLE, data);
    if (data[3:0] != 4'd8)
      port_fail($sformatf("PREAMBLE reads %0d before the trial, expected 8", data[3:0]));
    reg_write(ADDR_PREAMBLE, 32'd5);
    port_rises = 0;
    port_watch = 1'b1;
    fork
      reg_access(1'b0, ADDR_PREAMBLE, 32'd0, data, acked, 1, 100);
      begin
        repeat (2) @(posedge reg_clk);
        #(offset_ns);
        pulse_reset(1'b1, 1'b0, RESET_NS);
      end
    join
    repeat (2) @(posedge reg_clk);
    port_watch = 1'b0;
    if (!acked)
      port_fail("the read was not acknowledged");
    else if (port_rises != 1)
      port_fail($sformatf("reg_ack rose %0d times for one read", port_rises));
    else if (port_rise_value != 32'd5 && port_rise_value != 32'd8)
      port_fail($sformatf("reg_rdata is %h when reg_ack rises, expected 5 before the reset or 8 after it", port_rise_value));
  endtask

  // Hold an acknowledged read of 5 and pull core_rst_n low offset_ns after a reg_clk edge. The request
  // stays high, so it runs again after the reset and returns 8.
  task automatic port_ack_trial(real offset_ns, int extra_edges);
    int waited;
    port_trial = $sformatf("core reset %0.1f ns after a reg_clk edge with reg_ack high", offset_ns);
    reg_write(ADDR_PREAMBLE, 32'd5);
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_we = 1'b0;
    reg_addr = ADDR_PREAMBLE;
    reg_req = 1'b1;
    port_rises = 0;
    port_watch = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      #(PORT_SETTLE_NS + 1.0);
      waited++;
    end while (!reg_ack && waited < 40);
    if (!reg_ack || port_rise_value != 32'd5)
      port_fail($sformatf("the read before the reset gave reg_ack %0d and reg_rdata %h", reg_ack, port_rise_value));
    repeat (extra_edges + 1) @(posedge reg_clk);
    #(offset_ns);
    pulse_reset(1'b1, 1'b0, RESET_NS);

    // Wait for the fall in the reset and the acknowledge of the request run again after it
    waited = 0;
    while (reg_ack && waited < 10) begin
      @(posedge reg_clk);
      #(PORT_SETTLE_NS + 1.0);
      waited++;
    end
    if (reg_ack)
      port_fail("reg_ack did not fall in the core reset");
    waited = 0;
    while (!reg_ack && waited < 40) begin
      @(posedge reg_clk);
      #(PORT_SETTLE_NS + 1.0);
      waited++;
    end
    if (!reg_ack)
      port_fail("the request held through the core reset was not acknowledged after it");
    else if (port_rises != 2 || port_rise_value != 32'd8)
      port_fail($sformatf("reg_ack rose %0d times, last with reg_rdata %h; expected a second acknowledge of 8",
                          port_rises, port_rise_value));
    #(DRIVE_NS);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 20) begin
      @(posedge reg_clk);
      #(PORT_SETTLE_NS + 1.0);
      waited++;
    end
    port_watch = 1'b0;
    if (reg_ack)
      port_fail("reg_ack stays high after the request fell");
  endtask

  task automatic sweep_port_resets();
    int trials;
    trials = 0;
    port_failures = 0;
    note("core resets alone across register reads and acknowledges");
    reg_write(ADDR_PREAMBLE, 32'd8);
    for (real offset = 10.0; offset < 175.0; offset += 7.3) begin
      port_read_trial(offset);
      trials++;
    end
    for (int n = 0; n < 4; n++) begin
      port_ack_trial(3.0 + 13.7 * n, n % 2);
      trials++;
    end
    port_trial = "";
    note($sformatf("%0d register port trials in core resets, %0d failures", trials, port_failures));
  endtask

  // Hold a transfer's request through a core reset and drop it on a chosen edge after the release. Each
  // transfer after the reset must take its own acknowledge on the third edge after its request is registered.
  bit held_watch = 1'b0;
  logic held_req_before = 1'b0;
  logic held_req_now = 1'b0;
  logic held_ack_before = 1'b0;
  int held_again = 0;

  // Flag an acknowledge that rises with reg_req registered low at the edge before
  always @(posedge reg_clk) begin
    held_req_before = held_req_now;
    held_req_now = reg_req;
    #(PORT_SETTLE_NS + 0.5);
    if (held_watch && reg_ack && !held_ack_before && !held_req_before)
      port_fail("reg_ack rose although reg_req was low at the edge before");
    held_ack_before = reg_ack;
  end

  // Keep reg_ack and reg_rdata as a requester's reg_clk flops capture them
  logic requester_ack = 1'b0;
  logic [31:0] requester_rdata = '0;
  logic settled_ack = 1'b0;
  logic [31:0] settled_rdata = '0;
  always @(posedge reg_clk) begin
    requester_ack = settled_ack;
    requester_rdata = settled_rdata;
    #(PORT_SETTLE_NS + 0.5);
    settled_ack = reg_ack;
    settled_rdata = reg_rdata;
  end

  // Wait for the next reg_clk edge and for the port to settle after it
  task automatic port_edge();
    @(posedge reg_clk);
    #(PORT_SETTLE_NS + 0.5);
  endtask

  function automatic string requester_name(bit flop);
    return flop ? "flop requester" : "requester reading after the edge";
  endfunction

  // Make one transfer from just after an edge and count the edges of its acknowledge. Edge 0 registers
  // the request, reg_ack must rise on edge 3, and it must fall on the third edge after the one that
  // registers the fall of reg_req. A flop requester acts on reg_ack as it was just before each edge, so it
  // drops reg_req one edge after the rise and ends the transfer one edge after the fall.
  task automatic counted_access(bit write, logic [7:0] addr, logic [31:0] wdata, bit flop,
                                output logic [31:0] rdata, output bit acked);
    int rise;
    int fall;
    bit ended;
    string what;
    what = $sformatf("%s of address %h after the reset", access_name(write), addr);
    if (reg_ack)
      port_fail({what, ": reg_ack rose on the edge at which the requester saw it low and ended the transfer before"});
    reg_we = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;

    // Wait for the acknowledge
    rise = -1;
    acked = 1'b0;
    for (int n = 0; n < 12 && !acked; n++) begin
      port_edge();
      if (reg_ack && rise < 0)
        rise = n;
      acked = flop ? requester_ack : reg_ack;
    end
    rdata = flop ? requester_rdata : reg_rdata;
    if (!acked)
      port_fail({what, ": no acknowledge"});
    else if (rise != 3)
      port_fail($sformatf("%s: reg_ack rose on edge %0d after the edge that registers the request, expected the third%s",
                          what, rise, pick(rise <= 0, ", so before the request was registered", "")));
    if (acked && !write) begin
      read_held = 1'b1;
      read_value = reg_rdata;
    end
    reg_req = 1'b0;

    // Wait for the fall
    fall = -1;
    ended = 1'b0;
    for (int n = 0; n < 12 && !ended; n++) begin
      port_edge();
      if (!reg_ack && fall < 0)
        fall = n;
      ended = flop ? !requester_ack : !reg_ack;
    end
    if (!ended)
      port_fail({what, ": reg_ack stays high after the request fell"});
    else if (acked && fall != 3)
      port_fail($sformatf("%s: reg_ack fell on edge %0d after the edge that registers the fall of reg_req, expected the third",
                          what, fall));
  endtask

  // Count the acknowledges of the held transfer edge by edge
  int held_rises = 0;
  logic [31:0] held_rise_value = '0;
  logic held_ack_last = 1'b0;

  task automatic held_edge();
    port_edge();
    if (reg_ack && !held_ack_last) begin
      held_rises++;
      held_rise_value = reg_rdata;
    end
    held_ack_last = reg_ack;
  endtask

  // Hold a read of PREAMBLE, or a write of 6 to it, after its acknowledge on edge A. core_rst_n falls between
  // edges A+2 and A+3 and rises between A+6 and A+7, and edge fall_edge after the release registers the fall
  // of reg_req.
  task automatic held_trial(bit write, bit flop, int quarter, int fall_edge);
    logic [31:0] data;
    logic [31:0] after_value;
    real offset_ns;
    real phase_ns;
    int edge_count;
    bit acked;
    bit ended;
    port_trial = $sformatf("held %s, %s, core_clk quarter %0d, fall of reg_req on edge %0d after the core reset",
                           access_name(write), requester_name(flop), quarter, fall_edge);

    // Set PREAMBLE and IRQ_ENABLE
    reg_write(ADDR_PREAMBLE, 32'd5);
    reg_write(ADDR_IRQ_ENABLE, 32'h11);
    held_watch = 1'b1;
    port_watch = 1'b1;

    // Start on a reg_clk edge in the chosen quarter of the core_clk cycle
    edge_count = 0;
    do begin
      port_edge();
      edge_count++;
      phase_ns = last_reg_edge_ns - last_core_edge_ns;
      while (phase_ns < 0.0)
        phase_ns += core_period;
    end while (int'($floor(4.0 * phase_ns / core_period)) != quarter && edge_count < 16);
    if (edge_count == 16)
      port_fail("bench: no reg_clk edge in this quarter of the core_clk cycle");

    // Raise the held transfer and wait for edge A
    reg_we = write;
    reg_addr = ADDR_PREAMBLE;
    reg_wdata = 32'd6;
    reg_req = 1'b1;
    edge_count = -1;
    for (int n = 0; n < 12 && edge_count < 0; n++) begin
      port_edge();
      if (reg_ack)
        edge_count = n;
    end
    if (edge_count != 3 || (!write && reg_rdata !== 32'd5)) begin
      port_fail($sformatf("the held %s before the reset was acknowledged on edge %0d with reg_rdata %h",
                          access_name(write), edge_count, reg_rdata));
      reg_req = 1'b0;
      repeat (8) port_edge();
      held_watch = 1'b0;
      port_watch = 1'b0;
      return;
    end

    // Pulse core_rst_n for four reg_clk cycles from a random point between edges A+2 and A+3
    repeat (2) port_edge();
    offset_ns = 5.0 + 0.1 * $urandom_range(400);
    fork
      begin
        #(offset_ns - PORT_SETTLE_NS - 0.5);
        pulse_reset(1'b1, 1'b0, 4.0 * reg_period);
      end
    join_none

    // Expect the fall of reg_ack on the third edge after the fall of core_rst_n
    for (int n = 3; n <= 5; n++) begin
      port_edge();
      if (reg_ack !== (n < 5))
        port_fail($sformatf("reg_ack is %0d on edge A+%0d with reg_req held, it falls on A+5", reg_ack, n));
    end

    // Hold reg_req up to the edge before fall_edge. The held transfer may be acknowledged again.
    held_rises = 0;
    held_ack_last = reg_ack;
    for (int n = 6; n < 6 + fall_edge; n++) begin
      held_edge();
      if (n == 6 && core_rst_n)
        port_fail("bench: core_rst_n rose before edge A+6");
      if (n == 7 && !core_rst_n)
        port_fail("bench: core_rst_n is still low at edge A+7");
    end
    reg_req = 1'b0;
    held_edge();
    if (!core_rst_n)
      port_fail("bench: core_rst_n is still low at the edge that registers the fall of reg_req");

    // End the held transfer at the edge that registers the fall of reg_req, or after the fall of an
    // acknowledge taken after the reset. An acknowledge that rises on that edge is seen by a requester
    // reading after the edge, which then waits for its fall. A flop requester sees reg_ack low there and
    // raises the next request at once, so the acknowledge must not rise on that edge.
    ended = flop ? !requester_ack : !reg_ack;
    if (ended && reg_ack) begin
      port_fail($sformatf("reg_ack of the held %s rose on the edge that registers the fall of reg_req, where the flop requester sees it low and raises the next request",
                          access_name(write)));
    end else if (!ended) begin
      edge_count = reg_ack ? -1 : 0;
      for (int n = 1; n < 12 && !ended; n++) begin
        held_edge();
        if (!reg_ack && edge_count < 0)
          edge_count = n;
        ended = flop ? !requester_ack : !reg_ack;
      end
      if (edge_count != 0 && edge_count != 3)
        port_fail($sformatf("reg_ack of the held %s fell on edge %0d after the edge that registers the fall of reg_req, expected the third",
                            access_name(write), edge_count));
    end
    if (held_rises > 0)
      held_again++;
    if (held_rises > 1)
      port_fail($sformatf("reg_ack rose %0d times for the held %s after the reset", held_rises, access_name(write)));
    if (held_rises == 1 && !write && held_rise_value !== 32'd8)
      port_fail($sformatf("the held read was acknowledged after the reset with %h, expected the reset value 8", held_rise_value));

    // Read ID, IRQ_ENABLE and PREAMBLE back to back
    counted_access(1'b0, ADDR_ID, 32'd0, flop, data, acked);
    if (acked && data !== ID_VALUE)
      port_fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    counted_access(1'b0, ADDR_IRQ_ENABLE, 32'd0, flop, data, acked);
    if (acked && data !== 32'd0)
      port_fail($sformatf("IRQ_ENABLE reads %h, the core reset clears it to 0", data));
    counted_access(1'b0, ADDR_PREAMBLE, 32'd0, flop, after_value, acked);

    // Check PREAMBLE. A held write acknowledged after the reset has run after it, and one not acknowledged may have.
    if (acked) begin
      if (!write && after_value !== 32'd8)
        port_fail($sformatf("PREAMBLE reads %h, expected the reset value 8", after_value));
      if (write && held_rises == 1 && after_value !== 32'd6)
        port_fail($sformatf("PREAMBLE reads %h after the held write was acknowledged after the reset, expected 6", after_value));
      if (write && after_value !== 32'd6 && after_value !== 32'd8)
        port_fail($sformatf("PREAMBLE reads %h, expected 8, or 6 when the held write ran after the reset", after_value));
    end
    held_watch = 1'b0;
    port_watch = 1'b0;
  endtask

  task automatic sweep_held_resets();
    int failures;
    int failed;
    int trials;
    for (int flop = 0; flop < 2; flop++) begin
      for (int write = 0; write < 2; write++) begin
        note($sformatf("core resets across a held %s, %s, fall of reg_req on edges 1 to 7 after the release",
                       access_name(write[0]), requester_name(flop[0])));
        held_again = 0;
        failed = 0;
        trials = 0;
        for (int quarter = 0; quarter < 4; quarter++) begin
          for (int fall_edge = 1; fall_edge <= 7; fall_edge++) begin
            failures = port_failures;
            held_trial(write[0], flop[0], quarter, fall_edge);
            trials++;
            if (port_failures > failures)
              failed++;
          end
        end
        note($sformatf("held %s, %s: %0d trials, %0d acknowledged again after the reset, %0d failed",
                       access_name(write[0]), requester_name(flop[0]), trials, held_again, failed));
      end
    end
    port_trial = "";
    reg_write(ADDR_PREAMBLE, 32'd8);
  endtask

  // Check that BIST holds both streams
  bit bist_hold_check = 1'b0;
  always @(posedge core_clk) begin
    if (bist_hold_check && core_rst_n) begin
      if (s_axis_tready)
        fail("s_axis_tready is 1 while BIST holds the logic");
      if (m_axis_tvalid)
        fail("m_axis_tvalid is 1 while BIST holds the logic");
    end
  end

  // Enter BIST in traffic, and leave it after done or before
  int bist_run_cycles = 0;
  task automatic bist_in_traffic(bit complete);
    int waited;
    start_case(case_mode(sink_mode == SINK_READY));
    if (complete && pkt_count > 1)
      wait_in_solve(1, 1000);
    else
      wait_in_solve(0, 3000);
    note($sformatf("BIST entry in traffic after %0d outputs", mon_outputs));
    #(0.37 * core_period);
    test_mbist_en = 1'b1;
    bist_active = 1'b1;
    wait_core(8);
    bist_hold_check = 1'b1;
    waited = 8;
    while (!test_mbist_done && waited < (complete ? BIST_CYCLES + 16 : 1500)) begin
      @(posedge core_clk);
      if (test_mbist_fail && !test_mbist_done)
        fail("test_mbist_fail before test_mbist_done");
      waited++;
    end
    if (complete) begin
      if (!test_mbist_done)
        fail($sformatf("test_mbist_done is not set %0d cycles after entry", waited));
      else
        note($sformatf("BIST done %0d cycles after entry, fail %0d", waited, test_mbist_fail));
      bist_run_cycles = waited;
      if (test_mbist_fail)
        fail("BIST reports a miscompare");
      wait_core(64);
      if (!test_mbist_done || test_mbist_fail)
        fail("BIST result not held while test_mbist_en is 1");
    end else if (test_mbist_done) begin
      fail("test_mbist_done within 1,500 cycles of entry");
    end
    #(0.61 * core_period);
    test_mbist_en = 1'b0;
    wait_core(16);
    if (test_mbist_done || test_mbist_fail)
      fail("BIST result not cleared 16 cycles after test_mbist_en fell");
    note("BIST left, the logic stays held until a core reset");
    wait_core(1500);
    if (test_mbist_done || test_mbist_fail)
      fail("BIST result set again after test_mbist_en fell");
    src_run = 1'b0;
    bist_hold_check = 1'b0;
    pulse_reset(1'b1, 1'b0, RESET_NS);
    bist_active = 1'b0;
    first_access("core reset after BIST");
    expect_reset_registers("after BIST");
    configure_case();
  endtask

  // Raise test_mode over the first March element of one group. BIST_EN then stays low, so the
  // element's writes are lost and the next element reads the data of the last traffic.
  task automatic bist_blocked(bit buffer_group);
    int waited;
    int window_start;
    string group;
    group = pick(buffer_group, "buffer", "matrix");
    window_start = buffer_group ? bist_run_cycles / 2 + 40 : 40;
    #(0.37 * core_period);
    test_mbist_en = 1'b1;
    bist_active = 1'b1;
    waited = 0;
    while (waited < window_start) begin
      @(posedge core_clk);
      if (test_mbist_done || test_mbist_fail)
        fail($sformatf("BIST result before the %s window", group));
      waited++;
    end
    #(DRIVE_NS);
    test_mode = 1'b1;
    wait_core(160);
    #(DRIVE_NS);
    test_mode = 1'b0;
    waited += 160;
    note($sformatf("test_mode held over cycles %0d to %0d of BIST, in the first element of the %s banks",
                   window_start, waited, group));
    while (!test_mbist_done && waited < BIST_CYCLES + 16) begin
      @(posedge core_clk);
      if (test_mbist_fail && !test_mbist_done)
        fail("test_mbist_fail before test_mbist_done");
      waited++;
    end
    if (!test_mbist_done)
      fail($sformatf("test_mbist_done is not set %0d cycles after entry with the %s writes blocked", waited, group));
    else if (!test_mbist_fail)
      fail($sformatf("BIST passed although test_mode blocked the writes of the %s banks", group));
    else
      note($sformatf("BIST done %0d cycles after entry with a miscompare in the %s banks", waited, group));
    #(0.61 * core_period);
    test_mbist_en = 1'b0;
    wait_core(16);
    if (test_mbist_done || test_mbist_fail)
      fail("BIST result not cleared 16 cycles after test_mbist_en fell");
    pulse_reset(1'b1, 1'b0, RESET_NS);
    bist_active = 1'b0;
    first_access($sformatf("core reset after the blocked %s run", group));
  endtask

  // Drop test_mbist_en in a run and raise it again. A drop that a core_clk edge samples ends the run and
  // a whole new run follows, which is March C- on 256 words in each of two groups, so done cannot rise
  // within 5,000 cycles of the enable coming back. A drop between two edges is not seen, and the first
  // run ends at its usual cycle. A length of 0 cycles below is such a drop, 2 ns long.
  localparam int BIST_WHOLE_RUN = 5000;
  task automatic bist_drop_trial(int drop_at, int drop_cycles);
    int since_raise;
    int since_back;
    string what;
    what = $sformatf("test_mbist_en low for %s at cycle %0d of BIST",
                     drop_cycles == 0 ? "2 ns between edges" : $sformatf("%0d cycle%s", drop_cycles, pick(drop_cycles > 1, "s", "")),
                     drop_at);
    @(posedge core_clk);
    #(DRIVE_NS);
    test_mbist_en = 1'b1;
    bist_active = 1'b1;
    since_raise = 0;
    while (since_raise < drop_at) begin
      @(posedge core_clk);
      since_raise++;
      bist_hold_check = since_raise >= 8;
      if (test_mbist_done || test_mbist_fail)
        fail($sformatf("%s: BIST result %0d cycles after entry", what, since_raise));
    end

    // Drop the enable and raise it again
    #(DRIVE_NS);
    test_mbist_en = 1'b0;
    if (drop_cycles == 0)
      #2.0;
    repeat (drop_cycles) @(posedge core_clk);
    since_raise += drop_cycles;
    if (drop_cycles > 0)
      #(DRIVE_NS);
    test_mbist_en = 1'b1;
    since_back = 0;
    while (!test_mbist_done && since_back < BIST_CYCLES + 16) begin
      @(posedge core_clk);
      since_raise++;
      since_back++;
      if (test_mbist_fail && !test_mbist_done)
        fail($sformatf("%s: test_mbist_fail before test_mbist_done", what));
    end

    // Judge the time of done against a new run, or against the first run for a drop that no edge sampled
    if (!test_mbist_done)
      fail($sformatf("%s: test_mbist_done is not set %0d cycles after the enable came back", what, since_back));
    else if (drop_cycles > 0 && since_back < BIST_WHOLE_RUN)
      fail($sformatf("%s: test_mbist_done rose %0d cycles after the enable came back, before a whole run",
                     what, since_back));
    else if (drop_cycles == 0 && (since_raise > bist_run_cycles + 3 || since_raise < bist_run_cycles - 3))
      fail($sformatf("%s: test_mbist_done rose %0d cycles after entry, a whole run takes %0d",
                     what, since_raise, bist_run_cycles));
    else
      note($sformatf("%s: done %0d cycles after the enable came back, %0d after entry", what, since_back, since_raise));
    if (test_mbist_done && test_mbist_fail)
      fail($sformatf("%s: BIST reports a miscompare", what));

    // Leave BIST
    wait_core(16);
    if (!test_mbist_done || test_mbist_fail)
      fail($sformatf("%s: BIST result not held while test_mbist_en is 1", what));
    #(DRIVE_NS);
    test_mbist_en = 1'b0;
    wait_core(16);
    if (test_mbist_done || test_mbist_fail)
      fail($sformatf("%s: BIST result not cleared 16 cycles after test_mbist_en fell", what));
    bist_hold_check = 1'b0;
  endtask

  task automatic sweep_bist_drops();
    int points [7];
    int lengths [7];
    points = '{985, 985, 985, 300, bist_run_cycles / 2 + 100, 4000, 985};
    lengths = '{1, 2, 3, 2, 1, 3, 0};
    foreach (points[n])
      bist_drop_trial(points[n], lengths[n]);
    pulse_reset(1'b1, 1'b0, RESET_NS);
    bist_active = 1'b0;
    first_access("core reset after the cut BIST runs");
  endtask

  // BIST: entry in traffic, an aborted run, a full run and traffic after it
  task automatic run_bist();
    int waited;
    arm_watchdog(3.0e6);
    start_reset();
    load_case("plain");
    configure_case();
    bist_in_traffic(1'b0);
    bist_in_traffic(1'b1);
    sweep_bist_drops();

    // BIST stays off while test_mode is 1
    #(DRIVE_NS);
    test_mode = 1'b1;
    wait_core(4);
    #(DRIVE_NS);
    test_mbist_en = 1'b1;
    waited = 0;
    while (!test_mbist_done && waited < BIST_CYCLES + 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (test_mbist_done)
      fail("BIST ran while test_mode was 1");
    #(DRIVE_NS);
    test_mbist_en = 1'b0;
    wait_core(4);
    #(DRIVE_NS);
    test_mode = 1'b0;
    pulse_reset(1'b1, 1'b1, RESET_NS);
    first_access("resets after test_mode");

    // Whole case after BIST
    run_case("plain", 80000);
    expect_idle("after BIST");

    // Writes blocked by test_mode in each group, over data that the traffic left in the banks
    bist_blocked(1'b0);
    run_case("plain", 80000);
    bist_blocked(1'b1);
  endtask

  // High SNR: a two-ray channel at 40 dB without a clamped pivot
  task automatic run_high_snr();
    logic [31:0] shift;
    arm_watchdog(2.0e6);
    start_reset();
    load_case("high_snr");
    read_lanes();
    configure_case();
    start_case(case_mode(1'b1));

    // Change PREAMBLE and OUT_SHIFT in the last packet, which keeps the values of its start
    while (seg_packets < pkt_count)
      @(posedge core_clk);
    reg_read(ADDR_OUT_SHIFT, shift);
    reg_write(ADDR_OUT_SHIFT, (shift + 32'd3) & 32'h3F);
    reg_write(ADDR_PREAMBLE, 32'd3);
    note("PREAMBLE and OUT_SHIFT written in the last packet");
    finish_case(80000);
    note($sformatf("case %s: %0d packets and %0d outputs checked", case_name, mon_packet, mon_outputs));
    check_counters();
    reg_expect(ADDR_CLAMP_COUNT, 32'h0000_FFFF, 32'd0, "CLAMP_COUNT after the high-SNR case");
    reg_expect(ADDR_IRQ_STATUS, 32'd1 << IRQ_PIVOT_CLAMPED, 32'd0, "PIVOT_CLAMPED after the high-SNR case");
    expect_idle("after the high-SNR case");
  endtask

  // Edge: full-scale inputs, an all-zero packet whose pivots are all clamped, and saturating outputs
  task automatic run_edge();
    arm_watchdog(2.0e6);
    start_reset();
    run_case("edge", 80000);
    reg_expect(ADDR_CLAMP_COUNT, 32'h0000_FFFF, 32'd60, "CLAMP_COUNT after the all-zero packet");
    reg_expect(ADDR_IRQ_STATUS, 32'd1 << IRQ_PIVOT_CLAMPED, 32'd1 << IRQ_PIVOT_CLAMPED, "PIVOT_CLAMPED after the all-zero packet");
    expect_idle("after the edge case");
  endtask

  // One packet of 96 zero samples but one unit sample, at three preamble periods, ended by a flush. Its
  // loading makes every diagonal element 32,767 and a_m 32,767 too, so no pivot is clamped. The taps
  // are zero, so every output is zero.
  task automatic loading_limit(int unit_sample, logic [31:0] gain, logic [15:0] sequence_0, logic [7:0] exponent);
    string what;
    what = $sformatf("loading at the diagonal limit, NOISE_GAIN %0d", gain);
    pulse_reset(1'b1, 1'b0, RESET_NS);
    wait_core(4);

    // Build the packet
    zero_case_begin();
    case_name = "loading limit";
    for (int i = 0; i < 96; i++)
      in_mem[i] = {1'b1, i == 0, 24'(i == unit_sample)};
    in_count = 96;
    for (int k = 0; k < 48; k++)
      out_mem[k] = {1'b1, k == 0, 32'd0};
    out_count = 48;
    pkt_mem[0] = {1'b1, 1'b1, 16'd96};
    pkt_count = 1;

    // Configure and send it
    reg_write(ADDR_PREAMBLE, 32'd3);
    reg_write(ADDR_LOAD_FLOOR, 32'd10);
    reg_write(ADDR_NOISE_GAIN, gain);
    reg_write(ADDR_SEQUENCE, 32'(sequence_0));
    start_case(MODE_CASE);
    finish_case(40000);
    note($sformatf("%s: %0d outputs checked", what, mon_outputs));
    check_counters();

    // The outputs follow the tap write, so the solve and its clamp count are complete
    reg_expect(ADDR_IRQ_STATUS, 32'd1 << IRQ_TAPS_READY, 32'd1 << IRQ_TAPS_READY, {what, ": TAPS_READY"});
    reg_expect(ADDR_CLAMP_COUNT, 32'h0000_FFFF, 32'd0, {what, ": CLAMP_COUNT"});
    reg_expect(ADDR_IRQ_STATUS, 32'd1 << IRQ_PIVOT_CLAMPED, 32'd0, {what, ": PIVOT_CLAMPED"});
    reg_expect(ADDR_TAP_EXPONENT, 32'h0000_00FF, 32'(exponent), {what, ": TAP_EXPONENT"});
    expect_idle({"after the ", what});
  endtask

  // Limits: pivots that need a shift, a factor that breaks down, and the largest noise loading
  task automatic run_limits();
    arm_watchdog(2.0e6);
    start_reset();

    // Smooth channels, whose pivots fall below 2^13 and need an odd shift
    run_case("smooth", 80000);
    expect_idle("after the smooth channels");

    // A fourth-order zero at the smallest loading floor: 48 clamped pivots and saturated steps
    pulse_reset(1'b1, 1'b0, RESET_NS);
    wait_core(4);
    run_case("breakdown", 60000);
    reg_expect(ADDR_CLAMP_COUNT, 32'h0000_FFFF, 32'd48, "CLAMP_COUNT after the breakdown case");
    reg_expect(ADDR_IRQ_STATUS, 32'd1 << IRQ_PIVOT_CLAMPED, 32'd1 << IRQ_PIVOT_CLAMPED, "PIVOT_CLAMPED after the breakdown case");
    reg_expect(ADDR_TAP_EXPONENT, 32'h0000_00FF, 32'h0000_00F2, "TAP_EXPONENT after the breakdown case");
    expect_idle("after the breakdown case");

    // Noise loading at its limit of 2^40 - 1
    pulse_reset(1'b1, 1'b0, RESET_NS);
    wait_core(4);
    run_case("loading", 60000);
    reg_expect(ADDR_CLAMP_COUNT, 32'h0000_FFFF, 32'd0, "CLAMP_COUNT after the loading case");
    reg_expect(ADDR_TAP_EXPONENT, 32'h0000_00FF, 32'h0000_00E6, "TAP_EXPONENT after the loading case");
    expect_idle("after the loading case");

    // Loading that fills the diagonal: a zero estimate, then one with a single unit tap
    loading_limit(64, 32'd65535, 16'd0, 8'hFF);
    loading_limit(32, 32'd131070, 16'd1, 8'hFE);
  endtask

  // Short packets: cut-short and back-to-back, with the output ready high and then random
  task automatic run_short();
    arm_watchdog(3.0e6);
    start_reset();
    run_case("short", 200000);
    expect_idle("after the short packets");
    pulse_reset(1'b1, 1'b0, RESET_NS);
    wait_core(4);
    note("short packets again with random output backpressure");
    sink_mode = SINK_RANDOM;
    sink_percent = 70;
    run_case("short", 300000);
    sink_mode = SINK_READY;
    expect_idle("after the short packets with backpressure");
  endtask


  // Stall: a stall shorter than the buffer fill, one past it, random backpressure and a full packet queue
  task automatic run_stall();
    logic [31:0] data;
    int held;
    int fill_cycles;
    arm_watchdog(4.0e6);
    start_reset();
    load_case("long");
    configure_case();
    start_case(case_mode(1'b1));

    // Stall the output for most of the time that would fill the buffer
    while (mon_outputs == 0)
      @(posedge core_clk);
    fill_cycles = (BUFFER_WORDS - words_bound) * 2 * src_period / src_step;
    note($sformatf("output stall of %0d cycles with %0d buffer words in use", fill_cycles * 4 / 5, words_bound));
    sink_mode = SINK_STALL;
    wait_core(fill_cycles * 4 / 5);
    sink_mode = SINK_READY;
    wait_core(2000);

    // Stall the output until the buffer holds off the input
    note($sformatf("output stall until the buffer is full, with %0d buffer words in use", words_bound));
    sink_mode = SINK_STALL;
    held = 0;
    while (held < 3000 && src_index < in_count) begin
      @(posedge core_clk);
      held = s_axis_tvalid && !s_axis_tready ? held + 1 : 0;
    end
    if (held < 3000)
      fail($sformatf("case %s sent every sample without filling the buffer", case_name));
    else
      note($sformatf("input held off with %0d samples accepted and %0d outputs taken", src_index - 1, mon_outputs));
    reg_read(ADDR_STATUS, data);
    if (!data[STATUS_BUFFER_FULL] || data[STATUS_BUFFER_EMPTY])
      fail($sformatf("STATUS is %h with the buffer full", data));
    reg_expect(ADDR_IRQ_STATUS, 32'd1 << IRQ_BUFFER_FULL, 32'd1 << IRQ_BUFFER_FULL, "BUFFER_FULL after the buffer held off a sample");

    // Random backpressure to the end
    sink_mode = SINK_RANDOM;
    sink_percent = 60;
    finish_case(200000);
    sink_mode = SINK_READY;
    note($sformatf("case %s: %0d packets and %0d outputs checked", case_name, mon_packet, mon_outputs));
    check_counters();
    expect_idle("after the stalls");

    // Fill the packet queue with short packets while the output is stalled
    pulse_reset(1'b1, 1'b0, RESET_NS);
    wait_core(4);
    build_zero_case(QUEUE_DEPTH + 2, 24);
    sink_mode = SINK_STALL;
    start_case(MODE_CASE);
    held = 0;
    while (held < 1000) begin
      @(posedge core_clk);
      held = s_axis_tvalid && !s_axis_tready && s_axis_tuser ? held + 1 : 0;
      if (src_index == in_count && !s_axis_tvalid) begin
        fail("no packet start was held off with the queue full");
        break;
      end
    end
    reg_read(ADDR_STATUS, data);
    note($sformatf("packet start held off after %0d packets, QUEUE_COUNT %0d", seg_packets, data[11:8]));
    if (seg_packets != QUEUE_DEPTH || int'(data[11:8]) != QUEUE_DEPTH)
      fail($sformatf("queue full after %0d packet starts with QUEUE_COUNT %0d, expected %0d", seg_packets, data[11:8], QUEUE_DEPTH));
    sink_mode = SINK_READY;
    finish_case(50000);
    check_counters();
    expect_idle("after the full queue");
  endtask

  // Start a case of short packets with zero outputs
  task automatic zero_case_begin();
    foreach (in_mem[i]) in_mem[i] = '0;
    foreach (out_mem[i]) out_mem[i] = '0;
    foreach (pkt_mem[i]) pkt_mem[i] = '0;
    in_count = 0;
    out_count = 0;
    pkt_count = 0;
    case_drops = 0;
    cfg_count = 0;
    alt_used = 1'b0;
    block_count = 0;
    case_name = "zero";
  endtask

  task automatic zero_case_add(int length);
    for (int i = 0; i < length; i++) begin
      in_mem[in_count] = {1'b1, i == 0, 24'($urandom)};
      in_count++;
    end
    for (int k = 0; k < ceil_half(length); k++) begin
      out_mem[out_count] = {1'b1, k == 0, 32'd0};
      out_count++;
    end
    pkt_mem[pkt_count] = {1'b1, 1'b0, 16'(length)};
    pkt_count++;
    case_drops++;
  endtask

  // Send samples by hand, one every eight cycles

  task automatic present_next();
    #(DRIVE_NS);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = in_mem[src_index][24];
    s_axis_tdata = in_mem[src_index][23:0];
    src_index++;
  endtask

  task automatic withdraw_sample();
    #(DRIVE_NS);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_manual(int count);
    int waited;
    for (int i = 0; i < count; i++) begin
      @(posedge core_clk);
      present_next();
      waited = 0;
      do begin
        @(posedge core_clk);
        waited++;
      end while (!s_axis_tready && waited < 2000);
      withdraw_sample();
      if (waited == 2000)
        fail("a sample was held off for 2,000 cycles");
      wait_core(6);
    end
  endtask

  // Start each meeting trial at a register edge of one phase against core_clk. The registers and flush
  // runs lock reg_clk to eight core cycles, so every register edge has that phase, and every trial
  // repeats one schedule of both clocks.
  real trial_phase = -1.0;

  // The block registers reg_req at the next reg_clk edge, and its two-flop synchronizer shows it to the
  // core in the cycle that ends at the second core edge after that register. The write executes at
  // that edge, which is the count of core edges from the trial's start returned here.
  task automatic align_trial(logic [7:0] addr, logic [31:0] wdata, real lead, output int edges_to_execution);
    real phase;
    real registered;
    real rest;
    do begin
      @(posedge reg_clk);
      phase = $realtime - last_core_edge_ns;
    end while (trial_phase >= 0.0 && (phase < trial_phase - 0.2 || phase > trial_phase + 0.2));
    if (trial_phase < 0.0)
      trial_phase = phase;
    reg_write(addr, wdata);
    phase = $realtime - last_core_edge_ns;
    registered = phase + lead - DRIVE_NS + reg_period;
    rest = registered - core_period * $floor(registered / core_period);
    if (rest < 0.1 * core_period || rest > 0.9 * core_period)
      fail($sformatf("meeting trial: the registered request rises %0.2f ns after a core edge", rest));
    edges_to_execution = int'($floor(registered / core_period)) + 3;
  endtask

  // Meet a register access with the event of a packet start in the core cycle chosen by offset
  task automatic meeting_trial(bit counter, bit write, int offset, output logic [31:0] result);
    logic [31:0] data;
    logic [31:0] wdata;
    logic [7:0] addr;
    bit acked;
    real lead;
    int edges;
    addr = counter ? ADDR_DROP_COUNT : ADDR_IRQ_STATUS;
    wdata = counter ? 32'd0 : 32'd1 << IRQ_ESTIMATE_DROPPED;
    lead = 3.0 * reg_period + DRIVE_NS;
    align_trial(addr, wdata, lead, edges);
    edges = edges + offset;
    fork
      reg_access(write, addr, wdata, data, acked, 3, 100);
      begin
        repeat (edges - 1) @(posedge core_clk);
        present_next();
        @(posedge core_clk);
        if (!s_axis_tready)
          fail("a packet start was held off in a meeting trial");
        withdraw_sample();
      end
    join
    if (write)
      reg_read(addr, data);
    result = counter ? data : 32'(data[IRQ_ESTIMATE_DROPPED]);
    send_manual(5);
  endtask

  task automatic sweep_meetings();
    localparam int FIRST = -26;
    localparam int LAST = 6;
    logic [31:0] read_bit [LAST - FIRST + 1];
    logic [31:0] clear_bit [LAST - FIRST + 1];
    logic [31:0] read_count [LAST - FIRST + 1];
    logic [31:0] clear_count [LAST - FIRST + 1];
    int seen_before;
    int seen_after;
    zero_case_begin();
    for (int i = 0; i < 4 * (LAST - FIRST + 1) + 1; i++)
      zero_case_add(6);
    src_manual = 1'b1;
    start_case(MODE_CASE);
    src_run = 1'b0;
    send_manual(6);
    for (int d = FIRST; d <= LAST; d++) begin
      meeting_trial(1'b0, 1'b0, d, read_bit[d - FIRST]);
      meeting_trial(1'b0, 1'b1, d, clear_bit[d - FIRST]);
      meeting_trial(1'b1, 1'b0, d, read_count[d - FIRST]);
      meeting_trial(1'b1, 1'b1, d, clear_count[d - FIRST]);
    end
    src_manual = 1'b0;
    reg_write(ADDR_CTRL, 32'd1);
    close_packet();
    finish_case(20000);

    // Judge each offset by the read at the same offset
    seen_before = 0;
    seen_after = 0;
    for (int d = FIRST; d <= LAST; d++) begin
      int i;
      i = d - FIRST;
      if (read_count[i] > 1 || clear_count[i] > 1)
        fail($sformatf("offset %0d: DROP_COUNT reads %0d and %0d after one packet", d, read_count[i], clear_count[i]));
      if (read_bit[i] != read_count[i])
        fail($sformatf("offset %0d: ESTIMATE_DROPPED and DROP_COUNT follow the packet start in different cycles", d));
      if (clear_bit[i] != 32'(!read_bit[i][0]))
        fail($sformatf("offset %0d: ESTIMATE_DROPPED is %0d after a clear, the read in that cycle gave %0d", d, clear_bit[i], read_bit[i]));
      if (clear_count[i] != 32'(!read_count[i][0]))
        fail($sformatf("offset %0d: DROP_COUNT is %0d after a clear, the read in that cycle gave %0d", d, clear_count[i], read_count[i]));
      if (read_bit[i][0])
        seen_before++;
      else
        seen_after++;
      if (i > 0 && read_bit[i][0] && !read_bit[i - 1][0])
        fail($sformatf("offset %0d: the event is seen earlier than at offset %0d", d, d - 1));
    end
    if (seen_before == 0 || seen_after == 0)
      fail($sformatf("the sweep did not reach the meeting cycle (%0d offsets before, %0d after)", seen_before, seen_after));
    else
      note($sformatf("register access met the event at offset %0d; %0d offsets before and %0d after checked",
                     FIRST + seen_before, seen_before, seen_after));
  endtask

  // Meet a flush with a packet start of one sample, and see whether the flush ended the new packet
  task automatic flush_trial(int offset, output bit ended);
    logic [31:0] data;
    bit acked;
    real lead;
    int edges;
    lead = 3.0 * reg_period + DRIVE_NS;
    align_trial(ADDR_IRQ_STATUS, 32'd1 << IRQ_ESTIMATE_DROPPED, lead, edges);
    edges = edges + offset;
    fork
      reg_access(1'b1, ADDR_CTRL, 32'd1, data, acked, 3, 100);
      begin
        repeat (edges - 1) @(posedge core_clk);
        present_next();
        @(posedge core_clk);
        if (!s_axis_tready)
          fail("a packet start was held off in a flush trial");
        withdraw_sample();
      end
    join
    wait_core(600);
    ended = mon_packet == seg_packets;
    if (mon_packet != seg_packets && mon_packet != seg_packets - 1)
      fail($sformatf("flush at offset %0d: %0d of %0d packets done", offset, mon_packet, seg_packets));
  endtask

  // Offsets count core edges from the edge at which the flush executes, so a start at offset 0 meets it
  task automatic sweep_flush();
    localparam int FIRST = -10;
    localparam int LAST = 8;
    bit ended [LAST - FIRST + 1];
    int boundary;
    string pattern;
    zero_case_begin();
    zero_case_add(6);
    for (int i = FIRST; i <= LAST; i++)
      zero_case_add(1);
    src_manual = 1'b1;
    start_case(MODE_CASE);
    src_run = 1'b0;
    send_manual(6);
    for (int d = FIRST; d <= LAST; d++)
      flush_trial(d, ended[d - FIRST]);
    src_manual = 1'b0;
    reg_write(ADDR_CTRL, 32'd1);
    close_packet();
    finish_case(20000);
    boundary = FIRST;
    while (boundary <= LAST && ended[boundary - FIRST])
      boundary++;
    pattern = "";
    for (int d = FIRST; d <= LAST; d++)
      pattern = {pattern, pick(ended[d - FIRST], "1", "0")};
    note($sformatf("flush ended the new packet at offsets %0d to %0d: %s", FIRST, LAST, pattern));
    for (int d = boundary; d <= LAST; d++)
      if (ended[d - FIRST])
        fail($sformatf("flush at offset %0d ended the new packet, out of order with the other offsets", d));
    if (boundary != 0)
      fail($sformatf("a flush ends the new packet for starts up to offset %0d; the start must win from offset 0, the cycle of the flush",
                     boundary - 1));
    else
      note("a flush and a packet start in one cycle: the start wins");
  endtask

  // Raise the output ready for one core cycle. The stalled sink lowers it again at the next edge.
  task automatic release_output();
    #(DRIVE_NS);
    if (!m_axis_tvalid)
      fail("no output waits at the port when the bench lets it go");
    m_axis_tready = 1'b1;
    @(posedge core_clk);
  endtask

  // Send a packet of two samples and end it by a flush, so that its one output waits at the port
  task automatic pend_output();
    int waited;
    zero_case_add(2);
    send_manual(2);
    reg_write(ADDR_CTRL, 32'd1);
    close_packet();
    waited = 0;
    while (!m_axis_tvalid && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!m_axis_tvalid)
      fail("the output of a flushed packet of two samples did not arrive");
  endtask

  task automatic manual_start();
    zero_case_begin();
    src_manual = 1'b1;
    sink_mode = SINK_STALL;
    start_case(MODE_CASE);
    src_run = 1'b0;
  endtask

  task automatic manual_finish();
    sink_mode = SINK_READY;
    src_manual = 1'b0;
    finish_case(20000);
  endtask

  // Fail when reg_irq is low at a reg_clk edge while the check is on
  always @(posedge reg_clk)
    if (irq_high_check && reg_rst_n && !reg_irq)
      irq_dropped = 1'b1;

  // Count the reg_clk edges from a core edge to the rise of reg_irq
  task automatic irq_rise_edges(real from_ns, output int edges);
    real edge_ns;
    edges = 0;
    for (int n = 0; n < 12; n++) begin
      @(posedge reg_clk);
      edge_ns = $realtime;
      #0.1;
      if (edge_ns > from_ns)
        edges++;
      if (reg_irq)
        return;
    end
    edges = -1;
  endtask

  function automatic void check_rise(int edges);
    if (edges < 0)
      fail("reg_irq did not rise within 12 reg_clk edges of PACKET_DONE with its enable");
    else if (edges < 2 || edges > 3)
      fail($sformatf("reg_irq rose on reg_clk edge %0d after the interrupt flop took PACKET_DONE, expected the second or third", edges));
  endfunction

  // Sample reg_irq just after each of the next reg_clk edges
  task automatic irq_after_edges(int count, output bit levels [8]);
    for (int n = 0; n < count; n++) begin
      @(posedge reg_clk);
      #0.1;
      levels[n] = reg_irq;
    end
  endtask

  // Meet a register access with the count of a packet, whose output goes in the core cycle chosen by offset:
  // a read or a clear of PACKET_DONE, or a read or a clear of PACKET_COUNT
  task automatic done_trial(int kind, int offset, output logic [31:0] result, output bit done_after);
    logic [31:0] data;
    logic [31:0] wdata;
    logic [7:0] addr;
    bit write;
    bit acked;
    int edges;
    addr = kind < 2 ? ADDR_IRQ_STATUS : ADDR_PACKET_COUNT;
    wdata = kind < 2 ? 32'd1 << IRQ_PACKET_DONE : 32'd0;
    write = kind % 2 == 1;
    pend_output();
    if (kind >= 2)
      reg_write(ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE);
    align_trial(addr, wdata, 3.0 * reg_period + DRIVE_NS, edges);
    edges = edges + offset;
    fork
      reg_access(write, addr, wdata, data, acked, 3, 100);
      begin
        repeat (edges - 1) @(posedge core_clk);
        release_output();
      end
    join
    if (write)
      reg_read(addr, data);
    result = kind < 2 ? 32'(data[IRQ_PACKET_DONE]) : data;
    reg_read(ADDR_IRQ_STATUS, data);
    done_after = data[IRQ_PACKET_DONE];
  endtask

  // PACKET_DONE and PACKET_COUNT against reads and clears in each core cycle around the count
  task automatic sweep_done_meetings(output int meeting);
    localparam int FIRST = -6;
    localparam int LAST = 4;
    localparam int SPREAD = LAST - FIRST + 1;
    logic [31:0] result [4][SPREAD];
    bit done_after [4][SPREAD];
    int seen_before;
    string pattern;
    string names [4];
    names = '{"read of PACKET_DONE", "clear of PACKET_DONE", "read of PACKET_COUNT", "clear of PACKET_COUNT"};
    note("PACKET_DONE and PACKET_COUNT met by reads and clears in each cycle around a count");
    for (int d = FIRST; d <= LAST; d++)
      for (int kind = 0; kind < 4; kind++)
        done_trial(kind, d, result[kind][d - FIRST], done_after[kind][d - FIRST]);

    // Judge each offset by the reads at the same offset
    seen_before = 0;
    pattern = "";
    for (int d = FIRST; d <= LAST; d++) begin
      int i;
      i = d - FIRST;
      pattern = {pattern, pick(result[0][i][0], "1", "0")};
      for (int kind = 0; kind < 4; kind++)
        if (kind != 1 && !done_after[kind][i])
          fail($sformatf("offset %0d: PACKET_DONE is 0 after a packet was counted and a %s", d, names[kind]));
      if (result[2][i] > 1 || result[3][i] > 1)
        fail($sformatf("offset %0d: PACKET_COUNT reads %0d and %0d after one packet", d, result[2][i], result[3][i]));
      if (result[0][i] != result[2][i])
        fail($sformatf("offset %0d: PACKET_DONE and PACKET_COUNT follow the output in different cycles", d));
      if (result[1][i] != 32'(!result[0][i][0]))
        fail($sformatf("offset %0d: PACKET_DONE is %0d after a clear, the read in that cycle gave %0d", d, result[1][i], result[0][i]));
      if (result[3][i] != 32'(!result[2][i][0]))
        fail($sformatf("offset %0d: PACKET_COUNT is %0d after a clear, the read in that cycle gave %0d", d, result[3][i], result[2][i]));
      if (i > 0 && result[0][i][0] && !result[0][i - 1][0])
        fail($sformatf("offset %0d: the count is seen earlier than at offset %0d", d, d - 1));
      if (result[0][i][0])
        seen_before++;
    end
    meeting = FIRST + seen_before;
    note($sformatf("PACKET_DONE read with the output let go at offsets %0d to %0d: %s", FIRST, LAST, pattern));
    if (seen_before == 0 || seen_before == SPREAD)
      fail($sformatf("the sweep did not reach the cycle of the count (%0d of %0d offsets before it)", seen_before, SPREAD));
    else if (meeting != -1)
      fail($sformatf("a read meets the count when the output goes at offset %0d, one cycle before the access is -1", meeting));
    else
      note($sformatf("a register access meets the count of a packet whose output went one cycle earlier; %0d offsets checked", SPREAD));
  endtask

  // reg_irq for PACKET_DONE: the rise at each phase against reg_clk, the fall by the acknowledge of a clear,
  // a clear that meets a count, and a count while the bit is set
  task automatic done_interrupt(int meeting);
    logic [31:0] count_before;
    logic [31:0] data;
    bit acked;
    int edges;
    int rises [8];
    string pattern;
    reg_write(ADDR_IRQ_ENABLE, 32'd1 << IRQ_PACKET_DONE);
    pattern = "";
    for (int phase = 0; phase < 8; phase++) begin
      pend_output();
      if (!reg_irq)
        fail("reg_irq is 0 with PACKET_DONE set and enabled");
      reg_write(ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE);
      if (irq_at_ack)
        fail("reg_irq is 1 at the acknowledge of the write that cleared PACKET_DONE");
      @(posedge reg_clk);
      repeat (phase + 1) @(posedge core_clk);
      release_output();

      // The bit is set at the next core edge, the interrupt flop at the one after
      irq_rise_edges($realtime + 2.0 * core_period, rises[phase]);
      pattern = {pattern, $sformatf(" %0d", rises[phase])};
      check_rise(rises[phase]);
    end
    note($sformatf("reg_irq rose for PACKET_DONE on reg_clk edges%s after its flop, over eight phases", pattern));

    // A clear of PACKET_DONE in the cycle of a count, with the bit set and enabled
    pend_output();
    irq_dropped = 1'b0;
    irq_high_check = 1'b1;
    align_trial(ADDR_IRQ_STATUS, 32'd0, 3.0 * reg_period + DRIVE_NS, edges);
    edges = edges + meeting;
    fork
      reg_access(1'b1, ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE, data, acked, 3, 100);
      begin
        repeat (edges - 1) @(posedge core_clk);
        release_output();
      end
    join
    repeat (6) @(posedge reg_clk);
    irq_high_check = 1'b0;
    if (irq_dropped)
      fail("reg_irq fell when a clear of PACKET_DONE met the count of the next packet");
    reg_expect(ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE, 32'd1 << IRQ_PACKET_DONE, "PACKET_DONE after a clear in the cycle of a count");

    // A count while PACKET_DONE is set
    reg_read(ADDR_PACKET_COUNT, count_before);
    pend_output();
    irq_dropped = 1'b0;
    irq_high_check = 1'b1;
    release_output();
    repeat (6) @(posedge reg_clk);
    irq_high_check = 1'b0;
    if (irq_dropped)
      fail("reg_irq fell when a packet was counted with PACKET_DONE already set");
    reg_expect(ADDR_IRQ_STATUS, IRQ_BITS, (32'd1 << IRQ_PACKET_DONE) | (32'd1 << IRQ_ESTIMATE_DROPPED), "IRQ_STATUS after a count with PACKET_DONE set");
    reg_expect(ADDR_PACKET_COUNT, 32'hFFFF, count_before + 32'd1, "PACKET_COUNT after a count with PACKET_DONE set");

    // Disable PACKET_DONE
    reg_write(ADDR_IRQ_ENABLE, 32'd0);
    if (irq_at_ack)
      fail("reg_irq is 1 at the acknowledge of the write that disabled PACKET_DONE");
    note("PACKET_DONE interrupt checked: clears, enables, a clear in the cycle of a count and a count with the bit set");
  endtask

  // Registers run: PACKET_DONE, its enable and PACKET_COUNT with packets whose one output the bench lets go
  task automatic run_packet_done();
    int meeting;
    pulse_reset(1'b1, 1'b0, RESET_NS);
    wait_core(4);
    manual_start();
    sweep_done_meetings(meeting);
    done_interrupt(meeting);
    manual_finish();
    check_counters(1'b0);
    expect_idle("after the PACKET_DONE trials");
  endtask

  // Resets run: set and clear PACKET_DONE with its enable at the phases of this run's reg_clk, ending with
  // the bit set and enabled
  task automatic packet_done_phases();
    int edges;
    string pattern;
    manual_start();
    reg_write(ADDR_IRQ_ENABLE, 32'd1 << IRQ_PACKET_DONE);
    pattern = "";
    for (int n = 0; n < 12; n++) begin
      pend_output();
      repeat ($urandom_range(7)) @(posedge core_clk);
      release_output();
      irq_rise_edges($realtime + 2.0 * core_period, edges);
      pattern = {pattern, $sformatf(" %0d", edges)};
      check_rise(edges);
      if (n < 11) begin
        reg_write(ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE);
        if (irq_at_ack)
          fail("reg_irq is 1 at the acknowledge of the write that cleared PACKET_DONE");
      end
    end
    note($sformatf("reg_irq rose for PACKET_DONE on reg_clk edges%s after its flop", pattern));
    manual_finish();
  endtask

  // Resets run: a register reset alone with PACKET_DONE set and enabled
  task automatic register_reset_done(string what);
    bit levels [8];
    if (!reg_irq)
      fail($sformatf("%s: reg_irq is 0 with PACKET_DONE set and enabled before the reset", what));
    fork
      pulse_reset(1'b0, 1'b1, RESET_NS);
      begin
        wait (!reg_rst_n);
        #0.1;
        if (reg_irq)
          fail($sformatf("%s: reg_irq did not fall at once", what));
      end
    join
    fork
      first_access(what, ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE, 32'd1 << IRQ_PACKET_DONE);
      irq_after_edges(5, levels);
    join
    if (levels[0] || levels[1] || levels[2] || !levels[4])
      fail($sformatf("%s: reg_irq is %0d %0d %0d %0d %0d after the first five reg_clk edges that follow the reset; it returns on the fourth or fifth",
                     what, levels[0], levels[1], levels[2], levels[3], levels[4]));
    reg_expect(ADDR_IRQ_ENABLE, IRQ_BITS, 32'd1 << IRQ_PACKET_DONE, {what, ": IRQ_ENABLE"});
  endtask

  // Resets run: a register reset alone in which a packet is counted, with PACKET_DONE clear before it
  task automatic register_reset_count();
    logic [31:0] count;
    manual_start();
    reg_write(ADDR_IRQ_ENABLE, 32'd1 << IRQ_PACKET_DONE);
    pend_output();
    release_output();
    reg_write(ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE);
    if (irq_at_ack)
      fail("reg_irq is 1 at the acknowledge of the write that cleared PACKET_DONE");
    reg_read(ADDR_PACKET_COUNT, count);
    pend_output();
    note("register reset alone while a packet is counted");
    fork
      pulse_reset(1'b0, 1'b1, RESET_NS);
      begin
        wait (!reg_rst_n);
        wait_core(4);
        release_output();
      end
    join
    fork
      first_access("register reset alone with a packet counted in it", ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE, 32'd1 << IRQ_PACKET_DONE);
      begin
        bit levels [8];
        irq_after_edges(5, levels);
        if (levels[0] || levels[1] || levels[2] || !levels[4])
          fail($sformatf("reg_irq is %0d %0d %0d %0d %0d after the first five reg_clk edges that follow a register reset in which PACKET_DONE was set; it rises on the fourth or fifth",
                         levels[0], levels[1], levels[2], levels[3], levels[4]));
      end
    join
    reg_expect(ADDR_PACKET_COUNT, 32'hFFFF, count + 32'd1, "PACKET_COUNT after a packet counted in a register reset");
    reg_write(ADDR_IRQ_ENABLE, 32'd0);
    manual_finish();
    check_counters(1'b0);
    expect_idle("after a register reset in which a packet was counted");
  endtask

  // Expected reset value and field mask of each address
  function automatic logic [31:0] reset_value(int addr, output logic [31:0] mask);
    mask = 32'hFFFF_FFFF;
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL: begin mask = 32'h1; return 32'd0; end
      ADDR_STATUS: begin mask = 32'h000F_0F3F; return (32'(REVISION) << 16) | 32'h0000_0011; end
      ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE: begin mask = IRQ_BITS; return 32'd0; end
      ADDR_PREAMBLE: begin mask = 32'hF; return 32'd8; end
      ADDR_NOISE_GAIN: begin mask = 32'h00FF_FFFF; return 32'd0; end
      ADDR_LOAD_FLOOR: begin mask = 32'hF; return 32'd10; end
      ADDR_OUT_SHIFT: begin mask = 32'h3F; return 32'd0; end
      ADDR_CLAMP_COUNT, ADDR_DROP_COUNT, ADDR_PACKET_COUNT, ADDR_SOLVE_CYCLES: begin mask = 32'hFFFF; return 32'd0; end
      ADDR_TAP_EXPONENT: begin mask = 32'hFF; return 32'd0; end
      default: begin
        if (addr >= 32 && addr < 64)
          mask = 32'hFFFF;
        return 32'd0;
      end
    endcase
  endfunction

  // Registers: every address, read-write fields, clears, the flush and packets of odd length
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] value;
    logic [7:0] rw_addr [6];
    logic [31:0] rw_mask [6];
    logic [31:0] patterns [3];
    arm_watchdog(4.0e6);
    start_reset();

    // Reset value of every address
    for (int a = 0; a < 256; a++) begin
      value = reset_value(a, mask);
      reg_read(8'(a), data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("address %h reads %h after reset, expected %h under mask %h", a, data, value, mask));
      if (a == ADDR_STATUS && (data[15:12] < 3 || data[15:12] > 10))
        fail($sformatf("STATUS.SOLVER_LANES is %0d", data[15:12]));
    end
    note("reset value of every address checked");
    reg_read(ADDR_STATUS, data);
    $display("FIGURE revision %0d", data[19:16]);
    if (int'(data[19:16]) != REVISION)
      fail($sformatf("STATUS.REVISION is %0d, expected %0d", data[19:16], REVISION));

    // Read-write fields
    rw_addr = '{ADDR_IRQ_ENABLE, ADDR_PREAMBLE, ADDR_NOISE_GAIN, ADDR_LOAD_FLOOR, ADDR_OUT_SHIFT, ADDR_SEQUENCE + 8'd5};
    rw_mask = '{IRQ_BITS, 32'hF, 32'h00FF_FFFF, 32'hF, 32'h3F, 32'hFFFF};
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    foreach (patterns[k]) begin
      foreach (rw_addr[i])
        reg_write(rw_addr[i], patterns[k]);
      foreach (rw_addr[i])
        reg_expect(rw_addr[i], rw_mask[i], patterns[k], "read-write field");
    end
    for (int n = 0; n < 32; n++)
      reg_write(ADDR_SEQUENCE + 8'(n), {16'd0, 8'(n * 37 + 11), 8'(255 - n)});
    for (int n = 0; n < 32; n++)
      reg_expect(ADDR_SEQUENCE + 8'(n), 32'hFFFF, {16'd0, 8'(n * 37 + 11), 8'(255 - n)}, "SEQUENCE");
    reg_write(ADDR_IRQ_ENABLE, 32'd0);
    reg_write(ADDR_PREAMBLE, 32'd8);
    reg_write(ADDR_NOISE_GAIN, 32'd0);
    reg_write(ADDR_LOAD_FLOOR, 32'd10);
    reg_write(ADDR_OUT_SHIFT, 32'd0);
    note("read-write fields checked");

    // Writes to read-only and unlisted addresses change nothing
    reg_write(ADDR_ID, 32'd0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_SOLVE_CYCLES, 32'hFFFF_FFFF);
    reg_write(ADDR_TAP_EXPONENT, 32'hFFFF_FFFF);
    reg_write(8'h0E, 32'hFFFF_FFFF);
    reg_write(8'h1F, 32'hFFFF_FFFF);
    reg_write(8'h40, 32'hFFFF_FFFF);
    reg_write(8'hFF, 32'hFFFF_FFFF);
    for (int a = 0; a < 32; a++) begin
      value = reset_value(a, mask);
      reg_expect(8'(a), mask, value, "after writes to read-only and unlisted addresses");
    end
    for (int n = 0; n < 32; n += 5)
      reg_expect(ADDR_SEQUENCE + 8'(n), 32'hFFFF, {16'd0, 8'(n * 37 + 11), 8'(255 - n)}, "SEQUENCE after writes elsewhere");
    reg_expect(8'h40, 32'hFFFF_FFFF, 32'd0, "unlisted address after a write");
    reg_expect(8'hFF, 32'hFFFF_FFFF, 32'd0, "unlisted address after a write");

    // Flush with no packet open has no effect
    reg_write(ADDR_CTRL, 32'd1);
    reg_expect(ADDR_CTRL, 32'h1, 32'd0, "CTRL after a flush");
    expect_idle("after a flush with no packet open");
    reg_expect(ADDR_DROP_COUNT, 32'hFFFF, 32'd0, "DROP_COUNT after a flush with no packet open");
    for (int n = 0; n < 32; n++)
      reg_write(ADDR_SEQUENCE + 8'(n), 32'd0);

    // Packets of odd length
    run_case("odd", 120000);
    expect_idle("after the odd packets");

    // Interrupt enables and clears
    reg_read(ADDR_IRQ_STATUS, data);
    if (!data[IRQ_TAPS_READY])
      fail($sformatf("IRQ_STATUS is %h after solved packets", data));
    wait_core(40);
    if (reg_irq)
      fail("reg_irq is 1 with no enable");
    reg_write(ADDR_IRQ_ENABLE, 32'd1 << IRQ_TAPS_READY);
    wait_core(40);
    if (!reg_irq)
      fail("reg_irq is 0 with TAPS_READY set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'd0);
    reg_expect(ADDR_IRQ_STATUS, 32'd1 << IRQ_TAPS_READY, 32'd1 << IRQ_TAPS_READY, "TAPS_READY after writing 0");
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    reg_expect(ADDR_IRQ_STATUS, 32'hF, 32'd0, "IRQ_STATUS after writing ones");
    wait_core(40);
    if (reg_irq)
      fail("reg_irq is 1 after IRQ_STATUS was cleared");
    reg_write(ADDR_IRQ_ENABLE, 32'd0);

    // PACKET_DONE from the odd packets, its enable and its clear
    reg_expect(ADDR_IRQ_STATUS, IRQ_BITS, 32'd1 << IRQ_PACKET_DONE, "PACKET_DONE after the odd packets and a clear of bits 3:0");
    wait_core(40);
    if (reg_irq)
      fail("reg_irq is 1 with PACKET_DONE set and no enable");
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    wait_core(40);
    if (reg_irq)
      fail("reg_irq is 1 with PACKET_DONE set and only bits 3:0 enabled");
    reg_write(ADDR_IRQ_ENABLE, 32'd1 << IRQ_PACKET_DONE);
    wait_core(40);
    if (!reg_irq)
      fail("reg_irq is 0 with PACKET_DONE set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'hF);
    reg_write(ADDR_IRQ_STATUS, 32'd0);
    reg_expect(ADDR_IRQ_STATUS, IRQ_BITS, 32'd1 << IRQ_PACKET_DONE, "PACKET_DONE after writing 0 and clearing bits 3:0");
    if (!reg_irq)
      fail("reg_irq is 0 after writes that leave PACKET_DONE set");
    reg_write(ADDR_IRQ_ENABLE, 32'hF);
    if (irq_at_ack)
      fail("reg_irq is 1 at the acknowledge of the write that disabled PACKET_DONE");
    reg_write(ADDR_IRQ_ENABLE, 32'd1 << IRQ_PACKET_DONE);
    wait_core(40);
    if (!reg_irq)
      fail("reg_irq is 0 with PACKET_DONE enabled again");
    reg_write(ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE);
    if (irq_at_ack)
      fail("reg_irq is 1 at the acknowledge of the write that cleared PACKET_DONE");
    reg_expect(ADDR_IRQ_STATUS, IRQ_BITS, 32'd0, "IRQ_STATUS after clearing PACKET_DONE");
    reg_write(ADDR_IRQ_ENABLE, 32'd0);
    note("PACKET_DONE set by packets, enabled and cleared");

    // Counters and solve figures
    reg_read(ADDR_SOLVE_CYCLES, data);
    note($sformatf("SOLVE_CYCLES %0d after the odd packets", data[15:0]));
    if (data[15:0] == 0 || data[15:0] > 18000)
      fail($sformatf("SOLVE_CYCLES is %0d", data[15:0]));
    reg_read(ADDR_TAP_EXPONENT, data);
    note($sformatf("TAP_EXPONENT %0d", $signed(data[7:0])));
    reg_write(ADDR_CLAMP_COUNT, 32'd0);
    reg_write(ADDR_DROP_COUNT, 32'd0);
    reg_write(ADDR_PACKET_COUNT, 32'hFFFF);
    reg_expect(ADDR_CLAMP_COUNT, 32'hFFFF, 32'd0, "CLAMP_COUNT after a clear");
    reg_expect(ADDR_DROP_COUNT, 32'hFFFF, 32'd0, "DROP_COUNT after a clear");
    reg_expect(ADDR_PACKET_COUNT, 32'hFFFF, 32'd0, "PACKET_COUNT after a clear");

    // Preamble length captured at each packet start, and values below 3 acting as 3
    pulse_reset(1'b1, 1'b0, RESET_NS);
    wait_core(4);
    zero_case_begin();
    zero_case_add(95);
    zero_case_add(200);
    reg_write(ADDR_PREAMBLE, 32'd1);
    start_case(MODE_CASE);
    while (seg_packets < 1)
      @(posedge core_clk);
    reg_write(ADDR_PREAMBLE, 32'd15);
    while (seg_packets < 2)
      @(posedge core_clk);
    reg_write(ADDR_PREAMBLE, 32'd3);
    finish_case(20000);
    check_counters();
    reg_expect(ADDR_IRQ_STATUS, 32'd1 << IRQ_TAPS_READY, 32'd0, "TAPS_READY after packets cut short");
    note("PREAMBLE below 3 and a change within a packet checked");

    // Register accesses that meet a hardware event in one cycle
    pulse_reset(1'b1, 1'b0, RESET_NS);
    wait_core(4);
    sweep_meetings();
    expect_idle("after the meeting sweep");

    // Register accesses that meet the count of a packet
    run_packet_done();
  endtask

  // Select the run
  initial begin
    segment_start();
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    if (test == "registers" || test == "flush")
      reg_period = 8.0 * core_period;
    if (test == "resets") begin
      reg_phase = 1.0 + 0.001 * $urandom_range(47000);
    end else begin
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
    end
    fork
      forever begin
        #(core_period / 2.0);
        if (!core_clock_stopped)
          core_clk = ~core_clk;
      end
      begin
        #(reg_phase);
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
    join_none
    note($sformatf("test %s, seed %0d, core_clk %0.3f ns, reg_clk %0.1f ns from %0.3f ns",
                   test, seed, core_period, reg_period, reg_phase));
    case (test)
      "workload": run_workload();
      "resets": run_resets();
      "stall": run_stall();
      "short": run_short();
      "bist": run_bist();
      "high_snr": run_high_snr();
      "edge": run_edge();
      "registers": run_registers();
      "backpressure": run_backpressure();
      "flush": run_flush();
      "limits": run_limits();
      default: fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

endmodule
