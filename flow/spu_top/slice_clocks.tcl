# Slice clock feeds after the tree (POST_CTS_TCL, after the gate hooks)
# The slices' clock pins were held off the tree (cts_pre.tcl). Each pin is
# fed by a chain of its own from a pin of the ungated tree, to arrive the
# slice's insertion ahead of the median late arrival of the top's registers
# at SS, moved by the slice's offset (SLICE_CLOCK_OFFSETS). The first buffer
# stands beside the source pin, the last in front of the slice's pin, and
# others at most SLICE_CLOCK_STAGE_UM apart.
global slice_clock_pins
set block [ord::get_db_block]
set ::slice_cell [lindex $::env(CTS_BUF_LIST) 0]
set ::slice_master [[ord::get_db] findMaster $::slice_cell]
set ::slice_stage_dbu [ord::microns_to_dbu $::env(SLICE_CLOCK_STAGE_UM)]
set ::slice_reach_dbu [ord::microns_to_dbu $::env(SLICE_CLOCK_REACH_UM)]
set ::slice_tolerance $::env(SLICE_CLOCK_TOLERANCE_PS)
set slice_gap [ord::microns_to_dbu 3]
# A buffer this close to the source net's pin drives the slice pin alone.
set ::slice_near_dbu [ord::microns_to_dbu 20]

# Insertion behind a slice's pin, in ps: SLICE_CLOCK_INSERTION_<CORNER>_PS
# where set, else the midpoint of the clock tree paths (rising) in the view
# of that corner, which the flow and sign-off time the slice with.
proc slice_insertion {master corner} {
  set name SLICE_CLOCK_INSERTION_[string toupper $corner]_PS
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  set variable [string toupper $corner]_LIB_FILES
  set path [lsearch -inline -glob $::env($variable) *${master}_$corner.lib]
  if {$path eq ""} {
    error "slice clocks: no $corner view of $master in $variable"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$::env(SLICE_CLOCK_PIN)\")" $text]
  set section [string range $text $start [expr {$start + 2000}]]
  if {$start < 0 ||
      ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $section -> low] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"} $section -> high]} {
    error "slice clocks: no clock tree paths on $::env(SLICE_CLOCK_PIN) in $path"
  }
  return [expr {($low + $high) / 2.0}]
}

proc slice_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# the top's registers: late rising arrival at SS and early at FF
proc slice_register_medians {} {
  set late {}
  set early {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match *DF* [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      lappend late $arrival
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  return [list [llength $late] [slice_median $late] [slice_median $early]]
}

# Placement parasitics, then the common target. Global routes made the
# registers' median at SS SLICE_CLOCK_TREE_ROUTE_PS earlier than placement
# parasitics do, so the target moves by as much.
proc slice_measure {} {
  estimate_parasitics -placement
  sta::find_delays
  lassign [slice_register_medians] count ::slice_median_late ::slice_median_early
  set ::slice_common [expr {$::slice_median_late + $::env(SLICE_CLOCK_TREE_ROUTE_PS) - $::slice_slow_insertion}]
  return $count
}

# A pin's arrival at SS as global routes would give it: the chain's wires
# come out SLICE_CLOCK_CHAIN_ROUTE_PS_UM slower for each um than placement
# parasitics give them.
proc slice_routed {name} {
  lassign [dict get $::slice_chosen $name] net places estimate length key
  set arrival [get_property [sta::find_pin $name/$::env(SLICE_CLOCK_PIN)] arrival_max_rise]
  return [expr {$arrival + $::env(SLICE_CLOCK_CHAIN_ROUTE_PS_UM) * $length}]
}

proc slice_target {name} {
  return [expr {$::slice_common + [dict get $::slice_offsets $name]}]
}

# Attach points: every pin of the ungated tree of SLICE_CLOCK_ROOT (the
# clock port's net and the nets behind buffers only), with its late arrival.
# Gated nets and the feeds themselves are left out.
proc slice_attach_points {} {
  set block [ord::get_db_block]
  set points {}
  set queue [list [$block findNet $::env(SLICE_CLOCK_ROOT)]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        set arrival [get_property [sta::find_pin $name] arrival_max_rise]
      } elseif {[string match BUF* [[$inst getMaster] getName]] && ![string match slice_clk_* [$inst getName]]} {
        set arrival [get_property [sta::find_pin $name] arrival_max_rise]
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set arrival [get_property [sta::find_pin $name] arrival_max_rise]
      } else {
        continue
      }
      if {$arrival eq ""} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [$inst getLocation] x y
      }
      lappend points [list $net $arrival $x $y $name]
    }
  }
  return $points
}

