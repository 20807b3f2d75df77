Full pass 4: scan enable slew, port buffers, denser grid, eight threads
=======================================================================

One run of the test command (``make -k ci``, so that every part runs) on a clean checkout of 797fb28 with an empty
home folder, at eight threads, with the parts three at a time. It took 66 minutes, beside other runs. The flow's
inputs up to routing are those of main from 797fb28 on; the ECO stage was then run again in the same build folder on
6659972, whose ECO stage adds the rounds of repair on the extracted layout (``make gds scan-shift slack-gate``,
18 minutes). The figures below are of that layout, full pass 4.

What changed against full pass 3 (``full_pass_3.rst``), each for a miss of the whole sign-off run on full pass 3
(``signoff_full_pass_3.rst``):

- every stage repairs slew, load and fanout with ``scan_en`` freed of its case analysis, so that the scan enable
  tree is repaired (electrical: 47 enable pins over the slew limit);
- after each timing repair, an input whose net reaches a cell other than a buffer or an inverter gets a new port
  buffer (electrical: ``rst_link_n`` had lost its own);
- the memories' M5 straps at 2.7 um and the M7, M8 and M9 mesh at 12.5 um, half their pitches before (ir: 4.4%
  against 3%);
- the ECO stage repairs setup in rounds on the extracted layout (slack);
- the flow at eight threads instead of four, which gives another placement.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_link WNS / TNS
     - note
   * - synthesis
     - 
     - 197,876 cells, as in full pass 3
   * - placement
     - -22.3 ps / -1,035 ps
     - within 5% of the period; 69.9% utilization over the L placed (63.7% at the floorplan)
   * - clock tree
     - -30.2 ps / -1,167 ps
     - 10,570 hold buffers
   * - routing
     - -30.9 ps / -3,033 ps (global routes)
     - 1,371 gcell edges over their adjusted capacity, all with free tracks (920 in full pass 3, with half as many
       straps); 5,489 hold buffers on global routes; no rule violation after detailed routing
   * - ECO, own repair
     - -21.4 ps
     - 3,478 hold buffers
   * - ECO, rounds on the extracted layout
     - -17.3 ps
     - one round of three kept
   * - final, after fill
     - -17.4 ps / -973 ps, hold +9.9 ps
     - no rule violation, no antenna violation; 75,834 um2 of cells and macros

Clock trees at SS: clk_link insertion 366.6 ps (limit 380), skew 34.3 ps; clk_half 330.9 and 18.4 ps; clk_quarter
347.9 and 37.9 ps; the worst crossing skew 50.7 ps (clk_half to clk_link, capture later; limit 60). At FF: clk_link
252.4 and 41.1 ps, the worst crossing 51.3 ps. The project's clock check passes at both corners.

The sixteen scan chains shift in the final netlist (49,304 registers, 7,144 cycles), and SLVT cells are 24.2% of the
routed layout's cells. The early check passed (placement, exceptions, constrained, sdc), as did the bench, its
mutants (1,003 s at four cores) and coverage, the floorplan check and the slack gate, with setup listed open.

Setup
-----

The ends that miss after the ECO stage (``report_failing_paths`` on the ECO stage's layout and extraction) are the
transmit plan's look-ahead registers (``u_tx/u_plan/ahead``, -17.3 ps, 45 ps of the path lost to skew) and the
transmit buffer's queues and walk (``u_txbuf/u_queues``, ``u_txbuf/u_send``, -17.0 to -0.6 ps), with 420 to 620 ps
of logic on each path. Tried on these layouts and not kept:

- skew on purpose in the tree builder (``-useful_skew`` of 25 and 40 ps on full pass 3's scan layout): the builder
  found nothing to gain and built the same tree;
- evening out the routed tree with timing as the judge (full pass 3's ECO layout): the round lost slack and was
  undone;
- repair rounds on extractions of the changed nets alone (full pass 3): they claimed -3.6 ps and reached -21.2 ps by a
  full extraction, against -19.6 ps with full extractions, which the ECO stage now takes;
- a higher price of area in placement repair (``-area_per_period 20``, full pass 4's grid): -27.2 ps placed against
  -22.3 ps;
- sink clusters of 32 within 50 um (full pass 3's scan layout): 311 to 368 ps of latency at the tree against 331 to
  389, with the same skew; not carried on, since full pass 4's tree meets its insertion limit with the settings as
  they are.

Hold buffers
------------

``python3 scripts/hold_buffers.py build/flow/final/llx_port.def`` on full pass 4's final layout counts 19,944 hold
buffers (the stages' hold repairs reported 10,570 after the tree, 5,489 on global routes and 3,478 in the ECO stage,
and hold steps within the setup repairs about 500 more) in 10,301 chains, by the pin at each chain's end:

=====================  ======  ===================
padded pin             pins    buffers on the way
=====================  ======  ===================
scan input (SI)        5,698   6,952
register data (D)      2,481   7,507
other cell             1,814   6,047
output port            552     989
memory pin             305     355
=====================  ======  ===================

A chain that ends on pins of several kinds counts under each. About a third of the buffers pad the scan chains'
shift paths, where neighbours on a chain sit on different leaves of the tree; output ports need theirs because
their hold budget counts from the tree's mean arrival with no delay outside. Neither was looked into further.

Rerun from a clean checkout
---------------------------

The test command ran again (``make -k ci``) on a clean checkout of 70b955b with an empty home folder, on a new
machine with 15 cores, whose flow up to the ECO stage is full pass 4's and whose ECO stage is 6659972's. It passed
every part in 42 minutes and gave the same layout: placed -22.3 ps, the same clock tree figures at both corners,
final -17.4 ps with a TNS of -0.973 ns and hold +9.9 ps, and the same sixteen chains (49,304 registers in 7,144
cycles). The whole sign-off run (``signoff_full_pass_4.rst``) reads this layout.
