include $(dir $(lastword $(MAKEFILE_LIST)))../../../tools/tools.mk
# Transmit buffer unit test: make test (every scenario at one CRC slot, test-2 and test-3), make faults (the bench must fail),
# make model, make lint, make walk-proof
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/txbuf
SOURCES := $(addprefix $(ROOT)/rtl/,llx_pkg.sv llx_txbuf_pkg.sv llx_txbuf_rotate.sv llx_txbuf_desc.sv \
	llx_txbuf_send.sv llx_txbuf_stage.sv llx_txbuf.sv llx_gen_if.sv llx_sram_256x128.sv llx_regfile_128x64.sv \
	macros/fakeram_256x128.sv macros/fakeregfile_128x64.sv) $(CURDIR)/tb_txbuf.sv
VERILATOR_FLAGS := --binary --timing --assert -j 4 -Wall -Wno-fatal -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-DECLFILENAME \
	-Wno-TIMESCALEMOD --top-module tb_txbuf
TB := $(BUILD)/obj/tb
TB_2 := $(BUILD)/obj2/tb
TB_3 := $(BUILD)/obj3/tb

# Full-rate runs, which must not wait and must take 14.1 granules a cycle (16 wire granules a beat
# for 15 stored ones of 17): 66-byte packets on 1, 2 and 8 lanes, with flow control packets, divider
# syncs, and two lanes whose first packets move them apart in the macros.
FULL := +length_min=15 +length_max=15 +max_waits=0 +min_rate=14.1
RATE_1 := +lanes=1 +region_rows=128 $(FULL)
RATE_2 := +lanes=2 +region_rows=64 $(FULL)
RATE_8 := +lanes=8 $(FULL)
RATE_8_FC := +lanes=8 +length_min=15 +length_max=15 +fc=10 +max_waits=0
RATE_1_SYNC := $(RATE_1) +sync=37
RATE_2_APART := +lanes=2 +region_rows=64 +skew $(FULL)
# Eight lanes whose first packets move them apart can fall short of full rate (a figure only): the
# quarters of a round of packets can load some macros more than the read slots allow for longer than
# the buffer reads ahead.
RATE_8_APART := +lanes=8 +length_min=15 +length_max=15 +skew
# Lengths of 66 to 306 bytes at random on eight lanes, with a beat requested every cycle, must
# reach full rate: 15.32 granules a cycle from the mean of 45 stored granules in 47 on the wire, less
# 1% for the mix of each run.
MIXED_RATE_8 := +lanes=8 +length_min=15 +length_max=75 +min_rate=15.16
# The same traffic at full rate: no beat may take less than a buffer that holds every packet would,
# which fills all 16 wire granules of every beat. Seed 1's lengths then give 15.315 granules a cycle.
MIXED_FULL_8 := +lanes=8 +length_min=15 +length_max=75 +max_waits=0 +min_rate=15.31
# Lengths of 66 to 194 bytes with beats requested three cycles in five.
MIXED_8_3IN5 := +lanes=8 +length_min=15 +length_max=47 +request_mode=1

# Random runs: stored lengths of every size, new_word, descriptors ahead of and behind the data,
# drops, an idle generator, small regions, divider syncs and a reset in mid-traffic, after which
# the regions move.
MIXED_1 := +lanes=1 +length_min=5 +length_max=60 +long_percent=5 +new_word=10 +desc_mode=2 +drop=3 +region_rows=128
MIXED_2 := +lanes=2 +length_min=5 +length_max=300 +long_percent=5 +new_word=10 +desc_mode=2 +drop=3 +region_rows=128
MIXED_8 := +lanes=8 +length_min=5 +length_max=200 +long_percent=2 +length_long=800 +new_word=10 +desc_mode=2 \
	+drop=3 +idle=20
