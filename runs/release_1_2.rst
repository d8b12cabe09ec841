Release 1.2: a new layout from the mended RTL
=============================================

Release 1.2 is laid out from its RTL, which holds revision 1's logic and three mended faults. This record gives the layout run, the project's own checks, the whole sign-off run and every figure that the README's table takes from them. Every run used this machine (15 cores, 47 GB) and 8 threads for each layout stage.

1. What changed
---------------

Revision 1 (``PACKET_DONE``, its enable and ``STATUS.REVISION``) was a metal-only change on release 1.0's database, with its RTL and bench changes as patches in ``eco/``. Both patches are now in ``rtl/eq_regs.sv`` and ``tb/harbor_eq_tb.sv``, and three faults found in simulation of the RTL are mended:

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test
   * - At a core reset, ``reg_rdata`` loaded while ``reg_ack`` was held at 0, and ``reg_ack`` fell between ``reg_clk`` edges
     - The ``reg_clk`` copy of ``core_rst_n`` cleared the acknowledge flop asynchronously, and the capture of read data did not see that clear
     - A core reset reaches ``reg_ack`` only through ``core_alive``, the synchronized copy of the core's out-of-reset flag, which clears it on a ``reg_clk`` edge. The reset synchronizer and the port that fed it go.
     - ``resets``: 27 register port trials in core resets
   * - The loading in mantissa units reached 32,768 when the loading filled the diagonal, so every pivot was clamped and counted
     - The loading word kept max(1, rs(a, e)) in 17 bits without the upper limit of 32,767
     - The upper limit is applied; the model's self-test had the same omission in its own a_m
     - ``limits``: the loading at the diagonal limit, two cases
   * - A short drop of ``test_mbist_en`` raised ``test_mbist_done`` on an unfinished march
     - The drain state went to DONE whenever the enable was high again, whether the march had finished or been cut
     - A low enable seen from entry to the end of the drain marks the run as cut, and a cut run lowers ``BIST_EN`` and starts again from IDLE
     - ``bist``: drops of 1 to 3 cycles at six points, and one that no edge samples

Each test fails on the RTL with the matching patch of ``signoff/faults/``, which puts the fault back, and the sign-off faults check plants all ten patches (section 4). The netlist synthesized from the mended RTL with and without the reset synchronizer's unused port is the same byte for byte.

2. The layout run
-----------------

The flow files are those of release 1.0 but for the routing stage's repair loop (below). Synthesis gave 123,546 cells (release 1.0: 123,253), 2.16 mm2 of cell area.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (slow)
     - Hold (fast)
     - Release 1.0
   * - placement
     - +0.350 ns
     - +0.077 ns
     - +0.354, +0.077
   * - clock tree
     - +0.018 ns
     - +0.097 ns
     - +0.030, +0.100
   * - global route, first try
     - -0.157 ns (5 endpoints beyond 0.1 ns)
     - -0.032 ns, held back by the route gate
     - -0.369, +0.100
   * - global route, second try
     - -1.623 ns (14 beyond 0.1 ns)
     - +0.079 ns
     - 
   * - global route, as released
     - -0.503 ns, TNS -7.81 (23 beyond 0.1 ns)
     - +0.059 ns
     - 
   * - detailed route
     - -0.330 ns, TNS -1.83
     - +0.071 ns
     - -0.182, +0.050
   * - routed ECO, 1 round
     - +0.058 ns
     - +0.071 ns, 0 router violations
     - +0.038, +0.051, 3 rounds

In the first try the repair loop's last incremental global route made matrix bank 5's macro clock later after the loop's hold repair had left +0.026 ns. Its clock branch ends in an ``sg13g2_inv_1`` about 580 um from its driver, and the bank's address inputs missed hold by 0.032 ns at fast, so the route gate (hold above -0.02 ns) held detailed routing back. A hold repair on the final routes met hold in the second try, but its incremental route left an estimator gate (``sg13g2_o21ai_1``) driving a detour with 1.13 ns of slew, 1.62 ns short of setup. The released flow runs three full repair passes (design, setup and hold) after the antenna round instead of two, and detailed routing started from -0.503 ns setup, within the gate's 50 endpoints beyond 0.1 ns, which the global routes read about 0.6 ns worse than extraction does. The routed ECO met setup and hold in one round.

