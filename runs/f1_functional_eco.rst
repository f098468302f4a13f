f1: the functional ECO of release 1.1 on the 1.0.1 database
=============================================================

Release 1.1 adds CTRL.DROP_EMPTY as an ECO (``make eco1``, ``flow/eco1.tcl``; Back end, Release
1.1: the functional ECO). These runs developed the stage on a copy of run r10's build folder, so
the start database is r10's swap checkpoint. The stage's first checksum line equals r10's swap
stage line (netlist 95bcf2de99b84f1b, def 57cce06dc70ef5e4). They are development runs on one
commit each, not a release run.

Equivalence of the edit
-----------------------

The edit was first checked without a route, with ``signoff run signoff/lse_eco1.toml --only equiv``
on the edited database against the patched RTL's netlist.

- The first edit failed on 3,984 of 13,059 registers, every register of the three refinement
  packers' FIFOs and outputs. The send register had no partner. Release 1.0's synthesis named it
  ``u_read.g_refinement[1].u_packer.descriptor_send``, after the packer port that it drove, and
  the patched RTL's synthesis names it ``u_read.u_cutter.send``, because ``descriptor_send`` is no
  longer the register itself. With the register renamed in the database, 3,983 of them passed.
- The send register then differed by itself. Its hold path between cuts read the register through
  ``place5704``, a placement buffer that also drove descriptor loads, and the edit had moved that
  buffer behind the new gate. The gates of the register's own input cone now go back to its
  output, and equivalence passed (6 of 6 items).
- Copying bit 0 of the read mux took 28 cells, and the copied cones took each buffer of the new
  netlist along. Bit 0 now keeps its mux with an OR2 behind it, and buffers are not copied. The
  edit went from 87 added and 29 removed cells to 58 and 20, and then 59 and 21 with the second
  send gate below.

Timing of the edit and after the route
--------------------------------------

The path from the fit registers through the new OR tree into the FIFO clock-gate enables of
refinement layer 3 is the edit's critical path. Its setup slack at SS, on the start's extraction
with the new nets on placement estimates (``edit_paths.rpt``), against the stage's own
extraction after the route:

.. list-table::
   :header-rows: 1

   * - Run
     - New cells on the path
     - Edit (estimates)
     - After the route
   * - f1a
     - AND5x1, NAND3x1, OAI21x1 in RVT, the existing INVx1 behind them
     - -13.37 ps
     - not routed
   * - f1b
     - AND5x2, NAND3x2, OA21x2 in RVT, driving the inverter's loads directly
     - +24.43 ps
     - -53.76 ps
   * - f1c
     - the same cells in LVT
     - +61.77 ps
     - -0.93 ps on this path, -20.92 ps at ``m_layer3_tvalid``
   * - f1d
     - as f1c, new gates on the nearest buffer of a buffer tree
     - +61.77 ps
     - -0.80 ps

On f1b the routed delays of the three new stages exceeded the estimates by 78 ps (NAND3x2 55.5
against 25.7 ps, OA21x2 74.8 against 50.1 ps, AND5x2 96.3 against 84.0 ps). The new nets run
about 50 um from the fit registers to the packers' enable logic, and the placement estimates miss
their routed resistance. LVT cells gained 37 ps on estimates and 53 ps routed.

On f1c the core reset's root net (``u_core_reset_sync.stage2``) had taken three loads of copied
cones, because copies skip the new netlist's buffers. It was routed again and its delay grew to
162.8 ps, so the output ports behind it missed (``m_layer3_tvalid`` -20.92 ps, ``rate_ready``
-10.49 ps). Since f1d a new gate that reads the root of a buffer tree moves to the tree's nearest
buffer (6 inputs on f1d), and the root keeps its loads and wires.

The swap stage of the release flow then takes f1d's -0.80 ps to its margin (below).

Stage figures of f1d
--------------------

::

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
    route       220 nets rerouted, 0 router violations, 1643 s in 1 session(s), 27.6 GB
    cells       53151, 9029.6 um2, SLVT 3.8 %

The hold miss at the edit is the scan hop from ``fabric_drop_empty`` into its chain successor
``counter_copy[184]/SI``, with the new register still on its sibling's site. Hold repair left it
at -15.27 ps on estimates (``RSZ-0064 Unable to repair all hold checks within margin``), and the
routed result is +8.71 ps. The detailed route took 27 min 23 s for 220 nets, against 18 min 42 s
for r10's routed repair (2,754 nets) and 1 h 31 min for r10's full detailed route. Iteration 0
alone took most of it, as it does in every incremental route of this block.

