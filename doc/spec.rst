Pozzuolana-LL specification
===========================

``llx_port`` is the InfiniBand NDR link-layer exerciser port of the tester's link ASIC. The chip carries four of
them, one per tester port. Each emulates a 4x port at 400 Gb/s each way with per-lane credit flow control, and
exists to stress the device under test at exact packet and byte positions: it can corrupt the variant or the
invariant CRC of a packet, change its bytes, end it badly, drop it, and starve the device of credits.

The port faces the PCS with a 64-byte beat each way on the 1.35 GHz link clock, and the packet generator and
analyzer with 128-byte words at half rate. Between them lie the receive and transmit paths, a 32 KB packet buffer
for each direction, two script engines and a trigger and capture unit. The block is hardened once, flat, on ASAP7.
What is seen at its ports and registers is given in *Interface of llx_port*; this note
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
hand-over. At two and three slots a lane's turn may hand over its head and the packet behind it together, as a
pair, because back-to-back 34-byte packets need 1.78 hand-overs a link cycle. A pair is taken when both packets are
complete, the lane's credit holds two packets of the longest length, no script engine is looking at the lane, and
the packet list and the send queue have room for two. The buffer places the second packet where it would stand one
cycle later. It keeps six descriptors a lane and shows the scheduler four, so a lane whose offer is being taken is
judged by the packet after that offer (the third after a pair) and may go again in the next cycle, single or as a
pair with credit for four packets of the longest length; one and two lanes therefore hand over pairs back to back. The beat assembly takes granules from the
stream when the PCS asks for a beat, places the start symbol, the stored bytes shifted by one byte, room for both CRCs and the end symbol of up to ``CRC_SLOTS + 1`` packets, and the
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

Staging
-------

* Receive: 24 half-word registers at every slot count, shared between the lanes' accumulating words and the words
  that wait for a write slot. The receive buffer's unit bench cut packets of 66 to 400 bytes on eight lanes at
  random, a beat every cycle, with 18 at one slot (17 of 20 seeds) and 34 to 400 bytes with 16 at two or three, and
  found no cut with 24, which left at least 5 free. The staging model (tests/unit/rxbuf/staging_model.py) gives the
  same picture.
* Receive write slots: each bank writes the head of its queue from its own register mux. Odd cycles write, and so
  does every even cycle in which the read side reads no row, which it tells a cycle ahead. The odd cycles alone
  write exactly the link rate. A lane's flushed partial half-word takes a whole write, so with 66 to 1026-byte
  packets on eight lanes at random the writes need a little more than that (in the model about one packet in six
  follows a flush of its lane). With odd-cycle writes the staging model refused 17 beats in four seeds at one slot,
  and the unit bench refused 20 at every slot count. While fewer than 10 registers are free, the read side
  therefore issues nothing in the next even cycle, and the memory writes in it. The stored rows then wait in the
  buffer and lower the credit. With this, the model peaks at 15 registers for that traffic, and the unit bench
  leaves at least 6 free in its first 27 cases. Its case 28 (70 to 78-byte packets on eight lanes at random,
  ``RX_FLUSH_CYCLES`` = 2, the analyzer dropping ready now and then) flushes between packets and leaves 4 free, and
  no beat is refused. The staging takes the lowest free register, so register 19 is the highest that any case
  reached.
* Receive flush: a flushed word takes a whole analyzer transfer, and the analyzer port moves exactly the link rate,
  so the rows that the flushes cost pile up in the lane regions and lower the credit. In the testbench's
  ``rx_rate_long`` run (66 to 1026-byte packets on eight lanes at random, a beat every cycle, 24,000 cycles, seed
  1) lanes flushed 1,146 times, the analyzer took 12,161 words for 11,594 words of stored bytes, and the device was
  held back by credit in 866 cycles at one slot (1,104 flushes and 838 cycles at three, from 34 bytes). A lane past
  its flush time therefore waits while the read side has a word to send or the staging pool is low, up to four
  times the flush time. Most waits end with the lane's next packet, which is packed behind. The same run then has 29 flushes,
  11,833 words for 11,816 and no cycle held back at one slot (32 flushes and none at three). The staging model,
  with the analyzer always ready, gives 200 flushes in place of 1,556 and a peak of 10 rows a lane in place of 127
  for the same traffic (four seeds).
