Harbor-EQ synthesis
===================

The block is synthesized in one run from the sources that ``design.json`` lists, at the slow corner (1.08 V, 125 C) of the standard cells and both SRAM macros, against the functional constraints. Registers keep their RTL names and polarity, every instantiated clock gate is kept, and each cell keeps the path of its module, so that you can count and place the netlist by unit. Scan flops, hold delay cells, fill, decap and antenna cells are left to the layout flow. The tool, its version and its settings are in ``tools/README.rst``.

Running synthesis
-----------------

Run ``make synth`` from the checkout. It writes the flat netlist to ``build/synth/harbor_eq.v``, the reports to ``build/synth/reports/`` and a copy of every constraint file to ``build/synth/``, where the layout flow reads them. ``make cells`` then prints the cell count by unit and keeps it in ``build/synth/cells.txt``. Set ``THREADS`` (at most 8) to share the machine. A run takes one to three minutes on 4 threads.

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

The table gives the synthesized netlist with three solver lanes, as ``make cells`` prints it. Logic cells leave out buffers and tie cells, and the area is that of the standard cells alone. The 16 macros come on top of it. The read registers, clock gates and BIST collars of the eight buffer banks are counted in ``u_buffer``, and those of the matrix banks in the bank wrappers. The equalizer's control row includes the clock gates of its window and of its lane sum.

The figures of this section and the next two come from synthesis of commit ``73cc8c4`` on 4 threads, with no local change in ``rtl/``, ``constraints/`` or ``tools/``. The three-lane netlist is identical to the one that the second full pass was built from.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Cells
     - Logic cells
     - Area (um2)
   * - Solver lanes (``u_solver.g_lane``)
     - 3
     - 40,352
     - 39,104
     - 623,076
   * - Equalizer lanes (``u_fir.g_lane``)
     - 6
     - 33,141
     - 31,686
     - 549,195
   * - Estimator (``u_estimator``)
     - 1
     - 14,236
     - 13,901
     - 349,791
   * - Solver sequencing (``u_solver``)
     - 1
     - 8,211
     - 7,679
     - 146,822
   * - Equalizer control and window (``u_fir``)
     - 1
     - 4,536
     - 4,449
     - 119,265
   * - Column scaling (``u_solver.u_scale``)
     - 1
     - 4,412
     - 4,351
     - 50,787
   * - Matrix build (``u_solver.u_load``)
     - 1
     - 2,724
     - 2,619
     - 35,558
   * - Packet buffer (``u_buffer``)
     - 1
     - 2,710
     - 2,295
     - 55,708
   * - Registers (``u_regs``)
     - 1
     - 2,303
     - 2,073
     - 45,546
   * - Solver control (``u_solver.u_control``)
     - 1
     - 2,264
     - 2,223
     - 35,898
   * - Equalizer output (``u_fir.u_output``)
     - 1
     - 1,835
     - 1,639
     - 29,098
   * - Crossbar (``u_solver.u_crossbar``)
     - 1
     - 1,808
     - 1,641
     - 36,011
   * - Reciprocal square root (``u_solver.u_rsqrt``)
     - 1
     - 1,357
     - 1,317
     - 17,971
   * - Register port (``u_reg_port``)
     - 1
     - 897
     - 849
     - 13,386
   * - Matrix bank wrappers (``u_solver.g_bank``)
     - 8
     - 833
     - 537
     - 18,050
   * - Sequencer (``u_sequencer``)
     - 1
     - 649
     - 623
     - 12,904
   * - Ingress (``u_ingress``)
     - 1
     - 476
     - 440
     - 9,418
   * - Top level and core reset
     - 1
     - 262
     - 191
     - 2,159
   * - Memory BIST controller (``u_mbist``)
     - 1
     - 247
     - 245
     - 4,485
   * - Total
     -
     - 123,253
     - 117,862
     - 2,155,127

Against the plan
----------------

The specification's 110,000 cells are for eight lanes. The budget by unit behind that figure gives each lane 6,500 cells and the crossbar 6,000, and it counts 3,000 hold delay cells that the layout inserts. At three lanes, with the crossbar scaled to three eighths and without the hold delay cells, the budget is 74,750 synthesized cells.

