Ruddy-LSE integration
=====================

The encoder goes into the chip as one hard block, ``lse``, with a die of 260.82 x 174.96 um on
ASAP7. Its signal pins sit on the west, east and south edges, and its supply pins are the M9
straps of its own grid. Every routing layer below M9 is closed to the chip. The chip clocks the
block with ``core_clk`` at 1.0 GHz and ``fabric_clk`` at 250 MHz, balances the quantizer and the
MAC to the block's clock insertion delay, and is assumed to feed it through bumps over the block.
The ports and their protocols are defined in Ruddy-LSE interface.

The pins, the grid and the layers are design inputs and are given here by hand. The figures that
come from a build (clock insertion, IR drop, routing on M1, scan chains, the cell audit and the
timing abstract) are in tables that ``make integration-tables RUN_NAME=NAME`` generates from the
build folder, and the title of each table names the run it comes from.

Views
-----

``make views`` builds the views under ``build/lse/views`` from the final database and from the
extraction of the sign-off run that judged it, so ``make signoff-run`` comes first. The target
stops when that extraction is missing or older than the database, and when a session reads a
SPEF node that the database lacks. No view is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``lse.gds``
     - layout, as streamed by the final stage
   * - ``lse.lef``
     - abstract: ``MACRO lse``, ``CLASS BLOCK``, the signal pins, VDD and VSS on M9, an
       obstruction on M1 to M8
   * - ``lse.v``
     - final netlist
   * - ``lse_SS.spef``, ``lse_TT.spef``, ``lse_FF.spef``
     - the sign-off extraction at each corner
   * - ``lse_func.sdc``, ``lse_shift.sdc``
     - each mode's constraints as read after the clock tree, with propagated clocks and the port
       budgets on their reference registers (``-reference_pin``)
   * - ``lse_SS.lib``, ``lse_TT.lib``, ``lse_FF.lib``
     - timing model of ``func`` at each corner, each written in a session of its own with only
       that corner's Liberty loaded
   * - ``lse_pins.csv``
     - every pin shape with its direction, edge, layer, centre and corners in um
       (``scripts/pin_table.tcl``)
   * - ``abstract_check.rst``
     - the timing model timed against the block at SS and FF (Timing abstract)

The timing models are written one corner per session because, with several corners loaded, the
fast model took its clock to output from the slow corner.

Release 1.1 is the ECO of 1.0.1 (README, Release). Its views are the same files, built by ``make
eco1-views`` under ``build/lse_eco1/views`` from the ECO's final database and the extraction of
the ECO's sign-off run (``build/signoff/lse_eco1``). Its ports, pins, outline, grid and clock tree
are those of 1.0.1, so a chip built on 1.0.1's LEF abstract needs only the new netlist, GDS,
extraction and timing models. Run r12 rebuilt 1.1 with r11's views byte for byte.

Release 1.2 adds 54 groups of spare cells to the 1.1 database (Ruddy-LSE specification, Spare
cells) and is the view set for tape-out. ``make eco2-views`` builds its views under
``build/lse_eco2/views`` from its final database and the extraction of its sign-off run
(``build/signoff/lse_eco2``), and then compares its LEF abstract, pin table and mode SDCs with
1.1's byte for byte, since the spares change no port, pin or constraint. A chip built on 1.1's
views then takes 1.2's netlist, GDS, extraction and timing models. A metal-only fix later wires
spares of the nearest group, whose cells are named ``spare_gNN_KIND_I``, and cuts them from their
group's tie net.

The figures of 1.2 are in the record of run r12: clock insertion 331.6 ps and skew 66.5 ps at SS
(1.1: 331.3 and 66.3 ps), 54,285 placed cells, 0 banned cells in the spare stage's two databases,
the final netlist and the GDS, the abstract check within 5 ps at SS and FF and the IR stand-in at
1.1's drops (1.58% and 1.46%).

