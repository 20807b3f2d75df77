# Pozzuolana-LL (`llx_port`)

`llx_port` is the InfiniBand NDR link-layer exerciser port of a tester's link ASIC: one 4x port at 400 Gb/s each
way with per-lane credit flow control, which stresses the device under test at exact packet and byte positions
(ICRC and VCRC corruption, byte changes, bad ends, drops, credit starvation). It faces the PCS with a 64-byte beat
each way at the 1.35 GHz link clock and the packet generator and analyzer with 128-byte words at half rate, and
holds a 32 KB packet buffer each way, two script engines and a trigger and capture unit. It is built flat on ASAP7
in an L-shaped outline with 32 SRAM macros and three ratio clocks made on the block.

![Routed layout of full pass 3, drawn by `make layout-picture`](doc/layout.png)

The design is **not signed off**. See [Status](#status).

## Targets and results

Figures come from full pass 3, one run of the test command on a clean checkout (the full flow at four threads), of a
commit whose RTL, constraints and flow are those of f04f50b, unless the row says otherwise; `runs/README.rst` has every run. Timing is at SS with 5% OCV and the
specification's uncertainty, hold at FF.

| target (the specification's) | measured | run | state |
|---|---|---|---|
| `clk_link` 740.7 ps, setup slack >= 0 at SS | WNS -23.2 ps, TNS -0.38 ns after the ECO stage | full pass 3, `make gds` | open |
| hold slack >= 0 at FF | +4.1 ps | full pass 3, `make gds` | met |
| placed timing within about 5% of the period (WNS about -37 ps) | -14.9 ps on `clk_link` | full pass 3, `make place` | met |
| about 80,000 cells (lock: at most 160,000) | 197,876 synthesized | full pass 3, `make synth` | open |
| utilization over the L 62% at the start | 63.7% at the floorplan (70.1% placed) | full pass 3, `make check-floorplan` | met |
| `clk_link` insertion <= 380 ps, skew <= 60 ps | 380.7 ps, 35.7 ps at SS; 255.0 ps, 35.0 ps at FF | full pass 3, clock tree | open (insertion) |
| divided clocks insertion <= 450 ps, skew <= 60 ps | half 339.9 / 14.3 ps, quarter 360.2 / 37.4 ps at SS | full pass 3, clock tree | met |
| skew on every crossing among link, half and quarter <= 60 ps | 38.4 ps worst (half to link, SS) | full pass 3, clock tree | met |
| SLVT at most 32% of cells | 25.1% of the routed layout's cells | full pass 3, routed layout | met |
| router DRC violations 0 | 0 | full pass 3, `make gds` | met |
| 16 scan chains shift | 16 chains, 49,304 registers, in 7,144 cycles | full pass 3, `make scan-shift` | met |
| sustained receive and transmit rate (workload) | 100% and 100% | full pass 3, `make bench` | met |
| bench: every run passes | 12 of 12 runs | full pass 3, `make bench` | met |
| coverage >= 90% of lines and branches | passes, 2 exclusions with reasons | full pass 3, `make bench` | met |
| mutants caught >= 85% (all), >= 70% (control) | 30 of 30 (100%), 18 of 20 (90%) | full pass 3, `make bench` | met |
| sign-off's early check on the placed layout | placement, exceptions, constrained and sdc pass | full pass 3, `make early` | met |
| whole sign-off run | not completed in the session: 17 checks pass (size, bench, structure, design, grid, coverage, equiv, lvs, gatesim, rtl, mutants, placement, power, drc, macros, parasitics, corners); slack (setup -17.4 ps), electrical (47 scan enable slews, one port buffer) and ir (4.4%) fail; crossings failed on one stale entry since mended; routing, clocks, sdc, constrained, exceptions and the project checks did not report | full pass 3's layout, `runs/signoff_full_pass_3.rst` | open |
| netlist equivalent to the RTL | the sign-off's `equiv` (final against synthesized netlist) and `rtl` (final netlist against the RTL) pass; the equivalence tool gives no answer on the whole synthesized netlist, 10 of 11 units prove alone | full pass 3's layout; `tools/equiv_runs.rst` | open (equivalence tool) |


## Status

**Closed.** The whole RTL with every unit and all 32 macros at full size; the bench's twelve runs pass, with
coverage in CI. The flow reaches GDS in CI with no router violation, with sixteen scan chains that shift in the
final netlist, and clock trees within the specification's skew limits at both corners, on every crossing too, and within its insertion
limits but for `clk_link` insertion at SS. Placed timing is within 5% of the period (-14.9 ps), and the mutant
check passes. The lock is copied unchanged and included. The credit protocol is model-checked (`make model`).

**Open**, each listed in `signoff/pending` with its figure:

- setup at SS: -23.2 ps after the ECO stage, 3.1% of the period; the worst paths run from the transmit buffer's
  walk to its memories' address pins and through its descriptor queues (`runs/timing_pass_2.rst`);
- `clk_link` insertion at SS: 380.7 ps against 380 ps, after 16,360 hold buffers (`runs/full_pass_3.rst`);
- size: 197,876 cells against the specification's 80,000, because the kit's flops have only an inverted output, so
  each wide register bit costs a flop and an inverter (`runs/trial_synthesis.rst`);
- the whole sign-off run on full pass 3's layout did not complete, and its slack, electrical (scan enable slew,
  `rst_link_n` port buffer) and ir (4.4% against 3%) checks fail (`runs/signoff_full_pass_3.rst`);
- equivalence: the sign-off's rtl check passes, but the equivalence tool has not proved the routed netlist equal to
  the RTL (see `tools/equiv_runs.rst`); `make equiv` is outside CI because it gives no answer at full size;

**Known weaknesses**, found by bench probes that are not committed as runs and not yet mended in the RTL:

- a script change can be lost on transmit: with the PCS paused, two engines targeting packets that start back to
  back in one beat (engine 0 on lane 0 packets 13 to 16, engine 1 on lane 1 packets 14 to 17), lane 0's packet 13
  left with its data and ICRC unchanged. The take carries one change per engine into the next beat, and a packet
  that the same engine targets and that starts in that beat takes its place. The committed inject run keeps an
  unchanged packet between changed ones, so it does not show this;
- with `RX_FLUSH_CYCLES` = 1, 30 66-byte packets back to back on lanes 0, 2, 4 and 6 and then 20 more on lanes 0 to
  7 in turn left three packets stored cut with no granule, where the interface says that staging keeps up with
  66-byte packets on any lanes in any order. A flush after every packet likely sends every even lane's packet to
  one memory bank, which writes every other cycle. The burst alone, or a flush time of 2, passes;
- capture readout: in a probe that re-read the first four records on every quarter edge while capture was on, the
  first reads returned zeros after `CAP_RECORDS` had reached 4, while later reads of the same rows returned the
  records. It is not explained. Two control mutants survive there and in the transmit walk.

**RTL freeze.** The RTL is frozen at commit 043cd7a, the transmit buffer's setup pass. A later RTL change names, in its
commit message, the report, review case or failing test that calls for it. The outline is the one sized at f4641ff
(`flow/settings.tcl`):
the die's bounding box is 424.9 um wide and 375.6 um high, with the notch cut from its upper right corner above
y = 188.1 um and right of x = 138.4 um (286.5 by 187.5 um). The left arm is 138.4 um wide over the full height and
the bottom arm 188.1 um high over the full width, 105,873 um2 of L in all, sized for 62% starting utilization
(63.7% with full pass 3's netlist).


## Using the repository

The test command, which CI runs from a clean checkout (`.ci/run`), is:

    make ci

It runs the reference model's tests, the own checks' bad-input cases, the four-state reset check, the sign-off
command's lock, design, bench, mutant and coverage checks (`make bench`), the flow at full size through detailed
routing to GDS, the scan shift of the final netlist, the gate on negative slack that `signoff/pending` does not list,
the sign-off command's early check on the placed layout and the floorplan targets. It took 97 and 116 minutes at four
threads in full passes 2 and 3, each beside other runs. Other targets:

| target | what it does |
|---|---|
| `make synth` ... `make gds` | the flow by stage: `synth`, `floorplan`, `place`, `cts`, `route`, `gds`; a stage is redone when its inputs' content changes |
| `make signoff` | rebuilds to GDS, runs the whole sign-off and the project's own checks (outside CI) |
| `make handoff` | the views for the chip: GDS, LEF, SS and FF timing views, SPEF, netlist, SDC and scan chain list |
| `make equiv`, `make equiv-synth` | equivalence of the routed or synthesized netlist with the RTL (outside CI) |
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
