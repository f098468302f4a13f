r8: release run 1.0
===================

r8 is the release run: ``make -k signoff`` in a clean checkout of bb22967, from an empty build
folder, at 8 threads, in one part and one commit. It rebuilt every stage from synthesis to the
final database, ran the sign-off command (1.6d) with ``--record``, every own check and the views.
``signoff run signoff/lse.toml --release -D build=build/lse -j 6`` ran on the same build while
the own checks ran. It started at 01:53 and the sign-off verdict came at 06:35.

The route stage shared the machine with a trial of ``signoff run --release`` on r7's database
(below) for its first hour, and took 7,590 s against r7's 5,349 s.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 45,769 cells, 7,052.7 um2, 13,054 flops, no SLVT
   * - placement
     - 45,747 cells, 8,064.1 um2, 13,038 scan flops in 16 chains; 300 s
   * - tree (cts)
     - setup +2.39 ps, hold +1.27 ps on placement estimates; 52,038 cells; 342 s (the same
       figures as r7)
   * - global route
     - setup -3.12 ps (2), hold -0.11 ps (1) on global-route estimates (r7: -1.44 and -10.10);
       0 overflow; 336 s
   * - detailed route
     - markers 18,072 / 2,231 / 1,464 / 54 / 6 / 3 / 3 / 0; DRT 1 h 59 min, 14 h 45 min CPU,
       stage 7,590 s, 29.5 GB; 52,249 cells
   * - routed repair (eco)
     - clock skew trim: register arrivals 240.6 to 328.0 ps at SS (87.4 ps) on the route's
       extraction; 3 trim buffers (2 on ``clock_lift_18_core_clk``, 64 registers, 1 on a leaf net)
       moved the earliest to 265.0 ps on estimates. Before repair: setup -26.60 ps, hold -5.57 ps.
       4 resizes (setup +13.2 ps on placement estimates), 455 hold buffers (hold +8.0 ps on
       estimates); 2,066 nets changed, every signal net routed again from the guides: markers
       18,425 / 2,202 / 1,540 / 59 / 0, DRT 1 h 33 min, 29.2 GB; stage 6,156 s. On its extraction
       after the route: setup -37.10 ps (45 endpoints, ``m_layer0_tdata`` registers), hold +1.18
       ps in both modes; 52,934 cells, 9,010.7 um2
   * - swap
     - 6 setup swaps (four placement buffers and an OR2 on the base layer's output path to SLVT,
       an OAI21 RVT to LVT), 1 register LVT to RVT for hold (``plane_word[348]``); setup +3.03 ps,
       hold +2.14 ps in both modes on the routed repair's extraction; no footprint changed, no net
       lost its wires; 378 s
   * - final
     - fill, GDS, netlist, extraction; 152 s

The routed repair's setup figure on placement estimates (+13.2 ps) and its routed result (-37.1
ps) lie 50 ps apart on the base layer's output registers; the swap stage closed the gap.

Verdict
-------

The command printed::

    PASS  slack        36 of 36 items passed, 621 s
    SIGNOFF PASS lse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and, with ``--release``::

    PASS  slack        36 of 36 items passed, 783 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report says ``"verdict": "PASS", "release": true``; its figures equal the recorded run's.

.. list-table::
   :header-rows: 1

   * - Figure
     - r7
     - r8
   * - sign-off verdict
     - PASS, 28 checks pass
     - PASS, 28 checks pass
   * - setup, func, SS / TT / FF
     - +5.3 ps / +130.2 / +192.7
     - +3.0 ps / +145.4 / +209.4
   * - hold, FF (both modes) / SS / TT
     - +2.5 ps / +24.6 / +12.5
     - +2.1 ps / +19.4 / +8.6
   * - slew of data pins, worst
     - 319.3 ps at FF (limit 320)
     - 308.4 ps at FF, ``u_read.u_base_packer.u_fifo.g_entry[3].entry[42]/SE``
   * - ``core_clk`` port skew (limit 50 ps), ``fabric_clk`` (limit 200 ps), clock-pin slew
     - 44.5 ps, 65.6 ps, 47.4 ps
     - 26.2 ps, 65.5 ps, 47.5 ps
   * - routed cells, area, SLVT
     - 52,925, 9,010.1 um2, 3.8%
     - 52,934, 9,010.7 um2, 3.8%
   * - power at TT, macros
     - 103.8 mW, 83.8 mW
     - 103.8 mW, 83.8 mW
   * - IR drop (sign-off)
     - 1.65%
     - 1.69% (11.8 mV)
   * - wire length
     - 527,940 um
     - 527,707 um, 629,177 vias

Own checks
----------

