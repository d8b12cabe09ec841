Harbor-EQ design review
=======================

Every fault below was shown with a concrete case worked through the plan before design work began. The cases covered area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. The plan was changed for each fault, no requirement was eased, and the specification (the plan and the interface pages) holds the result.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 24 7 27 21 21

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - Hold into the SRAMs. With the macro clock arriving with the registers, a bank-edge register's clock to Q (about 0.34 ns at slow) is far below the macro's hold (1.00 ns on ``ADDR``, 1.07 to 1.11 ns on ``DIN`` and ``BM``), so every input misses by about 0.84 ns at slow and 0.36 ns at fast. A late ``B_CLK`` would add its whole skew to that.
     - high
     - Every macro clock pin is clocked about 0.8 ns ahead of the registers at slow (0.35 ns at fast), which also lengthens the read path. Delay cells in the bank-edge channels cover the rest, and about 3,000 of them are in the cell budget.
     - Hold slack at slow and fast in every mode, from the first placed design on. A run record of the macro clock arrivals against the register tree.
     - Pass. The 1.4 sign-off run's hold slack is +0.062 ns over every mode and corner. The final database clocks the macros 0.656 ns ahead of the registers at slow and 0.323 ns at fast, within the checklist's macro clock lead of 0.6 to 1.0 ns at slow.
   * - Crossbar across the lane channels. A full eight-by-eight crossbar needs about 700 signals between the two channels, and a 120 um gap between the bank columns gives about 400 usable tracks on Metal2 and Metal4. Global routing overflows by about 1.7 times.
     - high
     - Each lane's read-modify-write traffic stays with the four banks of its own channel, through a local crossbar. Only the pivot column, the reciprocal square root and the sequencer's controls (about 40 signals) cross. With an odd lane count one lane reaches all eight banks. The gap is 60 um.
     - Global-route overflow in CI. Testbench runs at an odd lane count and at eight lanes.
     - Pass. Global routing of the 1.4 layout leaves free tracks on every edge, and the router ends with no violation. At three lanes every bench run passes and matches the model; the workload run reports the tap latency miss (the lanes row). The workload run at eight lanes passes (see the Lanes paragraph below).
   * - IR drop not shared. If the block takes the whole 2% at 1.25 times peak, the chip's TopMetal2 grid gets nothing, yet one 50 um strap 200 um long already drops 6.7 mV at 116 mA.
     - high
     - The block takes 1.25% and the chip 0.75%, so the block's limit is 1.0% at the workload's peak. The integration notes give the chip its share and the current per tap.
     - The static IR check of the sign-off run, fed at the six taps of each rail.
     - Pass. The 1.4 sign-off run measured 0.44% on VDD and 0.35% on VSS at the workload's peak (148.96 mW), 0.56% and 0.44% at 1.25 times peak, against the block's 1.25%.
   * - Core reset alone during a register transfer. An acknowledge already in the ``reg_clk`` synchronizer reaches ``reg_ack`` while the core is in reset, so a write is acknowledged and then lost, and a read returns reset or changing data.
     - high
     - Each side sees the other's reset through a synchronizer, which clears that side's handshake flops on its own clock's edges. ``reg_ack`` changes only on ``reg_clk`` edges and falls on the third or fourth edge after ``core_rst_n`` falls. Up to then, a transfer that the core executed before the reset can be acknowledged, with the read data of its execution, and the reset undoes it as it undoes every earlier write. Read data is captured in ``reg_clk`` flops only on the edge at which ``reg_ack`` rises. A request held through the reset is executed once afterwards. A request takes an acknowledge only once the synchronized acknowledge has been seen low since the request was registered, and only while ``reg_req`` is still high, so the second execution of a request whose transfer ended around the reset cannot acknowledge the next transfer. Each reset lasts at least three ``reg_clk`` cycles.
     - Testbench runs with each reset alone and both together, at the minimum length, in each cycle of a transfer, and with an access in the first cycle after each reset.
     - Pass. Both ``resets`` runs (seeds 3 and 8), each with 27 register port trials in core resets and 112 trials of a request held through a core reset and dropped on one of the first edges after it, and the ``registers`` run pass in the sign-off bench, on the RTL and in gate simulation of both netlists. The three register port faults that the trials catch are sign-off faults.
   * - Breakdown at high SNR. With a 32-tap estimate the matrix's condition number passes 10,000 above about 34 dB. A 16-bit emulation with one exponent per column gave 4.9 dB of excess error at 36 dB and 20 non-positive pivots at 38 dB.
     - high
     - The loading is the larger of the noise term and a programmable fraction of the lag-0 correlation (2^-10 by default). A clamp remains behind it and is counted.
     - The ``high_snr`` case (two rays at 40 dB) in the model and the testbench, with no clamped pivot and the error within 0.5 dB of the double-precision solution.
     - Pass. The model's self-test gives +0.209 dB of excess error on two rays of 0.95 at 40 dB and -0.782 to +0.007 dB on its other channels, with no clamp. The ``high_snr`` bench run matches the model bit-exactly with ``CLAMP_COUNT`` 0.
   * - No peak in normal traffic. The equalizer drains one packet during the next factorization only when packets are shorter than about 2,350 samples, so the power window would be empty.
     - high
     - The power workload sends back-to-back packets of 1,300 samples and fails when the window is shorter than 2,000 cycles.
     - The ``workload`` run's ``peak_start_ns`` and ``peak_end_ns``, which the power and IR checks read.
     - Pass. The window runs from 252,256 to 294,117 ns, 6,488 cycles of ``core_clk``.
   * - BIST entered or left mid-traffic. Raising ``test_mbist_en`` during a factorization switches ``BIST_EN`` with writes in flight, which the macros forbid in the cycle before and after. After BIST the sequencer resumes with stale packet state.
     - medium
     - ``test_mbist_en`` is synchronized, the functional logic is held in reset through BIST with an idle cycle on each side of ``BIST_EN``, a core reset is needed afterwards, and ``BIST_EN`` is held low while ``test_mode`` is 1.
     - A testbench run that raises and drops ``test_mbist_en`` in mid-traffic. The BIST run on the final netlist.
     - Pass. The ``bist`` bench run, which also drops the enable at six points of a run, passes on the RTL and in gate simulation. ``make mbist-sim`` on the final netlist drives all 16 macros' BIST ports and passes with ``test_mbist_done`` after 5,135 cycles and ``test_mbist_fail`` 0.
   * - Long output stall. With ``m_axis_tready`` low for more than about ten packet lengths, the solver overwrites a shadow tap set that the equalizer has not taken, and a packet is filtered with another packet's taps without any flag.
     - medium
     - The solver writes the shadow set only after the equalizer has taken it. A finished solution waits, and the next estimate waits in the estimator.
     - Testbench runs with a stall that keeps the tap latency and one far beyond it, every output checked against the model and its alternatives.
     - Pass. The ``stall`` and ``backpressure`` bench runs pass.
   * - Lanes beyond eight. The factorization is limited by bank 3's read port (5,312 reads), so a ninth or tenth lane adds about 7,000 idle cells. The Cholesky estimate was also 20% low.
     - medium
     - ``SOLVER_LANES`` runs from 3 to 8. The Cholesky step is 6,000 cycles and the solve about 8,500.
     - ``FIGURE solve_cycles`` and ``FIGURE solver_lanes`` of the workload run, and the cell count of the first synthesis.
     - Fail at 3 lanes, listed as a miss. Over every packet of the workload, with a source that queues the samples that come due while ``s_axis_tready`` is low, ``solve_cycles`` is 33,237 against 18,000, because packets of 1,300 samples arrive every 10,075 cycles and a solve that does not wait takes 17,187. Two packets are given the current taps, and ``s_axis_tready`` holds the input off in 20 spells of 594 cycles in all, the longest 449 cycles. The bound holds for back-to-back packets of at least 2,218 samples, and at 8 lanes (8,548 cycles).
   * - Zones did not fit. With a 120 um gap, the buffer column and an estimator strip in the west, the east zone was 260 um wide and its equalizer 110% dense.
     - medium
     - The ingress and the estimator leave the buffer column's width, the gap is 60 um, and the zones and densities are derived in the plan (Floorplan). They are set again from each unit's synthesized area.
     - Placement density and congestion at the first placement, with a run record.
     - Pass at the 1.4 layout: the zones hold their units, utilization is 67.4%, and the layout routes with free tracks on every edge and no router violation. The first placements' congestion and its fixes are in the run records.

