# Placed timing through the flow's make target 'run', with CORNERS set to one
# corner: CHECK_DATABASE under RESULTS_DIR, CHECK_SDC for the mode and
# placement parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "corner $::env(CORNERS)"
report_wns -max -digits 1
report_tns -max -digits 1
report_wns -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 12 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
