# Repair after global routing, with the global routes' parasitics: slews and
# capacitances first, then setup only. Hold buffers are kept (no buffer
# removal), since hold is repaired in a session of the fast corner, where the
# slow corner's setup cannot be seen.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -setup -skip_buffer_removal
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_grt_repair_timing.rpt

estimate_parasitics -global_routing
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
