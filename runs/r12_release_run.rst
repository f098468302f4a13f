r12: release run of 1.2, in parts
=================================

Run r12 is the release run of release 1.2: ``make -k -j 2 signoff THREADS=8`` in a clean clone of
commit 34af9cd (detached, ``/var/cache/r12/src``) with an empty build folder
(``/var/cache/r12/build``), which builds and signs off ``lse`` (1.0.1), ``lse_eco1`` (1.1) and
``lse_eco2`` (1.2). The three configurations take longer than a working session, so the run is
made in parts on that one build folder and that one checkout. A later part runs the same command
again, and every stage that part 1 finished is taken as it is, since its inputs' content has not
changed. Part 2 left out the views of 1.0.1 that read the sign-off extraction, and part 3 (``make
-k views``) built them. The README's targets table gives the figures of 1.2 from this
run.

Part 1
------

Part 1 started at 13:47:10 and was stopped at 16:44:52 (2 h 58 min), once the final stage of
1.0.1 and its reports had finished. The first attempt, a minute earlier on commit f5b9bf5, stopped at once on ``No rule to
make target 'build/lse/place/lse.def', needed by 'audit'``: in a parallel make the audit looked
for the placement DEF before the placement stage had written it. Commit 34af9cd names the DEF as
an output of the stage, and a dry run (``make -n -k -j 2 signoff`` on an empty build folder)
then found no missing rule.

In part 1 the 1.0.1 build repeated r11 at every stage up to the route:

.. code-block:: text

    synth       netlist 853bd7a1aef061b2
    floorplan   netlist ecc0d6f27501745b  def 9451af4782bf818d
    pdn         netlist ae9f2e868c5055ba  def 32c3aa19087199f8
    place       netlist ddb88180f71d5936  def 8742ab7eb3f1d4a9
    cts         netlist 2095ac21338144d3  def b576da020fc9e204
    groute      netlist d7cefc1e1bc976ab  def 02524778bc501a3b
    route       netlist d7cefc1e1bc976ab  def d976dc56c5feca1a

each equal to r11's line for the stage. The detailed route took 1 h 54 min 16 s (stage 7,073 s,
28.2 GB peak; r11 1 h 50 min 7 s) with r11's marker counts at every iteration (18,236, 2,397,
1,451, 60, 3, 3 and 0). In the second slot of the make, beside the route, the patched copies and
the netlist of 1.1 were built, the reset X-check passed on the patched RTL, and release 1.0's
bench on the patched RTL gave its expected result (``bench10: PASS 2 runs fail, each at the read
of 0x02C``).

The routed repair (1,756 s, 863 cells added, 2,754 nets rerouted, 0 router markers), the swap
stage and the final stage also gave r11's checksums (eco netlist a892d0c9ad983980, def
6ed79f7f09942d0c; swap 95bcf2de99b84f1b, 57cce06dc70ef5e4; final 9ba93852c551d543,
b8b11c90d4a88dd4), and the final DEF and layout picture equal r11's byte for byte. The audit of
the final netlist and GDS passed. The sign-off run of 1.0.1 had started and was stopped after its
design check. Its lock check had nothing to compare, because the checkout's parent folder held
no copy of the locked files; for part 2 it does, and ``signoff lock`` passes in the checkout.
The sign-off of 1.0.1 therefore runs again in part 2, as it would anyway, since every sign-off
target of the release run is phony.

Part 2
------

