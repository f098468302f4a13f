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
low while ``scan_en`` is high. The wrappers come with their own simulation models, because the kit's
fakeram model ORs a write into the old word and fakeram7_64x256 ships only a stub. Read data appears
in the cycle after a served read. A write cycle returns the old word on the read bus, which no unit
uses.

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
     - output FIFO of OUT_FIFO_DEPTH beats and AXI4-Stream master, inside each packer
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
   * - ``bank_base_size``, ``bank_layer_enable``
     - write
     - configuration copy of each bank, loaded when the writer accepts beat 0 of a slice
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

Write side
~~~~~~~~~~

The write-side units (``lse_coef_in``, ``lse_splitter``, ``lse_plane_lane``, ``lse_bank_ctrl``,
``lse_size_acct``), the AHB slave and the two handshakes are described with their ports and internal
timing in the Write side unit notes.

Read side
~~~~~~~~~

The top instantiates ``lse_read`` only. It holds the other read-side units and carries the read side
of the internal contract, the rate port and the four layer streams. Every read-side unit runs on
``core_clk`` and resets synchronously from ``core_rst``. For each precinct the read side loads the
eight count words, reads the size row, cuts the four layers once the rate word has arrived, and then
reads the coding planes of every layer in lockstep into the packers. Each packer compacts the
significant groups of the words it reads and writes whole beats into the output FIFO of its layer.

Multi-dimensional ports are packed arrays, the first index being the layer, bank or plane.

lse_read
^^^^^^^^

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

Writing
-------

Each accepted beat sends bit p of its eight coefficients to lane p, which shifts them into a 64-bit
word. The splitter also forms the two group counts of the beat and shifts them into the count word.
In the cycle after the eighth beat of a word, ``lse_bank_ctrl`` makes a write slot. It writes the 16
lanes and the count word at {bank, word} and takes the shared address bus and every chip enable, so
no plane or count read is served in that cycle. A slice has 128 words, so at full input rate one
cycle in eight is a write slot and the reads lose one cycle in eight.

The beat counter delimits the slices (see Interface, Input framing). A slice that ends early is
filled with zero beats through the same lanes and slots while ``s_coef_tready`` is low. When the
writer accepts beat 0 of a slice, it copies the configuration it holds into the copy of that slice's
bank.

Size accounting
---------------

The splitter sends the two 4-bit group counts of every beat (8 bits) east to ``lse_size_acct``. It
keeps a 16-bin histogram of the counts of one precinct. A precinct has 128 groups, so each bin is an
8-bit counter, and a beat adds one to at most two bins or two to one bin. The beat path therefore
holds no carry chain wider than 8 bits. The histogram has two banks selected by the precinct's
parity, one filling while the other is summed, and the first beat of a precinct loads its bank
instead of adding, so a bank never needs clearing.

Once the last beat of a precinct is in, the accountant finds M (the highest nonempty bin) and forms
the sizes with one adder, counting in units of one significant group (4 bits):

* The sign plane has 128 minus the number of groups with count 0.
* Coding plane j (1 to M) has the groups with count above M - j. Going from plane j to j + 1 adds
  bin M - j to that number.
* C(j) is C(j - 1) plus the groups of plane j, and the entries from M + 1 to 15 repeat C(M).

Each plane takes two additions, one for the group number and one for C(j), so a dense precinct needs
about 33 cycles, well inside the 64 cycles that the next precinct takes to arrive. The adder is 12
bits wide (2,048 groups at most). The row is then written in one ``size_write`` cycle, and
``precinct_written`` pulses once the precinct's last write slot and its size row are both in.

Reading
-------

Packing of a precinct starts once it is written, its count words are loaded and its cut is made.
The four packers run in lockstep on one precinct. In each read cycle every packer that takes part
reads the same word index of the precinct from its own current plane, so the 16 plane macros share
one address {bank, precinct, word} and differ only in chip enable. Packer L reads coding plane j from
macro 15 when j is 0 and from macro M - j otherwise. The layers of a precinct take disjoint coding
planes, so no two packers ever select the same macro.

A read request comes from a register and is served in the same cycle unless that cycle is a write
slot, in which case it is repeated. In the next cycle the macro's clock to output, the crossbar and
the first packer register share one clock period. The crossbar's AND stage sits in the channel of
each macro pair and gates the pair's read buses with every packer's registered one-hot select. Its
OR chain runs east through the central band to the packers.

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

``lse_count_buf`` holds the count words of two precincts. It loads the next precinct's eight words
(eight count reads, which also yield to write slots) while the current precinct is read. A packer
forms the significance mask of each word from its count word, so the counts never pass through the
crossbar.

