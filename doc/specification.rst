Ruddy-LSE specification
=======================

The layered slice encoder ``lse`` takes one slice of 8,192 quantized coefficients every 1,024 core
cycles and sends every precinct of 512 coefficients as four packets of decreasing protection. The
write side splits each beat into bit planes, stores the planes of two slices in sixteen single-port
SRAMs and measures, for every precinct, the cumulative size of its coding planes. The read side cuts
each precinct into a base packet of fixed length and three refinement packets sized by the byte
budgets that the MAC sends, then reads the planes of all four layers in lockstep through a 16-by-4
crossbar into four packers. The block is one flat level on ASAP7, with the datapath on ``core_clk``
at 1.0 GHz and an AHB-Lite register slave on ``fabric_clk`` at 250 MHz.

What is seen at the ports (packets, cut rule, rate words, registers, configuration and resets) is
defined in Interface and is not repeated here.

This is release 1.3. Release 1.0.1 changed only the flow, and release 1.1 adds one configuration
bit, CTRL.DROP_EMPTY, which leaves out refinement packets that would carry no coding plane. The bit
follows LAYER_EN through every configuration copy, and the cutter gains one gate on
``descriptor_send[3:1]``. With the bit at 0 the block is release 1.0 beat for beat, apart from the
new register itself. Release 1.2 adds spare cells and keeps 1.1's function. Release 1.3 changes three
register behaviours in metal only, on 1.2's spares: a TLAST one beat late counts as one framing
error, a BASE_SIZE write without byte lane 0 leaves the register as it is, and counter reads after a
fabric reset return zero until a snapshot taken after the release arrives (Spare cells, Release
1.3).

Data format
-----------

Beats, groups, words, precincts and slices, the group count, M, the coding planes and the cumulative
sizes C(j) are defined in Interface, Data format. Two consequences shape the hardware:

* Coding plane 0 is the sign bit, which is stored in plane macro 15. Coding plane j from 1 to M is
  magnitude bit M - j, stored in plane macro M - j. A packer needs M of the precinct to address its
  planes, and the cutter passes it on with every packet descriptor.
* One coding plane holds at most 128 significant groups of 4 bits, which is 512 bits, and a precinct
  has at most 16 coding planes. C(15) is therefore at most 8,192 bits.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Instances
     - Row
     - Address
   * - Bit plane p (p = 0 to 15)
     - fakeram_256x64
     - 16
     - bit p of 64 coefficients
     - {bank, word[6:0]}
   * - Group counts
     - fakeram_256x64
     - 1
     - 16 counts of 4 bits
     - {bank, word[6:0]}
   * - Size table
     - fakeram7_64x256
     - 1
     - C(0) to C(15), 16 bits each
     - {0, bank, precinct[3:0]}

The word index within a slice is 8 x precinct + w, where w = 0 to 7 is the word within the precinct.
Bit k of a plane row is bit p of coefficient k of the word, and coefficient k arrives in beat k / 8
of the word as coefficient k mod 8 of that beat. Bits 4g+3 to 4g of a count row hold the count of
group g. Bits 16j+15 to 16j of a size row hold C(j), and entries past M repeat C(M). The bank is bit 0
of the slice number, so two consecutive slices sit side by side in ping-pong.

The sizes follow from the slice:

* A slice is 128 words, so a plane macro needs 128 rows per slice. Two slices in flight give 256 rows
  of 64 bits.
* A word has 16 groups with a 4-bit count each, which is also 64 bits, so the count macro has the
  same shape and shares the plane macros' address.
* A size row holds 16 cumulative sizes. C(15) can reach 8,192, which needs 14 bits, and we store
  each entry in 16 bits so that a row is the 256 bits of fakeram7_64x256, the smallest 256-bit macro
  in the kit. 16 precincts in each of 2 banks use rows 0 to 31. Rows 32 to 63 are unused and the top
  address bit is tied to 0.

The writer may start precinct k (counted in order from the core reset) only once the read side has
released precinct k - 32, because the memories hold two slices of 16 precincts. Under MAC
back-pressure the banks therefore absorb about one slice before ``s_coef_tready`` falls.

Every macro sits behind a wrapper (``lse_sram_256x64``, ``lse_sram_64x256``) that holds chip enable
low while ``scan_en`` is high, so shifting writes nothing. The wrappers come with their own
simulation models, because the kit's fakeram model ORs a write into the old word and fakeram7_64x256
ships only a stub. Read data appears in the cycle after a served read. A write cycle returns the old
word on the read bus, which no unit uses.

Both macros have a typical view only. We derate their figures by 10%, and every timing figure that
involves them is an estimate.

.. list-table::
   :header-rows: 1

   * - Macro figure
     - Typical view
     - Used, with 10% derate
   * - Clock to output
     - 218 ps
     - 240 ps
   * - Setup, address, data and enables
     - 50 ps
     - 55 ps
   * - Hold, address, data and enables
     - 50 ps
     - 55 ps

Units
-----

The pipeline follows the floorplan from west to east. ``lse_coef_in`` takes the beats and
``lse_splitter`` sends eight bits of every beat to each of the 16 plane lanes and two group counts
to the size accountant. The lanes and the count word are written to the memories in write slots
that ``lse_bank_ctrl`` schedules, and ``lse_size_acct`` writes one size row per precinct. From there
the read side takes over. ``lse_cutter`` reads the size row and cuts the layers, ``lse_read_seq``
drives the shared read address, ``lse_xbar`` routes each plane macro's read bus to the packer that
reads it, and the four ``lse_packer`` instances build the packets into their output FIFOs. The
AHB slave and the two handshakes to the core are the only logic on ``fabric_clk``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``lse_coef_in``
     - core
     - AXI4-Stream slave, skid register, beat counter, framing
   * - ``lse_splitter``
     - core
     - two group counts per beat, eight bits per beat to each plane lane
   * - ``lse_plane_lane`` (x16)
     - core
     - shifts eight bits a beat into a 64-bit word, holds it for the write slot
   * - ``lse_bank_ctrl``
     - core
     - write slots, shared address, row ownership, configuration copy of each bank
   * - ``lse_size_acct``
     - core
     - count histogram per precinct, cumulative sizes, size-table write
   * - ``lse_read``
     - core
     - read-side wrapper
   * - ``lse_cutter``
     - core
     - rate port, size row, base and refinement cuts, packet descriptors
   * - ``lse_read_seq``
     - core
     - shared word index, plane read requests, precinct start and release
   * - ``lse_count_buf``
     - core
     - two sets of eight count words, count macro reads
   * - ``lse_xbar``
     - core
     - 16-by-4 read crossbar, distributed AND-OR
   * - ``lse_packer`` (x4)
     - core
     - significance masks, compaction, bit append, header, base packet layout and payload buffer
   * - ``lse_out_fifo`` (x4)
     - core
     - output FIFO and AXI4-Stream master, inside each packer
   * - ``lse_ahb_regs``
     - fabric
     - AHB-Lite slave, configuration and counter snapshot registers
   * - ``lse_cfg_cdc``, ``lse_stat_cdc``
     - both
     - handshakes that carry the configuration in and the counters out
   * - ``lse_sram_256x64``, ``lse_sram_64x256``, ``lse_clock_gate``, ``lse_sync``,
       ``lse_reset_sync``
     -
     - wrappers

The write side and the read side meet at a small internal contract, all on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``precinct_written``
     - write
     - pulse, one more precinct (in order) has its 8 plane words, 8 count words and size row
       written, readable from the next cycle
   * - ``write_slot``
     - write
     - registered level, the plane and count macros are written in this cycle and serve no read
   * - ``size_write``
     - write
     - registered level, the size table is written in this cycle and serves no read
   * - ``bank_base_size``, ``bank_layer_enable``, ``bank_drop_empty``
     - write
     - configuration copy of each bank
   * - ``plane_read_request``, ``plane_read_address``, ``plane_read_enable``
     - read
     - registered read of the plane macros, served unless ``write_slot`` is high, in which case the
       read side repeats it
   * - ``count_read_request``, ``count_read_address``
     - read
     - the same rule for the count macro
   * - ``size_read_request``, ``size_read_address``
     - read
     - size row read, served unless ``size_write`` is high
   * - ``precinct_released``
     - read
     - pulse, every read of one more precinct (in order) is done and its rows may be overwritten
   * - ``rate_taken``, ``packet_sent``
     - read
     - counter events for ``lse_stat_cdc``

