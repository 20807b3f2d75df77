Bench cases for the functional misses
=====================================

The release left two control mutants alive, a second half of the transmit take's fix with no run, and no legal
range for ``RX_FLUSH_CYCLES``. The RTL was not changed. We added to the top-level testbench and ran the sign-off's
design, bench, coverage and mutant checks on it (``signoff run signoff/llx_port.toml --only design,bench`` and
``--only coverage,mutants``, three jobs) on the bench of commit 8c2ae22.

Cause and change
----------------

The capture read hold only matters when a divider sync stretches a quarter cycle after a read, with a record
waiting to be written. The capture run's last step now reads rows 0 to 3 on every quarter edge, polls
``CAP_RECORDS`` and pulses ``div_sync`` at random while every packet is recorded, and checks each read against the
row's final record. It catches the read hold mutant and also the ``tick_seen`` mutant of the same readout, which
the baseline run had left too.

The transmit walk's ``run[2].open`` term (stuck at 1) cannot be caught. ``make walk-proof`` in
``tests/unit/txbuf`` proves in 5 s that the walk's open packets are always its first ones, so a closed packet's
hold on a macro never decides a read. The proof fails at step 3 with the implication turned round.

The new ``take`` run has one engine change a packet near its end and target the next packet of its lane for its
ICRC, VCRC or end. To stay within twelve runs, the two reset runs became one, ``resets``. The receive run's bursts
now run at ``RX_FLUSH_CYCLES`` = 2, which the interface now gives as the least legal value.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 bench (baseline run at 6f4f242)
     - with the new cases
   * - bench
     - 12 runs pass
     - 12 runs pass, 5.2 s of simulation
   * - mutants, all modules
     - 30 of 30
     - 30 of 30
   * - mutants, control logic
     - 17 of 20 (survivors 99, 106, 110)
     - 19 of 20 (survivor 99, ``run[2].open``)
   * - coverage
     - not run
     - lines 99.61%, branches 98.61%

Lines from the mutant run::

   PASS  mutants      2 of 2 items passed, 785 s
   106,control,caught,test=capture,"rtl/llx_capture.sv:165: 'read_held & ~quarter_edge' stuck at 0 ..."
   110,control,caught,test=capture,"rtl/llx_capture.sv:151: the value after 'if (link_reset) begin' inverted ..."

Each new case was also seen to fail on its fault, planted in a copy of the RTL and built with the bench's
Verilator options (*Testbench of llx_port*, Faults seen caught): the capture run on the read hold, the take run with
the take's second half undone, and the receive run at ``RX_FLUSH_CYCLES`` = 1.

Not checked
-----------

* The bound of 2 rests on the bench's bursts (30 packets on two to four even lanes, then on every lane, from 16
  start granules in a sweep), not on the staging model, which flushes only a partial half word and cannot show the
  cut.
* Gate-level simulation of the new runs was not run; the take run is about as long as the inject run (33,000
  cycles).
