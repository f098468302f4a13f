Physical flow: floorplan, power grid, placement and scan
========================================================

The block is placed by three OpenROAD sessions, one per stage, each of which reads the
previous checkpoint and writes its own ``lse.odb`` under ``build/lse/STAGE``. Every object
that the scripts place is found by query: macros by master name and the plane index in their
instance path, ports by name, flops by master, synchronizers by instance name and by the flop
that their first stage feeds.

Floorplan
---------

Outline
~~~~~~~

The core is a 3:2 rectangle with the long side east-west, at 52% utilization (standard cells,
taps and macros over the core). Its height is a whole number of row pairs (0.54 um), which makes
the width a whole number of sites, and it is the smallest such core at which utilization does
not exceed 52%.

The outline was frozen at RTL freeze from the routed design of run r3 (RTL of commit 75ff3d8),
and ``CORE_WIDTH`` and ``CORE_HEIGHT`` in ``flow/pnr.mk`` now fix it.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Routed design, run r3
   * - Standard cells
     - measured after routing, without fill and taps
     - 56,298 cells, 9,232.6 um2
   * - Taps
     - measured
     - 168.9 um2
   * - Macros
     - 17 x 16.72 x 42.0 + 33.25 x 46.8
     - 13,494.2 um2
   * - Core area at 52%
     - sum / 0.52
     - 44,030.2 um2
   * - Core height
     - sqrt(area / 1.5) = 171.33 um, rounded up to 318 row pairs
     - 171.72 um
   * - Core
     - width 1.5 times the height
     - 257.58 x 171.72 um, 44,231.6 um2
   * - Utilization
     - (cells + taps + macros) / core
     - 51.76%
   * - Die
     - core + 1.62 um on every side
     - 260.82 x 174.96 um

One row pair less (256.77 x 171.18 um) would give 52.09%. Before the freeze the same rule was
applied to the synthesized netlist, with the scan swap counted exactly (SDFHx1 is 0.0729 um2
larger than DFFHQNx1) and a growth of 1.16 for the clock tree, timing repair and hold buffers.
That estimate gave the same outline as the routed design.

Macro rows
~~~~~~~~~~

The plane macros stand in two rows, flush with the north edge (planes 15 to 8) and the south
edge (planes 7 to 0), in falling order from west to east. In each row they form four facing
pairs. The odd plane of a pair is mirrored (MY) so that its pins, which are all on the left
edge in M4, face east into a channel shared with the even plane (R0). Backs of neighbouring
pairs abut. The size table (R0) closes the north row at the east end, and the count macro
(R0) the south row, each with a channel of its own to the west.

A channel holds 14 um of standard-cell rows between the 0.54 um halos. With two sites more to
absorb the rounding of the halo at macro edges that are off the site grid, the macros of a pair
stand 282 sites (15.23 um) apart. In sites of 0.054 um:

.. list-table::
   :header-rows: 1

   * - Row
     - Content
     - Width
   * - North
     - 4 x (310 + 282 + 310) + 282 + 616
     - 4,506 sites, 243.3 um
   * - South
     - 4 x (310 + 282 + 310) + 282 + 310, and a strip of 272 sites in the south-west corner
     - 4,472 sites, 241.5 um

Spare width of a strip or more is left at the west end of the row. Less than that would leave
a sliver row, so it widens the channels instead. At the current outline the north row has
6.97 um spare, which widens its channels to 16.6 um, and the south row keeps a 14.9 um corner
for the AHB slave, the clock entry and the south pins.

Every macro origin is on the site grid in x and on the M4 pin track pitch (0.048 um) in y, so
a flush macro stands less than one track from its core edge.

When the core is narrower than a row, the row's end macro leaves it and hangs, pins west, from
the row's inner side. It is centred under a back-to-back junction between two pairs, so that
it closes no channel. The size table takes the north row's eastern junction (planes 10 and 9)
and the count macro the south row's (planes 2 and 1), or the middle one (planes 4 and 3) when
both hang. The band between them and the far row must still hold a strip, or the stage stops.
The utilization target is unchanged.

Keep-outs
~~~~~~~~~

- Rows are cut within 0.54 um of every macro, and no row narrower than 14 um is left. Every
  remaining row gets taps at 25 um (``tapcell``), well inside the 30 um rule.
- A soft placement blockage covers the last 5.4 um of each channel at its open end, where all
  pins of the pair leave for the band. It keeps global placement out and lets legalization use
  the space.

Pins
~~~~

