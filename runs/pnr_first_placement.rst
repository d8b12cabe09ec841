First placement of the synthesized netlist
==========================================

The netlist had eight lanes and 229,869 cells (3.45 mm2 of cells, 31,018 flops). The floorplan script sized the core to 3,300 x 2,200 um, 65.9% with the scan flops counted, and the flow ran from the floorplan to the placed DEF in three to five minutes on four threads. Three runs led to the placement that the later stages take.

Run 1: ingress above the column
-------------------------------

The slow corner missed by 0.97 ns and global routing overflowed near the sample pins at the top west corner:

.. code-block:: text

   place: func_slow        setup WNS  -0.967 TNS    -85.03  hold WNS   0.168 TNS      0.00
   place: func_slow failing endpoints by unit: u_solver 393 u_ingress 36 u_buffer 12 u_fir 10
   [INFO GRT-9011] Tightest area (72.0, 2160.0) (100.8, 2188.8) um: 405% of what detailed routing can fill

The ingress is 0.01 mm2 against 0.43 mm2 of estimator, so the column was pushed up until the band above it was a few microns tall, and the placer put the ingress beside the estimator below the column, 1,200 um from its pins. The overflow map showed a second cause, bars of vertical demand across every buffer macro, where Metal2 and Metal4 have no tracks. Nets shared by banks in different channels (the write data and the BIST buses) and the tie cells of the macros' constant inputs were routed straight across the macros.

Run 2: column at the top edge, branches, ties and setup repair
--------------------------------------------------------------

The column now stands at the top edge and the sample pins sit on the west edge beside the estimator. Each net that reaches macros in more than one channel gets a buffer at that channel's entry, each tie cell is moved beside its pin, and setup is repaired on the estimated wires before legalization. The lanes' paths were repaired, but 23 ends in the buffer banks still missed by up to 0.83 ns: the one BIST pattern flop drives every ``BIST_DIN`` bit of the eight buffer banks, and its tree had been built of single-strength buffers around the channels. The overflow map still showed demand across the macros, and the nets behind it joined cells in a channel to cells placed below the column.

Run 3: no fences in the channels
--------------------------------

The regions that held each macro's read registers in the strip along its pins filled the whole 50 um channel, and they kept every other cell out of it, so the BIST collars, the tie cells and the write data buffers were pushed into the street or below the column. With the regions removed the slow corner meets and the overflow fell to a third.

.. list-table::
   :header-rows: 1

   * - Run
     - Slow WNS (ns)
     - Slow TNS (ns)
     - Fast hold (ns)
     - Die over capacity
     - Tightest gcell
     - Edges short
   * - 1
     - -0.967
     - -85.03
     - 0.063
     - 4.9%
     - 405%
     - 6,161
   * - 2
     - -0.832
     - -12.58
     - 0.060
     - 5%
     - 224%
     - 2,933
   * - 3
     - 0.214
     - 0
     - 0.057
     - 4%
     - 208%
     - 976

In run 3 the worst setup paths are in the solver lanes (``u_solver.g_lane[7].u_lane``, from ``e_x_select`` to ``m1_low_re``, 0.21 ns). The macro clock pins are timed 0.8 ns early at the slow corner and 0.35 ns early at the fast one, as the clock tree is to deliver them. With that offset the worst input hold into a macro is 0.141 ns at slow and 0.083 ns at fast, so no delay cell is needed at placement. Without the offset these ends would miss by 0.66 ns and 0.27 ns. Placed utilization is 68.3% (repair added 2.4 points), and the floorplan check passes.

What is left: the overflow is in buffer channel 2 and under the south bank row, where the BIST and register logic of the south strip reaches the row's pins across the macros. 323 of the 640 read registers stand more than 30 um from their pin, which the early macro clock allows but the clock tree has to deliver. The ideal-clock hold figures do not include the tree's skew, and none of this has been routed.
