Integration notes
=================

The chip places four copies of ``llx_port``, one per tester port, each with the port's FEC decoder in the notch of
its L. This note lists what the chip must do for each copy. Port timing and behaviour are in the interface
specification, and the hand-off views come from ``make handoff``. Figures name the run that made them. They come
from release 1.1 (full pass 6's layout). The release was run twice from clean checkouts with the same layout inputs
and the same flow figures: a first start on ad4d19e, whose routed database the hand-off read and whose ``ir`` check
gave the drop below before its machine was replaced, and the release run of 79979e1, whose sign-off was stopped
before its constraint audit ended (``runs/release_1_1.rst``). The clock trees and crossings are those of main's
layout (full pass 9, ``runs/full_pass_9.rst``), on which ``make handoff`` met every port budget but that of the
``pcs_*`` inputs, which miss it by 7.3 ps at SS, and whose static drop by the sign-off's ``ir`` check is 2.61% on
``VDD`` and 2.10% on ``VSS``.

Clocks and the divider sync
---------------------------

* ``clk_link`` comes from the port's PCS and enters at the notch corner. The block makes ``clk_half`` and
  ``clk_quarter`` itself from ``clk_link`` by clock gates, with edges 1, 2, 5 and 1, 2, 9 of ``clk_link``. The
  generator, analyzer and capture readout must be clocked by the chip's own copies of these ratios, in phase with the
  block's, and timed as the section on boundary timing below describes. The timing views have no generated clock: every
  arc of a divided-clock port is related to ``clk_link``.
* ``div_sync`` is registered on ``clk_link``. The chip must pulse it in every copy while ``rst_link_n`` is asserted
  at power-up, so that the four copies' divided clocks take the same phase against ``clk_link``. Until the first sync
  the phase is unknown. A link reset alone never moves the phase. Later pulses realign a copy; a sync stretches a
  divided cycle and never shortens one.
* ``div_phase`` gives the neighbors the block's phase, registered on ``clk_link``.
* ``clk_reg`` (100 MHz) is asynchronous to the link clocks. The register port's four-phase handshake is safe for any
  ratio, through two-stage synchronizers whose MTBF is given below.
* In scan mode ``scan_clk`` drives every tree through the block's clock select.

Resets
------

Both resets are asynchronous on assertion, active low, and synchronized inside on release. They may be asserted
separately, and ``scan_mode`` holds both inactive.

.. list-table::
   :header-rows: 1

   * - reset
     - what it does alone
   * - ``rst_link_n``
     - resets the link, half and quarter domains, each through its own synchronizer. Every buffer, queue, credit
       count, statistic and register returns to its reset value and both script engines stop. The divider phase, the
       script memories and the capture buffer are kept. The register port keeps running and answers ``reg_error``
       while the quarter domain is in reset.
   * - ``rst_reg_n``
     - resets the register port's front end on ``clk_reg`` only. The link side keeps running.

* The block ignores every port transfer while the logic behind it is in reset.
* A register access in flight when either reset is asserted ends with ``reg_error``. The access may or may not have
  taken effect, so the host must read the state back before repeating a write.
* The reset inputs are bounded to one period of the fastest clock that they reach (740.7 ps for ``rst_link_n``,
  10 ns for ``rst_reg_n``) from the port to the synchronizers, with no hold check.

Scan
----

* ``scan_mode`` is static: 1 for scan shift and capture, 0 in functional mode. It selects ``scan_clk`` on every tree
  and holds both resets inactive. The reset synchronizers stay plain flip-flops outside the chains.
* ``scan_en`` opens every clock gate and selects the shift path. The block holds sixteen chains, ``scan_in[i]`` to
  ``scan_out[i]``, each inside one clock tree.
* The chains invert, because the kit's scan flip-flop has only an inverted output. A pattern leaves a chain
  complemented where the chain has an odd number of flip-flops. The hand-off's chain list was traced in the final
  netlist from each scan input to its scan output, and gives the parity below.
* The chains are ordered by place after placement. The register side's chain always ends on the answer
  synchronizer's second stage (``u_regs/u_port/u_sync_answer/stage[1]``), which drives ``scan_out`` of that chain.
* Shift is timed at 100 MHz (``scan_clk`` period 10 ns, 300 ps of setup uncertainty), with 3 ns budgets on every
  other port against the mean arrival of ``scan_clk``. On release 1.1 the shift mode's worst setup slack is
  5,780.6 ps at SS and its worst hold slack 9.98 ps at FF, each corner timed alone in the hand-off.

.. list-table:: Scan chains of release 1.1
   :header-rows: 1

   * - chains
     - clock tree
     - length
     - pattern out
   * - 0
     - ``clk_half``
     - 3,508
     - as shifted in
   * - 1, 2, 3, 5 to 10, 12, 14, 15
     - ``clk_link``
     - 3,420
     - as shifted in
   * - 4
     - ``clk_link``
     - 3,419
     - complemented
   * - 11
     - ``clk_quarter``
     - 1,255
     - complemented
   * - 13
     - ``clk_reg``
     - 93
     - complemented

The sixteen chains hold 49,315 registers, so a full load takes 3,508 shift cycles, 35.1 us at 100 MHz.

Power
-----

* The supply pins ``VDD`` and ``VSS`` are the 1.6 um straps of the block's mesh at a 12.5 um pitch: 34 vertical
  straps of each net on M9 and 30 horizontal ones on M8, over the whole L. The chip's grid must meet them at its own
  pitch. The mesh is not in the notch.
* The block's static drop limit of 3% per rail is its own, measured from its supply pins down at the slow corner with
  the specification's macro powers and the supplies fed at the M9 pins. The sign-off's ``ir`` check of the first start
  of release 1.1 read 2.45% on ``VDD`` (15.4 mV) and 1.79% on ``VSS`` (11.3 mV). The drop in the chip's grid down to the
  pins is the chip's budget and adds to it.
* The block routes signals on M1 to M7 only. M8 and M9 over the block carry the supply mesh.

Floorplan
---------

* The die's bounding box is 424.9 by 375.6 um. The notch is its upper right corner above y = 188.1 um and right of
  x = 138.4 um (286.5 by 187.5 um), so the L covers 105,873 um2. The core keeps 1.08 um from every die edge, the
  notch's edges included. The notch is left for the FEC decoder and holds no pin, cell, wire or supply strap of the
  block. The block's own placement and routing kept out of it. The routing keep-out starts at the notch's edges,
  except on the pin layer of each inner edge (M4 on the left edge, M5 on the lower edge), where it starts 0.5 um
  inside them.
* The PCS pins are on the notch's two inner edges: receive on the lower edge (M5, 577 pins with ``clk_link`` at the
  notch corner) and transmit on the left edge (M4, 578 pins), each 0.3 um long. The generator and analyzer pins are on
  the long bottom edge, and the capture readout, register port, divider sync, resets, ``clk_reg`` and scan pins on the
  short right edge, on M4 to M7.
