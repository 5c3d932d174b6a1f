# The control clocks' latency mixes the corners when both are loaded. Their
# setup paths are left out only after the chains' report below, since the
# register interface runs on ctl_clk.
foreach clock {ctl_clk ctl_clk_out} {
  set_false_path -hold -from [get_clocks $clock]
  set_false_path -hold -to [get_clocks $clock]
}

# Without the routed source's SPEF, nets are estimated from the incremental
# global route, or from placement where full mode routes everything later.
proc eco_timing_parasitics {} {
  if {[env_var_exists_and_non_empty ECO_SPEF]} {
    eco_parasitics
  } elseif {!$::eco_full && [grt::have_routes]} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
eco_timing_parasitics
puts "eco timing: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# insert_buffer legalizes with the detailed placer's grid, which only a
# detailed placement sets up (else a floating-point exception)
detailed_placement
set micron [$block getDbUnitsPerMicron]
set hold_cell BUFx2_ASAP7_75t_R

proc eco_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco timing: [$inst getName] drives no net"
}

proc eco_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# shift-mode hold on inputs
# Each corner's misses and stage delays come from a shift-mode session of
# their own (shift_hold.tcl), since the func SDC is loaded here. A port that
# misses at any corner gets a chain of BUFx2 behind its input buffer, or in
# front of its one endpoint where the port also feeds other pins, long
# enough for its miss and the margin at every corner. Ports with the same
# endpoint share one chain.
set shift_margin {}
set shift_ports [dict create]
foreach file $::env(ECO_SHIFT_HOLD_FILES) {
  set channel [open $file]
  set header [gets $channel]
  if {![regexp {^# (\S+) \S+ margin (\S+) stages \d+$} $header -> corner margin]} {
    error "eco timing: $file starts with '$header'"
  }
  if {$shift_margin ne {} && $margin != $shift_margin} {
    error "eco timing: $file has a margin of $margin ps, the others $shift_margin ps"
  }
  set shift_margin $margin
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 6} {
      error "eco timing: $file: unparsed line '$line'"
    }
    lassign $line port kind slack stage load_pins endpoints
    dict set shift_ports $port $corner [list $kind $slack $stage $load_pins]
  }
  close $channel
}

set chains [dict create]
dict for {port corners} $shift_ports {
  set worst [tcl::mathfunc::min {*}[lmap entry [dict values $corners] {lindex $entry 1}]]
  if {$worst >= 0} {
    continue
  }
  set stages 0
  set kinds {}
  set summary {}
  dict for {corner entry} $corners {
    lassign $entry kind slack stage load_pins
    set stages [expr {max($stages, int(ceil(($shift_margin - $slack) / $stage)))}]
    lappend kinds [list $kind $load_pins]
    lappend summary "$corner $slack ps, stage $stage ps"
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] == 1 && [lindex $kinds 0 0] eq "pin"} {
    set kind pin
    set load_pins [lindex $kinds 0 1]
  } else {
    set kind port
    set input_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set load_pins {}
    foreach iterm [[eco_output_net $input_buffer] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend load_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts "eco timing: $port misses by [expr {-$worst}] ps, $stages stages at the $kind ([join $summary {; }])"
  if {[dict exists $chains $load_pins]} {
    lassign [dict get $chains $load_pins] names location shared_stages
    set stages [expr {max($stages, $shared_stages)}]
    lappend names $port
  } elseif {$kind eq "pin"} {
    set names [list $port]
    set location [eco_centre [[sta::sta_to_db_pin [get_pins [lindex $load_pins 0]]] getBBox]]
  } else {
    set names [list $port]
    set location [eco_centre [$input_buffer getBBox]]
  }
  dict set chains $load_pins [list $names $location $stages]
}

# Each stage is inserted in front of the last.
set hold_count 0
set chain_heads {}
dict for {load_pins chain} $chains {
  lassign $chain names location stages
  set pins [get_pins $load_pins]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    incr hold_count
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $pins -location $location \
      -buffer_name eco_shift_hold_$hold_count -net_name eco_shift_hold_net_$hold_count]
    set pins [get_pins [get_full_name $buffer]/A]
  }
  lappend chain_heads [join $names ,] $pins
  puts "eco timing: chain of $stages stages for [join $names {, }]"
}
eco_timing_parasitics

# func setup through each chain
# With both corners loaded the capture clock of ctl_clk takes the fast
# corner's latency, which reads pessimistic at SS.
set chained_misses 0
foreach {port pin} $chain_heads {
  set slack [get_property $pin slack_max]
  if {!(abs($slack) < 1e6)} {
    error "eco timing: no func setup path through the chain of $port"
  }
  if {$slack < 0} {
    incr chained_misses
  }
  puts [format "eco timing: %s chain, func setup %.1f ps" $port $slack]
}
puts "eco timing: [dict size $chains] chains of $hold_count stages, $chained_misses with negative func setup"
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

# Hold endpoints that the edits leave under ECO_MEND_HOLD get a buffer at
# the pin where setup has ECO_MEND_SETUP to spare. The full route after the
# patch took up to 24 ps of hold from such pins on the restructured top
# (+5 to -18.8 ps at FF), so the margin covers it.
set mend_hold [expr {[env_var_exists_and_non_empty ECO_MEND_HOLD] ? $::env(ECO_MEND_HOLD) : 5}]
set mended 0
for {set round 1} {$round <= 3} {incr round} {
  # Path ends go stale once a slack is read, so the pins are named first.
  set names [lmap path_end [find_timing_paths -path_delay min -slack_max $mend_hold -group_path_count 1000 \
                              -endpoint_path_count 1] {get_full_name [get_property $path_end endpoint]}]
  set pins {}
  foreach name $names {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] > $::env(ECO_MEND_SETUP)} {
      lappend pins $pin
    }
  }
  puts "eco timing: hold round $round, [llength $pins] pins mended"
  if {$pins eq {}} {
    break
  }
  foreach pin $pins {
    incr mended
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location [eco_centre [[sta::sta_to_db_pin $pin] getBBox]] \
      -buffer_name eco_hold_mend_$mended -net_name eco_hold_mend_net_$mended
  }
  eco_timing_parasitics
}

puts "eco timing: after the repairs"
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts "eco timing: $setup_misses setup endpoints and $hold_misses hold endpoints under 0 ps"
dict for {port driver} $port_buffers {
  if {$port in $moved || $port in $resized} {
    puts [format "eco timing: %s %.1f ps at the port" $port [get_property [get_ports $port] slew_max]]
  }
}
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
