r11: release run 1.1
=====================

r11 is the release run of 1.1: ``make -k signoff THREADS=8`` in a clean checkout of 5bedaf9, from
an empty build folder, in one part and one commit. It rebuilt release 1.0.1 from synthesis to its
final database (``build/lse``), signed it off with ``--record``, ran every own check and the
views of 1.0.1, and then built release 1.1 as the ECO on 1.0.1's swap checkpoint
(``build/lse_eco1``): synthesis of the patched RTL, the ECO stage, swap, final and GDS, sign-off
with ``--record``, every own check on the ECO's database, the views of 1.1 and release 1.0's bench
on the patched RTL. ``make`` started at 04:55:59 and ended with status 0 at 10:30:07
(5 h 34 min).

``signoff run signoff/lse.toml --release -D build=build/lse -j 6`` ran on the same build from
08:21, while the own checks of 1.0.1 and the ECO ran, and ``signoff run signoff/lse_eco1.toml
--release -D build=build/lse_eco1 -j 6`` from 10:02, while the own checks of 1.1 ran.

Release 1.0.1, the ECO's start
------------------------------

Every stage of ``build/lse`` has the checksums of r10's build (``checksums.txt`` of each stage
equal, compared with ``cmp``; synthesis by its netlist file): synthesis, floorplan, pdn,
placement, tree, global route, detailed route, routed repair and swap. The swap checkpoint, the
ECO's start, has netlist ``95bcf2de99b84f1b`` and DEF ``57cce06dc70ef5e4``, as in r10 and r9. The
final DEF, netlist and layout picture equal r10's byte for byte, and sign-off's SS extraction
equals r10's but for its ``*DATE`` line. The detailed route again ended at 0 markers after the
same counts per iteration (18,236 / 2,397 / 1,451 / 60 / 3 / 3 / 0).

The detailed route took 1 h 50 min 7 s (stage 6,867 s, 29.2 GB), against 1 h 27 min 45 s in r10
on the same machine kind; the routed repair's route session took 24 min 2 s (r10: 18 min 42 s).
Nothing else ran on the machine during the detailed route.

Sign-off of ``lse`` printed::

    SIGNOFF PASS lse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and with ``--release`` (report: ``"verdict": "PASS", "release": true``)::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of its report equals r10's but the RTL simulation's run time (3.17 s against
1.55 s), and ``runs/signoff.csv`` as written by ``--record`` is unchanged. The own checks of 1.0.1
printed the lines of r10's record (audit of 9 inputs, floorplan 51.29%, chains 814 to 815, SLVT
3.9%, insertion 331.2 ps, skew 66.3 ps, scan shift, chain order, shift skew, IR 1.58% and 1.46%,
reset X-check), and the views and the abstract check of 1.0.1 were built.

The ECO
-------

The patched RTL synthesized to 45,985 cells (13,060 registers) in ``build/lse_eco1/synth``; the
netlist equals the one of development run f1 byte for byte. The ECO stage (``flow/eco1.tcl``)
then repeated f1d exactly: its list of added and removed cells, its chain file, its list of
rerouted nets and its checksum line (netlist ``85a7d08f653d3354``, DEF ``9993c6fccc62626b``) equal
f1d's, and so do the swap stage's checksums and the final DEF and layout picture. Its summary::

    mode   clock       check        start      edit    repair     after
    func   core_clk    setup SS     13.92     13.92     13.92     -0.80
    func   core_clk    hold  FF      8.00      5.62      8.00      8.00
    func   fabric_clk  setup SS   1462.70   1439.32   1439.27   1430.39
    func   fabric_clk  hold  FF      8.45    -40.62    -15.27      8.71
    shift  core_clk    setup SS   4670.33   4670.33   4670.33   4670.98
    shift  core_clk    hold  FF      8.00      8.00      8.00      8.00
    shift  fabric_clk  setup SS   7461.80   7439.27   7439.27   7430.39
    shift  fabric_clk  hold  FF      9.23    -40.62    -15.27      8.71
    edit        59 cells added (6 registers, 1 renamed), 21 removed (1 renamed)
    repair      2 cells added
    route       220 nets rerouted, 0 router violations, 1484 s in 1 session(s), 27.1 GB
    cells       53151, 9029.6 um2, SLVT 3.8 %
    run time    2198 s, peak memory 8.8 GB

