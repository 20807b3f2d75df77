Runs
====

One row for each run that decided something. Slack is the routed layout's at SS after the ECO stage, from the
flow's final report (``make gds``), unless the stage says otherwise; hold is at FF. Overflow is the global
router's count of gcell edges over their adjusted capacity. Area is the standard cells and macros as placed or
routed.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial synthesis
     - before 85387c0
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - trial_synthesis.rst
   * - second pass on size
     - a9034b6
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - slim_pass.rst
   * - first routed layout
     - a9034b6
     - GDS
     - -294
     - not recorded
     - +1.7
     - not recorded
     - 0
     - not recorded
     - slim_pass.rst
   * - full pass 1
     - 7df1b70 with the memory clock bound of 6ccedac
     - GDS
     - -334.0
     - -443.4
     - +0.9
     - 1,188 edges, all with free tracks
     - 0
     - 71,726
     - full_pass_1.rst
   * - SLVT clock trees
     - eed9f36, on full pass 1's placement
     - clock tree
     - -371.8 (after the tree, placement parasitics)
     - -400.5
     - 
     - 
     - 
     - 
     - full_pass_1.rst
   * - timing pass 1
     - 594f3ef
     - placement
     - -217.7
     - -42.0
     - 
     - 
     - 
     - 70,798
     - timing_pass.rst
   * - full pass 2
     - 2d707c4
     - ECO (GDS stopped on rule violations)
     - -324.5
     - -224.0
     - +2.1
     - 3,251 edges after repair, all with free tracks
     - 424
     - 74,659
     - full_pass_2.rst
   * - timing pass 2
     - 1b54243
     - placement
     - -76.4
     - -0.9
     - 
     - 
     - 
     - 
     - timing_pass_2.rst
   * - two sites of padding
     - b74a49d with padding 2, full pass 2's RTL
     - placement
     - -278.6
     - -153.2
     - 
     - 
     - 
     - 
     - full_pass_2.rst
   * - full pass 3
     - 9562a10, as f04f50b
     - GDS
     - -23.2
     - -0.38
     - +4.1
     - 861 edges after repair, all with free tracks
     - 0
     - 76,079
     - full_pass_3.rst
   * - full pass 4
     - 797fb28, ECO stage again on 6659972
     - GDS
     - -17.4
     - -0.97
     - +9.9
     - 1,340 edges after repair, all with free tracks
     - 0
     - 75,834
     - full_pass_4.rst
   * - full pass 5
     - f432cf0
     - GDS
     - -21.7
     - -1.98
     - +9.0
     - 10,301 edges after repair, all with free tracks
     - 0 after the ECO stage (69 after detailed routing)
     - 76,036
     - full_pass_5.rst
   * - release 1.0
     - 63e71da, ``make signoff`` on a clean checkout
     - GDS and the whole sign-off (SIGNOFF FAIL, 23 checks pass)
     - -21.7 (flow), -17.2 (sign-off)
     - -1.98 (flow), -0.60 (sign-off)
     - +9.0
     - 10,407 edges before repair
     - 0 after the ECO stage (69 after detailed routing)
     - 76,036
     - release_1_0.rst
   * - timing pass 3
     - f08a5ea
     - placement
     - -20.3
     - -0.20
     - 
     - 
     - 
     - 72,584
     - timing_pass_3.rst
   * - routing overflow and violations
     - 013a090
     - routing
     - -25.3 (routed and extracted, before the ECO stage)
     - -0.36
     - -7.2 (before the ECO stage)
     - 9,723 edges after repair, all with free tracks
     - 0 after detailed routing
     - not recorded
     - routing.rst
   * - scan restitch by leaf (not taken)
     - 6f4f242 with the restitch in the clock tree stage
     - GDS
     - -35.1
     - -3.19
     - +8.4
     - 9,324 edges before repair
     - 0 after the ECO stage (34 after detailed routing)
     - 75,564
     - hold_buffers.rst
   * - full pass 6
     - 609bfd7
     - GDS
     - -21.1
     - -1.72
     - +10.0
     - 17,328 edges before repair, all with free tracks
     - 0 after detailed routing alone
     - 76,121
     - full_pass_6.rst
   * - timing pass 4
     - 6a91079 (``timing_pass_4.patch``, not in main)
     - placement
     - -8.6
     - -0.05
     - 
     - 
     - 
     - 72,951
     - timing_pass_4.rst
   * - useful skew in the ECO stage, first trial
     - ``useful_skew.patch`` on full pass 6's routed database, four threads
     - GDS database (ECO stage)
     - -8.81
     - -0.08
     - +10.0
     - 
     - 0 after the ECO stage
     - not recorded
     - useful_skew.rst
   * - release 1.1
     - 79979e1, ``make signoff`` on a clean checkout
     - GDS and the sign-off until stopped (15 checks pass, slack open, 13 not reported)
     - -21.08 (flow), -13.8 (sign-off)
     - -1.72 (flow), -0.40 (sign-off)
     - +9.95
     - 
     - 0 after detailed routing alone and after the ECO stage
     - not recorded
     - release_1_1.rst
   * - useful skew in the ECO stage, second trial (not in main)
     - b60799e (``useful_skew_2.patch``), ECO stage at eight threads on release 1.1's routed database
     - GDS
     - -11.41 (flow), -6.2 (sign-off's slack check)
     - -0.20 (flow), -0.035 (sign-off)
     - +9.98
     - 
     - 0 after the ECO stage
     - not recorded
     - useful_skew.rst
   * - full pass 7 (function mends)
     - 69a6699
     - GDS
     - -23.8
     - -3.21
     - +4.1
     - 1,607, none short of tracks
     - 0
     - 79,514
     - full_pass_7.rst
   * - whole sign-off on full pass 7 (stopped)
     - 9901576, full pass 7's layout
     - sign-off until the out-of-memory stop (15 checks pass, crossings fail, slack open, 10 not reached)
     - -21.1 (sign-off)
     - -1.52 (sign-off)
     - 
     - 
     - 
     - 
     - signoff_full_pass_7.rst
   * - full pass 8, eight-quarter pools (first two starts)
     - 541ac30, 7e29d5c
     - global route, stopped with 882 gcell edges short of tracks
     - 
     - 
     - 
     - 32,619, 882 short of tracks
     - 
     - 
     - full_pass_8.rst
   * - full pass 8 (receive write slots, reset synchronizer)
     - a6177d9
     - GDS
     - -43.1
     - -17.02
     - +2.5
     - 21,484, none short of tracks
     - 0
     - 80,063
     - full_pass_8.rst
   * - full pass 9 trial, without the receive mends (not main's layout)
     - 35d5527
     - GDS
     - -80.9
     - -32.63
     - +2.7
     - 22,452, none short of tracks
     - 0
     - 80,138
     - full_pass_9.rst
   * - full pass 9 (held syncs, descriptor write limit, flush wait, select slew repair)
     - 60c794b
     - GDS
     - -37.5
     - -10.96
     - +6.0
     - 26,802, none short of tracks
     - 0
     - 80,047
     - full_pass_9.rst
   * - whole sign-off on full pass 9 (stopped)
     - 8ac41a6, full pass 9's layout
     - sign-off until the stop (19 checks pass, slack open, the constraint audit and 7 more checks not reported)
     - -31.2 (sign-off)
     - -5.41 (sign-off)
     - 
     - 
     - 
     - 
     - signoff_full_pass_9.rst
   * - split clock gates on full pass 9's stitched database
     - 7b13e11, runs/split_gates.tcl
     - ECO stage, not to GDS
     - -236.5
     - -32.49
     - 
     - 20,011, 18 short of tracks
     - not read
     - 
     - clock_routed.rst
   * - lvs, ir and routing checks apart, on full pass 9's layout
     - ef83c1d, full pass 9's layout
     - sign-off's lvs, ir and routing checks (all pass)
     - 
     - 
     - 
     - 
     - 0
     - 
     - signoff_full_pass_9.rst
   * - ECO stage with -area_per_period 20, on full pass 9's routed database
     - ef83c1d's flow, a copy of the ECO hook
     - ECO stage
     - -37.5
     - -11.02
     - +6.0
     - 
     - 
     - 
     - full_pass_9.rst
   * - split clock gates, trial C (staging pools only, gates stay), on full pass 9's stitched database
     - ef83c1d's flow, runs/split_gates.tcl with trial C's settings
     - finish stage, not to GDS
     - -39.6
     - -10.08
     - +7.5
     - 31,919, none short of tracks
     - 0
     - 
     - clock_routed.rst
