Fourth setup pass on the link clock: the synthesis estimate
===========================================================

The routed layout of full pass 6 (ad4d19e) misses setup at SS on the link clock by 21.1 ps after the ECO stage,
and its placement by 70.9 ps. Synthesis ends every run of that RTL with the link clock out of reach by 175 ps,
by its own estimate of the layout, and then lets every other path of the clock miss by as much. This pass had
synthesis write that estimate with its paths, changed the RTL of the paths it named, and judged each change at
synthesis and at placement. The tool's own notes and report lines are in Synthesis estimate runs, in the tools
notes.

We ran synthesis at four threads and the layout stages at eight, one run at a time, each from an empty build
folder of its own. No timing exception was added, and the transmit latencies stay at 12 and 14 cycles
(``TX_BUFFER_LATENCY``, ``TX_REQ_LATENCY``). Three reports judged each step:

- the synthesis estimate (``build/flow/synth/estimate.rpt`` since f53ba4c), which gives by how much the clock is
  missed, with the latest paths of each kind and the figures of the layout that it assumes;
- ``make synth-timing``, the worst 200 link-clock ends of the netlist at SS with ideal clocks and no wire
  parasitics;
- ``make place-endpoints``, the placed link-clock WNS and TNS with the placement's wire estimate.

What the estimate shows
-----------------------

On f53ba4c, whose RTL is that of ad4d19e, the four latest register paths lie in four units and end within
3.4 ps of each other:

=====================================  =======================================  ==========
Start                                  End                                      Slack (ps)
=====================================  =======================================  ==========
``u_gen/staged_desc_n[17]``            ``u_txbuf/u_queues/desc_used[43]``       -175.2
``u_tx/u_plan/plan_granules[7]``       ``u_txbuf/u_send/first_left[10]``        -174.5
``u_txbuf/u_queues/current_open[3]``   ``u_txbuf/u_queues/current_open[2]``     -173.7
``u_rxbuf/region_rows[46]``            ``u_rxbuf/u_stage/b_next_row[6]``        -171.9
=====================================  =======================================  ==========

Once synthesis takes the clock as out of reach, it builds every path to the worst miss, so such paths end
together. The latest path is whichever one the relaxed build left last. Three other synthesis seeds of the same
RTL name three other latest paths, from the send queue's head to the assembly, in the receive read side and in
the receive decoder, with misses of 190 to 204 ps. Mending the named path only moved the name. With the
descriptor count mended (7eb2c10) the latest path moved to the send walk and the miss grew to 254 ps.

A build of the same RTL for speed, from a copy of the synthesis script outside the repository, reached a period
of 705 ps by the same estimate, inside the 740.7 ps clock (below). A higher effort at the default goal kept the
default build, netlist and placement unchanged. By that estimate the RTL of ad4d19e is within reach of
synthesis. The miss of 175 ps is the default build's, and the paths it names are not what holds the clock.

RTL changes
-----------

The RTL steps below are not in main. They were made on a branch from f53ba4c (the estimate report on ad4d19e's
RTL, 6794a41 in main) and are kept as ``runs/timing_pass_4.patch``, written by ``git format-patch`` from commits
7eb2c10 to 6a91079, so that a later pass can apply them with ``git am``. They stay out for three reasons: their
gain is smaller than the spread between synthesis draws and reverses under the build for speed (below), the
fault case of ``make equiv-units`` depends on the draw and fails on 6a91079, where the clock unit maps without a
NAND2, and three of them take the transmit and receive regions as static during traffic, which the interface
does not yet say.

Each change answers one report line of the reports above. Every one keeps the cycle behaviour while the regions
stay as they are, and the buffer benches give the same figures before and after it.

- Descriptors in use (7eb2c10): each lane's count for every outcome of the cycle is formed from the register,
  and the arriving group's lane matches and the pop only select. Called for by ``u_gen/staged_desc_n[17]`` to
  ``u_txbuf/u_queues/desc_used[43]``, -175.2 ps in the estimate.
- Walk leaving count (43f7c56): a walk packet is finished once every macro that wants its quarter reads it,
  which drops the second rotation of the reads from the count that selects the walk registers. Called for by
  ``u_txbuf/u_send/run`` to ``run``, -244.1 ps in the estimate of 7eb2c10.
- Walk start (fd49491): each packet's first quarter, quarters left, rows and granules before it are formed as it
  is handed over and queued beside it. Called for by ``u_txbuf/u_send/walk[0]`` to ``run[141]``, -253.7 ps in
  the estimate of 7eb2c10.
- Head after a fresh hand-over (a96bee5): the late take is added once to the new position and granules left.
  Called for by ``u_tx/u_plan/plan_granules[7]`` and ``plan_record[3]`` to ``u_txbuf/u_send/first_left[10]``.
