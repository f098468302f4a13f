Back end: clock tree, routing and stream
========================================

Three more OpenROAD sessions take the placed database to a routed one and a GDS. Each reads
the previous checkpoint and writes its own ``lse.odb`` under ``build/lse/STAGE``, with a short
``summary.txt`` beside it. Every repair and tree command runs with the cell list's don't-use
set. Timing is repaired at two corners in one session: setup at SS and hold at FF, each with
the 5% derates of the SDC. The SRAM views are typical only and stand in at both corners.

Clock tree
----------

Trunk
~~~~~

``core_clk`` enters on M5 at the south-west corner, about 210 um of path from the middle of
the central band, where the registers' centre lies. We build that distance as a trunk of our
own rather than leave it to the tree builder, which pads a long root with delay buffers.

- The tap is placed at the middle of the band: x at the core centre, y halfway between the
  top of the south macro row and the foot of the north row (130.0, 84.8 um). Legalization
  moved it to 94.2 um in the first run.
- The trunk runs north along the west edge into the band and then east to the tap. A
  BUFx16f_ASAP7_75t_SL is placed at the pin and then every ``TRUNK_STAGE`` (70 um) of path,
  which gives four buffers over 208.6 um.
- The trunk nets carry a non-default rule of double width and spacing on M4 to M7 (0.048 um
  on M4 and M5, 0.064 um on M6 and M7).

The trunk budget is 90 ps. Measured with the M5 estimate that the whole tree uses, the four
stages take 110 ps to the tap. Note that the estimate is pessimistic for the trunk, whose
double-width wires have about half the resistance of a minimum M5 wire.

Tree below the tap
~~~~~~~~~~~~~~~~~~

For the tree builder, ``core_clk`` is defined on the tap's output. It then builds one tree
below the tap, gated branches included, and balances them with its own delay buffers, while it
leaves the trunk alone. The SDC puts the clock back on its port before any timing is used.
The SRAM clock pins are disconnected while the tree is built. Clock wires are estimated on M5
(``set_wire_rc -clock -layer M5``), and the builder uses SLVT buffers (BUFx4, BUFx8 and a
BUFx12f root). Only SLVT sequential cells are banned, so these are allowed.

The builder balances gated against free branches coarsely. The trim step then groups the
core registers by the driver of their clock net. A group whose mean arrival is more than
``TRIM_WINDOW`` (20 ps) ahead of the median register gets BUFx4_ASAP7_75t_SL delay buffers in
front of its driver, one for every ``TRIM_STEP`` (20 ps) of lead. Two passes took the early
end of the spread from 369 to 398 ps with 237 buffers.

SRAMs and the fabric clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM gets a BUFx8_ASAP7_75t_SL beside its clock pin. It is fed from the nearest buffer of
the ungated register tree whose output arrives 50 to 120 ps ahead of the mean register, which
leaves time for the wire to the macro. The macros are then clocked slightly ahead of the
registers, which favours hold at their inputs.

``fabric_clk`` gets its own small tree. In shift mode both clock pins carry the tester clock,
so paths between the two domains are timed for hold. BUFx4 delay buffers at the fabric root
bring its registers to within 20 ps of the mean core arrival, which keeps that hold repair
small.

Repair
~~~~~~

After the tree, ``clock_tree_built`` is set, the SDC is read again and timing is repaired in
both modes:

1. Functional mode, with ``scan_en`` held low as sign-off does: setup at SS, then hold at
   both corners.
2. Shift mode, with ``scan_en`` free so that the gated registers stay timed: hold only. The
   functional crossing exceptions are removed first, because shift times the paths between
   the two trees.
3. The functional SDC is read again.

Repair with ``scan_en`` free in functional mode is wrong for this block. The enable then
arrives 500 ps after the mean clock edge and must reach every clock gate's SE pin ahead of the
gate's early clock, which gave over 10,000 false setup misses.

The hold margin is 5 ps, and hold repair may add up to ``HOLD_BUFFER_PERCENT`` (50%) of the
instance count. Most hold buffers sit on scan paths, where a flop's QN drives its neighbour's
SI directly.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7, with the platform's layer adjustment of
0.25. M8 and M9 carry only the chip grid. Global routing runs first and is allowed to finish
with overflow, so that ``congestion.rpt`` shows where it fails. Timing is then repaired on
global-route parasitics in both modes, with incremental rerouting of the changed nets.

The stage stops before detailed routing when the global route leaves overflow
(``MAX_OVERFLOW``, 0) or when core_clk setup is worse than ``ROUTE_STOP_WNS`` (-100 ps). The
repaired database is kept as ``global_route.odb`` in either case.

The ASAP7 technology LEF has no antenna rules, so ``check_antennas`` is run as a check only and
no diodes are inserted. Detailed routing runs at ``THREADS`` threads for at most
``ROUTE_END_ITERATION`` (64) iterations. The stage fails when router violations remain.

