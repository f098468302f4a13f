e3: incremental route for the routed repair, on r8
===================================================

The routed repair (``make eco``, ``flow/eco.tcl``) now routes only what it changed. Every cell
that keeps its size is locked while the new and resized cells are legalized, a net keeps its
wires unless its pins changed or moved, and the detailed route runs on the kept wires with the
routed guides of every wired net. Before this run the stage stripped the wires of every signal
net and routed the whole block again (1 h 33 min of detailed route on r8). That full route is
still available as a setting (``ECO_FULL_ROUTE=1``).

All runs below start from r8's detailed route, with r8's repair (3 clock trim buffers, 4
resizes, 682 hold buffers, so 685 cells added, 682 nets stripped by the repair and 1,384 nets to
route in all).

Where the markers lay
---------------------

The incremental route was run first as it stood, with a marker report after every iteration
(``-drc_report_iter_step 1``). The router writes no report after iteration 0, so the markers
were classified after iteration 1. Iteration 0 took 26 min 56 s and left 1,620 markers,
iteration 1 took 26 min 36 s and left 1,063, and the run was stopped there. The machine ran at a
load of about 16 on 15 cores at the time.

.. list-table::
   :header-rows: 1

   * - Markers after iteration 1
     - Count
   * - M2 spacing, kept clock net with a non-default rule against a rail (VDD, VSS)
     - 404
   * - M2 spacing, kept clock net with a rule against another kept net
     - 269
   * - M1 spacing, kept clock net with a rule against a cell's pin or blockage
     - 170
   * - M1 spacing, kept clock net with a rule against a rail, or with itself
     - 138
   * - other markers with a kept clock net with a rule
     - 9
   * - M2 shorts, end-of-line and spacing between a kept net and a new net on a new cell
     - 43
   * - other markers, nets of the repair against kept nets elsewhere
     - 30

990 of the 1,063 markers involved one of the 336 clock nets that carry a non-default rule
(``CTS_NDR_*``), and every one of those nets had kept its wires. The markers lay in the
router's working windows around the new cells (864 of them more than 1 um from any new cell,
390 more than 3 um), not at the new cells themselves. The spacing they report is that of the
rule, not the layer's. An M1 marker against VSS, for example, measured 18 nm, which is the
default spacing. The route stage had left those pin connections clean, so we take it that the
taper to the default rule at the pins is not seen once the wires are read back from the
database (the router's source was not at hand to confirm this). The router then checks the old
pin connections against the rule and cannot mend them, because it does not rip those wires up:
the same markers were there after iteration 0 and 1.

The 43 markers on new cells came from kept M1 and M2 wiring that passes over the new buffers,
where their pin access has to land. Of the 73 markers without a clock rule, only 13 involved a
net on a cell that abuts a new one, so the changed access pattern of abutting cells was not the
main cause.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1, as found
     - changed nets only
     - 1,620 / 1,063 markers, 27 min per iteration; stopped
   * - 2
     - kept clock nets route without their rule, which the route session sets again before it
       writes the database (326 nets); nets with M1 or M2 wiring or a V1 or V2 via within
       ``ECO_WIRE_MARGIN`` (0.04 um) of a new or resized cell lose their wires (976 nets)
     - 4,157 / 252 markers, then ``[ERROR DRT-1231] Pin
       u_read.g_refinement\[3\].u_packer.u_fifo.g_entry\[9\].entry\[23\]/D does not have
       access point`` in iteration 2; the stage stripped that pin's net (``net4188``, kept, 42
       pins) and routed again: 4,168 / 258 / 115 / 0

With both changes the markers after iteration 1 were of another kind. Of 252, 248 involved a
net that the stage had stripped, and only 4 lay between two kept nets, so the router could rip
them up and the route converged in the usual way. No M1 spacing marker against a clock net was
left (17 M1 markers of any kind after iteration 0, against 309 M1 spacing markers before).
Padding the new cells at legalization and rerouting the nets of abutting cells were not tried,
because the markers did not point at them.

The DRT-1231 stop cost a whole route session (24 min), since the stage answers it by stripping
the net and starting the route again. Why a kept net's pin lost its access point in iteration 2
was not found.

Result on r8
------------

