Design review
=============

Before any design work, the plan was reviewed by working concrete cases through it by hand. A second
review of the plan and requirements followed while the RTL was being written, a third covered the
change of release 1.1, and a fourth the change of release 1.2. Every finding below has its fix in
the specification or in the flow, and each one of high or medium severity names the bench run,
assertion, check or flow run that covers it. Bench runs are named by their ``+test`` argument (see
Verification).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A precinct whose magnitudes are all below 256 (largest count 8) still counted seven empty top
       planes toward the plane cap and read them, so a 32-beat base carried only the sign plane.
     - high
     - Coding planes start at magnitude bit M - 1. Empty planes are neither read nor counted. The
       five-plane cap stays as a stated deviation.
     - bench ``sparse``
   * - DR2
     - Budgets were compared in bits but sent in beats: a 20-byte budget with a 96-bit plane sent
       24 bytes. Budgets under 8 bytes had no outcome.
     - medium
     - A run fits when its payload fits floor(B/8) - 1 whole beats. Under 8 bytes no packet is sent.
     - bench ``budgets``
   * - DR3
     - BASE_SIZE 16 with a dense precinct left 448 bits for the 512-bit sign plane, and coding plane
       15 was never sent.
     - medium
     - BASE_SIZE is 17 to 48, clamped on write and read back clamped.
     - bench ``base_size``
   * - DR4
     - Reads that start on a write slot meet six slots in 40 reads, not five, and a cut serial to
       the drain left 2 of 64 cycles.
     - low
     - Six stalls in the cycle account. ``rate_ready`` rises as early as the 7-cycle bound allows,
       so the cut overlaps the drain.
     - bench ``workload`` (slice_cycles)
   * - DR5
     - The next precinct's first beat arrived while the single histogram was still being summed.
     - low
     - Two histogram banks. No carry chain wider than 8 bits in the beat path.
     - bench ``workload`` (back-to-back precincts)
   * - DR6
     - A core reset alone put BASE_SIZE back to its reset value in the core while AHB still read
       24, and a fabric reset alone did the reverse.
     - high
     - The fabric resends the configuration after its own reset and whenever the core asks after
       a core reset. The core holds ``s_coef_tready`` low until it has arrived.
     - bench ``core_reset``, ``fabric_reset``
   * - DR7
     - A master released one edge before the slave had its first write answered OKAY and dropped,
       and reads in a fabric reset returned zero with OKAY.
     - high
     - A selected transfer in reset gets the two-cycle ERROR from flops the reset does not hold.
       The first transfer served after release is specified.
     - bench ``fabric_reset``
   * - DR8
     - A core reset with three beats queued left the FIFO pointers unchanged behind closed clock
       gates, and stale beats came out after the reset.
     - medium
     - Every clock gate's enable includes the domain's synchronized reset.
     - bench ``core_reset``; the four-state reset simulation
   * - DR9
     - Under a long MAC stall a configuration change reached the cutter in the middle of a slice.
     - medium
     - One configuration copy per bank, taken at the slice's first beat, and a working copy in the
       cutter for all 16 precincts (see R2).
     - bench ``backpressure``
   * - DR10
     - Base padding after the payload occupied the base port into the next precinct, about 1,180
       cycles per slice with alternating sparse and dense precincts at BASE_SIZE 48.
     - high
     - Padding comes right after the count words and the packet ends on its last payload beat.
     - bench ``alternate`` (slice_cycles at most 1,024)
   * - DR11
     - A 210 um LVT trunk from the south-west corner plus an LVT tree of this size exceeds the
       350 ps insertion limit.
     - medium
     - SLVT clock buffers on the trunk and tree, the stock builder below the trunk, and a 90 ps
       trunk budget. The builder's padding to the slowest clock gate is switched off, and every
       clock gate is sized to its load.
     - trial clock tree (run t1), clock-tree stages of runs r1, r3 and c2, measured by
       ``scripts/clock_report.tcl`` and ``scripts/check_clock.tcl``: insertion 347.7 ps and skew
       59.2 ps at placement estimates (c2), not yet routed
   * - DR12
     - The south macro row with the size table and the AHB strip needed 251 um of a 249 um core.
     - medium
     - The size table moves to the north row and the count macro to the south row.
     - floorplan stage and ``make check-floorplan`` (run p4), and the routed design of run r3
   * - DR13
     - One feed point per bump gave about 3.25% static drop near the plane pairs.
     - medium
     - Each bump is given as feed points on the M9 straps under a 16 um pad, recorded as an
       integration assumption.
     - run r3: ``signoff run`` stopped before its ir check (see ``signoff/pending``), and
       ``scripts/ir_drop.tcl`` with the same feed points gave 1.68% on VDD and 1.45% on VSS
   * - N1
     - A scan chain crossing from fabric to core flops is a hold check across two trees.
     - low
     - The core segment comes first in every chain (see R5).
     - ``make check-floorplan`` (chain order)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - BASE_SIZE 48 and FIFO depth 8, word 0's groups at count 15, word 7's at 12 and the rest at
       1: 26 padding beats come before a 13-beat payload, the FIFO fills with padding and the reads
       stop, so 16 precincts take over 1,100 cycles.
     - high
     - The base packer writes its payload into a 32-beat buffer of its own and sends header, count
       words and padding first, so reads never wait for padding.
     - bench ``alternate``
   * - R2
     - Slice 0 is cut with BASE_SIZE 20, the MAC stalls in precinct 1, software writes 40 and the
       writer starts slice 2 in bank 0, overwriting the bank's configuration copy while slice 0 is
       still being cut.
     - high
     - The cutter loads the bank's copy into a working copy at precinct 0 and uses it for the whole
       slice.
     - bench ``backpressure``
   * - R3
     - Dense planes and BASE_SIZE 48, and a MAC that takes the whole base packet before raising
       ``m_layer1_tready``: strict lockstep stops the base reads once layer 1's FIFO is full, and
       both sides wait for ever.
     - high
     - A packer that cannot take more sits out reads and rejoins when the shared word index comes
       round to its next word. The other packers carry on.
     - bench ``backpressure``
   * - R4
     - An asynchronously asserted reset drives ``m_layerN_tvalid``, ``rate_ready`` and
       ``s_coef_tready`` low at any point of the neighbour's cycle, so its flops can split.
     - medium
     - Reset synchronizers without asynchronous reset, so both edges follow the domain clock. Their
       latency is in the minimum reset lengths.
     - bench ``core_reset``, ``fabric_reset``, ``resets`` (seeds 1 to 40), and
       ``scripts/reset_xcheck.sh``
   * - R5
     - In shift both clock pins carry one tester clock, but nothing makes the chip balance them.
       With ``fabric_clk`` 400 ps after ``core_clk`` the first fabric flop of a chain takes the new
       bit.
     - medium
     - A falling-edge flop on ``core_clk`` (DFFLQN) between the core and fabric segments of a chain.
       The allowed pin skew is derived in the specification (Scan).
     - ``make check-floorplan`` requires the lockup flop between the segments, and
       ``make test-scan-shift`` shifts every chain through it in simulation.
   * - R6
     - In shift ``fabric_clk`` may reach its pin up to the allowed skew before or after
       ``core_clk``. Late, the first fabric flop can take the lockup flop's new bit at the wrong
       edge (hold). Early, it can miss it (setup).
     - medium
     - The lockup flop of R5 launches half a period away from both fabric edges.
       ``make scan-skew`` times shift on the sign-off extraction with ``fabric_clk`` moved by the
       allowed skew both ways, and fails on a negative slack or when it finds no crossing.
     - ``make test-scan-skew``, run k1 on the r3 database, from ``scan_lockup_15`` to
       ``u_ahb_regs.phase_register[2]/SI``. With ``fabric_clk`` late, setup is +9,156.4 ps and
       hold +576.8 ps. With it early, setup is +156.4 ps and hold +9,576.8 ps. No scan path
       crosses from ``fabric_clk`` to ``core_clk``. A 6 ns skew fails as it must (hold -923.2 ps,
       setup -1,343.6 ps).

