Harbor-EQ integration
=====================

Harbor-EQ is hardened once, as the level ``harbor_eq``, and the chip places it twice, one instance for each diversity channel. The block has its own power grid up to TopMetal1 and takes its supply from your TopMetal2 at six points per rail. Its ports and registers are specified in the interface page, and its own floorplan and budgets in the plan.

The figures on this page come from release 1.4: the layout that the flow built on this machine from synthesis at commit ``73a10c1``, marked *1.4 build*, and the whole sign-off run of that layout at ``c785bbc``, ``signoff run signoff/harbor_eq.toml -j 8 --out build/signoff --record``, marked *1.4 sign-off*. The run record of release 1.4 gives both. The report behind each figure is named beside it.

Views
-----

``make views`` builds every view from the final database in ``build/be/``. It runs the finishing stage first if needed, which places the fillers, writes ``9_final.odb`` and ``9_final.def``, merges the cell and macro layouts into the GDS and fills every layer. The metal fill keeps 1.5 um from the wires of the nets on every path that comes within 0.35 ns of failing at setup (681 nets in the 1.4 build), and 0.42 um from them on the layers above and below, because sign-off extracts the DEF and does not see the fill. The views are then written by one session for each corner, so that no corner's figures leak into another's model. The corner-free views come from the slow session.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/be/``
     - Corner
     - Contents
   * - GDS
     - ``views/harbor_eq.gds``
     - none
     - A copy of ``harbor_eq.gds``, the filled layout, with Metal1 to TopMetal1 and nothing on TopVia2 or TopMetal2.
   * - LEF
     - ``views/harbor_eq.lef``
     - none
     - The outline, the signal pins, obstructions over the whole outline on Metal1 to TopMetal1, and each supply net's six feed points (see Supply) as its pins. Each signal pin carries the antenna areas of the wire inside the block, each input that drives a gate its gate area, and each output its diffusion area, so that your router's antenna check sees nets that cross the edge. The eight unread inputs ``reg_wdata[31:24]`` have no gate area. The 1.4 build's LEF carries gate areas on 76 pins and diffusion areas on 79; how far your router uses them was not tried.
   * - Liberty
     - ``views/harbor_eq_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - slow (1.08 V, 125 C), typical (1.20 V, 25 C), fast (1.32 V, -40 C)
     - A timing model of the functional mode with propagated clocks, timed on the corner's own SPEF below, with the die's area as the cell's area. The fast model uses the SRAMs' -55 C tables, the nearest that the kit has.
   * - Netlist
     - ``views/harbor_eq.v``, ``views/harbor_eq_power.v``
     - none
     - The final Verilog netlist, with the scan chains stitched and the SRAMs as instances. The second file also connects the supply pins.
   * - SPEF
     - ``views/harbor_eq_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - slow, typical, fast
     - Parasitics of the routed wires, extracted in each corner's session with the kit's rules and sign-off's via resistances. Each file carries its corner's capacitance unit, 1.12 pF at slow, 1 pF at typical and 0.88 pF at fast, so every capacitance reads 12% above the extracted value at slow and 12% below it at fast, as in sign-off's own corner files. Resistances are not scaled.
   * - SDC
     - ``views/harbor_eq_func.sdc``, ``_scan_shift.sdc``, ``_mbist.sdc``
     - none
     - The constraints of each mode as the layout was closed to them, with the input drivers, the output loads and propagated clocks. Their sources are in ``constraints/``.

The Liberty models are made from the constraints without ``set_driving_cell``, so that your own drivers are timed at the top and not counted twice. The timing model leaves out path exceptions with ``-through`` or ``-to``, so it can be tighter than the block's own constraints on the crossings between the two clocks. Scan shift and BIST are not modelled. ``make views`` then compares the views with ``9_final.def`` and the sign-off configuration, after the same check has rejected a faulty copy: the outline, pins and layers of the LEF, the supply pins at the feed points, each model's pins and area, its port timing within 10 ps of the extracted layout's, and each SPEF file's capacitance unit. On the 1.4 build every comparison passed (22 of 22), with port timing within 9.9 ps of the extracted layout at slow, 7.0 ps at typical and 3.7 ps at fast. The views are not kept in the repository.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Outline (die)
     - 2,917.44 x 1,954.26 um, 5,701,436 um2, origin at the south-west corner
     - 1.4 build
   * - Core
     - 2,897.28 x 1,931.58 um, inset 10.08 um from the west and east edges and 11.34 um from the south and north ones
     - 1.4 build

