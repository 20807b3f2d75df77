include tools/tools.mk

CRC_SLOTS ?= 1
FILE_LIST ?= rtl/files.f

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_BUILD := build/flow
export NETLIST := $(FLOW_BUILD)/synth/llx_port.v
export SDC_FUNC := constraints/llx_port.func.sdc
export SDC_SHIFT := constraints/llx_port.shift.sdc

LOGS := $(FLOW_BUILD)/logs
STAMP := python3 scripts/stamp.py
SETUP := flow/setup.tcl flow/settings.tcl

.PHONY: synth floorplan place cts route gds check-floorplan check-clocks check-clocks-routed check-cases scan-shift hold-buffers pictures layout-picture congestion \
	synth-timing place-endpoints test-model model reset-check bench early equiv equiv-synth equiv-units equiv-routed equiv-final signoff slack-gate ci ci-parts handoff floorplan-picture

# SYNTHESIS
synth:
	@mkdir -p $(LOGS)
	@$(STAMP) $(FLOW_BUILD)/synth.stamp \
	    --input $(FILE_LIST) $$(cat $(FILE_LIST)) tools/synth.tcl $(SDC_FUNC) \
	    --value CRC_SLOTS=$(CRC_SLOTS) \
	    --output $(NETLIST) \
	    -- sh -c '$(SYNTH) $(FILE_LIST) $(SDC_FUNC) $(FLOW_BUILD)/synth $(CRC_SLOTS) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }'
	@python3 scripts/unit_cells.py $(NETLIST) | tee $(FLOW_BUILD)/synth/units.txt
	@python3 scripts/vt_mix.py $(NETLIST)

# Worst clk_link endpoints of the synthesized netlist at SS, with no wire
# parasitics, by register bus and with their logic depth.
synth-timing: synth
	@$(PNR) -log $(LOGS)/synth_timing.log flow/endpoints.tcl > /dev/null 2>&1 || { tail -30 $(LOGS)/synth_timing.log; exit 1; }
	@sed -n '1,/^$$/d; 1,/^$$/p' $(FLOW_BUILD)/synth/timing_link.txt
	@tail -2 $(LOGS)/synth_timing.log

# The same of the placed layout, with the wire estimate of its placement.
place-endpoints: place
	@ENDPOINT_STAGE=place $(PNR) -log $(LOGS)/place_endpoints.log flow/endpoints.tcl > /dev/null 2>&1 || { tail -30 $(LOGS)/place_endpoints.log; exit 1; }
	@sed -n '1,/^$$/d; 1,/^$$/p' $(FLOW_BUILD)/place_endpoints.txt

# LAYOUT STAGES
# Each stage reads the database of the one before and is redone only when the
# content of a script, a setting, a hook or the database before it has changed.
# A stage's database is build/flow/STAGE.odb unless a third argument names
# its outputs.
define stage
	@mkdir -p $(LOGS)
	@$(STAMP) $(FLOW_BUILD)/$(1).stamp \
	    --input flow/$(1).tcl $(SETUP) $(wildcard $(FLOW_HOOKS)/$(1).tcl) $(2) \
	    --output $(if $(3),$(3),$(FLOW_BUILD)/$(1).odb) \
	    -- sh -c '$(PNR) -log $(LOGS)/$(1).log flow/$(1).tcl > /dev/null 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }'
endef

floorplan: synth
	$(call stage,floorplan,$(NETLIST) $(SDC_FUNC))
	$(call stage,scan,$(FLOW_BUILD)/floorplan.odb)
	$(call stage,macros,$(FLOW_BUILD)/scan.odb)
	$(call stage,pins,$(FLOW_BUILD)/macros.odb $(SDC_FUNC))
	$(call stage,grid,$(FLOW_BUILD)/pins.odb)

