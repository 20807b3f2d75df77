Interface of llx_port
=====================

``llx_port`` is one InfiniBand 4x link-layer port. It faces the PCS with a 64-byte beat each way on ``clk_link``
(1.35 GHz), the packet generator and analyzer with 128-byte words on ``clk_half``, the capture readout on
``clk_quarter`` and a register port on ``clk_reg``. This note gives what is seen at the ports and in the registers,
fully enough to verify from. Figures in link cycles count rising edges of ``clk_link``. An input at edge ``n`` is
the value that edge ``n`` samples, and an output at edge ``n`` is the value that it holds in the cycle that edge ``n``
starts.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_link``
     - in
     - 1
     -
     - link clock from the PCS, root of the divided clocks
   * - ``rst_link_n``
     - in
     - 1
     - async
     - resets the link, half and quarter domains, active low
   * - ``div_sync``
     - in
     - 1
     - link
     - realigns the dividers, see `Divided clocks`_
   * - ``div_phase``
     - out
     - 2
     - link
     - divider phase, see `Divided clocks`_
   * - ``pcs_rx_valid``
     - in
     - 1
     - link
     - a receive beat is present; it must be taken
   * - ``pcs_rx_data``
     - in
     - 512
     - link
     - receive beat, byte ``k`` on bits ``8k+7:8k``
   * - ``pcs_rx_ctrl``
     - in
     - 64
     - link
     - bit ``k`` set: byte ``k`` is a control symbol
   * - ``pcs_tx_req``
     - in
     - 1
     - link
     - the PCS asks for one transmit beat
   * - ``pcs_tx_valid``
     - out
     - 1
     - link
     - the beat asked for is present
   * - ``pcs_tx_data``
     - out
     - 512
     - link
     - transmit beat
   * - ``pcs_tx_ctrl``
     - out
     - 64
     - link
     - control symbol flags of the transmit beat
   * - ``gen_valid``
     - in
     - 1
     - half
     - a generator transfer is present
   * - ``gen_word_valid``
     - in
     - 1
     - half
     - the transfer carries a data word
   * - ``gen_lane``
     - in
     - 3
     - half
     - lane of the data word
   * - ``gen_data``
     - in
     - 1024
     - half
     - data word, 128 bytes
   * - ``gen_desc_valid``
     - in
     - 4
     - half
     - descriptor ``i`` is present
   * - ``gen_desc``
     - in
     - 64
     - half
     - four 16-bit transmit descriptors, ``i`` on bits ``16i+15:16i``
   * - ``gen_ready``
     - out
     - 8
     - half
     - one per lane: the lane takes a transfer
   * - ``ana_valid``
     - out
     - 1
     - half
     - an analyzer transfer is present
   * - ``ana_word_valid``
     - out
     - 1
     - half
     - the transfer carries a data word
   * - ``ana_lane``
     - out
     - 3
     - half
     - lane of the data word
   * - ``ana_data``
     - out
     - 1024
     - half
     - data word
   * - ``ana_desc_valid``
     - out
     - 4
     - half
     - descriptor ``i`` is present
   * - ``ana_desc``
     - out
     - 256
     - half
     - four 64-bit receive descriptors, ``i`` on bits ``64i+63:64i``
   * - ``ana_ready``
     - in
     - 1
     - half
     - the analyzer takes the transfer
   * - ``cap_req``
     - in
     - 1
     - quarter
     - capture read request
   * - ``cap_addr``
     - in
     - 9
     - quarter
     - record (bits 8:1) and half (bit 0)
   * - ``cap_valid``
     - out
     - 1
     - quarter
     - read data present
   * - ``cap_data``
     - out
     - 256
     - quarter
     - half a capture record
   * - ``clk_reg``
     - in
     - 1
     -
     - register port clock, 100 MHz, asynchronous to the others
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - resets the register port front end, active low
   * - ``reg_req``
     - in
     - 1
     - reg
     - request of the four-phase handshake
   * - ``reg_write``
     - in
     - 1
     - reg
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - reg
     - byte address, a multiple of 4
   * - ``reg_wdata``
     - in
     - 32
     - reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg
     - acknowledge of the handshake
   * - ``reg_error``
     - out
     - 1
     - reg
     - valid with ``reg_ack``: the access failed
   * - ``reg_rdata``
     - out
     - 32
     - reg
     - read data, valid with ``reg_ack``
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, used only while ``scan_mode`` is 1
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 selects ``scan_clk`` on every tree and holds the resets inactive
   * - ``scan_en``
     - in
     - 1
     - scan
     - shift enable, opens every clock gate
   * - ``scan_in``
     - in
     - 16
     - scan
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan
     - chain outputs (low in the RTL, until the chains are stitched)

Every input and output is registered at the boundary on the clock given, except ``cap_req``, ``cap_addr`` and the
clocks and resets. In functional mode ``scan_mode`` and ``scan_en`` must be 0.