Multi-dimensional ports are packed arrays, the first index being the layer, bank or plane.

Write side
----------

The write side takes one beat per core cycle and writes the 17 words of a word position, the 16
plane words and the count word, in one write slot. Next to it sit the AHB slave on ``fabric_clk``
and the two handshakes that carry the configuration into the core and the counters out of it.

Pipeline
~~~~~~~~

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
~~~~~~~~~~~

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
* ``frame_error`` pulses for every accepted beat whose TLAST does not match index 1,023, except a
  TLAST while ``tlast_missing`` is set (from release 1.3). That flop is set when beat 1,023 is
  accepted without TLAST and cleared at the next accepted beat, which is beat 0 of the next slice.
  It is on the ungated core clock with the synchronous core reset, so it holds across a stall and a
  core reset clears it. The fill and the ready prediction do not read it.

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
~~~~~~~~~~~~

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
~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~

Write slots
^^^^^^^^^^^

When the eighth beat of a word reaches the lanes, ``write_slot`` is set for the next cycle with the
address {bank, word}, word being bits 9:3 of the beat index. The slot always wins the shared
address, and the read side repeats a read that meets it.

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
^^^^^^^^^^^^^

The ownership rule of Memories is kept with a 6-bit counter of the started and unreleased precincts.
It counts up when beat 0 of a precinct reaches the lanes and down on ``precinct_released``, and
``writer_blocked`` is its top bit (32). The count-up lags the acceptance by two cycles and a release
is seen one cycle late. Both delays only hold the writer back longer, and neither matters in steady
state because the next precinct start is at least 64 beats away.

Configuration copies
^^^^^^^^^^^^^^^^^^^^

Each bank has its own copy of BASE_SIZE, LAYER_EN bits 3:1 and DROP_EMPTY. A copy loads at the edge
at which beat 0 of a slice into that bank is accepted, from the configuration that the core holds at
that edge. The copy of a bank changes again only when beat 0 of the slice two later is accepted,
which requires precinct 0 of the slice that the read side holds in that bank to be released.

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
   * - ``slice_entry``, ``slice_entry_bank``
     - in
     - 1, 1
     - copy load
   * - ``config_base_size``, ``config_layer_enable``, ``config_drop_empty``
     - in
     - 6, 3, 1
     - the core's configuration
   * - ``bank_base_size``, ``bank_layer_enable``, ``bank_drop_empty``
     - out
     - [1:0][5:0], [1:0][2:0], [1:0]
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
~~~~~~~~~~~~~

The histogram counts the group counts of one precinct in 16 bins. A precinct has 128 groups, so a
bin is 8 bits wide, and a beat adds 1 to at most two bins or 2 to one bin. No carry chain of the
beat path is therefore wider than 8 bits. The histogram has two banks, selected by bit 0 of the
precinct index, so that one fills while the other is summed. The first beat of a precinct loads its
bank instead of adding, so a bank never needs clearing.

When the last beat of a precinct has updated its bank, the sequence below forms the row with one
adder, counting in significant groups (4 bits). Coding plane j has the groups with count above
M - j, which are bins M - j + 1 to M. The adder is 12 bits wide, for at most 2,048 groups (16
planes of 128). It takes registered operands only, and each step loads the operands of the next.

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
~~~~~~~~~~~~

The slave decodes the address phase of every transfer taken with ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]``. It answers OKAY with zero wait states unless the word address is not one of
the twelve registers from 0x000 to 0x02C, ``ahb_hsize`` is above 2, the address is not aligned to
the size, or ``fabric_rst`` is high. Those transfers get the two-cycle ERROR response from two flops
without reset, so a transfer taken during a fabric reset is still answered. ``error_first`` drives
``ahb_hreadyout`` low in the first cycle, and ``ahb_hresp`` is high while either flop is set. Any
start state of the two flops clears within two cycles.

An OKAY transfer sets ``read_phase`` or ``write_phase`` for its data phase and keeps the register
index and byte lanes. A write updates its register at the end of the data phase, and a read returns
the register through a mux in the data phase. A read right after a write to the same register
therefore sees the new value. ``ahb_hrdata`` is forced to zero outside ``read_phase``. A write to
BASE_SIZE, LAYER_EN or CTRL pulses ``config_write`` in its data phase, whatever its byte lanes.
From release 1.3 the enable of BASE_SIZE's clock gate is ``(base_write & phase_lanes[0]) | rst``,
as LAYER_EN's is, so that a write without lane 0 keeps the register.

CTRL (index 11) is new in release 1.1, and release 1.0 answered ERROR above index 10. Its one flop
loads from byte lane 0 only, like LAYER_EN.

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
   * - ``base_size``, ``layer_enable``, ``drop_empty``
     - out
     - 6, 3, 1
     - BASE_SIZE, LAYER_EN bits 3:1 and CTRL bit 0
   * - ``config_write``
     - out
     - 1
     - a write to a configuration register ends in this cycle
   * - ``config_pending``
     - in
     - 1
     - STATUS bit 0
   * - ``counter_copy``
     - in
     - [6:0][31:0]
     - fabric copy of the counters, SLICES_IN first

Clock crossings
~~~~~~~~~~~~~~~

Both crossings are four-phase handshakes. Only the request and acknowledge levels cross through
``lse_sync``, and the data word is qualified: the sender holds it in a register without reset from
raising the request until the acknowledge comes back. The receiver loads it at the edge that ends a
cycle in which its synchronized request is high and its own acknowledge is still low, and raises the
acknowledge at the same edge. A sender starts a transfer only when its request and the synchronized
acknowledge are both low, so the word changes only when the receiver has seen the previous request
fall. Either reset alone drops its own side's line, and the other side, which follows only the
synchronized lines, finishes or abandons the transfer in flight and returns to idle.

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
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The fabric is the sender of the 10-bit word {DROP_EMPTY, LAYER_EN[3:1], BASE_SIZE}, which was 9 bits
wide before release 1.1. It starts a transfer when ``resend`` is set (by its reset and by every
``config_write``) or when the synchronized ``config_needed`` from the core is high. A write in the
cycle that a transfer starts keeps ``resend`` set, because the held word was taken before the write
landed. CONFIG_PENDING is set by a write, by the fabric reset and by a transfer that the core asked
for, and it clears when an acknowledge arrives for a word taken after the last write.

The core captures the word into ``core_base_size``, ``core_layer_enable`` and ``core_drop_empty``.
``config_needed`` is set by the core reset and cleared by the first capture.

After a core reset the first capture can be a word that a fabric reset has just made stale, because
the core sees the dropped request for up to three of its cycles. We therefore keep a second level in
the fabric, ``send_pending``, which is set by the fabric reset and by every send, and cleared one
fabric cycle after ``done`` unless a write is waiting to be sent. Clearing it a cycle late means a
fabric reset that starts around the acknowledge keeps it high, and the fabric then resends the reset
values. Keeping it high for a waiting write means that a word sent before a write made during a
long core reset is never taken as the first configuration. The level crosses through its own
synchronizer bit. ``config_present`` is a core flop, cleared by the core reset and set once
``config_needed`` is low and the synchronized ``send_pending`` is low. It stays set until the next
core reset, so the level only gates the first slice after a core reset. Only writes that follow
each other faster than one transfer can hold it off.

Counters (lse_stat_cdc)
^^^^^^^^^^^^^^^^^^^^^^^

The seven 32-bit counters live in the core and count one event per cycle at most. The carry into
each byte comes from registered all-ones flags of the bytes below it, so no carry chain is longer
than a byte. The core copies all seven counters into the snapshot in the cycle that a transfer
starts, and it starts the next one as soon as the handshake is idle. A new snapshot therefore
reaches the fabric at least every 40 ns (10 fabric cycles), far inside the 64 fabric cycles that
Interface, Registers allows for the age of a read. The fabric loads the snapshot into
``counter_copy``, which resets to zero with the fabric domain. An increment in the cycle of the copy
is in the next snapshot.

