Pozzuolana-LL specification
===========================

``llx_port`` is the InfiniBand NDR link-layer exerciser port of the tester's link ASIC. The chip carries four of
them, one per tester port. Each emulates a 4x port at 400 Gb/s each way with per-lane credit flow control, and
exists to stress the device under test at exact packet and byte positions: it can corrupt the variant or the
invariant CRC of a packet, change its bytes, end it badly, drop it, and starve the device of credits.

The port faces the PCS with a 64-byte beat each way on the 1.35 GHz link clock, and the packet generator and
analyzer with 128-byte words at half rate. Between them lie the receive and transmit paths, a 32 KB packet buffer
for each direction, two script engines and a trigger and capture unit. The block is hardened once, flat, on ASAP7.
What is seen at its ports and registers is given in the interface specification (doc/interface.rst); this note
gives how the block is built and why.

Units
-----

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
     - job
   * - ``u_clocks``
     - ``llx_clocks``
     - all
     - scan clock select, root cells and divider gates, phase counter, reset synchronizers
   * - ``u_rx``
     - ``llx_rx_path``
     - link
     - split queue, delineation, ICRC and VCRC check, link packet path, credit tracking
   * - ``u_rxbuf``
     - ``llx_rxbuf``
     - link, half
     - receive buffer (8 macros), staging, descriptor queues (2 macros), flush, analyzer read
   * - ``u_ana``
     - ``llx_ana_if``
     - half
     - analyzer boundary stages
   * - ``u_gen``
     - ``llx_gen_if``
     - half
     - generator boundary stages, ``gen_ready`` per lane
   * - ``u_txbuf``
     - ``llx_txbuf``
     - link, half
     - transmit buffer (8 macros), descriptor queues (2 macros), staging and send stream
   * - ``u_tx``
     - ``llx_tx_path``
     - link
     - scheduler, beat assembly, flow control packets, injections, CRC recompute, fixed stages
   * - ``u_script0``, ``u_script1``
     - ``llx_script``
     - quarter, link
     - script memories (4 macros each), sequencer, link-cycle timing of each step
   * - ``u_capture``
     - ``llx_capture``
     - link, quarter
     - trigger, record assembly, capture buffer (4 macros), readout
   * - ``u_regs``
     - ``llx_regs``
     - reg, quarter, link
     - register port, control and status registers, statistics, timestamp

The size parameter ``CRC_SLOTS`` is the number of data packet ends that a beat may hold, 1 to 3. A beat can touch
``CRC_SLOTS + 1`` data packets, because the packet that runs on into the next beat is carried in the CRC loop state.
Link packets never take a slot. There are always eight data lanes (VL0 to VL7).

Clocking
--------

``clk_link`` enters at the notch corner. A static clock select (``llx_clock_mux``) puts ``scan_clk`` on the root in
scan mode, and the root net feeds three cells placed side by side: a buffer for the link tree and two integrated
clock gates for the half and quarter trees. The link tree has a buffer rather than a gate because a gate whose enable
is held at 1 passes no edge in the timer, which would leave the link domain untimed in the flow. The clock tree is
built to balance the three trees against each other at their sinks, so that every crossing among them sees the
skew of one tree.

The gates' enables come from a two-bit phase counter on the link tree. ``clk_half`` rises at the start of phases 0
and 2 and ``clk_quarter`` at the start of phase 0, each for one link half period, so the SDC defines them as
generated clocks with edges 1, 2, 5 and 1, 2, 9 of ``clk_link``. ``div_sync`` is registered at the port and loads
the counter with 1 three link cycles later. Phase 1 comes just after an edge of both divided clocks, so a sync can
stretch a divided cycle and never shorten one. The counter has no reset: a link reset keeps the phase that the four
ports share, and integration pulses ``div_sync`` during the power-up reset.

Every crossing among the three ratio clocks is a timed single-cycle path of the faster clock, with no FIFO:

* half to link: a half register launched at a half edge is captured at the next link edge, one link period later;
* link to half: a link register whose value is stable from the edge that starts phase 1 or 3 is captured at the
  next half edge, one link period later;
* quarter and link likewise, and configuration registers on the quarter clock are static during traffic.

The register port on ``clk_reg`` is asynchronous to all of these. Its request and acknowledge pass two-stage
synchronizers, and address and data are held stable by the handshake, so these paths have a maximum delay and no
hold check (see `Register port synchronizers`_).

Link cycle budget
-----------------

