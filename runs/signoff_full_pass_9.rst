Whole sign-off on full pass 9
=============================

``make signoff`` ran on main's layout, full pass 9's, as the test command had rebuilt it on a clean checkout of
7c7a870 (synthesis gave full pass 9's netlist byte for byte, and the final slack read -37.49 ps again). The checkout
was then brought to 8ac41a6, whose later commits change only documents, so every flow stage was taken as it stood.
The project's own checks ran first, then ``signoff run signoff/llx_port.toml -j 4 --record`` from 08:51, with the
machine to itself apart from trial runs of the flow that a guard on free memory stopped whenever the sign-off needed
the room. Its results as printed, with the notes and the open item's text left out:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 144 s
   PASS  design       14 of 14 items passed, 159 s
   PASS  grid         7 of 7 items passed, 229 s
   PASS  placement    4 of 4 items passed, 274 s
   PASS  bench        17 of 17 items passed, 301 s
   PASS  coverage     5 of 5 items passed, 466 s
   PASS  equiv        6 of 6 items passed, 666 s
   PASS  rtl          7 of 7 items passed, 2295 s
   PASS  crossings    9 of 9 items passed, 2683 s
   PASS  power        4 of 4 items passed, 3498 s
   PASS  electrical   13 of 13 items passed, 5036 s
   PASS  parasitics   3 of 3 items passed, 5049 s
   OPEN  slack        38 of 39 items passed, 5064 s
           fail setup/func/SS: -0.031191 ns (at least 0), u_txbuf/u_queues/cursor_row[48]$_SDFFE_PP0P_/QN to
           u_txbuf/u_send/run[119]$_DFFE_PP_/D; 604 of 113982 endpoints miss, by 5.411 ns in all
   PASS  corners      11 of 11 items passed, 5065 s
   PASS  macros       15 of 15 items passed, 5291 s
   PASS  gatesim      24 of 24 items passed, 5709 s
   PASS  mutants      2 of 2 items passed, 11163 s
   PASS  drc          3 of 3 items passed, 12013 s

Nineteen checks passed, and slack is open on its pending row with the same figures that the slack, electrical,
crossings and IR checks alone had given on this layout. The run was stopped unfinished at 13:22, after 4 hours and
31 minutes, to free the machine. By then the constraint audit that the sdc, exceptions, constrained and clocks checks
share had run for 3 hours and 2 minutes. The func audit at SS had walked its 3,884 port entries once and 1,864 of
them the second time, and the shift audit its 3,900 once. At that pace the shift audit needed about three more
hours, so the whole run needs about eight hours with the machine to itself. The IR drop of VSS, routing, lvs, goals,
faults and record waited behind the audit for a worker and did not report. VDD's IR analysis had finished, and the
run of the slack, electrical, crossings and IR checks alone on this layout gave 2.61% on VDD and 2.10% on VSS. The
run therefore gives no verdict, and ``runs/signoff.csv`` keeps full pass 4's figures.

Of the project's own checks, the floorplan check found 67.8% utilization and placed densities of 75.9%,
71.9% and 72.5%, as the pending rows list them. The clocks at the tree stage met their limits, and the routed clocks
missed as the pending rows say (``clk_link`` insertion 397.8 ps and skew 67.8 ps, ``scan_clk`` skew 88.8 ps, at SS).
The four-state reset check passed, 16 scan chains shifted 54,089 registers in 7,702 cycles, and the MTBF estimate
gave 1e42.8 years for the block.

Checks run apart
----------------

Three of the checks that did not report in the whole run were run on their own on the same layout, as the test
command rebuilt it on a clean checkout of ef83c1d (the final slack read -37.49 ps again), with
``signoff run signoff/llx_port.toml --only ir,routing,lvs -j 3 --out build/signoff/part17`` from 16:37 to 17:46, beside
flow trials at eight threads:

::

   PASS  lvs          7 of 7 items passed, 645 s
   PASS  ir           2 of 2 items passed, 3166 s
   PASS  routing      5 of 5 items passed, 4082 s
   SIGNOFF PARTIAL llx_port (not signed off): 3 passed; not run: ...

Its report gives VDD 2.61% (16.4 mV) and VSS 2.10% (13.2 mV) of drop against 3%, 0 of 291,952 signal nets open,
0 shorts, 0 rule violations, no net above M7, and 3,250,636 um of wire with 3,606,586 vias. The notes say that the
memories were taken as their LEF pins and that no device was extracted, since the kit has no LVS deck; that the IR
analysis is static with ideal supplies; and that nets with a non-default rule were held to the LEF's spacing. The
run's figures are not recorded in ``runs/signoff.csv``, since a run with ``--only`` is no sign-off. Of the whole
run's checks, the constraint audit's four (sdc, exceptions, constrained, clocks), goals, faults and record still have
no result on this layout. The test command's early run passes the sdc (22 of 22 items), constrained (19 of 19) and
exceptions (3 of 3) checks on the stitched layout with ideal clocks, and ``make check-clocks-routed`` reads the
routed clocks (which miss as ``signoff/pending`` lists); neither stands for the audit of the routed layout.

Against the earlier whole runs
------------------------------

==============  ==========================================  ==========================================
check           full pass 7 (stopped at 5,107 s)            full pass 9
==============  ==========================================  ==========================================
crossings       8 of 9, the link reset synchronizer's copy   9 of 9
slack           setup -21.1 ps at 254 endpoints             setup -31.2 ps at 604 endpoints, -5.41 ns
mutants         not reached                                 2 of 2, one survivor
drc             not reached                                 3 of 3
==============  ==========================================  ==========================================

Notes worth keeping
-------------------

- The one surviving mutant is the receive staging's (``llx_rxbuf_stage.sv`` line 871, bit 5 of a staging
  register's write word stuck at 1), which the top-level bench's traffic never reaches and the receive buffer
  bench's case 28 catches.
- The rtl check's proof is not full: 190 of 168,430 compare points rest on 20,000 random cycles.
- The coverage check leaves 2 of 2,122 points out in ``llx_rx_check`` and 2 in ``llx_tx_sched``, with the reasons
  that it prints.
- The DRC deck ran on 327 of the die's 1,634 windows, and 303,718 markers in 17 rules that stock blocks also break
  are not judged.
- Paths through the memories are estimates, because their timing views are typical only, and one set of RC rules
  serves both corners.
- The equivalence check compares with ``scan_en`` and ``scan_mode`` at 0, and leaves the 16 ``scan_out`` ports out.