SMALL := +lanes=8 +length_min=5 +length_max=9 +new_word=20 +desc_mode=1 +drop=5 +region_rows=8 +desc_size=20 +idle=50
# Descriptor regions of 15 entries, and of 8 with descriptors sent up to four ahead of their data:
# a lane takes transfers while four entries are free for each transfer still allowed.
DESC_15 := +lanes=3 +length_min=5 +length_max=40 +desc_mode=2 +desc_size=15
DESC_8 := +lanes=2 +length_min=5 +length_max=9 +desc_mode=1 +desc_size=8
SYNC_8 := +lanes=8 +length_min=5 +length_max=200 +new_word=10 +desc_mode=2 +drop=3 +sync=29 +sync_hold=2
# Divider syncs held for 3 and 12 link cycles, which give runs of read slots as long: the walk must
# still move between its reads, or the packet on the wire runs out of granules. Full rate holds
# across syncs of three cycles.
SYNC_HELD_3 := +lanes=8 +length_min=5 +length_max=105 +new_word=20 +desc_mode=2 +sync=97 +sync_hold=3
SYNC_HELD_12 := +lanes=8 +length_min=5 +length_max=105 +new_word=20 +desc_mode=2 +sync=97 +sync_hold=12
RATE_8_SYNC_HELD := $(RATE_8) +sync=61 +sync_hold=3
RESET := +lanes=8 +length_min=5 +length_max=40 +new_word=10 +desc_mode=2 +drop=3 +reset_at=6000 +region_move
# Short and long packets, which may wait: a long packet starts only with 48 of its granules in
# the buffer.
LONG_1 := +lanes=1 +length_min=1029 +length_max=1029 +region_rows=128
SHORT_8 := +lanes=8 +length_min=5 +length_max=7 +fc=10
LONG_4 := +lanes=4 +length_min=1029 +length_max=1029 +region_rows=64 +sync=41
# One lane that keeps the send queue full, so that sixteen of its packets wait there at once: with
# beats requested three cycles in five, and with 200 rows and entries at a beat every cycle.
SEND_FULL := +lanes=1 +length_min=5 +length_max=50 +request_mode=1
SEND_FULL_200 := +lanes=1 +region_rows=200 +desc_size=200 +length_min=42 +length_max=50
# Regions that run past row 255 and entry 255 and go on at 0: lane 0 of 24 rows from row 240, and one
# lane of 256 rows from row 100.
REGION_WRAP := +lanes=8 +region_rows=24 +region_start=240 +desc_size=24 +desc_start=240 +length_min=5 +length_max=250
REGION_256 := +lanes=1 +region_rows=256 +region_start=100 +desc_size=256 +desc_start=100 +length_min=5 +length_max=300 \
	+request_mode=1
# Every lane drains, and then its regions are written to 10 rows and 4 entries (5 on odd lanes), and
# in REWRITE_MOVE to 12 rows and 6 entries (7) that start 20 rows and entries further on.
REWRITE := +lanes=8 +length_min=5 +length_max=160 +rewrite_at=5000 +cycles=30000
REWRITE_MOVE := +lanes=8 +length_min=5 +length_max=200 +new_word=10 +drop=3 +rewrite_at=5000 +rewrite_rows=12 \
	+rewrite_desc=6 +rewrite_shift=20 +cycles=30000
SCENARIOS := RATE_1 RATE_2 RATE_8 RATE_8_FC RATE_1_SYNC RATE_2_APART RATE_8_APART MIXED_RATE_8 MIXED_8_3IN5 LONG_1 SHORT_8 LONG_4 MIXED_1 MIXED_2 MIXED_8 SMALL DESC_15 DESC_8 SYNC_8 SYNC_HELD_3 SYNC_HELD_12 RATE_8_SYNC_HELD RESET \
	SEND_FULL SEND_FULL_200 REGION_WRAP REGION_256 REWRITE REWRITE_MOVE

# Two and three CRC slots build the same buffer, whose take shows three packets and ends two. Short
# packets with beats requested three cycles in five back up in the send queue, so that most takes
# reach the third window: on eight lanes, on three with drops and new_word, and on one lane, whose
# packets share quarters.
SHORT_8_3IN5 := +lanes=8 +length_min=5 +length_max=7 +request_mode=1
SHORT_3_3IN5 := +lanes=3 +length_min=5 +length_max=12 +request_mode=1 +new_word=10 +drop=3 +desc_mode=2
SHORT_1_3IN5 := +lanes=1 +length_min=5 +length_max=9 +request_mode=1 +region_rows=128

