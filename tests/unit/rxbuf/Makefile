ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/rxbuf
RTL := $(addprefix $(ROOT)/rtl/,llx_pkg.sv llx_sram_256x128.sv llx_regfile_128x64.sv \
	macros/fakeram_256x128.sv macros/fakeregfile_128x64.sv llx_rxbuf_rotate.sv llx_rxbuf_stage.sv \
	llx_rxbuf_end.sv llx_desc_queue.sv llx_rxbuf_read.sv llx_rxbuf.sv llx_ana_if.sv)
SOURCES := $(RTL) $(CURDIR)/tb_llx_rxbuf.sv
VERILATOR_FLAGS := --binary --timing -j 4 -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME \
	-Wno-BLKSEQ -Wno-PROCASSINIT -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC --top-module tb_llx_rxbuf
SLOTS := 1 2 3
SCENARIOS := $(shell seq 1 28)
RUNS := $(foreach slots,$(SLOTS),$(SCENARIOS:%=run-$(slots)-%))

.PHONY: test lint model mutation mutation-flush mutation-hold mutation-pool $(SLOTS:%=lint-%) $(RUNS)

test: lint $(RUNS)

lint: $(SLOTS:%=lint-%)
	verilator --lint-only -Wall --top-module llx_ana_if $(ROOT)/rtl/llx_ana_if.sv

$(SLOTS:%=lint-%): lint-%:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -GCRC_SLOTS=$* --top-module llx_rxbuf $(CURDIR)/lint.vlt \
		$(filter-out %llx_ana_if.sv,$(RTL))

$(BUILD)/obj%/tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GCRC_SLOTS=$* -Mdir $(BUILD)/obj$* -o tb $(SOURCES) > $(BUILD)/build$*.log 2>&1 \
		|| (cat $(BUILD)/build$*.log; false)

# run-SLOTS-SCENARIO
define slot_runs
$(SCENARIOS:%=run-$(1)-%): run-$(1)-%: $(BUILD)/obj$(1)/tb
	$(BUILD)/obj$(1)/tb +scenario=$$* +seed=$$* > $(BUILD)/run$(1)-$$*.log 2>&1; status=$$$$?; \
		grep -v "^- " $(BUILD)/run$(1)-$$*.log | sed "s/^/[CRC_SLOTS $(1)] /"; \
		test $$$$status -eq 0 && grep -q "^PASS scenario $$*$$$$" $(BUILD)/run$(1)-$$*.log
endef
$(foreach slots,$(SLOTS),$(eval $(call slot_runs,$(slots))))

model:
	python3 staging_model.py --slots 1
	python3 staging_model.py --slots 2
	python3 staging_model.py --slots 3

# A read side that takes a transfer as delivered at a clk_half edge that a divider sync put off
# must fail.
mutation:
	rm -rf $(BUILD)/mutation
	mkdir -p $(BUILD)/mutation
	cp -r $(ROOT)/rtl $(BUILD)/mutation/rtl
	sed -i 's/captured <= presented & out_ready;/captured <= out_ready;/' \
		$(BUILD)/mutation/rtl/llx_rxbuf_read.sv
	! cmp -s $(ROOT)/rtl/llx_rxbuf_read.sv $(BUILD)/mutation/rtl/llx_rxbuf_read.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/mutation/obj -o tb \
		$(subst $(ROOT)/rtl,$(BUILD)/mutation/rtl,$(SOURCES)) > $(BUILD)/mutation/build.log 2>&1 \
		|| (cat $(BUILD)/mutation/build.log; false)
	! $(BUILD)/mutation/obj/tb +scenario=6 +seed=6 > $(BUILD)/mutation/run.log 2>&1
	grep -q "^FAIL scenario 6" $(BUILD)/mutation/run.log
	grep -m 3 "^ERROR" $(BUILD)/mutation/run.log

