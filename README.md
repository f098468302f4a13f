# Ruddy-LSE

Ruddy-LSE is the layered slice encoder of a 60 GHz wireless display transmitter. It takes a slice
of 8,192 quantized coefficients every 1,024 cycles on a 128-bit AXI4-Stream, splits it into bit
planes held in sixteen SRAMs, measures how many bits each precinct of 512 coefficients needs down
to each plane, and cuts every precinct into four layers of decreasing protection. The base layer
has a fixed size set over AHB-Lite, and three refinement layers follow byte budgets that the MAC
sends on a rate link. Each layer leaves on its own 64-bit AXI4-Stream. The block is one flat level,
`lse`, on ASAP7 at 1.0 GHz, built with the fab's approved cell list.

![Routed block, run r3](runs/routed_layout.png)

The picture shows the routed block of run r3: plane macros 15 to 8 along the north edge and 7 to
0 along the south edge in facing pairs, the size table and the count memory at the east ends, and
the packers and FIFOs by the east-edge pins.

## Targets and results

The block is **not signed off**. The first full `signoff run` (run r3) gives SIGNOFF FAIL: 20 checks pass and 8 fail (routing, drc, parasitics, power, ir, slack, clocks, electrical), every miss listed in `signoff/pending`. Figures come from the run named, whose commit the
runs table gives (`runs/runs.rst`). Run r3 is the first routed database: its clock tree is the
older one, so its insertion delay misses; run c2 has the current clock-tree stage, which is not
routed yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1,024 cycles per slice | 1,024 | signoff bench, r3 |
| Cells | about 50,000 | 45,794 synthesized at OUT_FIFO_DEPTH 16; 56,298 routed, with the clock tree and hold buffers | s1, r3 |
| Banned cell instances | 0 | 0 in every checkpoint netlist and database and in the GDS | audit, r3 |
| SLVT share | at most 32% | 5.0% routed (r3); 3.7% with the current tree (c2) | `check_slvt.py`, r3 |
| Setup, `core_clk`, func, SS | met | -40.7 ps, 73 endpoints, at the `m_layer*_tdata` port registers | signoff, r3 |
| Setup, func, TT and FF | met | +115.6 ps and +164.9 ps | signoff, r3 |
| Setup, shift, SS | met | +4,656 ps | signoff, r3 |
| Hold, func and shift, FF | met | `core_clk` -11.7 ps, 23 endpoints on base-packer scan inputs; `fabric_clk` -0.3 ps, 2 endpoints | signoff and `make final`, r3 |
| Setup, `fabric_clk`, SS | met | +1,456.6 ps func, +4,656.4 ps shift | `make final`, r3 |
| Clock insertion delay | at most 350 ps | 460.2 ps extracted (r3); 347.7 ps on placement estimates (c2) | `check_clock.tcl` |
| Clock skew | at most 80 ps | 96.3 ps extracted (r3); 59.2 ps on placement estimates (c2) | `check_clock.tcl` |
| Outline, utilization | 3:2, long side east-west, 52% | core 257.58 x 171.72 um, 51.76% | `check_floorplan.tcl`, r3 |
| Scan | 16 chains within 2%, shifting | 814 to 815 flops (0.12%); every chain shifts in simulation | `check_floorplan.tcl`, `test-scan-shift`, r3 |
| Routing and DRC | no marker | 3 router markers and 4 DRC markers, all from the trunk's former double-width rule | signoff, r3 |
| Static IR drop | at most 3% per rail | VDD 1.68% (11.8 mV), VSS 1.45% (10.2 mV) with the own stand-in, 51.7 mW at TT; sign-off's own check stopped (see Open) | `ir_drop.tcl`, r3 |
| Equivalence, gate simulation, LVS, crossings | pass | pass | signoff, r3 |
| Coverage | 90% lines and branches | 100% and 100% | signoff, r3 |
| Mutants | signoff's bars | 93.3% caught, 80.0% of control mutants, 5 survivors | signoff, r3 |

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
both modes, the flow from synthesis to GDS,
the own checks (cell audit, SLVT share, clock insertion and skew, floorplan and scan chains, scan
shift simulation, static IR drop), each seen to fail on a bad input, and the first full sign-off run.

Open (each miss stands in `signoff/pending` with its figure):
- Timing on r3: setup at the `m_layer*_tdata` port registers (-40.7 ps), hold at FF (-11.7 ps),
  the slew of the `scan_en` tree at SE pins, clock-pin slew at the lockup flop and the reset
  synchronizer's port skew. The routed repair stage (`make eco`) met setup and hold on r3's extraction
  (run e1), but its incremental detailed route broke down (868,466 markers) and was stopped, so
  it is not usable yet.
- Clock insertion and skew on the routed r3 tree (460.2 ps, 96.3 ps). The clock-tree stage of
  run c2 meets both on placement estimates with 2.3 ps to spare on insertion, but is not routed.
- The trunk's former double-width rule left 3 router and 4 DRC markers. It is now spacing only.
- The 256 `m_layer*_tdata` port nets lose their inner nodes when the extracted SPEF is read, so
  sign-off's parasitics check fails and its power and IR-drop checks stop. The cause is not found.
  `scripts/ir_drop.tcl` stands in for the drop.
- A release run (`make -k signoff`) of the current commit has not been made: the figures above
  are from r3, whose clock tree and global route predate this commit.

There is one level, so no flat timing across a hierarchy is needed.

## Use

The test command, which CI runs:

    make test

It runs the cell-audit self-test, the four-state reset check in Icarus
(`scripts/reset_xcheck.sh`), `signoff run signoff/lse.toml --only lock,design,bench,coverage,mutants`,
the flow through placement and scan with the floorplan checks (`make ci-flow`),
`signoff run --early` on the placed database, and the self-tests of the own target checks
(`make test-checks`). The release run rebuilds everything from a clean checkout and runs the full
sign-off, every own check and the views:

    make -k signoff

`BUILD` and `SIGNOFF_OUT` move a run to other folders (`make -k signoff BUILD=build/lse5
SIGNOFF_OUT=build/signoff5`), so that two runs can share a checkout.

| Target | Result |
|---|---|
| `make cells` | the approved cell list and don't-use list under `build/lse/cells` |
| `make synth` | `build/lse/synth/lse.v` |
| `make floorplan`, `pdn`, `place`, `cts`, `groute`, `route`, `eco`, `final` | checkpoints under `build/lse/STAGE` |
| `make check-floorplan` | floorplan, pin, macro and scan-chain checks on the placed database |
| `make audit` | banned-cell count on every checkpoint and the GDS |
| `make check-slvt`, `make check-clock` | SLVT share and core clock insertion and skew on the final database |
| `make test-scan-shift` | scan shift simulation through every chain, after a case that must fail |
| `make check-chain-order`, `make test-chain-order` | every scan chain traced through the netlist against the chain file |
| `make scan-skew`, `make test-scan-skew` | shift timing across the clock boundary with `fabric_clk` moved by the allowed skew |
| `make ir-drop`, `make test-ir-drop` | static IR drop at the bump feed points, on the final database |
| `make signoff-run` | `signoff run signoff/lse.toml --record` on the final database and GDS |
| `make views` | under `build/lse/views`: GDS, LEF abstract, netlist, SPEF at SS, TT and FF, SDC per mode, Liberty model per corner, pin table `lse_pins.csv` and the abstract check `abstract_check.rst` |

A stage reruns only when the content of its inputs changes. `THREADS` (default 8) pins the thread
count, so results repeat exactly.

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
