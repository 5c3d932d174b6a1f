# Small edits on a routed database, with every untouched wire kept.
#   ECO_SOURCE       database read under RESULTS_DIR (5_5_swap.odb)
#   ECO_STEM         stem of what is written (5_6_patch): STEM.odb
#   ECO_PATCH_TCL    the design's edits, sourced in turn; they may move,
#                    add or resize cells and append net names to ::eco_reroute
#   ECO_REROUTE_NETS nets whose wires are routed again without other edits
#   ECO_ROUTE_MODE   incremental (the touched nets alone, which
#                    eco_patch_route.tcl routes from STEM_guided.odb) or full
#                    (every signal net routed again from a new global route,
#                    here)
#   ECO_SPEF         corner and SPEF pairs of the source's routing
#                    (eco_extract.tcl), for edits that read timing
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route_common.tcl]
load_design $::env(ECO_SOURCE) 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set stem $::env(ECO_STEM)
set block [ord::get_db_block]

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
set ::eco_full [expr {[env_var_exists_and_non_empty ECO_ROUTE_MODE] && $::env(ECO_ROUTE_MODE) eq "full"}]
if {!$::eco_full} {
  # the layer adjustments of the flow's global route
  if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
  } else {
    source $::env(PLATFORM_DIR)/fastroute.tcl
  }
  global_route -start_incremental
}

# Nets are first estimated from placement, so that nets that the edits add
# or change keep an estimate of their wires, and the routed ones are then
# read back. Extraction here would rewrite every wire without the router's
# patches, so the parasitics come from a session of their own.
proc eco_parasitics {} {
  if {![env_var_exists_and_non_empty ECO_SPEF]} {
    return
  }
  estimate_parasitics -placement
  foreach {corner spef} $::env(ECO_SPEF) {
    read_spef -corner $corner $spef
  }
}
eco_parasitics

set ::eco_reroute {}
if {[env_var_exists_and_non_empty ECO_REROUTE_NETS]} {
  lappend ::eco_reroute {*}$::env(ECO_REROUTE_NETS)
}
if {[env_var_exists_and_non_empty ECO_PATCH_TCL]} {
  foreach script $::env(ECO_PATCH_TCL) {
    source $script
  }
}

# Only new and moved cells are legalized: the others are locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets of new, moved or resized cells, and the listed nets, lose their wires;
# a cell that only took another threshold-voltage flavour of its master keeps
# its place and pins, and its wires stay
proc eco_patch_flavour_only {old new} {
  lassign $old old_location old_master
  lassign $new new_location new_master
  if {$old_location ne $new_location ||
      ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $old_master -> old_base] ||
      ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $new_master -> new_base] || $old_base ne $new_base} {
    return 0
  }
  set db [ord::get_db]
  set a [$db findMaster $old_master]
  set b [$db findMaster $new_master]
  expr {[$a getWidth] == [$b getWidth] && [$a getHeight] == [$b getHeight]}
}
set nets [dict create]
set changed 0
set changed_cells {}
set flavours 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  if {[dict exists $before $name] && [eco_patch_flavour_only [dict get $before $name] $now]} {
    incr flavours
    continue
  }
  incr changed
  lappend changed_cells $name
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $::eco_reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco patch: no net $name"
  }
  dict set nets $name $net
}
puts "eco patch: $changed cells new, moved or resized, $flavours of another flavour only, [dict size $nets] nets touched"

# In incremental mode the router stopped in its third pass with DRT-1231 (a
# pin without access point) on a net that was not touched, so full mode
# routes every signal net again from a new global route.
if {$::eco_full} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set arguments {}
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  pin_access {*}$arguments
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_${stem}.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
} else {
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
}
if {[env_var_exists_and_non_empty ECO_PATCH_STOP]} {
  orfs_write_db $::env(RESULTS_DIR)/${stem}_placed.odb
  exit
}

# The global route gives every net a guide. Incremental mode stops here: it
# writes the database, the guides, the touched nets and the new, moved or
# resized cells, and
# eco_patch_route.tcl routes in a session of its own in which only the
# touched nets get their guides, so that every other wire stays.
if {!$::eco_full} {
  write_guides $::env(RESULTS_DIR)/${stem}.guide
  set stream [open $::env(RESULTS_DIR)/${stem}_nets.txt w]
  foreach name [lsort [dict keys $nets]] {
    puts $stream $name
  }
  close $stream
  set stream [open $::env(RESULTS_DIR)/${stem}_cells.txt w]
  foreach name [lsort $changed_cells] {
    puts $stream $name
  }
  close $stream
  orfs_write_db $::env(RESULTS_DIR)/${stem}_guided.odb
  exit
}
set_propagated_clock [all_clocks]

eco_route_check_fillers "eco patch"
set arguments [eco_route_arguments $stem]
log_cmd detailed_route {*}$arguments

eco_route_finish $stem "eco patch"