Swap, final and sign-off of f1d
-------------------------------

The swap stage made two setup swaps, ``place4093`` from LVT to SLVT (the FIFO enable path,
-0.80 to +15.7 ps) and ``_42895_`` from RVT to LVT, and no hold swap: setup +12.18 ps at SS and
hold +8.00 ps (``core_clk``) and +8.71 ps (``fabric_clk``) at FF on the stage's extraction. The
final stage filled 723,367 sites. ``make eco1-signoff-run`` then ran ``signoff run
signoff/lse_eco1.toml``:

- First with the bench of an intermediate version of the testbench patch, whose Verilator build
  took over 40 minutes a file. That run was stopped.
- Then on the finished patches (run B): 29 checks passed, and ``record`` failed with ``runs/signoff.csv
  has no row for lse_eco1: run once with --record``. The target now passes ``--record``.
- Then with ``--record`` (run C, its own output folder, same database): SIGNOFF PASS, 29 checks pass (antenna, rebuilt, levels, faults and record not applicable), with
  the nets_rerouted goal (259 against 450) added before it.

Figures of run B (run C's are the same database):

.. list-table::
   :header-rows: 1

   * - Figure
     - lse_eco1 (f1d)
     - lse (r10)
   * - setup, func, SS / TT / FF
     - +12.2 / +138.6 / +202.0 ps
     - +13.9 / +140.3 / +200.6 ps
   * - hold, FF, func and shift
     - +8.0 ps
     - +8.0 ps
   * - frozen: cells added, removed, moved, resized
     - 61, 21, 0, 2
     - (not applicable)
   * - frozen: nets rerouted
     - 259
     - (not applicable)
   * - placed cells, cell area
     - 53,151, 9,029.6 um2
     - 53,111, 9,023.6 um2
   * - wire length
     - 529,489 um
     - 528,024 um
   * - power at TT, IR drop
     - 103.86 mW, 1.69%
     - 103.9 mW, 1.69%
   * - mutants, coverage, gate simulation, equivalence, RTL match
     - pass
     - pass

The worst paths at sign-off (``scripts/worst_paths.py`` on run C) are the same as r10's: setup at
SS from ``u_read.u_cutter.state[5]`` to ``u_read.u_cutter.fit[13]/D`` (+12.2 ps, r10 +13.9 ps),
hold at FF from ``plane_word[200]`` to ``plane_word[198]/SI`` in both modes (+8.0 ps), and shift
setup from ``plane_word[558]`` to ``scan_lockup_15/D`` (+4,671.0 ps).

The frozen check keeps ports, pins, pin order, outline, placement and the clock tree, with 28
names under ``except``: the six new registers (new clock sinks), both names of the renamed send
register, and the 20 gates that the edit removed. Its goals were met: 61 cells added against 78,
21 removed against 41, none moved.

Own checks on the ECO's database (``make eco1-own-checks``, reading run B's extraction):
floorplan PASS (51.30%, 16 chains of 814 to 818 flops, 0.49%), SLVT 3.9% PASS, clock insertion
331.3 ps and skew 66.3 ps over every sink PASS, cell audit PASS (5 inputs), reset X-check on the
patched RTL PASS, scan shift simulation PASS (16 chains shift 814 to 818 cycles, after the
bypassed chain failed as it must), chain order PASS, shift skew at +-4.5 ns PASS, own static IR
drop 1.58% (VDD) and 1.46% (VSS) PASS. The views of 1.1 (``make eco1-views``, from run B's
extraction) were built, with the abstract check passing after its slow-abstract case failed as it
must. Release 1.0's bench on the patched RTL (``make
eco1-bench-release10``): 10 of 12 runs pass, and ``ahb`` and ``random`` fail only at the read of
0x02C, as intended.

Not run or not checked
----------------------

- f1a stopped at its hold repair with ``ODB-0370 Attempt to disconnect term A of dont_touch
  instance``: with every start cell dont_touch, no buffer can go in front of a start cell's pin.
  Only setup repair now runs with the start cells dont_touch.
- f1b's and f1c's stages stopped after their route. On f1b the log check found the SPEF
  warnings for the removed cells (STA-1648), which are now suppressed with STA-1650. On f1c the
  script was edited while OpenROAD still read it, and the stage failed in its summary. Both
  routed databases were lost, and their figures above come from the unrouted checkpoint timed on
  the stage's extraction, which has the same netlist.
- The incremental route of f1d was not compared with a full route of the edited database.
