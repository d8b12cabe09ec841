First full pass to a routed layout
==================================

These runs took the three-lane netlist of the solver area changes (122,966 cells after synthesis) from placement through detailed routing, one change at a time, on 8 threads. Each row below is one run of ``make route`` or of a single stage. The last run, from the files of commit ``daaa68b``, is the one that the sign-off run and the README quote.

Buffer channels
---------------

The first placement of the new netlist congested the west buffer column, with 870 gcell edges short at placement. The buffer's queue and read multiplexer had been placed in the channels between the buffer banks, so channel 2 carried 387 nets to its mouth, where its two banks need about 180 (96 read bits, 48 write bits, addresses, controls and the BIST bus). Each channel is now fenced for the read registers, collars and clock gates of its two banks, and the repair cells that stand in it join the fence before legalization.

.. list-table::
   :header-rows: 1

   * - Run
     - Buffer channels
     - Edges short at placement
     - Setup WNS at placement (slow)
   * - no fences
     - 50 um
     - 870
     - +0.438 ns
   * - fences
     - 50 um
     - 5
     - -0.781 ns (buffer read bank to queue)
   * - fences
     - 80 um
     - 3
     - -0.130 ns (estimator multiplier)

The 80 um channels were kept.

Streets and derating
--------------------

On the clock-tree database the global router then found 4,805 gcell edges over their derated capacity, by 12,578 tracks, with 7 that had more wires than free tracks. The placement's map had not shown this, because it routed without the routing stage's derating. The worst areas were the buffer channel mouths, the 48 um street beside the middle bank rows and the 60 um gap between the matrix columns. The detours reached 0.72 pF on one clock net and gave -6.17 ns of setup and -2.2 ns of hold on the global routes:

.. code-block:: text

   [WARNING GRT-9016] 4805 gcell edges exceed the adjusted capacity by 12578 tracks, and 7 have more wires
   than free tracks; the tightest area is near (648.0, 849.6) um.

The street and the gap were widened to 120 um, the derating of Metal2 and Metal3 eased from 0.65 and 0.5 to 0.5 and 0.4, and placement now routes its congestion map with the same derating. Every edge over its derated capacity then had free tracks. The floorplan's zones are in the plan's Floorplan section.

Reset bound
-----------

After the clock tree, every recovery check from ``core_rst_n`` and its path to ``s_axis_tready`` missed by up to 1.19 ns. The reset's port budget counts from the mean clock arrival, about 2.5 ns into the period after the tree, while its ``set_max_delay`` ignored the clock latency at the endpoint, so the bound lost the whole latency. The bound now keeps the latency at both ends. Only the path to ``s_axis_tready`` still misses (below).

Repair after the incremental route
----------------------------------

One global route met every endpoint but a crossbar read of the odd solver lane at -3.41 ns, where a single ``sg13g2_a22oi_1`` drove 0.40 pF around the middle bank rows. The incremental route after the repair had detoured that net. The stage now repairs design, setup and hold once more after the incremental route, and it lets detailed routing start when at most 50 endpoints miss setup by more than 0.1 ns and hold is met. The gate's list is in ``route_gate.txt``.

Detailed routing
----------------

The first detailed route stopped at ``check_placement``, because 322 decap cells had been put under partial placement blockages. The decap step marked only the rows that a blockage starts in, and left out partial blockages. It now marks every row that a box touches.

The next one finished in 40 s with 624 Via4 cut-spacing markers, all on the edges of macros under a Metal5 strap:

.. code-block:: text

   Violations left: 624 Cut Spacing on Via4.
     12 at ( 20.07 897.39 ) - ( 33.90 897.58 ): pins or wires hemmed in by obstructions or supply wires

There the macro's grid and the core's grid each put a via array on their side of the edge, and the two arrays touch. The floorplan now keeps every macro edge 0.25 um clear of the straps, which also ends the abutment of the buffer pairs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS, slow
     - Hold WNS
     - Global-route overflow
     - Router violations
   * - 50 um street and gap, tree
     - -6.173 ns (global routes)
     - -2.215 ns
     - 4,805 edges over derated capacity, 7 over free tracks
     - not routed
   * - 120 um street and gap
     - -3.406 ns (global routes)
     - -0.194 ns
     - every edge with free tracks
     - not routed
   * - reset bound with latency, second repair
     - -1.541 ns (global routes)
     - -0.063 ns
     - every edge with free tracks
     - not routed
   * - decap rows marked
     - -0.822 ns (extracted)
     - +0.082 ns
     - every edge with free tracks
     - 624
   * - macro edges off the straps
     - -0.554 ns (extracted)
     - -0.023 ns (slow), +0.067 ns (fast)
     - every edge with free tracks
     - 0

In the last run the only setup miss is ``core_rst_n`` to ``s_axis_tready``, and the only hold miss is the crossbar's write data into the B port of matrix bank 3 at the slow corner, where the macro's input hold is about 1 ns. Antenna repair left no violation, no net is unrouted, every macro is fixed inside the die, and no supply pin is open. The routed DEF was proved equal to the RTL in 73 s, and the scan shift and reset checks passed on it.

.. code-block:: text

   route: func_slow        setup WNS  -0.554 TNS     -0.55  hold WNS  -0.023 TNS     -0.02
   route: func_fast        setup WNS   0.605 TNS      0.00  hold WNS   0.067 TNS      0.00
   route: 0 violations, 0 unrouted nets, 0 illegal macros, 0 open supply pins

The reset path runs from the south-edge port through the reset synchronizer's bypass gate, which synthesis built with a consensus term that keeps the raw reset on the path in the functional mode, then through the reset tree to the ready gate at the west edge. It has one period less both 2.6 ns port budgets. Registering ``s_axis_tready`` would cut it, but it changes the interface at reset and is left for after this pass. Moving ``core_rst_n`` to the west edge would shorten it and was not tried.

Stage times in the last run: placement 2 minutes, scan and spares 30 s, clock tree 7 minutes, global route 4 minutes, detailed route with its repair 3 minutes, and antennas, fillers and the final timing 5 minutes.