# A lane that flushes its partial word before the flush time, with new_word on its next packet, must fail.
mutation-flush:
	rm -rf $(BUILD)/mutation-flush
	mkdir -p $(BUILD)/mutation-flush
	cp -r $(ROOT)/rtl $(BUILD)/mutation-flush/rtl
	sed -i "s/(idle_cycles\[lane\] >= cfg_flush)/(idle_cycles[lane] >= 12'd16)/" \
		$(BUILD)/mutation-flush/rtl/llx_rxbuf_stage.sv
	! cmp -s $(ROOT)/rtl/llx_rxbuf_stage.sv $(BUILD)/mutation-flush/rtl/llx_rxbuf_stage.sv
	verilator $(VERILATOR_FLAGS) -GCRC_SLOTS=1 -Mdir $(BUILD)/mutation-flush/obj -o tb \
		$(subst $(ROOT)/rtl,$(BUILD)/mutation-flush/rtl,$(SOURCES)) > $(BUILD)/mutation-flush/build.log 2>&1 \
		|| (cat $(BUILD)/mutation-flush/build.log; false)
	! $(BUILD)/mutation-flush/obj/tb +scenario=10 +seed=10 > $(BUILD)/mutation-flush/run.log 2>&1
	grep -q "^FAIL scenario 10" $(BUILD)/mutation-flush/run.log
	grep -m 3 "^ERROR" $(BUILD)/mutation-flush/run.log

# A read side that drops a transfer to be issued again while it gives its slot to the writes must fail. Scenario
# 27 flushes after nearly every packet, because lanes that wait with their flushes seldom fill the write slots.
mutation-hold:
	rm -rf $(BUILD)/mutation-hold
	mkdir -p $(BUILD)/mutation-hold
	cp -r $(ROOT)/rtl $(BUILD)/mutation-hold/rtl
	sed -i 's/pending <= issue | (held & pending & ~captured);/pending <= issue;/' \
		$(BUILD)/mutation-hold/rtl/llx_rxbuf_read.sv
	! cmp -s $(ROOT)/rtl/llx_rxbuf_read.sv $(BUILD)/mutation-hold/rtl/llx_rxbuf_read.sv
	verilator $(VERILATOR_FLAGS) -GCRC_SLOTS=1 -Mdir $(BUILD)/mutation-hold/obj -o tb \
		$(subst $(ROOT)/rtl,$(BUILD)/mutation-hold/rtl,$(SOURCES)) > $(BUILD)/mutation-hold/build.log 2>&1 \
		|| (cat $(BUILD)/mutation-hold/build.log; false)
	! $(BUILD)/mutation-hold/obj/tb +scenario=27 +seed=26 > $(BUILD)/mutation-hold/run.log 2>&1
	grep -q "^FAIL scenario 27" $(BUILD)/mutation-hold/run.log
	grep -m 3 "^ERROR" $(BUILD)/mutation-hold/run.log

# Bit 5 of quarter 3 of bank 0's write word stuck at 1 while staging register 19 is the head must fail. Only
# scenario 28 of the bench has bank 0 write register 19.
mutation-pool:
	rm -rf $(BUILD)/mutation-pool
	mkdir -p $(BUILD)/mutation-pool
	cp -r $(ROOT)/rtl $(BUILD)/mutation-pool/rtl
	sed -i "s/| pool_data\[r\]\[4\*c +: 4\];/| pool_data[r][4*c +: 4] | ((b == 0 \&\& c == 3 \&\& r == 19) ? 128'd32 : 128'd0);/" \
		$(BUILD)/mutation-pool/rtl/llx_rxbuf_stage.sv
	! cmp -s $(ROOT)/rtl/llx_rxbuf_stage.sv $(BUILD)/mutation-pool/rtl/llx_rxbuf_stage.sv
	verilator $(VERILATOR_FLAGS) -GCRC_SLOTS=1 -Mdir $(BUILD)/mutation-pool/obj -o tb \
		$(subst $(ROOT)/rtl,$(BUILD)/mutation-pool/rtl,$(SOURCES)) > $(BUILD)/mutation-pool/build.log 2>&1 \
		|| (cat $(BUILD)/mutation-pool/build.log; false)
	! $(BUILD)/mutation-pool/obj/tb +scenario=28 +seed=28 > $(BUILD)/mutation-pool/run.log 2>&1
	grep -q "^FAIL scenario 28" $(BUILD)/mutation-pool/run.log
	grep -m 3 "^ERROR" $(BUILD)/mutation-pool/run.log
