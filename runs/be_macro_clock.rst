Early macro clock
=================

Every macro clock pin must arrive about 0.8 ns ahead of the registers at the slow corner. Each macro is clocked through its own clock gate, so the clock tree stage parks the sixteen gates on a spare net while the register trees are built, and then hangs them on the clock again. Three ways of hanging them were tried on the placed synthesis stand-in netlist (the real ports and sixteen macros, 51,800 instances, 2,169 core_clk sinks) and on a small test block with one macro of each kind.

The first way drove the gates from a buffer tree of the flow's own, from the clock port, and put delay cells behind the root of the register tree. At full size the tree's long unbuffered branches made the macros later than the registers, and the delay cells went behind a repeater that fed both trees, so the lead did not move:

.. code-block:: text

   cts: macro lead -0.268 ns before delay
   cts: sg13g2_dlygate4sd3_1 before the registers, macro lead -0.266 ns

The second way hung each gate on a net of the register tree whose arrival was early enough, moving a gate to another net while its lead was off. The matrix banks in the centre came within 0.2 ns of the target, but the buffer banks in the west column found no early net nearby, because the tree reaches that column late, and led by 0.0 to 0.2 ns.

The stage now builds a balanced tree for the gates with the tree builder itself (``clock_tree_synthesis -clk_nets``) from a root buffer beside the clock port, and sets the lead with delay cells behind the root of the register tree. Each step tries every delay cell and keeps the one that comes nearest to the target, and the delay cells and the macro root are kept from repair, which had moved the lead by 0.2 ns on the test block.

.. list-table::
   :header-rows: 1

   * - Way
     - Design
     - Lead, slow
     - Lead, fast
     - Spread of the macro pins, slow
   * - Own buffer tree, delay at the register root
     - stand-in
     - -0.27 ns
     - -0.17 ns
     - 0.39 ns
   * - Taps on the register tree
     - stand-in
     - 0.58 ns (0.01 to 0.87 by macro)
     - 0.30 ns
     - not read
   * - Macro tree by the tree builder, delay at the register root
     - stand-in
     - 0.82 ns
     - 0.34 ns
     - 0.09 ns
   * - Macro tree by the tree builder, delay at the register root
     - test block, after routing
     - 0.83 ns
     - 0.36 ns
     - 0.02 ns

The leads are read on placement estimates at the clock tree stage, and on extracted parasitics after routing for the test block. The stand-in's register tree has 1.1 ns of skew, almost all of it at the read registers in the channels between the buffer banks, which arrive up to 1.0 ns after the rest. That run did not reach routing, because the stand-in overflowed global routing at the mouths of those channels, so the lead after routing at full size has not been measured.
