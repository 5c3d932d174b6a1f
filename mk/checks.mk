# own sign-off checks
# Their inputs default to the results of 'make signoff'.

CHECKS_DIR = build/checks
FLAT_SLICE_LAYOUT ?= $(SIGNOFF_OUT)/spu_slice
FLAT_TOP_LAYOUT ?= $(SIGNOFF_OUT)/spu_top
FLAT_CORNERS = slow fast
FLAT_MODES = func shift
FLAT_IDEAL_CLOCKS ?= 0
SLVT_SLICE_DATABASE ?= $(SLICE_RESULTS)/6_final.odb
SLVT_TOP_DATABASE ?= $(TOP_RESULTS)/6_final.odb
UTILIZATION_DATABASE ?= $(SLICE_RESULTS)/6_final.odb
SLVT_SHARE_MAX = 28
PORT_SKEW_PCT = 5
PORT_SKEW_PS = 30

.PHONY: checks flat-timing slvt-share slice-utilization port-skew checks-cases
checks: flat-timing slvt-share slice-utilization port-skew ir-spread

# flat timing
# One sta session for each corner and mode. The cell libraries are the
# platform's for all three threshold voltages, so that a swap of flavour
# needs no change here. With the routed slice's extracted parasitics, a
# session took about 4 GB and 3 minutes with ideal clocks, and up to 14 GB and
# 10 minutes with the clocks propagated, so the sessions run one after another.
FLAT_RUNS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)-$(mode)))
FLAT_LIB_LIST_slow = WC_NLDM_LIB_FILES
FLAT_LIB_LIST_fast = BC_NLDM_LIB_FILES
flat_libs = $(shell $(SLICE_FLOW) ASAP7_USE_VT="LVT RVT SLVT" print-$(FLAT_LIB_LIST_$(1)) \
  | sed -n 's/^$(FLAT_LIB_LIST_$(1)): //p') $$(cat $(MEMORY_DIR)/lib_$(1).list)
flat_session = FLAT_CORNER=$(1) FLAT_LIBS="$(call flat_libs,$(1))" \
  FLAT_TOP_LAYOUT=$(FLAT_TOP_LAYOUT) FLAT_SLICE_LAYOUT=$(FLAT_SLICE_LAYOUT) FLAT_IDEAL_CLOCKS=$(FLAT_IDEAL_CLOCKS)

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

.PHONY: $(addprefix flat-timing-,$(FLAT_RUNS))
$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: memory-set
	mkdir -p $(CHECKS_DIR)
	$(call flat_session,$(firstword $(subst -, ,$*))) FLAT_MODE=$(lastword $(subst -, ,$*)) \
	  FLAT_SDC=$(or $(FLAT_SDC),constraints/spu_top_$(lastword $(subst -, ,$*)).sdc) \
	  sta -no_splash -exit scripts/flat_timing.tcl >$(CHECKS_DIR)/flat_timing_$*.log 2>&1; \
	  status=$$?; grep -E "^(FLAT|flat-timing:)" $(CHECKS_DIR)/flat_timing_$*.log; exit $$status

# port registers
PORT_SKEW_RUNS = $(addprefix port-skew-,$(FLAT_CORNERS))
port-skew: $(PORT_SKEW_RUNS)

.PHONY: $(PORT_SKEW_RUNS)
$(PORT_SKEW_RUNS): port-skew-%: memory-set
	mkdir -p $(CHECKS_DIR)
	$(call flat_session,$*) FLAT_SDC=$(or $(FLAT_SDC),constraints/spu_top_func.sdc) \
	  PORT_SKEW_PCT=$(PORT_SKEW_PCT) PORT_SKEW_PS=$(PORT_SKEW_PS) \
	  sta -no_splash -exit scripts/port_skew.tcl >$(CHECKS_DIR)/port_skew_$*.log 2>&1; \
	  status=$$?; grep -E "^(PORT_SKEW|port-skew:)" $(CHECKS_DIR)/port_skew_$*.log; exit $$status

# SLVT share at each level
SLVT_RUNS = slvt-share-slice slvt-share-top
slvt-share: $(SLVT_RUNS)

.PHONY: $(SLVT_RUNS)
slvt-share-slice: SLVT_DATABASE = $(SLVT_SLICE_DATABASE)
slvt-share-top: SLVT_DATABASE = $(SLVT_TOP_DATABASE)
$(SLVT_RUNS): slvt-share-%:
	mkdir -p $(CHECKS_DIR)
	CHECK_DATABASE=$(SLVT_DATABASE) SLVT_SHARE_MAX=$(SLVT_SHARE_MAX) \
	  $(OPENROAD) -no_init -no_splash -exit scripts/slvt_share.tcl >$(CHECKS_DIR)/slvt_share_$*.log 2>&1; \
	  status=$$?; grep -E "^(SLVT|slvt-share:|Error)" $(CHECKS_DIR)/slvt_share_$*.log; exit $$status

# slice utilization, against the floorplan targets of the slice's flow
slice-utilization: memory-set
	mkdir -p $(CHECKS_DIR)
	$(SLICE_FLOW) NUM_CORES=1 run RUN_SCRIPT=scripts/slice_utilization.tcl RUN_LOG_NAME_STEM=check_utilization \
	  CHECK_DATABASE=$(UTILIZATION_DATABASE) >$(CHECKS_DIR)/slice_utilization.log 2>&1; \
	  status=$$?; grep -E "^(UTILIZATION|slice-utilization:|Error)" $(CHECKS_DIR)/slice_utilization.log; exit $$status

