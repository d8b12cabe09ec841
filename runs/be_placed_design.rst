Back end on the placed design
=============================

The back-end stages ran through scan stitching, spares and decap, and the clock tree with timing repair on two placements of the design, and stopped at global routing on both, which overflowed. The first placement was built with eight solver lanes, the second with three, which the design now uses. Both used the committed constraints, in which scan chain 7 is timed on reg_clk.

.. code-block:: text

   scan stitch: core_clk has 25283 scan flops
   scan stitch: reg_clk has 78 scan flops
   tree: test_scan_en_tree has 3626 buffers in 5 levels
   spares: 267 clusters of 9 cells at 140.0 um
   spares: 13323 decap cells, 169212.8 um2, 5.72% of 2957904 um2 of cells
   cts: macro lead 0.950 ns before delay
   cts: sg13g2_buf_4 before the macros, macro lead 0.819 ns
   cts: func_slow        setup WNS   0.052 TNS      0.00  hold WNS   0.169 TNS      0.00
   cts: func_fast        setup WNS   0.594 TNS      0.00  hold WNS   0.077 TNS      0.00

Macro clock slew
----------------

On the eight-lane placement the first clock tree met timing, but the clock pins of matrix banks 1, 6 and 7 broke the macros' slew limit, because the placer had left their clock gates far from the macros and each gate drives its macro's four clock pins alone:

.. code-block:: text

   u_solver.g_bank[1].u_bank.u_macro/A_CLK    0.60    1.24   -0.65 (VIOLATED)
   u_solver.g_bank[7].u_bank.u_macro/A_CLK    0.60    1.08   -0.49 (VIOLATED)
   u_solver.g_bank[6].u_bank.u_macro/A_CLK    0.60    0.82   -0.23 (VIOLATED)

The stage now moves each gate beside its macro's clock pins before the trees are built, and repairs the slew at the macro clock pins after the macro tree. The next run had no slew, capacitance or fanout violation at either corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst macro clock slew, slow
     - Setup WNS, slow
     - Hold WNS, slow and fast
     - Macro lead, slow and fast
     - Register skew, slow
   * - Eight lanes, gates where placed
     - 1.24 ns
     - -0.014 ns
     - 0.123 and 0.100 ns
     - 0.80 and 0.37 ns
     - 0.144 ns
   * - Eight lanes, gates beside their macros
     - within the limit
     - -0.033 ns
     - 0.253 and 0.100 ns
     - 0.84 and 0.31 ns
     - 0.144 ns
   * - Three lanes, gates beside their macros
     - not read
     - 0.052 ns
     - 0.169 and 0.077 ns
     - 0.82 and 0.31 ns
     - 0.130 ns

All figures are on placement estimates after repair, in the functional mode. The BIST mode gave the same figures, and scan shift met with more slack.

Global routing
--------------

Global routing overflowed on both placements, at places that the floorplan decides:

.. code-block:: text

   eight lanes:
   [WARNING GRT-1285] 1129 nets must cross the edge of the area from (1454.4, 0.0) to (2736.0, 115.2) um,
   but at these settings the router counts 627 tracks across it, so the route can't finish.
   Macros there: u_solver.g_bank\[6\].u_bank.u_macro, u_solver.g_bank\[7\].u_bank.u_macro.
   three lanes:
   [WARNING GRT-1285] 481 nets must cross the edge of the area from (0.0, 1461.6) to (597.6, 1533.6) um,
   but at these settings the router counts 165 tracks across it, so the route can't finish.
   Macros there: u_buffer.g_bank\[4\].u_sram.u_macro, u_buffer.g_bank\[5\].u_sram.u_macro.
   [WARNING GRT-9012] 3% of the die asks for more than detailed routing can fill, up to 215% near (547.2, 1526.4) um.

On the eight-lane placement a lighter derating of the lower layers (0.3, 0.2, 0.1 and 0.1 in place of 0.65, 0.5, 0.15 and 0.15) raised the tracks across the south strip from 627 to 833, still short of 1,129, so the stage keeps its derating. On the three-lane placement the channel between buffer banks 4 and 5 has to take the read and write buses of both banks out to the west zone's logic. The fix belongs in the floorplan, so detailed routing, antenna repair, fill, the GDS and the views have not run on the design yet.

Run times on four threads: 524 s from the placed three-lane database to the overflow, most of it in the clock tree stage, which peaked at 28 GB. The eight-lane clock tree stage alone took 916 s.
