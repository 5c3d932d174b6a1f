# Clock gate balance after the tree (POST_CTS_TCL, before timing repair)
# At the top the tree builder clocked the registers behind the clock gates
# about 140 ps before the free registers, and each gate's clock pin another
# 100 ps before its registers. Hold then failed between the two groups, and
# an input port could not reach a gate's enable in time. Each gate of the
# core clock whose registers' median arrival lies short of the free
# registers' median gets a chain of delay buffers ahead of its clock pin.
set block [ord::get_db_block]
set ::balance_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
# a gate gets its next buffer once its shortfall passes this part of a step
set ::balance_rounding [expr {[info exists ::env(CLOCK_GATE_ROUNDING)] ? $::env(CLOCK_GATE_ROUNDING) : 0.0}]
estimate_parasitics -placement

proc balance_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# registers reached from a clock net through buffers
proc balance_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend sinks $inst
      }
    }
  }
  return $sinks
}

proc balance_arrivals {insts} {
  set arrivals {}
  foreach inst $insts {
    set arrival [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

# gates of the core clock and the registers behind every gate
set skip [expr {[info exists ::env(CLOCK_GATE_ALIGN)] ? $::env(CLOCK_GATE_ALIGN) : {}}]
set gates {}
set others {}
set behind [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [$inst findITerm GCLK]
  if {[$gated getNet] eq "NULL"} {
    continue
  }
  set sinks [balance_sinks [$gated getNet]]
  foreach sink $sinks {
    dict set behind [$sink getName] 1
  }
  set clocks [lmap clock [get_property [sta::find_pin [$inst getName]/CLK] clocks] {get_name $clock}]
  if {[$inst getName] ni $skip && $clocks eq [list $::env(CLOCK_GATE_BALANCE)] && [llength $sinks] > 0} {
    lappend gates [list $inst $sinks]
  } else {
    lappend others $inst
  }
}
set free {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $behind [$inst getName]]} {
    lappend free $inst
  }
}
set target [balance_median [balance_arrivals $free]]
puts [format "gate balance: %d free registers, median %.1f ps; %d gates of %s" \
  [llength $free] $target [llength $gates] $::env(CLOCK_GATE_BALANCE)]

# a chain of delay buffers ahead of a clock pin
proc balance_chain {clock_pin count prefix} {
  set block [ord::get_db_block]
  set net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found x y
  if {!$found} {
    lassign [[$clock_pin getInst] getLocation] x y
  }
  $clock_pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $::balance_cell [string map {. _ / _ \\ _ [ _ ] _} "${prefix}_$index"]]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "[$buffer getName]_clk"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  $clock_pin connect $net
}

set step 24.0

# late gates
# The tree builder strings delay buffers of its own (delaybuf_*) ahead of
# some gates, whose registers then lie late (74 ps at SS behind the top's
# counter gates). A delay buffer is removed where every gate below it lies
# late by at least its delay less half a step, and kept where a free
# register or another gate hangs below it. Delays are read once, and the
# removals go from the root down.
if {[info exists ::env(CLOCK_GATE_REMOVE_DELAYS)] && $::env(CLOCK_GATE_REMOVE_DELAYS)} {
  set excess [dict create kept 0.0]
  set starts {}
  foreach entry $gates {
    lassign $entry gate sinks
    dict set excess [$gate getName] [expr {[balance_median [balance_arrivals $sinks]] - $target}]
    lappend starts [list [$gate getName] [$gate findITerm CLK]]
  }
  foreach inst [concat $free $others] {
    lappend starts [list kept [$inst findITerm CLK]]
  }
  set below [dict create]
  foreach start $starts {
    lassign $start group iterm
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set buffer [$driver getInst]
      if {![string match BUF* [[$buffer getMaster] getName]]} {
        break
      }
      if {[string match delaybuf_* [$buffer getName]]} {
        dict set below [$buffer getName] $group 1
      }
      set net [[$buffer findITerm A] getNet]
    }
  }

  set candidates {}
  dict for {name groups} $below {
    set arrival [get_property [sta::find_pin $name/A] arrival_max_rise]
    set delay [expr {[get_property [sta::find_pin $name/Y] arrival_max_rise] - $arrival}]
    lappend candidates [list $name $arrival $delay [dict keys $groups]]
  }
  set removed 0
  foreach candidate [lsort -real -index 1 $candidates] {
    lassign $candidate name arrival delay groups
    set least [tcl::mathfunc::min {*}[lmap group $groups {dict get $excess $group}]]
    if {$least < $delay - $step / 2} {
      continue
    }
    set buffer [$block findInst $name]
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
    foreach group $groups {
      dict set excess $group [expr {[dict get $excess $group] - $delay}]
    }
    incr removed
  }
  estimate_parasitics -placement
  puts "gate balance: $removed delay buffers of the tree builder removed above late gates"
}

