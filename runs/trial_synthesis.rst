Trial synthesis of the whole RTL
================================

The first synthesis of every unit together, with the project's synthesis script at the slow corner, at two
CRC slots and then at one.

.. list-table::
   :header-rows: 1

   * - run
     - cells
     - registers
     - note
   * - 2 slots, hold multiplexers
     - 282,336
     - 60,809
     - 51,300 AO32 hold multiplexers, 59,800 inverters
   * - 2 slots, inferred clock gates
     - 239,357
     - 61,120
     - 2,365 gates; the AO32 count fell to 40,100
   * - 1 slot, inferred clock gates
     - 221,017
     - 60,450
     - 

Cells by unit at one slot with clock gates (counts from scripts/unit_cells.py):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``u_rxbuf``
     - 61,390
   * - ``u_rx``
     - 42,374
   * - ``u_tx``
     - 41,787
   * - ``u_txbuf``
     - 41,231
   * - ``u_capture``
     - 14,279
   * - ``u_regs``
     - 7,693
   * - ``u_gen``, ``u_ana``
     - 4,403 and 3,883
   * - ``u_script0``, ``u_script1``
     - 1,882 and 1,878

Diagnosis
---------

The kit's flip-flops have only an inverted output and synthesis keeps every register in its own polarity, so
almost every flop comes with an inverter and a register bit costs two cells. The registers sit in wide staging:
a transmit pool of 16 half-words (8,192 bits), per-lane receive words (3,840 bits), a receive split queue of four
beats, and the fixed transmit stages. Enables without clock gates added a hold multiplexer to each bit.

Decisions
---------

* Synthesis infers kit clock gates for enable-loaded registers (the staging was written for it).
* ``CRC_SLOTS`` is 1, the setting nearest the specification's 80,000 cells. The workload then runs 66-byte
  packets, and one hand-over a cycle is enough for the transmit scheduler.
* Each side gets a budget at one slot: 55,000 cells for the transmit side (path, buffer, generator port),
  52,000 for the receive side (path, buffer, analyzer port), 7,000 for capture, 5,000 for the registers and
  1,700 for each script engine.