# Setup slack by clock pair, port group and memory side, in build/flow/STAGE_timing.txt.
define timing
	@$(STAMP) $(FLOW_BUILD)/$(1)_timing.stamp \
	    --input flow/timing_report.tcl $(SETUP) $(FLOW_BUILD)/$(1).odb $(SDC_FUNC) \
	    --output $(FLOW_BUILD)/$(1)_timing.txt \
	    -- sh -c 'REPORT_STAGE=$(1) $(PNR) -log $(LOGS)/$(1)_timing.log flow/timing_report.tcl > /dev/null 2>&1 || { tail -30 $(LOGS)/$(1)_timing.log; exit 1; }'
	@cat $(FLOW_BUILD)/$(1)_timing.txt
endef

place: floorplan
	$(call stage,place,$(FLOW_BUILD)/grid.odb $(SDC_FUNC))
	$(call timing,place)
	@python3 scripts/vt_mix.py $(FLOW_BUILD)/place.def

# Insertion and skew at each corner, one corner a session, in the functional
# mode and, where a second argument says shift, in the shift mode too.
define clocks
	@for mode in func $(2); do for corner in SS FF; do \
	    suffix=$$( [ $$mode = func ] || echo _$$mode ); \
	    $(STAMP) $(FLOW_BUILD)/$(1)_clocks$${suffix}_$$corner.stamp \
	        --input scripts/clock_report.tcl $(SETUP) $(FLOW_BUILD)/$(1).odb $(SDC_FUNC) $(SDC_SHIFT) \
	        --value mode=$$mode \
	        --output $(FLOW_BUILD)/$(1)_clocks$${suffix}_$$corner.txt \
	        -- sh -c "CLOCK_STAGE=$(1) CLOCK_CORNER=$$corner CLOCK_MODE=$$mode CLOCK_REPORT=$(FLOW_BUILD)/$(1)_clocks$${suffix}_$$corner.txt \
	            $(PNR) -log $(LOGS)/$(1)_clocks$${suffix}_$$corner.log scripts/clock_report.tcl > /dev/null 2>&1" || exit 1; \
	done; done
endef

cts: place
	$(call stage,stitch,$(FLOW_BUILD)/place.odb $(SDC_FUNC))
	$(call stage,cts,$(FLOW_BUILD)/stitch.odb $(SDC_FUNC))
	$(call timing,cts)
	$(call clocks,cts)
	-@python3 scripts/clock_report.py $(FLOW_BUILD)/cts_clocks_SS.txt $(FLOW_BUILD)/cts_clocks_FF.txt

check-clocks: cts
	python3 scripts/clock_report.py $(FLOW_BUILD)/cts_clocks_SS.txt $(FLOW_BUILD)/cts_clocks_FF.txt

# The same of the routed layout with its extraction, in both modes.
ROUTED_CLOCKS := $(foreach mode,clocks clocks_shift,$(FLOW_BUILD)/eco_$(mode)_SS.txt $(FLOW_BUILD)/eco_$(mode)_FF.txt)
check-clocks-routed: gds
	$(call clocks,eco,shift)
	python3 scripts/clock_report.py $(ROUTED_CLOCKS)

route: cts
	$(call stage,route,$(FLOW_BUILD)/cts.odb $(SDC_FUNC))
	$(call timing,route)

# Overflow of the first global route by layer, direction and region, and the
# hold buffers of the routed layout by region.
congestion:
	CONGESTION_REPORT=$(FLOW_BUILD)/route_congestion.rpt CONGESTION_LOG=$(LOGS)/route.log CONGESTION_DB=$(FLOW_BUILD)/route.odb \
	    $(PNR) -log $(LOGS)/congestion.log flow/congestion.tcl > /dev/null 2>&1 || { tail -30 $(LOGS)/congestion.log; exit 1; }
	@sed -n '/^layer /,$$p' $(LOGS)/congestion.log | tee $(FLOW_BUILD)/congestion.txt

FINAL := $(FLOW_BUILD)/final