Part 2 ran the same command, ``make -k -j 2 signoff THREADS=8``, in the same checkout and build
folder from 17:31:44 to 20:46:47 (3 h 15 min), and ended with status 2 (``make: Target 'signoff'
not remade because of errors``; the only errors were the three below). Every stage that part 1 had
finished was taken as it was (its inputs' fingerprints were unchanged), and no stage of 1.0.1 was
built again. The reset X-check of the patched RTL and release 1.0's bench on it, which are checks
and not stages, ran again and gave part 1's results.

Its first lines were three failures: ``views: build/signoff/lse/parasitics/SS.spef is missing or
older than build/lse/final/lse.odb, run 'make signoff-run' first``, and the same for TT and FF.
The views of 1.0.1 wait for the sign-off run by an order-only prerequisite, but the sign-off
extraction that they copy was a prerequisite of its own, with no rule but that message; in a
parallel make it was looked at before the sign-off run had written it, and with ``-k`` make went
on without the views that read it (the three SPEF copies, the three Liberty models, both mode
SDCs and the abstract check of 1.0.1). Part 1's log has the same three failures, from just after
its final stage, which were not noticed when it was stopped; r11 ran without ``-j`` and did not
meet them. Part 3 built those views; the fix is in the Makefile after this
run's commit (below, Fix of the views' order).

1.0.1
~~~~~

The sign-off of 1.0.1 (``signoff run signoff/lse.toml -D build=build/lse --record``) ran from
17:32 to 17:55: **SIGNOFF PASS lse: 28 passed** (not applicable: frozen, antenna, rebuilt, levels,
faults, record). Every setup and hold figure of its report equals r11's to the femtosecond (func
setup SS +13.92, TT +140.27, FF +200.58 ps; hold FF +8.00 ps in both modes). The own checks then
passed on the final database (utilization 51.29%, 16 chains of 814 to 815 flops, SLVT 3.9%,
insertion 331.2 ps and skew 66.3 ps, every chain shifting and in its chain file's order, the shift
skew at +-4,500 ps, IR 1.58% and 1.46%), each after its bad-input case had failed, and the audit
passed on 9 inputs. The GDS, netlist, LEF and pin table views were built (18:06).

1.1
~~~

The ECO of 1.1 started at 18:04, once the sign-off of 1.0.1 had ended, beside the own checks of
1.0.1. Every checksum line of its summary equals r11's (start 95bcf2de99b84f1b/57cce06dc70ef5e4,
edit, placement and repair, and eco netlist 85a7d08f653d3354, def 9993c6fccc62626b); 59 cells
added and 21 removed by the edit, 2 by the repair, 220 nets rerouted with 0 router markers. Its
route session took 1,645 s at 27.9 GB and the stage 2,577 s (r11: 1,484 s and 2,198 s). The swap
stage (18:53) gave r11's checksums (82180f16d6f9b189, c1e3c9e59d5e12e8), and the final stage
(18:59) a DEF and layout picture equal to r11's byte for byte.

The sign-off of 1.1 ran from 19:00 to 19:23: **SIGNOFF PASS lse_eco1: 29 passed** (not applicable:
antenna, rebuilt, levels, faults, record), every setup and hold figure equal to r11's (func setup
SS +12.18, TT +138.60, FF +202.04 ps; hold FF +8.00 ps). The own checks of 1.1 passed as in r11,
and its views (from 19:23) equal r11's byte for byte: LEF, pin table, both mode SDCs, the netlist,
the three Liberty models and the abstract check's report; the SPEF copies differ only in their
``*DATE`` line.

1.2
~~~

The spare-cell stage of 1.2 started at 19:29, once the sign-off of 1.1 had ended, beside the own
checks and views of 1.1, and ended at 20:02:37 (1,990 s; route session 1,644 s at 27.5 GB).
Its summary equals run g1's line for line but for times and memory:

.. code-block:: text

    stage eco2, worst slack in ps on extracted parasitics, start and after
    mode   clock       check        start     after
    func   core_clk    setup SS     12.18     12.92
    func   core_clk    hold  FF      8.00      7.98
    func   fabric_clk  setup SS   1431.28   1430.39
    func   fabric_clk  hold  FF      7.94      8.71
    shift  core_clk    setup SS   4670.98   4670.86
    shift  core_clk    hold  FF      8.00      7.98
    shift  fabric_clk  setup SS   7430.39   7430.39
    shift  fabric_clk  hold  FF      8.71      8.71
    grid        56 lattice points at 22.0 um, 45 kept, 9 groups added for cells out of reach
    spares      54 groups, 1134 cells, 140.14 um2, 283 under low wiring
    spread      5 groups beyond 3.0 um of their grid point: 27, 36, 37, 38, 44
    route       481 nets stripped, 535 nets rerouted, 0 router violations, 1644 s in 1 session(s), 27.5 GB
    cells       54285, 9169.8 um2, SLVT 3.8 %
    checksum    netlist 5fbcffd215400ccb  def 30dbfd48e47a09cb
    run time    1990 s, peak memory 6.5 GB