"start" and "after" are the stage's own extractions of the start and of the routed edit; "edit"
and "repair" time the new nets on placement estimates (CR5 of the design review). The swap stage
then made two setup swaps and no hold swap::

    swap: place4093 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL, setup at u_read.g_refinement[3].u_packer.u_fifo.g_entry[18].u_gate.u_icg/ENA -0.8 -> 15.7 ps
    swap: _42895_ AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_L, setup at u_read.u_cutter.difference[139]/D 9.9 -> 14.7 ps

What changed in the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted from the final netlists of the two configurations of this run (``build/lse/final/lse.v``
against ``build/lse_eco1/final/lse.v``, by instance name and cell, filler, decap and tap cells
left out):

.. list-table::
   :header-rows: 1

   * - Change
     - Count
     - Cells
   * - added
     - 61
     - 7 ``SDFHx1_ASAP7_75t_L`` (the six new registers ``fabric_drop_empty``,
       ``u_cfg_cdc.held_config[9]``, ``core_drop_empty``, ``u_bank_ctrl.g_copy[0].drop_empty``,
       ``u_bank_ctrl.g_copy[1].drop_empty``, ``u_read.u_cutter.drop_empty``, and the send register
       under its new name ``u_read.u_cutter.send``); 52 gates of the edit (3 AND5x2, 1 NAND3x2,
       1 OA21x2, 1 OAI21x1, 1 INVx1, 1 AND2x2 and 3 OR4x1 in LVT; 5 AO21x1, 4 AND3x1, 1 AND5x1,
       1 AOI21x1, 6 INVx1, 4 NAND2x1, 7 NOR2x1, 1 NOR3x1, 5 OA21x2, 1 OR2x2, 5 OR3x1, 1 OR4x1 in
       RVT); 2 hold buffers ``BUFx2_ASAP7_75t_R`` (``hold12312``, ``hold12316``)
   * - removed
     - 21
     - the send register under its 1.0.1 name
       ``u_read.g_refinement[1].u_packer.descriptor_send``, and 20 gates of the old decode and
       read-data cones and of the send register's input (5 AO21x1, 3 AND3x1, 3 INVx1, 2 NOR2x1,
       1 NAND2x1, 1 OA21x2, 1 OR4x1 and 1 AND2x2 in RVT; 1 AND4x1, 1 INVx1 and 1 OR5x1 in LVT)
   * - resized
     - 2
     - by the swap stage: ``place4093`` BUFx2 LVT to SLVT, ``_42895_`` AND3x1 RVT to LVT
   * - moved
     - 0
     - every start cell kept its place and orientation
   * - nets rerouted
     - 220 by the stage, 259 by sign-off's count
     - the stage routes the nets whose pins changed and the nets with wires over new cells;
       sign-off also counts the nets whose wires the router moved beside them

Fill changed where the new cells stand and around the rerouted wires: the final stage filled
723,367 sites against 723,568 in 1.0.1. Fill is not counted in the frozen check, whose start is
the swap checkpoint before fill (CR4).

Route time
~~~~~~~~~~

The ECO's incremental route took 1,484 s for its session (20 min 25 s of it in the detailed
router) for 220 nets, against 1 h 50 min 7 s for the full detailed route of this run's 1.0.1
build (r10: 1 h 27 min 45 s) and 24 min 2 s for this run's routed repair (2,754 nets). The whole
ECO stage took 2,198 s; f1d took 2,503 s with a route session of 1,643 s.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's worst slack, 1.0.1 (``lse``) against 1.1 (``lse_eco1``), both from this run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - SS, 1.0.1
     - SS, 1.1
     - FF, 1.0.1
     - FF, 1.1
     - TT, 1.0.1
     - TT, 1.1
   * - func
     - setup
     - +13.92
     - +12.18
     - +200.58
     - +202.04
     - +140.27
     - +138.60
   * - func
     - hold
     - +24.07
     - +24.07
     - +8.00
     - +8.00
     - +13.01
     - +13.01
   * - shift
     - setup
     - +4,670.33
     - +4,670.98
     - +4,777.59
     - +4,777.00
     - +4,739.92
     - +4,740.51
   * - shift
     - hold
     - +23.63
     - +23.78
     - +8.00
     - +8.00
     - +13.01
     - +13.01

