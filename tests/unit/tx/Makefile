include $(dir $(lastword $(MAKEFILE_LIST)))../../../tools/tools.mk
# Transmit path unit test: make lint, make test (1, 2 and 3 slots), make rate, make mutation (must see the checks fail)
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/tx
RTL := $(addprefix $(ROOT)/rtl/,llx_pkg.sv llx_crc_pkg.sv llx_tx_pkg.sv llx_lpcrc.sv llx_vcrc_finish.sv llx_crc_engine.sv \
	llx_tx_sched.sv llx_tx_plan.sv llx_tx_take.sv llx_tx_assemble.sv llx_tx_insert.sv llx_tx_path.sv)
BENCH := $(CURDIR)/tb_llx_tx_path.sv
VERILATOR_FLAGS := --binary --timing --assert -j 4 -Wall -Wno-UNUSEDPARAM -Wno-DECLFILENAME -Wno-BLKSEQ -Wno-UNUSEDSIGNAL \
	--top-module tb_llx_tx_path

# CASES
# Each line is a case name and its settings; see the SETTINGS section of the bench.
CASE_smoke := +lanes=1 +packets=200
CASE_random8 := +lanes=8 +packets=3000 +long_percent=5 +fccl_mode=1 +request_mode=2 +ready_percent=70 +stream_jitter=4
CASE_random3 := +lanes=3 +packets=2000 +request_mode=1 +stream_delay=6 +stream_jitter=10 +min_length=26 +max_length=90
CASE_long := +lanes=2 +packets=300 +min_length=2000 +max_length=4122 +request_mode=2
CASE_credit_tight := +lanes=2 +packets=800 +credit_mode=1 +fccl_mode=2 +max_length=190
CASE_credit_late := +lanes=8 +packets=400 +credit_mode=2 +max_length=190
CASE_credit_zero := +lanes=8 +packets=500 +credit_mode=3 +enable_after=300
# The device advertises ABR + 2048, so the credit is exactly 2048 blocks whenever the lane has caught up.
CASE_credit_2048 := +lanes=8 +packets=16 +credit_mode=4 +min_length=26 +max_length=266 +run_limit=20000
CASE_refresh := +lanes=4 +packets=4000 +fccl_mode=1 +refresh=64 +refresh_slack=64 +min_length=34 +max_length=66
CASE_reset := +lanes=4 +packets=1500 +reset_at=777 +fccl_mode=1 +long_percent=5
CASE_reset_inject := +inject_plan=2 +lanes=2 +packets=800 +reset_at=500 +request_mode=1
CASE_inject := +inject_plan=1 +lanes=1 +ready_period=4
CASE_inject_random := +inject_plan=2 +lanes=4 +packets=1500 +long_percent=10 +request_mode=2
CASE_pack1 := +lanes=1 +min_length=66 +max_length=66 +packets=12000 +measure_start=300 +measure_beats=4000 \
	+stream_delay=4 +fccl_mode=1 +min_rate=100
CASE_pack2 := +lanes=2 +min_length=66 +max_length=66 +packets=12000 +measure_start=300 +measure_beats=4000 \
	+stream_delay=4 +fccl_mode=1 +min_rate=100
CASE_pack8 := +lanes=8 +min_length=66 +max_length=66 +packets=12000 +measure_start=300 +measure_beats=4000 \
	+stream_delay=4 +fccl_mode=1 +min_rate=100
CASE_short := +lanes=8 +min_length=26 +max_length=62 +packets=4000 +stream_delay=6 +fccl_mode=1
# Lane 2's refresh turn and a rise of lane 6 fall due while requests stop, after lane 5's rise has
# moved the turn to lane 6. The first beat after the gap must carry lane 6, then lane 2, wrapping
# round, ahead of the waiting data. Packets of 50 bytes at most leave room for both.
# One engine runs a full script, 255 data changes each on the packet behind the last, then the end. The
# engine model arms as the script engine does, so that no packet passes between entries. The bound of
# one packet per 8 link cycles is the one given in *Interface of llx_port*, Scripts.
SCRIPT_RATE := +inject_plan=3 +lanes=1 +packets=255 +min_length=66 +max_length=66 +measure_start=100 \
	+measure_beats=1600 +stream_delay=4
