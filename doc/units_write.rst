Write side unit notes
=====================

The write side takes one beat per core cycle, splits it into the 16 plane lanes and the count lane,
and writes the 17 words of a word position in one write slot. The size accountant builds the size
row of each precinct from the group counts of its beats. Next to the write side sit the AHB slave on
``fabric_clk`` and the two handshakes that carry the configuration into the core and the counters
out of it. Every core register resets synchronously from ``core_rst`` and every fabric register
from ``fabric_rst``, unless it holds only data or answers AHB transfers during a reset.

Pipeline
--------

A beat accepted at core edge n moves through three registers before its word is written. No stage
can stall, so a beat that the port has accepted always reaches the memories.

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Register loaded
   * - n
     - ``lse_coef_in``
     - input register: beat (or a zero beat of a fill), beat index, bank
   * - n + 1
     - ``lse_splitter``
     - eight bits for each plane lane, the two group counts
   * - n + 2
     - ``lse_plane_lane``, ``lse_size_acct``, ``lse_bank_ctrl``
     - lanes shift, histogram bin update, write slot and address for the eighth beat of a word
   * - n + 3
     - memories
     - the 16 plane macros and the count macro capture the word (write slot cycle)

The size row of a precinct is written at edge n + 5 + 2M, where n is the acceptance edge of the
precinct's last beat, so at edge n + 35 at the latest.

lse_coef_in
-----------

The input register loads straight from the port. ``s_coef_tready`` is a register, decided one cycle
ahead from the state that the next beat will find: the configuration has arrived, no zero fill is
running, and a beat that starts a precinct finds its rows released. Because an accepted beat never
waits, the unit needs no skid entry behind the input register. The port value is the register ANDed
with the inverted ``core_rst``, so it is low from edge 2 of a core reset.

The beat counter is split into a 6-bit beat-in-precinct count and a 4-bit precinct count that steps
on beat 63, to keep every carry chain short. Framing follows Interface, Input framing:

* A beat with ``s_coef_tlast`` whose index is below 1,023 starts a zero fill of the rest of the
  slice. The fill enters one zero beat per cycle while ``s_coef_tready`` is low, and it waits in
  front of a precinct whose rows are still owned by the read side.
* ``frame_error`` pulses for every accepted beat whose TLAST does not match index 1,023.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     - ``core_clk``, ``core_rst``, test enable of the clock gates
   * - ``s_coef_tdata``, ``s_coef_tvalid``, ``s_coef_tlast``, ``s_coef_tready``
     - in, in, in, out
     - 128, 1, 1, 1
     - coefficient stream
   * - ``config_present``
     - in
     - 1
     - the core holds a configuration that the fabric has confirmed
   * - ``writer_blocked``
     - in
     - 1
     - the next precinct may not be started
   * - ``beat_valid``, ``beat_data``, ``beat_index``, ``beat_bank``
     - out
     - 1, 128, 10, 1
     - registered beat and its place in the slice
   * - ``slice_entry``, ``slice_entry_bank``
     - out
     - 1, 1
     - beat 0 of a slice is accepted in this cycle, and its bank
   * - ``frame_error``
     - out
     - 1
     - registered pulse per framing error

lse_splitter
------------

The splitter ORs the magnitudes of coefficients 0 to 3 and 4 to 7 and finds the highest set bit of
each, which gives the two group counts of the beat. The plane bits need no logic: lane p gets bit p
of coefficients 7 to 0. Both go into one output register so that the plane lanes and the count lane
see the beat in the same cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     -
   * - ``beat_valid``, ``beat_data``, ``beat_index``, ``beat_bank``
     - in
     - 1, 128, 10, 1
     - from ``lse_coef_in``
   * - ``lane_valid``, ``lane_index``, ``lane_bank``
     - out
     - 1, 10, 1
     - registered beat position
   * - ``lane_bits``
     - out
     - [15:0][7:0]
     - bit p of coefficients 7 to 0 for lane p
   * - ``group_counts``
     - out
     - 8
     - count of coefficients 7 to 4 in bits 7:4, of coefficients 3 to 0 in bits 3:0