Place each instance in R0, MX, MY or R180, never turned by 90 degrees. The pins leave the block on Metal2 through the south edge and on Metal3 through the west and east edges, along each layer's routing direction, and the block's TopMetal1 straps run north to south, across your TopMetal2 straps. A turn by 90 degrees would put the pins across their layers' direction and the straps parallel to yours. In MY and R180 the sample stream is on the east side and the VDD strap of each pair lies east of its VSS strap. MX maps the feed points onto themselves within 0.01 um, because they stand at one quarter and three quarters of the height.

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so route nothing of your own over the block below TopMetal2. The block's pins touch its outline, and its wires and fill on Metal1 to Metal5 come within 0.21 to 0.42 um of it, so your shapes and your fill on those layers must keep their own spacing rules from the outline, as a router does from an obstruction. The block's rows, wells and diffusion stand at least 9.8 um inside the outline and its Activ fill at least 4.0 um. Its GatPoly fill comes within 0.84 um of the outline, so your GatPoly and its fill must keep their spacing rules from the outline too. These distances were read from release 1.0's ``build/be/harbor_eq.gds``. The 1.4 build has the same floorplan, pins and fill rules, and its GDS was not measured again. The edge has not been checked with a chip's shapes beside it.

Pins
----

Every signal pin is a 0.20 x 0.72 um rectangle on the outline, at a pitch of about 4.8 um. Bit 0 of a bus lies at the west end on the south edge and at the south end on the west and east edges. The positions below are along the edge from the south-west corner of the outline in R0.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Span (um)
   * - West
     - ``s_axis_tdata[23:0]``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tready``
     - 27
     - Metal3
     - y 307.02 to 431.76
   * - East
     - ``m_axis_tdata[31:0]``, ``m_axis_tuser``, ``m_axis_tvalid``, ``m_axis_tready``
     - 35
     - Metal3
     - y 895.44 to 1,058.82
   * - South
     - ``reg_req``, ``reg_we``, ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``reg_irq``
     - 76
     - Metal2
     - x 1,249.44 to 1,609.44
   * - South
     - ``core_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``
     - 4
     - Metal2
     - x 1,614.24 to 1,628.64
   * - South
     - ``test_mode``, ``test_scan_en``, ``test_scan_in[7:0]``, ``test_scan_out[7:0]``, ``test_mbist_en``, ``test_mbist_done``, ``test_mbist_fail``
     - 21
     - Metal2
     - x 1,633.44 to 1,729.44

The positions come from ``build/be/9_final.def`` (1.4 build), and the LEF gives every pin's exact shape.

Supply
------

The block has two supply nets, ``VDD`` and ``VSS``, and the SRAMs' ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are joined to them inside. Each net has three TopMetal1 straps, 30 um wide, from the south edge of the core to its north edge. The LEF gives each net six pins, one at each of its feed points below, each as wide as the strap and 20 um long on it. Run one TopMetal2 strap of each rail across the block at one quarter and one at three quarters of its height, and drop each strap onto the block's strap of its net at the three points below. Make no other connection to the block's supply.

Sign-off fed each point as a 30 x 30 um square of the TopMetal1 strap, centred on the point, and the block's IR figures below hold for via arrays within those squares. The VDD and VSS points of a pair share their y, so both of your straps at that height must fit side by side within the 30 um band.

