e2: routed repair stage, trial on r5 and run on r6
===================================================

The routed repair stage (``make eco``, ``flow/eco.tcl``) reads the detailed route, extracts it in
a session of its own, repairs setup at SS and hold at FF in both modes on that extraction, routes
the nets that the repair touched, and extracts again for its report. The final stage read its
database from 2b6b45e to 480c5ed, and reads the detailed route again since. It was tried on r5's routed
database first, without the detailed route, since r6's detailed route held the memory, and then
run on r6.

Flow extraction against sign-off
--------------------------------

The stage's own extraction agrees with sign-off's on r5. Before any repair it reads setup at SS
as -27.845 ps into ``m_layer0_tdata[28]_reg`` and hold at FF as -17.477 ps into
``u_size_acct.g_bank[1].tally[22]/SI``, where sign-off gave -27.8 ps and -17.5 ps at the same
endpoints.

What stopped the stage, and the fixes
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - What the tool printed
     - Cause and fix
   * - repair with the routed guides loaded (``global_route -start_incremental``), r5
     - ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'place4831/Y' and net
       'net4831' at grid (74385, 59565): found route to 1 pins, expected 81``
     - The guides left in the routed database do not join every pin of some nets, and the
       resizer builds its route trees from them. Setting the placement estimate did not help.
   * - repair with no global route in the session, r5
     - ``Signal 11 received`` in ``grt::GlobalRouter::addDirtyNet`` from
       ``odb::dbInst::swapMaster`` during ``repair_timing -setup``
     - Not followed further. A fresh global route before the repair is what the stage does now.
   * - fresh global route, then ``-start_incremental``, r5
     - setup -27.845 to +4.394 ps by 5 resizes; hold 10 buffers in func and 216 in shift; 311
       cells added; 641 nets to route
     - The repair works. A few pins still lack a route (``EST-0026``), which only affects the
       estimates of nets that the SPEF replaces.
   * - ``repair_design`` added, r5 (scratch copy)
     - ``[ERROR RSZ-0074] ... net 'net4043' ... found route to 14 pins, expected 15``
     - Design-rule repair and rebuffering build trees from the global routes too, so the stage
       repairs setup by sizing alone (``-skip_buffering``) and does no design-rule repair.
   * - route with the wired nets' guides set aside, r6
     - ``Number of violations = 1204`` after the first iteration, 984 after the second, with
       ``Metal Spacing`` at 298 on M1 and 680 on M2 in both
     - A net without guides keeps its wires fixed, so the markers between them and the new cells
       could not be mended. The run was stopped after the second iteration. The wired nets now
       get their routed guides back before the route (7d2a72c).
   * - route with every net's guides, r6 (7d2a72c)
     - first attempt killed by the kernel for memory (``Out of memory: Killed process ...
       openroad.bin``) at 20% of the first iteration, while a sign-off run of r6's detailed
       route ran beside it. Run again alone: ``Number of violations = 1211`` after the first
       iteration (``Metal Spacing`` 298 on M1 and 694 on M2), and 1,060 at 80% of the second
     - The same markers as without guides, so the guides were not the cause. The run was
       stopped, and the final stage reads the detailed route again (480c5ed).

Result on r6
------------

The repair itself, on r6's detailed route with the stage's own extraction (the same in all three
attempts on r6):

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After repair (not routed)
   * - setup, func, SS
     - -20.864 ps, 6 endpoints (``m_layer0_tdata[28]_reg/D``)
     - +2.009 ps, by 3 resizes (1 larger, 2 threshold-voltage swaps)
   * - hold, func, FF
     - -7.109 ps, 95 endpoints (``u_count_sram.u_macro/wd_in[59]``)
     - +2.020 ps
   * - hold, shift, FF
     - -0.180 ps, 1 endpoint (``u_read.u_base_packer.g_base.buffer[1169]/SI``)
     - +2.020 ps
   * - cells added
     - 
     - 86 BUFx2_ASAP7_75t_R hold buffers, legalized with at most 19.1 um of displacement
   * - nets to route
     - 
     - 188

The route is what fails. With or without the wired nets' guides, the first iteration ended at
about 1,200 markers and the second stayed above 1,000, with 298 M1 spacing markers in every
pass. The signal routes use no M1, so those markers lie between cell pins and via landings, which
points at where the new buffers stand against the old wiring rather than at the routing. That was
not confirmed, because the router writes its marker report only at the end and both runs were
stopped. The routed repair therefore stays open, and r6 is signed off on its detailed route.

Not checked
-----------

- The stage does no design-rule repair, so a slew or capacitance miss on the routed database
  is left to the placement and global-route repairs (``SLEW_MARGIN``).
- The trial on r5 ended before its detailed route.
- Where the M1 and M2 markers lie, and whether padding the new cells at legalization avoids them.
