Ruddy-LSE integration
=====================

The encoder goes into the chip as one hard block, ``lse``, with a die of 260.82 x 174.96 um on
ASAP7. Its signal pins sit on the west, east and south edges, and its supply pins are the M9
straps of its own grid. Every routing layer below M9 is closed to the chip. The chip clocks the
block with ``core_clk`` at 1.0 GHz and ``fabric_clk`` at 250 MHz, balances the quantizer and the
MAC to the block's clock insertion delay, and is assumed to feed it through bumps over the block.
The ports and their protocols are defined in Ruddy-LSE interface.

The figures on this page come from the views of the r3 database (run v1). That database has the
older clock tree, so its clock and timing figures will be replaced by those of the release
database.

Views
-----

``make views`` builds the views under ``build/lse/views`` from the final database and from the
extraction of the sign-off run that judged it, so ``make signoff-run`` comes first. The target
stops when that extraction is missing or older than the database. No view is committed.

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
chip's supply to the cells, so the block's drop and the chip's add up. The block's own drop was
measured on r3 with ``scripts/ir_drop.tcl``, which stands in for sign-off's IR check because that
check has not run yet. It used sign-off's TT extraction and activity, 51.7 mW for the whole block
at TT and 1.8 mW for each of the 18 SRAM macros (32.4 mW).

.. list-table::
   :header-rows: 1

   * - Rail
     - Block drop at TT
     - Worst point
     - Left for the chip
   * - VDD
     - 11.8 mV, 1.68%
     - near the north edge, (190.3, 155.3) um
     - 1.32% (9.2 mV)
   * - VSS
     - 10.2 mV, 1.45%
     - at plane macro 4
     - 1.55% (10.8 mV)

The chip's grid, bumps and package, up to the feed points above, must stay within the last
column.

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

The routed r3 block has no signal wire on M1. Its M1 shapes in the route are the landings of
V1 vias on the cells' pins.

Clocks
------

The clock insertion delay from each clock pin to the block's registers is carried in the timing
model, so the chip's clock tree can balance the quantizer and the MAC to it. The ``core_clk``
figures include the 18 SRAM clock pins. All figures count from the pin, without the delay of the
chip's driver.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Latest, model
     - Earliest, model
     - Latest, block with derates
     - Earliest, block with derates
   * - ``core_clk``
     - SS
     - 428.4 ps
     - 285.3 ps
     - 449.8 ps
     - 271.0 ps
   * - ``core_clk``
     - TT
     - 350.6 ps
     - 227.0 ps
     -
     -
   * - ``core_clk``
     - FF
     - 310.6 ps
     - 196.1 ps
     - 326.1 ps
     - 186.3 ps
   * - ``fabric_clk``
     - SS
     - 365.3 ps
     - 337.1 ps
     - 383.6 ps
     - 320.2 ps
   * - ``fabric_clk``
     - TT
     - 280.0 ps
     - 259.7 ps
     -
     -
   * - ``fabric_clk``
     - FF
     - 236.2 ps
     - 217.0 ps
     - 248.0 ps
     - 206.2 ps

These figures are from r3's older clock tree. The limit for the tree is the specification's 350 ps
at SS (Clock tree and power), which r3 misses, and the release database's figures will replace
them. The port budgets count from the mean clock arrival at the registers (specification, Port
budgets), which sign-off measured on r3 at 369, 290 and 249 ps at SS, TT and FF.

``fabric_clk`` is asynchronous to ``core_clk`` in ``func``. Every crossing between them is inside
the block (specification, Clocks, resets and modes), so the chip needs no phase relation between
the two pins.

In ``shift`` both clock pins carry one 100 MHz tester clock. The skew allowed between the two pins
is set by the lockup flop ``scan_lockup_15``, a DFFLQN on the falling edge of ``core_clk`` between
the core and fabric segments of chain 15. Its value and derivation are in the specification
(Cell list, threshold voltages and scan, Scan). Run k1 timed that path on r3 with ``fabric_clk``
moved by the allowed skew both ways. Setup held by +156.4 ps with ``fabric_clk`` early and hold by
+576.8 ps with it late. The setup margin is small because the lockup flop's clock arrives at
452.8 ps on r3's tree.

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

.. list-table::
   :header-rows: 1

   * - Chains
     - Elements
     - Shift cycles
     - ``scan_out`` against ``scan_in``
     - ``scan_out`` clock
   * - 0 to 13
     - 815 flops
     - 815
     - inverted
     - ``core_clk``
   * - 14
     - 814 flops
     - 814
     - not inverted
     - ``core_clk``
   * - 15
     - 554 flops on ``core_clk``, the lockup flop, 260 flops on ``fabric_clk``
     - 814
     - inverted
     - ``fabric_clk``

Every chain of r3 shifted with these lengths and polarities in the gate-level simulation. The
scan ports' budgets in both modes are in the specification (Port budgets).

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

``scripts/audit_cells.py`` counts banned instances in netlists, DEF, databases and GDS. On r3 it
found 0 in every checkpoint from synthesis to the final netlist and in the GDS. The ban holds
for the product, so the chip's own logic can be audited with the same lists.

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

For ``s_coef`` at SS, for example, the block needs 129.0 ps of setup and 272.4 ps of hold. The
quantizer's data may therefore reach the pins up to 871.0 ps after a ``core_clk`` edge at the
block's pin, less the chip's uncertainty, and must not change for 272.4 ps after it. Because the
quantizer's clock is balanced to the block's registers, it launches about the insertion delay
after that edge. That delay covers the hold and is taken from the 871.0 ps.

