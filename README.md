# Ruddy-LSE

Ruddy-LSE is the layered slice encoder of a 60 GHz wireless display transmitter. It takes a slice
of 8,192 quantized coefficients every 1,024 cycles on a 128-bit AXI4-Stream, splits it into bit
planes held in sixteen SRAMs, measures how many bits each precinct of 512 coefficients needs down
to each plane, and cuts every precinct into four layers of decreasing protection. The base layer
has a fixed size set over AHB-Lite, and three refinement layers follow byte budgets that the MAC
sends on a rate link. Each layer leaves on its own 64-bit AXI4-Stream. The block is one flat level,
`lse`, on ASAP7 at 1.0 GHz, built with the fab's approved cell list. Release 1.1 adds the register
CTRL, whose bit DROP_EMPTY leaves out refinement packets that would carry no coding plane, as an
ECO on the signed-off 1.0.1 database. Release 1.2 adds groups of spare cells to the 1.1 database,
so that a later fix can be made in metal only. Release 1.3 makes three register fixes in metal only
on 1.2's spares (a TLAST one beat late counts once in FRAME_ERRORS, a BASE_SIZE write without byte
lane 0 changes nothing, and counter reads after a fabric reset return zero until a snapshot taken
after the release arrives), reusing every base-layer mask of 1.2. It is the current release and
the database for tape-out, signed off in its release run r14.

![Routed block of release 1.2, run r12](runs/eco2_routed_layout.png)

The picture shows the routed block of release 1.2 (run r12): plane macros 15 to 8 along the north
edge and 7 to 0 along the south edge in facing pairs, the size table and the count memory at the
east ends, and the logic in the central band, densest by the east-edge pins. The spare groups and
1.3's new wires are too small to see at this scale, and the final stage of 1.3 drew the same file
in r14; the pictures under Releases mark them.

## Targets and results

