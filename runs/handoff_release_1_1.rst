Hand-off views of release 1.1
=============================

We built the hand-off views from the routed database of a first start of the release 1.1 run, on a clean checkout of
ad4d19e, whose flow gave full pass 6's figures again, with ``make THREADS=4 -o gds handoff`` in that run's build
folder, beside the run's sign-off. That start was cut off with its machine before its sign-off ended, and the
release run was made again on 79979e1 (``release_1_1.rst``), whose flow gave the same figures from the same layout
inputs; the views were not built again from it. The target ran no flow stage again. Every timing session held one
corner. The target took 16 minutes and failed at its end, as it must while the routed clock report fails (below).
Every view was written. The method is that of the release 1.0 hand-off (``runs/handoff.rst``).

Stand-alone constraints
-----------------------

The helper's reference registers on this layout, with their early and late clock arrivals:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - clock
     - reference pin
     - arrival, early and late (ps)
   * - func SS
     - ``clk_link``
     - ``u_tx/pad_beat[2660]$_DFF_P_/CLK``
     - 304.3, 358.4
   * - func SS
     - ``clk_half``
     - ``u_ana/ana_data[684]$_DFFE_PP_/CLK``
     - 273.0, 320.1
   * - func SS
     - ``clk_quarter``
     - ``u_regs/u_file/script_prog_write[0]$_SDFF_PP0_/CLK``
     - 286.0, 335.4
   * - func SS
     - ``clk_reg``
     - ``u_regs/u_port/request_addr[1]$_DFFE_PP_/CLK``
     - 175.4, 205.0
   * - func FF
     - ``clk_link``
     - ``u_txbuf/u_send/present[1]$_SDFF_PP0_/CLK``
     - 200.8, 231.9
   * - func FF
     - ``clk_half``
     - ``u_ana/ana_data[324]$_DFFE_PP_/CLK``
     - 177.6, 205.1
   * - func FF
     - ``clk_quarter``
     - ``u_regs/u_file/rx_region[95]$_SDFFE_PP0P_/CLK``
     - 186.4, 216.4
   * - func FF
     - ``clk_reg``
     - ``u_regs/u_port/request_addr[2]$_DFFE_PP_/CLK``
     - 115.8, 133.1

In a second session of each mode and corner the hand-off SDC gave the same figures as the project's SDC (40 in
functional mode, 34 in shift mode, none apart), and the constraints that the timer wrote back were the same line for
line (11,862 and 11,830). The comparison failed as it must on the fast corner's figures held against the slow
corner's. The abstract passed its own check, which failed as it must on the writer's abstract before the cut layers
are added (``the notch is not blocked``).

Boundary slack
--------------

``llx_port.integration.txt`` of this run, in ps. Flow: the flow's timer with the hand-off SDC, one corner a session.
Flat: the open timer on the netlist and SPEF. View: the open timer on the Liberty view in a one-cell wrapper.

.. list-table::
   :header-rows: 1

   * - ports
     - setup at SS, flow / flat / view
     - hold at FF, flow / flat / view
   * - ``pcs_*`` in
     - 13.1 / 11.9 / 13.4
     - 38.2 / 39.9 / 40.4
   * - ``pcs_*`` out
     - 25.8 / 40.5 / 19.6
     - 36.9 / 56.9 / 39.5
   * - ``div_*`` in
     - 69.0 / 67.6 / 69.3
     - 63.7 / 63.0 / 63.8
   * - ``gen_*`` in
     - 405.9 / 424.4 / 406.1
     - 6.7 / 15.8 / 11.8
   * - ``ana_*`` in
     - 105.5 / 124.8 / 105.8
     - 21.1 / 30.4 / 21.2
   * - ``cap_*`` in
     - 870.9 / 886.2 / 871.1
     - 47.3 / 54.4 / 50.8
   * - ``reg_*`` in
     - 5,172.6 / 5,171.7 / 5,171.8
     - 93.0 / 92.8 / 99.4
   * - ``reg_*`` out
     - 5,093.6 / 5,109.8 / 5,118.3
     - 187.2 / 195.6 / 195.0

No port group misses at either corner. On release 1.0 the PCS inputs missed setup at SS by 10.2 ps in the flow's
timer (11.9 ps through the view). On this layout they have 13.1 ps, so the port budget row is met. The block's own
setup miss (-21.08 ps at SS, inside the block) is the same in both timers (-21.05 ps flat).

In shift mode the worst setup slack is 5,780.6 ps at SS and the worst hold slack 9.98 ps at FF.

Clocks
------

The routed clock report at SS and FF is in the integration notes. It fails at SS on ``clk_link`` insertion (380.1 ps
against 380), its skew (68.7 ps against 60) and the half to link crossing (66.9 ps against 60), the figures of full
pass 6. This is why the target fails at its end. At FF every limit is met.

Not checked
-----------

* The views were not loaded into a chip-level floorplan, and no abutment of the notch decoder was tried.
* The timing views rest on the memories' typical timing with doubled derates, as their first lines say.
* Hold at SS and setup at FF are printed by the sessions but are not targets.
