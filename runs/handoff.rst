Hand-off views of full pass 5
=============================

We built the hand-off views from full pass 5's routed database (``build/flow/final``, the database that the sign-off
reads) with ``make THREADS=4 -o gds handoff`` in a copy of that run's build folder, so that no flow stage ran again.
Every timing session held one corner and ran at four threads. The views, the constraints and the checks are described
in the integration notes. This record gives what the run showed and what it did not check.

Stand-alone constraints
-----------------------

The project's SDC takes its port budgets from the sign-off's helper, which names, for each clock, the register
nearest the clock's mean arrival. In a session of the project's SDC on the routed layout at each mode and corner we
wrote out the helper's choice, and the hand-off SDC names those registers directly:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - clock
     - reference pin
     - arrival, early and late (ps)
   * - func SS
     - ``clk_link``
     - ``u_rxbuf/u_stage/marker_valid[4]$_SDFF_PP0_/CLK``
     - 316.4, 367.0
   * - func SS
     - ``clk_half``
     - ``u_gen/staged_data_n[820]$_DFF_P_/CLK``
     - 285.8, 336.0
   * - func SS
     - ``clk_quarter``
     - ``u_script0/u_mem_1/u_macro/clk``
     - 290.0, 333.0
   * - func SS
     - ``clk_reg``
     - ``u_regs/u_port/request_wdata[2]$_DFFE_PP_/CLK``
     - 146.5, 171.1
   * - func FF
     - ``clk_link``
     - ``u_tx/pad_beat[2417]$_DFF_P_/CLK``
     - 202.4, 232.7
   * - func FF
     - ``clk_half``
     - ``u_gen/port_data[644]$_DFF_P_/CLK``
     - 186.1, 215.2
   * - func FF
     - ``clk_quarter``
     - ``u_regs/u_file/link_value[12]$_DFFE_PP_/CLK``
     - 184.0, 211.0
   * - func FF
     - ``clk_reg``
     - ``u_regs/u_port/request_wdata[17]$_DFFE_PP_/CLK``
     - 97.1, 111.9
   * - shift SS
     - ``scan_clk``
     - ``u_rx/u_crc/icrc_term[425]$_DFF_P_/CLK``
     - 419.4, 484.8
   * - shift FF
     - ``scan_clk``
     - ``u_rxbuf/u_stage/pool_data[4303]$_DFFE_PP_/CLK``
     - 271.9, 312.5

The reference registers differ between the corners, so the hand-off SDC is written once for each mode and corner.
In a second session of each, the hand-off SDC gave the same worst slack and total negative slack, the same worst
slack at every clock and the same at every port group, both ways, for setup and hold (40 figures in functional mode,
34 in shift mode, none apart by 0.01 ps). The constraints that the timer wrote back from the two SDCs were the same
line for line (11,862 in functional mode, 11,830 in shift mode). The comparison fails as it must when the fast
corner's figures are held against the slow corner's.

A first version gave the budgets as plain numbers at the port (the budget plus the reference arrival). The inputs of
``clk_link`` and ``clk_reg`` then timed as before, but the outputs came out up to 23 ps worse, because a reference pin
earns the output paths the common clock path's credit, and every port of the divided clocks about 100 ps off,
because a generated clock's own source latency was counted twice. The numbers stay in the hand-off
SDC as comments, for a chip that times the block by its timing view.

One corner a session against the flow's two
-------------------------------------------

The flow's final report times both corners in one session. Each corner alone, with the same constraints, reads:

.. list-table::
   :header-rows: 1

   * - figure
     - flow's final report, SS and FF together
     - SS alone
     - FF alone
   * - worst setup
     - -21.71 ps
     - -21.71 ps
     - +165.20 ps
   * - setup TNS
     - -1,982.26 ps
     - -2,040.86 ps
     - 0
   * - worst hold
     - +9.01 ps
     - +21.13 ps
     - +5.83 ps (``gen_*`` inputs, ``clk_half``)