Release 1.3 (`lse_eco3`) is the current release. It is **signed off: SIGNOFF PASS** in run r14,
its release run: `make -k -j 2 signoff` from an empty build folder in a clean clone with
`signoff/pending` empty, in three parts on that one folder (the third at a7cc0d4, after a missing
prerequisite of the 1.3 audit stopped the second), and then `signoff run --release` on the same
build, which passed for all four configurations (29, 30, 30 and 30 checks). Every figure below is
from r14 (runs/r14_release_run.rst). Its 1.3 stage repeated the checksums of development run h2,
whose record derives the fix and compares every slack with 1.2's (runs/h2_counter_copy_fix.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1,024 cycles per slice | 1,024 | signoff bench, r14 |
| Cells | about 50,000 | 46,009 synthesized from the 1.3 RTL at OUT_FIFO_DEPTH 16 (the equivalence reference, not laid out); 54,285 placed, 1.2's cells with 10 spares in use | r14 |
| Metal only | no cell added, removed, moved or resized; base layers, placement, clock tree (but for the new sinks), M6 to M9 and V5 to V9 kept | frozen check 17 of 17: 0 changes in ports, pins, pin order, outline, placement, base layers, clock tree and each of M6 to M9 and V5 to V9; cells added, removed, moved and resized 0 | signoff frozen and goals, r14 |
| Touched nets | the 28 that the flow notes list | 28 nets rerouted (at most 28), every other net's wire word for word as in 1.2 | signoff goals, stage summary, r14 |
| Masks to remake | wiring masks only | M1, V1, M2, V2, M3, V3, M4, V4 and M5 differ from 1.2; every base layer, V5 to V9 and M6 to M9 equal (43 layers) | `make eco3-layer-report`, r14 |
| Spare cells | used spares apart, every logic cell within 25 um of a group | 10 used in groups 17 and 9, 1,070 unused tied with open outputs, 54 of 54 groups counted, worst 24.948 um | `check_spares.tcl`, r14 |
| Banned cell instances | 0 | 0 in the 1.3 netlist, the stage's database, the final netlist and the GDS | `audit_cells.py`, r14 |
| SLVT share | at most 32% | 3.8% | `check_slvt.py`, r14 |
| Setup, `core_clk`, func, SS | met | +12.9 ps | signoff, r14 |
| Setup, func, TT and FF | met | +139.1 ps and +201.1 ps | signoff, r14 |
| Hold, func and shift, FF | met | +7.99 ps in both modes; SS +24.1 ps (shift +23.9 ps), TT +13.0 ps | signoff, r14 |
| Changed paths | met | every path of the three fixes positive at SS, TT and FF; least the scan hop into the stale-request flop, hold +12.84 ps at FF | `make eco3-paths`, r14 |
| Clock insertion delay | at most 350 ps | 331.6 ps at SS, extracted | `check_clock.tcl`, r14 |
| Clock skew, `core_clk` at SS | at most 80 ps | 66.5 ps over every sink, extracted | `check_clock.tcl`, r14 |
| Clock port skew, clock-pin slew | 50 ps, 60 ps | `core_clk` 25.9 ps at SS (`fabric_clk` 64.7 ps against its own 200 ps), 48.1 ps | signoff, r14 |
| Slew and capacitance of data pins | 320 ps, Liberty | worst 300.2 ps at FF (a clock gate's scan-enable pin), no pin over | signoff, r14 |
| Outline, utilization | 3:2, long side east-west, 52% | die 260.82 x 174.96 um, core 257.58 x 171.72 um, 51.62% | `check_floorplan.tcl`, r14 |
| Scan | 16 chains within 2%, shifting | 814 to 819 flops (0.61%), 106 spare flip-flops outside; chains 7 and 15 one flop longer with the opposite polarity; every chain shifts in simulation, in the order of the chain file, and the shift skew check passes at +-4.5 ns | `check_floorplan.tcl`, `test-scan-shift`, `test-chain-order`, `test-scan-skew`, r14 |
| Routing and DRC | no marker | 0 router markers, 0 DRC markers in the sampled windows | signoff, r14 |
| Power at TT | (reported) | 103.9 mW on the sustained workload (macros 83.8 mW, leakage 2.49 mW) | signoff, r14 |
| Static IR drop | at most 3% per rail | 1.69% (11.8 mV); own stand-in 1.58% (VDD), 1.46% (VSS) | signoff, `ir_drop.tcl`, r14 |
| Reset X-check on the 1.3 RTL | no control output unknown after reset | pass | `make eco3-reset-xcheck`, r14 |
| Equivalence with the 1.3 RTL, RTL match, gate simulation, LVS, crossings, parasitics | pass | pass (13,062 registers) | signoff, r14 |
| Bench, coverage, mutants on the 1.3 RTL | signoff's bars | pass (100% lines and branches, 29 of 30 mutants); 14 of 14 hand mutants | signoff, `make eco3-hand-mutants`, r14 |
| Release 1.2's bench on the 1.3 RTL | only the changed behaviours may fail | `base_size` and `ahb` fail, each at a BASE_SIZE read after a write without lane 0; the other runs pass | `make eco3-bench-release11`, r14 |
| Views for chip integration | abstract check within 5 ps; LEF, pin table and mode SDCs equal 1.2's | pass at SS and FF; equal byte for byte | `make eco3-views`, r14 |

The full targets table of 1.2 is in the record of run r12 (Targets of 1.2), and r14 repeated its
figures.

## Releases

| Figure | 1.0.1 (`lse`) | 1.1 (`lse_eco1`) | 1.2 (`lse_eco2`) | 1.3 (`lse_eco3`) |
|---|---|---|---|---|
| Commit, release run | 449433d, r10 (rebuilt by r11, r12 and r14) | 5bedaf9, r11 (rebuilt by r12 and r14) | 34af9cd, r12 (rebuilt by r14) | a7cc0d4 (the stage inputs of 887edb1), r14 |
| Sign-off | SIGNOFF PASS, 28 checks (29 with `--release`) | SIGNOFF PASS, 29 checks (30 with `--release`) | SIGNOFF PASS, 29 checks (30 with `--release`) | SIGNOFF PASS, 29 checks (30 with `--release`) |
| Setup, `core_clk`, func, SS | +13.9 ps | +12.2 ps | +12.9 ps | +12.9 ps |
| Hold, func and shift, FF | +8.0 ps | +8.0 ps | +7.99 ps | +7.99 ps |
| Cells, synthesized and placed | 45,769 and 53,111 | 45,985 and 53,151 | 45,985 and 54,285 | 46,009 (reference only) and 54,285, 10 spares in use |
| Die, utilization | 260.82 x 174.96 um, 51.29% | 260.82 x 174.96 um, 51.30% | 260.82 x 174.96 um, 51.62% | 260.82 x 174.96 um, 51.62% |
| SLVT share | 3.9% | 3.9% | 3.8% | 3.8% |
| Power at TT | 103.9 mW | 103.9 mW | 103.9 mW | 103.9 mW |

The full targets tables of 1.0.1 and 1.1 are in the record of run r11 (Targets of 1.0.1, Targets
of 1.1); r12 and r14 rebuilt both with r11's checksums at every stage and got r11's sign-off
figures, and r14 rebuilt 1.2 with r12's.
Release 1.0 (commit bb22967, run r8) signed off with setup +3.0 ps at SS and hold +2.1 ps at FF.
Since 1.0.1 the flow's aim of +10 ps setup and +5 ps hold is met at every corner in both modes.

Release 1.3 changes three register behaviours in metal only (interface, Input framing, Registers
and Fabric reset). Its RTL, model and bench are patches in `eco/1.3` on top of 1.1's copies. The
stage `flow/eco3.tcl` maps the patch onto ten spares of 1.2's final database by query (groups 17
and 9), picks every tap among nets with no wiring on M6 or V5 and above, routes the 28 touched nets on M2
to M5 in a session of its own with every other net held as fixed wiring, copies their wires back
word for word, checks them with the router's rule check in a fresh session and routes again around
any marker; no cell is added, moved or swapped, and no fill, swap or repair stage follows (back-end
flow, Release 1.3: metal-only fixes). The two spare flip-flops join chain 7 between two `core_clk`
flip-flops and chain 15 between two `fabric_clk` flip-flops, each on its own clock leaf. `signoff/lse_eco3.toml` keeps base layers, placement, clock tree
and M6 to M9 with V5 to V9 against 1.2, and `scripts/gds_layers.py` reports which GDS layers differ.
The views' LEF, pin table and SDCs are expected to equal 1.2's; chains 7 and 15 are one flop
longer and inverted. The picture shows the used spares (pink) and the touched nets' wires (red),
group 17 in the band and group 9 by the AHB registers in the south-west:

![Release 1.3 fix on the 1.2 placement, runs h2 and r14](runs/eco3_fix.png)

Release 1.2 changes, against 1.1, only the physical database and what checks it. The stage
`flow/eco2.tcl` adds 54 groups of 20 LVT spare cells (two inverters, two buffers, two each of
NAND2 and NOR2, one each of AND2, OR2, AND4, OR4, AOI21, OAI21, AO22, XOR2, NAND3 and NOR3, and
two scan flip-flops) and a tie-low cell to 1.1's swap checkpoint before fill, with every input
tied, every output open and every 1.1 cell locked, strips and reroutes the 481 nets with wiring
over them, and fills; there is no swap stage (specification, Spare cells; back-end flow,
Release 1.2: spare cells). Its configuration `signoff/lse_eco2.toml` freezes ports, pins, pin
order, outline, placement, clock tree and netlist against 1.1 but for the `spare_` cells and nets,
and the own check `scripts/check_spares.tcl` judges the groups. The RTL, the model, the testbench,
the constraints and the views' LEF, pin table and SDCs are those of 1.1; the views of 1.2
(`make eco2-views`, under `build/lse_eco2/views`) take its netlist, GDS, extraction and timing
models. Every sign-off slack moved by less than 1 ps (setup func SS +0.75 ps, hold FF -0.02 ps)
but two port budgets at FF (-2.95 ps and +3.36 ps), whose reference register moved with the mean
clock arrival (r12 record).

Release 1.1 changes the RTL (CTRL at 0x02C with DROP_EMPTY, six registers, the address decode,
read data bit 0 and one term on `descriptor_send[3:1]`), the model and the testbench as patches in
`eco/`, and the ECO stage `flow/eco1.tcl` edits the 1.0.1 database before fill (Back end, Release
1.1: the functional ECO). Release 1.0's `rtl/`, `model/` and `tb/` are unchanged, so
`make -k signoff` rebuilds and signs off `lse`, `lse_eco1` and `lse_eco2`. Release 1.0.1 (r10)
changes only the physical flow and its checks against 1.0, so that every stage repeats and the
routed repair keeps what it did not change. The back-end flow document describes each step.

![Spare groups on the 1.2 placement, runs g1 and r12](runs/eco2_spare_groups.png)

