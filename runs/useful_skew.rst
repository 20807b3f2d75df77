Useful skew in the ECO stage
============================

The sign-off's slack check on the release 1.1 layout fails setup at SS by 13.8 ps, on paths from the transmit
walk's read pointers to the assembly's placed beat:

::

    fail setup/func/SS: -0.01381 ns, u_txbuf/u_send/read_pointer[14]$_SDFFE_PP0P_/QN to
        u_tx/u_assemble/beat_placed[452]$_DFF_P_/D; 85 of 104061 endpoints miss, by 0.4028 ns in all

The path's launch clock reaches ``read_pointer[14]`` at 378.2 ps, behind two leaf buffers, and its capture
clock reaches ``beat_placed[452]`` at 311.3 ps, so the path loses 66.9 ps to skew, of which the common path
credit gives back 22.9 ps. The five worst ends lose 65.6 to 69.9 ps the same way. In the flow's own timing of full
pass 6's final layout, the 263 failing ends are launched by only 11 registers, four of them the walk's read
pointers, and each of those has 12 to 43 ps of setup slack at its own data input. Moving their clocks earlier,
and the capturing registers' clocks later, trades that slack against the failing paths.

Method
------

A section of the ECO stage, ahead of its repairs, moves the clock pin of each register at either end of a failing
path to a nearby net of the same tree (within 40 um): a launching register to the input net of its leaf buffer,
a sibling leaf, or a leaf of the next branch up, and a capturing register to a sibling leaf. Only nets driven by
plain buffers are tried, so no clock gate is passed by. Each move is timed in all four scenes and undone unless it
lowers the total negative slack without making the worst slack worse and keeps hold at every pin of the register.
The new pin has no extracted wire until the stage routes it, so a launch slack is taken 5 ps short. Three rounds
run while setup misses. The moved nets are routed again with the repairs' changes.

Run
---

We applied ``runs/useful_skew.patch`` (written by ``git diff`` of ``flow/eco.tcl``) to a checkout of main and
ran the ECO stage alone at four threads on full pass 6's routed database, which release 1.1 rebuilt unchanged.
It took 54 minutes, 40 of them in the moves. It is not in main: there was no time left in this pass for the test
command on it, and the flow's own figure for the stage without it comes from eight threads.

