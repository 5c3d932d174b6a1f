proc fail {message} {
  puts "ir-spread: FAIL $message"
  exit 1
}

foreach name {IR_DATABASE IR_SOURCES IR_SIGNOFF IR_SPREAD_MAX IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {IR_DATABASE IR_SOURCES} {
  if {![file isfile $::env($name)]} {
    fail "missing input $::env($name)"
  }
}
set limit $::env(IR_SPREAD_MAX)
if {![string is double -strict $limit] || $limit <= 0} {
  fail "limit '$limit' is not a percentage"
}
file mkdir $::env(IR_OUT)

# feed points
# The sources file holds one array of points a net under [power.sources].
# Every other line is refused, so that a point cannot be lost unread.
set points {}
set source_net ""
set section ""
set channel [open $::env(IR_SOURCES)]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^\[([A-Za-z0-9_.]+)\]$} $line -> section]} {
    if {$section ne "power.sources"} {
      fail "$::env(IR_SOURCES) line $number: unexpected table \[$section\]"
    }
  } elseif {$source_net eq "" && $section eq "power.sources" && [regexp {^([A-Za-z_][A-Za-z0-9_]*)\s*=\s*\[$} $line -> source_net]} {
    if {[dict exists $points $source_net]} {
      fail "$::env(IR_SOURCES) line $number: second array for $source_net"
    }
    dict set points $source_net {}
  } elseif {$source_net ne "" && [regexp {^\[\s*"([A-Za-z0-9_]+)"\s*,\s*([-0-9.eE+]+)\s*,\s*([-0-9.eE+]+)\s*\],?$} $line -> layer x y]
            && [string is double -strict $x] && [string is double -strict $y]} {
    dict lappend points $source_net [list $layer $x $y]
  } elseif {$source_net ne "" && $line eq "\]"} {
    set source_net ""
  } else {
    fail "$::env(IR_SOURCES) line $number: cannot parse '$line'"
  }
}
close $channel
if {$source_net ne ""} {
  fail "$::env(IR_SOURCES): the points of $source_net are not closed"
}
if {[dict size $points] == 0} {
  fail "$::env(IR_SOURCES) has no \[power.sources\] array"
}
dict for {net net_points} $points {
  if {[llength $net_points] == 0} {
    fail "$::env(IR_SOURCES) has no feed point for $net"
  }
}

# sign-off settings
# Voltage, layer resistances and instance powers are read from the
# sign-off's own IR script of each net, one 'set ::so::NAME' line each.
# Only quoted words are taken, so that nothing in the script is evaluated.
proc signoff_line {path name} {
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[string match "set ::so::$name *" $line]} {
      close $channel
      return $line
    }
  }
  close $channel
  fail "$path has no ::so::$name"
}

proc signoff_dict {path name} {
  set line [signoff_line $path $name]
  if {![regexp {^set ::so::[a-z]+ \[list (.*)\]$} $line -> body] || [regexp {(^|[^\\])[$\[]} $body]
      || [catch {llength $body} count] || $count % 2 != 0} {
    fail "$path: cannot parse ::so::$name"
  }
  set values {}
  foreach {key value} $body {
    if {![string is double -strict $value]} {
      fail "$path: ::so::$name has '$value' for $key"
    }
    dict set values $key $value
  }
  return $values
}

# database
if {[catch {read_db $::env(IR_DATABASE)} message]} {
  fail "cannot read $::env(IR_DATABASE): $message"
}
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getITerms]] > 0} {
    lappend nets $net
  }
}
if {[llength $nets] == 0} {
  fail "no supply net with instances in $::env(IR_DATABASE)"
}
foreach net $nets {
  set name [$net getName]
  set script [file join $::env(IR_SIGNOFF) $name.tcl]
  if {![file isfile $script]} {
    fail "missing input $script"
  }
  if {![dict exists $points $name] || [llength [dict get $points $name]] == 0} {
    fail "$::env(IR_SOURCES) has no feed point for $name"
  }
  foreach point [dict get $points $name] {
    if {[$tech findLayer [lindex $point 0]] eq "NULL"} {
      fail "$::env(IR_SOURCES): no layer [lindex $point 0] for $name"
    }
  }
  if {![regexp {^set ::so::volts "([^"]*)"$} [signoff_line $script volts] -> volts] || ![string is double -strict $volts]} {
    fail "$script: cannot parse ::so::volts"
  }
  dict set settings $name volts $volts
  dict set settings $name ohms [signoff_dict $script ohms]
  dict set settings $name watts [signoff_dict $script watts]
}
set instances {}
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# block supply pins
# A hardened block's supply pins are taken out of the block and kept as
# the net's own stripes. The block's power is then drawn at the vias by
# which the top's grid lands on those stripes.
proc placed_box {inst box} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width [$master getWidth]
  set height [$master getHeight]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] }
    MX { return [list [expr {$x + $x0}] [expr {$y + $height - $y1}] [expr {$x + $x1}] [expr {$y + $height - $y0}]] }
    MY { return [list [expr {$x + $width - $x1}] [expr {$y + $y0}] [expr {$x + $width - $x0}] [expr {$y + $y1}]] }
    R180 { return [list [expr {$x + $width - $x1}] [expr {$y + $height - $y1}] [expr {$x + $width - $x0}] [expr {$y + $height - $y0}]] }
  }
  fail "[$inst getName] is placed [$inst getOrient], which is not handled"
}

