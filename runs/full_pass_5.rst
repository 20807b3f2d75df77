Full pass 5: the transmit take's fix
====================================

One run of the test command (``make -k ci``) on a clean checkout of f432cf0 with an empty home folder, at eight
threads with the parts three at a time, beside the whole sign-off run on full pass 4. It passed every part in 47
minutes. Against full pass 4 the flow is the same, and the RTL differs only in the transmit take (``llx_tx_take.sv``),
which now holds back a packet whose byte change would meet another change of its engine in the beat. The inject run
failed without the fix (packet 13 of lane 0 left with byte 24 unchanged, seed 1).

.. list-table::
   :header-rows: 1

   * - stage
     - full pass 4
     - full pass 5
   * - synthesis, cells
     - 197,876
     - 197,729
   * - placement, clk_link WNS / TNS
     - -22.3 ps / -1,035 ps
     - -41.2 ps / -799 ps
   * - clock tree, WNS / TNS
     - -30.2 ps / -1,167 ps
     - -22.9 ps / -1,137 ps
   * - global route, gcell edges over adjusted capacity
     - 1,371, all with free tracks
     - 10,407, all with free tracks
   * - detailed route, violations left
     - 0
     - 69, cleared by the ECO stage's routing
   * - final, WNS / TNS / hold
     - -17.4 ps / -973 ps / +9.9 ps
     - -21.7 ps / -1,976 ps / +9.0 ps
   * - hold buffers in the final layout
     - 19,944
     - 20,275
   * - SLVT share of the final layout's cells
     - 24.2%
     - 23.6%

The worst placed path runs from the transmit plan's ``plan_granules`` to the transmit buffer's ``u_send/read_pointer``,
not through the new clash logic, but the change moved the whole placement. Whether the loss is the fix's cost or the
spread of one placement against another was not checked. The placed WNS is now past 5% of the period.

Clock trees at SS: clk_link insertion 365.9 ps (limit 380) and skew 40.8 ps, clk_half 337.1 and 36.6 ps, clk_quarter
340.4 and 36.3 ps; the worst crossing 55.8 ps (clk_half to clk_link, capture later; limit 60). At FF: clk_link 247.9
and 45.3 ps, the worst crossing 53.5 ps. The sixteen chains shift (49,312 registers, 7,144 cycles), utilization over the L is
63.7% at the floorplan and 70.0% placed, and the equivalence proofs in CI pass (the eleven units and the top's
wiring, and the sign-off's equiv check of the final netlist against the synthesized one, 143 s).

Unchecked
---------

- No whole sign-off run has read this layout. The last one read full pass 4 (``signoff_full_pass_4.rst``).
- Global routing now leaves 10,407 gcell edges over their adjusted capacity against 1,371 in full pass 4, and detailed
  routing alone does not close. The cause is not looked into.