# Pair hand-overs, at two and three CRC slots. 34-byte packets (7 stored granules) on eight lanes,
# with a beat every cycle and a pair at every pick that allows one, must reach full rate: 12.44
# granules and 1.78 hand-overs a cycle, from 16 wire granules a beat for 9 of each packet. The
# other runs offer pairs at random or wherever the rule allows, with drops, new_word, lanes whose
# credit keeps them single, a full send queue, small and wrapping regions, divider syncs, a reset
# and a region write; each must hand over a set number of pairs.
PAIRS_34 := +lanes=8 +length_min=7 +length_max=7 +pairs=100 +max_waits=0 +min_rate=12.44 +min_handovers=1.77 \
	+min_pairs=10000
PAIRS_34_FC := +lanes=8 +length_min=7 +length_max=7 +pairs=100 +fc=10 +max_waits=0 +min_pairs=10000
# One hand-over in ten single, as when the packet list has room for one packet only: the lanes no
# longer meet the macros in turn, and the walk of eleven packets and send queue of 32 give 12.43 to
# 12.44 granules a cycle (seeds 1 to 3), where seven and 16 gave 11.51.
PAIRS_34_SINGLES := +lanes=8 +length_min=7 +length_max=7 +pairs=90 +min_rate=12.40 +min_handovers=1.77 \
	+min_pairs=15000
# One and two lanes, whose pairs follow each other on the lane: the buffer shows four packets a lane,
# keeps six and reads two a cycle for one lane.
PAIRS_34_ONE := +lanes=1 +length_min=7 +length_max=7 +pairs=100 +max_waits=0 +min_rate=12.44 +min_handovers=1.77 \
	+min_pairs=10000
PAIRS_34_TWO := +lanes=2 +length_min=7 +length_max=7 +pairs=100 +max_waits=0 +min_rate=12.44 +min_handovers=1.77 \
	+min_pairs=10000
PAIRS_MIXED := +lanes=8 +length_min=5 +length_max=40 +new_word=20 +drop=5 +desc_mode=2 +pairs=50 +min_pairs=500
PAIRS_TIGHT := +lanes=8 +length_min=5 +length_max=12 +pairs=100 +tight_lanes=55 +min_pairs=5000
PAIRS_TWO := +lanes=2 +length_min=5 +length_max=9 +region_rows=64 +new_word=10 +desc_mode=2 +pairs=100 +min_pairs=5000
PAIRS_SEND_FULL := +lanes=2 +length_min=5 +length_max=12 +region_rows=64 +request_mode=1 +pairs=100 +min_pairs=3000
PAIRS_SHORT_3IN5 := $(SHORT_8_3IN5) +pairs=100 +min_pairs=5000
PAIRS_SMALL := $(SMALL) +pairs=100 +min_pairs=2000
PAIRS_WRAP := +lanes=8 +region_rows=24 +region_start=240 +desc_size=24 +desc_start=240 +length_min=5 +length_max=60 \
	+new_word=10 +pairs=100 +min_pairs=1000
PAIRS_DESC_8 := $(DESC_8) +pairs=100 +min_pairs=40
PAIRS_RESET := $(RESET) +pairs=70 +min_pairs=1000
PAIRS_REWRITE := +lanes=8 +length_min=5 +length_max=40 +new_word=10 +drop=3 +rewrite_at=5000 +rewrite_rows=12 \
	+rewrite_desc=6 +rewrite_shift=20 +cycles=30000 +pairs=100 +min_pairs=20
PAIRS_SYNC := +lanes=8 +length_min=5 +length_max=40 +new_word=10 +desc_mode=2 +drop=3 +sync=29 +sync_hold=2 +pairs=100 \
	+min_pairs=1000
PAIRS_SYNC_HELD := +lanes=8 +length_min=5 +length_max=12 +new_word=20 +desc_mode=2 +sync=97 +sync_hold=12 +pairs=100 \
	+min_pairs=3000
