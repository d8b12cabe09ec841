Placement of the three-lane netlist
===================================

This run set the lane count. The first full synthesis gave 231,000 cells at eight lanes, 175,000 at five and 148,000 at three, against a planned 110,000, so ``SOLVER_LANES`` went to 3, the accepted value nearest the plan. At three lanes the bench's workload solves in 17,280 cycles, inside the 18,000 that the specification allows for three lanes.

The netlist of commit ``c1e4504`` was placed with ``make place THREADS=8`` in 1 minute 44 seconds, on a trial core of 2,891.5 x 1,927.8 um that the floorplan script sizes from the synthesized area at 66%.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
   * - func, slow
     - -0.055
     - -0.05
     - +0.121
   * - func, fast
     - +0.775
     - 0
     - +0.072
   * - scan shift, slow
     - +0.761
     - 0
     - +0.121
   * - mbist, slow
     - -0.055
     - -0.05
     - +0.121

The only failing endpoint is in the equalizer's output queue::

   2.90    2.90 ^ input external delay
   0.08    2.98 ^ m_axis_tready (in)
   ...
   0.30    5.89 v u_fir.u_output._1806_/Y (sg13g2_nand2_1)
           5.84   data required time
          -0.05   slack (VIOLATED)

``m_axis_tready`` passes twelve logic levels to the queue's entries after its 2.9 ns budget. Registering it in the output skid buffer removes the path, and that is the next RTL change for this unit. It is listed in ``signoff/pending``.

Global routing estimates 3% of the die over capacity, up to 213% near (532.8, 1526.4) um, with 927 gcell edges short. Almost all of it lies in the west buffer column (872 tracks short there, 67 in buffer channel 2). The congestion map is ``build/pnr/reports/congestion.png``. Routing was not started. The 380 read registers that stand more than 30 um from their macro pin rely on the early macro clock, which the clock tree stage has not yet built for this netlist.

The placed DEF was proved equal to the RTL in 90 seconds, and the early sign-off check passed lock, sdc, constrained and exceptions.
