p5: placement spread, target density, padding and the read crossbar
===================================================================

The routed pictures of r4 and r5 show the logic packed at the placement density of 0.55 into the
east half of the band between the macro rows, and r5's detailed route left 18,435 markers after
its first iteration, mostly on M2. We looked for the cause in the placement and tried three ways
of spreading it, each carried through the tree and global-route repair and judged there. No
detailed route was run.

Every build ran at 4 threads from the netlist of the r6 release build, with ``ROUTE_ADJUSTMENT``
at ``M2 0.5 M3 0.35 M4-M7 0.2``. The baseline at the current settings placed every instance where
r6 placed it. After the tree it has 2 cells fewer than r6, and after global-route repair 7 cells
fewer with a hold WNS of -10.1 ps against -0.1 ps. Figures after repair therefore differ by about
10 ps between runs of the same placement.

Cause
-----

The placer has no reason to use the west half. Cells take 31% of the free area, and the target
density lets any bin fill to 55% before the density penalty acts::

    [INFO GPL-1004] Minimum Feasible Density        0.3100 (cell_area / free_area)
    [INFO GPL-1009]     - For 50% usage of free space: 0.6013

Wire length then places the logic by its connections:

* The four output FIFOs (4,832 flops with their 16- and 20-entry read muxes) feed the
  ``m_layer*_tdata`` registers at the east edge, and 90% of their flops lie east of x = 199 um.
  These account for most of the east cluster.
* The read crossbar lies at the west end of the cluster (x = 94 to 137 um, y = 77 to 103 um). It
  selects one of the 16 planes' 64-bit read words for each packer. This window holds 1,602
  ``AO22x1`` cells, whose inputs come from the SRAM outputs (2,851 pins) and from placement
  buffers (3,309 pins).
* The west half holds little beyond the base packer's data path (2,151 flops around x = 95 um),
  the status crossing and the coefficient input. The band's cell density runs 13%, 28%, 40% and
  52% from the west quarter to the east quarter.

Timing-driven placement adds to the east pull. It weights 10% of the nets by slack, and on the
final placement 70% of those nets lie east of the middle. During placement ``scan_en`` is left
free, so the timer sees its port budget::

    [INFO GPL-0106] Timing-driven: worst slack -1.8e-09

This changes only 11% of the weighted nets against the set with ``scan_en`` held low, so we did
not pursue it.

Global route shows that the worst M2 demand is in the crossbar, not in the packed FIFOs. The
crossbar tiles reach 130% of the mean derated M2 capacity, while the cells there fill only 41% of
the area (at 3.2 cells per um2, against 1.9 in tiles of moderate demand). What the packing does
raise is pin density, at 13.3 signal pins per um2 in the 90th-percentile tile.

Variants
--------

For the padding variant, a setting ``GLOBAL_PLACEMENT_OPTIONS`` was appended to
``global_placement`` for this experiment only. It is not kept, since padding was not adopted.
The variants were:

* ``PLACE_DENSITY=0.45``
* ``PLACE_DENSITY=0.40``, which uses about 78% of the free area
* ``GLOBAL_PLACEMENT_OPTIONS="-pad_left 2 -pad_right 2"`` at 0.55. Padding widens small cells
  the most, and small cells make up the crossbar. Detailed placement is not padded.

Routability-driven placement was tried first and did nothing. Its congestion estimate does not
know the M2 derate and stayed under its target::

    [INFO GPL-0047] Routability iteration weighted routing congestion: 0.9336
    [INFO GPL-0050] Weighted routing congestion is lower than target routing congestion(1.0100), end routability optimization.

