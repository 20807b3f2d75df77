# Pozzuolana-LL (`llx_port`)

`llx_port` is the InfiniBand NDR link-layer exerciser port of a tester's link ASIC: one 4x port at 400 Gb/s each
way with per-lane credit flow control, which stresses the device under test at exact packet and byte positions
(ICRC and VCRC corruption, byte changes, bad ends, drops, credit starvation). It faces the PCS with a 64-byte beat
each way at the 1.35 GHz link clock and the packet generator and analyzer with 128-byte words at half rate, and
holds a 32 KB packet buffer each way, two script engines and a trigger and capture unit. It is built flat on ASAP7
in an L-shaped outline with 32 SRAM macros and three ratio clocks made on the block.

![Routed layout of full pass 5, drawn by `make layout-picture`](doc/layout.png)

The design is **not signed off**. See [Status](#status).

## Targets and results

Flow figures come from full pass 5 (`runs/full_pass_5.rst`): one run of the test command on a clean checkout of
f432cf0, whose RTL, flow and checks are main's, at eight threads. The sign-off rows come from the whole sign-off run on
full pass 4 (`runs/signoff_full_pass_4.rst`), the layout of 70b955b, which has the same flow and an RTL without the
transmit take's fix. No whole sign-off run has read full pass 5. `runs/README.rst` has every run. Timing is at SS
with 5% OCV and the specification's uncertainty, hold at FF.

| target (the specification's) | measured | run | state |
|---|---|---|---|
| `clk_link` 740.7 ps, setup slack >= 0 at SS | WNS -21.7 ps, TNS -1.98 ns by the flow after the ECO stage; the sign-off's slack check on full pass 4 read -11.8 ps at 65 endpoints (the flow read -17.4 ps there) | full pass 5, `make gds`; sign-off on full pass 4 | open |
| hold slack >= 0 at FF | +9.0 ps | full pass 5, `make gds` | met |
| placed timing within about 5% of the period (WNS about -37 ps) | -41.2 ps on `clk_link` (-22.3 ps in full pass 4) | full pass 5, `make place` | open |
| about 80,000 cells (lock: at most 160,000) | 197,729 synthesized | full pass 5, `make synth` | open |
| utilization over the L 62% at the start | 63.7% at the floorplan (70.0% placed) | full pass 5, `make check-floorplan` | met |
| `clk_link` insertion <= 380 ps, skew <= 60 ps | 365.9 ps, 40.8 ps at SS; 247.9 ps, 45.3 ps at FF | full pass 5, clock tree | met |
| divided clocks insertion <= 450 ps, skew <= 60 ps | half 337.1 / 36.6 ps, quarter 340.4 / 36.3 ps at SS | full pass 5, clock tree | met |
| skew on every crossing among link, half and quarter <= 60 ps | 55.8 ps worst (half to link, SS) | full pass 5, clock tree | met |
| SLVT at most 32% of cells | 23.6% of the routed layout's cells | full pass 5, routed layout | met |
| router DRC violations 0 | 0 after the ECO stage (69 left by detailed routing alone) | full pass 5, `make gds` | met |
| static IR drop <= 3% | 1.84% on VDD (11.6 mV), 1.64% on VSS (10.3 mV) | sign-off `ir` on full pass 4 | met |
| slew, load and port buffers | the electrical check passes, 13 of 13 items | sign-off `electrical` on full pass 4 | met |
| 16 scan chains shift | 16 chains, 49,312 registers, in 7,144 cycles | full pass 5, `make scan-shift` | met |
| sustained receive and transmit rate (workload) | 100% and 100% | full pass 5, `make bench` | met |
| bench: every run passes | 12 of 12 runs | full pass 5, `make bench` | met |
| coverage >= 90% of lines and branches | passes, 2 exclusions with reasons | full pass 5, `make bench` | met |
| mutants caught >= 85% (all), >= 70% (control) | 100% of all, 85% of control (17 of 20) | full pass 5, `make bench` | met |
| sign-off's early check on the placed layout | placement, exceptions, constrained and sdc pass | full pass 5, `make early` | met |
| whole sign-off run | SIGNOFF FAIL: 23 checks pass (routing, drc, lvs, electrical, ir, crossings, gatesim, rtl, equiv and the rest); slack open (setup -11.8 ps); sdc, exceptions, constrained and clocks ended in an error when their audit ran out of time at patience 3 | full pass 4's layout, `runs/signoff_full_pass_4.rst` | open |
| netlist equivalent to the RTL | the equivalence tool proves each of the synthesized netlist's 11 units and the top's wiring against the RTL (`make equiv-units`), and the sign-off's `equiv` check proves the final netlist against the synthesized one (`make equiv-final`); the sign-off's `rtl` check passed on full pass 4. The equivalence tool alone gives no answer on the whole routed netlist (full pass 3's) | full pass 5, in CI; `tools/equiv_runs.rst` | met in two steps; the tool's own proof of the whole routed netlist open |

## Status

**Closed.** The whole RTL with every unit and all 32 macros at full size; the bench's twelve runs pass, with
coverage and the mutant check in CI. The flow reaches GDS in CI with no router violation, with sixteen scan chains
that shift in the final netlist, and clock trees within the specification's insertion and skew limits at both
corners, on every crossing too. The scan enable tree meets the slew limit, and every input port has its buffer. The
final netlist is tied to the RTL in CI by the equivalence tool's unit proofs and the sign-off's own equiv check. The
lock is copied unchanged and included. The credit protocol is model-checked (`make model`).

**Open**, each listed in `signoff/pending` with its figure:

- setup at SS: -21.7 ps by the flow after the ECO stage in full pass 5 (2.9% of the period), and -17.4 ps by the
  flow and -11.8 ps by the sign-off on full pass 4; the worst paths run into the transmit plan's look-ahead
  registers and through the transmit buffer's queues and walk, with 420 to 620 ps of logic each. Skew on purpose in the tree builder, evening out the routed tree, a higher price
  of area in placement repair and repair rounds on partial extractions were tried and gained nothing; repair rounds
  on full extractions, now in the ECO stage, gained 4 ps (`runs/full_pass_4.rst`);
- placed timing: -41.2 ps in full pass 5 against -22.3 ps in full pass 4, past the 5% of the period, after the
  transmit take's fix moved the whole placement (`runs/full_pass_5.rst`);
- size: 197,729 cells against the specification's 80,000, because the kit's flops have only an inverted output, so
  each wide register bit costs a flop and an inverter (`runs/trial_synthesis.rst`);
- equivalence: the final netlist is tied to the RTL in CI in two steps, the synthesized netlist unit by unit with the
  top's wiring by the equivalence tool, and the final netlist against the synthesized one by the sign-off's `equiv`
  check. The equivalence tool alone ends without an answer on the whole routed netlist (full pass 3's), with or
  without the resets named (`tools/equiv_runs.rst`), so `make equiv` is outside CI;
- the whole sign-off run on full pass 4 (`runs/signoff_full_pass_4.rst`): the sdc, exceptions, constrained and clocks
  checks ended in an error when their audit of the routed layout ran out of its 180 minutes at patience 3 (patience
  is now 6), and its slack check reads setup at -11.8 ps;
- no whole sign-off run has read full pass 5, whose RTL has the transmit take's fix.

**Known weaknesses**, not mended:

- with `RX_FLUSH_CYCLES` = 1, 66-byte packets back to back on the even lanes and then on every lane in turn left three
  packets stored cut with no granule (a bench probe, not committed as a run). Each such packet fills the first half of
  a new word, so every even lane's half word goes to one memory bank. The interface now states that its staging bound
  assumes the staging model's flush time of 64 cycles. The RTL is unchanged;
- when both engines change consecutive packets of one lane, an engine can't arm its next change before the packet is
  handed over, so that change is lost (packet 21 in the inject run on every seed). The interface allows a lost
  change but gives no least spacing;
- capture readout: an earlier probe that re-read the first four records on every quarter edge while capture was on
  returned zeros for the first reads after `CAP_RECORDS` had reached 4. Three new probes (the control unit's bench
  with a shadow of every write, the testbench under both simulators, several seeds) did not show it, and the new
  readout run of the control unit's bench passes. The first report is not explained. Two control mutants survive
  there and in the transmit walk;
- the transmit take's fix (f432cf0) holds back a packet whose byte change would meet another change of its engine in
  the beat, which the inject run's new part tests. Its other half, that a packet that an engine targets for its CRCs
  or its end no longer drops a carried change, has no run of its own;
- the scan output crossing entry names the register that the stitch by place puts last on the register side's chain,
  so a layout that ends that chain on another register fails the crossings check until the entry is renamed (full
  pass 5 moved it from `request_addr[4]` to the answer synchronizer's second stage);
- global routing of full pass 5 left 10,407 gcell edges over their adjusted capacity (1,371 in full pass 4), and
  detailed routing alone left 69 violations, which the ECO stage's routing cleared; not looked into;
- 19,944 hold buffers in full pass 4 (20,275 in full pass 5), a third of them on the scan chains' shift paths, where neighbours on a chain
  sit on different leaves of the tree (`runs/full_pass_4.rst`); the chains are not yet stitched with the tree in view;
- the test command took 42 to 66 minutes in full passes 4 and 5, against the aim of 30.

**RTL freeze.** The RTL is frozen at commit 043cd7a, the transmit buffer's setup pass. A later RTL change names, in its
commit message, the report, review case or failing test that calls for it; the transmit take's fix at f432cf0 names
the inject run that failed without it. The outline is the one sized at f4641ff
(`flow/settings.tcl`):
the die's bounding box is 424.9 um wide and 375.6 um high, with the notch cut from its upper right corner above
y = 188.1 um and right of x = 138.4 um (286.5 by 187.5 um). The left arm is 138.4 um wide over the full height and
the bottom arm 188.1 um high over the full width, 105,873 um2 of L in all, sized for 62% starting utilization
(63.7% with full pass 4's netlist).


## Using the repository

The test command, which CI runs from a clean checkout (`.ci/run`), is:

    make ci

It runs the reference model's tests, the own checks' bad-input cases, the four-state reset check, the sign-off
command's lock, design, bench, mutant and coverage checks (`make bench`), the flow at full size through detailed
routing to GDS, the equivalence proofs (`make equiv-units`, `make equiv-final`), the scan shift of the final
netlist, the gate on negative slack that `signoff/pending` does not list,
the sign-off command's early check on the placed layout and the floorplan targets. It took 97 and 116 minutes at four
threads in full passes 2 and 3, each beside other runs, 66 minutes at eight threads with its parts three at a
time in full pass 4, and 42 minutes for the same parts on a clean checkout of 70b955b on a machine with 15 cores,
which gave full pass 4's figures again. Other targets:

| target | what it does |
|---|---|
| `make synth` ... `make gds` | the flow by stage: `synth`, `floorplan`, `place`, `cts`, `route`, `gds`; a stage is redone when its inputs' content changes |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks (outside CI) |
| `make handoff` | the views for the chip: GDS, LEF, SS and FF timing views, SPEF, netlist, SDC and scan chain list |
| `make equiv`, `make equiv-synth` | equivalence of the whole routed or synthesized netlist with the RTL (outside CI) |
| `make equiv-units` | equivalence of each synthesized unit with its RTL module and of the top's wiring, with a broken unit that must fail (in CI) |
| `make equiv-final` | the sign-off's `equiv` check alone: the final netlist against the synthesized one (in CI) |
| `make scan-shift` | shifts random data through every scan chain of the final netlist |
| `make check-clocks` | insertion and skew per domain and on every crossing, at SS and FF |
| `make model` | model-checks the credit protocol (outside CI) |
| `make reset-check` | four-state reset check with `div_sync` pulsed during reset |
| `make layout-picture` | the README's picture of the routed layout |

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
