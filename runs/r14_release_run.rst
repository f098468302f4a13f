r14: release run of 1.3
=======================

Run r14 is the release run of release 1.3 with its three fixes. It is ``make -k -j 2 signoff
THREADS=8`` on one build folder from empty in a clean clone, then ``signoff run ... --release`` for
``lse``, ``lse_eco1``, ``lse_eco2`` and ``lse_eco3`` on the same build. It ran in three parts on the
clone ``/var/cache/r14/src`` and the build folder ``/var/cache/r14/build``, with ``../shared`` in
place beside the clone. The README's figures of 1.3 are from this run.

Parts
-----

.. list-table::
   :header-rows: 1

   * - Part
     - Commit and command
     - Start
     - End
     - Result
   * - 1
     - 7f8647d, ``make -k -j 2 eco2-final THREADS=8``
     - 2026-12-27 09:56:38
     - 14:02:45, with status 0
     - the stages of 1.0.1 up to its swap, of 1.1 and of 1.2 up to its final database, each with
       r12's checksums (below)
   * - 2
     - a2349d1, ``make -k -j 2 signoff THREADS=8``
     - 15:53:06
     - 18:25:51, with status 2
     - the final stages of 1.0.1 and 1.1, the sign-offs, own checks and views of 1.0.1, 1.1 and
       1.2, and the 1.3 stage with h2's checksums; the 1.3 audit stopped on a missing netlist, so
       that the 1.3 sign-off and what follows it were not made
   * - 3
     - a7cc0d4, ``make -k -j 2 eco3-signoff-run THREADS=8``, then ``make -k -j 2 -o
       eco3-signoff-run eco3-signoff THREADS=8``
     - 18:40:13
     - 19:44:11, with status 0 for both makes
     - the 1.3 netlist, audit, sign-off, own checks, views, layer report, changed paths, release
       1.2's bench on the 1.3 RTL and the hand mutants

Part 1 ran at 7f8647d, whose inputs to those stages are those of the later commits: these change
only release 1.3's patches, its stage, its configuration, tests, the Makefile and documents. Part
2 ran at a2349d1, whose build inputs are those of 887edb1, and part 3 at a7cc0d4, which adds two
prerequisites to ``flow/eco3.mk`` (Fault in the release make, below). No stage of part 1 was
built again in parts 2 and 3: every checksum file of part 1 keeps its time from part 1. Part 1's
checksums:

.. code-block:: text

    1.0.1 floorplan   netlist ecc0d6f27501745b  def 9451af4782bf818d
          pdn         netlist ae9f2e868c5055ba  def 32c3aa19087199f8
          place       netlist ddb88180f71d5936  def 8742ab7eb3f1d4a9
          cts         netlist 2095ac21338144d3  def b576da020fc9e204
          groute      netlist d7cefc1e1bc976ab  def 02524778bc501a3b
          route       netlist d7cefc1e1bc976ab  def d976dc56c5feca1a
          eco         netlist a892d0c9ad983980  def 6ed79f7f09942d0c
          swap        netlist 95bcf2de99b84f1b  def 57cce06dc70ef5e4
    1.1   eco         netlist 85a7d08f653d3354  def 9993c6fccc62626b
          swap        netlist 82180f16d6f9b189  def c1e3c9e59d5e12e8

          eco2 (1.2)  netlist 5fbcffd215400ccb  def 30dbfd48e47a09cb
          final       netlist 1d1e5d4b4619d1ff  def ab2705ef4b580e24

The detailed route of 1.0.1 took 6,613 s for the stage (peak 28.7 GB) with r12's marker counts at
each iteration (18,236, 2,397, 1,451, 60, 3, 3 and 0). The 1.1 stage took 2,082 s, its route
session 1,294 s at 27.0 GB, and the 1.2 stage 1,520 s, its route session 1,213 s at 27.2 GB. The
1.0.1 final stage and the 1.1 final stage were not needed for the 1.2 database and were not built
in this part. Part 1's build folder was then copied to the main build folder for run h2, which
built release 1.3 on it.


Part 2
------

Part 2 ran the release command at a2349d1 in the same clone and build folder. It first ran the
reset X-check on both patched copies and the earlier releases' benches on the later RTL, with the
expected results (``bench10: PASS 2 runs fail, each at the read of 0x02C`` and ``bench11: PASS 2
runs fail, each at a BASE_SIZE read after a write without lane 0 or at FRAME_ERRORS``), then built
and signed off the releases in order:

