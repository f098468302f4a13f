e1: routed repair stage on r3
=============================

The routed repair stage (``make eco``, ``flow/eco.tcl``) was tried on the routed database of r3,
reading the flow's own extraction at both corners.

The repair itself worked on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - setup, func, SS
     - 82 endpoints found, +5.4 ps after 25 resizes (24 of them threshold-voltage swaps)
   * - hold, FF
     - 88 endpoints found, none left after 47 hold buffers
   * - legalization
     - 49.2 um of displacement in all, 7.8 um at most

Its detailed route did not. The router's first iteration reported 868,466 markers at 30%, as if
the kept wires of the untouched nets clashed with new routes, and the run was stopped. Legalization
alone changes no net's pins or places (checked separately on the r3 database), so the cause lies
in how the incremental global route and the detailed router treat the kept wiring, and it has not
been found. The stage is therefore not usable yet, and r3 has no repaired database.

A first attempt had stopped earlier with a Tcl parse error, because the script was edited while
OpenROAD was reading it.
