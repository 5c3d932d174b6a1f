# Timing edits on the routed top. Sign-off of 2026-12-26 read setup -72.8 ps
# at SS on u_slice7's outputs, 20 to 26 shift-mode hold misses on the
# register interface's inputs and 30 slew misses.

# The control clocks' latency mixes the corners when both are loaded.
foreach clock {ctl_clk ctl_clk_out} {
  set_false_path -setup -from [get_clocks $clock]
  set_false_path -setup -to [get_clocks $clock]
  set_false_path -hold -from [get_clocks $clock]
  set_false_path -hold -to [get_clocks $clock]
}

proc eco_output_net {inst_name} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco timing: no cell $inst_name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "eco timing: $inst_name drives no net"
}

proc eco_report_slices {label} {
  puts "eco timing: slice clocks $label"
  for {set index 0} {$index < 8} {incr index} {
    set slice [get_cells u_slice$index]
    set pin [get_pins u_slice$index/clk]
    puts [format "  u_slice%d clk %.1f ps late, output setup %.1f, input setup %.1f ps" $index \
      [get_property $pin arrival_max_rise] \
      [get_property [lindex [find_timing_paths -from $slice -path_delay max] 0] slack] \
      [get_property [lindex [find_timing_paths -to $slice -path_delay max] 0] slack]]
  }
}
eco_report_slices before

# slice clock feeds
# The feeds were chosen from placement estimates and came out up to 168 ps
# apart after routing. u_slice7's chain starts at the port and crosses the
# die in five stages of 146 um, so its third stage is fed from the spine
# at x = 269 um instead (about 77 ps earlier), and the first two stages go.
# u_slice2's feed is taken two delay stages earlier on the same chain.
proc eco_move_load {inst_name pin_name net} {
  set iterm [[$::block findInst $inst_name] findITerm $pin_name]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  lappend ::eco_reroute [$old getName] [$net getName]
  return $old
}
proc eco_remove_stage {inst_name} {
  set inst [$::block findInst $inst_name]
  set output [eco_output_net $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ne $output} {
      lappend ::eco_reroute [$net getName]
    }
  }
  odb::dbInst_destroy $inst
  if {[$output getITermCount] + [$output getBTermCount] > 0} {
    error "eco timing: [$output getName] still has pins"
  }
  odb::dbNet_destroy $output
}

eco_move_load slice_clk_u_slice7_0_2 A [eco_output_net wire37936]
eco_remove_stage slice_clk_u_slice7_0_1
eco_remove_stage slice_clk_u_slice7_0_0
eco_move_load slice_clk_u_slice2_4_0 A [eco_output_net delaybuf_107_clk]
set ::eco_reroute [lsort -unique [lsearch -all -inline -not -exact $::eco_reroute slice_clk_u_slice7_0_1_net]]
set ::eco_reroute [lsearch -all -inline -not -exact $::eco_reroute slice_clk_u_slice7_0_0_net]
eco_parasitics
eco_report_slices "after the feeds"

# shift-mode hold on inputs
# Sign-off's shift mode reads these ports' hold 1 to 93 ps short. Each gets
# a chain of BUFx2 behind its input buffer, or in front of the one register
# where the port feeds other paths, long enough for the worst miss and
# 15 ps at each corner. A stage adds about 11 ps at FF, 15.5 ps at TT and
# 24 ps at SS (sign-off's delays of the input buffers).
set hold_cell BUFx2_ASAP7_75t_R
set hold_count 0
proc eco_hold_chain {load_pins stages} {
  set net [get_nets -of_objects [get_pins [lindex $load_pins 0]]]
  set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
  lassign [[$::block findInst [get_full_name $driver]] getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    incr ::hold_count
    if {$stage == 1} {
      insert_buffer -buffer_cell $::hold_cell -load_pins [get_pins $load_pins] -location $location \
        -buffer_name eco_shift_hold_$::hold_count -net_name eco_shift_hold_net_$::hold_count
    } else {
      insert_buffer -buffer_cell $::hold_cell -net [get_full_name $net] -location $location \
        -buffer_name eco_shift_hold_$::hold_count -net_name eco_shift_hold_net_$::hold_count
    }
  }
}
proc eco_port_loads {port} {
  set port_net [[$::block findBTerm $port] getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] != 1} {
    error "eco timing: $port has [llength $loads] loads, not one input buffer"
  }
  set net [eco_output_net [[[lindex $loads 0] getInst] getName]]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}
