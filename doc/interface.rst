Ruddy-LSE interface
===================

The encoder takes quantized coefficients on one AXI4-Stream input, a slice of 8,192 at a time, and
sends every precinct of 512 coefficients as four packets, one on each layer stream. A rate word from
the MAC sets the byte budgets of the three refinement layers of each precinct. Software sets the
base-layer size, the layer enables and the handling of empty refinement layers, and reads counters,
over AHB-Lite on the fabric clock.

Everything on this page can be seen at the ports. The unit structure and the derivation of the
sizes are in the specification.

This page describes release 1.3. Release 1.1 added the register CTRL, whose bit DROP_EMPTY leaves
out the refinement packets that would carry no coding plane. With DROP_EMPTY at 0, its reset value,
the block behaves exactly as releases 1.0 and 1.0.1, beat for beat, except that 0x02C answers OKAY.
Release 1.2 has 1.1's behaviour. Release 1.3 changes three things, each noted where it applies: a
TLAST one beat late counts once in FRAME_ERRORS (Input framing), a write to BASE_SIZE that does not
address byte lane 0 changes nothing (Registers), and counter reads after a fabric reset return zero
until a snapshot taken after the release has arrived (Fabric reset). The block ID is the same in
every release, so a driver tells 1.3 from 1.2 by the chip's revision register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - Core-domain reset, active low, asynchronous to both clocks
   * - ``fabric_clk``
     - in
     - 1
     -
     - Fabric clock, 250 MHz, asynchronous to ``core_clk``
   * - ``fabric_rst_n``
     - in
     - 1
     -
     - Fabric-domain reset, active low, asynchronous to both clocks
   * - ``s_coef_tdata``
     - in
     - 128
     - core
     - Eight coefficients, coefficient k in bits 16k+15 to 16k
   * - ``s_coef_tvalid``, ``s_coef_tlast``
     - in
     - 1
     - core
     - Beat valid, last beat of a slice
   * - ``s_coef_tready``
     - out
     - 1
     - core
     - Beat accepted when high with ``s_coef_tvalid``
   * - ``m_layerN_tdata`` (N = 0 to 3)
     - out
     - 64
     - core
     - Packet beat of layer N (0 is the base layer)
   * - ``m_layerN_tvalid``, ``m_layerN_tlast``
     - out
     - 1
     - core
     - Beat valid, last beat of a packet
   * - ``m_layerN_tready``
     - in
     - 1
     - core
     - MAC takes the beat
   * - ``rate_data``
     - in
     - 48
     - core
     - Byte budgets of refinement layers 1 to 3 (layer 1 in bits 15 to 0)
   * - ``rate_valid``, ``rate_ready``
     - in, out
     - 1
     - core
     - Rate word handshake
   * - ``ahb_hsel`` ... ``ahb_hrdata``
     - 
     - 
     - fabric
     - AHB-Lite slave, 12-bit address, 32-bit data
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - both
     - Scan chain inputs and outputs

All core-domain ports are sampled and driven on the rising edge of ``core_clk``, and all AHB ports
on the rising edge of ``fabric_clk``. Every stream follows AXI4-Stream: a beat transfers on a rising
edge at which valid and ready are both high, and a source never drops valid or changes the beat
before it has transferred. ``s_coef_tready`` and ``rate_ready`` may rise and fall without a
transfer. ``scan_en`` must be low in functional operation. While it is high the memories are
neither read nor written and every clock gate is open.

Data format
-----------

A coefficient is 16-bit sign-magnitude: bit 15 is the sign and bits 14 to 0 the magnitude.

.. list-table::
   :header-rows: 1

   * - Unit
     - Coefficients
     - Made of
   * - Beat
     - 8
     - one transfer on ``s_coef_tdata``
   * - Group
     - 4
     - coefficients 4k to 4k+3 of a word
   * - Word
     - 64
     - 8 beats, 16 groups
   * - Precinct
     - 512
     - 8 words, 64 beats, 128 groups
   * - Slice
     - 8,192
     - 16 precincts, 128 words, 1,024 beats

The count of a group is the number of significant magnitude bits of its largest coefficient: 0
when all four magnitudes are zero, otherwise one plus the index of the highest magnitude bit that
is set in any of the four (15 when bit 14 is set).

