# Run through the flow's own make target 'run', which gives the flow's
# variables. CHECK_DATABASE names the database under RESULTS_DIR and
# CHECK_SDC the committed constraints of one mode.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
set block [ord::get_db_block]
set failures {}

# constraints that match nothing
# Each object query is counted while the constraints are read. A query that
# returns nothing fails unless it asks for -quiet.
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::checked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $queries {
  rename ::$query {}
  rename ::checked_$query ::$query
}
foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  if {[regexp {^Warning: (.*)$} $line -> message]} {
    lappend failures "timing setup: $message"
  }
}
puts $report

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set allowed {R0}
  if {[$master getSymmetryX]} {
    lappend allowed MX
  }
  if {[$master getSymmetryY]} {
    lappend allowed MY
  }
  if {[$master getSymmetryX] && [$master getSymmetryY]} {
    lappend allowed R180
  }
  if {$orient ni $allowed} {
    lappend failures "macro $name has orientation $orient, its symmetry allows $allowed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if {[llength $macros] == 0} {
  lappend failures "the design has no macro"
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 20} {
  lappend failures "[expr {$unconnected - 20}] more supply pins unconnected"
}
# Before detailed placement the cells are off their rows, so the grid is
# checked without them.
set grid_arguments {}
if {![info exists ::env(CHECK_LEGAL)] || $::env(CHECK_LEGAL) != 1} {
  set grid_arguments -floorplanning
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] {*}$grid_arguments} message]} {
      lappend failures "supply net [$net getName] fails check_power_grid: $message"
    }
  }
}

foreach failure $failures {
  puts "check_flow: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_flow: FAIL ([llength $failures] findings) $::env(CHECK_DATABASE) $::env(CHECK_SDC)"
  exit 1
}
puts "check_flow: PASS $::env(CHECK_DATABASE) $::env(CHECK_SDC)"
