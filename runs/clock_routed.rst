Routed clock trees at SS
========================

The clock tree stage of full pass 5 meets every clock limit on estimated wires, but the routed layout does not.
With the release layout rebuilt at 8 threads from 6f4f242 (the same figures to the picosecond), the project's clock
report on the ECO stage's extracted layout reads:

::

    clk_link         44458         28   318.1     393.1  380.0   423.6   75.1   60.0
    clk_half -> clk_link           2361           69.3          -6.1  u_txbuf/u_mem_b0_3/u_macro/wd_in[57]
    FAIL SS: clk_link insertion 393.1 ps is over 380 ps
    FAIL SS: clk_link skew 75.1 ps is over 60 ps (farthest u_txbuf/u_stage/pool[4327]$_DFFE_PP_/CLK)

Diagnosis
---------

Matching each clock pin's nominal arrival at the tree stage against the routed one, the median pin moved by
-3.7 ps and 99% of them by less than +28 ps. The late tail is local. Of the 632 link pins later than 373 ps,
491 are transmit staging registers (``u_txbuf/u_stage/pool``), and the latest lie at x 80 to 87 um, y 162 to
175 um, in the elbow where global routing overflows. Each gained up to 42 ps over its estimate.

Tracing one of them back to the root shows why. Its clock gate stands at y 226 um beside 10 of its 14 registers,
and the gated tree runs 126 um down to the other four. Above the gate the tree's upper levels cross the elbow three
times on nets of 118 to 166 um with no non-default rule. Those long nets through the most crowded region are where
routing adds the delay. Registers of one clock gate lie far apart because the staging pool places its bits by data
flow (62 clock gates have their registers' median more than 40 um away, 1,026 registers behind them).

The half to link crossing at the transmit memories' write data pins is already 55.8 ps at the tree stage, since the
memory clocks are hung on the link tree ahead of their registers to meet the memories' hold.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt, on the release placement
     - tree stage: insertion / skew / worst crossing (ps)
     - routed: insertion / skew / worst crossing (ps)
   * - none (release layout)
     - 365.9 / 40.8 / 55.8
     - 393.1 / 75.1 / 69.3
   * - tree builder's skew bound at 40 ps, reserve for routing included, and copies of clock gates allowed
     - 375.9 / 40.7 / 47.7
     - 402.5 / 74.6 / 71.1 (quarter to link 62.6)
   * - the non-default rule on every tree level above the register nets
     - 365.9 / 40.8 / 55.8
     - 485.2 / 169.1 / 65.4
   * - routing fixes in the elbow (Routing record), in full pass 6 with its new netlist and placement
     - 355.2 / 35.5 / 43.2
     - 380.1 / 68.7 / 66.9

The first made only ten copies of gates, all of them the scan clock selects, and a deeper tree. The second left the
tree stage as it was and made routing far worse: the ruled nets, twice as wide and spaced, took the long way round
the crowded elbow. Both were run by hand on a copy of the release database, stages tree, route and ECO at 4
threads, and neither is in the repository. The third attempt treats the cause, the crowding that the long clock
nets cross. It is in main and took 13 ps off the routed insertion and 6 ps off the skew, but it also came with a new
netlist and placement, and routing still adds 25 to 33 ps to the tree stage's figures. The latest pins are again
staging pool registers (``u_txbuf/u_stage/pool[4029]``).

Open
----

- The routed limits stay in ``signoff/pending`` (``clock_routed``) with full pass 6's figures: ``clk_link``
  insertion 380.1 ps against 380, skew 68.7 ps against 60, half to link 66.9 ps against 60 at SS. FF meets
  every limit (250.4 ps, 45.6 ps, 47.2 ps).
- Placing the staging pool's gated registers together, or gating them in smaller groups, was not tried.

Clock gates with distant registers
----------------------------------

Synthesis gives registers that share an enable clock gates of 3 to 15 registers each, in runs of consecutive bits
(``pool[4382]`` to ``pool[4395]`` behind one gate, for example). On full pass 9's
placement, as the test command rebuilt it on a clean checkout of 7c7a870, 295 of the 2,529 gates outside the
dividers drive registers spread over more than 40 um (3,941 registers), 75 over more than 80 um, 57 of these in the
transmit staging pool, and 126 gates stand more than 40 um from the median of their registers.

The routed layout's latest ``clk_link`` pin, ``u_txbuf/u_stage/pool[4266]``, shows the pattern. It lies at (106.5,
196.0) um, while its gate ``clockgate$_318`` stands at (20.0, 280.3) um with two of its fourteen registers, 170 um
away. Bits 30 and 31 of many pool entries are placed together beside the read walk's pointers, the other bits of
those entries elsewhere, and the gate stands by its enable's driver: within the bounding box of its gated net its
place changes no wire length that the placer counts. The tree builder then runs each such gated net across the left arm.

