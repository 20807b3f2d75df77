# Pozzuolana-LL (`llx_port`)

`llx_port` is the InfiniBand NDR link-layer exerciser port of a tester's link ASIC: one 4x port at 400 Gb/s each
way with per-lane credit flow control, which stresses the device under test at exact packet and byte positions
(ICRC and VCRC corruption, byte changes, bad ends, drops, credit starvation). It faces the PCS with a 64-byte beat
each way at the 1.35 GHz link clock and the packet generator and analyzer with 128-byte words at half rate, and
holds a 32 KB packet buffer each way, two script engines and a trigger and capture unit. It is built flat on ASAP7
in an L-shaped outline with 32 SRAM macros and three ratio clocks made on the block.

![Floorplan of main's layout, full pass 9's: the final layout's cells coloured by unit, the 32 memories, the L outline and the empty notch, drawn by `make floorplan-picture`](doc/floorplan.png)

Main's layout is full pass 9's (`runs/full_pass_9.rst`, the test command's parts on a clean checkout of 60c794b;
later commits change no flow input, and their RTL changes act only at two and three CRC slots: synthesis at one
slot gives a netlist byte for byte the same as full pass 9's). Its RTL mends the faults found at the ports: receive credit under
flushes, a credit of 2048 blocks, the transmit send queue count, regions past row 255 and regions written after
traffic, packets that start in a dropped beat, the handshake outputs at a reset's assertion, the receive staging and
transmit walk rates, receive of mixed lengths at a beat every cycle, the transmit walk under divider syncs held for
several edges, descriptors of no packet at three slots from a device past its credit, the receive rate of long
packets, the transmit rate of 34-byte packets at two and three slots from any number of lanes, and the transmit
rate of mixed lengths at two and three slots. Main is **not signed off**: setup at SS misses by 37.5 ps, the routed `clk_link` insertion and skew and the
shift mode's `scan_clk` skew miss at SS, the `pcs_*` input budget misses by 7.3 ps, placement misses its 5% of the
period, the grown design misses the cell count and the floorplan's utilization targets, the transmit rate of mixed
lengths misses at one slot, and the whole sign-off on this layout was stopped before its constraint audit ended. **Release 1.1** is commit 79979e1 (tag `v1.1`), with full pass 6's layout,
and **release 1.0** is 63e71da (tag `v1.0`); neither is signed off (`runs/release_1_1.rst`). What is open is listed in
[Status](#status) and in `signoff/pending`.

## Targets and results

The figures come from full pass 9 on main's layout unless the row names another run, and from the sign-off's slack,
electrical, crossings and IR checks alone on that layout (`signoff run --only slack,electrical,crossings,ir`, at two
jobs); the whole sign-off's run on it gave the same slack, electrical and crossings results. Timing is at SS with 5% OCV and the specification's uncertainty, hold at FF. `runs/README.rst` has every run.

| target (the specification's) | measured | run | state |
|---|---|---|---|
| `clk_link` 740.7 ps, setup slack >= 0 at SS | -37.5 ps by the flow after the ECO stage (TNS -11.0 ns, worst at `u_txbuf/u_send/run[119]`), -65.2 ps routed before it; -31.2 ps at 604 of 113,982 endpoints, -5.41 ns in all, by the sign-off's slack check (`u_txbuf/u_queues/cursor_row[48]` to `u_txbuf/u_send/run[119]`) | full pass 9; sign-off's slack check | open |
| hold slack >= 0 at FF | +6.0 ps by the flow; +5.5 ps by the sign-off's slack check, whose hold items pass in both modes at SS, TT and FF | full pass 9; sign-off's slack check | met |
| placed timing within about 5% of the period (WNS about -37 ps) | -77.7 ps on `clk_link`, TNS -7.16 ns, at two pins of a transmit buffer memory from its read walk (`make place-endpoints`); -43.7 ps at the clock tree stage; full pass 8 placed at -34.0 ps | full pass 9, `place` | missed |
| port budgets: PCS 330 ps, generator and analyzer 740 ps, capture readout 1,600 ps, register port 4 ns, divider sync 300 ps | boundary slack by group at SS from `make handoff`: `pcs_*` inputs -7.3 ps by the flow's timer (-7.9 ps flat in the open timer, -7.1 ps through the timing view), `pcs_*` outputs +3.2 ps, every other group +63.6 ps or more; hold at FF +18.2 ps worst (`gen_*` inputs); full pass 8's layout had -34.5 ps at the `pcs_*` inputs | full pass 9, `make handoff` | missed (`pcs_*` inputs) |
| transmit latency, buffer read to PCS port, at most 12 link cycles | 12 cycles exactly (`TX_BUFFER_LATENCY`), checked on every granule by the transmit path's bench; the top-level bench checks every beat 14 cycles after its request | `make -C tests/unit/tx test-1`; full pass 9, `bench` | met |
| about 80,000 cells (the specification's limit: 160,000) | 224,607 synthesized at one CRC slot, above both; the specification's Planned size derives about 205,500 from what the function needed at release 1.1 | full pass 9, `synth`; `doc/spec.rst`, Planned size | missed |
| utilization over the L 62% at the start | 67.8% at the floorplan; placed density 75.9%, 71.9% and 72.5% in the left arm, elbow and bottom arm against 70% | full pass 9, `check-floorplan` | missed |
| `clk_link` insertion <= 380 ps, skew <= 60 ps | routed: 397.8 ps and 67.8 ps at SS, 247.4 ps and 38.7 ps at FF | full pass 9, `make check-clocks-routed` | missed (SS) |
| divided clocks insertion <= 450 ps, skew <= 60 ps | routed: half 335.0 / 21.0 ps, quarter 339.6 / 30.6 ps at SS | full pass 9, `make check-clocks-routed` | met |
| `clk_reg` skew <= 60 ps | routed: 4.4 ps at SS, 4.2 ps at FF | full pass 9, `make check-clocks-routed` | met |
| `scan_clk` skew <= 60 ps in shift mode | routed: 88.8 ps at SS, 51.7 ps at FF | full pass 9, `make check-clocks-routed` | missed (SS) |
| skew on every crossing among link, half and quarter <= 60 ps | routed at SS: link to half 41.3 ps, link to quarter 47.0 ps, half to link 56.2 ps, quarter to link 49.4 ps | full pass 9, `make check-clocks-routed` | met |
| clock domain crossings | 9 of 9 items pass in the sign-off's crossings check | full pass 9, sign-off's crossings check | met |
| slew, capacitance and fanout limits | every item of the sign-off's electrical check passes in both modes (13 of 14 items, the last failing only on the pending row of full pass 8's slew misses, which is now removed); full pass 8's layout had 5 pins over the 0.32 ns slew limit on the register clock select's static `scan_mode` net | full pass 9, sign-off's electrical check | met |
| SLVT at most 32% of cells | 18.3% of the final netlist's cells | full pass 9 | met |
| router DRC violations 0 | 0 after detailed routing alone, and 0 after the ECO stage | full pass 9 | met |
| static IR drop <= 3% per rail | 2.61% on VDD and 2.10% on VSS by the sign-off's `ir` check (2 of 2 items) | full pass 9, sign-off's `ir` check | met |
| register port synchronizers, MTBF | 1e42.8 years for the block, 1e42.2 years for four ports, against 1e9 | `scripts/mtbf.py` | met |
| 16 scan chains shift | 16 chains, 54,089 registers, in 7,702 cycles | full pass 9, `scan-shift` | met |
| four-state reset check | passes, with the handshake outputs at 0 from each reset's assertion | full pass 9, `reset-check` | met |
| sustained receive and transmit rate | workload: 100% and 100%; receive of mixed 66 to 1026-byte packets at a beat every cycle within credit with the device never held back after the credit loop's first 300 cycles (`rx_rate_long`, 24,000 cycles, at one and three slots); transmit of mixed 66 to 306-byte packets at one slot 99.91% (`mixed_rate`); at three slots 100% for 34-byte packets from one, two and eight lanes (`lanes`, `workload`; 58.8% and 86.2% from one and two lanes before) and for mixed 34 to 306-byte packets (`mixed_rate`, 99.91% before), seeds 1 to 8 | full pass 9, `bench`; the testbench's listed miss; the testbench built at three slots on the merge of this round's RTL (`runs/short_rate.rst`) | receive met; transmit met at two and three slots, missed at one slot (mixed lengths) |
| bench: every run passes, coverage >= 90%, mutants caught | bench 17 of 17 items (twelve runs, some of several parts, `sync_held`, `past_credit`, `rx_rate_long`, `lone` and `disable_bound` among them), coverage 5 of 5, mutants 2 of 2 items | the test command on 7c7a870; one mutant survives the top-level bench (a staging register that its traffic never reaches) and is caught by the receive buffer bench's case 28 (`make -C tests/unit/rxbuf mutation-pool`) | met |
| whole sign-off run | `make signoff` on this layout: 19 checks pass (lock, size, structure, design, grid, placement, bench, coverage, equiv, rtl, crossings, power, electrical, parasitics, corners, macros, gatesim, mutants, drc) and slack is open on its pending row; it was stopped unfinished while the constraint audit (sdc, exceptions, constrained, clocks) was still walking the ports, so no verdict was given. Run apart on the same layout, lvs (7 of 7), ir (VDD 2.61%, VSS 2.10%) and routing (5 of 5, 0 opens, 0 shorts) pass; the audit's four checks, goals, faults and record have no result | the whole sign-off on full pass 9 and `--only ir,routing,lvs` on the layout rebuilt from ef83c1d (`runs/signoff_full_pass_9.rst`) | open |
| netlist equivalent to the RTL | proved in two steps: each synthesized unit and the top's wiring against the RTL (`make equiv-units`, 12 passed), and the final netlist against the synthesized one by the sign-off's `equiv` check (6 of 6 items); the equivalence tool alone gives no answer on the whole routed netlist (`tools/equiv_runs.rst`) | full pass 9 | met in two steps; the tool's own whole proof open |

## Status

**Closed.** The whole RTL with every unit and all 32 macros at full size; the bench's runs pass, with coverage and
the mutant check in CI. The faults found at the ports are mended, each with a testbench case that failed before the
mend: receive credit under flushes (`credit_flush`), a credit of 2048 blocks (`credit_2048`), the send queue count
(`send_queue`), regions past row 255 (`region_wrap`), regions written after traffic (`region_move_rx`,
`region_move_tx`), packets that start in a dropped beat (`overflow`), the handshake outputs at a reset's assertion
(`reset_outputs` and the four-state reset check), receive of mixed lengths at a beat every cycle (`mixed_receive`,
with the receive buffer bench's cases 24 and 25), the transmit walk under divider syncs held for several edges
(`sync_held`, with the transmit buffer bench's `SYNC_HELD_3` and `SYNC_HELD_12`), descriptors of no packet at three
slots from a device past its credit (`past_credit`, with the receive buffer bench's case 26), and the receive rate of
long packets, where a lane now waits with its flush while the buffer is busy (`rx_rate_long`, with case 27), and
the transmit rate of 34-byte packets at two and three slots, where a lane's turn hands over its next two packets,
the send queue, packet list and read walk grew, and a lane whose offer is being taken may go again (`workload` now
requires full rate, and read 58.48% before at three slots; `lanes` read 58.8% from one lane and 86.2% from two;
the transmit path bench's `rate34`, `rate34_one` and `rate34_two` and the transmit buffer bench's pair cases), and
mixed lengths at two and three slots, where the transmit buffer's pools hold ten quarters a macro (`mixed_rate`
from 34 bytes, 99.91% before at three slots; the buffer bench's `PAIRS_MIXED_FULL`). The link reset synchronizer's port copy follows the second stage, and the crossings check passes. Every crossing among
the three ratio clocks is within its 60 ps on the routed layout. The slew repair sees the clock multiplexers' select
nets, and every electrical item of the sign-off passes on this layout. The flow reaches GDS in CI with no router violation and sixteen scan chains that shift in the final
netlist. The final netlist is tied to the RTL in CI by the equivalence tool's unit proofs and the sign-off's own
equiv check. The lock is copied unchanged and included. The credit protocol is model-checked (`make model`).

**Open**, each listed in `signoff/pending` with its figure:

- setup at SS: -37.5 ps by the flow on main's layout, 5.1% of the period, with the worst end in the transmit buffer's
  read walk; full pass 8 read -43.1 ps, full pass 7 -23.8 ps and release 1.1 -21.1 ps. Flow settings
  (`runs/full_pass_4.rst`), an RTL restructure of the plan (`runs/timing_pass_3.rst`) and the routing fixes
  (`runs/full_pass_6.rst`) each left it near -21 ps. Useful skew in the ECO stage (`runs/useful_skew.rst`) took
  release 1.1's layout to -11.4 ps by the flow, but its moves took 81 minutes, which the test command cannot afford.
  Its patches stay outside the build and CI: `runs/useful_skew_2.patch` and `runs/useful_skew.patch` apply to
  `flow/eco.tcl` at 79979e1, and `runs/timing_pass_4.patch` (RTL steps of the fourth setup pass) applies with `git am`
  at 6794a41. A bound on the tree builder's skew left the tree as it was (`runs/full_pass_9.rst`);
- placement: -77.7 ps against about -37 ps, at the transmit buffer's memory pins from its read walk, which close to
  -43.7 ps once the tree gives the memories their clock lead; full pass 8 placed at -34.0 ps;
- routed clocks at SS: `clk_link` insertion 397.8 ps and skew 67.8 ps against 380 and 60 ps, and the shift mode's
  `scan_clk` skew 88.8 ps against 60 ps; full pass 7 met the first two. `make handoff` writes the views on this
  layout and then fails on this clock report. The latest pins hang behind clock gates that stand far from most of
  their registers. A script that copies such gates for each group of registers (`runs/split_gates.tcl`, outside the
  build and CI) was tried three ways. Copies of every far-spread gate met the routed insertion (377.4 ps), but the
  divided clocks' crossings into `clk_link` missed (75.2 ps), and a detour of the ECO stage's rerouting took setup
  to -236.5 ps. Copies of the staging pools' gates alone, with the gates left in place, met the `clk_link`
  insertion and skew (360.8 and 56.1 ps). But then the half to link crossing missed at 61.7 ps, setup read
  -39.6 ps, and the `pcs_*` outputs fell 31 ps against their budget, so it stays out of the flow
  (`runs/clock_routed.rst`);
- the cell count: 224,607 synthesized against about 80,000 and the specification's limit of 160,000;
- utilization: 67.8% at the start against 62%, and placed densities above 70% in all three parts of the L; the
  outline stays as it was sized for 197,286 cells;
- rates: transmit of mixed 66 to 306-byte packets at one slot reads 99.91% (`mixed_rate`, run by name, and the
  transmit buffer bench's `make misses`). Eight quarters a macro in the transmit buffer's pools reach 100%, but with
  them the first global route of full pass 8 left 882 gcell edges short of tracks in the left arm, so the pools hold
  six at one slot (ten at two and three, where no layout is built). A walk that reaches every packet of the send
  queue, a walk of eight quarters a packet, and two shared quarters for the two macros of each quarter position
  (`runs/shared_pool.patch`, with `runs/shared_pool.rst`, `git am` at 644255f, outside the build and CI: 12 waits
  in eight seeds of the transmit buffer bench where six a macro leave 320, for 1,400 more flip-flops) each missed.
  The staging model also gives 99.13% for 66 to 1026-byte packets and about 97% for eight 66-byte lanes started
  apart. At three slots 26-byte packets, below the required 32 bytes, leave at 87.6% (the transmit path bench's
  `make misses`);
- the whole sign-off: on main's layout 19 checks pass and slack is open, but the run was stopped unfinished while
  the constraint audit that four checks share walked the layout's ports for the second time; the whole run needs
  about eight hours with the machine to itself (`runs/signoff_full_pass_9.rst`). Run apart on the same layout, the
  lvs, ir and routing checks pass; the sdc, exceptions, constrained and clocks checks and the record of figures
  have no result on this layout. The test command's early run passes sdc, constrained and exceptions on the
  stitched layout with ideal clocks, and `make check-clocks-routed` reads the routed clocks, but neither stands for
  the audit of the routed layout;
- the `pcs_*` input budget: -7.3 ps of boundary slack at SS on this layout (`make handoff`), against -34.5 ps on full
  pass 8's and +3.1 ps on full pass 7's;
- equivalence: the equivalence tool alone ends without an answer on the whole routed netlist (`tools/equiv_runs.rst`),
  so `make equiv` is outside CI; cut back into units (`make equiv-routed`, outside CI, last run on full pass 6's
  netlist) it proved seven of the eleven units.

**Known weaknesses**, not mended:

- the receive split keeps at most 32 packets of dropped beats waiting for their descriptors; a packet beyond them is
  lost without one. Under sustained overload the receive path bench's `overflow`, `split` and `tiny` streams pass
  that limit and stay listed misses (`make -C tests/unit/rx misses`), and the empty descriptors of lost packets take
  end slots that packets with data would otherwise use. At the ports such a loss looks the same as a packet refused
  an entry at the descriptor write limit, so `past_credit` checks `RX_CUT` only as a range. Its gap check and the
  range's lower bound were seen to fail on planted faults, but a double count of cut packets stays within the range
  and is caught only by `receive`'s exact count (`tb/README.rst`);
- a write of a lane's region while the lane still holds packets loses them, and a packet that arrives within about
  two link cycles of the write is corrupted; the interface requires the lane to be empty. A write of
  `TX_DESC_REGION` also restarts the lane's transmit data region;
- the receive buffer gives an even cycle to the writes while fewer than 10 staging registers are free. That
  threshold was set on few seeds (4 cost the bench's case 23 its full rate, 12 made it wait). With the flush wait,
  case 25 gives way with a transfer to issue again only once, so the hold mutant is caught in case 27 (case 25 at the
  smallest flush time) instead;
- a lane's flush may now wait up to four times `RX_FLUSH_CYCLES` while other lanes keep the buffer busy, so the
  testbench checks `new_word` only where a gap is shorter than the flush time or longer than four times it; between
  the two, only the stored bytes' comparison would catch a wrong flag. The delay of a lone packet under load was not
  measured; on a quiet port it is at most 27 link cycles, or `RX_FLUSH_CYCLES` plus 18 where that is more (`lone`);
- the descriptor write queues of two and three slots went from 8 to 16 a file; the unit bench's 34-byte runs reach 9
  in flight. The staging model does not model the write limit;
- the scheduler holds its pick while a script engine moves to its next entry, so changes of both engines on
  consecutive packets of one lane land. The price is a pause of 5 to 7 link cycles in transmit after each entry that
  ends (`script_rate` measures 8.00 link cycles per packet with a change on every packet, against the interface's
  bound of 8), and an engine armed with a fifth change in flight stops transmit until one of its four records frees;
- `RX_FLUSH_CYCLES` of 0 or 1 is outside the interface's range of 2 to 4095, and the staging was not sized for a
  flush after every packet;
- one mutant survives the sign-off's mutant check on the top-level bench: bit 5 of one quarter of the receive
  staging's bank 0 write word stuck at 1 while staging register 19 is written. The staging takes the lowest free
  register, and the testbench's receive runs leave at least 6 of 24 free. The receive buffer bench's case 28
  (70 to 78-byte packets on eight lanes, `RX_FLUSH_CYCLES` = 2, the analyzer dropping ready now and then) reaches
  it with one chosen seed, about one run in a hundred doing so, and `make -C tests/unit/rxbuf mutation-pool` sees
  it caught there; no case reached registers 20 to 23;
- at two and three slots timing and size were not examined beyond synthesis: `make synth CRC_SLOTS=3` on 7c7a870's
  RTL gives 334,060 cells and 67,438 registers (314,888 and 62,556 at 543997b, before the one- and two-lane picks and
  the pools of ten), and its estimate misses the 741 ps clock by 767 ps, with the latest path from the receive split
  to the receive staging; the read walk of eleven packets has a longer chain of holds than at one slot. The transmit
  buffer bench's case with one hand-over in ten single now reads 12.444 granules a cycle with no wait at seed 1, but
  requires only 12.40;
- an engine armed from idle can see two packets of its lane pass at two and three slots before it is looked at (one
  at one slot), since a pair may be taken in the cycle it arms;
- the transmit walk's `run[k].open` mutant cannot be caught, because the walk's open packets are always its first
  ones (`make walk-proof` in `tests/unit/txbuf`);
- full pass 9 has 12,881 hold buffers (18,294 in full pass 6), 4,754 of them on the scan chains' shift paths, which
  are stitched by place before the tree (`make hold-buffers`, `runs/hold_buffers.rst`);
- useful skew (not in main) judges each move with a flat 5 ps allowance for the wire that the moved pin does not yet
  have, and the routing of the moves took 12.6 ps of the gain back in its second trial.

**RTL freeze.** The RTL was frozen at commit 043cd7a, the transmit buffer's setup pass. A later RTL change names, in
its commit message, the report, testbench case or failing test that calls for it; the function mends of full passes 7
to 9 name theirs. The outline is the one sized at f4641ff (`flow/settings.tcl`): the die's bounding box is 424.9 um wide
and 375.6 um high, with the notch cut from its upper right corner above y = 188.1 um and right of x = 138.4 um
(286.5 by 187.5 um), 105,873 um2 of L, sized for 62% starting utilization at the cell count of that time.

## Using the repository

The test command, which CI runs from a clean checkout (`.ci/run`), is:

    make ci

It runs the reference model's tests, the own checks' bad-input cases, the four-state reset check, the sign-off
command's lock, design, bench, mutant and coverage checks (`make bench`), the flow at full size through detailed
routing to GDS, the equivalence proofs (`make equiv-units`, `make equiv-final`), the scan shift of the final
netlist, the gate on negative slack that `signoff/pending` does not list at its figure,
the sign-off command's early check on the placed layout and the floorplan targets. Full pass 9 ran its parts on a
clean checkout of 60c794b with an empty home folder in 53 minutes and passed every one (`runs/full_pass_9.rst`); a
first start on 513dbd1 had stopped at the floorplan check until the pending row took the run's region densities. A
clean checkout of ccd8e0b, with the same flow and bench inputs, then passed `.ci/run` in one start in 50 minutes with
the same final slack (-37.49 ps). A clean checkout of 6b0fb69, whose RTL changes act only at two and three slots and
whose testbench checks more, passed `.ci/run` with an empty home folder in one start in 51 minutes. A clean checkout
of 7c7a870, with the one- and two-lane picks, the pools of ten at two and three slots and the `lone` and
`disable_bound` runs in the bench list, passed `.ci/run` with an empty home folder in 39 minutes: synthesis gave full
pass 9's netlist byte for byte, the final slack read -37.49 ps again, the bench (17 of 17 items), coverage (5 of 5)
and mutant (2 of 2, the one survivor that the receive buffer bench's case 28 catches) checks passed, and 16 scan
chains shifted 54,089 registers in 7,702 cycles. A first start on 0e942f1 had failed the sign-off's design check,
because `disable_bound` then looked at a signal inside the block. A clean checkout of 3372353, whose changes since
are documents, run records and a script outside the build, passed `.ci/run` with an empty home folder in 47 minutes
with the same final slack. `.ci/run` now first requires 20 GB free in `build/`, since a later run on this machine
failed when the disk filled while the ECO stage wrote its parasitics; a clean checkout of ef83c1d, which adds that
test, passed `.ci/run` with an empty home folder in one start in 51 minutes with the same final slack (-37.49 ps),
and the test was seen to stop a checkout on a 200 MB disk. A clean checkout of f0248e5, whose changes since are
documents, run records and a script outside the build, passed `.ci/run` with an empty home folder in 40 minutes with
the same final slack and 16 chains shifted. Later commits change only the README. Other targets:

| target | what it does |
|---|---|
| `make synth` ... `make gds` | the flow by stage: `synth`, `floorplan`, `place`, `cts`, `route`, `gds`; a stage is redone when its inputs' content changes |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks (outside CI) |
| `make handoff` | the views for the chip: GDS, LEF, SS and FF timing views, SPEF, netlist, SDC and scan chain list |
| `make equiv`, `make equiv-synth` | equivalence of the whole routed or synthesized netlist with the RTL (outside CI) |
| `make hold-buffers` | the final layout's hold buffers by padded pin and by the clocks that launch and capture through them |
| `make congestion` | the first global route's overflow by layer, direction and region |
| `make synth-timing`, `make place-endpoints` | the worst `clk_link` endpoints of the synthesized netlist, or of the placed layout, by register bus |
| `make equiv-units` | equivalence of each synthesized unit with its RTL module and of the top's wiring, with a broken unit that must fail (in CI) |
| `make equiv-final` | the sign-off's `equiv` check alone: the final netlist against the synthesized one (in CI) |
| `make equiv-routed` | the final netlist cut back into units: each unit against its RTL module, the units that cannot be cut out with the top's wiring, and a broken unit that must fail (outside CI) |
| `make scan-shift` | shifts random data through every scan chain of the final netlist |
| `make check-clocks` | insertion and skew per domain and on every crossing, at SS and FF, at the clock tree stage |
| `make check-clocks-routed` | the same of the routed layout with its extraction, and the shift mode's `scan_clk` tree against the skew limit |
| `make model` | model-checks the credit protocol (outside CI) |
| `make reset-check` | four-state reset check with `div_sync` pulsed during reset |
| `make floorplan-picture` | the README's picture of the floorplan |
| `make layout-picture` | a picture of the routed layout with its wires |

The project needs the sign-off command `signoff` (version 1.6d), which judges the block, the ASAP7 kit and OpenROAD flow scripts at
`$FLOW_HOME`, Verilator, KLayout and OpenROAD, and the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst). `build/` may be a link to a cache folder; every result rebuilds from the
committed files.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file, and `rtl/files.f`; `rtl/macros/` the project's own macro models |
| `tb/` | the self-checking top-level testbench |
| `tests/` | unit benches, the reset check, model tests and the checks' bad inputs (`tests/cases/`) |
| `model/` | the Python reference model and the Murphi credit models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts and settings by stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's locked limits, open items (`signoff/pending`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