Divided clocks
--------------

``clk_half`` and ``clk_quarter`` are made on the block by clock gates on ``clk_link``. A two-bit phase counter on
``clk_link`` counts 0, 1, 2, 3. ``clk_quarter`` rises with the ``clk_link`` edge that starts a cycle of phase 0, and
``clk_half`` with the edges that start phases 0 and 2. Each divided clock is high for one half of a link period.

``div_phase`` is the phase counter registered once more on ``clk_link``: at edge ``n`` it shows the phase of the cycle
that edge ``n`` ends, which is the phase of the cycle that it starts minus one except at the edge ``s + 3`` of a sync
(so ``div_phase`` is 3 in the cycle in which ``clk_quarter`` has just risen).

``div_sync`` realigns the counter. When ``div_sync`` is 1 at edge ``s``, the cycle started by edge ``s + 3`` has
phase 1, so ``clk_quarter`` rises next at edge ``s + 6`` and ``clk_half`` at edge ``s + 4``. A sync stretches a divided
cycle or leaves it alone, and never shortens one. The counter is set only by ``div_sync``, never by ``rst_link_n``, so
a reset keeps the phase that the four ports of the chip share. Integration must pulse ``div_sync`` while ``rst_link_n``
is asserted at power-up. Until the first sync the phase is unknown.

Resets
------

``rst_link_n`` resets the link, half and quarter domains, each through its own synchronizer, and ``rst_reg_n`` resets
the register port front end. Both are asynchronous on assertion and synchronized on release. While a domain is in
reset:

* ``pcs_tx_valid`` is 0, ``gen_ready`` is 0, ``ana_valid`` is 0 and ``cap_valid`` is 0, from the assertion itself
  (between edges of their clock), power-up included;
* receive beats, generator transfers and capture requests are ignored;
* the register port answers with ``reg_error``, see `Register port`_.

A link reset empties every buffer and queue, clears every credit count and statistic, stops both script engines,
and sets every register to its reset value. It does not move the divider phase, and it leaves the contents of the
script memories and of the capture buffer as they were (both are unknown after power-up, so a script must end with
an end entry and capture records are read only up to ``CAP_RECORDS``). The first access on any port may come in the first cycle after the reset
ends. Data packets that were in flight are lost, and the device under test sees the link start again from zero credits.

A reset of the register port alone leaves the rest of the block running.

Receive beat format
-------------------

A beat is 16 granules of 4 bytes. Byte ``k`` of the beat is ``pcs_rx_data[8k+7:8k]`` and precedes byte ``k+1`` on the
wire. Control symbols are bytes with their ``ctrl`` bit set:

.. list-table::
   :header-rows: 1

   * - symbol
     - code
     - use
   * - IDLE
     - ``0xBC``
     - fills a granule with no packet
   * - SDP
     - ``0xFB``
     - start of a data packet
   * - SLP
     - ``0x5C``
     - start of a link packet
   * - EGP
     - ``0xFD``
     - end of a good packet
   * - EBP
     - ``0xFE``
     - end of a bad packet

Every packet starts with its start symbol in byte 0 of a granule, is followed by its bytes, and ends with an end
symbol in byte 3 of its last granule. A data packet of ``L`` bytes therefore takes ``L + 2`` bytes, which is a whole
number of granules because ``L`` is 2 more than a multiple of 4. A flow control packet (6 bytes) takes two granules.
Granules between packets hold four IDLE symbols. A packet may run on from one beat into the next. A beat with
``pcs_rx_valid`` at 0 is ignored and does not break a packet.

Data packets
------------

A data packet holds the local route header (LRH, 8 bytes), the base transport header (BTH, 12 bytes), the payload (a
multiple of 4 bytes, 0 to 4096), the invariant CRC (ICRC, 4 bytes) and the variant CRC (VCRC, 2 bytes). The shortest
is 26 bytes. The block reads these fields:

.. list-table::
   :header-rows: 1

   * - field
     - bytes and bits
     - use
   * - VL
     - byte 0, bits 7:4
     - lane; only 0 to 7 carry data, the rest are bad
   * - PktLen
     - byte 4 bits 2:0 and byte 5
     - length in 4-byte words from LRH through ICRC, that is ``(L - 2) / 4``
   * - OpCode
     - byte 8
     - trigger compare
   * - Resv8a
     - byte 12
     - variant, masked in the ICRC

Multi-byte fields are sent most significant byte first.

The ICRC is the CRC-32 of the InfiniBand Architecture Specification, Volume 1, section 7.8 (polynomial ``0x04C11DB7``,
start value all ones, bits reflected, result inverted) over the LRH, BTH and payload, with the VL field and the
Resv8a byte taken as all ones. It is sent least significant byte first. The VCRC is the CRC-16 of the same section
(polynomial ``0x100B``, start value all ones, bits reflected, result inverted) over everything from the LRH through the
ICRC, and is sent least significant byte first.

