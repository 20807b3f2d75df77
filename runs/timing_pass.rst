Placed setup pass on the link clock
===================================

The longest link paths outside the transmit buffer were pipelined and restructured, each round judged by
setup slack at SS after placement (``make place``, ``build/flow/place_timing.txt``). No timing exception was
added. Every round kept the twelve top-level bench runs as before (all pass but ``backpressure``, which stays at
94.53% for its own reason) and the unit benches of the units changed (``rx``, ``rxbuf``, ``tx``, ``ctrl``); the
four-state reset check and the unit benches' mutations still fail where they must.

Causes and fixes
----------------

The planner compared the transmit buffer's look-ahead count with a window that it first subtracted from it, then
chained the starts into the next entries, head and state. It now meets the count with two bounds formed from
registers, forms every next state for each count of starts, and lets the arrivals select last. The flow control
turn is found a cycle ahead, and the shape and take of a start come from narrow sums.

The configuration registers on ``clk_quarter`` fed long link logic directly. The receive buffer now copies its
regions and flush time on every link cycle, and the register block gives link copies of the transmit regions,
the transmit descriptor regions and the capture control. A write takes effect one link cycle later.

In the receive buffer the write port's register mux decoded the queue head behind the queue read; each bank
queue now keeps its head one-hot in registers, four copies a bank. The descriptor wrap bounds, the read side's
entries to the wrap and the staging pool's room are formed from parallel terms, the row of a new staging
register is chosen in stage B, and the read choice is a masked round robin.

Synthesis takes the clock as out of reach (FLOW-042, "the clock of 741 ps is missed by 429 ps"), because of the
transmit buffer's hand-over and walk, and then lets every path miss by as much. It built ripple adders and shared
the per-count sums of the planner, so the planner's late selects are kept as nets. Placement's setup repair also
stopped early (RSZ-9960) and left slow cells on paths that sizing closes; it now goes on for the ends within reach.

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
     - -301.3 / -312,786
     - -262.3 / -185,490
     - -261.6 / -119,742
     - -215.5 / -49,922
     - -217.7 / -42,039
   * - ``clk_quarter`` to ``clk_link``
     - -219.4 / -43,275
     - -223.1 / -19,086
     - +11.3
     - +14.1
     - +33.1
   * - ``clk_half`` to ``clk_link``
     - -204.0 / -10,018
     - -151.3 / -9,584
     - -91.8 / -352
     - -59.2 / -308
     - -58.6 / -99
   * - memory writes
     - -222.0 / -67,015
     - -151.3 / -6,089
     - -104.4 / -717
     - -70.4 / -641
     - -74.5 / -547
   * - failing link endpoints
     - 3,601
     - 2,245
     - 1,119
     - 466
     - 479
   * - cells after synthesis
     - 177,265
     - 182,033
     - 181,634
     - 182,046
     - 183,078

The cell count grew by 5,813 (3.3%) and the placed area from 69,159 to 70,798 um². About 1,300 of the cells are new
registers (configuration copies, wrap bounds, one-hot queue heads, the assembly inputs), and the planner's kept
nets and sums of round 4 added 727 cells to ``u_tx``.

What is left
------------

Every path under -140 ps after the last round ends in the transmit buffer, and the worst paths into other units
start there:

.. code-block:: text

   -217.7   u_txbuf/u_send/taken_position  ->  u_txbuf/u_send/held
   -206.2   u_txbuf/u_send/taken_position  ->  u_txbuf/u_send/read_pointer
   -202.6   u_tx/u_sched/offer_lane        ->  u_txbuf/u_send/run
   -137.5   u_txbuf/u_send/taken_position  ->  u_tx/u_plan/ahead
   -133.4   u_rx/u_decode/decoded          ->  u_rx/u_delineate/delineated
   -125.1   u_tx/u_plan/ahead              ->  u_tx/u_plan/cont

The scheduler's offer leaves a register, so the hand-over path lies in the buffer. The LPCRC check of flow control
packets was met in round 3 and came to -133 ps in round 4 with the same RTL. The generator's lane into the transmit
buffer's macro addresses is the ``clk_half`` class. The clock tree, routing and sign-off's timing were not run in
this pass, so the figures of the pending list after the clock tree were not measured again.