With ``-routability_target_rc_metric 0.80`` it inflated less than 1 um2 in each of 5 iterations,
and it was stopped there.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.55 (release)
     - 0.45
     - 0.40
     - 0.55, padding 2
   * - placed cells, area (um2)
     - 45,747, 8,064.1
     - 46,007, 8,092.6
     - 46,159, 8,106.6
     - 46,092, 8,099.4
   * - HPWL after detailed placement (um)
     - 391,040
     - 417,659
     - 433,223
     - 429,788
   * - band cell density, quarters west to east
     - 13, 28, 40, 52%
     - 17, 29, 39, 43%
     - 20, 29, 36, 38%
     - 19, 29, 36, 41%
   * - densest 8 um bin
     - 0.59
     - 0.48
     - 0.43
     - 0.49
   * - cell area in channels and corners (um2)
     - 949
     - 1,320
     - 1,512
     - 1,453
   * - signal pins per um2, 90th percentile and worst tile
     - 13.3, 15.8
     - 11.3, 14.2
     - 10.0, 11.9
     - 9.9, 11.0
   * - scan chains after the restitch (um)
     - 52,901
     - 59,538
     - 63,136
     - 60,081
   * - hold buffers at the tree
     - 4,298
     - 4,402
     - 2,351
     - 3,251
   * - cells after the tree
     - 52,036
     - 52,574
     - 50,774
     - 51,514
   * - global-route usage, M2 / M3 / M4
     - 35.6 / 31.1 / 30.5%
     - 39.0 / 33.7 / 32.2%
     - 42.1 / 35.2 / 30.1%
     - 41.6 / 35.9 / 33.1%
   * - global-route usage, M5 / M6 / M7
     - 11.5 / 7.7 / 0.5%
     - 12.5 / 8.2 / 0.4%
     - 12.7 / 10.6 / 1.0%
     - 11.5 / 7.5 / 0.4%
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - global-route wire length (um)
     - 631,821
     - 673,756
     - 695,131
     - 688,421
   * - M2 tiles over 100% / over 75% (of 600), hottest tile
     - 26 / 101, 130%
     - 22 / 110, 126%
     - 23 / 137, 125%
     - 26 / 121, 126%
   * - hold buffers at global route
     - 192
     - 327
     - 232
     - 289
   * - ``core_clk`` setup, SS, before and after repair (ps)
     - -41.4, -1.4 (3 endpoints)
     - -29.2, -1.4 (2)
     - -63.4, -26.2 (37)
     - -27.9, -19.1 (30)
   * - ``core_clk`` hold, FF, after repair (ps)
     - -10.1 (41)
     - -0.3 (1)
     - +0.6
     - -4.4 (3)
   * - cells, area after global route (um2)
     - 52,241, 8,960.1
     - 52,907, 9,033.7
     - 51,010, 8,898.9
     - 51,813, 8,952.5

The usage rows are the router's own report (``GRT-0096``). The tile rows come from routing each
global-route database again without timing, at 8.55 um tiles, measured against the layer's mean
derated capacity. This gives M2 1.5 to 2 points below the report, and tiles in the band can pass
100% while the router reports no overflow. The picture ``p5_m2_usage.png`` shows these tiles.
Hold buffers are counted in the database. The 0.45 tree log reports 1,779 + 53, but the
database holds 4,402.

Every spread did what it was meant to do to the cells. The east quarter fell from 52% to between
38% and 43%, and pin density fell by 15% to 26%. Every spread also made global route worse.
Wire length grew by 7% to 10%, M2 demand by 3.4 to 6.5 points, and the scan chains by 12% to
19%. The crossbar stayed as hot as before (22 to 26 tiles over capacity, hottest 125% to 126%),
because its demand is set by the wires from all 16 SRAMs and not by its cell area. The 0.40
variant pulls the ``m_layer*_tdata`` registers 16 um away from the east edge on average. Its
worst endpoint before repair is ``m_layer1_tdata[9]_reg/D``, at the end of a FIFO read mux, and
it misses setup by 26 ps after repair. The padded variant misses by 19 ps.

Conclusion
----------

At global route no variant beats the release placement, so we kept ``PLACE_DENSITY`` at 0.55.
The r5 markers may come from pin access in the packed cluster more than from routing demand. If
a detailed route is run to test that, ``PLACE_DENSITY=0.45`` is the variant to use. Its timing
matches the release (-1.4 ps setup, -0.3 ps hold after repair) and it cuts pin density by 15%, at
7% more wire and 3.4 points more M2. The first-iteration markers would then decide. The crossbar
hot spot needs a change of structure rather than of density, for example muxing the read words
per macro pair near the channels, or a lower density in the crossbar region only. Neither was
tried.

Not checked
-----------

* No detailed route, so there are no marker counts or run times for any variant.
* Timing is the functional summary of the global-route stage only, with no shift-mode figures
  beyond the repair and no sign-off.
* Each variant ran once, at one thread count. The noise at 4 against 8 threads is given above.
* Region density (a partial blockage over the crossbar) was not tried, and we did not check
  whether global placement honours a blockage's maximum density.