Flow control packets
--------------------

A flow control packet has 4 bytes and a 2-byte link packet CRC (LPCRC, the CRC-16 above over the 4 bytes, least
significant byte first):

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - Op
     - byte 0, bits 7:4
     - 0 normal, 1 initialization; other values are bad
   * - FCTBS
     - byte 0 bits 3:0, byte 1
     - total blocks sent on the lane, modulo 4096
   * - VL
     - byte 2, bits 7:4
     - lane, 0 to 7; other lanes are ignored
   * - FCCL
     - byte 2 bits 3:0, byte 3
     - flow control credit limit, modulo 4096

A block is 64 bytes. A data packet of ``L`` bytes uses ``ceil(L / 64)`` blocks of credit.

Receive path
------------

Every data packet is checked and stored in its lane's region of the receive buffer without its VCRC. The analyzer
gets the stored bytes and a descriptor with the check result and the received VCRC.

A packet is cut, stored only up to the cut and marked bad, at the first of these:

* its length reaches the PktLen of its header plus the VCRC, without an end symbol (the rest up to the end symbol is dropped);
* a start symbol comes before its end symbol;
* it passes the longest legal length not above ``RX_MAX_BYTES`` (the largest ``4n + 2``) without an end symbol: it
  is cut at the end of granule ``floor((RX_MAX_BYTES + 2) / 4) - 1``, counting its start symbol's granule as 0,
  where that longest packet's end symbol would be. Limits of 62, 63 and 64 therefore all cut at granule 15, and a
  limit of 66 at granule 16;
* its lane region or the lane's descriptor region is full;
* the receive buffer has no staging register free for the beat that brings it (see below).

A packet that finds its lane's descriptor region full is not stored: it gets no descriptor and no packet number,
and counts in ``RX_CUT`` only. With two or three CRC slots the same holds for a packet that starts while 16
descriptors wait to be written to either of the two descriptor files: up to three descriptors are formed a cycle and
each file writes one. Traffic within the credit at the rated lengths does not reach that; a device that sends short
packets past its credit can.

A packet whose end symbol is EBP is stored and marked bad. A packet on a lane above 7 is dropped and counted. A packet
whose end symbol comes before the length that its PktLen gives is stored as received with both CRC good bits clear.
A packet shorter than 26 bytes is stored with both CRC good bits clear and cut clear.

The stored bytes of each lane are packed back to back in 4-byte granules, from the start of the region, wrapping at
its end. A lane that has received no byte for ``RX_FLUSH_CYCLES`` link cycles flushes its last partial word as soon
as the receive buffer has no word waiting for the analyzer port and its staging is not short of registers. While
either holds, the lane waits, but it flushes at the latest once it has received no byte for four times
``RX_FLUSH_CYCLES`` link cycles, or 4095 when that is less. Its next packet then starts at byte 0 of the next 128-byte
word, with ``new_word`` set in its descriptor. No other condition flushes a lane. A packet that comes before the
flush is packed behind the lane's last one, with ``new_word`` clear.

The receive buffer stages the stored bytes in registers of 64 bytes, a half word each, 24 of them. A beat is taken
only if as many registers are free as it has lanes with bytes to store; otherwise its packets are cut. The staging
keeps up with a beat on every link cycle, on any lanes in any order, for packets of 66 bytes and more with one CRC
slot and of 34 bytes and more with two or three (the receive buffer's unit bench found no cut at 66 or 34 to 400
bytes and at 66 to 1026 bytes on eight lanes at random). Shorter packets at that rate may find it full. A flushed
partial word takes a whole memory write and a whole analyzer transfer, and the analyzer port moves exactly the link
rate. Because lanes wait with their flushes while the buffer is busy, a device that sends a beat on every link cycle
within our credit is not held back by it for packets of 66 to 1026 bytes with one CRC slot and of 34 to 1026 bytes
with two or three, on eight lanes at random. Where flushes still need more than the spare slots (a stalled analyzer,
or a short ``RX_FLUSH_CYCLES``), the buffer writes ahead of the analyzer reads, and the stored rows wait in the lane
regions, where they lower the advertised credit. The device under test is then slowed by credit, and packets sent
within it are stored whole. ``RX_FLUSH_CYCLES`` must be at least 2. At 1 (or 0) a lane flushes after every packet whenever the next one of its lane is a cycle or more away,
and the staging was not sized for that. Only one lane flushes in a cycle, so a flush may also come some cycles after its idle count is
reached.