* The abstract's outline is the bounding box, since the kit's technology LEF defines no overlap layer (its
  ``OVERLAP`` layer is commented out) and the abstract writer can't give one, so the L is given by the obstruction.
  The notch is a full obstruction on every routing and cut layer, M1 to M9, V0 to V9 and the pad layer.

The decoder goes into the notch as follows. The chip places each copy of ``llx_port`` and then places the decoder
``FIXED`` in the notch, at (138.4, 188.1) um from the block's origin plus the spacing that the two abstracts need.
The two bounding boxes then overlap on purpose, and the decoder's own shapes lie under the block's notch
obstruction, so the chip's placement and abstract checks will report both for this pair, and the chip waives them
there alone. Because the whole notch is obstructed, the chip's router can't enter it: nothing of the chip may be
routed over the notch, and the 1,156 pins on the notch's edges can't be reached through this abstract from that side.
The decoder must therefore meet them by abutment, its own pins on the same tracks and layers on its left and lower
edges, or the chip must route them inside a copy of the abstract whose notch obstruction is cut back from the inner
edges by the width of the channel that it needs. Neither has been tried at the chip.

Timing at the boundary
----------------------

Every port is registered inside the block on the clock that the interface specification gives, except the capture
readout's ``cap_req`` and ``cap_addr``, the clocks and the resets. The block's timing assumes the specification's
budgets, drivers and loads:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``pcs_*``
     - ``clk_link``
     - 330 ps
   * - ``gen_*``, ``ana_*``
     - ``clk_half``
     - 740 ps
   * - ``cap_*``
     - ``clk_quarter``
     - 1600 ps
   * - ``reg_*``
     - ``clk_reg``
     - 4 ns
   * - ``div_*``
     - ``clk_link``
     - 300 ps

