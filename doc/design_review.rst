Design review
=============

The plan was reviewed before design work by readers who had no part in it and worked concrete cases through it.
A second reading of the plan and the requirements added five cases (S1 to S5). Each row gives the failing case,
its severity, the fix or the reason for none, and the testbench run (``+test=NAME``), model or flow run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Counting CRC slots per segment, a beat of 36-byte frames holds the tail of one packet, a whole one and the
       head of a third, so transmit was capped at 1.5 packets a beat and one slot reached full rate at no size.
     - serious
     - A slot is a packet end. The running packet is carried in the CRC loop, and a beat takes ``CRC_SLOTS + 1``
       segments.
     - ``workload`` (starts at all 16 granule offsets), unit benches at 1, 2 and 3 slots, assertions on ends and
       segments per beat in the receive path
   * - R2
     - Flow control packets took CRC slots, so a refresh on all lanes (eight ends in a beat) lost packets, and
       transmit inserted them after the CRC stage where full-rate traffic leaves no room.
     - serious
     - A separate link packet path checks up to eight a beat, and transmit places due flow control packets at
       beat assembly.
     - ``receive`` (eight in one beat), ``workload`` (flow control packets at every granule offset)
   * - R3
     - The receive buffer had no spare write bandwidth, so one lost write slot left a backlog that never drained.
     - serious
     - The buffer stores packets without the VCRC (11% spare), staging is at half-word grain, depths come from the
       staging cycle model.
     - ``stress`` (``ana_ready`` low one half cycle in twenty, periodic ``div_sync``), ``receive`` (bursts on the
       even lanes with a flush time of one cycle), rxbuf unit bench and model
   * - R4
     - The staging registers alone came to about 100,000 cells.
     - serious
     - Two banks with their own address, half-word staging, a shared transmit pool, loading through clock gates,
       macro hold met by the clock tree. The first full synthesis still came to 221,000 cells at one slot, so
       every unit was cut again to a budget (see the runs).
     - trial synthesis unit by unit (runs/)
   * - R5
     - A transmit rate counted in beats could not fail.
     - serious
     - ``tx_rate_pct`` counts the requested beats' granules that carry packets and delimiters.
     - every run that prints the figure; tx unit bench measures the packing
   * - R6
     - One lane at short packets needed a refill faster than a read slot gives.
     - serious
     - A shared pool filled ahead in the scheduler's order.
     - ``lanes`` (one lane and two lanes at full rate)
   * - R7
     - One generator ready blocked every lane behind a full one.
     - serious
     - ``gen_ready`` per lane, registered, with room for the transfers in flight.
     - ``backpressure`` (VL0 without credit, VL1 to VL7 at full rate)
   * - R8
     - A 4 KB region could not hold the longest packet, and a packet without its end could overrun its region.
     - serious
     - Programmable regions, packets scheduled only when complete, received packets cut at the first of header
       length, free space and ``RX_MAX_BYTES``.
     - ``mtu``, ``receive`` (cuts)
   * - R9
     - Credits from buffer space alone let short packets overflow the receive descriptor queues during an
       analyzer stall.
     - serious
     - The advertised credit is the smaller of free blocks and free descriptor entries.
     - ``backpressure`` (analyzer stall, credits reach zero, nothing lost), ``registers`` (``RX_CREDIT`` with
       either bound the smaller)
   * - R10
     - A link reset restarted the divider at a random phase against the neighbors.
     - serious
     - Only ``div_sync`` sets the phase counter; ``div_phase`` is an output; integration pulses the sync at
       power-up.
     - ``resets`` (link reset at each phase), ``sync``, the four-state reset check
   * - R11
     - The register handshake performed a write twice across a reset.
     - serious
     - The front end sees the quarter reset, answers with ``reg_error``, and each side takes a new request only
       after seeing the request low.
     - ``resets`` (each reset at each handshake phase), ctrl unit bench
   * - R12
     - The macro groups did not fit the arms of the first outline.
     - serious
     - Scripts moved to the elbow, the outline sized arm by arm from the synthesis.
     - floorplan and placement runs (runs/)
   * - R13
     - Measured from the macro read, transmit latency was neither fixed nor within 12 cycles.
     - serious
     - The reference point is the take from the buffer unit, and from there 12 cycles are fixed.
     - assertions in the transmit path in every run; ``lanes`` (requests three in five)
   * - R14
     - Triggers on every packet ask more records than write slots give.
     - minor
     - A short queue and a missed count; records plus missed equal matches.
     - ``capture``
   * - R15
     - Script steps by quarter phase fire twice or late after a sync.
     - minor
     - Steps are timed by the link-cycle timestamp.
     - ``sync``
   * - R16
     - The link cycle budget left out the data derate and the macro setup.
     - minor
     - Restated in the specification.
     - slack by path class at placement (runs/)
   * - R17
     - Five short packets can start in one generator word.
     - minor
     - Descriptor-only transfers in the spare transfers.
     - ``lanes`` (words with five packet starts)
   * - R18
     - The drop limit might be shared with the chip.
     - minor
     - None: the block is one level and its 3% is its own. The integration notes give the chip's share.
     - sign-off drop check
   * - R19
     - A lone packet stayed in its accumulating word.
     - minor
     - Idle-lane flush with a stated bound.
     - ``receive`` (lone packet)
   * - R20
     - Delay cells on 3,900 macro inputs would add 20,000 cells.
     - minor
     - Macro clock pins a little ahead of their driving registers, counted in the skew report.
     - clock tree run, hold buffer count (runs/)
   * - S1
     - The descriptor bound on credit (32 entries a lane) kept a 65-block packet from ever being sent.
     - serious
     - Descriptor regions are programmable per lane; a lane for ``n``-block packets needs ``n`` entries.
     - ``mtu`` (66 entries), model test of the bound
   * - S2
     - Three packet ends in one beat at two slots, with 26-byte packets.
     - serious
     - A split queue ahead of the CRC engine takes such a beat over two or more cycles; overflow is counted and
       cuts the packets touched.
     - ``receive`` (26-byte packets), rx unit bench (split and overflow)
   * - S3
     - A 33-row transmit region deadlocks on a 4096-byte payload with ready held low.
     - serious
     - A region must hold the largest packet plus four rows for transfers in flight, as the interface states.
     - ``mtu`` (66-row region), txbuf unit bench (reserve of three rows overflows)
   * - S4
     - After a flush the analyzer could not tell where the lane's next packet starts.
     - serious
     - ``new_word`` in the receive descriptor, and the same flag in the transmit descriptor.
     - ``receive`` (lone packet then more traffic), rxbuf unit bench
   * - S5
     - A write answered with ``reg_error`` after a reset in flight may have landed.
     - minor
     - The interface states that such an access may have taken effect and must be read back.
     - ``resets``
