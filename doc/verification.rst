Ruddy-LSE verification
======================

The block is verified at its ports by one self-checking testbench, ``lse_tb``, against a
reference model written from the interface specification (Ruddy-LSE interface). Neither reads the
RTL's internals. The bench drives the coefficient stream, the rate link, the four layer streams
and the AHB-Lite slave, predicts every packet of every layer from the model, and judges each run by
its own checks alone. A run ends with ``BENCH PASS`` only when every check held. Otherwise it
prints ``BENCH FAIL`` and stops at the first ``$error``.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/lse_model_pkg.sv``
     - Reference model: group counts, coding planes, C(j), base and refinement cuts, header,
       payload packing, base and refinement packets, BASE_SIZE clamping
   * - ``tb/lse_tb_pkg.sv``
     - Precinct generators, scoreboard records and the model self-test
   * - ``tb/lse_tb.sv``
     - Top module ``lse_tb``: clocks, drivers, monitors, scoreboard, AHB master and the runs
   * - ``tests/cases/reset_xcheck_tb.sv``
     - Four-state reset bench for Icarus
   * - ``scripts/reset_xcheck.sh``
     - Compiles and runs the reset bench

The bench compiles with Verilator from the repository root, for example::

    verilator --binary --timing -j 2 -Wno-fatal --top-module lse_tb \
        rtl/*.sv rtl/models/*.sv model/lse_model_pkg.sv tb/lse_tb_pkg.sv tb/lse_tb.sv
    obj_dir/Vlse_tb +test=workload +period_ns=1.0

Clocks and stimulus
-------------------

``core_clk`` takes its period from ``+period_ns`` (1.0 ns by default). ``fabric_clk`` runs at
4.014 ns, which is within 1% of its 4 ns target and lets the phase between the clocks drift through
a whole core period every 77 fabric cycles. Reset pins change between clock edges, so the edge at
which the synchronizer first samples a new level is never in doubt. Both resets are asserted from
time zero, and nothing is judged in a domain before its reset has acted.

Every input changes on the rising edge of its clock by a non-blocking assignment. The sources hold
valid and data until the beat transfers, and they change only when a core reset drops what was in
flight.

How the model scores
--------------------

The bench keeps its own copy of what the block must have received. It counts input beats by the
framing rule, fills zeros after an early TLAST, numbers slices from the last core reset, and
assigns the rate words to precincts in the order they transferred. Each layer then has a cursor on
the next precinct that may send on it. At every TLAST the collected packet is compared beat for
beat with the model's packet for that precinct.

The setting of a slice is not always known in advance, because a write that ends less than 32
fabric cycles before beat 0 of a slice may apply to that slice or to the next. The bench therefore
gives each slice a list of candidate settings:

* the setting sent last before the window, and every setting sent inside it (a write, or the
  reset values after a fabric reset ends);
* for the first slice after a core reset, every value the registers held between the end of that
  reset and beat 0.

A packet drops every candidate that predicts something else, for the whole slice and for all four
layers at once, so a slice split between two settings fails. A precinct that sends nothing on a
layer under some remaining candidate is passed over when the next packet belongs to a later
precinct. At the end of a run every precinct whose rate word was taken must be accounted for on
every layer.

Besides the model comparison, these rules are checked in every cycle or on every packet:

* no control output is unknown once the domain's reset has acted;
* a layer stream never drops valid or changes its beat before the beat transfers, except when a
  core reset takes effect;
* from edge 3 of a core reset assertion to edge 2 of its release, ``s_coef_tready``,
  ``rate_ready`` and every ``m_layerN_tvalid`` are low;
* a rate word transfers only after its precinct was written;
* a refinement packet fits its budget (8 bytes per beat), a header has the right layer and at
  most five planes, and no packet exceeds 48 beats;
* when every previous packet has left and the ready inputs stay high, each header of the precinct
  transfers by 7 edges after its rate word;
* a packet whose layer keeps its ready high from the rate word on ends within the completion bound
  below, whatever the other layers do;
* when a rate word transfers, no refinement layer owes more than 21 beats of earlier precincts;
* after a core reset alone, ``s_coef_tready`` rises within 64 core plus 16 fabric cycles of edge
  2 of the release (plus two core cycles for the ready register) while a beat is offered;
* after a core reset, ``s_coef_tready`` stays low while a fabric reset that began at least two
  fabric cycles before the core release still lasts, because a fabric in reset sends no
  configuration;
* while a core reset lasts, STATUS.CONFIG_PENDING reads high once a configuration has been sent
  after edge 2 of its assertion, because a core in reset cannot take it;
* every AHB transfer gets the response the rules give (zero-wait OKAY, or the two-cycle ERROR with
  zero data), ``ahb_hrdata`` is zero outside an OKAY read, and ID, BASE_SIZE and LAYER_EN read
  exactly what the register model holds;
* a counter read during traffic returns a value the counter held within the 64 fabric cycles
  before the read, and after 64 idle fabric cycles every counter reads exactly.

Stalled layers
--------------

The interface lets one held port stop the other layers only after the current precinct. While a
port is held, every other layer completes every packet of each precinct whose rate word has been
taken, and the next rate word waits until every layer has read the current precinct. The bench
checks both halves at the ports, in every run, with two bounds.

Completion bound. Let t be the edge at which a precinct's rate word transfers, and B the beats of
earlier packets that a layer still owes at t. If the layer's ready stays high from t, its packet of
that precinct must end by edge t + 64 + B. The reads of the precinct start by t + 8 and last at most
46 cycles (specification, Cycle account), so they end by t + 54. At most five pipeline stages, the
base payload buffer and the FIFO bring the last beat to the port by about t + 61, and we round this
up to the precinct share of 64 cycles. The owed beats leave ahead of the packet at one beat per
edge. A packet whose layer drops ready after t is not timed. On the RTL the closest packet ends 4
cycles before the bound (at t + 60 + B, a BASE_SIZE 48 base packet).

Rate-word bound. A layer that has read a precinct holds all of its beats that have not yet left,
in its FIFO (OUT_FIFO_DEPTH, at most 16 beats) or in the packer pipeline (at most five stages).
When a rate word transfers, every refinement layer may therefore owe at most 21 beats of earlier
precincts. A held refinement layer that owes more cannot have read the current precinct, so
``rate_ready`` must stay low from then until the hold ends. The base layer is left out, because its
header, count words and padding are formed as they leave and its owed beats are not bounded by its
storage.

Where the settings of a slice are not yet known, the owed beats are taken over its remaining
candidates: the largest for the completion bound and the smallest for the rate-word bound.

The model checks itself at the start of every run against precincts worked out by hand: an
all-zero precinct, one group with counts 3 and 2, a precinct with largest count 8, a dense precinct
at BASE_SIZE 17, planes of exactly one beat and of one beat plus four bits, a disabled layer, and
the clamping examples.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Review finding or section
   * - ``+test=workload``
     - Input in every cycle, every ready high, rate words always offered, eight dense slices with
       budgets above the five-plane cap. Prints ``FIGURE slice_cycles`` (worst slice from slice 2
       to 7) and fails above 1,024. ``FIGURE steady_start_ns`` and ``steady_end_ns`` bound the
       window for power.
     - DR4, DR5, Throughput
   * - ``+test=sparse``
     - Sparse slices with largest count 8 or less, all-zero slices and nearly empty precincts. At
       least 16 base packets must carry the top magnitude planes of such a precinct.
     - DR1, Cut rule
   * - ``+test=budgets``
     - Budgets 0 to 9 bytes, exact fits at a beat boundary and four bits over, 23 and 24 bytes,
       the five-plane cap (327, 328 and 329 bytes) and budgets of 0xFFFF on each layer. Rate words
       are offered only once the outputs have drained, so every one is held to the 7-cycle bound.
     - DR2, Rate words
   * - ``+test=base_size``
     - BASE_SIZE 17 with dense data and unlimited budgets (every coding plane delivered), BASE_SIZE
       48, writes of 0, 5, 200, a byte write of 1 at 0x005 and a halfword write at 0x006, each read
       back clamped and then used by a slice.
     - DR3, Registers
   * - ``+test=alternate``
     - BASE_SIZE 48 in a throughput run: six slices alternating nearly empty and dense precincts,
       then six slices where word 0 has count 15, word 7 count 12 and the rest count 1. At most
       1,024 cycles per slice.
     - DR10, Throughput
   * - ``+test=backpressure``
     - All layers stalled until the input stalls, with both registers written during the stall.
       Slow draining so that slice s+2 starts while slice s is still cut, with a write in between.
       A MAC that takes each base packet whole before the refinements. Layer 3 held from just
       after a rate word for at least 1,500 cycles, then the base layer for at least 1,000, each
       until no rate word has transferred for 300 cycles. Each hold must end with a written
       precinct waiting for its rate word, at least one packet timed on every other layer, and no
       started base packet idle for 500 cycles.
     - DR9, Configuration, Throughput
   * - ``+test=framing``
     - TLAST early on beats 100, 0 and 1,022, late by six beats, and missing. FRAME_ERRORS must
       reach 6 and SLICES_IN 8.
     - Input framing
   * - ``+test=ahb``
     - Every register at every size and byte offset, misaligned, too wide and unmapped accesses,
       writes to read-only registers, lane masking on BASE_SIZE and LAYER_EN, read after write,
       ERROR between OKAY transfers, SEQ transfers, IDLE and BUSY cycles, other slaves' transfers
       and wait states, CONFIG_PENDING in the cycle after a write, counters after idle.
     - Registers, Transfers and responses
   * - ``+test=core_reset``
     - A core reset at minimum length with every FIFO full and BASE_SIZE 24, traffic offered in
       the first cycle after it, then a reset at idle (counters read zero, nothing comes out), a
       96-cycle reset with a write and two STATUS reads inside it, and a reset in the middle of
       packets under random stalls just after a write.
     - DR6, DR8, Core reset
   * - ``+test=fabric_reset``
     - A fabric reset at minimum length in sustained traffic, which must not slow the core. An AHB
       write and read taken at each edge from edge 1 of the assertion to edge 4 of the release,
       and a stream of reads across a release. Registers and packets return to 32 and 0xE.
     - DR6, DR7, Fabric reset
   * - ``+test=resets``
     - Both resets together in random order and overlap, each reset at its minimum length alone
       and together from random states, a core reset inside a 40-cycle fabric reset with beat 0
       waiting, a core reset started every 3 core cycles and a fabric reset every fabric cycle
       across the configuration transfer that follows a write.
     - Both resets
   * - ``+test=random +seed=1``
     - Random data, budgets, enables, stalls, long holds on single layers, framing errors,
       register writes and reads, bus noise, and a core and a fabric reset at random times.
     - All sections

All twelve runs take about 3 s on the RTL with Verilator, and each has a 200 us watchdog. The
backpressure run passes at seeds 1 to 21 (``+seed=N``).

Coverage and mutants
--------------------

The twelve runs together reach 100% of the RTL's lines (783 of 783) and branches (375 of 375) in
``signoff run signoff/lse.toml --only coverage``, with no exclusions. The scan ports and the
``scan_en`` terms in the wrappers are not exercised by this bench. The scan shift simulation covers
them.

For mutants, the scoreboard compares every beat and the cursor rule catches a missing or extra
packet on any layer. Control mutants on the handshakes show up through the reset-idle, stability
and rate-bound checks, on the counters through the exact reads after idle, and in the AHB slave
through the response check on every fabric edge. A mutant that changes only ``m_layerN_tdata`` or
``m_layerN_tlast`` while valid is low cannot be caught, because the interface leaves those values
free.

Surviving mutants
~~~~~~~~~~~~~~~~~

A signoff mutants run left seven survivors. Two are now caught, and we found no stimulus within the
interface that can show the other five at the ports.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 12
     - ``done & ~resend`` inverted as the condition that clears ``config_pending`` in
       ``lse_cfg_cdc``
     - Caught in ``core_reset``. CONFIG_PENDING falls one cycle after the write, and the STATUS
       reads during the 96-cycle reset fail with "STATUS.CONFIG_PENDING low while the core reset
       still holds back a configuration sent during it".
   * - 13
     - Bit 31 of the RATE_WORDS counter stuck at 0
     - Not caught. It needs 2^31 rate words, far beyond any run.
   * - 19
     - ``ce_in`` of plane memory 12 stuck at 1
     - Not caught. The extra reads leave the array unchanged, and ``read_data`` is taken into the
       packer pipeline only in the cycle after a granted read, when it holds that read's word.
   * - 91
     - The hold path of ``send`` in ``lse_cutter`` inverted
     - Not caught. ``send`` reaches the packers only in FINISH_1 to FINISH_3, and each of these
       directly follows the CUT state that loads it.
   * - 102
     - Bit 2 of ``count_index`` cleared in EMIT_IDLE of the base packer
     - Not caught. ``count_index`` wraps from 7 to 0 as the last count word leaves, so it is
       already 0 in EMIT_IDLE.
   * - 105
     - Core reset removed from ``stage1_valid`` of the layer 2 packer
     - Not caught. ``read_grant`` and ``write_slot`` are reset, so ``stage1_valid`` clears in the
       second reset cycle while the later stages are still held. Only a core reset shorter than
       two cycles, below the 16-cycle minimum, would pass a stale read.
   * - 107
     - The hold path of ``config_needed`` stuck at 0, so it falls after the release without a
       capture
     - Caught in every run on the RTL that the mutants were drawn from: ``s_coef_tready`` rises
       at power-up while the fabric is still in reset ("s_coef_tready high after a core reset
       while the fabric has been in reset since before its release"). The RTL now also waits
       for the first word sent after a fabric reset, which hides the mutant there. Without a
       fabric reset the fabric always has its word on the way before a minimum-length core
       reset ends, so the early opening never changes the setting of slice 0.

Release 1.1: empty refinement packets
-------------------------------------

Release 1.1 adds the register CTRL at 0x02C, whose bit 0 DROP_EMPTY lets an enabled refinement
layer with a budget of 8 bytes or more leave out its packet when no coding plane fits (Ruddy-LSE
interface, Registers and Cut rule). The release 1.0 RTL, model and bench stay as they are. The
release 1.1 model and bench are patches to them, applied with the RTL patch by ``make
eco1-source``, and ``design_eco1.json`` names the patched copies.

Model and scoreboard
~~~~~~~~~~~~~~~~~~~~

* The model's setting holds DROP_EMPTY beside BASE_SIZE and LAYER_EN. With the bit set, a
  refinement layer in which no plane fits sends no packet and leaves s unchanged, as a disabled
  layer does. With the bit clear, every cut is the release 1.0 cut.
* The register model writes CTRL from byte lane 0 only, clears it on a fabric reset and sends it
  to the core with the rest of the configuration. The first address that answers ERROR is now
  0x030.
* DROP_EMPTY is one more field of a slice's candidate settings, so a slice that mixes both values
  fails in the same way as one that mixes two sets of enables.
* The bench counts every empty refinement layer whose outcome is settled under a single setting,
  by layer and budget, and notes whether the layer started above the precinct's last plane. The
  directed tests require these counts to grow, so a test that no longer produces its case fails.
* The model self-test adds three hand-worked cases: an empty layer 1 left out while layer 2
  still starts at plane 5, an all-zero precinct with every refinement layer left out, and a layer
  2 budget of 15 bytes sent header-only with the bit clear.

Runs
~~~~

The sign-off command allows twelve runs, so each release 1.1 test follows a release 1.0 test in
the same simulation, with the names joined by ``+`` (for example ``+test=budgets+drop_budgets``).
Every test can also run alone. A joined test first waits for the ports to drain and restores the
default stimulus. From then on it offers a rate word only for a precinct that has already been
written, so that a planned list of budgets lines up with the precincts.

.. list-table::
   :header-rows: 1

   * - Test
     - What it drives
     - What it checks
   * - ``drop_budgets``
     - Two slices with DROP_EMPTY clear, then two with it set. Each refinement layer gets each
       budget from 8 to 15 bytes in turn, while the other layers get budgets from 7 bytes to 0xFFFF.
       A rate word is offered only once the outputs have drained.
     - Every layer and budget gives a header-only packet with the bit clear and no packet with it
       set. The next layer starts at the same plane. At least 48 rate words are held to the
       7-cycle header bound.
   * - ``drop_above_last``
     - Precincts with 16 groups at a largest count of 4, 9 or 14, single groups, and zero and
       sparse precincts. LAYER_EN is 0xE, 0xA, 0xC and 0x6, with budgets that let layer 1 or 2
       take the last plane. Each slice runs with the bit clear and again with it set.
     - On each refinement layer, a layer that starts above the last plane sends a header-only
       packet (first plane s) with the bit clear and nothing with it set.
   * - ``drop_all_empty``
     - With the bit set, precincts whose three refinement layers are all empty (budgets under 16
       bytes, start above the last plane, or both) between full precincts, with rate words offered
       after draining. Then four all-zero slices and three slices of alternating zero and dense
       precincts at full rate.
     - At least 20 precincts send only their base packet and still take one rate word each.
       The base header meets the 7-cycle bound, and no slice takes more than 1,024 cycles.
   * - ``drop_config_edges``
     - DROP_EMPTY is toggled with the write's data phase from 40 to 0 fabric cycles before beat 0
       of a slice offered to an idle input, from 0 to 8 cycles after beat 0, and from 40 cycles
       before to 4 cycles after beat 0 while slices stream back to back. Every precinct has a
       budget of 8 to 15 bytes on some layer, so every slice shows its setting.
     - Each slice uses one value. A write 32 or more cycles ahead of beat 0 applies to the slice,
       and a write after beat 0 applies only from the next slice. The run prints the value used
       where either is allowed.
   * - ``drop_stall``
     - The bit is set while every layer has been held until the input stopped, for 3,000 cycles,
       cleared while only the refinement layers are held, then set and cleared while slice s+2
       starts with ready at 20% and slice s is still being cut.
     - Slices started before a write keep the old value however long the stall lasts, including
       precincts cut after the write. Slices started after the write use the new value.
   * - ``drop_resets``
     - With the bit set: a core reset in traffic, a core reset at idle, a long core reset with the
       bit cleared and set again inside it, and a fabric reset in traffic. Then a core reset from 0
       to 45 core cycles after a CTRL write, and a fabric reset from 3 fabric cycles before to 10
       after a CTRL write of 1.
     - After a core reset CTRL still reads 1 and the first slice leaves out its empty layers, so
       the setting was sent again. After a fabric reset CTRL reads 0 and later slices send
       header-only packets. CONFIG_PENDING stays high while a core reset holds back a CTRL write.
   * - ``ctrl_lanes``
     - Word, halfword and byte writes to CTRL on every lane with ones and with zeros, reads at
       every size and offset, writes to BASE_SIZE and LAYER_EN in between, and a STATUS read
       directly after a CTRL write of each size. A slice follows each final value.
     - Only lane 0 writes bit 0, bits 31:1 read 0 and a read returns the whole word. The three
       configuration registers stay separate, CONFIG_PENDING reads 1 in the cycle after the write,
       and the slices use the value written.
   * - ``ctrl_error``
     - Transfers of every size and offset at 0x02C and from 0x030 to 0x03F, misaligned and too wide
       transfers at CTRL, addresses 0x02C plus multiples of 0x40, and back-to-back OKAY and ERROR
       transfers.
     - 0x02C answers OKAY at every legal size, and 0x030 and above answer ERROR with zero data.
       CTRL has no alias, and a write that gets ERROR changes nothing.

Three release 1.0 runs change with the register. ``ahb`` covers CTRL at every size and offset
and expects ERROR from 0x030, with CTRL among the bus noise addresses. ``random`` sets DROP_EMPTY
at random at the start, inverts it four times at random times and adds CTRL writes to its
register traffic. Every run ends by reading CTRL.

The twelve runs take 3.1 s of simulation together on the release 1.1 RTL, and the longest
(``resets+drop_resets``) takes 1.0 s. ``random`` passes at seeds 1 to 40, and each release 1.1
test alone passes at seeds 1 to 20.

Verilator inlines a task or function at each of its calls. The waits for the outputs therefore
run in one process of their own, and the precinct generator is called through a class, so that
the model's packet functions appear once each. The bench then verilates to 18 MB of C++. With the
model inlined at every wait it was 117 MB, and one file took over 40 minutes to compile.

Release 1.0 bench on the release 1.1 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``design_eco1_bench10.json`` pairs the patched RTL with the release 1.0 model and bench and its
twelve runs, and ``signoff run signoff/lse_eco1.toml -D design=design_eco1_bench10.json --only
lock,design,bench`` runs them. Only the check that 0x02C answers ERROR fails:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - First failing check
   * - ``ahb``
     - fail
     - AHB read of 0x02c size 2: expected the first ERROR cycle, got hreadyout 1 hresp 0
   * - ``random +seed=1``
     - fail
     - AHB read of 0x02c size 2: expected the first ERROR cycle, got hreadyout 1 hresp 0
   * - the other ten
     - pass
     -

A run stops at its first ``$error``, so the two failing runs were repeated with
``+verilator+error+limit+10000``. Both run to the end and report errors only at 0x02C and 0x02D
(8 in ``ahb``, 2 in ``random``), with the scoreboard, counter and register checks clean. The
release 1.0 ``random`` run fails at seeds 1, 6, 14 and 18 of 1 to 20, each time only at the read
of 0x02C.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lse_eco1.toml --only lock,design,bench,coverage,mutants`` on the release
1.1 RTL gives these results:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - Lines
     - 815 of 815 (100%)
     - 90%
   * - Branches
     - 387 of 387 (100%)
     - 90%
   * - Mutants over all modules
     - 28 of 30 (93.3%)
     - 85%
   * - Mutants in control logic
     - 16 of 20 (80%)
     - 70%

The six survivors are the release 1.0 survivors under new numbers: RATE_WORDS bit 31 (13),
``ce_in`` of plane memory 12 (19), the hold path of ``send`` in the cutter (91), bit 2 of
``count_index`` in the base packer (103), the core reset of ``stage1_valid`` in the layer 2 packer
(106) and the hold path of ``config_needed`` (108). ``send`` now also reaches the packers through
the DROP_EMPTY gate, but only in FINISH_1 to FINISH_3, which directly follow the CUT state that
loads it. The one mutant drawn in the new logic, the core reset of the core's DROP_EMPTY inverted
(96), is caught in ``ahb+ctrl_lanes+ctrl_error``.

Twelve more mutants were made by hand in the new logic and run with every release 1.1 test and
``random``. Eleven of them fail at least one test:

* DROP_EMPTY ignored in the cutter, or taken from the other bank's copy;
* DROP_EMPTY stuck at 0 in the bank copy or in the word that crosses to the core;
* CTRL written from any lane, or from bit 1;
* a CTRL write that sends no configuration;
* CTRL read back as 0, or not cleared by a fabric reset;
* the cutter using the live bank copy in place of its copy for the slice (caught only by
  ``drop_stall``);
* the core's copy kept at 1 once set.

The twelfth sets the core's copy to 1 during a core reset. It shows at no port, because the input
stays closed until the configuration has arrived.

Not covered
~~~~~~~~~~~

* Within 32 fabric cycles of beat 0 the interface allows either slice, so only the two outer edges
  are checked. With an idle input, the RTL applied a write that ended 2.3 fabric cycles before
  beat 0 and left one that ended 1.4 cycles before it for the next slice.
* The interface does not say whether a CTRL write that addresses only lanes 1 to 3 sends the
  configuration, so CONFIG_PENDING is not checked after one.
* The counts of empty layers leave out slices whose setting is still open. Joined runs stop at
  the first error, so a failure in the release 1.0 test hides the release 1.1 test after it.

Release 1.3: late TLAST, BASE_SIZE lanes and counters after a fabric reset
---------------------------------------------------------------------------

Release 1.3 changes three behaviours of release 1.2, whose function is that of release 1.1
(Ruddy-LSE interface, Input framing, Registers and Fabric reset). A TLAST one beat late now counts
once in FRAME_ERRORS, a BASE_SIZE write that does not address byte lane 0 stores nothing, and
counter reads after a fabric reset return zero until a snapshot taken after the release arrives. The model and bench of
release 1.3 are patches on top of the release 1.1 copies, applied after them by ``make
eco3-source``, and ``design_eco3.json`` names the patched copies.

Model and scoreboard
~~~~~~~~~~~~~~~~~~~~

* The model keeps the framing flag that beat 1,023 without TLAST sets. The next accepted beat
  clears it, however long the input stalls before that beat, and the bench clears it at a core
  reset. A TLAST on beat 0 while the flag is set ends the slice and starts the zero fill as
  before, but adds nothing to FRAME_ERRORS. A TLAST on any later beat, or on beat 0 with the flag
  clear, counts as an early TLAST.
* A BASE_SIZE write without lane 0 keeps the stored value. With lane 0 the addressed lanes form the
  value, which is clamped as before, so a halfword write of 0x0100 at 0x004 stores 48.
* Every write to BASE_SIZE, LAYER_EN or CTRL sends the configuration to the core, whatever lanes
  it addresses. The register model therefore expects STATUS.CONFIG_PENDING after each of them,
  including one held back by a core reset.
* Every counter read is judged against the bench's history of counter values. A read may return
  a value that the counter held in the 64 fabric cycles before its address phase, less a counting
  lag of 8 core cycles (and a whole zero fill for SLICES_IN). After a fabric reset the window
  starts no earlier than edge 2 of the release, less the same lag, so a snapshot from before the
  release fails. Zero passes while edge 2 of the release lies inside the window.
* The model self-test adds the hand-worked framing cases (beat 1,023 with and without TLAST, beat 0
  and beat 1 with TLAST, with and without the flag) and six BASE_SIZE writes, among them the
  halfword 0x0100 at 0x004 and writes of zero and non-zero data without lane 0.

Two release 1.1 tests change with the register. ``base_size`` and ``ahb`` now expect the stored
value to stay after a byte write at 0x005 or 0x007 and after a halfword write at 0x006, and
``ahb`` adds the halfword write of 0x0100 at 0x004. ``random`` draws its BASE_SIZE writes at every
size and byte offset, so some of them leave out lane 0.

Runs
~~~~

The three new tests are joined to existing runs, so the bench keeps its twelve runs:
``+test=base_size+drop_all_empty+base_lanes``, ``+test=framing+late_tlast+drop_config_edges`` and
``+test=fabric_reset+reset_counters``. ``framing`` checks its counts from power-up, so
``late_tlast`` follows it.

.. list-table::
   :header-rows: 1

   * - Test
     - What it drives
     - What it checks
   * - ``late_tlast``
     - TLAST one beat late, two beats late, one beat late followed by a second TLAST on beat 0,
       two slices in a row without TLAST and then TLAST on beat 0, and TLAST on beat 0 after a
       slice that ended with TLAST. Then one beat late with the source idle for 1,500 cycles
       between beat 1,023 and beat 0, one beat late with every layer held so that
       ``s_coef_tready`` is low at beat 0 for 1,000 cycles, and a core reset between a missing
       TLAST and beat 0. A whole slice follows every case.
     - FRAME_ERRORS goes up by 1, 2, 2, 2, 1, 1 and 1, then by 1 before and 1 after the core
       reset, as worked out by hand and as the model counts. SLICES_IN goes up by the slices of each case. Both
       registers are read after 64 idle fabric cycles. The packets of the following slice show
       that the input realigned.
   * - ``base_lanes``
     - BASE_SIZE at 30, then byte writes at 0x005, 0x006 and 0x007 and halfword writes at 0x006,
       each with zero and non-zero data, then byte and halfword writes at 0x004 with zero and
       non-zero data (0x00, 0x2A, 0x0000, 0x0100, 0x0016) and a word write of 0x25. The lanes that
       a transfer leaves out carry random data. A byte write at 0x009 and a halfword write at
       0x02E follow.
     - After every write, STATUS reads CONFIG_PENDING high directly after it and BASE_SIZE reads 30
       after each write without lane 0 and 17, 42, 17, 48, 22 and 37 after the others. A dense
       slice then has to be scored under that one value. LAYER_EN and CTRL keep their values and
       show CONFIG_PENDING.
   * - ``reset_counters``
     - Dense slices at full rate with every ready high and a rate word whenever ``rate_ready`` is
       high. Fabric resets of 100, 60, 64, 72, 80, 90 and 128 fabric cycles, each followed by 72
       back-to-back word reads from edge 3 of the release (PACKETS_L0, every fourth one
       SLICES_IN). Then 20 resets each of 4, 6, 8 and 12 fabric cycles, asserted one fabric edge
       later after each release so that they meet the counter handshake in every phase, each
       followed by 20 reads of RATE_WORDS and PACKETS_L0 to L3 in turn.
     - Every read is OKAY, the first at edge 3 of the release, and returns zero or a count held no
       earlier than edge 2 of the release, within the snapshot age. After each long reset
       PACKETS_L0 shows a count within the 72 reads, and never zero after a count.
   * - ``random``
     - Ten frames in random order, among them at least one each with an early TLAST, a missing
       TLAST, a TLAST one beat late and a TLAST 2 to 40 beats late. BASE_SIZE writes at every size
       and offset.
     - FRAME_ERRORS, read once the ports are idle, equals the model's count since the last core
       reset, besides the counter checks of every run.

The twelve runs take 4.65 s of simulation together on the release 1.3 RTL under a load of about
12 (sign-off's figure in run h2; 4.00 s in r14 beside one other sign-off run), and the longest (``resets+drop_resets``) takes about 1.4 s.
In h2 ``random`` passed at seeds 1 to 40, ``late_tlast``, ``base_lanes`` and ``reset_counters``
alone at seeds 1 to 20, and the runs that join them or hold the changed ``ahb`` at seeds 1 to 10.

Release 1.1 bench on the release 1.3 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``design_eco3_bench11.json`` pairs the release 1.3 RTL with the release 1.1 model and bench and
its twelve runs, which are also those of release 1.2. ``make eco3-bench-release11`` runs them with
``signoff run signoff/lse_eco3.toml -D design=design_eco3_bench11.json --only lock,design,bench``.
It passes only when lock and design pass, the ``base_size`` and ``ahb`` runs fail, and every
failing run stops at a BASE_SIZE read where release 1.1 expects 17 or 48, or at a FRAME_ERRORS read
below the release 1.1 count. It was seen to fail on the report of the release 1.3 bench, where
those two runs pass, and on copies of the report with a packet mismatch in ``core_reset``, a
release 1.1 expectation other than 17 or 48, and FRAME_ERRORS above the count.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - First failing check
   * - ``base_size+drop_all_empty``
     - fail
     - AHB read of 0x004 returned 00000011, expected 00000030
   * - ``ahb+ctrl_lanes+ctrl_error``
     - fail
     - AHB read of 0x004 returned 00000028, expected 00000030
   * - the other ten
     - pass
     -

Both failures are BASE_SIZE writes without lane 0, where release 1.1 forms the value with lane 0 at
zero and stores 17 for zero data and 48 otherwise. Repeated with
``+verilator+error+limit+10000``, ``ahb`` reports six errors at three reads: a byte of 1 at 0x005
and a byte of 0 at 0x007 after 40 (release 1.1 expects 48 and 17), and a halfword of 0 at 0x006
after 26 (expects 17). ``base_size`` reports two reads, a byte of 1 at 0x005 and a halfword of 1 at
0x006, each after 17 where release 1.1 expects 48. The slice after the second is then cut with
BASE_SIZE 17 while the release 1.1 model predicts 48, which gives 40 packet mismatches and 16
precincts with their planes not delivered. There are no other errors.

No release 1.1 check of FRAME_ERRORS fails, because its runs have no TLAST one beat late.
``framing`` sends one six beats late, and ``random`` would need a missing TLAST followed by a
one-beat frame. Release 1.1's ``random`` passes on the release 1.3 RTL at seeds 1 to 40.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/lse_eco3.toml --only lock,design,bench,coverage,mutants`` on the release
1.3 RTL gives these results:

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Bar
   * - Lines
     - 825 of 825 (100%)
     - 90%
   * - Branches
     - 393 of 393 (100%)
     - 90%
   * - Mutants over all modules
     - 29 of 30 (96.7%)
     - 85%
   * - Mutants in control logic
     - 16 of 20 (80%)
     - 70%

These are the figures of run h2, and the release run r14 gave the same. The five survivors carry release 1.1's numbers and changes:
``ce_in`` of plane memory 12 (19), the hold path of ``send`` in the cutter (91), bit 2 of
``count_index`` in the base packer (103), the core reset of ``stage1_valid`` in the layer 2 packer
(106) and the hold path of ``config_needed`` (108). The new flop moves the draw, so mutant 13,
RATE_WORDS bit 31 in release 1.1's draw, is now a CONFIG_PENDING condition and is caught, and
``stale_request`` stuck at 1 (6) is caught in ``workload``. The draw has no mutant in the framing
flag or the BASE_SIZE enable. ``frame_error`` inverted (27), whose next state holds the new term,
is caught in ``workload``.

Fourteen more mutants were made by hand in the new logic. ``tests/cases/eco3_hand_mutants.sh
SCRATCH_DIR`` writes each into a copy of the release 1.3 RTL, builds the release 1.3 bench on it
and runs ``late_tlast``, ``base_lanes``, ``reset_counters`` and ``random``. The script exits
non-zero when the unchanged RTL fails a test, when a text to change is not found exactly once, or
when a mutant passes all four. With ``late_tlast`` made empty in a copy of the bench, the flag
without its reset survives and the script fails. All fourteen fail at least one test:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Failing tests
   * - flag never set
     - ``late_tlast``, ``random``
   * - flag not cleared by the core reset
     - ``late_tlast`` (beat 0 after the core reset)
   * - flag cleared only by a TLAST
     - ``late_tlast`` (two beats late), ``random``
   * - flag set on every beat without TLAST
     - ``late_tlast``, ``base_lanes``, ``random``
   * - flag loaded in every cycle, not only at an accepted beat
     - ``late_tlast`` (source idle before beat 0)
   * - the new term of ``frame_error`` dropped
     - ``late_tlast``, ``random``
   * - the term taken from beat 0 instead of the flag
     - ``late_tlast`` (a second TLAST on beat 0)
   * - lane 0 dropped from the BASE_SIZE enable
     - ``base_lanes``, ``random``
   * - lane 1 in place of lane 0 in the enable
     - ``base_lanes``
   * - the configuration not sent after a write without lane 0
     - ``base_lanes`` (CONFIG_PENDING)
   * - ``stale_request`` never set
     - ``reset_counters``
   * - ``stale_request`` never cleared
     - ``late_tlast``, ``base_lanes``, ``reset_counters``, ``random``
   * - the copy's enable without ``stale_request``
     - ``reset_counters``
   * - the copy's enable without the fabric reset
     - ``reset_counters``

In the RTL, ``& s_coef_tlast`` in the new term of ``frame_error`` changes nothing. The flag is
set only at the beat 1,023 that the counter leaves, and the zero fill cannot start there, so the
flag is never set outside beat 0, where a mismatch means exactly that TLAST is high.

Not covered
~~~~~~~~~~~

* The input stall at beat 0 with every layer held depends on where the writer stops. The test
  fails, and does not skip, when the input stops elsewhere.
* A late TLAST across a fabric reset is not tried. The flag is in the core domain.
* Clearing ``stale_request`` at edge 3 of the release, instead of at the first capture after it,
  passes every test, and is not among the hand mutants because it cannot differ at the
  interface's clocks. The fabric reset drops the acknowledge at edge 3 of its assertion, and the
  core raises a request within 3 core cycles of seeing that, so with the pin low for at least 4
  fabric cycles the request is synchronized before edge 3 of the release, and the first capture
  falls there. With a slower ``core_clk`` the two could differ.
* The counting lag of 8 core cycles hides a stale snapshot taken less than about 2 fabric cycles
  before edge 2 of the release, so resets of 4 fabric cycles catch the RTL without
  ``stale_request`` in only a few of the 20 phases.
* A core reset in the same cycle as the beat 0 that follows a missing TLAST is not tried.

Reset X-check
-------------

Verilator runs in two states, so it cannot show a register that leaves reset unknown. A short
four-state simulation in Icarus does. ``scripts/reset_xcheck.sh`` compiles ``rtl/*.sv`` and
``rtl/models/*.sv`` with ``tests/cases/reset_xcheck_tb.sv`` (``iverilog -g2012``) and runs it
twice:

.. list-table::
   :header-rows: 1

   * - Run
     - Resets
     - Expected
   * - ``+glitch``
     - both pins low only before the first edge of their clock, so no synchronizer sees them
     - ``RESET XCHECK FAIL``, with unknown outputs listed
   * - default
     - ``core_rst_n`` low for 16 core edges and ``fabric_rst_n`` for 4 fabric edges from power-up
     - ``RESET XCHECK PASS``

The clocks run at 1.0 and 4.0 ns and the memories and every register start unknown. At every edge
``s_coef_tready``, ``rate_ready`` and every ``m_layerN_tvalid`` must be known from edge 3 of the
assertion and low until edge 2 of the release. Every ``m_layerN_tlast``, ``ahb_hreadyout`` and
``ahb_hresp`` must be known from edge 4, the first edge after the registers take their reset values.
After the release the bench sends two precincts, offers rate words, makes four AHB transfers and
runs for 800 core cycles with every ready high. ``m_layerN_tdata`` must then be known on every valid
beat, and at least eight packets must end. The script exits non-zero unless the first run fails
and the second passes. It also fails when Icarus cannot compile the RTL. ``RESET_XCHECK_RTL``
points it at another RTL directory and ``RESET_XCHECK_OUT`` at another output directory (default
``build/reset_xcheck``).

The RTL keeps to what Icarus 13 compiles. It avoids named assignment patterns, two variable
indices into one packed array, enumerations declared inside generate blocks and enumeration
assignments from a conditional expression.

Scan shift simulation
---------------------

The sign-off command does not trace scan chains, so ``scripts/scan_shift.py`` flushes them in a
gate-level simulation. It writes the netlist of a database with OpenROAD, builds cell models from
the kit's RVT Verilog at run time (renamed for the LVT and SLVT cells, and with a 10 ps delay on
every flop output, without which bits were lost behind the zero-delay clock tree), and runs
``tests/scan_shift_tb.sv`` in Icarus with the SRAM models. One tester clock drives both clock
pins, ``scan_en`` is high, both resets are held released and the other inputs are quiet. Each
chain gets a random pattern of 2 x 815 + 64 cycles, and ``scan_out`` must equal ``scan_in``
delayed by the chain's length, inverted when the chain has an odd number of elements, with no
unknown bit once the chain has been flushed. The lengths and elements come from the clock-tree
stage's ``scan_chains.txt``, written when the chains are restitched. The polarity is read from each element's clock-to-output line in
the kit's models: SDFH gives QN equal to the inverse of SI on the rising edge, and the DFFLQN
lockup flop the inverse of D on the falling edge, where it adds no cycle.

``make test-scan-shift`` first runs it on a scratch copy in which one SI pin of chain 5 skips an
element (``tests/cases/scan_shift_break.tcl``), where it must report ``FAIL chain 5`` and
``FAIL 1 of 16 chains``, and then on the real database. A run takes about 3.5 minutes. It shows
neither shift timing nor the SRAM chip enables, which no chain observes, nor capture mode.
It also does not show that the chain file lists the flops in the order the netlist connects
them, because it checks only lengths, polarity and that each named flop exists. A stale chain
file from the placement stage passed it on a restitched netlist. ``scripts/check_chain_order.tcl``
therefore traces every chain from its ``scan_in`` port through buffers to the next SI pin (or
the lockup latch's D pin) and compares the order with the file. ``make test-chain-order`` first
runs it on a copy of the file in which the first two flops of chain 3 trade places, where it
must report ``FAIL 1 of 16 chains``, and then on the real file. The placement stage's file
fails it on every chain of a restitched database (checked once on r5's tree stage).

Own target checks
-----------------

These targets are not measured by the sign-off command. Each check has a case in
``tests/cases`` on which it must fail, run by ``make test-checks``, ``make test-audit``,
``make test-check-floorplan``, ``make test-scan-shift``, ``make test-scan-skew`` and
``make test-ir-drop``. On the routed
database of run r3 the audit, SLVT, floorplan, scan shift and IR-drop checks pass, and the clock
check fails (insertion 460.2 ps, skew 96.3 ps).

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Failing case
   * - ``scripts/audit_cells.py``
     - no banned instance in any checkpoint netlist, DEF, database or GDS
     - a netlist, a DEF and a GDS with banned cells
   * - ``scripts/check_slvt.py``
     - SLVT at most 32% of the standard cells (fill, taps and macros left out)
     - a netlist with 40% SLVT cells
   * - ``scripts/check_clock.tcl``
     - ``core_clk`` insertion at most 350 ps and skew at most 80 ps over every sink of the core
       tree, the SRAM clock pins included, at SS, on the given SPEF or else on placement
       estimates; the registers' own spread is reported beside
     - a small placed design with six extra buffers on one register's clock pin, the same on
       an SRAM's clock pin alone, a resistive SPEF, a stale SPEF and a placed database with no
       tree
   * - ``scripts/check_floorplan.tcl``
     - outline 3:2, long side east-west, utilization, macros, keep-outs, pin sides and layers,
       chains balanced within 2%, routing layers
     - a copy with ``s_coef_tvalid`` moved to the east edge
   * - ``scripts/scan_shift.py``
     - every chain shifts its length with the expected polarity
     - chain 5 with one element bypassed
   * - ``scripts/reset_xcheck.sh``
     - no control output unknown after reset
     - resets that no synchronizer sees
   * - ``scripts/ir_drop.tcl``
     - static IR drop at most 3% per rail at TT, with 1.8 mW per SRAM and the bump feed points
       of ``signoff/lse.power.toml``, while the sign-off command's own drop check cannot run
     - one feed point per rail in the south-west corner (``tests/cases/ir_corner_feed.toml``)
   * - ``scripts/check_chain_order.tcl``
     - every chain's elements, traced from ``scan_in``, are those of the chain file in its order
     - the first two flops of chain 3 swapped in a copy of the file (``make test-chain-order``)
   * - ``scripts/scan_skew.tcl``
     - shift setup and hold from ``core_clk`` to ``fabric_clk`` SI pins and back stay positive
       with ``fabric_clk`` moved by the specification's allowed skew each way, and a crossing
       is found
     - a skew of 6 ns, over the allowed one (``make test-scan-skew``)
   * - ``scripts/integration_tables.py``
     - every run figure of the integration notes is read from the build folder, or the tables
       are not written
     - an empty folder, a folder that is no release's, a 1.2 folder without 1.1's beside it, and
       an abstract check with its FF input table removed (``make test-integration-tables``, part
       of ``make test``)
   * - ``scripts/check_spares.tcl``
     - the spare groups' count and mix, ties and open outputs of the unused spares, used spares
       listed with their nets and counted apart, dont_touch, and every logic cell within 25 um of
       a group's unused cells
     - a group removed, a used spare with an open output or a floating input, an unused spare
       with a floating input (``make test-check-spares``, part of ``make test``)
   * - ``scripts/gds_layers.py``
     - which GDS layers differ between two releases, base or wiring, and no base layer under
       ``--expect-wiring-only``
     - one cell moved by one site, a relabelled well pin, an unnamed layer, missing, truncated
       and non-GDS files (``make test-layer-report``, part of ``make test``); on 1.2's GDS with
       one cell moved it names the 14 base layers that the cell draws
   * - ``flow/eco3.tcl`` (held wires)
     - every net that the fix does not touch keeps its wire word for word, and no touched net
       reaches M6 or V5
     - a wire with one point moved, and a via from M5 to M6 (``make test-eco3-wires``, part of
       ``make test``)

Not covered
-----------

* Counter wrap at 2^32 and the slice number wrap at 256 are too far for these runs.
* The speed of the zero fill after an early TLAST is not specified, so it is not checked.
* Resets shorter than the minimum lengths are outside the specification.
* The scan mode (``scan_en`` high) is left to the scan shift simulation.
* How many precincts the other layers complete while one layer is held depends on how much of the
  held layer's data its FIFO takes, so no count is checked. The completion and rate-word bounds
  are checked instead.
* A layer whose ready falls after the rate word is not held to the completion bound, and the
  base layer is not held to the rate-word bound.
* STATUS.CONFIG_PENDING must fall within 32 fabric cycles of the write's data phase (Interface,
  Configuration), but the bench allows 64 (``STATUS_LIMIT``), so a fall between the two passes.
