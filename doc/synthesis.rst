Harbor-EQ synthesis
===================

The block is synthesized in one run from the sources that ``design.json`` lists, at the slow corner (1.08 V, 125 C) of the standard cells and both SRAM macros, against the functional constraints. Registers keep their RTL names and polarity, every instantiated clock gate is kept, and each cell keeps the path of its module, so that you can count and place the netlist by unit. Scan flops, hold delay cells, fill, decap and antenna cells are left to the layout flow. The tool, its version and its settings are in ``tools/README.rst``.

Running synthesis
-----------------

Run ``make synth`` from the checkout. It writes the flat netlist to ``build/synth/harbor_eq.v``, the reports to ``build/synth/reports/`` and a copy of every constraint file to ``build/synth/``, where the layout flow reads them. ``make cells`` then prints the cell count by unit and keeps it in ``build/synth/cells.txt``. Set ``THREADS`` (at most 8) to share the machine. A full run takes about a minute on 8 threads.

Constraints
-----------

Each mode has one file in ``constraints/``, which sources the shared files beside it: ``environment.sdc`` (clock uncertainty, derates, drivers, loads and the fanout limit), ``budgets.sdc`` (port budgets of the functional and BIST modes) and ``crossings.sdc`` (the bounds between the two clocks). The files must be read with the sign-off helper ``/opt/signoff/sdc.tcl`` available, and read again after the clock tree is built with ``clock_tree_built`` set to 1, so that the port budgets count from the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Mode
     - File
     - Clocks (ns)
     - Held by case analysis
   * - Functional
     - ``func.sdc``
     - ``core_clk`` 6.45, ``reg_clk`` 50
     - ``test_mode``, ``test_scan_en`` and ``test_mbist_en`` at 0
   * - Scan shift
     - ``scan_shift.sdc``
     - both 40
     - ``test_mode`` and ``test_scan_en`` at 1
   * - Memory BIST
     - ``mbist.sdc``
     - ``core_clk`` 6.45, ``reg_clk`` 50
     - ``test_mbist_en`` at 1, ``test_mode`` and ``test_scan_en`` at 0

Every input is driven by ``sg13g2_buf_4`` and every output drives 25 fF. Setup uncertainty is 0.2 ns and hold uncertainty 0.05 ns on both clocks, and cells and nets are derated by 5% early and late.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional and BIST (ns)
     - Scan shift (ns)
   * - ``s_axis_*``
     - ``core_clk``
     - 2.6
     - 10
   * - ``m_axis_*``
     - ``core_clk``
     - 2.9
     - 10
   * - ``reg_*``, ``reg_rst_n``
     - ``reg_clk``
     - 22 (``reg_rst_n`` 2.6)
     - 10
   * - ``test_scan_in[7]``, ``test_scan_out[7]``
     - ``reg_clk``
     - 2.6
     - 10
   * - ``core_rst_n`` and the other test ports
     - ``core_clk``
     - 2.6
     - 10

Chain 7 holds the ``reg_clk`` flops, because the scan stitching gives that clock the last chain. If the stitching changes, the scan ports must move with it.

The exceptions are these, each with its reason in the file:

.. list-table::
   :header-rows: 1

   * - Paths
     - Modes
     - Bound
   * - ``reg_clk`` to ``core_clk``: the request, the held write enable, address and data, and the register side's reset state
     - all
     - 6.45 ns, clock latency ignored, no hold check
   * - ``core_clk`` to ``reg_clk``: the acknowledge, the interrupt, the read data and the core's reset state
     - all
     - 6.45 ns, clock latency ignored, no hold check
   * - ``core_rst_n`` and ``reg_rst_n``
     - functional, BIST
     - 9.05 ns from the port, no hold or removal check
   * - ``core_rst_n``, ``reg_rst_n`` and ``test_mbist_en``
     - scan shift
     - 40 ns from the port, no hold or removal check

A port bound includes the port's input delay. No clock groups and no full false paths are used, so every path between the clocks keeps a bound.

Cells by unit
-------------

