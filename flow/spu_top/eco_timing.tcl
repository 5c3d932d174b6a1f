source [file join [file dirname [info script]] eco_common.tcl]
source [file join [file dirname [info script]] eco_shift_chains.tcl]

foreach clock {ctl_clk ctl_clk_out} {
  set_false_path -setup -from [get_clocks $clock]
  set_false_path -setup -to [get_clocks $clock]
}

# output ports
# An output buffer far from its port drives the port's wire alone, so it is
# moved to within ECO_PORT_OFFSET_UM of the port, inside the core, and
# detailed placement finds it a site. One still over the slew limit at the
# port, less the margin, is then sized up.
# The wire that the move leaves behind gets a driver of the port buffer's
# size at the old place. Its own driver kept its size on the restructured
# top (an INVx1 on 130 um, 0.539 ns of slew at SS), and the routed
# source's SPEF, which this session times with, holds no wire for a moved
# cell, so repair_design did not see it.
set core [$block getCoreArea]
set offset [expr {round($::env(ECO_PORT_OFFSET_UM) * $micron)}]
set reach [expr {$::env(ECO_PORT_REACH_UM) * $micron}]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set moved {}
set port_buffers [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set driver {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || [[$driver getMaster] isBlock] || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  dict set port_buffers [$bterm getName] $driver
  set port_box [$bterm getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
  if {$distance <= $reach} {
    continue
  }
  set target_x [expr {min(max($port_x, [$core xMin] + $offset), [$core xMax] - $offset)}]
  set target_y [expr {min(max($port_y, [$core yMin] + $offset), [$core yMax] - $offset)}]
  set repeater [insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER_CELL) \
    -load_pins [get_pins [$driver getName]/A] -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name eco_port_drive_[llength $moved] -net_name eco_port_drive_net_[llength $moved]]
  puts "eco timing: [$bterm getName] wire driven by [get_full_name $repeater]"
  $driver setLocation [expr {$target_x - [$box getDX] / 2}] [expr {$target_y - [$box getDY] / 2}]
  lappend moved [$bterm getName]
  puts [format "eco timing: %s buffer %s moved %.1f um towards the port" [$bterm getName] [$driver getName] \
    [expr {(abs($x - $target_x) + abs($y - $target_y)) / double($micron)}]]
}
eco_timing_parasitics

set slew_limit [expr {320 * (100 - $::env(ECO_SLEW_MARGIN)) / 100.0}]
set resized {}
dict for {port driver} $port_buffers {
  set slew [get_property [get_ports $port] slew_max]
  if {$slew <= $slew_limit} {
    continue
  }
  set master [[$driver getMaster] getName]
  $driver swapMaster [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER_CELL)]
  lappend resized $port
  puts [format "eco timing: %s buffer %s %s to %s, %.1f ps at the port" $port [$driver getName] $master \
    $::env(ECO_PORT_BUFFER_CELL) $slew]
}
eco_timing_parasitics
puts "eco timing: [llength $moved] output buffers moved, [llength $resized] resized"

puts "eco timing: before the repairs"
report_tns -digits 1
report_wns -digits 1

# slew and setup
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
eco_timing_parasitics
# Buffering inside the incremental global route stops with GRT-0703 (no
# routing segment at a pin), so only full mode buffers.
if {$::eco_full} {
  repair_timing -setup -sequence "unbuffer,sizeup,vt_swap,buffer" -skip_gate_cloning -skip_pin_swap \
    -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes 50 -verbose
} else {
  repair_timing -setup -sequence "sizeup,vt_swap" -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes 50 -verbose
}
eco_timing_parasitics

# The setup repair removes buffers and left two output buffers' inputs over
# the slew limit in the session on the retmux top, so slews are repaired
# again.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
eco_timing_parasitics

source [file join [file dirname [info script]] eco_hold_mend.tcl]

eco_report_after "eco timing"
dict for {port driver} $port_buffers {
  if {$port in $moved || $port in $resized} {
    puts [format "eco timing: %s %.1f ps at the port" $port [get_property [get_ports $port] slew_max]]
  }
}
eco_report_paths
