Back end: clock tree, routing and stream
========================================

Three more OpenROAD sessions take the placed database to a routed one and a GDS. Each reads
the previous checkpoint and writes its own ``lse.odb`` under ``build/lse/STAGE``, with a short
``summary.txt`` beside it. Every repair and tree command runs with the cell list's don't-use
set. Timing is repaired at two corners in one session: setup at SS and hold at FF, each with
the 5% derates of the SDC. The SRAM views are typical only and stand in at both corners.

Clock tree
----------

Trunk
~~~~~

``core_clk`` enters on M5 at the south-west corner, about 210 um of path from the middle of
the central band, where the registers' centre lies. We build that distance as a trunk of our
own rather than leave it to the tree builder, which pads a long root with delay buffers.

- The tap is placed at the middle of the band: x at the core centre, y halfway between the
  top of the south macro row and the foot of the north row.
- The trunk runs north along the west edge into the band and then east to the tap. A
  BUFx12f_ASAP7_75t_SL is placed at the pin and then every ``TRUNK_STAGE`` (105 um) of path,
  which gives three buffers.
- The trunk nets carry a non-default rule of double spacing on M4 to M7 (0.048 um on M4 and
  M5, 0.064 um on M6 and M7). Double width, used until run r3, broke the M4 rule against widths
  of an even multiple of the minimum (M4.W.3) and left jogs at the core_clk pin on M5 that are
  not plain rectangles.

The trunk budget is 90 ps. With the M5 estimate that the whole tree uses, the trunk reaches
the tap in 94.7 ps (run c2).

Tree below the tap
~~~~~~~~~~~~~~~~~~

For the tree builder, ``core_clk`` is defined on the tap's output, so it builds the tree below
the tap and leaves the trunk alone. The SDC puts the clock back on its port before any timing
is used. The SRAM clock pins are disconnected while the tree is built. Clock wires are
estimated on M5 (``set_wire_rc -clock -layer M5``), and the builder uses BUFx12f_ASAP7_75t_SL
at every level. Only SLVT sequential cells are banned, so SLVT buffers are allowed.

The builder takes each clock gate's subtree as an insertion delay of a macro and pads the whole
tree to the slowest gate. At this size that put about 144 ps of delay buffers in front of the
ungated registers and 752 trim buffers behind them (run r1 and the clock tree of r3). It
therefore runs with ``-no_insertion_delay`` and builds one tree to the gates and the free
registers, and the following steps balance it.

1. The root buffer that the builder puts below the tap and below every clock gate is removed,
   and its driver takes its loads.
2. Every clock gate is sized to the LVT master that clocks its loads earliest (ICGx1 to ICGx5
   and ICGx8DC). The fab allows RVT and LVT clock gates, and our don't-use set still keeps
   them out of repair. All 208 gates chose ICGx8DC.
3. A gate whose latest register is more than 10 ps behind the median register is fed from a
   higher level of the tree, through a BUFx12f of its own placed at that level, so that the
   long wire does not load the upper tree. This runs twice before the trim and once after
   legalization.
4. Trim: a leaf whose latest register is more than ``TRIM_WINDOW`` (20 ps) ahead of the median
   gets BUFx4_ASAP7_75t_SL delay buffers, one for every whole ``TRIM_STEP`` (25 ps) of lead.
   They go in front of the leaf driver when it clocks only these registers, and on the
   registers' own pins otherwise.

SRAMs and the fabric clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM gets a BUFx8_ASAP7_75t_SL beside its clock pin. It is fed from the nearest buffer of
the ungated register tree whose output arrives 50 to 120 ps ahead of the mean register, which
leaves time for the wire to the macro.

``fabric_clk`` gets its own small tree. In shift mode both clock pins carry the tester clock,
so paths between the two domains are timed for hold. BUFx4 delay buffers at the fabric root
bring its registers to within 20 ps of the mean core arrival, which keeps that hold repair
small.

Repair
~~~~~~

After the tree, ``clock_tree_built`` is set, the SDC is read again and timing is repaired in
both modes:

1. Functional mode, with ``scan_en`` held low as sign-off does: setup at SS, then hold at
   both corners.
2. Shift mode, with ``scan_en`` free so that the gated registers stay timed: design rules
   (slew, capacitance and fanout), then hold. The functional crossing exceptions are removed
   first, because shift times the paths between the two trees. Only here is the ``scan_en`` tree
   seen, since the enable is a constant in functional mode; run r3, made before this step was
   added, had SE pins at up to 369 ps of slew against the 320 ps limit.
3. The functional SDC is read again.

Repair with ``scan_en`` free in functional mode is wrong for this block. The enable then
arrives 500 ps after the mean clock edge and must reach every clock gate's SE pin ahead of the
gate's early clock, which gave over 10,000 false setup misses.