lse_plane_lane
--------------

A lane shifts its eight bits in at the top of a 64-bit register, so after eight beats bit k holds
coefficient k of the word. The count lane is the same module fed with the two group counts, which
puts the count of group g in bits 4g+3 to 4g. The word is written in the cycle after its eighth beat
and the next beat can shift in only at the end of that cycle, so the shift register holds the word
for the write slot without a second register.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     -
   * - ``shift``, ``bits_in``
     - in
     - 1, 8
     - shift eight bits in
   * - ``word``
     - out
     - 64
     - the word being built

lse_bank_ctrl
-------------

Write slots
~~~~~~~~~~~

When the eighth beat of a word reaches the lanes, ``write_slot`` is set for the next cycle with the
address {bank, word}, word being bits 9:3 of the beat index. At full input rate this is one cycle in
eight. The slot always wins the shared address, and the read side repeats a read that meets it.

.. list-table::
   :header-rows: 1

   * - Macro
     - Address
     - Chip enable
     - Write enable
   * - plane p
     - ``write_slot`` ? write address : ``plane_read_address``
     - ``write_slot`` or (``plane_read_request`` and ``plane_read_enable[p]``)
     - ``write_slot``
   * - count
     - ``write_slot`` ? write address : ``count_read_address``
     - ``write_slot`` or ``count_read_request``
     - ``write_slot``
   * - size table
     - ``size_write`` ? {0, bank, precinct} : {0, ``size_read_address``}
     - ``size_write`` or ``size_read_request``
     - ``size_write``

``slice_written`` pulses with the slot of word 127, which is the SLICES_IN event.
``precinct_written`` is ``size_write`` itself. The size row is written at least two cycles after the
precinct's last word, so it is always the precinct's last write.

Row ownership
~~~~~~~~~~~~~

The writer may start precinct k, counted from the core reset, only once the read side has released
precinct k - 32. We keep the number of started and unreleased precincts in a 6-bit counter. It
counts up when beat 0 of a precinct reaches the lanes and down on ``precinct_released``, and
``writer_blocked`` is its top bit (32). The count-up lags the acceptance by two cycles and a release
is seen one cycle late. Both delays only hold the writer back longer, and neither matters in steady
state because the next precinct start is at least 64 beats away.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

Each bank has its own copy of BASE_SIZE and LAYER_EN bits 3:1. A copy loads at the edge at which
beat 0 of a slice into that bank is accepted, from the configuration that the core holds at that
edge. The copy of a bank changes again only when beat 0 of the slice two later is accepted, which
requires precinct 0 of the slice that the read side holds in that bank to be released.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     -
   * - ``lane_valid``, ``lane_index``, ``lane_bank``
     - in
     - 1, 10, 1
     - beat shifting into the lanes
   * - ``write_slot``, ``slice_written``, ``writer_blocked``
     - out
     - 1
     - registered slot, SLICES_IN event, ownership stop
   * - ``slice_entry``, ``slice_entry_bank``, ``config_base_size``, ``config_layer_enable``
     - in
     - 1, 1, 6, 3
     - copy load and the core's configuration
   * - ``bank_base_size``, ``bank_layer_enable``
     - out
     - [1:0][5:0], [1:0][2:0]
     - copy of each bank
   * - ``size_write``, ``size_row_address``
     - in
     - 1, 6
     - size row write from ``lse_size_acct``
   * - ``precinct_written``
     - out
     - 1
     - pulse to the read side
   * - ``precinct_released``, ``plane_read_*``, ``count_read_*``, ``size_read_*``
     - in
     -
     - read side of the internal contract
   * - ``plane_chip_enable``, ``plane_write_enable``, ``plane_address``
     - out
     - 16, 1, 8
     - plane macros
   * - ``count_chip_enable``, ``count_write_enable``, ``count_address``
     - out
     - 1, 1, 8
     - count macro
   * - ``size_chip_enable``, ``size_write_enable``, ``size_address``
     - out
     - 1, 1, 6
     - size table

lse_size_acct
-------------

