# Ruddy-LSE

Ruddy-LSE is the layered slice encoder of a 60 GHz wireless display transmitter. It takes a slice
of 8,192 quantized coefficients every 1,024 cycles on a 128-bit AXI4-Stream, splits it into bit
planes held in sixteen SRAMs, measures how many bits each precinct of 512 coefficients needs down
to each plane, and cuts every precinct into four layers of decreasing protection. The base layer
has a fixed size set over AHB-Lite, and three refinement layers follow byte budgets that the MAC
sends on a rate link. Each layer leaves on its own 64-bit AXI4-Stream. The block is one flat level,
`lse`, on ASAP7 at 1.0 GHz, built with the fab's approved cell list.

![Routed block, run r8](runs/routed_layout.png)

The picture shows the routed block of run r8: plane macros 15 to 8 along the north edge and 7 to
0 along the south edge in facing pairs, the size table and the count memory at the east ends, and
the logic in the central band, densest by the east-edge pins.

## Targets and results

The block is **signed off: SIGNOFF PASS** (28 checks pass; frozen, antenna, rebuilt, levels,
faults and record not applicable) on run r8, the release run: `make -k signoff` from an empty
build folder at one commit, bb22967, with `signoff/pending` empty. Every own check of the run
passes, clock skew included (64.9 ps over the core registers against the specification's 80 ps;
74.1 ps once the SRAM clock pins are counted, as the check now does). `signoff run --release`
on the same build gave SIGNOFF PASS with the release bars (29 checks pass, the record's
figures compared). Every figure below is from r8 (`runs/r8_release_run.rst`);
the runs table (`runs/runs.rst`) gives each run's commits.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1,024 cycles per slice | 1,024 | signoff bench, r8 |
| Cells | about 50,000 | 45,769 synthesized at OUT_FIFO_DEPTH 16; 52,934 routed, with the clock tree and hold buffers | r8 |
| Banned cell instances | 0 | 0 in 9 checkpoints and the GDS | `audit_cells.py`, r8 |
| SLVT share | at most 32% | 3.8% | `check_slvt.py`, r8 |
| Setup, `core_clk`, func, SS | met | +3.0 ps | signoff, r8 |
| Setup, func, TT and FF | met | +145.4 ps and +209.4 ps | signoff, r8 |
| Hold, func and shift, FF | met | +2.1 ps; SS +19.4 ps, TT +8.6 ps | signoff, r8 |
| Clock insertion delay | at most 350 ps | 328.7 ps at SS, extracted | `check_clock.tcl`, r8 |
| Clock skew, `core_clk` at SS | at most 80 ps | 74.1 ps over every sink, extracted (registers 263.9 to 328.7 ps, 64.9 ps apart; SRAM clock pins 254.7 to 310.3 ps) | `check_clock.tcl` on r8's database |
| Clock skew, sign-off's figure | (reported) | 77.8 ps, the largest spread over both clocks, both modes and every corner | signoff, r8 |
| Clock port skew, clock-pin slew | 50 ps, 60 ps | `core_clk` 26.2 ps (`fabric_clk` 65.5 ps against its own 200 ps), 47.5 ps | signoff, r8 |
| Slew and capacitance of data pins | 320 ps, Liberty | worst 308.4 ps at FF (a scan-enable pin), no pin over | signoff, r8 |
| Port buffers | every port | every port | signoff, r8 |
| Outline, utilization | 3:2, long side east-west, 52% | die 260.82 x 174.96 um, core 257.58 x 171.72 um, 51.26% | `check_floorplan.tcl`, r8 |
| Scan | 16 chains within 2%, shifting | 814 to 815 flops (0.12%); every chain shifts in simulation, in the order of its chain file | `check_floorplan.tcl`, `test-scan-shift`, `test-chain-order`, r8 |
| Routing and DRC | no marker | 0 router markers, 0 DRC markers in the sampled windows | signoff, r8 |
| Power at TT | (reported) | 103.8 mW on the sustained workload (macros 83.8 mW) | signoff, r8 |
| Static IR drop | at most 3% per rail | 1.69% (11.8 mV) | signoff, r8 |
| Equivalence, RTL match, gate simulation, LVS, crossings, parasitics | pass | pass | signoff, r8 |
| Coverage, mutants | signoff's bars | pass | signoff, r8 |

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
stage checksums and repeats through global route (run d1), and the routed repair routes only
what it changed (run e3).