The receive side counts credits for the device under test per lane, as the specification of flow control requires:
ABR rises by each received packet's blocks and is set to the FCTBS of every good flow control packet of the lane.
The advertised credit is ``min(free blocks of the lane region, free descriptor entries of the lane, 2047)`` blocks
unless a script overrides it. A lane that must take packets of ``n`` blocks therefore needs a descriptor region of at
least ``n`` entries as well as ``n`` free blocks. FCCL is ABR plus the advertised credit, modulo 4096. A received
packet counts in ABR a few link cycles before its rows and descriptor entry leave the free counts. The FCCL that we
send therefore takes ABR from those cycles back, and never offers room that a received packet holds.

Link packets are checked on their own path, up to eight per beat, and never take a CRC slot. A flow control packet
with a bad LPCRC or Op is counted and ignored.

Beats with more packet ends than ``CRC_SLOTS`` wait in a queue and are taken over two or more link cycles. The queue
holds two beats with one CRC slot and ``RX_SPLIT_DEPTH`` beats with two or three. A beat that finds the queue full is
dropped and ``RX_OVERFLOW`` counts it. The packet that runs into it is cut at the end of the beat before. Each packet
that starts in it gets a descriptor with no granule stored, its cut bit set and a packet number, and counts in
``RX_CUT``, while no more than 32 such packets wait; a packet that starts in a dropped beat beyond those is lost
without a descriptor. A packet whose start symbol is in granule 15 of the beat before has no granule stored either,
and it is handled as the first packet that starts in the dropped beat. With two or three slots,
at the PCS's rate of three beats in five the queue never fills. A beat with more ends than ``CRC_SLOTS`` is taken in
one link cycle for every ``CRC_SLOTS`` packets that it touches, a packet that starts in it counted. With one slot a
beat that touches three packets therefore fills the queue when beats follow it in the next two link cycles; only
packets of 62 bytes or less put two ends in a beat.

Transmit path
-------------

The generator writes each lane's packets into the lane's region of the transmit buffer, back to back in 4-byte
granules, with the LRH, BTH and payload of each packet and without ICRC and VCRC. A descriptor gives each packet's
lane and length. A packet is scheduled only when all its bytes and its descriptor are in, and its lane has enough
credit from the device under test. Lanes with a packet ready are served round robin, and at two and three slots a
lane's turn may hand over its next two packets. The block computes both CRCs, adds the delimiters and sends the
packet, unless a script changes it.

Our credits per lane are ``FCCL - FCTBS`` modulo 4096 from the device's latest good flow control packet; they are 0
after reset until the first one arrives. A difference above 2048 blocks is no credit, because the device has then
taken credit back, and a difference of exactly 2048 is usable. A packet of ``n`` blocks is sent only when ``n`` is at
most the credit, and FCTBS then rises by ``n``.

Flow control packets are sent for every lane: one lane each ``FC_REFRESH_CYCLES / 8`` link cycles in turn, and at
once (ahead of waiting data) for a lane whose FCCL has risen by 16 blocks or more since its last one. Each carries
the lane's FCTBS of our transmit side and FCCL of our receive side, and has Op 0. A beat takes up to two of the lanes due, at its
first packet boundary (granule 0 when no packet runs on into the beat), in turn from the lane after the last one sent. Two fit when the packet running on from the
beat before fills at most 13 granules of the beat, and one when it fills 14 or 15.

``pcs_tx_req`` asks for one beat. If ``pcs_tx_req`` is 1 at rising edge ``k``, ``pcs_tx_valid`` is 1 at edge
``k + TX_REQ_LATENCY`` (``TX_REQ_LATENCY`` = 14) with that beat, and 0 otherwise. A beat holds packets, flow control
packets and IDLE granules. There is no back-pressure from the PCS.

With one CRC slot and a beat requested in every link cycle, data packets of 66 bytes and more leave at full rate
when their lanes are backlogged, from any number of lanes, but a mix of lengths on eight lanes leaves a few granules
IDLE (99.91% for 66 to 306-byte packets), because the transmit buffer's pools hold six quarters a macro. With two or
three slots a beat holds the stored granules of three packets and the ends of two, a lane's turn at the scheduler
can hand over two packets, and a lane may go again while its last offer is being taken, so 34-byte packets leave at
full rate from one lane or more, and so do mixed lengths of 34 to 306 bytes on eight lanes. At three slots 26-byte
packets leave at 87.6% from eight lanes, because a beat then needs three new packets and the planner starts two.

The buffer read of a beat is the link cycle in which its bytes leave the transmit buffer unit (macros and staging)
for the transmit path. From the buffer read to the port the latency is fixed at ``TX_BUFFER_LATENCY`` = 12 link
cycles, so scripts can count on it.

Generator port
--------------

A transfer takes place on a rising edge of ``clk_half`` where ``gen_valid`` is 1. It carries a data word if
``gen_word_valid`` is 1, and descriptor ``i`` if ``gen_desc_valid[i]`` is 1. The generator may send a transfer
with a word for lane ``L`` or a descriptor for lane ``L`` only while ``gen_ready[L]`` is 1. ``gen_ready`` is
registered, and a lane drops it while it can still take the transfers in flight.