* Transmit: the buffer reads quarters of a row out of order across the macros and in order within each macro, and
  shows the packet behind each lane's head, so one lane hands over in back-to-back cycles
  (tests/unit/txbuf/staging_model.py).
* Transmit with lanes a packet apart: a 66-byte packet covers almost half a row, so a lane one packet ahead of
  another reads the other half of its row, and the half swap of odd lanes puts the two on the same macros. Lanes
  served unevenly at start-up stay that way under round robin, and up to five packets of a round then share four
  macros while the other four idle. The buffer therefore reads far ahead of the take: the send queue and the
  transmit path's packet list hold 16 packets, the read walk covers the next five packets not read whole, each to
  sixteen quarters from its first quarter not read, and each macro holds six quarters (ten at two and three
  slots). The walk records the reads
  in one cycle and moves the packets on in the next. A divider sync gives read slots in turn, as many as the sync
  is held; the walk reads in at most two of them in turn and moves in the third, so the take keeps its granules
  through a held sync. The staging model gives full rate for seven and eight lanes a
  packet apart and 97% for eight lanes at random granules.
* Transmit at two and three slots: 34-byte packets need 1.78 hand-overs a link cycle, which pairs give. The
  scheduler still hands over single packets among them, mostly while the packet list has room for one only, and
  each single leaves its lane at its own distance from the others in the macros, so a round no longer spreads
  over the eight macros in turn. With a walk of seven packets and a send queue of 16, the top-level ``workload``
  run reached 94.5%: the walk was full in 83% of cycles and read 5.74 quarters a read slot where 6.22 are needed,
  while half of the send queue held packets already read. At two and three slots the send queue and the packet
  list therefore hold 32 packets and the walk covers eleven. The transmit buffer bench gives 12.443 granules a
  cycle with one hand-over in ten single, and ``workload``, ``stress`` and ``backpressure`` run at full rate. One
  and two lanes pair back to back because a lane is picked again while its offer is taken (see Transmit path).
  That changes the order of the lanes in the send queue, which six quarters a macro did not absorb; the pools of
  ten below do (run record *Short packets at two and three slots*).
