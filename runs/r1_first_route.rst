r1: clock tree and first route
==============================

The p2 placement (netlist of commit ca62563) was taken through the new clock-tree and routing
stages of commit 9e34ebe at 8 threads. Detailed routing did not converge in the time given and was
stopped, so there is no routed database, GDS or sign-off run from it.

Clock tree
----------

``core_clk`` runs from its south-west pin through a trunk of four SLVT BUFx16f buffers over 209 um
to a tap in the middle of the band, and the stock builder builds the tree below it. Early branches
were trimmed with 237 buffers.

.. list-table::
   :header-rows: 1

   * - Tree
     - Trunk
     - Insertion, latest
     - Insertion, mean
     - Skew
   * - stock trial tree (t1)
     - 202 ps
     - 497 ps
     - 441 ps
     - 128 ps
   * - trunk, stock tree below, trimmed
     - 110 ps
     - 462 ps
     - 431 ps
     - 63 ps
   * - target
     - 90 ps
     - 350 ps
     -
     - 80 ps

Skew is met. Insertion misses by 112 ps, because most of it sits below the trunk in the gated
branches, behind x1 clock gates. The trunk's non-default rule was applied, but nothing held the
trunk to M6 and M7, and its 110 ps is a placement estimate with clock wires on M5.

Timing and routing
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route
   * - ``core_clk`` func setup, SS
     - +10.2 ps
     - -23.7 ps before repair, +1.8 ps after
   * - ``core_clk`` hold, FF
     - -0.5 ps (8 endpoints)
     - -10.0 ps before repair, 5 ps margin met after
   * - ``fabric_clk`` func setup
     - +1,487 ps
     - not reported
   * - shift setup, hold
     - +7,265 ps, -0.5 ps
     - not reported
   * - hold buffers
     - 6,329
     - 778 more
   * - cells, area, SLVT
     - 53,765, 9,041 um2, 4.2%
     -
   * - overflow
     -
     - 0 (M2 and M3 at 28% usage)

Detailed routing left 21,230 violations after its first iteration (27.5 min), mostly on M2, and
15,809 part way through the second, at 30.8 GB. It was stopped there. Global route had no overflow,
so the cause is local M2 crowding that the global router's 0.25 adjustment on M2 does not foresee.
The next attempt raises that adjustment to about 0.5 and judges it by the violation count after the
first iteration. Fill, GDS streaming and the cell audit ran only on a scratch copy of the placed
database (no banned cell found).
