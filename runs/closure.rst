Closure: the flow timed as sign-off times, the routed ECO, and the third full pass
==================================================================================

This record takes the misses of the second whole sign-off run (setup -0.321 ns on lane 2's crossbar read, matrix bank 2's ``A_DOUT[10]`` at 70.71 fF against 64 fF, and ``TM2.c``) class by class. Every run below used 8 threads. The third full pass was built from commit ``4ea9b97`` of the flow files on the unchanged netlist of the frozen RTL (123,253 cells).

1. Timing correlation
---------------------

Sign-off extracts the final layout with the kit's rules file, sets the resistance of each via cut (Cont 22 ohm, Via1 to Via4 20, TopVia1 4, TopVia2 2.2), and writes the slow corner's SPEF with a capacitance unit of 1.12 pF and the fast corner's with 0.88 pF. So every capacitance is 12% above nominal at slow and 12% below at fast. The flow had timed every corner on the nominal rules, and its estimates at placement and global routing took the platform's nominal values with 2 ohm vias.

All three comparisons were made on the second pass's final layout, with the endpoint slack of sign-off's own timing run (``sta.tsv`` of each mode and corner). ``make correlate`` (``scripts/correlate.py``) takes the 20 worst setup and hold endpoints of each mode and corner and compares them within 20 ps.