Each input is driven by a ``BUFx4_ASAP7_75t_L`` and each output loads 5 fF. The budgets count from the mean clock
arrival at the block's port registers, which the hand-off SDC names as a reference pin for each clock, one SDC for
each mode and corner. Each group of the SDC also gives that register's early and late clock arrival.

With the flat netlist and its SPEF, the hand-off SDC is read as it stands. With the timing view, which holds the
block's clock insertion in its arcs, the chip sets each port's delay at the clock's edge at the block's port: an
input's budget plus the reference arrival (late for ``-max``, early for ``-min``), and an output's budget less it
(early for ``-max``, late for ``-min``). Since the view relates every port to ``clk_link``, the chip must also give the
divided-clock ports multicycle paths against ``clk_link``: 2 for setup and 1 for hold between ``clk_half`` and
``clk_link`` (``gen_*``, ``ana_*``), 4 and 3 between ``clk_quarter`` and ``clk_link`` (``cap_*``), with the divided
clock's setup uncertainty on them. The reason is the ratio of the clocks, which the block's own SDC gives as
generated clocks. The view's arcs carry the block's 5% derates already, so the chip gives the view's cell no derate
of its own.

Loaded that way in the open timer on release 1.1, the view gave no boundary miss at either corner. The least setup
slack at a port is +11.9 ps flat and +13.4 ps through the view, on the PCS inputs at SS. Against flat timing of the
netlist and its SPEF in the same timer, the view reads the ``clk_link`` inputs within 4.2 ps, the outputs and the
divided-clock ports up to 31.3 ps worse, since it earns no common clock path credit, and the register port from
1.5 ps worse to 11.5 ps better. The chip should therefore keep about 12 ps of margin on the register port's inputs and outputs when
it times by the view, or time the block flat. The worst hold through the view at FF is +11.8 ps, on the generator
inputs. The run records of the hand-off (``runs/handoff.rst`` for release 1.0, ``runs/handoff_release_1_1.rst``)
have the figures and what was not checked.

Constraints
-----------

The block has no multicycle path in either mode: neither SDC holds ``set_multicycle_path``. The multicycle paths
above are the chip's, for the timing view only. Every exception of the two modes, with its written reason:

.. list-table::
   :header-rows: 1

   * - mode
     - exception
     - reason
   * - both
     - ``clk_half`` and ``clk_quarter`` as generated clocks on the ``GCLK`` pins of ``u_clocks/u_gate_half`` and
       ``u_clocks/u_gate_quarter`` (edges 1, 2, 5 and 1, 2, 9 of ``clk_link``)
     - the divided clocks leave the root through clock gates beside the link root buffer, so every tree starts at one
       point (in shift mode the gates pass ``scan_clk``)
   * - both
     - the memories' cell derates of 0.90 and 1.10
     - the memories have a typical view only, so their arcs carry twice the derate
   * - func
     - ``set_case_analysis 0`` on ``scan_mode``
     - functional mode: the scan clock selects pass ``clk_link`` and ``clk_reg``
   * - func
     - ``set_case_analysis 0`` on ``scan_en``
     - functional mode: the clock gates follow their functional enables
   * - func
     - ``set_max_delay -ignore_clock_latency`` of 2,962.8 ps and ``set_false_path -hold`` between ``clk_reg`` and
       ``clk_quarter``, both ways
     - the request and acknowledge cross through two-stage synchronizers, and address and data are held while the
       request is high. The bound is one ``clk_quarter`` period, the time that the synchronizer leaves before the
       held word is sampled, and there is no hold check because no edge relation exists between the clocks
   * - func
     - ``set_max_delay -ignore_clock_latency`` from ``rst_link_n`` (740.7 ps) and ``rst_reg_n`` (10 ns), with
       ``set_false_path -hold``
     - the reset inputs are asynchronous and enter through reset synchronizers, so each is bounded to one period of
       the fastest clock that it reaches, with no hold check. ``rst_reg_n`` reaches the ``clk_reg`` front end only
   * - func
     - ``set_max_delay -ignore_clock_latency`` of 740.7 ps from ``scan_in*``, with ``set_false_path -hold``
     - with ``scan_en`` low the chains' data carries no function. The tester holds the scan inputs still and a
       chain's first register may sit in any tree, so they are bounded as asynchronous inputs
   * - func
     - ``set_false_path -to scan_out*``, after output delays of 0 against ``clk_link``
     - no function reaches the scan outputs in this mode. They get a delay so that every output is constrained, and
       the shift mode times their last registers
   * - shift
     - ``set_case_analysis 1`` on ``scan_mode``
     - shift mode: ``scan_clk`` drives the root of every tree
   * - shift
     - ``set_case_analysis 1`` on ``scan_en``
     - shift mode: every clock gate is open through its test enable