Abstract check
~~~~~~~~~~~~~~

``make views`` times the model in a wrapper on its Liberty and LEF, and the block from the
database and the extraction, at SS and FF. In the table, "Block" is the block timed with the
sign-off derates and zero port budgets and "Abstract" is the model. Each figure is the worst port
of its group, in ps, given as block / abstract.

.. list-table::
   :header-rows: 1

   * - Group
     - Timed, in / out
     - SS setup
     - SS hold
     - SS out, latest
     - SS out, earliest
     - FF setup
     - FF hold
     - FF out, latest
     - FF out, earliest
   * - ``s_coef``
     - 130 / 1
     - 129.0 / 106.1
     - 272.4 / 249.7
     - 932.4 / 887.7
     - 528.9 / 873.4
     - 51.2 / 36.6
     - 210.3 / 195.7
     - 630.1 / 599.7
     - 345.9 / 590.9
   * - ``m_layer0``
     - 1 / 66
     - 73.9 / 39.9
     - 271.9 / 247.3
     - 831.6 / 791.7
     - 417.8 / 464.1
     - 13.3 / -8.7
     - 207.7 / 191.6
     - 568.0 / 540.7
     - 271.1 / 299.0
   * - ``m_layer1``
     - 1 / 66
     - 64.7 / 30.6
     - 267.9 / 243.0
     - 807.3 / 765.7
     - 435.2 / 483.2
     - -10.2 / -31.7
     - 209.6 / 193.5
     - 548.8 / 519.5
     - 280.9 / 309.4
   * - ``m_layer2``
     - 1 / 66
     - 46.6 / 11.5
     - 273.4 / 249.5
     - 823.6 / 784.1
     - 423.3 / 469.6
     - 3.0 / -19.1
     - 208.6 / 192.9
     - 566.2 / 538.9
     - 272.6 / 300.1
   * - ``m_layer3``
     - 1 / 66
     - 62.1 / 25.8
     - 272.3 / 247.4
     - 798.7 / 757.9
     - 446.9 / 495.9
     - -4.3 / -27.0
     - 214.3 / 198.1
     - 554.1 / 524.0
     - 288.4 / 317.8
   * - ``rate``
     - 40 / 1
     - 2.2 / -30.9
     - 269.4 / 244.4
     - 809.3 / 769.4
     - 522.7 / 740.4
     - -66.4 / -86.5
     - 213.2 / 197.1
     - 556.6 / 528.4
     - 334.3 / 512.5
   * - ``ahb``
     - 51 / 34
     - 70.1 / 34.9
     - 292.0 / 268.8
     - 1011.6 / 962.6
     - 434.7 / 472.9
     - -14.1 / -34.1
     - 199.1 / 184.8
     - 564.7 / 537.5
     - 270.3 / 292.2
   * - ``scan``
     - 16 / 16
     - -42.6 / -72.5
     - 322.5 / 297.6
     - 763.3 / 726.6
     - 476.5 / 520.0
     - -42.2 / -62.3
     - 222.7 / 207.4
     - 491.8 / 468.1
     - 290.4 / 312.9

``ahb`` and ``scan_out[15]`` are timed against ``fabric_clk`` and the other ports against
``core_clk``. The nine ``rate_data`` bits that the block does not read, ``ahb_htrans[0]`` and
``scan_en`` have no timed path. The two resets are bounded inside the block by ``set_max_delay``,
which the model cannot carry, and are left out.

The model carries no derates, so the check compares it with the block timed without them. The
difference is 0.0 ps on every input and at most 3.7 ps on the outputs, against a tolerance of
5 ps, and the check passes at both corners. The fast block timed against the slow model fails
with 797 problems, the first of them on the ``core_clk`` latency (428.4 against 310.6 ps), which
shows that the check can fail.

Limits of the views
~~~~~~~~~~~~~~~~~~~

- ``write_timing_model`` leaves the SDC's derates out, and the chip applies its own. With them
  the clock-to-output arcs reproduce the block's derated figures, but the setup and hold arcs are
  checks, which take no derate, and they stay 14 to 36 ps short of the block's derated setup and
  hold in the table above.
- The model has one clock-to-output arc per pin, from the latest path. Its earliest clock to
  output is therefore too late, and hold at the chip on paths from block outputs is optimistic by
  up to 245.0 ps at FF (``s_coef_tready``). Those paths must be timed with the netlist and the
  SPEF.
- The data inputs keep the BUFx2 driving cell of the block's SDC, so each input arc holds 2 to 7 ps
  of that driver, and up to 43 ps on ``scan_in[12]`` and 42 ps on ``m_layer1_tready``. The chip's
  own driver is then counted on top, which is pessimistic for setup and optimistic for hold by
  the same amount.
- There is no model of ``shift``. ``lse_shift.sdc`` leaves ``scan_en`` free, as the flow's timing
  does, because OpenSTA passes no clock edge through a clock gate whose SE is held at 1. Sign-off
  holds it at 1.
- The LEF's obstruction ends at y = 173.987 um, which leaves a strip of 0.97 um along the north
  edge open on M1 to M8. The chip should place a routing blockage over it, or check any wire it
  puts there against the block's GDS.
- The r3 SPEF loses the inner nodes of the 256 ``m_layer*_tdata`` port nets when it is read, so
  the ``m_layer*_tdata`` output arcs of v1, and any chip timing of those nets with these SPEF
  files, rest on incomplete parasitics. Synthesis now names the registers behind those port bits
  apart from the bits, which should remove the loss in the release database. No routed database
  has shown it yet.
- The TT model is written but not checked against the block.