set blocks {}
set pin_layers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set bbox [$inst getBBox]
  dict set blocks $name bbox [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  foreach net $nets {
    set stripes {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend stripes [list [$layer getName] {*}[placed_box $inst $box]]
            dict set pin_layers [$net getName] [$layer getName] 1
          }
        }
      }
    }
    if {[llength $stripes] > 0} {
      dict set blocks $name stripes [$net getName] $stripes
    } elseif {[lsearch -exact [lmap iterm [$inst getITerms] {$iterm getNet}] $net] >= 0} {
      fail "$name has no [$net getName] pin shape"
    }
  }
}
if {[dict size $blocks] == 0} {
  fail "no hardened block in $::env(IR_DATABASE)"
}

# vias onto the stripes
set landings {}
foreach net $nets {
  set net_name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set bottom [[$via getBottomLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict for {name entry} $blocks {
        lassign [dict get $entry bbox] bx0 by0 bx1 by1
        if {$x < $bx0 || $x > $bx1 || $y < $by0 || $y > $by1 || ![dict exists $entry stripes $net_name]} {
          continue
        }
        set index 0
        foreach stripe [dict get $entry stripes $net_name] {
          lassign $stripe layer x0 y0 x1 y1
          if {$layer eq $bottom && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            dict lappend landings [list $name $net_name] [list $index $x $y]
            break
          }
          incr index
        }
      }
    }
  }
}
dict for {name entry} $blocks {
  if {![dict exists $entry stripes]} {
    fail "$name has no supply pin"
  }
  dict for {net_name stripes} [dict get $entry stripes] {
    if {![dict exists $landings [list $name $net_name]]} {
      fail "no via of $net_name lands on the $net_name pins of $name"
    }
  }
}

# Each landing draws the block's power in proportion to the block area
# nearest to it, on the assumption that the power is spread evenly over the
# block. Across the stripes the split is at the midpoints between stripes,
# and along a stripe at the midpoints between its landings.
proc midpoint_spans {positions low high} {
  set sorted [lsort -real -unique $positions]
  set spans {}
  set count [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set left [expr {$index == 0 ? $low : ([lindex $sorted $index-1] + [lindex $sorted $index]) / 2.0}]
    set right [expr {$index == $count - 1 ? $high : ([lindex $sorted $index] + [lindex $sorted $index+1]) / 2.0}]
    dict set spans [lindex $sorted $index] [expr {$right - $left}]
  }
  return $spans
}

