p1: first placement
===================

The first netlist of the whole design, at OUT_FIFO_DEPTH 8, was taken through floorplan, power
grid, global placement, scan stitching and detailed placement. The RTL was the state just before
commit ca62563, and the stages ran from a copy of that netlist, not from ``make``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard cells (synthesis)
     - 40,821, of which 10,909 flops and 176 clock gates
   * - Die and core
     - 253.53 x 170.10 um, 250.29 x 166.86 um
   * - Utilization at placement
     - 49.4%
   * - ``core_clk`` func WNS / TNS
     - +56.9 ps / 0
   * - ``fabric_clk`` func WNS
     - +1,360 ps
   * - shift WNS
     - about +7.4 ns on both clocks
   * - Scan
     - 16 chains of 680 to 681 flops, 14 synchronizer flops kept out

Every floorplan check passed. The run decided that the plan's floorplan holds the full design with
a 14.9 um south-west corner for the south pins, and that the RTL needs no timing change before the
clock tree. Hold was not analysed and nothing was routed.
