# Detailed routing of an incremental patch (eco_patch.tcl) in a session of
# its own: only the nets that the patch touched get a guide, so the router
# keeps every other wire.
#   ECO_STEM           the patch's stem: STEM_guided.odb, STEM.guide (every
#                      net's global route) and STEM_nets.txt (the touched
#                      nets) in, STEM.odb out
#   ECO_ROUTE_EXTRA_PINS file of pins whose nets are routed again too
#   ECO_ROUTE_NEIGHBOUR_UM nets of cells this near a changed one get guides
#   ECO_ACCESS_RETRIES how often the router may start again after a pin
#                      without access point (DRT-1231), with that pin's net
#                      routed again too (default 0)
#   ECO_ROUTE_ALL      1: every signal wire is destroyed and every net routed
#                      again from its global route in STEM.guide (the other
#                      settings then add nothing)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_route_common.tcl]
set stem $::env(ECO_STEM)
load_design ${stem}_guided.odb 5_route.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

set stream [open $::env(RESULTS_DIR)/${stem}_nets.txt]
set touched [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set touched $name 1
}
close $stream

# an instance by its name, as written or with its brackets escaped, as the
# database keeps names from the netlist
proc eco_route_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

# the global routes of the named nets, from the patch's guide file
proc eco_route_guides {names file} {
  set in [open $::env(RESULTS_DIR)/${::stem}.guide]
  set out [open $file w]
  set found 0
  set keep 0
  while {[gets $in line] >= 0} {
    if {$line eq "("} {
      if {$keep} { puts $out $line }
      continue
    }
    if {$line eq ")"} {
      if {$keep} { puts $out $line }
      set keep 0
      continue
    }
    if {[llength $line] == 1} {
      set keep [dict exists $names $line]
      if {$keep} {
        puts $out $line
        incr found
      }
      continue
    }
    if {$keep} { puts $out $line }
  }
  close $in
  close $out
  if {$found != [dict size $names]} {
    error "eco patch route: [dict size $names] nets named, $found of them in ${::stem}.guide"
  }
}

# ECO_ROUTE_EXTRA_PINS: a file of pins (instance/terminal, a line each, #
# for comments) whose nets are routed again too, where an earlier session of
# this stage stopped on them
if {[env_var_exists_and_non_empty ECO_ROUTE_EXTRA_PINS]} {
  set stream [open $::env(ECO_ROUTE_EXTRA_PINS)]
  set extra_pins {}
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend extra_pins $line
    }
  }
  close $stream
  foreach pin_name $extra_pins {
    set slash [string last / $pin_name]
    set inst [eco_route_inst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]] eq "NULL" ||
        [set net [$iterm getNet]] eq "NULL"} {
      error "eco patch route: no net on $pin_name"
    }
    dict set touched [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco patch route: [$net getName] of $pin_name routed again"
  }
}

# ECO_ROUTE_NEIGHBOUR_UM: the nets of every cell within this distance of a
# new, moved or resized cell (STEM_cells.txt) get their guides too, with
# their wires kept, so that the router may move them. Without it the router
# of the top's closing patch held at 1,483 violations (526 of M1 and 825 of
# M2 spacing); with 1 um it held at 633 (245 and 382) after six passes
# (runs/2026-12-28-top-close.rst).
if {[env_var_exists_and_non_empty ECO_ROUTE_NEIGHBOUR_UM]} {
  set micron [$block getDbUnitsPerMicron]
  set reach [expr {round($::env(ECO_ROUTE_NEIGHBOUR_UM) * $micron)}]
  set bin [expr {10 * $micron}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins $bx,$by $inst
      }
    }
  }
  set stream [open $::env(RESULTS_DIR)/${stem}_cells.txt]
  set cells [split [string trim [read $stream]] "\n"]
  close $stream
  set neighbours [dict create]
  foreach name $cells {
    set inst [eco_route_inst $name]
    if {$inst eq "NULL"} {
      error "eco patch route: no cell $name of ${stem}_cells.txt"
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $bins $bx,$by]} {
          continue
        }
        foreach other [dict get $bins $bx,$by] {
          set ob [$other getBBox]
          if {[$ob xMax] >= $x0 && [$ob xMin] <= $x1 && [$ob yMax] >= $y0 && [$ob yMin] <= $y1} {
            dict set neighbours [$other getName] $other
          }
        }
      }
    }
  }
  set added 0
  dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
        dict set touched [$net getName] 1
        incr added
      }
    }
  }
  puts "eco patch route: [llength $cells] cells changed, [dict size $neighbours] cells within $::env(ECO_ROUTE_NEIGHBOUR_UM) um, $added of their nets get guides"
}

# ECO_ROUTE_ALL: the guides of every net, none of the old wires. With the
# touched nets and their neighbours' alone, the router of the top's closing
# patch held at 633 violations (runs/2026-12-28-top-close.rst).
if {[env_var_exists_and_non_empty ECO_ROUTE_ALL] && $::env(ECO_ROUTE_ALL)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      $net clearGuides
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  read_guides $::env(RESULTS_DIR)/${stem}.guide
  puts "eco patch route: every net from ${stem}.guide, $destroyed nets' wires destroyed"
  set touched {}
}

set untouched 0
if {[dict size $touched] > 0} {
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    $net clearGuides
    if {![dict exists $touched [$net getName]]} {
      if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        error "eco patch route: [$net getName] was not touched and has no wires"
      }
      incr untouched
    }
  }
}
set guides $::env(RESULTS_DIR)/${stem}_touched.guide
eco_route_guides $touched $guides
read_guides $guides
puts "eco patch route: [dict size $touched] nets with guides, $untouched without"
}

eco_route_check_fillers "eco patch route"
set arguments [eco_route_arguments $stem]

# The router stopped with DRT-1231, a pin without an access point, on a net
# that was not touched, in an earlier patch of the top. That net's wires are
# then removed too, it gets its global route, and the router starts again.
set retries [expr {[env_var_exists_and_non_empty ECO_ACCESS_RETRIES] ? $::env(ECO_ACCESS_RETRIES) : 0}]
for {set attempt 0} {1} {incr attempt} {
  if {![catch {log_cmd detailed_route {*}$arguments} message]} {
    break
  }
  # The error's text names the pin only in the log.
  set pin_text ""
  set log_file $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  if {[file exists $log_file]} {
    set stream [open $log_file]
    foreach line [split [read $stream] "\n"] {
      if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> found]} {
        set pin_text $found
      }
    }
    close $stream
  }
  set slash [string last / $pin_text]
  if {$attempt >= $retries || $slash < 0} {
    error "eco patch route: detailed routing stopped: $message [expr {$pin_text ne "" ? "on $pin_text" : ""}]"
  }
  set inst_name [string map {\\ {}} [string range $pin_text 0 [expr {$slash - 1}]]]
  set term_name [string range $pin_text [expr {$slash + 1}] end]
  set inst [eco_route_inst $inst_name]
  if {$inst eq "NULL" || [set iterm [$inst findITerm $term_name]] eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
    error "eco patch route: detailed routing stopped on $inst_name/$term_name, which has no net: $message"
  }
  puts "eco patch route: no access point for $inst_name/$term_name, net [$net getName] routed again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set extra $::env(RESULTS_DIR)/${stem}_retry.guide
  eco_route_guides [dict create [$net getName] 1] $extra
  read_guides $extra
}

eco_route_finish $stem "eco patch route"