Release 1.3 makes three register fixes in metal only on 1.2's spares (Ruddy-LSE specification,
Release 1.3) and reuses every base-layer mask of 1.2: every cell, fill and tap keeps its master,
place and orientation. Only wiring masks are remade, those that the layer report
(``build/lse_eco3/final/layers.txt``, a per-layer comparison of the two GDS files) lists as
changed. In runs h2 and r14 these were M1, V1, M2, V2, M3, V3, M4, V4 and M5, and every base layer
(wells, fins, gates, active, implants, local interconnect, V0, threshold-voltage layers and cell
boundaries) equalled 1.2's. M6 to M9 and V5 to V9 keep every shape. ``make eco3-views`` builds
the views of 1.3 under ``build/lse_eco3/views`` and compares its LEF abstract, pin table and mode
SDCs with 1.2's byte for byte. A chip built on 1.2's views takes 1.3's netlist, GDS, extraction and
timing models, and its scan patterns take the new chains 7 and 15: 819 and 818 flops (818 and 817
in 1.2), each with the opposite polarity, while the other fourteen chains are unchanged. For the
driver:

* A TLAST one beat late adds one to FRAME_ERRORS, not two (Ruddy-LSE interface, Input framing).
* A BASE_SIZE write that does not address byte lane 0 leaves the register as it is; 1.2 stored 17
  for zero bytes and 48 for non-zero ones. It still resends the configuration (Ruddy-LSE
  interface, Registers).
* Counter reads after a fabric reset return zero until a snapshot taken after the release has
  arrived, about 7 fabric cycles after edge 3 of the release, then fresh counts (Ruddy-LSE
  interface, Fabric reset). After a reset of about 70 fabric cycles or more, 1.2 returned the
  counts from the reset's assertion for the first few reads, older than the 64 fabric cycles
  that Registers allows. A driver that reads counters directly after a fabric reset sees zero in
  those first reads.
* The block ID is unchanged (0x4C534531), so a driver tells 1.3 from 1.2 by the chip's revision
  register.

The tables on this page come from the build of 1.3 in its release run r14 (``make
integration-tables BUILD=build/lse_eco3 RUN_NAME=r14``), and development run h2 gave the same
tables. Its synthesis rows are those of the equivalence reference, which is not laid out: the
layout's cells are 1.2's, ten spares of which 1.3 wires.

The three SPEF files are the same byte for byte (runs r8, r10, r11, r12 and r14): sign-off's
extraction gives the same wire parasitics at every corner (its wire capacitance figure is 87.24 pF
at SS, TT and FF in r8, 87.30 pF in r10, 87.58 pF for 1.1 in r11, 87.69 pF for 1.2 in r12 and
87.74 pF for 1.3 in r14), and the corners differ in the cells' Liberty views only.

Pins
----

The pin order is a design input. The floorplan reads it from ``constraints/lse_pins.tcl``, and
the order of each edge is listed in the physical flow notes (Floorplan, Pins). The coordinates
are in the pin table that ``make views`` writes. The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Pin centres
     - First pin
   * - West
     - M4
     - 131
     - y = 72.588 to 97.548 um
     - ``s_coef_tready``
   * - East
     - M4
     - 318
     - y = 54.636 to 115.500 um
     - ``m_layer0_tready``
   * - South
     - M5
     - 123
     - x = 2.124 to 26.556 um
     - ``core_clk``
   * - Total
     -
     - 572
     -
     -

Signal pins stand 0.192 um apart (four tracks of 48 nm), and each is one shape reaching 0.24 um
into the die and 0.024 um wide. ``core_clk`` is the first south pin, at (2.124, 0.120) um in the
south-west corner where the block's clock trunk starts. A gap of 1 um follows it, and
``core_rst_n`` stands at x = 3.324 um.

The supply pins are 32 M9 straps for each net, 1.6 um wide, from y = 1.611 to 173.349 um. VSS
straps are centred at x = 3.62 + 8k um and VDD straps at x = 7.62 + 8k um (k = 0 to 31), so the
two nets alternate every 4 um from 3.62 to 255.62 um.

Power
-----