The spare groups (pink) on the 1.2 placement: on a lattice over the band, in the macro channels,
along the band's north edge and in the south-west corner. Runs g1 and r12 drew the same
picture.

## RTL freeze

The RTL is frozen at commit 75ff3d8, which synthesizes to 45,794 standard cells (7,055 um2) at
OUT_FIFO_DEPTH 16. A core of 257.58 x 171.72 um (51.76%) in a die of 260.82 x 174.96 um gives 52%
utilization at 3:2, long side east-west, with whole row pairs. The physical flow document derives
it (Outline), and the flow fixes it with `CORE_WIDTH` and `CORE_HEIGHT`. Later RTL changes need a
reason from a report, a review or a failing test.

## Status

Closed: the specification, interface, RTL, model and testbench, the cell list, constraints, the
flow from synthesis to GDS, every target in the table above and port buffers, the own checks (each
seen to fail on a bad input) and the chip-integration views (`make views`). Releases 1.1, 1.2 and
1.3 are closed; 1.3 is signed off in its release run r14.

Open:
- r14 ran its third part as two makes of the 1.3 targets at a7cc0d4, after the fix of the 1.3
  audit's prerequisite, so the release command at a7cc0d4 has not run from empty in one go. No CI
  check builds the release targets from an empty folder, and the release make's order is tried
  only by a release run. r13, the release run of the first two fixes, ended after its part 1, and
  its commit cf6b3cd is not released.
- The fallback of the change plan for a touched net without a tap below M6 (keep its wiring and
  draw the new branch onto it) is not in the stage; none of 1.3's 28 touched nets needed it (h2, r14).
- The router does not hold corner spacing against special wiring, so the metal-only route needs a
  rule check in a session of its own and reroutes around its markers (two in h1, h2 and r14); the
  route and check take 812 s (h2) and 908 s (r14) against the plan's "minutes".
- `flow/eco3.tcl` repeats `source_procs` of `flow/eco2.tcl` and the layout-picture loop of
  `flow/finish.tcl`, which are inputs of earlier releases and keep their code.
- The spare check counts a group for the 25 um rule while it keeps an unused cell; groups 17 and 9
  have lost their only OR2, 17 its AOI21 and 9 its OAI21, so a later fix near them finds those
  kinds one group farther.
- A clock buffer of 1.0.1's tree drives no sink since `repair_clock_slew` moved its loads
  (`clknet_3_7_0_clock_trunk_2_net`); it is one of the 75 nets without parasitics in sign-off's
  extraction, with 64 unread SRAM outputs and 10 unread input ports, none of them a wired net with
  loads (traced on r12; 1.2's 1,155 unannotated drivers are those 75 and the spares' 1,080 open
  outputs). Removing it would change 1.0.1's database.
- The spares come to 54 groups, 1,134 cells and 140.1 um2 against the estimate of 30 to 40
  groups, 630 to 840 cells and 65 to 90 um2 (runs g1 and r12). The band is 88 um high and the ten macro
  channels and the south-west corner need groups of their own. Four groups stand in the
  west-centre, which holds the `core_clk` trunk and repeaters of long nets, and each is the only
  group within 25 um of 4 to 33 such buffers.
- 283 of the 1,134 spare cells stand under M1 or M2 signal wiring, nearly all in the dense east
  band, and 481 nets lost their wires over spares (runs g1 and r12). Five groups spread beyond 3 um of
  their grid points, and nine were added where the first groups left cells out of reach.
- With the spares, setup at FF moved by -2.95 ps and the output budget of `m_layer3_tvalid` at
  FF by +3.36 ps (runs g1 and r12) without any wire of those paths moving: the SDC's port budgets count from
  the register nearest the mean clock arrival, and that pick moved to another register 3.5 ps
  later when the rerouted clock nets moved the mean by 0.15 ps.
- `flow/eco2.tcl` repeats the route retry loop and the guide and clock-rule loops of
  `flow/eco1.tcl`, which, like `flow/eco.tcl`, is an input of an earlier release and keeps its
  code. It reads the procedures it shares with `flow/eco.tcl` from that file by name.
- The ECO's edit is timed on placement estimates for its new nets, which missed their routed
  delay by up to 78 ps on the new OR of the fit bits (run f1b). The swap stage closes the rest
  (f1d and r11: -0.80 ps after the route, +12.18 ps after two swaps).
