h2: release 1.3 with the counter-copy fix
=========================================

Release 1.3 gains a third fix in the same metal-only stage: counter reads after a fabric reset
returned the snapshot that the core had held through the reset (design review, MR5). This run
built and signed off release 1.3 with all three fixes on the main build folder, at 8 threads, on
stage c42a467. Its 1.0.1, 1.1 and 1.2 stages come from part 1 of the release run r14, copied in,
and carry r12's checksums (1.2 final netlist 1d1e5d4b4619d1ff, def ab2705ef4b580e24). It is a
development run, not a release run.

Cause and fix
-------------

The core raises ``request`` with ``snapshot`` and holds both until it sees the acknowledge. A
fabric reset clears the acknowledge and blocks capture but tells the core nothing, so the fabric
loaded the held snapshot at edge 3 of the release, as old as the reset was long. The new fabric
flop ``stale_request``, set by the fabric reset and cleared by a capture, keeps the first capture
after the release out of the copy's clock-gate enable. The configuration crossing was read for the
same fault and has none: a word that the core captures around a fabric reset is never confirmed
and is sent again, and after a core reset the fabric sends its registers afresh.

The bench's test ``reset_counters`` (verification notes, Release 1.3) on the RTL without the flag,
with a fabric reset of 100 fabric cycles in full-rate traffic:

.. code-block:: text

    ERROR at 2323.399 ns: counter at 0x01c reads 18, not held in the last 64 fabric cycles or since
        edge 2 of the fabric release (now 24)

The first reads after the release return 18, the count at the assertion, last held 86.9 fabric
cycles before the read. With the flag, reads return zero until edge 9 and fresh counts after it.
Stale reads on the RTL without the flag, by reset length:

.. list-table::
   :header-rows: 1

   * - Reset (fabric cycles)
     - 4
     - 6
     - 8
     - 12
     - 60
     - 64
     - 72
     - 100
     - 128
   * - Rounds or reads caught
     - 3 of 20 rounds
     - 10 of 20
     - 13 of 20
     - 20 of 20
     - stale
     - stale
     - 2 reads
     - 5 reads
     - 5 reads

Resets of 60 and 64 cycles give a snapshot that still meets the 64-cycle age but was taken before
the release, which the tightened check now fails. With the flag every round passes at
OUT_FIFO_DEPTH 16 and 4. Bench, coverage and mutants of the 1.3 RTL (``signoff run
signoff/lse_eco3.toml --only lock,design,bench,coverage,mutants``, 11:35 to 11:49): twelve runs pass
in 4.65 s, lines 825 of 825, branches 393 of 393, mutants 29 of 30 and 16 of 20 in control. Hand
mutants 14 of 14 caught (``make eco3-hand-mutants``, 10:57 to 11:33). Release 1.1's bench on the
1.3 RTL fails only ``base_size`` and ``ahb`` at BASE_SIZE reads, as before (``make
eco3-bench-release11``). The reset X-check passes on the 1.3 copies (``make eco3-reset-xcheck``).

Stage
-----

``make eco3-final`` (14:06:34 to 14:28:29):

.. code-block:: text

    eco3: 28 touched nets: _00075_, _13019_, _13098_, _41719_, _41720_, _41721_,
          clknet_1_1__leaf_fabric_clk, eco3_base_write_n, eco3_capture, eco3_copy_blocked,
          eco3_stale_request_n, eco3_stale_request_next, eco3_tlast_counted_n, eco3_tlast_missing,
          eco3_tlast_missing_hold_n, eco3_tlast_missing_n, eco3_tlast_missing_next, net4904,
          net5091, net5856, net5876, net5949, net6228, net6571, net11222, spare_g09_tie,
          spare_g17_tie, u_stat_cdc.acknowledge$_SDFFE_PN0P_.Q
    eco3: 54787 nets held as special wiring, 28 nets to route
    route 0: Corner Spacing M2 11165 4212 11182 4230 net5091 _40655_ (and the two of h1)
    route 1: Corner Spacing M3 111006 66667 111024 66667 eco3_tlast_missing_next
    route 2: no marker
    spares      10 used in groups 09, 17
    route       28 touched nets, 0 router violations, 2 reroutes for rule markers, 812 s, 5.8 GB;
                every other net's wire unchanged
    checksum    netlist 32a6c74f15cdff93  def 8a2b8abf9a0a4713
    run time    1109 s, peak memory 6.9 GB

