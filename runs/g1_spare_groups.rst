g1: the spare cells of release 1.2 on the 1.1 database
=====================================================

Release 1.2 adds groups of spare cells to the 1.1 database before fill (``make eco2``,
``flow/eco2.tcl``; Back end, Release 1.2: spare cells). This run developed the stage on the main
build folder, whose 1.0.1 and 1.1 databases are copies of runs r10 and f1d. Its start is 1.1's
swap checkpoint, and the stage's first checksum line equals r11's swap line of ``lse_eco1``
(netlist 82180f16d6f9b189, def c1e3c9e59d5e12e8). It is a development run at 8 threads on the
stage as committed with this record, not a release run.

Grid and groups
---------------

The first trial placed each group within 3 um of its lattice point and moved a point off a macro
sideways only. The lattice points 2.4 um above the north macros' lower edge then went into the
channel mouths, whose soft blockages count as taken, and spread up to 5.7 um, and the rule left
504 cells out of reach before the added groups (57 groups in all). With a point moved to the
nearest side of its macro in any direction, the committed stage gives:

.. code-block:: text

    eco2: 53151 logic cells
    eco2: 56 lattice points, 45 kept
    eco2: 582 logic cells out of reach, group 46 added at 26.676 1.62
    ...
    eco2: 18 logic cells out of reach, group 54 added at 256.446 122.85
    eco2: 0 groups taken out again, 54 groups, 1134 cells

The nine added groups stand in the south-west corner (46), in two north channels (47, 48) and
along the north edge of the band's east half (49 to 54), where the groups at the channel mouths
could not stay within 3 um of their points. Five groups spread beyond 3 um of their points (27 at
the east edge by the m_layer pins, 5.3 um, and 36, 37, 38 and 44 in north channels, 4.0 to
5.7 um), and ``groups.txt`` lists every group's point and spread. 283 of the 1,134 cells stand
under M1 or M2 signal wiring, nearly all in the dense east band, where no free site within 3 um
of the point was clear.

Not every group serves function cells. Groups 22, 29, 34 and 35 stand in the west-centre, which
holds the ``core_clk`` trunk buffers and the repeaters of long nets (``BUFx12f``, ``BUFx3`` to
``BUFx10``), and they are the only group within reach of 4 to 33 such cells each. The rule counts
clock and repair buffers as logic cells, so they stay. Group 44 reaches two cells that no other
group reaches.

.. list-table::
   :header-rows: 1

   * - Figure
     - g1
     - Estimate
   * - Groups
     - 54 (45 lattice points kept, 9 added)
     - 30 to 40
   * - Spare cells, with ties
     - 1,134
     - 630 to 840
   * - Area
     - 140.1 um2
     - 65 to 90 um2
   * - Utilization
     - 51.62% (1.1: 51.30%)
     - about 51.5%

Route
-----

481 nets had wiring over a spare and were stripped, 0.42 per new cell against 1.2 in f1d and the
routed repair of r10, since the stage takes clear sites first. With the 54 tie nets the route
session routed 535 nets: 5 min 53 s of pin access and four iterations (2,555, 135, 34 and 0
markers) in 25 min 20 s of detailed route, 1,903 s for the session at 28.1 GB, 2,293 s for the
stage. Forty of the stripped nets are clock nets of the packers' FIFO and count buffer gates.

.. code-block:: text

    stage eco2, worst slack in ps on extracted parasitics, start and after
    func   core_clk    setup SS     12.18     12.92
    func   core_clk    hold  FF      8.00      7.98
    shift  core_clk    hold  FF      8.00      7.98
    route       481 nets stripped, 535 nets rerouted, 0 router violations, 1903 s in 1 session(s), 27.5 GB
    cells       54285, 9169.8 um2, SLVT 3.8 %
    checksum    netlist 5fbcffd215400ccb  def 30dbfd48e47a09cb

The final stage then gave 54,285 cells, 51.62% utilization and 718,629 fill cells (netlist
1d1e5d4b4619d1ff, def ab2705ef4b580e24). The audit passed on the stage's two checkpoints, the
final netlist and the GDS.

Sign-off
--------

``signoff run signoff/lse_eco2.toml -D build=build/lse_eco2`` passed every check but ``record``,
which had no row for ``lse_eco2`` in ``runs/signoff.csv`` yet. The frozen check passed all eight
items with 0 changes outside the ``spare_`` names (its notes: the except list allows 1,134
netlist changes and 108 clock-tree changes, the spare flip-flops). Goals: cells_added 1,134
(exactly 1,134), cells_removed, cells_moved and cells_resized 0, nets_rerouted 505 (at most
1,698). The 505 are 24 more than the 481 stripped nets, so the router moved the wires of about
two dozen neighbours; the tie nets are new and fall under the ``spare_`` pattern. ``make eco2-signoff-run`` then wrote the row, and its run is the one whose figures are
below.

