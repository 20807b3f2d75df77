Full pass 1
===========

The whole flow (``make gds``) ran from an empty build folder on commit 7df1b70, with the memory clock bound that
6ccedac then committed. It took 60 minutes at four threads, beside other runs on the machine. Synthesis gave
177,265 cells. Routing ended with no router rule violation and no antenna violation.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_link WNS (ps)
     - TNS (ns)
     - note
   * - placement
     - -301.3
     - -312.8
     - utilization over the L 69.7% (64.0% at the floorplan)
   * - clock tree
     - -338.0
     - -482.5
     - 8,500 hold buffers
   * - global route
     - -294.1
     - -509.9
     - 1,188 gcell edges over their adjusted capacity, all with free tracks
   * - final, after the ECO
     - -334.0
     - -443.4
     - hold +0.9 ps at FF; SLVT 12.7% of cells

The worst endpoints were the transmit planner's look-ahead (``u_tx/u_plan/ahead``), the receive buffer's memory
writes (-270.7 ps) and the configuration registers read in the link domain (-306.1 ps from clk_quarter).

Clock trees
-----------

Bounding the memory clocks' lead to 20 ps ahead of their domain's latest register took clk_link skew at SS from
62.1 ps (the first routed layout) to 41.9 ps. Insertion stayed over its limit at 402.6 ps. The tree was then built
again on the same placed layout with SLVT buffers in place of LVT ones (``scripts/clock_report.py``):

.. list-table::
   :header-rows: 1

   * - SS
     - LVT buffers
     - SLVT buffers
     - limit
   * - clk_link insertion (ps)
     - 402.6
     - 365.8
     - 380
   * - clk_link skew (ps)
     - 41.9
     - 39.2
     - 60
   * - clk_quarter insertion (ps)
     - 414.5
     - 332.7
     - 450
   * - worst crossing skew (ps)
     - 39.6
     - 50.9
     - 60
   * - clk_link WNS after the tree (ps)
     - -338.0
     - -371.8
     -

SLVT buffers became the flow's setting (eed9f36). The divided trees now end about 25 ps ahead of the link tree,
which is what the larger crossing skew shows.

Sign-off's early check
----------------------

``signoff run --early`` on the stitched layout failed two items:

::

   FAIL  exceptions   2 of 3 items passed
           fail paths: 1 of 13 exceptions match no path in any mode: set_false_path at constraints/llx_port.func.sdc:111
   FAIL  constrained  17 of 19 items passed
           fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
           fail output_delay/func: 16 outputs have no set_output_delay: scan_out[0], scan_out[10], ...

Once the chains are stitched, the scan ports reach registers, so the functional mode must give them delays. They now
have delays against clk_link and are then taken out of that mode, since the chains' data has no function with
``scan_en`` low.

Scan
----

The scan shift simulation (``make scan-shift``) on this layout's netlist shifted only chains 0, 9 and 12. Synthesis
ties the test enable of the 2,013 clock gates that it infers low, so in shift mode the registers behind them move
only when their functional enable is high. The scan swap now connects those enables to ``scan_en``; a run of the
flow with that change shifted all 16 chains (45,990 registers).

Memory clocks behind inferred gates
-----------------------------------

The equivalence check of this layout's netlist against the RTL (``tools/equiv_runs.rst``) found the clock pins of
five macros different: the clock tree script had hung them on the nearest tree nets, some of which lay behind the
clock gates that synthesis infers for registers under an enable. Those macros were then clocked only while the
gate's enable was high. The tree script now takes only tree nets that no inferred gate drives, and stops with an
error if a memory's clock still passes through one (commit 217ed88). The check has not been run again on a layout
since.
