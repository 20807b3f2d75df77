Second pass on size
===================

Each unit was cut to a budget after the trial synthesis (runs/trial_synthesis.rst), at one CRC slot with inferred
clock gates, and the whole RTL synthesized again (``make synth``).

.. list-table::
   :header-rows: 1

   * - unit
     - trial
     - second pass
     - budget
   * - ``u_rx``
     - 42,374
     - 30,074
     - 52,000 with ``u_rxbuf`` and ``u_ana``
   * - ``u_rxbuf``
     - 61,390
     - 52,760
     -
   * - ``u_ana``
     - 3,883
     - 3,883
     -
   * - ``u_tx``
     - 41,787
     - 36,416
     - 55,000 with ``u_txbuf`` and ``u_gen``
   * - ``u_txbuf``
     - 41,231
     - 35,021
     -
   * - ``u_gen``
     - 4,403
     - 2,235
     -
   * - ``u_capture``
     - 14,279
     - 5,619
     - 7,000
   * - ``u_regs``
     - 7,693
     - 4,620
     - 5,000
   * - ``u_script0``, ``u_script1``
     - 1,882, 1,878
     - 1,065, 1,079
     - 1,700 each
   * - total
     - 221,017
     - 172,959
     - about 124,000

What was cut:

* receive: the split queue to two beats at one slot, the receive path's wide stages from eleven to five, narrow
  end records, copies stored in alternate polarity so the flop's inverted output needs no inverter, the analyzer
  boundary taking rows straight from the macros;
* transmit: the descriptor and staging queues, the generator port's stages, the fixed stages in alternate
  polarity;
* capture: one record window shared by both directions and turned in place, no record queue;
* registers and scripts: no staging copies, counters with a shared upper incrementer.

What was not met: the receive side came to 86,700 cells, the transmit side to 73,700. The receive staging was first
cut to 13 half-words, and the staging model then cut 2.5 to 3% of 66- to 130-byte packets at full rate on eight
lanes, against the specification's full rate at one slot for packets of 64 bytes and up; it went back to 18
half-words (about 6,500 cells) and the model cut none. The transmit side needs more read-slot margin for lanes
that start apart, which costs registers again. The block stays at about twice the specification's 80,000 cells,
an open item. Timing also got worse on the transmit side (synthesis's estimate misses by about 450 ps against 195
before), because the new hand-over and walk logic was not pipelined.
