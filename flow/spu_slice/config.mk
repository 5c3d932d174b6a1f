export DESIGN_NAME = spu_slice
export DESIGN_NICKNAME = spu_slice
MEMORIES = fakeram_256x64
include flow/common/asap7.mk

export VERILOG_FILES = $(SLICE_RTL)
export SDC_FILE = constraints/spu_slice_func.sdc

# floorplan
export CORE_UTILIZATION_START = 52
export CORE_MARGIN_UM = 1.08
export PRE_FLOORPLAN_TCL = flow/spu_slice/outline.tcl
export POST_FLOORPLAN_TCL = flow/spu_slice/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = flow/spu_slice/macros.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# power grid
export PDN_TCL = flow/spu_slice/pdn.tcl
export POST_PDN_TCL = flow/spu_slice/m6_stripes.tcl
export M6_PAIR_PERIOD = 9.6
export M6_PAIR_OFFSET = 1.0

# placement
export PLACE_DENSITY = 0.62
# port buffers go back next to their pins after global placement
export PORT_BUFFERS_TCL = flow/common/port_buffers.tcl

# floorplan targets held by the floorplan check
export CORE_UTILIZATION_MAX = 68
export SIGNAL_TOP_LAYER = M6
export SUPPLY_TOP_LAYER = M6
export PIN_SIDES = * north
export PIN_LAYERS = M3 M5

# clock tree and routing
# Setup repair after the tree stops at the worst 5% of violating endpoints:
# the clock gates' enables from input pins miss by up to 390 ps after the
# tree, which no repair closes, and a full pass took over ten minutes without
# gain. The repair after global routing is skipped for the same reason.
export TNS_END_PERCENT = 5
export SKIP_INCREMENTAL_REPAIR = 1
# Detailed routing stops after 24 iterations: the first full pass is run for
# its layout checks with its timing known to miss.
export DETAILED_ROUTE_END_ITERATION = 24

# routed hold repair (make slice-eco)
# Hold is repaired to 8 ps on the extracted routing, whose worst slacks equal
# sign-off's on this slice within 0.05 ps. The full reroute moves slack by up
# to 7 ps, and the repair's own nets are timed by wire load until then.
export ECO_HOLD_MARGIN = 8
export ECO_SLEW_MARGIN = 2
# With inputs held 25 ps after the edge, the hold buffers that the tree and
# global-route repairs put on input paths for a budget of 0 are partly spare.
# Those on setup paths under 40 ps at SS become plain BUFx2, setup is then
# repaired to 30 ps over every miss (the last full reroute cost 30 ps at SS),
# and hold repair puts back what the fast corner needs.
export ECO_STEPS = trim design setup hold mend
export ECO_TRIM_SLACK = 40
export ECO_TRIM_PATTERN = hold*
export ECO_TRIM_CELL = BUFx2_ASAP7_75t_R
export ECO_SETUP_MARGIN = 30
export ECO_TNS_END_PERCENT = 100
# hold buffers leave 20 ps of setup at the corners loaded
export ECO_HOLD_SETUP_MARGIN = 20
# buffer for the endpoints that repair_timing leaves
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
# every signal net routed again in the second step of make slice-eco
export ECO_ROUTE_MODE = full
# bands mode: touched nets routed in bands, with held wires obstructed
# within 5 um
export ECO_ROUTE_END_ITERATION = 12
export ECO_ROUTE_BANDS = 4
export ECO_ROUTE_REACH = 5
