Second setup pass on the link clock: the transmit buffer
========================================================

The transmit buffer's send queue holds the packets handed over by the scheduler, walks the next five packets whose
quarters are not all read to issue the macro reads, and counts the granules present for the transmit path's take.
The take comes back late in the same cycle and retires quarters from the pools and packets from the queue. Since the
first setup pass (Placed setup pass on the link clock) the buffer reads further ahead for lanes a packet apart: a
send queue of 16 packets, a walk of five and pools of five quarters, with a ready flag that sees the take. Each round was judged
each round, as before, by setup slack at SS after placement (``make place``), at 4 threads. No timing exception was
added.

Causes
------

A placed run of main at 2d707c4, whose RTL and synthesis script are those of the branch base, gave -289.9 ps and
-195,177 ps on the link clock. Synthesis estimated that the clock was missed by 504 ps and took it as out of reach.
Every path under -200 ps lay in the send queue or started there:

.. list-table:: Worst path groups of the placed run before this pass
   :header-rows: 1

   * - slack (ps)
     - endpoints
     - from
     - to
   * - -289.9
     - 24
     - ``u_send/issued_position``
     - ``u_send/read_pointer``
   * - -274.0
     - 27
     - ``u_tx/u_sched/offer_lane``
     - ``u_send/run``
   * - -273.9
     - 41
     - ``u_send/walk``
     - ``u_send/run``
   * - -261.9
     - 175
     - ``u_send/run``
     - ``u_send/run``
   * - -261.3
     - 24
     - ``u_send/issued_position``
     - ``u_send/held``
   * - -260.2
     - 52
     - ``u_send/issued_position``
     - ``u_tx/u_plan/ahead``
   * - -212.5
     - 346
     - ``u_send/read_pointer``
     - ``u_tx/u_assemble/beat_placed``

The granules present were the difference of two position registers, so the count that the take stage compares
left a subtractor, and the take came back at about 395 ps. From there the send queue compared it with the head's
granules left on 11 bits, added it to the head position, took off the pool's first quarter with a clamp, shifted a
mask of macros, added the two packets' pops and stepped a pointer modulo five.

A packet entering the walk stepped its row twice in series, each step taking the region base and size through
the packet's lane and adding them, and found its quarters left and granules before its first quarter with 11- and
12-bit subtractions. The handed-over packet reached the walk through the same chain after the scheduler's lane had
chosen its descriptor, cursor and region and the cursor had been rounded, stepped and added to the region base.

The windows chose each pool quarter through a three-bit head entry, stepped by one for the second packet and
decoded, and the second packet's rank compared the entry's owner with the head place plus one.

Fixes
-----

* The granules present have their own register. For each macro the take that passes its quarter is formed from
  registers: 4 (d + 1) plus four for a rest in the lane register, less the head position's low bits, for the quarter
  d macros on from the head's first pool quarter, and the same from the second packet's offset plus the head's
  granules left. The late take meets 6- and 7-bit compares, and the pool count and read pointer select among values
  formed beforehand. The next head position, its granules left and the last quarters of the packets that can become
  head are formed before the advance.
* The first quarter of a packet lies at most one on from the quarter of its offset, so its quarters left and the
  granules before it come from the offset's low bits. The last two rows of each region are registers, so a row step
  is a compare with a flip-flop beside an increment, and two rows on are found at once. Each lane's rounded start and
  first row are formed in the descriptor queues before the lane choice.
* The pool's head entries are one-hot, so the step for the second packet is a rotation and the choice an AND-OR,
  and the place after the head has its own register.
* The walk's count of quarters read in turn has no cap, since quarters read never lie past a packet's last one. The
  lengths of the packets that leave the walk are summed as a tree, and the granules present ahead take off the head's
  counted granules before its reach is known.

Checks
------

Every send queue output was compared cycle by cycle after reset with the RTL of the branch base in the 19 scenarios
of the transmit buffer unit bench at seeds 1 to 3 (57 runs), with the bench's own stream checks on. The outputs were
the same in every round except the head entries, whose coding changed, and the copy quarter while no copy is made.
In the last round the unit bench passed all 19 scenarios with the same figures as before, the top-level bench passed
all 17 items (``signoff run ... --only bench``, transmit and receive rate 100%), and ``make reset-check`` passed and
failed without the sync as it must. The stream leaves the buffer in the same cycle as before, so the transmit latency
of the specification's Transmit path section holds.