In shift mode the clocks, ``scan_mode``, ``scan_en`` and both resets have no input delay, since ``scan_mode`` holds
every synchronizer released.

Crossing skew and synchronizer MTBF
-----------------------------------

Both are hand-off items, which ``make handoff`` writes as ``llx_port.clocks.txt`` and ``llx_port.mtbf.txt``.

The crossing report comes from the project's clock script (``make check-clocks-routed``) on main's routed layout
of full pass 7 after its ECO stage, extracted, at each corner and mode in a session of its own. Skew on a crossing
is the spread of nominal clock arrivals, halfway between early and late, between the launching registers of a
capturing pin and the capturing register, against 60 ps:

.. list-table:: Crossings of full pass 7, routed and extracted
   :header-rows: 1

   * - corner
     - launch clock
     - capture clock
     - worst skew
     - worst pin
   * - SS
     - ``clk_half``
     - ``clk_link``
     - 58.3 ps, capture later
     - ``u_txbuf/u_mem_b0_2/u_macro/ce_in``
   * - SS
     - ``clk_link``
     - ``clk_half``
     - 42.8 ps, launch later
     - ``u_ana/ana_data[191]``
   * - SS
     - ``clk_quarter``
     - ``clk_link``
     - 44.4 ps, capture later
     - ``u_rx/u_decode/decoded[293]``
   * - SS
     - ``clk_link``
     - ``clk_quarter``
     - 43.2 ps, launch later
     - ``u_regs/u_file/link_value[17]``
   * - FF
     - ``clk_half``
     - ``clk_link``
     - 37.5 ps, capture later
     - ``u_txbuf/u_mem_b0_2/u_macro/wd_in[94]``
   * - FF
     - ``clk_link``
     - ``clk_half``
     - 26.6 ps, launch later
     - ``u_ana/ana_data[92]``
   * - FF
     - ``clk_quarter``
     - ``clk_link``
     - 28.0 ps, capture later
     - ``u_rx/u_decode/decoded[293]``
   * - FF
     - ``clk_link``
     - ``clk_quarter``
     - 30.1 ps, launch later
     - ``u_regs/u_file/link_value[16]``

Every functional clock is within its limits on this layout:

.. list-table:: Clock trees of full pass 7, routed and extracted
   :header-rows: 1

   * - clock
     - insertion SS / FF
     - skew SS / FF
   * - ``clk_link``
     - 375.5 / 244.1 ps
     - 54.5 / 41.0 ps
   * - ``clk_half``
     - 324.7 / 212.0 ps
     - 11.8 / 12.0 ps
   * - ``clk_quarter``
     - 356.8 / 230.9 ps
     - 52.9 / 38.4 ps
   * - ``clk_reg``
     - 192.2 / 124.4 ps
     - 5.7 / 5.2 ps
   * - ``scan_clk``, shift mode
     - 498.0 / 326.4 ps
     - 71.7 / 51.6 ps