A fabric reset does not reach the core, which keeps its request and snapshot through it. From
release 1.3 the flop ``stale_request``, set by the fabric reset and cleared by a capture, takes the
first capture after the release out of the copy's clock-gate enable, ``(capture & ~stale_request) |
fabric_rst``. That capture is acknowledged but not loaded, and the copy holds zero until the next
round trip brings a snapshot taken after the release, about 7 fabric cycles later. Before 1.3 the
copy loaded the held snapshot at edge 3 of the release, as old as the reset was long.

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
     - ``fabric_base_size``, ``fabric_layer_enable``, ``fabric_drop_empty``, ``config_write``
     - in
     - 6, 3, 1, 1
     - registers and their write pulse
   * - ``lse_cfg_cdc``
     - ``config_pending``
     - out
     - 1
     - STATUS bit 0
   * - ``lse_cfg_cdc``
     - ``config_present``, ``core_base_size``, ``core_layer_enable``, ``core_drop_empty``
     - out
     - 1, 6, 3, 1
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
^^^^^^^^^^^^^^^^^^^^^

In the worst case a write lands at the edge at which the fabric has just taken the old word. That
transfer must finish before the new word can go, so the new word reaches the core after one round
trip and one more request phase, 40 ns + 4 ns, which is 11 fabric cycles. The core copies it for
the next slice whose beat 0 is accepted after that. A write whose data phase ends 32 fabric cycles
before beat 0 is accepted therefore applies to that slice, with 21 fabric cycles to spare.

Clock gates
~~~~~~~~~~~

The write side gates these register banks.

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

The DROP_EMPTY bits of the held word, the core configuration and the bank copies sit behind the
same gates as the bits beside them. The CTRL flop uses an enable on the ungated clock, because one
flop does not pay for a gate, and the cutter's working copy keeps its enable as before.

The gates of the held configuration word and of the counter snapshot leave the domain's reset out
of their enables, because a reset of the sender must not move a word that the receiver may still
be capturing. Neither register has a reset value to load.

Resets
~~~~~~

A reset drops its own side's request or acknowledge at edge 3 of the assertion, and its side can
start the next transfer, or capture again, from edge 3 of the release. The time between those two
edges is the pin's low time. By then the other side must have stopped acting on the old line, and
any word that moved in between must be stable again.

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
     - The copy loads only from the second capture after the release, which follows a whole round
       trip, so a snapshot that moves during the reset is never loaded. One cycle in reset sets
       ``stale_request`` and drops the acknowledge. Before release 1.3 the first capture loaded,
       and the core's new snapshot, taken within 5 core cycles of the acknowledge falling, had to
       be stable by edge 3 of the release (2 fabric cycles).
     - 1 ``fabric_clk`` cycle
     - 4 ``fabric_clk`` cycles

We keep ``fabric_rst_n`` at four fabric cycles, the same 16 ns as the core reset, so that both pins
have one minimum time.

The other two cases need less. After a fabric reset the core can capture the old configuration
request for less than 3 core cycles, well inside one fabric cycle, and ``send_pending`` keeps that
word from opening the input. After a core reset the fabric can drop its configuration request late,
on an acknowledge that the reset cleared, and the core can then capture the old word once more. That
word is still held, because the fabric moves it one fabric edge after dropping the request at the
earliest, and the core sees the next request as well.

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
  The reset values of BASE_SIZE, LAYER_EN and CTRL then reach the core under the rule for writes.

Read side
---------

The top instantiates ``lse_read`` only. It contains the other read-side units and carries the read
half of the internal contract between the write and read sides, together with the rate port and
the four layer streams.

Ports
~~~~~

lse_read
^^^^^^^^

Parameter ``OUT_FIFO_DEPTH`` (see Packer, FIFO depth).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst``
     - in
     - 1
     - ``core_clk`` and ``core_rst``
   * - ``scan_en``
     - in
     - 1
     - test enable of every clock gate
   * - ``rate_data``
     - in
     - 48
     - rate word
   * - ``rate_valid``, ``rate_ready``
     - in, out
     - 1
     - rate handshake
   * - ``m_layerN_tdata`` (N = 0 to 3)
     - out
     - 64
     - layer stream beat
   * - ``m_layerN_tvalid``, ``m_layerN_tlast``
     - out
     - 1
     - beat valid, last beat of a packet
   * - ``m_layerN_tready``
     - in
     - 1
     - MAC takes the beat
   * - ``precinct_written``
     - in
     - 1
     - internal contract
   * - ``write_slot``
     - in
     - 1
     - internal contract
   * - ``size_write``
     - in
     - 1
     - internal contract
   * - ``bank_base_size``
     - in
     - [1:0][5:0]
     - BASE_SIZE copy of each bank
   * - ``bank_layer_enable``
     - in
     - [1:0][2:0]
     - LAYER_EN bits 3:1 copy of each bank
   * - ``bank_drop_empty``
     - in
     - [1:0]
     - DROP_EMPTY copy of each bank
   * - ``plane_read_data``
     - in
     - [15:0][63:0]
     - read data of plane macros 0 to 15
   * - ``count_read_data``
     - in
     - 64
     - read data of the count macro
   * - ``size_read_data``
     - in
     - 256
     - read data of the size table
   * - ``plane_read_request``
     - out
     - 1
     - internal contract
   * - ``plane_read_address``
     - out
     - 8
     - {bank, precinct, word}
   * - ``plane_read_enable``
     - out
     - 16
     - chip enable of each plane macro for the read
   * - ``count_read_request``
     - out
     - 1
     - internal contract
   * - ``count_read_address``
     - out
     - 8
     - {bank, precinct, word}
   * - ``size_read_request``
     - out
     - 1
     - internal contract
   * - ``size_read_address``
     - out
     - 5
     - {bank, precinct}
   * - ``precinct_released``
     - out
     - 1
     - internal contract
   * - ``rate_taken``
     - out
     - 1
     - registered pulse per rate word taken
   * - ``packet_sent``
     - out
     - 4
     - registered pulse per TLAST beat taken on layer N (bit N)

lse_cutter
^^^^^^^^^^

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
   * - ``rate_data``, ``rate_valid``, ``rate_ready``, ``rate_taken``
     - in, in, out, out
     - 48, 1, 1, 1
     - rate port and its counter event
   * - ``bank_base_size``, ``bank_layer_enable``, ``bank_drop_empty``
     - in
     - [1:0][5:0], [1:0][2:0], [1:0]
     - configuration copies
   * - ``size_read_request``, ``size_read_address``
     - out
     - 1, 5
     - size row read
   * - ``size_write``, ``size_read_data``
     - in
     - 1, 256
     -
   * - ``counts_loaded``
     - in
     - 1
     - pulse, the count words of the next precinct are loaded
   * - ``descriptor_free``
     - in
     - 4
     - packer N has read its current packet and can take the next descriptor
   * - ``descriptor_valid``
     - out
     - 4
     - pulse, descriptor of layer N is on the bus
   * - ``descriptor_send``
     - out
     - 4
     - layer N sends a packet (enabled, budget of 8 bytes or more, and a plane fits or DROP_EMPTY
       is 0)
   * - ``descriptor_first``
     - out
     - [3:0][3:0]
     - first coding plane
   * - ``descriptor_planes``
     - out
     - [3:0][2:0]
     - plane count, 0 to 5
   * - ``descriptor_payload_bits``
     - out
     - [3:0][13:0]
     - payload length in bits
   * - ``descriptor_precinct``, ``descriptor_slice``
     - out
     - 4, 8
     - header numbering
   * - ``descriptor_max_count``
     - out
     - 4
     - M of the precinct
   * - ``base_payload_beats``, ``base_padding_beats``
     - out
     - 6, 6
     - base packet layout

lse_read_seq
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst``
     - in
     - 1
     -
   * - ``write_slot``
     - in
     - 1
     -
   * - ``plane_read_request``, ``plane_read_address``, ``plane_read_enable``
     - out
     - 1, 8, 16
     - registered plane read
   * - ``precinct_released``
     - out
     - 1
     - registered pulse, also frees the count set of the precinct
   * - ``word_index``
     - out
     - 3
     - shared word index of the read in this cycle
   * - ``read_grant``
     - out
     - 4
     - registered, packer N takes part in the read of this cycle
   * - ``read_start``
     - out
     - 1
     - packers move their pending descriptor to the current one
   * - ``packer_want``
     - in
     - 4
     - packer N can take its next read in the next cycle
   * - ``packer_word``
     - in
     - [3:0][2:0]
     - word that packer N reads next
   * - ``packer_plane``
     - in
     - [3:0][3:0]
     - plane macro that packer N reads next
   * - ``packer_reads_done``
     - in
     - 4
     - packer N has read every word of its current packet
   * - ``packer_start_ready``
     - in
     - 4
     - packer N can start the next precinct