At SS, 0.63 V and 100 C a link cycle of 740.7 ps loses 22 ps to setup uncertainty, about 25 ps to OCV on the
clock paths that are not shared, about 65 ps to clock-to-output, 25 ps to a register's setup and about 30 ps to the
5% late derate on the data path. About 570 ps remain between registers, or roughly 19 cell levels with wire. Into a
macro the setup is 55 ps with the derate, leaving about 540 ps, and a crossing among the ratio domains loses up to
60 ps of skew and more OCV on its own tree branches, leaving about 475 ps. A macro read costs about 240 ps (218 ps
plus the 10% derate on a typical-only view), so every macro output is registered at once. The PCS ports' 330 ps
budget leaves about 330 ps inside the block, so each PCS bit meets a register next to its pin.

Receive path
------------

The receive path takes every beat that the PCS offers; it has no back-pressure. Its stages are:

#. the port registers;
#. the split queue. A beat with more ICRC ends than ``CRC_SLOTS`` is passed on in parts over two or more cycles,
   each with at most ``CRC_SLOTS`` ends. The queue holds two beats at one slot and four at two or three. At one slot
   only packets of 62 bytes or less put two ends in a beat, and the specification asks full rate at one slot only for
   packets of 64 bytes and up;
#. delineation of data packets (start, ICRC end, end symbol, lane and length from the LRH) and the cut rules;
#. the CRC engine (below), then the comparison with the received ICRC and the VCRC finished over the received ICRC
   bytes;
#. the fixed one-byte realignment of the stored bytes, so that each stored granule (four packet bytes) is a granule
   of the beat sent to the receive buffer, with up to ``CRC_SLOTS + 1`` segments per beat.

Link packets are checked on their own path, up to eight per beat, and update the device's FCCL for our transmitter
and our ABR for the device's transmitter.

CRC engines
-----------

Each direction has one engine with ``CRC_SLOTS`` slots. Both CRCs are linear, so the state after a beat is the
state before it multiplied by the fixed 64-byte update matrix, plus the sum of each granule's own term. The engine
computes the per-granule terms of the ICRC (with the variant fields taken as ones) and of the VCRC once per beat,
feed-forward and pipelined. Each segment XORs the terms of its granules. The loop carried from beat to beat is only
the 64-byte state update of the running packet, that XOR and a select of the start value's contribution, which is a
constant for each start granule. A packet's ICRC always ends in byte 0 of a granule, so the bytes past its end are
undone after the loop by one of 16 fixed inverse shifts, also pipelined. The VCRC covers the ICRC, whose bytes are
always the last four that it covers, so the VCRC is finished from its state after the payload and the four ICRC
bytes one stage after the ICRC is known. There is no same-cycle chain from ICRC to VCRC.

The receive side finishes the VCRC over the ICRC bytes as received, the transmit side over the ICRC as sent (after
a script has changed it).

Transmit path
-------------

The scheduler hands packets from the transmit buffer to the send stream in round-robin order of the lanes that have a
complete packet and enough credit, up to 16 packets ahead of the wire, and an injection matches a packet at its
hand-over. The beat assembly takes granules from the stream when the PCS asks for a beat, places the start symbol, the
stored bytes shifted by one byte, room for both CRCs and the end symbol of up to ``CRC_SLOTS + 1`` packets, and the
flow control packets that are due. The CRC engine and the insertion of both CRCs follow at fixed latency, so the beat
that a request asks for leaves the port 14 link cycles after it, and the bytes of a beat leave the transmit buffer
unit 12 link cycles before the port. Scripts count on these figures.

Credit protocol
---------------

Flow control follows the InfiniBand Architecture Specification, Volume 1, chapter 7 (link layer), section on flow
control: per lane, the sender counts the blocks it has sent (FCTBS), the receiver counts the blocks it has received
(ABR) and advertises a limit (FCCL = ABR + free blocks), all modulo 4096. The protocol is checked with two Murphi
models, written before the RTL (model/murphi, run by ``make model``):

* a message model of both sides on two lanes, with the packets of each direction on one in-order wire, in which a
  flow control packet whose FCTBS disagrees with the blocks received is an error;
* a pipeline model of our transmit side, one link cycle a step: the scheduler's credit check and hand-over, the send
  stream, the wire placement of data and flow control packets, and the receive path's update of the device's FCCL
  three cycles after it arrives.