Release 1.1 change review
-------------------------

The change (CTRL.DROP_EMPTY) was checked against the released interface, specification and RTL
before the ECO. A layer left out by DROP_EMPTY reaches its packer as a disabled layer does, the
rate word still waits for every layer, s is unchanged and PACKETS_Ln counts only the packets that
leave. The behaviour itself is covered by the bench cases ``drop_budgets``, ``drop_above_last``,
``drop_all_empty``, ``drop_config_edges``, ``drop_stall``, ``drop_resets``, ``ctrl_lanes`` and
``ctrl_error`` on the patched RTL. The rows below are the faults found in the plan of the change.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR1
     - ``descriptor_send`` drives each refinement packer's header push, FIFO write select and FIFO
       clock-gate enables in the same cycle, so about 3,980 flops (store, head, pointers, space)
       get a new next-state function. Taking their cones from the resynthesized netlist would
       replace the merge shifter and the ``m_layerN_tready`` paths to the outputs, which hold 46 of
       the 100 worst setup endpoints of run r8, and add thousands of cells.
     - high
     - The ECO edits only the nets whose logic changed: the gate on ``descriptor_send[3:1]``, the
       new flops and their enables, the AHB decode and the read data. The cones downstream are left
       in place, and equivalence proves them.
     - ``signoff`` equiv check of the ECO (configuration ``lse_eco1``) and its cells_added goal
   * - CR2
     - ``ahb_hrdata``, ``ahb_hresp`` and ``ahb_hreadyout`` are combinational outputs of the decode
       and the registers. An ECO that patches register cones only reads CTRL as 0 and still answers
       ERROR at 0x02C, and equivalence fails on the outputs.
     - medium
     - The ECO's list of changed logic takes in the output-port cones and the clock-gate enables.
     - gate-level simulation of the ECO's final netlist (``signoff`` gatesim of ``lse_eco1``), bench
       ``ctrl_lanes`` and ``ctrl_error`` reading CTRL back
   * - CR3
     - LAYER_EN bits 31:4 were never reserved, and release 1.0's testbench writes 0xFFFF_FFF4 and
       random words there. A DROP_EMPTY bit in LAYER_EN would make a 1.0 driver that writes ones
       start dropping packets.
     - medium
     - DROP_EMPTY goes in a new register, CTRL at 0x02C. Releases 1.0 and 1.0.1 answer ERROR at
       that address, so no 1.0 driver writes it.
     - release 1.0's testbench run unchanged on the patched RTL, where only its check of ERROR at
       0x02C may differ
   * - CR4
     - The 1.0.1 final database has every free site filled (723,568 filler cells). With every
       unchanged cell locked the new cells find no legal site, and taking fill out would count as
       removing start cells under the frozen placement check.
     - medium
     - The ECO starts from the 1.0.1 database before fill (the swap checkpoint, with the same
       checksums in runs r9, r10 and r11) and fills again at its end. Filler cells stay out of the ECO's
       cell goals.
     - ``signoff`` frozen check of ``lse_eco1`` with placement kept, its start the 1.0.1 database
       before fill
   * - CR5
     - Forming "plane s fits" as an AND-OR of the fit flops with the one-hot start plane puts a
       16-way AND-OR ahead of the header push, 65 select bits and 20 clock-gate enables, on a path
       with no register allowed. That is about 12 cells from the fit flops, against 13 on the
       block's worst path.
     - medium
     - The fits form a run from s, so the OR of the fit bits gives the same answer, and the cutter
       already forms it. The new logic is one gate. The edit is timed on the 1.0.1 database before
       the ECO's route, and repair may reach the fanout of ``descriptor_send``. In the 1.0.1
       netlist synthesis had merged that OR into the enables that read it, so the ECO builds it
       from the 15 fit registers (three AND5 and a NAND3, in LVT) ahead of the send gate.
     - the ECO stage's timing report at SS before its route (runs f1 and r11: +61.8 ps on estimates,
       -0.8 ps routed), the swap stage (+12.2 ps), and ``signoff`` timing of ``lse_eco1``

