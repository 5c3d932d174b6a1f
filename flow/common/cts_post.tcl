# After the clock tree (POST_CTS_TCL), with SKIP_CTS_REPAIR_TIMING = 1:
# 1. the memories' clock pins and the forwarded clocks' port buffers join the
#    leaf net of the nearest register that shared their clock net before the
#    tree (cts_pre.tcl);
# 2. long clock nets are split (CLOCK_SPLIT_TCL) and the clock gates aligned;
# 3. the slices' clock pins get feeds of their own (SLICE_CLOCK_TCL), timed
#    against the registers' arrivals once these are settled;
# 4. the constraints are read again with the tree built, so that the port
#    budgets count from the clocks' mean arrival at the registers;
# 5. timing is repaired and the cells legalized.
global memory_clock_pins
set block [ord::get_db_block]
set port_buffers_joined 0
foreach entry $memory_clock_pins {
  lassign $entry name net_name registers pin
  if {$pin eq ""} {
    set pin clk
  } elseif {$pin eq "A"} {
    set port_buffers_joined 1
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] mx my
  set best ""
  set best_distance -1
  foreach register $registers {
    set other [$block findInst $register]
    if {$other eq "NULL"} {
      continue
    }
    lassign [$other getLocation] rx ry
    set distance [expr {abs($rx - $mx) + abs($ry - $my)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "memory clocks: no register of $net_name is left for $name"
  }
  set leaf ""
  set clock_pin [$best findITerm CLK]
  if {$clock_pin ne "NULL"} {
    set leaf [$clock_pin getNet]
  }
  if {$leaf eq "" || $leaf eq "NULL"} {
    error "memory clocks: register [$best getName] has no clock net"
  }
  [$inst findITerm $pin] connect $leaf
  puts "memory clocks: $name on [$leaf getName] of [$best getName], [ord::dbu_to_microns $best_distance] um away"
}
# A port buffer joined to a leaf net left the estimator's state inconsistent
# for the next timing query (EST-0104), so the nets are estimated again.
# Memory entries have three elements and port-buffer entries four
# (cts_pre.tcl), so the flag is set in the loop above.
if {$port_buffers_joined} {
  estimate_parasitics -placement
}

if {[info exists ::env(CLOCK_SPLIT_TCL)]} {
  source $::env(CLOCK_SPLIT_TCL)
}
if {[info exists ::env(CLOCK_GATE_ALIGN)]} {
  source flow/common/gate_latency.tcl
}
if {[info exists ::env(CLOCK_GATE_BALANCE)]} {
  source flow/common/gate_balance.tcl
}
# The gate hooks can move a gate's clock pin onto a far net (the control
# gate read 146 ps of slew at TT on a register tree net 155 um away once the
# slices had left the tree), so long nets are split once more.
if {[info exists ::env(CLOCK_SPLIT_TCL)]} {
  source $::env(CLOCK_SPLIT_TCL)
}
if {[info exists ::env(SLICE_CLOCK_TCL)]} {
  source $::env(SLICE_CLOCK_TCL)
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
if {[info exists ::env(POST_CTS_REPAIR)] && $::env(POST_CTS_REPAIR) eq "setup"} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