PAIRS_LONG := $(MIXED_8) +pairs=100 +min_pairs=50
# Lengths of 34 to 306 bytes at random on eight lanes, with a pair at every pick that allows one,
# must not wait. Pools of six quarters a macro waited 4 to 10 times a seed (seeds 1 to 8), eight in
# none of these but now and then in longer runs, and the ten that the pools hold at two and three
# slots in none.
PAIRS_MIXED_FULL := +lanes=8 +length_min=7 +length_max=75 +pairs=100 +max_waits=0 +min_pairs=3000
SCENARIOS_PAIRS := PAIRS_34 PAIRS_34_FC PAIRS_34_SINGLES PAIRS_34_ONE PAIRS_34_TWO PAIRS_MIXED PAIRS_TIGHT PAIRS_TWO PAIRS_SEND_FULL PAIRS_SHORT_3IN5 PAIRS_SMALL \
	PAIRS_WRAP PAIRS_DESC_8 PAIRS_RESET PAIRS_REWRITE PAIRS_SYNC PAIRS_SYNC_HELD PAIRS_LONG PAIRS_MIXED_FULL

SCENARIOS_3 := SHORT_8_3IN5 SHORT_3_3IN5 SHORT_1_3IN5 RATE_8 RATE_8_FC MIXED_RATE_8 MIXED_8_3IN5 SHORT_8 MIXED_1 MIXED_2 MIXED_8 \
	SMALL SYNC_8 RESET SEND_FULL REGION_WRAP REWRITE_MOVE $(SCENARIOS_PAIRS)
SCENARIOS_2 := $(SCENARIOS_PAIRS)

# Listed misses: with six quarters a macro, the pools that the outline holds, mixed 66 to 306-byte
# packets on eight lanes fall short of full rate, in the bench and in the staging model. Both fail.
MISSES := MIXED_FULL_8

misses: $(MISSES)
	python3 staging_model.py --misses

.PHONY: test test-2 test-3 misses build build-2 build-3 model faults faults-pairs lint walk-proof $(SCENARIOS) \
	$(addsuffix _2,$(SCENARIOS_2)) $(addsuffix _3,$(SCENARIOS_3)) $(MISSES)

test: $(SCENARIOS) test-2 test-3

test-2: $(addsuffix _2,$(SCENARIOS_2))

test-3: $(addsuffix _3,$(SCENARIOS_3))

build-2: $(TB_2)

$(TB_2): $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GCRC_SLOTS=2 -Mdir $(BUILD)/obj2 -o tb $(SOURCES) > $(BUILD)/build2.log 2>&1 || (cat $(BUILD)/build2.log; false)

$(addsuffix _2,$(SCENARIOS_2)): %_2: build-2
	@$(TB_2) $($*) +seed=1 > $(BUILD)/$*_2.log 2>&1; status=$$?; grep -h "FIGURE\|PASS\|FAIL\|ERROR" $(BUILD)/$*_2.log | sed 's/^/$*_2: /'; \
	    exit $$status

build-3: $(TB_3)

$(TB_3): $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -GCRC_SLOTS=3 -Mdir $(BUILD)/obj3 -o tb $(SOURCES) > $(BUILD)/build3.log 2>&1 || (cat $(BUILD)/build3.log; false)

$(addsuffix _3,$(SCENARIOS_3)): %_3: build-3
	@$(TB_3) $($*) +seed=1 > $(BUILD)/$*_3.log 2>&1; status=$$?; grep -h "FIGURE\|PASS\|FAIL\|ERROR" $(BUILD)/$*_3.log | sed 's/^/$*_3: /'; \
	    exit $$status

build: $(TB)

$(TB): $(SOURCES)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/obj -o tb $(SOURCES) > $(BUILD)/build.log 2>&1 || (cat $(BUILD)/build.log; false)

$(SCENARIOS) $(MISSES): build
	@$(TB) $($@) +seed=1 > $(BUILD)/$@.log 2>&1; status=$$?; grep -h "FIGURE\|PASS\|FAIL\|ERROR" $(BUILD)/$@.log | sed 's/^/$@: /'; exit $$status

model:
	python3 staging_model.py
	python3 staging_model.py --slots 3

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL --top-module llx_txbuf $(filter-out %tb_txbuf.sv %llx_gen_if.sv,$(SOURCES))
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module llx_gen_if $(ROOT)/rtl/llx_pkg.sv $(ROOT)/rtl/llx_gen_if.sv
	$(RTL_LINT) --top llx_txbuf $(filter-out %tb_txbuf.sv %llx_gen_if.sv,$(SOURCES))

