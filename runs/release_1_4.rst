Release 1.4: the register port after a core reset
=================================================

Release 1.4 mends a fault of the register port that releases 1.1 to 1.3 share, and is laid out again from synthesis. This record gives the fault, the mend and its tests, the two layout runs, the project's own checks, the whole sign-off run and every figure that the README's table takes from them. The same release also changes the bench's sample source, so that the tap latency miss is measured with a stream that keeps 10 Mbit/s. Every run used this machine (15 cores, 47 GB) and 8 threads for each layout stage.

1. The fault
------------

A read or write that is acknowledged and then held through a core reset is executed once more after the reset. When the requester drops ``reg_req`` on one of the first edges after ``core_rst_n`` rises, it has ended the transfer before that second execution is acknowledged. The acknowledge still passed ``u_ack_sync``, and when the requester raised the next request at once, ``ack_rise`` took the stale ``ack_synced`` for the new request's acknowledge. ``reg_ack`` then rose on the first edge after the edge that registered the request, and the capture loaded the earlier execution's ``read_hold``: a read of ``IRQ_ENABLE`` returned the value of ``ID``, or a read of ``ID`` returned ``PREAMBLE``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Why
   * - ``136ca0e``
     - A new flop, ``ack_armed``, arms a registered request once ``ack_synced`` is seen low at a ``reg_clk`` edge after the edge that registered it, and ``ack_rise`` needs it.
     - A stale acknowledge in ``ack_synced`` is then never taken by the next request. In normal use ``ack_synced`` is low there, so ``reg_ack`` still rises on the third edge.
   * - ``73a10c1``
     - ``ack_rise`` also needs the live ``reg_req``.
     - With the first change alone, the held request's second acknowledge could still rise on the very edge that registers the fall of ``reg_req``. A requester built from ``reg_clk`` flops sees ``reg_ack`` low at that edge and raises the next request at once, which then found ``reg_ack`` high and took the held read's data.
   * - ``a2b3476``
     - The ``resets`` run holds an acknowledged read or write of ``PREAMBLE`` through a core reset, lets the fall of ``reg_req`` be registered on each of the first seven edges after the release, at four ``core_clk`` phases, and raises reads of ``ID``, ``IRQ_ENABLE`` and ``PREAMBLE`` at once. It runs every trial with a requester that reads ``reg_ack`` after the edge and with one that decides on the value a ``reg_clk`` flop captures at the edge.
     - Each later transfer must be acknowledged on exactly the third edge after the edge that registers it and return its own register.
   * - ``9bdcc25``
     - The bench's sample source keeps its schedule through a hold-off: samples that come due while ``s_axis_tready`` is low queue behind the held one and follow it one a cycle.
     - The earlier source delayed every later sample by the time of a hold-off, so the workload ran below 10 Mbit/s after it and the later preambles ended late.

The register port is the only handshake between the clocks in the RTL. Both resets runs with 112 trials each, on the RTL at each commit:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``resets``, seed 3
     - ``resets``, seed 8
     - Other runs
   * - ``c079de5`` (release 1.3)
     - fail, 36 of 112 trials
     - fail, 42 of 112 trials
     - pass
   * - ``095d3c1`` (``ack_armed`` alone)
     - fail, 3 of 112 trials, all with the flop requester
     - fail, 10 of 112 trials, all with the flop requester
     - pass
   * - ``73a10c1``
     - pass
     - pass
     - pass

The first failing trial on ``095d3c1`` (seed 3):

.. code-block:: text

   971746.4 ns: error: held read, flop requester, core_clk quarter 2, fall of reg_req on edge 3 after the core reset: reg_ack of the held read rose on the edge that registers the fall of reg_req, where the flop requester sees it low and raises the next request
   971946.4 ns: error: ... ID reads 00000008, expected 48455131

The faults check of sign-off plants both earlier RTLs (``signoff/faults/reg_ack_stale_after_reset.patch`` and ``reg_ack_rise_after_drop.patch``). ``reg_ack_core_reset_clear.patch``, release 1.2's fault, was made again on the new RTL with the same change.

With the new source, the workload at three lanes gives:

.. list-table::
   :header-rows: 1

   * - Packet
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Cycles to its taps (interrupt)
     - 17,187
     - 23,747
     - 30,316
     - current taps
     - 26,801
     - 33,237
     - current taps
     - 29,848