So the stage repeats: g1 gave the same checksums, the same ``groups.txt`` (every group's grid
point, place and spread) and the same ``spares.png``. The final stage (20:07) gave 54,285 cells,
51.62% utilization and 718,629 fill cells, netlist 1d1e5d4b4619d1ff and def ab2705ef4b580e24,
with the DEF and netlist equal to g1's. Its layout picture, drawn by ``flow/layout_image.py``, is
``runs/eco2_routed_layout.png`` (``build/lse_eco2/final/layout.png``), and the stage's picture of
the spare groups equals ``runs/eco2_spare_groups.png`` of g1. The run record of the spare ECO itself (the grid's
derivation, where the groups went, which groups serve only clock and repair buffers) is the
record of run g1, which this stage repeated; its figures hold for r12 unchanged.

The sign-off of 1.2 ran from 20:08 to 20:30: **SIGNOFF PASS lse_eco2: 29 passed** (not
applicable: antenna, rebuilt, levels, faults, record), and every figure of its report equals
g1's. ``runs/signoff.csv``, which the three ``--record`` runs rewrote, is unchanged in the
checkout. The frozen check, start ``build/lse_eco1/swap/lse.odb`` (1.1 before fill)::

    frozen pass ports       | 0 changes
    frozen pass pins        | 0 changes
    frozen pass pin_order   | 0 changes
    frozen pass outline     | 0 changes
    frozen pass placement   | 0 changes
    frozen pass clock_tree  | 0 changes
    frozen pass netlist     | 0 changes
    frozen pass listed      | 0 frozen.except names that match no change
      note clock_tree: frozen.except allows 108 changes
      note netlist: frozen.except allows 1134 changes

and the goals::

    goals pass cells_added/min   | 1134 (at least 1134)
    goals pass cells_added/max   | 1134 (at most 1134)
    goals pass cells_removed     | 0 (at most 0)
    goals pass cells_moved       | 0 (at most 0)
    goals pass cells_resized     | 0 (at most 0)
    goals pass nets_rerouted     | 505 (at most 1698)

The excepted changes carry ``spare_`` names: 1,134 in the netlist (the spare cells) and 108 in
the clock tree (the spare flip-flops, two a group). No 1.1 cell moved or was resized.

The own checks of 1.2 then ran on its database (from 20:30), each after its bad-input case had
failed, and the views of 1.2 were built and compared with 1.1's:

.. code-block:: text

    audit_cells: PASS no banned instances in 4 inputs
    PASS utilization: 51.62 % (band 51 to 53 %)
    PASS scan: 16 chains of 814 to 818 flops (0.49 %), 16 synchronizer flops and 108 spare flops outside
    check_floorplan: PASS
    check_slvt: PASS SLVT share at most 3.8 % in 1 inputs, limit 32 %
    PASS insertion: 331.6 ps within the 350 ps limit
    PASS skew: 66.5 ps within the 80 ps limit
    check_clock: PASS 4 items
    PASS groups: 54 groups of 20 spare cells and a tie-low cell
    PASS ties: 54 tie nets on their tie-low outputs, 2700 inputs of their own groups only
    PASS outputs: no spare output connected
    PASS dont_touch: set on 1134 spare cells and 54 tie nets
    PASS placement: 1134 spare cells placed
    PASS rule: 53151 logic cells, worst 24.948 um at _45070_, within 25 um of a group
    check_spares: PASS 6 checks
    check_chain_order: PASS 16 chains in the order of build/lse_eco2/eco/scan_chains.txt
    scan_skew: PASS 7 items at a fabric_clk skew of +-4500 ps
    scan_shift: PASS 16 chains shift 814 to 818 cycles with the expected polarity and no unknown at scan_out (1700 cycles, seed 1)
    ir_drop: PASS VDD worst drop 11.04 mV (1.58% of 0.700 V, limit 3%)
    ir_drop: PASS VSS worst drop 10.21 mV (1.46% of 0.700 V, limit 3%)
    abstract_check: PASS every port and clock within 5 ps at SS, FF
    eco2-views: lse.lef equals 1.1's
    eco2-views: lse_pins.csv equals 1.1's
    eco2-views: lse_func.sdc equals 1.1's
    eco2-views: lse_shift.sdc equals 1.1's

