diff -ruN a/tb/harbor_eq_tb.sv b/tb/harbor_eq_tb.sv
--- a/tb/harbor_eq_tb.sv	2026-12-25 05:00:37.519828328 +0000
+++ b/tb/harbor_eq_tb.sv	2026-12-25 06:04:37.466250964 +0000
@@ -33,6 +33,11 @@
   localparam int IRQ_PIVOT_CLAMPED = 1;
   localparam int IRQ_ESTIMATE_DROPPED = 2;
   localparam int IRQ_BUFFER_FULL = 3;
+  localparam int IRQ_PACKET_DONE = 4;
+  localparam logic [31:0] IRQ_BITS = 32'h1F;
+
+  // Revision field of STATUS
+  localparam int REVISION = 1;
 
   // Block sizes from the specification
   localparam real RESET_NS = 150.0;
@@ -197,6 +202,11 @@
   // Register values that the bench has written since the last core reset
   int periods_now = 8;
 
+  // Last packet counted and last clear of PACKET_DONE, from the request to the acknowledge
+  real done_event_ns = -1.0;
+  real done_clear_request_ns = 0.0;
+  real done_clear_ns = 0.0;
+
   // Segment bookkeeping, restarted at every core reset and case start
   int seg_packets = 0;
   bit seg_open = 1'b0;
@@ -234,6 +244,9 @@
 
   // Interrupt edges
   bit irq_watch = 1'b0;
+  bit irq_at_ack = 1'b0;
+  bit irq_high_check = 1'b0;
+  bit irq_dropped = 1'b0;
   int irq_count = 0;
   longint irq_cycle [MAX_PACKETS];
   real irq_ns [MAX_PACKETS];
@@ -475,6 +488,7 @@
   function automatic void end_packet();
     int p;
     p = mon_packet;
+    done_event_ns = $realtime;
     if (mon_mode == MODE_ALT) begin
       if (own_match && current_match)
         ambiguous++;
@@ -656,6 +670,9 @@
   always @(negedge core_rst_n) begin
     segment_start();
     periods_now = 8;
+    done_event_ns = -1.0;
+    done_clear_request_ns = $realtime;
+    done_clear_ns = $realtime;
     src_hold_tuser = 1'b1;
     hold_reported = 1'b0;
   end
@@ -707,6 +724,10 @@
     reg_wdata = wdata;
     reg_req = 1'b1;
     req_rise_ns = $realtime;
+    if (write && addr == ADDR_IRQ_STATUS && wdata[IRQ_PACKET_DONE]) begin
+      done_clear_request_ns = $realtime;
+      done_clear_ns = 1.0e12;
+    end
     for (int n = 0; ; n++) begin
       @(posedge reg_clk);
       if (!reg_rst_n)
@@ -725,6 +746,9 @@
     acked = 1'b1;
     ack_ns = $realtime;
     rdata = reg_rdata;
+    irq_at_ack = reg_irq;
+    if (write && addr == ADDR_IRQ_STATUS && wdata[IRQ_PACKET_DONE])
+      done_clear_ns = $realtime;
     #(DRIVE_NS);
     if (reg_rst_n)
       reg_req = 1'b0;
@@ -884,6 +908,20 @@
       if (!data[IRQ_ESTIMATE_DROPPED])
         fail("ESTIMATE_DROPPED is not set after a packet used the current taps");
     end
+    check_done();
+  endtask
+
+  // Compare PACKET_DONE with the packets counted since its last clear, unless a count met that clear
+  task automatic check_done();
+    logic [31:0] data;
+    bit expected;
+    if (done_event_ns >= done_clear_request_ns && done_event_ns <= done_clear_ns)
+      return;
+    expected = done_event_ns > done_clear_ns;
+    reg_read(ADDR_IRQ_STATUS, data);
+    if (data[IRQ_PACKET_DONE] !== expected)
+      fail($sformatf("PACKET_DONE is %0d, expected %0d: last packet counted at %0.1f ns, last clear acknowledged at %0.1f ns",
+                     data[IRQ_PACKET_DONE], expected, done_event_ns, done_clear_ns));
   endtask
 
   // Wait for the block to go idle with an empty buffer and queue
