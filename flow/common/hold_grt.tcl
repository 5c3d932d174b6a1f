# Hold repair after global routing, with the global routes' parasitics, at
# the corners in CORNERS. HOLD_GRT_SOURCE names the database read
# and HOLD_GRT_RESULT the one written, both under RESULTS_DIR.
# The tree step's hold repair (hold_corner.tcl) reads placement estimates.
# The frozen top left it at -71.4 ps at FF, and global routing then read
# -90.1 ps at FF and -136.1 ps at SS, on host ports, scan inputs and scan hops
# into registers behind gated branches and late leaves of the tree, which
# arrive up to 200 ps after the earliest at FF. The flow's own repair after
# global routing (grt_repair.tcl) leaves hold alone, since with both corners
# loaded the control clock's latency mixes them. So hold is repaired here
# first at the slow corner alone, where setup is read directly, and then with
# both corners loaded and the control clocks left out. A session of the fast
# corner alone, with its setup slack standing in for the slow corner's
# (HOLD_SETUP_MARGIN, 300 ps), put delay cells on paths that the slow corner
# needs: setup at SS fell from -23.4 to -221.6 ps after 43 buffers.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_GRT_SOURCE) 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {![grt::have_routes]} {
  error "hold_grt: $::env(HOLD_GRT_SOURCE) has no global routes"
}
estimate_parasitics -global_routing
puts "hold_grt: corners $::env(CORNERS), before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Setup is guarded at the slow corner (HOLD_GRT_SLOW_SETUP_MARGIN). With both
# corners loaded the control clocks' paths are left out of the repair, since
# their latency mixes the corners there.
if {[llength $::env(CORNERS)] > 1 && [info exists ::env(HOLD_GRT_SKIP_CLOCKS)]} {
  foreach clock $::env(HOLD_GRT_SKIP_CLOCKS) {
    set_false_path -hold -from [get_clocks $clock]
    set_false_path -hold -to [get_clocks $clock]
  }
}
if {$::env(CORNERS) eq "fast"} {
  error "hold_grt: the slow corner must be loaded, since setup is guarded there"
}
if {[info exists ::env(HOLD_GRT_SLOW_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(HOLD_GRT_SLOW_SETUP_MARGIN)
}
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file \
  $::env(REPORTS_DIR)/congestion_hold_grt_[join $::env(CORNERS) _].rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "hold_grt: corners $::env(CORNERS), after"
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_GRT_RESULT)
