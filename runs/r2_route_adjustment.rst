r2: layer adjustments for detailed routing
==========================================

Run r1 left 21,230 router violations after the first detailed-routing iteration, mostly on M2,
although the global route had no overflow. We took that as M2 crowding that the stock capacity
adjustment of 0.25 does not foresee, and made the global route derate M2 by 0.5, M3 by 0.35 and
M4 to M7 by 0.2, on the clock tree of commit 633f267 (flow of this commit, netlist of 90223ef
and later RTL, placement as p4).

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r2
   * - overflow
     - 0
   * - usage M2, M3, M4
     - 33.2%, 30.5%, 29.5%
   * - ``core_clk`` setup, SS
     - -27.1 ps before repair, -4.8 ps (5 endpoints) after
   * - ``core_clk`` hold, FF
     - -9.3 ps before repair, +0.75 ps after
   * - cells, area
     - 56,330, 9,235 um2, SLVT 5.0%

Detailed route
--------------

The log showed ``Completing 10% with 0 viol`` a few minutes into the first iteration and
nothing more for 57 minutes, with all eight threads busy and the memory growing from 1.7 GB to
28 GB. A stack sample showed the workers in ordinary maze routing. The run was stopped there, and
the stage went back to the stock 0.25 on every layer, with which r1 had finished its first
iteration in 27.5 minutes.

We found later that the router's log is written in blocks of a few kilobytes, so the missing
progress lines do not show that the run was slower. This run decided nothing about the
adjustment, and the comparison is still to be made.
