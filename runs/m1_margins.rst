m1: where release 1.0's setup and hold margins went
===================================================

Release 1.0 (run r8) signed off with setup +3.03 ps at SS and hold +2.14 ps at FF, which are
exactly the swap stage's margins of the time (3 and 2 ps). We read r8's databases stage by stage
with its own parasitics (estimates at the tree stage, a fresh global route for the global-route
stage, the routed repair's extractions after), in sessions that reproduce sign-off's 2.14 and
3.03 ps, to find where the margin is lost.

SRAM input hold
---------------

The worst 30 hold endpoints at FF are the same in both modes: 21 SRAM ``wd_in`` pins and 9 scan
``SI`` pins. The four worst SRAM pins have no hold buffer at all (a register, an ``INVx1_R`` and
the pin, the register 2.7 to 4.2 um away), so crowding at the macro's pin edge is not their
cause. Cell density in the 3 um strip along the pin edge is 0.16 to 0.41 against 0.29 over the
free core.

.. list-table:: Hold slack at FF by stage, ps
   :header-rows: 1

   * - Pin
     - Tree
     - Global route
     - Route
     - Routed repair
     - Sign-off
   * - ``u_plane_sram[13]`` ``wd_in[29]``
     - 5.49
     - 8.44
     - 4.61
     - 2.14
     - 2.14
   * - ``u_plane_sram[9]`` ``wd_in[23]``
     - 11.60
     - 13.25
     - 0.81
     - 2.20
     - 2.20
   * - ``u_count_sram`` ``wd_in[33]``
     - 13.07
     - 11.15
     - -3.41
     - 2.30
     - 2.30
   * - ``u_plane_sram[11]`` ``wd_in[59]``
     - 18.24
     - 16.82
     - -1.48
     - 2.63
     - 2.63

From global route to the route, SRAM pins lose a median of 2.7 ps (worst 25 ps) against 0.7 ps at
register endpoints. The loss splits about evenly between clock arrivals (the SRAM clock pins
arrive 29 to 56 ps earlier on extraction than estimated, the gated launch clocks 31 to 41 ps),
data (the launch register's load is estimated at 13.0 fF against 7.8 fF extracted, so its
clock-to-output is 11 ps faster) and 2.2 to 2.9 ps less reconvergence credit.

The routed repair then believed three of these pins mended without touching them: after its
hold repair it read ``wd_in[29]``, ``wd_in[23]`` and ``wd_in[59]`` at 16.20, 11.46 and 16.54 ps,
and the same database with the SPEF read again gives 4.61, 0.81 and -1.48 ps. Its full reroute
also moved the SRAM clock pins by -2.2 to +4.5 ps with no cell changed on them.

Setup at SS
-----------

Of the worst 100 setup endpoints at sign-off, 43 start at the base packer's ``buffer_read[1]``
or ``[2]`` (into ``m_layer0_tdata`` or the base FIFO's ``entry[15]``), 46 run from the
``m_layer*_tready`` ports to the output registers, and 11 from the cutter's state to ``fit``.
The ``buffer_read[1]`` path has 13 cells: a read-select tree of four buffers whose widest net has
71 pins over 144 um (78 to 82 ps of wire delay at its far end, 240 to 254 ps of slew), then an OR
and eight RVT AND-OR gates, then 100 um to the FIFO. Its launch register is clocked at 298.9 ps
behind two trim buffers of the tree stage (+32 and +27 ps), its capture registers at 243.8 to
249.2 ps behind the FIFO's clock gates.

.. list-table:: Setup slack at SS by stage, ps
   :header-rows: 1

   * - Endpoint
     - Tree
     - Global route
     - Route
     - Routed repair
     - Sign-off
   * - ``m_layer0_tdata[7]``
     - 29.9
     - 3.85
     - -20.86
     - -37.10
     - 3.03
   * - ``u_fifo.g_entry[14].entry[15]``
     - 41.2
     - 25.3
     - -26.6
     - -14.3
     - 7.35

The routed repair resized ``_45189_`` on this path from ``OR2x2_SL`` to ``OR2x4_L``, judged on
placement estimates; on extraction the cell became about 14 ps slower. Without the second trim
buffer the path reads +15.45 ps on r8's extraction and the scan path from the same registers
loses hold (17.69 to 3.83 ps), which hold repair would mend.

Swap trial
----------

The swap stage was run again on r8's routed repair with margins of 10 ps setup and 8 ps hold and
with clock-tree cells kept in their flavour (the code of f305274):

.. list-table::
   :header-rows: 1

   * - Figure
     - r8 (margins 3 and 2 ps)
     - Trial (10 and 8 ps)
   * - setup, func, SS
     - +3.03 ps
     - +12.23 ps
   * - hold, both modes, FF
     - +2.14 ps
     - +8.01 ps
   * - hold at SS and TT
     - +19.4 and +8.6 ps (sign-off)
     - +25.0 and +14.1 ps
   * - swaps
     - 6 setup, 1 hold
     - 11 setup, 107 hold (105 registers LVT to RVT)

The trial's figures are the stage's own extraction. Its database was not routed again, filled or
signed off. The launch registers of the SRAM pins above each gained about 9 ps from LVT to RVT
(``wd_in[29]`` 2.1 to 11.5 ps). Without the clock-cell rule the stage also swapped three leaf
clock buffers.

Not checked
-----------

- A larger hold margin at the SRAM pins during the tree and global-route repairs (per-pin hold
  uncertainty on the SRAM clock pins) was tried on the global-route stage only: 936 more hold
  buffers, and the pins predicted under 0 ps at the route fell from 19 to 1 by r8's
  stage-to-stage shifts. It was not routed and is not in the flow.
- A setup-aware tree-stage trim and a narrower read-select tree were not tried.