Words of a lane are appended to its region in order, 128 bytes at a time. Packets are packed back to back in 4-byte
granules across words.

.. list-table:: Transmit descriptor (16 bits)
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - lane
   * - 13:3
     - stored length in granules (LRH, BTH and payload), 5 to 1029
   * - 14
     - ``new_word``: the packet starts at byte 0 of the lane's next word; the rest of the current word is not used.
       With the lane's last word full the packet starts at the next word, as without the flag
   * - 15
     - reserved, 0

Descriptors of one lane are taken in the order of their slots in a transfer (0 first), and a descriptor may come
before, with or after its packet's data. A descriptor may come after its packet's data only while the lane's data of
packets without a descriptor leaves ``TX_INFLIGHT_ROWS`` rows of the region free, or the lane can stop with
``gen_ready`` low. A lane region must hold the largest packet of its traffic plus
``TX_INFLIGHT_ROWS`` = 4 rows, or that lane can stop with ``gen_ready`` low and an incomplete packet.

A descriptor holds an entry of its lane's descriptor region from its transfer until its packet is scheduled. Because
a transfer may bring four descriptors of a lane, the lane keeps four entries free for every transfer that
``gen_ready`` may still let through. While the rows allow it, ``gen_ready`` is therefore 1 in at least one half
cycle of every four as long as no more than the region's entries less 4 are in use, and in every half cycle as long
as no more than the entries less 16 are in use. Both hold as long as the generator sends at most two descriptors a
transfer. Transfers with more are taken at up to two descriptors a link cycle, and every lane's ``gen_ready`` may drop while the
descriptors of two transfers wait. A descriptor region needs at least 4 entries, and 4 more than the
descriptors that the generator sends ahead of their packets' data, or that lane can stop with ``gen_ready`` low.

Analyzer port
-------------

A transfer takes place on a rising edge of ``clk_half`` where ``ana_valid`` and ``ana_ready`` are both 1. While
``ana_valid`` is 1 and ``ana_ready`` is 0 the transfer is held unchanged. A word is sent once all its 128 bytes are
stored, or on a flush. A packet's descriptor is sent with the word that holds its last byte or in a later transfer.
With one CRC slot a transfer carries at most two descriptors, and with two or three at most four.