.. list-table::
   :header-rows: 1

   * - Flow timing
     - func slow setup, worst
     - Largest difference over the 240 endpoints
     - Beyond 20 ps
   * - nominal rules at every corner (the second pass's flow)
     - +0.038 ns (sign-off -0.321 ns)
     - 359 ps
     - most of them
   * - the router's extraction with sign-off's via resistances and factors (``flow/parasitics.tcl``)
     - -0.347 ns
     - 70 ps, slow setup; 15 ps elsewhere
     - 54
   * - the flow's timer on sign-off's own SPEF files
     - -0.321 ns
     - 3.1 ps at slow, 12.3 ps at fast
     - 0

So the timer agrees with sign-off once the parasitics agree, and what is left is the extraction. The router's extraction gives the same capacitance on large nets (median ratio 0.998 over the 2,000 largest) and 7.7% more on the median net (148,177 nets compared), so on paths of many short nets it reads slow setup 15 to 70 ps worse than sign-off, and never better. Derates, annotation coverage and clock latency showed no difference once the SPEF was shared. The flow keeps its own extraction with the corner factors at every stage after routing, which errs on the safe side at slow, and reads fast hold within 15 ps. Estimates at placement and on the global routes take the same factors on the platform's per-layer values and 20 ohm vias.

The cause of that 7.7% was found on the closing build (section 8). The closing ``9_final.def`` was read from the DEF into the router and into OpenROAD, and each extracted it with the same rules file and via resistances and nothing else. OpenROAD's SPEF, written with the slow corner's 1.12 pF unit, equals sign-off's slow SPEF on every one of 155,638 nets. The router's SPEF of the same DEF equals its SPEF of its own final database on every net, so nothing in the database explains it. Against OpenROAD's, the router's extraction gives 2.9% more capacitance in total, 7.8% more on the median net, 13% more on the median net under 3 fF, and at most 2.23 times as much. The difference therefore lies in the router's extractor, not in the flow's settings, and ``make correlate`` keeps failing its 20 ps bound on the safe side until the flow extracts with OpenROAD. The router and OpenROAD cannot read each other's databases (their schemas differ), so that change needs a DEF written and read back in every ECO round. It was not made in this pass.

2. Setup on lane 2's crossbar read
----------------------------------

In the second pass the path ran from ``u_solver.g_lane[2].u_lane.w_q[2][40]`` through the crossbar to ``lane_read_data[83]``. Sign-off's report shows its cause: an ``a22oi_1`` drives 168 fF across the middle bank rows at 2.21 ns of slew (1.80 ns of delay), and a ``nand4_1`` after it 62 fF at 1.48 ns. The flow's nominal extraction read the same path at +0.038 ns, so no repair touched it. The path needs no register stage: with each corner timed at sign-off's RC, the ECO of section 4 buffered that net on the second pass's routed layout, and sign-off's ``--only slack,electrical`` on the result read this endpoint at +0.180 ns (was -0.321 ns), with setup +0.071 ns over the die. The RTL, the read-modify-write check and ``FIGURE solve_cycles`` (17,187 cycles against 18,000) are unchanged.

3. SRAM read-data nets
----------------------

Placement left the matrix banks' read registers up to 900 um from their macros, beside the logic they feed, and repair then buffered the read-data nets. Placement now puts each macro's read registers in the second and third row beyond its pin edge, under their pins, fixed during global placement, and afterwards held by a region (matrix banks) or by their channel fence (buffer banks). ``scripts/sram_read_nets.py`` reports each macro's longest read-data net and its load at slow, and fails above 75% of the pin's ``max_capacitance`` (48 of 64 fF), with half-perimeter times 0.26 fF/um on a placement and the corner SPEF after routing. CI and ``make signoff`` run it on the placement and on the ECO's layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst read-data load at slow
     - Macros over 48 fF
   * - second pass, final, sign-off's SPEF
     - 70.71 fF, matrix bank 2 ``A_DOUT[10]``, 307 um to a ``buf_8``
     - 3
   * - third pass, placement (half-perimeter)
     - 20.5 fF, buffer bank 3 ``A_DOUT[47]``, 69 um
     - 0
   * - third pass, after the ECO
     - see the sign-off run below
     - 0

Three placements were needed. With the registers moved after global placement, legalization displaced cells by up to 565 um and setup read -1.871 ns at placement. Regions created before global placement crashed the placer (an index out of bounds in its region table), so they are now made after it. With the registers fixed during global placement, legalization still drew a BIST enable chain of buffers to buffer bank 6's pins and piled it at the end of its fence, 595 um away (-1.633 ns). The cells on a fenced bank's pins now join the fence, and timing is repaired once more after legalization: +0.354 ns at placement, against -0.654 ns in the second pass.

4. A routed ECO stage
---------------------

The router's own routed repair checks after each round that the rows can still be filled, and in the second pass that check failed after every round on a one-site gap between ``scan_in_buf_5`` and ``scan_in_buf_6`` at (1,676.64, 11.34) um, which the final stage fills with the kit's one-site filler. ``flow/eco.tcl`` replaces it, on the routed database: it repairs the antennas that routing left, and then in rounds it extracts, reads the corner SPEF files, repairs slew, load, setup and hold, gives late registers a later clock where their paths can pay for it, legalizes, routes the changed nets incrementally and repairs their antennas. It ends when timing is met or a round gains nothing, and fails on any router violation.

On the second pass's routed layout, the miss above:

.. code-block:: text

   round 0: setup -0.347 ns, hold 0.045 ns, 1 pins over limits
   round 1: setup -0.000 ns, hold 0.045 ns, 0 pins over limits
   round 2: setup 0.005 ns, hold 0.045 ns, 0 pins over limits
   eco: 0 router violations after 4 rounds          (4 min 20 s, 25.6 GB)

   signoff --only slack,electrical -D layout=...:   setup_slack_ns=0.070903 hold_slack_ns=0.034944,
   no pin over its limit; both fail only on their pending rows, which nothing fails under any more

On the third pass's routed layout, where repair took back every step on 21 bits of the solver's gather register (25 gates from ``forward_d[9]``, whose clock came 0.24 ns after the gather register's):

.. code-block:: text

   round 0: setup -0.182 ns, hold 0.050 ns, 0 pins over limits
   eco: 27 late registers on 15 clock nets clocked later by 26 buffers
   round 1: setup 0.028 ns, hold 0.051 ns, 0 pins over limits
   eco: 3 late registers on 3 clock nets clocked later by 3 buffers
   round 2: setup 0.038 ns, hold 0.051 ns, 0 pins over limits
   eco: round 3 changed no cell, so the repair ends
   eco: 0 router violations after 3 rounds

Two earlier forms of the ECO on that layout are kept as failures: the first repaired antennas after its timing round, which rerouted 96 nets and lost 22 ps; the second stopped before routing when a round changed no cell, and left 1,022 nets without wires, because a repair that takes its steps back still removes them. The router's clock tree repair with 0.3 ns of useful skew was tried once on the same layout and changed nothing.

5. Metal fill and timing
------------------------

Sign-off extracts the DEF, which has no metal fill. ``make fill-timing`` brings the fill into an extraction: ``scripts/fill_def.py`` takes the fill shapes of Metal1 to TopMetal1 from the filled GDS and writes a copy of the final DEF with them on one grounded special net, since the extraction skips a DEF's fill section (on a small test DEF one wire read 5.40 fF with no fill, 5.40 fF with a fill section, 11.27 fF with the shapes on a grounded net). Floating fill could not be modelled: with each piece a net of its own, the extraction lumped every coupling to ground. Grounded fill counts the whole wire-to-fill capacitance as load, so the change it gives is an upper bound. Both layouts are then extracted and timed as sign-off does; the unfilled SPEF files of the second pass came out identical to sign-off's, and so did its worst slack in all six modes and corners.

On the second pass's final layout (828,511 fill shapes), the upper bound was:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Worst slack without fill
     - With grounded fill
     - Change
   * - func and mbist, slow, setup
     - -0.321 ns
     - -0.511 ns
     - -190 ps (mean -141 ps on the 20 worst endpoints)
   * - func and mbist, fast, setup
     - +0.704 ns
     - +0.691 ns
     - -14 ps
   * - every mode, hold, slow and fast
     - 
     - 
     - +10 ps
   * - scan_shift, slow, setup
     - +1.504 ns
     - +1.424 ns
     - -81 ps

Total capacitance rose 8.4%, the median net 6.8%. Two thirds of the setup loss and 85% of the added capacitance came from the Metal2 to Metal4 rectangles laid along the routing direction 0.42 um from the wires (a diagnosis run without them lost 63 ps, and fails the density rules). The worst path of that layout ran through gates at 1.5 to 2.2 ns of slew, which the fill's load slowed most.

6. The project's own checks
---------------------------

* **Density windows.** ``scripts/checklist.py`` now takes the deck's windows: 800 um at a 400 um step from the die's south-west corner, plus a column and a row that end on the east and north edges, with the kit's own rule values. The die has 28 windows a layer, 10 on those edges. On the second pass's layout Metal2's lowest window became 35.2% (the east-edge window at x 2,117.44 um), against 35.7% on the old 200 um grid. The faulty die of ``tests/cases/checklist`` has east and north edge windows at 23.6% (Metal3) and 21.9% (Metal4) whose global densities pass; the old script passed them and the new one fails both.
* **Surviving mutants.** The three survivors (8, 13 and 34 of the draw) were read against the RTL, and none changes an output, so no test can catch them; the design and the draw stay. Mutant 8 inverts bit 18 of ``value`` in ``value > 2^41-1``, which only bits 47:41 decide: a SAT proof with Yosys showed the two comparisons equal, and the same proof with 2^41-2 as the constant finds a difference. Mutant 34 turns 59 into 63 in ``position_of``; evaluating the package's ``round_table`` at every lane count from 3 to 8 gives position 0 for both, so ``waited_position`` never changes. Mutant 13 holds ``write_q`` at 1, which only writes again the tap word that already holds ``write_data_q``; the differences lie before the first write, or in a write that a reset cuts short, and the FIR takes its taps as zero until a full solution is swapped in. Mutants 13 and 34 rest on that reading and evaluation, not on a proof. The mutant check passed again with the new macro model (27 of 30, 20 of 20 in control).
* **Two-port collisions.** ``tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv`` wraps the kit's two-port array and fails on a read and a write of one address on edges of the two ports less than 1 ns apart, functional or BIST, once the bench has seen the core reset. Every bench run on the RTL (sign-off's bench, coverage and mutants) and on netlists (sign-off's gate simulation, and the simulator's runs of the BIST and scan targets) takes it, and the bench fails unless all eight checked models are present. ``make collision-sim`` shows it failing on a functional and a BIST collision of one bank. It compares edges in zero-delay simulation, so it would not see port clocks more than 1 ns apart in a timed run.
* **Scan chains after the ECO.** The checklist's item for each chain requires its flops on one clock. ``make scan-sim`` on the third pass's final DEF shifted all eight chains (3,499 to 3,500 flops on ``core_clk`` and 78 on ``reg_clk``) after rejecting its faulty copy. The ECO adds clock buffers only in front of single registers, and no register changes its clock.
* **Memory BIST on a netlist.** ``make mbist-sim`` runs the interface page's ``mbist`` sequence. On the third pass's final DEF, the faulty copy (bit 17 of matrix bank 5's read data stuck at 1) failed on that macro alone, and the real netlist passed on all 16 macros, with ``test_mbist_done`` 5,135 cycles after entry and ``test_mbist_fail`` 0.

On the third pass's final layout (``make fill-timing``, 957 s with two jobs), the bound is smaller, since the ECO left no gate at such slews:

.. code-block:: text

   mode       corner check        WNS   filled   change        TNS     filled  failing  filled
   func       slow   setup      0.145   -0.018   -0.163      0.000     -0.027        0       2
   func       slow   hold       0.173    0.197    0.023      0.000      0.000        0       0
   func       fast   setup      0.726    0.722   -0.004      0.000      0.000        0       0
   func       fast   hold       0.048    0.054    0.006      0.000      0.000        0       0
   scan_shift slow   setup      1.477    1.417   -0.059      0.000      0.000        0       0
   scan_shift fast   hold       0.047    0.054    0.006      0.000      0.000        0       0
   mbist      slow   setup      0.145   -0.018   -0.163      0.000     -0.027        0       2

   func       slow   setup, 20 worst endpoints without fill: mean -41.2 ps, largest loss -169.4 ps

The worst endpoint with grounded fill is ``u_solver.u_crossbar.lane_read_data[74]`` (-0.018 ns), another bit of the crossbar read that crosses the middle bank rows. Hold only gains. The comparison script then stopped with an error on a hold endpoint that the filled run does not list (``u_solver.g_bank[6].u_bank.u_macro/B_DIN[6]``), so the per-endpoint tables of hold were not written; the summary above was.

So the flow's setup margin against sign-off on this layout is 145 ps, and the upper bound of the fill's cost is 163 ps: the margin does not cover the bound, by 18 ps on two endpoints. Floating fill costs less than grounded fill, by an amount that this extraction cannot give. This stays open: the next steps are a wider gap between the routing-direction fill rectangles and the wires of the crossbar read, or a setup target of the ECO at least the bound.

The closing build (section 8) keeps the fill away from the wires that matter. The finishing stage lists the nets of every path that comes within 0.35 ns of failing at setup in any mode and corner by the flow's own timing: 1,257 nets on 239 paths, the clock roots among them. ``scripts/critical_wires.py`` writes their routed wires from ``9_final.def`` to a GDS of their own (12,071 shapes on Metal2 to Metal5, about 17,000 um2). ``scripts/gds_fill.py`` then keeps its fill 1.5 um from those wires on their own layer, against 0.42 um from other wires, and 0.42 um clear of them on the layers above and below. Paths beyond 0.35 ns keep the dense fill, because the bound on their loss (at most 0.19 ns so far, on the worst path of the second pass) leaves them positive once the flow's pessimism of up to 0.1 ns is counted. ``make fill-timing`` on the closing build (with ``make -j2``):

.. code-block:: text

   mode       corner check        WNS   filled   change        TNS     filled  failing  filled
   func       slow   setup      0.145    0.102   -0.043      0.000      0.000        0       0
   func       slow   hold       0.173    0.168   -0.005      0.000      0.000        0       0
   func       fast   setup      0.726    0.724   -0.002      0.000      0.000        0       0
   func       fast   hold       0.048    0.054    0.006      0.000      0.000        0       0
   scan_shift slow   setup      1.477    1.417   -0.059      0.000      0.000        0       0
   scan_shift fast   hold       0.047    0.054    0.006      0.000      0.000        0       0
   mbist      slow   setup      0.145    0.102   -0.043      0.000      0.000        0       0

   func slow setup, 20 worst endpoints without fill: mean -9.2 ps, largest loss -49.6 ps
     0.152 -> 0.102 ns  u_solver.u_crossbar.lane_read_data[74]   (was 0.145 -> -0.018 ns on the third pass's fill)
   all 155,638 nets at slow: 1,663.30 pF without fill, 1,795.50 pF with it (+7.9%)

The upper bound of the fill's cost at slow setup fell from 163 to 43 ps, against a sign-off margin of 145 ps, so grounded fill still leaves +0.102 ns. Hold at fast gains 6 ps on its worst endpoint; at slow, hold loses up to 14 ps on endpoints with at least 0.17 ns of slack. The comparison script no longer stops on an endpoint that the filled run does not list: it counts it at the highest slack listed and marks the change as a lower bound. The fill still passes every density rule of the deck and of the checklist (Metal2 38.0%, Metal3 39.0%, Metal4 44.2% of the die; lowest 800 um windows 34.8%, 34.7% and 39.0%).

7. The whole sign-off run
-------------------------

``signoff run signoff/harbor_eq.toml -j 8 --record`` on the third pass's final layout took 96 minutes:

.. code-block:: text

   SIGNOFF OPEN harbor_eq (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  drc   3 of 4 items passed: fail rule/TM2.c ... [open: tool: ...]
   figures: setup_slack_ns=0.14533 hold_slack_ns=0.0475 power_mw=147.95 die_aspect_ratio=1.4929 cell_area_um2=2.874e+06

Against the second whole run, setup went from -0.321 to +0.145 ns, the read-data load from 70.71 fF over its limit to no pin over any limit, and the stale rows are gone; IR at peak is 0.51% on VDD and 0.40% on VSS. ``make checklist`` then passed 41 of 41 items, after failing the faulty layout on its 34 planted faults. ``make correlate`` failed on 99 of 240 endpoints, all setup, with the flow worse by up to 104 ps, as section 1 explains.

8. The closing build
--------------------

The closing build was made in an empty build folder on this machine with 8 threads (``make finish THREADS=8``), from the frozen RTL and the flow files of commit ``edce2d3``, which differs from the third pass's ``9d14fd2`` only in the fill of section 5. Every stage up to the ECO repeated the third pass exactly: placement +0.354 ns, routing -0.182 ns, and the ECO's three rounds to +0.038 ns setup and +0.051 ns hold at fast with 0 router violations. Synthesis to the ECO took about 100 minutes, the finishing stage 30, of which 27 were the fill.

On that build, one target at a time:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make check-route``
     - pass: no router violation, no unrouted net, every read-data net within its margin
   * - ``make views``
     - pass, 22 of 22 comparisons after rejecting the faulty views; port timing within 5.4 ps (slow), 2.1 ps (typical) and 1.4 ps (fast) of the extracted layout
   * - ``make xcheck``, ``make scan-sim``, ``make collision-sim``
     - pass; all 8 chains shifted on the final netlist
   * - ``make mbist-sim`` on ``9_final.def``
     - pass, 16 of 16 macros, ``test_mbist_done`` after 5,135 cycles, ``test_mbist_fail`` 0; the faulty copy fails on matrix bank 5 alone
   * - ``make equiv`` on ``9_final.def``
     - proved equal to the RTL in 58 s
   * - ``signoff run signoff/harbor_eq.toml -j 8 --out build/signoff --record``
     - SIGNOFF OPEN, below
   * - ``make checklist``
     - 41 of 41 pass, after the faulty layout failed on its 34 planted faults
   * - ``make correlate``
     - fails: 99 of 240 endpoints beyond 20 ps, all setup (59 at slow, 40 at fast), the flow worse by up to 103.9 ps (section 1)
   * - ``make fill-timing``
     - upper bound of the fill's cost 43 ps at slow setup (section 5)
   * - ``tests/run_lanes.sh 8``
     - the workload at eight lanes passes, ``FIGURE solve_cycles`` 8,548

These are the steps of ``make signoff``, run as separate commands on one build; ``make signoff`` itself was not run as one command from a clean checkout.

The whole sign-off run took 121 minutes, most of it in drc (119 minutes, the extra rules included):

.. code-block:: text

   signoff 1.6d, verdict OPEN: 28 passed, 5 not applicable (frozen, rebuilt, levels, faults, record), 1 open
   OPEN  drc   rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1458.72, 977.13)
   setup_slack_ns 0.145335 (func and mbist, slow)   hold_slack_ns 0.0475 (scan_shift, fast)
   power_mw 147.95   ir_drop_pct 0.510 (5.511 mV)   die_aspect_ratio 1.4929   cell_area_um2 2,873,993
   router_violations 0

``TM2.c`` was judged again with sign-off 1.6d and still fails: the deck applies the chip's global TopMetal2 density to a block that leaves TopMetal2 to the chip. It stays the one row of ``signoff/pending``, whose reason starts with 'tool:', and the checklist's item 'nothing on TopMetal2' (0.0 um2) stands in for it. ``runs/signoff.csv`` was written again by ``--record`` with the same figures as the third pass.

The release bars were run once on the same build, ``signoff run signoff/harbor_eq.toml --release -j 8 --out build/release`` (66 minutes):

.. code-block:: text

   SIGNOFF FAIL harbor_eq (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults
   FAIL  drc   3 of 4 items passed: fail rule/TM2.c, 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1458.72, 977.13)
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record  22 of 22 items passed
   figures: setup_slack_ns=0.14533 hold_slack_ns=0.0475 power_mw=147.95 die_aspect_ratio=1.4929

A release lets no item stand as pending, so the 'tool:' row fails it. Every other check passed, with the same figures as the whole run.

9. The release run
------------------

``make signoff`` was run as one command on this machine, from a clean clone of commit ``5eb76ee`` with an empty build folder, and took 208 minutes (started 19:30, ended 22:58 on 2026-12-24, 8 threads for every layout stage). ``5eb76ee`` differs from the closing build's files only in the ``signoff`` target, which now runs ``make fill-timing`` and ``tests/run_lanes.sh 8`` one after the other beside the sign-off run, with their output in ``build/signoff_side.log``.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - synthesis and cell count
     - 3
     - 123,253 cells, netlist identical to the closing build's
   * - placement to the routed ECO
     - 33
     - every DEF from ``4_scan.def`` to ``8_eco.def`` identical to the closing build's
   * - finishing stage and fill
     - 29
     - ``9_final.def`` identical; ``harbor_eq.gds`` identical except the date fields of its library and structure headers (12,583 records)
   * - ``make check-route``, ``make views``
     - 9
     - pass; views 22 of 22, port timing within 5.4, 2.1 and 1.4 ps at slow, typical and fast; LEF, Liberty and netlist identical to the closing build's
   * - xcheck, scan-sim, collision-sim, mbist-sim, equiv
     - 2
     - pass; BIST 16 of 16 macros after 5,135 cycles with the faulty copy failing on bank 5; the final DEF proved equal to the RTL
   * - ``signoff run signoff/harbor_eq.toml -j 8 --out build/signoff``
     - 121
     - SIGNOFF OPEN, below
   * - beside it: ``make fill-timing``, ``tests/run_lanes.sh 8``
     - within the sign-off run
     - fill bound 43 ps at slow setup, summary identical to the closing build's; the workload at 8 lanes passes with ``FIGURE solve_cycles`` 8548
   * - ``make checklist``, ``make correlate``
     - 10
     - checklist 41 of 41 after the faulty layout failed, report identical to the closing build's; correlate fails on 99 of 240 endpoints, as in section 8

The command ended with ``make: *** [Makefile:258: signoff] Error 1`` because ``make correlate`` failed, after the sign-off verdict:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 7265 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1458.72, 977.13) in harbor_eq [open: tool: ...]
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF OPEN harbor_eq (not signed off): 29 passed; open: drc; not applicable: frozen, rebuilt, levels, faults
   setup_slack_ns=0.14533 hold_slack_ns=0.0475 power_mw=147.95 die_aspect_ratio=1.4929 cell_area_um2=2.874e+06

   correlate: func_slow        setup 20 endpoints, largest difference 103.9 ps, 20 off
   correlate: func_fast        setup 20 endpoints, largest difference  92.8 ps, 20 off
   correlate: scan_shift_slow  setup 20 endpoints, largest difference  58.5 ps, 19 off
   correlate: 240 endpoints, 99 beyond 20 ps or missing

Of the 113 figures in the sign-off report, all but one equal the closing build's; the one that differs is the RTL simulation's run time (19.73 s against 19.77 s). The record check, which the closing run had written with ``--record``, compared all 22 recorded figures and passed, which is why this run counts 29 passed checks against 28 in section 8. The correlation table is identical to the closing build's; its 99 misses are all setup, 59 at slow and 40 at fast in the functional and BIST modes, where section 8 said slow alone.

The release bars were then run once on this build:

.. code-block:: text

   signoff run signoff/harbor_eq.toml --release -j 8 --out build/release        (60 minutes, ended 23:55)
   FAIL  drc          3 of 4 items passed, 3194 s
         fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1458.72, 977.13) in harbor_eq [open: tool: ...]
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL harbor_eq (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults

The result is that of the release bars on the closing build in section 8: every check but drc passed, and drc failed on ``TM2.c`` alone, since a release lets no item stand as pending. ``TM2.c`` was judged again in both runs of this section with sign-off 1.6d and still fails; it stays the one 'tool:' row of ``signoff/pending``, with the checklist's item 'nothing on TopMetal2' standing in.