- Region rows in the walk (4cab6bc): the first row and the row after it are registered beside the region ends.
  Called for by ``u_regs/cfg_tx_region_rows[18]`` to ``u_txbuf/u_send/run[180]``, -223.8 ps in seed 1 of
  7eb2c10.
- Pool reads (95df2c2): each macro's head quarter and the one after it are read by the one-hot pointers, and the
  windows' macros and the second window's rank only select. Called for by the placed ends
  ``u_tx/u_assemble/beat_placed``, -37.7 ps over 191 ends from ``u_txbuf/u_send/read_pointer``.
- Receive lane rows (f72df2f): each lane's row and next row are registers, formed every cycle for both outcomes
  of the row advance. Called for by ``u_rxbuf/u_stage/b_next_row``, -54.8 ps placed from
  ``u_rxbuf/u_stage/write_row``.
- Transmit region copies (07a8405): the transmit buffer copies its regions into registers, as the receive
  buffer does. Called for by ``u_txbuf/u_queues/entry_place``, -113.0 ps placed at a logic depth of 11 from
  ``u_regs/cfg_tx_desc_size`` in seed 1 of 7eb2c10.
- Lane packet ends (6a91079): each transmit lane forms its head packet's end and end row from its own registers,
  so the scheduler's lane only enables the cursor. Called for by ``u_txbuf/u_queues/cursor_row``, -228.3 ps
  over 40 ends from ``u_tx/u_sched/offer_lane`` at synthesis level, and by the latest path of the build for
  speed.

The region copies, the walk's region rows and the receive lane rows take the regions as static during traffic.
The buffer benches move the regions only during a reset.

Each step
---------

One default synthesis draw of each commit, placed:

.. list-table:: Synthesis and placement of each step, default draw (ps)
   :header-rows: 1

   * - commit
     - clock missed by, estimate
     - synthesis-level WNS / TNS
     - cells / registers
     - placed clk_link WNS / TNS / failing ends
   * - f53ba4c
     - 175
     - -317.9 / -183,106
     - 197,318 / 49,323
     - -70.9 / -4,869 / 313
   * - 7eb2c10
     - 254
     - -285.6 / -278,940
     - 198,021 / 49,323
     - -14.8 / -396 / 64
   * - 43f7c56
     - 229
     - -235.8 / -155,668
     - 197,479 / 49,323
     - -19.0 / -537 / 99
   * - fd49491
     - 253
     - -520.2 / -259,150
     - 197,172 / 49,883
     - -35.0 / -2,178 / 88
   * - a96bee5
     - 208
     - -394.4 / -206,853
     - 197,027 / 49,883
     - -38.1 / -382 / 61
   * - 4cab6bc
     - 245
     - -365.1 / -325,576
     - 198,041 / 50,011
     - -62.8 / -1,052 / 66
   * - 95df2c2
     - 211
     - -227.2 / -124,514
     - 196,508 / 50,011
     - -47.1 / -1,522 / 60
   * - f72df2f
     - 215
     - -230.0 / -155,260
     - 197,626 / 50,139
     - -31.1 / -907 / 88
   * - 07a8405
     - 205
     - -267.7 / -118,033
     - 196,991 / 50,411
     - -37.2 / -828 / 98
   * - 6a91079
     - 210
     - -198.9 / -79,942
     - 198,746 / 50,411
     - -8.6 / -55 / 19

The steps move the placed figures by less than two draws of one RTL differ, so the table does not rank them one
by one. The synthesis-level worst of fd49491 comes from the hand-over, which now also drives the second queue (a
net of 144 pins that is buffered only at placement). On 6a91079 the worst placed ends are
``u_tx/u_assemble/beat_placed`` (-8.6 ps, 19 ends from ``u_txbuf/u_send/read_pointer``) and a receive memory's
pins (-6.7 ps from ``u_clocks/phase``). The half to link crossing is at -9.6 ps there, against -62.1 ps on
f53ba4c. The placed area is 72,951 um2, against 73,067 um2.

Draws
-----

We synthesized f53ba4c and 6a91079 again with seeds 1 to 3 and placed every draw:

.. list-table:: Clock missed by the estimate / placed clk_link WNS / TNS / failing ends (ps)
   :header-rows: 1

   * - RTL
     - default
     - seed 1
     - seed 2
     - seed 3
     - mean placed WNS
   * - f53ba4c
     - 175 / -70.9 / -4,869 / 313
     - 190 / -32.0 / -382 / 39
     - 204 / -26.7 / -65 / 6
     - 200 / -59.0 / -11,947 / 747
     - -47.2
   * - 6a91079
     - 210 / -8.6 / -55 / 19
     - 250 / -15.2 / -51 / 21
     - 268 / -65.6 / -2,345 / 146
     - 196 / -8.3 / -67 / 14
     - -24.4

