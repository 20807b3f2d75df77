# Pozzuolana-LL (`llx_port`)

`llx_port` is the InfiniBand NDR link-layer exerciser port of a tester's link ASIC: one 4x port at 400 Gb/s each
way with per-lane credit flow control, which stresses the device under test at exact packet and byte positions
(ICRC and VCRC corruption, byte changes, bad ends, drops, credit starvation). It faces the PCS with a 64-byte beat
each way at the 1.35 GHz link clock and the packet generator and analyzer with 128-byte words at half rate, and
holds a 32 KB packet buffer each way, two script engines and a trigger and capture unit. It is built flat on ASAP7
in an L-shaped outline with 32 SRAM macros and three ratio clocks made on the block.

![Floorplan of main's layout, which is release 1.1's and full pass 6's: the final layout's cells coloured by unit, the 32 memories, the L outline and the empty notch, drawn by `make floorplan-picture`](doc/floorplan.png)

**Release 1.1** is commit 79979e1 (tag `v1.1`), with full pass 6's layout; **release 1.0** is 63e71da (tag `v1.0`).
Neither is **signed off**: the sign-off's slack check fails on setup at SS, and the routed clock trees miss three of
the specification's clock limits at SS. Release 1.1's run (`make signoff` on a clean checkout, `runs/release_1_1.rst`) gave 15 passing sign-off checks and the slack check open before it was stopped, with the constraint audit and nine other checks not yet reported, so it gave no verdict. Main's layout is release 1.1's. Useful skew in the ECO
stage took the same layout's setup miss from -21.1 to -11.4 ps by the flow and from -13.8 to -6.2 ps by the
sign-off's slack check, but its moves made the ECO stage too slow for the test command, and it is kept as a patch
(`runs/useful_skew.rst`), not in main. What is open is
listed in [Status](#status) and in `signoff/pending`.

## Targets and results

The figures come from release 1.1 (`runs/release_1_1.rst`, `make signoff` on a clean checkout of 79979e1), whose
flow gave full pass 6's figures again (`runs/full_pass_6.rst`) and whose layout main's flow rebuilds, and the
boundary slack from `make handoff` on that layout (`runs/handoff_release_1_1.rst`). Figures of the useful skew trial
(`runs/useful_skew.rst`: its second trial ran the ECO stage of b60799e on release 1.1's routed database, and the
sign-off's slack check alone on the result) are given beside them and marked as not in main. Each row names its run.
Timing is at SS with 5% OCV and the specification's uncertainty, hold at FF. `runs/README.rst` has every run.

| target (the specification's) | measured | run | state |
|---|---|---|---|
| `clk_link` 740.7 ps, setup slack >= 0 at SS | main and release 1.1: -21.1 ps by the flow after the ECO stage (TNS -1.72 ns) and -13.8 ps at 85 of 104,061 endpoints, -0.40 ns in all, by the sign-off (u_txbuf/u_send/read_pointer[14] to u_tx/u_assemble/beat_placed[452]); useful skew, not in main: -11.4 ps by the flow (TNS -0.20 ns) and -6.2 ps at 10 endpoints by the sign-off's slack check | release 1.1 run; useful skew, second trial | open |
| hold slack >= 0 at FF | +10.0 ps by the flow; the sign-off's hold items pass (and on the useful skew trial's layout, +9.7 ps) | release 1.1 run | met |
| placed timing within about 5% of the period (WNS about -37 ps) | -70.9 ps on `clk_link`, TNS -4.87 ns; -20.3 ps with the plan's count alone in timing pass 3 | full pass 6, `place` | open |
| port budgets: PCS 330 ps, generator and analyzer 740 ps, capture readout 1,600 ps, register port 4 ns, divider sync 300 ps | boundary slack by group at SS: `pcs_*` inputs +13.1 ps, `pcs_*` outputs +25.8 ps, every other group +69 ps or more; hold at FF +6.7 ps worst (`gen_*` inputs); release 1.0 missed on the `pcs_*` inputs by 10.2 ps | `make handoff` on the release 1.1 layout | met |
| transmit latency, buffer read to PCS port, at most 12 link cycles | 12 cycles exactly (`TX_BUFFER_LATENCY`), checked on every granule by the transmit path's bench, 18 of 18 cases passing; the top-level bench checks every beat 14 cycles after its request | `make -C tests/unit/tx test-1` on main's RTL; full pass 6, `bench` | met |
| about 80,000 cells (the specification's limit: 160,000) | 197,286 synthesized at one CRC slot, above both; the specification's Planned size derives about 205,500 from what the function needs | full pass 6 and release 1.1, `synth`; `doc/spec.rst`, Planned size | missed |
| utilization over the L 62% at the start | 63.7% at the floorplan (70.2% placed) | full pass 6, `check-floorplan` | met |
| `clk_link` insertion <= 380 ps, skew <= 60 ps | routed: 380.1 ps and 68.7 ps at SS, 250.4 ps and 45.6 ps at FF (381.9 and 72.3 ps at SS with useful skew, not in main); at the clock tree stage on estimated wires 355.2 ps and 35.5 ps | full pass 6 (`runs/clock_routed.rst`) | open (routed, SS) |
| divided clocks insertion <= 450 ps, skew <= 60 ps | routed: half 306.8 / 18.4 ps, quarter 327.9 / 30.6 ps at SS | full pass 6, routed clock report | met |
| skew on every crossing among link, half and quarter <= 60 ps | routed: 66.9 ps worst (half to link at a transmit buffer macro pin, SS), 54.8 ps link to half, 49.1 ps quarter to link (65.1 ps worst with useful skew, not in main); 46.4 ps worst at the clock tree stage | full pass 6, routed clock report | open (routed, SS) |
| SLVT at most 32% of cells | 24.9% of the final netlist's cells | release 1.1 run | met |
| router DRC violations 0 | 0 after detailed routing alone, and 0 after the ECO stage; the sign-off's drc passed on release 1.0's layout (release 1.1's run was stopped before it reported) | release 1.1 run; release 1.0 run | met |
| static IR drop <= 3% per rail | the sign-off's `ir` check passed 2 of 2 items on release 1.0, and read 2.45% on VDD and 1.79% on VSS in the first start of release 1.1 (its logs were lost with its machine); release 1.1's run was stopped before it reported | release 1.1 run | met |
| register port synchronizers, MTBF | 1e42.8 years for the block, 1e42.2 years for four ports, against 1e9 | release 1.1 run, `scripts/mtbf.py` | met |
| 16 scan chains shift | 16 chains, 49,315 registers, in 7,144 cycles | release 1.1 run, `scan-shift` | met |
| four-state reset check | passes | release 1.1 run, `reset-check` | met |
| sustained receive and transmit rate (workload) | 100% and 100% | the test command on a clean checkout of e6a5656, `bench` | met |
| bench: every run passes, coverage >= 90%, mutants caught | bench 17 of 17 items, coverage 5 of 5, mutants 2 of 2 items (95% of control mutants, 19 of 20; the survivor is proved unreachable by `make walk-proof`) | the test command on a clean checkout of e6a5656 (bench, coverage, mutants); release 1.1 run (bench, coverage) | met |
| whole sign-off run | release 1.1's run stopped after four hours of sign-off: 15 checks pass (lock, design, size, structure, bench, equiv, coverage, placement, rtl, grid, crossings, lvs, electrical, parasitics, corners), slack open (-13.8 ps), and gatesim, power, macros, ir, mutants, drc, routing, goals, sdc, exceptions, constrained, clocks and record not reported; release 1.0's run: SIGNOFF FAIL with 23 checks passing, slack open and the constraint audit passing every item in 4.5 hours | release 1.1 run | open |
| netlist equivalent to the RTL | proved in two steps: each synthesized unit and the top's wiring against the RTL (`make equiv-units`, 12 passed), and the final netlist against the synthesized one by the sign-off's `equiv` check (6 of 6 items); the equivalence tool alone gives no answer on the whole routed netlist, and proves 7 of its 11 units cut back (`make equiv-routed`) | full pass 6; `tools/equiv_runs.rst` | met in two steps; the tool's own whole proof open |

## Status

**Closed.** The whole RTL with every unit and all 32 macros at full size; the bench's runs pass, with coverage and
the mutant check in CI. The flow reaches GDS in CI with no router violation after detailed routing alone, sixteen scan chains that shift in the
final netlist, and the hand-off views (`make handoff`: GDS, LEF with the notch blocked on every layer, Liberty at SS
and FF, SPEF, netlist, stand-alone SDC by mode and corner, scan chain list), loaded once as the chip would
(`runs/handoff.rst`). The final netlist is tied to the RTL in CI by the equivalence tool's unit proofs and the
sign-off's own equiv check. The lock is copied unchanged and included. The credit protocol is model-checked
(`make model`). The floorplan and the planned size are derived in the specification.

**Open**, each listed in `signoff/pending` with its figure:

- setup at SS: -21.1 ps by the flow and -13.8 ps at 85 endpoints by the sign-off on main's layout (release 1.1),
  2.8% and 1.9% of the period. The worst ends are the transmit assembly's placed beat, fed from the transmit buffer's
  walk. Flow settings (`runs/full_pass_4.rst`), an RTL restructure of the plan (`runs/timing_pass_3.rst`) and the
  routing fixes (`runs/full_pass_6.rst`) each left it near -21 ps. Useful skew in the ECO stage (`runs/useful_skew.rst`,
  `runs/useful_skew_2.patch`, not in main) took the same layout to -11.4 ps by the flow and -6.2 ps at 10 endpoints by
  the sign-off's slack check, by moving 134 registers between leaves and putting 18 groups of capturing registers
  behind buffers of their own, at the price of a wider spread of `clk_link` arrivals; its moves took 81 minutes,
  which the test command from a clean build cannot afford. A build for speed reached +2.4 ps placed on one synthesis
  draw (`runs/timing_pass_4.rst`) and is not in main. Synthesis reports the clock 175 ps out of reach on its own
  estimate and then lets every path miss by as much as the worst, so draws of one RTL placed up to 104 ps apart;
- placed timing: -70.9 ps in full pass 6 (-20.3 ps with the plan's count alone in timing pass 3);
- routed clock trees at SS: `clk_link` insertion 380.1 ps against 380, its skew 68.7 ps against 60, and the half to
  link crossing 66.9 ps against 60 (381.9, 72.3 and 65.1 ps with useful skew). The late pins are the transmit
  staging pool's gated registers behind long nets across the elbow; a tighter skew bound and a non-default rule on every level both made it worse, the routing
  fixes better (`runs/clock_routed.rst`). The tree stage on estimated wires meets every limit;
- the whole sign-off: release 1.1's run, on main's layout, reported 15 passing checks and slack open, and was stopped after four hours, before the constraint audit and nine other checks reported, so that the test command could run alone (`runs/release_1_1.rst`); the audit took 4.5 hours in the release 1.0 run, where it passed every item;
- equivalence: the equivalence tool alone ends without an answer on the whole routed netlist (`tools/equiv_runs.rst`),
  so `make equiv` is outside CI. Cut back into units (`make equiv-routed`, outside CI), the final netlist proves seven
  of the eleven units against their RTL modules; the transmit and receive paths and their buffers share gates that
  the repairs merged across their borders, and their proofs with the top's wiring end without an answer.

**Known weaknesses**, not mended:

- useful skew (not in main) judges each move with a flat 5 ps allowance for the wire that the moved pin does not yet
  have; the routing of the moves took 12.6 ps of the gain back in its second trial. Its two trials differ in thread
  count and in the capture delay, and no run parts the two;

- the scheduler now holds its pick while a script engine moves to its next entry, so changes of both engines on
  consecutive packets of one lane land (the inject run's new parts). The price is a pause of 5 to 7 link cycles in
  transmit after each entry that ends (the transmit path's case `script_rate` measures 8.00 link cycles per packet
  with a change on every packet, against the interface's bound of 8), and an engine armed with a fifth change in
  flight stops transmit until one of its four records frees. The transmit path's bench models the engine's timing
  faithfully only in `script_rate` (`+arm_delay=2`); its other inject cases space their targets four packets apart;
- `RX_FLUSH_CYCLES` of 0 or 1 is outside the interface's range of 2 to 4095, and the staging was not sized for a
  flush after every packet;
- the capture readout zeros that an earlier probe saw after `CAP_RECORDS` reached 4 were not seen again: the capture
  run reads rows 0 to 3 on every quarter edge with random syncs while the buffer fills, and catches the capture read
  hold and `tick_seen` mutants. The transmit walk's `run[k].open` mutant survives and cannot be caught, because the
  walk's open packets are always its first ones (proved by `make walk-proof` in `tests/unit/txbuf`);
- 18,294 hold buffers in full pass 6, 7,147 of them on the scan chains' shift paths, which are stitched by place
  before the tree. A restitch by leaf after the tree took the scan class to 1,959 buffers but cost 13 ps of setup, and
  is not in main (`runs/hold_buffers.rst`);
- global routing's count of gcell edges over the adjusted capacity rose to 17,328 in full pass 6, every one with free
  tracks, and detailed routing ends clean;
- the transmit buffer's bench now builds with assertions on, and its `make faults` sees one fire; with the
  simulator's version on the path they were already checked, so no earlier run changes.

**RTL freeze.** The RTL is frozen at commit 043cd7a, the transmit buffer's setup pass. A later RTL change names, in its
commit message, the report, review case or failing test that calls for it; the transmit take's fix at f432cf0 names
the inject run that failed without it. The outline is the one sized at f4641ff (`flow/settings.tcl`): the die's
bounding box is 424.9 um wide and 375.6 um high, with the notch cut from its upper right corner above y = 188.1 um
and right of x = 138.4 um (286.5 by 187.5 um), 105,873 um2 of L, sized for 62% starting utilization.

## Using the repository

The test command, which CI runs from a clean checkout (`.ci/run`), is:

    make ci

It runs the reference model's tests, the own checks' bad-input cases, the four-state reset check, the sign-off
command's lock, design, bench, mutant and coverage checks (`make bench`), the flow at full size through detailed
routing to GDS, the equivalence proofs (`make equiv-units`, `make equiv-final`), the scan shift of the final
netlist, the gate on negative slack that `signoff/pending` does not list,
the sign-off command's early check on the placed layout and the floorplan targets. It took 97 and 116 minutes at four
threads in full passes 2 and 3, each beside other runs, 66 minutes at eight threads with its parts three at a
time in full pass 4, 42 minutes for the same parts on a clean checkout of 70b955b on a machine with 15 cores,
which gave full pass 4's figures again, and 37 minutes in full pass 6 on 609bfd7 with nothing else running. On a clean checkout of e6a5656, with an empty
home folder, its parts up to the end of routing passed in 50 minutes; that checkout was then moved to de2f1e9, which
takes useful skew back out of the ECO stage, and the test command passed on its build in 43 minutes more, reusing
the stages through routing and giving release 1.1's final figures (-21.08 ps, hold +9.95 ps). Other targets:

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