- The ECO adds 52 gates against the estimate of 20 to 40: the OR of the fit bits and a second send
  gate (7 cells), which the 1.0.1 netlist did not have as a net, and whole copied decode cones
  (run f1). Its goals in `signoff/lse_eco1.toml` are derived from that count.
- `flow/eco1.tcl` repeats procedures of `flow/eco.tcl` (guides, net signatures, wires over new
  cells, the route retry), because `flow/eco.tcl` is an input of the 1.0.1 build, which must
  rebuild unchanged.
- The margins of 1.0.1 come from the routed repair and the swap stage. The changes ahead of the
  route that run m1 points at (a setup-aware skew trim in the tree stage, a narrower read-select
  tree in the base packer, a larger hold margin at the SRAM inputs in the early repairs) were not
  made. The global-route stage still ends with setup -3.12 ps and hold -0.11 ps on its estimates,
  and the routed repair starts from setup -11.43 ps and hold -6.54 ps (func) and -7.67 ps (shift)
  on the route's extraction (r10).
- The detailed-route stage takes 1 h 31 min to 2 h 10 min (r10 5,474 s, r14 6,613 s, r11 6,867 s,
  r12 7,073 s, r9 7,820 s on a shared machine), with the same result each time. The routed repair routes only the nets it
  changed and the nets whose wires cross its new cells (2,754 nets in r10, 18 min 42 s of route,
  1,667 s for the stage), but a pin that loses its access point (DRT-1231) still costs it a second
  route session, as it did once on r8's route (run e3).
- Kept clock nets with a non-default rule are routed without the rule during the routed repair,
  so new wires beside them keep only the layer's spacing. At global route no spread of the
  placement beat the current density (run p5), and the M2 hot spot is the read crossbar.
- The routed repair's hold view after its own hold repair reads SRAM input pins it did not touch
  as mended (run m1). The swap stage, on the extraction, closes what is left (r10: -0.22 ps to
  +8.00 ps).
- Sign-off's SS, TT and FF extractions are one file (one set of RC rules serves every corner).
- The repeat of the detailed route and later stages is shown by five full builds (r9, r10, r11,
  r12 and r14), the 1.1 ECO's by r11, r12 and r14 against development run f1d, the spare stage's
  by r12 and r14 against development run g1, and the 1.3 stage's by r14 against development run
  h2, at 8 threads only.

There is one level, so no flat timing across a hierarchy is needed.

## Use

The test command, which CI runs:

    make test

It runs the cell-audit self-test, the four-state reset check in Icarus
(`scripts/reset_xcheck.sh`) on the RTL of release 1.0 and on the patched copies of release 1.3
(`make eco3-reset-xcheck`), `signoff run signoff/lse.toml --only lock,design,bench,coverage,mutants`,
the flow through placement and scan with the floorplan checks (`make ci-flow`),
`signoff run --early` on the placed database, the self-tests of the own target checks
(`make test-checks`), the bad-input cases of the integration tables (`make test-integration-tables`),
for releases 1.1 and 1.2 `signoff run signoff/lse_eco1.toml --only lock,design` and the same for
`lse_eco2` (`make test-function-eco1`, `make test-function-eco2`), for release 1.3 `signoff run
signoff/lse_eco3.toml --only lock,design,bench,coverage` on its patched copies (`make
test-function-eco3`), the spare check's self-test with used spares (`make test-check-spares`), the
1.3 stage's wire copy and holding on hand-drawn wires (`make test-eco3-wires`) and the layer
report's cases, among them a GDS with one cell moved that must report base layers
(`make test-layer-report`). Since 1.3's RTL holds 1.1's change, 1.1's bench and coverage moved to
the release run, which also runs every mutant and every check on the databases, to keep CI near 20
minutes. So CI runs for `lse` the lock, design, bench, coverage and mutant checks and the early
checks on the placed database, for `lse_eco1` and `lse_eco2` the lock and design checks, and for
`lse_eco3` the lock, design, bench and coverage checks. The release run rebuilds everything from a
clean checkout and runs the full sign-off, every own check and the views of all four releases, each
release's sign-off beside the build of the next:

    make -k -j 2 signoff

`BUILD` and `SIGNOFF_OUT` move a run to other folders (`make -k signoff BUILD=build/lse5
SIGNOFF_OUT=build/signoff5`), so that two runs can share a checkout.

