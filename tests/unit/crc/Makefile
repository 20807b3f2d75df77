ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/crc
SOURCES := $(addprefix $(ROOT)/rtl/,llx_pkg.sv llx_crc_pkg.sv llx_crc_engine.sv llx_vcrc_finish.sv llx_lpcrc.sv) \
	$(CURDIR)/tb_llx_crc.sv
VERILATOR_FLAGS := --binary --timing -j 4 -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME --top-module tb_llx_crc
SLOTS := 1 2 3

.PHONY: test mutation $(SLOTS:%=test-%)

test: $(SLOTS:%=test-%)

$(SLOTS:%=test-%): test-%:
	python3 crc_reference.py --out $(BUILD)/case$* --slots $* --seed $*
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GCRC_SLOTS=$* -Mdir $(BUILD)/obj$* -o tb $(SOURCES) > $(BUILD)/build$*.log 2>&1 \
		|| (cat $(BUILD)/build$*.log; false)
	$(BUILD)/obj$*/tb +case=$(BUILD)/case$* > $(BUILD)/run$*.log 2>&1; status=$$?; cat $(BUILD)/run$*.log; exit $$status

mutation:
	python3 crc_reference.py --out $(BUILD)/case2 --slots 2 --seed 2
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -DCRC_MUTATION -GCRC_SLOTS=2 -Mdir $(BUILD)/obj_mutation -o tb $(SOURCES) \
		> $(BUILD)/build_mutation.log 2>&1 || (cat $(BUILD)/build_mutation.log; false)
	! $(BUILD)/obj_mutation/tb +case=$(BUILD)/case2 > $(BUILD)/run_mutation.log 2>&1
	grep -q "MISMATCH icrc" $(BUILD)/run_mutation.log
	grep "FAIL" $(BUILD)/run_mutation.log
