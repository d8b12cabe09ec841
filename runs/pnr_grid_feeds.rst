Grid rails and feed straps
==========================

The first grid put each Metal5 strap over a rail of its own net and joined the rails to the straps through the TopMetal1 stacks. Placement of the synthesis stand-in netlist (the real ports and the sixteen macros, 44,190 cells) was then checked with the six feed points of each net as the only sources. The connectivity check found cells cut off from VDD:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 3387 part(s) with 26436 cell and 0 block pins.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The grid generator drops a rail whose stacks to TopMetal1 a parallel Metal5 strap would cover, so two rails in every eight were missing. A via between the parallel rail and strap is not a way out, because the generator draws it as one array along the whole rail, and its landing metal would wall off Metal2 to Metal4. The Metal5 straps now run along the middle of a row, clear of the rails, 2.2 um wide at a pitch of 11.34 um (19.4% per net), and the rails reach TopMetal1 through stacks four cuts wide. The next check still cut off 356 cells in the 40 um street between the buffer column and the first bank column, whose rows no VDD tie strap crossed, so the stage now adds a tie to every stretch of rows between macros that lacks one of either net. Ties closer than 5 um to a feed strap were also dropped without a message, so that gap is kept.

With every cell connected, the estimated static drop at 141 mW (the stand-in's power at an activity of 0.3) was highest at the west edge, 643 um from the nearest VSS feed. Putting each net's three feed straps in pairs on the odd sixths of the core width brings every cell within a sixth of the width of a feed of both nets.

.. list-table::
   :header-rows: 1

   * - Grid
     - Cells cut off
     - VDD drop
     - VSS drop
   * - Metal5 over the rails
     - 26,436
     - not run
     - not run
   * - Metal5 along the row middles, feeds on odd twelfths
     - 0
     - 5.95 mV
     - 10.6 mV
   * - Feeds paired on odd sixths
     - 0
     - 5.63 mV
     - 6.56 mV
   * - Tie straps 8 um in place of 5 um
     - 0
     - 5.52 mV
     - 6.65 mV

The drop is an estimate of the router's own analysis on a placed stand-in with a uniform activity, not the sign-off figure. Scaled to the plan's peak of 215 mW it is about 10 mV against the 10.8 mV limit, so the margin is small and rests on Metal5, which carries the current east and west. The sign-off ir check with the workload's activity has not been run.
