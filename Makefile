FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
PYTHON_EXE ?= python3
export TMPDIR = /tmp

RTL_FILES = rtl/spu_pkg.sv $(filter-out rtl/spu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SLICE_RTL ?= $(RTL_FILES)
TOP_RTL ?= $(RTL_FILES)

.PHONY: all
all: slice-timing slice-check-floorplan
	$(MAKE) TOP_SLICE_VIEWS=$(SLICE_PLACE_VIEWS) TOP_SLICE_VIEWS_TARGET=slice-views top-timing top-check-floorplan
	$(MAKE) memory-check

.PHONY: check-cases
check-cases: memory-check-cases slice-check-flow-cases slice-check-floorplan-cases

# memory set

MEMORY_DIR = build/memory

.PHONY: memory-set memory-check memory-check-cases
memory-set: $(MEMORY_DIR)/memory_set.mk

$(MEMORY_DIR)/memory_set.mk: scripts/memory_set.tcl
	tclsh scripts/memory_set.tcl $(PLATFORM_DIR) $(MEMORY_DIR)

memory-check: memory-set
	tclsh scripts/memory_check.tcl $(RTL_FILES) $(MEMORY_DIR)/memory_set.mk $(MEMORY_DIR)/*.list \
	  $$(cat $(MEMORY_DIR)/lef.list) \
	  $(wildcard $(SLICE_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v) \
	  $(wildcard $(SLICE_VIEWS)/*.lef $(SLICE_RESULTS)/*.gds $(TOP_RESULTS)/*.gds)

# the check must refuse a design on the withdrawn shape
memory-check-cases:
	! tclsh scripts/memory_check.tcl tests/cases/memory/delta_bank_wide.sv

# ORFS

# The platform sets DONT_USE_CELLS unconditionally, so the list goes on the
# command line. DFFHQx4 joins it because no scan flop matches it.
ORFS_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DONT_USE_CELLS="$(ORFS_DONT_USE)"

# spu_slice

SLICE_WORK = build/flow/spu_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/spu_slice/base
SLICE_VIEWS = $(SLICE_WORK)/views
SLICE_PLACE_VIEWS = $(SLICE_WORK)/views_place
SLICE_FLOW = $(ORFS) DESIGN_CONFIG=flow/spu_slice/config.mk WORK_HOME=$(SLICE_WORK) SLICE_RTL="$(SLICE_RTL)"

.PHONY: slice-synth slice-floorplan slice-global-place slice-place slice-timing slice-check-floorplan \
  slice-check-floorplan-cases slice-check-flow-cases slice-views slice-clean
slice-synth: memory-set
	$(SLICE_FLOW) synth
	tclsh scripts/memory_check.tcl $(SLICE_RESULTS)/1_2_yosys.v
	grep -m1 " cells$$" $(SLICE_WORK)/reports/asap7/spu_slice/base/synth_stat.txt

slice-floorplan: slice-synth
	$(SLICE_FLOW) floorplan

slice-global-place: slice-floorplan
	$(SLICE_FLOW) $(SLICE_RESULTS)/3_3_place_gp.odb
	$(MAKE) $(SLICE_WORK)/flow_checks.ok

# constraints, macros and supplies of the globally placed slice, in each mode
$(SLICE_WORK)/flow_checks.ok: $(SLICE_RESULTS)/3_3_place_gp.odb scripts/check_flow.tcl \
  constraints/spu_slice_func.sdc constraints/spu_slice_shift.sdc
	for mode in func shift; do \
	  $(SLICE_FLOW) run RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_$$mode \
	    CHECK_DATABASE=3_3_place_gp.odb CHECK_SDC=constraints/spu_slice_$$mode.sdc SCAN_CONTROLS_FREE=0 || exit 1; \
	done
	touch $@

# the flow checks must refuse unconstrained endpoints, a constraint that
# matches nothing, an illegal macro and an unconnected supply
slice-check-flow-cases: slice-global-place
	! $(SLICE_FLOW) run RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_case_clock_only \
	  CHECK_DATABASE=3_3_place_gp.odb CHECK_SDC=tests/cases/flow/clock_only.sdc
	! $(SLICE_FLOW) run RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_case_unmatched \
	  CHECK_DATABASE=3_3_place_gp.odb CHECK_SDC=tests/cases/flow/unmatched.sdc SCAN_CONTROLS_FREE=0
	$(SLICE_FLOW) run RUN_SCRIPT=tests/cases/flow/broken_macro_supply.tcl RUN_LOG_NAME_STEM=case_broken_macro_supply \
	  CHECK_SOURCE=3_3_place_gp.odb CHECK_DATABASE=case_broken_macro_supply.odb
	! $(SLICE_FLOW) run RUN_SCRIPT=scripts/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_case_broken \
	  CHECK_DATABASE=case_broken_macro_supply.odb CHECK_SDC=constraints/spu_slice_func.sdc SCAN_CONTROLS_FREE=0
	! $(SLICE_FLOW) run RUN_SCRIPT=scripts/slice_views.tcl RUN_LOG_NAME_STEM=views_case_no_drive CORNERS=fast \
	  SDC_FILE=tests/cases/flow/clock_only.sdc VIEW_DIR=$(SLICE_WORK)/views_case VIEW_SOURCE=3_3_place_gp.odb
	grep "slice views: found 0 set_driving_cell lines" $(SLICE_WORK)/logs/asap7/spu_slice/base/views_case_no_drive.log

slice-place: slice-global-place
	$(SLICE_FLOW) place

slice-timing: slice-place
	for corner in slow fast; do \
	  $(SLICE_FLOW) run RUN_SCRIPT=scripts/timing_report.tcl RUN_LOG_NAME_STEM=timing_place_$$corner \
	    CORNERS=$$corner CHECK_DATABASE=3_place.odb CHECK_SDC=constraints/spu_slice_func.sdc || exit 1; \
	done

slice-check-floorplan: slice-place
	$(SLICE_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DATABASE=3_place.odb CHECK_LEGAL=1

# the floorplan check must refuse a turned macro and a pin on the wrong edge
slice-check-floorplan-cases: slice-place
	$(SLICE_FLOW) run RUN_SCRIPT=tests/cases/floorplan/turned_macro.tcl RUN_LOG_NAME_STEM=case_turned_macro \
	  CHECK_SOURCE=3_place.odb CHECK_DATABASE=case_turned_macro.odb
	! $(SLICE_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_case \
	  CHECK_DATABASE=case_turned_macro.odb CHECK_LEGAL=1

# early views of the placed slice, one session for each corner
slice-views: slice-place
	for corner in slow typical fast; do \
	  $(SLICE_FLOW) run RUN_SCRIPT=scripts/slice_views.tcl RUN_LOG_NAME_STEM=views_place_$$corner \
	    CORNERS=$$corner VIEW_DIR=$(SLICE_PLACE_VIEWS) || exit 1; \
	done
	tclsh scripts/memory_check.tcl $(SLICE_PLACE_VIEWS)/spu_slice.lef

# clock tree, routing and GDS
# Global routing is a stage of its own, so that overflow and timing are
# judged before detailed routing starts.
.PHONY: slice-cts slice-grt slice-route slice-final slice-final-views
slice-cts: slice-place
	$(SLICE_FLOW) cts

slice-grt: slice-cts
	$(SLICE_FLOW) grt

slice-route: slice-grt
	$(SLICE_FLOW) route

# Hold repair on the routed slice with extracted parasitics
# (runs/2026-12-25-slice-eco-full.rst), from the routed database before any
# ECO (5_3_fillcell.odb, which the flow copies to 5_route.odb), so that the
# step gives the same result when it is run again. The typical corner joins
# the session so that hold is repaired at all three. ECO_ROUTE_MODE = full:
# the session stops at 5_4_eco_unrouted.odb, and a second session routes it
# in full. That route needs about 29 GB at 8 threads, like the slice's own
# 5_2_route, so it must not share the machine with another route of that
# size. The result takes the place of 5_route.odb.
# A last session on the rerouted slice swaps threshold-voltage flavours on
# the remaining setup misses (ECO_ROUTE_MODE=swap), which keeps every wire.
# Its result takes the place of 5_route.odb.
SLICE_SWAP_SETUP_MARGIN = 15

.PHONY: slice-eco
slice-eco: slice-route
	$(MAKE) $(SLICE_RESULTS)/5_6_vt_swap.odb

$(SLICE_RESULTS)/5_4_eco.odb: $(SLICE_RESULTS)/5_3_fillcell.odb
	$(SLICE_FLOW) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco CORNERS="slow typical fast" \
	  ECO_SOURCE=5_3_fillcell.odb ECO_ROUTE_MODE=full
	$(SLICE_FLOW) run RUN_SCRIPT=flow/common/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route \
	  NUM_CORES=8 CORNERS="slow typical fast"

$(SLICE_RESULTS)/5_5_swap.odb: $(SLICE_RESULTS)/5_4_eco.odb
	$(SLICE_FLOW) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_swap CORNERS="slow typical fast" \
	  ECO_SOURCE=5_4_eco.odb ECO_STEM=5_5_swap ECO_STEPS=setup ECO_SETUP_MARGIN=$(SLICE_SWAP_SETUP_MARGIN) \
	  ECO_ROUTE_MODE=swap
	$(SLICE_FLOW) run RUN_SCRIPT=flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_swap_apply \
	  ECO_SOURCE=5_4_eco.odb ECO_STEM=5_5_swap

# Threshold-voltage swaps in a session of the slow corner alone, in
# functional mode, as sign-off times it (flow/common/vt_swap.tcl): the
# buffers that clock port registers further than VT_SWAP_SKEW_PS from the
# mean arrival (the limit is 47.2 ps, 5% of the period), then the data cells
# nearest hold endpoints under VT_SWAP_HOLD_PS. The session lists the swaps,
# and eco_swap.tcl applies them to the routed database. With both corners
# loaded, the port budgets count from another register than sign-off's, and
# the session read hold on input paths up to 16 ps better. Sessions at the
# other corners, and at each corner with the scan controls free, then report
# the result without changing it. Hold does not depend on the period, so the
# scan paths there stand for shift mode: a session with the shift SDC gives
# its gate clocks no latency ahead of the gates (their test enable is held
# at 1, and OpenSTA passes no edge through such a gate), and read -290 ps on
# scan inputs that sign-off passes.
# Its result takes the place of 5_route.odb.
SLICE_VT_SWAP = VT_SWAP_SKEW_PS=42 VT_SWAP_HOLD_PS=5 VT_SWAP_SETUP_PS=20 VT_SWAP_ROUNDS=3
$(SLICE_RESULTS)/5_6_vt_swap.odb: $(SLICE_RESULTS)/5_5_swap.odb
	$(SLICE_FLOW) run RUN_SCRIPT=flow/common/vt_swap.tcl RUN_LOG_NAME_STEM=5_6_vt_swap CORNERS=slow \
	  SCAN_CONTROLS_FREE=0 VT_SWAP_SOURCE=5_5_swap.odb VT_SWAP_STEM=5_6_vt_swap $(SLICE_VT_SWAP)
	$(SLICE_FLOW) run RUN_SCRIPT=flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=5_6_vt_swap_apply \
	  ECO_SOURCE=5_5_swap.odb ECO_STEM=5_6_vt_swap
	for corner in typical fast; do \
	  $(SLICE_FLOW) run RUN_SCRIPT=flow/common/vt_swap.tcl RUN_LOG_NAME_STEM=5_6_vt_swap_func_$$corner \
	    CORNERS=$$corner SCAN_CONTROLS_FREE=0 VT_SWAP_SOURCE=5_6_vt_swap.odb VT_SWAP_STEM= \
	    $(SLICE_VT_SWAP) VT_SWAP_ROUNDS=0 || exit 1; \
	done
	for corner in slow typical fast; do \
	  $(SLICE_FLOW) run RUN_SCRIPT=flow/common/vt_swap.tcl RUN_LOG_NAME_STEM=5_6_vt_swap_scan_$$corner \
	    CORNERS=$$corner SCAN_CONTROLS_FREE=1 VT_SWAP_SOURCE=5_6_vt_swap.odb VT_SWAP_STEM= \
	    $(SLICE_VT_SWAP) VT_SWAP_ROUNDS=0 || exit 1; \
	done
	cp $@ $(SLICE_RESULTS)/5_route.odb

slice-final: slice-eco
	$(SLICE_FLOW) finish
	tclsh scripts/memory_check.tcl $(SLICE_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final.gds

# views of the slice with its clock tree, on which the top can start while
# the slice is routed
SLICE_CTS_VIEWS = $(SLICE_WORK)/views_cts

.PHONY: slice-cts-views
slice-cts-views: slice-cts
	for corner in slow typical fast; do \
	  $(SLICE_FLOW) run RUN_SCRIPT=scripts/slice_views.tcl RUN_LOG_NAME_STEM=views_cts_$$corner \
	    CORNERS=$$corner VIEW_DIR=$(SLICE_CTS_VIEWS) VIEW_SOURCE=4_cts.odb || exit 1; \
	done

# hand-off views of the routed slice, one session for each corner, with
# parasitics extracted from the routing. The views are written again only
# when the content of their inputs differs from that of the inputs they were
# written from (inputs.sha1 in the view folder), so that a later call of
# 'make signoff' in a build folder that holds the top does not synthesize
# the top again on views of the same slice. The flow's finish step merges
# the GDS again on every call, with a new date in its header, so the key
# takes the final database, from which the GDS is streamed, in its place.
SLICE_VIEW_INPUTS = $(addprefix $(SLICE_RESULTS)/,6_final.odb 6_final.spef 6_final.v) \
  scripts/slice_views.tcl scripts/gds_cell_prefix.py $(SDC_SLICE_FUNC) flow/common/rc.tcl
SDC_SLICE_FUNC = constraints/spu_slice_func.sdc
SLICE_VIEW_FILES = $(foreach corner,slow typical fast,spu_slice_$(corner).lib) spu_slice.lef spu_slice.v spu_slice.gds
slice-final-views: slice-final
	key=$$(cat $(SLICE_VIEW_INPUTS) | sha1sum | cut -d' ' -f1) || exit 1; \
	if [ "$$(cat $(SLICE_VIEWS)/inputs.sha1 2>/dev/null)" = "$$key" ] && \
	  ( cd $(SLICE_VIEWS) && ls $(SLICE_VIEW_FILES) ) >/dev/null 2>&1; then \
	  echo "slice views: inputs unchanged since $(SLICE_VIEWS) was written ($$key), views kept"; \
	else \
	  rm -f $(SLICE_VIEWS)/inputs.sha1; \
	  for corner in slow typical fast; do \
	    $(SLICE_FLOW) run RUN_SCRIPT=scripts/slice_views.tcl RUN_LOG_NAME_STEM=views_final_$$corner \
	      CORNERS=$$corner VIEW_DIR=$(SLICE_VIEWS) VIEW_SOURCE=6_final.odb || exit 1; \
	  done; \
	  cp $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS)/spu_slice.v || exit 1; \
	  $(PYTHON_EXE) scripts/gds_cell_prefix.py $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/spu_slice.gds spu_slice_ || exit 1; \
	  echo $$key >$(SLICE_VIEWS)/inputs.sha1; \
	fi
	tclsh scripts/memory_check.tcl $(SLICE_VIEWS)/spu_slice.lef $(SLICE_VIEWS)/spu_slice.v $(SLICE_VIEWS)/spu_slice.gds

slice-clean:
	rm -rf $(SLICE_WORK)

# spu_top

TOP_WORK = build/flow/spu_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/spu_top/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/spu_top/base
# The top is built on the routed slice's views; 'make all' takes the placed
# slice's views instead.
TOP_SLICE_VIEWS ?= $(SLICE_VIEWS)
TOP_SLICE_VIEWS_TARGET ?= slice-final-views
TOP_FLOW = $(ORFS) DESIGN_CONFIG=flow/spu_top/config.mk WORK_HOME=$(TOP_WORK) TOP_RTL="$(TOP_RTL)" \
  SLICE_VIEWS=$(TOP_SLICE_VIEWS)

.PHONY: top-synth top-floorplan top-global-place top-place top-timing top-check-floorplan top-clean
top-synth: memory-set $(TOP_SLICE_VIEWS_TARGET)
	$(TOP_FLOW) synth
	tclsh scripts/memory_check.tcl $(TOP_RESULTS)/1_2_yosys.v
	grep -m1 " cells$$" $(TOP_WORK)/reports/asap7/spu_top/base/synth_stat.txt

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-global-place: top-floorplan
	$(TOP_FLOW) $(TOP_RESULTS)/3_3_place_gp.odb

top-place: top-global-place
	$(TOP_FLOW) place

top-timing: top-place
	for corner in slow fast; do \
	  $(TOP_FLOW) run RUN_SCRIPT=scripts/timing_report.tcl RUN_LOG_NAME_STEM=timing_place_$$corner \
	    CORNERS=$$corner CHECK_DATABASE=3_place.odb CHECK_SDC=constraints/spu_top_func.sdc || exit 1; \
	done

top-check-floorplan: top-place
	$(TOP_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  CHECK_DATABASE=3_place.odb CHECK_LEGAL=1

.PHONY: top-cts top-grt top-route top-final
top-cts: top-place
	$(TOP_FLOW) cts
	$(MAKE) $(TOP_RESULTS)/4_2_hold.odb

# hold repair after the tree in a session of the fast corner alone, since the
# control clock's latency mixes the corners when both are loaded
$(TOP_RESULTS)/4_2_hold.odb: $(TOP_RESULTS)/4_1_cts.odb
	$(TOP_FLOW) run RUN_SCRIPT=flow/common/hold_corner.tcl RUN_LOG_NAME_STEM=4_2_hold CORNERS=fast
	cp $@ $(TOP_RESULTS)/4_cts.odb

top-grt: top-cts
	$(TOP_FLOW) grt
	$(MAKE) $(TOP_RESULTS)/5_2_hold.odb

# hold repair after global routing, a session a corner (hold_grt.tcl), then
# smaller hold buffers on the slow corner's setup misses (hold_trim.tcl); the
# result replaces 5_1_grt.odb with the same date, so that the flow's route
# step reads it and make does not take the copy for a new global route
$(TOP_RESULTS)/5_2_hold.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW) run RUN_SCRIPT=flow/common/hold_grt.tcl RUN_LOG_NAME_STEM=5_2_hold_slow CORNERS=slow \
	  HOLD_GRT_SOURCE=5_1_grt.odb HOLD_GRT_RESULT=5_2_hold_slow.odb
	$(TOP_FLOW) run RUN_SCRIPT=flow/common/hold_grt.tcl RUN_LOG_NAME_STEM=5_2_hold_both CORNERS="slow fast" \
	  HOLD_GRT_SOURCE=5_2_hold_slow.odb HOLD_GRT_RESULT=5_2_hold_both.odb HOLD_GRT_SKIP_CLOCKS="ctl_clk ctl_clk_out"
	$(TOP_FLOW) run RUN_SCRIPT=flow/common/hold_trim.tcl RUN_LOG_NAME_STEM=5_2_hold_trim CORNERS=slow \
	  HOLD_TRIM_SOURCE=5_2_hold_both.odb HOLD_TRIM_RESULT=5_2_hold.odb
	cp $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt_base.odb
	cp -p $@ $(TOP_RESULTS)/5_1_grt.odb

# The top's detailed route runs at 11 threads, beside work of four.
TOP_ROUTE_CORES = 11
top-route: top-grt
	$(TOP_FLOW) NUM_CORES=$(TOP_ROUTE_CORES) route

# grid trial: the held global-route database with the current grid, routed
# globally again, then detailed routing in a flow variant, two iterations
# unless REGRID_END_ITERATION says otherwise
REGRID_VARIANT = regrid
REGRID_END_ITERATION = 1
.PHONY: top-regrid-trial
top-regrid-trial:
	$(TOP_FLOW) run RUN_SCRIPT=flow/spu_top/regrid.tcl RUN_LOG_NAME_STEM=regrid REGRID_VARIANT=$(REGRID_VARIANT)
	$(TOP_FLOW) FLOW_VARIANT=$(REGRID_VARIANT) NUM_CORES=$(TOP_ROUTE_CORES) \
	  DETAILED_ROUTE_END_ITERATION=$(REGRID_END_ITERATION) do-5_2_route

# Routed ECO of the top: threshold-voltage swaps on the routed database
# (5_3_fillcell.odb) for the remaining setup misses, which keep every wire
# (flow/common/eco.tcl with ECO_ROUTE_MODE=swap, then eco_swap.tcl). The
# control clocks' hold paths are left out of the session, whose three corners
# mix their latency. Swaps in sessions of one corner follow (vt_swap.tcl, as
# on the slice): at SS the clock buffers of port registers far from the mean
# arrival and the data cells nearest hold endpoints under 5 ps, at FF the
# same hold swaps, where the fast corner's setup slack stands in for the slow
# one's with a margin of TOP_VT_SWAP_FAST_SETUP_PS. The result takes the
# place of 5_route.odb.
TOP_SWAP_SETUP_MARGIN = 10

# From the routed top on, the sessions load SLVT timing too (at most 28% of
# cells at each level may be SLVT). The routed database holds only the LVT
# and RVT masters that it was built with, so the swap sessions read the SLVT
# cell LEF into it first, and a cell whose size the footprint rule sets back
# takes a faster flavour of its old size (runs/2026-12-26-restructured-top-eco.rst,
# trial: -96.1 to -41.1 ps at SS).
# Earlier stages keep LVT and RVT, so that their results stand as built. The
# filler list is the one of all three flavours: the placer fills beside an
# SLVT cell only with an SLVT filler (DPL-0050).
TOP_ECO_VT = LVT RVT SLVT
TOP_ECO_FILL = $(shell $(TOP_FLOW) ASAP7_USE_VT="$(TOP_ECO_VT)" print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')
TOP_ECO_FLOW = $(TOP_FLOW) ASAP7_USE_VT="$(TOP_ECO_VT)" FILL_CELLS="$(TOP_ECO_FILL)"
TOP_SWAP_SETTINGS = ECO_EXTRA_LEFS=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  ECO_SWAP_FALLBACK="SL L" ECO_TNS_END_PERCENT=100

.PHONY: top-eco top-eco-close top-eco-patch top-eco-full
top-eco: top-route
	$(MAKE) $(TOP_RESULTS)/5_6_vt_swap.odb
	cp $(TOP_RESULTS)/5_6_vt_swap.odb $(TOP_RESULTS)/5_route.odb

# The closing patch and its swaps (below), whose result takes the place of
# 5_route.odb; 'make top-eco' ends on the swaps before the patch.
top-eco-close: top-route
	$(MAKE) $(TOP_RESULTS)/5_8_vt_swap.odb
	cp $(TOP_RESULTS)/5_8_vt_swap.odb $(TOP_RESULTS)/5_route.odb

TOP_VT_SWAP = VT_SWAP_SKEW_PS=42 VT_SWAP_HOLD_PS=5 VT_SWAP_ROUNDS=3
TOP_VT_SWAP_FAST_SETUP_PS = 250
# swaps of one corner at a time (vt_swap.tcl): SS, applied to the routed
# database, then FF on the result; $(1) source stem, $(2) stage stem
define top_vt_swaps
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/vt_swap.tcl RUN_LOG_NAME_STEM=$(2)_slow CORNERS=slow \
	  SCAN_CONTROLS_FREE=0 VT_SWAP_SOURCE=$(1).odb VT_SWAP_STEM=$(2)_slow $(TOP_VT_SWAP) \
	  VT_SWAP_SETUP_PS=20
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=$(2)_slow_apply \
	  ECO_SOURCE=$(1).odb ECO_STEM=$(2)_slow
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/vt_swap.tcl RUN_LOG_NAME_STEM=$(2)_fast CORNERS=fast \
	  SCAN_CONTROLS_FREE=0 VT_SWAP_SOURCE=$(2)_slow.odb VT_SWAP_STEM=$(3) $(TOP_VT_SWAP) \
	  VT_SWAP_SKEW_PS=1000 VT_SWAP_SETUP_PS=$(TOP_VT_SWAP_FAST_SETUP_PS)
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=$(2)_fast_apply \
	  ECO_SOURCE=$(2)_slow.odb ECO_STEM=$(3)
endef
$(TOP_RESULTS)/5_6_vt_swap.odb: $(TOP_RESULTS)/5_5_swap.odb
	$(call top_vt_swaps,5_5_swap,5_6_vt,5_6_vt_swap)

# Closing patch of the swapped top (flow/spu_top/eco_close.tcl): the patch
# session writes the database with every net's global route (incremental
# global route), and a session of its own (eco_patch_route.tcl) destroys
# every signal wire and routes each net again from its guide. It reads
# the swapped top's extraction, the shift-mode hold of the inputs from a
# session a corner (shift_hold.tcl) and the port registers still early at SS
# from a session of that corner alone (vt_swap.tcl reporting only), and it
# puts chains on those inputs, moves the first buffer of slow slice outputs
# to the pin, puts a clock buffer in front of early port registers, repairs
# slew and mends hold at FF.
# shift-mode hold sessions, a corner each (shift_hold.tcl); defined ahead of
# the rules whose prerequisites name their lists
SHIFT_HOLD_CORNERS = slow typical fast
SHIFT_HOLD_SDC = constraints/spu_top_shift.sdc
TOP_CLOSE_SKEW_PS = 44
CLOSE_SHIFT_SETTINGS = SHIFT_HOLD_SDC=$(SHIFT_HOLD_SDC) SHIFT_HOLD_MARGIN=10 \
  SHIFT_HOLD_CELL=BUFx2_ASAP7_75t_R SHIFT_HOLD_TRIAL_STAGES=4
TOP_CLOSE_SETTINGS = ECO_SKEW_CELL=BUFx4f_ASAP7_75t_R ECO_SLICE_OUTPUT_SETUP=20 ECO_SLICE_OUTPUT_REACH_UM=20 \
  ECO_SLEW_MARGIN=10 ECO_MEND_HOLD=5 ECO_MEND_SETUP=60
TOP_CLOSE_SPEF = $(abspath $(TOP_RESULTS))/5_6_vt_swap.spef
TOP_CLOSE_LISTS = $(foreach corner,$(SHIFT_HOLD_CORNERS),$(TOP_RESULTS)/5_7_shift_hold_$(corner).txt) \
  $(TOP_RESULTS)/5_7_skew.txt
$(TOP_RESULTS)/5_6_vt_swap.spef: $(TOP_RESULTS)/5_6_vt_swap.odb
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_7_extract \
	  ECO_SOURCE=5_6_vt_swap.odb ECO_STEM=5_6_vt_swap
$(TOP_RESULTS)/5_7_shift_hold_%.txt: $(TOP_RESULTS)/5_6_vt_swap.spef
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/spu_top/shift_hold.tcl RUN_LOG_NAME_STEM=5_7_shift_hold_$* \
	  CORNERS=$* $(CLOSE_SHIFT_SETTINGS) SHIFT_HOLD_SOURCE=5_6_vt_swap.odb \
	  SHIFT_HOLD_SPEF=$(TOP_CLOSE_SPEF) SHIFT_HOLD_FILE=5_7_shift_hold_$*.txt
$(TOP_RESULTS)/5_7_skew.txt: $(TOP_RESULTS)/5_6_vt_swap.odb
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/vt_swap.tcl RUN_LOG_NAME_STEM=5_7_skew CORNERS=slow \
	  SCAN_CONTROLS_FREE=0 VT_SWAP_SOURCE=5_6_vt_swap.odb VT_SWAP_STEM= VT_SWAP_SKEW_PS=$(TOP_CLOSE_SKEW_PS) \
	  VT_SWAP_HOLD_PS=0 VT_SWAP_SETUP_PS=0 VT_SWAP_ROUNDS=0 VT_SWAP_SKEW_FILE=$(abspath $@)
$(TOP_RESULTS)/5_7_close.odb: $(TOP_RESULTS)/5_6_vt_swap.spef $(TOP_CLOSE_LISTS)
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco_patch.tcl RUN_LOG_NAME_STEM=5_7_close CORNERS="slow fast" \
	  NUM_CORES=$(TOP_ROUTE_CORES) ECO_SOURCE=5_6_vt_swap.odb ECO_STEM=5_7_close ECO_ROUTE_MODE=incremental \
	  ECO_PATCH_TCL=flow/spu_top/eco_close.tcl $(TOP_CLOSE_SETTINGS) \
	  ECO_SPEF="slow $(TOP_CLOSE_SPEF) fast $(TOP_CLOSE_SPEF)" ECO_SKEW_FILE=$(abspath $(TOP_RESULTS))/5_7_skew.txt \
	  ECO_SHIFT_HOLD_FILES="$(foreach corner,$(SHIFT_HOLD_CORNERS),$(abspath $(TOP_RESULTS))/5_7_shift_hold_$(corner).txt)"
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco_patch_route.tcl RUN_LOG_NAME_STEM=5_7_close_route \
	  NUM_CORES=$(TOP_ROUTE_CORES) ECO_STEM=5_7_close ECO_ACCESS_RETRIES=3 ECO_ROUTE_ALL=1

# Setup swaps on the routed patch in a session of SS and FF (setup_swap.tcl;
# the control clocks left out), then swaps of one corner, as after the first
# swap.
TOP_SETUP_SWAP = SETUP_SWAP_SLACK_PS=10 SETUP_SWAP_HOLD_PS=5 SETUP_SWAP_ROUNDS=3 \
  SETUP_SWAP_SKIP_CLOCKS="ctl_clk ctl_clk_out"
$(TOP_RESULTS)/5_8_vt_swap.odb: $(TOP_RESULTS)/5_7_close.odb
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/setup_swap.tcl RUN_LOG_NAME_STEM=5_8_setup CORNERS="slow fast" \
	  SETUP_SWAP_SOURCE=5_7_close.odb SETUP_SWAP_STEM=5_8_setup $(TOP_SETUP_SWAP)
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=5_8_setup_apply \
	  ECO_SOURCE=5_7_close.odb ECO_STEM=5_8_setup
	$(call top_vt_swaps,5_8_setup,5_8_vt,5_8_vt_swap)

# Second closing patch (flow/spu_top/eco_close2.tcl), on the routed and
# swapped first one: shift-mode hold chains, slew repair and hold mends at
# FF from that layout's own extraction, every net routed again, then the
# swaps of 5_8 again (5_10), then swaps for shift-mode hold at FF (5_11).
# 'make top-final' takes its result as 5_route.odb
# (runs/2026-12-28-top-close2.rst).
.PHONY: top-eco-close2
top-eco-close2: top-eco-close
	$(MAKE) $(TOP_RESULTS)/5_11_shift_fast.odb
	cp $(TOP_RESULTS)/5_11_shift_fast.odb $(TOP_RESULTS)/5_route.odb

TOP_CLOSE2_SPEF = $(abspath $(TOP_RESULTS))/5_8_vt_swap.spef
TOP_CLOSE2_SETTINGS = ECO_SLEW_MARGIN=10 ECO_MEND_HOLD=5 ECO_MEND_SETUP=60 ECO_NAME_PREFIX=eco2
$(TOP_RESULTS)/5_8_vt_swap.spef: $(TOP_RESULTS)/5_8_vt_swap.odb
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_9_extract \
	  ECO_SOURCE=5_8_vt_swap.odb ECO_STEM=5_8_vt_swap
$(TOP_RESULTS)/5_9_shift_hold_%.txt: $(TOP_RESULTS)/5_8_vt_swap.spef
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/spu_top/shift_hold.tcl RUN_LOG_NAME_STEM=5_9_shift_hold_$* \
	  CORNERS=$* $(CLOSE_SHIFT_SETTINGS) SHIFT_HOLD_SOURCE=5_8_vt_swap.odb SHIFT_HOLD_PARASITICS_FIRST=1 \
	  SHIFT_HOLD_SPEF=$(TOP_CLOSE2_SPEF) SHIFT_HOLD_FILE=5_9_shift_hold_$*.txt
$(TOP_RESULTS)/5_9_close2.odb: $(TOP_RESULTS)/5_8_vt_swap.spef \
  $(foreach corner,$(SHIFT_HOLD_CORNERS),$(TOP_RESULTS)/5_9_shift_hold_$(corner).txt)
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco_patch.tcl RUN_LOG_NAME_STEM=5_9_close2 CORNERS="slow fast" \
	  NUM_CORES=$(TOP_ROUTE_CORES) ECO_SOURCE=5_8_vt_swap.odb ECO_STEM=5_9_close2 ECO_ROUTE_MODE=incremental \
	  ECO_PATCH_TCL=flow/spu_top/eco_close2.tcl $(TOP_CLOSE2_SETTINGS) \
	  ECO_SPEF="slow $(TOP_CLOSE2_SPEF) fast $(TOP_CLOSE2_SPEF)" \
	  ECO_SHIFT_HOLD_FILES="$(foreach corner,$(SHIFT_HOLD_CORNERS),$(abspath $(TOP_RESULTS))/5_9_shift_hold_$(corner).txt)"
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco_patch_route.tcl RUN_LOG_NAME_STEM=5_9_close2_route \
	  NUM_CORES=$(TOP_ROUTE_CORES) ECO_STEM=5_9_close2 ECO_ACCESS_RETRIES=3 ECO_ROUTE_ALL=1
$(TOP_RESULTS)/5_10_vt_swap.odb: $(TOP_RESULTS)/5_9_close2.odb
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/setup_swap.tcl RUN_LOG_NAME_STEM=5_10_setup CORNERS="slow fast" \
	  SETUP_SWAP_SOURCE=5_9_close2.odb SETUP_SWAP_STEM=5_10_setup $(TOP_SETUP_SWAP)
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=5_10_setup_apply \
	  ECO_SOURCE=5_9_close2.odb ECO_STEM=5_10_setup
	$(call top_vt_swaps,5_10_setup,5_10_vt,5_10_vt_swap)

# Shift-mode hold at FF (5_11): a session of FF with the shift SDC alone and
# the routed wires read ahead of it, as sign-off reads them (vt_swap.tcl with
# VT_SWAP_SDC): data cells nearest the AXI4-Lite hold endpoints one flavour
# slower, then, where a path has no slower cell, the capture clock's buffers
# after the control clock gate one flavour faster. The swaps are then checked
# in a session of each other mode and corner (VT_SWAP_APPLY), which fails
# where a worst slack falls below 0 and below its figure before them. Where
# the session lists no swap, the layout stays that of 5_10 and no check
# session runs (VT_SWAP_APPLY stops on an empty list).
TOP_SHIFT_SWAP = VT_SWAP_SDC=$(SHIFT_HOLD_SDC) VT_SWAP_GATES_DC=1 VT_SWAP_SKEW_PS=1000 \
  VT_SWAP_HOLD_PS=3 VT_SWAP_SETUP_PS=20
TOP_SHIFT_SWAP_CHECKS = func-slow func-typical func-fast shift-slow shift-typical
$(TOP_RESULTS)/5_11_shift_fast.odb: $(TOP_RESULTS)/5_10_vt_swap.odb
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/vt_swap.tcl RUN_LOG_NAME_STEM=5_11_shift_fast CORNERS=fast \
	  VT_SWAP_SOURCE=5_10_vt_swap.odb VT_SWAP_STEM=5_11_shift_fast $(TOP_SHIFT_SWAP) \
	  VT_SWAP_ROUNDS=3 VT_SWAP_CAPTURE_ROUNDS=6
	if [ ! -s $(TOP_RESULTS)/5_11_shift_fast_swaps.txt ]; then \
	  echo "5_11: the session at FF listed no swap; the layout is that of 5_10_vt_swap and no check session runs"; \
	else \
	pids=; for check in $(TOP_SHIFT_SWAP_CHECKS); do \
	  mode=$${check%-*}; corner=$${check#*-}; \
	  sdc=$$([ $$mode = func ] && echo constraints/spu_top_func.sdc || echo $(SHIFT_HOLD_SDC)); \
	  $(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/vt_swap.tcl RUN_LOG_NAME_STEM=5_11_check_$$check \
	    CORNERS=$$corner SCAN_CONTROLS_FREE=0 VT_SWAP_SDC=$$sdc VT_SWAP_GATES_DC=$$([ $$mode = shift ] && echo 1 || echo 0) \
	    VT_SWAP_SOURCE=5_10_vt_swap.odb VT_SWAP_STEM= VT_SWAP_APPLY=$(abspath $(TOP_RESULTS))/5_11_shift_fast_swaps.txt \
	    VT_SWAP_SKEW_PS=1000 VT_SWAP_HOLD_PS=0 VT_SWAP_SETUP_PS=0 VT_SWAP_ROUNDS=0 NUM_CORES=2 \
	    >/dev/null 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	grep -h "worst .* slack" $(TOP_LOGS)/5_11_check_*.log; exit $$status; \
	fi
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=5_11_shift_fast_apply \
	  ECO_SOURCE=5_10_vt_swap.odb ECO_STEM=5_11_shift_fast

# The patch of the swapped top and a second swap (below), which the layout
# of runs/2026-12-26-restructured-top-eco.rst ran; the current build does
# not run them: 'make top-eco-patch' takes their result as 5_route.odb.
top-eco-patch: top-route
	$(MAKE) $(TOP_RESULTS)/5_7_swap.odb
	cp $(TOP_RESULTS)/5_7_swap.odb $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_5_swap.odb: $(TOP_RESULTS)/5_3_fillcell.odb
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_swap CORNERS="slow typical fast" \
	  ECO_SOURCE=5_3_fillcell.odb ECO_STEM=5_5_swap ECO_STEPS=setup ECO_SETUP_MARGIN=$(TOP_SWAP_SETUP_MARGIN) \
	  ECO_ROUTE_MODE=swap ECO_SKIP_HOLD_CLOCKS="ctl_clk ctl_clk_out" ECO_SKIP_SETUP_CLOCKS="ctl_clk ctl_clk_out" \
	  $(TOP_SWAP_SETTINGS)
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=5_5_swap_apply \
	  ECO_SOURCE=5_3_fillcell.odb ECO_STEM=5_5_swap $(TOP_SWAP_SETTINGS)

# The patch routes every signal net again, which moves setup by tens of ps
# (the first route of this top: -3.1 ps at SS after global routing, -80.6 ps
# on its extracted wires), so a second swap follows on the patched wires.
$(TOP_RESULTS)/5_7_swap.odb: $(TOP_RESULTS)/5_6_patch.odb
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_7_swap CORNERS="slow typical fast" \
	  ECO_SOURCE=5_6_patch.odb ECO_STEM=5_7_swap ECO_STEPS=setup ECO_SETUP_MARGIN=$(TOP_SWAP_SETUP_MARGIN) \
	  ECO_ROUTE_MODE=swap ECO_SKIP_HOLD_CLOCKS="ctl_clk ctl_clk_out" ECO_SKIP_SETUP_CLOCKS="ctl_clk ctl_clk_out" \
	  $(TOP_SWAP_SETTINGS)
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco_swap.tcl RUN_LOG_NAME_STEM=5_7_swap_apply \
	  ECO_SOURCE=5_6_patch.odb ECO_STEM=5_7_swap $(TOP_SWAP_SETTINGS)

# Patch of the swapped top (eco_timing.tcl): chains for the inputs' hold in
# shift mode, output buffers far from their ports, slew, setup and hold
# mends. The misses in shift mode come from a session a corner with the
# shift SDC alone (shift_hold.tcl), and every session reads the swapped top's
# extracted parasitics. Routing only the touched nets stopped with DRT-1231
# on an untouched net on main's top, so every signal net is routed again
# (ECO_ROUTE_MODE=full, about 2 h at 11 threads).
SHIFT_HOLD_SETTINGS = SHIFT_HOLD_SDC=$(SHIFT_HOLD_SDC) SHIFT_HOLD_MARGIN=15 \
  SHIFT_HOLD_CELL=BUFx2_ASAP7_75t_R SHIFT_HOLD_TRIAL_STAGES=4
ECO_PORT_SETTINGS = ECO_PORT_REACH_UM=100 ECO_PORT_OFFSET_UM=5 ECO_PORT_BUFFER_CELL=BUFx6f_ASAP7_75t_R ECO_MEND_HOLD=25

$(TOP_RESULTS)/5_6_patch.odb: $(TOP_RESULTS)/5_5_swap.odb
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_extract \
	  ECO_SOURCE=5_5_swap.odb ECO_STEM=5_5_swap
	for corner in $(SHIFT_HOLD_CORNERS); do \
	  $(TOP_ECO_FLOW) run RUN_SCRIPT=flow/spu_top/shift_hold.tcl RUN_LOG_NAME_STEM=5_6_shift_hold_$$corner \
	    CORNERS=$$corner $(SHIFT_HOLD_SETTINGS) SHIFT_HOLD_SOURCE=5_5_swap.odb \
	    SHIFT_HOLD_SPEF=$(abspath $(TOP_RESULTS))/5_5_swap.spef SHIFT_HOLD_FILE=5_6_shift_hold_$$corner.txt || exit 1; \
	done
	$(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/eco_patch.tcl RUN_LOG_NAME_STEM=5_6_patch CORNERS="slow fast" \
	  NUM_CORES=$(TOP_ROUTE_CORES) ECO_SOURCE=5_5_swap.odb ECO_STEM=5_6_patch \
	  ECO_PATCH_TCL=flow/spu_top/eco_timing.tcl ECO_ROUTE_MODE=full $(ECO_PORT_SETTINGS) \
	  ECO_SPEF="slow $(abspath $(TOP_RESULTS))/5_5_swap.spef fast $(abspath $(TOP_RESULTS))/5_5_swap.spef" \
	  ECO_SHIFT_HOLD_FILES="$(foreach corner,$(SHIFT_HOLD_CORNERS),$(abspath $(TOP_RESULTS))/5_6_shift_hold_$(corner).txt)"

# bad inputs of the shift session
# Shift constraints that leave the control clock gate's test enable free, and
# a top whose axil_wvalid port drives one of its input buffer's loads itself.
# Each case is a session at FF on the global-routed top (5_1_grt.odb), and
# each must stop with its own message. Both take under a minute.
# 'make shift-hold-case' alone runs the same session on the intact inputs.
SHIFT_HOLD_CASE_SOURCE = 5_1_grt.odb

.PHONY: shift-hold-case shift-hold-cases
shift-hold-case:
	$(TOP_FLOW) NUM_CORES=2 run RUN_SCRIPT=flow/spu_top/shift_hold.tcl RUN_LOG_NAME_STEM=shift_hold_case \
	  CORNERS=fast $(SHIFT_HOLD_SETTINGS) SHIFT_HOLD_SOURCE=$(SHIFT_HOLD_CASE_SOURCE) SHIFT_HOLD_FILE=shift_hold_case.txt

shift-hold-cases:
	mkdir -p $(CASES_DIR)
	$(call expect_failure,shift-hold-case SHIFT_HOLD_SDC=tests/cases/shift_hold/free_gate_enable.sdc,shift_free_gate_enable,shift hold: test enable of u_clock_reset.u_ctl_gate.u_cell is not held at 1)
	$(TOP_FLOW) NUM_CORES=2 run RUN_SCRIPT=tests/cases/shift_hold/port_second_load.tcl RUN_LOG_NAME_STEM=case_port_second_load \
	  CASE_SOURCE=$(SHIFT_HOLD_CASE_SOURCE) CASE_DATABASE=case_port_second_load.odb CASE_PORT=axil_wvalid
	$(call expect_failure,shift-hold-case SHIFT_HOLD_CASE_SOURCE=case_port_second_load.odb,shift_port_second_load,shift hold: axil_wvalid has 2 loads)
	rm -f $(TOP_RESULTS)/case_port_second_load.odb

# The full routed ECO of 2026-12-25 (runs/2026-12-25-top-eco.rst), kept for
# a later round: a session of all corners and one of the fast corner alone
# write 5_4_eco_unrouted.odb, which a third routes in full (about 2 h and
# 26 GB at 12 threads). The current build does not run it.
top-eco-full: top-route
	$(TOP_FLOW) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco1 CORNERS="slow typical fast" \
	  ECO_SOURCE=5_3_fillcell.odb ECO_STEM=5_4_eco1 ECO_STEPS="trim design setup hold mend" \
	  ECO_ROUTE_MODE=placed ECO_SKIP_HOLD_CLOCKS="ctl_clk ctl_clk_out" ECO_GLOBAL_ROUTE=full
	$(TOP_FLOW) run RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco2 CORNERS=fast \
	  ECO_SOURCE=5_4_eco1_placed.odb ECO_STEM=5_4_eco ECO_STEPS="hold mend" ECO_ROUTE_MODE=full \
	  ECO_HOLD_CLOCKS_ONLY="ctl_clk ctl_clk_out" ECO_HOLD_SETUP_MARGIN=300 ECO_MEND_SETUP=300 \
	  ECO_GLOBAL_ROUTE=full
	$(TOP_FLOW) run RUN_SCRIPT=flow/common/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route \
	  NUM_CORES=$(TOP_ROUTE_CORES) CORNERS="slow typical fast"
	cp $(TOP_RESULTS)/5_4_eco.odb $(TOP_RESULTS)/5_route.odb

top-final: top-eco-close2
	$(TOP_ECO_FLOW) finish
	tclsh scripts/memory_check.tcl $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.gds

top-clean:
	rm -rf $(TOP_WORK)

# sign-off
# 'make signoff' builds both levels from the RTL to GDS and runs the sign-off
# command in full on each, slice first, and then the project's own checks
# (mk/checks.mk), which read its layouts. It runs outside CI.
SIGNOFF_OUT = build/signoff

.PHONY: signoff signoff-slice signoff-top
signoff: slice-final-views top-final
	$(MAKE) memory-check
	$(MAKE) -k signoff-slice signoff-top checks verif-netlist

signoff-slice:
	signoff run signoff/spu_slice.toml -j 8 --record --out $(SIGNOFF_OUT)/spu_slice

# IR-drop feed points of the top at its bumps, from the routed top's M9 straps
.PHONY: top-ir-sources
top-ir-sources:
	IR_DATABASE=$(TOP_RESULTS)/6_final.odb IR_SOURCES=signoff/spu_top.sources.toml \
	  $(OPENROAD) -no_splash -exit scripts/ir_sources.tcl

signoff-top: top-ir-sources
	signoff run signoff/spu_top.toml -j 8 --record --out $(SIGNOFF_OUT)/spu_top

# continuous integration
# One entry point for CI: the function checks of both levels, the slice flow
# through global placement with its checks, and the early sign-off of both
# levels. The top's early run reads its synthesized netlist, built against
# views of the globally placed slice.

SIGNOFF_CI = build/signoff
SLICE_CI_VIEWS = $(SLICE_WORK)/views_gp

.PHONY: ci ci-slice-flow ci-early
ci:
	tclsh scripts/ci_summary.tcl $(MAKE) ci-function-slice+ci-function-top+ci-reset+ci-slice-flow ci-early

# The function checks of both levels run beside the slice flow, so that CI
# keeps near its time.
.PHONY: ci-function-slice ci-function-top ci-reset

ci-function-slice:
	signoff run signoff/spu_slice.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ci_slice_function

ci-function-top:
	signoff run signoff/spu_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_CI)/ci_top_function

ci-reset:
	$(MAKE) reset-x-rtl

ci-slice-flow: memory-check-cases slice-global-place
	$(SLICE_FLOW) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_gp \
	  CHECK_DATABASE=3_3_place_gp.odb
	$(MAKE) memory-check

ci-early: slice-global-place
	signoff run signoff/spu_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_CI)/ci_slice_early
	for corner in slow typical fast; do \
	  $(SLICE_FLOW) run RUN_SCRIPT=scripts/slice_views.tcl RUN_LOG_NAME_STEM=views_gp_$$corner \
	    CORNERS=$$corner VIEW_DIR=$(SLICE_CI_VIEWS) VIEW_SOURCE=3_3_place_gp.odb || exit 1; \
	done
	$(TOP_FLOW) SLICE_VIEWS=$(SLICE_CI_VIEWS) synth
	signoff run signoff/spu_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D slice_views=$(SLICE_CI_VIEWS) \
	  --out $(SIGNOFF_CI)/ci_top_early

# bench
# The sign-off command builds and runs the bench itself; this target is a
# quick local build of the same runs.

BENCH_DIR = build/bench/local
BENCH_RUNS = workload latency fold_stream same_line token reset_core reset_ctl reset_both registers backpressure corners

.PHONY: bench
bench:
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module spu_tb -Mdir $(BENCH_DIR) \
	  $(RTL_FILES) sim/fakeram_256x64.sv sim/icg_cell_model.sv model/spu_ref_pkg.sv tb/spu_tb.sv
	for run in $(BENCH_RUNS); do \
	  $(BENCH_DIR)/Vspu_tb +test=$$run +period_ns=0.9434 | grep -v "^- " | tail -1 | grep -q "^BENCH PASS" \
	    && echo "bench $$run: pass" || echo "bench $$run: FAIL"; \
	done

# model
# Murphi models of the ordering rules, outside CI (about ten minutes).

.PHONY: model
model:
	$(MAKE) -C model/murphi model

# unit
# Unit benches of the datapath, the slice and the top.

UNIT_DIR = build/unit_bench
UNIT_BENCHES = record_expander_tb diff_compactor_tb spu_slice_tb spu_top_smoke_tb

.PHONY: unit
unit:
	for bench in $(UNIT_BENCHES); do \
	  mkdir -p $(UNIT_DIR)/$$bench; \
	  verilator --binary --timing -j 4 -Wno-fatal --top-module $$bench -Mdir $(UNIT_DIR)/$$bench \
	    $(RTL_FILES) sim/fakeram_256x64.sv sim/icg_cell_model.sv tb/unit/$$bench.sv >$(UNIT_DIR)/$$bench.log 2>&1 || exit 1; \
	  $(UNIT_DIR)/$$bench/V$$bench | grep -E "PASS|FAIL" | tail -1 | tee $(UNIT_DIR)/$$bench.result; \
	  grep -q PASS $(UNIT_DIR)/$$bench.result || exit 1; \
	done

# own checks and simulations, one fragment for each group
include $(sort $(wildcard mk/*.mk))

# bad input of the swap check (VT_SWAP_APPLY): two cells of the worst func
# hold path at FF of 5_10_vt_swap.odb (u_req_east into u_slice6) one flavour
# faster; the session must stop on the worst hold slack
.PHONY: vt-swap-check-case
vt-swap-check-case:
	! $(TOP_ECO_FLOW) run RUN_SCRIPT=flow/common/vt_swap.tcl RUN_LOG_NAME_STEM=case_vt_swap_check \
	  CORNERS=fast SCAN_CONTROLS_FREE=0 VT_SWAP_SDC=constraints/spu_top_func.sdc VT_SWAP_GATES_DC=0 \
	  VT_SWAP_SOURCE=5_10_vt_swap.odb VT_SWAP_STEM= VT_SWAP_APPLY=$(abspath tests/cases/flow/vt_swap_bad_hold.txt) \
	  VT_SWAP_SKEW_PS=1000 VT_SWAP_HOLD_PS=0 VT_SWAP_SETUP_PS=0 VT_SWAP_ROUNDS=0 NUM_CORES=2
	grep "take the worst hold slack below 0" $(TOP_LOGS)/case_vt_swap_check.log