Timing of 1.2 against 1.1 (r11), every sign-off slack that moved by 0.1 ps or more:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1 (r11), ps
     - 1.2 (g1), ps
     - Change
   * - setup func SS
     - +12.18
     - +12.93
     - +0.75
   * - output setup func SS
     - +57.86
     - +58.27
     - +0.40
   * - setup func TT
     - +138.60
     - +139.08
     - +0.48
   * - setup func FF
     - +202.04
     - +199.09
     - -2.95
   * - output setup func FF
     - +233.34
     - +236.70
     - +3.36
   * - hold shift SS
     - +23.78
     - +23.91
     - +0.13
   * - setup shift SS, TT, FF
     - +4,671.0, +4,740.5, +4,777.0
     - +4,670.9, +4,740.4, +4,776.9
     - -0.1
   * - output setup shift FF
     - +7,759.0
     - +7,759.4
     - +0.40

Hold at FF moved from +8.00 to +7.99 ps in both modes (-0.02 ps), hold func SS from +24.07 to
+24.09 ps, and every other slack by less than 0.1 ps. The two drifts past 1 ps are both on the
port budgets at FF, and no wire of their paths moved. The worst setup path at FF stays
``m_layer1_tready`` to ``m_layer1_tdata[3]_reg/D``, and its data path's delays moved by at most
0.3 ps. Its input delay counts from the register that the SDC's ``at_mean_arrival`` picks as
nearest the mean arrival of ``core_clk``, and the rerouted clock nets moved that mean by 0.15 ps
at FF (0.18932 to 0.18947 ns). The pick moved from ``u_read.g_refinement[3].u_packer.plane_select[7]``
(at 202.1 ps in 1.1) to ``u_read.g_refinement[2].u_packer.u_fifo.g_entry[6].entry[21]`` (at
205.6 ps in 1.2), so the launch is 3.5 ps later. The output budget of ``m_layer3_tvalid`` counts
from the same register and gains by the same shift. The flow's aim of +10 ps setup and +5 ps
hold holds at every corner in both modes.

Power and area against 1.1: 103.86 mW in both (leakage 2.4906 to 2.4919 mW), cell area 9,029.6
to 9,169.8 um2, wire length 529,489 to 530,148 um, wire capacitance 87.58 to 87.69 pF.

Own checks
----------

``make eco2-own-checks``, with the clock, IR and activity inputs taken from a copy of the first
sign-off run's folder:

.. code-block:: text

    PASS utilization: 51.62 % (band 51 to 53 %)
    PASS scan: 16 chains of 814 to 818 flops (0.49 %), 16 synchronizer flops and 108 spare flops outside
    check_slvt: PASS SLVT share at most 3.8 % in 1 inputs, limit 32 %
    PASS insertion: 331.6 ps within the 350 ps limit
    PASS skew: 66.5 ps within the 80 ps limit
    PASS rule: 53151 logic cells, worst 24.948 um at _45070_, within 25 um of a group
    check_spares: PASS 6 checks
    check_chain_order: PASS 16 chains in the order of build/lse_eco2/eco/scan_chains.txt
    scan_shift: PASS 16 chains shift 814 to 818 cycles with the expected polarity and no unknown at scan_out (1700 cycles, seed 1)
    scan_skew: PASS 7 items at a fabric_clk skew of +-4500 ps
    ir_drop: PASS VDD worst drop 11.04 mV (1.58% of 0.700 V, limit 3%)
    ir_drop: PASS VSS worst drop 10.21 mV (1.46% of 0.700 V, limit 3%)

Each check's bad-input case failed first, as in the release flow (the group-removed case of the
spare check runs in CI). The audit passed on ``unrouted.odb``, the stage's database, the final
netlist and the GDS. The IR stand-in reports 1,155 drivers without parasitics against 75 in 1.1:
the 1,080 new ones are the open outputs of the spares, which have no net. The first attempt at
these checks ran in a second make whose rules of the 1.1 stage pulled the 1.0.1 flow in with a
netlist of its own, and rebuilt the main folder's floorplan, placement and tree stages (with
r11's checksums) before it was stopped. The chain file of 1.2 is now a copy in the stage's own
folder, so the second make reads only files of ``build/lse_eco2``, and the main folder's 1.0.1
stages were restored from r11's build.

Views
-----

``make eco2-views`` built the views of 1.2 from its database and the ``--record`` sign-off run.
The abstract check passed (every port and clock within 5 ps at SS and FF, after the swapped
corners failed), and the LEF abstract, pin table and both mode SDCs equal 1.1's byte for byte:

.. code-block:: text

    eco2-views: lse.lef equals 1.1's
    eco2-views: lse_pins.csv equals 1.1's
    eco2-views: lse_func.sdc equals 1.1's
    eco2-views: lse_shift.sdc equals 1.1's

The placement with the spare groups marked is ``runs/eco2_spare_groups.png``
(``build/lse_eco2/eco/spares.png``).

Not done here
-------------

This is a development run on a folder whose 1.0.1 and 1.1 databases were copied, not a release
run: the clean ``make -k -j 2 signoff`` of all three configurations and ``--release`` are still
to come. The stage ran once, so its repeat is not shown. Mutants and the other sign-off checks ran
in full in both sign-off runs.