Fill and stream
---------------

The final stage fills every row with FILLERxp5 and FILLER cells of all three threshold
voltages. The filler placer needs a filler of each implant type that occurs in a row, so a
single flavour is not enough. It then runs ``global_connect`` and writes ``lse.odb``,
``lse.def`` and the netlist ``lse.v``.

The GDS is streamed by the platform's ``def2stream.py`` in KLayout, with the cells as instances
and the platform's layer map. The ``.lyt`` is written beside the DEF with absolute LEF paths,
because the stream resolves them from the DEF's folder and only warns when a LEF is missing.
The SRAMs have no layout in the kit and stay empty cells (``GDS_ALLOW_EMPTY``). The cell audit
then runs on the final netlist and the GDS.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make cts``
     - ``build/lse/cts/lse.odb``, ``clock.rpt``, ``timing_func.rpt``, ``timing_shift.rpt``
   * - ``make route``
     - ``build/lse/route/lse.odb``, ``congestion.rpt``, ``drc.rpt``
   * - ``make final``
     - ``build/lse/final/lse.odb``, ``lse.def``, ``lse.v``, ``lse.gds``, ``audit.txt``,
       ``layout.png`` and the timing reports on extracted parasitics
   * - ``make signoff-timing``
     - the sign-off timing check in ``build/signoff-timing``

Settings are make variables in ``flow/backend.mk``. Each stage reruns when the hash of its
input files and settings changes. The timing reports are written in sessions of their own, one
per mode.

Results
-------

The first run started from the placed database of the first netlist (45,166 cells, 13,039
scan flops). Timing at the clock-tree stage uses placement parasitics with clock wires on M5,
and at global route the router's parasitics. Setup is at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
   * - core_clk setup, functional mode
     - WNS +10.2 ps, TNS 0
     - WNS -23.7 ps before repair, +1.8 ps after, TNS 0
   * - core_clk hold
     - WNS -0.5 ps, 8 endpoints
     - WNS -10.0 ps before repair, margin met after
   * - fabric_clk setup, functional mode
     - WNS +1,487 ps
     - not reported
   * - Setup, shift mode
     - WNS +7,265 ps
     - not reported
   * - Hold buffers
     - 6,329
     - 778 more
   * - Cells
     - 53,765, 9,041 um2, 4.2% SLVT
     -
   * - Overflow
     -
     - 0, at most 28.5% of a layer used (M3)
   * - Run time
     - 5.6 minutes
     - 7.4 minutes

The tree at the core registers, at SS:

.. list-table::
   :header-rows: 1

   * - Tree
     - Trunk to tap
     - Insertion, latest
     - Insertion, mean
     - Skew
   * - stock, balanced, at placement
     - 202 ps
     - 497 ps
     - 441 ps
     - 128 ps
   * - trunk and stock builder, before trim
     - 110 ps
     - 486 ps
     - 430 ps
     - 117 ps
   * - trunk, builder and trim
     - 110 ps
     - 462 ps
     - 431 ps
     - 63 ps
   * - target
     - 90 ps
     - 350 ps
     -
     - 80 ps

The SRAM clock pins arrive at 357 to 406 ps. The skew target is met, and the insertion target
is missed by 112 ps. Below the tap the builder takes about 300 ps on average: its upper tree,
the clock gate and two or three levels behind it, and the delay buffers that balance the
ungated registers against the gated ones.

Detailed routing did not finish within the time set for the first run. Its first iteration took
27.5 minutes at 8 threads and left 21,230 violations, most of them on M2 (end-of-line keep-out,
spacing and shorts), and the second had brought them to 15,809 at 40% after 15 minutes, when the run was stopped
at 30.8 GB of memory. No routed database, GDS or extracted timing exists yet.

Open items
----------

- Detailed routing must be completed. M2 carries most of the first iteration's violations, so
  a higher global-route adjustment on M2 (about 0.5, against 0.25) should be tried first, judged
  by the violation count after iteration 0. The memory of 30.8 GB leaves little room on the
  shared machine.
- The insertion target of 350 ps is missed. Larger clock gates would shorten the gated
  branches, but every ICG is in our own don't-use set, so this needs a decision on the cell
  list.
- The trunk is estimated on M5 like the rest of the tree. The router does not keep it on M6
  and M7 (M7 carries 0.1% of the global route), because this OpenROAD has no per-net layer
  range that we could use. Its delay must be measured on the extracted routed database.
- Fill, netlist, stream and audit were run only on a scratch copy of the placed database,
  where the audit found no banned instance in the netlist or the GDS. The timing reports on
  extracted parasitics have not run at all.
- The sign-off timing check has not been run.
