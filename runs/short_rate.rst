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

Open
----

A single lane cannot pair, because the lane whose pair is being handed over sits out the next pick, and two lanes
pair only on alternate turns. Picking such a lane again needs the buffer to show its third and fourth packets (a
descriptor prefetch of five and two fetches a cycle for one lane, with entries 31 and 32 in the same file), a credit
flag for four packets of the longest length and engine compares that move on by three or four. At three slots
26-byte packets, below the required 32 bytes, read 87.6% (``rate26``), because a beat then needs three new packets
and the planner starts two. Timing and size at two and three slots were not examined.

``pair_lanes.patch`` (``git apply`` at 6b0fb69, outside the build and CI) tries the one- and two-lane case. Each lane
keeps six descriptors at two and three slots and shows four; a file with no read of its own reads the entry after
the other file's read for the same lane, unless the two lie in one file; and a lane whose offer is being taken is
judged by the packet after that offer, going again single or as a pair with credit for four packets of the longest
length (260 blocks). Synthesis at one slot stays byte for byte the same. The testbench at three slots then passes
``lanes`` at full rate for one and two lanes, but ``workload`` falls to 99.98% at seed 1 (99.94% at seed 2 and
99.97% at seed 4). The deeper prefetch alone costs seed 2 its 0.06%, and picking the taken lane again costs seeds
1 and 4 theirs; favouring lanes that hold fewer than three descriptors in the reads, or allowing the new pick only
with two lanes or fewer ready, did not change either figure. Five descriptors a lane gave one lane 11.67 granules a
cycle in the transmit buffer bench, where 12.44 are needed. The patch is kept out of main until ``workload`` holds
full rate with it.
