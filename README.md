# Ruddy-LSE

Ruddy-LSE is the layered slice encoder of a 60 GHz wireless display transmitter. It takes a slice
of 8,192 quantized coefficients every 1,024 cycles on a 128-bit AXI4-Stream, splits it into bit
planes held in sixteen SRAMs, measures how many bits each precinct of 512 coefficients needs down
to each plane, and cuts every precinct into four layers of decreasing protection. The base layer
has a fixed size set over AHB-Lite, and three refinement layers follow byte budgets that the MAC
sends on a rate link. Each layer leaves on its own 64-bit AXI4-Stream. The block is one flat level,
`lse`, on ASAP7 at 1.0 GHz, built with the fab's approved cell list. Release 1.1 adds the register
CTRL, whose bit DROP_EMPTY leaves out refinement packets that would carry no coding plane, as an
ECO on the signed-off 1.0.1 database.

![Routed block of release 1.1, run r11](runs/eco1_routed_layout.png)

The picture shows the routed block of release 1.1 (run r11): plane macros 15 to 8 along the north
edge and 7 to 0 along the south edge in facing pairs, the size table and the count memory at the
east ends, and the logic in the central band, densest by the east-edge pins. At this scale it looks
the same as 1.0.1: the ECO's cells and rerouted nets are too few to see.

## Targets and results

