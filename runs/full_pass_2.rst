Full pass 2: the sized outline
==============================

The test command (``.ci/run``) ran on a clean checkout of commit 2d707c4, with an empty home folder, at four
threads beside other runs. It is the first flow run on the outline sized for 62% (424.9 by 375.6 um) with the
pipelined RTL and the deeper transmit staging. It took 97 minutes and failed at the last layout stage.

.. list-table::
   :header-rows: 1

   * - stage
     - clk_link WNS (ps)
     - TNS (ns)
     - note
   * - synthesis
     -
     -
     - 192,074 cells; the clock is missed by 504 ps by synthesis's own estimate (FLOW-042)
   * - placement
     - -289.9
     - -195.2
     - cells need 0.77 of the free area (71.3% before repair, +7.7% from timing repair); the target density of 0.68
       is raised to 0.72
   * - clock tree
     - -305.9
     - -247.9
     - 8,565 hold buffers; insertion 358.1 ps and skew 37.6 ps at SS, every crossing within 42.9 ps
   * - routing
     - -326.7
     - -221.9
     - 4,883 more hold buffers on global routes; 3,251 gcell edges over their adjusted capacity, all with free
       tracks; 662 router rule violations left after 5 rounds, as the count stopped falling
   * - ECO
     - -324.5
     - -224.0
     - 424 violations left
   * - GDS
     -
     -
     - stopped: ``424 router rule violations are left``

The bench, coverage and the lock passed; the mutant check caught 23 of 30 (see the open items).

Where the routes fail
---------------------

Of the 662 violations after routing, 399 lie in a 40 by 20 um patch of the left arm just under the lower row of
the transmit buffer's memories (x 40 to 80 um, y 160 to 180 um), 77 in the channel between its two rows, 77 at the
right end of its upper row and 63 at the inner corner of the L. 491 of them touch nets of the transmit buffer. The
router reports "more nets than tracks" at the worst spots and finds 8-input OA332 cells and clock gates under them.

The transmit buffer has 46,583 cells (11,800 um2 of cells) beside its 10 macros in the upper part of the left arm,
and the placer packed its logic to the density that it was given wherever the wires were shortest. Placement was
timing-driven only: the placer did not swell cells where the global routes are congested, so the whitespace that
the outline leaves lay elsewhere. The standard cells grew by 21% from synthesis to placement (scan flops, port
buffers, timing repair) and by 13,448 hold buffers after it, so the free room that the 62% outline gives at the
floorplan is about a third less by routing.

What followed
-------------

Two placement changes were tried on this RTL from the same floorplan:

* ``global_placement -routability_driven`` gave the same placement, figure for figure, because the placer had
  already run its routability rounds (the log's routing estimate and ``New target density``) for routes this
  overfull. The run was stopped after placement.
* Two sites of padding in global placement (``cell_padding 2``) took the placer's routing estimate in the top 5% of
  bins from 1.09 and 1.23 of capacity to 1.03 and 1.01 (horizontal, vertical) and placed WNS from -289.9 to
  -278.6 ps, but the first global route then had 3,256 gcell edges over their adjusted capacity against 2,583. The
  run was stopped there.

The transmit buffer's setup pass (``timing_pass_2.rst``) then took most of the timing repair away, and with it
much of the cell growth that crowded the arm. Both placement settings were run on that RTL: see full pass 3.