Both pass: 23 million states for the message model and 219 thousand for the pipeline model. To keep each run under
five minutes the counters wrap at 8 rather than 4096, the buffer holds 3 blocks a lane and packets take 1 or 2
blocks. The arithmetic is the same for any modulus above twice the credit in flight, so the cut loses no case. The
models leave out cut and bad packets, link reset, and the receive side's own ABR pipeline.

What the models made us decide:

* The credit check reads the count of blocks handed over including the hand-over of the cycle before. With that
  count one cycle late, two back-to-back hand-overs spend the same credit and the device's buffer overflows.
* The FCTBS that we send counts the blocks of packets placed on the wire ahead of the flow control packet, never the
  blocks only handed over. Counting at hand-over makes the device's ABR run ahead of what arrives.
* A credit difference above 2048 blocks means that the device has taken credit back, and is treated as no credit.
* On the receive side, ABR follows the wire order inside a beat: a flow control packet after a packet's end sets ABR
  to its FCTBS, and a packet that ends after it adds its blocks to that value.

Each of these has a case in the testbench (see the design review table).

Register port synchronizers
---------------------------

The request, the answer and the front end's copy of the quarter reset each pass a two-stage synchronizer
(``llx_sync``). scripts/mtbf.py computes the mean time between failures with the formula of "MTBF Flow Based on
SpyGlass CDC" (section 3), ``MTBF = exp(t_r / tau) / (T_w * f_clock * f_data)``, where the resolution time ``t_r``
is the capturing period less setup (35 ps), clock-to-output (135 ps) and skew (60 ps):

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - tau
     - 21 ps
     - ngspice on the kit's DFFHQNx1 netlist at SS, 0.63 V, 100 C: 20.3 ps rising and 20.6 ps falling, rounded up
   * - metastability window ``T_w``
     - 50 ps
     - largest setup plus hold of the SS Liberty tables up to 80 ps slew
   * - request into ``clk_quarter``
     - 10^42.8 years
     - 337.5 MHz sampling 100 MHz data
   * - answer and reset flag into ``clk_reg``
     - 10^188.3 years
     - 100 MHz sampling
   * - four ports on the chip
     - 10^42.2 years
     - target 10^9 years

Two stages are therefore enough. The script fails when a figure falls below the target, and was seen to fail with tau
set to 60 ps.

Size and the CRC slots
----------------------

The first synthesis of the whole RTL gave 221,000 cells at one slot and 239,000 at two, against the specification's
80,000 (runs/trial_synthesis.rst). The kit's flip-flops have only an inverted output and synthesis keeps each
register in its own polarity, so a register bit costs a flop and an inverter, and the block is dominated by wide
registers: the 512-bit beats, the 1024-bit words and the staging. ``CRC_SLOTS`` is therefore 1, the setting nearest
the target, and the workload runs 66-byte packets. A second pass cut each unit to about 173,000 cells in all (runs/). The
pipelining for the link clock and the deeper transmit staging then brought it to 192,074 (``make synth`` on the
commit that sized the outline), and the transmit buffer's setup pass to 197,876 (full pass 3 in runs/), still well
over twice the specification's figure, which stays an open item.

Staging
-------

* Receive: 18 half-word registers at one slot (16 at two or three), shared between the lanes' accumulating words and
  the words that wait for a write slot. The staging model (tests/unit/rxbuf/staging_model.py) found no cut at 66 to
  130 bytes on eight lanes at a beat every cycle with 18, and 2.5 to 3% of packets cut with 13.
* Transmit: the buffer reads quarters of a row out of order across the macros and in order within each macro, and
  shows the packet behind each lane's head, so one lane hands over in back-to-back cycles
  (tests/unit/txbuf/staging_model.py).
* Transmit with lanes a packet apart: a 66-byte packet covers almost half a row, so a lane one packet ahead of
  another reads the other half of its row, and the half swap of odd lanes puts the two on the same macros. Lanes
  served unevenly at start-up stay that way under round robin, and up to five packets of a round then share four
  macros while the other four idle. The buffer therefore reads far ahead of the take: the send queue and the
  transmit path's packet list hold 16 packets, the read walk covers the next five packets not read whole, and each
  macro holds five quarters. The staging model gives full rate for seven and eight lanes a packet apart and 97% for
  eight lanes at random granules, against 93%, 85% and 71% with eight packets, a walk of three and four quarters.
* A lone packet on a quiet lane reaches the analyzer within ``RX_FLUSH_CYCLES`` plus 16 link cycles of its last beat.