The final variant is the committed stage, run with ``make -o build/lse/route/lse.odb eco
THREADS=8``. Sign-off ran ``--only timing`` on the final stage made from it
(``FINAL_FROM=build/lse/eco``), without the swap stage. Both the stage and sign-off shared the
machine with other detailed routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r8, full reroute
     - e3, incremental route
   * - cells added
     - 685
     - 685
   * - nets routed
     - 54,459
     - 2,361 (1,384 of the repair, 976 over new cells, 1 for DRT-1231)
   * - markers per iteration
     - 18,425 / 2,202 / 1,540 / 59 / 0
     - 4,168 / 258 / 115 / 0
   * - detailed route
     - 1 h 33 min
     - 23 min 42 s, after 4 min 6 s of pin access; 24 min more in the session stopped by
       DRT-1231
   * - route session, wall clock
     - 5,791 s
     - 1,688 s, or 3,126 s with the stopped session (r8's route stage: 7,590 s)
   * - router peak memory
     - 29.9 GB
     - 27.9 GB
   * - stage run time
     - 6,156 s
     - 3,493 s
   * - router markers at the end
     - 0
     - 0
   * - setup, func, SS, own extraction after the route
     - -37.10 ps, 45 endpoints
     - -0.94 ps, 1 endpoint (``m_layer0_tdata[1]_reg/D``)
   * - setup, func, SS, sign-off
     - 
     - -0.942 ps, 1 of 27,742 endpoints, the same path
   * - hold, FF, own extraction after the route (func and shift)
     - +1.18 ps
     - -0.46 ps, 1 endpoint (``plane_word[348]`` to ``u_plane_sram[5].u_macro/wd_in[28]``)
   * - hold, FF, sign-off (func and shift)
     - 
     - -0.461 ps, the same path

The stage's own figures after its route agree with sign-off's to within 0.01 ps, against 50 ps
between its estimate and its routed result on r8. Sign-off's slack check fails on this
database by those two paths (33 of 36 items pass); in the release chain the swap stage follows
the routed repair, and on r8 it repaired the same hold register and the base layer's output
path. The parasitics, electrical and corners
checks passed.

Swaps and sign-off on the incremental repair
--------------------------------------------

The swap stage of f305274 (margins 10 and 8 ps, clock-tree cells kept in their flavour) then ran
on this routed repair, the final stage filled and streamed it, and the full sign-off ran on the
result without ``--record`` (``signoff run signoff/lse.toml -D build=build/lse -j 6``, in a
worktree of 0394dab with a copy of this build folder).

.. code-block:: text

   swap: place4827 BUFx3_ASAP7_75t_L -> BUFx3_ASAP7_75t_SL, setup at m_layer0_tdata[1]_reg/D -0.9 -> 19.4 ps
   swap: plane_word\[348\] SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, hold at u_plane_sram[5].u_macro/wd_in[28] -0.5 -> 8.7 ps
   SIGNOFF PASS lse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Swap stage, own extraction
     - Sign-off
   * - swaps
     - 2 setup, 31 hold (registers LVT to RVT)
     - 
   * - setup, func, SS
     - +12.79 ps
     - +12.8 ps (TT +142.7, FF +206.1)
   * - hold, func and shift, FF
     - +8.03 ps
     - +8.0 ps (SS +24.2, TT +13.7)
   * - clock skew, sign-off's figure
     - 
     - 77.9 ps
   * - cells, area, SLVT
     - 52,934, 9,010.7 um2, 3.8%
     - 
   * - DRC, routing, LVS
     - 
     - pass

This meets the flow's aim of +10 ps of setup and +5 ps of hold in both modes at every corner on
r8's detailed route. The own clock check on the final database with sign-off's SS extraction
read:

.. code-block:: text

   insertion  331.8 ps latest at u_read.u_base_packer.g_base.buffer[442]/CLK, 300.6 ps mean
   skew       78.0 ps, earliest 253.8 ps at u_plane_sram[0].u_macro/clk
   registers  265.6 to 331.8 ps, skew 66.1 ps
   PASS skew: 78.0 ps within the 80 ps limit

The repair's skew trim had counted the registers only, so the earliest SRAM was left 2 ps
inside the limit. The trim now counts the SRAM clock pins as well (c77a46a). Run as far as the
trim on r8's detailed route and its extraction, it added one buffer beside
``u_plane_sram[0]``'s clock pin (252.9 ps) to the two branches it trimmed before, and the sinks
then spanned 263.7 to 328.0 ps on estimates. The repair and route after it were not run with
that change here. It is not a release: its stages span release 1.0's build and this
session's repair and swaps.

Held wiring, tried and not adopted
----------------------------------

A second method was tried on the same repaired database (1,384 nets without wires): every wired
net was written out as a special net whose wires are fixed shapes, so that the router would
route only the stripped nets. On the whole die the router still allocates every window and
peaked at 15.6 GB in the first iterations, so the method routed vertical strips in scratch
sessions from the DEF and wrote the new wires back with the wire encoder. Two passes (the
second with the nets named in the first pass's markers, held ones included) took 47.8 min,
peaked at 15.1 GB and left 10 markers (end-of-line keep-out and spacing between two pairs of
nets). Every other net's wiring was byte-identical in the DEF afterwards. It was slower than the
incremental route above, did not end clean, and its merged result was never checked for DRC, so
it is not in the flow.

Not checked
-----------

- Kept clock nets route without their rule, so new wires beside them keep only the layer's
  spacing, and a kept clock net that the router rips up is routed again at the default width.
  How many were was not counted, and sign-off DRC was not run on the result.
- The cause of the DRT-1231 stop on a kept net in iteration 2, and whether it recurs.
- The full reroute (``ECO_FULL_ROUTE=1``) was not run again after the change.
- The router writes no marker report after iteration 0, so the classification above is of
  iteration 1.
- The comments in the stage script and its settings were revised after the run, and the
  stage was not run again for that.
