# The grid is built again on a global-route database, and the database is
# routed globally again into the flow variant REGRID_VARIANT, so that a grid
# change can be judged on the first iterations of detailed routing without a
# new placement.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
pdngen -ripup
source $::env(PDN_TCL)
pdngen
global_connect

set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
pin_access
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_regrid.rpt

set variant $::env(WORK_HOME)/results/asap7/spu_top/$::env(REGRID_VARIANT)
file mkdir $variant
write_db $variant/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $variant/5_1_grt.sdc