The histogram has two banks of 16 bins of 8 bits, selected by bit 0 of the precinct index. A beat
adds 0, 1 or 2 to each bin, and the first beat of a precinct loads its bank instead of adding. When
the last beat of a precinct has updated its bank, a short sequence forms the row with one 12-bit
adder, counting in significant groups (4 bits). The adder takes registered operands only, and each
step loads the operands of the next.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Work
   * - PEAK
     - 1
     - M = highest nonempty bin from 1 to 15, operands 129 and the inverted bin 0
   * - BASE
     - 1
     - C(0) = 128 minus bin 0 (low 8 bits of the sum), written to all 16 entries
   * - GROUP_STEP, SIZE_STEP
     - 2 per coding plane j = 1 to M
     - groups of plane j = groups of plane j - 1 plus bin M - j + 1, then C(j) = C(j - 1) plus
       those groups, written to entries j to 15
   * - WRITE
     - 1
     - ``size_write`` high, the row is written at {0, bank, precinct}

The sequence takes 3 + 2M cycles, 33 at most, while the next precinct needs at least 64 cycles to
fill the other bank. Entries past M keep C(M) because every size step also writes the entries above
its own. Entry j of the row is {2'b00, C(j)/4, 2'b00}.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     -
   * - ``count_valid``, ``group_counts``, ``count_index``, ``count_bank``
     - in
     - 1, 8, 10, 1
     - the splitter's registered counts and beat position
   * - ``size_write``
     - out
     - 1
     - registered, the row is written in this cycle
   * - ``size_row_address``, ``size_row_data``
     - out
     - 6, 256
     - {0, bank, precinct} and C(0) to C(15)

lse_ahb_regs
------------

The slave decodes the address phase of every transfer taken with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]``. It answers OKAY with zero wait states unless the word address is not one of
the eleven registers from 0x000 to 0x028, ``ahb_hsize`` is above 2, the address is not aligned to
the size, or ``fabric_rst`` is high. Those transfers get the two-cycle ERROR response from two flops
without reset, so a transfer taken during a fabric reset is still answered. ``error_first`` drives
``ahb_hreadyout`` low in the first cycle, and ``ahb_hresp`` is high while either flop is set. Any
start state of the two flops clears within two cycles.

An OKAY transfer sets ``read_phase`` or ``write_phase`` for its data phase and keeps the register
index and byte lanes. A write updates its register at the end of the data phase, and a read returns
the register through a mux in the data phase. A read right after a write to the same register
therefore sees the new value. ``ahb_hrdata`` is forced to zero outside ``read_phase``. A write to
BASE_SIZE or LAYER_EN pulses ``config_write`` in its data phase.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst``, ``scan_en``
     - in
     - 1
     - ``fabric_clk``, ``fabric_rst``, test enable
   * - ``ahb_*``
     -
     -
     - AHB-Lite slave, as at the top
   * - ``base_size``, ``layer_enable``
     - out
     - 6, 3
     - BASE_SIZE and LAYER_EN bits 3:1
   * - ``config_write``
     - out
     - 1
     - a write to either register ends in this cycle
   * - ``config_pending``
     - in
     - 1
     - STATUS bit 0
   * - ``counter_copy``
     - in
     - [6:0][31:0]
     - fabric copy of the counters, SLICES_IN first

Clock crossings
---------------

Both crossings are four-phase handshakes. Only the request and acknowledge levels cross through
``lse_sync``, and the data word is qualified: the sender holds it in a register without reset from
raising the request until the acknowledge comes back. The receiver loads it at the edge that ends a
cycle in which its synchronized request is high and its own acknowledge is still low, and raises the
acknowledge at the same edge. A sender starts a
transfer only when its request and the synchronized acknowledge are both low, so the word changes
only when the receiver has seen the previous request fall.

A receiver acts on a new level of a line within four of its own cycles: up to one cycle to the first
sampling edge, one more if that flop resolves late, one through the second flop and one to the edge
that acts. It can still act on the old level for less than three of its own cycles after the
change.