A packer that cannot take its next word (its output FIFO, or the base payload buffer, has no room)
sits out the read and keeps its position. The shared word index runs round from 0 to 7 for as long
as any packer has words left, and the packer rejoins when the index next reaches the word it needs.
The other packers are never held, so a stalled refinement port never stops the base packet, and the
reverse. A worked case showed why. With dense planes, BASE_SIZE 48 and a MAC that takes the whole
base packet before it raises ``m_layer1_tready``, strict lockstep stopped the base reads once layer
1's FIFO was full, and both sides waited for ever. When every packer has read its last word,
``lse_read_seq`` pulses ``precinct_released``, which frees the precinct's rows and its count words.

Base payload buffer
~~~~~~~~~~~~~~~~~~~

The base packet sends its header, the eight count words and the padding before its payload (see
Interface, Base packet). The base packer writes its payload beats into a buffer of 32 beats of its
own, and its port sends the front of the packet meanwhile, so the base reads never wait for the
padding to leave. A worked case showed the need. With BASE_SIZE 48 and an 8-beat FIFO, a precinct
with 26 padding beats before a 13-beat payload filled the FIFO with padding, the reads stopped, and 16
precincts took over 1,100 cycles.

Let P be the payload in beats. The port reaches the payload after BASE_SIZE - P beats, and the packer
completes at most one payload beat per read. The buffer therefore holds at most min(P, BASE_SIZE - P)
beats plus the few still in the packer's pipeline. With BASE_SIZE at most 48, the worst case is P =
24, which gives 24 beats plus at most 5 in the pipeline, or 29 of 32. The payload itself can reach
BASE_SIZE - 9 = 39 beats, which the buffer need not hold at once. When the base port is stalled, a
full buffer only makes the base packer sit out reads. The buffer costs 2,048 flops.

Cutting
-------

``lse_cutter`` reads the size row of the next precinct once it is written. The base cut needs only
that row and BASE_SIZE, so it is made before the rate word arrives. It gives e0 (see Interface, Cut
rule), the payload length P = ceil(C(e0) / 64) beats and the padding BASE_SIZE - 9 - P beats. At
precinct 0 of every slice the cutter loads the bank's configuration copy into a working copy and
uses it for all 16 precincts. A worked case showed why. Under a long MAC stall, the writer started
slice s + 2 in the same bank and overwrote the bank's copy while slice s was still being cut.

The three refinement cuts follow the rate word's handshake. Each cut compares the layer's room with
the sixteen differences C(j) - C(s - 1) and picks the deepest fit within the five-plane cap, in one
cycle. Layer L + 1's differences depend on layer L's cut, so they are formed in the cycle after it.
The cutter keeps the sizes in units of 4 bits (12 bits wide) and the room as floor(B / 8) - 1 beats
of 16 units each. It recovers M from the size row, as the first j from which C(j) equals C(15).

.. list-table::
   :header-rows: 1

   * - Edge
     - Cutter
   * - before t
     - base cut, and the differences relative to e0
   * - t
     - rate word taken
   * - t + 1
     - layer 1 cut
   * - t + 2
     - differences relative to layer 1's last plane
   * - t + 3
     - layer 2 cut
   * - t + 4
     - differences relative to layer 2's last plane
   * - t + 5
     - layer 3 cut, all descriptors out
   * - t + 6
     - headers pushed into the FIFOs
   * - t + 7
     - headers transferred at the latest (7-cycle bound)

``rate_ready`` is high when the cutter holds the next precinct's size row and base cut, the count
buffer has loaded its count words, and every packer can take a descriptor, which a packer can once
it has read the last word of its current packet and, on a refinement layer, written that packet's
header. A held port therefore never stops the reads of a precinct whose base packet has started.
The packer pipeline is at most five stages, so the last beats of the current packets reach the
FIFOs by edge t + 6, ahead of the new headers, and the 7-cycle bound holds whenever those packets
have left the ports. A disabled layer and a budget under 8 bytes give a descriptor that sends
nothing.

Packing
-------

A packer holds the descriptor of its current packet (first plane, plane count, payload bits, M,
precinct and slice numbers) and one pending descriptor. It pushes the header beat first and then
turns each plane word into payload:

#. Read. The crossbar delivers the word, and the mask is formed from its count word. Group k is
   significant when its count is above M - j, or above 0 in the sign plane.
#. Compact. The nibbles of the significant groups move to the low end. Four times the number of
   significant groups gives the word's length, 0 to 64 bits.
#. Append. The compacted bits shift to the packet's running bit offset (6 bits) and merge with the
   bits left over from earlier words.
#. Emit. A full 64-bit beat goes to the FIFO, or for the base layer to its payload buffer, and the
   remainder stays.