.. list-table:: Receive descriptor (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - lane
   * - 3
     - ``new_word``: the packet starts at byte 0 of a new word, after a flush
   * - 14:4
     - stored length in granules (LRH through ICRC, up to the cut)
   * - 15
     - reserved, 0
   * - 16
     - ICRC good
   * - 17
     - VCRC good
   * - 18
     - cut
   * - 19
     - ended with EBP
   * - 23:20
     - reserved, 0
   * - 39:24
     - received VCRC
   * - 63:40
     - packet number: count of stored packets on all lanes since reset, from 0, modulo 2^24

Capture
-------

Capture compares every received data packet, also one that a disabled receive does not take, and every
transmitted one with the trigger. A packet matches when capture is
enabled, its direction and lane are enabled, and ``(OpCode ^ CAP_OPCODE) & CAP_OPCODE_MASK`` is 0. A match writes a
record of 64 bytes: the first 56 bytes of the packet (on transmit as sent, after any script change; LRH first,
zeros past its end), then the link-cycle timestamp
of its start symbol with the direction in bit 63 (1 for transmit) and the lane in bits 62:60. Records fill rows 0
to 255 in order and stop there.

Capture builds one record at a time. A match is taken only while no record is being built and a row is left, and
every match that is not taken counts in ``CAP_MISSED``, so records plus missed matches equal matches. Building a
record takes until the next beat of its direction, then up to six link cycles to align the bytes, then the write,
which a readout request can delay by up to three link cycles (more while a divider sync stretches a quarter cycle).
A packet whose start symbol is in granule 14 or 15 of its beat has its OpCode in the next beat. When it passes the
direction and lane filters, it holds capture until that beat arrives, whether it matches or not. Of the packets
that arrive together, a transmit packet that matches or is held goes before a receive packet, and within a beat the
first such packet goes first. At the PCS rate of three beats in five, a match is always recorded when a row is left
and no other match or held packet of either direction has its start symbol within 16 link cycles of its own.

A read starts when ``cap_req`` is 1 at a rising edge of ``clk_quarter``, and a request may come on every edge.
``cap_valid`` is 1 with ``cap_data`` at the third rising edge of ``clk_quarter`` after the request. ``cap_data`` is
bytes 0 to 31 of the record for ``cap_addr[0]`` = 0 and bytes 32 to 63 for 1. Record byte ``k`` is bits ``8k+7:8k``
of ``cap_data`` for its half, and the timestamp word is bytes 56 to 63, least significant byte first. The timestamp
is the ``TIMESTAMP`` count of the link cycle that edge ``n`` starts, where ``n`` is the edge of the beat that holds
the start symbol (the edge that samples it on receive, the edge at which ``pcs_tx_valid`` presents it on transmit).

The row is read three link cycles after the second rising edge of ``clk_quarter`` after the request, and capture
writes no row from then until the third edge. A read therefore returns the record of every row below a
``CAP_RECORDS`` value that was read before the request. A row that capture writes while the read is in flight
returns either its old contents or the new record.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``. The host raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata``, and holds them stable until ``reg_ack`` rises. ``reg_ack`` rises with ``reg_rdata``
and ``reg_error``, the host then drops ``reg_req``, and ``reg_ack`` falls. A new request may start once ``reg_ack``
is low. Accesses are performed in the quarter domain in order, one at a time, and take 50 to 60 ns from
``reg_req`` to ``reg_ack`` (68 to 79 link cycles in simulation). ``reg_rdata`` is 0 for a write and for every error. ``reg_ack`` is 0 from the assertion of
``rst_reg_n`` on.

A write takes effect in the link logic that uses it 31 to 36 link cycles after the first ``clk_link`` edge after
``reg_req`` rises, and at least 36 link cycles before ``reg_ack`` rises. ``RX_FLUSH_CYCLES`` passes one more link
register and takes effect one link cycle later. Counted from the first ``clk_link`` edge after the ``clk_reg`` edge
that samples ``reg_req``, a write takes effect after 27 to 31 link cycles (the testbench raises ``reg_req`` 4 ns
before that edge). These figures come from simulation at random phases of ``clk_reg``, where every synchronizer
takes its input at the first edge. In silicon the request synchronizer can add one quarter cycle, and the answer
synchronizer only delays ``reg_ack``.

Clearing the transmit enable stops the hand-over of data packets from the link cycle in which the write takes
effect, but the packets handed over before are still sent. A packet's buffer read comes at least two link cycles
after its hand-over, later by the beats of the packets ahead of it in the packet list, and its start symbol reaches
the port ``TX_BUFFER_LATENCY`` = 12 link cycles after that. The last hand-over is the offer that the scheduler made
before the write took effect, which waits while the transmit buffer's send queue is full. A beat requested in every
link cycle carries, besides the packets ahead, at most one flow control packet of each lane in that time (two
granules each, ``FC_REFRESH_CYCLES`` being 64 or more):

* at one slot the packet list holds 16 packets. With 66-byte packets on all lanes, the 15 packets ahead (17
  granules each) and the flow control packets fill at most 17 beats, so the last data packet starts at most 31 link
  cycles after the write takes effect, before ``reg_ack`` rises;
* at two and three slots the packet list holds 32 packets, and a pair may be the last hand-over. With 34-byte
  packets on all lanes, the 31 packets ahead (9 granules each) and the flow control packets fill at most 19 beats,
  so the last data packet starts at most 33 link cycles after the write takes effect, before ``reg_ack`` rises. With
  66-byte packets they fill at most 34 beats, so it starts at most 48 link cycles after, which can be after
  ``reg_ack`` rises.

Longer packets ahead of the last one delay it by their beats, and it can then start well after ``reg_ack`` rises.
The testbench's ``disable_bound`` run checks these bounds from the ports over 12 writes a length: it counts from the
first ``clk_link`` edge after the ``clk_reg`` edge that samples ``reg_req`` and allows the write's latest effect, 31
link cycles, on top of the bound. At seeds 1 to 3 the last data packet started at most 59 link cycles after that
edge at one slot (66 bytes), at least 16 before ``reg_ack``; at three slots at most 59 (34 bytes, at least 15
before ``reg_ack``) and 76 (66 bytes, up to 2 after ``reg_ack``).

``reg_error`` is 1 when:

* the address is not a register or not a multiple of 4, a write goes to a read-only register, a read goes to
  ``SCRIPT_DATA``, or a write gives ``FC_REFRESH_CYCLES`` below 64 or a rows or entries field of 0 or above 256
  (the access has no effect);
* the quarter domain is in reset when the request arrives (the access has no effect). The front end sees the end
  of a link reset about six ``clk_reg`` cycles after ``rst_link_n`` is released, and answers with ``reg_error``
  until then;
* ``rst_link_n`` or ``rst_reg_n`` was asserted while the request was in flight, that is, before the quarter side's
  answer reached ``clk_reg``. The access may or may not have taken effect, and software must read the state back
  before repeating a write;
* ``reg_req`` is found high when ``rst_reg_n`` is released, or rises in the first ``clk_reg`` cycle after it (the
  access has no effect).

After its reset each side accepts a new request only once it has seen ``reg_req`` low, so a write never lands twice.

Registers
---------

All registers are 32 bits wide. Reset values are given in hexadecimal. A lane's regions (``RX_REGION``,
``TX_REGION``, ``RX_DESC_REGION``, ``TX_DESC_REGION``) are written only while the lane holds no packet in that
direction. A write that changes a region starts the lane empty at its new first row and entry, and its next packet
starts at byte 0 of a word. Bits outside a register's fields read as 0,
except bits 7:3 of ``CAP_CONTROL``, which read back as written. ``v`` is a lane, 0 to 7, and ``e`` a script
engine, 0 or 1.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``4C4C5850``
     - block identifier
   * - ``0x0004``
     - ``CONFIG``
     - RO
     -
     - bits 3:0 ``CRC_SLOTS``, bits 7:4 lanes (8)
   * - ``0x0008``
     - ``CONTROL``
     - RW
     - ``00000003``
     - bit 0 receive enable, bit 1 transmit enable; a disabled direction takes or sends no data packet, flow control goes on
   * - ``0x000C``
     - ``TIMESTAMP_LOW``
     - RO
     -
     - link-cycle count since reset, bits 31:0; a read latches bits 63:32
   * - ``0x0010``
     - ``TIMESTAMP_HIGH``
     - RO
     -
     - bits 63:32 latched by the last read of ``TIMESTAMP_LOW``
   * - ``0x0014``
     - ``FC_REFRESH_CYCLES``
     - RW
     - ``00000400``
     - bits 15:0 flow control refresh period in link cycles, at least 64
   * - ``0x0018``
     - ``RX_MAX_BYTES``
     - RW
     - ``0000101A``
     - bits 12:0 longest received packet in bytes (4122); a data packet is ``4n + 2`` bytes, so a value with bit 1
       clear admits packets up to the next lower such length
   * - ``0x001C``
     - ``RX_FLUSH_CYCLES``
     - RW
     - ``00000040``
     - bits 11:0 idle link cycles before a lane flushes its partial word while the receive buffer is not busy, 2
       to 4095 (four times as many at most while it is busy); 0 and 1 are taken without ``reg_error`` (see Receive
       path)
   * - ``0x0020 + 4v``
     - ``RX_REGION[v]``
     - RW
     - ``00002000 + 32v``
     - bits 7:0 first row, bits 16:8 rows (1 to 256); a row is 128 bytes, and a region that runs past row 255
       continues at row 0
   * - ``0x0040 + 4v``
     - ``TX_REGION[v]``
     - RW
     - ``00002000 + 32v``
     - as ``RX_REGION``
   * - ``0x0060 + 4v``
     - ``RX_DESC_REGION[v]``
     - RW
     - ``00002000 + 32v``
     - bits 7:0 first entry, bits 16:8 entries (1 to 256); entries alternate between two register files, so a lane
       uses an even number of them and an odd count above 1 leaves its last entry unused
   * - ``0x0080 + 4v``
     - ``TX_DESC_REGION[v]``
     - RW
     - ``00002000 + 32v``
     - as ``RX_DESC_REGION``
   * - ``0x00A0 + 4v``
     - ``RX_CREDIT[v]``
     - RO
     -
     - bits 11:0 advertised credit, bits 27:16 ABR
   * - ``0x00C0 + 4v``
     - ``TX_CREDIT[v]``
     - RO
     -
     - bits 11:0 FCCL - FCTBS modulo 4096 (above 2048 it is no credit), bits 27:16 FCTBS
   * - ``0x0100``
     - ``RX_PACKETS``
     - RO
     -
     - data packets stored
   * - ``0x0104``
     - ``RX_BAD_ICRC``
     - RO
     -
     - stored packets with a bad ICRC
   * - ``0x0108``
     - ``RX_BAD_VCRC``
     - RO
     -
     - stored packets with a bad VCRC
   * - ``0x010C``
     - ``RX_CUT``
     - RO
     -
     - packets cut
   * - ``0x0110``
     - ``RX_LINK_PACKETS``
     - RO
     -
     - good flow control packets, of any lane
   * - ``0x0114``
     - ``RX_BAD_LINK``
     - RO
     -
     - flow control packets with a bad LPCRC or Op
   * - ``0x0118``
     - ``RX_DROPPED``
     - RO
     -
     - packets dropped: lane above 7, or receive disabled
   * - ``0x011C``
     - ``RX_OVERFLOW``
     - RO
     -
     - beats dropped by a full split queue
   * - ``0x0120``
     - ``TX_PACKETS``
     - RO
     -
     - data packets sent
   * - ``0x0124``
     - ``TX_DROPPED``
     - RO
     -
     - packets dropped by a script
   * - ``0x0128``
     - ``TX_CORRUPTED``
     - RO
     -
     - packets changed by a script
   * - ``0x012C``
     - ``TX_LINK_PACKETS``
     - RO
     -
     - flow control packets sent
   * - ``0x0130``
     - ``CAP_RECORDS``
     - RO
     -
     - records written
   * - ``0x0134``
     - ``CAP_MISSED``
     - RO
     -
     - matches not recorded
   * - ``0x0200``
     - ``CAP_CONTROL``
     - RW
     - ``00000000``
     - bit 0 enable (a write of 1 clears the records and counts), bit 1 receive, bit 2 transmit, bits 15:8 lane mask, bits 23:16 ``CAP_OPCODE``, bits 31:24 ``CAP_OPCODE_MASK``
   * - ``0x0300 + 32e``
     - ``SCRIPT_CONTROL[e]``
     - RW
     - ``00000000``
     - bit 0 run: a write of 1 starts at entry 0, a write of 0 stops and releases every override
   * - ``0x0304 + 32e``
     - ``SCRIPT_STATUS[e]``
     - RO
     -
     - bit 0 running, bits 15:8 current entry, bits 31:16 injections done
   * - ``0x0308 + 32e``
     - ``SCRIPT_ADDR[e]``
     - RW
     - ``00000000``
     - bits 7:0 entry, bits 10:8 word; each write of ``SCRIPT_DATA`` steps the word, and after word 7 the entry,
       with the word back at 0
   * - ``0x030C + 32e``
     - ``SCRIPT_DATA[e]``
     - WO
     -
     - 32 bits of the entry; a write of word 7 writes the entry to memory

