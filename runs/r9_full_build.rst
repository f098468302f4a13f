r9: a full build of the 1.0.1 flow
==================================

Run r9 builds the flow of release 1.0.1 in full, so that the release run can be compared with
another build stage by stage. It grew out of the builds of run d1 in one build folder at 8
threads, so its stages ran at several commits whose stage inputs are the same as those of the
later commits:

.. list-table::
   :header-rows: 1

   * - Stages
     - Commit
   * - synth, pdn
     - 109dcab
   * - floorplan, place, cts, groute, route
     - c689077 (the same stage inputs as ef6ff43)
   * - eco and after
     - ef6ff43

Checksums
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Checksums
   * - synth
     - netlist ``853bd7a1aef061b2``
   * - floorplan
     - netlist ``ecc0d6f27501745b``, DEF ``9451af4782bf818d``
   * - pdn
     - netlist ``ae9f2e868c5055ba``, DEF ``32c3aa19087199f8``
   * - place
     - netlist ``ddb88180f71d5936``, DEF ``8742ab7eb3f1d4a9``
   * - cts
     - netlist ``2095ac21338144d3``, DEF ``b576da020fc9e204``
   * - groute
     - netlist ``d7cefc1e1bc976ab``, DEF ``02524778bc501a3b``
   * - route
     - netlist ``d7cefc1e1bc976ab``, DEF ``d976dc56c5feca1a``

Up to global route they are those of the third pair of run d1.

Detailed route
--------------

.. code-block:: text

   stage route
   drc         0 router violations
   cells       52248, 8960.5 um2, SLVT 3.9 %
   checksum    netlist d7cefc1e1bc976ab  def d976dc56c5feca1a
   run time    7820 s, peak memory 28.9 GB

Markers after each iteration: 18,236, 2,397, 1,451, 60, 3, 3, 0 (r8: 18,072, 2,231, 1,464, 54,
then 6, 3, 3, 0). The route shared the machine with a sign-off run and a CI rehearsal for part
of its 2 h 5 min.

Routed repair
-------------

The routed repair of ef6ff43 (incremental route, skew trim over every sink including the SRAM
clock pins) ran on this route:

.. code-block:: text

   eco: core clock sink arrivals 240.6 to 328.6 ps at SS, skew 88.0 ps
   eco: clock_lift_18_core_clk, 64 registers at 240.6 to 243.7 ps, 2 trim buffers
   eco: net clock_sram_u_plane_sram_0__u_macro_net, 1 registers at 253.3 to 253.3 ps, 1 trim buffers
   eco: clkbuf_leaf_20_clock_trunk_2_net, 1 registers at 247.9 to 247.9 ps, 1 trim buffers
   eco: core clock sink arrivals 263.3 to 328.6 ps at SS after the trim, its nets on estimates
   eco: 863 cells added, 52247 locked during legalization
   eco: 1007 nets with wires over changed cells lose their wires
   eco: 2754 nets to route
   eco: 325 wired clock nets route without their non-default rule

.. list-table::
   :header-rows: 1

   * - Figure
     - Repair, on estimates for its own nets
     - After its route, own extraction
   * - setup, func, SS
     - +13.49 ps
     - +13.92 ps (before the repair: -11.43 ps)
   * - hold, FF, both modes
     - 
     - -0.22 ps, 1 endpoint (before: -6.54 ps func, -7.67 ps shift)

The route session took 18 min 27 s of detailed route (markers 4,486, 208, 115, 9, 0), peaked at
27.4 GB and met no DRT-1231 stop; the whole stage took 1,673 s against r8's 6,156 s. The
repair's setup figure before its route now lies within 0.5 ps of its routed result (r8: +13.2
against -37.1 ps). The stage's checksum is netlist ``a892d0c9ad983980``, DEF
``6ed79f7f09942d0c``.

Swaps
-----

