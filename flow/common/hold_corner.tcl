# Hold repair after the tree in a session of one corner (CORNERS)
# With the slow and fast corners loaded together, the control clock's latency
# mixes them, and hold repair chased a miss of -512 ps that no single corner
# has until it ran out of buffers. The tree step repairs setup only, and hold
# is repaired here at the fast corner alone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# With the slow corner not loaded, the fast corner's setup slack stands in
# for it: a hold buffer on a port's path to a clock gate cost 262 ps at the
# slow corner. Paths with less than HOLD_SETUP_MARGIN of fast setup slack get
# no hold buffer here.
if {[info exists ::env(HOLD_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(HOLD_SETUP_MARGIN)
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/4_2_hold.odb
