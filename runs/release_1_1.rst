Release 1.1: the release run
============================

Release 1.1 is revision 1, the metal-only change on release 1.0's base layers that the run record of revision 1 describes. This record gives the one run that makes release 1.1 and every figure that the README's table of release 1.1 takes from it, and the release bars run on its build. Every run below used this machine (15 cores, 47 GB) and 8 threads.

1. The run
----------

``make signoff RECORD=--record`` was run as one command on 2026-12-25, from a clean clone of commit ``47e2350`` in ``/work/rel11``, with ``build`` a link to an empty folder and HOME an empty folder. It started at 12:22:07, ended at 15:35:56 (194 minutes) and exited with status 2, because its last step, the reset check on the changed netlist, fails as it does on release 1.0 (section 6). Every other step passed. Its largest process held 36.4 GB.

.. list-table::
   :header-rows: 1

   * - Step
     - Minutes
     - Result
   * - synthesis and cell count
     - 2
     - 123,253 cells
   * - floorplan, grid and placement
     - 3
     - 
   * - placement checks, scan, spares, clock tree, routing and the routed ECO of release 1.0
     - 20
     - pass
   * - release 1.0's finishing stage and fill
     - 23
     - ``9_final.def`` and ``harbor_eq.gds``
   * - ``make check-route``, ``make views``
     - 6
     - pass; views 22 of 22
   * - ``make release-1.0-check``
     - 0
     - the list with a zeroed sum rejected; then 24 of 24 files equal to ``runs/release_1.0.sha256`` (section 2)
   * - the change's connections and routing (``make metal-eco``, first part)
     - 1.5
     - the faulty change list refused; 44 nets, 7,839.7 um of wire and 472 vias; the faulty splice rejected; every instance and every other net equal to release 1.0's; 0 router violations
   * - the change's fill and GDS
     - 5
     - the copy with a wire changed outside the listed nets rejected, then the fill redone around the changed nets
   * - ``make eco-views``
     - 6.5
     - views 22 of 22, port timing within 5.4, 2.1 and 1.4 ps at slow, typical and fast; the LEF with a moved pin rejected, then the LEF equal to release 1.0's pin for pin (165 pins)
   * - ``make eco-timing``
     - 1.5
     - the flow's timing of the changed endpoints and the clock report for the checklist
   * - ``make eco-checks``
     - 5
     - synthesis of the patched RTL; equivalence with it proved; against release 1.0's RTL the proof fails as required and passes with ``reg_irq`` and ``reg_rdata`` left out; scan shift through all 8 chains; BIST 16 of 16 with bank 5's faulty copy caught; GDS layers: the faulty pair rejected, then only metal, via and text layers differ
   * - ``signoff run signoff/harbor_eq_eco.toml -j 8 --out build/eco/signoff --record``
     - 110
     - SIGNOFF OPEN (section 4)
   * - ``make eco-checklist``, ``make xcheck-netlist``
     - 10
     - checklist 40 passed, 8 pending, 0 failed; reset check fails on ``test_scan_out[1:0]``

The minutes are read from the times of each step's last output file. The run's full log was kept outside the repository.

2. Release 1.0 rebuilt
----------------------

``make release-1.0-check`` first zeroed the first sum of ``runs/release_1.0.sha256`` in a copy, which ``sha256sum -c`` rejected on ``synth/harbor_eq.v``. It then compared the rebuilt files with the committed sums: the synthesized netlist, the DEF of every stage from ``1_floorplan.def`` to ``9_final.def``, the final netlist, the LEF, the three Liberty files, the three SPEF files, the three SDC files and both view netlists, 24 of 24 equal. ``runs/release_1.0.sha256`` was written by ``make release-1.0-manifest`` from release 1.0's own release run of 2026-12-24 (clean clone of ``5eb76ee``), whose files were first found equal to those of the session's build of 2026-12-25.

Release 1.0's GDS is not in the list, because its library and structure headers carry the date of each build. ``scripts/gds_same.py``, which compares two GDS files record for record with those dates left out, found the rebuilt ``build/be/harbor_eq.gds`` equal to the session's build of release 1.0 in all 24,253,224 records, 12,583 headers differing in their dates alone. Its own cases (``make gds-same-cases``) pass a copy with other dates and reject a copy with one point moved by one database unit.

3. Against the change's first build
-----------------------------------

The change was first built on the session's build of the morning of 2026-12-25 (the run record of revision 1). ``make eco-compare`` compared the release run's products with it:

