First whole sign-off run
========================

``signoff run signoff/harbor_eq.toml -j 8`` ran once on the routed, filled layout of the first full pass (the build of ``daaa68b`` with the final stage of ``ca24508``, GDS written at 20:02 on 2026-12-23), in all three modes. It was not recorded with ``--record``, so ``runs/signoff.csv`` does not exist yet. It took 77 minutes, of which the deck's extra rules took most. The verdict was:

.. code-block:: text

   SIGNOFF FAIL harbor_eq (not signed off): 22 passed; failed: rtl, structure, crossings, drc, slack, clocks,
   electrical, record; not applicable: frozen, rebuilt, levels, faults

Results by class
----------------

.. list-table::
   :header-rows: 1

   * - Class
     - Passed
     - Failed
   * - Project
     - lock, design, size, goals
     - record
   * - Function
     - bench, coverage, mutants, gatesim
     -
   * - Logic
     - equiv
     - structure, crossings, rtl
   * - Layout
     - placement, macros, grid, routing, antenna, power, ir
     -
   * - Decks
     - lvs
     - drc
   * - Timing
     - corners, parasitics, sdc, constrained, exceptions
     - slack, electrical, clocks

Excerpts:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": reg_wdata[24], ...
   FAIL  crossings    10 of 12 items passed
           fail reset/core_rst_n: core_rst_n to u_buffer.bank_enable_q[0]: stage 1 of 2 (u_buffer.bank_enable_q[0])
           must feed one flip-flop of its own clock and nothing else, ...
           fail synchroniser/test_mbist_en: test_mbist_en: matches no crossing that an earlier entry has not taken
   FAIL  electrical   21 of 28 items passed
           fail slew/func/slow_1p08V_125C: 13 pins over; worst u_solver.g_bank[3].u_bank.u_clock_gate.u_cell/SCE
           2.653 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst load_slew45382/X 309.7 fF (at most 300)
           fail port_buffers: 53 ports meet logic with no buffer or pad between: reg_addr[0], ...
   FAIL  slack        59 of 63 items passed
           fail setup/func/slow_1p08V_125C: -0.23772 ns (at least 0), u_solver.g_lane[2].u_lane.w_q[2][39]$_DFF_PN0_/Q
           to u_solver.u_crossbar.lane_read_data[95]$_DFF_P_/D; 5 of 50926 endpoints miss, by 0.5763 ns in all
           fail output_setup/func/slow_1p08V_125C: -0.84826 ns (at least 0), core_rst_n to s_axis_tready
   FAIL  clocks       21 of 24 items passed
           fail slew/func/typ_1p20V_25C: 216.18 ps (at most 150), u_solver.u_crossbar.bank_write_addr[30]$_DFF_PN0_/CLK;
           7 of 24833 pins over
   FAIL  rtl          5 of 6 items passed
           fail registers: 3425 of 24611 registers' next states differ from the RTL: u_solver.forward_d[0], ...
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed

The DRC check failed on six rules, 19 markers in all:

.. code-block:: text

   FAIL  drc          3 of 9 items passed, 4576 s
           fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
           fail rule/M2Fil.h: 11 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
           800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/M3.j, rule/M3Fil.h (4), rule/M4.j, rule/TM2.c

Metal2, Metal3 and Metal4 reach 25.7%, 28.2% and 32.2% against 35% after fill, as the checklist also measured. TopMetal2 is empty, because the specification leaves it to the chip, so its row in the pending list starts with 'tool:'. The deck's own report also had 2,072 ``M2.b`` and 8 ``NW.b1`` markers where matrix rows 2 and 3 abut at y 983.69 um, between the two macros' layouts. The check leaves those out, because it does not judge the inside of the kit's macros, but the abutment is the floorplan's.

Other figures of the run: IR drop 0.459% (limit 1.0%), power 145.8 mW over the workload's peak window, hold slack +0.097 ns at slow and +0.032 ns at fast, setup slack -0.848 ns, and 0 router violations.

Diagnosis and next steps
------------------------

- Matrix rows 2 and 3 were stacked back to back to keep the wall short. They need a gap of at least one row.
- The Metal2 to Metal4 density needs fill closer to the wires or fill that the macros' own density allows for, since the fill keeps 0.45 um from every drawn shape, uses squares of 1 um and more, and leaves the macros alone.
- The reset path to ``s_axis_tready`` is described in the record of the first full pass. The crossing failure of ``core_rst_n`` has the same origin: synthesis built the reset synchronizer's bypass multiplexer with a consensus term, which keeps the raw reset on the path in the functional mode. A multiplexer that synthesis keeps as written would remove both.
- The odd lane's crossbar read misses by 0.238 ns here, against -0.58 ns on the flow's extraction of the run before and a pass on the flow's own extraction of this run. It crosses the middle bank rows.
- The ``rtl`` check's register pairing fails on 3,425 solver registers, while the equivalence proof of the same routed netlist against the RTL, with registers free, passes in 73 s. Its cause is not yet found.
- Slew at the test-enable pins of two matrix banks' clock gates, one net over 300 fF, 53 ports without a buffer and the clock slew at the typical corner are repairs for the flow.
- ``reg_wdata[31:24]`` are read by no register and need an ``[[allow]]`` entry with a reason from the register map.

Not judged: the ``record`` check had no ``runs/signoff.csv`` to compare with, since the run was not made with ``--record``. ``levels`` and ``faults`` were not applicable, because the level holds no hardened block and the configuration lists no fault.
