Full pass 6: the plan's count, the engines' hold and the routing fixes
=====================================================================

One run of the test command (``make -k ci``) on a clean checkout of 609bfd7 with an empty home folder, at eight
threads with the parts three at a time and nothing else running. Every part passed, in 37 minutes. Against full
pass 5 it brings three changes together:

- the transmit plan's count of flow control packets is registered a cycle ahead (the third setup pass, Timing pass
  3 record);
- the scheduler holds its pick while a script engine moves to its next entry, so that changes of both engines on
  consecutive packets of one lane land (the inject run failed without it);
- the transmit descriptor register files stand under their logic at the end of the upper script row, the notch
  keep-out's gap is kept only on each edge's pin layer, and M5 is blocked over the register files' pin edges
  (Routing record);

and the register side's scan chain now always ends on ``u_regs/u_port/u_sync_answer/stage[1]``.

.. list-table::
   :header-rows: 1

   * - stage
     - full pass 5
     - full pass 6
   * - synthesis, cells
     - 197,729
     - 197,286
   * - placement, clk_link WNS / TNS
     - -41.2 ps / -799 ps
     - -70.9 ps / -4,869 ps
   * - clock tree, WNS / TNS
     - -22.9 ps / -1,137 ps
     - -4.3 ps / -25 ps
   * - global route, WNS / TNS on global routes
     - -48.8 ps / -7,284 ps
     - -92.3 ps / -15,832 ps
   * - global route, gcell edges over adjusted capacity
     - 10,407, all with free tracks
     - 17,328, all with free tracks
   * - detailed route alone, violations left
     - 69
     - 0
   * - final, WNS / TNS / hold
     - -21.7 ps / -1,976 ps / +9.0 ps
     - -21.1 ps / -1,719 ps / +10.0 ps
   * - hold buffers in the final layout
     - 20,275
     - 18,294
   * - routed ``clk_link`` insertion / skew at SS
     - 393.1 ps / 75.1 ps
     - 380.1 ps / 68.7 ps
   * - routed half to link crossing at SS
     - 69.3 ps
     - 66.9 ps
   * - SLVT share of the final netlist's cells
     - 23.6%
     - 24.9%
   * - cell and macro area
     - 76,036 um2
     - 76,121 um2

The worst final end is ``u_tx/u_assemble/beat_placed[171]`` (-21.1 ps), fed from the transmit buffer's walk.
Detailed routing now ends clean on its own, and the ECO stage routes with no violation left, as the routing record
predicted on an older netlist. Global routing's count over the adjusted capacity rose, and every such edge still
has free tracks. The clock tree stage came out nearly met, but the routes took 88 ps back, and the ECO stage's three
rounds on extracted wires brought it to -21.1 ps, level with full pass 5.

Placement was 30 ps worse than full pass 5. The setup pass placed at -20.3 ps with the same RTL change alone. Draws
of synthesis from one RTL placed up to 104 ps apart in the third setup pass, so one placement does not rank these
changes. Synthesis reports the clock out of reach by 175 ps on its own estimate of the layout and then lets every
path miss by as much as the worst. A lighter wire estimate in synthesis (run by hand, not kept) still missed by
155 ps and placed at -51.1 ps.

The routed clock report was run on the ECO stage's database of this run (stages as in ``make handoff``). The hold
buffers are counted by ``make hold-buffers``: scan shift 7,147, input ports 4,718, memory inputs 2,477, quarter to
link 1,698, within ``clk_link`` 1,494, half to link 399, output ports 230, other classes 131.

Not run on this layout: the whole sign-off, the hand-off views and the crossings check.

A second run of the test command on a clean checkout of bede7c6, which differs from 609bfd7 only in documents, the
picture and ``signoff/pending``, passed every part in 37 minutes and gave the same final slack (-21.1 ps).
