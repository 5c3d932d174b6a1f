# Timing of a stage through the flow's make target 'run', with CORNERS set to
# one corner: CHECK_DATABASE under RESULTS_DIR and CHECK_SDC for the mode.
# Parasitics follow the stage: placement estimates up to the tree, global
# routes after global routing (5_1_*), extraction once detailed routing is
# done.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database $::env(CHECK_DATABASE)
read_db $::env(RESULTS_DIR)/$database
set stage [string index $database 0]
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
source $::env(LAYER_PARASITICS_FILE)
set routed [expr {$stage >= 6 || ($stage == 5 && ![string match 5_1_* $database])}]
if {$routed} {
  # extraction alone annotates no net for the timer, so its SPEF is read back
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join $::env(RESULTS_DIR) timing_report_$::env(CORNERS).spef]
  write_spef $spef
  read_spef $spef
} elseif {$stage == 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

puts "corner $::env(CORNERS) database $database"
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 6 -digits 1
