t1: trial clock tree
====================

Design review finding DR11 asks for a trial tree of ``core_clk`` at the floorplan, from its
south-west pin, with insertion delay and skew measured at the core registers by
``scripts/clock_report.tcl``. The trial ran on the p1 placement with SLVT clock buffers and clock
wires estimated on M5, without the planned M6/M7 trunk.

.. list-table::
   :header-rows: 1

   * - Tree
     - Trunk to centre
     - Insertion, latest
     - Insertion, mean
     - Skew
   * - stock builder, balanced
     - 202 ps
     - 497 ps
     - 441 ps
     - 128 ps
   * - stock builder, ``-no_insertion_delay``
     - 116 ps
     - 427 ps
     - 369 ps
     - 158 ps
   * - target
     - 90 ps
     - 350 ps
     -
     - 80 ps

Both trials miss. The stock builder routes its own trunk from the corner and balances 10,600
registers under it, so the trunk alone takes 116 to 202 ps against the 90 ps budget. The fix that
follows is the planned trunk: strong buffers on M6/M7 with a non-default rule to the middle of the
band, and the stock builder only below it. It belongs to the clock-tree stage.