Let M be the largest group count in a precinct. The precinct is coded in coding planes j = 0 to M.
Coding plane 0 is the sign plane (bit 15 of every coefficient). Coding plane j (1 to M) is
magnitude bit M - j. A group is significant in the sign plane when its count is above 0, and in
magnitude bit b when its count is above b. Each significant group contributes 4 bits to a coding
plane, so the size of coding plane j is 4 times the number of groups significant in it, and the
size of every coding plane above M is zero.

The cumulative size C(j) is the sum of the sizes of coding planes 0 to j, in bits. C(j) for j above
M equals C(M). C(15) is at most 8,192.

Packets
-------

Every precinct gives one packet on each layer stream, in precinct order, except where a layer is
disabled, its budget is under 8 bytes, or DROP_EMPTY is set and no coding plane fits the layer (Cut
rule). The base layer always sends. Packets of one layer never interleave, and each ends with
``m_layerN_tlast`` on its last beat.

Header beat
~~~~~~~~~~~

Every packet starts with one header beat. Bits not listed are zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 1:0
     - layer
     - 0 for the base layer, 1 to 3 for the refinement layers
   * - 7:4
     - precinct
     - precinct index in the slice, 0 to 15
   * - 15:8
     - slice
     - slice number since the core reset ended, modulo 256 (the first slice is 0)
   * - 19:16
     - first plane
     - first coding plane in the packet
   * - 22:20
     - plane count
     - number of coding planes in the packet, 0 to 5
   * - 47:32
     - payload bits
     - C(last) - C(first - 1), the payload length in bits (C(-1) is 0)

A packet with a plane count of 0 has a payload length of 0, and its first-plane field holds the
plane at which the layer would have started. Only a refinement layer sends such a packet, and only
with DROP_EMPTY at 0.

Payload
~~~~~~~

The payload is a bit string. Its bit i is bit i mod 64 of payload beat i / 64 (integer division).
For each coding plane of the packet in order, for each word w = 0 to 7 of the precinct, and for each
group k = 0 to 15 of that word that is significant in the plane, the four plane bits of the group's
coefficients 4k to 4k+3 are appended, the bit of coefficient 4k first. Bits above the end of the
payload in its last beat are zero. A payload of 0 bits has no beats.

Base packet
~~~~~~~~~~~

The base packet is exactly BASE_SIZE beats long:

.. list-table::
   :header-rows: 1

   * - Beats
     - Content
   * - 0
     - header
   * - 1 to 8
     - count words 0 to 7: group k of word w has its count in bits 4k+3 to 4k of count word w
   * - 9 to BASE_SIZE - P - 1
     - zero padding
   * - BASE_SIZE - P to BASE_SIZE - 1
     - payload, P = ceil(payload bits / 64) beats

The padding comes before the payload, so the packet ends on its last payload beat. With no payload
the last padding beat carries ``m_layer0_tlast``.

Refinement packet
~~~~~~~~~~~~~~~~~

A refinement packet is the header followed by its payload, 1 + ceil(payload bits / 64) beats.

Cut rule
--------

The base layer takes coding planes 0 to e0, where e0 is the largest j with j <= M, j <= 4 and
C(j) <= 64 x (BASE_SIZE - 9). Coding plane 0 always fits, since BASE_SIZE is at least 17 and the
sign plane holds at most 512 bits. With M = 0 the base carries coding plane 0 with a payload of 0
bits.

The refinement layers are cut in order L = 1, 2, 3. Let s be the first coding plane after the last
plane sent so far (e0 + 1 for layer 1), and B the layer's budget in bytes from the rate word.

* If the layer is disabled (LAYER_EN), or B is below 8, the layer sends no packet for this precinct
  and s is unchanged.
* Otherwise the layer's room is R = 64 x (floor(B / 8) - 1) bits. It takes planes s to e, where e is
  the largest j with s <= j <= M, j <= s + 4 and C(j) - C(s - 1) <= R, and s becomes e + 1.
* If no such j exists (s is above M, or plane s alone does not fit), s is unchanged. With
  DROP_EMPTY at 0 the layer sends a header-only packet with plane count 0. With DROP_EMPTY at 1 it
  sends no packet for this precinct, as a disabled layer does, and PACKETS_Ln does not count it.

