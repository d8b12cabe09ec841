Back end on the three-lane placement
====================================

The back-end stages were run on the placement of the real netlist built with three solver lanes (26,368 scan flops, 16 macros, 75% utilization at placement), with the scan ports of the reg_clk chain constrained on reg_clk in a copy of the constraints (see below). Scan stitching, spares and decap, and the clock tree with timing repair ran through. Global routing did not.

.. code-block:: text

   scan stitch: chain 7 on reg_clk with 78 flops
   tree: test_scan_en_tree has 3768 buffers in 5 levels
   spares: 314 clusters of 9 cells at 140.0 um
   spares: 14353 decap cells, 182294.6 um2, 5.73% of 3180106 um2 of cells
   cts: macro lead 0.646 ns before delay
   cts: sg13g2_buf_4 before the registers, macro lead 0.806 ns
   cts: func_slow        setup WNS   0.064 TNS      0.00  hold WNS   0.106 TNS      0.00
   cts: func_fast        setup WNS   0.533 TNS      0.00  hold WNS   0.100 TNS      0.00

At the clock tree stage every mode met setup and hold at both corners on placement estimates, and the macros led the registers by 0.80 ns at the slow corner and 0.40 ns at the fast one. Of the core_clk registers, 98% arrive within 0.15 ns of each other (2.49 to 2.64 ns at the slow corner); the read registers of buffer banks 6 and 7, in the channels between the banks, arrive up to 1.0 ns later, which the clock report counts as skew.

Global routing overflowed in the buffer column with the stage's layer derating and with a lighter one:

.. code-block:: text

   [WARNING GRT-1285] 1386 nets must cross the edge of the area from (0.0, 936.0) to (597.6, 1584.0) um,
   but at these settings the router counts 860 tracks across it, so the route can't finish.
   [WARNING GRT-9012] 5% of the die asks for more than detailed routing can fill, up to 226% near (561.6, 1872.0) um.

.. list-table::
   :header-rows: 1

   * - Derating of Metal2, Metal3, Metal4 and Metal5
     - Nets across the column's edge
     - Tracks
     - Worst gcell demand
   * - 0.65, 0.5, 0.15, 0.15
     - 1,386
     - 860
     - 226%
   * - 0.3, 0.2, 0.1, 0.1
     - 945
     - 609
     - 231%

The derating does not decide it: the buffer column carries more wires out of its channels than its edge has tracks, so the fix belongs in the floorplan. The run is a rehearsal of the scripts at full size, so nothing after global routing was measured.

The constraints of that time timed test_scan_in[7] and test_scan_out[7], which carry the reg_clk chain, on core_clk. In scan shift the core_clk to reg_clk bound of 6.45 ns caught the 10 ns input budget of test_scan_in[7] (slack -5.6 ns), and in the functional and BIST modes test_scan_out[7] was timed as a reg_clk to core_clk path, so this run used a copy with both ports on reg_clk. The committed constraints now time chain 7 on reg_clk in every mode.

Run times on four threads: scan stitching 13 s, spares and decap 3 s, clock tree with repair 575 s, global routing to the overflow 115 s.