Release 1.1 is **signed off: SIGNOFF PASS** for both configurations in run r11, the release
run of 1.1: `make -k signoff` from an empty build folder in a clean checkout of one commit,
5bedaf9, with `signoff/pending` empty. It rebuilt release 1.0.1 (`lse`, the ECO's start) and
signed it off, then built the ECO (`lse_eco1`, release 1.1) on 1.0.1's database and signed it
off, and every own check passed on both databases. `signoff run --release` on the same build gave
SIGNOFF PASS for both, with the record's figures compared (29 checks pass for `lse`, 30 for `lse_eco1`). Every figure below is from r11
(`runs/r11_release_run.rst`). The runs table (`runs/runs.rst`) gives each run's commits.

### Release 1.1 (`lse_eco1`)

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1,024 cycles per slice | 1,024 | signoff bench, r11 |
| Cells | about 50,000 | 45,985 synthesized from the patched RTL at OUT_FIFO_DEPTH 16; 53,151 routed, with the clock tree and hold buffers | r11 |
| ECO size | the ECO's goals: at most 78 cells added, 41 removed, none moved, 450 nets rerouted | 61 added (6 registers, the renamed send register, 52 gates, 2 hold buffers), 21 removed, 0 moved, 2 resized, 259 nets rerouted; ports, pins, pin order, outline, placement and clock tree kept but for the 28 listed cells | signoff frozen, r11 |
| Banned cell instances | 0 | 0 in the patched netlist, the ECO, swap and final checkpoints and the GDS (5 inputs) | `audit_cells.py`, r11 |
| SLVT share | at most 32% | 3.9% | `check_slvt.py`, r11 |
| Setup, `core_clk`, func, SS | met | +12.2 ps | signoff, r11 |
| Setup, func, TT and FF | met | +138.6 ps and +202.0 ps | signoff, r11 |
| Hold, func and shift, FF | met | +8.0 ps in both modes; SS +24.1 ps (shift +23.8 ps), TT +13.0 ps | signoff, r11 |
| Clock insertion delay | at most 350 ps | 331.3 ps at SS, extracted | `check_clock.tcl`, r11 |
| Clock skew, `core_clk` at SS | at most 80 ps | 66.3 ps over every sink, extracted | `check_clock.tcl`, r11 |
| Clock port skew, clock-pin slew | 50 ps, 60 ps | `core_clk` 25.8 ps at SS (`fabric_clk` 65.1 ps against its own 200 ps), 48.1 ps | signoff, r11 |
| Slew and capacitance of data pins | 320 ps, Liberty | worst 300.2 ps at FF (a clock gate's scan-enable pin), no pin over | signoff, r11 |
| Outline, utilization | 3:2, long side east-west, 52% | die 260.82 x 174.96 um, core 257.58 x 171.72 um, 51.30% | `check_floorplan.tcl`, r11 |
| Scan | 16 chains within 2%, shifting | 814 to 818 flops (0.49%); every chain shifts in simulation, in the order of the ECO's chain file | `check_floorplan.tcl`, `test-scan-shift`, `test-chain-order`, r11 |
| Routing and DRC | no marker | 0 router markers, 0 DRC markers in the sampled windows | signoff, r11 |
| Power at TT | (reported) | 103.9 mW on the sustained workload (macros 83.8 mW) | signoff, r11 |
| Static IR drop | at most 3% per rail | 1.69% (11.8 mV); own stand-in 1.58% (VDD), 1.46% (VSS) | signoff, `ir_drop.tcl`, r11 |
| Equivalence with the patched RTL, RTL match, gate simulation, LVS, crossings, parasitics | pass | pass | signoff, r11 |
| Bench, coverage, mutants on the patched RTL | signoff's bars | pass (100% lines and branches) | signoff, r11 |
| Release 1.0's bench on the patched RTL | only the check that 0x02C answers ERROR may fail | `ahb` and `random` fail, each at the read of 0x02C; the other 10 runs pass | `make eco1-bench-release10`, r11 |

Release 1.1's worst setup path at SS runs in functional mode from `u_read.u_cutter.state[5]` to
`u_read.u_cutter.fit[13]/D` (+12.2 ps), and its worst hold path at FF is the same in both modes,
the scan hop from `plane_word[200]` into `plane_word[198]/SI` (+8.0 ps); both are the paths of
1.0.1. The ECO's own worst path, from the fit registers through its new OR of the fit bits into
the FIFO clock-gate enables of refinement layer 3, reads -0.80 ps after its route on the stage's
extraction and +15.7 ps after the swap stage's one swap on it (`runs/r11_release_run.rst`).

### Release 1.0.1 (`lse`), the ECO's start

r11 rebuilt 1.0.1 with the checksums of its release run r10 at every stage from synthesis to the
swap checkpoint, and the same final DEF and netlist byte for byte. Its sign-off figures equal
r10's (`runs/r10_release_run.rst`, `runs/r11_release_run.rst`):

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1,024 cycles per slice | 1,024 | signoff bench, r10 and r11 |
| Cells | about 50,000 | 45,769 synthesized at OUT_FIFO_DEPTH 16; 53,111 routed, with the clock tree and hold buffers | r10 and r11 |
| Banned cell instances | 0 | 0 in 9 checkpoints and the GDS | `audit_cells.py`, r10 and r11 |
| SLVT share | at most 32% | 3.9% | `check_slvt.py`, r10 and r11 |
| Setup, `core_clk`, func, SS | met | +13.9 ps | signoff, r10 and r11 |
| Setup, func, TT and FF | met | +140.3 ps and +200.6 ps | signoff, r10 and r11 |
| Hold, func and shift, FF | met | +8.0 ps in both modes; SS +24.1 ps (shift +23.6 ps), TT +13.0 ps | signoff, r10 and r11 |
| Clock insertion delay | at most 350 ps | 331.2 ps at SS, extracted | `check_clock.tcl`, r10 and r11 |
| Clock skew, `core_clk` at SS | at most 80 ps | 66.3 ps over every sink, extracted (registers 267.3 to 331.2 ps, 63.9 ps apart; SRAM clock pins 264.9 to 309.3 ps) | `check_clock.tcl`, r10 and r11 |
| Clock skew, sign-off's figure | (reported) | 77.8 ps, the largest spread over both clocks, both modes and every corner | signoff, r10 and r11 |
| Clock port skew, clock-pin slew | 50 ps, 60 ps | `core_clk` 25.8 ps at SS (`fabric_clk` 65.4 ps against its own 200 ps), 48.1 ps | signoff, r10 and r11 |
| Slew and capacitance of data pins | 320 ps, Liberty | worst 300.2 ps at FF (a clock gate's scan-enable pin), no pin over | signoff, r10 and r11 |
| Port buffers | every port | every port | signoff, r10 and r11 |
| Outline, utilization | 3:2, long side east-west, 52% | die 260.82 x 174.96 um, core 257.58 x 171.72 um, 51.29% | `check_floorplan.tcl`, r10 and r11 |
| Scan | 16 chains within 2%, shifting | 814 to 815 flops (0.12%); every chain shifts in simulation, in the order of its chain file | `check_floorplan.tcl`, `test-scan-shift`, `test-chain-order`, r10 and r11 |
| Routing and DRC | no marker | 0 router markers, 0 DRC markers in the sampled windows | signoff, r10 and r11 |
| Power at TT | (reported) | 103.9 mW on the sustained workload (macros 83.8 mW) | signoff, r10 and r11 |
| Static IR drop | at most 3% per rail | 1.69% (11.8 mV) | signoff, r10 and r11 |
| Equivalence, RTL match, gate simulation, LVS, crossings, parasitics | pass | pass | signoff, r10 and r11 |
| Coverage, mutants | signoff's bars | pass | signoff, r10 and r11 |

Release 1.0 (run r8) signed off with setup +3.0 ps at SS and hold +2.1 ps at FF; releases 1.0.1
and 1.1 meet the flow's own aim of at least +10 ps of setup and +5 ps of hold at every corner in
both modes. The worst paths of 1.0.1 are those of 1.1 above, with setup +13.9 ps; each record
gives each mode's paths (from `scripts/worst_paths.py`).

## RTL freeze

The RTL is frozen at commit 75ff3d8. It synthesizes to 45,794 standard cells (7,055 um2) at
OUT_FIFO_DEPTH 16, and the routed design of run r3 has 56,298 standard cells with 9,232.6 um2 of
standard-cell area. The outline that gives 52% utilization at 3:2, long side east-west, with a
core height of whole row pairs, is a core of 257.58 x 171.72 um (51.76%) in a die of 260.82 x
174.96 um; the derivation is in `doc/flow_physical.rst` (Outline). The flow fixes it with
`CORE_WIDTH` and `CORE_HEIGHT`. Later RTL changes need a reason from a report, a review or a
failing test.

## Status

Closed: the specification and interface, the RTL (frozen), the reference model and testbench with
coverage and mutants, the four-state reset check, the cell list and its audit, constraints for
both modes, the flow from synthesis to GDS, setup and hold in both modes at every corner, clock
insertion and skew, slew and capacitance, port buffers,
parasitics, power and static IR drop signed off by the command, DRC and routing markers, the
own checks (cell audit, SLVT share, clock insertion, floorplan and scan chains, scan shift
simulation, chain order, shift skew, static IR drop), each seen to fail on a bad input, and the
chip-integration views (`make views`, `doc/integration.rst`). Since release 1.0 the flow writes
stage checksums and repeats at every stage (runs d1, r9 and r10), the routed repair routes only
what it changed and predicts its routed timing (runs e3, r9 and r10), and sign-off has the
flow's aim of +10 ps setup and +5 ps hold margin (r10).

Release 1.1 (CTRL.DROP_EMPTY) is closed: it is in the specification and interface, as patches to
release 1.0's RTL, model and testbench in `eco/`, and as the ECO stage `flow/eco1.tcl` with its
sign-off configuration `signoff/lse_eco1.toml` (Back end, Release 1.1: the functional ECO), and
its release run r11 signed off both configurations with every own check passing on both
databases.

Open:
- The ECO's edit is timed on placement estimates for its new nets, which missed their routed
  delay by up to 78 ps on the new OR of the fit bits (run f1b). The swap stage closes the rest
  (f1d and r11: -0.80 ps after the route, +12.18 ps after two swaps).
- The ECO adds 52 gates against the estimate of 20 to 40: the OR of the fit bits and a second send
  gate (7 cells), which the 1.0.1 netlist did not have as a net, and whole copied decode cones
  (`runs/f1_functional_eco.rst`). Its goals in `signoff/lse_eco1.toml` are derived from that
  count.
- `flow/eco1.tcl` repeats procedures of `flow/eco.tcl` (guides, net signatures, wires over new
  cells, the route retry), because `flow/eco.tcl` is an input of the 1.0.1 build, which must
  rebuild unchanged.
- The margins of 1.0.1 come from the routed repair and the swap stage. The changes ahead of the
  route that `runs/m1_margins.rst` points at (a setup-aware skew trim in the tree stage, a
  narrower read-select tree in the base packer, a larger hold margin at the SRAM inputs in the
  early repairs) were not made. The global-route stage still ends with setup -3.12 ps and hold
  -0.11 ps on its estimates, and the routed repair starts from setup -11.43 ps and hold -6.54 ps
  (func) and -7.67 ps (shift) on the route's extraction (r10).
- The detailed-route stage takes 1 h 31 min to 2 h 10 min (r10 5,474 s; r11 6,867 s; r9 7,820 s
  on a shared machine), with the same result each time. The routed repair routes only the nets it changed and the nets whose wires cross its
  new cells (2,754 nets in r10, 18 min 42 s of route, 1,667 s for the stage), but a pin that loses its access
  point (DRT-1231) still costs it a second route session, as it did once on r8's route (run e3).
- Kept clock nets with a non-default rule are routed without the rule during the routed
  repair, so new wires beside them keep only the layer's spacing. At global route no spread of
  the placement beat the current density (run p5); the M2 hot spot is the read crossbar.
- The routed repair's hold view after its own hold repair reads SRAM input pins it did not touch
  as mended (run m1); the swap stage, on the extraction, closes what is left (r10: -0.22 ps to
  +8.00 ps).
- Sign-off's SS, TT and FF extractions are one file (one set of RC rules serves every corner),
  and the own IR stand-in finds 75 nets without parasitics in sign-off's TT extraction.
- The repeat of the detailed route and later stages is shown by three full builds (r9, r10 and
  r11), and the ECO's by r11 against development run f1d, at 8 threads only.

There is one level, so no flat timing across a hierarchy is needed.

## Release

Release 1.1 is commit 5bedaf9, built by run r11: `make -k signoff` from an empty build folder in
a clean checkout (5 h 34 min at 8 threads), which rebuilt release 1.0.1 with r10's checksums at every
stage, signed it off, ran its own checks and views, and then built the ECO on 1.0.1's swap
checkpoint, signed it off, ran every own check on the ECO's database, built the views of 1.1 and
ran release 1.0's bench on the patched RTL. Verdicts: `lse` SIGNOFF PASS (28 checks pass) and
`lse_eco1` SIGNOFF PASS (29 checks pass), and `signoff run --release` on the same build: SIGNOFF
PASS for both (29 checks pass for `lse`, 30 for `lse_eco1`). The ECO stage repeated development run f1d's checksums, and
the record gives what changed in the netlist, the route time, timing before and after and the
frozen check's figures (`runs/r11_release_run.rst`).

Release 1.1 changes, against 1.0.1, the RTL (the register CTRL at 0x02C with DROP_EMPTY, six
registers, the address decode, read data bit 0 and one term on `descriptor_send[3:1]`), the
reference model and the testbench, each as a patch in `eco/` that make applies to copies under
`build/lse_eco1/source`, and adds the ECO stage `flow/eco1.tcl`, which edits the 1.0.1 database
before fill: 61 cells added, 21 removed, 2 resized by the swap stage, none moved, 259 nets
rerouted. Release 1.0's `rtl/`, `model/` and `tb/` are unchanged, so the same commit still
rebuilds 1.0.1, and `make -k signoff` builds and signs off both: `lse` (1.0.1, the ECO's start)
and `lse_eco1` (1.1). The hand-off views of 1.1 come from the ECO's database (`make eco1-views`,
under `build/lse_eco1/views`); its LEF abstract, pin table and mode SDCs equal 1.0.1's. Setup at
SS went from +13.9 to +12.2 ps, hold at FF stayed at +8.0 ps, and the routed cells went from
53,111 to 53,151.

Release 1.0.1 is commit 449433d, built by run r10: `make -k signoff` from an empty build folder
in a clean checkout, which rebuilt every result, the views included, and ran the sign-off command
and every own check (3 h 1 min at 8 threads). Verdict: SIGNOFF PASS (28 checks pass), and
`signoff run signoff/lse.toml --release` on the same build: SIGNOFF PASS, 29 checks pass. Every
own check passed, and the views and the abstract check built. Run r9, a second full build of the
same flow, gave the same netlist and DEF checksums at every stage from synthesis to the final
database, the same sign-off figures and the same views (`runs/r10_release_run.rst`). The
targets table of 1.0.1 gives this clean build's figures.

What changed since 1.0 (bb22967, run r8) is the physical flow and its checks; the RTL, reference
model and testbench are release 1.0's:
- every stage writes checksums of its netlist and DEF into its summary and `checksums.txt`;
- placement and the tree stage end on an unmirrored checkpoint, and cell mirroring runs in a
  session of its own; the scan stitch sorts net names instead of object handles;
- the routed repair keeps unchanged cells where they are, keeps the wires of every net it did
  not change, routes incrementally, and times itself on the route's extraction; its skew trim
  counts the SRAM clock pins as sinks;
- the swap stage keeps clock-tree cells' flavours and swaps to margins of 10 ps setup and 8 ps
  hold;
- the own clock check counts the 18 SRAM clock pins as core clock sinks and reports the register
  spread beside them.

Setup at SS went from +3.0 to +13.9 ps, hold at FF from +2.1 to +8.0 ps, the routed cells from
52,934 to 53,111 and the routed repair from 6,156 s to 1,667 s. What stays open is in the list
above. Release 1.0's record is `runs/r8_release_run.rst`.

## Use

The test command, which CI runs:

    make test

It runs the cell-audit self-test, the four-state reset check in Icarus
(`scripts/reset_xcheck.sh`), `signoff run signoff/lse.toml --only lock,design,bench,coverage,mutants`,
the flow through placement and scan with the floorplan checks (`make ci-flow`),
`signoff run --early` on the placed database, the self-tests of the own target checks
(`make test-checks`), the bad-input cases of the integration tables (`make test-integration-tables`),
and for release 1.1 `signoff run signoff/lse_eco1.toml --only lock,design,bench,coverage` on the
patched copies (`make test-function-eco1`). Release 1.1's mutants run in the release run only,
to keep CI near 20 minutes. The release run rebuilds everything from a clean checkout and runs the full
sign-off, every own check and the views:

    make -k signoff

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
| `make views` | under `build/lse/views`: GDS, LEF abstract, netlist, SPEF at SS, TT and FF, SDC per mode, Liberty model per corner, pin table `lse_pins.csv` and the abstract check `abstract_check.rst` |

A stage reruns only when the content of its inputs changes. `THREADS` (default 8) pins the thread
count. Each stage writes checksums of its netlist and DEF into its summary, with a line after each
step in `checksums.txt`. Two builds of one commit from empty folders give equal checksums at every
checkpoint from synthesis to global route (run d1, `runs/d1_repeatable_build.rst`), and two full
builds of the flow (r9 and r10) give equal checksums at every stage to the final database, with
the same sign-off figures and views (`runs/r10_release_run.rst`). No command was found to vary
with the thread count pinned. Builds up to
release 1.0 (runs r6 to r8) did not repeat, because placement's mirroring followed the order of
objects in memory, and the scan stitch sorted object handles, whose order is that of their
addresses. They differed first in placement, not at global route as the stage figures
suggested. Mirroring now runs in a session of its own, and the stitch sorts names.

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