.. list-table::
   :header-rows: 1

   * - Plan unit
     - Planned at 3 lanes
     - Synthesized
   * - Ingress
     - 2,000
     - 476
   * - Packet buffer
     - 3,000
     - 2,710
   * - Estimator
     - 9,000
     - 14,236
   * - Solver sequencing, control, matrix build, column scaling and bank wrappers
     - 3,000
     - 18,444
   * - Solver lanes, 6,500 each
     - 19,500
     - 40,352
   * - Crossbar, three eighths of 6,000
     - 2,250
     - 1,808
   * - Reciprocal square root
     - 2,000
     - 1,357
   * - Equalizer
     - 27,000
     - 39,512
   * - Sequencer, registers and register port
     - 4,000
     - 3,849
   * - Memory BIST controller
     - 3,000
     - 247
   * - Top level and core reset
     -
     - 262
   * - Total
     - 74,750
     - 123,253

The lanes, the equalizer, the estimator and the solver's own logic make up the excess. Each lane is about twice its budget, and the solver's sequencing, column scaling and matrix build, which the plan counted as 3,000 cells, hold 18,444. The memory BIST controller is small because each collar sits in its SRAM wrapper and is counted there.

Lane count
----------

The block was synthesized at 8, 5 and 3 lanes, with the default of ``SOLVER_LANES`` changed in a copy of the RTL and every other file as in the checkout. Registers are the flops of the netlist, which all become scan flops in the layout.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Cells
     - Registers
     - Cell area (mm2)
     - Lane cells
     - Crossbar cells
   * - 8
     - 174,572
     - 29,328
     - 2.84
     - 91,449
     - 656
   * - 5
     - 145,174
     - 26,640
     - 2.45
     - 61,231
     - 2,226
   * - 3
     - 123,253
     - 24,576
     - 2.16
     - 40,352
     - 1,808

Each lane costs about 10,300 cells with its share of the crossbar and control (9,800 from 8 to 5, 11,000 from 5 to 3), and the cells outside the lanes stay between 82,900 and 84,000 at every lane count. With an odd lane count one lane reaches all eight banks, so the crossbar is larger at 3 and 5 lanes than at 8. No lane count from 3 to 8 comes down to 110,000 cells, so 3 lies nearest and is the value to use. At 3 lanes the block is 12% above the specification's 110,000 and 65% above the budget corrected for three lanes, and its cell area of 2.16 mm2 exceeds the planned 2.0 mm2, which the outline takes into account.

Timing after synthesis
----------------------

At 3 lanes synthesis meets 6.45 ns with 0.02 ns to spare by its own estimate of wires, clock tree and port buffers, which counts high-fanout nets as buffered. The estimate gives 0.001 ns at 5 lanes and 0.02 ns at 8, in both cases in a solver lane's first multiply stage. The paths that the three-lane estimate lists are these:

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Logic levels
     - Slack (ns)
   * - Solver sequencing
     - ``both_q`` to ``gather_q``, the gather of a lane result
     - 25
     - 0.022
   * - Solver lane
     - ``e_q`` to ``m1_sum_im``, the operand select and first multiply stage
     - 30
     - 0.027
   * - Ingress
     - ``s_axis_tuser`` to ``s_axis_tready``, from input to output
     - 1
     - 0.228
   * - Ingress
     - ``s_axis_tvalid`` to ``out_word_q``, the word register
     - 10
     - 0.644
   * - Memory BIST
     - ``done_q`` to ``test_mbist_fail``
     - 1
     - 1.019
   * - Equalizer output
     - ``m_axis_tvalid`` and ``head_q`` to the ``m_axis_`` outputs
     - 0
     - 1.236

A timing of the netlist itself, with ideal clocks and no wires, shows what the estimate hides. Its worst slack is -3.24 ns, and its 40 worst endpoints all start at the functional reset ``rst_n`` from ``u_core_reset``. That net clears most of the ``core_clk`` flops and also gates ``s_axis_tready``, whose accept term feeds the ingress word and packet registers. Unbuffered, it misses on these paths, and once the layout builds the reset tree, the tree's insertion delay stays in them. Input hold at the macros is left to the layout.
