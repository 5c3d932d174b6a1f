set flat_check flat-timing
source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(FLAT_MODE)

# constraints
# The tree is built, so the SDC counts port budgets from the mean arrival.
# FLAT_IDEAL_CLOCKS keeps the clocks ideal for a placed design only.
set ::clock_tree_built [expr {!([info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) == 1)}]
read_sdc $::env(FLAT_SDC)

# In shift mode the top's constraints clock only its own gates' outputs. The
# slices' gates get the copy of clk that their own constraints give them.
if {$mode eq "shift"} {
  create_generated_clock -name slice_gated_clk -combinational -source [get_ports clk] [get_pins u_slice*/*/GCLK]
  set_clock_uncertainty -setup 28 [get_clocks slice_gated_clk]
  set_clock_uncertainty -hold 8 [get_clocks slice_gated_clk]
  # created after the constraints, which propagate only the clocks they define
  if {$::clock_tree_built} {
    set_propagated_clock [get_clocks slice_gated_clk]
  }
}

# The slices' memories have a typical view only. Their own constraints
# derate them by 10%, which the top's constraints leave out.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# figures
set figures {}
foreach {name value} [list setup_wns [sta::worst_slack_cmd max] setup_tns [sta::total_negative_slack_cmd max] \
  hold_wns [sta::worst_slack_cmd min] hold_tns [sta::total_negative_slack_cmd min]] {
  if {![string is double -strict $value] || abs($value) > 1e-3} {
    flat_fail "mode=$mode no $name figure ($value)"
  }
  dict set figures $name [expr {$value * 1e9}]
}
puts [format "FLAT corner=%s mode=%s setup_wns_ns=%.4f setup_tns_ns=%.4f hold_wns_ns=%.4f hold_tns_ns=%.4f" \
  $corner $mode {*}[dict values $figures]]

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1

if {[dict get $figures setup_wns] < 0 || [dict get $figures hold_wns] < 0} {
  flat_fail [format "mode=%s setup slack %.4f ns, hold slack %.4f ns" $mode [dict get $figures setup_wns] [dict get $figures hold_wns]]
}
puts [format "flat-timing: PASS corner=%s mode=%s setup slack %.4f ns, hold slack %.4f ns" \
  $corner $mode [dict get $figures setup_wns] [dict get $figures hold_wns]]