.. list-table::
   :header-rows: 1

   * - Product
     - Result
   * - netlist of the patched RTL, ``eco_connected.def``, ``eco_routed.def``, ``9_final.def``, the changed nets, the scan chains, the fill report, LEF, three Liberty, three SPEF, three SDC and both view netlists
     - 19 of 19 byte for byte
   * - the change's ``harbor_eq.gds``
     - 24,253,721 records equal, 12,581 headers differing in their dates alone
   * - release 1.0's ``harbor_eq.gds``
     - 24,253,224 records equal, 12,583 headers differing in their dates alone

The first build's whole sign-off run had been stopped before its fault patches and record check (run record of revision 1, section 8), so it wrote no ``report.json``. Its check folders were compared with the release run's file by file, with the two checkouts' and build folders' paths made equal: every check common to both gave the same number of items passed, the timing files of all nine modes and corners (``sta.tsv``), the IR check's segment currents and node voltages, and the power check's instance table are equal. The files that differ are logs, compiled objects and files that carry a date or a path (the SPEF headers' dates, the generated Tcl of each tool). The first run's figures that its log and the run record of revision 1 give (setup +0.145 ns, hold +0.047 ns, scan shift setup +0.757 ns, 147.95 mW, 0.51% and 0.40% drop) are the release run's.

4. The whole sign-off run
-------------------------

The lines as printed, with the notes left out:

.. code-block:: text

   signoff 1.6d: harbor_eq_eco (block, ihp-sg13g2)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  equiv        6 of 6 items passed, 373 s
   PASS  bench        16 of 16 items passed, 389 s
   PASS  crossings    12 of 12 items passed, 453 s
   PASS  frozen       9 of 9 items passed, 662 s
   PASS  coverage     3 of 3 items passed, 920 s
   PASS  antenna      1 of 1 items passed, 988 s
   PASS  grid         7 of 7 items passed, 1092 s
   PASS  placement    3 of 3 items passed, 1454 s
   PASS  lvs          11 of 11 items passed, 1528 s
   PASS  electrical   28 of 28 items passed, 1744 s
   PASS  parasitics   3 of 3 items passed, 1745 s
   PASS  corners      15 of 15 items passed, 1749 s
   PASS  slack        60 of 60 items passed, 1750 s
   PASS  power        4 of 4 items passed, 2229 s
   PASS  exceptions   3 of 3 items passed, 2231 s
   PASS  constrained  26 of 26 items passed, 2232 s
   PASS  clocks       24 of 24 items passed, 2232 s
   PASS  sdc          30 of 30 items passed, 2233 s
   PASS  ir           2 of 2 items passed, 2614 s
   PASS  macros       11 of 11 items passed, 2786 s
   PASS  gatesim      24 of 24 items passed, 2793 s
   PASS  routing      6 of 6 items passed, 3088 s
   PASS  mutants      2 of 2 items passed, 3638 s
   PASS  rtl          7 of 7 items passed, 3791 s
   OPEN  drc          3 of 4 items passed, 5781 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1458.72, 977.13) in harbor_eq [open: tool: ...]
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       7 of 7 items passed, 840 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=147.95 period_ns=6.45 setup_slack_ns=0.14514 hold_slack_ns=0.047326 ...
   SIGNOFF OPEN harbor_eq_eco (not signed off): 30 passed; open: drc; not applicable: rebuilt, levels, record

``TM2.c`` was judged again with sign-off 1.6d and still fails on the block, which has nothing on TopMetal2; it is the ``harbor_eq_eco`` row of ``signoff/pending`` whose reason starts with 'tool:'. Every other DRC rule, the extra rules among them, passed. The record check had no ``harbor_eq_eco`` rows to compare with, so it wrote the run's 21 figures (``--record``), and they are committed in ``runs/signoff.csv``; the ``harbor_eq`` rows of release 1.0 were left as they were.

The main figures, from ``build/eco/signoff/report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0 (its release run)
   * - setup, worst (func and mbist, slow)
     - +0.145 ns, ``u_solver.forward_d[9]`` to ``u_solver.gather_q[46]``
     - +0.145 ns
   * - hold, worst (scan shift, fast)
     - +0.047 ns, to the scan input of ``u_estimator.high_q[14][23]``
     - +0.048 ns
   * - scan shift setup at slow
     - +0.757 ns, ``u_reg_port.hold_addr[6]`` to ``read_hold[4]``, the new read of bit 4
     - +1.477 ns
   * - power in the workload's peak window, slow
     - 147.95 mW
     - 147.95 mW
   * - static drop at that power
     - 5.51 mV (0.51%) on VDD, 4.31 mV (0.40%) on VSS
     - the same
   * - bench
     - 12 of 12 runs; ``bench_revision`` 1; 17,187 solve cycles, 3 lanes, 10 cycles a bit
     - 12 of 12; 17,187 cycles
   * - coverage, mutants
     - 99.32% of lines, 98.46% of branches; 27 of 30 and 20 of 20
     - the same
   * - fault patches on the new logic
     - 7 of 7 caught by the bench's register run
     - none listed
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 
   * - frozen items
     - 9 of 9 unchanged (ports, placement, base layers, pins, pin order, outline, clock tree, TopVia1, TopMetal1)
     - 
   * - LVS
     - 314,493 instances, 158,165 nets and 165 ports compared; no open, short or port fault
     - clean