.. code-block:: text

   stage swap, the routed repair's extracted parasitics, 0 setup swaps to faster flavours, 34 hold swaps to slower flavours
   func   core_clk    setup SS  wns 13.92 ps  tns 0.0 ps  failing 0 (before: wns 13.92, tns 0.0)
   func   core_clk    hold  FF  wns 8.00 ps  tns 0.0 ps  failing 0 (before: wns -0.22, tns -0.2)
   shift  core_clk    hold  FF  wns 8.00 ps  tns 0.0 ps  failing 0 (before: wns -0.22, tns -0.2)
   cells       53111, 9023.6 um2, SLVT 3.9 %
   checksum    netlist 95bcf2de99b84f1b  def 57cce06dc70ef5e4

These are the stage's own extraction, which gave sign-off's figures to 0.01 ps on r8 and in run
e3.

Sign-off
--------

``make -k signoff`` went on with the final stage and ``signoff run signoff/lse.toml --record``:

.. code-block:: text

   SIGNOFF PASS lse: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup, func
     - +13.9 ps
     - +140.3 ps
     - +200.6 ps
   * - hold, func
     - +24.1 ps
     - +13.0 ps
     - +8.0 ps
   * - hold, shift
     - +23.6 ps
     - +13.0 ps
     - +8.0 ps

Sign-off's ``clock_skew_ns`` read 77.8 ps (the largest spread over both clocks, both modes and
every corner) and its port skew 65.4 ps; 53,111 cells, 9,023.6 um2, 103.9 mW at TT, IR drop
1.69%. The own clock check on the final database with sign-off's SS extraction:

.. code-block:: text

   insertion  331.2 ps latest at u_read.u_base_packer.g_base.buffer[442]/CLK, 300.8 ps mean
   skew       66.3 ps, earliest 264.9 ps at u_plane_sram[3].u_macro/clk
   registers  267.3 to 331.2 ps, skew 63.9 ps
   srams      264.9 to 309.3 ps
   PASS skew: 66.3 ps within the 80 ps limit

The own floorplan checks passed as well.

Own checks and views, completed later
-------------------------------------

The other own checks and the views had not finished when the build stopped. They ran later in
the same worktree (ef6ff43) with ``make -k own-checks views THREADS=8``, after a recomputation of
every stage's input hash had found each equal to the stored one, so that no stage was rebuilt.
``make`` ended with status 0. The lines as printed::

    audit_cells: PASS no banned instances in 9 inputs
    PASS utilization: 51.29 % (band 51 to 53 %)
    PASS scan: 16 chains of 814 to 815 flops (0.12 %), 16 synchronizer flops outside
    check_slvt: PASS SLVT share at most 3.9 % in 1 inputs, limit 32 %
    check_clock: PASS 4 items
    test-checks: 11 passed, 0 failed
    scan_shift: PASS 16 chains shift 814 to 815 cycles with the expected polarity and no unknown at scan_out (1694 cycles, seed 1)
    check_chain_order: PASS 16 chains in the order of build/lse/cts/scan_chains.txt
    scan_skew: PASS 7 items at a fabric_clk skew of +-4500 ps
    ir_drop: PASS VDD worst drop 11.04 mV (1.58% of 0.700 V, limit 3%) at PHY_EDGE_ROW_595_2_Left_1223 (19.1700, 162.2700)
    ir_drop: PASS VSS worst drop 10.21 mV (1.46% of 0.700 V, limit 3%) at FILLER_596_326 (19.2780, 162.5400)
    reset_xcheck: PASS no unknown control output after minimum-length resets and traffic
    views_lef: build/lse/views/lse.lef with 572 signal pins, VDD and VSS on M9 (64 shapes), blocked on M1 M2 M3 M4 M5 M6 M7 M8
    abstract_check: PASS every port and clock within 5 ps at SS, FF

Each bad-input case (bypassed chain element, swapped chain file, 6,000 ps shift skew, corner
feed, the slow abstract at FF, the SLVT and clock cases of ``test-checks``) failed as it must.

Not run or not checked
----------------------

- r9 is not a release run: its stages span three commits, and it grew out of run d1's folders.
  It is meant as the second full build against which the release run of 1.0.1 is compared.