Every budget of 8 to 15 bytes and every layer that starts above M fall under the last case.

A refinement packet therefore never exceeds its budget: 8 x (1 + ceil(bits / 64)) <= B. Every layer
takes at most five coding planes. This cap keeps the planes that a packer reads within the
precinct's share of cycles, and it only binds when a budget would hold more than five nonempty
planes. A coding plane that no layer takes is not sent.

Rate words
----------

A rate word carries the byte budgets of one precinct: ``rate_data[15:0]`` for layer 1, ``[31:16]``
for layer 2 and ``[47:32]`` for layer 3, unsigned. Each precinct takes exactly one rate word, in
precinct order, whatever the enables and DROP_EMPTY. The rate word transferred first after a core
reset governs precinct 0 of slice 0, the next one precinct 1, and so on.

``rate_ready`` is high only when a precinct has been fully written and the encoder can meet the
following bound. When every enabled layer's previous packet has left the port before the edge at which the
rate word transfers, and its ``m_layerN_tready`` is high, the header beat of each packet sent for the precinct, the base packet
included, is on its port (valid) at the latest at the seventh rising edge after the rate word's
transfer. No beat of a precinct is sent before its rate word has transferred. If the rate
word transfers at edge t, the header transfers at an edge no later than t + 7.

Throughput
----------

With ``s_coef_tvalid`` high in every cycle, every ``m_layerN_tready`` high and a rate word offered
whenever ``rate_ready`` is high, the encoder takes one slice per 1,024 cycles in steady state, for
any data, configuration and budgets. The output FIFO of each layer holds OUT_FIFO_DEPTH beats (a
parameter, 4 to 16) beyond the beats still in flight in its packer's pipeline. Its depth sets how
long a stalled ``m_layerN_tready`` is absorbed, never the throughput.

A layer whose port is stalled does not stop the other layers within a precinct. Its packer skips the
reads it cannot take and rejoins later, so while one port is held every other layer completes every
packet of each precinct whose rate word has been taken. In particular the base packet always
completes while a refinement port is held, and the reverse. The next rate word is taken only once
every layer has read the current precinct, so a port held for longer stops the other layers after
that precinct. The MAC must therefore never wait for a later packet on one layer before it takes an
earlier precinct's packet on another. The input stalls (``s_coef_tready`` low) only once the two slices held in the memories
are both waiting for the output side, which happens after about one slice of output stall.

Input framing
-------------

The encoder counts beats from 0 to 1,023 and ends a slice after beat 1,023. ``s_coef_tlast`` is
expected on beat 1,023 and nowhere else.

* ``s_coef_tlast`` on beat i below 1,023 is a framing error. Beat i is taken, and beats i + 1 to
  1,023 are filled with zero coefficients inside the encoder while ``s_coef_tready`` is low. The
  next beat accepted is beat 0 of the next slice.
* Beat 1,023 without ``s_coef_tlast`` is a framing error, and the slice ends there all the same.

Each such beat adds one to FRAME_ERRORS, with one exception from release 1.3. If the slice ended
without TLAST on beat 1,023 and the next beat accepted, beat 0 of the next slice, carries TLAST, that
TLAST is the late end of the slice before and adds nothing. The beat is still beat 0, and beats 1 to
1,023 are zero-filled as after any early TLAST. The missing TLAST is remembered across any stall
before beat 0, and a core reset forgets it. TLAST on a later beat of that slice, or on beat 0 after a
slice that ended with TLAST, counts as before.

.. list-table::
   :header-rows: 1

   * - TLAST of a slice
     - FRAME_ERRORS, releases 1.0 to 1.2
     - FRAME_ERRORS from release 1.3
   * - On beat 1,023
     - \+0
     - \+0
   * - One beat late (beat 0 of the next slice)
     - \+2
     - \+1
   * - Two or more beats late
     - \+2
     - \+2
   * - Missing, next slice ends correctly
     - \+1
     - \+1

Registers
---------