lse_count_buf
^^^^^^^^^^^^^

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
   * - ``precinct_written``, ``write_slot``
     - in
     - 1
     -
   * - ``count_read_request``, ``count_read_address``
     - out
     - 1, 8
     - registered count macro read
   * - ``count_read_data``
     - in
     - 64
     -
   * - ``counts_loaded``
     - out
     - 1
     - pulse, one more set is loaded
   * - ``read_word_index``, ``read_count_word``
     - in, out
     - 3, 64
     - count word of the set being read, for the significance masks
   * - ``read_done``
     - in
     - 1
     - pulse, the reads of the set's precinct are done
   * - ``emit_word_index``, ``emit_count_word``
     - in, out
     - 3, 64
     - count word of the set that the base packet is sending
   * - ``emit_done``
     - in
     - 1
     - pulse, the base packet has sent its eight count words

lse_xbar
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``plane_read_data``
     - in
     - [15:0][63:0]
     - plane macro read buses
   * - ``plane_select``
     - in
     - [3:0][15:0]
     - one-hot macro select of each packer, registered in the packer
   * - ``layer_read_data``
     - out
     - [3:0][63:0]
     - selected word of each packer

lse_packer
^^^^^^^^^^

Parameters ``LAYER`` (0 to 3) and ``OUT_FIFO_DEPTH``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst``, ``scan_en``, ``write_slot``
     - in
     - 1
     -
   * - ``descriptor_valid``, ``descriptor_send``, ``descriptor_first``, ``descriptor_planes``,
       ``descriptor_payload_bits``
     - in
     - 1, 1, 4, 3, 14
     - this layer's fields of the cutter's descriptor bus
   * - ``descriptor_precinct``, ``descriptor_slice``, ``descriptor_max_count``
     - in
     - 4, 8, 4
     -
   * - ``base_payload_beats``, ``base_padding_beats``
     - in
     - 6, 6
     - used by layer 0 only
   * - ``descriptor_free``
     - out
     - 1
     - the packer has read its current packet and can take the next descriptor
   * - ``read_grant``, ``read_start``
     - in
     - 1, 1
     - from ``lse_read_seq``
   * - ``read_want``, ``read_word``, ``read_plane``, ``reads_done``, ``start_ready``
     - out
     - 1, 3, 4, 1, 1
     - to ``lse_read_seq``
   * - ``plane_select``
     - out
     - 16
     - to ``lse_xbar``
   * - ``plane_data``
     - in
     - 64
     - from ``lse_xbar``
   * - ``read_count_word``
     - in
     - 64
     - count word of the read in this cycle
   * - ``emit_word_index``, ``emit_count_word``, ``emit_done``
     - out, in, out
     - 3, 64, 1
     - count words for the base packet (layer 0 only)
   * - ``m_tdata``, ``m_tvalid``, ``m_tlast``, ``m_tready``
     - out, out, out, in
     - 64, 1, 1, 1
     - layer stream
   * - ``packet_sent``
     - out
     - 1
     - registered pulse per TLAST beat taken

lse_out_fifo
^^^^^^^^^^^^

Parameter ``DEPTH``.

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
   * - ``push``, ``push_data``, ``push_last``
     - in
     - 1, 64, 1
     - write one beat
   * - ``space``
     - out
     - 5
     - free entries of head and storage together, registered
   * - ``m_tdata``, ``m_tvalid``, ``m_tlast``, ``m_tready``
     - out, out, out, in
     - 64, 1, 1, 1
     - AXI4-Stream master from the head register, ``m_tvalid`` low while ``rst`` is asserted
   * - ``packet_sent``
     - out
     - 1
     - registered pulse per TLAST beat taken

Precinct flow
~~~~~~~~~~~~~

We number precincts in order from the core reset. Precinct 0 of slice 0 is in bank 0, and the
bank of a slice is bit 0 of its number. Each unit keeps its own copy of this numbering and
advances it once per precinct, so no precinct number crosses between the units.

#. ``precinct_written`` adds one to the count buffer's credit. When a set is free, the count
   buffer reads the precinct's eight count words (address {bank, precinct, word}) and pulses
   ``counts_loaded``.
#. The cutter reads the size row, finds M and the base cut, and forms the differences for
   layer 1. It raises ``rate_ready`` once every packer has read the current precinct.
#. After the rate word the cutter cuts layers 1 to 3 and hands each packer its descriptor. A
   refinement packer whose layer sends writes its header into its FIFO as soon as its previous
   packet is complete. The base packer queues the descriptor for its packet sequencer.
#. When every packer is ready, the read sequencer pulses ``read_start`` and the packers read their
   planes. Each packer pushes its payload beats into its FIFO (refinement) or into the payload
   buffer (base).
#. When every packer has read all its words, the sequencer pulses ``precinct_released``. The
   same pulse frees the count set for the reads. The base packet frees it for sending once its
   eight count words are out.

Cutter
~~~~~~

The cutter works through one precinct at a time in the states below. The counts of the precinct
are already loaded when it starts, and the size row is captured into a register, so the size
table is read once per precinct.

.. list-table::
   :header-rows: 1

   * - State
     - Cycle
     - Work
   * - ``SIZE_REQUEST``
     -
     - registered size row request, repeated while ``size_write`` is high
   * - ``SIZE_CAPTURE``
     -
     - C(0) to C(15) captured in nibbles (bits 13:2 of each entry)
   * - ``BASE_CUT``
     -
     - M from the row, base fits for planes 0 to 4, base end plane
   * - ``BASE_DIFFERENCE``
     -
     - base payload C(e0), differences C(j) - C(e0) and window for layer 1
   * - ``BASE_BEATS``, ``BASE_PADDING``
     -
     - base payload beats and padding beats
   * - ``WAIT_RATE``
     - to t
     - ``rate_ready`` high, budget register loaded while it is
   * - ``CUT_1``
     - t to t+1
     - layer 1 fits
   * - ``FINISH_1``
     - t+1 to t+2
     - base and layer 1 descriptors, differences and window for layer 2
   * - ``CUT_2``, ``FINISH_2``
     - t+2 to t+4
     - the same for layer 2
   * - ``CUT_3``, ``FINISH_3``
     - t+4 to t+6
     - the same for layer 3, without differences

Here t is the edge at which the rate word transfers. M is the number of planes j below 15 whose
C(j) differs from C(15), because C(j) rises strictly up to M and stays flat after it. The same
compares give the mask ``in_range`` of planes j <= M. The base cut gives e0 (Interface, Cut
rule), the payload length P = ceil(C(e0) / 64) beats and the padding BASE_SIZE - 9 - P beats.

A cut cycle compares all sixteen differences with the room at once. A plane fits when it lies in
the window (s <= j <= s + 4 and j <= M) and its difference in nibbles is at most 16 x (K - 1),
where K is the budget in beats (bits 15:3 of the layer's budget). Since C is monotonic, the fits
form a run that starts at s, so the deepest fit is the one fit whose upper neighbour does not fit.
This one-hot end plane picks the payload length and the reference C(e) for the next layer in the
finish cycle, where the sixteen 10-bit differences C(j) - C(e) are formed. Ten bits hold five
planes of 128 nibbles, which is all the window can span, so the differences are exact where they
are used. A disabled layer, or a budget under 8 bytes (K = 0), gives no fits and no packet. An
enabled layer with no fit gives a header-only packet, or no packet when DROP_EMPTY is set. In every
case the last plane, the differences and the window stay as they are.

DROP_EMPTY acts on ``descriptor_send`` alone. A refinement descriptor is sent when the registered
``send`` is high and either a plane fits or DROP_EMPTY is 0. Because the fits form a run from s,
"a plane fits" is the OR of the fit flops, which the cutter already forms for its end plane and
difference updates, so the new logic is one gate. A layer left out this way reaches its packer
exactly as a disabled one. The packer writes no header, PACKETS_Ln does not count the layer, and
the precinct still takes one rate word.

Configuration. When the cutter starts precinct 0 of a slice, it copies ``bank_base_size``,
``bank_layer_enable`` and ``bank_drop_empty`` of that slice's bank into a working copy (BASE_SIZE
stored as BASE_SIZE - 9) and uses it for all 16 precincts. The writer may reload the bank copy as
soon as precinct 0 is released, which can be long before the slice is cut to the end.