The audit's four inputs are the stage's ``unrouted.odb`` and ``lse.odb``, the final netlist and
the GDS (0 banned in each). The spare check's group-removed case is in CI
(``make test-check-spares``) and not in the release run. Part 2 ended at 20:46:47 with these views.

Timing, area and power of 1.2 against 1.1
-----------------------------------------

Every sign-off slack of the two reports of this run (``build/signoff/lse_eco1`` and
``build/signoff/lse_eco2``), in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - SS, 1.1
     - SS, 1.2
     - TT, 1.1
     - TT, 1.2
     - FF, 1.1
     - FF, 1.2
   * - func
     - setup
     - +12.18
     - +12.93
     - +138.60
     - +139.08
     - +202.04
     - +199.09
   * - func
     - output setup
     - +57.86
     - +58.27
     - +172.17
     - +172.22
     - +233.34
     - +236.70
   * - func
     - hold
     - +24.07
     - +24.09
     - +13.01
     - +13.03
     - +8.00
     - +7.99
   * - func
     - output hold
     - +30.81
     - +30.81
     - +16.83
     - +16.83
     - +8.71
     - +8.71
   * - shift
     - setup
     - +4,671.0
     - +4,670.9
     - +4,740.5
     - +4,740.4
     - +4,777.0
     - +4,776.9
   * - shift
     - output setup
     - +7,430.4
     - +7,430.4
     - +7,642.9
     - +7,642.9
     - +7,759.0
     - +7,759.4
   * - shift
     - hold
     - +23.78
     - +23.91
     - +13.01
     - +13.03
     - +8.00
     - +7.99
   * - shift
     - output hold
     - +30.81
     - +30.81
     - +16.83
     - +16.83
     - +8.71
     - +8.71