Lanes. ``tests/run_lanes.sh 8`` builds a copy of the RTL with ``SOLVER_LANES`` at 8 and runs the bench's ``workload`` case on it. On the RTL of releases 1.2 to 1.4 it passed, every output matching the model, with ``FIGURE solve_cycles`` 8,548 over every packet, no packet given the current taps, nothing held off, and ``FIGURE solver_lanes`` 8. Only the workload case was run at eight lanes; the other eleven bench runs were run at three.

The results above are those of release 1.4's build and its whole sign-off run, as the run record of release 1.4 gives them.

Cases found sound include the macro areas and the outline, the buffer capacity (31,744 cycles of arrivals), the drain rate (1.55 times arrival), the bank map (bank 3 exactly full, 170 spare words in banks 4 to 7), the solve at three lanes (about 15,500 cycles against 18,000), the port budgets, the pin counts per edge, and the decap and spare counts.

Specification
-------------

A later pass worked five cases through the specification as it now stands. The table gives each case, what the specification says about it, its status, and the test that will show it.

.. list-table::
   :header-rows: 1
   :widths: 20 34 10 20 16

   * - Failing case
     - What the specification says
     - Status
     - Test
     - Result
   * - Taps change under a packet's tail. The filter's decision delay is 46 samples (23 outputs), so the last 23 outputs of a packet still need samples that arrive after the next packet's taps could be active.
     - The equalizer treats every sample outside the packet as zero. Output k uses samples 2k - 13 to 2k + 46 of its own packet, so all of a packet's outputs use its own taps, and a packet is finished only after it has ended. The shadow set becomes active at the packet's first output.
     - fixed in the specification
     - Every case, compared bit-exactly, with ``odd`` for odd lengths and the last packet ended by ``CTRL.FLUSH``.
     - Pass in every bench run, on the RTL and in gate simulation; the ``registers`` run plays ``odd``.
   * - A core reset in mid-packet hangs the block. Ingress resumes inside a packet, with no packet start or with half a word, so the buffer and the packet queue disagree and the equalizer waits for a packet end that never comes.
     - After a core reset, ingress accepts and discards samples until the next sample with ``s_axis_tuser`` set, which starts a new packet. A packet's first sample always starts a new buffer word, and ``s_axis_tready`` stays 0 for two cycles after the reset is released.
     - fixed in the specification
     - ``plain`` with a core reset of 150 ns alone, in mid-packet after an odd and an even number of samples, with traffic going on, and a register access in the first cycle after the reset.
     - Pass in both ``resets`` runs.
   * - A packet start that never gets taps stops the equalizer. A packet whose preamble is cut short, or whose estimate arrives while another waits, would have no taps, and the equalizer would wait for them forever.
     - Every accepted packet start gets exactly one tap result, in packet order. It gets new taps, or the current taps when its preamble was cut short or its estimate could not be held, and then ``ESTIMATE_DROPPED`` is set and ``DROP_COUNT`` counts it. The equalizer starts a packet as soon as its result is known.
     - fixed in the specification
     - ``short`` against its alternatives, with ``DROP_COUNT`` checked, and a flush during a preamble. Packets of exactly one preamble back to back at ``PERIODS`` = 3, because the next period sum starts 248 cycles after a preamble ends and the correlation takes 512.
     - Pass in the ``short`` run, which plays the packets again under random output backpressure, and in the ``flush`` run.
   * - A reset of one domain corrupts register data that the other side samples.
     - The block registers ``reg_req`` on ``reg_clk`` and, on the same edge, loads ``reg_we``, ``reg_addr`` and ``reg_wdata`` into ``reg_clk`` flops without reset, which hold them to the end of the transfer. The core executes from those flops in the cycle in which it first sees the synchronized request, so the data has a whole ``reg_clk`` cycle of set-up and no reset can change it. Read data is held in ``core_clk`` flops without reset, loaded once per transfer, and captured in ``reg_clk`` flops without reset. Each reset reaches the other side through a two-flop synchronizer and clears its handshake flops synchronously, so a transfer executes whole or not at all.
     - fixed in the specification and the RTL
     - The ``resets`` runs, with a core reset and a register reset of 150 ns started in each ``reg_clk`` cycle of a transfer, from random start states, and an access in the first cycle after each reset. The ``registers`` run, with every register compared afterwards.
     - Pass in both ``resets`` runs and the ``registers`` run; the sign-off crossings check passes 12 of 12 crossings.
   * - Clamping a bad pivot to the smallest value ruins the solution, because one LSB gives a huge reciprocal square root and saturates the whole column.
     - A pivot below the loading in mantissa units, a_m = min(32767, max(1, rs(a, e))), is set to a_m and counted in ``PIVOT_CLAMPED`` and ``CLAMP_COUNT``. Every pivot is then at least the loading that was added. The upper limit keeps a_m within the saturated diagonal when the loading is nearly the whole diagonal.
     - fixed in the specification
     - ``high_snr`` with no clamp, ``edge`` with 60 clamps on the all-zero packet, and ``high_snr`` again with ``LOAD_FLOOR`` 15 and ``NOISE_GAIN`` 0, whose clamped taps must match the model bit-exactly.
     - Pass in the ``high_snr`` run (``CLAMP_COUNT`` 0), the ``edge`` run (60 clamps) and the ``limits`` run, whose ``breakdown`` case clamps 48 pivots at the smallest loading floor, each matching the model bit-exactly. The bench has no run of ``high_snr`` with ``LOAD_FLOOR`` 15 and ``NOISE_GAIN`` 0; ``breakdown`` stands in for it.