* Transmit with mixed lengths: with lengths at random, several lanes of a round often stand on the same macro, and
  each of their packets has at least as many quarters there as on any other macro. That macro reads in every read
  slot and still falls behind the take, so its pool must already hold what the round needs beyond its read slots.
  For 66 to 306-byte packets on eight lanes the staging model gives full rate with eight quarters a macro. Six
  leave 29 beats short in 24,000 (99.93%), and still 22 with a walk that reaches every packet of the send queue.
  At two and three slots each macro holds ten quarters, and 34 to 306-byte packets run at full rate (the transmit
  buffer bench's ``PAIRS_MIXED_FULL``); eight still let long runs of that bench wait (run record *Short packets at two and three slots*). At
  one slot the buffer keeps six: eight add about 2,100 registers, and with them the
  first global route of the left arm ran short of tracks around the transmit buffer (full pass 8). A walk of eight
  quarters a packet gave 90.5%, because a macro that had read its quarter of a packet waited for the packet's first
  quarter, often on a macro still busy with the packet before. The buffer counts the granules present in 9 bits,
  which leaves room for pools of up to fifteen quarters.
* A lone packet on a quiet port keeps the read side busy with its own full words after its last beat, up to 9 link
  cycles in every case measured, so its lane flushes once the last of them is on its way to the analyzer, at the
  earliest after ``RX_FLUSH_CYCLES`` and at the latest after four times that, and its descriptor follows 18 link
  cycles after the flush. Counted from the edge
  that samples its last beat to the ``clk_half`` edge that takes its descriptor with ``ana_ready`` at 1, it reaches
  the analyzer within 27 link cycles, or ``RX_FLUSH_CYCLES`` plus 18 where that is more. The testbench's ``lone``
  run (34 to 1026-byte packets, flush times of 2 to 64) checks that bound. Over seeds 1 to 3 at one slot the worst
  were 26 at a flush time of 2, 27 at 3 to 9, and the flush time plus 18 at 10, 16 and 64; a packet whose bytes end
  on a word boundary needs no flush and took 16 or 17. While other lanes keep the read side busy, its flush may wait up to four times
  ``RX_FLUSH_CYCLES``.

Planned size
------------

The first synthesis of the whole RTL gave 221,000 cells at one slot and 239,000 at two (run record *Trial synthesis of the whole RTL*).
``CRC_SLOTS`` is therefore 1, the setting with the fewest cells, and the workload runs 66-byte packets. The block
misses the requirements' size of about 80,000 cells and the specification's limit of 160,000. The planned size below,
derived from what the function needs at one slot, gives the reason. The register bits alone, at a flop and an
inverter each, come to almost 100,000 cells.

Register bits
~~~~~~~~~~~~~

The bits below are the RTL's register widths at one slot, by unit and by kind, counted from an elaboration of the
RTL of release 1.1. They include the few registers that only assertions read. The receive staging has since grown by
six half-words (3,072 bits), which the synthesis counts in the README include, and then lost the bank 1 write word
(512 bits).

.. list-table::
   :header-rows: 1

   * - unit
     - beats and words
     - staging and queues
     - CRC
     - control and other
     - total
   * - ``u_rx``
     - 1,600
     - 1,614
     - 1,008
     - 2,585
     - 6,807
   * - ``u_tx``
     - 6,496
     - 736
     - 1,008
     - 2,859
     - 11,099
   * - ``u_rxbuf``
     -
     - 10,768
     -
     - 3,737
     - 14,505
   * - ``u_txbuf``
     -
     - 7,424
     -
     - 2,301
     - 9,725
   * - ``u_capture``
     -
     - 1,280
     -
     - 326
     - 1,606
   * - ``u_regs``
     -
     -
     -
     - 1,780
     - 1,780
   * - ``u_gen``
     - 2,176
     -
     -
     - 26
     - 2,202
   * - ``u_ana``
     - 1,280
     -
     -
     - 9
     - 1,289
   * - ``u_script0``, ``u_script1``
     -
     -
     -
     - 374 each
     - 748
   * - ``u_clocks``
     -
     -
     -
     - 17
     - 17
   * - total
     - 11,552
     - 21,822
     - 2,016
     - 14,388
     - 49,778

* Beats. The receive port holds one beat with its 64 control flags (576 bits), and the decode and delineation
  stages one beat each (512 and 512). The transmit path holds eight fixed stages of 544 bits (the beat and two code
  bits a granule): four behind the CRC engine and four that make up the 12 cycles from the buffer unit to the port.
  Then come the CRC insertion stage (544), the port (576) and the beat assembly's two beats (1,024).
* Words. The generator port has two stages of a 1024-bit word and 64 descriptor bits (2,176), and the analyzer
  port one of 1,024 and 256 (1,280).
* Staging and queues. The receive staging holds 18 half-words of 512 bits (9,216), its stage B beat and the bank 1
  write word (512 each) and its bank and end queues (528). The transmit staging holds five quarter rows of 128 bits
  for each of the eight macros (5,120) and three granules for each lane (768). Its send queue is 16 packets of 39
  bits (624) and its descriptor queues hold 912 bits. The receive split queue holds two beats with their 295-bit
  entries (1,614), the transmit path's packet list 16 packets of 46 bits (736), and capture its record window, its
  transmit stage and its readout (1,280).
* CRC. Each engine holds 16 granule terms of the ICRC (512 bits) and of the VCRC (256), and 240 bits of state, slot
  and shift registers.
* Control and other. Per-lane counters, pointers and flags, the link packets' credit state, the register block's
  configuration (1,091 bits), statistics (596) and port (93), and the script engines' row copies, targets and
  overrides.

Cells per bit and per function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Each register bit costs a flop and an inverter. The kit's flop and its scan flop have only an inverted output, and
  synthesis keeps every register in its own polarity.
* A register loaded under an enable gets a clock gate and no hold multiplexer, as the staging was written for.
* An n-input parity costs n/2 cells, because a full adder's sum is a three-input XOR. Each CRC term bit depends on
  about 16 bits of its granule and costs 8 cells.
* A bit chosen among n sources costs about 2n/3 cells of AND-OR logic with its OR tree, and one cell for two sources.
* Rotating a beat to a granule position costs four two-way stages, 2,048 cells a beat.
* Control logic (counters, pointers, compares and next state) costs about 3 cells a control bit.

A CRC engine then needs 6,144 cells for its 768 term bits, 2,688 for the loop (48 state bits, each with 8 cells of
the 64-byte update and 24 for each of the two segments' masked sums of 16 granule terms) and 1,728 for the end
shifts (four conditional stages of 48 bits at 9 cells a bit), 10,560 in all. The logic of each unit is:

* ``u_rx``: the CRC engine, the split queue's read (807), the CRC checks of up to eight link packets a beat (1,680)
  and its control (7,755).
* ``u_tx``: the CRC engine, two segments rotated into place (4,096), the symbols and flow control bytes of the beat
  (1,365), the CRC insertion (544), the byte changes (512), the packet list's read (491) and its control (8,577).
* ``u_rxbuf``: the pool's load from two segments (9,216), two segment rotators (4,096), the pool's read among 18
  registers (6,144), the analyzer read (1,280), the queues' reads (528) and its control (11,211).
* ``u_txbuf``: the odd lanes' half swap on the write (1,024), two windows that each choose among ten quarters
  (6,827), their rotators (4,096), the stream's choice of window (512), the lane registers' reads and copies
  (1,408), the queues' reads (816) and its control (6,903).
* ``u_capture``: the record window (512), the readout (256) and its control (978).
* ``u_regs``: the read choice among about 72 registers (1,536), the statistics counters (360) and the port (279).
* ``u_script0``, ``u_script1``: the timestamp and packet compares (152) and control (246) each.
* The generator and analyzer ports, the clocks and the top's merge of the engines' credit overrides need under 100
  cells each.

.. list-table::
   :header-rows: 1

   * - unit
     - register bits
     - flops and inverters
     - logic
     - planned
     - measured
   * - ``u_rx``
     - 6,807
     - 13,614
     - 20,800
     - 34,420
     - 31,357
   * - ``u_tx``
     - 11,099
     - 22,198
     - 26,150
     - 48,340
     - 40,702
   * - ``u_rxbuf``
     - 14,505
     - 29,010
     - 32,480
     - 61,490
     - 55,326
   * - ``u_txbuf``
     - 9,725
     - 19,450
     - 21,590
     - 41,040
     - 51,039
   * - ``u_capture``
     - 1,606
     - 3,212
     - 1,750
     - 4,960
     - 5,596
   * - ``u_regs``
     - 1,780
     - 3,560
     - 2,180
     - 5,740
     - 5,221
   * - ``u_gen``
     - 2,202
     - 4,404
     - 80
     - 4,480
     - 2,235
   * - ``u_ana``
     - 1,289
     - 2,578
     - 30
     - 2,610
     - 3,882
   * - ``u_script0``, ``u_script1``
     - 374 each
     - 748 each
     - 400 each
     - 1,150 each
     - 1,080 and 1,079
   * - ``u_clocks``, top
     - 17
     - 34
     - 110
     - 150
     - 212
   * - total
     - 49,778
     - 99,556
     - 105,940
     - 205,500
     - 197,729

Logic and planned totals are rounded to 10 cells, and the total to 100. The measured counts are full pass 5's
synthesized netlist (``make synth``). The plan rests mostly on the control rule, which covers 12,000 bits: one cell
a control bit more or less moves the plan by 12,000 cells, or 6%.

Measured against the plan
~~~~~~~~~~~~~~~~~~~~~~~~~

The measured count is 3.8% under the plan, inside the 6% that the control rule alone leaves open, so the block's
size is what its function needs. Its parts differ more, as
``scripts/unit_cells.py --flops`` shows on full pass 5's synthesized netlist:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - inverters on flop outputs
     - other inverters
     - clock gates
     - other logic
     - total
   * - ``u_rx``
     - 6,453
     - 2,520
     - 2,337
     - 129
     - 19,918
     - 31,357
   * - ``u_tx``
     - 11,085
     - 2,879
     - 2,196
     - 132
     - 24,410
     - 40,702
   * - ``u_rxbuf``
     - 14,505
     - 3,026
     - 3,026
     - 1,032
     - 33,737
     - 55,326
   * - ``u_txbuf``
     - 9,648
     - 3,126
     - 3,851
     - 575
     - 33,839
     - 51,039
   * - ``u_capture``
     - 1,606
     - 1,335
     - 387
     - 114
     - 2,154
     - 5,596
   * - ``u_regs``
     - 1,775
     - 1,329
     - 224
     - 121
     - 1,772
     - 5,221
   * - ``u_gen``
     - 2,194
     - 20
     - 1
     - 0
     - 20
     - 2,235
   * - ``u_ana``
     - 1,289
     - 1,289
     - 4
     - 0
     - 1,300
     - 3,882
   * - ``u_script0``, ``u_script1``
     - 374 each
     - 303 and 298
     - 71 and 81
     - 25 each
     - 307 and 301
     - 1,080 and 1,079
   * - ``u_clocks``, top
     - 17
     - 12
     - 41
     - 2
     - 140
     - 212
   * - total
     - 49,320
     - 16,137
     - 12,219
     - 2,155
     - 117,898
     - 197,729

* Flops. Synthesis removes 458 of the 49,778 bits because nothing reads them: 184 receive path bits that only an
  assertion reads, 32 receive port flags of bytes that the path never looks at, 76 unused bits of the check stages,
  and small groups elsewhere.
* Inverters. The flops carry 16,137 inverters, not one each. Stages written in alternate polarity need none (the
  generator port's second stage, the transmit path's fixed and insertion stages, the receive split and decode
  stages), and synthesis folds many other inverted outputs into the next AND-OR or OR-AND cell. With the other
  inverters there are 28,356 against the 49,778 planned. This is why ``u_gen`` comes to half its plan and
  ``u_tx`` to 16% under it.
* Logic. Other logic, other inverters and clock gates come to 132,272 cells against the 105,940 planned, 25% more.
  The transmit buffer takes most of it, 38,265 against 21,590. Its read walk settles the quarters of the next five
  packets over eight macros in one link cycle, and its descriptor queues keep places, offsets and cursors for every
  lane, which costs about ten cells a control bit rather than three. The receive buffer's per-lane row and marker
  bookkeeping adds 5,300 in the same way.
* Clock gates. The 2,155 gates were not planned. Each stands for the hold multiplexers of the bits that it loads.
* ``u_ana`` has no clock gate. Synthesis put a hold multiplexer on each of its 1,289 boundary bits, which is why it
  comes to half again its plan.

Synthesis counts before full pass 5 are in the run records *Trial synthesis of the whole RTL* and *Second pass on size*.
The sign-off's size bar is 1.5 times its cell setting of 160,000, so 240,000 synthesized cells, and full pass 5 meets
it. The measured 197,729 cells lie 3.8% under the planned 205,500.

Floorplan
---------

The block is an L. The notch in the upper right corner of the bounding box is left for the port's FEC decoder, and
the two PCS interfaces enter on its inner edges, so each side of the block is laid out along the path of its data:
the receive side in the bottom arm under the notch, the transmit side in the left arm beside it, and the clock
roots, script engines and generator stages in the elbow where the arms meet. The sizes below are derived once here.
flow/settings.tcl holds them, and ``make check-floorplan`` (scripts/check_floorplan.py and scripts/utilization.py)
holds the layout to them.

Outline
~~~~~~~

Each arm gets the memories and the cells of the units that it holds, and the L as a whole is made just large enough
for the specification's 62% starting utilization (cells and macros over the L). scripts/size_outline.py does the
arithmetic from the synthesized unit table. The outline was sized from the netlist of 192,074 cells and 30,809 um2
of cells (``make synth`` on 089dfc0) and has been frozen since.

.. list-table::
   :header-rows: 1

   * - arm
     - units
     - macros
     - macros with halos (um2)
   * - left arm
     - ``u_tx``, ``u_txbuf``
     - 8 fakeram_256x128, 2 fakeregfile_128x64
     - 15,828
   * - elbow
     - ``u_clocks``, ``u_script0``, ``u_script1``, ``u_gen``
     - 8 fakeram_256x64
     - 7,797
   * - bottom arm
     - ``u_rx``, ``u_rxbuf``, ``u_ana``, ``u_capture``, ``u_regs``
     - 12 fakeram_256x128, 2 fakeregfile_128x64
     - 23,261

The macros are 16.72 by 84.0 um (256x128), 16.72 by 42.0 um (256x64) and 8.36 by 33.6 um (register file) in the
kit's LEF, 34,831 um2 in all, and each keeps a halo of 2.16 um. The core keeps 1.08 um from every die edge, the
notch's inner edges included. The outline follows in five steps:

#. The L needs (30,809 + 34,831) / 0.62 = 105,871 um2.
#. The macros with their halos take 46,885 um2 of it, so the cells fill the rest at 52.2%.
#. The notch is as wide as the bottom arm's row of memories under it: two register files with their 10.8 um
   channel, six pairs of 256x128 macros with a 4.32 um pin channel each, seven gaps of 4.32 um and the two core
   margins, 286.5 um in all.
#. The bottom arm holds its 23,261 um2 of macros and halos and its cells at 52.2%, about 53,900 um2, which over
   286.5 um is 188.1 um high (188.14 before rounding). The left arm must stack the transmit buffer's two rows of
   84 um with a 17.28 um row gap and the core margins, 187.44 um, above it, so the die is 375.6 um high. That is
   more than the 372.9 um at which the notch would be exactly a third of the bounding box, and the notch comes to
   33.7% of it.
#. The left arm takes the rest of the area over that height, 138.4 um, and the die is 424.9 um wide.

The notch is therefore 286.5 by 187.5 um, above y = 188.1 um and right of x = 138.4 um, and the L covers
105,873 um2. Full pass 5's netlist (197,729 cells, 31,421 um2) fills it to 62.6%. The check measures the core's L
inside the margin (104,149 um2) with the tie cells of the floorplan, and reads 63.7% at the floorplan, within its
2 points of the target, and 70.0% placed (full pass 5). The outline script gives 427.1 by 375.9 um for full pass
5's unit table, and the frozen outline stays. The transmit buffer's two register files were counted in the left
arm when the outline was sized, and now stand in the elbow (see `Memories`_). The L holds the same macros, so
the outline is not changed by the move.

Memories
~~~~~~~~

flow/macros.tcl places each group as a row of mirrored pairs: in a pair the left macro is flipped, so that both pin
edges face one channel, and pairs follow each other at 4.32 um. Channels and gaps are two halos wide, so no row of
cells is left between macros. Origins snap vertically to the M4 pitch, and across so that each pin column lies
midway between M5 tracks. With the pins on an M5 track the router dropped vias on the register files' pins that
broke spacing to their own M4 supply bars. Half a pitch off, it still did so at the receive files, so M5 is also
kept 0.1 um clear on each side of every register file's pin edge. The positions below are those of the run record *Routing overflow and
violations*.

.. list-table::
   :header-rows: 1

   * - group
     - place (um)
     - reason
   * - transmit buffer, bank 1 (4 x 256x128)
     - x 1.1 to 81.0, y 290.4 to 374.4
     - top of the left arm, flush with the left and top core edges, so the column between the macros and the notch
       stays free for the transmit path
   * - transmit buffer, bank 0 (4 x 256x128)
     - x 1.1 to 81.0, y 189.2 to 273.2
     - under bank 1 with a 17.28 um row gap, which holds the transmit staging between the two banks
   * - script engines (2 x 4 x 256x64)
     - x 1.1 to 81.0, y 11.9 to 53.9 and 71.1 to 113.1
     - lower left of the elbow, the one place far from both PCS edges, below the transmit scheduler that their
       steps feed. Register traffic reaches them on ``clk_quarter``, which has time for it
   * - transmit descriptors (2 register files)
     - x 85.3 to 112.9, y 71.1 to 104.7
     - at the end of the upper script row, under the descriptor logic of the send queue, with a 10.8 um channel
       because their pins stand twice as dense. They stood at the end of bank 0's row until the run record
       *Routing overflow and violations*, where they blocked M1 to M4 in the only column that crosses into the left
       arm
   * - receive descriptors (2 register files)
     - x 138.4 to 166.0, y 11.9 to 45.5
     - left end of the bottom row, under the notch corner, next to the analyzer read side in the lower elbow
   * - receive buffer, banks 0 and 1 (8 x 256x128)
     - x 170.3 to 334.5, y 11.9 to 95.9
     - one row under the receive path, with the staging above it and the analyzer pins below it
   * - capture buffer (4 x 256x128)
     - x 343.9 to 423.8, y 11.9 to 95.9
     - right end of the bottom arm, beside the readout pins on the short right edge

The bottom row stands 10.8 um above the core's lower edge, as does the lower script row. The strip under them holds
the generator's and analyzer's boundary registers next to their pins. Rows of cells in a halo are removed, and so
are row pieces under 14 um, which would get no tap cell.

Data flow across the L
~~~~~~~~~~~~~~~~~~~~~~

The placement of full pass 5 (its clock tree database) puts the units as follows.

* Receive. The port registers lie in a band just under the notch's lower edge (y 177 to 187 um). The split queue
  and delineation fill the bottom arm's upper half, with the CRC engine at its right end (x 346 to 415 um). The
  staging's half-word registers lie between them and the receive buffer row (y 98 to 161 um), and the rows go
  down into the macros. The analyzer side reads rows from the macros straight into the analyzer's boundary
  registers on the strip under them (y 1 to 9 um), above the analyzer pins. The receive data never crosses the
  elbow.
* Transmit. The generator's words enter on the bottom edge left of x = 123 um, and the generator's boundary
  registers sit on the strip and between the script rows. The words then cross the elbow to the transmit buffer's
  write ports in the left arm. The quarter rows read from the buffer go into the pool in the row gap and under
  bank 0 (y 133 to 321 um), the send queue and scheduler sit in the elbow above the script rows, and the beat
  assembly, the CRC engine (at the top, y 316 to 374 um) and the fixed stages fill the column along the notch's
  left edge, ending at the transmit pins.

Both CRC engines therefore sit by the notch, each next to its own PCS edge, and the buffers fill the arms.

Half-to-link buses
~~~~~~~~~~~~~~~~~~

Each buffer meets its half-rate port on a 1024-bit bus. The transmit bus runs from the generator port's second
``clk_half`` stage, through the odd lanes' half swap, into the transmit buffer's write data, and is captured by the
macros at the link edge that follows the half edge, one link cycle later (see `Clocking`_). Of the 475 ps that
`Link cycle budget`_ leaves for a crossing, the macros' setup takes 30 ps more than a register's, so about 445 ps
remain for the half swap and the wire.

The second stage was meant to stand beside the transmit buffer, so that the crossing of the elbow would be half to
half with a full half period and the half-to-link hop would stay local. The placer has no region for it, and in
full pass 5 it left 875 of the 1,024 data bits below y = 75 um, next to the first stage. The one-cycle hop then
carries the crossing, over 190 to 370 um. The flow's report of full pass 5 gives the ``clk_half`` to
``clk_link`` paths (2,473, this bus among them) -32.1 ps placed and +2.7 ps routed, before the ECO stage. The
receive bus, from the receive buffer's macros into the analyzer's boundary registers on ``clk_half``, stays under
the row, and the ``clk_link`` to ``clk_half`` paths met by 14.3 ps after routing.

Pins
~~~~

flow/pins.tcl places the PCS pins itself, in order and on the layer's tracks, because the pin placer serves
only the die edges. It keeps the bytes together: the eight data bits of byte ``k`` and then its control
flag, so that each byte reaches its granule's logic without crossing the others. The pin placer puts the other
ports in the regions below. The counts are those of full pass 5 (3,943 pins).

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layers
     - span (um)
     - pins
   * - notch, lower inner edge (y = 188.1)
     - ``clk_link`` at the corner, ``pcs_rx_valid``, ``pcs_rx_data`` and ``pcs_rx_ctrl`` by byte
     - M5
     - x 139.7 to 416.7
     - 578, one every 10 M5 tracks (0.48 um)
   * - notch, left inner edge (x = 138.4)
     - ``pcs_tx_req``, ``pcs_tx_valid``, ``pcs_tx_data`` and ``pcs_tx_ctrl`` by byte
     - M4
     - y 189.3 to 355.5
     - 578, one every 6 M4 tracks (0.288 um)
   * - bottom edge, left of x = 123.0
     - ``gen_*``
     - M5, M7
     - x 1.2 to 122.9
     - 1,105
   * - bottom edge, right of x = 123.0
     - ``ana_*``
     - M5, M7
     - x 169.2 to 372.6
     - 1,290
   * - right edge of the bottom arm (y < 188.1)
     - ``cap_*``, ``reg_*``, ``div_*``, ``scan_*``, ``clk_reg``, ``rst_link_n``, ``rst_reg_n``
     - M4, M6
     - y 1.2 to 188.1
     - 392

No pin is placed on the left edge, the top edge or the notch's outer edges. A notch pin is 0.3 um long and ends on
the notch edge. Every routing layer is blocked over the notch from its edges, so that the neighbour in the notch
sees an L. Only the pin layer of each edge is blocked from 0.5 um inside it, which keeps the pins' spacing to
the keep-out. With that gap on every layer, the router had run wires of 217 nets inside the notch along both
edges.

Power grid
~~~~~~~~~~

flow/grid.tcl builds the grid below. The supply enters on the M9 straps, where the chip's grid meets the block, and
signals keep to M1 through M7.

.. list-table::
   :header-rows: 1

   * - layer
     - shape
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails on every row
     - 0.018
     - row height
   * - M5
     - straps, a VDD and VSS pair
     - 0.12
     - 5.4
   * - M5 over the memories
     - straps onto the macros' M4 supply bars
     - 0.12
     - 2.7
   * - M6
     - straps
     - 0.288
     - 5.4
   * - M7
     - short straps under the M9 straps, joining M6 to M8
     - 0.544
     - 12.5
   * - M8, M9
     - mesh
     - 1.6
     - 12.5

Two pitches are set by the static drop. At the core pitch of 5.4 um the register files (8.36 um wide) met only two
M5 straps, and full pass 3's transmit descriptor file read 4.1% of drop, so the memories' straps stand at half that
pitch. The mesh at 12.5 um comes from a rebuild of full pass 3's routed grid with the sign-off's layer resistances
and cell powers, which dropped 19 mV at worst against 36 mV as built. The sign-off's ir check on full pass 4, whose
grid is the one above, read 1.84% on VDD (11.6 mV) and 1.64% on VSS (10.3 mV) against the 3% limit, with the
specification's macro powers (92 mW of the block's 375 mW in that run), where full pass 3 had read 4.08% and
4.39%.

Clock trees
~~~~~~~~~~~

``clk_link`` enters at the notch corner, where the two PCS edges and the two arms meet. flow/macros.tcl holds the
root cells of `Clocking`_ (the scan clock select, the link root buffer and the two divider gates) in a region of
8 um at the inner corner of the core, so that the three trees start from one point. From there the farthest sink,
in the lower right corner of the bottom arm, is about 470 um away along x and y, and the top of the left arm about
330 um.

flow/cts.tcl builds ``clk_link``, ``clk_half`` and ``clk_quarter`` in one run from the scan clock select, with the
divided clocks behind their gates at the root, so the tree builder balances the three against each other as
`Clocking`_ asks. The trees use SLVT buffers, because in LVT the
link tree came to 403 ps of insertion. The memories' clock pins are taken off before the build and hung back on a
register tree net afterwards, chosen so that each memory's edge comes about 25 ps ahead of the registers that drive
it (the memories' input hold) and never more than 20 ps ahead of its domain's latest register.

``clk_reg`` gets a tree of its own from its pin on the short right edge. It is asynchronous to the other three and is
not balanced against them. In shift mode the register port's clock select takes ``scan_clk`` from the link tree net
that brings the edge to the register tree's sinks when the link tree's sinks see it, so that the shift-mode trees
stay balanced too.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion (ps)
     - skew (ps)
     - limit (ps)
   * - ``clk_link``, SS
     - 365.9
     - 40.8
     - 380 and 60
   * - ``clk_half``, SS
     - 337.1
     - 36.6
     - 450 and 60
   * - ``clk_quarter``, SS
     - 340.4
     - 36.3
     - 450 and 60
   * - ``clk_link``, FF
     - 247.9
     - 45.3
     - 380 and 60
   * - worst crossing, SS (``clk_half`` to ``clk_link``)
     -
     - 55.8
     - 60
   * - worst crossing, FF
     -
     - 53.5
     - 60

The figures are full pass 5's, after the clock tree, from ``make check-clocks``.
