Whole sign-off on full pass 4
=============================

``signoff run signoff/llx_port.toml -j 4 --record`` ran on the routed layout of full pass 4, rebuilt by the test
command on a clean checkout of 70b955b (``full_pass_4.rst``, its last section), from a checkout of 70b955b in the
project's usual place, so that the lock was compared, at four jobs. It started at 01:08. From 03:42 the test command
ran beside it (full pass 5), and a few runs of the crossings check alone. Its results as printed, with the notes and
the open item's text left out:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 152 s
   PASS  design       14 of 14 items passed, 154 s
   PASS  bench        17 of 17 items passed, 252 s
   PASS  coverage     5 of 5 items passed, 422 s
   PASS  crossings    9 of 9 items passed, 507 s
   PASS  equiv        6 of 6 items passed, 552 s
   PASS  grid         7 of 7 items passed, 643 s
   PASS  rtl          7 of 7 items passed, 1522 s
   PASS  power        4 of 4 items passed, 2808 s
   PASS  placement    4 of 4 items passed, 3013 s
   PASS  gatesim      24 of 24 items passed, 3064 s
   PASS  lvs          7 of 7 items passed, 3594 s
   PASS  parasitics   3 of 3 items passed, 3845 s
   PASS  electrical   13 of 13 items passed, 3847 s
   OPEN  slack        38 of 39 items passed, 3876 s
           fail setup/func/SS: -0.011838 ns (at least 0), u_txbuf/u_queues/current_open[2]$_SDFF_PP0_/QN to u_txbuf/u_queues/group_count[3]$_SDFF_PP0_/D; 65 of 104039 endpoints miss, by 0.2593 ns in all [open: ...]
   PASS  corners      11 of 11 items passed, 3878 s
   PASS  mutants      2 of 2 items passed, 8694 s
   PASS  drc          3 of 3 items passed, 8875 s
   ERROR sdc          0 of 1 items passed, 14698 s
           error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see build/signoff/whole5/timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 14698 s
           error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see build/signoff/whole5/timing/func/SS/audit.log
   ERROR constrained  0 of 1 items passed, 14698 s
           error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see build/signoff/whole5/timing/func/SS/audit.log
   ERROR clocks       0 of 1 items passed, 14698 s
           error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see build/signoff/whole5/timing/func/SS/audit.log
   PASS  macros       15 of 15 items passed, 14702 s
   PASS  ir           2 of 2 items passed, 14820 s
   PASS  routing      5 of 5 items passed, 16155 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       12 figures were written to runs/signoff.csv, not compared
   figures: bench_rx_rate_pct=100 bench_tx_rate_pct=100 bench_cycles=5360 synth_cells=1.9788e+05 die_area_um2=1.5959e+05
            core_area_um2=1.5784e+05 cell_area_um2=40808 wire_length_um=2.8642e+06 power_mw=375.27 period_ns=0.7407
            setup_slack_ns=-0.011838 hold_slack_ns=0.009504
   SIGNOFF FAIL llx_port (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions; open: slack;
            not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check reported, in 16,155 s (4 h 29 min). The misses are in ``signoff/pending`` with their figures, and
``runs/signoff.csv`` holds the run's figures (written by ``--record``).

Constraint audit
----------------

The sdc, exceptions, constrained and clocks checks share one audit of the routed layout per mode at SS, which walks
every port twice in a single OpenROAD job. On this layout (about 260,000 instances, 3,943 port bits) the func audit
had covered all ports once and about two thirds of them a second time when the time-out of 180 minutes at patience 3
stopped it, so the four checks ended in an error and are listed as open. The configuration now has patience 6. On the
placed layout, with ideal clocks, the same checks but clocks pass in the test command's early run in about ten
minutes.

IR drop
-------

The grid of full pass 4 (memory M5 straps at 2.7 um, the M7 to M9 mesh at 12.5 um) brought the static drop from
4.08% and 4.39% in full pass 3 to 1.84% on VDD and 1.64% on VSS, with the supplies fed over their 34 pin shapes on M9.

Slack
-----

Setup at SS in ``func`` misses by 11.8 ps at 65 of 104,039 endpoints, with a total of -0.259 ns, where the flow's
own report after the ECO stage gives -17.4 ps and -0.973 ns. The worst path runs from the transmit buffer's queue
state (``u_txbuf/u_queues/current_open[2]``) to its group count, as in the flow's list of failing ends. Hold is met
at FF, and shift mode meets both.

Against full pass 3
-------------------

==============  ====================================================  ==================================
check           full pass 3                                            full pass 4
==============  ====================================================  ==================================
electrical      47 scan enable pins at 0.381 ns slew (limit 0.32),     pass, 13 of 13
                ``rst_link_n`` without a port buffer
ir              4.08% VDD, 4.39% VSS (limit 3%)                        pass: 1.84% VDD (11.6 mV), 1.64% VSS (10.3 mV)
crossings       one stale scan output entry                            pass, 9 of 9
slack           setup -17.4 ps, 25 endpoints                          setup -11.8 ps, 65 endpoints
==============  ====================================================  ==================================

Notes worth keeping
-------------------

- Two control mutants survive, as in the bench's own run: the transmit walk's ``run[k].open`` term
  (``llx_txbuf_send.sv``) and the capture read hold (``llx_capture.sv``, ``read_held & ~quarter_edge`` stuck at 0).
  The control unit's new readout run catches the second, but the sign-off's mutant check runs the top-level
  testbench, which has no such run yet.
- The DRC deck ran on 327 of the die's 1,634 windows, and 260,015 markers in 17 rules that stock blocks also break
  are not judged.
- The kit has no LVS deck, so the check traced the GDS's metal and vias to the cells' pins and extracted no device.
- Paths through the memories are estimates, because their timing views are typical only, and one set of RC rules
  serves both corners.
- The rtl check's proof is not full: 266 of 154,072 compare points rest on 20,000 random cycles.
