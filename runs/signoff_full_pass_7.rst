Whole sign-off on full pass 7
=============================

``signoff run signoff/llx_port.toml -j 4 --record`` ran on the routed layout of full pass 7, rebuilt by the test
command on a clean checkout of bc0fd95 and then brought to 9901576, whose later commits change no flow or bench
input. It started at 04:51. From 06:05 the test command of full pass 8 ran beside it, and at 06:41, 5,107 seconds in,
the kernel's out-of-memory killer stopped the sign-off's own process at 16.3 GB while the router's clock tree stage
held another 9.5 GB. The run therefore gave no verdict and wrote no record. Its results up to then, as printed, with
the notes and the open item's text left out:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  design       14 of 14 items passed, 68 s
   PASS  structure    7 of 7 items passed, 169 s
   PASS  placement    4 of 4 items passed, 315 s
   PASS  bench        17 of 17 items passed, 334 s
   PASS  grid         7 of 7 items passed, 390 s
   PASS  equiv        6 of 6 items passed, 491 s
   PASS  coverage     5 of 5 items passed, 553 s
   PASS  rtl          7 of 7 items passed, 2331 s
   PASS  gatesim      24 of 24 items passed, 4622 s
   PASS  power        4 of 4 items passed, 4811 s
   FAIL  crossings    8 of 9 items passed, 5032 s
           fail reset/rst_link_n: rst_link_n to u_clocks.u_reset_link.stage[0]: stage 1 of 2
           (u_clocks.u_reset_link.stage[0]) must feed one flip-flop of its own clock and nothing else, and feeds
           u_clocks.u_reset_link.stage[1], u_clocks.u_reset_link.stage[2]
   PASS  macros       15 of 15 items passed, 5051 s
   PASS  electrical   13 of 13 items passed, 5080 s
   PASS  parasitics   3 of 3 items passed, 5092 s
   OPEN  slack        38 of 39 items passed, 5105 s
           fail setup/func/SS: -0.021067 ns (at least 0), u_tx/u_plan/plan_granules[15]$_DFF_P_/QN to
           u_txbuf/u_send/read_pointer[43]$_SDFFE_PP0P_/D; 254 of 115051 endpoints miss, by 1.522 ns in all
   PASS  corners      11 of 11 items passed, 5107 s

The crossings failure is a fault of the function mends. The link reset synchronizer's port copy, which gates
``pcs_tx_valid``, was fed from the first stage in parallel with the second, so two flip-flops sampled a first stage
that may still be settling. The copy now follows the second stage (38682fa), and ``pcs_tx_valid`` is released one
link cycle after the link domain. The testbench's ``resets,reset_outputs``, ``workload``, ``stress``, ``take``,
``inject`` and ``lanes,send_queue`` runs and ``make reset-check`` pass on that RTL.

Not reached before the stop: ``sdc``, ``exceptions``, ``constrained``, ``clocks``, ``mutants``, ``ir``, ``lvs``,
``drc``, ``routing`` and ``goals``. Two of its timer processes (the func and shift audits at SS, 7 GB each)
outlived the stop and ran on until they were stopped at 09:38. The whole run needs the machine's memory to
itself.
