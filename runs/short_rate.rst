Short packets at two and three CRC slots
========================================

At two and three slots the block must carry 34-byte packets at full rate, and back-to-back they put three packets'
stored granules and two ends in one beat. The transmit path bench's ``rate34`` and ``rate26`` runs read 56.4% and
43.8% of the granules, one packet a beat. ``short_rate.patch`` (seven commits, ``git am`` at 9901576) takes the
part of the mend that lies in the transmit buffer and the plan:

- the buffer's take gets a third send window at two and three slots, so that a take can end the stored parts of the
  head and the packet after it;
- the plan and the take place three packets' stored granules and two stored ends in a beat, and the assembly takes
  the third window through the port;
- the transmit path bench gets burst cases, eight beats after a 100-cycle request gap while the packet list is full,
  and the transmit buffer bench 17 scenarios at three slots.

Results of its unit benches, run on its own branch:

.. list-table::
   :header-rows: 1

   * - case
     - before
     - with the patch
   * - ``burst34``, two and three slots
     - 57.81%
     - 100%
   * - ``burst26_two_ends``, two slots
     - 45.31%
     - passes at its bar
   * - ``rate34``, two and three slots
     - 56.4%
     - 56.35%
   * - ``rate26``, three slots
     - 43.8%
     - 43.85%

The steady-state rate does not move, because the scheduler hands over one packet a link cycle, and so do the
descriptor queues, the send queue and the plan's packet list. Full rate at 34 bytes needs 1.78 packets a cycle, so
the rest of the mend is two hand-overs a cycle through that chain. ``rate26`` at three slots needs 2.29 packets a
cycle and three new packets in a beat, more than the generator port's two descriptors a link cycle can feed.

The patch does not change the logic at one slot: a Yosys census of ``llx_tx_path`` and ``llx_txbuf`` at one slot
before and after is the same, and a Yosys equivalence proof of each (``equiv_induct``, macros cut out as ports)
passed. After technology mapping the cell counts differ by 79 and 171 cells in 61,000 and 86,000, so applying it
changes the synthesized netlist and needs a new layout. It is therefore kept out of main until the scheduler part
is done, and both can go into one layout. On main it conflicts only in ``tests/unit/txbuf/Makefile`` (the listed
misses of the pools) and in the README. Its unit benches passed at one, two and three slots, its mutants were
caught, and the top-level testbench's twelve sign-off runs passed at one slot. At three slots the timing of the
third window, a 16-way rotator and a multiplexer level after the take, was not examined.