# The bench must fail on a corrupted expectation, on a generator that ignores gen_ready, on a take
# past the window (caught by the buffer's own take_present assertion, so the build must keep assertions
# on), and on a buffer that keeps one row fewer, or three descriptors instead of four a transfer, for the
# transfers in flight.
MUTANT := $(BUILD)/mutant
ROWS_MUTANT := $(MUTANT)/rows
DESC_MUTANT := $(MUTANT)/desc

faults: build
	! $(TB) $(MIXED_8) +seed=2 +fault=1 > $(BUILD)/fault1.log 2>&1
	grep -q "expected" $(BUILD)/fault1.log
	! $(TB) $(RATE_8) +seed=2 +fault=2 > $(BUILD)/fault2.log 2>&1
	grep -q "overflow" $(BUILD)/fault2.log
	! $(TB) $(MIXED_8) +seed=2 +fault=3 > $(BUILD)/fault5.log 2>&1
	grep -q "Assertion failed in .*take_present" $(BUILD)/fault5.log
	mkdir -p $(ROWS_MUTANT) $(DESC_MUTANT)
	sed "s/10'(TX_INFLIGHT_ROWS)/10'(TX_INFLIGHT_ROWS - 1)/" $(ROOT)/rtl/llx_txbuf.sv > $(ROWS_MUTANT)/llx_txbuf.sv
	! cmp -s $(ROOT)/rtl/llx_txbuf.sv $(ROWS_MUTANT)/llx_txbuf.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(ROWS_MUTANT)/obj -o tb $(filter-out %/llx_txbuf.sv,$(SOURCES)) \
		$(ROWS_MUTANT)/llx_txbuf.sv > $(ROWS_MUTANT)/build.log 2>&1
	$(TB) +lanes=2 +length_min=30 +length_max=60 +region_rows=7 > $(BUILD)/fault3_good.log 2>&1
	! $(ROWS_MUTANT)/obj/tb +lanes=2 +length_min=30 +length_max=60 +region_rows=7 > $(BUILD)/fault3.log 2>&1
	grep -q "region overflow" $(BUILD)/fault3.log
	sed "s/DESC_PER_TRANSFER = 4/DESC_PER_TRANSFER = 3/" $(ROOT)/rtl/llx_txbuf_pkg.sv > $(DESC_MUTANT)/llx_txbuf_pkg.sv
	! cmp -s $(ROOT)/rtl/llx_txbuf_pkg.sv $(DESC_MUTANT)/llx_txbuf_pkg.sv
	verilator $(VERILATOR_FLAGS) -Mdir $(DESC_MUTANT)/obj -o tb $(ROOT)/rtl/llx_pkg.sv $(DESC_MUTANT)/llx_txbuf_pkg.sv \
		$(filter-out %/llx_pkg.sv %/llx_txbuf_pkg.sv,$(SOURCES)) > $(DESC_MUTANT)/build.log 2>&1
	$(TB) +lanes=1 +length_min=5 +length_max=5 +desc_size=9 > $(BUILD)/fault4_good.log 2>&1
	! $(DESC_MUTANT)/obj/tb +lanes=1 +length_min=5 +length_max=5 +desc_size=9 > $(BUILD)/fault4.log 2>&1
	grep -q "descriptor region overflow" $(BUILD)/fault4.log
	grep -h "FAIL" $(BUILD)/fault1.log $(BUILD)/fault2.log $(BUILD)/fault3.log $(BUILD)/fault4.log
	$(MAKE) faults-pairs

# With pairs, the bench must fail on a pair offered without the packet behind the head ready
# (the buffer's pair_whole assertion), on no pairs, on a walk of five packets, of seven and on
# a send queue of 16 with one hand-over in ten single (a walk of five reads 83.6% there; with a
# pair at every pick it now reaches full rate, since lanes picked again while their pairs are
# taken hand over longer runs of one lane),
# on a send queue ready with room for one packet (its send_bound assertion; the seventeenth
# packet overwrites only the head's place, whose packet is held in a register), on a second
# packet placed as following the head after its new_word, and on pools of six quarters a macro
# with mixed lengths.
WALK_MUTANT := $(MUTANT)/walk
WALK_7_MUTANT := $(MUTANT)/walk7
SEND_16_MUTANT := $(MUTANT)/send16
READY_MUTANT := $(MUTANT)/ready
PLACE_MUTANT := $(MUTANT)/place
POOL_MUTANT := $(MUTANT)/pool
PAIR_SOURCES := $(filter-out %/llx_txbuf_send.sv %/llx_txbuf_desc.sv,$(SOURCES))