The table gives the synthesized netlist with three solver lanes. Logic cells leave out buffers and tie cells, and the area is that of the standard cells alone. The 16 macros come on top of it. The read registers, clock gates and BIST collars of the eight buffer banks are counted in ``u_buffer``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Logic cells
     - Area (um2)
   * - Solver lanes (``u_solver.g_lane``)
     - 3
     - 51,865
     - 48,625
     - 729,901
   * - Equalizer lanes (``u_fir.g_lane``)
     - 6
     - 33,135
     - 31,661
     - 549,960
   * - Estimator (``u_estimator``)
     - 1
     - 14,285
     - 13,911
     - 349,986
   * - Reciprocal square root (``u_solver.u_rsqrt``)
     - 1
     - 12,884
     - 12,619
     - 168,409
   * - Solver sequencing (``u_solver``)
     - 1
     - 10,114
     - 9,398
     - 167,163
   * - Column scaling (``u_solver.u_scale``)
     - 1
     - 4,608
     - 4,541
     - 51,134
   * - Equalizer control and window (``u_fir``)
     - 1
     - 4,551
     - 4,436
     - 119,318
   * - Packet buffer (``u_buffer``)
     - 1
     - 2,703
     - 2,294
     - 55,678
   * - Matrix build (``u_solver.u_load``)
     - 1
     - 2,678
     - 2,576
     - 35,218
   * - Registers (``u_regs``)
     - 1
     - 2,288
     - 2,081
     - 45,474
   * - Solver control (``u_solver.u_control``)
     - 1
     - 2,197
     - 2,159
     - 35,633
   * - Crossbar (``u_solver.u_crossbar``)
     - 1
     - 1,866
     - 1,700
     - 36,452
   * - Equalizer output (``u_fir.u_output``)
     - 1
     - 1,596
     - 1,423
     - 24,369
   * - Register port (``u_reg_port``)
     - 1
     - 878
     - 822
     - 13,290
   * - Matrix bank wrappers (``u_solver.g_bank``)
     - 8
     - 839
     - 542
     - 18,000
   * - Sequencer (``u_sequencer``)
     - 1
     - 663
     - 625
     - 12,965
   * - Ingress (``u_ingress``)
     - 1
     - 487
     - 464
     - 9,405
   * - Top level and core reset
     - 1
     - 288
     - 207
     - 2,375
   * - Memory BIST controller (``u_mbist``)
     - 1
     - 256
     - 254
     - 4,501
   * - Total
     -
     - 148,181
     - 140,338
     - 2,429,230

Lane count
----------

The block was synthesized at 8, 5 and 3 lanes, with ``SOLVER_LANES`` changed in a copy of the top level and every other file as in the checkout.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Cell area (mm2)
   * - 8
     - 202,971
     - 30,074
     - 3.15
   * - 5
     - 175,334
     - 27,309
     - 2.77
   * - 3
     - 148,181
     - 25,361
     - 2.43

From 8 to 3 lanes each lane costs about 11,000 cells with its share of the crossbar and control (9,200 from 8 to 5, 13,600 from 5 to 3), and the rest of the block is about 115,000 cells. No lane count from 3 to 8 comes down to 110,000 cells, so 3 lies nearest and is the value to use. Even at 3 lanes the block is 35% above the planned size, and its cell area of 2.43 mm2 exceeds the planned 2.0 mm2, which the outline must take into account.

Timing after synthesis
----------------------

At 3 lanes synthesis meets 6.45 ns with 0.03 ns to spare by its own estimate of wires, clock tree and port buffers, which counts high-fanout nets as buffered. The latest paths by that estimate are these:

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Logic levels
     - Slack (ns)
   * - Reciprocal square root
     - ``normal_q`` to ``p1_low_q``, the first Newton product
     - 24
     - 0.033
   * - Equalizer lane
     - ``im_sum_q`` to ``sum_im``, the final sum of a lane
     - 26
     - 0.036
   * - Estimator
     - ``square_re_q`` to ``noise_sum_q``, the noise sum
     - 25
     - 0.038
   * - Solver lane
     - ``e_q`` to ``m1_sum_re``, the operand select and first multiply stage
     - 24
     - 0.041
   * - Ingress
     - ``s_axis_tuser`` to ``s_axis_tready``, a path from input to output
     - 3
     - 0.087
   * - Equalizer output
     - ``m_axis_tready`` to ``entry_q``, the skid buffer
     - 12
     - 0.76

At 8 lanes the same kinds of path lie within 0.03 ns of the clock, led by the solver lane's first multiply stage (20 to 27 levels).

A timing of the netlist itself, with ideal clocks and no wires, shows what the estimate hides. The functional reset ``rst_n`` from ``u_core_reset`` clears most of the core_clk flops and also gates ``s_axis_tready``, whose accept term feeds the ingress word and packet registers through 15 to 16 levels. With the reset net unbuffered these paths miss by up to 3.5 ns, and once the layout builds the reset tree its insertion delay stays in them. Register-to-register paths that pass no net of more than 32 loads have at least 1.2 ns of slack without wires. The deepest are the matrix build (30 levels), the equalizer lane sums (27), the solver lane (26), the estimator terms (25), the solver gather (25), the column scaling (25) and the reciprocal square root (23). Input hold at the macros is left to the layout.