The registers are 32 bits wide at word addresses. Reads return the whole word whatever the size.
A write updates only the byte lanes that the transfer addresses. Read-only registers ignore writes
and answer OKAY. A read in the cycle after a write to the same register returns the new value.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x4C534531
     - Block identifier
   * - 0x004
     - BASE_SIZE
     - RW
     - 32
     - Base packet length in beats, bits 5:0, 17 to 48
   * - 0x008
     - LAYER_EN
     - RW
     - 0xF
     - Bits 3:1 enable refinement layers 1 to 3. Bit 0 reads 1 (the base layer is always on)
   * - 0x00C
     - STATUS
     - RO
     - 0x1
     - Bit 0 CONFIG_PENDING: a configuration has not yet reached the core
   * - 0x010
     - SLICES_IN
     - RO
     - 0
     - Slices taken in (counted when beat 1,023 is written)
   * - 0x014
     - FRAME_ERRORS
     - RO
     - 0
     - Framing errors
   * - 0x018
     - RATE_WORDS
     - RO
     - 0
     - Rate words taken
   * - 0x01C to 0x028
     - PACKETS_L0 to PACKETS_L3
     - RO
     - 0
     - Packets sent on layer 0 to 3 (counted at the beat with TLAST)
   * - 0x02C
     - CTRL
     - RW
     - 0
     - Bit 0 DROP_EMPTY: an enabled refinement layer in which no coding plane fits sends no packet.
       Bits 31:1 read 0

A write to BASE_SIZE forms a 32-bit unsigned value from the addressed byte lanes, with the other lanes zero,
and stores it clamped to 17 to 48. Writing 5 stores 17, writing 200 stores 48, and a halfword write
of 0x0100 at address 0x004 (the value 256) stores 48. The clamped value reads back. A write to
LAYER_EN or CTRL that does not address byte lane 0 changes nothing, and from release 1.3 neither
does such a write to BASE_SIZE. Every write to one of the three still sends the configuration to
the core again, which STATUS.CONFIG_PENDING shows.

.. list-table::
   :header-rows: 1

   * - BASE_SIZE write without lane 0 (bytes at 0x005 to 0x007, halfword at 0x006)
     - Releases 1.0 to 1.2
     - From release 1.3
   * - Addressed bytes all zero
     - stores 17
     - unchanged
   * - Some addressed byte non-zero
     - stores 48
     - unchanged

CTRL is new in release 1.1. Releases 1.0 and 1.0.1 answer ERROR at 0x02C, so no driver written for
them writes CTRL, and such a driver keeps the released behaviour. LAYER_EN is unchanged, and its
bits 31:4 still ignore writes and read 0.

The counters are 32 bits and wrap. They live in the core domain, so a core reset clears them, and
AHB reads return a snapshot that the core refreshes continuously. A read returns a value that every
counter had in one and the same core cycle, no older than 64 fabric cycles before the read's
address phase. An event is counted within 8 core cycles of the port transfer that causes it
(SLICES_IN when beat 1,023 is written, which after an early TLAST is the end of the zero fill). Once the core has been idle for 64 fabric cycles, reads return the exact counts.
An increment in the cycle that a snapshot is taken is in that snapshot or the next one.

Transfers and responses
~~~~~~~~~~~~~~~~~~~~~~~

A transfer is taken at a rising edge of ``fabric_clk`` at which ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY get a zero-wait OKAY. A taken transfer gets
a zero-wait OKAY, with read data in its data phase, unless one of these holds, in which case it gets
the two-cycle ERROR response (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high), writes
nothing and returns zero:

* the address is not one of the registers above, that is 0x030 or above (0x02C or above in releases
  1.0 and 1.0.1);
* ``ahb_hsize`` is above 2 (wider than 32 bits);
* the address is not aligned to the size;
* the fabric domain is in reset (see below).

``ahb_hrdata`` is zero outside the data phase of a read that is answered OKAY.

Configuration
-------------

BASE_SIZE, LAYER_EN and CTRL make up the configuration, and the three travel to the core together.
The fabric sends it after each fabric reset, after each write to any of the three registers, and
whenever the core asks for it after a core reset. STATUS.CONFIG_PENDING is high from a write until
the core holds the written values. It reads high in the data phase of a read that follows the write
directly, and low again within 32 fabric cycles of the write's data phase, or of edge 2 of the
release of a core reset that ends later. A core reset also sets it until the core holds the
configuration again.

