Routing overflow and violations
===============================

Full pass 5's global route left 10,407 gcell edges over their adjusted capacity against 1,371 in full pass 4, and
detailed routing alone left 69 violations that only the ECO stage's rerouting cleared. We looked for the cause on
full pass 5's own layout and made three changes. Every run below took the synthesized netlist of full pass 5 (the
same file, ``make synth``) through ``make route`` at four threads. The rows are:

- full pass 5, the layout of main at 6f4f242 built at eight threads. Its global route was run again at four threads
  on its clock tree database with ``-verbose``, for the table by layer, and gave the same report file;
- the register files moved (10698c5, with the global route's ``-verbose``);
- all three changes (013a090).

Cause
-----

``make congestion`` sums the report of the first global route by direction and region, and takes the table by
layer from the route log. On full pass 5 it reads:

.. code-block:: text

   [INFO GRT-9010] 10407 gcell edges exceed the adjusted capacity by 10820 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (136.8, 188.1) (139.1, 190.4) um: 114% of what detailed routing can fill; 2.2% of the die is above 100%.

   region              entries   overflow hold buffers
   elbow                  5927       9884          508
   macro channels           53         66            0
   over macros             187        195            0
   left arm                 37         38          702
   bottom arm              555        637        15209

The elbow is x 50.4 to 150.4 um and y 175.1 to 250.1 um. 9,895 of the 10,820 tracks over are on the upright
layers. The hot gcells lie in the column between transmit bank 0 and the notch (x 81 to 137 um), the only place
where M1 to M4 cross from the elbow into the left arm, and over bank 0 beside it. The transmit descriptor register
files stood at the foot of that column (x 85.3 to 112.9 um, y 189.2 to 222.8 um) and blocked M1 to M4 over half of
its width. The cells on their nets had a median place of (114.6, 106.4) um, about 85 um lower, so their 208 pins
each were wired across the same crossing. The hold buffers are not the cause: nearly all lie in the bottom arm,
near the generator pins and in the receive half, and 508 in the elbow.

The 69 violations of detailed routing had two sources:

- 25 at the notch corner, on M2 to M7. The keep-out over the notch started 0.5 um inside it on every layer, and
  the router used that gap: 217 nets had wire inside the notch along its two edges.
- 44 on M4 and V4 at the receive register files' pins. A pin is 24 nm square and the file's own M4 supply bars
  start 24 nm further in. Where the router entered a pin by a via from M5, the via's M4 patch reached the bar:

.. code-block:: text

   Short net:u_rxbuf/_015586_ net:VDD ('157.6560', '19.9680', '157.6920', '19.9920', 'M4')
   Lef58SpacingEndOfLine net:u_rxbuf/_015586_ inst:u_rxbuf/u_desc_1\/u_macro ('157.6920', '19.9280', '157.7080', '20.0320', 'M4')

The pin column stands midway between M5 tracks, but the track 36 nm inside the file's edge still lies over the
pins' inner ends, and the router used it for nets that leave upward.

Fix
---

- The transmit descriptor register files stand at the end of the upper script row (x 85.3 to 112.9 um, y 71.1 to
  104.7 um), under their own logic and out of the column (flow/settings.tcl, and the specification's floorplan).
- The notch's 0.5 um gap is kept only on the pin layer of each inner edge, M4 along the left edge and M5 along the
  lower edge. Every other layer is blocked from the notch's edges (flow/floorplan.tcl).
- M5 is blocked 0.1 um on each side of every register file's pin edge, so that each pin is entered on M4 from the
  channel (flow/macros.tcl).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - full pass 5
     - register files moved
     - all three changes
   * - first global route, edges / tracks over
     - 10,407 / 10,820
     - 8,146 / 8,251
     - 10,123 / 10,267
   * - tracks over on M2 / M3 / M4 / M5 / M6 / M7
     - 195 / 3,020 / 448 / 2,685 / 282 / 4,190
     - 165 / 2,216 / 370 / 2,024 / 802 / 2,674
     - 229 / 2,992 / 652 / 2,452 / 610 / 3,332
   * - tracks over in the elbow / bottom arm / left arm
     - 9,884 / 637 / 38
     - 6,959 / 474 / 659
     - 8,914 / 944 / 258
   * - global route after repair, edges over
     - 10,301
     - not read
     - 9,723
   * - detailed routing alone, violations
     - 69
     - 6, all at one receive register file's pins
     - 0
   * - clock tree, clk_link WNS / TNS
     - -22.9 ps / -1,137 ps
     - -26.8 ps / -1,685 ps
     - -11.6 ps / -935 ps
   * - clk_link insertion / skew at SS (limit 380 ps)
     - 365.9 ps / 40.8 ps
     - 387.9 ps / 37.0 ps
     - 365.4 ps / 39.3 ps
   * - global routes, clk_link WNS / TNS
     - -48.8 ps / -7,284 ps
     - -55.5 ps / -8,632 ps
     - -31.8 ps / -1,416 ps
   * - routed and extracted, setup WNS / TNS
     - -41.8 ps / -5,473 ps
     - not read
     - -25.3 ps / -358 ps
   * - routed and extracted, hold WNS
     - +4.2 ps
     - not read
     - -7.2 ps
   * - hold buffers after routing
     - 16,419
     - 18,940
     - 15,593

Detailed routing now closes on its own, and setup after routing is better. The overflow has not fallen by far.
With the register files moved alone it fell by a quarter, but with all three changes, and so another placement, it
is back to 10,267 tracks, 8,914 of them in the elbow. The column still carries most of it, now from about y 200 to
245 um:

.. code-block:: text

   [INFO GRT-9011] Tightest area (120.8, 237.1) (123.1, 239.4) um: 113% of what detailed routing can fill; 3.0% of the die is above 100%.

The cells filled the room that the register files left (5,865 cells in x 80 to 140 um, y 200 to 230 um, against
2,989 in full pass 5, counted on the clock tree databases), and 1,193 nets still cross y = 195 um from the elbow
into the left arm, against 1,519. The overflow in this
column swings by a fifth from one placement to the next, so it is not fixed and we did not count the two changes of
the last run towards it.

Unchecked
---------

- The ECO stage, the final report and the GDS were not run on the new layout, so its final slack and hold are
  not known. The routed layout's one hold miss (-7.2 ps, ``u_gen/port_data[592]`` on ``clk_half``) is of the kind
  that the ECO stage repairs. No sign-off check has read it.
- Each figure comes from one placement. The first run's clk_link insertion of 387.9 ps at SS, over the 380 ps
  limit, did not come back in the second, and we did not look into it.
- The layout picture was not redrawn. The heat maps behind the column's description came from the report's
  entries in 10 um bins, by hand.
- Untried for the column: a density limit on its placement, cells kept out of it, and another arrangement of bank
  0 that opens a second way into the left arm.