Hold at FF alone is 3.2 ps worse than the flow's figure, on the generator inputs of the half-rate clock, and setup
TNS at SS alone 58.6 ps worse. Both still meet hold. In shift mode the worst setup slack is +5,598 ps at SS and the
worst hold slack +9.8 ps at FF.

Views loaded as the chip would
------------------------------

In a fresh session of ``sta`` at each corner we read the kit's Liberty and either the final netlist with its SPEF
and the hand-off SDC (flat), or the timing view in a wrapper that holds the block as one cell (view). The wrapper's
constraints are the hand-off SDC with the budgets as numbers at the port, the divided clocks as virtual clocks, the
multicycle paths that the integration notes give, and no derate of the view's cell.

.. list-table:: Boundary slack (ps): setup at SS, hold at FF
   :header-rows: 1

   * - ports
     - setup, flow
     - setup, flat
     - setup, view
     - hold, flow
     - hold, flat
     - hold, view
   * - ``pcs_*`` inputs
     - -10.2
     - -11.5
     - -11.9
     - +30.8
     - +30.0
     - +31.2
   * - ``pcs_*`` outputs
     - +38.2
     - +74.8
     - +56.6
     - +36.7
     - +59.9
     - +43.6
   * - ``div_*`` inputs
     - +127.4
     - +125.8
     - +127.7
     - +41.8
     - +40.9
     - +41.9
   * - ``div_*`` outputs
     - +228.7
     - +265.3
     - +238.8
     - +39.4
     - +55.6
     - +39.1
   * - ``gen_*`` inputs
     - +361.0
     - +379.8
     - +361.2
     - +5.8
     - +15.6
     - +7.8
   * - ``gen_*`` outputs
     - +385.0
     - +407.3
     - +386.4
     - +89.3
     - +98.2
     - +84.4
   * - ``ana_*`` inputs
     - +162.1
     - +181.5
     - +162.2
     - +13.7
     - +23.5
     - +14.0
   * - ``ana_*`` outputs
     - +380.1
     - +402.3
     - +381.9
     - +60.8
     - +74.4
     - +59.0
   * - ``cap_*`` inputs
     - +902.1
     - +917.4
     - +899.2
     - +47.6
     - +55.2
     - +51.4
   * - ``cap_*`` outputs
     - +876.5
     - +897.1
     - +887.7
     - +62.2
     - +76.6
     - +63.5
   * - ``reg_*`` inputs
     - +5075.7
     - +5073.5
     - +5075.3
     - +80.7
     - +80.3
     - +87.9
   * - ``reg_*`` outputs
     - +4946.8
     - +4958.2
     - +4977.0
     - +148.8
     - +154.8
     - +153.7

"flow" is the flow's own timer with the hand-off SDC, one corner a session. The whole table at both corners and both
checks is in ``llx_port.integration.txt``; no boundary path of the flat timing passes through a memory.

- The open timer reads the flat block better than the flow's timer: worst setup at SS -18.9 ps against -21.7 ps, and
  up to 36.6 ps more slack on outputs (``pcs_*`` setup at SS) and about 20 ps on the divided-clock ports. The SPEF was
  read without a single unmatched net. The cause of the difference between the two timers was not looked into.
- Through the timing view, the inputs of ``clk_link`` read within 2.1 ps of flat timing. The register port's inputs
  read 12.1 ps (SS) and 7.6 ps (FF) better than flat at hold, and its outputs 18.7 ps better at setup at SS. The other
  outputs read 9 to 27 ps worse than flat, and the divided-clock ports 4 to 27 ps worse. The view has no common clock
  path, so an output earns none of the credit that the reference register gives it in flat timing.