.. list-table:: ECO stage on the same routed database (flow's timing, SS setup, FF hold)
   :header-rows: 1

   * - ECO stage
     - before repair (ps)
     - registers moved
     - after repair, WNS / TNS (ps)
     - hold (ps)
     - router violations at the end
   * - main (full pass 6 and release 1.1, eight threads)
     - -32.2
     - none
     - -21.08 / -1,719
     - +9.95
     - 0
   * - with useful skew (four threads)
     - -32.2
     - 135 (138 moves: 121, 16 and 1 in three rounds)
     - -8.81 / -84
     - +9.98
     - 0

The moves alone, before repair, took the worst slack from -32.2 to -24.2 ps and the total negative slack from -1,932
ps after the first move to -201 ps after the last. The worst stayed at -24.2 ps through the rounds, on an end whose
registers found no net that kept hold. The repairs and the extracted rounds then reached -8.81 ps (29 ends miss). A
trial of the moves alone on the final layout of full pass 6 (-21.0 ps) reached -12.8 ps with 112 moves and left
three shift-mode hold misses of up to -1.2 ps at scan inputs next to moved registers. In the whole stage, hold
ended at +9.98 ps after its repair.

Second trial
------------

The section went into main's ECO stage at b60799e with two changes, and was taken out again at c51e53f; it is kept as
``runs/useful_skew_2.patch`` (``git diff`` of ``flow/eco.tcl`` from 79979e1 to b60799e). A register that was tried in a round and not moved is not
tried again in a later one, which had found no move for it before. And a capturing ``clk_link`` register that still
misses after the moves may be put behind a clock buffer of its own (a group of one leaf's failing registers takes
one buffer, of the tree's three buffer sizes the best, placed at their centre), on the same terms as a move (total
negative slack lower, worst slack no worse, hold kept with the same allowance) and with its clock arrival no later
than the latest ``clk_link`` arrival of the tree less the allowance, so that neither the tree's insertion delay nor
its skew grows.

We ran it on a checkout of main at b60799e, at the flow's eight threads, from release 1.1's routed database (the
same as full pass 6's), beside the release's sign-off. The ECO stage took 81 minutes, most of them in the moves.
The rounds found 318, 62 and 42 failing ends and moved registers 121, 16 and 0 times (134 registers); the capture
delay then found 42 failing ends on 30 leaf nets and kept 18 buffers. Before the repairs the worst slack read
-24.2 ps after the moves and -7.2 ps after the capture delay, both on estimated wires at the moved pins.

.. list-table:: ECO stage on the same routed database, eight threads (flow's timing, SS setup, FF hold)
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
   * - routed, before repair
     - -32.2
     - 
   * - after moves and capture delay (moved pins not yet routed)
     - -7.2
     - -32.7
   * - after the first repair (not yet routed)
     - -3.4
     - -5.3
   * - routed and extracted
     - -16.0
     - -690.1
   * - after the repair on extracted wires
     - -11.3
     - -197.8
   * - final layout (``finish``)
     - -11.41
     - -202.5

Hold ended at +9.98 ps, the router left no violation, and the final checks found no antenna violation. The routing
of the moved pins and the new buffers took 12.6 ps back: the moves are judged with a flat 5 ps allowance for wire
that is not yet there, which is too little on the leaf nets that took many pins. The worst end is again a placed beat
(``u_tx/u_assemble/beat_placed[421]``), launched by ``u_txbuf/u_send/read_pointer[12]`` at 370.8 ps behind two
leaf buffers in series, and captured at 320.8 ps on a leaf (``clknet_leaf_1611``) that its moves gave 14 loads and a
47.5 ps slew. The launching register found no earlier net that kept hold.

The sign-off's slack check alone (``signoff run signoff/llx_port.toml --only slack``) on the second trial's final
layout passed 38 of its 39 items::

    OPEN  slack        38 of 39 items passed, 5916 s
            fail setup/func/SS: -0.006175 ns (at least 0), u_txbuf/u_send/read_pointer[12]$_SDFFE_PP0P_/QN to
            u_tx/u_assemble/beat_placed[421]$_DFF_P_/D; 10 of 104061 endpoints miss, by 0.03533 ns in all
    figures: period_ns=0.7407 setup_slack_ns=-0.006175 hold_slack_ns=0.009717

against -13.8 ps at 85 endpoints (-0.403 ns) on the same layout before useful skew, in the release 1.1 run.

The project's clock report on the second trial's ECO stage (extracted) reads, at SS, against full pass 6:

.. list-table::
   :header-rows: 1

   * - limit
     - full pass 6
     - second trial
   * - ``clk_link`` insertion, 380 ps
     - 380.1
     - 381.9
   * - ``clk_link`` skew, 60 ps
     - 68.7
     - 72.3 (farthest ``u_tx/u_assemble/beat_placed[174]``)
   * - half to link crossing, 60 ps
     - 66.9
     - 65.1

The moves are useful skew, and they widen the spread of ``clk_link`` arrivals that the clock limits measure; all
three stay over their limits, as they were. At FF every limit is met (``clk_link`` 249.2 and 46.6 ps).

Against the first trial (-8.81 ps at four threads, moves alone) this one ends 2.6 ps worse. The two differ both in
thread count and in the capture delay, and the run that would part them (moves alone at eight threads) was not
made.

Not in main
-----------

The second trial's ECO stage took 81 minutes, most of them in the moves, against 27 for the stage without them in
the release run beside it. The test command from a clean build (on e6a5656, alone on the machine but for the slack
check) reached the end of routing in 50 minutes; with the moves, the final layout, the final equivalence check and
the scan shift after them it would come near its 180-minute limit, so the section is not in main. A faster search (fewer candidates a register, timing only the
pins that a move changes) comes first.

Not checked
-----------

* The first trial's figures come from four threads, not the flow's pinned eight.
* The sign-off's constraint and clock checks have not seen this layout.
* Setup still misses. Judging moves with each moved pin routed, or with the leaf's new load estimated, and
  combining with the build for speed of timing pass 4, were not tried.