Slacks in ps, from the ``setup_slack_*`` and ``hold_slack_*`` figures of the two sign-off reports
(``build/signoff/lse`` and ``build/signoff/lse_eco1``). The ECO took 1.74 ps of setup at SS and
left hold unchanged at FF in both modes. The worst setup path at SS stays the cutter's (below); the
ECO's own path, from the fit registers through the new OR of the fit bits into the FIFO
clock-gate enables of refinement layer 3, read +61.77 ps on the start's extraction with the new
nets on placement estimates, -0.80 ps on the stage's extraction after its route, and +15.7 ps
after the swap stage moved ``place4093`` to SLVT. The stage and swap slacks above count the
``core_clk`` and ``fabric_clk`` groups apart; sign-off's figure is the worst of both.

Frozen check
~~~~~~~~~~~~

Sign-off's ``frozen`` check of ``lse_eco1``, start ``build/lse/swap/lse.odb`` (the 1.0.1 swap
checkpoint, before fill)::

    frozen pass ports       | 0 changes
    frozen pass pins        | 0 changes
    frozen pass pin_order   | 0 changes
    frozen pass outline     | 0 changes
    frozen pass placement   | 0 changes
    frozen pass clock_tree  | 0 changes
    frozen pass listed      | 0 frozen.except names that match no change

and its goals::

    goals pass cells_added    | 61 (at most 78)
    goals pass cells_removed  | 21 (at most 41)
    goals pass cells_moved    | 0 (at most 0)
    goals pass nets_rerouted  | 259 (at most 450)

with ``cells_resized`` at 2 (reported, no goal). The 28 names under ``except`` (the six new
registers, both names of the send register and the 20 removed gates) each match a change. The
figures equal f1d's.

Sign-off of ``lse_eco1``
------------------------

``make eco1-signoff-run`` (``signoff run signoff/lse_eco1.toml -D build=build/lse_eco1 --record``)
printed::

    PASS  frozen       7 of 7 items passed, 232 s
    PASS  slack        36 of 36 items passed, 643 s
    PASS  mutants      2 of 2 items passed, 1316 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lse_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and with ``--release``:

::

    PASS  slack        36 of 36 items passed, 743 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lse_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report says ``"verdict": "PASS", "release": true``. The record check compared the figures
with the ``lse_eco1`` rows of ``runs/signoff.csv``, written by f1's run C.

Every figure of the report equals that of f1's run C on f1d's database but the RTL simulation's
run time (4.57 s against 5.24 s), and ``runs/signoff.csv`` as written by ``--record`` is unchanged.
Coverage is 815 of 815 lines and 387 of 387 branches; mutants 28 of 30 (93.3%, bar 85%), in
control logic 16 of 20 (80%, bar 70%), the survivors those listed in the verification plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lse`` (1.0.1)
     - ``lse_eco1`` (1.1)
   * - synthesized cells, registers
     - 45,769, 13,054
     - 45,985, 13,060
   * - routed cells, cell area, SLVT
     - 53,111, 9,023.6 um2, 3.9%
     - 53,151, 9,029.6 um2, 3.9%
   * - utilization
     - 51.29%
     - 51.30%
   * - wire length, vias
     - 528,024 um, 628,372
     - 529,489 um, 629,262
   * - wire capacitance (each corner)
     - 87.30 pF
     - 87.58 pF
   * - clock port skew at SS, ``core_clk`` / ``fabric_clk``
     - 25.8 / 65.4 ps
     - 25.8 / 65.1 ps
   * - sign-off's clock skew figure, clock-pin slew
     - 77.8 ps, 48.1 ps
     - 77.8 ps, 48.1 ps
   * - worst data-pin slew
     - 300.2 ps at FF
     - 300.2 ps at FF
   * - power at TT, macros
     - 103.85 mW, 83.85 mW
     - 103.86 mW, 83.85 mW
   * - IR drop (sign-off)
     - 1.69% (11.8 mV)
     - 1.69% (11.8 mV)
   * - crossings, timed endpoints
     - 241, 56,098
     - 242, 56,122

Worst paths
-----------