| Target | Result |
|---|---|
| `make cells` | the approved cell list and don't-use list under `build/lse/cells` |
| `make synth` | `build/lse/synth/lse.v` |
| `make floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `swap`, `final` | checkpoints under `build/lse/STAGE` |
| `make check-floorplan` | floorplan, pin, macro and scan-chain checks on the placed database |
| `make audit` | banned-cell count on every checkpoint and the GDS |
| `make check-slvt`, `make check-clock` | SLVT share and core clock insertion and skew on the final database |
| `make test-scan-shift` | scan shift simulation through every chain, after a case that must fail |
| `make check-chain-order`, `make test-chain-order` | every scan chain traced through the netlist against the chain file |
| `make scan-skew`, `make test-scan-skew` | shift timing across the clock boundary with `fabric_clk` moved by the allowed skew |
| `make ir-drop`, `make test-ir-drop` | static IR drop at the bump feed points, on the final database |
| `make signoff-run` | `signoff run signoff/lse.toml --record` on the final database and GDS |
| `make integration-tables RUN_NAME=NAME` | `doc/integration_tables.rst`, the run figures of the integration notes, from the build folder |
| `make eco1-source`, `make eco1-synth` | release 1.1's patched copies under `build/lse_eco1/source` and their netlist `build/lse_eco1/synth/lse.v` |
| `make eco1`, `make eco1-final` | the ECO on the 1.0.1 swap checkpoint (`build/lse_eco1/eco`), then its swap, fill, netlist and GDS |
| `make eco1-signoff` | `signoff run signoff/lse_eco1.toml`, every own check on the ECO's database and its views |
| `make eco2`, `make eco2-final` | the spare cells on the 1.1 swap checkpoint (`build/lse_eco2/eco`, with `spares.png`), then fill, netlist and GDS |
| `make eco2-signoff` | `signoff run signoff/lse_eco2.toml`, every own check with the spare check on the 1.2 database, its views and their comparison with 1.1's |
| `make check-spares`, `make test-check-spares` | the spare groups' count, mix, ties and open outputs, the used spares apart and the 25 um rule, with cases that must fail |
| `make eco3-source`, `make eco3-synth` | release 1.3's patched copies under `build/lse_eco3/source` and their netlist, the equivalence reference |
| `make eco3`, `make eco3-final` | the metal-only fix on the 1.2 final database (`build/lse_eco3/final`: mapping, taps, touched nets' layers, rule markers, `fix.png`), then the GDS, audit and timing reports |
| `make eco3-signoff` | `signoff run signoff/lse_eco3.toml`, every own check with the spare check on the 1.3 database and the reset check on its patched copies (`make eco3-reset-xcheck`), its views and their comparison with 1.2's, the layer report, the changed paths at SS, TT and FF (`make eco3-paths`), release 1.2's bench on the 1.3 RTL (`make eco3-bench-release11`) and the hand mutants (`make eco3-hand-mutants`) |
| `make eco3-layer-report`, `make test-layer-report` | which GDS layers differ between 1.2 and 1.3, failing on a base layer; and its cases |
| `make views` | under `build/lse/views`: GDS, LEF abstract, netlist, SPEF at SS, TT and FF, SDC per mode, Liberty model per corner, pin table `lse_pins.csv` and the abstract check `abstract_check.rst` |

A stage reruns only when the content of its inputs changes, and `THREADS` (default 8) pins the
thread count. Each stage writes checksums of its netlist and DEF into its summary and
`checksums.txt`, which repeat at every stage in full builds (r9, r10, r11, r12 and r14).

## Tools

- Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog 13, KLayout
- the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`
- the `signoff` command (1.6d), which is the project's sign-off; only its SIGNOFF PASS signs the
  block off

## Documents

- `doc/specification.rst`: the design, its memories, units, cycle account, floorplan and clocking
- `doc/interface.rst`: everything visible at the ports and registers
- `doc/design_review.rst`: review findings, fixes and the tests that cover them
- `doc/verification.rst`: the testbench, its runs and the own checks
- `doc/integration.rst`: what the chip top needs: views, pins, clocks, resets, power, scan and the timing abstract
- `doc/flow_synthesis.rst`, `doc/flow_physical.rst`, `doc/flow_backend.rst`: the flow
- `runs/`: one record per run, and the runs table `runs/runs.rst` with each run's commits