Counters are 32 bits, wrap and are cleared by a link reset. Writes to ``SCRIPT_ADDR`` or ``SCRIPT_DATA`` while the
engine runs have no effect and return ``reg_error``.

Scripts
-------

Each engine runs a list of up to 256 entries of 256 bits in order, from entry 0. An entry takes effect at its
timestamp in link cycles, exactly at that cycle for a credit step, and from that cycle on for an injection.

.. list-table:: Script entry (256 bits)
   :header-rows: 1

   * - bits
     - field
   * - 63:0
     - timestamp
   * - 67:64
     - kind: 0 end, 1 injection, 2 credit step
   * - 70:68
     - lane
   * - 95:72
     - injection: packet number, counted from 0 per lane over packets handed to the transmit scheduler since reset
   * - 107:96
     - injection: byte offset in the packet (0 is LRH byte 0)
   * - 111:108
     - injection: action
   * - 143:112
     - injection: XOR mask on the 4 bytes from the byte offset, byte 0 in bits 119:112
   * - 123:112
     - credit step: credit to advertise, in blocks
   * - 124
     - credit step: 1 overrides the advertised credit, 0 releases the override

.. list-table:: Injection actions
   :header-rows: 1

   * - action
     - effect on the packet
   * - 1
     - XOR the mask into the data; both CRCs are computed over the changed data
   * - 2
     - XOR the mask into the data after both CRCs are computed, so both fail at the receiver
   * - 3
     - XOR ``mask[31:0]`` into the ICRC; the VCRC is computed over the changed ICRC
   * - 4
     - XOR ``mask[15:0]`` into the VCRC
   * - 5
     - drop the packet; it uses no credit and is not sent
   * - 6
     - end the packet with EBP instead of EGP

