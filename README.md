# Pozzuolana-LL (`llx_port`)

`llx_port` is the InfiniBand NDR link-layer exerciser port of a tester's link ASIC: one 4x port at 400 Gb/s each
way with per-lane credit flow control, which stresses the device under test at exact packet and byte positions
(ICRC and VCRC corruption, byte changes, bad ends, drops, credit starvation). It faces the PCS with a 64-byte beat
each way at the 1.35 GHz link clock and the packet generator and analyzer with 128-byte words at half rate, and
holds a 32 KB packet buffer each way, two script engines and a trigger and capture unit. It is built flat on ASAP7
in an L-shaped outline with 32 SRAM macros and three ratio clocks made on the block.

![Floorplan of main's layout, full pass 7's: the final layout's cells coloured by unit, the 32 memories, the L outline and the empty notch, drawn by `make floorplan-picture`](doc/floorplan.png)

Main's layout is full pass 7's (`runs/full_pass_7.rst`, the test command on a clean checkout of 69a6699), built on
the RTL that mends the faults found at the ports: receive credit under flushes, a credit of 2048 blocks, the
transmit send queue count, regions past row 255 and regions written after traffic, packets that start in a dropped
beat, the handshake outputs at a reset's assertion, and the receive staging and transmit walk rates. Main is **not
signed off**: setup at SS misses by 23.8 ps, the grown design misses the cell count and the floorplan's utilization
targets, the shift mode's `scan_clk` skew misses at SS, three rates miss, and no whole sign-off has run on this
layout. **Release 1.1** is commit 79979e1 (tag `v1.1`), with full pass 6's layout, and **release 1.0** is 63e71da
(tag `v1.0`); neither is signed off (`runs/release_1_1.rst`). What is open is listed in [Status](#status) and in
`signoff/pending`.

## Targets and results

The figures come from full pass 7 on main's layout unless the row names another run, and the sign-off's slack and
electrical checks alone on that layout (`signoff run --only slack,electrical`). Timing is at SS with 5% OCV and the
specification's uncertainty, hold at FF. `runs/README.rst` has every run.

| target (the specification's) | measured | run | state |
|---|---|---|---|
| `clk_link` 740.7 ps, setup slack >= 0 at SS | -23.8 ps by the flow after the ECO stage (TNS -3.21 ns, worst end `u_tx/u_plan/ahead[29]`); -21.1 ps at 254 of 115,051 endpoints, -1.52 ns in all, by the sign-off's slack check (`u_tx/u_plan/plan_granules[15]` to `u_txbuf/u_send/read_pointer[43]`) | full pass 7; sign-off's slack check | open |
| hold slack >= 0 at FF | +4.1 ps by the flow; +4.0 ps by the sign-off's slack check, whose hold items pass in both modes at SS, TT and FF | full pass 7; sign-off's slack check | met |
| placed timing within about 5% of the period (WNS about -37 ps) | -49.0 ps on `clk_link`, TNS -0.98 ns | full pass 7, `place` | open |
| port budgets: PCS 330 ps, generator and analyzer 740 ps, capture readout 1,600 ps, register port 4 ns, divider sync 300 ps | boundary slack by group at SS from `make handoff`: `pcs_*` inputs +3.1 ps by the flow's timer (+1.8 ps flat in the open timer, +3.3 ps through the timing view), `pcs_*` outputs +45.8 ps, every other group +107 ps or more; hold at FF +19.8 ps worst (`gen_*` inputs); the sign-off's slack check passes its output items (+82.0 ps setup at SS) | `make handoff` and the sign-off's slack check on full pass 7 | met |
| transmit latency, buffer read to PCS port, at most 12 link cycles | 12 cycles exactly (`TX_BUFFER_LATENCY`), checked on every granule by the transmit path's bench; the top-level bench checks every beat 14 cycles after its request | `make -C tests/unit/tx test-1` on main's RTL; full pass 7, `bench` | met |
| about 80,000 cells (the specification's limit: 160,000) | 216,715 synthesized at one CRC slot, above both; the specification's Planned size derives about 205,500 from what the function needed at release 1.1 | full pass 7, `synth`; `doc/spec.rst`, Planned size | missed |
| utilization over the L 62% at the start | 66.8% at the floorplan, 73.4% placed; placed density 74.8%, 70.1% and 71.2% in the left arm, elbow and bottom arm against 70% | full pass 7, `check-floorplan` | missed |
| `clk_link` insertion <= 380 ps, skew <= 60 ps | routed: 375.5 ps and 54.5 ps at SS, 244.1 ps and 41.0 ps at FF; 380.5 ps and 46.6 ps at the clock tree stage on estimated wires | full pass 7, `make check-clocks-routed` | met |
| divided clocks insertion <= 450 ps, skew <= 60 ps | routed: half 324.7 / 11.8 ps, quarter 356.8 / 52.9 ps at SS | full pass 7, `make check-clocks-routed` | met |
| `clk_reg` skew <= 60 ps | routed: 5.7 ps at SS, 5.2 ps at FF | full pass 7, `make check-clocks-routed` | met |
| `scan_clk` skew <= 60 ps in shift mode | routed: 71.7 ps at SS, 51.6 ps at FF | full pass 7, `make check-clocks-routed` | missed (SS) |
| skew on every crossing among link, half and quarter <= 60 ps | routed: 58.3 ps worst (half to link at a transmit buffer macro pin, SS), 44.4 ps quarter to link, 43.2 ps link to quarter, 42.8 ps link to half | full pass 7, `make check-clocks-routed` | met |
| SLVT at most 32% of cells | 25.0% of the final netlist's cells | full pass 7 | met |
| router DRC violations 0 | 0 after detailed routing alone, and 0 after the ECO stage | full pass 7 | met |
| static IR drop <= 3% per rail | not run on this layout; the sign-off's `ir` check passed on release 1.0 and read 2.45% on VDD and 1.79% on VSS in the first start of release 1.1 | release 1.0 and 1.1 runs | open on this layout |
| register port synchronizers, MTBF | 1e42.8 years for the block, 1e42.2 years for four ports, against 1e9 | `scripts/mtbf.py` | met |
| 16 scan chains shift | 16 chains, 54,606 registers, in 7,782 cycles | full pass 7, `scan-shift` | met |
| four-state reset check | passes, with the handshake outputs at 0 from each reset's assertion | full pass 7, `reset-check` | met |
| sustained receive and transmit rate | workload: 100% and 100%; transmit of mixed 66 to 306-byte packets at one slot 99.91% (`mixed_rate`); receive of mixed 66 to 1026-byte packets stored whole (`mixed_receive`), with the device waiting for credit in 405 cycles of the receive buffer bench's case 24; transmit of 34-byte packets at three slots 56.4% | full pass 7, `bench`; the testbench's listed misses; the transmit path bench's listed misses | workload met; three rates missed |
| bench: every run passes, coverage >= 90%, mutants caught | bench 17 of 17 items (twelve runs, some of several parts), coverage 5 of 5, mutants 2 of 2 items | the test command on e4e8023, reusing full pass 7's stages (no mutant survived) | met |
| whole sign-off run | not run on this layout; release 1.1's run stopped after four hours with 15 checks passing and slack open, and release 1.0's gave SIGNOFF FAIL with 23 checks passing | `runs/release_1_1.rst`, `runs/release_1_0.rst` | open |
| netlist equivalent to the RTL | proved in two steps: each synthesized unit and the top's wiring against the RTL (`make equiv-units`, 12 passed), and the final netlist against the synthesized one by the sign-off's `equiv` check (6 of 6 items); the equivalence tool alone gives no answer on the whole routed netlist (`tools/equiv_runs.rst`) | full pass 7 | met in two steps; the tool's own whole proof open |

## Status

**Closed.** The whole RTL with every unit and all 32 macros at full size; the bench's runs pass, with coverage and
the mutant check in CI. The faults found at the ports are mended, each with a testbench case that failed before the
mend: receive credit under flushes (`credit_flush`), a credit of 2048 blocks (`credit_2048`), the send queue count
(`send_queue`), regions past row 255 (`region_wrap`), regions written after traffic (`region_move_rx`,
`region_move_tx`), packets that start in a dropped beat (`overflow`) and the handshake outputs at a reset's assertion
(`reset_outputs` and the four-state reset check). The flow reaches GDS in CI with no router violation, sixteen scan
chains that shift in the final netlist, and every functional clock limit met on the routed layout. The hand-off
views (`make handoff`) were built on main's layout, whose boundary slack meets every port budget, and were loaded
once as the chip would on release 1.1 (`runs/handoff.rst`). The final netlist is tied to
the RTL in CI by the equivalence tool's unit proofs and the sign-off's own equiv check. The lock is copied unchanged
and included. The credit protocol is model-checked (`make model`).

**Open**, each listed in `signoff/pending` with its figure:

- setup at SS: -23.8 ps by the flow on main's layout, 3.2% of the period, worst at the transmit plan's `ahead`
  register; before the function mends grew the design it was -21.1 ps (full pass 6 and release 1.1). Flow settings
  (`runs/full_pass_4.rst`), an RTL restructure of the plan (`runs/timing_pass_3.rst`) and the routing fixes
  (`runs/full_pass_6.rst`) each left it near -21 ps. Useful skew in the ECO stage (`runs/useful_skew.rst`) took
  release 1.1's layout to -11.4 ps by the flow and -6.2 ps at 10 endpoints by the sign-off's slack check, but its
  moves took 81 minutes, which the test command cannot afford. Its patches stay outside the build and CI:
  `runs/useful_skew_2.patch` and `runs/useful_skew.patch` apply to `flow/eco.tcl` at 79979e1, and
  `runs/timing_pass_4.patch` (RTL steps of the fourth setup pass) applies with `git am` at 6794a41;
- placed timing: -49.0 ps;
- the cell count: 216,715 synthesized against about 80,000 and the specification's limit of 160,000;
- utilization: 66.8% at the start against 62%, and placed densities above 70% in all three parts of the L; the
  outline stays as it was sized for 197,286 cells;
- `scan_clk` skew in shift mode at SS: 71.7 ps against 60, from the register port's short tree against the link
  trees;
- rates: transmit of mixed 66 to 306-byte packets at one slot reads 99.91%; receive of mixed 66 to 1026-byte packets
  is stored whole but below full rate, because a flushed partial word takes a whole analyzer transfer and the
  device then waits for credit; transmit of short packets at two and three slots leaves one packet a beat (56.4% at
  34 bytes), because the buffer hands over two packets a take. The first is a testbench run outside the sign-off's
  list, the second the receive buffer bench's case 24 and the third the transmit path bench's `make misses`;
- the whole sign-off: not run on main's layout; release 1.1's run was stopped after four hours
  (`runs/release_1_1.rst`);
- equivalence: the equivalence tool alone ends without an answer on the whole routed netlist (`tools/equiv_runs.rst`),
  so `make equiv` is outside CI; cut back into units (`make equiv-routed`, outside CI, last run on full pass 6's
  netlist) it proved seven of the eleven units.

**Known weaknesses**, not mended:

- the receive split keeps at most 32 packets of dropped beats waiting for their descriptors; a packet beyond them is
  lost without one. Under sustained overload the receive path bench's `overflow`, `split` and `tiny` streams pass
  that limit and stay listed misses (`make -C tests/unit/rx misses`), and the empty descriptors of lost packets take
  end slots that packets with data would otherwise use;
- a write of a lane's region while the lane still holds packets loses them, and a packet that arrives within about
  two link cycles of the write is corrupted; the interface requires the lane to be empty. A write of
  `TX_DESC_REGION` also restarts the lane's transmit data region;
- the transmit walk's sixteen quarters a packet were timed by synthesis of the walk alone before the layout, and the
  receive split's ring by synthesis of the receive path alone;
- the scheduler holds its pick while a script engine moves to its next entry, so changes of both engines on
  consecutive packets of one lane land. The price is a pause of 5 to 7 link cycles in transmit after each entry that
  ends (`script_rate` measures 8.00 link cycles per packet with a change on every packet, against the interface's
  bound of 8), and an engine armed with a fifth change in flight stops transmit until one of its four records frees;
- `RX_FLUSH_CYCLES` of 0 or 1 is outside the interface's range of 2 to 4095, and the staging was not sized for a
  flush after every packet;
- the transmit walk's `run[k].open` mutant cannot be caught, because the walk's open packets are always its first
  ones (`make walk-proof` in `tests/unit/txbuf`);
- full pass 6 had 18,294 hold buffers, 7,147 of them on the scan chains' shift paths, which are stitched by place
  before the tree (`runs/hold_buffers.rst`); they were not counted in full pass 7;
- useful skew (not in main) judges each move with a flat 5 ps allowance for the wire that the moved pin does not yet
  have, and the routing of the moves took 12.6 ps of the gain back in its second trial.

**RTL freeze.** The RTL was frozen at commit 043cd7a, the transmit buffer's setup pass. A later RTL change names, in
its commit message, the report, testbench case or failing test that calls for it; the function mends of full pass 7
name theirs. The outline is the one sized at f4641ff (`flow/settings.tcl`): the die's bounding box is 424.9 um wide
and 375.6 um high, with the notch cut from its upper right corner above y = 188.1 um and right of x = 138.4 um
(286.5 by 187.5 um), 105,873 um2 of L, sized for 62% starting utilization at the cell count of that time.

## Using the repository

The test command, which CI runs from a clean checkout (`.ci/run`), is:

    make ci

It runs the reference model's tests, the own checks' bad-input cases, the four-state reset check, the sign-off
command's lock, design, bench, mutant and coverage checks (`make bench`), the flow at full size through detailed
routing to GDS, the equivalence proofs (`make equiv-units`, `make equiv-final`), the scan shift of the final
netlist, the gate on negative slack that `signoff/pending` does not list at its figure,
the sign-off command's early check on the placed layout and the floorplan targets. On a clean checkout of 69a6699
with an empty home folder it ran through the clock tree stage in 24 minutes before the floorplan check stopped it
(the utilization miss, since listed), then through the ECO stage in 26 minutes more, reusing the stages before, to
the slack gate, whose row was then brought to the run's figure; a third start on 60d0e08, reusing every stage,
passed every part in 15 minutes (`runs/full_pass_7.rst`). A clean checkout of bc0fd95, with the same flow and bench
inputs as main, then passed every part in 46 minutes with the same final slack (-23.79 ps). Other targets:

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