Read from the timing reports of each sign-off run by ``scripts/worst_paths.py``, which takes the
first path of least slack in each report:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Corner
     - Start
     - End
     - ``lse`` (ps)
     - ``lse_eco1`` (ps)
   * - func
     - setup
     - SS
     - ``u_read.u_cutter.state[5]/QN``
     - ``u_read.u_cutter.fit[13]/D``
     - +13.9
     - +12.2
   * - func
     - hold
     - FF
     - ``plane_word[200]/QN``
     - ``plane_word[198]/SI``
     - +8.0
     - +8.0
   * - shift
     - setup
     - SS
     - ``plane_word[558]/QN``
     - ``scan_lockup_15/D``
     - +4670.3
     - +4671.0
   * - shift
     - hold
     - FF
     - ``plane_word[200]/QN``
     - ``plane_word[198]/SI``
     - +8.0
     - +8.0

Both configurations have the same worst paths, and the ``--release`` runs' reports give the same
paths and slacks (their setup and hold reports at SS and FF in both modes equal the ``--record`` runs' byte for byte).

Own checks on the ECO's database
--------------------------------

``make eco1-own-checks`` ran every own check of the release flow on the ECO's database, with the
ECO's sign-off extraction and activity (``build/signoff/lse_eco1``) where a check needs them, and
the ECO's chain file. The lines as printed::

    audit_cells: PASS no banned instances in 5 inputs
    reset_xcheck: PASS no unknown control output after minimum-length resets and traffic
    PASS utilization: 51.30 % (band 51 to 53 %)
    PASS scan: 16 chains of 814 to 818 flops (0.49 %), 16 synchronizer flops outside
    check_floorplan: PASS
    check_slvt: PASS SLVT share at most 3.9 % in 1 inputs, limit 32 %
    PASS insertion: 331.3 ps within the 350 ps limit
    PASS skew: 66.3 ps within the 80 ps limit
    check_clock: PASS 4 items
    scan_shift: PASS 16 chains shift 814 to 818 cycles with the expected polarity and no unknown at scan_out (1700 cycles, seed 1)
    check_chain_order: PASS 16 chains in the order of build/lse_eco1/eco/scan_chains.txt
    scan_skew: PASS 7 items at a fabric_clk skew of +-4500 ps
    ir_drop: PASS VDD worst drop 11.04 mV (1.58% of 0.700 V, limit 3%) at PHY_EDGE_ROW_595_2_Left_1223 (19.1700, 162.2700)
    ir_drop: PASS VSS worst drop 10.21 mV (1.46% of 0.700 V, limit 3%) at FILLER_596_326 (19.2780, 162.5400)

The audit read the patched netlist, the ECO, swap and final checkpoints and the GDS; the reset
X-check ran on the patched RTL. Each bad-input case failed as it must before its check passed:
the glitch reset, the bypassed chain element (chain 5 shifted 814 cycles where 815 were
expected), the swapped chain file (chain 3), the 6,000 ps shift skew and the corner feed of the
IR stand-in. The own checks of 1.0.1 on ``build/lse`` printed the lines of r10's record.

Views of 1.1
------------

``make eco1-views`` built the views of 1.1 under ``build/lse_eco1/views`` from the ECO's final
database and the extraction of its sign-off run, each Liberty model in a session of its own with
one corner loaded. It printed::

    views_lef: build/lse_eco1/views/lse.lef with 572 signal pins, VDD and VSS on M9 (64 shapes), blocked on M1 M2 M3 M4 M5 M6 M7 M8
    pin_table: west M4     131 shapes from   72.588 to   97.548 um
    pin_table: east M4     318 shapes from   54.636 to  115.500 um
    pin_table: south M5    123 shapes from    2.124 to   26.556 um
    pin_table: grid M9      64 shapes from    3.620 to  255.620 um
    abstract_check: PASS every port and clock within 5 ps at SS, FF
    test-abstract-check: the slow abstract failed at FF as expected

The LEF abstract, the pin table and the SDC of each mode equal those of 1.0.1 in ``build/lse/views``
byte for byte. ``doc/integration_tables.rst`` was generated from this run's ECO build
(``make integration-tables BUILD=build/lse_eco1 RUN_NAME=r11``), and
``runs/eco1_routed_layout.png`` is the ECO's layout picture, written by the final stage
(``flow/layout_image.py``).

Release 1.0's bench on the patched RTL
--------------------------------------

``make eco1-bench-release10`` ran release 1.0's model and bench, unchanged, on the patched RTL
(``design_eco1_bench10.json``). Sign-off failed the bench, and the target passed because each
failing run stops at the read of 0x02C::

    bench10: run/test=ahb BENCH FAIL, after: ERROR at 2102.629 ns: AHB  read of 0x02c size 2: expected the first ERROR cycle, got hready
    bench10: run/test=random,seed=1 BENCH FAIL, after: ERROR at 20113.447 ns: AHB  read of 0x02c size 2: expected the first ERROR cycle, got hread
    bench10: PASS 2 runs fail, each at the read of 0x02C

The other ten runs of release 1.0 pass on the patched RTL.

Not run or not checked
----------------------

- The repeat of the ECO is shown by this run against f1d, which started from a copy of r10's
  build, both at 8 threads; no pair at another thread count was built.
- The detailed route of 1.0.1 took 22 minutes longer than in r10 with the same result. The cause
  was not looked into; the router's iterations and markers are the same.
- The ECO's incremental route was not compared with a full route of the edited database.
- Release 1.0's bench on the patched RTL runs each failing run only up to its first error, as
  sign-off does; the runs to the end with a raised error limit are in the verification plan and
  were not repeated here.

Targets of 1.0.1
----------------

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Throughput
     - 1,024 cycles per slice
     - 1,024
     - signoff bench, r10 and r11
   * - Cells
     - about 50,000
     - 45,769 synthesized at OUT_FIFO_DEPTH 16; 53,111 routed, with the clock tree and hold buffers
     - r10 and r11
   * - Banned cell instances
     - 0
     - 0 in 9 checkpoints and the GDS
     - ``audit_cells.py``, r10 and r11
   * - SLVT share
     - at most 32%
     - 3.9%
     - ``check_slvt.py``, r10 and r11
   * - Setup, ``core_clk``, func, SS
     - met
     - +13.9 ps
     - signoff, r10 and r11
   * - Setup, func, TT and FF
     - met
     - +140.3 ps and +200.6 ps
     - signoff, r10 and r11
   * - Hold, func and shift, FF
     - met
     - +8.0 ps in both modes; SS +24.1 ps (shift +23.6 ps), TT +13.0 ps
     - signoff, r10 and r11
   * - Clock insertion delay
     - at most 350 ps
     - 331.2 ps at SS, extracted
     - ``check_clock.tcl``, r10 and r11
   * - Clock skew, ``core_clk`` at SS
     - at most 80 ps
     - 66.3 ps over every sink, extracted (registers 267.3 to 331.2 ps, 63.9 ps apart; SRAM clock pins 264.9 to 309.3 ps)
     - ``check_clock.tcl``, r10 and r11
   * - Clock skew, sign-off's figure
     - (reported)
     - 77.8 ps, the largest spread over both clocks, both modes and every corner
     - signoff, r10 and r11
   * - Clock port skew, clock-pin slew
     - 50 ps, 60 ps
     - ``core_clk`` 25.8 ps at SS (``fabric_clk`` 65.4 ps against its own 200 ps), 48.1 ps
     - signoff, r10 and r11
   * - Slew and capacitance of data pins
     - 320 ps, Liberty
     - worst 300.2 ps at FF (a clock gate's scan-enable pin), no pin over
     - signoff, r10 and r11
   * - Port buffers
     - every port
     - every port
     - signoff, r10 and r11
   * - Outline, utilization
     - 3:2, long side east-west, 52%
     - die 260.82 x 174.96 um, core 257.58 x 171.72 um, 51.29%
     - ``check_floorplan.tcl``, r10 and r11
   * - Scan
     - 16 chains within 2%, shifting
     - 814 to 815 flops (0.12%); every chain shifts in simulation, in the order of its chain file
     - ``check_floorplan.tcl``, ``test-scan-shift``, ``test-chain-order``, r10 and r11
   * - Routing and DRC
     - no marker
     - 0 router markers, 0 DRC markers in the sampled windows
     - signoff, r10 and r11
   * - Power at TT
     - (reported)
     - 103.9 mW on the sustained workload (macros 83.8 mW)
     - signoff, r10 and r11
   * - Static IR drop
     - at most 3% per rail
     - 1.69% (11.8 mV)
     - signoff, r10 and r11
   * - Equivalence, RTL match, gate simulation, LVS, crossings, parasitics
     - pass
     - pass
     - signoff, r10 and r11
   * - Coverage, mutants
     - signoff's bars
     - pass
     - signoff, r10 and r11

Targets of 1.1
--------------

The targets of release 1.1, from this run. Run r12 rebuilt 1.1 with the same checksums and sign-off figures.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Throughput
     - 1,024 cycles per slice
     - 1,024
     - signoff bench, r11
   * - Cells
     - about 50,000
     - 45,985 synthesized from the patched RTL at OUT_FIFO_DEPTH 16; 53,151 routed, with the clock tree and hold buffers
     - r11
   * - ECO size
     - the ECO's goals: at most 78 cells added, 41 removed, none moved, 450 nets rerouted
     - 61 added (6 registers, the renamed send register, 52 gates, 2 hold buffers), 21 removed, 0 moved, 2 resized, 259 nets rerouted; ports, pins, pin order, outline, placement and clock tree kept but for the 28 listed cells
     - signoff frozen, r11
   * - Banned cell instances
     - 0
     - 0 in the patched netlist, the ECO, swap and final checkpoints and the GDS (5 inputs)
     - ``audit_cells.py``, r11
   * - SLVT share
     - at most 32%
     - 3.9%
     - ``check_slvt.py``, r11
   * - Setup, ``core_clk``, func, SS
     - met
     - +12.2 ps
     - signoff, r11
   * - Setup, func, TT and FF
     - met
     - +138.6 ps and +202.0 ps
     - signoff, r11
   * - Hold, func and shift, FF
     - met
     - +8.0 ps in both modes; SS +24.1 ps (shift +23.8 ps), TT +13.0 ps
     - signoff, r11
   * - Clock insertion delay
     - at most 350 ps
     - 331.3 ps at SS, extracted
     - ``check_clock.tcl``, r11
   * - Clock skew, ``core_clk`` at SS
     - at most 80 ps
     - 66.3 ps over every sink, extracted
     - ``check_clock.tcl``, r11
   * - Clock port skew, clock-pin slew
     - 50 ps, 60 ps
     - ``core_clk`` 25.8 ps at SS (``fabric_clk`` 65.1 ps against its own 200 ps), 48.1 ps
     - signoff, r11
   * - Slew and capacitance of data pins
     - 320 ps, Liberty
     - worst 300.2 ps at FF (a clock gate's scan-enable pin), no pin over
     - signoff, r11
   * - Outline, utilization
     - 3:2, long side east-west, 52%
     - die 260.82 x 174.96 um, core 257.58 x 171.72 um, 51.30%
     - ``check_floorplan.tcl``, r11
   * - Scan
     - 16 chains within 2%, shifting
     - 814 to 818 flops (0.49%); every chain shifts in simulation, in the order of the ECO's chain file
     - ``check_floorplan.tcl``, ``test-scan-shift``, ``test-chain-order``, r11
   * - Routing and DRC
     - no marker
     - 0 router markers, 0 DRC markers in the sampled windows
     - signoff, r11
   * - Power at TT
     - (reported)
     - 103.9 mW on the sustained workload (macros 83.8 mW)
     - signoff, r11
   * - Static IR drop
     - at most 3% per rail
     - 1.69% (11.8 mV); own stand-in 1.58% (VDD), 1.46% (VSS)
     - signoff, ``ir_drop.tcl``, r11
   * - Equivalence with the patched RTL, RTL match, gate simulation, LVS, crossings, parasitics
     - pass
     - pass
     - signoff, r11
   * - Bench, coverage, mutants on the patched RTL
     - signoff's bars
     - pass (100% lines and branches)
     - signoff, r11
   * - Release 1.0's bench on the patched RTL
     - only the check that 0x02C answers ERROR may fail
     - ``ahb`` and ``random`` fail, each at the read of 0x02C; the other 10 runs pass
     - ``make eco1-bench-release10``, r11