The core uses one configuration for a whole slice: the one it held when it accepted beat 0 of the
slice. A write whose data phase ends at least 32 fabric cycles before beat 0 of a slice is accepted
applies to that slice and every later one. A write closer to the slice start applies either from
that slice or from the next one. Packets already cut, and packets of slices already started, are
never changed. This holds however long the output is stalled.

Resets
------

Each reset pin passes through a two-flop synchronizer on its own clock, so both its assertion and
its release take effect on that clock's edges. Let edge 1 be the first rising edge at which the
pin is sampled at its new level. The domain enters reset after edge 2 and leaves it after edge 2 of
the release. The clocks must run during a reset.

Minimum lengths: ``core_rst_n`` must stay low for at least 16 ``core_clk`` cycles, and
``fabric_rst_n`` for at least 4 ``fabric_clk`` cycles. The specification derives both from the
synchronizer and handshake depths.

Core reset
~~~~~~~~~~

* From edge 2 of the assertion, ``s_coef_tready``, ``rate_ready`` and every ``m_layerN_tvalid``
  are low, and stay low until the reset ends. A transfer at edge 1 or 2 is taken normally.
* Everything in flight is dropped: the slice being received, the precincts stored, the rate word
  waiting and every packet, even one partly sent. The MAC must discard a packet that has not ended
  when ``m_layerN_tvalid`` stops for a core reset.
* The counters return to zero. Slice numbering restarts at 0.
* After the release the core asks the fabric for the configuration. ``s_coef_tready`` stays low
  until it has arrived, and rises at most 64 ``core_clk`` cycles plus 16 ``fabric_clk`` cycles after
  edge 2 of the release, or after edge 2 of the release of a fabric reset that overlaps this wait.
  The first beat accepted is beat 0 of slice 0, and the first rate word accepted governs its
  precinct 0.
* The fabric side and AHB are unaffected apart from STATUS.CONFIG_PENDING. Counter reads may go on
  returning what they returned before the reset until a snapshot taken after it has arrived, within
  64 fabric cycles of the release, and return zero from then until new events.

Fabric reset
~~~~~~~~~~~~

* An AHB transfer taken at edge 3 of the assertion or later, until the reset ends, gets the ERROR
  response. The response comes from flops that the reset does not hold. A write taken at edge 2 is
  answered OKAY but lost, because the registers take their reset values at edge 3.
* BASE_SIZE, LAYER_EN and CTRL return to their reset values, and the fabric sends them to the core
  after the release. The core applies them under the rule for writes, so the next slices use 32,
  0xF and DROP_EMPTY 0, and the core and AHB agree again.
* The first transfer served is the one taken at edge 3 of the release. A transfer taken at edge 2
  or earlier gets the ERROR response.
* Core traffic goes on without a pause. Counter reads return zero until the first snapshot taken
  after the release has arrived, within 64 fabric cycles. Before release 1.3, the reads in the first
  few fabric cycles after a reset can return a snapshot that the core took before or early in the
  reset.

Both resets
~~~~~~~~~~~

Both resets together, in any order and overlap, leave the block as after power-up and reset. Either
reset alone, at its minimum length and in any cycle of a configuration or snapshot transfer between
the clocks, returns both transfers to idle. The configuration then agrees on both sides within the
bounds above.

Competing requests
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A write slot and plane reads in the same cycle
     - The write slot takes the memories and the reads wait one cycle. Not visible at the ports.
   * - Two packers and one plane memory
     - Cannot happen: the layers of a precinct take disjoint coding planes.
   * - The writer and the packers on one bank row
     - The writer waits (``s_coef_tready`` low) until the packers have finished the precinct that
       the row holds.
   * - An AHB write and the core applying the configuration
     - One configuration per slice, as in Configuration.
   * - A counter read and an increment
     - The snapshot rule in Registers.
   * - A rate word and packing
     - A rate word waits (``rate_valid`` held) until ``rate_ready``, and governs the next precinct in
       order, never one being packed.
   * - A reset and a transfer between the clocks
     - Both transfers return to idle, as in Both resets.
   * - Two AHB transfers back to back
     - Served in order. A read after a write to the same register returns the new value.
