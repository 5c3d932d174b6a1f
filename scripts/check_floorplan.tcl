# Run through the flow's own make target 'run', which gives the flow's
# variables. CHECK_DATABASE names the placed database under RESULTS_DIR.
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set level $::env(DESIGN_NAME)
set failures {}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc fail {message} {
  upvar failures failures
  lappend failures $message
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set die_ux [um [$die xMax]]
set die_uy [um [$die yMax]]
lassign $::env(MACRO_PLACE_HALO) halo

# cells and macros
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + ([um [$box getDX]] + 2 * $halo) * ([um [$box getDY]] + 2 * $halo)}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# utilization
# The core was sized for 52% of its free area at the scan netlist, so the
# placed cells may only have grown from there.
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "utilization: %.1f%% of %.0f um2 free core area" $utilization $free_area]
if {$utilization < $::env(CORE_UTILIZATION_START) - 0.5 || $utilization > $::env(CORE_UTILIZATION_MAX)} {
  fail [format "utilization %.1f%% outside %s%% to %s%%" $utilization $::env(CORE_UTILIZATION_START) $::env(CORE_UTILIZATION_MAX)]
}

# keep-outs
# Rows are checked always, cells only once they are legalized.
set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL) == 1}]
set halo_dbu [ord::microns_to_dbu $halo]
foreach macro $macros {
  set box [$macro getBBox]
  set xl [expr {[$box xMin] - $halo_dbu}]
  set yl [expr {[$box yMin] - $halo_dbu}]
  set xh [expr {[$box xMax] + $halo_dbu}]
  set yh [expr {[$box yMax] + $halo_dbu}]
  foreach inst [expr {$legal ? $cells : {}}] {
    set cell_box [$inst getBBox]
    if {[$cell_box xMin] < $xh && [$cell_box xMax] > $xl && [$cell_box yMin] < $yh && [$cell_box yMax] > $yl} {
      fail "cell [$inst getName] inside the keep-out of [$macro getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $xh && [$row_box xMax] > $xl && [$row_box yMin] < $yh && [$row_box yMax] > $yl} {
      fail "row [$row getName] inside the keep-out of [$macro getName]"
    }
  }
}

# routing layers
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$top_layer > [[$tech findLayer $::env(SIGNAL_TOP_LAYER)] getRoutingLevel]} {
  fail "signal routing reaches $::env(MAX_ROUTING_LAYER), above $::env(SIGNAL_TOP_LAYER)"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          continue
        }
        set layer [$wire getTechLayer]
        if {[$layer getRoutingLevel] > [[$tech findLayer $::env(SUPPLY_TOP_LAYER)] getRoutingLevel]} {
          fail "supply wire of [$net getName] on [$layer getName], above $::env(SUPPLY_TOP_LAYER)"
          break
        }
      }
    }
  }
}

# pins
# Each signal pin must lie on its interface's edge and on an allowed layer.
proc pin_edge {bterm} {
  upvar die_lx die_lx die_ly die_ly die_ux die_ux die_uy die_uy
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {abs([um [$box yMax]] - $die_uy) < 0.001} {
        return [list north $layer]
      } elseif {abs([um [$box yMin]] - $die_ly) < 0.001} {
        return [list south $layer]
      } elseif {abs([um [$box xMin]] - $die_lx) < 0.001} {
        return [list west $layer]
      } elseif {abs([um [$box xMax]] - $die_ux) < 0.001} {
        return [list east $layer]
      }
      return [list inside $layer]
    }
  }
  return [list unplaced none]
}

set pin_rules $::env(PIN_SIDES)
set pin_layers $::env(PIN_LAYERS)
set misplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $pin_rules {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  lassign [pin_edge $bterm] side layer
  if {$side ne $expected || $layer ni $pin_layers} {
    incr misplaced
    if {$misplaced <= 10} {
      fail "pin $name on the $side edge on $layer, expected the $expected edge on $pin_layers"
    }
  }
}
if {$misplaced > 10} {
  fail "[expr {$misplaced - 10}] more pins misplaced"
}

# scan chains
# Every register is a scan flop on exactly one chain, which runs from
# scan_in[k] through SI and QN to scan_out[k].
set flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match ICG* [$master getName]]} {
    if {![string match SDF* [$master getName]]} {
      fail "register [$inst getName] is not a scan flop"
    }
    dict set flops [$inst getName] 0
  }
}

# The next element after a net: a scan flop's SI, a hardened block's
# scan_in pin (the chain goes on from its scan_out pin of the same index) or
# the scan_out port. Buffers are passed through.
proc chain_next {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      return [list block [$inst findITerm "scan_out\[$index\]"]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set next [chain_next $output]
        if {$next ne ""} {
          return $next
        }
      }
    }
  }
  return ""
}

set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    continue
  }
  incr chains
  set net [$bterm getNet]
  set length 0
  set blocks 0
  set end ""
  while {$net ne "NULL"} {
    lassign [chain_next $net] kind next
    if {$kind eq ""} {
      break
    }
    if {$kind eq "port"} {
      set end $next
      break
    }
    if {$kind eq "block"} {
      incr blocks
      set net [$next getNet]
      continue
    }
    set name [$next getName]
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      fail "chain $index passes $name twice"
      break
    }
    dict set flops $name 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  puts "scan: chain $index, $length flops, $blocks block chains, ends at [expr {$end eq "" ? "nothing" : $end}]"
  if {$end ne "scan_out\[$index\]"} {
    fail "chain $index ends at [expr {$end eq "" ? "an open net" : $end}], not scan_out\[$index\]"
  }
}
set unchained [llength [lmap {name used} $flops {if {$used} continue; set name}]]
if {$chains == 0} {
  fail "no scan_in port"
}
if {$unchained > 0} {
  fail "$unchained scan flops on no chain"
}

source [file join [file dirname [info script]] check_floorplan_$level.tcl]

foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "check_floorplan: FAIL ([llength $failures] findings) $level $::env(CHECK_DATABASE)"
  exit 1
}
puts "check_floorplan: PASS $level $::env(CHECK_DATABASE)"