CASE_script_rate := $(SCRIPT_RATE) +arm_delay=2 +max_cycles_per_packet=8
CASE_refresh_second := +lanes=8 +packets=800 +min_length=26 +max_length=50 +refresh=512 +rises=5@150,6@200 \
	+gap_at=170 +gap_length=70 +expect_fcp=6,2

# Eight lanes of 34-byte and 26-byte packets with a beat requested every cycle. Two and three CRC
# slots must carry 34 bytes at full rate, and three slots 26 bytes. Two slots hold two ends of
# 26-byte packets a beat, which fills 14 of its 16 granules.
SHORT_RATE := +lanes=8 +packets=20000 +measure_start=300 +measure_beats=4000 +stream_delay=4
CASE_rate34 := $(SHORT_RATE) +min_length=34 +max_length=34 +min_rate=100
CASE_rate26 := $(SHORT_RATE) +min_length=26 +max_length=26 +min_rate=100
CASE_rate26_two_ends := $(SHORT_RATE) +min_length=26 +max_length=26 +min_rate=87
# One and two lanes reach full rate only if a lane whose pair is taken may be picked again.
CASE_rate34_one := $(subst +lanes=8,+lanes=1,$(SHORT_RATE)) +min_length=34 +max_length=34 +min_rate=100 +min_pairs=1000
CASE_rate34_two := $(subst +lanes=8,+lanes=2,$(SHORT_RATE)) +min_length=34 +max_length=34 +min_rate=100 +min_pairs=1000

# The same packets in the eight beats after a gap of 100 cycles without requests, in which the
# packet list fills to its 16 entries. The hand-over then stays ahead of the beats, so these cases
# hold the planner, the take and the stream windows to full rate apart from the hand-over rate.
BURST := +lanes=8 +packets=4000 +gap_at=2000 +gap_length=100 +measure_gap=1 +measure_beats=8 +stream_delay=4
CASE_burst34 := $(BURST) +min_length=34 +max_length=34 +min_rate=100
CASE_burst26 := $(BURST) +min_length=26 +max_length=26 +min_rate=100
CASE_burst26_two_ends := $(BURST) +min_length=26 +max_length=26 +min_rate=87

# Pair hand-overs at two and three slots: random traffic, engines armed on the packets right
# behind a waiting pair and at random near each lane's count (drops and changes among pairs on
# other lanes), lanes whose credit hovers at the bound for a pair, and a packet list and send
# queue that run full. Each must see pairs. Lanes of credit_tight never have credit for a pair.
CASE_pair_random := +lanes=8 +packets=3000 +min_length=26 +max_length=90 +long_percent=3 +request_mode=2 \
	+ready_percent=70 +stream_jitter=4 +fccl_mode=1 +min_pairs=200
CASE_pair_behind := +inject_plan=4 +lanes=2 +packets=2000 +min_length=26 +max_length=66 +ready_percent=50 +min_pairs=200
CASE_pair_inject := +inject_plan=5 +lanes=4 +packets=2000 +min_length=26 +max_length=66 +request_mode=2 \
	+ready_percent=60 +min_pairs=100
CASE_pair_credit := +lanes=4 +packets=1500 +credit_mode=5 +min_length=26 +max_length=130 +min_pairs=50
CASE_pair_full := +lanes=8 +packets=2000 +min_length=26 +max_length=50 +request_mode=3 +request_period=4 \
	+ready_percent=40 +min_pairs=200

CASES_1 := smoke random8 random3 long credit_tight credit_late credit_zero credit_2048 refresh reset reset_inject inject inject_random \
	pack1 pack2 pack8 short refresh_second script_rate
PAIR_CASES := pair_random pair_behind pair_inject pair_credit pair_full
CASES_2 := smoke random8 random3 long inject inject_random pack8 short refresh_second script_rate burst34 burst26_two_ends \
	rate34 rate34_one rate34_two rate26_two_ends reset credit_tight $(PAIR_CASES)
CASES_3 := smoke random8 random3 inject pack8 short refresh_second script_rate burst34 rate34 rate34_one rate34_two reset credit_tight \
	$(PAIR_CASES)
# Listed misses: at three slots a beat of 26-byte packets needs three new packets and three stored
# ends, where the planner starts two and the buffer's take finishes two. They run with make misses.
MISSES_2 :=
MISSES_3 := rate26 burst26

