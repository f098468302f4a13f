r10: release run 1.0.1
=======================

r10 is the release run of 1.0.1: ``make -k signoff THREADS=8`` in a clean checkout of 449433d,
from an empty build folder, in one part and one commit. It rebuilt every stage from synthesis to
the final database, ran the sign-off command (1.6d) with ``--record``, every own check and the
views. ``signoff run signoff/lse.toml --release -D build=build/lse -j 6`` ran on the same build
while the own checks ran. ``make`` started at 18:45:47 and ended with status 0 at 21:47:17
(3 h 1 min); the sign-off verdict came at 21:25 and the release verdict at 21:47. The RTL,
reference model and testbench are those of release 1.0.

Run r9 is the second full build of the same flow (stages at 109dcab, c689077 and ef6ff43, whose
stage inputs equal 449433d's; ``runs/r9_full_build.rst``). The comparison below reads the two
build folders.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (r10)
     - Checksums (r10)
     - Against r9
   * - synthesis
     - 45,769 cells, 7,052.7 um2, 13,054 flops, no SLVT
     - netlist ``853bd7a1aef061b2``
     - netlist file equal
   * - floorplan
     - 
     - netlist ``ecc0d6f27501745b``, DEF ``9451af4782bf818d``
     - ``checksums.txt`` equal
   * - pdn
     - 
     - netlist ``ae9f2e868c5055ba``, DEF ``32c3aa19087199f8``
     - ``checksums.txt`` equal
   * - placement
     - 45,747 cells, 8,064.1 um2; 187 s
     - netlist ``ddb88180f71d5936``, DEF ``8742ab7eb3f1d4a9``
     - ``checksums.txt`` equal (every step)
   * - tree (cts)
     - setup +0.48 ps, hold +4.91 ps on placement estimates; 52,038 cells; 296 s
     - netlist ``2095ac21338144d3``, DEF ``b576da020fc9e204``
     - ``checksums.txt`` equal (every step)
   * - global route
     - setup -3.12 ps (3), hold -0.11 ps (1) on global-route estimates; 0 overflow; 227 s
     - netlist ``d7cefc1e1bc976ab``, DEF ``02524778bc501a3b``
     - ``checksums.txt`` equal, guides included
   * - detailed route
     - markers 18,236 / 2,397 / 1,451 / 60 / 3 / 3 / 0; DRT 1 h 27 min 45 s, 11 h 12 min CPU;
       stage 5,474 s, 30.4 GB; 52,248 cells
     - netlist ``d7cefc1e1bc976ab``, DEF ``d976dc56c5feca1a``
     - ``checksums.txt`` equal; the same marker counts after every iteration
   * - routed repair (eco)
     - skew trim: sink arrivals 240.6 to 328.6 ps at SS (88.0 ps) on the route's extraction, 4
       trim buffers (2 on ``clock_lift_18_core_clk``, 1 beside ``u_plane_sram[0]``'s clock pin,
       1 on a leaf net), 263.3 to 328.6 ps after the trim on estimates; 863 cells added (the
       4 trim buffers and 859 hold buffers of the functional-mode hold repair, whose message
       reports 120, see "Cells added by the routed repair"), 52,247
       locked during legalization; 2,754 nets routed, among them 835 whose pins changed and
       1,007 with wires over changed cells; detailed route 18 min 42 s to 0
       markers (4,486 / 208 / 115 / 9 / 0), 27.3 GB, no DRT-1231 stop; stage 1,667 s. Own
       extraction after the route: setup +13.92 ps (before the repair -11.43 ps; the repair's
       own figure before its route +13.49 ps, 16 resizes), hold -0.22 ps,
       1 endpoint (before -6.54 ps func, -7.67 ps shift); 53,111 cells
     - netlist ``a892d0c9ad983980``, DEF ``6ed79f7f09942d0c``
     - ``checksums.txt`` equal
   * - swap
     - 0 setup swaps, 34 hold swaps to slower flavours; setup +13.92 ps, hold +8.00 ps in both
       modes on the routed repair's extraction; 268 s
     - netlist ``95bcf2de99b84f1b``, DEF ``57cce06dc70ef5e4``
     - ``checksums.txt`` equal
   * - final
     - fill (723,568 cells), GDS, netlist, extraction; 53,111 cells, 9,023.6 um2; 122 s
     - netlist ``9ba93852c551d543``, DEF ``b8b11c90d4a88dd4``
     - checksum equal; DEF, netlist and layout picture equal byte for byte; SPEF equal but for
       its ``*DATE`` line; GDS equal by ``strmcmp`` (exit 0), its bytes differing only in the
       time stamps of the library record and 125 structure records

So two full builds of the flow give the same checkpoint at every stage, the detailed route and
the routed repair's route included. No command was found to vary with the thread count pinned.
The detailed-route times differ (r10 5,474 s, r9 7,820 s, when r9 shared the machine with a
sign-off run and a CI rehearsal); the results do not.

Cells added by the routed repair
--------------------------------

The routed repair added 863 cells, all of them buffers. We listed the instances of the route
and eco databases (copies whose checksums equal the build's, read in an OpenROAD session of
their own) and compared the lists: 863 instances of the eco database are not in the route
database, and none went the other way. They are 4 ``BUFx4_ASAP7_75t_SL`` named
``eco_clock_trim_0`` to ``eco_clock_trim_3`` and 859 ``BUFx2_ASAP7_75t_R`` named ``hold11437``
to ``hold12310``, where 15 names of that range are not used. No ``rebuffer``, ``split`` or
``clone`` cell was added. The stage log reads::

    eco: 4 clock trim buffers
    [INFO RSZ-0051] Resized 16 instances: 1 up, 0 up match, 0 down, 15 VT
    [INFO RSZ-0046] Found 728 endpoints with hold violations.
        final |       0 |     120 |            0 |    +0.3% |   8.000 |   0.000 | size_row_data[60]/SI
    [INFO RSZ-0032] Inserted 120 hold buffers.
    [INFO RSZ-0033] No hold violations found.
    Total cells:                     864
    eco: 863 cells added, 52247 locked during legalization

.. list-table::
   :header-rows: 1

   * - Step
     - Log
     - New cells in the eco database
   * - clock skew trim
     - ``eco: 4 clock trim buffers``
     - 4
   * - setup repair, func, SS
     - 16 resizes, 0 inserted buffers in its table
     - 0
   * - hold repair, func, FF
     - ``Inserted 120 hold buffers``, area +0.3% in its table
     - 859
   * - hold repair, shift, FF
     - ``No hold violations found``
     - 0
   * - legalization
     - ``Total cells: 864`` (the 863 new cells and the one sized up)
     - 
   * - route session
     - 
     - 0
   * - stage
     - ``eco: 863 cells added``, 52,248 to 53,111 cells in the summary
     - 863

The shift-mode call found no violation, and no other step of the stage makes ``hold`` cells, so
all 859 hold buffers come from the functional-mode call. Its message and the Buffers column of
its table say 120, but the Area column of the same table matches the database: 859 buffers of
0.0729 um2 are 62.6 um2, or 0.28% of the 22,451 um2 of standard cells and macros in the route
database, where 120 would show as +0.0%. The standard-cell area grew by 63.1 um2. In the tree
and global-route stages the messages do match the database, because their ``Inserted 4276``,
``24``, ``185`` and ``12 hold buffers`` add up to the 4,497 ``hold`` cells of the route
database. r8's routed repair had the same gap, with ``Inserted 455 hold buffers`` against 682
hold buffers in its database (counted the same way, as in run e3) and +0.2% in the area column.
The routed repair's hold buffers are therefore counted in the databases, and its RSZ-0032 figure
is not a cell count.

Verdict
-------

The command printed::

    PASS  slack        36 of 36 items passed, 558 s
    SIGNOFF PASS lse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and, with ``--release``::

    PASS  slack        36 of 36 items passed, 591 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS lse: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report says ``"verdict": "PASS", "release": true``. Every figure of sign-off's report equals
r9's but the RTL simulation's run time (1.64 s against 1.615 s); ``runs/signoff.csv`` as written
by ``--record`` equals r9's. The three extractions of sign-off equal r9's but for their
``*DATE`` lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - r8 (release 1.0)
     - r10 (release 1.0.1)
   * - sign-off verdict
     - PASS, 28 checks pass (29 with ``--release``)
     - PASS, 28 checks pass (29 with ``--release``)
   * - setup, func, SS / TT / FF
     - +3.0 ps / +145.4 / +209.4
     - +13.9 ps / +140.3 / +200.6
   * - hold, func, FF / SS / TT
     - +2.1 ps / +19.4 / +8.6
     - +8.0 ps / +24.1 / +13.0
   * - hold, shift, FF / SS / TT
     - +2.1 ps / +19.4 / +8.6
     - +8.0 ps / +23.6 / +13.0
   * - slew of data pins, worst
     - 308.4 ps at FF
     - 300.2 ps at FF, ``u_read.u_base_packer.u_fifo.u_head_gate.u_icg/SE`` (limit 320)
   * - ``core_clk`` port skew at SS (limit 50 ps), ``fabric_clk`` (limit 200 ps), clock-pin slew
     - 26.2 ps, 65.5 ps, 47.5 ps
     - 25.8 ps, 65.4 ps, 48.1 ps
   * - sign-off's ``clock_skew_ns`` (largest spread over both clocks, modes and corners)
     - 77.8 ps
     - 77.8 ps
   * - routed cells, area, SLVT
     - 52,934, 9,010.7 um2, 3.8%
     - 53,111, 9,023.6 um2, 3.9%
   * - power at TT, macros
     - 103.8 mW, 83.8 mW
     - 103.9 mW, 83.8 mW
   * - IR drop (sign-off)
     - 1.69% (11.8 mV)
     - 1.69% (11.8 mV)
   * - wire length
     - 527,707 um, 629,177 vias
     - 528,024 um, 628,372 vias

The worst setup path at SS and the worst hold path at FF of each mode were read from sign-off's
timing reports by ``scripts/worst_paths.py``, which takes the first path of least slack in each
report:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Corner
     - Start
     - End
     - Slack (ps)
     - Report
   * - func
     - setup
     - SS
     - ``u_read.u_cutter.state[5]/QN``
     - ``u_read.u_cutter.fit[13]/D``
     - +13.9
     - ``timing/func/SS/setup.rpt``
   * - func
     - hold
     - FF
     - ``plane_word[200]/QN``
     - ``plane_word[198]/SI``
     - +8.0
     - ``timing/func/FF/hold.rpt``
   * - shift
     - setup
     - SS
     - ``plane_word[558]/QN``
     - ``scan_lockup_15/D``
     - +4670.3
     - ``timing/shift/SS/setup.rpt``
   * - shift
     - hold
     - FF
     - ``plane_word[200]/QN``
     - ``plane_word[198]/SI``
     - +8.0
     - ``timing/shift/FF/hold.rpt``

The same paths and slacks are named by the slack items of sign-off's ``report.json`` (13.921,
8.001, 4,670.333 and 8.001 ps), and the four reports of the ``--release`` run are equal to these
byte for byte. The setup path runs from the cutter's state register through 15 cells to its fit
register. The hold path is a scan hop from ``plane_word[200]`` straight into the SI pin of
``plane_word[198]``, whose clock comes from another leaf of plane lane 3's gate. A second hop,
``u_read.u_count_buf.g_set[0].g_word[2].stored[62]`` to
``u_read.u_count_buf.g_set[1].g_word[2].stored[62]/SI``, also reads +8.0 ps.
Shift-mode setup has 4.67 ns to spare because shift runs at a 10 ns clock.