# A chain's buffers from the attach point to the slice's pin: one beside a
# near source, else one at each end and others at most SLICE_CLOCK_STAGE_UM
# apart. Padding buffers stand at the pin's end.
proc slice_chain_places {sx sy px py padding} {
  set distance [expr {abs($sx - $px) + abs($sy - $py)}]
  set places {}
  if {$distance <= $::slice_near_dbu} {
    lappend places [list $px $py]
  } else {
    set legs [expr {max(1, int(ceil(double($distance) / $::slice_stage_dbu)))}]
    for {set index 0} {$index <= $legs} {incr index} {
      lappend places [list [expr {round($sx + ($px - $sx) * double($index) / $legs)}] \
        [expr {round($sy + ($py - $sy) * double($index) / $legs)}]]
    }
  }
  for {set index 0} {$index < $padding} {incr index} {
    lappend places [list $px $py]
  }
  return $places
}

# Estimate of the pin's late arrival at SS behind a chain: a buffer stage of
# SLICE_CLOCK_CELL_PS and the wire after it as a distributed line, both
# fitted to global routes. The slice's mean correction is added by the
# caller.
proc slice_chain_estimate {arrival places px py} {
  set estimate $arrival
  set count [llength $places]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $places $index] x y
    if {$index + 1 < $count} {
      lassign [lindex $places [expr {$index + 1}]] nx ny
    } else {
      set nx $px
      set ny $py
    }
    set length [ord::dbu_to_microns [expr {abs($nx - $x) + abs($ny - $y)}]]
    set estimate [expr {$estimate + $::env(SLICE_CLOCK_CELL_PS) + $::env(SLICE_CLOCK_WIRE_PS_UM2) * $length * $length}]
  }
  return $estimate
}

proc slice_remove_chain {name iterm} {
  set block [ord::get_db_block]
  set prefix [string map {. _ / _} "slice_clk_${name}_"]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set nets {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}* [$inst getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
    }
  }
  foreach net $nets {
    if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc slice_build_chain {name iterm source places} {
  set block [ord::get_db_block]
  set prefix [string map {. _ / _} "slice_clk_${name}_${::slice_builds}"]
  incr ::slice_builds
  set feed $source
  set index 0
  foreach place $places {
    set buffer [odb::dbInst_create $block $::slice_master ${prefix}_$index]
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_${index}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set feed $net
    incr index
  }
  $iterm connect $feed
}

# The best feed for a slice. A chain measured once is timed by its measured
# delay behind the source, a new one by the estimate and the mean of the
# slice's corrections. Each buffer adds 2 ps to the score and each um of
# chain SLICE_CLOCK_LENGTH_PS_UM, so that a near source wins over a long
# chain from the port.
proc slice_choose {name points bias measured_only} {
  lassign [dict get $::slice_slices $name] iterm px py
  set target [slice_target $name]
  set best ""
  foreach point $points {
    lassign $point net arrival sx sy source
    set distance [expr {abs($sx - $px) + abs($sy - $py)}]
    if {$distance > $::slice_reach_dbu || $arrival > $target} {
      continue
    }
    set length [ord::dbu_to_microns $distance]
    for {set padding 0} {$padding <= $::env(SLICE_CLOCK_MAX_PADDING)} {incr padding} {
      set places [slice_chain_places $sx $sy $px $py $padding]
      set key [list $name $source $padding]
      if {[dict exists $::slice_measured $key]} {
        set estimate [expr {$arrival + [dict get $::slice_measured $key]}]
        set expected $estimate
      } elseif {$measured_only} {
        continue
      } else {
        set estimate [slice_chain_estimate $arrival $places $px $py]
        set expected [expr {$estimate + $bias}]
      }
      set score [expr {abs($expected - $target) + 2.0 * [llength $places] + $::env(SLICE_CLOCK_LENGTH_PS_UM) * $length}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $net $places $estimate $length $key]
      }
    }
  }
  return $best
}