The block has its own grid from the M1 and M2 rails up to M9, and the physical flow notes (Power
grid) give every layer. M8 and M9 belong to the chip grid. The block draws them itself, with
straps 1.6 um wide and one pair of nets every 8 um, and they are all that the chip sees.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Straps
     - In the abstract
   * - M8
     - horizontal
     - VSS at y = 3.62 + 8k um (22), VDD at y = 7.62 + 8k um (21), from x = 4.436 to 256.42 um
     - inside the obstruction
   * - M9
     - vertical
     - VSS at x = 3.62 + 8k um, VDD at x = 7.62 + 8k um, 32 of each
     - VDD and VSS pins

The chip's grid joins the block on M9 only. The abstract leaves M9 open apart from the supply
pins, so the chip's M9 straps can continue the block's at the same x, and bump pads land on them
from above.

Feed points
~~~~~~~~~~~

The block's IR-drop figure assumes a bump array of 50 um pitch for each rail, counted from the
block's south-west corner. The physical flow notes (Power grid) describe it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump x (um)
     - Bump y (um)
     - Bumps
     - Feed points
   * - VDD
     - 25, 75, 125, 175, 225
     - 25, 75, 125
     - 15
     - 90
   * - VSS
     - 50, 100, 150, 200, 250
     - 50, 100, 150
     - 15
     - 90

Each 16 um pad covers two M9 straps of its net, and each bump is given as three feed points 6 um
apart on both straps. The points are in ``signoff/lse.power.toml``. A chip that feeds the block in
another way must have the drop computed again with its own points (``make ir-drop`` with
``IR_SOURCES`` set to a file of the same form).

Drop
~~~~

The limit of 3% per rail (specification, Clock tree and power) covers the whole path from the
chip's supply to the cells, so the block's drop and the chip's add up. The block's drop per rail
is measured with ``scripts/ir_drop.tcl`` (``make ir-drop``) at the feed points above. It uses
sign-off's TT extraction and activity, and it puts 1.8 mW on each of the 18 SRAM macros in place
of their power from STA.

.. include:: integration_tables.rst
   :start-after: .. ir-drop start
   :end-before: .. ir-drop end

The chip's grid, bumps and package, up to the feed points above, must stay within the last
column of the drop table. Sign-off's own IR check judges the same limit at the same feed points
with the power of its sustained workload, and each run record gives its figure. The chip should
budget from the larger of the two.

Floorplan and layers
--------------------

The 16 plane macros stand in two rows along the north and south edges, 1.632 um from the die
edge, with the size table and the count macro at the east ends (specification, Macro rows). Their
0.54 um halos and the channels between the facing macros of each pair (14 um, 16.6 um in the
north row) lie inside the block, and the physical flow notes (Keep-outs) describe them. The chip
needs no keep-out of its own around the block for them.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use in the block
     - Open to the chip
   * - M1
     - cell pins and rails, reached through V1 only
     - no
   * - M2 to M7
     - signals (``MIN_ROUTING_LAYER`` M2, ``MAX_ROUTING_LAYER`` M7), clocks on M4 to M7, grid
     - no
   * - M8
     - grid
     - no
   * - M9
     - grid and supply pins
     - between the straps

No signal or clock net of the routed block may have a wire or a patch on M1, so its M1 shapes
are the landings of V1 vias on the cells' pins. The table counts them in the final DEF.

.. include:: integration_tables.rst
   :start-after: .. m1-routing start
   :end-before: .. m1-routing end

Clocks
------

The clock insertion delay from each clock pin to the block's registers is carried in the timing
model, so the chip's clock tree can balance the quantizer and the MAC to it. The ``core_clk``
figures include the 18 SRAM clock pins. All figures count from the pin, without the delay of the
chip's driver.

.. include:: integration_tables.rst
   :start-after: .. clock-latency start
   :end-before: .. clock-latency end

The limit for the tree is the specification's 350 ps of insertion delay and 80 ps of skew at SS
(Clock tree and power). ``scripts/check_clock.tcl`` judges both on the final database with
sign-off's SS extraction, over every ``core_clk`` sink, the 18 SRAM clock pins included, and
reports the registers' own spread beside.