.. list-table::
   :header-rows: 1

   * - Point
     - VDD (x, y in um)
     - VSS (x, y in um)
     - VDD current (mA), at peak and at 1.25 times peak
     - VSS current (mA), at peak and at 1.25 times peak
   * - West, south
     - 472.96, 488.56
     - 512.96, 488.56
     - 12.4, 15.5
     - 13.4, 16.7
   * - West, north
     - 472.96, 1,465.69
     - 512.96, 1,465.69
     - 15.7, 19.7
     - 15.2, 19.0
   * - Middle, south
     - 1,438.72, 488.56
     - 1,478.72, 488.56
     - 26.2, 32.8
     - 28.3, 35.4
   * - Middle, north
     - 1,438.72, 1,465.69
     - 1,478.72, 1,465.69
     - 29.0, 36.2
     - 31.1, 38.8
   * - East, south
     - 2,404.48, 488.56
     - 2,444.48, 488.56
     - 27.3, 34.2
     - 25.1, 31.4
   * - East, north
     - 2,404.48, 1,465.69
     - 2,444.48, 1,465.69
     - 26.3, 32.9
     - 23.8, 29.8
   * - South strap, three points
     -
     -
     - 66.0, 82.5
     - 66.8, 83.4
   * - North strap, three points
     -
     -
     - 71.0, 88.7
     - 70.1, 87.7
   * - Whole rail
     -
     -
     - 136.9, 171.2
     - 136.9, 171.1

The points are those of ``signoff/harbor_eq.toml``. The currents are the 1.4 sign-off's, summed by ``make feed-currents`` from the segment currents that its IR check writes (``build/signoff/ir/VDD.current.csv`` and ``VSS.current.csv``) across the edge of each square, at the power of the workload's peak window (148.96 mW at the slow corner), and scaled by 1.25 for the second figure. The peak power over 1.08 V is 137.9 mA, and each rail's six currents add up to 0.7% less, because the cells inside the squares draw their current without crossing an edge. The two instances receive the same packets on their two channels, so expect them to reach their peak together.

Static IR drop may be at most 2% of the supply at 1.25 times peak power, from your supply to the cells. The drops of your grid and of the block add, so the budget is shared.

.. list-table::
   :header-rows: 1

   * - Share
     - At 1.25 times peak
     - At peak
     - Measured
   * - Your grid, from your supply to the twelve points
     - 0.75%, 8.1 mV
     - 0.6%, 6.5 mV
     - your own analysis
   * - Block, from the points to the cells
     - 1.25%, 13.5 mV
     - 1.0%, 10.8 mV
     - VDD 4.80 mV (0.44%) and VSS 3.82 mV (0.35%) at peak, so 6.00 mV (0.56%) and 4.78 mV (0.44%) at 1.25 times peak (1.4 sign-off)

The IR check ran at the peak power itself, and the figures at 1.25 times peak are scaled from it, because static drop is proportional to current.

TopMetal2
~~~~~~~~~

TopMetal2 and TopVia2 belong to the chip, and the block has nothing on them (1.4 build, ``build/be/harbor_eq.gds`` read by the checklist). You may route over the block on TopMetal2, with no TopVia2 except at the twelve points. The kit's density deck checks TopMetal2 only over the whole chip, from 25% (``TM2.c``) to 70% (``TM2.d``) of its area. The block brings none, so each instance lowers your chip's figure unless your straps and fill cover at least 25% of its outline with TopMetal2, which is 1.43 mm2 per instance (25% of the 5,701,436 um2 die of ``9_final.def``). The block's own sign-off DRC reports ``TM2.c`` for this reason, and it stands in ``signoff/pending`` as a fault of the deck, on a row whose reason begins with ``tool:``. It is the only DRC item that failed in the 1.4 sign-off.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``core_clk``
     - 155 MHz (6.45 ns) in functional use and BIST, 25 MHz in scan shift.
   * - ``reg_clk``
     - 20 MHz (50 ns), asynchronous to ``core_clk``, 25 MHz in scan shift.
   * - ``core_rst_n``, ``reg_rst_n``
     - Active low, asserted asynchronously and released inside through two flops on the reset's own clock. Hold each low for at least 150 ns. Either may be applied alone.

