# Hold repair after global routing, in a session of one corner (CORNERS),
# with the global routes' parasitics. HOLD_GRT_SOURCE names the database read
# and HOLD_GRT_RESULT the one written, both under RESULTS_DIR.
# The tree step's hold repair (hold_corner.tcl) reads placement estimates.
# The frozen top left it at -71.4 ps at FF, and global routing then read
# -90.1 ps at FF and -136.1 ps at SS, on host ports, scan inputs and scan hops
# into registers behind gated branches and late leaves of the tree, which
# arrive up to 200 ps after the earliest at FF. The flow's own repair after
# global routing (grt_repair.tcl) leaves hold alone, since with both corners
# loaded the control clock's latency mixes them. So hold is repaired here
# once a corner: the slow corner first, where setup is read directly, then
# the fast one. At the fast corner alone, with the fast setup slack standing
# in for the slow (HOLD_SETUP_MARGIN, 300 ps), the frozen top got 43 hold
# buffers for 2,339 endpoints and kept -90.1 ps: the misses lie on host-port
# and scan paths with 200 to 280 ps of fast setup slack.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_GRT_SOURCE) 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {![grt::have_routes]} {
  error "hold_grt: $::env(HOLD_GRT_SOURCE) has no global routes"
}
estimate_parasitics -global_routing
puts "hold_grt: corner $::env(CORNERS), before"
report_worst_slack -max
report_worst_slack -min
report_tns

# Only one corner is loaded, so setup is guarded at that corner. At the fast
# corner its setup slack stands in for the slow corner's: paths with less
# than HOLD_SETUP_MARGIN of fast setup slack get no hold buffer there. At the
# slow corner setup is read directly, with HOLD_GRT_SLOW_SETUP_MARGIN.
if {$::env(CORNERS) eq "fast" && [info exists ::env(HOLD_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(HOLD_SETUP_MARGIN)
} elseif {[info exists ::env(HOLD_GRT_SLOW_SETUP_MARGIN)]} {
  set ::env(SETUP_SLACK_MARGIN) $::env(HOLD_GRT_SLOW_SETUP_MARGIN)
}
global_route -start_incremental
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file \
  $::env(REPORTS_DIR)/congestion_hold_grt_$::env(CORNERS).rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "hold_grt: corner $::env(CORNERS), after"
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_GRT_RESULT)