``runs/split_gates.tcl`` (outside the build and CI; it reads and writes the databases that ``SPLIT_FROM`` and
``SPLIT_TO`` name, and runs between the scan stitch and the tree stage) gives such a gate a copy for each further
group of its registers, splitting a group while it spreads over more than 40 um, at most twice, and moves every gate
to the median of its registers. On full pass 9's stitched database it split 296 gates with 305 copies, and the
legalizer moved no cell more than 2.2 um. The tree stage on it, at eight threads, gave at SS:

.. list-table::
   :header-rows: 1

   * - tree stage
     - full pass 9
     - with the split gates
   * - ``clk_link`` insertion / skew
     - 374.3 / 36.1 ps
     - 353.9 / 35.8 ps
   * - worst crossing
     - quarter to link 41.3 ps
     - quarter to link 54.5 ps
   * - ``clk_link`` WNS / TNS, failing ends
     - -43.7 ps / -4.96 ns, 559
     - -72.5 ps / -5.35 ns, 182
   * - ``pcs_*`` inputs
     - +4.5 ps
     - +9.1 ps

The insertion fell by 20 ps, but the worst setup grew. Its worst ends were the walk's present count
(``u_txbuf/u_send/left_gain[8]``, -72.5 ps), the receive staging's ``half_free[1]`` (-67.0 ps) and the queues'
``cursor_row[56]`` (-65.1 ps), ends that placement already showed among its worst.

Routed at eight threads, with the ECO stage, the trial gave at SS:

