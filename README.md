# Ruddy-LSE

Ruddy-LSE is the layered slice encoder of a 60 GHz wireless display transmitter. It takes a slice
of 8,192 quantized coefficients every 1,024 cycles on a 128-bit AXI4-Stream, splits it into bit
planes held in sixteen SRAMs, measures how many bits each precinct of 512 coefficients needs down
to each plane, and cuts every precinct into four layers of decreasing protection. The base layer
has a fixed size set over AHB-Lite, and three refinement layers follow byte budgets that the MAC
sends on a rate link. Each layer leaves on its own 64-bit AXI4-Stream. The block is one flat level,
`lse`, on ASAP7 at 1.0 GHz, built with the fab's approved cell list.

![Placed block, run p2](runs/placed_layout.png)

The picture shows run p2 after placement: plane macros 15 to 8 along the north edge and 7 to 0
along the south edge in facing pairs, the size table and the count memory at the east ends, and
the packers and FIFOs by the east-edge pins.

## Targets and results

Figures come from the run named, at the commit that the runs table gives (`runs/runs.rst`). The
block is not signed off: it has not yet been routed, and no full `signoff run` has been made.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 1,024 cycles per slice | 1,024 | bench `workload` (signoff `bench_slice_cycles`) |
| Cells | about 50,000 | 44,938 at OUT_FIFO_DEPTH 16 | s1 |
| Banned cell instances | 0 | 0 in the synthesized netlist | s1, `make audit` |
| SLVT share | at most 32% | 0% after synthesis | s1 |
| Setup, `core_clk` func, SS | met | +20.1 ps after placement | p2 |
| Setup, `fabric_clk` func, SS | met | +1,472 ps after placement | p2 |
| Setup, shift, SS | met | +7,413 ps after placement | p2 |
| Hold, SS and FF | met | not yet analysed | |
| Clock insertion delay | at most 350 ps | 427 ps (trial tree) | t1 |
| Clock skew | at most 80 ps | 128 to 162 ps (trial tree) | t1 |
| Utilization, outline | 52%, 3:2 | 49.4% placed, 253.5 x 170.1 um die | p2 |
| Scan | 16 chains within 2% | 16 chains of 815 to 816 flops | p2 |
| Static IR drop | at most 3% per rail | not yet run | |

## Status

Closed: the specification and interface, the RTL, the reference model and testbench, the cell
list and its audit, constraints for both modes, and the flow through placement and scan, with
timing met at placement.

Open:
- The testbench run `backpressure` fails (listed in `tb/pending`): a base packet stops short of
  BASE_SIZE while layer 3 is held.
- Clock tree, routing, GDS and the full sign-off run.
- The trial clock tree misses the insertion and skew limits (run t1).
- Mutants and coverage are run by `signoff` but not yet judged against their bars in CI.

There is one level, so no flat timing across a hierarchy is needed.

## Use

The test command, which CI runs:

    make test

It runs the cell-audit self-test, `signoff run signoff/lse.toml --only lock,design,bench,mutants`,
the flow through placement and scan with the floorplan checks (`make ci-flow`), and
`signoff run --early` on the placed database. Other targets:

| Target | Result |
|---|---|
| `make cells` | the approved cell list and don't-use list under `build/lse/cells` |
| `make synth` | `build/lse/synth/lse.v` |
| `make floorplan`, `make pdn`, `make place` | checkpoints under `build/lse/STAGE` |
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
- `doc/flow_synthesis.rst`, `doc/flow_physical.rst`: the flow