The path and the offset adders are pipelined over four or five stages, because no full adder, half
adder or majority cell may be used. Five is the limit that the cycle account allows. The base
packer also sends the count words from the count buffer and the padding before its payload, and
TLAST marks the last beat of every packet as Interface, Packets defines it.

Output FIFO depth
~~~~~~~~~~~~~~~~~

Each packer ends in ``lse_out_fifo``, whose entries hold 64 data bits and TLAST. The base FIFO has
OUT_FIFO_DEPTH entries, and each refinement FIFO four more for the beats still in its packer's
pipeline. The depth is accepted from 4 to 16 after trial synthesis, and the default is 16. It sets
only how long a low ``m_layerN_tready`` is absorbed before the packer sits out reads, never the
throughput. At depth 16 the four FIFOs hold 76 entries, or 4,940 bits.

The oldest beat of a FIFO sits in a head register, and the other entries form a storage ring
behind it. The head drives ``m_layerN_tdata``, ``m_layerN_tlast`` and ``m_layerN_tvalid``
directly, so the ring's read mux feeds only the head and the 500 ps output budget is left to the
clock-to-output and the wire. A beat written into an empty FIFO, or into one whose last beat
transfers at the same edge, is loaded straight into the head and is valid after the edge that
writes it. The head thus adds no cycle to the 7-cycle bound. ``m_layerN_tready`` only selects
between next values of the head and the pointers, and never reaches a clock gate enable.

Cycle account
-------------

At one slice per 1,024 cycles a precinct has 64 cycles on average. The packers read in lockstep, so
the layer with the most coding planes sets the read window. One coding plane costs eight reads, one
per word, and the cap of five planes per layer bounds the window at 40 reads. Write slots come every
eight cycles and take the address bus. Reads that start on a slot meet slots at window cycles 0, 8,
16, 24, 32 and 40, so the window has at most six stalls and lasts at most 46 cycles.

The cut of the next precinct overlaps the drain of the current one, because ``rate_ready`` rises as
soon as the packers have read their last words. From a handshake at edge t the last header is
pushed at t + 6, ``read_start`` follows, and the first read cycle starts at t + 8. The last of at
most 46 read cycles ends at t + 54. ``reads_done`` and the registered ``rate_ready`` take one cycle
each, so the next handshake is at t + 56. One precinct takes 56 cycles from one rate handshake to
the next, which leaves 8 of its 64 cycles spare. The size row and count loads of the next precinct
run during the reads.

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
every port keeps up at one beat per cycle. The size accountant's 33 cycles and the eight count reads
per precinct fit in the same share. The sustained rate is one slice per 1,024 cycles whenever every
TREADY stays high and a rate word is offered when ``rate_ready`` rises.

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

Every other register resets synchronously from the synchronizer's output or, where it holds only
data, has no reset. Every clock gate's enable includes the domain's reset, so gated registers see
it too. A domain in reset for one cycle is therefore fully reset, and the minimum lengths come from
the crossings. A sender whose reset drops its request may start a new transfer, and change its held
word, as soon as its reset ends. By then the receiver must have seen the request low, or it could
capture the held word while it changes. A receiver sees a level within four of its own cycles, which
are up to one cycle until the first sampling edge, one more if the first flop resolves late, and the
two synchronizer flops.

.. list-table::
   :header-rows: 1

   * - Reset
     - Receiver that must see it
     - Needed
     - Minimum (Interface, Resets)
   * - ``core_rst_n``
     - fabric, counter snapshot
     - 4 fabric cycles, 16 ns
     - 16 ``core_clk`` cycles
   * - ``fabric_rst_n``
     - core, configuration
     - 4 core cycles, 4 ns
     - 4 ``fabric_clk`` cycles

The fabric reset needs less than one fabric cycle for the core to see it. We keep it at four fabric
cycles, the same 16 ns as the core reset, so that both pins have one minimum time.

Configuration and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both transfers between the clocks are four-phase request and acknowledge handshakes with qualified
data. The sender holds its data word stable, with no reset on it, from raising the request until it
sees the acknowledge. It starts a transfer only when both lines are low. The receiver captures the
word when its synchronized request is high and it has not yet acknowledged, and drops the
acknowledge when the request falls. Either reset alone drops its own side's line, and the other side,
which follows only the synchronized lines, finishes or abandons the transfer in flight and returns to
idle.

* Configuration (``lse_cfg_cdc``, the 9 bits of BASE_SIZE[5:0] and LAYER_EN[3:1]). The fabric
  sends after its reset, after a write to either register, and while the core's synchronized
  ``config_needed`` is high. The core sets ``config_needed`` in reset and clears it on the first
  capture. After a core reset, ``s_coef_tready`` stays low until the core holds a word and the
  fabric has confirmed it. The fabric shows this on a second level, set by its reset and by every
  send and cleared one fabric cycle after the acknowledge, so a word captured around a fabric reset
  is always followed by the reset values before slice 0 starts. The input opens within 16 fabric
  and 5 core cycles of edge 2 of a core release.