``s_axis_tready`` holds the input off in 20 spells of 594 cycles in all, the longest 449 cycles, and up to 57 samples queue behind the held one. Packet 5's last preamble sample is taken 125 cycles after its due cycle, in the catch-up after the longest spell. The earlier source gave 32,920 cycles at worst and one spell. At eight lanes nothing is held off and every packet gets its taps within 8,548 cycles.

2. The layout runs
------------------

The flow ran from synthesis twice, at ``136ca0e`` and at ``73a10c1``. The first layout was complete to the views when the second part of the mend was found; of its own checks, equivalence (61 s), scan shift and the reset check on the final netlist were run (the last failed on ``test_scan_out[1:0]``), and it was not signed off. The second layout is the release.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (slow)
     - Hold (fast)
     - First layout (``136ca0e``)
     - Release 1.3
   * - placement
     - +0.111 ns
     - +0.077 ns
     - +0.308, +0.077
     - +0.350, +0.077
   * - clock tree
     - -0.064 ns
     - +0.100 ns
     - +0.044, +0.100
     - +0.095, +0.071
   * - global route
     - +0.039 ns
     - +0.101 ns
     - -1.396, +0.100
     - -0.227, +0.100
   * - detailed route
     - -0.284 ns, TNS -0.54
     - +0.064 ns, 0 violations
     - -0.109, +0.053
     - -0.575, +0.060
   * - routed ECO
     - +0.078 ns, 1 round
     - +0.064 ns, 0 router violations
     - +0.040, +0.053, 2 rounds
     - +0.058, +0.058, 2 rounds
   * - final database
     - +0.078 ns
     - +0.064 ns
     - +0.040, +0.053
     - +0.058, +0.058

Synthesis gave 123,359 cells (118,025 of logic) and 16 macros. The ECO gave 4 late registers 4 clock buffers. The finishing stage listed 681 nets on 97 paths within 0.35 ns of failing at setup, which the metal fill keeps clear of.

The scan stage chose these chain ends (``build/be/reports/scan_chains.txt``):

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - First flop
     - Last flop
   * - 0
     - ``core_clk``
     - 3,500
     - ``u_ingress.sample_q[9]``
     - ``u_estimator.difference_re_q[11]``
   * - 1
     - ``core_clk``
     - 3,500
     - ``u_solver.g_bank[6].u_bank.read_q[4]``
     - ``u_solver.g_bank[6].u_bank.read_q[6]``
   * - 2
     - ``core_clk``
     - 3,500
     - ``u_regs.noise_gain_q[21]``
     - ``u_reg_port.read_hold[17]``
   * - 3
     - ``core_clk``
     - 3,500
     - ``u_solver.g_q[657]``
     - ``u_solver.g_q[661]``
   * - 4
     - ``core_clk``
     - 3,500
     - ``u_solver.result_d[4]``
     - ``u_solver.g_bank[7].u_bank.read_q[24]``
   * - 5
     - ``core_clk``
     - 3,500
     - ``u_solver.u_crossbar.lane_read_data[62]``
     - ``u_solver.south_sum_q[26]``
   * - 6
     - ``core_clk``
     - 3,501
     - ``u_solver.south_sum_q[35]``
     - ``u_solver.south_sum_q[45]``
   * - 7
     - ``reg_clk``
     - 77
     - ``u_reg_port.hold_wdata[11]``
     - ``u_reg_port.rdata_q[31]``

The flow's clock report of the final database (``build/be/reports/final_clocks.txt``) gives the ``core_clk`` registers 2.179 to 2.762 ns at slow around a mean of 2.395 ns, and the macro clock pins 1.739 ns on average, so the macros lead by 0.656 ns at slow and 0.323 ns at fast.

The pictures of the final layout, drawn by ``make run-images`` and ``make final-image`` from ``9_final.def``: each unit's cells, and the congestion of the routing stage's global routes.

.. image:: images/release_1_4_units.png

.. image:: images/release_1_4_congestion.png

3. The project's own checks
---------------------------