Three of the four draws of 6a91079 are within 2% of the period (-14.8 ps) or close to it, and one misses by
65.6 ps. f53ba4c has no such draw. The estimate, though, puts 6a91079 further from
the clock on three of the four draws, so these changes do not bring the clock into the default build's reach. The
draws of 7eb2c10 alone (-14.8, -152.8, -31.0 and -58.9 ps) were no better than those of f53ba4c.

Synthesis built for speed
-------------------------

The same synthesis script with the build's goal set to speed, from a copy outside the repository, finds a period
of its own below the clock and builds every path for it. Only the goal differs from the project's script.

.. list-table:: Build for speed: period by the estimate / placed clk_link WNS / TNS / failing ends (ps)
   :header-rows: 1

   * - RTL
     - default
     - seed 1
     - seed 2
     - seed 3
     - mean placed WNS
   * - f53ba4c
     - 705 / +2.4 / 0 / 0
     - 708 / -45.3 / -140 / 7
     - 701 / -27.2 / -55 / 7
     - 686 / -22.1 / -836 / 132
     - -23.1
   * - 6a91079
     - 702 / -55.5 / -440 / 19
     - 703 / -36.8 / -73 / 3
     - 718 / -59.2 / -846 / 90
     - 714 / -57.4 / -412 / 19
     - -52.2

On f53ba4c the build for speed has 5 to 7% more cells (206,430 to 211,183) and an SLVT share of 24 to 29% at
synthesis, below the limit of 32%. Its first draw placed in 73,164 um2 and met setup on every clock pair, port group
and memory side. Most draws that miss do so at the memories' pins (enables and addresses muxed by the link phase,
and the walk's read rows). Under this goal the RTL of 6a91079 came out worse than f53ba4c on three draws of four, so
its changes would have to be judged again if synthesis built for speed. The unit proofs do not yet hold for such a
netlist. On f53ba4c they proved 8 of their 12 parts, and could not follow the logic that the build had moved across
the borders of the capture, transmit and transmit buffer units. Without the walk start (fd49491 reverted on 6a91079)
one draw of each goal gave -62.9 ps (default goal) and -52.0 ps (speed), so that change alone does not explain the
difference.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result on 6a91079
   * - transmit path unit bench, one CRC slot
     - ``make -C tests/unit/tx test-1``
     - 16 of 16 cases pass
   * - transmit buffer unit bench
     - ``make -C tests/unit/txbuf test``
     - 19 of 19 scenarios pass, every figure as on f53ba4c
   * - transmit buffer lint
     - ``make -C tests/unit/txbuf lint``
     - clean
   * - walk proof
     - ``make -C tests/unit/txbuf walk-proof``
     - proved, and the reversed implication fails
   * - receive buffer unit bench
     - ``make -C tests/unit/rxbuf test``
     - lint and 57 runs pass, every figure as on f53ba4c
   * - sign-off bench
     - ``signoff run signoff/llx_port.toml --only bench -j 2``
     - 17 of 17 items pass
   * - units against the RTL
     - ``make equiv-units``
     - 12 of 12 proofs pass, but the target fails (below)
   * - transmit buffer unit with its first NAND2 turned into an AND2
     - ``tools/equiv_units.sh case_txbuf NETLIST u_txbuf FILE``, the file from ``scripts/equiv_units.py break``
     - differs, as it must (273 s)

The walk's leaving count was also compared with its former form by an assertion on three transmit buffer
scenarios, which held there and fired on a form that we broke on purpose. That assertion is not committed.

Misses and weaknesses
---------------------

- ``make equiv-units`` fails on 6a91079 after its proofs, because the case that must fail cannot be formed. It
  turns the clock unit's first NAND2 into an AND2, and this draw maps the clock unit, whose RTL is unchanged,
  without a NAND2. The case depends on the draw. The same fault in the transmit buffer unit was run by hand and
  seen to differ.
- One placement does not decide a step. The per-step figures are single draws, and only f53ba4c and 6a91079 were
  drawn four times at each goal.
- The walk start adds 560 registers and a hand-over net of 144 pins, and the region copies with the walk's region
  rows 400 more, with no gain that a single step shows.
- The region copies and the registered receive rows follow a region written during traffic one cycle later than
  before.
- Since 07a8405 the walk registers its first rows from the buffer's own copies, so the region bases are held twice
  (64 registers), where one copy would do.

Not run
-------

The clock tree, routing, the ECO stage and sign-off of any of these netlists. The transmit path bench at two and
three CRC slots and the buffer benches' fault cases. The proof of the whole netlist and the sign-off's RTL check on
the netlists built for speed. The draws with seeds and for speed come from copies of the synthesis script outside
the repository.