faults-pairs: build-3
	! $(TB_3) $(PAIRS_34) +seed=2 +fault=4 > $(BUILD)/fault_pair_offer.log 2>&1
	grep -q "Assertion failed in .*pair_whole" $(BUILD)/fault_pair_offer.log
	! $(TB_3) $(subst +pairs=100,+pairs=0,$(PAIRS_34)) +seed=2 > $(BUILD)/fault_pair_none.log 2>&1
	grep -q "pairs handed over" $(BUILD)/fault_pair_none.log
	grep -q "hand-overs a cycle" $(BUILD)/fault_pair_none.log
	mkdir -p $(WALK_MUTANT) $(READY_MUTANT) $(PLACE_MUTANT)
	sed "s/(CRC_SLOTS == 1) ? 5 : 11/(CRC_SLOTS == 1) ? 5 : 5/" $(ROOT)/rtl/llx_txbuf_send.sv > $(WALK_MUTANT)/llx_txbuf_send.sv
	! cmp -s $(ROOT)/rtl/llx_txbuf_send.sv $(WALK_MUTANT)/llx_txbuf_send.sv
	verilator $(VERILATOR_FLAGS) -GCRC_SLOTS=3 -Mdir $(WALK_MUTANT)/obj -o tb $(PAIR_SOURCES) $(ROOT)/rtl/llx_txbuf_desc.sv \
		$(WALK_MUTANT)/llx_txbuf_send.sv > $(WALK_MUTANT)/build.log 2>&1
	! $(WALK_MUTANT)/obj/tb $(PAIRS_34_SINGLES) +seed=1 > $(BUILD)/fault_walk.log 2>&1
	grep -q "granules a cycle" $(BUILD)/fault_walk.log
	mkdir -p $(WALK_7_MUTANT) $(SEND_16_MUTANT)
	sed "s/(CRC_SLOTS == 1) ? 5 : 11/(CRC_SLOTS == 1) ? 5 : 7/" $(ROOT)/rtl/llx_txbuf_send.sv > $(WALK_7_MUTANT)/llx_txbuf_send.sv
	! cmp -s $(ROOT)/rtl/llx_txbuf_send.sv $(WALK_7_MUTANT)/llx_txbuf_send.sv
	verilator $(VERILATOR_FLAGS) -GCRC_SLOTS=3 -Mdir $(WALK_7_MUTANT)/obj -o tb $(PAIR_SOURCES) $(ROOT)/rtl/llx_txbuf_desc.sv \
		$(WALK_7_MUTANT)/llx_txbuf_send.sv > $(WALK_7_MUTANT)/build.log 2>&1
	! $(WALK_7_MUTANT)/obj/tb $(PAIRS_34_SINGLES) +seed=1 > $(BUILD)/fault_walk_7.log 2>&1
	grep -q "granules a cycle" $(BUILD)/fault_walk_7.log
	sed "s/SEND_DEPTH_PAIRS = 32/SEND_DEPTH_PAIRS = 16/" $(ROOT)/rtl/llx_txbuf_pkg.sv > $(SEND_16_MUTANT)/llx_txbuf_pkg.sv
	! cmp -s $(ROOT)/rtl/llx_txbuf_pkg.sv $(SEND_16_MUTANT)/llx_txbuf_pkg.sv
	verilator $(VERILATOR_FLAGS) -GCRC_SLOTS=3 -Mdir $(SEND_16_MUTANT)/obj -o tb $(ROOT)/rtl/llx_pkg.sv \
		$(SEND_16_MUTANT)/llx_txbuf_pkg.sv $(filter-out %/llx_pkg.sv %/llx_txbuf_pkg.sv,$(SOURCES)) \
		> $(SEND_16_MUTANT)/build.log 2>&1
	! $(SEND_16_MUTANT)/obj/tb $(PAIRS_34_SINGLES) +seed=1 > $(BUILD)/fault_send_16.log 2>&1
	grep -q "granules a cycle" $(BUILD)/fault_send_16.log
	sed "s/(INDEX+1)'(SEND_PLACES - 1)/(INDEX+1)'(SEND_PLACES)/" $(ROOT)/rtl/llx_txbuf_send.sv > $(READY_MUTANT)/llx_txbuf_send.sv
	! cmp -s $(ROOT)/rtl/llx_txbuf_send.sv $(READY_MUTANT)/llx_txbuf_send.sv
	verilator $(VERILATOR_FLAGS) -GCRC_SLOTS=3 -Mdir $(READY_MUTANT)/obj -o tb $(PAIR_SOURCES) $(ROOT)/rtl/llx_txbuf_desc.sv \
		$(READY_MUTANT)/llx_txbuf_send.sv > $(READY_MUTANT)/build.log 2>&1
	! $(READY_MUTANT)/obj/tb $(PAIRS_SEND_FULL) +seed=1 > $(BUILD)/fault_ready.log 2>&1
	grep -q "Assertion failed in .*send_bound" $(BUILD)/fault_ready.log
	sed "s/sched_second.follows = !behind_rounded\[sched_lane\]/sched_second.follows = 1'b1/" $(ROOT)/rtl/llx_txbuf_desc.sv \
		> $(PLACE_MUTANT)/llx_txbuf_desc.sv
	! cmp -s $(ROOT)/rtl/llx_txbuf_desc.sv $(PLACE_MUTANT)/llx_txbuf_desc.sv
	verilator $(VERILATOR_FLAGS) -GCRC_SLOTS=3 -Mdir $(PLACE_MUTANT)/obj -o tb $(PAIR_SOURCES) $(PLACE_MUTANT)/llx_txbuf_desc.sv \
		$(ROOT)/rtl/llx_txbuf_send.sv > $(PLACE_MUTANT)/build.log 2>&1
	! $(PLACE_MUTANT)/obj/tb $(PAIRS_TWO) +seed=1 > $(BUILD)/fault_place.log 2>&1
	grep -q "expected" $(BUILD)/fault_place.log
	mkdir -p $(POOL_MUTANT)
	sed "s/(crc_slots == 1) ? 6 : 10/(crc_slots == 1) ? 6 : 6/" $(ROOT)/rtl/llx_txbuf_pkg.sv > $(POOL_MUTANT)/llx_txbuf_pkg.sv
	! cmp -s $(ROOT)/rtl/llx_txbuf_pkg.sv $(POOL_MUTANT)/llx_txbuf_pkg.sv
	verilator $(VERILATOR_FLAGS) -GCRC_SLOTS=3 -Mdir $(POOL_MUTANT)/obj -o tb $(ROOT)/rtl/llx_pkg.sv \
		$(POOL_MUTANT)/llx_txbuf_pkg.sv $(filter-out %/llx_pkg.sv %/llx_txbuf_pkg.sv,$(SOURCES)) \
		> $(POOL_MUTANT)/build.log 2>&1
	! $(POOL_MUTANT)/obj/tb $(PAIRS_MIXED_FULL) +seed=1 > $(BUILD)/fault_pool.log 2>&1
	grep -q "waits, 0 allowed" $(BUILD)/fault_pool.log
	grep -h "FAIL" $(BUILD)/fault_pair_offer.log $(BUILD)/fault_pair_none.log $(BUILD)/fault_walk.log \
		$(BUILD)/fault_walk_7.log $(BUILD)/fault_send_16.log $(BUILD)/fault_ready.log $(BUILD)/fault_place.log \
		$(BUILD)/fault_pool.log

# The walk's open packets are always its first ones, so a closed packet's hold on a macro never
# decides a read: any open packet that reads there lies ahead of it. This is why the sign-off's
# control mutant on run[k].open in the walk's hold (stuck at 1) survives every bench. The proof must
# fail with the implication turned round. It runs on the walk of five packets (one slot) and of eleven
# (three slots).
walk-proof:
	python3 $(CURDIR)/walk_proof.py $(BUILD)/walk_proof
	! python3 $(CURDIR)/walk_proof.py --reverse $(BUILD)/walk_proof_reverse
	python3 $(CURDIR)/walk_proof.py --slots 3 $(BUILD)/walk_proof_3
	! python3 $(CURDIR)/walk_proof.py --slots 3 --reverse $(BUILD)/walk_proof_reverse_3