.. list-table::
   :header-rows: 1

   * - Release
     - Final stage
     - Sign-off run (``--record``)
     - Own checks and views
   * - 1.0.1
     - 15:55 to 16:03, netlist 9ba93852c551d543, def b8b11c90d4a88dd4 (r12's)
     - 16:03:04 to 16:25:11, **SIGNOFF PASS lse: 28 passed**
     - to 16:48
   * - 1.1
     - 16:48 to 16:52, netlist 15c1c95bfa5130ef, def ca8ef8e4486e1905
     - 16:52:52 to 17:14:03, **SIGNOFF PASS lse_eco1: 29 passed**
     - 17:14 to 17:20
   * - 1.2
     - part 1
     - 17:28:19 to 17:50:44, **SIGNOFF PASS lse_eco2: 29 passed**
     - 17:50 to 17:57

The final DEF and layout picture of 1.0.1 and of 1.1 equal ``runs/routed_layout.png`` and
``runs/eco1_routed_layout.png`` byte for byte. ``runs/signoff.csv``, which the three ``--record``
runs rewrote, is unchanged in the clone, so each run gave the committed figures of r12 (1.0.1 and
1.1) and of h2 (1.2); every figure of the 1.2 report but the RTL simulation time equals h2's
report. The own checks passed as in r12 (utilization 51.29%, 51.30% and 51.62%; insertion 331.2,
331.3 and 331.6 ps; skew 66.3, 66.3 and 66.5 ps; SLVT 3.9%, 3.9% and 3.8%; every chain shifting and
in its chain file's order; shift skew at +-4,500 ps; IR 1.58% and 1.46%; spare check of 1.2 with 7
checks), each after its bad-input case had failed. The views of 1.0.1 were built after its
sign-off run with ``-j 2``, which is the first release run of the views-order fix (e4c3119). The
LEF, pin table and both mode SDCs of 1.0.1, 1.1 and 1.2 are equal byte for byte, and every view
of 1.2 equals h2's but for the date line of the SPEF copies.

The 1.3 stage ran from 17:54:53 to 18:15:54, after the 1.2 sign-off, with no sign-off run beside
its route session:

.. code-block:: text

    spares      10 used in groups 09, 17: spare_g17_sdff_1, spare_g17_inv_1, spare_g17_nand2_1, spare_g17_aoi21_1, spare_g17_or2_1, spare_g09_or2_1, spare_g09_sdff_1, spare_g09_nor2_1, spare_g09_oai21_1, spare_g09_nand2_1
    route       28 touched nets, 0 router violations, 2 reroutes for rule markers, 908 s, 5.7 GB; every other net's wire unchanged
    cells       54285, 9169.8 um2, SLVT 3.8 %
    checksum    netlist 32a6c74f15cdff93  def 8a2b8abf9a0a4713
    run time    1261 s, peak memory 6.9 GB

These are h2's checksums, so the stage repeats. Its mapping, touched layers, final DEF, fix
picture (``runs/eco3_fix.png``) and changed-path report equal h2's byte for byte, and the GDS
equals h2's record for record but for the date fields of the library and its 132 structures.
The layer report passed with h2's layers (``gds_layers: PASS only wiring layers differ: M1 M2 V1
V2 M3 V3 M4 V4 M5``). Then the 1.3 audit stopped, and with it the 1.3 sign-off run and everything
that follows it:

.. code-block:: text

    audit_cells: ERROR build/lse_eco3/synth/lse.v: [Errno 2] No such file or directory: 'build/lse_eco3/synth/lse.v'
    make: *** [flow/eco3.mk:68: build/lse_eco3/final/audit.txt] Error 2
    make: Target 'signoff' not remade because of errors.

Fault in the release make
-------------------------

The 1.3 audit reads the 1.3 netlist, the equivalence reference of the 1.3 sign-off, but neither
rule named it, and no stage reads it. The main build folder of run h2 had it from ``make
eco3-synth``, so the fault showed only on an empty folder. Commit a7cc0d4 makes the netlist a
prerequisite of the audit and of the 1.3 sign-off run. It changes no input of any stage.

Part 3
------

Part 3 ran at a7cc0d4 in the same clone and build folder, in two makes, so that the phony sign-off
runs of 1.0.1, 1.1 and 1.2 were not made again: ``make -k -j 2 eco3-signoff-run`` and then ``make
-k -j 2 -o eco3-signoff-run eco3-signoff``. Synthesis of the 1.3 copies gave 46,009 cells with h2's
checksum (7bdb69ad42f258d1), and the audit passed on 4 inputs (0 banned). The sign-off ran from
18:41:17 to 19:02:42: **SIGNOFF PASS lse_eco3: 29 passed** (not applicable: antenna, rebuilt,
levels, faults, record). Every figure of its report but the RTL simulation time equals h2's, and
``runs/signoff.csv`` is unchanged: setup func SS +12.93, TT +139.06, FF +201.13 ps, hold FF +7.99
ps in both modes, frozen check 17 of 17 with 0 changes, goals 8 of 8 with 28 nets rerouted. The
second make (19:02:52 to 19:44:11) gave:

