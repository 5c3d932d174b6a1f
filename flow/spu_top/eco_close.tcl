# Closing patch of the routed top (stage 5_7_close), sourced by
# eco_patch.tcl in incremental mode: only the nets that it touches are routed
# again; setup swaps follow on the routed result (setup_swap.tcl). The
# session loads the slow and fast corners with the func SDC and
# the source's extracted parasitics (ECO_SPEF); the shift mode's input hold
# and the port-register skew come from sessions of one corner (lists below).
#   ECO_SHIFT_HOLD_FILES    shift-mode hold of the inputs (shift_hold.tcl)
#   ECO_SKEW_FILE           port registers past the skew target at SS
#                           (vt_swap.tcl, VT_SWAP_SKEW_FILE)
#   ECO_SKEW_CELL           clock buffer put in front of early port registers
#   ECO_SLICE_OUTPUT_SETUP  a slice output whose setup slack is under this
#                           (ps) and whose one load is a buffer further than
#                           ECO_SLICE_OUTPUT_REACH_UM gets that buffer moved
#                           to the pin
#   ECO_SLEW_MARGIN         margin of repair_design on the slew limit (%)
#   ECO_MEND_HOLD, ECO_MEND_SETUP  hold mends (eco_hold_mend.tcl)
source [file join [file dirname [info script]] eco_common.tcl]
set core [$block getCoreArea]

source [file join [file dirname [info script]] eco_shift_chains.tcl]
foreach clock {ctl_clk ctl_clk_out} {
  set_false_path -setup -from [get_clocks $clock]
  set_false_path -setup -to [get_clocks $clock]
}

# slice outputs
# A slice's output port is driven by a small buffer (535 ps after its clock
# pin at 1.44 fF, 3.2 ps more for each fF at SS in the slow view), so a long
# wire to the first buffer of the top costs more than the buffer does when it
# stands at the pin and drives the wire itself.
set reach [expr {$::env(ECO_SLICE_OUTPUT_REACH_UM) * $micron}]
set slice_moves 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set slice_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        lappend loads $other
      }
    }
    if {[llength $loads] != 1} {
      continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {[[$buffer getMaster] isBlock] || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set slack [get_property [get_pins $pin_name] slack_max]
    if {!($slack < $::env(ECO_SLICE_OUTPUT_SETUP))} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$buffer getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
      continue
    }
    # next to the pin, outside the slice, beyond the edge that the pin lies
    # on; detailed placement then finds it a site
    set width [$box getDX]
    set height [$box getDY]
    set edges [list \
      [expr {abs($pin_x - [$slice_box xMin])}] [list [expr {[$slice_box xMin] - $width - $micron}] [expr {$pin_y - $height / 2}]] \
      [expr {abs($pin_x - [$slice_box xMax])}] [list [expr {[$slice_box xMax] + $micron}] [expr {$pin_y - $height / 2}]] \
      [expr {abs($pin_y - [$slice_box yMin])}] [list [expr {$pin_x - $width / 2}] [expr {[$slice_box yMin] - $height - $micron}]] \
      [expr {abs($pin_y - [$slice_box yMax])}] [list [expr {$pin_x - $width / 2}] [expr {[$slice_box yMax] + $micron}]]]
    set nearest ""
    foreach {distance target} $edges {
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        lassign $target target_x target_y
      }
    }
    set target_x [expr {min(max($target_x, [$core xMin]), [$core xMax] - $width)}]
    set target_y [expr {min(max($target_y, [$core yMin]), [$core yMax] - $height)}]
    $buffer setLocation $target_x $target_y
    incr slice_moves
    puts [format "eco close: %s setup %.1f ps, its buffer %s moved %.1f um to the pin" $pin_name $slack \
      [$buffer getName] [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($micron)}]]
  }
}
puts "eco close: $slice_moves slice output buffers moved"
eco_timing_parasitics

# port-register skew
# Port registers clocked earlier than the target at SS get a clock buffer in
# front of their clock pins, one for the early pins of each clock net. Late
# ones are listed only.
set skew_groups [dict create]
set channel [open $::env(ECO_SKEW_FILE)]
set header [gets $channel]
if {![regexp {^# slow port registers past \S+ ps of the mean arrival$} $header]} {
  error "eco close: $::env(ECO_SKEW_FILE) starts with '$header'"
}
while {[gets $channel line] >= 0} {
  if {[llength $line] != 4} {
    error "eco close: $::env(ECO_SKEW_FILE): unparsed line '$line'"
  }
  lassign $line kind pin offset net
  if {$kind eq "early"} {
    dict lappend skew_groups $net $pin
  } else {
    puts "eco close: $pin is $offset ps late, not mended"
  }
}
close $channel
set skew_count 0
dict for {net names} $skew_groups {
  set pins [get_pins $names]
  set xs 0
  set ys 0
  foreach name $names {
    lassign [eco_centre [[sta::sta_to_db_pin [get_pins $name]] getBBox]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  set location [list [expr {$xs / [llength $names]}] [expr {$ys / [llength $names]}]]
  incr skew_count
  insert_buffer -buffer_cell $::env(ECO_SKEW_CELL) -load_pins $pins -location $location \
    -buffer_name ${::eco_prefix}_skew_$skew_count -net_name ${::eco_prefix}_skew_net_$skew_count
  puts "eco close: eco_skew_$skew_count ($::env(ECO_SKEW_CELL)) in front of [llength $names] early port registers on $net"
}
eco_timing_parasitics

puts "eco close: before the repairs"
report_tns -digits 1
report_wns -digits 1
report_checks -path_delay max -group_path_count 3 -digits 1

# slew
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
eco_timing_parasitics
puts "eco close: after the slew repair"
report_wns -digits 1

source [file join [file dirname [info script]] eco_hold_mend.tcl]

eco_report_after "eco close"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
eco_report_paths