proc slice_bias {name} {
  if {![dict exists $::slice_corrections $name]} {
    return 0.0
  }
  set errors [dict get $::slice_corrections $name]
  return [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
}

# Arrival of each pin against its target. A new chain records its delay
# and its error against the estimate.
proc slice_check {round} {
  set pending {}
  foreach name [dict keys $::slice_slices] {
    lassign [dict get $::slice_slices $name] iterm px py
    lassign [dict get $::slice_chosen $name] net places estimate length key
    set source_arrival [get_property [sta::find_pin [lindex $key 1]] arrival_max_rise]
    set arrival [slice_routed $name]
    if {![dict exists $::slice_measured $key]} {
      dict lappend ::slice_corrections $name [expr {$arrival - [slice_chain_estimate $source_arrival $places $px $py]}]
    }
    dict set ::slice_measured $key [expr {$arrival - $source_arrival}]
    set target [slice_target $name]
    set state kept
    if {abs($arrival - $target) > $::slice_tolerance} {
      lappend pending $name
      set state again
    }
    puts [format "slice clocks: round %d %s from %s (%.1f ps, %.0f um) by %d %s, %.1f ps routed (estimate %.1f, target %.1f), %s" \
      $round $name [lindex $key 1] $source_arrival $length [llength $places] $::slice_cell $arrival $estimate $target $state]
  }
  return $pending
}

# the best estimate a slice can reach with no padding, from any attach point
proc slice_earliest {points px py bias target} {
  set earliest ""
  foreach point $points {
    lassign $point net arrival sx sy
    if {abs($sx - $px) + abs($sy - $py) > $::slice_reach_dbu || $arrival > $target} {
      continue
    }
    set estimate [expr {[slice_chain_estimate $arrival [slice_chain_places $sx $sy $px $py 0] $px $py] + $bias}]
    if {$earliest eq "" || $estimate < $earliest} {
      set earliest $estimate
    }
  }
  return $earliest
}

# The net where the tree parts: from the clock port down through buffers
# while a net has one load other than the feeds.
proc slice_tree_top {} {
  set block [ord::get_db_block]
  set net [$block findNet $::env(SLICE_CLOCK_ROOT)]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match slice_clk_* [[$iterm getInst] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return [list $net $loads]
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
}

# one delay buffer between the tree's top net and all of its loads but the
# feeds
proc slice_root_delay {index} {
  set block [ord::get_db_block]
  lassign [slice_tree_top] net loads
  set buffer [odb::dbInst_create $block $::slice_master slice_root_delay_$index]
  $buffer setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block slice_root_delay_${index}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  return [$net getName]
}

# Choice, build, measure and correct, for the slices in pending. The last
# round chooses among measured chains only.
proc slice_rounds {rounds pending} {
  for {set round 0} {$round < $rounds && [llength $pending] > 0} {incr round} {
    set last [expr {$round == $rounds - 1}]
    set points [slice_attach_points]
    foreach name $pending {
      lassign [dict get $::slice_slices $name] iterm px py
      set best [slice_choose $name $points [slice_bias $name] $last]
      if {$best eq ""} {
        set best [slice_choose $name $points [slice_bias $name] 0]
      }
      if {$best eq ""} {
        error "slice clocks: no tree pin within reach of $name"
      }
      lassign $best score net places estimate length key
      slice_remove_chain $name $iterm
      slice_build_chain $name $iterm $net $places
      dict set ::slice_chosen $name [list $net $places $estimate $length $key]
    }
    slice_measure
    set pending [slice_check $round]
    if {$round >= $rounds - 2} {
      continue
    }

    # The clock port is on the west edge, and a slice at the east end may be
    # reached after its target even from the port's own net. The tree below
    # the net where it parts is then delayed, which moves every register of
    # the top and leaves the feeds taken above it where they are. The last
    # two rounds add none, so that they settle the chains on the new targets.
    set points [slice_attach_points]
    set worst ""
    set over 0.0
    foreach name $pending {
      lassign [dict get $::slice_slices $name] iterm px py
      set target [slice_target $name]
      set earliest [slice_earliest $points $px $py [slice_bias $name] $target]
      if {$earliest ne "" && $earliest - $target > $::slice_tolerance && ($worst eq "" || $earliest - $target > $over)} {
        set worst $earliest
        set over [expr {$earliest - $target}]
      }
    }
    while {$worst ne "" && $over > $::slice_tolerance / 2.0 && $::slice_root_delays < $::env(SLICE_CLOCK_ROOT_DELAYS)} {
      set before $::slice_common
      set top [slice_root_delay $::slice_root_delays]
      incr ::slice_root_delays
      slice_measure
      set over [expr {$over - ($::slice_common - $before)}]
      puts [format "slice clocks: delay buffer %d below %s, registers' median %.1f ps, target %.1f ps, earliest late slice %.1f ps over" \
        $::slice_root_delays $top $::slice_median_late $::slice_common $over]
    }
    if {$::slice_root_delays > 0} {
      set pending {}
      foreach name [dict keys $::slice_slices] {
        if {abs([slice_routed $name] - [slice_target $name]) > $::slice_tolerance} {
          lappend pending $name
        }
      }
    }
  }
  return $pending
}

# slices, their pins and the spot in front of each pin
set ::slice_slices {}
foreach entry $slice_clock_pins {
  lassign $entry name old_net
  set inst [$block findInst $name]
  set iterm [$inst findITerm $::env(SLICE_CLOCK_PIN)]
  lassign [$iterm getAvgXY] found px py
  if {!$found} {
    error "slice clocks: $name/$::env(SLICE_CLOCK_PIN) has no shape"
  }
  set box [$inst getBBox]
  if {abs($py - [$box yMax]) < abs($py - [$box yMin])} {
    set py [expr {[$box yMax] + $slice_gap}]
  } else {
    set py [expr {[$box yMin] - $slice_gap}]
  }
  dict set ::slice_slices $name [list $iterm $px $py]
  dict set ::slice_offsets $name 0.0
}
foreach {name offset} $::env(SLICE_CLOCK_OFFSETS) {
  if {![dict exists $::slice_slices $name]} {
    error "slice clocks: offset for $name, which is no slice"
  }
  dict set ::slice_offsets $name $offset
}

set slice_master_name [[[$block findInst [lindex $slice_clock_pins 0 0]] getMaster] getName]
set ::slice_slow_insertion [slice_insertion $slice_master_name slow]
set fast_insertion [slice_insertion $slice_master_name fast]
set ::slice_builds 0
set ::slice_root_delays 0
set ::slice_measured [dict create]
set ::slice_corrections [dict create]
set ::slice_chosen [dict create]
set count [slice_measure]
puts [format "slice clocks: %d registers, median %.1f ps at SS, insertion %.1f ps, slice pin target %.1f ps" \
  $count $::slice_median_late $::slice_slow_insertion $::slice_common]

set pending [slice_rounds $::env(SLICE_CLOCK_ROUNDS) [dict keys $::slice_slices]]

set fast_target [expr {$::slice_median_early - $fast_insertion}]
foreach name [dict keys $::slice_slices] {
  set pin [sta::find_pin $name/$::env(SLICE_CLOCK_PIN)]
  puts [format "slice clocks: %s at %.1f ps at SS, %.1f ps routed (target %.1f), %.1f ps at FF (registers' median less insertion %.1f), slew %.1f ps" \
    $name [get_property $pin arrival_max_rise] [slice_routed $name] [slice_target $name] \
    [get_property $pin arrival_min_rise] $fast_target [get_property $pin slew_max]]
}
if {[llength $pending] > 0} {
  puts "slice clocks: [llength $pending] pins outside $::slice_tolerance ps of the target: $pending"
}