# A gate still late takes its clock from an earlier net of its driver chain
# through a buffer of its own, placed where that net reaches the chain, so
# that the earlier net gains one pin and no long wire.
if {[info exists ::env(CLOCK_GATE_FEED_LATE)] && $::env(CLOCK_GATE_FEED_LATE)} {
  set tap_delay $::env(CLOCK_GATE_FEED_PS)
  set moved 0
  foreach entry $gates {
    lassign $entry gate sinks
    set late [expr {[balance_median [balance_arrivals $sinks]] - $target}]
    if {$late <= $step / 2} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set gate_arrival [get_property [sta::find_pin [$gate getName]/CLK] arrival_max_rise]
    set net [$clock_pin getNet]
    set tap ""
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      set net [[$buffer findITerm A] getNet]
      set saving [expr {$gate_arrival - [get_property [sta::find_pin [$buffer getName]/A] arrival_max_rise] - $tap_delay}]
      if {$saving >= $late - $step / 2} {
        set tap $buffer
        break
      }
    }
    if {$tap eq ""} {
      puts [format "gate balance: %s %.1f ps late, no earlier net" [$gate getName] $late]
      continue
    }
    set old [$clock_pin getNet]
    set name [string map {. _ / _ \\ _ [ _ ] _} "gatetap_[$gate getName]"]
    set buffer [odb::dbInst_create $block $::balance_cell $name]
    [$buffer findITerm A] connect $net
    set feed [odb::dbNet_create $block "${name}_clk"]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
    $clock_pin disconnect
    $clock_pin connect $feed
    $buffer setLocation {*}[$tap getLocation]
    $buffer setPlacementStatus PLACED
    incr moved
    puts [format "gate balance: %s %.1f ps late, fed from %s (about %.1f ps earlier)" [$gate getName] $late [$net getName] $saving]

    # buffers left without a load
    set net $old
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set dead [$driver getInst]
      set next [[$dead findITerm A] getNet]
      odb::dbInst_destroy $dead
      odb::dbNet_destroy $net
      set net $next
    }
  }
  estimate_parasitics -placement
  puts "gate balance: $moved late gates fed from earlier nets"
}

# Three rounds, since a buffer's delay depends on its load and wire.
set total 0
for {set round 0} {$round < 3} {incr round} {
  set added 0
  foreach entry $gates {
    lassign $entry gate sinks
    set arrivals [balance_arrivals $sinks]
    if {[llength $arrivals] == 0} {
      continue
    }
    set shortfall [expr {$target - [balance_median $arrivals]}]
    set count [expr {int(floor($shortfall / $step + $::balance_rounding))}]
    if {$count < 1} {
      continue
    }
    balance_chain [$gate findITerm CLK] $count "gatebalance_[$gate getName]_$round"
    incr added $count
    puts [format "gate balance: %s %d buffers, registers' median %.1f ps" [$gate getName] $count [balance_median $arrivals]]
  }
  incr total $added
  estimate_parasitics -placement
  if {$added == 0} {
    break
  }
}

set worst 0.0
set worst_gate ""
foreach entry $gates {
  lassign $entry gate sinks
  set shortfall [expr {$target - [balance_median [balance_arrivals $sinks]]}]
  if {abs($shortfall) > $worst} {
    set worst [expr {abs($shortfall)}]
    set worst_gate [$gate getName]
  }
}
puts [format "gate balance: %d buffers added, worst gate median %.1f ps from the free registers' median (%s)" $total $worst $worst_gate]