.. include:: integration_tables.rst
   :start-after: .. clock-tree start
   :end-before: .. clock-tree end

A figure over its limit in that table is an open miss of the block, and the README lists it.

The port budgets count from the mean clock arrival at the registers (specification, Port
budgets). The view's SDC names a reference register for each budget (``-reference_pin``), and
sign-off reports the mean arrival at each corner.

``fabric_clk`` is asynchronous to ``core_clk`` in ``func``. Every crossing between them is inside
the block (specification, Clocks, resets and modes), so the chip needs no phase relation between
the two pins.

In ``shift`` both clock pins carry one 100 MHz tester clock. The skew allowed between the two pins
is set by the lockup flop ``scan_lockup_15``, a DFFLQN on the falling edge of ``core_clk`` between
the core and fabric segments of chain 15. Its value and derivation are in the specification
(Cell list, threshold voltages and scan, Scan). ``make test-scan-skew`` times that path on the
final database with sign-off's extraction and ``fabric_clk`` moved by the allowed skew both ways,
setup at SS and hold at FF. The margins that matter are setup with ``fabric_clk`` early and hold
with it late. The setup margin shrinks as the lockup flop's clock arrives later, so the table
gives that arrival as well.

.. include:: integration_tables.rst
   :start-after: .. scan-skew start
   :end-before: .. scan-skew end

Resets
------

Each reset pin may be asserted alone, at any time, or together with the other in any order
(Interface, Resets). Both are asynchronous to both clocks. Each passes through a two-flop
synchronizer on its own clock, so the assertion and the release take effect two edges after the
pin, and the clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock
     - Minimum low time
     - Ports while in reset
   * - ``core_rst_n``
     - ``core_clk``
     - 16 cycles
     - ``s_coef_tready``, ``rate_ready`` and every ``m_layerN_tvalid`` low from edge 2 of the
       assertion until the reset ends. AHB is unaffected.
   * - ``fabric_rst_n``
     - ``fabric_clk``
     - 4 cycles
     - AHB transfers taken from edge 3 of the assertion get the ERROR response. The core ports
       carry on.

A core reset drops every packet in flight, so the MAC must discard a packet that has not ended
when ``m_layerN_tvalid`` stops for it. The time for ``s_coef_tready`` to rise after the release
and the first AHB transfer served after a fabric reset are given in Interface, Core reset and
Fabric reset. Inside the block each pin's path to its synchronizer is bounded by
``set_max_delay``, so the chip only has to drive a clean level.

Scan
----

The block has 16 muxed-D chains from ``scan_in[i]`` to ``scan_out[i]``, with ``scan_en`` as the
shift enable, which must be low in functional operation. Each chain starts and ends at the
south-west pins. Both clock pins carry the tester clock at 100 MHz during shift.

ASAP7's SDFH flop has only a QN output, so every flop inverts, and a chain inverts when it has an
odd number of elements. The lockup flop of chain 15 inverts too, but it takes its bit on the
falling edge of the same cycle and adds no cycle (Ruddy-LSE verification, Scan shift simulation).

.. include:: integration_tables.rst
   :start-after: .. scan-chains start
   :end-before: .. scan-chains end

The table is traced through the final netlist from each ``scan_out`` back to its ``scan_in``.
``make integration-tables`` stops unless every chain shifted with the same length and polarity in
the gate-level simulation of that netlist (``make test-scan-shift``). The scan ports' budgets in
both modes are in the specification (Port budgets).

The MAC
-------

The MAC must never wait for a later packet on one layer before it takes an earlier precinct's
packet on another (Interface, Throughput). A held port stops every layer after the current
precinct, so such a MAC deadlocks the block.

Cell list
---------

The fab bans a set of cells for this product (specification, Cell list, threshold voltages and
scan). ``scripts/cell_list.tcl`` derives the lists from the installed kit's Liberty at build
time, and ``make cells`` writes them to ``build/lse/cells``:

- ``banned.txt``, the cells under the fab's ban;
- ``dont_use.txt``, the banned cells and the flow's own exclusions (clock gates outside the clock
  gate cell file, multi-bit flops, scan flops outside the scan swap, and flops with a Q output);