The insertion delay from each clock port to its sinks is:

.. list-table::
   :header-rows: 1

   * - Corner
     - Sinks
     - Minimum (ns)
     - Mean (ns)
     - Maximum (ns)
     - Run
   * - slow
     - ``core_clk`` registers (24,821)
     - 2.18
     - 2.40
     - 2.76
     - 1.4 sign-off
   * - slow
     - ``core_clk`` macro clock pins (48)
     - 1.64
     - 1.74
     - 2.04
     - 1.4 build
   * - slow
     - ``reg_clk`` registers (77)
     - 0.81
     - 0.87
     - 1.00
     - 1.4 sign-off
   * - typical
     - ``core_clk`` registers
     - 1.39
     - 1.54
     - 1.86
     - 1.4 sign-off
   * - typical
     - ``reg_clk`` registers
     - 0.50
     - 0.56
     - 0.65
     - 1.4 sign-off
   * - fast
     - ``core_clk`` registers
     - 0.95
     - 1.05
     - 1.32
     - 1.4 sign-off
   * - fast
     - ``core_clk`` macro clock pins
     - 0.67
     - 0.73
     - 0.92
     - 1.4 build
   * - fast
     - ``reg_clk`` registers
     - 0.34
     - 0.38
     - 0.46
     - 1.4 sign-off