The steps of ``make signoff`` were run by their own targets. The layout targets (``make synth cells place finish check-route views``, 8 threads) ran first; then the whole sign-off run started as soon as the GDS was written, and the other steps ran beside it:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-place-slack check-floorplan sram-nets-place``
     - the faulty cases rejected; then 12 of 12 placement slack figures (setup +0.111 ns at slow, hold +0.077 ns at fast), the floorplan and the read-data loads pass
   * - ``make check-route``
     - pass: 8 of 8, 0 router violations, 0 unrouted nets; the faulty read-data case rejected
   * - ``make views``
     - the faulty views rejected, then 22 of 22; port timing within 9.9 ps at slow, 7.0 ps at typical and 3.7 ps at fast (10 ps allowed)
   * - ``make xcheck``
     - the faulty RTL caught, then XCHECK PASS on the RTL
   * - ``make scan-sim`` on ``9_final.def``
     - the faulty netlist caught, then SCAN PASS through all 8 chains (3,500 flops in chains 0 to 5, 3,501 in chain 6, 77 in chain 7)
   * - ``make collision-sim``
     - both faulty cases fail, legal traffic passes
   * - ``make mbist-sim`` on ``9_final.def``
     - the faulty bank caught, then 16 of 16 macros, ``test_mbist_done`` 5,135 cycles after entry, fail 0
   * - ``make equiv`` on ``9_final.def``
     - EQUIVALENT in 83 s
   * - ``make fill-timing`` (beside the run)
     - with the fill as grounded shapes, setup at slow from +0.164 to +0.088 ns (76 ps), scan shift from +0.986 to +0.873 ns; hold at fast from +0.062 to +0.069 ns
   * - ``tests/run_lanes.sh 8`` (beside the run)
     - the workload at eight lanes passed: 8,548 cycles at worst, no packet given the current taps, nothing held off


4. The whole sign-off run
-------------------------

``signoff run signoff/harbor_eq.toml -j 8 --out build/signoff --record`` started at 20:28 and ended at 23:29 (181 minutes), with the steps of section 3 beside it. Its lines, with the notes left out and long lines cut:

