c2: clock tree within the insertion limit
=========================================

The clock tree of r1 and r3 missed the insertion limit by over 100 ps. We read its paths on the
clock-tree database of r3 at SS. The trunk reached the tap in 133.8 ps. The builder takes every
clock gate's subtree as the insertion delay of a macro and pads the whole tree to the slowest
one, which put ten delay buffers (144 ps) in front of the 604 ungated registers. The 203 gate
pins were clustered four to a leaf over up to 94 um. Every ICGx1 drove only a root buffer of
the builder (28 ps), then about eight BUFx12f, then the leaves, so a gate with 64 registers took
85 ps and the splitter's gate with 147 took 185 ps. The 752 trim buffers then delayed the early
leaves towards a median of 420 ps.

Fix
---

The clock-tree stage of commit 2b8e394 builds the tree with ``-no_insertion_delay``, takes out the
root buffers below the tap and below each gate, sizes every gate to the LVT master that clocks
its loads earliest (all 208 chose ICGx8DC_ASAP7_75t_L), feeds late gates from a higher level
through a buffer of their own, and trims by each leaf's latest register. The trunk has three
BUFx12f stages (``TRUNK_STAGE`` 105 um) and the tree uses BUFx12f only. We also tried
``-delay_buffer_derate 0`` (the builder still inserted 75 delay buffers), a BUFx24 trunk (14 ps
worse), no sink clustering (worse), gates limited to ICGx2 to ICGx5 (mean 11 ps worse than
ICGx8DC), moving gates to their registers' centroid (no change) and feeding late gates by wire
alone (411 ps latest, because the long wires loaded the upper tree).

Figures
-------

Placement parasitics with clock wires on M5, at SS unless marked, from a clean build of commit
2b8e394 (``make BUILD=build/lseb cts groute``) against the clock tree of r3.

.. list-table::
   :header-rows: 1

   * - Figure
     - r3
     - c2
   * - trunk to tap
     - 133.8 ps
     - 94.7 ps
   * - insertion, latest / mean / earliest
     - 493.9 / 419.4 / 391.9 ps
     - 347.7 / 325.9 / 288.5 ps
   * - skew at SS / FF
     - 102.0 / 86.0 ps
     - 59.2 / 35.1 ps
   * - SRAM clock pins
     - 346 to 390 ps
     - 279 to 343 ps
   * - trim / delay buffers
     - 752 / 75
     - 340 / 0
   * - ``core_clk`` setup WNS, func
     - +2.0 ps
     - +4.7 ps
   * - ``core_clk`` hold WNS, FF, func and shift
     - +0.6 ps
     - -2.4 ps, one SRAM write-data pin
   * - cells, area, SLVT
     - 55,486, 9,173 um2, 5.1%
     - 54,708, 9,141 um2, 3.7%
   * - after global route and repair: setup, hold
     - -5.9 ps (20 endpoints), -1.3 ps (1 endpoint)
     - -5.9 ps (15 endpoints), -2.6 ps (14 endpoints)

The insertion limit is met with 2.3 ps to spare on placement estimates, which is too little to
count on once the tree is routed and extracted. This tree has not been routed yet.