Open:
- Release 1.0.1 (the same RTL with the flow changes since 1.0) has not been built yet. Its
  release run and a second full build of the same flow are still to be compared stage by stage;
  two builds of one commit already give equal checksums through global route (run d1). Run r9,
  a full build of this flow for that comparison (its stages span three commits with the same
  stage inputs), gave SIGNOFF PASS with setup +13.9 ps at SS and hold +8.0 ps at FF in both
  modes, and 66.3 ps of own clock skew over every sink (`runs/r9_full_build.rst`).
- Release 1.0 signed off with setup +3.0 ps at SS and hold +2.1 ps at FF (r8), exactly the swap
  stage's margins of the time. The flow now aims at +10 ps of setup and +5 ps of hold at
  sign-off: on r8's detailed route, the incremental routed repair and the swaps at the new
  margins gave SIGNOFF PASS with setup +12.8 ps at SS and hold +8.0 ps at FF in both modes (run e3). Where r8's margin went
  is in `runs/m1_margins.rst`. Changes ahead of the route that it points at (a setup-aware skew
  trim in the tree stage, a narrower read-select tree in the base packer, a larger hold margin
  at the SRAM inputs in the early repairs) were not made.
- The detailed route takes 1 h 26 min to 2 h 10 min. The routed repair now routes only the
  nets it changed and the nets whose wires cross its new cells (2,361 of 54,459 on r8, 28 min;
  2,754 on r9, 18 min, the whole stage 28 min), but a pin that loses its access point
  (DRT-1231) still costs it a second route session, as it did once on r8.
- Kept clock nets with a non-default rule are routed without the rule during the routed
  repair, so new wires beside them keep only the layer's spacing. At global route no spread of
  the placement beat the current density (run p5); the M2 hot spot is the read crossbar.

There is one level, so no flat timing across a hierarchy is needed.

## Release

Release 1.0 is commit bb22967, built by run r8: `make -k signoff` from an empty build folder,
which rebuilt every result, the views included, and ran the sign-off command and every own check.
Verdict: SIGNOFF PASS (28 checks pass), and `signoff run signoff/lse.toml --release` on the same
build: SIGNOFF PASS, 29 checks pass. Every own check passed, and the views and the abstract
check built. What stayed open then was thin setup and hold margins and the route time. The
run's own lines are in `runs/r8_release_run.rst`. Later commits change the physical flow (stage
checksums, the mirroring session, the stitch order, the incremental routed repair, the swap
margins, the clock check with the SRAM pins) and not the RTL, reference model or testbench;
they are for release 1.0.1, which is not yet built.

## Use

The test command, which CI runs:

    make test

It runs the cell-audit self-test, the four-state reset check in Icarus
(`scripts/reset_xcheck.sh`), `signoff run signoff/lse.toml --only lock,design,bench,coverage,mutants`,
the flow through placement and scan with the floorplan checks (`make ci-flow`),
`signoff run --early` on the placed database, the self-tests of the own target checks
(`make test-checks`) and the bad-input cases of the integration tables (`make test-integration-tables`). The release run rebuilds everything from a clean checkout and runs the full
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
| `make views` | under `build/lse/views`: GDS, LEF abstract, netlist, SPEF at SS, TT and FF, SDC per mode, Liberty model per corner, pin table `lse_pins.csv` and the abstract check `abstract_check.rst` |

A stage reruns only when the content of its inputs changes. `THREADS` (default 8) pins the thread
count. Each stage writes checksums of its netlist and DEF into its summary, with a line after each
step in `checksums.txt`. Two builds of one commit from empty folders give equal checksums at every
checkpoint from synthesis to global route (run d1, `runs/d1_repeatable_build.rst`). Builds up to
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