Rate handshake
^^^^^^^^^^^^^^

``rate_ready`` is registered and falls in the cycle after the handshake. It is high while the cutter
is in ``WAIT_RATE`` and every packer asserts ``descriptor_free``. A packer does so when all of these
hold:

* its pending slot is empty, and for the base packer the sequencer's next slot as well;
* it has had the last read of its current packet (``reads_done``);
* for a refinement packer, the header of the current packet is in the FIFO.

The rate word of the next precinct is therefore taken only after the current precinct has been
read. Taking it at ``read_start``, while the reads still run, would let a held port stop the reads
of the current precinct after the base sequencer had already sent the header, count words and
padding of the next one, and that base packet would then wait for reads that cannot start. The
header condition is needed for a header-only packet whose FIFO was full at ``read_start``,
because the next ``read_start`` waits for that header as well.

The 7-cycle bound follows from the table above. Each descriptor is combinational in its finish
cycle, and a refinement packer writes the header into its FIFO at the end of that same cycle,
provided its previous packet is complete and its FIFO has a free entry. Both hold when the
previous packet has left the port. The layer 3 header is therefore written at edge t+6 and is
valid on the port until it transfers at t+7. Layer 1 is written at t+2, layer 2 at t+4 and the
base header at t+3. There is no spare cycle, so no register may be added between the cut and the
FIFO. The DROP_EMPTY gate lies on this path, because ``descriptor_send`` drives the header push, the
FIFO write select and the FIFO clock-gate enables of each refinement packer in the same cycle.

Read sequencing
~~~~~~~~~~~~~~~

All packers read the same word index w of the precinct in a cycle, each from its own current plane
macro. The sequencer drives one registered request: ``plane_read_address`` = {bank, precinct, w}
and ``plane_read_enable`` with one bit per packer that takes part. For coding plane j a packer
reads macro 15 when j = 0 and macro M - j otherwise. The layers take disjoint planes, so the
enables never collide.

A write slot blocks the request in its cycle. The sequencer then repeats the same word in the next
cycle, and a packer advances only on a served read. In every other cycle w moves on by one,
whether or not a packer read.

Sit-out rule. In each cycle, for the request of the next cycle, a packer takes part when all of
these hold:

* it has words left in its current packet;
* for a refinement packer, the packet's header is in the FIFO;
* the free space of its FIFO (refinement) or payload buffer (base) is at least the reads in flight
  plus two. The reads in flight are the request of this cycle and the three stages behind it,
  plus a pending flush. One beat is for the new read and one for the flush of a packet's last
  read;
* the word it needs next equals the next w.

A packer that fails the space test sits out and rejoins when w comes round to its word, at most
eight cycles after it has room again. The other packers go on, so a stalled refinement port never
holds the base packet of the precinct, and the reverse. Strict lockstep would deadlock. With dense
planes, BASE_SIZE 48 and a MAC that takes the whole base packet before it raises
``m_layer1_tready``, the base reads stop once layer 1's FIFO is full, and both sides wait for ever.

Start and release. A precinct ends in the cycle after every packer has had its last read served.
``precinct_released`` is registered and pulses one cycle later. The sequencer starts the next
precinct, and pulses ``read_start``, when every packer holds a descriptor, has drained its
pipeline, and (refinement) has written the next header or has a full FIFO. A packer with a full
FIFO starts with its header still waiting and sits out until it has written it. At the start w is
set so that the first request, two cycles later, reads word 0.

Crossbar
~~~~~~~~

The crossbar's AND stage sits in the channel of each macro pair and gates the pair's read buses
with every packer's registered one-hot select. Its OR chain runs east through the central band to
the packers. In the cycle after a served read, the macro's clock to output, the crossbar and the
first packer register share one clock period, and nothing else is placed in that cycle.

.. list-table::
   :header-rows: 1

   * - Read cycle, estimate
     - ps
   * - Clock period
     - 1,000
   * - Setup uncertainty
     - -30
   * - Macro clock to output, derated
     - -240
   * - Left for the AND stage, the OR chain across about 200 um and the register setup
     - 730

Count buffer
~~~~~~~~~~~~

The count buffer holds two sets of eight count words. A set is loaded when a precinct is written
and the set is free, and it is free once the reads of its precinct are released and the base
packet has sent its count words. The reads take the count word of w from the set of the precinct
being read, and the base packet takes count word i from the set of the packet it sends. A set is
therefore never reloaded while either still needs it. Its eight count reads per precinct yield to
write slots like the plane reads and run while the previous precinct is read. A packer forms the
significance mask of each word from its count word, so the counts never pass through the crossbar.

Packer
~~~~~~

Each packer has a pending descriptor slot, loaded by the cutter, and a current packet, loaded from
it at ``read_start``. The packer pipeline from the read request to the FIFO is four cycles:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 0
     - request
     - read presented, significance mask from the count word of w (count above the threshold:
       0 for the sign plane, bit b = M - j for a magnitude plane), macro select registered
   * - 1
     - plane word
     - macro output through the crossbar into the first register, and in parallel the position
       of each significant group (the number of significant groups below it, summed over blocks
       of 2, 4 and 8 groups)
   * - 2
     - compaction
     - each of the 16 output nibbles selects the input nibble whose position matches
   * - 3
     - append
     - the packed word shifted by the accumulator fill (in nibbles) and merged, and a beat
       written into the FIFO or payload buffer when 16 nibbles are complete
   * - 4
     - flush
     - after the packet's last read only, the partial last beat is written and the accumulator
       cleared

The stages are short because the cell list has no full adder, half adder or majority gate, and four
stages and the flush are the most that the cycle account allows. All offsets are in nibbles, so the
only adders in the data path are 5-bit. A compacted word is four bits per significant group long, 0
to 64 bits. A refinement packer counts down the payload beats of its packet, ceil(payload bits /
64), and sets TLAST on the last one. A header-only packet carries TLAST on its header.

FIFO depth
^^^^^^^^^^

The top's parameter ``OUT_FIFO_DEPTH`` passes through ``lse_read`` to every packer and defaults to
16 (see Planned size and RTL freeze). The default of 8 in ``lse_read`` and ``lse_packer`` is never
used by the block.

At one beat per read the space test sees four reads in flight and one beat at the head of the FIFO,
and it needs two more entries, so a packer reads without a break only when the FIFO has at least
seven entries. We give each refinement FIFO OUT_FIFO_DEPTH + 4 entries. The smallest, 8 entries at
OUT_FIFO_DEPTH = 4, keeps the full read rate, and OUT_FIFO_DEPTH stays the stall that is absorbed
beyond the pipeline. The base FIFO has OUT_FIFO_DEPTH entries, because the base packet sequencer
writes it one beat at a time with no beats in flight. At depth 16 the four FIFOs hold 76 entries of
65 bits, or 4,940 bits.

Base packet and payload buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base packer writes its payload beats into a 32-beat payload buffer of its own. A separate
sequencer writes the base FIFO: header, count words 0 to 7, padding and then the payload from the
buffer, exactly BASE_SIZE beats, one per cycle while the FIFO has a free entry. TLAST is on the
last payload beat, or on the last padding beat when the payload is empty. The sequencer has its
own next slot, so it can finish one packet while the reads of the next precinct have started.

The plane reads therefore never wait for the padding. Before the buffer was added, a precinct with
26 padding beats ahead of a 13-beat payload, at BASE_SIZE 48 and with an 8-beat FIFO, filled the
FIFO with padding. The reads stopped, and 16 precincts took over 1,100 cycles.

Payload beats collect in the buffer only while the header, count words and padding of their packet
go out, that is for BASE_SIZE - P cycles of a P-beat payload. With TREADY high the buffer thus
holds at most min(P, BASE_SIZE - P) stored beats, 24 at most, and at most five more arrive from the
packer's pipeline. The space test stops reads only above 25 stored beats, so the base packer sits
out only when its port is stalled.

Output FIFO
~~~~~~~~~~~