Release 1.2 change review
-------------------------

Release 1.2 adds groups of spare cells to the 1.1 database before fill, so that later fixes can
be made in metal only. The change plan, the 1.1 ECO as made (its stage, swap and finish scripts,
sign-off configuration and release record) and the sign-off command's notes on spares and
metal-only ECOs were read for faults across the change, and nothing was run for the review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR1
     - The plane macros are 42 um tall on the north and south core edges, and in the 1.1
       placement logic cells stand at the SRAM pins about 40 um down at least four of the
       channels. With the groups kept out of the channels those cells are 40 um or more from any
       group. Read literally, the rule also asked for groups beside the tap columns of the empty
       west centre.
     - high
     - Every channel that holds logic cells gets a group. The rule counts logic cells only
       (function cells, clock, repair and hold buffers), not taps, fill or decap.
     - the spare check (``scripts/check_spares.tcl``) on the 1.2 database in the release run, and
       its self-test in CI, where a database with one group removed must fail the rule; passed in
       runs g1 and r12 (worst 24.948 um)
   * - SR2
     - The bound on rerouted nets left out the stripped nets. The ECO stage strips every net with
       M1 or M2 wiring or a V1 or V2 via over a new cell, which came to 70 nets for 61 cells in
       run f1d and 1,007 nets for 864 cells in the routed repair of run r10. For 630 to 840 spare
       cells that is 750 to 1,000 nets, and sign-off counts about a fifth more as moved beside
       them (259 against 220 in run r11).
     - medium
     - The bound is derived from the tie nets, about 1.2 stripped nets per new cell and a fifth
       more for moved neighbours. The stage prefers free sites with no low signal wiring above
       them.
     - ``signoff`` frozen check of ``lse_eco2``, goal nets_rerouted: 505 of at most 1,698 in
       runs g1 and r12 (481 nets stripped, 0.42 per new cell)
   * - SR3
     - A swap stage after the spares would break the frozen netlist. Release 1.1 signs off with
       hold at FF of exactly +8.00 ps in both modes, which is the swap stage's own hold margin.
       A drift of 0.01 ps on a rerouted net then makes the stage swap a 1.1 cell (34 hold swaps
       after the routed repair of run r10, two swaps after the route of 1.1), and sign-off's
       netlist keep and its cells_resized goal compare cell names.
     - high
     - The spare stage goes straight to fill, with no swap. The flow's aim of +10 ps setup and
       +5 ps hold still applies, and any drift is recorded against 1.1.
     - ``signoff`` frozen and slack checks of ``lse_eco2``: 0 cells resized, hold at FF +7.99 ps in
       both modes in runs g1 and r12
   * - SR4
     - RVT spares cannot carry a fix on a tight path. The OR of the fit bits in 1.1 needed LVT x2
       gates beside their loads, and it closed only after one buffer went to SLVT (-0.80 to
       +15.7 ps). Built from RVT x1 spares in several groups, the same term has four levels, each
       up to 25 um out and back. At SS with a 20 ps input slew NAND2x1 takes 47.8 ps in RVT
       against 38.1 ps in LVT at 5.76 fF, and 84.7 ps against 67.4 ps at 11.5 fF, where the
       block's margin is +12.2 ps. A change of flavour is a base-layer change.
     - medium
     - Combinational spares are LVT, and every group also has an AND4 and an OR4 for wide terms.
     - the cell audit and the SLVT check on the 1.2 database, and the mix item of the spare check
       (runs g1 and r12)