# port or register pin, stages (worst miss at FF, TT, SS in ps)
set chains {
  port axil_awaddr[2] 8 {64.9 74.4 92.7}
  port axil_bready 8 {63.9 72.3 91.2}
  port axil_arvalid 8 {62.5 70.0 84.0}
  port axil_araddr[8] 4 {26.3 22.2 22.6}
  port axil_wvalid 5 {32.9 30.9 29.2}
  port axil_wstrb[0] 5 {33.1 34.2 32.2}
  port axil_wdata[0] 5 {31.9 33.2 31.2}
  port axil_wdata[1] 5 {29.4 29.4 25.1}
  port axil_wdata[2] 5 {29.2 29.0 24.7}
  port axil_wdata[3] 5 {30.6 30.2 26.7}
  port axil_awvalid 3 {7.9 0 0}
  pin u_page_distributor.req_data[162]$_DFF_P_/D 2 {4.6 1.8 0}
  pin u_page_distributor.req_data[34]$_DFF_P_/D 2 {2.8 0 0}
  pin u_page_distributor.req_data[170]$_DFF_P_/D 2 {0.6 0 0}
  pin u_req_centre.out_data[551]$_DFF_P_/D 2 {0.5 0 0}
}
foreach {kind name stages misses} $chains {
  set load_pins [expr {$kind eq "port" ? [eco_port_loads $name] : [list $name]}]
  eco_hold_chain $load_pins $stages
}
eco_parasitics
foreach {kind name stages misses} $chains {
  set load_pins [expr {$kind eq "port" ? [eco_port_loads $name] : [list $name]}]
  foreach pin $load_pins {
    puts "eco timing: $name, $stages stages, setup slack at $pin [get_property [get_pins $pin] slack_max]"
  }
}

puts "eco timing: before the repairs"
report_tns
report_wns

# slew
# The output buffer of pc_breq_valid stands 165 um from its port.
[$block findInst output1214] swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
eco_parasitics
repair_design -slew_margin 5 -verbose
eco_parasitics
# setup
# Buffering inside the incremental global route stops with GRT-0703 (no
# routing segment at a pin), also with the slices' nets held, so only full
# mode buffers.
if {$::eco_full} {
  repair_timing -setup -sequence "unbuffer,sizeup,vt_swap,buffer" -skip_gate_cloning -skip_pin_swap \
    -setup_margin 10 -repair_tns 100 -max_passes 50 -verbose
} else {
  repair_timing -setup -sequence "sizeup,vt_swap" -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -setup_margin 10 -repair_tns 100 -max_passes 50 -verbose
}
eco_parasitics

# Hold endpoints that the edits leave under 5 ps (the sizing and the feeds'
# new loads) get a buffer at the pin where setup has 50 ps to spare.
set mended 0
for {set round 1} {$round <= 3} {incr round} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -slack_max 5 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [[$path_end path] pin]
    if {[get_property $pin slack_max] > 50} {
      lappend pins $pin
    }
  }
  puts "eco timing: hold round $round, [llength $pins] pins mended"
  if {$pins eq {}} {
    break
  }
  foreach pin $pins {
    incr mended
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
      -buffer_name eco_hold_mend_$mended -net_name eco_hold_mend_net_$mended
  }
  eco_parasitics
}
eco_report_slices "after the repairs"
report_tns
report_wns

# setup misses by start and end
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  regsub -all {\[[0-9]+\]} $start {[]} start
  regsub -all {\[[0-9]+\]} $end {[]} end
  regsub {\$_.*$} $end {} end
  set key "$start -> $end"
  set slack [get_property $path_end slack]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}
set rows {}
dict for {key value} $groups {
  lappend rows [list $key {*}$value]
}
foreach row [lrange [lsort -real -index 2 $rows] 0 30] {
  puts [format "eco timing: %5d %8.1f  %s" [lindex $row 1] [lindex $row 2] [lindex $row 0]]
}
report_checks -path_delay min -group_path_count 5 -format end
report_worst_slack -min
report_check_types -max_slew -violators
