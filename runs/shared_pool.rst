Shared pool entries in the transmit buffer
==========================================

At one CRC slot, with every lane backlogged and a beat requested every cycle, mixed 66 to 306-byte packets leave at
99.91% of the granules (the testbench's ``mixed_rate``, seed 1). We traced the short beats in the staging model
(``tests/unit/txbuf/staging_model.py``, seeds 1 to 8, 3,000 cycles each) before changing the RTL.

Cause
-----

Each short beat follows one macro that read in every read slot for 7 to 44 slots in a row, starting with its pool
full at six quarters. The packets of those rounds each have most of their quarters on that macro, because several
of them start near it, and they need about 0.7 quarters a cycle from it against 0.5 read slots. The macro's read
order played no part. A bound in which every macro reads its quarters in send order whenever its pool has room,
with no walk limit at all, still leaves 23 late cycles at six quarters a macro, 1 at seven and none at eight. Read
orders, reading ahead on idle macros and per-lane or per-row rotations of the write side were therefore set aside
(the rotations made it worse: 28 and 816 waits against 31).

Trial
-----

The two macros of one quarter position (quarter q in bank 0 and bank 1) are four macros apart in a lane's turn, so
their surges seldom overlap. ``shared_pool.patch`` (five commits, ``git am`` at 644255f, outside the build and CI)
keeps six entries a macro and adds two entries shared by each such pair, which a macro takes only while its own six
are held, in read order behind them. The model first gave no wait with two shared entries, but it freed a shared
entry as soon as its macro fell back to six, while the hardware holds the quarter there until the take passes it.
Counted as the hardware holds it, the model needs three.

Waits of the transmit buffer bench for 66 to 306-byte packets on eight lanes (``MIXED_FULL_8``), seeds 1 to 8:

.. list-table::
   :header-rows: 1

   * - pools
     - waits by seed
     - total
   * - six a macro (main)
     - 38 51 41 37 22 45 52 34
     - 320
   * - six and two shared a pair (the patch)
     - 1 2 2 1 2 1 3 0
     - 12
   * - six and three shared
     - 1 0 2 4 0 0 2 1
     - 10
   * - six and four shared
     - 0 0 1 0 0 0 0 0
     - 1
   * - seven a macro
     - 5 0 0 4 0 1 0 0
     - 10
   * - eight a macro
     - all 0
     - 0

Synthesis at one slot with the patch gave 230,600 cells (224,607 on main), 6,755 more in the transmit buffer and
1,400 more flip-flops, where eight quarters a macro add about 2,100 flip-flops. Its synthesized timing was not
worse than main's beyond synthesis' own spread of about 70 ps from run to run.

Outcome
-------

Two shared entries leave the take short once at seed 1, so ``MIXED_FULL_8`` still fails, and the cost is two thirds
of eight quarters a macro, which did not route in the left arm (full pass 8). Main keeps six quarters a macro and the
listed miss. Neither the patch's placement nor its routing was run, and the top testbench's ``mixed_rate`` was not
run on it.