The hold margin is 5 ps, and hold repair may add up to ``HOLD_BUFFER_PERCENT`` (50%) of the
instance count.

Scan restitch
~~~~~~~~~~~~~

Placement stitches the chains by location, before any tree exists, so many hops in a chain join
flops on two different leaves, and in shift mode such a hop needs hold buffers for the skew
between the leaves. In run r4 the tree stage added 6,954 hold buffers, 3,884 of them on SI
paths. The tree stage therefore restitches the chains (``flow/restitch.tcl``) once the tree is
balanced and before timing repair:

- Scan flops are grouped by the clock net on their CLK pin, the leaf.
- Core leaves come first and fabric leaves last, each group in a serpentine over the leaf
  centres from the south-west corner. Within a leaf the flops follow a nearest-neighbour walk.
- The order is cut into 16 chains exactly as at placement. The fabric segment must fit behind
  the core flops of chain 15, and ``scan_lockup_15`` stays between the segments.
- Every SI pin is reconnected, nets left without loads are removed with their buffers, and the
  chain file ``scan_chains.txt`` is written to the tree stage's folder. The scan shift
  simulation reads that file.

On r4's placement this took the tree stage's hold buffers from 6,954 to 3,758 (474 of them on SI
paths) and the cells after the tree from 54,706 to 51,483. The flop-to-flop scan wire doubled,
from 27.3 mm to 53.7 mm, about 3.4% more wire at global route.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the chip grid.
``ROUTE_ADJUSTMENT`` takes pairs of layer range and capacity adjustment. With the platform's
0.25 on every layer the first detailed-route iteration left about 20,500 markers, mostly on M2
and M3 (runs r3 and r4), while the global route used only 17% of the capacity and under 1% of
M7. From run r5 on, M2 is derated by 0.5, M3 by 0.35 and M4 to M7 by 0.2, which moved about a
fifth of the M2 demand up to M4 to M6 at global route.

The global route is a stage of its own (``flow/groute.tcl``). It may finish with overflow, so
that ``congestion.rpt`` shows where it fails. Timing is then repaired on global-route
parasitics in both modes, with incremental rerouting of the changed nets. In run r5 the
incremental update stopped on an edge whose usage had underflowed (GRT-0229, usage 65535), so
the stage then routes the whole design again from the repaired placement. The stage fails,
and keeps ``gate_failed.odb`` for inspection, when the global route leaves overflow
(``MAX_OVERFLOW``, 0) or when core_clk setup is worse than ``ROUTE_STOP_WNS`` (-100 ps).

The ASAP7 technology LEF has no antenna rules, so ``check_antennas`` is run as a check only and
no diodes are inserted. Detailed routing (``flow/route.tcl``) reads the guides from the global
route's database and runs at ``THREADS`` threads for at most ``ROUTE_END_ITERATION`` (64)
iterations, writing the violations every five. Its database is kept with any violations that
remain, and ``make route`` then fails.

Repair on the routed database
-----------------------------

The last setup and hold misses are repaired by a scripted ECO stage (``flow/eco.tcl``). Its
steps are:

- The routed database is extracted with the platform's rules in a session of its own, because
  extraction reorders the wires of every net in the database it runs on, and the router then
  reported 868,466 markers (run e1).