The register figures are those of the sign-off timing (``build/signoff/timing/func/*/sta.tsv``), tabulated by ``make clock-insertion``. The macro figures come from the flow's own report (``build/be/reports/final_clocks.txt``), which extracts with sign-off's via resistances and corner factors and gives the registers the same mean as sign-off to within 2 ps, 2.395 ns at slow and 1.051 ns at fast. By that report the macro clock pins lead the ``core_clk`` registers by 0.656 ns at slow and 0.323 ns at fast. This early macro clock is internal to the block. No scan chain begins or ends on a flop behind a clock gate (see Scan chains). The Liberty models carry the clock trees as minimum and maximum clock tree path arcs.

The stream ports leave you 2.6 ns of each ``core_clk`` cycle on ``s_axis_`` and 2.9 ns on ``m_axis_``, and the register port 22 ns of each ``reg_clk`` cycle, in each direction. The block counts these budgets from the mean clock arrival at its registers, so your clock tree must allow for the insertion delay above. The Liberty arcs include it at each corner.

A core reset drops an output word that is on offer, so the trellis detector's input must accept a word that is withdrawn during the reset, or be reset with the block. A core reset also drops ``s_axis_tready`` at once, so frame sync must be reset with the block or tolerate a sample stream that stops in mid-offer. What each reset does alone is given in the interface page.

Test
----

The constraints of each mode hold the test inputs by case analysis.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``test_scan_en``
     - ``test_mbist_en``
     - ``core_clk``
     - ``reg_clk``
   * - Functional (``func.sdc``)
     - 0
     - 0
     - 0
     - 6.45 ns
     - 50 ns
   * - Scan shift (``scan_shift.sdc``)
     - 1
     - 1
     - not set, no effect
     - 40 ns
     - 40 ns
   * - Memory BIST (``mbist.sdc``)
     - 0
     - 0
     - 1
     - 6.45 ns
     - 50 ns

In scan shift every port has 10 ns outside the block in each direction. While ``test_mode`` is 1 the reset ports drive every flop's reset directly, so hold them high while shifting.

Scan chains
~~~~~~~~~~~

Each instance has eight chains of mux-D flops, each on one clock only. A load of the longest chain takes 3,501 shift cycles, 140 us at 25 MHz.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Flops
   * - 0 to 6
     - ``test_scan_in[6:0]``, ``test_scan_out[6:0]``
     - ``core_clk``
     - 3,500, and 3,501 in chain 6
   * - 7
     - ``test_scan_in[7]``, ``test_scan_out[7]``
     - ``reg_clk``
     - 77
   * - All
     -
     -
     - 24,578

The lengths are those of the 1.4 build, from ``build/be/reports/scan_chains.txt``. Every chain begins and ends on a flop that no clock gate drives, so the scan ports' registers are clocked close to the mean register arrival at every corner (sign-off clocks check, 1.4 sign-off). Chains 0 and 1 end on flops without a functional reset (``u_estimator.difference_re_q[11]`` and ``u_solver.g_bank[6].u_bank.read_q[6]``), so ``test_scan_out[1:0]`` have no defined value after reset until the first shift or until those flops are loaded. Each scan input passes its port buffer and a delay cell before the first flop. The scan shift simulation (``make scan-sim``) passed through every chain of the 1.4 build's final netlist.

Memory BIST
~~~~~~~~~~~

With ``test_mode`` at 0 and ``core_clk`` running at 155 MHz, raise ``test_mbist_en`` and hold it. The block synchronizes it through two flops, holds its functional logic in reset, waits one idle cycle and raises every macro's ``BIST_EN`` from a register. It then runs March C- on the eight matrix banks together and on the eight buffer banks after them. ``test_mbist_done`` rose 5,135 ``core_clk`` cycles after ``test_mbist_en`` in the testbench, on the RTL and on the 1.4 build's final netlist (``make mbist-sim``), and the interface page bounds it at 8,000. ``test_mbist_fail`` is valid with it, and both hold until ``test_mbist_en`` falls. Dropping ``test_mbist_en`` lowers ``BIST_EN``, and one idle cycle later clears both outputs. A drop that a ``core_clk`` edge samples before ``test_mbist_done`` ends the run, and the interface page gives what follows it. The block then needs a ``core_rst_n`` pulse before functional use, because the buffer and matrix contents are lost. The two instances have their own test ports and can be tested together or one at a time.

Spare cells
-----------

Spare clusters are spread over the core for a later metal-only change. Each cluster holds ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_inv_4``, ``sg13g2_buf_4``, ``sg13g2_a21oi_2``, ``sg13g2_mux2_2``, a ``sg13g2_dfrbpq_1`` flop and its own ``sg13g2_tielo`` and ``sg13g2_tiehi``. Every gate input and the flop's data are tied low, the flop's reset is tied high, and the flop is clocked by ``core_clk`` from the clock tree. The cells are named ``spare_N_`` with the cell's short name (``spare_12_nand2_2``, ``spare_12_flop``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Clusters
     - 320, on a 130 um grid, with more added where grid points fell on macros
     - 1.4 build
   * - Spare instances
     - 2,880, 1.47% of 196,183 instances without fill
     - 1.4 build
   * - Pitch
     - 128.8 um, from the farthest point of the rows, which lies 91.0 um from a cluster; 131 to 135 um for each cell type alone
     - 1.4 build

The counts and pitches come from the checklist of the final database (``build/be/reports/checklist.txt``, 1.4 build), which counts the instances named ``spare_*``. The pitch is that of a square grid whose farthest point lies as far from a cluster.

Release 1.4
-----------

Release 1.4 mends the register port. After a core reset, a request that had been held through it and was dropped as the core left reset could leave an acknowledge that the next transfer took, so that transfer was acknowledged early and could return another register's value. The block was laid out again from synthesis. The registers and ``STATUS.REVISION`` (1) are those of releases 1.1 to 1.3, and software serves them alike.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4 against release 1.3
     - What you take
   * - Outline, pins, pin order, supply pins, feed points
     - the positions given on this page, which releases 1.1 to 1.3 had as well
     - nothing new for your floorplan and straps
   * - GDS, every mask layer
     - new: a new synthesis, placement, scan order, clock tree, timing repairs and routing
     - the new GDS and a full mask set
   * - Netlists, Liberty, SPEF, SDC
     - new, from the 1.4 build
     - all of ``build/be/views/``
   * - Scan chains
     - new order and ends; chain 7 has 77 flops
     - new test patterns
   * - Spare cells
     - all free
     -
