h1: the metal-only fixes of release 1.3 on the 1.2 database
===========================================================

Release 1.3 makes two register fixes in metal only on 1.2's final database (``make eco3-final``,
``flow/eco3.tcl``; back-end flow notes, Release 1.3: metal-only fixes). This run developed the stage
on the main build folder, whose 1.2 final database has r12's checksums (netlist 1d1e5d4b4619d1ff,
def ab2705ef4b580e24, the stage's ``start`` line). It is a development run at 8 threads on the
stage as committed at 6007e8c, not a release run. The release run is r13.

What failed on the way
----------------------

The first databases failed sign-off, and each failure changed the stage:

- A rect in a routed wire came back at the origin, since the decoder gives a rect's offsets only
  by reference and the first copy read them from a shape. Sign-off's LVS found 98 shapes of the
  database missing from the GDS. The copy now reads the offsets from the wire's words, and a
  branch's first point as the encoder writes it. Written back from its codes, every one of the
  54,730 wired nets of 1.2 then gave the same words (scratch script, 41 s). The held-wire
  comparison had read only the first words of each wire (``count`` in place of ``length``);
  ``make test-eco3-wires`` now draws a wire by hand and must find one point moved.
- With the copy right, sign-off's routing check found three corner-spacing markers between new
  wires and held ones (M2 at 128.077 69.453 um, ``_00222_`` and the reset tap ``net5856``; M2 at
  11.174 4.221 um, ``_40655_`` and ``net5091``; M3 at 110.727 66.523 um, ``_06643_`` and
  ``_41721_``). The router had reported none, since it does not hold corner spacing against
  special wiring. The router's own check, run in a fresh session on the written database, finds
  exactly those three; run in the route session, where the held nets were still special to the
  router, it found none. The stage now checks each touched net's area in a fresh session and
  routes again with every marker so far blocked.
- A version that collected the path iterator's shape objects gave every held net only its last
  shape as special wiring, and the route shorted against held wires (LVS: 7 shorts). Shapes are
  now read into lists at once, and ``make test-eco3-wires`` compares a held net's special boxes
  with an independent reading of its wire.

The stage as committed gives:

.. code-block:: text

    eco3: 17 touched nets: _13098_, _41719_, _41720_, _41721_, eco3_base_write_n, eco3_tlast_counted_n,
          eco3_tlast_missing, eco3_tlast_missing_hold_n, eco3_tlast_missing_n, eco3_tlast_missing_next,
          net5091, net5856, net5876, net6228, net6571, spare_g09_tie, spare_g17_tie
    eco3: 54794 nets held as special wiring, 17 nets to route
    route 0: {Corner Spacing} M2 11165 4212 11182 4230 {net5091 _40655_} net5091   (and the two others)
    route 1: {Corner Spacing} M3 111006 66667 111024 66667 {... eco3_tlast_missing_next} eco3_tlast_missing_next
    route 2: no marker
    route       17 touched nets, 0 router violations, 2 reroutes for rule markers, 713 s, 5.4 GB;
                every other net's wire unchanged
    checksum    netlist 435c62749c1e6378  def ef39d6a901dd8381
    run time    1018 s, peak memory 6.9 GB

Two runs of an earlier version of the stage on the same inputs at 8 threads gave the same DEF
checksum (7a287f966505972a); the committed version's repeat is left to r13, whose stage must give
def ef39d6a901dd8381.

Mapping, taps and touched nets
------------------------------

Group 17 (centre 111.6, 67.6 um) is the nearest group to ``frame_error`` (119.4, 71.3 um) that
holds a flip-flop, an inverter, a NAND2, an AOI21 and an OR2; group 9 is the nearest to the
BASE_SIZE OA21 (36.0, 49.7 um). The mapping is the flow notes' table. Taps
(``build/lse_eco3/final/taps.txt``):

.. code-block:: text

    core reset: net5856, of 21 nets, nearest: net5852 (held layers, 3.8 um), net5868 (held layers, 5.1 um),
                net5867 (held layers, 5.1 um), net5856 (below V5, 9.4 um), net5859 (below V5, 12.7 um), ...
    scan_en: net6228, of 504 nets, nearest: net6228 (below V5, 0.8 um), net6230 (below V5, 1.3 um), ...
    inverted write phase: net5876, of 5 nets, nearest: net5876 (below V5, 13.5 um), ...
    inverted lane 0: net5091, of 2 nets, nearest: net5091 (below V5, 13.2 um), _12553_ (below V5, 70.6 um)
    scan hop: chain 7, frame_error to u_coef_in.ready, both on net6571

