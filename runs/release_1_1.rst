Release 1.1
===========

We ran ``make signoff`` on a clean checkout of 79979e1, with an empty build folder, at eight flow threads and four
sign-off jobs, from 02:37. Release 1.1's layout is full pass 6's: its RTL, constraints and flow are those of 609bfd7,
and synthesis since then only writes its estimate report besides the same netlist. A first start of this release on
ad4d19e, whose layout inputs are the same, was cut off when its machine was replaced; its hand-off views are recorded
in ``handoff_release_1_1.rst``, and the integration notes quote the static drop that its ``ir`` check read (2.45% on
VDD, 1.79% on VSS); its other reports were lost with the machine and are not quoted.

Flow
----

The flow gave full pass 6's figures again: placed -70.9 ps (TNS -4.87 ns), -32.2 ps on the routed layout before
the ECO stage, and after it -21.08 ps with TNS -1.72 ns at SS and hold +9.95 ps at FF; detailed routing and the final
checks left no violation. Synthesis gave 197,286 cells; the final netlist is 56.9% RVT, 18.2% LVT and 24.9% SLVT
by cell count.

Own checks
----------

Clocks at the tree stage within their limits at both corners, the four-state reset check (and its bad case), 16 scan
chains of 49,315 registers shifted in 7,144 cycles, and the register port's synchronizers at an MTBF of 1e42.8 years
for the block and 1e42.2 years for four ports. All passed.

Sign-off
--------

The sign-off started at 04:00 and printed, before the run was stopped at 06:24::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  size         2 of 2 items passed, 125 s
   PASS  structure    7 of 7 items passed, 303 s
   PASS  bench        17 of 17 items passed, 668 s
   PASS  equiv        6 of 6 items passed, 1281 s
   PASS  coverage     5 of 5 items passed, 1378 s
   PASS  placement    4 of 4 items passed, 3187 s
   PASS  rtl          7 of 7 items passed, 3238 s
   PASS  grid         7 of 7 items passed, 3453 s
   PASS  crossings    9 of 9 items passed, 4156 s
   PASS  lvs          7 of 7 items passed, 4561 s
   PASS  electrical   13 of 13 items passed, 8474 s
   PASS  parasitics   3 of 3 items passed, 8489 s
   OPEN  slack        38 of 39 items passed, 8515 s
           fail setup/func/SS: -0.01381 ns (at least 0), u_txbuf/u_send/read_pointer[14]$_SDFFE_PP0P_/QN to
           u_tx/u_assemble/beat_placed[452]$_DFF_P_/D; 85 of 104061 endpoints miss, by 0.4028 ns in all
   PASS  corners      11 of 11 items passed, 8515 s

``frozen``, ``rebuilt`` and ``antenna`` were not applicable (nothing frozen, no rebuilt view, no antenna rules in the
kit). The slack check's one failing item is the setup item at SS in functional mode; its hold items and the other
modes and corners passed.

Not finished
------------

We stopped the run at 06:24, four hours into its sign-off, so that the test command could run alone on main: with
the run's audit holding 16 GB, the test command's clock tree stage had been killed for want of memory. ``gatesim``,
``power``, ``macros``, ``ir``, ``mutants``, ``drc``, ``routing``, ``goals``, the constraint audit's four checks
(``sdc``, ``exceptions``, ``constrained``, ``clocks``) and ``record`` had not reported, so this run gave no verdict
and wrote no record (``runs/signoff.csv`` is not from it). The audit took 4.5 hours in the release 1.0 run, where it
passed every item; at the pace measured there it would have ended past the time that this run had. The
README quotes those checks from the release 1.0 run, or the drop from the first start, and says so.

Hand-off
--------

The views of this layout are those of ``handoff_release_1_1.rst``, built from the first start's routed database,
whose flow gave the same figures; ``make handoff`` was not run on this run's database.