- Clock skew trim on the extracted parasitics at SS: every core register more than
  ``ECO_SKEW_TARGET`` (70 ps, 10 ps inside the specification's 80 ps) ahead of the latest is
  followed up the tree to the highest buffer, inverter or gate below which every register is
  early, and that cell gets ``TRIM_BUFFER`` delay buffers ahead of its clock input, one per
  whole ``TRIM_STEP`` (25 ps) of lead, at least one, never so many that the branch's latest
  register would pass the latest. A branch that also clocks a macro is left alone; where a leaf
  also clocks later registers the buffers go on the early registers' pins. The buffers are made
  in the database, because ``insert_buffer`` legalizes with a detailed placer that is not set
  up in this session and crashed (``pointOffMacro``). On r6 this found plane lane 15's gate
  behind its lift buffer (64 registers at 241.5 to 244.6 ps) and one register behind a leaf
  at 247.4 ps, against a latest of 327.9 ps.
- A fresh global route replaces the routed database's guides, which do not join every pin of
  some nets. The resizer stops on such a net with RSZ-0074 (run e2).
- With the SPEF read at both corners, setup at SS in functional mode is repaired by sizing and
  threshold-voltage swaps alone, and hold at FF in both modes by buffers, with margins of
  ``ECO_SETUP_MARGIN`` (10 ps) and ``ECO_HOLD_MARGIN`` (8 ps). The nets that the repair changes
  are timed on placement estimates, every other net on the SPEF. Rebuffering and design-rule
  repair are left out, because they build their trees from the global routes and stop on the
  same nets.
- Every cell that keeps its size is locked while the new and resized cells are legalized, and
  placed again afterwards, so only those cells move.
- A net keeps its wires unless its pins changed or moved, it carried a marker of the route
  stage, or it has M1 or M2 wiring or a V1 or V2 via within ``ECO_WIRE_MARGIN`` (0.04 um) of a
  new or resized cell. Kept wiring over a new cell blocks the cell's pin access, and the router
  did not rip it up (43 markers on r8, run e3).
- An incremental global route gives the stripped nets their guides, and every kept net gets its
  routed guides back.
- Kept clock nets with a non-default rule are routed without it, and the route session sets the
  rule again before it writes the database. Read back from the database, their pin connections
  were checked against the rule's spacing, and those 990 of 1,063 markers stayed through two
  iterations, because the router does not rip such wires up (run e3). New wires beside a kept
  clock net therefore keep the layer's own spacing only.
- The detailed route runs in a session of its own. A net whose pin loses its access point
  (DRT-1231) loses its wires and the route is run again, up to three times.
- The repaired database is extracted again, and ``summary.txt`` gives both modes before and
  after.

``ECO_FULL_ROUTE=1`` strips every signal net instead and routes the whole block from the guides,
as the stage did up to release 1.0.

With nothing to repair the stage passes the routed database on.

On r7 (without the clock skew trim, which came later) the repair met setup at +10.6 ps and hold
at +8.0 ps on its estimates, and the full detailed route converged (0 markers after the fifth
iteration), but the routed paths moved by up to 13 ps: setup -2.55 ps (3 endpoints) and hold
-3.73 ps (2 endpoints) on the repair's own extraction, the same figures as sign-off's. The
margins above do not cover that; the swap stage below closes the rest.

On r8, the release run, the trim found the same two branches (64 registers behind lane 15's lift
buffer at 240.6 to 243.8 ps, one behind a leaf at 247.2 ps, against a latest of 328.0 ps) and
put three buffers in, which moved the earliest register to 265.0 ps on estimates; sign-off's
extraction gave 64.9 ps of skew (own check), where r7 gave 82.4 ps. The repair met setup at
+13.2 ps on placement estimates with four resizes and hold at +8.0 ps with 455 buffers, but after
the full detailed route setup read -37.10 ps (45 endpoints, all on the base layer's output
registers) and hold +1.18 ps. The estimate missed the routed result by 50 ps on those paths,
far beyond the setup margin; the swap stage closed them.

With the incremental route on r8's detailed route (run e3), the same repair routed 2,361 nets
instead of 54,459, in a route session of 1,688 s against r8's route stage of 7,590 s, and ended
with 0 markers. Its own extraction then read setup -0.94 ps and hold -0.46 ps, and sign-off's
timing on the same database -0.942 and -0.461 ps on the same two paths. The swap stage at its
new margins then gave setup +12.79 ps and hold +8.03 ps in both modes on that extraction
(run e3). On r9's own detailed route the stage added 863 cells, routed 2,754 nets in 18 min to
0 markers, and its setup figure on estimates (+13.49 ps) came within 0.5 ps of its routed
result (+13.92 ps).

Threshold-voltage swaps
-----------------------

A cell's LVT, RVT and SLVT flavours share footprint and pins, so a swap keeps every wire and the
routed repair's extraction (``after.spef``) still holds. ``flow/swap.tcl``:

- runs a global route first, because a swap marks the cell's nets dirty for the global router,
  which crashes in ``addDirtyNet`` when it holds no routes; no net is routed again;
- leaves every clock-tree cell (a cell that drives a clock net) in its flavour, so that no swap
  moves a clock arrival;
- tries each cell of a failing setup path (SS, functional mode, ``SWAP_SETUP_MARGIN``, 10 ps) in
  a faster flavour, the one with the most hold slack first, and keeps it only where the
  endpoint's setup slack rises and the cell's hold slack stays at ``SWAP_HOLD_MARGIN``. The
  resizer's own ``vt_swap`` move was tried first and strips the wires of the swapped cell's
  nets: on r7 its six swaps left 18 nets open at sign-off (LVS and parasitics failed);
- tries each cell of a failing hold path (``SWAP_HOLD_MARGIN``, 8 ps) in a slower flavour, the
  one with the most setup slack first, and keeps it only where the endpoint's hold slack rises
  and the cell's setup slack in functional mode stays at ``SWAP_SETUP_MARGIN``; banned cells
  are never chosen;
- stops with an error if any cell changed footprint or is new, or any net lost its wires,
  writes the database and reports both modes before and after on the same extraction.

On r7 six cells went to faster flavours (setup -2.55 to +3.31 ps) and five registers went from
LVT to RVT (hold -3.73 to +2.53 ps in both modes). On r8 six cells went to faster flavours
(setup -37.10 to +3.03 ps) and one register from LVT to RVT (hold +1.18 to +2.14 ps), with
margins of 3 and 2 ps at the time. The stage's extraction gave sign-off's figures to 0.01 ps, so
its margins are now the flow's aim at sign-off: 10 ps of setup, and the routed repair's 8 ps of
hold against an aim of 5 ps. Rerun on r8's routed repair with those margins, it made 11 setup
and 107 hold swaps (105 registers from LVT to RVT) and reached setup +12.2 ps at SS and hold
+8.0 ps at FF in both modes on its own extraction (run m1). Without the clock-cell rule it also swapped
three leaf clock buffers. The final stage reads this stage's database (``FINAL_FROM``).

Release 1.1: the functional ECO
-------------------------------

Release 1.1 adds CTRL.DROP_EMPTY (Ruddy-LSE interface, Registers) as an ECO on the 1.0.1
database. Release 1.0's ``rtl/``, ``model/`` and ``tb/`` stay as they are, so that the same
commit still rebuilds 1.0.1. The change is a set of patches in ``eco/`` that ``make
eco1-source`` applies to copies in ``build/lse_eco1/source``. ``make eco1-synth`` synthesizes
the patched RTL with the release's synthesis and settings into ``build/lse_eco1/synth/lse.v``,
which is the reference netlist of the ECO's equivalence check. ``flow/eco1.tcl`` then edits the
1.0.1 database before fill (the swap stage's ``build/lse/swap/lse.odb``), because the final
database has no free site. Its steps are:

- The start database is extracted in a session of its own, and both modes are timed on that
  extraction.
- The new netlist is read, and its registers that the database lacks must be exactly the six new
  ones (``fabric_drop_empty``, ``u_cfg_cdc.held_config[9]``, ``core_drop_empty``, the two bank
  copies ``u_bank_ctrl.g_copy[b].drop_empty`` and ``u_read.u_cutter.drop_empty``) and
  ``u_read.u_cutter.send``. Release 1.0's synthesis named that register
  ``u_read.g_refinement[1].u_packer.descriptor_send``, after the packer port it drove. It is
  renamed, so that equivalence pairs it.
- Each new register is an ``SDFHx1`` that takes the clock and scan-enable nets of a sibling. The
  siblings are listed in the script, and the script stops unless the new netlist clocks both from
  the same net. The gated bits share the gate of their siblings (``held_clk``, ``config_clk``
  and the two ``copy_clk``). ``fabric_drop_empty`` and the cutter's copy have an enable on the
  ungated clock, as ``write_phase`` and the cutter's ``layer_enable`` do. Each new register goes
  into its sibling's scan chain right after the sibling, and the stage writes the new chain file.
- The input cones of the new registers, and of the registers whose next state changed, are copied
  from the new netlist gate by gate, up to registers and ports. Those registers are
  ``u_ahb_regs.error_first``, ``read_phase`` and ``write_phase``, which read the address decode,
  and ``u_cfg_cdc.resend`` and ``config_pending``, which read the configuration write. A gate of
  the database with the same function on the same input nets serves instead of a copy. Buffers
  of the new netlist are left out, and an input port is taken past the buffers in front of its
  logic.
- Bit 0 of the read data keeps its mux, which read 0 at 0x02C, and an OR2 behind it adds
  DROP_EMPTY for a read at 0x02C.
- The gate on ``descriptor_send[3:1]``. The 1.0.1 netlist has no net for the OR of the fit bits,
  because synthesis merged that OR into the enables that read it (Ruddy-LSE design review, CR5).
  The OR is built from the 15 fit registers' QN outputs (three AND5 and a NAND3). An OAI21 then
  drives the send register's inverted loads, and an OA21 drives the loads of the inverter that
  followed the register. The send register's own hold path had shared a buffer with the
  descriptor loads, and it goes back to the register's output.
- Gates that only fed the replaced cones, and that nothing reads any more, are removed.
- New cells start at the middle of the cells they connect to, and are legalized with every start
  cell locked.
- The edit is timed on the start's extraction, with the new and changed nets on placement
  estimates (``edit_paths.rpt``, and the ``edit`` column of ``summary.txt``).
- Setup repair sizes new cells only, with every start cell set dont_touch. Hold repair inserts
  buffers in both modes. The stage stops if a start cell moved or changed master.
- The nets whose pins changed or moved, and the nets with M1 or M2 wiring over a new cell, lose
  their wires. An incremental global route gives them guides, the routed repair's route session
  (``flow/eco.tcl``) routes them, and the routed database is extracted again.

The swap and final stages of the release flow then run on the ECO's database in its own folders
(``build/lse_eco1/swap``, ``build/lse_eco1/final``), and ``make eco1-signoff`` runs the sign-off
(``signoff/lse_eco1.toml``), the own checks and the views on it. The procedures that
``flow/eco1.tcl`` shares with ``flow/eco.tcl`` (guides, signatures, extraction, wires over new
cells, the route retry) are copies, because ``flow/eco.tcl`` is a frozen input of the 1.0.1
build.

Release 1.2: spare cells
------------------------

Release 1.2 adds groups of spare cells to the 1.1 database before fill, so that a later fix can
be made in metal only. The function, the placement of every 1.1 cell and the clock tree stay as
they are. ``flow/eco2.tcl`` reads the swap stage's database of 1.1
(``build/lse_eco1/swap/lse.odb``) and writes ``build/lse_eco2/eco``. The final stage of the
release flow follows it directly in ``build/lse_eco2/final``. There is no swap stage, because a
swap of any 1.1 cell would break the frozen netlist, and 1.1's hold at FF already stands at the
swap stage's 8 ps margin (Ruddy-LSE design review, SR3).

A group is 20 spare cells and a tie-low cell (Ruddy-LSE specification, Spare cells). The stage
takes these steps:

- The start is extracted in a session of its own and timed in both modes, as in the 1.1 stage.
- Logic cells are every standard cell but taps, fill and decap, 53,151 in 1.1.
- The grid is a lattice of diamonds. With the rule's reach of 25 um (``SPARE_REACH``) and a
  spread of 3 um that a group may take around its point (``SPARE_SPREAD``), the radius is 22 um.
  Points stand on rows 22 um apart, 44 um apart along a row and offset by 22 um on every other
  row, starting at the core's south-west corner. A point on a macro, or within 1 um of one,
  moves to the nearest side of the macro, which puts the channel points between the plane
  pairs. Points that cover no logic cell within the radius, such as those of the empty
  west-centre, are dropped, and so is every point whose cells are all covered by other points,
  those that cover the fewest first.
- Each group is placed around its point, tie cell first and then the widest cells. Every cell
  takes the nearest free position by the Manhattan distance between origins, among those within
  the spread that have no M1 or M2 signal wiring and no V1 or V2 via within ``ECO_WIRE_MARGIN``,
  and else among those that have. Free sites are the gaps between placed cells in every row, and
  the soft blockages at the channel mouths count as taken. Only if the spread has no free
  position at all is the search widened, and ``groups.txt`` records each group's largest
  distance from its point.
- The rule is then checked on the placed groups. A group is within reach of a logic cell when
  every cell of the group is. A cell still out of reach, where a group had to spread or a macro
  moved a point, gets a new group at the median of the missed cells within the radius of the
  first one. Groups whose logic cells are all within reach of others are then taken out again,
  and the rest are numbered from the south-west.
- Every spare is locked in place and set dont_touch, and so is every tie net. The tie cell drives
  every input of its group, the flip-flops' clock, data, scan data and scan enable included.
- The stage stops if a 1.1 cell changed master, place or orientation, or a 1.1 net changed its
  pins.
- An incremental global route gives the tie nets guides, and the wired nets get their routed
  guides back. Every net with M1 or M2 wiring or a V1 or V2 via over a spare loses its wires, as
  in the routed repair, and the routed repair's route session (``flow/eco.tcl``) routes the tie
  nets and those nets. The routed database is extracted again and timed.

On the 1.1 placement the lattice has 56 points and 45 are kept. Nine groups are added for cells
out of reach: four in deep channels (the south-west corner and three north channels) and five
along the north edge of the band's east half, where the groups at the channel mouths had to
spread. None is taken out again, which gives 54 groups, 1,134 cells and 140.1 um2. The estimate
was 30 to 40 groups. It took diamonds of 25 um tiling the band without overlap, but the band is
88 um high, and the ten macro channels and the south-west corner each need groups of their own.

The goals of ``signoff/lse_eco2.toml`` follow from the count. Every added cell is a spare
(``cells_added`` = 1,134), and nothing is removed, moved or resized. The bound on rerouted nets
counts the 54 tie nets, 1.2 stripped nets for each of the 1,134 new cells, as in run f1d and in
the routed repair of run r10, and a fifth more for the neighbours that the router moves:
(54 + 1.2 x 1,134) x 1.2 = 1,698.

``flow/eco2.tcl`` reads the procedures ``guide_list``, ``restore_guides``,
``extract_database`` and ``net_signature`` from ``flow/eco.tcl`` by name, and ``box_line`` from
``flow/finish.tcl``, and runs nothing else of those files. The route session is ``flow/eco.tcl``
run as the 1.1 stage runs it. Its retry loop around the route session and the loops over guides
and clock rules are copies of the 1.1 stage's, because ``flow/eco.tcl`` and ``flow/eco1.tcl``
are inputs of the 1.0.1 and 1.1 builds and keep their code. The index of low wiring that both
the site choice and the stripping use is the stage's own.

``make eco2-final`` builds the stage, the final database, the GDS, the audit of the stage's
checkpoints and the GDS, the layout picture and ``build/lse_eco2/eco/spares.png``, the placement
with the spare cells marked. ``make eco2-signoff`` runs the sign-off (``signoff/lse_eco2.toml``),
the own checks with the spare check, and the views, and compares the views' LEF, pin table and
mode SDCs with 1.1's.

Release 1.3: metal-only fixes
-----------------------------

Release 1.3 makes three register fixes (Ruddy-LSE interface, Input framing, Registers and Fabric
reset) in metal only, on 1.2's final database after fill. Every cell, fill and taps included, keeps its master,
place and orientation, so 1.2's base-layer masks serve again, and M6 to M9 with V5 to V9 keep every
shape. ``flow/eco3.tcl`` is one stage from ``build/lse_eco2/final/lse.odb`` to
``build/lse_eco3/final``. It adds, removes, moves, resizes and swaps no cell, and no fill, swap or
repair stage follows, since each would change a base layer. The stage takes these steps:

- The start is extracted in a session of its own and timed in both modes, and every net's wire is
  kept word for word.
- Objects are found by query from named anchors, and the stage stops if a cell on the way is not
  the kind that it expects. The framing flop ``frame_error`` is driven by an OAI21 whose inputs
  are the last-beat decode, the inverted TLAST-and-accept and the inverted "beat 1,023 accepted
  without TLAST". The OR2 that drives the second gives the inverted beat accept. BASE_SIZE's
  clock gate ``u_ahb_regs.u_base_gate.u_icg`` is enabled by the inverse of an OA21 whose A1 must
  carry the inverted write phase. The counter copy's clock gate ``u_stat_cdc.u_copy_gate.u_icg``
  is enabled by an OAI21 whose A1 must carry the inverted ``u_stat_cdc.request_sync``, A2 the
  acknowledge (an inverter of ``u_stat_cdc.acknowledge``'s QN) and B the inverted fabric reset.
- Each fix takes the nearest spare group, by the distance from its anchor to the group's centre,
  that still holds the kinds it needs unused: group 17 for the framing fix (a flip-flop, an
  inverter, a NAND2, an AOI21 and an OR2), group 9 for the BASE_SIZE fix (an OR2) and group
  9 again for the counter copy (a flip-flop, a NOR2, an OAI21 and a NAND2).
- A tap is a net of the signal's buffer tree, found through buffers from the tree's root. Of the
  tree's nets with no wiring on M6 or V5 and above, the one with a pin nearest the group is taken.
  The core reset, scan enable (once for each flip-flop), inverted write phase, inverted
  ``phase_lanes[0]``, inverted fabric reset and inverted acknowledge are taps. A spare flip-flop's
  clock is the ungated leaf of its anchor flop, ``frame_error`` on ``core_clk`` and
  ``u_stat_cdc.acknowledge`` on ``fabric_clk``, and the stage stops if that net reaches the held
  layers.
- Each spare flip-flop's scan hop is found in the chain file: a link between two flip-flops on its
  clock leaf whose neighbours on both sides are flip-flops of the same clock, so that it is inside
  a segment of that clock, away from the chain ends and the lockup flop. The nearest such link is
  taken, and its second flop's scan input is checked to be the first one's QN in the database. The
  spare takes the first flop's QN and drives the second flop's scan input.
- The used spares and their tie nets lose dont_touch for the edit and get it back after it. The
  used spares leave their tie nets, and the mapping connects their pins. Five existing pins move
  to new nets: A2 of the framing OAI21, the scan inputs of the two hops' second flops, A1 of the
  BASE_SIZE OA21 and A2 of the copy-enable OAI21.
- The touched nets are the new nets and every net whose pins changed. The stage stops if one has
  wiring on the held layers, then deletes their wires and guides.
- The route runs in a session of its own on the DEF of the edited database, because the router
  stops at its end (DRT-0300) on a database that keeps an earlier route's access points. There,
  every other net becomes a special net whose wires are fixed shapes, and the touched nets are
  routed with signals on M2 to M5 and clocks on M4 to M5 (``ECO3_SIGNAL_LAYERS``,
  ``ECO3_CLOCK_LAYERS``). The session writes only the touched nets' wires, as lists of codes that
  name layers, vias and pins, and the stage writes them into its own database.
- The stage stops if any other net's wire differs from the start by one word, or a touched net
  reached the held layers. It writes the chain file with each spare flip-flop after its hop's
  first flop, the database, DEF, netlist, the mapping table, the taps with their nearest
  candidates, the touched nets with their layers before and after, the two pictures and the
  extraction.

The held-net method follows the sign-off notes on metal-only ECOs, with two changes that this
database needs: the scratch session reads the DEF, and the wires come back as codes rather than
as a spliced DEF, so that the 1.2 database keeps every other word. The copy of codes was tried on
every one of the 54,730 wired nets of 1.2 (each wire written back from its codes gave the same
words), and ``make test-eco3-wires`` checks the copy, the held-wire comparison and the layer
levels on a hand-drawn wire.

The mapping (``build/lse_eco3/final/mapping.txt``):

.. list-table::
   :header-rows: 1

   * - Instance
     - Pin
     - Net
     - Function
   * - ``spare_g17_sdff_1``
     - CLK, D, SE, SI, QN
     - ``net6571``, ``eco3_tlast_missing_next``, ``net6228``, ``_13098_``, ``eco3_tlast_missing_n``
     - ungated ``core_clk`` leaf of ``frame_error``, next state, scan-enable branch, scan input from
       ``frame_error``, ``tlast_missing`` inverted
   * - ``spare_g17_inv_1``
     - A, Y
     - ``eco3_tlast_missing_n``, ``eco3_tlast_missing``
     - ``tlast_missing``
   * - ``spare_g17_nand2_1``
     - A, B, Y
     - ``_41719_``, ``eco3_tlast_missing``, ``eco3_tlast_missing_hold_n``
     - inverted beat accept in, flag held while no beat is accepted (inverted) out
   * - ``spare_g17_aoi21_1``
     - A1, A2, B, Y
     - ``_41721_``, ``eco3_tlast_missing_hold_n``, ``net5856``, ``eco3_tlast_missing_next``
     - inverted "beat 1,023 accepted without TLAST", hold term, core-reset branch, next state
   * - ``spare_g17_or2_1``
     - A, B, Y
     - ``_41720_``, ``eco3_tlast_missing``, ``eco3_tlast_counted_n``
     - inverted TLAST-and-accept, flag, the TLAST that counts as a framing error (inverted)
   * - ``spare_g09_or2_1``
     - A, B, Y
     - ``net5876``, ``net5091``, ``eco3_base_write_n``
     - inverted write phase, inverted ``phase_lanes[0]``, BASE_SIZE write with lane 0 (inverted)
   * - ``spare_g09_sdff_1``
     - CLK, D, SE, SI, QN
     - ``clknet_1_1__leaf_fabric_clk``, ``eco3_stale_request_next``, ``net5949``, ``_00075_``,
       ``eco3_stale_request_n``
     - ungated ``fabric_clk`` leaf of ``u_stat_cdc.acknowledge``, next state, scan-enable branch,
       scan input from ``u_stat_cdc.acknowledge``, ``stale_request`` inverted
   * - ``spare_g09_nor2_1``
     - A, B, Y
     - ``_13019_``, ``u_stat_cdc.acknowledge$_SDFFE_PN0P_.Q``, ``eco3_capture``
     - inverted synchronized request, acknowledge, capture
   * - ``spare_g09_oai21_1``
     - A1, A2, B, Y
     - ``eco3_stale_request_n``, ``eco3_capture``, ``net4904``, ``eco3_stale_request_next``
     - flag inverted, capture, inverted fabric-reset branch, next state
   * - ``spare_g09_nand2_1``
     - A, B, Y
     - ``net11222``, ``eco3_stale_request_n``, ``eco3_copy_blocked``
     - inverted acknowledge, flag inverted, acknowledge or ``stale_request``
   * - ``_74125_`` (OAI21), ``u_coef_in.ready``, ``_74284_`` (OA21), ``_74163_`` (OAI21),
       ``u_cfg_cdc.resend``
     - A2, SI, A1, A2, SI
     - ``eco3_tlast_counted_n``, ``eco3_tlast_missing_n``, ``eco3_base_write_n``,
       ``eco3_copy_blocked``, ``eco3_stale_request_n``
     - moved from ``_41720_``, ``_13098_``, ``net5876``, ``u_stat_cdc.acknowledge$_SDFFE_PN0P_.Q``
       and ``_00075_``

The AOI21 gives ``~rst & ((last & ~tlast & accept) | (~accept & tlast_missing))``, the flag's next
state, and the OR2 on the framing OAI21 turns its output into
``accept & (tlast ^ last) & ~(tlast_missing & tlast)``. The estimate was one flip-flop and 4 to 8
gates from one or two west groups and one or two gates from the south-west group: the fix takes
five gates and the flip-flop from group 17 near the coefficient logic, and one gate from group 9,
the group nearest the BASE_SIZE enable, which lies 36 um east of the AHB flops in the south-west.

The OAI21 of the counter fix gives ``fabric_rst | (stale_request & ~capture)`` on D, so the QN is
the inverted flag, and the copy's enable becomes ``(request_sync & ~(acknowledge | stale_request))
| fabric_rst``, that is ``(capture & ~stale_request) | fabric_rst``. Group 9 is also the nearest
group to the copy-enable OAI21 (38.0, 48.1 um) with the four kinds unused. The spare flop joins
chain 15 between ``u_stat_cdc.acknowledge`` and ``u_cfg_cdc.resend``, both on its leaf, inside the
fabric segment after the lockup flop.

The touched nets are 28: the ten new ``eco3_`` nets, the five nets that lose a pin to a new net
(``_13098_``, ``_41720_``, ``net5876``, ``_00075_``, ``u_stat_cdc.acknowledge$_SDFFE_PN0P_.Q``),
the eleven taps and terms that gain one (``_41719_``, ``_41721_``, ``net5856``, ``net6228``,
``net6571``, ``net5091``, ``_13019_``, ``clknet_1_1__leaf_fabric_clk``, ``net4904``, ``net5949``,
``net11222``) and the two tie nets ``spare_g09_tie`` and ``spare_g17_tie``. So the goal
``nets_rerouted`` of ``signoff/lse_eco3.toml`` is at most 28, and ``cells_added``,
``cells_removed``, ``cells_moved`` and ``cells_resized`` are at most 0. The estimate was 15 to 30
touched nets for the first two fixes. Each touched net is routed whole, so the three taps of
group 9 that also reach the AHB flops at the south edge (``net5091``, ``net5876`` and ``net4904``,
down to y = 4 um) are the longest wires in the fix picture. The fabric clock leaf runs from its
buffer at (29.4, 36.5 um) to its 14 sinks, the spare among them, within 17 by 18 um.

``make eco3-final`` builds the stage, the GDS, the audit, the layout picture, the fix picture
``build/lse_eco3/final/fix.png`` (used spares drawn larger, touched nets' wires drawn wider) and
the timing reports. ``make eco3-signoff`` runs the sign-off (``signoff/lse_eco3.toml``), the own
checks with the spare check, the views and their comparison with 1.2's, and the layer report
``build/lse_eco3/final/layers.txt`` (``scripts/gds_layers.py``), which compares the 1.2 and 1.3
GDS layer by layer and fails if a base layer differs.

Fill and stream
---------------

The final stage reads the database of ``FINAL_FROM`` (the swap stage's, or the spare stage's for
1.2; 1.3 is not filled again) and fills every row with FILLERxp5 and FILLER cells of all three threshold
voltages. The filler placer needs a filler of each implant type that occurs in a row, so a
single flavour is not enough. It then runs ``global_connect`` and writes ``lse.odb``,
``lse.def`` and the netlist ``lse.v``.

The GDS is streamed by the platform's ``def2stream.py`` in KLayout, with the cells as instances
and the platform's layer map. The ``.lyt`` is written beside the DEF with absolute LEF paths,
because the stream resolves them from the DEF's folder and only warns when a LEF is missing.
The SRAMs have no layout in the kit and stay empty cells (``GDS_ALLOW_EMPTY``). The cell audit
then runs on the final netlist and the GDS.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make cts``
     - ``build/lse/cts/lse.odb``, ``clock.rpt``, ``timing_func.rpt``, ``timing_shift.rpt``
   * - ``make groute``
     - ``build/lse/groute/lse.odb``, ``congestion.rpt``, ``summary.txt``
   * - ``make route``
     - ``build/lse/route/lse.odb``, ``drc.rpt``
   * - ``make eco``
     - ``build/lse/eco/lse.odb`` and the extracted slack before and after repair
   * - ``make final``
     - ``build/lse/final/lse.odb``, ``lse.def``, ``lse.v``, ``lse.gds``, ``audit.txt``,
       ``layout.png`` and the timing reports on extracted parasitics
   * - ``make signoff-timing``
     - the sign-off timing check in ``build/signoff-timing``

Settings are make variables in ``flow/backend.mk``. Each stage reruns when the hash of its
input files and settings changes. Each stage also writes checksums of its netlist and DEF into
its summary and, after each step, into ``checksums.txt``, so that two builds can be compared.
The placement and tree stages end on an unmirrored checkpoint, and ``flow/mirror.tcl`` runs
``optimize_mirroring`` on it in a session of its own: inside the stage its flips followed the
order of objects in memory, and two builds of one commit parted there (run d1). Two full builds
of the flow (runs r9 and r10) give equal checksums at every stage. The timing reports are written in sessions of their own, one
per mode. The figures of each run are in ``runs/``.