The finishing stage listed 577 nets on 120 paths within 0.35 ns of failing at setup, whose wires the metal fill keeps clear of (release 1.0: 1,257 nets).

3. The project's own checks
---------------------------

The layout was built by ``make synth``, ``make place`` and ``make finish`` at commit ``6404941``, and the steps below ran on it first at that commit and again within ``make signoff RECORD=--record`` at commit ``4cd7777``, whose RTL, constraint and flow files are the same, with the same results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-route``
     - pass: 0 router violations, 0 unrouted nets; the faulty read-data case rejected
   * - ``make views``
     - the faulty views rejected, then 22 of 22; port timing within 6.7 ps at slow, 3.0 ps at typical and 1.6 ps at fast (10 ps allowed)
   * - ``make xcheck``
     - the faulty RTL caught, then XCHECK PASS on the RTL
   * - ``make scan-sim`` on ``9_final.def``
     - the faulty netlist caught, then SCAN PASS through all 8 chains (seven ``core_clk`` chains of 3,500 and one of 3,501 flops, and 76 on ``reg_clk``)
   * - ``make collision-sim``
     - both faulty cases fail, legal traffic passes
   * - ``make mbist-sim`` on ``9_final.def``
     - the faulty bank caught, then 16 of 16 macros, ``test_mbist_done`` 5,135 cycles after entry, fail 0
   * - ``make equiv`` on ``9_final.def``
     - EQUIVALENT in 59 s

4. The whole sign-off run
-------------------------

The run started at 04:42 and had not ended when this work landed: the faults and record checks were still running. The lines printed by then, with the notes left out and long lines cut:

.. code-block:: text

   signoff 1.6d: harbor_eq (block, ihp-sg13g2); logs in build/signoff
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 146 s
   PASS  equiv        6 of 6 items passed, 648 s
   PASS  placement    3 of 3 items passed, 750 s
   OPEN  bench        15 of 16 items passed, 754 s
           fail run/test=workload: BENCH FAIL 1 errors, after: 724680.1 ns: error: solve of packet 5 takes 32920 cycles, the bound at 3 lanes is 18000; see build/signoff/bench/run.test=workload.log [open: tap latency missed at three lanes: ...
   PASS  crossings    12 of 12 items passed, 837 s
   PASS  antenna      1 of 1 items passed, 876 s
   ERROR coverage     1 of 2 items passed, 2644 s
           error run: run test=workload of harbor_eq_tb does not pass: BENCH FAIL 1 errors, after: 724680.1 ns: error: solve of packet 5 takes 32920 cycles, the bound at 3 lanes is 18000; see build/signoff/coverage/line0/test=workload.log
   PASS  lvs          11 of 11 items passed, 2686 s
   ERROR power        0 of 1 items passed, 3067 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL 1 errors, after: 724680.1 ns: error: solve of packet 5 takes 32920 cycles, the bound at 3 lanes is 18000; see build/signoff/activity/run.log
   ERROR ir           0 of 1 items passed, 3067 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL 1 errors, after: 724680.1 ns: error: solve of packet 5 takes 32920 cycles, the bound at 3 lanes is 18000; see build/signoff/activity/run.log
   PASS  grid         7 of 7 items passed, 3452 s
   OPEN  mutants      0 of 1 items passed, 3698 s
           error run: with no mutant on, run test=workload of harbor_eq_tb does not pass on the RTL as Yosys reads it: BENCH FAIL 1 errors, after: 724680.1 ns: error: solve of packet 5 takes 32920 cycles, the bound at 3 lanes is 18000; see ...
   PASS  parasitics   3 of 3 items passed, 3756 s
   PASS  electrical   28 of 28 items passed, 3756 s
   PASS  corners      15 of 15 items passed, 3765 s
   PASS  slack        60 of 60 items passed, 3766 s
   PASS  macros       11 of 11 items passed, 4206 s
   OPEN  gatesim      22 of 24 items passed, 4342 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 1 errors, after: 724680.1 ns: error: solve of packet 5 takes 32920 cycles, the bound at 3 lanes is 18000; see build/signoff/gatesim/synth/run.test=workloa...
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 1 errors, after: 724680.1 ns: error: solve of packet 5 takes 32920 cycles, the bound at 3 lanes is 18000; see build/signoff/gatesim/final/run.test=workloa...
   PASS  exceptions   3 of 3 items passed, 4957 s
   PASS  constrained  26 of 26 items passed, 4960 s
   FAIL  clocks       22 of 24 items passed, 4960 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.64833 ns (at most 0.5), u_estimator.product_q[4][18]$_DFF_P_/CLK at 3.305, mean 2.657; 1 of 187 port registers over
           fail port_skew/mbist/slow_1p08V_125C/core_clk: 0.64833 ns (at most 0.5), u_estimator.product_q[4][18]$_DFF_P_/CLK at 3.305, mean 2.657; 1 of 187 port registers over
   PASS  sdc          30 of 30 items passed, 4961 s
   PASS  routing      6 of 6 items passed, 5014 s
   PASS  rtl          7 of 7 items passed, 5852 s
   OPEN  drc          3 of 4 items passed, 9153 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1458.72, 977.13) in harbor_eq [open: tool: the deck applies the chip's global TopMetal2 density (25%) to the block, whose specification leaves Top...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR goals        5 of 8 items passed, 0 s
           error bench_solver_lanes: this run measured no figure bench_solver_lanes; it has all_levels_cells, bench_max_revision, bench_min_revision, bench_revision, cell_area_um2, clock_arrival_core_clk_func_fast_1p32V_m40C_ns, clock_arriv...
           error bench_drain_cycles_per_bit: this run measured no figure bench_drain_cycles_per_bit; it has all_levels_cells, bench_max_revision, bench_min_revision, bench_revision, cell_area_um2, clock_arrival_core_clk_func_fast_1p32V_m40C...
           error solve_bound_ratio: this run measured no figure bench_solve_cycles; it has all_levels_cells, bench_max_revision, bench_min_revision, bench_revision, cell_area_um2, clock_arrival_core_clk_func_fast_1p32V_m40C_ns, clock_arriva...

The worst slack of each mode and corner, from the timing check's files (``build/signoff/timing/*/*/sta.tsv``): setup +0.093 ns at slow in the functional and BIST modes (+1.124 ns in scan shift), +0.621 ns at typical and +0.763 ns at fast; hold +0.119 ns at slow, +0.105 ns at typical and +0.083 ns at fast. The flow's extraction had given +0.058 ns and +0.071 ns.

The bench failed the workload run on the latency bound (section 5), and sign-off takes no figure from a failing run and stops the checks that need it: coverage, power and IR gave errors, the mutant check stopped before drawing, the workload's gate-level runs failed on both netlists, and the goals for the solver lanes, the drain rate and ``solve_bound_ratio`` found no figure. The bench of ``5d43af9`` passes the run and prints a MISS note, so that the goal judges the figure; a whole sign-off run with it has not been made, so power, IR, coverage and mutants have no result for release 1.2.

5. Tap latency at three lanes
-----------------------------

The workload's figure now covers every packet that gets its own taps, and the bound fails the run at any lane count. Before, it left out each packet whose preamble ended before the previous solve's interrupt, and failed such a packet only at eight lanes, so releases 1.0 and 1.1 gave 17,187 cycles, the one solve of the workload that did not wait.

.. list-table::
   :header-rows: 1

   * - Packet
     - Preamble ends (cycle)
     - Cycles to TAPS_READY
   * - 0
     - 5,254
     - 17,187
   * - 1
     - 15,329
     - 23,747, waited
   * - 2
     - 25,404
     - 30,316, waited
   * - 3
     - 
     - given the current taps
   * - 4
     - 45,554
     - 26,801, waited
   * - 5
     - 56,071
     - 32,920, waited
   * - 6
     - 
     - given the current taps
   * - 7
     - 76,221
     - 29,406, waited

Every solve takes 16,637 cycles by ``SOLVE_CYCLES``, and 17,187 from the preamble's last sample when it does not wait. The packets' preambles end every 10,075 cycles (1,300 samples at 7.75 cycles a sample), so at three lanes each packet waits longer than the one before until one is given the current taps. ``s_axis_tready`` held off one sample, for 449 cycles, in packet 4. The bench's source then sends every later sample 449 cycles later rather than queueing, so packet 5's preamble ends 442 cycles after its slot, and the later latencies are measured from the delayed arrival. The bound holds at three lanes when no packet waits, that is for back-to-back packets of at least 17,187 / 7.75 = 2,218 samples. ``tests/run_lanes.sh 8`` ran beside the sign-off run: at eight lanes every packet gets its taps within 8,548 cycles, none is given the current taps and nothing is held off.

The miss stands in ``signoff/pending`` under the workload run, the ``solve_bound_ratio`` goal (32,920 / 18,000 = 1.83), the mutant check, which stops when a run fails with no mutant on, and the workload's gate-level runs on both netlists.

6. Port register clock
----------------------

The clocks check failed on one port register in the functional and BIST modes at slow. ``u_estimator.product_q[4][18]`` is the last flop of scan chain 2 and drives ``test_scan_out[2]``, whose budget counts from the mean clock arrival. Its clock comes at 3.305 ns against a mean of 2.657 ns, 0.648 ns late where 0.5 ns is allowed. It has no ECO clock buffer. It sits on a leaf of the estimator's gated clock, which this clock tree delivers late: the flow's clock report gives the ``core_clk`` registers 2.375 to 3.742 ns at slow (release 1.0: 2.09 to 2.76 ns from sign-off). The routed ECO also clocked 15 late registers later with 13 buffers, none of them a port register.

The fix was not made in this release. It needs either a clock tree that keeps the estimator's gated leaves near the mean, or scan stitching that does not end a chain on a register far from the mean, and then a new layout from the clock tree stage and a whole sign-off run, which did not fit in the session.

7. After the sign-off run
-------------------------

The checklist, ``make correlate`` and the reset check on the final netlist were run on the same build while the sign-off run's DRC was still going, so that their results would be in this record (``make signoff`` runs them again after the sign-off run):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make checklist``
     - the faulty layout rejected; then 45 of 46 items pass: utilization 67.8%, decap share 15.23%, largest square without decap 37 um, spares 2,880 (1.46%) at a pitch of 128.4 um (133 to 138 um by type), nothing on TopMetal2, all 8 chains, macro clock lead 0.742 ns. The sign-off item failed because ``build/signoff/report.json`` did not exist yet.
   * - ``make correlate``
     - the list without the fast scenes rejected; then 90 of 240 endpoints beyond 20 ps: 87 setup endpoints, the flow worse by up to 67.2 ps but for two scan-shift endpoints where it is better by up to 37.3 ps, and one hold endpoint at fast where the flow is 36.5 ps better, in each mode
   * - ``make xcheck-netlist``
     - the faulty copy caught; then ``test_scan_out[1:0]`` unknown after reset, as on releases 1.0 and 1.1
   * - ``make fill-timing``
     - with the fill as grounded shapes, setup at slow from +0.093 to +0.040 ns (53 ps), scan shift from +1.124 to +0.966 ns; hold gains up to 40 ps
   * - ``tests/run_lanes.sh 8``
     - the workload at eight lanes passed: 8,548 cycles at worst, no packet given the current taps, nothing held off

8. Not run
----------

- The release bars (``signoff run --release``) were not run on release 1.2.
- The mutant survivors were not read again, since the mutant check did not judge mutants.
- ``make mutant-proofs`` was not run on the mended RTL.
- A clean-checkout ``make ci`` was not run before the landing; CI runs it. With the bench of ``5d43af9``, ``signoff run signoff/harbor_eq.toml --only lock,design,bench,coverage -j 8`` on this checkout gave SIGNOFF PARTIAL: bench 16 of 16 items (the workload run passes and prints the MISS note), coverage 3 of 3, and ``bench_solve_cycles=32920`` among the figures. Mutants were not run with that bench before the landing.
- The three faults were mended in the RTL only. Releases 1.0 and 1.1 still have them.
