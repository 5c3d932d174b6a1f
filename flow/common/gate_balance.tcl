# Clock gate balance after the tree (POST_CTS_TCL, before timing repair)
# At the top the tree builder clocked the registers behind the clock gates
# about 140 ps before the free registers, and each gate's clock pin another
# 100 ps before its registers. Hold then failed between the two groups, and
# an input port could not reach a gate's enable in time. Each gate of the
# core clock whose registers' median arrival lies short of the free
# registers' median gets a chain of delay buffers ahead of its clock pin.
set block [ord::get_db_block]
set ::balance_cell [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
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

# Three rounds, since a buffer's delay depends on its load and wire.
set step 24.0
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
    set count [expr {int(floor($shortfall / $step))}]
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
foreach entry $gates {
  lassign $entry gate sinks
  set shortfall [expr {$target - [balance_median [balance_arrivals $sinks]]}]
  set worst [expr {max($worst, abs($shortfall))}]
}
puts [format "gate balance: %d buffers added, worst gate median %.1f ps from the free registers' median" $total $worst]

