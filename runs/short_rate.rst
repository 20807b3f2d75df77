Short packets at two and three slots
====================================

At two and three CRC slots the block must carry 34-byte packets at full rate. Back to back they put three
packets' stored granules and two ends in one beat, and they need 1.78 packet hand-overs a link cycle. Before this
work the transmit path bench's ``rate34`` read 56.4% and the testbench built at three slots read 58.48% in
``workload``, one packet a beat. None of the changes below acts at one slot: synthesis at one slot gave a netlist
byte for byte the same as full pass 9's after each step, so main's layout stands.

Third window and three packets a beat
-------------------------------------

The buffer's take got a third send window, so that a take can end the stored parts of the head and the packet after
it, and the plan places three packets' stored granules and two stored ends in a beat. Bursts of 34-byte packets
after a request gap, with the packet list full, then ran at full rate (``burst34``, 57.81% before), but the steady
rate stayed at one packet a beat, because the scheduler, the descriptor queues, the send queue and the plan's packet
list each hand over one packet a link cycle.

Pair hand-over
--------------

A lane's turn may now hand over its head and the packet behind it together, when both are complete, its credit holds
two packets of the longest length, no script engine looks at the lane, its last offer is not being taken, and the
packet list and send queue have room for two. The descriptor queues pop both and place the second where a hand-over
a cycle later would, and the send queue and packet list take two entries a cycle. The unit benches then read full
rate: ``rate34`` 100% at two and three slots, and 12.444 granules and 1.778 hand-overs a cycle in the transmit
buffer bench with pairs offered at every pick.

The testbench at three slots read 94.48% in ``workload``. Counters in a copy of the testbench (seed 1, 4,000
cycles) gave 3,796 hand-overs, 2,761 of them pairs; the packet list held 12 to 15 packets at almost every planned
beat, yet 1,239 beats started fewer than two packets while they waited for the first packet's granules. The single
hand-overs among the pairs, mostly while the packet list had room for one only, leave each lane at its own distance
from the others in the macros, so a round no longer spreads over the eight macros in turn. The walk of seven packets
was full in 83% of cycles and read 5.74 quarters a read slot where 6.22 are needed, while half of the send queue held
packets already read. The buffer bench, which had offered a pair at every pick, gave 92.5% with one hand-over in ten
single. At two and three slots the send queue and packet list now hold 32 packets and the walk covers eleven.

.. list-table::
   :header-rows: 1

   * - testbench run at three slots, seed 1
     - before
     - pairs, walk of seven
     - queues of 32, walk of eleven
   * - ``workload``
     - 58.48%
     - 94.48%
     - 100%
   * - ``stress``, lanes rotating
     - 58.29%
     - 93.96%
     - 100%
   * - ``backpressure``, lane 0 without credit
     - 57.81%
     - 99.41%
     - 100%
   * - ``lanes``, single lane
     - 58.78%
     - 58.78%
     - 58.78%
   * - ``lanes``, two lanes
     - not reached
     - not reached
     - 86.17%

The test command passed on a clean checkout of 6b0fb69 in 51 minutes with the same synthesized netlist and final
slack as full pass 9. At two slots the last column reads the same, and ``workload``, ``stress`` and ``backpressure`` also ran at full rate
at seeds 2 to 4 at both slot counts. Every other run of the sign-off's list passes at two and three slots, and all
twelve pass at one.

One and two lanes
-----------------

A single lane could not pair, because the lane whose pair was being handed over sat out the next pick, and two lanes
paired only on alternate turns: the testbench at three slots read 58.78% from a single lane and 86.17% from two in
``lanes``. At two and three slots each lane now keeps six descriptors and shows the scheduler four, a descriptor
file with no read of its own reads the entry after the other file's read for the same lane (unless both lie in one
file), and a lane whose offer is being taken is judged by the packet after that offer, going again single or as a
pair with credit for four packets of the longest length (260 blocks). The transmit path bench's ``rate34_one`` and
``rate34_two`` and the transmit buffer bench's ``PAIRS_34_ONE`` and ``PAIRS_34_TWO`` run at full rate.

With the buffer's six quarters a macro this cost ``workload`` at three slots 0.02%, 0.06%, 0.04% and 0.03% of its
granules at seeds 1 to 4 (full rate at 5 and 6). A monitor on the take in a copy of the testbench (seeds 1, 2 and 4) found no cut: each short beat
was one in which the planner started no packet while the packet list held 28 or 29, because the buffer did not yet
hold enough of the next packet's granules. The deeper prefetch and the new picks change the order of the lanes in
the send queue, and the read side had no margin for it. Allowing the new picks only while two lanes or fewer were
ready did not change the figures.

Pools at two and three slots
----------------------------

Mixed 34 to 306-byte packets on eight backlogged lanes, the testbench's ``mixed_rate`` now running from the
shortest full-rate length, read 99.91%, 100%, 99.99% and 99.995% at seeds 1 to 4 on main's RTL at three slots. The
transmit buffer bench's new ``PAIRS_MIXED_FULL`` (34 to 306 bytes, a pair at every pick that allows one, 20,000
cycles) waited 5, 7, 10, 10, 6, 8, 4 and 8 times at seeds 1 to 8 with six quarters a macro and never with eight.
Longer runs of the bench, 60,000 cycles a seed on the RTL with the one- and two-lane picks:

.. list-table::
   :header-rows: 1

   * - run, three slots
     - eight quarters a macro
     - ten quarters a macro
   * - 34 to 306 bytes with pairs, seeds 1 to 48
     - 1 wait
     - none
   * - 34 to 306 bytes, singles only, seeds 1 to 24
     - 16 waits
     - none
   * - 66 to 306 bytes with pairs, seeds 1 to 24
     - none
     - none

At two slots the first run also shows no wait over seeds 1 to 24 with ten. The pools therefore hold ten quarters a
macro at two and three slots (package function ``pool_depth``), and six at one, where eight did not route (full pass
8). Synthesis at three slots gave 2,152 more flip-flops for eight quarters than for six; ten add about as many
again, and no synthesis was run at ten. Synthesis at one slot gave full pass 9's netlist byte for byte, so main's
layout stands.

The testbench built at three slots then passed all twelve runs of the sign-off's list and ``mixed_rate`` at seeds 1
and 2, and ``workload``, ``lanes``, ``stress``, ``backpressure`` and ``mixed_rate`` at seeds 3 to 8, with full rate in
each rate check. Built at two slots it passed the twelve and ``mixed_rate`` at seed 1, and ``workload``, ``lanes`` and
``mixed_rate`` at seeds 2 to 4:

.. list-table::
   :header-rows: 1

   * - testbench run at three slots, seed 1
     - main before
     - one- and two-lane picks with ten quarters a macro
   * - ``workload``
     - 100%
     - 100% (seeds 1 to 8)
   * - ``lanes``, single lane
     - 58.78%
     - 100%
   * - ``lanes``, two lanes
     - 86.17%
     - 100%
   * - ``mixed_rate``, 34 to 306 bytes
     - 99.91%
     - 100% (seeds 1 to 8)

Open
----

At three slots 26-byte packets, below the required 32 bytes, read 87.6% (``rate26``), because a beat then needs three
new packets and the planner starts two. Timing and size at two and three slots were not examined. At one slot mixed
66 to 306-byte packets still read 99.91% (``runs/shared_pool.rst``).