The three reset branches nearest the group reach M6, so the rule of MR1 chose the fourth. The
clock leaf ``net6571`` reaches M4 only. No touched net needed the fallback of a branch drawn onto
kept wiring. Layers before and after (``touched_layers.txt``):

.. list-table::
   :header-rows: 1

   * - Net
     - Before
     - After
   * - ``_13098_``, ``spare_g09_tie``
     - M1 to M3, V1, V2
     - M1 to M3, V1, V2
   * - ``_41719_``, ``_41720_``, ``_41721_``, ``spare_g17_tie``
     - M1 to M3, V1, V2
     - M1 to M4, V1 to V3
   * - ``net5091``, ``net5856``, ``net6228``
     - M1 to M4, V1 to V3
     - M1 to M4, V1 to V3
   * - ``net5876``
     - M1 to M5, V1 to V4
     - M1 to M3, V1, V2
   * - ``net6571`` (clock leaf)
     - M1 to M4, V1 to V3
     - M1 to M5, V1 to V4
   * - ``eco3_tlast_missing``, ``eco3_tlast_missing_n``, ``eco3_tlast_missing_hold_n``
     - new
     - M1 to M3, V1, V2
   * - ``eco3_tlast_missing_next``, ``eco3_tlast_counted_n``, ``eco3_base_write_n``
     - new
     - M1 to M4, V1 to V3

Sign-off
--------

``make -k eco3-signoff`` on this build (02:01:54 to 03:21:52): **SIGNOFF PASS lse_eco3: 29
passed**. Of its targets only ``eco3-paths`` failed, at its first path on 1.2, where the spare
flip-flop is tied; with that fixed (cf6b3cd) it ran alone in 7 min 40 s. The frozen check, against 1.2's final database, compared every layer it was given:

.. code-block:: text

    pass ports 0 changes             pass layer/M6 0 changes      pass layer/V5 0 changes
    pass pins 0 changes              pass layer/M7 0 changes      pass layer/V6 0 changes
    pass pin_order 0 changes         pass layer/M8 0 changes      pass layer/V7 0 changes
    pass outline 0 changes           pass layer/M9 0 changes      pass layer/V8 0 changes
    pass placement 0 changes         pass listed 0 frozen.except  pass layer/V9 0 changes
    pass base_layers 0 changes       names that match no change
    pass clock_tree 0 changes
    goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0),
           nets_rerouted 17 (at most 17)

The clock tree's one new sink, ``spare_g17_sdff_1``, is allowed by ``except = ["spare_*"]``
("clock_tree: frozen.except allows 1 changes"). Equivalence with the netlist of the 1.3 RTL passed
(the spare flip-flop matched ``u_coef_in.tlast_missing``), as did gate simulation (24 items), LVS,
DRC (258 rules) and routing (0 opens, 0 shorts, 0 rule markers).