gds: route
	$(call stage,eco,$(FLOW_BUILD)/route.odb $(SDC_FUNC))
	$(call stage,finish,$(FLOW_BUILD)/eco.odb $(SDC_FUNC),$(FINAL)/llx_port.odb $(FINAL)/llx_port.def $(FINAL)/llx_port.v)
	@$(STAMP) $(FLOW_BUILD)/gds.stamp \
	    --input flow/gds.py $(FINAL)/llx_port.def \
	    --output $(FINAL)/llx_port.gds \
	    -- sh -c '$(GDS_MERGE) -rd def_file=$(FINAL)/llx_port.def -rd gds_file=$(FINAL)/llx_port.gds -r flow/gds.py > $(LOGS)/gds.log 2>&1 || { tail -30 $(LOGS)/gds.log; exit 1; }'

# CHECKS
check-floorplan: place
	python3 scripts/check_floorplan.py flow/settings.tcl $(FLOW_BUILD)/place.def
	python3 scripts/utilization.py flow/settings.tcl $(FLOW_BUILD)/floorplan.def --pending signoff/pending
	python3 scripts/utilization.py flow/settings.tcl $(FLOW_BUILD)/place.def --placed --pending signoff/pending
	python3 scripts/vt_mix.py $(FLOW_BUILD)/place.def

# Each check must fail on its bad input.
CASES := tests/cases
check-cases:
	python3 scripts/check_floorplan.py $(CASES)/outline.tcl $(CASES)/good.def
	python3 scripts/utilization.py $(CASES)/outline.tcl $(CASES)/good.def
	python3 scripts/expect_failure.py --says notch python3 scripts/check_floorplan.py $(CASES)/outline.tcl $(CASES)/cell_in_notch.def
	python3 scripts/expect_failure.py --says 'not on the notch left edge' python3 scripts/check_floorplan.py $(CASES)/outline.tcl $(CASES)/pin_on_wrong_edge.def
	python3 scripts/expect_failure.py --says turned python3 scripts/check_floorplan.py $(CASES)/outline.tcl $(CASES)/macro_turned.def
	python3 scripts/expect_failure.py --says misses python3 scripts/utilization.py $(CASES)/outline.tcl $(CASES)/sparse_outline.def
	python3 scripts/utilization.py $(CASES)/outline.tcl $(CASES)/sparse_outline.def --pending $(CASES)/pending_utilization
	python3 scripts/expect_failure.py --says misses python3 scripts/utilization.py $(CASES)/outline.tcl $(CASES)/sparse_outline.def --pending $(CASES)/pending_utilization_other
	python3 scripts/expect_failure.py --says SLVT python3 scripts/vt_mix.py $(CASES)/slvt_heavy.v
	python3 scripts/expect_failure.py --says setup_slack python3 scripts/slack_gate.py $(CASES)/finish_negative_setup.log $(CASES)/pending_without_slack
	python3 scripts/slack_gate.py $(CASES)/finish_setup_listed.log $(CASES)/pending_setup_row
	python3 scripts/expect_failure.py --says 'worse than' python3 scripts/slack_gate.py $(CASES)/finish_setup_worse.log $(CASES)/pending_setup_row
	python3 scripts/expect_failure.py --says 'no figure' python3 scripts/slack_gate.py $(CASES)/finish_setup_listed.log $(CASES)/pending_setup_no_figure
	$(SCAN_SHIFT) $(CASES)/scan_shift_good.v --top scan_case --chains $(CASES)/scan_shift_chains.txt --work build/cases/scan_shift_good
	python3 scripts/expect_failure.py --says 'chain 1 does not deliver' $(SCAN_SHIFT) $(CASES)/scan_shift_broken.v --top scan_case --chains $(CASES)/scan_shift_chains.txt --work build/cases/scan_shift_broken
	python3 scripts/expect_failure.py --says 'chain 1 does not deliver' $(SCAN_SHIFT) $(CASES)/scan_shift_gate_closed.v --top scan_case --chains $(CASES)/scan_shift_chains.txt --work build/cases/scan_shift_gate_closed
	python3 scripts/hold_buffers.py $(CASES)/hold_classes.def --clocks $(CASES)/hold_classes_clocks.txt
	python3 scripts/expect_failure.py --says 'has no sink' python3 scripts/hold_buffers.py $(CASES)/hold_classes.def --clocks $(CASES)/hold_classes_clocks_missing.txt
	python3 scripts/clock_report.py $(CASES)/clock_report_good.txt $(CASES)/clock_report_shift_good.txt
	python3 scripts/expect_failure.py --says 'clk_half -> clk_link skew' python3 scripts/clock_report.py $(CASES)/clock_report_skewed.txt
	python3 scripts/expect_failure.py --says 'clk_reg skew' python3 scripts/clock_report.py $(CASES)/clock_report_reg_skewed.txt
	python3 scripts/expect_failure.py --says 'scan_clk skew' python3 scripts/clock_report.py $(CASES)/clock_report_shift_skewed.txt
	python3 scripts/bench_figures.py $(CASES)/bench_figures --require $(BENCH_FIGURES)
	python3 scripts/expect_failure.py --says tx_rate_pct python3 scripts/bench_figures.py $(CASES)/bench_figures_missing --require $(BENCH_FIGURES)

