export PLATFORM = asap7
export NUM_CORES = 8

# memory views come only from the derived memory set
MEMORY_SET_MK = build/memory/memory_set.mk
include $(MEMORY_SET_MK)
MEMORY_LEFS = $(foreach memory,$(MEMORIES),$(MEMORY_LEF_$(memory)))
MEMORY_SLOW_LIBS = $(foreach memory,$(MEMORIES),$(MEMORY_LIB_$(memory)_slow))
MEMORY_FAST_LIBS = $(foreach memory,$(MEMORIES),$(MEMORY_LIB_$(memory)_fast))
MEMORY_TYPICAL_LIBS = $(foreach memory,$(MEMORIES),$(MEMORY_LIB_$(memory)_typical))

# libraries and corners
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_SLOW_LIBS) $(BLOCK_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_FAST_LIBS) $(BLOCK_FAST_LIBS)
# the typical corner serves only the slice's views for power at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MEMORY_TYPICAL_LIBS) $(BLOCK_TYPICAL_LIBS)
export ADDITIONAL_LEFS = $(MEMORY_LEFS) $(BLOCK_LEFS)
export ADDITIONAL_LIBS = $(MEMORY_SLOW_LIBS) $(BLOCK_SLOW_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = flow/common/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 943.4
export ADDER_MAP_FILE =
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export POST_SYNTH_TCL = flow/common/scan_flops.tcl

# constraints
# The flow reads the functional constraints with scan enable and test mode
# free, so that one run covers both modes.
export SCAN_CONTROLS_FREE = 1

# floorplan
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# placement
export POST_GLOBAL_PLACE_TCL = flow/common/scan_chains.tcl
export POST_RESIZE_TCL = flow/common/supplies.tcl
export POST_DETAIL_PLACE_TCL = flow/common/supplies.tcl
export SKIP_REPORT_METRICS = 1

# parasitics estimated in every stage
export LAYER_PARASITICS_FILE = flow/common/rc.tcl

# clock tree
# Timing is repaired after the constraints are read again with the tree
# built (cts_post.tcl), so that port budgets follow the tree. The flow's own
# repair in the tree step is skipped.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/common/cts_pre.tcl
export POST_CTS_TCL = flow/common/cts_post.tcl
export FLOW_SDC = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# Hold is repaired to 15 ps: flat timing across the levels reads hold inside
# a block a few ps worse than the block alone.
export HOLD_SLACK_MARGIN = 15
export ECO_HOLD_MARGIN = 8
# routed ECO (flow/common/eco.tcl): setup slack a pin needs before the
# mend step buffers it for hold
export ECO_MEND_SETUP = 50
