r4: release run of the c2 clock tree
====================================

``make -k signoff`` was started on a clean build of commit 07cd95b, the first pass at routing
the c2 clock tree with the spacing-only trunk rule and design-rule repair in shift mode. It ran
to a routed database with no violation and stopped at the final stage, because the stage read
``FINAL_FROM`` from the environment and make did not export it. Commit fd3f195 exports it. The
rest of the run (fill, stream, ``signoff run`` and the own checks) was made from a worktree of
fd3f195 on the same build folder, with ``ROUTE_ADJUSTMENT="M2-M7 0.25"`` and every stage up to
the detailed route held with ``make -o``, so that nothing before the final stage was rebuilt::

    make -k signoff ROUTE_ADJUSTMENT="M2-M7 0.25" SCAN_SHIFT_CHAINS=build/lse/place/scan_chains.txt -o build/lse/route/lse.odb ...

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - clock tree
     - setup +4.65 ps, hold -2.44 ps (1 endpoint, an SRAM pin) on placement estimates; 6,924 + 30
       hold buffers; 54,706 cells, 9,141.0 um2, SLVT 3.7%; 337 s
   * - global route and repair
     - overflow 0; setup -8.80 ps (11 endpoints, TNS -54.4 ps), hold +0.29 ps; 660 + 8 hold
       buffers; 55,382 cells, 9,190.9 um2; usage 17.0% (M2 28.8%, M7 0.2%); 383 s
   * - detailed route
     - 20,515 / 2,704 / 1,711 / 23 / 0 violations after iterations 0 to 4, in 29.8, 41.5, 29.7,
       15.0 and 1.3 minutes; 7,337 s for the stage, 29.0 GB peak
   * - final
     - 718,124 fillers; utilization 51.67%; 151 s

The first iteration's markers were mostly on M2 and M3 (M2: 4,821 end-of-line keep-out, 3,359
recheck, 1,934 short)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0    920      0    204      0    120      0     17      0      2      0      2
    Metal Spacing      258    468      0   1313      0    726      0    163      0     50      0      3
    Recheck             13   3359      0   2199      0    592      0     96      0     19      0      2
    Short                0   1934     89    586     21    425     22     69      1     22      4      0
    eolKeepOut           0   4821      0    783      0    594      0     69      0      6      0      6

Sign-off
--------

``signoff run signoff/lse.toml`` (1.6d, 8 jobs, 29 minutes, beside the next run's detailed
route)::

    SIGNOFF FAIL lse (not signed off): 20 passed; failed: routing, drc, clocks, record; open: power, ir, parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - r3
     - r4
   * - setup, func, SS
     - -40.7 ps, 73 endpoints
     - -0.13 ps, 1 endpoint (``m_layer2_tready`` to ``m_layer2_tdata[41]``)
   * - hold, func, FF
     - -11.7 ps, 23 endpoints
     - -8.8 ps, 95 endpoints, SRAM data inputs (``plane_word[697]`` to ``u_plane_sram[10]`` ``wd_in[57]``)
   * - hold, shift, FF
     - -11.7 ps, 23 endpoints
     - -10.1 ps, 306 endpoints, ``u_stat_cdc.snapshot`` to ``counter_copy`` D pins
   * - clock port skew
     - +61.9 ps at ``u_core_reset_sync.stage2``
     - pass
   * - clock-pin slew, TT
     - 171.6 ps at ``scan_lockup_15/CLK``, 11 pins
     - 69.0 ps at ``beat_index[5]/CLK``, 11 pins
   * - SE and SI slew
     - up to 369 ps, 63 to 74 pins
     - up to 371 ps at FF, 56 to 74 pins
   * - router markers
     - 3 Rect Only on M5 at the ``core_clk`` pin
     - none
   * - DRC
     - 4 x M4.W.3 on the trunk
     - 1 x V1.S.2 at (230.21, 112.15) um, in 98 of the 486 windows
   * - parasitics, power, IR
     - 256 ``m_layer*_tdata`` nets lose inner nodes
     - the same (the synthesis fix came after this run's netlist)
   * - record
     - 
     - ``setup_slack_ns`` -0.000131 against the recorded -0.040663

The routing and DRC failures also name three pending rows (Rect Only, M4.W.3, port skew) under
which nothing fails any more.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_clock.tcl`` on sign-off's SS extraction
     - PASS: insertion 321.0 ps (limit 350), skew 66.2 ps (limit 80); at FF 186.3 ps and 32.7 ps
   * - ``check_slvt.py``
     - PASS: 3.7%
   * - ``audit_cells.py``
     - PASS: 0 banned instances in 7 checkpoints
   * - ``check_floorplan.tcl`` on the final database
     - PASS: 51.67%, 16 chains of 814 to 815 flops
   * - ``make test-checks``
     - 9 passed
   * - ``make test-scan-shift``
     - PASS: the bypassed element fails, then all 16 chains shift 814 to 815 cycles
   * - ``make test-scan-skew``
     - PASS at 4.5 ns: setup +235.0 ps with ``fabric_clk`` early, hold +531.7 ps with it late;
       6 ns fails as it must
   * - ``ir_drop.tcl`` with sign-off's TT extraction and activity
     - PASS: VDD 11.20 mV (1.60%), VSS 10.15 mV (1.45%); 51.6 mW analysed at TT with 1.8 mW for
       each SRAM (70.1 mW from timing with the macros' own 50.8 mW)
   * - ``reset_xcheck.sh``
     - PASS
   * - ``make views``
     - not built: the rule for sign-off's SPEF was expanded before the sign-off folder was
       set and looked under ``/parasitics`` (fixed in b1d7a59); the r4 netlist would also have
       stopped the views on the lost ``m_layer*_tdata`` nodes

Causes and what follows
-----------------------

- The c2 tree meets insertion and skew on extraction (321.0 ps and 66.2 ps against 460.2 ps and
  96.3 ps in r3), and the reset synchronizer's port skew is gone with it. Extraction gave less
  than the placement estimate (347.7 ps) again.
- Setup is within 0.2 ps. The port registers that missed by 40.7 ps in r3 now meet, because the
  c2 tree clocks them close to the mean.
- Hold at FF misses at the SRAM data inputs (``plane_word`` to ``wd_in``), which the flow's own
  extraction also shows (-8.79 ps, 95 endpoints), and in shift mode from the counter snapshot
  to ``counter_copy``, a crossing that functional mode excepts (-10.08 ps, 211 endpoints at
  ``fabric_clk``). Both are for the routed repair stage.
- SE pins still exceed 320 ps of slew: the shift-mode design-rule repair saw them under the
  limit on placement estimates. Repair now keeps a 20% margin (commit a34c781 onwards).
- Eleven beat-counter clock pins hang 75 to 93 um from their leaf (69 ps at TT). The tree stage
  now moves such pins to a buffer at their centroid.
- The parasitics, power and IR items wait on the synthesis fix of commit e91707b, which this
  run's netlist predates.
- The first detailed-route iteration left 20,515 markers, as in r3, and the route took 2 h 2 min.
