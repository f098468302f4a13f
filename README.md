# Ruddy-LSE

Ruddy-LSE is the layered slice encoder of a 60 GHz wireless display transmitter. It takes a slice
of 8,192 quantized coefficients every 1,024 cycles on a 128-bit AXI4-Stream, splits it into bit
planes held in sixteen SRAMs, measures how many bits each precinct of 512 coefficients needs down
to each plane, and cuts every precinct into four layers of decreasing protection. The base layer
has a fixed size set over AHB-Lite, and three refinement layers follow byte budgets that the MAC
sends on a rate link. Each layer leaves on its own 64-bit AXI4-Stream. The block is one flat level,
`lse`, on ASAP7 at 1.0 GHz, built with the fab's approved cell list.

![Routed block, run r4](runs/routed_layout.png)

The picture shows the routed block of run r4: plane macros 15 to 8 along the north edge and 7 to
0 along the south edge in facing pairs, the size table and the count memory at the east ends, and
the logic in the central band, densest by the east-edge pins.

## Targets and results

The block is **not signed off**. The latest full run, r4, gives SIGNOFF FAIL: 20 checks pass,
routing, drc, clocks and record fail, and power, ir, parasitics, slack and electrical are open
in `signoff/pending`. Each figure names its run; the runs table (`runs/runs.rst`) gives each
run's commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1,024 cycles per slice | 1,024 | signoff bench, r4 |
| Cells | about 50,000 | 45,794 synthesized at OUT_FIFO_DEPTH 16 (45,769 with the register names of e91707b); 55,382 routed, with the clock tree and hold buffers | r3, r4 |
| Banned cell instances | 0 | 0 in 7 checkpoints and the GDS | `audit_cells.py`, r4 |
| SLVT share | at most 32% | 3.7% | `check_slvt.py`, r4 |
| Setup, `core_clk`, func, SS | met | -0.13 ps, 1 endpoint (`m_layer2_tready` to `m_layer2_tdata[41]`) | signoff, r4 |
| Hold, func, FF | met | -8.8 ps, 95 endpoints at SRAM data inputs | signoff, r4 |
| Hold, shift, FF | met | -10.1 ps, 306 endpoints, counter snapshot to `counter_copy` | signoff, r4 |
| Clock insertion delay | at most 350 ps | 321.0 ps at SS, extracted | `check_clock.tcl`, r4 |
| Clock skew | at most 80 ps | 66.2 ps at SS, extracted | `check_clock.tcl`, r4 |
| Clock port skew, clock-pin slew | 50 ps, 60 ps | port skew met; clock-pin slew 69.0 ps at `beat_index[5]` | signoff, r4 |
| SE and SI slew | 320 ps | up to 371 ps at FF, 56 to 74 pins | signoff, r4 |
| Outline, utilization | 3:2, long side east-west, 52% | die 260.82 x 174.96 um, core 257.58 x 171.72 um, 51.67% | `check_floorplan.tcl`, r4 |
| Scan | 16 chains within 2%, shifting | 814 to 815 flops (0.12%); every chain shifts in simulation | `check_floorplan.tcl`, `test-scan-shift`, r4 |
| Shift across the clock boundary | positive slack at the allowed skew | setup +235.0 ps, hold +531.7 ps | `test-scan-skew`, r4 |
| Routing and DRC | no marker | 0 router markers; 1 V1.S.2 DRC marker in the sampled windows | signoff, r4 |
| Power at TT | (reported) | 51.6 mW with 1.8 mW for each SRAM, from sign-off's activity of the sustained workload; sign-off's own power check has not run | `ir_drop.tcl`, r4 |
| Static IR drop | at most 3% per rail | VDD 1.60% (11.2 mV), VSS 1.45% (10.2 mV) with the own stand-in; sign-off's check has not run | `ir_drop.tcl`, r4 |
| Equivalence, RTL match, gate simulation, LVS, crossings | pass | pass | signoff, r4 |
| Coverage, mutants | signoff's bars | pass | signoff, r4 |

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
both modes, the flow from synthesis to GDS, clock insertion and skew on the routed tree, the
own checks (cell audit, SLVT share, clock insertion and skew, floorplan and scan chains, scan
shift simulation, chain order, shift skew, static IR drop), each seen to fail on a bad input,
and the chip-integration views (`make views`, `doc/integration.rst`).

Open (each sign-off miss stands in `signoff/pending` with its figure):
- Hold at FF on r4: SRAM data inputs (-8.8 ps) and, in shift, the counter snapshot into
  `counter_copy` (-10.1 ps). Setup is 0.13 ps short at one endpoint. They are left to the routed
  repair stage (`make eco`), which has not yet run on a routed database.
- SE and SI slew up to 371 ps (limit 320): design-rule repair now keeps a 20% margin, not yet
  routed.
- Clock-pin slew at eleven beat-counter registers (69.0 ps, limit 60): the tree stage now moves
  such pins to a buffer of their own, not yet routed.
- The 256 `m_layer*_tdata` port nets lose their inner nodes when the SPEF is read, because their
  registers were named exactly like the port bits. Synthesis names them apart since commit
  e91707b; r4's netlist predates it, so sign-off's parasitics, power and IR checks have not run.
  `scripts/ir_drop.tcl` stands in for the drop.
- One V1.S.2 DRC marker and the long detailed route (2 h 2 min, 20,515 markers after the first
  iteration in r4).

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
