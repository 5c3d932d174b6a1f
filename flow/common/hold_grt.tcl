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

# Many endpoints at the slices' inputs miss hold by 20 to 40 ps at FF, and
# repair_timing took two buffers a pass there (about 40 s a pass at the top).
# With HOLD_GRT_MEND_SETUP set, each hold endpoint whose setup slack exceeds
# it first gets a buffer (HOLD_GRT_MEND_CELL) at its pin, in up to three
# rounds, and repair_timing takes what remains.
# a buffer for a slice's pin goes 1 um outside the slice's nearest edge
proc hold_grt_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return {}
  }
  set box [$inst getBBox]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set shape [$iterm getBBox]
  set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
  set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
  set margin $micron
  set left [expr {$x - [$box xMin]}]
  set right [expr {[$box xMax] - $x}]
  set bottom [expr {$y - [$box yMin]}]
  set top [expr {[$box yMax] - $y}]
  set nearest [tcl::mathfunc::min $left $right $bottom $top]
  if {$nearest == $left} {
    set x [expr {[$box xMin] - $margin}]
  } elseif {$nearest == $right} {
    set x [expr {[$box xMax] + $margin}]
  } elseif {$nearest == $bottom} {
    set y [expr {[$box yMin] - $margin}]
  } else {
    set y [expr {[$box yMax] + $margin}]
  }
  return [list -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]]
}

if {[info exists ::env(HOLD_GRT_MEND_SETUP)]} {
  # insert_buffer legalizes each buffer with the detailed placer's grid,
  # which only a detailed placement sets up (else a floating-point exception)
  detailed_placement
  set mended 0
  for {set round 1} {$round <= 3} {incr round} {
    set names [dict create]
    foreach path_end [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) \
                        -group_path_count 100000 -endpoint_path_count 1] {
      dict set names [get_full_name [[$path_end path] pin]] 1
    }
    set pins {}
    foreach name [dict keys $names] {
      set pin [get_pins $name]
      if {[get_property $pin slack_max] > $::env(HOLD_GRT_MEND_SETUP)} {
        lappend pins $pin
      }
    }
    puts "hold_grt: round $round, [dict size $names] hold endpoints, [llength $pins] mended"
    if {$pins eq {}} {
      break
    }
    foreach pin $pins {
      incr mended
      insert_buffer -buffer_cell $::env(HOLD_GRT_MEND_CELL) -load_pins [list $pin] \
        -buffer_name hold_grt_mend_$mended -net_name hold_grt_mend_net_$mended \
        {*}[hold_grt_location $pin]
    }
    estimate_parasitics -global_routing
  }
}
if {[info exists ::env(HOLD_GRT_REPAIRS_PER_PASS)]} {
  repair_timing_helper -hold -max_repairs_per_pass $::env(HOLD_GRT_REPAIRS_PER_PASS)
} else {
  repair_timing_helper -hold
}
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