.. list-table::
   :header-rows: 1

   * - routed, after the ECO stage
     - full pass 9
     - with the split gates
   * - ``clk_link`` insertion / skew
     - 397.8 / 67.8 ps
     - 377.4 / 61.4 ps
   * - half to link / quarter to link crossing
     - 56.2 / 49.4 ps
     - 75.2 / 63.4 ps
   * - global route at its end
     - 26,802 gcell edges over, none short of tracks
     - 20,011 gcell edges over, 18 short of tracks
   * - setup before / after the ECO stage (the stages' own reports)
     - -41.6 / -37.5 ps
     - -121.9 / -236.5 ps

The split gates meet the insertion limit and bring the skew within 1.4 ps of its limit, but the crossings of the
divided clocks into ``clk_link`` now miss, and setup is far worse.

Three trials of split gates
---------------------------

``runs/split_gates.tcl`` now takes three settings from the environment, so that each trial below is made again from
full pass 9's stitched database: ``SPLIT_SPREAD`` (the spread above which a gate is split, 40 um by default),
``SPLIT_UNITS`` (name fragments, one of which a gate's registers must hold) and ``SPLIT_KEEP`` (1: a split gate keeps
the group nearest to it and stays where it is, and only its copies move; by default every gate moves to its
registers' median). Run on the stitched database that the test command rebuilt on a clean checkout of 3372353 (the
same as full pass 9's), each gave a database identical, cell for cell and place for place, to the one its trial used.
A setting that splits no gate stops the script with an error (seen with ``SPLIT_UNITS=no_such_unit``). Every stage ran
at eight threads, as in the flow, from the same stitched database.

- Trial A, the defaults: the trial above, run again. The routed database before the ECO stage gave -121.3 ps and the
  ECO stage -236.5 ps again. Its worst end after the ECO stage, read on the ECO stage's own extraction at SS, is
  ``u_tx/u_assemble/beat_placed[114]`` from ``u_txbuf/u_send/first_position[4]``. Two things make it:

  - a net rerouted by the ECO stage, from ``u_txbuf/load_slew512475`` at (85.9, 267.3) um to two loads at
    (84.0, 233.3) um, 34 um away, is routed over 311 um. It carries 54 fF, and the buffer and the cell after it take
    104 and 211 ps;
  - the launch register's clock comes at 397.8 ps and the capture register's at 321.7 ps.

  So the split moved the routing in the crowded left arm, and a detour of the ECO stage's rerouting decides the
  figure.
- Trial B, ``SPLIT_KEEP=1``: the same 296 gates split with 305 copies, but the gates themselves stay beside their
  enables' drivers (placed wire length 2,751,017 um against 2,766,462 um for trial A). At the tree stage, SS:
  ``clk_link`` insertion 360.1 ps, skew 43.8 ps, link to half crossing 65.6 ps and half to link 62.4 ps. The ``pcs_*``
  inputs missed by 75.9 ps at 410 ends. It was stopped before routing.
- Trial C, ``SPLIT_KEEP=1 SPLIT_SPREAD=80 SPLIT_UNITS=u_stage/pool``: only the gates of the transmit and receive
  staging pools whose registers spread over more than 80 um are split (61 gates, 61 copies; 57 of them in the
  transmit staging), and the gates stay where they are. Legalization moved no cell more than 1.8 um.

.. list-table:: Trial C against full pass 9, at SS unless named
   :header-rows: 1

   * - figure
     - full pass 9
     - trial C
   * - tree stage: ``clk_link`` insertion / skew
     - 374.3 / 36.1 ps
     - 355.2 / 40.7 ps
   * - tree stage: worst crossing
     - 41.9 ps (link to half)
     - 49.0 ps (link to half)
   * - tree stage: ``clk_link`` WNS / TNS, failing ends
     - -43.7 ps / -4.96 ns, 559
     - -44.2 ps / -4.75 ns, 219
   * - hold buffers after the tree
     - 5,975
     - 6,496
   * - global route at its end
     - 26,802 gcell edges over, none short
     - 31,919 gcell edges over, none short
   * - setup before / after the ECO stage
     - -41.6 / -37.5 ps
     - -51.7 / -39.6 ps (finish stage -39.63 ps, TNS -10.08 ns)
   * - hold after the ECO stage; router violations
     - +6.0 ps; 0
     - +7.5 ps; 0
   * - routed ``clk_link`` insertion / skew
     - 397.8 / 67.8 ps
     - 360.8 / 56.1 ps
   * - routed half to link / quarter to link crossing
     - 56.2 / 49.4 ps
     - 61.7 / 52.7 ps (worst pin ``u_txbuf/written_rows[49]``)
   * - routed ``clk_quarter`` skew
     - 30.6 ps
     - 54.2 ps
   * - routed ``scan_clk`` skew (shift mode)
     - 88.8 ps
     - 79.6 ps
   * - FF: ``clk_link`` insertion / skew, worst crossing
     - all limits met
     - 232.8 / 42.4 ps, 42.3 ps; all limits met
   * - ``pcs_*`` inputs / outputs, flat on the ECO stage's extraction
     - -11.5 / +17.8 ps
     - -13.1 / -13.2 ps

The port figures of the last row come from the flow's timing report read on the ECO stage's extraction in place of
its estimate, with the project's SDC (budgets from the mean clock arrival in the session). That is not the hand-off's
measure (-7.3 ps for the inputs on full pass 9), but both layouts were read the same way. Shift mode at FF was not
measured.

Trial C meets the routed ``clk_link`` insertion and skew, which full pass 9 misses. But:

- the half to link crossing misses by 1.7 ps, where full pass 9 meets it;
- setup is 2.1 ps worse;
- ``scan_clk`` still misses;
- the ``pcs_*`` outputs lose 31 ps against their budget.

The output budget counts from the mean ``clk_link`` arrival. The mean nominal arrival of the ``clk_link``
registers fell from 355.4 to 331.3 ps (the routed clock reports of both layouts), so the likely cause is that the
output registers' own clocks came earlier by less; that was not traced. The trial therefore trades the two
``clk_link`` limits for a crossing, the output budget and setup, and it is not in the flow. Splitting gates, in three forms, has now missed
the routed clock limits as a whole, alongside the three earlier attempts above. The limits stay in
``signoff/pending`` with full pass 9's figures.