proc landing_shares {stripes landings bbox} {
  lassign $bbox bx0 by0 bx1 by1
  set horizontal 0
  foreach stripe $stripes {
    lassign $stripe layer x0 y0 x1 y1
    if {$x1 - $x0 >= $y1 - $y0} {
      incr horizontal
    }
  }
  set horizontal [expr {$horizontal * 2 >= [llength $stripes]}]
  set across {}
  set along {}
  foreach landing $landings {
    lassign $landing index x y
    lassign [lindex $stripes $index] layer x0 y0 x1 y1
    lappend across [expr {$horizontal ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
    dict lappend along $index [expr {$horizontal ? $x : $y}]
  }
  set across_spans [midpoint_spans $across [expr {$horizontal ? $by0 : $bx0}] [expr {$horizontal ? $by1 : $bx1}]]
  set along_spans {}
  dict for {index positions} $along {
    dict set along_spans $index [midpoint_spans $positions [expr {$horizontal ? $bx0 : $by0}] [expr {$horizontal ? $bx1 : $by1}]]
  }
  set shares {}
  set total 0.0
  foreach landing $landings {
    lassign $landing index x y
    lassign [lindex $stripes $index] layer x0 y0 x1 y1
    set middle [expr {$horizontal ? ($y0 + $y1) / 2.0 : ($x0 + $x1) / 2.0}]
    set share [expr {[dict get $across_spans $middle] * [dict get $along_spans $index [expr {$horizontal ? $x : $y}]]}]
    lappend shares $share
    set total [expr {$total + $share}]
  }
  set normalized {}
  foreach share $shares {
    lappend normalized [expr {$share / $total}]
  }
  return $normalized
}

# sink cells
# A sink is a block cell with a single supply pin, 0.1 um square, on the
# landing layer.
set lef [file join $::env(IR_OUT) ir_spread_sinks.lef]
set channel [open $lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
set sink_masters {}
foreach net $nets {
  set name [$net getName]
  if {![dict exists $pin_layers $name]} {
    continue
  }
  set use [expr {[$net getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  foreach layer [dict keys [dict get $pin_layers $name]] {
    set master "ir_spread_${name}_$layer"
    puts $channel "MACRO $master\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.1 BY 0.1 ;"
    puts $channel "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;\n        RECT 0 0 0.1 0.1 ;\n    END\n  END $name"
    puts $channel "END $master"
    dict set sink_masters $name $layer $master
  }
}
puts $channel "END LIBRARY"
close $channel
if {[catch {read_lef -library $lef} message]} {
  fail "cannot read the sink cells: $message"
}

set half [expr {$units / 20}]
set sinks {}
dict for {name entry} $blocks {
  odb::dbInst_destroy [dict get $instances $name]
  dict unset instances $name
  dict for {net_name stripes} [dict get $entry stripes] {
    set net [$block findNet $net_name]
    set wire [odb::dbSWire_create $net ROUTED]
    foreach stripe $stripes {
      odb::dbSBox_create $wire [$tech findLayer [lindex $stripe 0]] {*}[lrange $stripe 1 4] STRIPE
    }
    set block_landings [dict get $landings [list $name $net_name]]
    set index 0
    foreach landing $block_landings share [landing_shares $stripes $block_landings [dict get $entry bbox]] {
      lassign $landing stripe x y
      set master [$db findMaster [dict get $sink_masters $net_name [lindex $stripes $stripe 0]]]
      set sink_name "ir_spread_${name}_${net_name}_$index"
      set sink [odb::dbInst_create $block $master $sink_name]
      $sink setLocation [expr {$x - $half}] [expr {$y - $half}]
      $sink setPlacementStatus FIRM
      [$sink findITerm $net_name] connect $net
      dict set sinks $net_name $sink_name [list $name $sink $share]
      incr index
    }
    dict set sink_count $name $net_name $index
  }
}

# analysis
# As in sign-off, the net's pins become plain wires and the feed points,
# each a 1.6 um square on its layer, become its only pin.
set pad [expr {round(0.8 * $units)}]
set worst_pct {}
foreach net $nets {
  set name [$net getName]
  set volts [dict get $settings $name volts]
  set nominal [expr {[$net getSigType] eq "POWER" ? $volts : 0.0}]
  set watts [dict get $settings $name watts]
  puts "IR_SPREAD_SETTINGS net=$name volts=$volts ohms=[join [lmap {layer ohms} [dict get $settings $name ohms] {string cat $layer : $ohms}] ,]"
  dict for {layer ohms} [dict get $settings $name ohms] {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
      fail "no layer $layer for its resistance"
    }
    $tech_layer setResistance $ohms
  }
  foreach other [$block getNets] {
    if {[$other getSigType] eq "POWER"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage $volts
    }
    if {[$other getSigType] eq "GROUND"} {
      set_pdnsim_net_voltage -net [$other getName] -voltage 0
    }
  }

  # instance powers
  set total 0.0
  set scene [sta::cmd_scene]
  dict for {instance power} $watts {
    if {[dict exists $blocks $instance]} {
      continue
    }
    if {![dict exists $instances $instance]} {
      fail "$name power is given for $instance, which is not in $::env(IR_DATABASE)"
    }
    psm::set_inst_power [dict get $instances $instance] $scene $power
    set total [expr {$total + $power}]
  }
  foreach block_name [dict keys $blocks] {
    if {![dict exists $watts $block_name]} {
      fail "$name power of $block_name is not given"
    }
  }
  dict for {sink_name entry} [dict get $sinks $name] {
    lassign $entry block_name sink share
    set power [expr {[dict get $watts $block_name] * $share}]
    psm::set_inst_power $sink $scene $power
    set total [expr {$total + $power}]
  }

  # feed points
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net ir_spread_source]
  }
  set pin [odb::dbBPin_create $port]
  foreach point [dict get $points $name] {
    lassign $point layer x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $pad}] [expr {$y - $pad}] [expr {$x + $pad}] [expr {$y + $pad}]
  }
  $pin setPlacementStatus FIRM

  set voltage_file [file join $::env(IR_OUT) $name.voltage.csv]
  file delete $voltage_file
  if {[catch {tee -variable report [list analyze_power_grid -net $name -voltage_file $voltage_file]} message]} {
    fail "$name analysis: $message"
  }
  foreach line [split $report "\n"] {
    if {[regexp {^\[(WARNING|ERROR|CRITICAL)} $line]} {
      fail "$name analysis: $line"
    }
  }
  if {![regexp -line {^Total power\s*:\s*(\S+) W} $report -> reported]} {
    fail "$name analysis: no total power in its report"
  }
  if {abs($reported - $total) > 0.005 * $total} {
    fail [format "%s analysis: %.4g W solved, %.4g W set" $name $reported $total]
  }
  psm::clear_solvers

  # voltages
  if {![file isfile $voltage_file]} {
    fail "$name analysis wrote no $voltage_file"
  }
  set channel [open $voltage_file]
  gets $channel header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "$voltage_file: unexpected header '$header'"
  }
  set rows 0
  set worst -1.0
  set block_worst {}
  set block_sum {}
  set seen {}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      fail "$voltage_file: cannot parse '$line'"
    }
    lassign $fields instance terminal layer x y voltage
    set drop [expr {abs($nominal - $voltage)}]
    incr rows
    set place $instance
    if {[dict exists $sinks $name $instance]} {
      set place [lindex [dict get $sinks $name $instance] 0]
      dict set seen $instance 1
      if {![dict exists $block_worst $place]} {
        dict set block_worst $place 0.0
        dict set block_sum $place 0.0
      }
      if {$drop > [dict get $block_worst $place]} {
        dict set block_worst $place $drop
      }
      dict set block_sum $place [expr {[dict get $block_sum $place] + $drop}]
    }
    if {$drop > $worst} {
      set worst $drop
      set worst_place [list $place $x $y]
    }
  }
  close $channel
  set expected [llength [$net getITerms]]
  if {$rows != $expected} {
    fail "$voltage_file has $rows voltages for $expected $name pins"
  }
  if {[dict size $seen] != [dict size [dict get $sinks $name]]} {
    fail "$voltage_file lacks [expr {[dict size [dict get $sinks $name]] - [dict size $seen]}] of the $name sinks"
  }

  foreach place [lsort -dictionary [dict keys $block_worst]] {
    set count [dict get $sink_count $place $name]
    puts [format "IR_SPREAD_BLOCK net=%s inst=%s sinks=%d power_w=%.6g worst_mv=%.2f mean_mv=%.2f" \
      $name $place $count [dict get $watts $place] [expr {1000 * [dict get $block_worst $place]}] \
      [expr {1000 * [dict get $block_sum $place] / $count}]]
  }
  set pct [expr {100.0 * $worst / $volts}]
  lassign $worst_place place x y
  puts [format "IR_SPREAD net=%s volts=%s power_w=%.6g sources=%d sinks=%d drop_mv=%.2f drop_pct=%.3f worst=%s x=%s y=%s" \
    $name $volts $total [llength [dict get $points $name]] [dict size [dict get $sinks $name]] \
    [expr {1000 * $worst}] $pct $place $x $y]
  dict set worst_pct $name $pct
}

set over {}
set summary {}
dict for {name pct} $worst_pct {
  lappend summary [format "%s %.3f%%" $name $pct]
  if {$pct > $limit} {
    lappend over $name
  }
}
if {[llength $over] > 0} {
  fail "[join $summary {, }], above $limit% on [join $over {, }]"
}
puts "ir-spread: PASS [join $summary {, }], at most $limit%"
