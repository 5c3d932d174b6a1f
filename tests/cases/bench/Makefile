# bench fault cases
# Each case edits one RTL file with its sed script, builds the bench on the
# copy and expects the named run to fail (make -C tests/cases/bench).

ROOT := $(abspath ../../..)
CASE_DIR := $(ROOT)/build/bench/cases
THREADS ?= 3
PERIOD_NS = 0.9434

# the bench's one large coroutine takes minutes to compile with optimization
OPT = -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
RTL_FILES := $(ROOT)/rtl/spu_pkg.sv $(filter-out $(ROOT)/rtl/spu_pkg.sv,$(sort $(wildcard $(ROOT)/rtl/*.sv)))
BENCH_FILES := $(ROOT)/sim/fakeram_256x64.sv $(ROOT)/sim/icg_cell_model.sv $(ROOT)/model/spu_ref_pkg.sv \
  $(ROOT)/tb/spu_tb.sv

# case = RTL module and bench run
reset_window = return_mux reset_core
third_base_line = fold_sequencer corners
latency_cycle = slice_port latency
park_no_store = slice_port corners
park_no_stale = slice_port corners
region_live_tail = fold_sequencer corners
space_bound_low = append_allocator corners
map_bit_stuck = slice_port corners
covered_count_low = slice_port corners
copy_entry_length = line_index corners
capture_always = slice_port corners
entry_fields_open = slice_port corners
present_left_bit = slice_port corners
ctl_clk_forced_high = clock_reset reset_ctl
unpark_without_beat = merge_stage latency
park_bound_three_words = slice_port empty_store

CASES ?= reset_window third_base_line latency_cycle park_no_store park_no_stale region_live_tail \
  space_bound_low map_bit_stuck covered_count_low copy_entry_length capture_always entry_fields_open \
  present_left_bit ctl_clk_forced_high unpark_without_beat park_bound_three_words

.PHONY: all $(CASES)
all: $(CASES)

$(CASES):
	mkdir -p $(CASE_DIR)/$@
	sed -f $@.sed $(ROOT)/rtl/$(word 1,$($@)).sv >$(CASE_DIR)/$@/$(word 1,$($@)).sv
	! cmp -s $(ROOT)/rtl/$(word 1,$($@)).sv $(CASE_DIR)/$@/$(word 1,$($@)).sv
	verilator --binary --timing -j $(THREADS) -Wno-fatal $(OPT) --top-module spu_tb -Mdir $(CASE_DIR)/$@/obj \
	  $(filter-out $(ROOT)/rtl/$(word 1,$($@)).sv,$(RTL_FILES)) $(CASE_DIR)/$@/$(word 1,$($@)).sv $(BENCH_FILES) \
	  >$(CASE_DIR)/$@/build.log 2>&1 || { tail -20 $(CASE_DIR)/$@/build.log; exit 1; }
	cd $(ROOT) && $(CASE_DIR)/$@/obj/Vspu_tb +test=$(word 2,$($@)) +period_ns=$(PERIOD_NS) >$(CASE_DIR)/$@/run.log 2>&1; \
	  grep -m1 "^ERROR" $(CASE_DIR)/$@/run.log; \
	  if grep -v "^- " $(CASE_DIR)/$@/run.log | grep -v "^$$" | tail -1 | grep -q "^BENCH PASS"; then \
	    echo "bench case $@: the bench did not fail"; exit 1; fi
	@echo "bench case $@: refused as expected"