Own checks
----------

Every own check of ``make -k signoff`` read r10's final database, with sign-off's extraction
where it needs one. The lines as printed::

    audit_cells: PASS no banned instances in 9 inputs
    PASS utilization: 51.29 % (band 51 to 53 %)
    PASS scan: 16 chains of 814 to 815 flops (0.12 %), 16 synchronizer flops outside
    check_floorplan: PASS
    check_slvt: PASS SLVT share at most 3.9 % in 1 inputs, limit 32 %
    PASS insertion: 331.2 ps within the 350 ps limit
    PASS skew: 66.3 ps within the 80 ps limit
    check_clock: PASS 4 items
    test-checks: 11 passed, 0 failed
    scan_shift: PASS 16 chains shift 814 to 815 cycles with the expected polarity and no unknown at scan_out (1694 cycles, seed 1)
    check_chain_order: PASS 16 chains in the order of build/lse/cts/scan_chains.txt
    scan_skew: PASS 7 items at a fabric_clk skew of +-4500 ps
    ir_drop: PASS VDD worst drop 11.04 mV (1.58% of 0.700 V, limit 3%) at PHY_EDGE_ROW_595_2_Left_1223 (19.1700, 162.2700)
    ir_drop: PASS VSS worst drop 10.21 mV (1.46% of 0.700 V, limit 3%) at FILLER_596_326 (19.2780, 162.5400)
    reset_xcheck: PASS no unknown control output after minimum-length resets and traffic

