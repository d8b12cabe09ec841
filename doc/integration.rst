Harbor-EQ integration
=====================

Harbor-EQ is hardened once, as the level ``harbor_eq``, and the chip places it twice, one instance for each diversity channel. Its ports and registers are specified in the interface page, and its own floorplan and budgets in the plan.

Views
-----

The Makefile builds every view from the final database.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The filled layout, with Metal1 to TopMetal1.
   * - LEF
     - The outline, the signal pins, the supply taps as pins of ``VDD`` and ``VSS`` on TopMetal1, and obstructions on Metal1 to TopMetal1.
   * - Liberty
     - One file for each corner, slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C). The fast view uses the SRAMs' -55 C tables, the nearest that the kit has.
   * - Netlist
     - The final Verilog netlist, with the scan chains stitched and the SRAMs as instances.
   * - SPEF
     - Extracted parasitics, with maximum RC for the slow corner and minimum RC for the fast one.
   * - SDC
     - The block's constraints for ``func``, ``scan_shift`` and ``mbist``.

Placement and pins
------------------

Place each instance in R0, MX, MY or R180, never turned by 90 degrees. The block's TopMetal1 straps run north to south and must cross your TopMetal2 straps, and its SRAMs' Metal4 supply pins must cross its own Metal5 straps. Note that MY and R180 put the sample stream on the east side.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - West
     - ``s_axis_``
     - 27
     - Metal3
   * - East
     - ``m_axis_``
     - 35
     - Metal3
   * - South
     - ``reg_``, ``test_``, clocks and resets
     - 101
     - Metal2

The LEF gives every pin's position. Route nothing of your own over the block below TopMetal2.

Supply
------

The block has two supply nets, ``VDD`` and ``VSS``, and the SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to them inside. Each rail is fed at exactly six taps on TopMetal1. Run one TopMetal2 strap of each rail across the block at one quarter and one at three quarters of its height, and drop each strap onto the block's TopMetal1 at three points, at about one sixth, one half and five sixths of its width, with the ``VDD`` and ``VSS`` points side by side. The flow sets the exact coordinates of the twelve taps, and the LEF lists them as the pin shapes of ``VDD`` and ``VSS``. Make no other connection to the block's supply.

Static IR drop may be at most 2% of the supply at 1.25 times peak power, from your supply to the cells. The block takes 1.25% of that from its taps down, so your grid has 0.75% up to the taps, which is 8.1 mV at 1.08 V.

.. list-table::
   :header-rows: 1

   * - Current, one instance
     - At peak
     - At 1.25 times peak
   * - Per rail
     - 181 to 199 mA
     - 226 to 249 mA
   * - Per tap, mean of six
     - 30 to 33 mA
     - 38 to 42 mA
   * - Per tap, middle pair
     - up to about 46 mA
     - up to about 58 mA
   * - Per TopMetal2 strap
     - 90 to 100 mA
     - 113 to 124 mA

These figures come from the first power estimate of 195 to 215 mW at the slow corner. The middle taps carry more than the mean when the center of the block draws most of the current. The final IR run gives each tap's current. The two instances receive the same packets on their two channels, so expect them to reach their peak together.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``core_clk``
     - 155 MHz in functional use and BIST, 25 MHz in scan shift.
   * - ``reg_clk``
     - 20 MHz, asynchronous to ``core_clk``, 25 MHz in scan shift.
   * - ``core_rst_n``, ``reg_rst_n``
     - Active low, asserted asynchronously and released inside on each clock. Hold each low for at least 150 ns. Either may be applied alone.

The stream ports leave you 2.6 ns of each ``core_clk`` cycle on ``s_axis_`` and 2.9 ns on ``m_axis_``, and the register port 22 ns of each ``reg_clk`` cycle, in each direction. The block counts these budgets from the mean clock arrival at its registers. The Liberty view's arcs include that insertion delay at each corner, so your clock tree can allow for it.

A core reset drops an output word that is on offer, so the trellis detector's input must accept a word that is withdrawn during the reset, or be reset with the block. After a BIST run the block needs a ``core_rst_n`` pulse before functional use.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_scan_en``
     - ``test_mbist_en``
   * - Functional (``func``)
     - 0
     - 0
     - 0
   * - Scan shift (``scan_shift``)
     - 1
     - 1
     - no effect
   * - Memory BIST (``mbist``)
     - 0
     - 0
     - 1

Each instance has eight scan chains (``test_scan_in[7:0]``, ``test_scan_out[7:0]``), each on one clock only, with the lengths that the final netlist gives. While ``test_mode`` is 1 the reset ports drive every flop's reset directly, so hold them high while shifting. For memory BIST, raise ``test_mbist_en`` with ``core_clk`` at 155 MHz and wait for ``test_mbist_done``, which rises within 8,000 cycles. ``test_mbist_fail`` is valid with it. The two instances have their own test ports and can be tested together or one at a time.