# stand-in layouts
# Layouts in the sign-off command's form, written from the flow's databases,
# so that the flat checks can be tried ahead of sign-off. A placed database
# gets estimated parasitics and needs FLAT_IDEAL_CLOCKS=1 on the flat timing.
LAYOUT_SLICE_DATABASE ?= $(SLICE_RESULTS)/6_final.odb
LAYOUT_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
LAYOUT_TOP_DATABASE ?= $(TOP_RESULTS)/6_final.odb
LAYOUT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef

.PHONY: checks-layouts
checks-layouts: memory-set
	$(SLICE_FLOW) NUM_CORES=1 run RUN_SCRIPT=scripts/stand_in_layout.tcl RUN_LOG_NAME_STEM=stand_in_layout \
	  CHECK_DATABASE=$(LAYOUT_SLICE_DATABASE) LAYOUT_SPEF=$(LAYOUT_SLICE_SPEF) LAYOUT_OUT=$(CHECKS_DIR)/layouts/spu_slice
	$(TOP_FLOW) NUM_CORES=1 run RUN_SCRIPT=scripts/stand_in_layout.tcl RUN_LOG_NAME_STEM=stand_in_layout \
	  CHECK_DATABASE=$(LAYOUT_TOP_DATABASE) LAYOUT_SPEF=$(LAYOUT_TOP_SPEF) LAYOUT_OUT=$(CHECKS_DIR)/layouts/spu_top

# bad inputs
# Each case is built from the inputs above and must fail for its own reason:
# an SLVT share over the limit, a slice grown past its ceiling, a missing and
# a partial set of parasitics, constraints without a clock, a slice whose
# clock arrives late at every register, and shift constraints that hold the
# clock gates' test enables on the gates, which leaves the gated clocks
# without latency.
CASES_DIR = $(CHECKS_DIR)/cases
CASE_SLICE_LAYOUT = $(CASES_DIR)/$(1)/spu_slice
expect_failure = ! $(MAKE) --no-print-directory $(1) CHECKS_DIR=$(CASES_DIR)/$(2) >$(CASES_DIR)/$(2).out 2>&1; \
  grep -E "$(3)" $(CASES_DIR)/$(2).out

.PHONY: checks-cases-slvt checks-cases-utilization checks-cases-flat
checks-cases: checks-cases-slvt checks-cases-utilization checks-cases-flat ir-spread-cases

checks-cases-slvt:
	mkdir -p $(CASES_DIR)
	CASE_SOURCE=$(SLVT_SLICE_DATABASE) CASE_DATABASE=$(CASES_DIR)/slvt_swap.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/checks/slvt_swap.tcl
	$(call expect_failure,slvt-share-slice SLVT_SLICE_DATABASE=$(CASES_DIR)/slvt_swap.odb,slvt_swap,slvt-share: FAIL .* above)

checks-cases-utilization:
	mkdir -p $(CASES_DIR)
	CASE_SOURCE=$(UTILIZATION_DATABASE) CASE_DATABASE=$(CASES_DIR)/extra_cells.odb \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/checks/extra_cells.tcl
	$(call expect_failure,slice-utilization UTILIZATION_DATABASE=$(CASES_DIR)/extra_cells.odb,extra_cells,slice-utilization: FAIL .* outside)

checks-cases-flat: memory-set
	rm -rf $(CASES_DIR)/no_spef $(CASES_DIR)/partial_spef $(CASES_DIR)/late_clock
	mkdir -p $(call CASE_SLICE_LAYOUT,no_spef)/layout
	cp $(FLAT_SLICE_LAYOUT)/layout/final.v $(call CASE_SLICE_LAYOUT,no_spef)/layout/
	$(call expect_failure,flat-timing-slow-func FLAT_SLICE_LAYOUT=$(call CASE_SLICE_LAYOUT,no_spef),no_spef,flat-timing: FAIL .*missing input .*SS.spef)
	mkdir -p $(call CASE_SLICE_LAYOUT,partial_spef)/parasitics
	cp -r $(FLAT_SLICE_LAYOUT)/layout $(call CASE_SLICE_LAYOUT,partial_spef)/
	tclsh tests/cases/checks/spef_case.tcl drop $(FLAT_SLICE_LAYOUT)/parasitics/SS.spef \
	  $(call CASE_SLICE_LAYOUT,partial_spef)/parasitics/SS.spef
	$(call expect_failure,flat-timing-slow-func FLAT_SLICE_LAYOUT=$(call CASE_SLICE_LAYOUT,partial_spef),partial_spef,flat-timing: FAIL .*without parasitics)
	$(call expect_failure,flat-timing-slow-func FLAT_SDC=tests/cases/checks/no_clock.sdc,no_clock,flat-timing: FAIL .*no setup_wns figure)
	$(call expect_failure,flat-timing-slow-shift FLAT_SDC=tests/cases/checks/held_gate_enable.sdc,held_gate_enable,flat-timing: FAIL .*before its clock pin)
	mkdir -p $(call CASE_SLICE_LAYOUT,late_clock)/parasitics
	cp -r $(FLAT_SLICE_LAYOUT)/layout $(call CASE_SLICE_LAYOUT,late_clock)/
	tclsh tests/cases/checks/spef_case.tcl clock $(FLAT_SLICE_LAYOUT)/parasitics/SS.spef \
	  $(call CASE_SLICE_LAYOUT,late_clock)/parasitics/SS.spef
	$(call expect_failure,port-skew-slow FLAT_SLICE_LAYOUT=$(call CASE_SLICE_LAYOUT,late_clock),late_clock,port-skew: FAIL .*from the mean)
