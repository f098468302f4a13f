Read side
=========

The read side turns the stored precincts into packets. For each precinct it loads the eight count
words, reads the size-table row and cuts the base layer, then waits for the rate word and cuts the
three refinement layers. The four packers then read their coding planes in lockstep, one word of
the precinct per cycle, and each one compacts the significant groups and writes whole beats into
the output FIFO of its layer.

The top instantiates ``lse_read`` only. It contains the other read-side units and carries the read
half of the internal contract between the write and read sides, together with the rate port and
the four layer streams. Every unit runs on ``core_clk`` and resets synchronously from ``core_rst``.
Registers that only hold data have no reset.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Job
   * - ``lse_read``
     - 1
     - read-side wrapper, no logic of its own
   * - ``lse_cutter``
     - 1
     - rate port, size row, base and refinement cuts, packet descriptors
   * - ``lse_read_seq``
     - 1
     - shared word index, plane read requests, precinct start and release
   * - ``lse_count_buf``
     - 1
     - two sets of eight count words, count macro reads
   * - ``lse_xbar``
     - 1
     - 16-by-4 read crossbar
   * - ``lse_packer``
     - 4
     - significance masks, compaction, bit append, headers, base packet layout
   * - ``lse_out_fifo``
     - 4
     - output FIFO and AXI4-Stream master, one inside each packer

Ports
-----

Multi-dimensional ports are packed arrays, the first index being the layer, bank or plane.

lse_read
~~~~~~~~

Parameter ``OUT_FIFO_DEPTH`` (default 8, 4 to 16).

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
     - pulse, one more precinct is stored and readable from the next cycle
   * - ``write_slot``
     - in
     - 1
     - plane and count macros are written in this cycle and serve no read
   * - ``size_write``
     - in
     - 1
     - size table is written in this cycle and serves no read
   * - ``bank_base_size``
     - in
     - [1:0][5:0]
     - BASE_SIZE copy of each bank
   * - ``bank_layer_enable``
     - in
     - [1:0][2:0]
     - LAYER_EN bits 3:1 copy of each bank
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
     - registered, plane read in this cycle unless ``write_slot``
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
     - registered, count read in this cycle unless ``write_slot``
   * - ``count_read_address``
     - out
     - 8
     - {bank, precinct, word}
   * - ``size_read_request``
     - out
     - 1
     - registered, size row read in this cycle unless ``size_write``
   * - ``size_read_address``
     - out
     - 5
     - {bank, precinct}
   * - ``precinct_released``
     - out
     - 1
     - pulse, every read of one more precinct is done
   * - ``rate_taken``
     - out
     - 1
     - registered pulse per rate word taken
   * - ``packet_sent``
     - out
     - 4
     - registered pulse per TLAST beat taken on layer N (bit N)

lse_cutter
~~~~~~~~~~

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
   * - ``bank_base_size``, ``bank_layer_enable``
     - in
     - [1:0][5:0], [1:0][2:0]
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
     - layer N sends a packet (enabled and budget of 8 bytes or more)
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
~~~~~~~~~~~~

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
~~~~~~~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~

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
~~~~~~~~~~~~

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
-------------

We number precincts in order from the core reset. Precinct 0 of slice 0 is in bank 0, and the
bank of a slice is bit 0 of its number. Each unit keeps its own copy of this numbering and
advances it once per precinct, so no precinct number crosses between the units.

#. ``precinct_written`` adds one to the count buffer's credit. When a set is free, the count
   buffer reads the precinct's eight count words (address {bank, precinct, word}) and pulses
   ``counts_loaded``.
#. The cutter reads the size row, finds M and the base cut, and forms the differences for
   layer 1. It raises ``rate_ready`` once every packer has read the current precinct.
#. After the rate word the cutter cuts layers 1 to 3 and hands each packer its descriptor. A
   refinement packer writes its header into its FIFO as soon as its previous packet is complete.
   The base packer queues the descriptor for its packet sequencer.
#. When every packer is ready, the read sequencer pulses ``read_start`` and the packers read their
   planes. Each packer pushes its payload beats into its FIFO (refinement) or into the payload
   buffer (base).
#. When every packer has read all its words, the sequencer pulses ``precinct_released``. The
   same pulse frees the count set for the reads. The base packet frees it for sending once its
   eight count words are out.

Cutter
------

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
compares give the mask ``in_range`` of planes j <= M.