The markers are h1's, at the same places. The counter fix takes group 9's flip-flop, NOR2, OAI21
and NAND2 (the flow notes' mapping table). Its taps (``taps.txt``):

.. code-block:: text

    fabric reset, inverted: net4904, of 2 nets, nearest: net4904 (below V5, 9.8 um), _15313_ (72.8 um)
    scan_en at the statistics crossing: net5949, of 504 nets, nearest: net5949 (below V5, 4.2 um), ...
    inverted acknowledge: net11222, of 7 nets, nearest: net11222 (below V5, 8.7 um), ...
    scan hop: chain 15, u_stat_cdc.acknowledge to u_cfg_cdc.resend, both on clknet_1_1__leaf_fabric_clk

The new touched nets keep to M1 to M4 but the clock leaf ``clknet_1_1__leaf_fabric_clk``, which
went from M1 to M4 to M1 to M5. The first two fixes' nets have h1's layers. The fix picture is
``runs/eco3_fix.png``.

Sign-off
--------

``make eco3-signoff-run`` (14:28:37 to 14:51:22): **SIGNOFF PASS lse_eco3: 29 passed** (not applicable:
antenna, rebuilt, levels, faults, record). Frozen: ports, pins, pin_order, outline, placement,
base_layers, clock_tree and each of M6 to M9 and V5 to V9 with 0 changes ("clock_tree: frozen.except
allows 2 changes", the two spare flip-flops); goals cells added, removed, moved and resized 0,
nets_rerouted 28 (at most 28). Equivalence with the 1.3 netlist: 13,062 of 13,062 registers' next
states, clocks and resets, 300 of 300 outputs, 1,540 macro inputs.

Timing against h1 (in ps), whose 1.2 figures the record of h1 gives:

.. list-table::
   :header-rows: 1

   * - Check
     - SS
     - TT
     - FF
   * - func setup
     - +12.93 (h1 +12.93)
     - +139.06 (+139.06)
     - +201.13 (+201.13)
   * - func hold
     - +24.09 (+24.09)
     - +13.03 (+13.03)
     - +7.99 (+7.99)
   * - func output setup
     - +56.58
     - +172.26
     - +234.70 (+234.70)
   * - shift setup
     - +4,670.60 (+4,670.59)
     - +4,740.20 (+4,740.16)
     - +4,777.10 (+4,777.14)
   * - shift hold
     - +23.90 (+23.90)
     - +13.03 (+13.03)
     - +7.99 (+7.99)

``make eco2-signoff-run`` on the same folder afterwards (14:52:04 to 15:12:33, **SIGNOFF PASS lse_eco2:
29 passed**) gave 1.2's figures of r12, and against it every sign-off slack of 1.3 is within 1 ps
but three port budgets: setup at FF +199.09 to +201.13 ps (``m_layer1_tready``), output setup at
FF +236.70 to +234.70 ps and at SS +58.27 to +56.58 ps (``m_layer3_tvalid``). Each budget counts
from the register nearest the mean clock arrival, and that pick moved with the two new sinks: for
``m_layer3_tvalid`` at SS from ``u_read.g_refinement[1].u_packer.u_fifo.g_entry[2].entry[13]`` to
``u_stat_cdc.counter[72]`` (the effective SDCs of both runs). No cell or net of those paths is
touched. h1's record named only the two at FF. The aim of +10 ps setup and +5 ps hold holds at
every corner in both modes.

The changed paths (``make eco3-paths``, 15:13:29 to 15:21:25, on each release's sign-off
extraction of this folder, one corner a session), setup and hold slack in ps:

.. list-table::
   :header-rows: 1

   * - Path (mode)
     - SS setup, hold
     - TT setup, hold
     - FF setup, hold
   * - TLAST to frame_error (func)
     - +311.40, +89.00 (1.2: +358.83, +64.11)
     - +404.67, +57.54 (1.2: +438.53, +39.41)
     - +454.17, +37.59 (1.2: +479.46, +26.88)
   * - TLAST to the spare flop (func)
     - +352.45, +87.08
     - +426.74, +57.25
     - +464.88, +39.07
   * - spare flop to frame_error (func)
     - +767.19, +128.50
     - +831.20, +85.13
     - +867.05, +58.20
   * - spare flop to itself (func)
     - +791.97, +108.28
     - +849.51, +71.87
     - +881.22, +48.99
   * - BASE_SIZE gate enable (func)
     - +3,400.33, +228.19 (1.2: +3,400.47, +180.46)
     - +3,554.59, +158.29 (1.2: +3,554.96, +124.16)
     - +3,639.10, +117.94 (1.2: +3,639.40, +90.58)
   * - request to the stale flop (func)
     - +3,746.73, +74.75
     - +3,794.63, +45.15
     - +3,820.25, +29.80
   * - acknowledge to the stale flop (func)
     - +3,547.24, +231.42
     - +3,667.03, +152.44
     - +3,731.25, +108.44
   * - fabric reset to the stale flop (func)
     - +3,598.32, +198.31
     - +3,688.31, +133.61
     - +3,737.09, +98.49
   * - stale flop to itself (func)
     - +3,759.67, +72.13
     - +3,803.52, +45.43
     - +3,826.69, +31.67
   * - counter copy gate enable (func)
     - +3,504.54, +118.75 (1.2: +3,520.85, +106.78)
     - +3,624.36, +80.28 (1.2: +3,639.54, +73.48)
     - +3,684.57, +58.62 (1.2: +3,697.51, +54.82)
   * - scan hop into the spare flop (shift)
     - +9,867.87, +49.63
     - +9,899.29, +31.24
     - +9,917.11, +19.53
   * - scan hop out of the spare flop (shift)
     - +9,862.39, +54.96
     - +9,895.56, +35.33
     - +9,914.32, +22.48
   * - hop into the stale flop (shift)
     - +9,804.30, +39.85
     - +9,832.82, +22.96
     - +9,850.13, +12.84
   * - hop out of the stale flop (shift)
     - +9,775.60, +58.69
     - +9,811.80, +39.23
     - +9,832.43, +25.93

The paths of the first two fixes have h1's slacks but for the BASE_SIZE enable, whose hold grew
by 17 to 27 ps with the new wiring of group 9 around its OR2. The counter fix's paths, all on
``fabric_clk``, keep more than 3.5 ns of setup, and the scan hop into the new flop has the least
hold, +12.84 ps at FF in shift.

Clocks: port skew ``core_clk`` 25.9 ps and ``fabric_clk`` 64.7 ps at SS, clock-pin slew 48.1 ps.
Power 103.863 mW (h1 103.862). Static IR drop 1.69% (VDD) and 1.58% (VSS). Wire 530,370 um (h1
530,305).

Own checks
----------

``make eco3-own-checks`` (14:52:02 to 15:17:14, beside the sign-off of 1.2):

Each check's bad-input case failed first, as in the release flow.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Reset X-check on the 1.3 copies
     - PASS, after the glitch reset was caught (20 unknown samples listed)
   * - Cell audit, SLVT share
     - PASS, 0 banned instances; SLVT 3.8%
   * - Clock (``check_clock.tcl``, sign-off SS extraction)
     - insertion 331.6 ps, skew 66.5 ps, 2,131 clock nets annotated
   * - Floorplan and utilization
     - PASS, 51.62%, 16 chains of 814 to 819 flops (0.61%), 16 synchronizer and 106 spare
       flip-flops outside
   * - Spare check
     - PASS 7 items: 10 used in groups 9 and 17 (5 each); 1,070 unused tied with open outputs; 54
       of 54 groups counted for the rule (``spare_g09`` without OR2 and OAI21, ``spare_g17``
       without OR2 and AOI21), worst 24.948 um
   * - Scan shift
     - PASS, 16 chains shift 814 to 819 cycles with the expected polarity (chain 7: 819 elements,
       inverting; chain 15: 818 elements with the lockup, 817 cycles, non-inverting)
   * - Chain order
     - PASS, 16 chains in the order of ``build/lse_eco3/final/scan_chains.txt``
   * - Shift skew at +-4.5 ns
     - PASS 7 items, after the 6 ns case failed
   * - IR stand-in
     - PASS, VDD 1.58%, VSS 1.46%
   * - Layer report (``make eco3-layer-report``, 43 layers, 310 s)
     - PASS, only wiring layers differ: M1, M2, V1, V2, M3, V3, M4, V4, M5
   * - Views (``make eco3-views``, 15:19:59 to 15:26:51, after ``make eco2-views``)
     - built from the 1.3 database and sign-off extraction; abstract check PASS within 5 ps at SS
       and FF, after its bad-input case failed; LEF, pin table and both mode SDCs equal 1.2's byte
       for byte

Not run or open
---------------

- When this run ended, the release run r14 had finished only its part 1: every sign-off of the
  release command, the ``--release`` runs and r14's own 1.3 stage were to come. r14's stage later
  repeated this one's checksums (netlist 32a6c74f15cdff93, def 8a2b8abf9a0a4713; record of r14).
- The sign-off of 1.0.1 and 1.1 and their views were not run here (r12 signed off the same
  databases). ``make eco2-views`` built 1.2's views, and its comparison with 1.1's views failed
  only because those were not built.
- The fallback of MR1 is still not in the stage; no touched net needed it.