- The view's inputs lie within about 5 ps of the flow's timer on nearly every group, since that timer wrote the view;
  its outputs read up to 30 ps better than that timer (the register port's at SS) and 18.4 ps better on the
  ``pcs_*`` outputs. Its worst hold at FF is +7.8 ps on the generator inputs, where the flow's timer reads +5.8 ps
  for the corner alone and the open timer +15.6 ps flat.
- The scan inputs read 314 ps (SS) and 200 ps (FF) better through the view, because their bound of 740.7 ps counts
  from the port in flat timing and through the view's setup arc in the wrapper. They carry no function in this mode.
- With the multicycle paths, the view holds no setup or hold miss at the boundary at either corner but the ``pcs_*``
  inputs' setup at SS, -11.9 ps, the block's open setup miss. The view relates the divided-clock ports to
  ``clk_link``, so without the multicycle paths they would be timed one link period short; that run was not made.

Abstract
--------

The abstract writer puts the notch's obstruction on every metal layer, M1 to M9, and on the pad layer, but leaves
out the cut layers, so they are added afterwards: the check of the written LEF failed on the writer's file
(``the notch is not blocked on V1``) and passed on the finished one. The grid gives the supply nets pins on M9
only, so the abstract script adds the M8 straps as pins: each of ``VDD`` and ``VSS`` now has 34 shapes on M9 and 30
on M8. All 3,943 signal pins are in the LEF with their direction and a shape (798 on M4, 1,990 on M5, 172 on M6, 983
on M7), none inside the notch. OpenROAD reads the finished LEF with its 3,945 pins.

The kit's technology LEF holds no overlap layer, so the L is given only by the obstruction and the outline is the
bounding box. Because the notch is obstructed on every layer, the 1,156 pins on its inner edges (the PCS interface
and ``clk_link``) can't be reached from the notch through this abstract.

Scan chain list
---------------

The chain list was traced in the final netlist: from each scan input through buffers and inverters to the first
register's scan input, from each register's output to the next one's, and from the last to the scan output. All
sixteen chains matched the stitch step's list (49,312 registers). The trace fails as it must on the broken case of the
scan shift check, where a register of chain 1 is fed from chain 0.

Crossing skew and MTBF
----------------------

The project's clock script on the ECO stage's routed and extracted layout (the released layout without fillers) fails
three limits at SS, where the clock tree stage of the same run, on estimated wires, had passed:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - clock tree stage
     - routed layout
     - limit
   * - ``clk_link`` insertion
     - 365.9 ps
     - 393.1 ps
     - 380 ps
   * - ``clk_link`` skew
     - 40.8 ps
     - 75.1 ps (farthest ``u_txbuf/u_stage/pool[4327]``)
     - 60 ps
   * - worst crossing
     - 55.8 ps, ``clk_half`` to ``clk_link``
     - 69.3 ps, ``clk_half`` to ``clk_link`` at ``u_txbuf/u_mem_b0_3/u_macro/wd_in[57]``
     - 60 ps

At FF every figure is within its limit: ``clk_link`` insertion 253.6 ps and skew 53.2 ps, the worst crossing 46.2 ps.
The MTBF script passes with the block at 10^42.8 years and four ports at 10^42.2 years. ``make handoff`` writes every
view and then fails on the clock report until the release layout meets these limits.

Not checked
-----------

- The sign-off's own reading of the hand-off SDC, which runs in openroad on the DEF. An openroad session of the
  project's SDC took ten minutes and read back its own SPEF with more than a thousand nets and pins not found, so its
  slack (-0.46 ps setup at SS) was not used, and its choice of reference registers differed. The hand-off SDC
  therefore holds the flow timer's choice. There the quarter clock's reference at SS is a memory's clock pin.
- The shift mode through the timing view, and any mode but functional through the flat netlist in ``sta``.
- The decoder in the notch at chip level: neither abutment nor a cut-back copy of the abstract was tried, and no
  chip-level placement or routing read the abstract.
- The GDS, netlist and database were copied from full pass 5 unchanged. No DRC, LVS or equivalence check was run again
  on them here.
- The static drop was not measured on full pass 5. The notes give full pass 4's sign-off figure.