# SCAN
# Random data shifted through every chain of the final netlist, in shift mode
# with only the shift paths simulated; each chain must deliver it after as
# many cycles as it has registers.
SCAN_SHIFT := python3 scripts/scan_shift.py --simulator '$(SIM2)' --jobs $(THREADS)

scan-shift: gds
	$(SCAN_SHIFT) $(FINAL)/llx_port.v --chains $(FLOW_BUILD)/scan_chains.txt --models rtl/macros/*.sv --work build/scan_shift

# HOLD BUFFERS
# By padded pin, and by the clocks that launch and capture the paths through
# them, with the clock tree stage's arrivals at FF.
hold-buffers: gds
	python3 scripts/hold_buffers.py $(FINAL)/llx_port.def --clocks $(FLOW_BUILD)/cts_clocks_FF.txt

# PICTURES
pictures: place
	PICTURE_DEF=$(FLOW_BUILD)/macros.def PICTURE_PNG=$(FLOW_BUILD)/macros.png $(VIEWER) flow/picture.tcl > $(LOGS)/picture_macros.log 2>&1
	PICTURE_DEF=$(FLOW_BUILD)/place.def PICTURE_PNG=$(FLOW_BUILD)/place.png $(VIEWER) flow/picture.tcl > $(LOGS)/picture_place.log 2>&1

# FUNCTION
test-model:
	python3 -m unittest tests/model/test_llx_model.py

# The credit models run outside CI; each must pass and each deliberate fault must be found.
model:
	MODEL_BUILD=build/model sh model/murphi/check.sh

# Four-state reset check: the valid, ready and acknowledge outputs are 0 while the resets are held at
# power-up, before any clock edge, and no control output is unknown once the resets end, with the sync
# pulsed in reset as integration does; without the sync it must fail. The second bench holds the
# handshake outputs at 0 from each reset's assertion on.
RESET_BUILD := build/reset
reset-check:
	@mkdir -p $(RESET_BUILD)
	@cat $(FILE_LIST) > $(RESET_BUILD)/files.f
	@ls rtl/macros/*.sv tests/models/kit_cells.sv tests/reset/llx_reset_tb.sv >> $(RESET_BUILD)/files.f
	$(SIM4) -f $(RESET_BUILD)/files.f --top llx_reset_tb > $(RESET_BUILD)/run.log 2>&1 || { tail -20 $(RESET_BUILD)/run.log; exit 1; }
	@grep "RESET CHECK PASS" $(RESET_BUILD)/run.log
	@python3 scripts/expect_failure.py --says "reset check" $(SIM4) -f $(RESET_BUILD)/files.f --top llx_reset_tb +no_sync
	@cat $(FILE_LIST) > $(RESET_BUILD)/ports.f
	@ls rtl/macros/*.sv tests/models/kit_cells.sv tests/reset/llx_reset_ports_tb.sv >> $(RESET_BUILD)/ports.f
	$(SIM4) -f $(RESET_BUILD)/ports.f --top llx_reset_ports_tb > $(RESET_BUILD)/ports.log 2>&1 || { tail -20 $(RESET_BUILD)/ports.log; exit 1; }
	@grep "RESET PORTS PASS" $(RESET_BUILD)/ports.log

# EQUIVALENCE
# The routed netlist, and for a quicker look the synthesized one, against the
# RTL, guided by the hints that synthesis leaves.
equiv: gds
	$(EQUIV) final $(FINAL)/llx_port.v $(FLOW_BUILD)/synth/hints

equiv-synth: synth
	$(EQUIV) synth $(NETLIST) $(FLOW_BUILD)/synth/hints

# Each unit that synthesis keeps against its RTL module, then the top's own
# wiring with every unit as a box. The clock unit with its first NAND2 turned
# into an AND2 (or its first AND2 into an OR2) must fail.
equiv-units: synth
	$(EQUIV_UNITS) units $(NETLIST)
	@mkdir -p build/cases
	python3 scripts/equiv_units.py break $(NETLIST) llx_clocks build/cases/clocks_nand_swapped.v
	python3 scripts/expect_failure.py --says 'u_clocks: differs' $(EQUIV_UNITS) case_clocks $(NETLIST) u_clocks build/cases/clocks_nand_swapped.v

# The final netlist cut back into the synthesized units: each unit against
# its RTL module, then the top's wiring with the units as boxes. Units that
# share gates across their border stay in the top's proof. The clock unit
# with its first NAND2 turned into an AND2 (or its first AND2 into an OR2)
# must fail.
ROUTED_UNITS := build/equiv_routed
SLOW_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach family,SEQ INVBUF SIMPLE AO OA, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))) \
	$(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib fakeregfile_128x64.lib)

equiv-routed: gds
	@mkdir -p $(ROUTED_UNITS) build/cases
	python3 scripts/routed_units.py --synthesized $(NETLIST) --routed $(FINAL)/llx_port.v --top llx_port \
	    --liberty $(SLOW_LIBERTY) --output $(ROUTED_UNITS)/llx_port.v --report $(ROUTED_UNITS)/cut.json
	$(EQUIV_ROUTED) routed $(ROUTED_UNITS)/llx_port.v
	python3 scripts/equiv_units.py break $(ROUTED_UNITS)/llx_port.v llx_clocks build/cases/routed_clocks_nand_swapped.v
	python3 scripts/expect_failure.py --says 'u_clocks: differs' $(EQUIV_ROUTED) case_routed_clocks \
	    $(ROUTED_UNITS)/llx_port.v u_clocks build/cases/routed_clocks_nand_swapped.v

# SIGN-OFF
SIGNOFF_CONFIG := signoff/llx_port.toml

# The sign-off's own proof of the final netlist against the synthesized one,
# which equiv-units proves against the RTL
equiv-final: gds
	signoff run $(SIGNOFF_CONFIG) --only equiv -j 2 --out build/signoff/equiv

BENCH_JOBS ?= 4
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(BENCH_JOBS) --out build/signoff/bench

early: cts
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/stitch.def --out build/signoff/early

SIGNOFF_OUT := build/signoff/llx_port
SIGNOFF_JOBS ?= 4
OWN_CHECKS := check-floorplan check-clocks check-clocks-routed reset-check scan-shift
# Throughput of the workload run; the bench prints no transmit latency.
BENCH_FIGURES := rx_rate_pct tx_rate_pct

# Every check runs even when one before it has failed, and the target fails
# if any did. The project's own checks come first, since the sign-off run
# takes most of the memory. They are called through MAKE_COMMAND rather than
# MAKE, so that make -n prints this recipe instead of running it.
signoff: gds
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE_COMMAND) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	python3 scripts/mtbf.py || failed="$$failed mtbf"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	python3 scripts/bench_figures.py $(SIGNOFF_OUT) --require $(BENCH_FIGURES) || failed="$$failed bench-figures"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every check passed"

# Negative slack of the routed layout fails unless signoff/pending lists it.
slack-gate: gds
	python3 scripts/slack_gate.py $(LOGS)/finish.log signoff/pending

# The parts run side by side: the bench and its mutants beside the flow.
CI_JOBS ?= 3
ci:
	$(MAKE_COMMAND) --no-print-directory -j $(CI_JOBS) ci-parts

ci-parts: test-model check-cases reset-check bench equiv-units gds equiv-final scan-shift slack-gate early check-floorplan

# HAND-OFF
# Views of the routed block for the chip, from the database that the sign-off
# reads. Every timing session holds one corner's libraries: with both loaded,
# the fast view takes the slow clock-to-output. The hand-off SDC of each mode
# and corner names the reference registers that the sign-off's helper picks
# in a session of the project's SDC, and must then time the layout exactly as
# the project's SDC does. The timing views are written without
# set_driving_cell, which the model would count into every arc. The target
# fails at its end while the clock report on the routed layout fails.
HANDOFF := build/handoff
HANDOFF_WORK := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TIMER := sta -no_splash -exit -threads $(THREADS)

define handoff_session
$(STAMP) $(HANDOFF_WORK)/$(1).$$mode.$$corner.stamp \
    --input flow/handoff.tcl $(FINAL)/llx_port.odb $(2) \
    --output $(3) \
    -- sh -c "HANDOFF_STEP=$(1) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=$(2) \
        HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF=$(HANDOFF) \
        $(PNR) -log $(LOGS)/handoff_$(1)_$${mode}_$$corner.log flow/handoff.tcl > /dev/null 2>&1 \
        || { tail -30 $(LOGS)/handoff_$(1)_$${mode}_$$corner.log; exit 1; }"
endef

handoff: gds
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK) $(LOGS) build/cases
	@for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_session,resolve,constraints/llx_port.$$mode.sdc,$(HANDOFF_WORK)/reference.$$mode.$$corner.txt) || exit 1; \
	    python3 scripts/handoff_sdc.py write constraints/llx_port.$$mode.sdc $(HANDOFF_WORK)/reference.$$mode.$$corner.txt \
	        $(HANDOFF)/llx_port.$$mode.$$corner.sdc --corner $$corner || exit 1; \
	    $(call handoff_session,check,$(HANDOFF)/llx_port.$$mode.$$corner.sdc,$(HANDOFF_WORK)/slack.handoff.$$mode.$$corner.txt) || exit 1; \
	    python3 scripts/handoff_sdc.py compare $(HANDOFF_WORK)/slack.project.$$mode.$$corner.txt \
	        $(HANDOFF_WORK)/slack.handoff.$$mode.$$corner.txt --constraints $(HANDOFF_WORK)/project.$$mode.$$corner.sdc \
	        $(HANDOFF_WORK)/handoff.$$mode.$$corner.sdc || exit 1; \
	done; done
	python3 scripts/expect_failure.py --says 'no reference register for clk_link' python3 scripts/handoff_sdc.py write \
	    $(SDC_FUNC) $(HANDOFF_WORK)/reference.shift.SS.txt build/cases/handoff_func.sdc --corner SS
	python3 scripts/expect_failure.py --says 'with the hand-off SDC' python3 scripts/handoff_sdc.py compare \
	    $(HANDOFF_WORK)/slack.project.func.SS.txt $(HANDOFF_WORK)/slack.handoff.func.FF.txt
	@for corner in $(HANDOFF_CORNERS); do mode=func; \
	    sed '/^set_driving_cell /d' $(HANDOFF)/llx_port.func.$$corner.sdc > $(HANDOFF_WORK)/views.$$corner.sdc; \
	    if grep -q set_driving_cell $(HANDOFF_WORK)/views.$$corner.sdc; then echo "handoff: set_driving_cell left"; exit 1; fi; \
	    $(call handoff_session,views,$(HANDOFF_WORK)/views.$$corner.sdc,$(HANDOFF)/llx_port.$$corner.lib $(HANDOFF)/llx_port.$$corner.spef) || exit 1; \
	done
	@$(STAMP) $(HANDOFF_WORK)/abstract.stamp \
	    --input flow/abstract.tcl flow/settings.tcl $(FINAL)/llx_port.odb \
	    --output $(HANDOFF_WORK)/llx_port.lef \
	    -- sh -c 'HANDOFF=$(HANDOFF_WORK) $(PNR) -log $(LOGS)/abstract.log flow/abstract.tcl > /dev/null 2>&1 || { tail -30 $(LOGS)/abstract.log; exit 1; }'
	python3 scripts/handoff_lef.py finish $(HANDOFF_WORK)/llx_port.lef $(HANDOFF)/llx_port.lef --settings flow/settings.tcl --tech $(TECH_LEF)
	python3 scripts/handoff_lef.py check $(HANDOFF)/llx_port.lef --settings flow/settings.tcl --tech $(TECH_LEF) --netlist $(FINAL)/llx_port.v
	python3 scripts/expect_failure.py --says 'not blocked on V1' python3 scripts/handoff_lef.py check $(HANDOFF_WORK)/llx_port.lef \
	    --settings flow/settings.tcl --tech $(TECH_LEF) --netlist $(FINAL)/llx_port.v
	python3 scripts/handoff_scan.py $(FLOW_BUILD)/scan_chains.txt $(FINAL)/llx_port.v $(HANDOFF)/llx_port.scan_chains.txt
	python3 scripts/handoff_scan.py $(CASES)/scan_shift_chains.txt $(CASES)/scan_shift_good.v build/cases/handoff_scan_good.txt
	python3 scripts/handoff_scan.py $(CASES)/scan_shift_chains.txt $(CASES)/scan_chains_clock_inverters.v build/cases/handoff_scan_inverters.txt
	python3 scripts/expect_failure.py --says 'b1/SI comes from' python3 scripts/handoff_scan.py \
	    $(CASES)/scan_shift_chains.txt $(CASES)/scan_shift_broken.v build/cases/handoff_scan_broken.txt
	cp $(FINAL)/llx_port.odb $(FINAL)/llx_port.def $(FINAL)/llx_port.gds $(FINAL)/llx_port.v $(HANDOFF)/
	python3 scripts/handoff_check.py --handoff $(HANDOFF) --work $(HANDOFF_WORK) --timer '$(TIMER)' \
	    --flow-log $(LOGS)/finish.log --output $(HANDOFF)/llx_port.integration.txt
	$(call clocks,eco,shift)
	@status=0; \
	python3 scripts/clock_report.py $(ROUTED_CLOCKS) > $(HANDOFF)/llx_port.clocks.txt || status=1; \
	cat $(HANDOFF)/llx_port.clocks.txt; \
	python3 scripts/mtbf.py > $(HANDOFF)/llx_port.mtbf.txt || status=1; \
	cat $(HANDOFF)/llx_port.mtbf.txt; \
	ls -l $(HANDOFF); \
	if [ $$status -ne 0 ]; then echo "handoff: the views are written, but the clock report or the MTBF fails"; fi; \
	exit $$status

# The README's floorplan: cells coloured by unit, memories and the L.
floorplan-picture: gds
	python3 scripts/floorplan_picture.py flow/settings.tcl $(FINAL)/llx_port.def doc/floorplan.png --pixel 0.75

# The routed layout with its wires.
layout-picture: gds
	PICTURE_DEF=$(FINAL)/llx_port.def PICTURE_PNG=doc/layout.png PICTURE_RESOLUTION=1.0 $(VIEWER) flow/picture.tcl > $(LOGS)/picture_final.log 2>&1
