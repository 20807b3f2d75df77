Whole sign-off on full pass 3
=============================

``signoff run signoff/llx_port.toml -j 8 --record`` ran on the routed layout of full pass 3 (the clean checkout of
9562a10, with the open items and crossing entries of main at that time), beside other runs, from 16:26. Its results as printed, with the
notes left out and the lock line reworded, since it named a folder outside the checkout:

::

   N/A   lock         (the line named the lock folder that the command looks for beside the
                        checkout; there was none, so nothing was compared)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 98 s
   PASS  bench        17 of 17 items passed, 205 s
   PASS  structure    7 of 7 items passed, 239 s
   PASS  design       14 of 14 items passed, 267 s
   PASS  grid         7 of 7 items passed, 452 s
   PASS  coverage     5 of 5 items passed, 509 s
   PASS  equiv        6 of 6 items passed, 755 s
   PASS  lvs          7 of 7 items passed, 2239 s
   FAIL  crossings    7 of 9 items passed, 2332 s
           fail unlisted/func: 1 crossings with no [[crossing]] entry: u_regs.u_port.reg_rdata[4] (clk_reg) to scan_out[13] (clk_link)
           fail other/u_regs.u_port.host_req: u_regs.u_port.host_req, scan_out: matches no crossing that an earlier entry has not taken
   PASS  gatesim      24 of 24 items passed, 2625 s
   PASS  rtl          7 of 7 items passed, 2844 s
   PASS  mutants      2 of 2 items passed, 2978 s
   PASS  placement    4 of 4 items passed, 5039 s
   PASS  power        4 of 4 items passed, 5490 s
   PASS  drc          3 of 3 items passed, 6349 s
   PASS  macros       15 of 15 items passed, 6481 s
   FAIL  electrical   10 of 13 items passed, 6916 s
           fail slew/func/SS: 47 pins over; worst u_rxbuf/u_stage/bank_1_data[425]$_DFFE_PP_/SE 0.3806 ns (at most 0.32)
           fail slew/shift/SS: 47 pins over; the same pins
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_link_n
   PASS  parasitics   3 of 3 items passed, 6926 s
   FAIL  slack        38 of 39 items passed, 6952 s
           fail setup/func/SS: -0.017426 ns (at least 0), u_tx/u_plan/plan_granules[18]$_DFF_P_/QN to u_tx/u_plan/ahead[39]$_DFF_P_/D; 25 of 104039 endpoints miss, by 0.1866 ns in all
   PASS  corners      11 of 11 items passed, 6958 s
   FAIL  ir           0 of 2 items passed, 6992 s
           fail drop/VDD: 4.084 % (at most 3), 25.7 mV at u_txbuf/u_desc_0/u_macro (89.516, 206.112)
           fail drop/VSS: 4.3917 % (at most 3), 27.7 mV at u_txbuf/u_desc_0/u_macro (89.516, 205.728)

The run had not ended when the session's time for runs was over, about two hours after it began, and it was
stopped: routing, clocks, sdc, constrained, exceptions, levels, goals, faults and record did not report. The misses
above are in ``signoff/pending`` with their figures; no ``runs/signoff.csv`` was written.

The lock reads as not applicable because the run was made in a clone outside the project's usual place; CI's bench
target compares it.

Crossings
---------

The scan chains are stitched by place, and this layout put a register of the register port's read data, not the
request flag, last on the chain that ends at ``scan_out[13]``. The entry for that crossing named the old register.
It now names the read data register, and ``--only crossings`` on the same layout then passed (9 of 9 items, 609 s).
