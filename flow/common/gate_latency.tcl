# Clock gate latency after the tree (POST_CTS_TCL, before timing repair)
# The tree builder balances a clock gate's own clock pin against the leaves,
# and for the control clock gate it strung some 27 delay buffers ahead of the
# pin, so the registers behind the gate were clocked about 700 ps after all
# others. For each gate named in CLOCK_GATE_ALIGN, the pin is moved to the
# point of its delay chain whose arrival, plus the gate's own subtree, comes
# nearest the median register arrival, and the bypassed buffers are removed.
set block [ord::get_db_block]
estimate_parasitics -placement

proc gate_median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

set arrivals {}
foreach pin [get_pins -of_objects [get_cells -hier -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
set target [gate_median $arrivals]

foreach name $::env(CLOCK_GATE_ALIGN) {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    error "gate latency: no instance $name"
  }
  set clock_pin [get_pins $name/CLK]
  set gate_arrival [get_property $clock_pin arrival_max_rise]

  # the gate's subtree: registers whose clock passes through it
  set below {}
  foreach pin [get_pins -of_objects [get_cells -hier -filter "ref_name =~ SDF*"] -filter "lib_pin_name == CLK"] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] eq $::env(CLOCK_GATE_CLOCK)} {
        lappend below [get_property $pin arrival_max_rise]
        break
      }
    }
  }
  if {[llength $below] == 0} {
    error "gate latency: no register is clocked through $name"
  }
  set subtree [expr {[gate_median $below] - $gate_arrival}]
  set wanted [expr {$target - $subtree}]

  # the buffers between the gate and the root
  set chain {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      break
    }
    set input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set arrival [get_property [get_pins [$buffer getName]/A] arrival_max_rise]
    lappend chain [list $buffer [$input getNet] $arrival]
    set net [$input getNet]
  }

  # the point of the buffer chain up to the root nearest the wanted arrival
  set best ""
  set best_error [expr {abs($gate_arrival - $wanted)}]
  foreach link $chain {
    lassign $link buffer input_net arrival
    if {abs($arrival - $wanted) < $best_error} {
      set best $input_net
      set best_error [expr {abs($arrival - $wanted)}]
    }
  }
  if {$best eq ""} {
    puts "gate latency: $name kept at [format %.1f $gate_arrival] ps (wanted [format %.1f $wanted])"
    continue
  }
  set old [[$gate findITerm CLK] getNet]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $best

  # remove the buffers left without a load
  set removed 0
  set net $old
  while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set buffer [$driver getInst]
    set input [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set next [$input getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  puts "gate latency: $name moved from [format %.1f $gate_arrival] ps, [format %.1f $best_error] ps from the wanted [format %.1f $wanted] ps (registers' median [format %.1f $target], subtree [format %.1f $subtree]), $removed buffers removed"
}
estimate_parasitics -placement