Release 1.3 change review
-------------------------

Release 1.3 makes two register fixes in metal only on the spares of 1.2. The requirements, the
change plan, the 1.2 spare stage as made (its stage, sign-off configuration and records), the RTL
of the coefficient input and the AHB registers, the scan section of the specification and the
sign-off command's notes on metal-only ECOs were read for faults across the change, and nothing
was run for the review. MR5 and MR6 came later, MR5 from a sweep of the fabric reset's length in
simulation, and both crossings were then read again for the same kind of fault.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR1
     - A touched net rerouted below M6 changes the held layers. Routing a touched net whole deletes
       its wires, and clock nets route on M4 to M7 and signals on M2 to M7, so a clock leaf, reset
       branch or scan-enable branch with wiring on M6 loses shapes that M6 to M9 and V5 to V9 must
       keep.
     - high
     - Every tap is chosen among the nets of its signal with no wiring on M6 or V5 and above, and
       the route allows signals M2 to M5 and clocks M4 to M5. The stage stops if a touched net
       reaches the held layers before or after the route, and if any other net's wire changes by
       one word. None of the 28 touched nets needed the fallback of a branch drawn onto kept M4 or
       M5 wiring, which the stage therefore does not have.
     - ``signoff`` frozen check of ``lse_eco3`` with layers M6 to M9 and V5 to V9; the touched
       nets' layers before and after in the stage's ``touched_layers.txt``; ``make
       test-eco3-wires`` (runs h1, h2 and r14)
   * - MR2
     - A ``--release`` run beside a route session runs out of memory. In r12 the ``--release``
       run of 1.0.1 started while no route ran, and the 1.2 route session began beside it
       (46.7 of 47 GB).
     - medium
     - No ``--release`` run overlaps any route session: the 1.3 stage follows the 1.2 sign-off
       run in the release target, and the ``--release`` runs start after the 1.3 route ends.
     - the release run's record, with each part's and each run's start and end (r14: the
       ``--release`` run of ``lse`` ended at 17:15, before the 1.3 stage began at 17:54, and the
       other three started after its route ended at 18:15; peak 31.3 GB)
   * - MR3
     - The nearest chain neighbour can be a fabric flip-flop or a chain end. Chains start and end
       at the south-west scan pins beside the fabric flip-flops, so a spare stitched by distance
       alone could make a core-to-fabric hop without the lockup flop or drive ``scan_out`` from
       ``core_clk``.
     - medium
     - A spare joins only a link between two flip-flops on its own clock leaf whose neighbours
       on both sides are flip-flops of its clock (chain 7, ``frame_error`` to
       ``u_coef_in.ready`` on ``core_clk``; chain 15, ``u_stat_cdc.acknowledge`` to
       ``u_cfg_cdc.resend`` on ``fabric_clk``, after the lockup flop).
     - chain order, shift simulation and the shift-skew check at +-4.5 ns on the 1.3 database
       (runs h1, h2 and r14)
   * - MR4
     - The request misstated what 1.2 stores. A BASE_SIZE write without lane 0 stores 17 when
       the addressed bytes are zero and 48 otherwise, not always 48, so driver notes and the
       bench's expectations of 1.2 would have carried the error.
     - medium
     - The interface gives both cases for releases 1.0 to 1.2, and the directed cases write zero
       and non-zero bytes to lanes 1 to 3.
     - the BASE_SIZE directed cases of the 1.3 bench, and release 1.2's bench on the 1.3 RTL with
       its differing checks named (run h1)
   * - MR5
     - Counter reads after a fabric reset return the snapshot from before it. The core keeps its
       request and snapshot through a fabric reset, and the fabric loads them at edge 3 of the
       release, so after a reset of about 70 fabric cycles or more the first reads are older than
       the 64 cycles of Interface, Registers. The Resets table covered only the acknowledge that
       falls, and missed the request that no acknowledge had answered. The configuration crossing
       has no such case: a word that the core captures around a fabric reset is never confirmed
       and is sent again, and after a core reset the fabric sends the registers afresh.
     - high
     - ``stale_request`` in ``lse_stat_cdc``, set by the fabric reset and cleared by a capture,
       keeps the first capture after the release out of the copy, so reads return zero until a
       snapshot taken after the release arrives. Part of the 1.3 metal-only fix.
     - ``reset_counters`` of the 1.3 bench, which fails on the RTL without the flag, and the hand
       mutants of the flag
   * - MR6
     - The own checks of 1.3 ran no four-state reset check on its RTL, although the patch adds
       reset flops and changes clock-gate enables. CI's reset check reads release 1.0's RTL.
     - medium
     - ``make eco3-reset-xcheck`` runs ``scripts/reset_xcheck.sh`` on the patched copies of 1.3, as
       part of the 1.3 own checks and of CI.
     - the reset check's own bad-input run (a reset that no clock edge samples must fail)
