Hold buffers by clock class
===========================

Full pass 5 ended with 20,275 hold buffers, a tenth of the cells. Counted by the pin at the end of each chain of
hold buffers, about a third padded scan inputs, but that count said nothing about the clocks on either side of a
padded path. We now class each chain by the clocks that launch and capture the paths through it. A restitch of the
scan chains by clock-tree leaf after the tree is built took most of the scan class away, but cost 13 ps of setup,
so it was not taken into main and the chains are still stitched by place.

The baseline is main at 6f4f242, built to GDS at 8 threads. Its layout gives exactly full pass 5's figures. The
restitched layout was built to GDS at 4 threads (``make gds THREADS=4``) from 6f4f242 with the restitch below
added to the clock tree stage, a change that is not in the repository. Both runs share the same
placement and stitch: ``place.odb`` and ``stitch.odb`` have equal checksums, so the two layouts part at the
clock tree stage.

Classes
-------

``make hold-buffers`` runs ``scripts/hold_buffers.py`` on the final DEF with the clock tree stage's sink list at
FF. Each chain of hold buffers is traced back through the logic to the registers, memories and input ports that
launch into it, and forward to the pins that capture. Of all launch and capture pairs, the chain goes to the one
with the largest capture-minus-launch clock arrival, which is the pair that hold binds first. An input port
launches at its clock's mean arrival, and an output port captures there, because the port budgets count from it.
A chain that pads a scan input (SI) is counted as scan shift.

.. list-table:: Hold buffers of the final layout by class
   :header-rows: 1

   * - class
     - baseline
     - restitched
     - mean skew (ps), restitched
   * - scan shift
     - 8,971
     - 1,959
     - 32.9
   * - input port
     - 4,258
     - 4,321
     - 13.9
   * - memory input
     - 2,052
     - 2,334
     - 38.5
   * - ``clk_quarter`` to ``clk_link``
     - 1,920
     - 2,249
     - 50.7
   * - within ``clk_link``
     - 1,730
     - 1,897
     - 34.6
   * - output port
     - 802
     - 1,722
     - 11.4
   * - ``clk_half`` to ``clk_link``
     - 499
     - 542
     - 60.4
   * - within ``clk_reg``
     - 30
     - 44
     - 17.4
   * - ``clk_reg`` to ``clk_quarter``
     - 21
     - 36
     - 108.1
   * - within ``clk_half``
     - 15
     - 16
     - 26.6
   * - ``clk_quarter`` to ``clk_reg``
     - 6
     - 7
     - -66.5
   * - ``clk_link`` to ``clk_half``
     - 1
     - 1
     - 24.9
   * - total
     - 20,275
     - 15,111
     -

No chain starts at a memory output, and none pads a clock gate enable. The skew is the capture pin's late arrival
less the launch pin's early arrival, averaged over the chains of the class.

Causes
------

- Scan shift. The stitch orders each chain by place before the tree exists, so neighbours on a chain sat on
  different leaves, with up to 45 ps of skew between leaves of ``clk_link`` at FF and only a short wire between
  QN and SI. In the baseline 25,509 of the 49,296 shift paths changed leaf.
- Input and output ports. The budgets have ``-min 0`` against the mean arrival, with 8 ps of hold uncertainty, so
  every register clocked later than the mean, or launching earlier, needs delay on a short port path.
- Memory inputs. The memories ask for 50 ps of hold at every corner. Their clocks were meant to lead the
  registers that drive them by 25 ps, but the skew bound holds them between 24 ps behind and level with the
  earliest of those registers (``macro clocks: 38 buffers, lead -24.1 to 0.2 ps``), so the 50 ps falls on the
  data paths.
- Ratio crossings. At FF the link registers that capture from the half and quarter trees are clocked up to 53.4
  and 29.9 ps after the registers that launch (``capture later`` in the clock report).
- Within ``clk_link``. The skew of the link tree itself, 45.3 ps at FF.

Restitch by leaf, tried
-----------------------

The clock tree stage traced every chain from its scan input after the tree and its memory and scan clock
hook-ups are built, and ordered it again before the repairs. The registers of one leaf, the cell that drives their
clock pins, follow each other nearest first, and the leaves are visited nearest first from the scan input. Each
chain keeps its registers, ports and last register, so lengths and the fixed end of the register side's chain
stay. From the stage's log:

::

    scan restitch: 25509 leaf changes before, 4818 after, 54 buffers left driving nothing removed
    scan restitch: shift paths 82291 um long before, 88157 um after

The 4,818 changes left are, within one a chain, the leaves of each chain less one, the least that any order can
reach. The scan class
went from 3,198 to 686 buffers after the clock tree stage, and from 8,971 to 1,959 in the final layout, where the
routed wires add to the skew at the leaf changes.