@@ -1117,7 +1155,7 @@
         ADDR_PREAMBLE, ADDR_LOAD_FLOOR: mask = 32'h0000_000F;
         ADDR_NOISE_GAIN: mask = 32'h00FF_FFFF;
         ADDR_OUT_SHIFT: mask = 32'h0000_003F;
-        ADDR_IRQ_ENABLE: mask = 32'h0000_000F;
+        ADDR_IRQ_ENABLE: mask = IRQ_BITS;
         default: mask = 32'h0000_FFFF;
       endcase
       reg_expect(cfg_mem[i][39:32], mask, cfg_mem[i][31:0], what);
@@ -1131,25 +1169,27 @@
     reg_expect(ADDR_NOISE_GAIN, 32'h00FF_FFFF, 32'd0, what);
     reg_expect(ADDR_LOAD_FLOOR, 32'h0000_000F, 32'd10, what);
     reg_expect(ADDR_OUT_SHIFT, 32'h0000_003F, 32'd0, what);
-    reg_expect(ADDR_IRQ_ENABLE, 32'h0000_000F, 32'd0, what);
-    reg_expect(ADDR_IRQ_STATUS, 32'h0000_000F, 32'd0, what);
+    reg_expect(ADDR_IRQ_ENABLE, IRQ_BITS, 32'd0, what);
+    reg_expect(ADDR_IRQ_STATUS, IRQ_BITS, 32'd0, what);
+    reg_expect(ADDR_STATUS, 32'h000F_0000, 32'(REVISION) << 16, what);
     reg_expect(ADDR_PACKET_COUNT, 32'h0000_FFFF, 32'd0, what);
     reg_expect(ADDR_DROP_COUNT, 32'h0000_FFFF, 32'd0, what);
     for (int n = 0; n < 32; n += 7)
       reg_expect(ADDR_SEQUENCE + 8'(n), 32'h0000_FFFF, 32'd0, what);
   endtask
 
-  // Read ID in the first register cycle after a reset has ended
-  task automatic first_access(string what);
+  // Read ID, or another register under a mask, in the first register cycle after a reset has ended
+  task automatic first_access(string what, logic [7:0] addr = ADDR_ID, logic [31:0] mask = 32'hFFFF_FFFF,
+                              logic [31:0] value = ID_VALUE);
     logic [31:0] data;
     bit acked;
-    reg_access(1'b0, ADDR_ID, 32'd0, data, acked, 1, 200);
+    reg_access(1'b0, addr, 32'd0, data, acked, 1, 200);
     if (!acked)
       fail($sformatf("%s: the first access was not acknowledged", what));
-    else if (data !== ID_VALUE)
-      fail($sformatf("%s: the first access read ID as %h", what, data));
+    else if ((data & mask) !== (value & mask))
+      fail($sformatf("%s: the first access read address %h as %h, expected %h under mask %h", what, addr, data, value, mask));
     else
-      note($sformatf("%s: first access read ID, requested at %0.1f ns", what, req_rise_ns));
+      note($sformatf("%s: first access read address %h, requested at %0.1f ns", what, addr, req_rise_ns));
   endtask
 
   // Wait for a packet's preamble end and then a random share of a solve
@@ -1166,17 +1206,17 @@
     // Reset both domains from a random state
     wait_core(12);
     pulse_reset(1'b1, 1'b1, RESET_NS);
-    first_access("both resets from a random state");
+    first_access("both resets from a random state", ADDR_STATUS, 32'h000F_0000, 32'(REVISION) << 16);
     expect_reset_registers("after the first reset");
+    packet_done_phases();
 
-    // Register reset alone while a packet is solved
+    // Register reset alone while a packet is solved, with PACKET_DONE set and enabled
     load_case("plain");
     configure_case();
     start_case(case_mode(sink_mode == SINK_READY));
     wait_in_solve(0, 3000);
     note("register reset alone in traffic");
-    pulse_reset(1'b0, 1'b1, RESET_NS);
-    first_access("register reset alone");
+    register_reset_done("register reset alone");
     expect_case_registers("after a register reset");
 
     // Core reset alone while outputs flow and the next packet is solved
@@ -1185,14 +1225,30 @@
     while (mon_outputs == 0)
       @(posedge core_clk);
     note($sformatf("core reset alone in traffic after %0d outputs", mon_outputs));
-    pulse_reset(1'b1, 1'b0, RESET_NS);
+    if (!reg_irq)
+      fail("reg_irq is 0 with PACKET_DONE set and enabled before the core reset");
+    fork
+      pulse_reset(1'b1, 1'b0, RESET_NS);
+      begin
+        bit levels [8];
+        wait (!core_rst_n);
+        irq_after_edges(3, levels);
+        if (!levels[0] || levels[2])
+          fail($sformatf("reg_irq is %0d %0d %0d after the first three reg_clk edges of the core reset; it falls on the second or third",
+                         levels[0], levels[1], levels[2]));
+      end
+    join
     first_access("core reset alone");
     wait_core(300);
     src_run = 1'b0;
     note($sformatf("%0d samples discarded after the core reset", seg_discarded));
     expect_reset_registers("after a core reset");
+    if (reg_irq)
+      fail("reg_irq is 1 after a core reset");
+    register_reset_count();
 
     // Traffic again, and both resets while it flows
+    load_case("plain");
     configure_case();
     start_case(case_mode(sink_mode == SINK_READY));
     while (mon_packet < 1)
@@ -1901,14 +1957,338 @@
       note("a flush and a packet start in one cycle: the start wins");
   endtask
 
+  // Raise the output ready for one core cycle. The stalled sink lowers it again at the next edge.
+  task automatic release_output();
+    #(DRIVE_NS);
+    if (!m_axis_tvalid)
+      fail("no output waits at the port when the bench lets it go");
+    m_axis_tready = 1'b1;
+    @(posedge core_clk);
+  endtask
+
+  // Send a packet of two samples and end it by a flush, so that its one output waits at the port
+  task automatic pend_output();
+    int waited;
+    zero_case_add(2);
+    send_manual(2);
+    reg_write(ADDR_CTRL, 32'd1);
+    close_packet();
+    waited = 0;
+    while (!m_axis_tvalid && waited < 2000) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (!m_axis_tvalid)
+      fail("the output of a flushed packet of two samples did not arrive");
+  endtask
+
+  task automatic manual_start();
+    zero_case_begin();
+    src_manual = 1'b1;
+    sink_mode = SINK_STALL;
+    start_case(MODE_CASE);
+    src_run = 1'b0;
+  endtask
+
+  task automatic manual_finish();
+    sink_mode = SINK_READY;
+    src_manual = 1'b0;
+    finish_case(20000);
+  endtask
+
+  // Fail when reg_irq is low at a reg_clk edge while the check is on
+  always @(posedge reg_clk)
+    if (irq_high_check && reg_rst_n && !reg_irq)
+      irq_dropped = 1'b1;
+
+  // Count the reg_clk edges from a core edge to the rise of reg_irq
+  task automatic irq_rise_edges(real from_ns, output int edges);
+    real edge_ns;
+    edges = 0;
+    for (int n = 0; n < 12; n++) begin
+      @(posedge reg_clk);
+      edge_ns = $realtime;
+      #0.1;
+      if (edge_ns > from_ns)
+        edges++;
+      if (reg_irq)
+        return;
+    end
+    edges = -1;
+  endtask
+
+  function automatic void check_rise(int edges);
+    if (edges < 0)
+      fail("reg_irq did not rise within 12 reg_clk edges of PACKET_DONE with its enable");
+    else if (edges < 2 || edges > 3)
+      fail($sformatf("reg_irq rose on reg_clk edge %0d after the interrupt flop took PACKET_DONE, expected the second or third", edges));
+  endfunction
+
+  // Sample reg_irq just after each of the next reg_clk edges
+  task automatic irq_after_edges(int count, output bit levels [8]);
+    for (int n = 0; n < count; n++) begin
+      @(posedge reg_clk);
+      #0.1;
+      levels[n] = reg_irq;
+    end
+  endtask
+
+  // Meet a register access with the count of a packet, whose output goes in the core cycle chosen by offset:
+  // a read or a clear of PACKET_DONE, or a read or a clear of PACKET_COUNT
+  task automatic done_trial(int kind, int offset, output logic [31:0] result, output bit done_after);
+    logic [31:0] data;
+    logic [31:0] wdata;
+    logic [7:0] addr;
+    bit write;
+    bit acked;
+    int edges;
+    addr = kind < 2 ? ADDR_IRQ_STATUS : ADDR_PACKET_COUNT;
+    wdata = kind < 2 ? 32'd1 << IRQ_PACKET_DONE : 32'd0;
+    write = kind % 2 == 1;
+    pend_output();
+    if (kind >= 2)
+      reg_write(ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE);
+    align_trial(addr, wdata, 3.0 * reg_period + DRIVE_NS, edges);
+    edges = edges + offset;
+    fork
+      reg_access(write, addr, wdata, data, acked, 3, 100);
+      begin
+        repeat (edges - 1) @(posedge core_clk);
+        release_output();
+      end
+    join
+    if (write)
+      reg_read(addr, data);
+    result = kind < 2 ? 32'(data[IRQ_PACKET_DONE]) : data;
+    reg_read(ADDR_IRQ_STATUS, data);
+    done_after = data[IRQ_PACKET_DONE];
+  endtask
+
+  // PACKET_DONE and PACKET_COUNT against reads and clears in each core cycle around the count
+  task automatic sweep_done_meetings(output int meeting);
+    localparam int FIRST = -6;
+    localparam int LAST = 4;
+    localparam int SPREAD = LAST - FIRST + 1;
+    logic [31:0] result [4][SPREAD];
+    bit done_after [4][SPREAD];
+    int seen_before;
+    string pattern;
+    string names [4];
+    names = '{"read of PACKET_DONE", "clear of PACKET_DONE", "read of PACKET_COUNT", "clear of PACKET_COUNT"};
+    note("PACKET_DONE and PACKET_COUNT met by reads and clears in each cycle around a count");
+    for (int d = FIRST; d <= LAST; d++)
+      for (int kind = 0; kind < 4; kind++)
+        done_trial(kind, d, result[kind][d - FIRST], done_after[kind][d - FIRST]);
+
+    // Judge each offset by the reads at the same offset
+    seen_before = 0;
+    pattern = "";
+    for (int d = FIRST; d <= LAST; d++) begin
+      int i;
+      i = d - FIRST;
+      pattern = {pattern, pick(result[0][i][0], "1", "0")};
+      for (int kind = 0; kind < 4; kind++)
+        if (kind != 1 && !done_after[kind][i])
+          fail($sformatf("offset %0d: PACKET_DONE is 0 after a packet was counted and a %s", d, names[kind]));
+      if (result[2][i] > 1 || result[3][i] > 1)
+        fail($sformatf("offset %0d: PACKET_COUNT reads %0d and %0d after one packet", d, result[2][i], result[3][i]));
+      if (result[0][i] != result[2][i])
+        fail($sformatf("offset %0d: PACKET_DONE and PACKET_COUNT follow the output in different cycles", d));
+      if (result[1][i] != 32'(!result[0][i][0]))
+        fail($sformatf("offset %0d: PACKET_DONE is %0d after a clear, the read in that cycle gave %0d", d, result[1][i], result[0][i]));
+      if (result[3][i] != 32'(!result[2][i][0]))
+        fail($sformatf("offset %0d: PACKET_COUNT is %0d after a clear, the read in that cycle gave %0d", d, result[3][i], result[2][i]));
+      if (i > 0 && result[0][i][0] && !result[0][i - 1][0])
+        fail($sformatf("offset %0d: the count is seen earlier than at offset %0d", d, d - 1));
+      if (result[0][i][0])
+        seen_before++;
+    end
+    meeting = FIRST + seen_before;
+    note($sformatf("PACKET_DONE read with the output let go at offsets %0d to %0d: %s", FIRST, LAST, pattern));
+    if (seen_before == 0 || seen_before == SPREAD)
+      fail($sformatf("the sweep did not reach the cycle of the count (%0d of %0d offsets before it)", seen_before, SPREAD));
+    else if (meeting != -1)
+      fail($sformatf("a read meets the count when the output goes at offset %0d, one cycle before the access is -1", meeting));
+    else
+      note($sformatf("a register access meets the count of a packet whose output went one cycle earlier; %0d offsets checked", SPREAD));
+  endtask
+
+  // reg_irq for PACKET_DONE: the rise at each phase against reg_clk, the fall by the acknowledge of a clear,
+  // a clear that meets a count, and a count while the bit is set
+  task automatic done_interrupt(int meeting);
+    logic [31:0] count_before;
+    logic [31:0] data;
+    bit acked;
+    int edges;
+    int rises [8];
+    string pattern;
+    reg_write(ADDR_IRQ_ENABLE, 32'd1 << IRQ_PACKET_DONE);
+    pattern = "";
+    for (int phase = 0; phase < 8; phase++) begin
+      pend_output();
+      if (!reg_irq)
+        fail("reg_irq is 0 with PACKET_DONE set and enabled");
+      reg_write(ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE);
+      if (irq_at_ack)
+        fail("reg_irq is 1 at the acknowledge of the write that cleared PACKET_DONE");
+      @(posedge reg_clk);
+      repeat (phase + 1) @(posedge core_clk);
+      release_output();
+
+      // The bit is set at the next core edge, the interrupt flop at the one after
+      irq_rise_edges($realtime + 2.0 * core_period, rises[phase]);
+      pattern = {pattern, $sformatf(" %0d", rises[phase])};
+      check_rise(rises[phase]);
+    end
+    note($sformatf("reg_irq rose for PACKET_DONE on reg_clk edges%s after its flop, over eight phases", pattern));
+
+    // A clear of PACKET_DONE in the cycle of a count, with the bit set and enabled
+    pend_output();
+    irq_dropped = 1'b0;
+    irq_high_check = 1'b1;
+    align_trial(ADDR_IRQ_STATUS, 32'd0, 3.0 * reg_period + DRIVE_NS, edges);
+    edges = edges + meeting;
+    fork
+      reg_access(1'b1, ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE, data, acked, 3, 100);
+      begin
+        repeat (edges - 1) @(posedge core_clk);
+        release_output();
+      end
+    join
+    repeat (6) @(posedge reg_clk);
+    irq_high_check = 1'b0;
+    if (irq_dropped)
+      fail("reg_irq fell when a clear of PACKET_DONE met the count of the next packet");
+    reg_expect(ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE, 32'd1 << IRQ_PACKET_DONE, "PACKET_DONE after a clear in the cycle of a count");
+
+    // A count while PACKET_DONE is set
+    reg_read(ADDR_PACKET_COUNT, count_before);
+    pend_output();
+    irq_dropped = 1'b0;
+    irq_high_check = 1'b1;
+    release_output();
+    repeat (6) @(posedge reg_clk);
+    irq_high_check = 1'b0;
+    if (irq_dropped)
+      fail("reg_irq fell when a packet was counted with PACKET_DONE already set");
+    reg_expect(ADDR_IRQ_STATUS, IRQ_BITS, (32'd1 << IRQ_PACKET_DONE) | (32'd1 << IRQ_ESTIMATE_DROPPED), "IRQ_STATUS after a count with PACKET_DONE set");
+    reg_expect(ADDR_PACKET_COUNT, 32'hFFFF, count_before + 32'd1, "PACKET_COUNT after a count with PACKET_DONE set");
+
+    // Disable PACKET_DONE
+    reg_write(ADDR_IRQ_ENABLE, 32'd0);
+    if (irq_at_ack)
+      fail("reg_irq is 1 at the acknowledge of the write that disabled PACKET_DONE");
+    note("PACKET_DONE interrupt checked: clears, enables, a clear in the cycle of a count and a count with the bit set");
+  endtask
+
+  // Registers run: PACKET_DONE, its enable and PACKET_COUNT with packets whose one output the bench lets go
+  task automatic run_packet_done();
+    int meeting;
+    pulse_reset(1'b1, 1'b0, RESET_NS);
+    wait_core(4);
+    manual_start();
+    sweep_done_meetings(meeting);
+    done_interrupt(meeting);
+    manual_finish();
+    check_counters(1'b0);
+    expect_idle("after the PACKET_DONE trials");
+  endtask
+
+  // Resets run: set and clear PACKET_DONE with its enable at the phases of this run's reg_clk, ending with
+  // the bit set and enabled
+  task automatic packet_done_phases();
+    int edges;
+    string pattern;
+    manual_start();
+    reg_write(ADDR_IRQ_ENABLE, 32'd1 << IRQ_PACKET_DONE);
+    pattern = "";
+    for (int n = 0; n < 12; n++) begin
+      pend_output();
+      repeat ($urandom_range(7)) @(posedge core_clk);
+      release_output();
+      irq_rise_edges($realtime + 2.0 * core_period, edges);
+      pattern = {pattern, $sformatf(" %0d", edges)};
+      check_rise(edges);
+      if (n < 11) begin
+        reg_write(ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE);
+        if (irq_at_ack)
+          fail("reg_irq is 1 at the acknowledge of the write that cleared PACKET_DONE");
+      end
+    end
+    note($sformatf("reg_irq rose for PACKET_DONE on reg_clk edges%s after its flop", pattern));
+    manual_finish();
+  endtask
+
+  // Resets run: a register reset alone with PACKET_DONE set and enabled
+  task automatic register_reset_done(string what);
+    bit levels [8];
+    if (!reg_irq)
+      fail($sformatf("%s: reg_irq is 0 with PACKET_DONE set and enabled before the reset", what));
+    fork
+      pulse_reset(1'b0, 1'b1, RESET_NS);
+      begin
+        wait (!reg_rst_n);
+        #0.1;
+        if (reg_irq)
+          fail($sformatf("%s: reg_irq did not fall at once", what));
+      end
+    join
+    fork
+      first_access(what, ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE, 32'd1 << IRQ_PACKET_DONE);
+      irq_after_edges(5, levels);
+    join
+    if (levels[0] || levels[1] || levels[2] || !levels[4])
+      fail($sformatf("%s: reg_irq is %0d %0d %0d %0d %0d after the first five reg_clk edges that follow the reset; it returns on the fourth or fifth",
+                     what, levels[0], levels[1], levels[2], levels[3], levels[4]));
+    reg_expect(ADDR_IRQ_ENABLE, IRQ_BITS, 32'd1 << IRQ_PACKET_DONE, {what, ": IRQ_ENABLE"});
+  endtask
+
+  // Resets run: a register reset alone in which a packet is counted, with PACKET_DONE clear before it
+  task automatic register_reset_count();
+    logic [31:0] count;
+    manual_start();
+    reg_write(ADDR_IRQ_ENABLE, 32'd1 << IRQ_PACKET_DONE);
+    pend_output();
+    release_output();
+    reg_write(ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE);
+    if (irq_at_ack)
+      fail("reg_irq is 1 at the acknowledge of the write that cleared PACKET_DONE");
+    reg_read(ADDR_PACKET_COUNT, count);
+    pend_output();
+    note("register reset alone while a packet is counted");
+    fork
+      pulse_reset(1'b0, 1'b1, RESET_NS);
+      begin
+        wait (!reg_rst_n);
+        wait_core(4);
+        release_output();
+      end
+    join
+    fork
+      first_access("register reset alone with a packet counted in it", ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE, 32'd1 << IRQ_PACKET_DONE);
+      begin
+        bit levels [8];
+        irq_after_edges(5, levels);
+        if (levels[0] || levels[1] || levels[2] || !levels[4])
+          fail($sformatf("reg_irq is %0d %0d %0d %0d %0d after the first five reg_clk edges that follow a register reset in which PACKET_DONE was set; it rises on the fourth or fifth",
+                         levels[0], levels[1], levels[2], levels[3], levels[4]));
+      end
+    join
+    reg_expect(ADDR_PACKET_COUNT, 32'hFFFF, count + 32'd1, "PACKET_COUNT after a packet counted in a register reset");
+    reg_write(ADDR_IRQ_ENABLE, 32'd0);
+    manual_finish();
+    check_counters(1'b0);
+    expect_idle("after a register reset in which a packet was counted");
+  endtask
+
   // Expected reset value and field mask of each address
   function automatic logic [31:0] reset_value(int addr, output logic [31:0] mask);
     mask = 32'hFFFF_FFFF;
     case (addr)
       ADDR_ID: return ID_VALUE;
       ADDR_CTRL: begin mask = 32'h1; return 32'd0; end
-      ADDR_STATUS: begin mask = 32'h0000_0F3F; return 32'h0000_0011; end
-      ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE: begin mask = 32'hF; return 32'd0; end
+      ADDR_STATUS: begin mask = 32'h000F_0F3F; return (32'(REVISION) << 16) | 32'h0000_0011; end
+      ADDR_IRQ_STATUS, ADDR_IRQ_ENABLE: begin mask = IRQ_BITS; return 32'd0; end
       ADDR_PREAMBLE: begin mask = 32'hF; return 32'd8; end
       ADDR_NOISE_GAIN: begin mask = 32'h00FF_FFFF; return 32'd0; end
       ADDR_LOAD_FLOOR: begin mask = 32'hF; return 32'd10; end
@@ -1944,10 +2324,14 @@
         fail($sformatf("STATUS.SOLVER_LANES is %0d", data[15:12]));
     end
     note("reset value of every address checked");
+    reg_read(ADDR_STATUS, data);
+    $display("FIGURE revision %0d", data[19:16]);
+    if (int'(data[19:16]) != REVISION)
+      fail($sformatf("STATUS.REVISION is %0d, expected %0d", data[19:16], REVISION));
 
     // Read-write fields
     rw_addr = '{ADDR_IRQ_ENABLE, ADDR_PREAMBLE, ADDR_NOISE_GAIN, ADDR_LOAD_FLOOR, ADDR_OUT_SHIFT, ADDR_SEQUENCE + 8'd5};
-    rw_mask = '{32'hF, 32'hF, 32'h00FF_FFFF, 32'hF, 32'h3F, 32'hFFFF};
+    rw_mask = '{IRQ_BITS, 32'hF, 32'h00FF_FFFF, 32'hF, 32'h3F, 32'hFFFF};
     patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
     foreach (patterns[k]) begin
       foreach (rw_addr[i])
@@ -2016,6 +2400,38 @@
       fail("reg_irq is 1 after IRQ_STATUS was cleared");
     reg_write(ADDR_IRQ_ENABLE, 32'd0);
 
+    // PACKET_DONE from the odd packets, its enable and its clear
+    reg_expect(ADDR_IRQ_STATUS, IRQ_BITS, 32'd1 << IRQ_PACKET_DONE, "PACKET_DONE after the odd packets and a clear of bits 3:0");
+    wait_core(40);
+    if (reg_irq)
+      fail("reg_irq is 1 with PACKET_DONE set and no enable");
+    reg_write(ADDR_IRQ_ENABLE, 32'hF);
+    wait_core(40);
+    if (reg_irq)
+      fail("reg_irq is 1 with PACKET_DONE set and only bits 3:0 enabled");
+    reg_write(ADDR_IRQ_ENABLE, 32'd1 << IRQ_PACKET_DONE);
+    wait_core(40);
+    if (!reg_irq)
+      fail("reg_irq is 0 with PACKET_DONE set and enabled");
+    reg_write(ADDR_IRQ_STATUS, 32'hF);
+    reg_write(ADDR_IRQ_STATUS, 32'd0);
+    reg_expect(ADDR_IRQ_STATUS, IRQ_BITS, 32'd1 << IRQ_PACKET_DONE, "PACKET_DONE after writing 0 and clearing bits 3:0");
+    if (!reg_irq)
+      fail("reg_irq is 0 after writes that leave PACKET_DONE set");
+    reg_write(ADDR_IRQ_ENABLE, 32'hF);
+    if (irq_at_ack)
+      fail("reg_irq is 1 at the acknowledge of the write that disabled PACKET_DONE");
+    reg_write(ADDR_IRQ_ENABLE, 32'd1 << IRQ_PACKET_DONE);
+    wait_core(40);
+    if (!reg_irq)
+      fail("reg_irq is 0 with PACKET_DONE enabled again");
+    reg_write(ADDR_IRQ_STATUS, 32'd1 << IRQ_PACKET_DONE);
+    if (irq_at_ack)
+      fail("reg_irq is 1 at the acknowledge of the write that cleared PACKET_DONE");
+    reg_expect(ADDR_IRQ_STATUS, IRQ_BITS, 32'd0, "IRQ_STATUS after clearing PACKET_DONE");
+    reg_write(ADDR_IRQ_ENABLE, 32'd0);
+    note("PACKET_DONE set by packets, enabled and cleared");
+
     // Counters and solve figures
     reg_read(ADDR_SOLVE_CYCLES, data);
     note($sformatf("SOLVE_CYCLES %0d after the odd packets", data[15:0]));
@@ -2054,6 +2470,9 @@
     wait_core(4);
     sweep_meetings();
     expect_idle("after the meeting sweep");
+
+    // Register accesses that meet the count of a packet
+    run_packet_done();
   endtask
 
   // Select the run
