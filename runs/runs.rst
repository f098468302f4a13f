Runs
====

Every run is made from a clean build of the commit named, at ``THREADS=8``. Timing is at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and the mode's uncertainty. WNS and TNS are for
``core_clk`` in ``func``; the records give the other clocks and modes.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - p1
     - before ca62563
     - placement, OUT_FIFO_DEPTH 8
     - +56.9
     - 0
     - not run
     - not run
     - not run
     - 6,122 (synthesis)
     - ``p1_first_placement.rst``
   * - s1
     - ca62563
     - synthesis at depths 4, 8 and 16
     - 
     - 
     - 
     - 
     - 
     - 5,697 / 6,122 / 6,990
     - ``s1_fifo_depth.rst``
   * - t1
     - before ca62563
     - trial clock tree on p1
     - 
     - 
     - 
     - 
     - 
     - 
     - ``t1_trial_clock_tree.rst``
   * - p2
     - ca62563
     - placement with scan, OUT_FIFO_DEPTH 16
     - +20.1
     - 0
     - not run
     - not run
     - not run
     - 8,041 (placed)
     - ``p2_placement.rst``
   * - r1
     - 9e34ebe (placement of ca62563)
     - clock tree, global route, detailed route stopped
     - +1.8 (global route)
     - 0
     - met with 5 ps margin at FF
     - 0
     - 15,809 in iteration 2, stopped
     - 9,041 (after the tree)
     - ``r1_first_route.rst``
   * - p3
     - 90223ef
     - placement with scan (CI's ``make ci-flow``)
     - -64.9
     - -367.4
     - not run
     - not run
     - not run
     - not recorded
     - ``p3_placement_repair.rst``
   * - p4
     - f78ad50
     - placement with setup repair
     - +11.6
     - 0
     - not run
     - not run
     - not run
     - 8,077 (placed)
     - ``p3_placement_repair.rst``
   * - r2
     - 633f267
     - global route with M2 0.5, M3 0.35, M4 to M7 0.2; detailed route stopped
     - -4.8 (global route)
     - -14.9
     - +0.75 at FF
     - 0
     - stopped in iteration 0
     - 9,235 (global route)
     - ``r2_route_adjustment.rst``
   * - c2
     - 2b8e394
     - clock tree and global route
     - -5.9 (global route)
     - -32.8
     - -2.6 at FF (14 endpoints)
     - 0
     - not run
     - 9,218 (global route)
     - ``c2_clock_tree.rst``
   * - r3
     - 633f267 (tree, routing) and 2b8e394 (final)
     - routed, GDS, full sign-off (SIGNOFF FAIL)
     - -40.7 (signoff, SS)
     - -940.3
     - -11.7 at FF (23 endpoints)
     - 0
     - 3 router, 4 DRC
     - 9,233 (routed)
     - ``r3_first_signoff.rst``
   * - e1
     - 2e73f41, on the r3 database
     - routed repair; detailed route stopped
     - +5.4 (repair, extracted)
     - 0
     - met at FF after repair, before rerouting
     - 
     - 868,466 at 30% of iteration 0, stopped
     - 
     - ``e1_routed_repair.rst``
   * - k1
     - 0aabdad
     - shift timing across the clock boundary at the allowed skew, on r3
     - +156.4 (shift, ``fabric_clk`` early)
     - 
     - +576.8 (``fabric_clk`` late)
     - 
     - 
     - 
     - ``k1_scan_skew.rst``
   * - v1
     - 6b44f6d, on the r3 database
     - chip-integration views and abstract check
     - 
     - 
     - 
     - 
     - 
     - 
     - ``v1_views.rst``
   * - r4
     - 07cd95b to the detailed route, fd3f195 after
     - sign-off and own checks, c2 tree routed
     - -0.13 (sign-off), -0.82 (flow)
     - -1.0 (flow, 2 endpoints)
     - -8.8 at FF (95 endpoints, SRAM inputs); -10.1 in shift (306)
     - 0
     - 0 router, 1 DRC (V1.S.2)
     - 9,191 (routed)
     - ``r4_release_baseline.rst``
   * - r5
     - 86b2d7e and cd7498c to the detailed route, df150c7 after
     - sign-off and own checks, restitched chains, renamed port registers
     - -27.8 (sign-off), -27.84 (flow)
     - -57.5 (flow, 5 endpoints)
     - -17.5 at FF (39 endpoints in func, 250 in shift)
     - 0
     - 0 router, 0 DRC
     - 8,919 (routed)
     - ``r5_restitch_and_names.rst``
   * - p5
     - bc87df6 with a padding setting not kept, the r6 netlist, 4 threads
     - placement density and padding variants, to global route
     - -1.4 (global route, baseline and 0.45)
     - 
     - -10.1 (baseline), -0.3 (0.45)
     - 0
     - not run
     - 8,960 (global route, baseline)
     - ``p5_placement_spread.rst``
   * - e2
     - 2b6b45e to 7d2a72c, on the r5 and r6 databases
     - routed repair: repair met setup and hold; its detailed route stopped at about 1,000 markers
     - +2.0 (flow, after repair, not routed)
     - 0 (flow, after repair)
     - +2.0 at FF (flow, after repair, not routed)
     - 0
     - 1,060 router markers at 80% of the second iteration
     - not recorded
     - ``e2_routed_repair.rst``
   * - r6
     - bc87df6 to the detailed route, 1f7ee79 after
     - release run: sign-off OPEN (slack only) and own checks
     - -20.9 (sign-off), -20.86 (flow)
     - -48.7 (sign-off, 4 endpoints)
     - -8.3 at FF (62 endpoints in each mode)
     - 0
     - 0 router, 0 DRC
     - 8,961 (routed)
     - ``r6_release_run.rst``
   * - r7
     - bb4db58 to the routed repair, a68c8a2 after
     - release run: routed repair and swaps, sign-off PASS and own checks
     - +5.3 (sign-off)
     - 0
     - +2.5 at FF
     - 0
     - 0 router, 0 DRC
     - 9,010 (routed)
     - ``r7_release_run.rst``
   * - r8
     - bb22967
     - release run 1.0: every stage, sign-off PASS with ``--record`` and ``--release``, own checks
       and views
     - +3.0 (sign-off)
     - 0
     - +2.1 at FF
     - 0
     - 0 router, 0 DRC
     - 9,011 (routed)
     - ``r8_release_run.rst``
   * - d1
     - 109dcab, ff6e6db and c689077, two builds each
     - global route, built twice to compare checksums stage by stage
     - -3.12 (global route, c689077)
     - -6.2
     - -0.11 at FF (global route, c689077)
     - 0
     - not run
     - 8,960 (global route)
     - ``d1_repeatable_build.rst``
   * - m1
     - r8's databases, swap code of f305274
     - analysis of r8's margins stage by stage, and the swap stage rerun with 10 and 8 ps
     - +12.23 (swap trial, own extraction)
     - 0
     - +8.01 at FF
     - 
     - not run
     - 
     - ``m1_margins.rst``
   * - e3
     - r8's detailed route; routed repair of 995984e, swaps of f305274
     - incremental routed repair, swaps and full sign-off (PASS, 29 checks)
     - +12.8 (sign-off)
     - 0
     - +7.99 at FF
     - 
     - 0 router, 0 DRC
     - 9,011 (routed)
     - ``e3_incremental_repair.rst``
   * - r9
     - 109dcab, c689077 and ef6ff43 (same stage inputs)
     - full build of the 1.0.1 flow, sign-off PASS with ``--record``
     - +13.9 (sign-off)
     - 0
     - +8.0 at FF
     - 0
     - 0 router, 0 DRC
     - 9,024 (routed)
     - ``r9_full_build.rst``
   * - r10
     - 449433d
     - release run 1.0.1: clean ``make -k signoff`` (PASS, 28 checks) and ``--release`` (PASS, 29 checks); every stage's checksums equal r9's
     - +13.9 (sign-off)
     - 0
     - +8.0 at FF
     - 0
     - 0 router, 0 DRC
     - 9,024 (routed)
     - ``r10_release_run.rst``
   * - f1
     - d563c17 to 392efb1
     - release 1.1 ECO (lse_eco1) on a copy of r10's build: edit, repair, incremental route (f1d: 220 nets, 0 markers), swap, final; sign-off with ``--record``: SIGNOFF PASS (29 checks); every own check passes
     - +12.2 (sign-off)
     - 0
     - +8.0 at FF
     - 0
     - 0 router, 0 DRC
     - 9,030 (routed)
     - ``f1_functional_eco.rst``
   * - r11
     - 5bedaf9
     - release run 1.1: clean ``make -k signoff`` building 1.0.1 (``lse``, every stage's checksums equal r10's, PASS with 28 checks) and the ECO (``lse_eco1``, checksums equal f1d's, PASS with 29 checks); ``--release`` PASS for both (29 checks each); every own check passes on both
     - +12.2 (sign-off, lse_eco1; lse +13.9)
     - 0
     - +8.0 at FF
     - 0
     - 0 router, 0 DRC
     - 9,030 (routed)
     - ``r11_release_run.rst``
   * - g1
     - 93bcd47
     - release 1.2 spare cells (lse_eco2) on the main build's 1.1 database: 54 groups, 1,134 cells, 535 nets routed to 0 markers; sign-off with ``--record``: SIGNOFF PASS (29 checks); every own check and the spare check pass; views equal 1.1's LEF, pin table and SDCs
     - +12.9 (sign-off)
     - 0
     - +8.0 at FF
     - 0
     - 0 router, 0 DRC
     - 9,170 (routed)
     - ``g1_spare_groups.rst``
   * - r12
     - 34af9cd
     - release run 1.2 in three parts of ``make -k -j 2 signoff`` on one build folder: every stage of 1.0.1, 1.1 and 1.2 with the checksums of r11 and g1; SIGNOFF PASS for ``lse`` (28 checks), ``lse_eco1`` and ``lse_eco2`` (29 each), and with ``--release`` for all three; frozen check of 1.2 with 0 changes outside ``spare_``; every own check and the spare check pass; 1.0.1's SPEF-based views built in part 3
     - +12.9 (1.2, sign-off)
     - 0
     - +7.99 at FF
     - 0
     - 0 router, 0 DRC
     - 9,170 (1.2, final)
     - ``r12_release_run.rst``
   * - h1
     - 6007e8c
     - development of release 1.3's metal-only fix on the main build (1.2 database with r12's checksums): six spares of groups 17 and 9, 17 touched nets routed on M2 to M5 with every other net held, two reroutes around rule markers; SIGNOFF PASS for ``lse_eco3`` (29 checks), frozen check with 0 changes in base layers, placement, clock tree and M6 to M9 with V5 to V9, no cell added, removed, moved or resized
     - +12.9 (1.3, sign-off)
     - 0
     - +7.99 at FF
     - 0
     - 0 router, 0 DRC
     - 9,170 (1.3, final)
     - ``h1_metal_only_fix.rst``
   * - r13
     - cf6b3cd
     - release run of the first two 1.3 fixes, part 1 only (1.0.1 up to global route with r12's checksums); ended when its build was lost with the machine and 1.3 gained the counter fix
     - not reached
     - 
     - 
     - 
     - 
     - 
     - ``r13_release_run.rst``
   * - r14
     - 7f8647d, a2349d1 and a7cc0d4 (parts 1, 2 and 3)
     - release run of 1.3 with its three fixes in three parts of ``make -k -j 2 signoff`` on one build folder from empty: every stage of 1.0.1, 1.1 and 1.2 with r12's checksums and the 1.3 stage with h2's; SIGNOFF PASS for ``lse`` (28 checks), ``lse_eco1``, ``lse_eco2`` and ``lse_eco3`` (29 each), and with ``--release`` for all four; every own check and view passes; part 2 stopped at the 1.3 audit's missing netlist, fixed in a7cc0d4
     - +12.9 (1.3, sign-off)
     - 0
     - +7.99 at FF
     - 0
     - 0 router, 0 DRC
     - 9,170 (1.3, final)
     - ``r14_release_run.rst``
   * - h2
     - c42a467
     - development of release 1.3 with the counter-copy fix on the main build (r14's 1.2 database): ten spares of groups 17 and 9, 28 touched nets, two reroutes around rule markers; SIGNOFF PASS for ``lse_eco3`` (29 checks) and ``lse_eco2`` (29), frozen check with 0 changes in base layers, placement, clock tree and M6 to M9 with V5 to V9, no cell added, removed, moved or resized; every own check passes
     - +12.9 (1.3, sign-off)
     - 0
     - +7.99 at FF
     - 0
     - 0 router, 0 DRC
     - 9,170 (1.3, final)
     - ``h2_counter_copy_fix.rst``
