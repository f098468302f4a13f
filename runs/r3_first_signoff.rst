r3: first routed database and full sign-off run
===============================================

The placement of p4 was taken to a routed database and GDS, and ``signoff run`` was run on it in
full. The clock tree and global route come from commit 633f267 with ``ROUTE_ADJUSTMENT`` set to
0.25 on every layer (the default since 2b8e394), the detailed route from the same commit's
``flow/route.tcl``, and fill and stream from commit 2b8e394 with ``FINAL_FROM=build/lse/route``.
Its clock tree is the older one, which c2 has since replaced. The routed repair stage was
written during this run and was tried on it afterwards (run e1).

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After global route and repair
   * - ``core_clk`` setup, func, SS
     - +2.0 ps
     - -24.5 ps before repair, -5.9 ps after (20 endpoints, TNS -51.6 ps)
   * - ``core_clk`` hold, FF
     - +0.6 ps
     - -9.3 ps before repair, -1.3 ps after (1 endpoint)
   * - ``fabric_clk`` setup, func, SS
     - +1,408 ps
     - +1,395 ps
   * - insertion, latest / mean, skew, SS
     - 493.9 / 419.4 ps, 102.0 ps
     -
   * - overflow, usage of M2 / M3 / M4
     -
     - 0, 33.2% / 30.5% / 29.5%
   * - cells, area, SLVT
     - 55,486, 9,172.9 um2, 5.1%
     - 56,298, 9,232.6 um2, 5.0%

Detailed route
--------------

At 8 threads the router took 29.5, 42.1, 28.6 and 15.5 minutes for its first four iterations,
with 20,587, 3,137, 1,764 and 42 violations after them, and 7 after the fifth. The last three
stayed through the remaining iterations to the limit of 64 (2 h 21 min in all, 28.7 GB peak).
The first iterations were slower while other runs shared the machine.

They are ``Rect Only`` markers on M5 on ``core_clk`` at its pin, where the trunk's double-width
rule makes jogs that are not plain rectangles, and three more on the trunk's first net on M4
were mended on the way::

    violation type: Rect Only
        srcs: net:core_clk
        bbox = (2.1120, 0.1600) - (2.1360, 0.2080) on Layer M5

The routed repair stage now takes the rule off every net that the router leaves with a
violation and routes it again.

Finish and stream
-----------------

Fill placed 716,897 filler cells. The GDS streamed with every LEF found, and the audit found no
banned instance in any checkpoint (synthesis, placement DEF, clock tree, global and detailed
route databases, final netlist and GDS). The own checks on the final database:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_floorplan.tcl`` on the final database
     - PASS: core 257.58 x 171.72 um (3:2), utilization 51.76%, macros, keep-outs, pins, 16
       chains of 814 to 815 flops (0.12%), routing layers
   * - ``check_slvt.py``
     - PASS: 5.0% SLVT
   * - ``check_clock.tcl`` on sign-off's SS extraction
     - FAIL: insertion 460.2 ps (limit 350), skew 96.3 ps (limit 80)
   * - ``make test-scan-shift``
     - PASS: the bypassed chain fails, then all 16 chains shift 814 to 815 cycles with the
       expected polarity and no unknown bit
   * - ``audit_cells.py``
     - PASS: 0 banned instances in 7 checkpoints
   * - ``ir_drop.tcl`` with sign-off's TT extraction and activity
     - PASS: VDD 11.77 mV (1.68%) near the north edge at (190.3, 155.3) um, VSS 10.15 mV (1.45%)
       at plane macro 4; 51.74 mW in all at TT with 1.8 mW for each SRAM; 74 nets had no
       parasitics

Sign-off
--------