An injection waits for its packet. The engine goes on to the next entry once the packet has passed, or at once if
the packet had passed before the entry took effect (the injection is then lost and not counted). Kind 0 stops the
engine. The two engines are alike and independent; where both act on one packet both changes are made. Where one engine
drops a packet that the other changes, the packet is dropped, and the change counts neither in that engine's
injections done nor in ``TX_CORRUPTED``. Where both engines override one lane's credit, engine 1's credit is
advertised.

An engine takes its entries in order, and its injections must follow the order in which their packets reach the
scheduler, over all lanes. A packet that reaches the scheduler while an earlier entry of the engine still waits is
not changed by that engine. From the end of each entry until the next entry is armed, found not yet due or ends the
script, the scheduler hands over no packet. An injection can therefore target the packet right behind the one that
the engine changed last, on the same lane or on another. In the inject run of the testbench this pause took 7 link
cycles after an answered injection and 5 where the next entry was the end or not yet due (seed 1).

A script whose injections each target the packet right behind the last one therefore gets a packet handed over at
least once every 8 link cycles, the hand-over and a pause of 7. With a beat requested on every link cycle and short
packets, at least one data packet per 8 beats then leaves the port. The transmit path's unit case ``script_rate``
measured 8.00 link cycles per packet with 66-byte packets over 1600 beats (seed 1, one CRC slot).

Each engine keeps the fields of up to four packets that it changes (actions 1, 2, 3, 4 and 6) until they have
passed the CRC insertion. While an engine is armed with a fifth such change, the scheduler hands over no packet
until the first of the four has passed, and that needs beats from the PCS.