.. list-table::
   :header-rows: 1

   * - Phase
     - Worst case
   * - request rises, receiver captures and acknowledges
     - 4 receiver cycles
   * - acknowledge rises, sender drops the request
     - 4 sender cycles
   * - request falls, receiver drops the acknowledge
     - 4 receiver cycles
   * - acknowledge falls, sender may start the next transfer
     - 4 sender cycles
   * - round trip
     - 8 core and 8 fabric cycles, 40 ns

Configuration (lse_cfg_cdc)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric is the sender of the 9-bit word {LAYER_EN[3:1], BASE_SIZE}. It starts a transfer when
``resend`` is set (by its reset and by every ``config_write``) or when the synchronized
``config_needed`` from the core is high. A write in the cycle that a transfer starts keeps
``resend`` set, because the held word was taken before the write landed. CONFIG_PENDING is set by a
write, by the fabric reset and by a transfer that the core asked for, and it clears when an
acknowledge arrives for a word taken after the last write.

The core captures the word into ``core_base_size`` and ``core_layer_enable``. ``config_needed`` is
set by the core reset and cleared by the first capture.

After a core reset the first capture can be a word that a fabric reset has just made stale, because
the core sees the dropped request for up to three of its cycles. We therefore keep a second level in
the fabric, ``send_pending``, which is set by the fabric reset and by every send, and cleared one
fabric cycle after ``done`` unless a write is waiting to be sent. Clearing it a cycle late means a
fabric reset that starts around the acknowledge keeps it high, and the fabric then resends the reset
values. Keeping it high for a waiting write means that a word sent before a write made during a
long core reset is never taken as the first configuration. The level crosses through
its own synchronizer bit. ``config_present`` is a core flop, cleared by the core reset and set once
``config_needed`` is low and the synchronized ``send_pending`` is low. It stays set until the next
core reset, so the level only gates the first slice after a core reset. Only writes that follow
each other faster than one transfer can hold it off.

Counters (lse_stat_cdc)
~~~~~~~~~~~~~~~~~~~~~~~

The seven 32-bit counters live in the core and count one event per cycle at most. The carry into
each byte comes from registered all-ones flags of the bytes below it, so no carry chain is longer
than a byte. The core copies all seven counters into the snapshot in the cycle that a transfer
starts, and it starts the next one as soon as the handshake is idle. A new snapshot therefore
reaches the fabric at least every 40 ns (10 fabric cycles), far inside the 64 fabric cycles that
Interface, Registers allows for the age of a read. The fabric loads the snapshot into ``counter_copy``, which resets to zero with the
fabric domain. An increment in the cycle of the copy is in the next snapshot.

.. list-table::
   :header-rows: 1

   * - Unit
     - Port
     - Dir
     - Width
     - Description
   * - both
     - ``scan_en``, ``core_clk``, ``core_rst``, ``fabric_clk``, ``fabric_rst``
     - in
     - 1
     -
   * - ``lse_cfg_cdc``
     - ``fabric_base_size``, ``fabric_layer_enable``, ``config_write``
     - in
     - 6, 3, 1
     - registers and their write pulse
   * - ``lse_cfg_cdc``
     - ``config_pending``
     - out
     - 1
     - STATUS bit 0
   * - ``lse_cfg_cdc``
     - ``config_present``, ``core_base_size``, ``core_layer_enable``
     - out
     - 1, 6, 3
     - core configuration
   * - ``lse_stat_cdc``
     - ``slice_written``, ``frame_error``, ``rate_taken``, ``packet_sent``
     - in
     - 1, 1, 1, 4
     - counter events
   * - ``lse_stat_cdc``
     - ``counter_copy``
     - out
     - [6:0][31:0]
     - fabric copy, in register order from SLICES_IN

Configuration latency
~~~~~~~~~~~~~~~~~~~~~

In the worst case a write lands at the edge at which the fabric has just taken the old word. That
transfer must finish before the new word can go, so the new word reaches the core after one round
trip and one more request phase, 40 ns + 4 ns, which is 11 fabric cycles. The core copies it for
the next slice whose beat 0 is accepted after that. A write whose data phase ends 32 fabric cycles
before beat 0 is accepted therefore applies to that slice, with 21 fabric cycles to spare.

