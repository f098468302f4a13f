# Ruddy-LSE

Ruddy-LSE is the layered slice encoder of a 60 GHz wireless display transmitter. It takes a slice
of 8,192 quantized coefficients every 1,024 cycles on a 128-bit AXI4-Stream, splits it into bit
planes held in sixteen SRAMs, measures how many bits each precinct of 512 coefficients needs down
to each plane, and cuts every precinct into four layers of decreasing protection. The base layer
has a fixed size set over AHB-Lite, and three refinement layers follow byte budgets that the MAC
sends on a rate link. Each layer leaves on its own 64-bit AXI4-Stream. The block is one flat level,
`lse`, on ASAP7 at 1.0 GHz, built with the fab's approved cell list.

![Placed block, run p4](runs/placed_layout.png)

The picture shows run p4 after placement: plane macros 15 to 8 along the north edge and 7 to 0
along the south edge in facing pairs, the size table and the count memory at the east ends, and
the packers and FIFOs by the east-edge pins.

## Targets and results

Figures come from the run named, at the commit that the runs table gives (`runs/runs.rst`). The
block is not signed off: detailed routing has not converged yet, so there is no routed database,
GDS or full `signoff run`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1,024 cycles per slice | 1,024 | bench `workload` (signoff `bench_slice_cycles`) |
| Cells | about 50,000 | 45,810 at OUT_FIFO_DEPTH 16 (synthesis) | `make synth` at 90223ef, s1 |
| Banned cell instances | 0 | 0 in the synthesized netlist | `make synth` audit |
| SLVT share | at most 32% | 4.2% after the clock tree | r1 |
| Setup, `core_clk` func, SS | met | +1.8 ps after global route and repair | r1 |
| Setup, `fabric_clk` func, SS | met | +1,487 ps after the clock tree | r1 |
| Setup, shift, SS | met | +7,265 ps after the clock tree | r1 |
| Hold, FF | met | met with 5 ps margin after global route (func); shift -0.5 ps after the tree | r1 |
| Clock insertion delay | at most 350 ps | 462 ps | r1 |
| Clock skew | at most 80 ps | 63 ps | r1 |
| Setup, `core_clk` func, SS, placed | met | +11.6 ps | p4 |
| Utilization, outline | 52%, 3:2 | 49.2% placed, 3:2 | p4 |
| Scan | 16 chains within 2% | 16 chains of 815 flops, lockup flop between domains | p2 and 9e34ebe |
| Routing | no violation | global route 0 overflow; detailed route stopped at 15,809 violations | r1 |
| Static IR drop | at most 3% per rail | not yet run | |
| Coverage | 90% lines and branches | 100% and 100% | signoff coverage at 9e2f97f |
| Mutants | 85% and 70% caught | bars met, 7 survivors | signoff mutants at 9e2f97f |

## Status

Closed: the specification and interface, the RTL, the reference model and testbench with coverage
and mutants, the four-state reset check, the cell list and its audit, constraints for both modes,
and the flow through placement and scan with timing met, the clock tree and global route.

Open:
- Detailed routing does not converge (21,230 violations after its first iteration, mostly on M2),
  so GDS, the full sign-off run and the IR-drop check are still to come.
- Clock insertion delay is 462 ps against 350 ps. Most of it is below the trunk, behind x1 clock
  gates.
- The scan shift simulation through every chain is not written yet.

There is one level, so no flat timing across a hierarchy is needed.

## Use

The test command, which CI runs:

    make test

It runs the cell-audit self-test, the four-state reset check in Icarus
(`scripts/reset_xcheck.sh`), `signoff run signoff/lse.toml --only lock,design,bench,coverage,mutants`,
the flow through placement and scan with the floorplan checks (`make ci-flow`), and
`signoff run --early` on the placed database. Other targets:

| Target | Result |
|---|---|
| `make cells` | the approved cell list and don't-use list under `build/lse/cells` |
| `make synth` | `build/lse/synth/lse.v` |
| `make floorplan`, `make pdn`, `make place`, `make cts`, `make route`, `make final` | checkpoints under `build/lse/STAGE` |
| `make check-floorplan` | floorplan, pin, macro and scan-chain checks on the placed database |
| `make audit` | banned-cell count on every checkpoint |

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
- `doc/verification.rst`: the testbench and its runs
- `doc/flow_synthesis.rst`, `doc/flow_physical.rst`, `doc/flow_backend.rst`: the flow
