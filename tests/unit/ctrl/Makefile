# Control unit test: make test (registers, handshake, script, capture, readout, stats), make lint, make mutation
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/ctrl
CLOCKS := llx_pkg.sv llx_sync.sv llx_reset_sync.sv llx_clock_gate.sv llx_clock_buffer.sv llx_clock_mux.sv llx_clocks.sv
MACROS := llx_sram_256x128.sv llx_sram_256x64.sv macros/fakeram_256x128.sv macros/fakeram_256x64.sv
UNIT := llx_stats.sv llx_reg_port.sv llx_reg_file.sv llx_regs.sv llx_script_apply.sv llx_script.sv \
	llx_capture_trigger.sv llx_capture.sv
SOURCES := $(addprefix $(ROOT)/rtl/,$(CLOCKS) $(MACROS) $(UNIT)) $(ROOT)/tests/models/kit_cells.sv $(CURDIR)/tb_llx_ctrl.sv
BENCH := $(CURDIR)/tb_llx_ctrl.sv $(wildcard $(CURDIR)/tb_ctrl_*.svh)
VERILATOR_FLAGS := --binary --timing --timescale 1ps/1ps --assert -j 4 -Wall -Wno-fatal -Wno-UNUSEDPARAM -Wno-DECLFILENAME \
	-I$(CURDIR) --top-module tb_llx_ctrl
STATS_SOURCES := $(ROOT)/rtl/llx_pkg.sv $(ROOT)/rtl/llx_stats.sv $(CURDIR)/tb_llx_stats.sv
TESTS := registers handshake script capture readout
SEEDS := 1 2
RUNS := $(foreach t,$(TESTS),$(SEEDS:%=run-$(t)-%))

.PHONY: test lint build mutation stats $(RUNS)

test: $(RUNS) stats

stats: $(STATS_SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS:tb_llx_ctrl=tb_llx_stats) -Mdir $(BUILD)/obj_stats -o tb $(STATS_SOURCES) > $(BUILD)/build_stats.log 2>&1
	$(BUILD)/obj_stats/tb > $(BUILD)/run-stats.log 2>&1; status=$$?; grep -E "MISMATCH|PASS|FAIL" $(BUILD)/run-stats.log | head -5; exit $$status

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module llx_regs $(addprefix $(ROOT)/rtl/,llx_pkg.sv llx_sync.sv llx_stats.sv llx_reg_port.sv llx_reg_file.sv llx_regs.sv)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module llx_script $(addprefix $(ROOT)/rtl/,llx_pkg.sv $(MACROS) llx_script_apply.sv llx_script.sv)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module llx_capture $(addprefix $(ROOT)/rtl/,llx_pkg.sv $(MACROS) llx_capture_trigger.sv llx_capture.sv)

build: $(BUILD)/obj/tb

$(BUILD)/obj/tb: $(SOURCES) $(BENCH)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj -o tb $(SOURCES) > $(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; exit 1)

$(RUNS): run-%: build
	$(eval t := $(word 1,$(subst -, ,$*)))
	$(eval s := $(word 2,$(subst -, ,$*)))
	$(BUILD)/obj/tb +test=$(t) +verilator+seed+$(s) > $(BUILD)/run-$*.log 2>&1; status=$$?; grep -E "MISMATCH|PASS|FAIL" $(BUILD)/run-$*.log | head -5; exit $$status

# The bench must fail on an engine that acts one link cycle late, on a capture whose stamps are one
# cycle late, on a handshake that takes a request without seeing it low after a reset, and on a
# counter that drops a carry while it waits for its visit.
MUTANT := $(BUILD)/mutant
MUTANT_FILES := llx_script_apply.sv llx_capture.sv llx_reg_file.sv llx_reg_port.sv

mutation:
	mkdir -p $(MUTANT)
	sed 's/reached = 1.b1;/reached = 1'"'"'b0;/' $(ROOT)/rtl/llx_script_apply.sv > $(MUTANT)/llx_script_apply.sv
	sed 's/timestamp\[3:0\] - 4.(STAMP_DELAY)/timestamp[3:0] - 4'"'"'(STAMP_DELAY - 1)/' $(ROOT)/rtl/llx_capture.sv > $(MUTANT)/llx_capture.sv
	sed 's/if (request_seen \&\& armed) begin/if (request_seen) begin/' $(ROOT)/rtl/llx_reg_file.sv > $(MUTANT)/llx_reg_file.sv
	sed 's/if (host_req \&\& (!armed || down_seen)) begin/if (host_req \&\& down_seen) begin/' $(ROOT)/rtl/llx_reg_port.sv > $(MUTANT)/llx_reg_port.sv
	for f in $(MUTANT_FILES); do ! cmp -s $(ROOT)/rtl/$$f $(MUTANT)/$$f || exit 1; done
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj_mutant -o tb \
		$(filter-out $(addprefix %/,$(MUTANT_FILES)),$(SOURCES)) $(addprefix $(MUTANT)/,$(MUTANT_FILES)) \
		> $(BUILD)/build_mutant.log 2>&1
	! $(BUILD)/obj_mutant/tb +test=script > $(BUILD)/run_mutant_script.log 2>&1
	grep -q "MISMATCH.*expected" $(BUILD)/run_mutant_script.log
	! $(BUILD)/obj_mutant/tb +test=capture > $(BUILD)/run_mutant_capture.log 2>&1
	grep -q "MISMATCH.*matches no sent packet" $(BUILD)/run_mutant_capture.log
	! $(BUILD)/obj_mutant/tb +test=handshake > $(BUILD)/run_mutant_handshake.log 2>&1
	grep -q "MISMATCH.*SCRIPT_ADDR 00000200" $(BUILD)/run_mutant_handshake.log
	sed 's/carry\[i\] <= (carry\[i\] & ~visited) | low_sum\[LOW_BITS\];/carry[i] <= low_sum[LOW_BITS];/' $(ROOT)/rtl/llx_stats.sv > $(MUTANT)/llx_stats.sv
	! cmp -s $(ROOT)/rtl/llx_stats.sv $(MUTANT)/llx_stats.sv
	verilator $(VERILATOR_FLAGS:tb_llx_ctrl=tb_llx_stats) -Mdir $(BUILD)/obj_mutant_stats -o tb \
		$(ROOT)/rtl/llx_pkg.sv $(MUTANT)/llx_stats.sv $(CURDIR)/tb_llx_stats.sv > $(BUILD)/build_mutant_stats.log 2>&1
	! $(BUILD)/obj_mutant_stats/tb > $(BUILD)/run_mutant_stats.log 2>&1
	grep -q "MISMATCH.*counter" $(BUILD)/run_mutant_stats.log
	grep FAIL $(BUILD)/run_mutant_*.log