West and east pins are spread over the band between the macro rows on M4, up to four tracks
apart. South pins run east from the south-west corner on M5, with a gap of 1 um after
``core_clk``. Buses run from bit 0 upward.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Count
   * - West, south to north
     - ``s_coef_tready``, ``s_coef_tvalid``, ``s_coef_tlast``, ``s_coef_tdata``
     - 131
   * - East, south to north
     - for N = 0 to 3: ``m_layerN_tready``, ``_tvalid``, ``_tlast``, ``_tdata``, then
       ``rate_ready``, ``rate_valid``, ``rate_data``
     - 318
   * - South, west to east
     - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``, ``ahb_hsel``,
       ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_haddr``, ``ahb_hready``,
       ``ahb_hwdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 123

Power grid
----------

The grid has VDD and VSS straps of one net pair every pitch. M8 and M9 belong to the chip grid
and carry no signals. The block's supply pins are its M9 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row
   * - M5
     - vertical
     - 0.12
     - 5.4
     - core straps
   * - M5 over SRAMs
     - vertical
     - 0.12
     - 2.7
     - macro grid, crosses every M4 supply rail of the macro
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - core and macro grids
   * - M7
     - vertical
     - 0.544
     - 10.8
     - 10% of the top signal layer
   * - M8
     - horizontal
     - 1.6
     - 8.0
     - chip grid
   * - M9
     - vertical
     - 1.6
     - 8.0
     - chip grid, two straps of each net under every 16 um pad

The default via arrays on V6 and V7 stand 34 nm apart, where the deck wants 45 nm, so M6 to M7
and M7 to M8 are connected with a cut pitch of 0.078 um. V8 arrays use 0.114 um, below which
the stream fails.

Static IR drop is limited to 3% per rail at 1.8 mW per SRAM macro. The feed is an assumed
bump array for integration: each rail has bumps at 50 um pitch from the die's south-west
corner (VDD at 25 um in both axes, VSS offset by another 25 um), and each bump is given as
three points 6 um apart on every M9 strap of its net under its 16 um pad.
``make power-sources`` writes them to ``signoff/lse.power.toml``, which the sign-off
configuration includes, and ``make check-power-sources`` fails when that file no longer matches
the grid.

Placement
---------

The placement session reads the grid checkpoint and the functional SDC at the SS corner with
5% OCV from the SDC. ``scan_en`` is left free in this session, so that repair buffers it and
sees the shift paths. The cell list's don't-use set is in force for every repair command.

1. Scan swap of every flop outside the synchronizers (see below), so that placement sees the
   real cell sizes and the ``scan_en`` net.
2. Port buffers (BUFx2_ASAP7_75t_L) on every input and output.
3. Timing-driven global placement at a target density of 0.55.
4. Scan stitching by location.
5. ``repair_design``, tie fan-out repair, detailed placement and mirroring.
6. ``check_placement`` and ``check_power_grid`` on both nets.

The stage fails when ``check_setup`` finds an unconstrained endpoint or other setup issue, or
when the log holds an OpenSTA warning that an SDC object was not found. Setup timing is then
reported for each mode in a session of its own (``timing_func.rpt``, ``timing_shift.rpt``). The
shift session leaves ``scan_en`` free, because OpenSTA passes no clock edge through an ICG whose
SE is held at 1. The placement picture is ``build/lse/place/layout.png``.

Scan
----

Every flop outside the synchronizers takes its SDFH twin of the same drive and threshold voltage
(DFFHQNx1_ASAP7_75t_L becomes SDFHx1_ASAP7_75t_L). odb cannot swap masters with different pin
counts, so the twin is a new instance of the same name that takes over the old nets. SDFH has only
QN, like DFFHQN, so the functional path keeps its polarity. SE joins ``scan_en``. A flop of any
other kind stops the stage.

Synchronizer first stages are found by instance name (``SYNC_PATTERN``, which matches
``u_*sync*`` followed by ``stage1`` or ``stage2``). A second stage can take the name of the
signal it drives, so it is also found as the flop whose D is fed by a first stage, directly or
through one inverter or buffer. The current netlist has 14 such flops in seven synchronizers.

The chains are stitched after global placement:

- Core flops come first and fabric flops last, each ordered in a serpentine over 32 horizontal
  bands from the south-west corner.
- The joined order is cut into 16 chains whose lengths differ by at most one flop. Only the
  chain that holds the cut between the domains has both, and there the core segment leads.
- Chain i runs from ``scan_in[i]`` through SI and QN of its flops to a BUFx2 that drives
  ``scan_out[i]``. The RTL's tie of ``scan_out`` to 0 is removed with its buffers.
- Each stage inverts, because SDFH has only QN.

``build/lse/place/scan_chains.txt`` lists one flop a line: chain, position from ``scan_in``,
instance name as in the database (brackets escaped with a backslash) and clock. The clock-tree
stage restitches the chains leaf by leaf and writes its own ``scan_chains.txt`` in the same
format (see the back-end flow notes, Scan restitch).