Results
-------

.. list-table:: Placed setup at SS, worst and total negative slack in ps
   :header-rows: 1

   * - class
     - before
     - round 1
     - round 2
     - round 3
     - round 4
   * - ``clk_link`` to ``clk_link``
     - -289.9 / -195,177
     - -104.5 / -20,754
     - -90.7 / -9,779
     - -93.8 / -6,852
     - -76.4 / -882
   * - ``clk_half`` to ``clk_link``
     - -197.6 / -1,797
     - +10.9
     - -54.6 / -246
     - -34.3 / -72
     - -33.0 / -47
   * - ``clk_quarter`` to ``clk_link``
     - -102.2 / -102
     - +43.3
     - +42.4
     - +12.6
     - +22.8
   * - memory writes
     - -197.6 / -3,774
     - -50.2 / -50
     - -54.6 / -295
     - -93.8 / -725
     - -76.4 / -178
   * - failing link endpoints
     - 1,558
     - 763
     - 392
     - 542
     - 116
   * - cells after synthesis
     - 192,106
     - 194,655
     - 196,161
     - 197,227
     - 197,908
   * - synthesis's miss of the clock
     - 504 ps
     - 345 ps
     - 213 ps
     - 204 ps
     - 192 ps

Each round is a ``make place`` run of the branch. Round 1 (e80c390) holds the take, the present register and the
walk entry. Round 2 (616661d) adds the lanes' starts, the one-hot head entries and the walk's sums, and round 3
(dfc28a5) the registered region ends with the lane's first row summed beside its step. Round 4 (e2bd4ac) takes the
eight adders of the lane's first row back out.

Between rounds 3 and 4 the transmit buffer lost 282 cells, yet the block gained 681 and placement ended with an
eighth of the negative slack. The placed figures of one round are good to a few tens of ps and the cell
counts to about 1,000 cells.

The cell count missed the bound of about 2%: it grew by 5,802 cells (3.0%). The transmit buffer grew by 3,661
(7.9% of the unit, 1.9% of the block), 1,842 of them in round 1 and 1,318 in round 2. The other 2,141 came from units whose RTL did not change (``u_rx`` +701, ``u_rxbuf`` +723, ``u_tx`` +702),
which synthesis builds larger now that it aims at a clock missed by 192 ps instead of 504 ps. Round 2 stood at 2.1%,
with -90.7 ps and -9,779 ps on the link clock. The placed SLVT share went from 13.9% to 19.5%, within the 32% allowed.

What is left
------------

After round 4, 116 link endpoints fail, and no path between registers misses by more than 40 ps:

.. code-block:: text

   -76.4    u_txbuf/u_send/run                ->  u_txbuf/u_mem_b1_1/u_macro/addr_in
   -38.3    u_txbuf/u_send/run                ->  u_txbuf/u_send/left_gain
   -24.2    u_txbuf/u_queues/current_open     ->  u_txbuf/u_queues/current_open
   -21.3    u_txbuf/u_send/run                ->  u_tx/u_plan/ahead
   -19.2    u_txbuf/u_queues/cursor_row       ->  u_txbuf/u_queues/cursor_row
   -14.6    u_tx/u_plan/plan_granules         ->  u_tx/u_plan/ahead
    -9.8    u_txbuf/u_queues/cursor_row       ->  u_txbuf/u_send/run

The worst path is the read row of a macro: the walk chooses, for each macro, the row of the first packet that holds
a quarter there, and the read slot's address mux then drives a long wire to the macro pin (about 115 ps in its last
inverter in round 3). A registered row for each macro would have to be formed a cycle ahead from the walk's next
state, which is the deepest logic left in the buffer. The walk's read slot itself (the capture flags, room, reads
issued, quarters in turn, the walk's step and the packets that leave) is the other long loop, at -54.3 ps in round 3
and met in round 4. The take's paths into the pool counts and pointers miss by 2 ps at most, and the hand-over from
the scheduler's offer into the walk is met.

The unit bench's fault runs still fail where they must. The clock tree, routing, sign-off timing and the equivalence
check were not run in this pass. The commit that made the head entries one-hot was benched only together with the
walk changes after it.