Clock gates
-----------

Every register bank with an enable sits behind an ``lse_clock_gate`` whose test enable is
``scan_en``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Bank
     - Enable
   * - ``lse_coef_in``
     - beat counter, input register
     - a beat enters
   * - ``lse_splitter``
     - output register
     - ``beat_valid``
   * - ``lse_plane_lane`` (x17)
     - word
     - ``lane_valid``
   * - ``lse_bank_ctrl``
     - write address, configuration copy of each bank
     - eighth beat of a word, beat 0 of a slice in that bank
   * - ``lse_size_acct``
     - histogram bank (x2), row address, sequence registers, row entry (x16)
     - a count in that bank, last beat, sequence running, entry written
   * - ``lse_stat_cdc``
     - counter (x7), snapshot, fabric copy
     - event, transfer start, capture
   * - ``lse_cfg_cdc``
     - held word, core configuration
     - transfer start, capture
   * - ``lse_ahb_regs``
     - data-phase index and lanes, BASE_SIZE, LAYER_EN
     - transfer taken, register written

Each enable includes the domain's reset, with two exceptions: the held configuration word and the
counter snapshot. Their gates leave the reset out on purpose, because a reset of the sender must
not move a word that the receiver may still be capturing. Neither register has a reset value to
load.

Resets
------

Every write-side register resets in one cycle of its domain's reset, so the minimum lengths come
from the crossings. A reset drops its own side's request or acknowledge at edge 3 of the assertion,
and its side can start the next transfer, or capture again, from edge 3 of the release. The time
between those two edges is the pin's low time. By then the other side must have stopped acting on
the old line, and any word that moved in between must be stable again.

.. list-table::
   :header-rows: 1

   * - Reset
     - Binding case
     - Needed
     - Minimum
   * - ``core_rst_n``
     - The fabric can still capture the snapshot on the request that the reset dropped, for less
       than 3 fabric cycles. The core may load a new snapshot from edge 3 of the release.
     - 12 ``core_clk`` cycles
     - 16 ``core_clk`` cycles
   * - ``fabric_rst_n``
     - The core sees the snapshot acknowledge fall within 4 core cycles and loads a new snapshot
       one cycle later. The fabric may capture from edge 3 of the release, so the word must be
       stable by then.
     - 2 ``fabric_clk`` cycles
     - 4 ``fabric_clk`` cycles

The other two cases need less. After a fabric reset the core can capture the old configuration
request for less than 3 core cycles, well inside one fabric cycle, and ``send_pending`` keeps that
word from opening the input. After a core reset the fabric
can drop its configuration request late, on an acknowledge that the reset cleared, and the core can
then capture the old word once more. That word is still held, because the fabric moves it one
fabric edge after dropping the request at the earliest, and the core sees the next request as well.

First accesses after a reset:

* Core reset: the configuration is captured at edge 3 of the release at the earliest. Whatever the
  fabric is doing at the release, the core holds a configuration within one round trip and one
  request phase after edge 2 (11 fabric cycles). ``s_coef_tready`` then waits for the confirmation:
  the acknowledge reaches the fabric and ``send_pending`` falls within 5 fabric cycles, and the
  level crosses back and opens the input within 5 core cycles. The input therefore opens within
  16 fabric and 5 core cycles of edge 2 (69 ns), and Interface, Core reset allows 64 core and 16
  fabric cycles (128 ns).
* Both resets: the fabric sends the reset values at edge 3 of its release, and the core captures
  them within 4 core cycles once its own reset has ended. The input opens within 6 fabric and 9
  core cycles (33 ns) of the later of the two edge-2 releases.
* Fabric reset: the first AHB transfer served is the one taken at edge 3 of the release. A transfer
  taken at edge 3 of the assertion or later, up to edge 2 of the release, gets the ERROR response.
  The reset values of BASE_SIZE and LAYER_EN then reach the core under the rule for writes.
