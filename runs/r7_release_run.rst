r7: release run with the routed repair and the swap stage
==========================================================

r7 is ``make -k signoff`` from an empty build folder, at 8 threads, in three parts:

1. At bb4db58, from synthesis through the routed repair (``flow/eco.tcl`` with the full detailed
   route from the guides, margins 10/8 ps, no clock skew trim). Its final stage and a sign-off run
   on the routed repair's database followed (part 1, below).
2. At 4c1395f, the swap stage (``flow/swap.tcl``, first version) on part 1's routed repair, then
   final and sign-off. Stopped after sign-off (part 2, below).
3. At a68c8a2, the swap stage as it stands, final, sign-off with ``--record``, own checks and
   views (part 3, the figures of this record).

4c1395f, e3b9855 and a68c8a2 are bb4db58 plus the swap stage (the same ``flow/swap.tcl`` and
``flow/routed.tcl`` as main at 72d7649) and the pending list emptied; they keep bb4db58's routed
repair, so make kept every stage up to it. They are merged into main's history without their
content. The clock skew trim of the routed repair (d7e9264) is not in r7.

Placement did not repeat r6 exactly: with the same stage inputs and 8 threads, r7's global route
read hold -10.1 ps (41 endpoints) where r6's read -0.1 ps, and the placement databases differ.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - tree (cts)
     - setup +2.39 ps, hold +1.27 ps on placement estimates; 52,036 cells; 278 s
   * - global route
     - setup -1.44 ps (3), hold -10.10 ps (41) on global-route estimates; 0 overflow; 197 s
   * - detailed route
     - markers 18,252 / 2,341 / 1,551 / 25 / 6 / 5 / 5 / 0; DRT 1 h 26 min, 10 h 54 min CPU,
       stage 5,349 s, 28.3 GB; 52,241 cells
   * - routed repair (eco)
     - on its extraction of the route: setup -16.36 ps, hold -11.15 ps (func), -11.15 (shift);
       7 resizes (setup +10.55 ps on estimates), 684 hold buffers (hold +8.0 ps on estimates);
       1,398 nets changed, every signal net unwired and routed again from the guides: markers
       18,604 / 2,408 / 1,493 / 34 / 0, DRT 1 h 27 min, 29.5 GB; stage 5,723 s. On its
       extraction after the route: setup -2.55 ps (3 endpoints), hold -3.73 ps (2 endpoints, plane
       words to SRAM write data) in both modes; 52,925 cells, 9,010.1 um2
   * - swap
     - 2 setup swaps to SLVT (placement buffers on the read pointer's fanout), 5 registers to RVT
       for hold; setup +5.04 ps, hold +2.53 ps in both modes on the routed repair's extraction;
       no footprint changed, no net lost its wires; 309 s

Part 1: sign-off of the routed repair alone
-------------------------------------------

SIGNOFF OPEN, 27 passed, only slack open: setup/func/SS -2.549 ps (3 of 27,742 endpoints),
hold/func/FF and hold/shift/FF -3.731 ps (``plane_word[348]`` to ``u_plane_sram[5]`` write data).
Sign-off's figures equal the routed repair's own extraction.

Part 2: the first swap stage
----------------------------

Its setup swaps used the resizer (``repair_timing -sequence vt_swap``). Sign-off passed slack
but failed ``lvs`` (18 of 54,527 nets open) and ``parasitics`` (the same 18 nets without
parasitics): the resizer's swap of six cells had destroyed the wires of their 18 nets. The
stage now swaps with ``swapMaster`` alone and stops if any net loses its wires (e3b9855).

Part 3: verdict
---------------

The sign-off command (1.6d) ran with ``--record`` and wrote ``runs/signoff.csv``. It printed::

    PASS  slack        36 of 36 items passed, 710 s
    SIGNOFF PASS lse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
     - r7
   * - sign-off verdict
     - OPEN, 27 checks pass, only slack open
     - PASS, 28 checks pass
   * - setup, func, SS / TT / FF
     - -20.9 ps / +140.3 / +202.0
     - +5.3 ps / +130.2 / +192.7
   * - hold, FF (both modes) / SS / TT
     - -8.3 ps / +16.5 / +4.4
     - +2.5 ps / +24.6 / +12.5
   * - slew of data pins, worst
     - 310.1 ps at FF
     - 319.3 ps at FF (limit 320), a scan-enable pin
   * - clock port skew, clock-pin slew
     - 44.4 ps, 48.0 ps
     - 44.5 ps, 47.4 ps
   * - routed cells, area, SLVT
     - 52,248, 8,960.5 um2, 3.9%
     - 52,925, 9,010.1 um2, 3.8%
   * - power at TT, macros
     - 103.7 mW, 83.8 mW
     - 103.8 mW, 83.8 mW
   * - IR drop (sign-off)
     - 1.69%
     - 1.65%

``signoff run --release`` was not run: the run spans two commits, and the own clock skew check
misses (below).

Own checks
----------

Every own check of ``make -k signoff`` at a68c8a2 read r7's final database, with sign-off's
extraction where it needs one. The lines as printed::

    audit_cells: PASS no banned instances in 9 inputs
    check_floorplan: PASS (utilization 51.26 %)
    PASS scan: 16 chains of 814 to 815 flops (0.12 %), 16 synchronizer flops outside
    check_slvt: PASS SLVT share at most 3.8 % in 1 inputs, limit 32 %
    PASS insertion: 332.6 ps within the 350 ps limit
    FAIL skew: 82.4 ps over the 80 ps limit
    check_clock: FAIL 1 of 4 items
    test-checks: 9 passed, 0 failed
    scan_shift: PASS 16 chains shift 814 to 815 cycles with the expected polarity and no unknown at scan_out (1694 cycles, seed 1)
    check_chain_order: PASS 16 chains in the order of build/lse/cts/scan_chains.txt
    scan_skew: PASS 7 items at a fabric_clk skew of +-4500 ps

    ir_drop: PASS VDD worst drop 10.83 mV (1.55% of 0.700 V, limit 3%) at hold7259 (87.3450, 160.6500)
    ir_drop: PASS VSS worst drop 10.16 mV (1.45% of 0.700 V, limit 3%) at u_plane_sram\[4\].u_macro (121.4360, 22.4160)
    reset_xcheck: PASS no unknown control output after minimum-length resets and traffic

Each self-test case (bypassed chain element, swapped chain file, 6,000 ps shift skew, corner
feed) failed as it must. The IR stand-in again reports 75 nets without parasitics in sign-off's
TT extraction. The views (``make views``) and the abstract check were still running when this
record was written, and their r7 results are not recorded here (r6's passed).
The skew runs from ``plane_word[972]/CLK`` (250.2 ps, plane lane 15's branch behind its lift
buffer) to ``u_read.u_base_packer.g_base.buffer[408]/CLK`` (332.6 ps). The routed repair's skew
trim (d7e9264), which delays such branches, is not in r7.

Not run or not checked
----------------------

- ``signoff run --release``.
- The clock skew trim and the placement-estimate repair of d7e9264 have been run on r6's database
  up to the detailed route only, not routed or signed off.
- Placement did not repeat between r6 and r7 at the same inputs and thread count; the cause was
  not looked for.