# Full rate at 66 bytes with a request on every cycle on 1, 2 and 8 lanes, and the shorter packets
# that a beat of one CRC slot cannot hold at full rate (figures only).
RATE_1 := +lanes=1 +min_length=66 +max_length=66 +packets=12000 +measure_start=300 +measure_beats=4000 +stream_delay=4
RATE_2 := +lanes=2 +min_length=66 +max_length=66 +packets=12000 +measure_start=300 +measure_beats=4000 +stream_delay=4
RATE_8 := +lanes=8 +min_length=66 +max_length=66 +packets=12000 +measure_start=300 +measure_beats=4000 +stream_delay=4
RATE_8_PCS := $(RATE_8) +request_mode=1
RATE_34 := +lanes=8 +min_length=34 +max_length=34 +packets=20000 +measure_start=300 +measure_beats=4000 +stream_delay=4

.PHONY: lint test misses rate mutation build-1 build-2 build-3 $(foreach s,1 2 3,test-$(s))

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module llx_tx_path $(RTL)
	$(RTL_LINT) --top llx_tx_path $(RTL)

build-1 build-2 build-3: build-%:
	@mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GCRC_SLOTS=$* -Mdir $(BUILD)/obj$* -o tb $(RTL) $(BENCH) > $(BUILD)/build$*.log

test: test-1 test-2 test-3

misses: build-2 build-3
	@status=0; \
	for name in $(MISSES_2); do $(MAKE) -s run SLOTS=2 NAME=$$name || status=1; done; \
	for name in $(MISSES_3); do $(MAKE) -s run SLOTS=3 NAME=$$name || status=1; done; \
	exit $$status

test-1 test-2 test-3: test-%: build-%
	@status=0; for name in $(CASES_$*); do \
	    $(MAKE) -s run SLOTS=$* NAME=$$name || status=1; \
	done; exit $$status

run:
	@$(BUILD)/obj$(SLOTS)/tb +test=$(NAME)_s$(SLOTS) +seed=$(SLOTS) $(CASE_$(NAME)) > $(BUILD)/run_$(NAME)_s$(SLOTS).log 2>&1; \
	    status=$$?; grep -E "^(test|FIGURE|PASS|FAIL|ERROR)|Assertion" $(BUILD)/run_$(NAME)_s$(SLOTS).log | head -8; exit $$status

# A failing run fails the target, not only the filter after it.
rate: SHELL := /bin/bash
rate: .SHELLFLAGS := -o pipefail -ec
rate: build-1
	$(BUILD)/obj1/tb +test=rate1 $(RATE_1) | grep -E "FIGURE|PASS|FAIL"
	$(BUILD)/obj1/tb +test=rate2 $(RATE_2) | grep -E "FIGURE|PASS|FAIL"
	$(BUILD)/obj1/tb +test=rate8 $(RATE_8) | grep -E "FIGURE|PASS|FAIL"
	$(BUILD)/obj1/tb +test=rate8_pcs $(RATE_8_PCS) | grep -E "FIGURE|PASS|FAIL"
	$(BUILD)/obj1/tb +test=rate34 $(RATE_34) | grep -E "FIGURE|PASS|FAIL"