.. code-block:: text

   signoff 1.6d: harbor_eq (block, ihp-sg13g2); logs in /var/cache/harbor_eq/build/signoff
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 132 s
   PASS  placement    3 of 3 items passed, 750 s
   PASS  equiv        6 of 6 items passed, 751 s
   PASS  antenna      1 of 1 items passed, 854 s
   PASS  crossings    12 of 12 items passed, 939 s
   PASS  grid         7 of 7 items passed, 2389 s
   PASS  coverage     3 of 3 items passed, 2638 s
   PASS  bench        16 of 16 items passed, 2638 s
   PASS  parasitics   3 of 3 items passed, 3676 s
   PASS  electrical   28 of 28 items passed, 3676 s
   PASS  corners      15 of 15 items passed, 3683 s
   PASS  slack        60 of 60 items passed, 3685 s
   PASS  lvs          11 of 11 items passed, 3880 s
   PASS  routing      6 of 6 items passed, 4469 s
   PASS  macros       11 of 11 items passed, 4536 s
   PASS  gatesim      24 of 24 items passed, 4539 s
   PASS  power        4 of 4 items passed, 4613 s
   PASS  exceptions   3 of 3 items passed, 4824 s
   PASS  clocks       24 of 24 items passed, 4826 s
   PASS  constrained  26 of 26 items passed, 4826 s
   PASS  sdc          30 of 30 items passed, 4826 s
   PASS  ir           2 of 2 items passed, 5074 s
   PASS  mutants      2 of 2 items passed, 5631 s
   PASS  rtl          7 of 7 items passed, 5915 s
   OPEN  drc          3 of 4 items passed, 8342 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1458.72, 977.13) in harbor_eq [open: tool: the deck applies the chip's global T
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        8 of 9 items passed, 0 s
           fail solve_bound_ratio: 1.8465 (at most 1) [open: tap latency missed at three lanes: the workload (eight back-to-back packets of 1,300 samples at 10 Mbit/s, from 
   PASS  faults       12 of 12 items passed, 2504 s
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   figures: bench_solver_lanes=3 bench_solve_cycles=33237 bench_current_taps_packets=2 bench_held_off_spells=20 bench_held_off_cycles=594 bench_held_off_longest_cycles=449 b
   SIGNOFF OPEN harbor_eq (not signed off): 28 passed; open: drc, goals; not applicable: frozen, rebuilt, levels, record

The figures behind the README's table, from ``build/signoff/report.json`` and the timing check's files (``build/signoff/timing/*/*/sta.tsv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup
     - +0.164 ns at slow in the functional and BIST modes (``u_fir.g_lane[0].u_lane.im_sum_q[13]``), +0.986 ns in scan shift, +0.584 ns at typical, +0.739 ns at fast
   * - Hold
     - +0.062 ns at fast (``u_fir.g_lane[2].u_lane.sample_q[19]``, its scan input), +0.080 ns at typical, +0.090 ns at slow
   * - Clock insertion
     - ``core_clk`` registers 2.183 to 2.762 ns at slow around a mean of 2.397 ns, 0.949 to 1.323 ns at fast around 1.051 ns; ``reg_clk`` 0.805 to 0.995 ns at slow (``make clock-insertion``)
   * - Power
     - 148.96 mW at the workload's peak (slow corner): clock 29.75 mW, macros 14.14 mW, leakage 0.19 mW
   * - IR drop
     - VDD 0.444% (4.80 mV), VSS 0.354% (3.82 mV), at most 1% at peak
   * - Coverage
     - lines 99.504%, branches 98.826%
   * - Mutants
     - 87% of 30 (26 caught, 5 more proved equivalent), control 100% of 20 (1 more proved equivalent); alive: 8, 14, 17 and 34 (``build/signoff/mutants/mutants.csv``)
   * - Faults
     - 12 of 12 patches fail the bench, the two new ones in both ``resets`` runs
   * - Goals
     - 8 of 9; ``solve_bound_ratio`` 1.8465 (pending)
   * - Cell area, wire
     - 2,869,441 um2 of cells; 9.14 m of wire

The record check wrote the run's figures to ``runs/signoff.csv``, renewing the ``harbor_eq`` rows of release 1.3's run. The rtl check proved all but 200 of its 79,514 compare points, which rest on 20,000 random cycles.

5. After the sign-off run
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make checklist``
     - the faulty layout rejected; then 48 of 48 pass: utilization 67.4%, decap share 15.57%, largest square without decap 45 um, spares 2,880 (1.47%) at a pitch of 128.8 um (131 to 135 um by type), macro clock lead 0.656 ns at slow, nothing on TopMetal2, all 8 chains, the sign-off DRC, LVS and antenna items
   * - ``make correlate``
     - the list without the fast scenes rejected; then 56 of 240 endpoints beyond 20 ps: 20 in each of the functional and BIST modes and 16 in scan shift, all setup at slow, the flow worse by up to 80.6 ps; every hold endpoint within 17.2 ps
   * - ``make xcheck-netlist``
     - the faulty copy caught; then ``test_scan_out[1:0]`` unknown after reset. Chains 0 and 1 end on ``u_estimator.difference_re_q[11]`` and ``u_solver.g_bank[6].u_bank.read_q[6]``, which have no functional reset and are not loaded by the check's traffic.
   * - ``make clock-insertion``, ``make feed-currents``
     - the faulty cases rejected; the register insertion and the feed-point currents of the integration notes

``make correlate`` and ``make xcheck-netlist`` were run as soon as their inputs were written, before the run ended; the checklist, which reads the run's report, after it. The two misses stand in ``signoff/pending`` as project rows (``correlate_setup_slow``, ``xcheck_netlist_test_scan_out``), whose keys name no check of the sign-off command.

6. Not run, and weaknesses
--------------------------

- The release bars (``signoff run --release``) were not run; they would fail on the pending rows.
- ``make signoff`` was not run as one command. Its steps ran by their own targets, in the order given in section 3, with the same commands and thread counts, so that the sign-off run could start while the views and simulations ran.
- The first layout of this release (``136ca0e``) was not signed off; its views were built and it passed equivalence and scan shift, and it is superseded.
- ``make mutant-proofs`` was not run. Mutant 17 of this draw is new: ``~ack_q`` stuck at 1 in ``ack_rise``. By reading, it only reloads ``rdata_q`` with an unchanged ``read_hold`` while ``reg_ack`` is already high, because ``read_hold`` changes only when the core executes a transfer, which needs ``core_ack`` low, and the acknowledge is cleared before that after a core reset of the specified length. This was not proved.
- The mend relies on the core's acknowledge being low at some ``reg_clk`` edge between two executions, which holds at 155 MHz and 20 MHz because the requester keeps ``reg_req`` low for at least one edge. Other clock ratios were not simulated.
- The bench's sweep found the second part of the fault only with the flop requester, in 3 and 10 of 112 trials on the two seeds, so a similar fault could escape on other seeds.
- The scan stitching's reset test was not mended, so ``test_scan_out[1:0]`` stay unknown after reset on the final netlist (section 5).

7. CI
-----

A clean-clone run of ``.ci/run`` was not made for this release before it landed; the last one, of ``62eccd4`` (release 1.3), passed in 5,383 s with an empty HOME. The commits since change the RTL of the register port, the bench, the faults list, documents and records, and the layout targets that ``make ci`` runs were run on this build with the same Makefile.