``lse_out_fifo`` holds DEPTH beats of 64 data bits and TLAST. The oldest beat sits in a head
register that drives ``m_tdata``, ``m_tlast`` and ``m_tvalid``, and the other DEPTH - 1 beats wait
in a storage ring behind it. The ring has one-hot read and write pointers, and its read mux feeds
only the head register. Every port output therefore comes from a flop, and the output budget (Port
budgets) is left to the clock-to-output and the wire. The only gate on a port path is the AND that
forces ``m_tvalid`` low during ``core_rst``. The TLAST bit of the head register is reset to zero, so
``m_tlast`` is known from the first reset edge. Its data bits have no reset.

At each edge the head and the pushed beat move as follows. A transfer is ``m_tvalid`` and
``m_tready`` high together.

.. list-table::
   :header-rows: 1

   * - Head
     - Storage
     - Transfer
     - Push
     - Next head
     - Pushed beat
   * - empty
     - empty
     - no
     - yes
     - pushed beat
     - in the head
   * - valid
     - any
     - no
     - yes
     - unchanged
     - into storage
   * - valid
     - empty
     - yes
     - yes
     - pushed beat
     - in the head
   * - valid
     - empty
     - yes
     - no
     - empty
     -
   * - valid
     - not empty
     - yes
     - any
     - oldest stored beat
     - into storage, if pushed

A beat pushed into an empty FIFO, or into one whose last beat transfers at the same edge, is
therefore valid on the port right after the edge that pushes it. The head adds no cycle to the
header path, so the 7-cycle bound holds as derived under Rate handshake.

``space`` counts the free entries of head and storage together. It starts at DEPTH, drops by one
per push and rises by one per transfer, so the space test of the packer counts the head as one
entry. The packer pushes only when ``space`` is not zero.

``m_tready`` leaves only half the cycle inside the block. It selects between next values of the
head, the pointers, ``space`` and the flags, which are all formed without it. Every push writes
the storage entry at the write pointer, also when the beat goes to the head instead, because that
entry is free in both cases. The write pointer advances only when the beat stays in storage. This
keeps ``m_tready`` out of the clock gate enables.

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Clock
   * - ``head``
     - 65
     - none
     - gated, enable is push, storage not empty or ``rst``
   * - ``head_valid``
     - 1
     - 0
     - ``clk``
   * - ``store``
     - (DEPTH - 1) x 65
     - none
     - gated per entry, enable is push at the write pointer or ``rst``
   * - ``write_pointer``, ``read_pointer``
     - DEPTH - 1
     - entry 0
     - ``clk``
   * - ``store_empty``
     - 1
     - 1
     - ``clk``
   * - ``space``
     - 5
     - DEPTH
     - ``clk``
   * - ``packet_sent``
     - 1
     - 0
     - ``clk``

Cycle account
~~~~~~~~~~~~~

At one slice per 1,024 cycles a precinct has 64 cycles on average. The packers read in lockstep, so
the layer with the most coding planes sets the read window. One coding plane costs eight reads, one
per word, and the cap of five planes per layer bounds the window at 40 reads. Write slots take the
address bus every eight cycles. Reads that start on a slot meet slots at window cycles 0, 8, 16,
24, 32 and 40, so the window has at most six stalls and lasts at most 46 cycles.

The cut of the next precinct overlaps the drain of the current one, because ``rate_ready`` rises as
soon as the packers have read their last words. From a handshake at edge t the cut of layers 1 to 3
(``CUT_1`` to ``FINISH_3``) ends at t + 6, ``read_start`` and the first request follow, and the
first read cycle starts at t + 8. The last of at most 46 read cycles ends at t + 54. ``reads_done``
and the registered ``rate_ready`` take one cycle each, so the next handshake is at t + 56. The
pipeline drain (three stages and a flush) and the header write of the next packet fit within the
cut. The size row read, the base cut and the count loads of the next precinct run during the reads,
so they are not in the account either.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Derivation
   * - Precinct share
     - 64 cycles
     - 1,024 / 16
   * - Write slots
     - 1 in 8 cycles
     - 128 words per 1,024-cycle slice
   * - Reads per precinct
     - at most 40
     - 5 planes x 8 words
   * - Write-slot stalls
     - at most 6
     - slots at window cycles 0, 8, 16, 24, 32 and 40
   * - Read window
     - at most 46 cycles
     - 40 + 6
   * - Handshake to handshake
     - 56 cycles
     - 8 to the first read, 46 of reads, 2 to the next handshake
   * - Per slice
     - 896 cycles, 128 spare
     - 16 x 56
   * - Refinement packet
     - at most 41 beats
     - 1 header + 5 x 512 / 64
   * - Base packet
     - at most 48 beats
     - BASE_SIZE
   * - Base payload
     - at most 39 beats
     - BASE_SIZE - 9
   * - Base payload buffer
     - at most 29 of 32 beats
     - min(P, 48 - P) + 5

Both packet bounds sit inside the 64-cycle share of each output, so with ``m_layerN_tready`` high
every port keeps up at one beat per cycle. The size accountant's sequence and the eight count
reads per precinct fit in the same share.

Clock gates and reset
~~~~~~~~~~~~~~~~~~~~~

The read side gates the FIFO entries and heads, the payload buffer entries, the count words, the
size row, the differences, the budget, the descriptor slots and the packer stage registers. While
``core_rst`` is asserted, ``rate_ready`` and every ``m_layerN_tvalid`` are forced low, and
everything in flight is dropped.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - Core
     - ``core_clk``
     - 1.000 ns
     - 10.000 ns
     - 30 ps
     - 8 ps
   * - Fabric
     - ``fabric_clk``
     - 4.000 ns
     - 10.000 ns
     - 100 ps
     - 8 ps

In ``func`` the two clocks are asynchronous and ``scan_en`` is low. In ``shift`` both clock pins
carry one 100 MHz tester clock, and the constraints time the two clocks together as one synchronous
pair. Every crossing in ``func`` goes through a two-flop synchronizer (``lse_sync``) or is data
qualified by a handshake. Both kinds get ``set_max_delay -ignore_clock_latency`` of one period of
the receiving clock and ``set_false_path -hold``, never a clock group, so that every crossing keeps
a bound in ``func`` and is timed normally in ``shift``.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

``core_rst_n`` and ``fabric_rst_n`` each pass through an ``lse_reset_sync`` of two flops on their own
clock. The flops have no asynchronous reset and stay out of the scan chains, so both the assertion
and the release follow the domain clock, two edges after the pin. A worked case showed why the
assertion must be synchronous as well. An asynchronously asserted reset drives ``s_coef_tready``,
``rate_ready`` and ``m_layerN_tvalid`` low at an arbitrary point of the neighbour's cycle, and the
neighbour's flops that sample them can then disagree.

Every other register resets synchronously from the synchronizer's output or, where it only holds
data, has no reset. The two ERROR flops of the AHB slave are the one other exception (Write side,
lse_ahb_regs). Every clock gate's enable includes the domain's reset, so gated registers see it
too, apart from the two gates named under Write side, Clock gates. A domain in reset for one cycle
is therefore fully reset, and the minimum lengths come from the crossings (Write side, Resets).

Cell list, threshold voltages and scan
--------------------------------------

The fab bans these cells for this product. A script in the project derives the list from the
installed kit's Liberty at build time and applies it as don't-use in synthesis, repair, CTS and ECO.
An audit counts banned instances in every checkpoint netlist and in the final GDS, and the count
must be zero.

* Every logic cell below x1 drive (the ``xp`` sizes), fillers aside.
* Full adders, half adders and majority gates (FAx1, HAxp5, MAJx and MAJIxp5).
* AND-OR and OR-AND cells with three or more input groups, which are the AO, AOI, OA and OAI cells
  with three digits in their name (AO211, AO222, AOI311, OA333 and the like). AO21, AO33 and the
  other two-group cells stay allowed.
* Standalone latches (DHL and DLL).
* Every SLVT sequential cell, clock gates included.

RVT and LVT clock gates stay allowed. Flops and clock gates are LVT. Clock buffers and inverters may
be SLVT, since only SLVT sequential cells are banned. Logic is LVT and RVT, with SLVT only where
repair needs it, and SLVT must stay at or below 32% of all standard cells. Note that the kit's hold
buffers (HB1xp67 to HB4xp67) are all fractional, so hold repair uses BUFx2 and larger.