``signoff run signoff/lse.toml --record`` (1.6d, 8 jobs, 19 minutes) on the final database and
GDS gave SIGNOFF FAIL: 20 checks passed, 8 failed, 6 not applicable::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 25 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 152 s
    PASS  equiv        6 of 6 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 170 s
    PASS  grid         7 of 7 items passed, 268 s
    PASS  bench        16 of 16 items passed, 298 s
    PASS  crossings    7 of 7 items passed, 303 s
    PASS  lvs          7 of 7 items passed, 446 s
    PASS  rtl          6 of 6 items passed, 496 s
    FAIL  parasitics   0 of 3 items passed, 529 s
    FAIL  electrical   7 of 13 items passed, 529 s
    FAIL  slack        29 of 36 items passed, 530 s
    PASS  corners      11 of 11 items passed, 530 s
    ERROR power        0 of 1 items passed, 539 s
    ERROR ir           0 of 1 items passed, 539 s
    PASS  macros       11 of 11 items passed, 684 s
    PASS  gatesim      24 of 24 items passed, 716 s
    PASS  constrained  19 of 19 items passed, 857 s
    PASS  exceptions   3 of 3 items passed, 857 s
    FAIL  clocks       11 of 16 items passed, 857 s
    PASS  sdc          21 of 21 items passed, 858 s
    FAIL  drc          3 of 4 items passed, 1052 s
    FAIL  routing      5 of 6 items passed, 1132 s
    PASS  mutants      2 of 2 items passed, 1156 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lse (not signed off): 20 passed; failed: routing, power, ir, drc, parasitics, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures went to ``runs/signoff.csv``. Every failing item is in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func
     - -40.7 ps (73 endpoints, TNS -940 ps)
     - +115.6 ps
     - +164.9 ps
   * - hold, func
     - -0.1 ps (1)
     - -4.3 ps (1)
     - -11.7 ps (23, TNS -40.6 ps)
   * - setup, shift
     - +4,656 ps
     - +4,700 ps
     - +4,723 ps
   * - hold, shift
     - -0.1 ps (1)
     - -4.3 ps (1)
     - -11.7 ps (23)
   * - mean ``core_clk`` arrival at the registers
     - 369 ps
     - 290 ps
     - 249 ps

Per clock, from the timing reports of ``make final`` on the flow's own extraction, which gave
the same worst core_clk paths as sign-off (setup at SS, hold at FF):

.. list-table::
   :header-rows: 1

   * - Mode, clock
     - Setup WNS, TNS
     - Hold WNS, TNS
   * - func, ``core_clk``
     - -40.66 ps, -940.3 ps (73)
     - -11.65 ps, -45.9 ps (23)
   * - func, ``fabric_clk``
     - +1,456.59 ps
     - -0.28 ps, -0.5 ps (2)
   * - shift, ``core_clk``
     - +4,669.45 ps
     - -11.65 ps, -45.9 ps (23)
   * - shift, ``fabric_clk``
     - +4,656.38 ps
     - -0.28 ps, -0.5 ps (2)

The causes, as far as they were read:

- Setup: every miss ends at an ``m_layer*_tdata`` port register of the base packer, whose clock
  arrives late in this tree while the port budget counts from the mean arrival.
- Hold: scan inputs of the base packer's payload buffer, fed from ``lane_bits``. The repair after
  global route already left one endpoint at -1.3 ps, and the extracted wires took 23 below zero.
- Clock slew: ``scan_lockup_15`` and ten other clock pins hang on long unbuffered wires of this
  tree (171.6 ps at TT, limit 60 ps).
- Port skew: ``u_core_reset_sync.stage2`` takes ``core_rst_n`` and arrives 61.9 ps after the mean
  (limit 50 ps).
- Electrical slew: ``scan_en`` is held low by case analysis in functional repair, so the slew of
  its own tree to the SE pins was never repaired (worst 369 ps, limit 320 ps).
- Routing and DRC: the trunk's double-width rule (Rect Only on M5 at the pin, M4.W.3 on the
  trunk). The clock-tree stage now uses double spacing only.
- Parasitics, power and IR: the 256 ``m_layer*_tdata`` port nets lose their inner nodes when the
  SPEF is read (``pin m_layer0_tdata[1]:6 not found``). OpenROAD reading its own extraction of the
  routed database in the repair stage shows the same warnings. Other port nets of the same shape
  are read. The cause has not been found, so power and static IR drop were not judged by the
  sign-off command, and ``scripts/ir_drop.tcl`` stands in for the drop.

Not applied to r3: the routed repair stage, which was written during this run.
