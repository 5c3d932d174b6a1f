# scan shift and reset simulations
# The databases default to the routed results of both levels that 'make
# signoff' builds. Others can be named on the command line, for example
# VERIF_SLICE_DB=<placed slice>/3_place.odb.

VERIF_DIR = build/verif
VERIF_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
VERIF_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
VERIF_CELLS = $(VERIF_DIR)/cells.v
VERIF_SEED ?= 1

WRITE_NETLIST = $(OPENROAD) -no_init -threads 1 -exit scripts/write_netlist.tcl

.PHONY: verif-cells scan-shift-slice scan-shift-slice-4state scan-shift-top reset-x-rtl reset-x-rtl-apart reset-x-netlist reset-x-slice-netlist \
  verif-cases scan-shift-cases reset-x-cases reset-x-clock-case verif-netlist

verif-cells: $(VERIF_CELLS)

$(VERIF_CELLS): scripts/cell_models.py
	mkdir -p $(VERIF_DIR)
	python3 scripts/cell_models.py $(PLATFORM_DIR) $@ --vt LVT RVT SLVT

# scan shift
# The chains are traced on the netlist, and the bench shifts a pseudo-random
# pattern through every chain in shift mode. Verilator is two-state, so the
# flops start random (--x-initial unique) and an unknown shows as a mismatch.

SCAN_VERILATOR = verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  --x-assign unique --x-initial unique --top-module scan_shift_tb