- ``cells.tsv``, every cell with its threshold voltage, status and reason.

``scripts/audit_cells.py`` counts banned instances in netlists, DEF, databases and GDS, and
``make audit`` runs it on every checkpoint from synthesis to the final netlist and on the GDS.
The synthesis and final stages keep their counts in the build folder, and the table gives them.

.. include:: integration_tables.rst
   :start-after: .. cell-audit start
   :end-before: .. cell-audit end

The ban holds for the product, so the chip's own logic can be audited with the same lists.

Timing abstract
---------------

The block is signed off against the drivers, loads and port budgets of the specification (Port
budgets), and the chip's paths to and from its ports must fit those budgets. The timing model
shows what the block needs at each port, counted from the clock edge at the block's clock pin.

- Setup at an input is how long before the capturing edge the data must reach the pin, and hold
  is how long after the edge it must stay. With period T, the input delay that the chip may have
  against the block's clock pin is at most T less the setup and less the chip's uncertainty, and
  at least the hold. A negative setup means the data may arrive after the edge.
- Clock to output is the delay from the edge to the output pin. The latest figure leaves the chip
  T less it for the path to its capturing register, and the earliest is what the chip's hold
  check sees.

For ``s_coef`` at SS, for example, the quantizer's data may reach the pins up to 1000 ps less the
block's setup after a ``core_clk`` edge at the block's pin, less the chip's uncertainty, and must
not change for the block's hold after it. Both are in the table below. Because the quantizer's
clock is balanced to the block's registers, it launches about the insertion delay after that
edge. That delay covers the hold and is taken from the window left by the setup.

Abstract check
~~~~~~~~~~~~~~

``make views`` times the model in a wrapper on its Liberty and LEF, and the block from the
database and the extraction, at SS and FF. In the table, "Block" is the block timed with the
sign-off derates and zero port budgets and "Abstract" is the model. Each figure is the worst port
of its group, in ps, given as block / abstract.

.. include:: integration_tables.rst
   :start-after: .. abstract-check start
   :end-before: .. abstract-check end

``ahb`` and ``scan_out[15]`` are timed against ``fabric_clk`` and the other ports against
``core_clk``. The nine ``rate_data`` bits that the block does not read, ``ahb_htrans[0]`` and
``scan_en`` have no timed path. The two resets are bounded inside the block by ``set_max_delay``,
which the model cannot carry, and are left out.

The model carries no derates, so the check compares it port by port with the block timed without
them, within the tolerance of the second table. That table gives the largest difference on the
inputs and on the outputs and the result at both corners. It also gives the fast block timed
against the slow model, which must fail to show that the check can fail.

Limits of the views
~~~~~~~~~~~~~~~~~~~

- ``write_timing_model`` leaves the SDC's derates out, and the chip applies its own. With them
  the clock-to-output arcs reproduce the block's derated figures, but the setup and hold arcs are
  checks, which take no derate, and they stay short of the block's derated setup and hold by
  the amount in the table below.
- The model has one clock-to-output arc per pin, from the latest path. Its earliest clock to
  output is therefore too late, and hold at the chip on paths from block outputs is optimistic by
  up to the figure in the table below. Those paths must be timed with the netlist and the SPEF.
- The data inputs keep the BUFx2 driving cell of the block's SDC, so each input arc holds the
  delay of that driver into the pin's load. The chip's own driver is then counted on top, which
  is pessimistic for setup and optimistic for hold by the same amount.
- There is no model of ``shift``. ``lse_shift.sdc`` leaves ``scan_en`` free, as the flow's timing
  does, because OpenSTA passes no clock edge through a clock gate whose SE is held at 1. Sign-off
  holds it at 1.
- The LEF's obstruction stops short of the north edge (table below), which leaves a strip open
  on M1 to M8. The chip should place a routing blockage over it, or check any wire it puts there
  against the block's GDS.
- The TT model is written but not checked against the block.

.. include:: integration_tables.rst
   :start-after: .. view-limits start
   :end-before: .. view-limits end
