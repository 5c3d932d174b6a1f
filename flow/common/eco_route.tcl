source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_unrouted.odb 5_route.sdc
set_propagated_clock [all_clocks]

# the arguments of the flow's detail_route.tcl
set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/5_4_eco_maze.log]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  lappend arguments {*}$::env(DETAILED_ROUTE_ARGS)
} else {
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend arguments -verbose 1 -drc_report_iter_step 5
}
log_cmd detailed_route {*}$arguments

# antennas as in the flow
if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set iterations 1
  if {[repair_antennas]} {
    detailed_route {*}$arguments
  }
  while {[check_antennas] && $iterations < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$arguments
    incr iterations
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco-failed.odb
  error "eco: $violations routing violations left"
}
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# timing on the new routing
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_after.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
puts "eco: timing after"
foreach corner $::env(CORNERS) {
  report_checks -path_delay min_max -scenes $corner -format end
}
report_tns -min
report_tns -max
report_check_types -max_slew -violators