Scan
~~~~

Scan uses 16 muxed-D chains balanced within 2%. The flow swaps every flop for its SDFH twin and
stitches the chains by location after global placement, because ``scan_replace`` does not work on
ASAP7. SDFH has only a QN output, so the chains invert. The reset and crossing synchronizers stay
out of the chains. ``scan_en`` is the test enable of every ICG. Clock gating covers every register
bank with an enable, and at least 80% of the flops must sit behind a gate.

A chain may cross from one domain to the other, because the approved list has no lockup latch and
both clocks are one in ``shift``. The stitch order takes the core flops first and the fabric flops
last, so only the last chain (15) holds both. Its core segment leads, and one falling-edge flop on
``core_clk`` (DFFLQN, LVT, which is not banned) sits between the two segments. ``scan_out[15]`` is
therefore driven from ``fabric_clk`` in every mode, and the other scan outputs from ``core_clk``.

The chip need not balance the two clock pins in ``shift``. Without the lockup flop, a worked case
with 300 ps of core latency, 100 ps of fabric latency and ``fabric_clk`` arriving 400 ps after
``core_clk`` showed the first fabric flop taking the new bit in the same edge. The falling-edge flop
launches half a period after the rising edge, which gives about 5 ns of margin either way.

Let d be the arrival of ``fabric_clk`` at its pin minus that of ``core_clk``, and Lc and Lf the two
trees' insertion delays. The first fabric flop captures correctly while d + Lf - Lc stays within 5
ns less the flops' clock to output, setup and hold. With Lc at its insertion target (Clock tree and
power), Lf about 100 ps and about 150 ps for the flops and uncertainty, the chip must keep the two
clock pins within 4.5 ns of each other in ``shift``. Only the scan paths bind this limit. The
functional crossings into D pins are timed in ``shift`` as well and lose hold once the pins are a
few tens of ps apart, which does no harm because shift captures SI. In ``func`` the lockup flop's
output reaches only the scan input of a fabric flop, and that path is bounded like any other
crossing.

The scan ports and the fabric flops sit in the south-west corner, so each chain starts at
``scan_in`` there, runs through the core and ends there again.

Floorplan
---------

The outline is a 3:2 rectangle, long side east-west, at 52% utilization counting standard cells,
taps and macros over the core. It was fixed at RTL freeze from the cell area of the routed design
(run r3): a core of 257.58 x 171.72 um and a die of 260.82 x 174.96 um, at 51.76%. The derivation
is in the physical flow notes (Outline). The table below is the plan's first estimate, from
8,000 um2 of standard cells after scan and the clock tree.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - fakeram_256x64
     - 702.2 um2
     - 16.72 x 42.0 um, 17 instances
   * - fakeram7_64x256
     - 1,556.1 um2
     - 33.25 x 46.8 um, 1 instance
   * - Macros
     - 13,494 um2
     - 17 x 702.24 + 1,556.1
   * - Core area
     - 41,334 um2
     - (8,000 + 13,494) / 0.52
   * - Core
     - 249 x 166 um
     - 3:2, width sqrt(1.5 x 41,334)
   * - Die
     - about 252 x 168 um
     - core and margin

Macro rows
~~~~~~~~~~

The plane macros stand in two rows flush with the north edge (planes 15 to 8) and the south edge
(planes 7 to 0). In each row they form four facing pairs, the west macro mirrored (MY) and the east
one in R0. The fakeram pins all sit on the macro's left edge on M4, so each pair's pins face one
shared vertical channel of 14 um. The channel holds that pair's lane registers, the crossbar's AND
stage and the address registers, with the hold buffers that the macro pins need. The size table goes
at the east end of the north row and the count macro at the east end of the south row, each in R0
with its pins facing its own 14 um channel to the west.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east
     - Width
   * - South
     - 4 pairs, channel, count macro
     - 4 x (2 x 16.72 + 14) + 14 + 16.72 = 220.5 um
   * - North
     - 4 pairs, channel, size table
     - 4 x 47.44 + 14 + 33.25 = 237.0 um

The south row is flush with the east edge and leaves 249 - 220.5 = 28.5 um in the south-west corner
for the AHB slave, the clock entry and the south pins. The north row would leave 12 um, narrower than
any standard-cell row may be beside a macro. It therefore spans the core from edge to edge, and its
five channels share the slack at about 16.4 um each. If the outline fixed at freeze is narrower than
a row, the rows are rearranged and the utilization target stays.

Zones
~~~~~

Data flows west to east through the central band between the rows, 82 um high (77 um at the east
end, beside the taller size table).

* The west zone holds the input register, the splitter and the lane fan-out. The AHB slave and the
  fabric logic sit at its south end in the south-west corner.
* The central band carries the write lanes (128 bits a beat) east to the channels and the crossbar's
  OR chains (4 x 64 bits) east to the packers. With the addresses and enables that is about 430
  east-west signals, against about 1,700 M4 tracks in the band.
* The east zone, between the size table and the count macro, holds the size accountant, the count
  buffer, the cutter, the packers, the base payload buffer and the FIFOs, next to the east-edge pins.

Each channel gets a soft placement blockage at its mouth, and no standard-cell row narrower than
14 um is left beside a macro.

Pins
~~~~

Pins on the east and west edges use M4, and pins on the south edge use M5 (both at 48 nm pitch). No
pin can sit where a macro is flush with the edge, so each edge has only the length between its
macros. The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Free length
     - Pitch available
   * - West
     - ``s_coef_tdata`` 128, ``s_coef_tvalid``, ``s_coef_tlast``, ``s_coef_tready``
     - 131
     - 82 um, the band
     - 0.63 um, 13 tracks
   * - East
     - 4 layer streams of 64 + 3, ``rate_data`` 48, ``rate_valid``, ``rate_ready``
     - 318
     - 77.2 um, between count macro and size table
     - 0.24 um, 5 tracks
   * - South
     - AHB 86 (52 in, 34 out), scan 33, clocks and resets 4
     - 123
     - 28.5 um, the south-west corner
     - 0.23 um, 4 tracks
   * - Total
     -
     - 572
     -
     -

The south corner is the tightest edge. At four M5 tracks per pin it needs 123 x 0.192 = 23.6 um of the
28.5 um. ``core_clk`` takes the pin nearest the corner.

Spare cells
~~~~~~~~~~~

From release 1.2 the block carries groups of spare cells, so that a fix found after tape-out can
be made in metal only. A group is 20 spares and one ``TIELOx1_ASAP7_75t_L`` that drives every
input of the group on a short net, the flip-flops' clock, data, scan data and scan enable
included. Outputs are left open. A tied clock pin keeps the spare flip-flops off the clock tree,
and they stay outside the 16 scan chains. A fix that uses one stitches it into a chain in metal.
The combinational spares are LVT, since a late fix is most likely on a path with little margin
and a change of flavour would change an implant layer.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - Inverter
     - ``INVx1_ASAP7_75t_L``
     - 2
   * - Buffer
     - ``BUFx2_ASAP7_75t_L``
     - 2
   * - NAND2, NOR2
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - 2 each
   * - AND2, OR2
     - ``AND2x2_ASAP7_75t_L``, ``OR2x2_ASAP7_75t_L``
     - 1 each
   * - AND4, OR4
     - ``AND4x1_ASAP7_75t_L``, ``OR4x1_ASAP7_75t_L``
     - 1 each
   * - AOI21, OAI21, AO22
     - ``AOI21x1_ASAP7_75t_L``, ``OAI21x1_ASAP7_75t_L``, ``AO22x1_ASAP7_75t_L``
     - 1 each
   * - XOR2, NAND3, NOR3
     - ``XOR2x1_ASAP7_75t_L``, ``NAND3x1_ASAP7_75t_L``, ``NOR3x1_ASAP7_75t_L``
     - 1 each
   * - Scan flip-flop
     - ``SDFHx1_ASAP7_75t_L``, the kind of 13,010 of the 13,060 registers
     - 2