# Each mutation must end the run with a failure: a buffer that counts granules it does not hold, a
# changed stream byte, a beat recorded one cycle late, one pad stage too many in the RTL, a turn of
# flow control packets that does not wrap round past lane 7, a script rate held to one cycle less than
# its bound, an engine that arms a cycle later, a packet list that keeps only the first entry of a
# pair, and a head compare that a pair moves on by one. The count runs with few hand-overs and a long
# stream delay, since a full packet list keeps more than its error in the stream: the list of 32 at two
# slots hid it with a hand-over offered in 30% of cycles, so it runs at 15%.
mutation: build-2
	! $(BUILD)/obj2/tb +test=mutation_count +lanes=2 +packets=200 +mutate=1 +stream_delay=40 +stream_jitter=8 +ready_percent=15 \
	    +seed=2 > $(BUILD)/mutation1.log 2>&1
	grep -q "stream_underrun\|stream take past the stream\|byte [0-9]* is" $(BUILD)/mutation1.log
	! $(BUILD)/obj2/tb +test=mutation_byte +lanes=2 +packets=200 +mutate=2 > $(BUILD)/mutation2.log 2>&1
	grep -q "byte 5 is" $(BUILD)/mutation2.log
	! $(BUILD)/obj2/tb +test=mutation_request +lanes=2 +packets=200 +mutate=3 > $(BUILD)/mutation3.log 2>&1
	grep -q "beat without a request" $(BUILD)/mutation3.log
	@mkdir -p $(BUILD)/mutant
	sed 's/CRC_LATENCY - 4;/CRC_LATENCY - 3;/' $(ROOT)/rtl/llx_tx_path.sv > $(BUILD)/mutant/llx_tx_path.sv
	! cmp -s $(ROOT)/rtl/llx_tx_path.sv $(BUILD)/mutant/llx_tx_path.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj_mutant -o tb $(filter-out %/llx_tx_path.sv,$(RTL)) \
	    $(BUILD)/mutant/llx_tx_path.sv $(BENCH) > $(BUILD)/build_mutant.log
	! $(BUILD)/obj_mutant/tb +test=mutation_latency +lanes=2 +packets=200 > $(BUILD)/mutation4.log 2>&1
	grep -q "request_latency" $(BUILD)/mutation4.log
	@mkdir -p $(BUILD)/mutant_turn
	sed "s/LANES'({due, due} >> fcp_next_lane)/LANES'(due >> fcp_next_lane)/" $(ROOT)/rtl/llx_tx_plan.sv \
	    > $(BUILD)/mutant_turn/llx_tx_plan.sv
	! cmp -s $(ROOT)/rtl/llx_tx_plan.sv $(BUILD)/mutant_turn/llx_tx_plan.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj_turn -o tb $(filter-out %/llx_tx_plan.sv,$(RTL)) \
	    $(BUILD)/mutant_turn/llx_tx_plan.sv $(BENCH) > $(BUILD)/build_turn.log
	! $(BUILD)/obj_turn/tb +test=mutation_turn $(CASE_refresh_second) > $(BUILD)/mutation5.log 2>&1
	grep -q "beat after the gap starts fc6 fc6" $(BUILD)/mutation5.log
	! $(BUILD)/obj2/tb +test=mutation_script_bound $(SCRIPT_RATE) +arm_delay=2 +max_cycles_per_packet=7 \
	    > $(BUILD)/mutation6.log 2>&1
	grep -q "fewer than one per 7" $(BUILD)/mutation6.log
	! $(BUILD)/obj2/tb +test=mutation_script_arm $(SCRIPT_RATE) +arm_delay=3 +max_cycles_per_packet=8 \
	    > $(BUILD)/mutation7.log 2>&1
	grep -q "fewer than one per 8" $(BUILD)/mutation7.log
	@mkdir -p $(BUILD)/mutant_pair_list
	sed "s/tail <= tail + (POINTER + 1)'(2);/tail <= tail + 1'b1;/" $(ROOT)/rtl/llx_tx_plan.sv > $(BUILD)/mutant_pair_list/llx_tx_plan.sv
	! cmp -s $(ROOT)/rtl/llx_tx_plan.sv $(BUILD)/mutant_pair_list/llx_tx_plan.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj_pair_list -o tb $(filter-out %/llx_tx_plan.sv,$(RTL)) \
	    $(BUILD)/mutant_pair_list/llx_tx_plan.sv $(BENCH) > $(BUILD)/build_pair_list.log
	! $(BUILD)/obj_pair_list/tb +test=mutation_pair_list $(CASE_pair_random) > $(BUILD)/mutation8.log 2>&1
	grep -q "received with\|byte [0-9]* is" $(BUILD)/mutation8.log
	@mkdir -p $(BUILD)/mutant_pair_compare
	sed "s/at_packet\[e\] <= later_at\[e\];/at_packet[e] <= next_at[e];/" $(ROOT)/rtl/llx_tx_sched.sv \
	    > $(BUILD)/mutant_pair_compare/llx_tx_sched.sv
	! cmp -s $(ROOT)/rtl/llx_tx_sched.sv $(BUILD)/mutant_pair_compare/llx_tx_sched.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj_pair_compare -o tb $(filter-out %/llx_tx_sched.sv,$(RTL)) \
	    $(BUILD)/mutant_pair_compare/llx_tx_sched.sv $(BENCH) > $(BUILD)/build_pair_compare.log
	! $(BUILD)/obj_pair_compare/tb +test=mutation_pair_compare $(CASE_pair_behind) > $(BUILD)/mutation9.log 2>&1
	grep -q "action 1: hit 0" $(BUILD)/mutation9.log
	@echo "mutation: every check failed as it must"