The clock check counts 12,805 core clock sinks (12,787 registers, 18 SRAMs): insertion 331.2 ps
latest at ``u_read.u_base_packer.g_base.buffer[442]/CLK`` (300.8 ps mean), skew 66.3 ps with the
earliest sink ``u_plane_sram[3].u_macro/clk`` at 264.9 ps; registers 267.3 to 331.2 ps (63.9
ps), SRAM clock pins 264.9 to 309.3 ps. Each bad-input case (bypassed chain element, swapped
chain file, 6,000 ps shift skew, corner feed, the glitch reset, the SLVT and clock cases of
``test-checks``, the slow abstract at FF) failed as it must. The IR stand-in again reports 75
nets without parasitics in sign-off's TT extraction. The same lines came from r9's own checks.

Views
-----

``make views`` built every view under ``build/lse/views`` from the final database and sign-off's
extraction, each Liberty model in a session of its own with one corner loaded. It printed::

    views_lef: build/lse/views/lse.lef with 572 signal pins, VDD and VSS on M9 (64 shapes), blocked on M1 M2 M3 M4 M5 M6 M7 M8
    pin_table: west M4     131 shapes from   72.588 to   97.548 um
    pin_table: east M4     318 shapes from   54.636 to  115.500 um
    pin_table: south M5    123 shapes from    2.124 to   26.556 um
    pin_table: grid M9      64 shapes from    3.620 to  255.620 um
    abstract_check: PASS every port and clock within 5 ps at SS, FF
    test-abstract-check: the slow abstract failed at FF as expected

The LEF abstract, netlist, the SDC of each mode, the Liberty model at SS, TT and FF, the pin
table and the abstract check's table equal r9's byte for byte; the GDS equals r9's by
``strmcmp`` (exit 0), and the SPEF at each corner equals r9's but for its ``*DATE`` line. ``doc/integration_tables.rst`` was
generated from this build (``make integration-tables RUN_NAME=r10``), and ``runs/routed_layout.png``
is its layout picture.

Not run or not checked
----------------------

- The detailed route's repeat is shown by one pair of builds (r9 and r10) at 8 threads; no pair
  at another thread count was built.
- Sign-off's SS, TT and FF extractions are the same file but for the date (one set of RC rules
  serves every corner, as sign-off notes).
- Why the functional-mode hold repair reports 120 buffers when it left 859 was not found. Its
  log prints no row between the first and the final one, and the 15 unused names of its range
  are not explained by any line of the log.
