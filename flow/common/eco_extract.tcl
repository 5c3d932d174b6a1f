# parasitics of a routed database for a later ECO session (ECO_SOURCE to
# ECO_STEM.spef); the database itself is not written, since extraction
# rewrites its wires without the router's patches
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE) 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM).spef
