Full pass 8: receive write slots and the reset synchronizer
===========================================================

The test command on a clean checkout of main with an empty home folder, at eight flow threads with the parts three
at a time, on the RTL that adds to full pass 7:

- the receive buffer writes in every cycle that reads no row, each bank from a multiplexer of its own over the 24
  staging registers, and the read side leaves an even cycle to the writes while fewer than 10 staging registers are
  free, so mixed 66 to 1,026-byte packets at a beat every cycle are stored whole (``mixed_receive``);
- the link reset synchronizer's port copy follows the second stage, not the first, so the first stage feeds one
  flip-flop alone (the sign-off's crossings check failed on full pass 7's layout, ``signoff_full_pass_7.rst``);
- the transmit buffer counts the granules present in 9 bits, with the first packet's count taken off a cycle ahead.

The first start (541ac30) had the transmit buffer's pools at eight quarters a macro, which took ``mixed_rate`` to
100%. It synthesized 232,423 cells, started at 69.1% utilization and placed at 79.6% density in the left arm, so the
floorplan check stopped it. The second, with the rows at those figures, reached the global route, which ended with
882 gcell edges short of tracks, 37,554 of the 39,805 overflowing tracks in the left arm around the transmit
buffer's gated clocks and macro pins. The pools went back to six quarters (7b5e274), and ``mixed_rate`` is a listed
miss again at 99.91%. On that RTL the floorplan check stopped the third start after placement until its rows took
the new figures, the fourth ran through the ECO stage in 46 minutes and stopped at the slack gate at -43.07 ps, and
the fifth, on a6177d9 with the row at that figure and reusing every stage, passed every part in 14 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - full pass 7
     - full pass 8
   * - synthesis, cells
     - 216,715
     - 225,535
   * - floorplan utilization over the L
     - 66.8%
     - 67.8%
   * - placed density, left arm / elbow / bottom arm
     - 74.8% / 70.1% / 71.2%
     - 76.0% / 71.7% / 72.5%
   * - placement, clk_link WNS / TNS
     - -49.0 ps / -984 ps
     - -34.0 ps / -553 ps
   * - clock tree, WNS / TNS
     - -40.6 ps / -5,720 ps
     - -45.2 ps / -5,467 ps
   * - global route, overflow at its end
     - 1,630 tracks on 1,607 gcell edges, none short
     - 22,068 tracks on 21,484 gcell edges, none short
   * - routed before the ECO stage, WNS / TNS
     - -39.1 ps / -7,885 ps
     - -94.1 ps / -35,022 ps
   * - detailed route alone, violations left
     - 0
     - 0
   * - final, WNS / TNS / hold
     - -23.8 ps / -3,210 ps / +4.1 ps
     - -43.1 ps / -17,020 ps / +2.5 ps
   * - routed ``clk_link`` insertion / skew at SS
     - 375.5 ps / 54.5 ps
     - 387.0 ps / 62.0 ps
   * - routed link to half crossing at SS
     - 58.3 ps (worst crossing was half to link)
     - 61.6 ps
   * - routed ``scan_clk`` skew in shift mode at SS / FF
     - 71.7 ps / 51.6 ps
     - 83.5 ps / 49.1 ps
   * - SLVT share of the final netlist's cells
     - 25.0%
     - 22.7%
   * - cell and macro area
     - 79,514 um2
     - 80,063 um2

Placement came out 15 ps better than full pass 7 and inside the specification's 5% of the period, but routing took
it to -94.1 ps. The global route ends with far more overflow than full pass 7's, in both arms: by the tracks of its
congestion report, 15,444 in the left arm, 6,069 in the bottom arm and 555 in the elbow, against 743, 813 and 74.
It still asks for 137% of what detailed routing can fill near (77.5, 218.9) um, at the right-hand pin edge of the
transmit buffer's lower macro row, and 7% of the die asks for more than 100%. The bottom arm holds the receive
buffer's two new multiplexers; the left arm gained 1.2 points of density, with the transmit side's RTL unchanged
but for the 9-bit count. The worst ends after the ECO stage are again in the transmit assembly (``beat_placed``),
the transmit buffer's queues (``cursor_row``) and its read walk (``run``). No run has separated the receive buffer's
growth from the crowd in the left arm.

``make check-clocks-routed`` on this layout misses three functional limits at SS that full pass 7 met: ``clk_link``
insertion 387.0 ps against 380 and skew 62.0 ps against 60 (farthest ``u_txbuf/u_stage/pool[343]``), and the link to
half crossing at 61.6 ps. ``clk_half`` (29.7 ps), ``clk_quarter`` (36.9 ps), ``clk_reg`` (7.6 ps) and the other
crossings meet theirs, and every limit is met at FF. The clock routes were not traced.

``make handoff`` on this layout wrote the views and timed the boundary by port group. At SS the ``pcs_*`` inputs
miss their budget by 34.5 ps by the flow's timer with the hand-off SDC (-35.9 ps flat in the open timer, -34.9 ps
through the timing view), where full pass 7 had +3.1 ps; the ``pcs_*`` outputs have +14.0 ps and every other group
+97 ps or more. At FF the least hold slack is +9.9 ps at the ``gen_*`` inputs. The target then fails on the routed
clock report, as above.

The sign-off's slack, electrical and crossings checks alone on this layout
(``signoff run --only slack,electrical,crossings -j 2``, 98 minutes, the first hour beside two timer processes left
over from the stopped whole run) printed::

   PASS  crossings    9 of 9 items passed, 652 s
   FAIL  electrical   11 of 13 items passed, 5883 s
           fail slew/func/SS: 5 pins over; worst u_clocks/rebuffer103774/A 0.3929 ns (at most 0.32),
           clone_7_u_clocks_u_mux_reg_u_select/B2 0.3929 ns (at most 0.32)
           fail slew/shift/SS: 5 pins over; the same pins
   OPEN  slack        38 of 39 items passed, 5890 s
           fail setup/func/SS: -0.038705 ns (at least 0), u_txbuf/u_queues/cursor_row[3]$_SDFFE_PP0P_/QN to
           u_txbuf/u_queues/cursor_row[17]$_SDFFE_PP0P_/D; 811 of 113980 endpoints miss, by 9.218 ns in all
   figures: period_ns=0.7407 setup_slack_ns=-0.038705 hold_slack_ns=0.002413

The slew failures lie on the register clock select's inverted ``scan_mode`` input (``u_clocks/_034_``), a net that
is static in each mode. The clock tree stage copied that select nine times in this run, three in full pass 7, and a
repair inverter (INVx1) drives most of the copies. Nothing was done about it in this run.

Not run on this layout: the rest of the sign-off and the static IR drop.