Pulse widths moved by at most 0.02 ps and the minimum periods not at all. Two slacks moved by
more than 1 ps, both port budgets at FF: setup func FF by -2.95 ps (``m_layer1_tready`` to
``m_layer1_tdata[3]_reg/D``) and output setup func FF by +3.36 ps
(``u_core_reset_sync.stage2/QN`` to ``m_layer3_tvalid``). No wire of either path moved: both
count from the register that the SDC's ``at_mean_arrival`` picks as nearest the mean arrival of
``core_clk``, the rerouted clock nets moved that mean by 0.15 ps at FF, and the pick moved from
``u_read.g_refinement[3].u_packer.plane_select[7]`` (202.1 ps) to
``u_read.g_refinement[2].u_packer.u_fifo.g_entry[6].entry[21]`` (205.6 ps), 3.5 ps later (run
g1 traced the paths; r12's figures are the same). The flow's aim of +10 ps setup and +5 ps hold
holds at every corner in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Placed cells
     - 53,151
     - 54,285 (1,134 spares)
   * - Cell area
     - 9,029.6 um2
     - 9,169.8 um2
   * - Utilization
     - 51.30%
     - 51.62%
   * - Wire length
     - 529,489 um
     - 530,148 um
   * - Wire capacitance at TT
     - 87.58 pF
     - 87.69 pF
   * - Power at TT
     - 103.856 mW
     - 103.860 mW
   * - Leakage at TT
     - 2.4906 mW
     - 2.4919 mW
   * - Clock power
     - 7.790 mW
     - 7.791 mW
   * - Static IR drop (sign-off)
     - 1.69%
     - 1.69%

Figures from the two sign-off reports of this run. The spares' inputs are tied and their outputs
open, so they add leakage (1.3 uW) and no switching.

Part 3
------

``make -k views THREADS=8``, in the same checkout and build folder, from 19:50:19 to 19:55:36
(status 0), beside part 2's spare-cell stage, built the views of 1.0.1 that part 2 had left out:
the three SPEF copies and Liberty models, both mode SDCs and the abstract check (``abstract_check:
PASS every port and clock within 5 ps at SS, FF``, after the swapped corners failed). Every view
of 1.0.1 equals r11's byte for byte (LEF, pin table, mode SDCs, netlist, the three Liberty models
and the abstract check's report). The sign-off extraction it read was that of part 2's sign-off
run of 1.0.1, written at 17:55, after the final database.

Release runs
------------

``signoff run signoff/NAME.toml --release -D build=build/DIR --out /var/cache/r12-rel-NAME`` ran
on the same build for each configuration, each while part 2 went on:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Time
     - Result
   * - ``lse`` (1.0.1)
     - 19:02:02 to 19:46:16, ``-j 4``
     - SIGNOFF PASS lse: 29 passed (record 19 of 19)
   * - ``lse_eco1`` (1.1)
     - 20:09:30 to 20:47:57, ``-j 4``
     - SIGNOFF PASS lse_eco1: 30 passed (record 19 of 19)
   * - ``lse_eco2`` (1.2)
     - 20:48:22 to 21:16:22, ``-j 6``
     - SIGNOFF PASS lse_eco2: 30 passed (record 19 of 19)

Each report says ``"verdict": "PASS", "release": true``, and the frozen check of ``lse_eco2``
gave the same eight passing items as in part 2. The record check compared each run's figures with
``runs/signoff.csv`` as committed, which r11 and g1 wrote and r12 left unchanged.

Fix of the views' order
-----------------------

The Makefile after this run's commit names the sign-off extraction of 1.0.1 as the sign-off run's
output under the ``signoff`` goal (``$(VIEWS_SPEF): signoff-run``, with a recipe that fails if the
run wrote no file), so that in a parallel make the views wait for it. It was tried on a scratch
clone of the fixed tree with a copy of this run's 1.0.1 build folder, from which the sign-off
folder of 1.0.1 and its views had been removed, as at the start of part 2:
``make -k -j 2 -o eco1-signoff -o eco2-signoff signoff THREADS=8`` from 20:48:22 to 21:26:10,
status 0. It built no stage, ran the sign-off of 1.0.1 (SIGNOFF PASS, 28 passed), its own checks
and then every view of 1.0.1, each equal to part 3's byte for byte. The 1.1 and 1.2 parts were
held out of that try (``-o``); their views are built by a second make after their sign-off runs
and were not affected. The fix has not had a release run of its own. The try also redrew the final
stage's layout picture and timing reports, whose rules go by file dates, since the clone's
scripts were newer than the copied build.

Memory and time
---------------

The make's two slots ran with 8 threads each; the ``--release`` runs took the cores left. Memory
(sampled every 10 s): the sign-off runs peaked at 21 GB each and 32 GB for two at once, the ECO
stages' route sessions at 27 to 28 GB. The ``--release`` run of 1.0.1 was started beside the
sign-off of 1.1, and it was still running when the 1.2 stage's route session began after that
sign-off; together they reached 46.7 GB of the machine's 47 GB at 19:45:51. Nothing was killed,
but a ``--release`` run should not overlap an ECO's route session.

In all, part 1 took 2 h 58 min, part 2 3 h 15 min and part 3 5 min of make; the three sign-off
runs with ``--record`` took 22 to 23 minutes each, the detailed route of 1.0.1 1 h 54 min.

Targets of 1.2
--------------

The targets of release 1.2, from this run. Run r14 rebuilt 1.2 with the same checksums and
sign-off figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Throughput
     - 1,024 cycles per slice
     - 1,024
     - signoff bench, r12
   * - Cells
     - about 50,000
     - 45,985 synthesized from the patched RTL at OUT_FIFO_DEPTH 16; 54,285 placed, with the clock tree, hold buffers and 1,134 spare cells
     - r12
   * - Spare cells
     - every logic cell within 25 um of a group of 20 spares and a tie cell
     - 54 groups, 1,134 cells, 140.1 um2; worst distance 24.948 um; mix, ties and open outputs as specified
     - ``check_spares.tcl``, r12
   * - ECO size
     - the goals: exactly 1,134 cells added, none removed, moved or resized, at most 1,698 nets rerouted
     - 1,134 added, 0 removed, 0 moved, 0 resized, 505 nets rerouted; ports, pins, pin order, outline, placement, clock tree and netlist kept but for the ``spare_`` cells and nets
     - signoff frozen, r12
   * - Banned cell instances
     - 0
     - 0 in the stage's two checkpoints, the final netlist and the GDS
     - ``audit_cells.py``, r12
   * - SLVT share
     - at most 32%
     - 3.8%
     - ``check_slvt.py``, r12
   * - Setup, ``core_clk``, func, SS
     - met
     - +12.9 ps
     - signoff, r12
   * - Setup, func, TT and FF
     - met
     - +139.1 ps and +199.1 ps
     - signoff, r12
   * - Hold, func and shift, FF
     - met
     - +7.99 ps in both modes; SS +24.1 ps (shift +23.9 ps), TT +13.0 ps
     - signoff, r12
   * - Clock insertion delay
     - at most 350 ps
     - 331.6 ps at SS, extracted
     - ``check_clock.tcl``, r12
   * - Clock skew, ``core_clk`` at SS
     - at most 80 ps
     - 66.5 ps over every sink, extracted
     - ``check_clock.tcl``, r12
   * - Clock port skew, clock-pin slew
     - 50 ps, 60 ps
     - ``core_clk`` 25.9 ps at SS (``fabric_clk`` 65.1 ps against its own 200 ps), 48.1 ps
     - signoff, r12
   * - Slew and capacitance of data pins
     - 320 ps, Liberty
     - worst 300.2 ps at FF (a clock gate's scan-enable pin), no pin over
     - signoff, r12
   * - Outline, utilization
     - 3:2, long side east-west, 52%
     - die 260.82 x 174.96 um, core 257.58 x 171.72 um, 51.62%
     - ``check_floorplan.tcl``, r12
   * - Scan
     - 16 chains within 2%, shifting
     - 814 to 818 flops (0.49%), the 108 spare flip-flops outside; every chain shifts in simulation, in the order of the chain file
     - ``check_floorplan.tcl``, ``test-scan-shift``, ``test-chain-order``, r12
   * - Routing and DRC
     - no marker
     - 0 router markers, 0 DRC markers in the sampled windows
     - signoff, r12
   * - Power at TT
     - (reported)
     - 103.9 mW on the sustained workload (macros 83.8 mW, leakage 2.49 mW)
     - signoff, r12
   * - Static IR drop
     - at most 3% per rail
     - 1.69% (11.8 mV); own stand-in 1.58% (VDD), 1.46% (VSS)
     - signoff, ``ir_drop.tcl``, r12
   * - Equivalence with the patched RTL, RTL match, gate simulation, LVS, crossings, parasitics
     - pass
     - pass
     - signoff, r12
   * - Bench, coverage, mutants on the patched RTL
     - signoff's bars
     - pass (100% lines and branches, 28 of 30 mutants)
     - signoff, r12
   * - Release 1.0's bench on the patched RTL
     - only the check that 0x02C answers ERROR may fail
     - ``ahb`` and ``random`` fail, each at the read of 0x02C; the other 10 runs pass
     - ``make eco1-bench-release10``, r12
   * - Views for chip integration
     - abstract check within 5 ps
     - pass; LEF, pin table and both mode SDCs equal 1.1's byte for byte
     - ``make eco2-views``, r12