Every own check of ``make -k signoff`` read r8's final database, with sign-off's extraction where
it needs one. The lines as printed::

    audit_cells: PASS no banned instances in 9 inputs
    PASS utilization: 51.26 % (band 51 to 53 %)
    check_floorplan: PASS
    PASS scan: 16 chains of 814 to 815 flops (0.12 %), 16 synchronizer flops outside
    check_slvt: PASS SLVT share at most 3.8 % in 1 inputs, limit 32 %
    PASS insertion: 328.7 ps within the 350 ps limit
    PASS skew: 64.9 ps within the 80 ps limit
    check_clock: PASS 4 items
    test-checks: 9 passed, 0 failed
    scan_shift: PASS 16 chains shift 814 to 815 cycles with the expected polarity and no unknown at scan_out (1694 cycles, seed 1)
    check_chain_order: PASS 16 chains in the order of build/lse/cts/scan_chains.txt
    scan_skew: PASS 7 items at a fabric_clk skew of +-4500 ps
    ir_drop: PASS VDD worst drop 11.04 mV (1.58% of 0.700 V, limit 3%) at PHY_EDGE_ROW_595_2_Left_1223 (19.1700, 162.2700)
    ir_drop: PASS VSS worst drop 10.20 mV (1.46% of 0.700 V, limit 3%) at FILLER_596_326 (19.2780, 162.5400)
    reset_xcheck: PASS no unknown control output after minimum-length resets and traffic

The clock check reads: insertion 328.7 ps latest at ``u_read.u_base_packer.g_base.buffer[442]/CLK``
(300.3 ps mean), skew 64.9 ps with the earliest register ``group_counts[1]/CLK`` at 263.9 ps; the
SRAMs' 18 clock pins lie at 254.7 to 310.3 ps and are not in the figures. Each self-test case
(bypassed chain element, swapped chain file, 6,000 ps shift skew, corner feed, the SLVT and clock
cases of ``test-checks``, the glitch reset) failed as it must. The IR stand-in again reports 75
nets without parasitics in sign-off's TT extraction.

Views
-----

``make views`` (the last target of ``make -k signoff``) built every view under
``build/lse/views`` from the final database and sign-off's extraction: GDS, netlist, LEF
abstract, SPEF at SS, TT and FF, the SDC of each mode, the Liberty model at each corner (each in
an OpenROAD session of its own, from the functional SDC without the clock ports' driving cell),
the pin table and the abstract check. It printed::

    views_lef: build/lse/views/lse.lef with 572 signal pins, VDD and VSS on M9 (64 shapes), blocked on M1 M2 M3 M4 M5 M6 M7 M8
    pin_table: west M4     131 shapes from   72.588 to   97.548 um
    pin_table: east M4     318 shapes from   54.636 to  115.500 um
    pin_table: south M5    123 shapes from    2.124 to   26.556 um
    pin_table: grid M9      64 shapes from    3.620 to  255.620 um
    abstract_check: PASS every port and clock within 5 ps at SS, FF
    test-abstract-check: the slow abstract failed at FF as expected

``make`` ended with status 0 at 07:03. ``doc/integration_tables.rst`` was generated from this
build with ``make integration-tables RUN_NAME=r8``.

Trial of the release bars on r7
-------------------------------

Before r8 reached its routed repair, ``signoff run signoff/lse.toml --release -D build=build/lse
-j 4`` ran in r7's checkout (a68c8a2) on r7's build, to learn the release bars early. It printed
``SIGNOFF PASS lse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in 3,117
s; with ``--release`` the record check compares the figures and passes. r7 is not the release,
since it spans two commits and missed the own clock skew check.

Not run or not checked
----------------------

- Placement again did not repeat an earlier run exactly: the tree stage's figures equal r7's, but
  global route read hold -0.11 ps where r7 read -10.10 ps. The cause was not looked for.
- The cause was found later (run d1): placement's mirroring followed the order of objects in
  memory, so six cells of one build were mirrored differently in the next.

Clock check with the SRAM clock pins
------------------------------------

The clock check now counts the 18 SRAM clock pins as ``core_clk`` sinks. Run again on r8's final
database with sign-off's SS extraction, with ``scripts/check_clock.tcl`` of a9d2ae3:

.. code-block:: text

    tree       12805 core clock sinks (12787 registers, 18 SRAMs), 0 with no clock buffer ahead
    insertion  328.7 ps latest at u_read.u_base_packer.g_base.buffer[442]/CLK, 300.2 ps mean
    skew       74.1 ps, earliest 254.7 ps at u_plane_sram[0].u_macro/clk
    registers  263.9 to 328.7 ps, skew 64.9 ps
    srams      254.7 to 310.3 ps
    PASS skew: 74.1 ps within the 80 ps limit

Sign-off's own ``clock_skew_ns`` figure of r8 is 77.8 ps, the largest spread over both clocks,
both modes and every corner. ``doc/integration_tables.rst`` was generated again from r8's build
folder with this output in place of the check's earlier one.