Every logic cell (the function's cells and the clock, repair and hold buffers, not taps, fill or
decap) has a group within 25 um, by Manhattan distance between cell origins, and a group is
within reach of a cell only when every one of its 21 cells is. The grid is derived from the 1.1
placement in the back-end flow notes (Release 1.2: spare cells): 54 groups, 1,134 cells of
140.1 um2 in all. They stand in the central band, in the ten macro channels and in the
south-west corner, and none in the empty west-centre. A group is a compact cluster on free
sites within 3 um of its grid point, taking sites without low signal wiring first, and no 1.1
cell moves. The spares raise utilization from 51.30% to about 51.6%, inside the outline's 52%.
Every spare instance and tie net is named ``spare_gNN_KIND_I`` (the tie cell
``spare_gNN_tielo``, the net ``spare_gNN_tie``) with its group number NN, and all of them are
dont_touch.

Release 1.3
^^^^^^^^^^^

Release 1.3 uses ten spares of two groups, wired in metal only (back-end flow notes, Release 1.3:
metal-only fixes). Every used spare keeps its name. Terms that 1.2 already has as nets are taken
from them: the inverted beat accept, the inverted TLAST-and-accept, the inverted term for beat
1,023 accepted without TLAST, the inverted write phase, the inverted ``phase_lanes[0]``, the
inverted ``request_sync``, the acknowledge and its inverse, and the inverted fabric reset.

.. list-table::
   :header-rows: 1

   * - Spare
     - Implements
   * - ``spare_g17_sdff_1``
     - ``u_coef_in.tlast_missing``, its QN the inverted flag; clocked from the framing flop's
       ungated ``core_clk`` leaf, and stitched into chain 7 between ``frame_error`` and
       ``u_coef_in.ready``
   * - ``spare_g17_inv_1``
     - ``tlast_missing`` from the flop's QN
   * - ``spare_g17_nand2_1``, ``spare_g17_aoi21_1``
     - the flag's next state: cleared by the core reset, loaded with "beat 1,023 without TLAST" on an
       accepted beat, else held
   * - ``spare_g17_or2_1``
     - ``~(tlast_missing & s_coef_tlast)`` in the next state of ``frame_error``, on the A2 input
       of its OAI21
   * - ``spare_g09_or2_1``
     - ``phase_lanes[0]`` in the write term of BASE_SIZE's clock-gate enable, on the A1 input of its
       OA21
   * - ``spare_g09_sdff_1``
     - ``u_stat_cdc.stale_request``, its QN the inverted flag; clocked from the acknowledge flop's
       ungated ``fabric_clk`` leaf, and stitched into chain 15 between ``u_stat_cdc.acknowledge``
       and ``u_cfg_cdc.resend``
   * - ``spare_g09_nor2_1``
     - ``capture``, from the inverted ``request_sync`` and the acknowledge
   * - ``spare_g09_oai21_1``
     - the flag's next state: set by the fabric reset, cleared by ``capture``, else held
   * - ``spare_g09_nand2_1``
     - acknowledge or ``stale_request``, on the A2 input of the OAI21 that enables the counter
       copy's clock gate, where the acknowledge was

Chain 7 grows from 818 to 819 flops and chain 15 from 817 to 818, and the polarity of each from
``scan_in`` to ``scan_out`` flips, since every SDFHx1 in a chain inverts. The other 106 spare
flip-flops stay outside the chains.

Clock tree and power
--------------------

``core_clk`` enters at the south-west corner, far from the packers. A trunk on M6 and M7 with a
non-default rule and SLVT buffers carries it to the middle of the central band, about 125 + 83 =
208 um away. There the stock tree builder takes over, so that the gated branches are balanced. The
targets at the core registers are 350 ps of insertion delay and 80 ps of skew. A measured ASAP7 tree
of this size took about 260 ps with SLVT buffers (300 ps in LVT), which leaves the trunk 90 ps. The
trunk budget is checked at the floorplan stage with a trial tree. The SRAM clock pins are hung on the
register tree after CTS rather than on a tree of their own. ``fabric_clk`` gets a small tree in the
south-west corner.

The power grid has M1 and M2 rails, M5 and M6 straps with macro grids over the SRAMs, M7 straps, and
the chip's M8 and M9 straps. Signals and clocks route on M2 to M7 only, M1 carrying only the cells' own pins. Static IR drop must stay at
or below 3% per rail, with 1.8 mW per SRAM macro (32.4 mW for all 18). A plane pair with its channel
draws 3.6 mW over 47.44 x 42 um, about 1.8 W/mm2 before the channel's own cells, which is the
densest part of the block.

The feed is an assumed bump array of 50 um pitch per rail, about 5 by 3 bumps of each rail over the
die. Each bump is given as feed points on the M9 straps under a 16 um pad. A single feed point per
bump was measured at about 2.7% on a similar grid at 1.6 W/mm2, which scales to about 3.25% near
the plane pairs, over the limit. The bump array is an integration assumption and the hand-off states
it as one.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers, because the quantizer and the MAC
sit on the same balanced chip clock. Every input is driven by BUFx2_ASAP7_75t_R, the two clock pins by
BUFx4_ASAP7_75t_R, and every output drives 5 fF. The last column is what is left inside the block in
``func`` after the budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output budget
     - Left inside in ``func``
   * - ``s_coef_*``
     - core
     - 350 ps
     - 620 ps
   * - ``m_layerN_*``, ``rate_*``
     - core
     - 500 ps
     - 470 ps
   * - ``ahb_*``
     - fabric
     - 1.8 ns
     - 2.1 ns
   * - ``scan_*``
     - core at ``scan_in`` and ``scan_out[14:0]``, fabric at ``scan_out[15]``
     - 0.5 ns in ``func``, 2.0 ns in ``shift``
     - 470 ps on ``core_clk``, 3.4 ns at ``scan_out[15]``

``s_coef_tready``, ``rate_ready`` and the stream outputs are driven from registers. The first flop of
every chain must sit near the south-west pins, because ``scan_in`` is timed at 1 GHz in ``func``.
``scan_en`` is timed the same way, so its fan-out to every scan flop, ICG and SRAM wrapper must also
fit in 470 ps.

Planned size and RTL freeze
---------------------------

The plan estimated the block at about 50,000 cells. The corrected planned size is 45,794 cells
(7,055 um2), the synthesis of the freeze commit at OUT_FIFO_DEPTH 16, which is the top of the
parameter's range and its default since run s1. The estimate was high. Every function of this
specification is in that netlist, and no logic was added or left out to approach the estimate.

The RTL was frozen at commit 75ff3d8. The routed design of run r3 has 56,298 standard cells with
9,232.6 um2 of standard-cell area, about 15% over synthesis and scan because of the clock tree and
the hold buffers. A later change to the RTL needs a reason from a report, a review or a failing
test.

Release 1.1 keeps the frozen RTL, so that the build still reproduces the 1.0.1 database, and
carries its change as a patch applied to a copy of the RTL. The patch adds six flops (the AHB
register, the held word, the core configuration, two bank copies and the cutter's working copy)
and an estimated 20 to 40 gates. They are placed by an ECO on the 1.0.1 database before fill, with
every unchanged cell kept where it is.

Deviations from the requirements
--------------------------------

* Five-plane cap. Every layer takes at most five coding planes, not simply the deepest plane that
  fits, because the reads of five planes and their stalls fit a precinct's share with margin
  (Cycle account). The cap binds only when a budget would hold more than five nonempty planes.
  With BASE_SIZE at least 17 the sign plane always fits the base, so 1 + 3 x 5 = 16 planes still
  cover a dense precinct.
* Base payload buffer. The base packer has a payload buffer besides its output FIFO (Base packet
  and payload buffer). Its 2,048 flops take about 750 um2 as SDFH cells, which the first estimate
  of the standard-cell area did not include.
* Sit-out reads. A packer whose port is stalled skips reads and takes them on a later round of the
  word index, so the packers are not strictly in lockstep. A stall on one port still delays the next
  precinct on every port, because a precinct is released only when every packer has read it.
* Header-only packets. A budget of 8 to 15 bytes leaves no room for payload, so the layer sends a
  header with a plane count of 0 rather than nothing, as it does whenever no plane fits. From
  release 1.1, DROP_EMPTY set to 1 leaves these packets out (Interface, Cut rule). Its reset value
  of 0 keeps them.
* Synchronous reset synchronizers. Reset assertion takes two clock edges, a transfer in those edges is
  still taken, and the clocks must run during a reset.
