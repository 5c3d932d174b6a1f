# bad top: one load of the input buffer of CASE_PORT moved onto the port's
# own net, so that the port drives two cells
read_db $::env(RESULTS_DIR)/$::env(CASE_SOURCE)
set block [ord::get_db_block]
global_route -start_incremental

set port_net [[$block findBTerm $::env(CASE_PORT)] getNet]
set input_buffer [[lindex [$port_net getITerms] 0] getInst]
set moved {}
foreach load [[[$input_buffer findITerm Y] getNet] getITerms] {
  if {[$load isInputSignal]} {
    set moved $load
    break
  }
}
if {$moved eq ""} {
  error "case: [$input_buffer getName] has no load"
}
$moved disconnect
$moved connect $port_net
puts "case: [[$moved getInst] getName]/[[$moved getMTerm] getName] moved from [$input_buffer getName] onto $::env(CASE_PORT)"

# rerouted, so that the shift session reads the port's net on its own routes
global_route -end_incremental
write_db $::env(RESULTS_DIR)/$::env(CASE_DATABASE)