``scripts/eco_slack_table.py`` on release 1.0's sign-off timing and this run's gives the same table of the changed endpoints as the first build's run, line for line.

5. The release bars
-------------------

``signoff run signoff/harbor_eq_eco.toml --release -j 8 --out build/eco/release`` ran once on the release run's build, in the same checkout, from 15:26 to 16:48 (82 minutes; largest process 19.0 GB). It started when the whole run had given its verdict and recorded its figures, so its first 10 minutes shared the machine with the checklist and the reset check.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3330 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1458.72, 977.13) in harbor_eq [open: tool: ...]
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        13 of 13 items passed, 0 s
   PASS  faults       7 of 7 items passed, 905 s
   PASS  record       23 of 23 items passed, 0 s
   figures: ... power_mw=147.95 period_ns=6.45 setup_slack_ns=0.14514 hold_slack_ns=0.047326 ...
   SIGNOFF FAIL harbor_eq_eco (not signed off): 31 passed; failed: drc; not applicable: rebuilt, levels

A release lets no item stand as pending, so the 'tool:' row of ``TM2.c`` fails it, as it failed release 1.0's. Every other check passed with the whole run's figures, and the record check, which now had the release run's 21 figures to compare with, passed.

6. Checklist, reset check and the chip's figures
------------------------------------------------

The checklist of the changed database rejected its faulty layout first and then gave 40 passed, 8 pending and 0 failed. The eight pending items are the free spares' pitches, overall (181.2 um) and by type (175 to 224 um), each a row of ``signoff/pending`` with its figure. The sign-off item, which had failed in the first build for want of a report, now reads this run's report and passes: DRC fails only on rows of ``signoff/pending``, and antennas and LVS pass.

``make xcheck-netlist`` on the changed netlist caught its faulty copy and then failed, as on release 1.0's final netlist: ``test_scan_out[1:0]`` are unknown after reset, because chains 0 and 1 end on estimator data flops without reset. This stays a listed miss. The same run read ``STATUS`` as 0x00013100 after reset, so ``REVISION`` reads 1 on the routed netlist as well.

Three figures for the chip team were computed after the run from its files, by targets added after ``47e2350`` (each first rejects its faulty cases from ``tests/cases/``):

* ``make eco-feed-currents`` (``scripts/feed_currents.py``): the current through each feed point, summed across the edge of its 30 um square from the IR check's segment currents. VDD gives 136.11 mA over its six points and VSS 135.96 mA, 99.4% and 99.2% of the 136.99 mA that 147.95 mW draws at 1.08 V. Against release 1.0, the VSS point at (1,478.72, 488.56) um carries 27.49 mA for 27.48, the VDD point at (1,438.72, 488.56) um 31.92 mA for 31.91 at 1.25 times peak, and the VSS rail 135.96 mA for 135.94; every other figure is equal to 0.01 mA.
* ``make eco-clock-insertion`` (``scripts/clock_insertion.py``): the least, mean and greatest clock arrival at the registers in the functional mode. At slow, ``core_clk`` reaches its 24,818 registers between 2.092 and 2.760 ns, mean 2.262 ns, and ``reg_clk`` its 78 between 0.832 and 1.033 ns, mean 0.867 ns. Against release 1.0's run every least, mean and greatest arrival at every corner is later by 0.01 to 0.24 ps (read from the ``sink`` lines of both runs), so the integration page's table of insertion delays holds to its two decimals.
* The same scripts on release 1.0's sign-off run give the integration page's release 1.0 tables exactly.

7. What is open
---------------

* ``TM2.c``, a tool row, for both configurations.
* The release bars, which fail on ``TM2.c`` (section 5).
* The reset check on the final netlists (a listed miss).
* The free spare pitch over 150 um (pending rows with figures).
* Mutant 13, whose proof ended undecided; release 1.0's ``make correlate`` (not run for release 1.1).