* Counters (``lse_stat_cdc``, 7 counters of 32 bits). The counters live in the core. The core copies
  all seven into the snapshot in one cycle and sends it, and starts the next snapshot as soon as the
  handshake is idle again. Each of the four phases passes a synchronizer and one more edge, so a
  round trip takes about eight cycles of each clock, near 40 ns or ten fabric cycles. That is far
  inside the 64 fabric cycles that Interface, Registers allows for the age of a read.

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
ASAP7. SDFH has only a QN output, so the chains invert. The reset and crossing synchronizers stay out
of the chains. ``scan_en`` is the test enable of every ICG, and the SRAM wrappers hold every chip
enable low with it, so shifting writes nothing. Clock gating covers every register bank with an
enable, and at least 80% of the flops must sit behind a gate.

A chain may cross from one domain to the other, because the approved list has no lockup latch and
both clocks are one in ``shift``. Every chain has a core segment first and a fabric segment last,
with one falling-edge flop on ``core_clk`` (DFFLQN, LVT, which is not banned) between the two
segments. The chip need not balance the two clock pins in ``shift``. A worked case with 300 ps
of core latency, 100 ps of fabric latency and ``fabric_clk`` arriving 400 ps after ``core_clk`` showed
the first fabric flop taking the new bit in the same edge. The falling-edge flop launches half a
period after the rising edge, which gives about 5 ns of margin either way.

Let d be the arrival of ``fabric_clk`` at its pin minus that of ``core_clk``, and Lc and Lf the two
trees' insertion delays. The first fabric flop captures correctly while d + Lf - Lc stays within
5 ns less the flops' clock to output, setup and hold. With Lc up to 350 ps, Lf about 100 ps and about
150 ps for the flops and uncertainty, the chip must keep the two clock pins within 4.5 ns of each
other in ``shift``. In ``func`` the flop's output reaches only the scan input of a fabric flop, and
that path is bounded like any other crossing.

Because every chain ends in a fabric segment, ``scan_out`` is driven from ``fabric_clk`` in every
mode. The fabric flops sit in the south-west corner next to ``scan_out``, so each chain starts at
``scan_in`` in the south-west, runs through the core and ends there again.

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
the chip's M8 and M9 straps. Signals and clocks route on M1 to M7 only. Static IR drop must stay at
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
     - core at ``scan_in``, fabric at ``scan_out``
     - 0.5 ns in ``func``, 2.0 ns in ``shift``
     - 470 ps at ``scan_in``, 3.4 ns at ``scan_out``

``s_coef_tready``, ``rate_ready`` and the stream outputs are driven from registers. The first flop of
every chain must sit near the south-west pins, because ``scan_in`` is timed at 1 GHz in ``func``.
``scan_en`` is timed the same way, so its fan-out to every scan flop, ICG and SRAM wrapper must also
fit in 470 ps.

RTL freeze
----------

The RTL was frozen at commit 75ff3d8. At OUT_FIFO_DEPTH 16 it synthesizes to 45,794 cells
(7,055 um2), and the routed design of run r3 has 56,298 standard cells with 9,232.6 um2 of
standard-cell area, about 15% over synthesis and scan because of the clock tree and the hold
buffers. The cell count stays under the estimate of about 50,000 at synthesis and passes it
only through the back end's buffers. A later change to the RTL needs a reason from a report, a
review or a failing test.

Deviations from the requirements
--------------------------------

* Five-plane cap. Every layer takes at most five coding planes, not simply the deepest plane that
  fits, because the reads of five planes and their stalls (46 cycles) fit a precinct's 64-cycle
  share with margin. The cap binds only when a budget would hold more than five nonempty planes.
  With BASE_SIZE at least 17 the sign plane always fits the base, so 1 + 3 x 5 = 16 planes still
  cover a dense precinct.
* Base payload buffer. The base packer has a 32-beat buffer besides its output FIFO. Its 2,048 flops
  take about 750 um2 as SDFH cells, which the first estimate of 8,000 um2 did not include.
* Sit-out reads. A packer whose port is stalled skips reads and takes them on a later round of the
  word index, so the packers are not strictly in lockstep. A stall on one port still delays the next
  precinct on every port, because a precinct is released only when every packer has read it.
* Header-only packets. A budget of 8 to 15 bytes leaves no room for payload, so the layer sends a
  header with a plane count of 0 rather than nothing, as it does whenever no plane fits.
* Synchronous reset synchronizers. Reset assertion takes two clock edges, a transfer in those edges is
  still taken, and the clocks must run during a reset.
