r5: restitched chains, registers named apart from the port bits
===============================================================

A clean build of commit 86b2d7e (synthesis and placement from 95dce23, whose flow is the same up
to placement), with three changes against r4: registers on output bus bits named apart from the
bits (e91707b), the scan chains restitched leaf by leaf after the tree, and M2 and M3 derated
more for global route. Its global route stopped once on GRT-0229 in the incremental update
after repair, and ran again at cd7498c, which routes the whole design afresh when that update
fails. Fill, stream, sign-off, the own checks and the views ran at commit df150c7's Makefile and
scripts, with every stage up to the detailed route held by ``make -o``::

    make -k signoff BUILD=build/lse5 SIGNOFF_OUT=build/signoff5 -o build/lse5/route/lse.odb ...

The detailed route shared the machine with r4's sign-off run for its first iterations.

Stages against r4
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r4
     - r5
   * - synthesized cells
     - 45,794
     - 45,769 (the register names change ABC's result)
   * - hold buffers at the tree stage (func + shift)
     - 6,924 + 30
     - 3,882 + 22
   * - cells after the tree
     - 54,706
     - 51,593
   * - setup and hold after global-route repair
     - -8.80 ps, +0.29 ps
     - -6.26 ps, -14.31 ps (after the full reroute; +5.0 ps on the incremental estimate)
   * - hold buffers at global route
     - 660 + 8
     - 148 + 2
   * - global-route usage, M2 / M7
     - 28.8% / 0.2%
     - 35.4% of the derated M2 / 0.5%
   * - detailed-route markers after iterations 0 to 3
     - 20,515 / 2,704 / 1,711 / 23
     - 18,435 / 2,246 / 1,392 / 34
   * - detailed-route iterations 0 to 3
     - 29.8, 41.5, 29.7, 15.0 min
     - 36.5, 35.4, 20.4, 10.4 min
   * - detailed route, CPU time and elapsed
     - 14 h 53 min, 1 h 57 min
     - 13 h 15 min, 1 h 47 min
   * - routed cells, area, SLVT
     - 55,382, 9,190.9 um2, 3.7%
     - 51,745, 8,919.0 um2, 3.9%
   * - wire length (sign-off)
     - 
     - 526,546 um (M2 100,117, M3 170,544, M4 154,280, M5 59,441, M6 39,416, M7 2,749)

The layer adjustment cut the first iteration's M2 markers (end-of-line keep-out 4,821 to 3,891,
shorts 1,934 to 1,150) but not the total much, and the recheck markers on M2 (3,417) stayed. The
routed pictures of r4 and r5 show why: the logic is packed at the placement density of 0.55 into the
east half of the central band, by the east-edge pins, while the west half is nearly empty. The
next step for the route's run time is to spread that cluster at placement, judged at the first
iteration; it was not tried in this session.

Sign-off
--------

``signoff run signoff/lse.toml --record`` (1.6d, 8 jobs, 18 minutes)::

    SIGNOFF FAIL lse (not signed off): 21 passed; failed: power, ir, drc, parasitics, clocks, electrical, record; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Power, IR, DRC, parasitics, clocks and record failed only on pending rows under which nothing
fails any more (the list is updated since). What remains:

.. list-table::
   :header-rows: 1

   * - Item
     - r4
     - r5
   * - parasitics
     - 256 ``m_layer*_tdata`` nets lose inner nodes
     - pass
   * - power at TT, sustained workload
     - did not run
     - 103.4 mW (macros 83.8 mW, internal 60.9 mW, switching 7.6 mW, leakage 2.5 mW)
   * - static IR drop
     - did not run
     - 1.61% (11.3 mV), limit 3%
   * - setup, func, SS
     - -0.13 ps, 1 endpoint
     - -27.8 ps, 5 endpoints, ``buffer_read[1]`` to ``m_layer0_tdata[28]_reg``
   * - hold, func, FF
     - -8.8 ps, 95 endpoints (SRAM inputs)
     - -17.5 ps, 39 endpoints (SI pins of ``u_size_acct`` tallies)
   * - hold, shift, FF
     - -10.1 ps, 306 endpoints
     - -17.5 ps, 250 endpoints
   * - clock-pin slew, port skew
     - 69.0 ps at ``beat_index[5]``
     - pass (50.4 ps worst)
   * - SE and SI slew
     - up to 371 ps, 56 to 74 pins
     - up to 364 ps, 21 to 39 pins, all loads of one 87-pin placement buffer net
   * - port buffers
     - pass
     - ``scan_in[15]`` meets the first flop of chain 15 unbuffered
   * - DRC
     - 1 x V1.S.2
     - none in the 98 sampled windows
   * - router markers
     - 0
     - 0

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_clock.tcl`` on sign-off's SS extraction
     - PASS: insertion 321.9 ps (limit 350), skew 76.0 ps (limit 80); at FF 200.1 ps and 51.1 ps
   * - ``check_slvt.py``
     - PASS: 3.9%
   * - ``audit_cells.py``
     - PASS: 0 banned instances in 7 checkpoints
   * - ``check_floorplan.tcl`` on the final database
     - PASS: 51.05%, 16 chains of 814 to 815 flops
   * - ``make test-scan-shift``
     - PASS: the bypassed element fails, then all 16 chains shift 814 to 815 cycles
   * - ``make test-chain-order``
     - the swapped file fails as it must; the check on the real file did not run, because the
       check's sub-make dropped ``make -o`` and rebuilt the stages before the route in the run's
       folder, overwriting the tree stage's chain file (fixed in 69d0156). The routed and final
       databases were not touched.
   * - ``make test-scan-skew``
     - PASS at 4.5 ns: setup +233.7 ps with ``fabric_clk`` early, hold +537.1 ps with it late;
       6 ns fails as it must
   * - ``ir_drop.tcl`` with sign-off's TT extraction and activity
     - PASS: VDD 10.57 mV (1.51%), VSS 10.15 mV (1.45%), 51.9 mW analysed with 1.8 mW for each
       SRAM; the corner-feed case fails as it must (56.1%)
   * - ``reset_xcheck.sh``
     - PASS

``make views`` built every view on r5's final database and sign-off's extraction, and the
abstract check passed (every port and clock within 5 ps at SS and FF; the swapped corners fail
as they must). The model carries a ``core_clk`` latency of 296.8 ps latest and 212.5 ps earliest
at SS, 245.1 / 173.6 ps at TT and 220.9 / 152.9 ps at FF (the block with sign-off derates: 311.6 /
201.8 ps at SS, 231.9 / 145.3 ps at FF). The integration notes still give the figures of the r3
trial (v1).

These checks after the interruption ran as ``make -k test-scan-skew test-ir-drop
test-reset-xcheck views`` with the same ``-o`` list at df150c7.

Open after r5: setup at SS, hold at FF in both modes, slew at one placement buffer net's loads
and the unbuffered ``scan_in[15]``. The last two are fixed in the flow since, and the first two
are for the routed repair stage, whose detailed route has not been run on a routed database.
