p2: placement at OUT_FIFO_DEPTH 16
==================================

``make ci-flow`` from a clean build of commit ca62563, at 8 threads. It ran in 6 min 49 s,
placement 254 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - p1 (depth 8)
     - p2 (depth 16)
   * - Synthesis cells
     - 40,821
     - 44,938
   * - Placed cells, area
     -
     - 45,166, 8,041 um2
   * - Utilization
     - 49.4%
     - 49.4%
   * - ``core_clk`` func WNS
     - +56.9 ps
     - +20.1 ps
   * - ``fabric_clk`` func WNS
     - +1,360 ps
     - +1,472 ps
   * - shift WNS
     - +7.4 ns
     - +7,413 ps

The worst path now runs from a layer FIFO's read pointer through its 20-entry read mux straight to
``m_layer3_tdata``::

    u_read.g_refinement[3].u_packer.u_fifo.read_pointer[13]/QN (SDFHx1_ASAP7_75t_L)  127.10  127.10 ^
    place5467/Y (BUFx6f_ASAP7_75t_L)                                                  61.51  241.72 ^
    _50484_/Y (OR4x1_ASAP7_75t_L)                                                     66.53  399.23 v
    m_layer3_tdata[20] (out)                                                           0.61  449.91 v
    output external delay                                                          -500.00  470.00
    slack (MET)                                                                              20.09

It uses 450 of the 470 ps that the 500 ps output budget leaves, before any clock tree or wire
detour. A registered FIFO head, loaded straight from the write side when the FIFO is empty, takes
the mux off the port path without adding a cycle, so the 7-cycle rate-to-header bound keeps. The
floorplan checks passed, and the checks were seen to fail on the moved-pin case.
