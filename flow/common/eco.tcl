# Hold repair on the routed database, after detailed routing and before the
# final stage. The flow repairs hold with placement and global-route
# estimates. Timing from extracted wires reads some hold paths worse, so the
# last misses are mended here with the routing's own parasitics, and only the
# nets that the repair touches are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# parasitics of the routed wires
proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
eco_extract 5_4_eco_before

proc eco_report {label} {
  puts "eco: timing $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}
eco_report before

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# The routed repair keeps a smaller margin than the flow's, enough for flat
# timing across the levels. At the flow's 15 ps the slice took 6,307 changed
# cells and the incremental global route overflowed.
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
}
remove_fillers
global_route -start_incremental
repair_timing_helper -hold

# Cells that the repair left alone are locked while the new ones are
# legalized, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of new, moved or resized cells lose their wires
set nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, moved or resized, [dict size $nets] nets to route again"

# routing of the touched nets
global_route -end_incremental -allow_congestion
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect

eco_extract 5_4_eco_after
eco_report after
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
