Integration notes
=================

The chip places four copies of ``llx_port``, one per tester port, each with the port's FEC decoder in the notch of
its L. This note lists what the chip must do for each copy. Port timing and behaviour are in the interface
specification, and the hand-off views come from ``make handoff``.

Clocks and the divider sync
---------------------------

* ``clk_link`` comes from the port's PCS and enters at the notch corner. The block makes ``clk_half`` and
  ``clk_quarter`` itself, so the generator, analyzer and capture readout must be timed against the block's own
  divided clocks as its Liberty view gives them, not against copies of their own.
* ``div_sync`` is registered on ``clk_link``. The chip must pulse it in every copy while ``rst_link_n`` is asserted
  at power-up, so that the four copies' divided clocks take the same phase against ``clk_link``. A link reset alone
  never moves the phase. Later pulses realign a copy; a sync stretches a divided cycle and never shortens one.
* ``div_phase`` gives the neighbors the block's phase, registered on ``clk_link``.
* ``clk_reg`` is asynchronous to the link clocks. The register port's four-phase handshake is safe for any ratio.

Resets
------

* ``rst_link_n`` and ``rst_reg_n`` are asynchronous, active low, and synchronized inside. They may be asserted
  separately. The block ignores every port transfer while the logic behind it is in reset.
* A register access in flight when either reset is asserted ends with ``reg_error``. The access may or may not have
  taken effect, so the host must read the state back before repeating a write.

Scan
----

* ``scan_mode`` is static: 1 for scan shift and capture, 0 in functional mode. It selects ``scan_clk`` on every tree
  and holds both resets inactive.
* ``scan_en`` opens every clock gate and selects the shift path. The block holds sixteen chains, ``scan_in[i]`` to
  ``scan_out[i]``, each inside one clock tree and balanced by length. The chains invert, because the kit's scan flip-flop
  has only an inverted output: a pattern shifts out complemented where a chain has an odd number of flip-flops, which the
  chain list of the hand-off gives.

Power
-----

* Supply pins are on M8 and M9. The chip's grid must meet them at its own pitch over the whole L.
* The block's static drop limit of 3% per rail is its own, measured from its supply pins down at the slow corner with
  the specification's macro powers. The drop in the chip's grid down to those pins is the chip's budget and adds to it.
* The block routes signals on M1 to M7 only. M8 and M9 over the block carry the supply mesh.

Floorplan
---------

* The outline is an L. The notch, in the upper right corner of the bounding box, is left for the FEC decoder and has
  no pins, cells or routing of the block.
* The PCS pins are on the notch's two inner edges (receive on the lower, transmit on the left), ``clk_link`` at the
  notch corner, the generator and analyzer pins on the long bottom edge, and the capture readout, register port,
  divider sync, resets, ``clk_reg`` and scan pins on the short right edge.

Timing at the boundary
----------------------

Every port is registered inside the block on the clock that the interface specification gives, and the block's
timing assumes the specification's budgets, drivers and loads:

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
arrival at the block's port registers.

Hand-off views
--------------

``make handoff`` writes the views of the routed block into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``llx_port.gds``
     - layout with the drawn cells merged in and the memories as their abstracts (outline and pins)
   * - ``llx_port.lef``
     - abstract with the pins and the block's own shapes, merged and grown on each layer, none of them in the notch
   * - ``llx_port.SS.lib``, ``llx_port.FF.lib``
     - timing views at the slow and the fast corner
   * - ``llx_port.SS.spef``, ``llx_port.FF.spef``
     - parasitics extracted from the routed layout
   * - ``llx_port.v``
     - netlist of the routed block, without fill and tap cells
   * - ``llx_port.sdc``
     - functional constraints that the block was timed with
   * - ``llx_port.scan_chains.txt``
     - each chain with its ports, clock tree, length and registers in shift order

Each timing view is written in a session that holds only its own corner's libraries, because a session with both
gives the fast view the slow clock-to-output. The views are timed in functional mode, from the functional
constraints without the ``set_driving_cell`` line, so the chip's own drivers time the block's inputs. The kit's
extraction rules hold a single model, so both SPEF files come from the same rules.
