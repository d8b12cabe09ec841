Second full pass on the stated outline
======================================

This pass took the frozen RTL, with the one change since freeze (the kit's multiplexer in the reset synchronizers' scan bypass), through every stage on the outline of the plan's Outline section. Each stage ran on 8 threads with ``make``. The figures below come from the build of the flow files of commit ``f582a4d`` and the fill of commit ``990f23e``, and the sign-off run at the end of this record.

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause, from the first pass or from this one
     - Effect
   * - Core of 2,897.28 x 1,931.58 um
     - routed utilization 73.6% on the trial core
     - 67.0% on the final layout (the plan's utilization)
   * - About 10 um between matrix rows 2 and 3
     - 2,072 ``M2.b`` markers in the deck's raw report where the rows abutted
     - the rows no longer touch
   * - Reset bypass as a kept multiplexer cell
     - ``core_rst_n`` crossing and ``core_rst_n`` to ``s_axis_tready`` (-0.848 ns)
     - the path is gone in func and mbist
   * - Port buffers at placement
     - 53 ports without a buffer
     - 63 input and 71 output buffers
   * - Test trees bounded to 300 um and kept from repair
     - 13 clock-gate test enables over their slew limit; a scan enable branch rebuffered to ten loads in this pass
     - largest scan enable fanout 8
   * - Partial blockages lifted before spares and decap
     - no decap or spare in the 120 um gap between the matrix columns
     - largest square of rows without decap 44 um (117 before), spare pitch 129.4 um (154.9 before)
   * - Clock sink clusters of at most 80 um
     - a leaf net round matrix bank 7 (0.34 pF, 0.57 ns of slew at fast, hold -0.183 ns on the global routes)
     - hold +0.094 ns on the global routes
   * - A third repair round after the antenna round on the global routes
     - one gate left driving 0.28 pF in the scale unit (-1.165 ns)
     - -0.022 ns on the global routes
   * - Metal fill along the routing direction
     - Metal2 to Metal4 at 25.7%, 28.2% and 32.2% against 35%
     - see Fill below

Flow results
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow
     - Hold WNS, fast
     - Notes
   * - placement
     - -0.654 ns
     - +0.080 ns
     - buffer read return to the queue, ideal clocks
   * - clock trees
     - -0.174 ns
     - +0.100 ns
     - ``s_axis_tuser`` to ``s_axis_tready``; macro lead 0.828 ns
   * - global route
     - -0.022 ns
     - +0.100 ns
     - gcell edges over their derated capacity all have free tracks
   * - detailed route
     - +0.038 ns
     - +0.053 ns
     - 0 router violations, 0 unrouted nets, 0 antennas

After extraction the core_clk registers are clocked from 2.182 to 2.620 ns at the slow corner, and the macro clock pins lead them by 0.639 ns on average (limit 0.6 to 1.0 ns).

The routed repair (``repair_routed``) still undoes its rounds on gaps of one and three sites that it cannot fill (at ``scan_in_buf_1`` and at the tie cells beside matrix bank 6). In this pass the route met timing without it. A setup margin of 0.05 ns and more rounds were tried on the previous layout of this pass (-0.128 ns in lane 1's multiplier) and changed nothing, so they were not kept.

Fill
----

The fill keeps the rules' 0.42 um from drawn metal, pins and other fill, and cuts the room left by 5 and 3 um squares into rectangles of 1 to 5 um along each layer's routing direction. On the final GDS the checklist measured:

.. list-table::
   :header-rows: 1

   * - Layer
     - First pass
     - This pass
     - Least 800 um window
   * - Metal2
     - 25.7%
     - 38.7%
     - 35.7%
   * - Metal3
     - 28.2%
     - 39.2%
     - 34.1%
   * - Metal4
     - 32.2%
     - 45.2%
     - 39.9%

The fill took 18 minutes on 8 jobs. A crop of 400 x 400 um across a macro edge was checked with the deck's filler rules (0 markers), and the whole die with the sign-off run below.

Sign-off run
------------

``make signoff RECORD=--record`` ran the checklist, the reset and scan shift checks, the equivalence proof of ``9_final.def`` (44 s) and then the whole sign-off run, which took 104 minutes, 78 of them in DRC. It wrote ``runs/signoff.csv``. The verdict was:

.. code-block:: text

   SIGNOFF FAIL harbor_eq (not signed off): 22 passed; failed: rtl, structure, crossings, drc, slack, clocks,
   record; open: electrical; not applicable: frozen, rebuilt, levels, faults

The misses that are the layout's own:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.32093 ns (at least 0), u_solver.g_lane[2].u_lane.w_q[2][40]$_DFF_PN0_/Q
        to u_solver.u_crossbar.lane_read_data[83]$_DFF_P_/D; 7 of 50926 endpoints miss, by 0.6195 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_solver.g_bank[2].u_bank.u_macro/A_DOUT[10]
        70.71 fF (at most 64)
   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Every other failed item was the configuration's: pending rows whose misses are gone (the ``core_rst_n`` crossing and budget, the clock slew at the typical corner, the register pairing of the rtl check, the Metal2 to Metal4 density rules and the record), and an ``[[allow]]`` entry that named ``reg_wdata[31:24]``, which matches nothing. After the rows were removed and the entry named the eight bits, ``--only structure`` passed 7 of 7 items and ``--only crossings`` 12 of 12. The other checks were not run again.

The rest passed: LVS, routing, antennas, placement, macros, grid, equivalence, gate simulation, bench, coverage, mutants, hold (+0.035 ns), port budgets, clock checks, power (148.8 mW) and IR drop (0.40% on VDD, 0.35% on VSS). The rtl check passed with 202 of 79,512 compare points resting on random cycles, because the solver's registers are listed as retimed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - Second whole run
   * - Setup, slow
     - -0.848 ns (reset to ``s_axis_tready``), -0.238 ns (lane 2 read)
     - -0.321 ns (lane 2 read)
   * - Hold
     - +0.032 ns
     - +0.035 ns
   * - Electrical misses
     - 13 slew, 1 load, 53 unbuffered ports
     - 1 load (macro output)
   * - Clock slew at typical
     - 216 ps at 7 pins
     - within 150 ps
   * - DRC markers
     - 19 (density)
     - 1 (``TM2.c``)
   * - Utilization
     - 73.6%
     - 67.0%
   * - Power, IR drop
     - 145.8 mW, 0.459%
     - 148.8 mW, 0.40%

A clean clone of commit ``2db30f8`` passed ``make ci`` in 44 minutes and routed to the same slack (+0.038 ns setup, +0.053 ns hold). A second whole sign-off run with the corrected configuration was not made.