In shift mode ``scan_clk`` drives every tree, and its skew at SS is 71.7 ps against 60 ps (latest against earliest
between the link trees and the register port's short tree, farthest ``u_regs/u_file/timestamp_high[13]``). The
shift paths are timed with this skew and 300 ps of setup uncertainty at 100 MHz.

The MTBF of the register port's synchronizers comes from ``scripts/mtbf.py``, whose inputs are constants of the
script and do not come from a layout:

.. list-table::
   :header-rows: 1

   * - input or result
     - value
     - source
   * - tau
     - 21 ps
     - ngspice sweep of the kit's DFFHQNx1 netlist at SS (0.63 V, 100 C), 20.3 ps rising and 20.6 ps falling, rounded up
   * - metastability window
     - 50 ps
     - largest setup plus hold of the SS Liberty tables up to 80 ps slew
   * - setup, clock-to-output
     - 35 ps, 135 ps
     - the same SS tables, taken off the resolution time
   * - skew
     - 60 ps
     - the specification's skew limit, not the measured skew
   * - clocks
     - ``clk_quarter`` 337.5 MHz, ``clk_reg`` 100 MHz
     - the clocks of the SDC
   * - request into ``clk_quarter``
     - 10^42.8 years
     - two stages
   * - answer and quarter reset into ``clk_reg``
     - 10^188.3 years each
     - two stages
   * - four ports on the chip
     - 10^42.2 years
     - target 10^9 years, passes

The figure was computed in the hand-off of release 1.1. It does not depend on the layout, except through the skew
limit that it assumes, which the crossing of ``clk_reg`` and ``clk_quarter`` does not check.

Hand-off views
--------------

``make handoff`` builds the views from the routed database that the sign-off reads (``build/flow/final``) into
``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``llx_port.odb``, ``llx_port.def``
     - the routed database, and the same layout as DEF
   * - ``llx_port.gds``
     - layout with the drawn cells merged in and the memories as their abstracts (outline and pins)
   * - ``llx_port.lef``
     - abstract: the bounding box, the signal pins with their layers and shapes, ``VDD`` and ``VSS`` on M8 and M9,
       the block's shapes merged and grown on each layer, and the notch obstructed on every layer
   * - ``llx_port.SS.lib``, ``llx_port.FF.lib``
     - timing views at the slow and the fast corner, marked as estimates in their first lines
   * - ``llx_port.SS.spef``, ``llx_port.FF.spef``
     - parasitics extracted from the routed layout
   * - ``llx_port.v``
     - netlist of the routed block, without fill and tap cells
   * - ``llx_port.func.SS.sdc``, ``llx_port.func.FF.sdc``, ``llx_port.shift.SS.sdc``, ``llx_port.shift.FF.sdc``
     - constraints that stand alone, for each mode and corner
   * - ``llx_port.scan_chains.txt``
     - each chain with its ports, length, clock tree and parity, then its registers in shift order
   * - ``llx_port.clocks.txt``, ``llx_port.mtbf.txt``
     - the crossing skew report and the synchronizer MTBF
   * - ``llx_port.integration.txt``
     - boundary slack of the views as the chip reads them, beside the flow's

The abstract is checked as it is written: its size against the die, the notch obstruction on every routing and cut
layer of the kit, a pin for every port of the netlist with a layer and a shape outside the notch, and ``VDD`` and
``VSS`` on both M8 and M9. The writer leaves the cut layers out, so they are added afterwards.

Each timing view is written in a session that holds only its own corner's libraries, because a session with both
gives the fast view the slow clock-to-output. The views are timed in functional mode, from the hand-off SDC without
its ``set_driving_cell`` line, so the chip's own drivers time the block's inputs. The kit's extraction rules hold a
single model, so both SPEF files come from the same rules.

The hand-off SDC is the project's SDC with the sign-off's port budget helper evaluated: in a session of the
project's SDC on the routed layout, at each corner, the helper's reference register for each clock is written out,
and the SDC is written again with those registers named. It sources no file and keeps the project's comments, so
every exception keeps its reason. In a second session the hand-off SDC gave the same worst slack at every clock and
port group as the project's SDC, and the constraints that the timer wrote back from the two were the same line for
line, in both modes at both corners.

Estimates
---------

* The memories have typical timing only. Every path through them inside the block carries a doubled derate in place
  of a slow or fast view, so it is an estimate. No boundary path runs through a memory, so the timing views rest on
  the memories only through their clock pins' load on the trees, which their first lines say. At SS the
  ``clk_quarter`` budgets count from a memory's clock pin.
* The two timers disagree on the flat block: on release 1.1 the open timer reads worst setup at SS within 0.1 ps of
  the flow's timer, but up to 36.1 ps more slack on the block's outputs. The block was closed with the flow's timer.
* One set of extraction rules serves both corners.
* The static drop is taken with ideal supplies at the block's M9 pin shapes, as the sign-off's ``ir`` check takes it.
* The MTBF rests on a time constant from an own simulation of one flip-flop and on the skew limit.