A cut cycle compares all sixteen differences with the room at once. A plane fits when it lies in
the window (s <= j <= s + 4 and j <= M) and its difference in nibbles is at most 16 x (K - 1),
where K is the budget in beats (bits 15:3 of the layer's budget). Since C is monotonic, the fits
form a run that starts at s, so the deepest fit is the one fit whose upper neighbour does not fit.
This one-hot end plane picks the payload length and the reference C(e) for the next layer in the
finish cycle, where the sixteen 10-bit differences C(j) - C(e) are formed. Ten bits hold five
planes of 128 nibbles, which is all the window can span, so the differences are exact where they
are used. A disabled layer, or a budget under 8 bytes (K = 0), gives no fits and no packet. An
enabled layer with no fit gives a header-only packet. In both cases the last plane, the
differences and the window stay as they are.

Configuration. When the cutter starts precinct 0 of a slice, it copies ``bank_base_size`` and
``bank_layer_enable`` of that slice's bank into a working copy (stored as BASE_SIZE - 9) and uses
it for all 16 precincts. The writer may reload the bank copy as soon as precinct 0 is released,
which can be long before the slice is cut to the end.

Rate handshake
~~~~~~~~~~~~~~

``rate_ready`` is registered, forced low by ``core_rst``, and falls in the cycle after the
handshake. It is high while the cutter is in ``WAIT_RATE`` and every packer asserts
``descriptor_free``. A packer does so when all of these hold:

* its pending slot is empty, and for the base packer the sequencer's next slot as well;
* it has had the last read of its current packet (``reads_done``);
* for a refinement packer, the header of the current packet is in the FIFO.

The rate word of the next precinct is therefore taken only after the current precinct has been
read. Taking it at ``read_start``, while the reads still run, would let a held port stop the reads
of the current precinct after the base sequencer had already sent the header, count words and
padding of the next one, and that base packet would then wait for reads that cannot start. The
header condition is needed for a header-only packet whose FIFO was full at ``read_start``,
because the next ``read_start`` waits for that header as well. The pipeline drain and the header
of the next packet overlap the cut, but the cut itself is on the critical path of the cycle
account.

The 7-cycle bound follows from the table above. Each descriptor is combinational in its finish
cycle, and a refinement packer writes the header into its FIFO at the end of that same cycle,
provided its previous packet is complete and its FIFO has a free entry. Both hold when the
previous packet has left the port. The layer 3 header is therefore written at edge t+6 and is
valid on the port until it transfers at t+7. Layer 1 is written at t+2, layer 2 at t+4 and the
base header at t+3. There is no spare cycle, so no register may be added between the cut and the
FIFO.

Read sequencing
---------------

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
holds the base packet of the precinct, and the reverse.

Start and release. A precinct ends in the cycle after every packer has had its last read served.
``precinct_released`` is registered and pulses one cycle later. The sequencer starts the next
precinct, and pulses ``read_start``, when every packer holds a descriptor, has drained its
pipeline, and (refinement) has written the next header or has a full FIFO. A packer with a full
FIFO starts with its header still waiting and sits out until it has written it. At the start w is
set so that the first request, two cycles later, reads word 0.

Count buffer
------------

The count buffer holds two sets of eight count words. A set is loaded when a precinct is written
and the set is free, and it is free once the reads of its precinct are released and the base
packet has sent its count words. The reads take the count word of w from the set of the precinct
being read, and the base packet takes count word i from the set of the packet it sends. A set is
therefore never reloaded while either still needs it.

Packer
------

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

Nothing else shares the plane word cycle with the macro's clock-to-output and the crossbar. All
offsets are in nibbles, so the only adders in the data path are 5-bit. A refinement packer counts
down the payload beats of its packet, ceil(payload bits / 64), and sets TLAST on the last one. A
header-only packet carries TLAST on its header.

Refinement FIFO depth. At one beat per read the space test sees four reads in flight and one beat
at the head of the FIFO, and it needs two more entries, so a packer reads without a break only
when the FIFO has at least seven entries. We give each refinement FIFO OUT_FIFO_DEPTH + 4
entries. The smallest, 8 entries at OUT_FIFO_DEPTH = 4, keeps the full read rate, and
OUT_FIFO_DEPTH stays the stall that is absorbed beyond the pipeline. The base FIFO has
OUT_FIFO_DEPTH entries, because the base packet sequencer writes it one beat at a time with no
beats in flight.

Base packet and payload buffer
------------------------------

The base packer writes its payload beats into a 32-beat payload buffer of its own. A separate
sequencer writes the base FIFO: header, count words 0 to 7, padding and then the payload from the
buffer, exactly BASE_SIZE beats, one per cycle while the FIFO has a free entry. TLAST is on the
last payload beat, or on the last padding beat when the payload is empty. The sequencer has its
own next slot, so it can finish one packet while the reads of the next precinct have started.

The plane reads therefore never wait for the padding. Payload beats collect in the buffer only
while the header, count words and padding of their packet go out, that is for BASE_SIZE - P
cycles of a P-beat payload. With TREADY high the buffer thus holds at most min(P, BASE_SIZE - P)
beats, never more than 24, while the space test stops reads only above 25 beats. The base packer
sits out only when its port is stalled.

Output FIFO
-----------

``lse_out_fifo`` holds DEPTH beats of 64 data bits and TLAST. The oldest beat sits in a head
register that drives ``m_tdata``, ``m_tlast`` and ``m_tvalid``, and the other DEPTH - 1 beats wait
in a storage ring behind it. The ring has one-hot read and write pointers, and its read mux feeds
only the head register. Every port output therefore comes from a flop. The only gate on a port
path is the AND that forces ``m_tvalid`` low during ``core_rst``. The TLAST bit of the head
register is reset to zero, so ``m_tlast`` is known from the first reset edge. Its data bits have
no reset.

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
-------------

The dense worst case has every layer reading five planes and a write slot every eight cycles.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - Reads, 5 planes of 8 words
     - 40
   * - Write slots met by 46 cycles of reads
     - 6
   * - ``reads_done`` and the registered ``rate_ready`` after the last read
     - 1
   * - Rate handshake
     - 1
   * - Cut of the three refinement layers (``CUT_1`` to ``FINISH_3``)
     - 6
   * - ``read_start`` and first request of the next precinct
     - 2
   * - Total per precinct
     - 56
   * - Per slice of 16 precincts
     - 896

This leaves 128 cycles of the 1,024 in a slice. The pipeline drain (three stages and a flush) and
the header write of the next packet fit within the cut. The size row read and base cut of the
next precinct are done while the current one is read, so they are not in the account either.

Clock gating and resets
-----------------------

Every register bank with an enable sits behind ``lse_clock_gate``, with the enable OR'ed with
``core_rst`` and ``scan_en`` on the test enable: the FIFO entries and heads, the payload buffer
entries, the count words, the size row, the differences, the budget, the descriptor slots and the
packer stage registers. Control registers reset synchronously. While ``core_rst`` is asserted,
``rate_ready`` and every ``m_layerN_tvalid`` are forced low, and everything in flight is dropped.

