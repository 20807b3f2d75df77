Full pass 3: the transmit buffer's setup pass
=============================================

Two runs of the test command, each on a clean checkout with an empty home folder and at four threads, side by side:
both on the RTL of the transmit buffer's setup pass with routability-driven placement (4fe75f1), one with one site of
padding in global placement and one with two (9562a10, whose flow and RTL are those of f04f50b on main). Both ran
``make -k ci`` so that every target ran; their bench targets failed only because the open items still listed the
mutant check, which now passes (30 of 30 over all modules, 18 of 20 in control logic), and the row was then removed.

.. list-table::
   :header-rows: 1

   * - stage
     - one site: clk_link WNS / TNS
     - two sites: clk_link WNS / TNS
     - note (two sites)
   * - synthesis
     - 
     - 
     - 197,876 cells
   * - placement
     - -24.2 ps / -124 ps
     - -14.9 ps / -84 ps
     - cells need 0.90 of the free area with padding; routing estimate 1.03 and 1.01 in the top 5% of bins
   * - clock tree
     - -18.2 ps / -132 ps
     - -29.4 ps / -1,015 ps
     - 9,805 hold buffers
   * - routing
     - stopped
     - -34.7 ps / -1,479 ps
     - 920 gcell edges over their adjusted capacity (2,583 in full pass 2), 6,555 hold buffers on global routes,
       3 rule violations left at a register file's pins
   * - ECO and GDS
     - 
     - -23.2 ps / -381 ps, hold +4.1 ps
     - no rule violation, no antenna violation; 76,079 um2 of cells and macros

The one-site run had 1,145 gcell edges over capacity at its first global route; it was stopped during routing once
the two-site run had reached GDS, so which of the two routes better is not known from these runs.

Clock trees at SS: clk_link insertion 380.7 ps (limit 380), skew 35.7 ps; clk_half 339.9 and 14.3 ps; clk_quarter
360.2 and 37.4 ps; the worst crossing skew 38.4 ps (clk_half to clk_link, capture later). At FF: clk_link 255.0 and
35.0 ps. The clk_link insertion grew by 22.6 ps over full pass 2 with the same tree settings; the clock report does
not say where, and it was not looked into.

The sixteen scan chains shift in the final netlist (49,304 registers, 7,144 cycles), and SLVT cells are 25.1% of
the routed layout's cells.
