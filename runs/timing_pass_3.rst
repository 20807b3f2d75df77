Third setup pass on the link clock: the plan's count and the spread between synthesis draws
===========================================================================================

The routed layout of full pass 5 missed setup at SS on the link clock by 21.7 ps, and its placement by 41.2 ps. The
ends were the transmit plan's look-ahead registers and the transmit buffer's queues and walk, with 420 to 620 ps of
logic against about 570 ps that the link cycle leaves between registers. This pass changed the RTL of those units
only, and judged each change by two reports:

- ``make synth-timing`` times the synthesized netlist at SS with ideal clocks and no wire parasitics, and lists the
  worst 200 link-clock ends by register bus with their logic depth and largest fanout;
- ``make place-endpoints`` gives the same list for the placed layout, with the placement's wire estimate.

Placement ran at 4 threads. No timing exception was added, and the transmit latencies stay at 12 and 14 cycles.

Plan count
----------

On main (6f4f242) the synthesis-level report put 92 of the worst 200 ends on ``u_tx/u_plan/ahead``::

    register bus                                   WNS (ps)   ends  depth  worst start
    u_tx/u_plan/ahead                                -249.0     92     31  u_tx/request
    u_tx/u_plan/cont_variant                         -130.2      1     20  u_tx/request
    u_txbuf/u_send/run                               -127.0     77     32  u_txbuf/u_send/run

The beat request entered the count of flow control packets placed in the beat, whose compares with the continuing
packet selected the plan's bounds, starts and next entries through nets of fanout 63, 63 and 133. The count is now a
register. It is formed a cycle ahead from the request pipeline's previous stage, the flags due and the continuing
packet as they will stand, for each state that the late arrivals select, so every term that it selects starts from a
flip-flop (f08a5ea). The synthesis-level report then showed the plan at -156.8 ps, from the scheduler's offer.

.. list-table:: Before and after the plan count, default synthesis
   :header-rows: 1

   * - 
     - main, 6f4f242
     - f08a5ea
   * - synthesis's own layout estimate, clock missed by
     - 193 ps
     - 181 ps
   * - synthesis-level WNS / TNS
     - -249.0 / -70,998 ps
     - -235.6 / -163,424 ps
   * - cells / registers
     - 197,729 / 49,320
     - 196,611 / 49,320
   * - placed clk_link WNS / TNS / failing ends
     - -41.2 / -799.4 ps / 66
     - -20.3 / -203.4 ps / 55

The worst placed end of f08a5ea is a memory write of the receive buffer (``u_rxbuf/u_mem_b0_1``, -20.3 ps from
``u_clocks/phase``); the worst transmit end is ``u_tx/u_assemble/beat_placed`` at -13.8 ps from
``u_txbuf/u_send/second``.

Spread between draws
--------------------

Synthesis takes the link clock as out of reach on every netlist of this pass, and then lets every path miss by as
much as the worst, so the netlist is drawn anew by any change of the logic. We synthesized each RTL again with other
seeds, from a copy of the synthesis script outside the repository, and placed the draws:

.. list-table:: Clock missed by synthesis's estimate / placed clk_link WNS / placed TNS (ps)
   :header-rows: 1

   * - RTL
     - default
     - seed 1
     - seed 2
     - seed 3
   * - main, 6f4f242
     - 193 / -41.2 / -799
     - 194 / -70.6 / -18,022
     - 252 / -145.5 / -99,433
     - 202 / -58.7 / -2,180
   * - f08a5ea
     - 181 / -20.3 / -203
     - 220 / -51.0 / -6,100
     - 230 / -37.1 / -1,576
     - 188 / -56.6 / -5,734
   * - 21c13be (below)
     - 134 / -59.0 / -12,023
     - 244 / -76.6 / -3,411
     - 248 / -9.4 / -173
     - 

Two draws of one RTL differ by up to 104 ps placed, more than any RTL change of this pass moved the mean, and
synthesis's estimate ranks the draws only loosely. The -20.3 ps of f08a5ea is its default draw. Over its four draws
the placed WNS averages -41.3 ps against -79.0 ps for main's four, and each of its draws is better than main's draw
of the same seed, so we take the plan count as a gain. A single placement does not decide a change of a few tens of
picoseconds.

Walk rows, kept apart
---------------------

Two further changes are on the branch ``setup-walk-rows`` and not on the main line. The descriptor queues compare
each queued descriptor with the rows written before the hand-over selects the ready flags (912b1e7), and they form
the next two rows and the quarters of a handed-over packet from each lane's registers, which the send queue keeps
beside each packet for the walk (21c13be, 25 bits for each of 16 entries). Synthesis's estimate fell to 134 ps on
the default draw, but the placed figures above do not set the branch apart from f08a5ea.

Tried and dropped
-----------------

- The flags due of the next beat counted without the lanes placed (exhaustively checked against the round robin):
  -103.7 ps placed on the default draw, and 251 to 292 ps by synthesis's estimate with seeds 1 to 3.
- The first packet's granules before its first quarter kept in the walk, so that the count present starts from a
  flip-flop: with the above, -208.8 ps placed, the walk's entry becoming the latest path by synthesis's estimate.

Checks
------

On f08a5ea the transmit path's unit bench passes 16 of 16 cases at one CRC slot, and fails 5 of them with a
deliberate fault in the held count. The transmit buffer bench passes 19 of 19 scenarios. ``make equiv-units`` proves
the eleven units and the top wiring equal to the RTL and sees the swapped gate fail. The sign-off bench passes 17 of
17 items. The branch passes the same buffer bench with the same figures, ``make equiv-units`` and the sign-off bench.

Not run: clock tree, routing and sign-off of any of these netlists, the transmit path's bench at two and three CRC
slots, and the buffer bench's fault cases. The draws with seeds come from a copy of the synthesis script that also
writes no stages or hints, and their estimates lie above those of the default draws.