Timing of 1.3 against 1.2 (sign-off, 1.2 from r12's ``--release`` run, in ps):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
   * - func setup
     - +12.93 to +12.93
     - +139.08 to +139.06
     - +199.09 to +201.13
   * - func hold
     - +24.09 to +24.09
     - +13.03 to +13.03
     - +7.99 to +7.99
   * - shift setup
     - +4,670.86 to +4,670.59
     - +4,740.40 to +4,740.16
     - +4,776.90 to +4,777.14
   * - shift hold
     - +23.91 to +23.90
     - +13.03 to +13.03
     - +7.99 to +7.99

Output setup at FF moved from +236.70 to +234.70 ps (``m_layer3_tvalid``). Both drifts past 1 ps
are port budgets at FF, whose reference register is picked nearest the mean clock arrival
(``at_mean_arrival``): the new sink moved that mean by 0.002 ps, and the pick for
``m_layer1_tready`` went from ``u_read.g_refinement[2].u_packer.u_fifo.g_entry[6].entry[21]`` to
``u_stat_cdc.snapshot[2]`` (the effective SDCs of r12's ``--release`` run and of this one). No
cell or net of the path from ``m_layer1_tready`` to ``m_layer1_tdata[3]_reg`` is touched. The aim
of +10 ps setup and +5 ps hold holds at every corner in both modes.

The changed paths (``make eco3-paths``, sign-off extraction, one corner a session), setup and hold
slack in ps:

.. list-table::
   :header-rows: 1

   * - Path (mode)
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - TLAST to frame_error (func)
     - +311.40, +89.00 (1.2: +358.83, +64.11)
     - +404.67, +57.54 (1.2: +438.53, +39.41)
     - +454.17, +37.59 (1.2: +479.46, +26.88)
   * - TLAST to the spare flop (func)
     - +352.45, +87.08
     - +426.74, +57.25
     - +464.88, +39.07
   * - spare flop to frame_error (func)
     - +767.19, +128.50
     - +831.20, +85.13
     - +867.05, +58.20
   * - spare flop to itself (func)
     - +791.97, +108.28
     - +849.51, +71.87
     - +881.22, +48.99
   * - BASE_SIZE gate enable (func)
     - +3,400.42, +210.80 (1.2: +3,400.47, +180.46)
     - +3,554.93, +145.08 (1.2: +3,554.96, +124.16)
     - +3,639.38, +107.64 (1.2: +3,639.40, +90.58)
   * - scan hop into the spare flop (shift)
     - +9,867.87, +49.63
     - +9,899.29, +31.24
     - +9,917.11, +19.53
   * - scan hop out of the spare flop (shift)
     - +9,862.39, +54.96
     - +9,895.56, +35.33
     - +9,914.32, +22.48

The TLAST input into ``frame_error`` has one gate more (the OR2 on the OAI21's A2) and lost 47.4 ps
of setup at SS inside its port budget, and gained hold at every corner. The scan hops have 19.5 ps
of hold at FF in shift. Both releases were timed on their own sign-off extraction of this build folder.

Power 103.860 to 103.862 mW, leakage 2.4919 mW both, cell area 9,169.8 um2 both (no cell added),
wire 530,148 to 530,305 um (M6 40,334 um and M7 2,852 um, unchanged).

Own checks
----------

Every own check ran on the 1.3 database in ``make -k eco3-signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Cell audit (``audit_cells.py``)
     - PASS, 0 banned instances in the reference netlist, the database, the netlist and the GDS
   * - SLVT share
     - 3.8% (2,047 of 54,285 cells)
   * - Clock (``check_clock.tcl``, sign-off SS extraction)
     - insertion 331.6 ps, skew 66.5 ps over every sink with the new one, 2,131 clock nets annotated
   * - Floorplan and utilization
     - PASS, 51.62%, 16 chains of 814 to 819 flops (0.61%), 107 spare flip-flops outside
   * - Spare check
     - PASS 7 items: 6 used in groups 9 and 17, listed with their nets; 1,074 unused spares tied
       with open outputs; 54 of 54 groups counted for the rule (``spare_g09`` without OR2,
       ``spare_g17`` without OR2 and AOI21), worst 24.948 um
   * - Scan shift
     - PASS, 16 chains shift 814 to 819 cycles with the expected polarity (chain 7: 819, inverting
       to non-inverting), after the bypass case failed as expected
   * - Chain order
     - PASS, 16 chains in the order of ``build/lse_eco3/final/scan_chains.txt``
   * - Shift skew at +-4.5 ns
     - PASS 7 items, after the 6 ns case failed as expected
   * - IR stand-in
     - PASS, VDD 1.58%, VSS 1.46%; 1,149 drivers without parasitics (1.2's 1,155 less the six used
       spares' outputs)
   * - Views
     - built from the 1.3 database and sign-off extraction; abstract check PASS within 5 ps at SS
       and FF; LEF, pin table and both mode SDCs equal 1.2's byte for byte
   * - Layer report (``gds_layers.py``, 43 layers, 308 s)
     - PASS, only wiring layers differ: M1, V1, M2, V2, M3, V3, M4, V4, M5; every base layer and
       V5 to V9, M6 to M9 unchanged
   * - Release 1.2's bench on the 1.3 RTL
     - PASS: ``base_size+drop_all_empty`` and ``ahb+ctrl_lanes+ctrl_error`` fail, each first at
       "AHB read of 0x004 returned 00000011 (00000028), expected 00000030"; the other ten pass
   * - Hand mutants
     - PASS, 10 of 10 fail at least one of ``late_tlast``, ``base_lanes`` and ``random``

The layer report was seen to fail on 1.2's GDS against a copy with one inverter moved by one site
(14 base layers and M1, M1.pin differ, exit 1), and passes on 1.2 against itself.


Not run or open
---------------

- The release run r13 (commit cf6b3cd, whose stage equals 6007e8c's) is not finished.
- The fallback of MR1 (a branch drawn onto kept M4 or M5 wiring) is not in the stage, since no
  touched net needed it.
- ``flow/eco3.tcl`` repeats ``source_procs`` of ``flow/eco2.tcl`` and the layout-picture loop of
  ``flow/finish.tcl``, both inputs of earlier releases.
