Release 1.0
===========

We ran ``make signoff`` on a clean checkout of 63e71da, with an empty build folder, at eight flow threads and four
sign-off jobs, from 09:44 to 15:14. The flow gave full pass 5's figures again (placed -41.2 ps, final setup -21.71 ps,
hold +9.01 ps). The project's own checks passed (floorplan, clocks at the tree stage, reset, scan shift, MTBF 1e42.8
years). The sign-off printed::

   OPEN  slack        38 of 39 items passed, 3703 s
           fail setup/func/SS: -0.017151 ns, u_tx/u_plan/plan_granules[5] to u_tx/u_plan/ahead[72]; 113 of 104055 endpoints miss, by 0.6007 ns in all
   FAIL  exceptions   3 of 4 items passed, 16342 s   (nothing fails under the pending row: remove the row)
   FAIL  clocks       19 of 20 items passed, 16345 s (the same)
   FAIL  constrained  19 of 20 items passed, 16345 s (the same)
   FAIL  sdc          22 of 23 items passed, 16348 s (the same)
   FAIL  record       12 of 14 items passed          (the run had no --record)
   SIGNOFF FAIL llx_port (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions, record; open: slack

Every other check passed (lock, size, placement, bench, structure, design, grid, coverage, equiv, crossings, rtl,
lvs, gatesim, macros, power, electrical, parasitics, ir, corners, mutants, drc, routing, goals). The four pending
rows of the constraint audit are removed after this run. ``make handoff`` on a copy of this run's routed database
(at 8e9fc56) wrote every view and failed at its end on the routed clock report at SS: ``clk_link`` insertion
393.1 ps and skew 75.1 ps, half to link crossing 69.3 ps (``signoff/pending``, clock_routed).