Floorplan check
---------------

``scripts/check_floorplan.tcl`` reads the placed database and the flow settings, prints one
PASS or FAIL line per check and exits non-zero on any failure or when it cannot run.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - outline
     - core aspect 1.5 within 1%, die wider than tall
   * - utilization
     - from 48% to 53%, because the clock tree and hold repair come after placement
   * - macro_count, macro_legal
     - 16 planes and two other macros, inside the core, fixed, on the manufacturing grid, no
       overlap
   * - macro_plan
     - odd planes MY and even planes R0, planes 15 to 8 within one row height of the north edge
       and 7 to 0 of the south edge, falling order west to east, a channel of at least 14 um
       in each pair, size table and count macro R0
   * - keep_outs
     - no row inside a macro halo, no row under 14 um, rows in every channel, a soft blockage at
       every channel mouth
   * - pins
     - every port on its edge and layer, ``core_clk`` within 5 um of the south-west corner
   * - scan
     - 16 chains traced in the netlist from ``scan_in[i]`` to ``scan_out[i]`` through SI pins
       and buffers, lengths within 2% (longest against shortest), core before fabric, no
       synchronizer in a chain, no other flop left out
   * - routing_layers
     - the block's signal limit and the flow setting at most M7, no signal pin above M7

``make test-check-floorplan`` moves ``s_coef_tvalid`` to the east edge in a scratch copy
(``tests/cases/floorplan_pin_east.tcl``) and passes only if the check then fails on that pin.

Trial clock tree
----------------

``make clock-trial`` builds a throwaway tree on the placed database with SLVT clock buffers
(BUFx4, BUFx8 and a BUFx12f root), clock wires estimated on M5 and the SRAM clock pins off the
tree. ``scripts/clock_report.tcl`` reports the latency at every core register clock pin, their
spread, and the delay from ``core_clk`` to the buffer of its upper tree nearest the core
centre. ``CLOCK_TRIAL_OPTIONS`` passes further options to the tree builder. On the current
placed netlist (10,643 core registers):

.. list-table::
   :header-rows: 1

   * - Tree
     - Trunk to centre
     - Insertion, latest
     - Insertion, mean
     - Skew
   * - stock, balanced
     - 202 ps
     - 497 ps
     - 441 ps
     - 128 ps
   * - stock, ``-no_insertion_delay``
     - 116 ps
     - 427 ps
     - 369 ps
     - 158 ps
   * - target
     - 90 ps
     - 350 ps
     -
     - 80 ps

Neither stock tree meets the targets at placement. The balanced tree pads its root with delay
buffers, and without padding the gated branches spread. The planned trunk on M6 and M7 with a
non-default rule, with the stock builder below it, is still to be built in the clock-tree stage.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make floorplan``
     - ``build/lse/floorplan/lse.odb`` and ``floorplan.rpt``
   * - ``make pdn``
     - ``build/lse/pdn/lse.odb``
   * - ``make place``
     - ``build/lse/place/lse.odb``, ``place.rpt``, ``timing_func.rpt``, ``timing_shift.rpt``,
       ``scan_chains.txt`` and ``layout.png``
   * - ``make check-floorplan``
     - the floorplan check on the placed database
   * - ``make ci-flow``
     - synthesis through placement, the check and its failing case
   * - ``make clock-trial``
     - ``build/lse/place/clock_trial.rpt``
   * - ``make power-sources``
     - ``signoff/lse.power.toml``

Each stage reruns when the hash of its input files and settings changes. Settings are make
variables in ``flow/pnr.mk``. Runs use ``THREADS`` (8) threads.

First results
-------------

The first netlist of the RTL (40,821 cells, 10,909 flops) was placed at 8 threads. Timing uses
placement parasitics at SS with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 253.53 x 170.10 um
   * - Cells after placement
     - 40,728 cells, 6,975 um2
   * - Utilization at placement
     - 49.4%
   * - core_clk setup, functional mode
     - WNS +56.9 ps, TNS 0
   * - fabric_clk setup, functional mode
     - WNS +1,360 ps, TNS 0
   * - Setup, shift mode
     - WNS +7,360 ps, TNS 0
   * - Scan chains
     - 16 of 680 to 681 flops (0.15%)
   * - Floorplan check
     - all checks pass
   * - Run time, floorplan to the check
     - 6.4 minutes, of which placement 4 minutes, at most 2.0 GB

Figures that involve the SRAMs rest on their typical-only views and are estimates. No clock
tree, routing or sign-off run was made on these databases, and hold was not reported.