.. list-table:: Flow figures
   :header-rows: 1

   * - figure
     - baseline
     - restitched
   * - hold buffers added after the tree, on global routes, in the ECO stage
     - 9,740, 5,764, 3,856
     - 7,392, 5,453, 1,667
   * - setup WNS / TNS after the tree, at SS
     - -22.9 ps / -1,019 ps
     - -38.7 ps / -3,544 ps
   * - setup WNS / TNS after routing
     - -41.8 ps / -5,473 ps
     - -77.7 ps / -16,673 ps
   * - final setup WNS / TNS
     - -21.7 ps / -1,982 ps
     - -35.1 ps / -3,185 ps
   * - final hold WNS at FF
     - +9.0 ps
     - +8.4 ps
   * - gcell edges over adjusted capacity, first global route and after repair
     - 10,407 and 10,301
     - 9,324 and 8,197
   * - router violations after detailed routing, after the ECO stage's first routing, final
     - 69, 57, 0
     - 34, 3, 0
   * - ``clk_link`` insertion and skew at SS, at FF
     - 365.9 and 40.8 ps, 247.9 and 45.3 ps
     - 366.3 and 41.2 ps, 247.8 and 45.2 ps
   * - cells and macros
     - 76,036 um2
     - 75,564 um2

The clock check passes on both layouts (``make check-clocks``). The sixteen chains of the restitched layout shift
(``make scan-shift``: 16 chains shift 49,312 registers in 7,144 cycles), and the chain list traced in its final
netlist matches the restitched order. The crossings check passes on it (``signoff run ... --only crossings``, 9 of
9 items) with the scan output entry naming ``u_regs.u_port.u_sync_answer.stage[1]``. With the entry naming
``stage[0]`` in a scratch copy of the configuration it failed, as it must:

::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_regs.u_port.u_sync_answer.stage[1] (clk_reg) to scan_out[13] (clk_link)

Open
----

- The restitch is not in main. Setup is 13 ps worse in the final layout and already 16 ps worse after the clock tree stage. A control run of
  that stage at 4 threads without the restitch wrote the baseline's ``cts.def`` to the byte (-22.9 ps, 9,740 hold
  buffers), so the loss follows from the restitch and not from the thread count. The setup repair of the stage
  starts from 1,956 failing endpoints against 1,862 and ends at -43.7 ps against -29.3 ps, before the hold repair.
  The shift paths are 7% longer in all, with fewer over 50 um (31 against 70) but more between 8 and 35 um. No
  mechanism was found, and the restitch was not tried after the setup repair.
- Padded output ports rose from 487 to 806 pins, mostly ``pcs_tx_data`` (33 to 189) and ``ana_data`` (151 to
  280). None of these chains also pads a scan input. The cause was not looked into.
- The remaining scan class sits at the leaf changes. Visiting next the leaf that is no later than the current one,
  where one is near, could take most of it, and was not tried.
- The classes take their arrivals from the clock tree stage's placement estimate. On the baseline, the routed
  arrivals at FF moved no more than two chains between classes.
- Signoff was not run on the restitched layout beyond the crossings check.
- The fixed end of the register side's chain and the class report are in main (``make hold-buffers``); the
  scan output crossing entry names ``u_regs.u_port.u_sync_answer.stage[1]``.

Full pass 9
-----------

``make hold-buffers`` on full pass 9's final layout, as the test command rebuilt it on a clean checkout of ef83c1d
(the same layout: the final slack read -37.49 ps again), counted 12,881 hold buffers in 7,242 chains, against
20,275 in full pass 5's baseline above. The scan chains are still stitched by place before the tree.

.. list-table:: Hold buffers of full pass 9's final layout by class
   :header-rows: 1

   * - class
     - chains
     - buffers
     - mean skew (ps)
   * - scan shift
     - 3,825
     - 4,754
     - 34.3
   * - input port
     - 1,482
     - 3,935
     - 16.1
   * - within ``clk_link``
     - 902
     - 2,077
     - 33.3
   * - ``clk_quarter`` to ``clk_link``
     - 596
     - 1,534
     - 47.4
   * - memory input
     - 326
     - 461
     - 30.1
   * - ``clk_half`` to ``clk_link``
     - 48
     - 59
     - 42.3
   * - output port
     - 36
     - 36
     - 18.2
   * - ``clk_reg`` to ``clk_quarter``
     - 16
     - 16
     - 70.7
   * - within ``clk_half``
     - 7
     - 17
     - 17.6
   * - ``clk_quarter`` to ``clk_reg``
     - 2
     - 2
     - -20.8
   * - ``clk_link`` to ``clk_half``
     - 2
     - 2
     - 29.3
   * - total
     - 7,242
     - 12,881
     -

By padded pin, 4,784 buffers stand before 3,839 scan inputs, 6,674 before 2,563 register data pins, 1,363 before
783 pins of other cells, 261 before 204 memory pins and 36 before 36 output ports. The scan class fell from 8,971
to 4,754 buffers and the memory inputs from 2,052 to 461 since full pass 5. Which later change brought each fall
was not separated. The classes again take their arrivals from the clock tree stage's estimate at FF.