Revision 1
----------

The plan of revision 1, a packet-done interrupt and a revision field made with spare cells on release 1.0's masks, was worked through against the released interface, the register unit, the constraints, the spare clusters and the sign-off configuration before the change was made. The interface specification (Revisions, and Where requests meet) gives the change, and the run record of revision 1 gives every figure below.

.. list-table::
   :header-rows: 1
   :widths: 24 7 27 21 21

   * - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - The spare flops have no scan input. Left off the chains, they take functional data while the chains shift, and the captured ``irq`` and read-data bit 4 become unknown, so faults in the new logic escape production test.
     - high
     - Each new flop takes its D through its cluster's ``mux2_2``, selected by a branch of the ``test_scan_en`` tree, and is stitched into a ``core_clk`` chain: ``IRQ_ENABLE`` bit 4 into chain 0 and ``PACKET_DONE`` into chain 3, the two chains of 3,499 flops, so every ``core_clk`` chain now has 3,500.
     - Scan shift through every chain of the changed netlist, and the checklist's chain trace, which follows a scan multiplexer on a flop's D.
     - Pass. Chains 0 and 3 have 3,500 flops, as every other ``core_clk`` chain. Scan shift passes through every chain of the changed netlist, and the checklist traces all eight chains with 24,578 scan enables.
   * - Hold on the new paths. A spare flop can sit on a clock leaf 0.3 ns earlier than the flops that it feeds, and the clusters hold no delay cell.
     - high
     - Clusters 73 and 75 were chosen by their flop's fast-corner clock arrival in release 1.0's sign-off timing (0.973 and 1.010 ns), against ``irq`` at 0.971 ns and ``read_hold[4]`` at 0.973 ns, so neither new flop launches ahead of the flop it feeds. Hold was timed on the planned connections before routing.
     - Hold slack of the changed endpoints in every mode and corner, before routing on placement estimates and after it in the whole sign-off run.
     - Pass. The smallest hold slack on a changed endpoint was +0.216 ns at fast on placement estimates, and +0.258 ns on the flow's extraction of the routed change. The whole sign-off run of the change gives +0.257 ns at fast at the least on a changed endpoint, and +0.047 ns over the die (release 1.0: +0.048 ns).
   * - The checklist counts every ``spare_*`` instance, so after the change it would report release 1.0's spare share and pitch, while the pitch around the used clusters passes 150 um.
     - medium
     - A spare counts as free only while its inputs are on its cluster's tie nets and no output is connected. The checklist gives free and used counts and the pitch for each cell type, and a pitch over 150 um stays in ``signoff/pending`` with its figure.
     - The checklist on the changed database, after its faulty layout with a used gate, a used flop and a driven output is rejected.
     - Open, as planned. 20 spares are used and 2,860 stay free (1.45% of the instances). The overall pitch is 181.2 um and each type's pitch 175 to 224 um, all listed in ``signoff/pending``. The faulty layout is rejected first.
   * - The project's antenna repair inserts diode cells, which replace fillers and change Activ, the implants and the contacts, so a metal-only change would break its own rule on the base layers.
     - high
     - The changed nets are routed without timing and without diodes, and an antenna on them is repaired by wiring alone: the router's metal bridges, then the net lifted to Metal4 and Metal5. The stage fails if its instance list differs from release 1.0's in anything but connections.
     - The routing stage's instance comparison and antenna check, sign-off's ``frozen`` check of the base layers, and the layer-by-layer comparison of the two GDS files.
     - Pass. No antenna violation on the changed nets, every instance equal to release 1.0's, sign-off's ``frozen`` check 9 of 9 with the base layers, and every layer below Metal1 identical in the GDS.
   * - Time. Rebuilding release 1.0, the change's whole sign-off run and a clean ``make signoff`` together take about 400 minutes, which leaves little of one session for the change itself.
     - medium
     - The change ends with its whole sign-off run on the session's build. A clean-checkout ``make eco-signoff`` and a release mark of revision 1 are separate work.
     - The run record of revision 1.
     - Closed by release 1.1. The change's own session ended before its whole sign-off run did. The next session ran ``make signoff`` as one command from a clean checkout of ``47e2350``: it rebuilt release 1.0 (24 of 24 files equal to its sums), built the change to the same products byte for byte, and gave SIGNOFF OPEN on the ``TM2.c`` tool row alone in 194 minutes (run record "Release 1.1: the release run").

The fault patches on the new logic (set-wins, the enable ignored or stuck, the revision reading 0 or 2, the event lost or late) each fail the bench, because the mutant draw, fixed by each expression's text, seldom reaches the new logic.