# $(call scan_build,folder,netlists,options)
scan_build = $(SCAN_VERILATOR) $(3) -Mdir $(1)/obj -I$(1) tb/scan/scan_shift_tb.sv $(2) $(VERIF_CELLS) \
  sim/fakeram_256x64.sv >$(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

# $(call scan_run,folder,expected result)
scan_run = rm -f $(1)/shift.log; $(1)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+$(VERIF_SEED) >$(1)/shift.log 2>&1; \
  status=$$?; grep -E "^scan shift|SCAN SHIFT" $(1)/shift.log; \
  if [ "$(2)" = PASS ]; then [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(1)/shift.log; \
  else [ $$status -ne 0 ] && grep -q "SCAN SHIFT FAIL" $(1)/shift.log; fi

SCAN_SLICE_DIR = $(VERIF_DIR)/scan_slice
SCAN_TOP_DIR = $(VERIF_DIR)/scan_top

scan-shift-slice: $(VERIF_CELLS)
	mkdir -p $(SCAN_SLICE_DIR)
	DATABASE=$(VERIF_SLICE_DB) NETLIST=$(SCAN_SLICE_DIR)/spu_slice.v $(WRITE_NETLIST)
	python3 scripts/scan_trace.py spu_slice $(SCAN_SLICE_DIR)/scan_chains.svh $(SCAN_SLICE_DIR)/spu_slice.v
	$(call scan_build,$(SCAN_SLICE_DIR),$(SCAN_SLICE_DIR)/spu_slice.v)
	$(call scan_run,$(SCAN_SLICE_DIR),PASS)

# The same bench under Icarus shows unknowns as such. It takes about twelve
# minutes on the slice, so it is not part of the sign-off set.
scan-shift-slice-4state: scan-shift-slice
	iverilog -g2012 -s scan_shift_tb -I$(SCAN_SLICE_DIR) -o $(SCAN_SLICE_DIR)/shift.vvp tb/scan/scan_shift_tb.sv \
	  $(SCAN_SLICE_DIR)/spu_slice.v $(VERIF_CELLS) sim/fakeram_256x64.sv
	vvp -n $(SCAN_SLICE_DIR)/shift.vvp >$(SCAN_SLICE_DIR)/shift_4state.log 2>&1; status=$$?; \
	  grep -E "^scan shift|SCAN SHIFT" $(SCAN_SLICE_DIR)/shift_4state.log; \
	  [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(SCAN_SLICE_DIR)/shift_4state.log

# the slices are hard macros at the top, so the slice's netlist is read with it
scan-shift-top: $(VERIF_CELLS)
	mkdir -p $(SCAN_TOP_DIR)
	DATABASE=$(VERIF_SLICE_DB) NETLIST=$(SCAN_TOP_DIR)/spu_slice.v $(WRITE_NETLIST)
	DATABASE=$(VERIF_TOP_DB) NETLIST=$(SCAN_TOP_DIR)/spu_top.v $(WRITE_NETLIST)
	python3 scripts/scan_trace.py spu_top $(SCAN_TOP_DIR)/scan_chains.svh $(SCAN_TOP_DIR)/spu_top.v \
	  $(SCAN_TOP_DIR)/spu_slice.v
	$(call scan_build,$(SCAN_TOP_DIR),$(SCAN_TOP_DIR)/spu_top.v $(SCAN_TOP_DIR)/spu_slice.v,-DSCAN_TOP)
	$(call scan_run,$(SCAN_TOP_DIR),PASS)

# One fault in one chain of the slice for each case. The trace must refuse
# the faults that it can see, and the bench, built on the chains of the
# intact slice, must fail on each of them.
SCAN_FAULTS = broken_hop scan_enable_cut skipped_flop
SCAN_CASE_DIR = $(VERIF_DIR)/cases/scan

scan-shift-cases: $(VERIF_CELLS)
	mkdir -p $(SCAN_CASE_DIR)
	DATABASE=$(VERIF_SLICE_DB) NETLIST=$(SCAN_CASE_DIR)/spu_slice.v $(WRITE_NETLIST)
	python3 scripts/scan_trace.py spu_slice $(SCAN_CASE_DIR)/scan_chains.svh $(SCAN_CASE_DIR)/spu_slice.v
	for fault in $(SCAN_FAULTS); do \
	  folder=$(SCAN_CASE_DIR)/$$fault; mkdir -p $$folder; cp $(SCAN_CASE_DIR)/scan_chains.svh $$folder/; \
	  DATABASE=$(VERIF_SLICE_DB) NETLIST=$$folder/spu_slice.v NETLIST_EDIT=tests/cases/scan/chain_fault.tcl \
	    SCAN_FAULT=$$fault $(WRITE_NETLIST) >$$folder/edit.log 2>&1 || { cat $$folder/edit.log; exit 1; }; \
	  grep "chain fault:" $$folder/edit.log; \
	  python3 scripts/scan_trace.py spu_slice $$folder/traced.svh $$folder/spu_slice.v >$$folder/trace.log 2>&1; \
	  status=$$?; cat $$folder/trace.log; \
	  if [ $$fault != scan_enable_cut ]; then \
	    [ $$status -ne 0 ] && grep -q "scan trace: spu_slice: the chain from scan_in\[1\]" $$folder/trace.log \
	      || { echo "scan case $$fault: the trace did not refuse the netlist"; exit 1; }; \
	  fi; \
	  $(call scan_build,$$folder,$$folder/spu_slice.v); \
	  ( $(call scan_run,$$folder,FAIL) ) || { echo "scan case $$fault: the bench did not fail"; exit 1; }; \
	  echo "scan case $$fault: refused as expected"; \
	done

# reset
# Icarus starts every register and memory unknown. It cannot elaborate some
# of the RTL's packed array selects, so the RTL is first elaborated by yosys
# into a word-level netlist, with no optimization that could hide an unknown.
# The hierarchy is kept because Icarus takes minutes on the flat module.

RESET_IVERILOG = iverilog -g2012 -s reset_x_tb
RESET_RTL_DIR = $(VERIF_DIR)/reset_rtl
RESET_NETLIST_DIR = $(VERIF_DIR)/reset_netlist

# $(call rtl_elaborate,files,netlist,options)
rtl_elaborate = yosys -q -l $(dir $(2))elaborate.log -p "read_slang --compat=vcs --ignore-assertions --keep-hierarchy \
  --top spu_top --blackboxed-module fakeram_256x64 --blackboxed-module ICGx1_ASAP7_75t_R $(3) $(1) \
  sim/fakeram_256x64.sv sim/icg_cell_model.sv; hierarchy -check -top spu_top; proc; bwmuxmap; bmuxmap; demuxmap; \
  opt_clean; write_verilog -noattr $(2)"

# $(call reset_compile,folder,sources)
reset_compile = $(RESET_IVERILOG) -o $(1)/reset.vvp tb/reset/reset_x_tb.sv $(2) >$(1)/compile.log 2>&1 \
  || { grep -v "sorry: constant selects" $(1)/compile.log | tail -20; exit 1; }

# $(call reset_run,folder,run name,plusargs,expected result)
reset_run = rm -f $(1)/$(2).log; vvp -n $(1)/reset.vvp $(3) >$(1)/$(2).log 2>&1; \
  status=$$?; echo "reset run $(2) $(3)"; grep -E "^reset x|RESET X" $(1)/$(2).log; \
  if [ "$(4)" = PASS ]; then [ $$status -eq 0 ] && grep -q "^RESET X PASS" $(1)/$(2).log; \
  else [ $$status -ne 0 ] && grep -q "RESET X FAIL" $(1)/$(2).log; fi

# both resets together from power-up, with the sinks' readies low and high
reset_runs = ( $(call reset_run,$(1),idle,,PASS) ) && ( $(call reset_run,$(1),sink_ready,+sink_ready,PASS) )

reset-x-rtl:
	mkdir -p $(RESET_RTL_DIR)
	$(call rtl_elaborate,$(RTL_FILES),$(RESET_RTL_DIR)/spu_top.v)
	$(call reset_compile,$(RESET_RTL_DIR),$(RESET_RTL_DIR)/spu_top.v sim/fakeram_256x64.sv sim/icg_cell_model.sv)
	$(call reset_runs,$(RESET_RTL_DIR))

# The interface lets either reset come first after power-up, so this run
# holds the two resets apart.
reset-x-rtl-apart: reset-x-rtl
	$(call reset_run,$(RESET_RTL_DIR),apart,+apart,PASS)

# The top's netlist is written from its database unless RESET_TOP_NETLIST
# names one, such as the synthesized netlist.
RESET_TOP_NETLIST ?=

reset-x-netlist: $(VERIF_CELLS)
	mkdir -p $(RESET_NETLIST_DIR)
	DATABASE=$(VERIF_SLICE_DB) NETLIST=$(RESET_NETLIST_DIR)/spu_slice.v $(WRITE_NETLIST)
	$(if $(RESET_TOP_NETLIST),cp $(RESET_TOP_NETLIST) $(RESET_NETLIST_DIR)/spu_top.v,\
	  DATABASE=$(VERIF_TOP_DB) NETLIST=$(RESET_NETLIST_DIR)/spu_top.v $(WRITE_NETLIST))
	$(call reset_compile,$(RESET_NETLIST_DIR),$(RESET_NETLIST_DIR)/spu_top.v $(RESET_NETLIST_DIR)/spu_slice.v \
	  $(VERIF_CELLS) sim/fakeram_256x64.sv)
	$(call reset_runs,$(RESET_NETLIST_DIR))

# the top's RTL with the slice's netlist, while the top has no database
RESET_SLICE_DIR = $(VERIF_DIR)/reset_slice_netlist

reset-x-slice-netlist: $(VERIF_CELLS)
	mkdir -p $(RESET_SLICE_DIR)
	DATABASE=$(VERIF_SLICE_DB) NETLIST=$(RESET_SLICE_DIR)/spu_slice.v $(WRITE_NETLIST)
	$(call rtl_elaborate,$(RTL_FILES),$(RESET_SLICE_DIR)/spu_top.v,--blackboxed-module spu_slice)
	$(call reset_compile,$(RESET_SLICE_DIR),$(RESET_SLICE_DIR)/spu_top.v $(RESET_SLICE_DIR)/spu_slice.v \
	  $(VERIF_CELLS) sim/fakeram_256x64.sv)
	$(call reset_runs,$(RESET_SLICE_DIR))

# a response valid of the control port left out of the control reset
RESET_CASE_DIR = $(VERIF_DIR)/cases/reset_bvalid

reset-x-cases: reset-x-clock-case
	mkdir -p $(RESET_CASE_DIR)
	sed -f tests/cases/reset/bvalid_unreset.sed rtl/control_regs.sv >$(RESET_CASE_DIR)/control_regs.sv
	! cmp -s rtl/control_regs.sv $(RESET_CASE_DIR)/control_regs.sv
	$(call rtl_elaborate,$(filter-out rtl/control_regs.sv,$(RTL_FILES)) $(RESET_CASE_DIR)/control_regs.sv,$(RESET_CASE_DIR)/spu_top.v)
	$(call reset_compile,$(RESET_CASE_DIR),$(RESET_CASE_DIR)/spu_top.v sim/fakeram_256x64.sv sim/icg_cell_model.sv)
	( $(call reset_run,$(RESET_CASE_DIR),idle,,FAIL) ) || { echo "reset case bvalid_unreset: the bench did not fail"; exit 1; }
	@echo "reset case bvalid_unreset: refused as expected"

# the divider held open through a control reset, so ctl_clk runs at the clk rate
RESET_CLOCK_CASE_DIR = $(VERIF_DIR)/cases/reset_ctl_clk

reset-x-clock-case:
	mkdir -p $(RESET_CLOCK_CASE_DIR)
	sed -f tests/cases/reset/ctl_clk_full_rate.sed rtl/clock_reset.sv >$(RESET_CLOCK_CASE_DIR)/clock_reset.sv
	! cmp -s rtl/clock_reset.sv $(RESET_CLOCK_CASE_DIR)/clock_reset.sv
	$(call rtl_elaborate,$(filter-out rtl/clock_reset.sv,$(RTL_FILES)) $(RESET_CLOCK_CASE_DIR)/clock_reset.sv,$(RESET_CLOCK_CASE_DIR)/spu_top.v)
	$(call reset_compile,$(RESET_CLOCK_CASE_DIR),$(RESET_CLOCK_CASE_DIR)/spu_top.v sim/fakeram_256x64.sv sim/icg_cell_model.sv)
	( $(call reset_run,$(RESET_CLOCK_CASE_DIR),idle,,FAIL) ) && grep -q "^reset x: ctl_clk_out rose at edges" $(RESET_CLOCK_CASE_DIR)/idle.log \
	  || { echo "reset case ctl_clk_full_rate: the bench did not fail on the clock period"; exit 1; }
	@echo "reset case ctl_clk_full_rate: refused as expected"

verif-cases: scan-shift-cases reset-x-cases

# the netlist simulations for sign-off, on the routed databases by default
verif-netlist: scan-shift-slice scan-shift-top reset-x-netlist