.. code-block:: text

    reset_xcheck: PASS no unknown control output after minimum-length resets and traffic
    abstract_check: PASS every port and clock within 5 ps at SS, FF
    eco3-views: lse.lef equals 1.2's
    eco3-views: lse_pins.csv equals 1.2's
    eco3-views: lse_func.sdc equals 1.2's
    eco3-views: lse_shift.sdc equals 1.2's
    PASS scan: 16 chains of 814 to 819 flops (0.61 %), 16 synchronizer flops and 106 spare flops outside
    check_floorplan: PASS
    check_slvt: PASS SLVT share at most 3.8 % in 1 inputs, limit 32 %
    PASS insertion: 331.6 ps within the 350 ps limit
    PASS skew: 66.5 ps within the 80 ps limit
    PASS rule: 53161 logic cells (10 used spares), 54 of 54 groups counted (spare_g09 without or2, oai21; spare_g17 without or2, aoi21), worst 24.948 um at _45070_, within 25 um of a group
    check_spares: PASS 7 checks
    scan_shift: PASS 16 chains shift 814 to 819 cycles with the expected polarity and no unknown at scan_out (1702 cycles, seed 1)
    check_chain_order: PASS 16 chains in the order of build/lse_eco3/final/scan_chains.txt
    scan_skew: PASS 7 items at a fabric_clk skew of +-4500 ps
    ir_drop: PASS VDD worst drop 11.04 mV (1.58% of 0.700 V, limit 3%)
    ir_drop: PASS VSS worst drop 10.21 mV (1.46% of 0.700 V, limit 3%)
    bench11: PASS 2 runs fail, each at a BASE_SIZE read after a write without lane 0 or at FRAME_ERRORS
    hand mutants: PASS 14 of 14 fail at least one of 4 tests

Each own check's bad-input case failed first. The views of 1.3 equal h2's byte for byte but for
the GDS's and SPEF copies' dates, and the changed-path report (``make eco3-paths``) equals h2's,
so every changed path keeps h2's slack (least, the scan hop into the stale flop, hold +12.84 ps at
FF). The integration notes' tables were generated from this folder (``make integration-tables
BUILD=build/lse_eco3 RUN_NAME=r14``) and equal those that h2's folder gives but for the run name.

Release runs
------------

``signoff run signoff/NAME.toml --release -D build=build/DIR --out /var/cache/r14-rel-NAME`` on the
same build:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Time and commit
     - Result
   * - ``lse`` (1.0.1)
     - 16:34:51 to 17:15:01, ``-j 4``, a2349d1
     - SIGNOFF PASS lse: 29 passed (record 19 of 19)
   * - ``lse_eco1`` (1.1)
     - 18:18:50 to 18:54:01, ``-j 4``, a2349d1 and then a7cc0d4
     - SIGNOFF PASS lse_eco1: 30 passed (record 19 of 19)
   * - ``lse_eco2`` (1.2)
     - 18:54:37 to 19:32:14, ``-j 4``, a7cc0d4
     - SIGNOFF PASS lse_eco2: 30 passed (record 19 of 19)
   * - ``lse_eco3`` (1.3)
     - 19:02:57 to 19:45:12, ``-j 4``, a7cc0d4
     - SIGNOFF PASS lse_eco3: 30 passed (record 19 of 19)

Each report says ``"verdict": "PASS", "release": true``, with the figures of the ``--record`` run
but the RTL simulation time. A first start of the ``lse_eco1`` run at 17:33 was stopped within two
minutes, since the 1.3 route session was still to come (design review, MR2), and started again
after it. The clone's checkout moved to a7cc0d4 while that run was going; the move changes only
``flow/eco3.mk``, which no check of ``lse_eco1`` reads. No ``--release`` run overlapped a route
session.

Release 1.3 against 1.2
-----------------------

Both sign-off reports of this run equal h2's, so the comparison in the record of run h2 holds for
r14 unchanged: every sign-off slack of 1.3 within 1 ps of 1.2's but three port budgets whose
reference register moved with the two new sinks (setup FF +199.09 to +201.13 ps, output setup FF
+236.70 to +234.70 ps and SS +58.27 to +56.58 ps). Wire length 530,370 um against 530,148 um,
wire capacitance 87.74 pF against 87.69 pF, power at TT 103.863 mW against 103.860 mW, placed
cells 54,285 in both.

Memory and time
---------------

The make's two slots ran 8 threads each and the ``--release`` runs 4. Memory (sampled every 30 s)
peaked at 21.7 GB in part 2 with one sign-off run, 30.5 GB with a sign-off beside the ``lse``
``--release`` run, 15.6 GB during the 1.3 stage, and 31.3 GB in part 3 with two ``--release`` runs
beside the own checks. Part 1 took 4 h 6 min, part 2 2 h 33 min and part 3 1 h 4 min of make; each
sign-off run took 21 to 22 minutes and each ``--release`` run 35 to 42 minutes.

Not run or open
---------------

- Part 3 ran the 1.3 targets at a7cc0d4 by two makes, not the whole release command, so the
  release command at a7cc0d4 has not run from empty in one go; its only change from a2349d1 is the
  fault's fix, which the part 3 make used.
- The release make's order of targets is tried only by a release run; no CI check builds the 1.3
  targets from an empty folder.
- Repeats are at 8 threads only.
