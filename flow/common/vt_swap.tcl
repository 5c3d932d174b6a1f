# Threshold-voltage swaps on a routed database in a session of one corner
# (CORNERS), as sign-off times a corner: the register that the port budgets
# count from (at_mean_arrival) is then the one that sign-off takes. A swap
# keeps the cell's footprint and pins, so every wire stays.
#   VT_SWAP_SOURCE  routed database under RESULTS_DIR
#   VT_SWAP_STEM    the swaps are listed in RESULTS_DIR/STEM_swaps.txt, which
#                   eco_swap.tcl applies to the routed database in a session
#                   of its own: extraction rewrites the wires of this session's
#                   database without the router's patches, so it is not
#                   written. With VT_SWAP_STEM empty the session only reports.
#   VT_SWAP_SKEW_PS port registers whose clock arrives further than this from
#                   the mean arrival of all registers (ps) have the buffer
#                   that drives their clock pin swapped one flavour slower
#                   (early) or faster (late)
#   VT_SWAP_HOLD_PS hold endpoints with less slack than this (ps) have the
#                   data cell nearest them with VT_SWAP_SETUP_PS of setup
#                   slack swapped one flavour slower
#   VT_SWAP_SETUP_PS setup slack that a swapped data cell must keep (ps)
#   VT_SWAP_ROUNDS  rounds of each kind at most
#   VT_SWAP_SKEW_FILE if set, the port registers still past VT_SWAP_SKEW_PS
#                   after the swaps are listed there
#   VT_SWAP_SDC     if set, the only SDC read, in place of the flow's (the
#                   shift mode's: a top session that read the func SDC and
#                   then the shift SDC crashed in enqueueRefPinInputDelays);
#                   the routed wires are then extracted and read ahead of it,
#                   as sign-off reads them, so that at_mean_arrival takes its
#                   reference register from routed clock arrivals
#   VT_SWAP_GATES_DC 1: the clock gates' test enables, which the shift SDC
#                   holds at 1, are set to don't care after the SDC, so that
#                   each gated clock carries the tree ahead of its gate (as in
#                   shift_hold.tcl and scripts/flat_timing.tcl)
#   VT_SWAP_CAPTURE_ROUNDS rounds of capture-clock swaps after the data
#                   rounds (default 0): a hold endpoint still under
#                   VT_SWAP_HOLD_PS has the buffer nearest its register on
#                   its capture clock path that has a faster twin swapped one
#                   flavour faster, up to and not past a clock gate's output
#   VT_SWAP_APPLY   if set, a list of swaps (name master) applied before the
#                   analysis; with VT_SWAP_ROUNDS 0 and VT_SWAP_CAPTURE_ROUNDS
#                   0 the session then only checks them: it fails where a
#                   worst setup or hold slack falls below 0 and below its
#                   figure before the swaps
source $::env(SCRIPTS_DIR)/load.tcl
set own_sdc [env_var_exists_and_non_empty VT_SWAP_SDC]
if {$own_sdc} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(VT_SWAP_SOURCE)
} else {
  load_design $::env(VT_SWAP_SOURCE) 5_route.sdc
}
if {[llength $::env(CORNERS)] != 1} {
  error "vt swap: CORNERS is '$::env(CORNERS)', one corner expected"
}
set ::clock_tree_built 1
set block [ord::get_db_block]

# parasitics of the routed wires; extract_parasitics annotates no net for
# the timer, so its SPEF is written and read
proc vt_swap_parasitics {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/vt_swap_[pid].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}
if {$own_sdc} {
  source $::env(LAYER_PARASITICS_FILE)
  vt_swap_parasitics
  read_sdc $::env(VT_SWAP_SDC)
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "vt swap: reference register of [lindex [split $key ,] 0]: [lindex [split $key ,] 1]"
  }
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(FLOW_SDC)
  # as sign-off times them; the shift mode's gate clocks are created on pins
  set_propagated_clock [all_clocks]
  source $::env(LAYER_PARASITICS_FILE)
}
if {[env_var_exists_and_non_empty VT_SWAP_GATES_DC] && $::env(VT_SWAP_GATES_DC)} {
  set test_enables {}
  foreach gate [get_cells -of_objects [get_pins */GCLK]] {
    set enable [get_pins [get_full_name $gate]/SE]
    if {[sta::pin_sim_logic_value $enable] ne "1"} {
      error "vt swap: test enable of [get_full_name $gate] is not held at 1"
    }
    lappend test_enables $enable
  }
  set_logic_dc $test_enables
  puts "vt swap: [llength $test_enables] clock gates passed through"
}
set stem [expr {[info exists ::env(VT_SWAP_STEM)] ? $::env(VT_SWAP_STEM) : ""}]
set skew_limit [expr {$::env(VT_SWAP_SKEW_PS) * 1e-12}]
set hold_limit $::env(VT_SWAP_HOLD_PS)
set setup_limit $::env(VT_SWAP_SETUP_PS)
set rounds $::env(VT_SWAP_ROUNDS)

if {!$own_sdc} {
  vt_swap_parasitics
}

# one flavour slower (R after L after SL) or faster, of the same width
proc vt_swap_twin {master slower} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavour]} {
    return ""
  }
  set order {SL L R}
  set index [lsearch $order $flavour]
  set index [expr {$slower ? $index + 1 : $index - 1}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[lindex $order $index]
  set old [[ord::get_db] findMaster $master]
  set new [[ord::get_db] findMaster $twin]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    return ""
  }
  return $twin
}

set swaps {}
proc vt_swap_apply {inst twin} {
  set wires {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend wires [list $net [[$net getWire] count]]
    }
  }
  set old [[$inst getMaster] getName]
  $inst swapMaster [[ord::get_db] findMaster $twin]
  foreach pair $wires {
    lassign $pair net count
    if {[$net getWire] eq "NULL" || [[$net getWire] count] != $count} {
      error "vt swap: the swap of [$inst getName] changed the wire of [$net getName]"
    }
  }
  lappend ::swaps [list [$inst getName] $old $twin]
  puts "vt swap: [$inst getName] $old to $twin"
}

# swaps given by a list, checked in this session's mode and corner
set baseline {}
if {[env_var_exists_and_non_empty VT_SWAP_APPLY]} {
  foreach kind {max min} {
    dict set baseline $kind [sta::worst_slack_cmd $kind]
  }
  set stream [open $::env(VT_SWAP_APPLY)]
  set listed [split [string trim [read $stream]] "\n"]
  close $stream
  if {![llength $listed]} {
    error "vt swap: $::env(VT_SWAP_APPLY) lists no swap"
  }
  foreach line $listed {
    lassign $line name master_name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[ord::get_db] findMaster $master_name] eq "NULL"} {
      error "vt swap: $name or $master_name of $::env(VT_SWAP_APPLY) not found"
    }
    vt_swap_apply $inst $master_name
  }
  foreach kind {max min} {
    set before [dict get $baseline $kind]
    set after [sta::worst_slack_cmd $kind]
    puts [format "vt swap: worst %s slack %.2f ps before the listed swaps, %.2f ps after" \
      [expr {$kind eq "max" ? "setup" : "hold"}] [expr {$before * 1e12}] [expr {$after * 1e12}]]
    if {$after < 0 && $after < $before} {
      error "vt swap: the listed swaps take the worst [expr {$kind eq "max" ? "setup" : "hold"}] slack below 0 and below its figure before them"
    }
  }
}

# registers on port paths: those that an input reaches or that reach an
# output, as sign-off's port-register skew counts them
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set port_registers [dict create]
# Inputs: the endpoints of the timed paths from them, so that ports that case
# analysis holds (scan enable) reach no register. Outputs: the registers that
# start their fan-in.
foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
                    -group_path_count 1000000 -endpoint_path_count 1] {
  set inst [[$path_end path] pin]
  set inst [$inst instance]
  if {$inst ne "NULL" && [dict exists $registers [get_full_name $inst]]} {
    dict set port_registers [get_full_name $inst] 1
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set inst [$pin instance]
    if {$inst ne "NULL" && [dict exists $registers [get_full_name $inst]]} {
      dict set port_registers [get_full_name $inst] 1
    }
  }
}
puts "vt swap: [dict size $port_registers] port registers"

proc vt_swap_skew_report {} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [lindex [dict values $means] 0]
  set early {}
  set late {}
  set worst 0
  dict for {pin corners} $pins {
    set inst [get_full_name [$pin instance]]
    if {![dict exists $::port_registers $inst]} {
      continue
    }
    set off [expr {[lindex [dict values $corners] 0] - $mean}]
    set worst [expr {max($worst, abs($off))}]
    if {$off < -$::skew_limit} {
      lappend early $pin
    } elseif {$off > $::skew_limit} {
      lappend late $pin
    }
  }
  puts [format "vt swap: mean arrival %.4f ns, worst port register %.4f ns off, %d early and %d late past %.4f ns" \
    [expr {$mean * 1e9}] [expr {$worst * 1e9}] [llength $early] [llength $late] [expr {$::skew_limit * 1e9}]]
  return [list $early $late]
}

# port-register skew: the buffer that drives the clock pin
for {set round 1} {$round <= $rounds} {incr round} {
  lassign [vt_swap_skew_report] early late
  set drivers [dict create]
  foreach {pins slower} [list $early 1 $late 0] {
    foreach pin $pins {
      set net [$pin net]
      set driver ""
      foreach driver_pin [get_pins -of_objects $net -filter "direction==output"] {
        set driver [$driver_pin instance]
      }
      if {$driver eq ""} {
        puts "vt swap: no driver on the clock pin of [get_full_name $pin]"
        continue
      }
      dict set drivers [get_full_name $driver] [list [sta::sta_to_db_inst $driver] $slower]
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  set changed 0
  dict for {name entry} $drivers {
    lassign $entry inst slower
    set twin [vt_swap_twin [[$inst getMaster] getName] $slower]
    if {$twin eq ""} {
      puts "vt swap: $name ([[$inst getMaster] getName]) has no [expr {$slower ? "slower" : "faster"}] twin"
      continue
    }
    vt_swap_apply $inst $twin
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
lassign [vt_swap_skew_report] early late
# The port registers still past the limit, for a patch that delays or
# speeds their clock (VT_SWAP_SKEW_FILE): kind, clock pin, offset from the
# mean (ps) and the net that clocks it, a Tcl list a line, so that a name
# with escaped brackets reads back as written.
if {[env_var_exists_and_non_empty VT_SWAP_SKEW_FILE]} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [lindex [dict values $means] 0]
  set channel [open $::env(VT_SWAP_SKEW_FILE) w]
  puts $channel "# $::env(CORNERS) port registers past [expr {$::env(VT_SWAP_SKEW_PS)}] ps of the mean arrival"
  foreach {kind list} [list early $early late $late] {
    foreach pin $list {
      set off [expr {([lindex [dict values [dict get $pins $pin]] 0] - $mean) * 1e12}]
      puts $channel [list $kind [get_full_name $pin] [format %.1f $off] [get_full_name [$pin net]]]
    }
  }
  close $channel
}

# hold: the data cell nearest the endpoint that keeps setup
for {set round 1} {$round <= $rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_limit \
              -group_path_count 100000 -endpoint_path_count 1]
  puts "vt swap: hold round $round, [llength $ends] endpoints under $hold_limit ps"
  # the path ends are read out before any slack query, which would free them
  set paths {}
  foreach path_end $ends {
    # endpoint first
    lappend paths [[$path_end path] pins]
  }
  set ends {}
  set chosen [dict create]
  foreach pins $paths {
    foreach pin [lrange $pins 1 end] {
      # The data path ends at its input port or launch register; beyond
      # them the path holds the clock network of the launch or of the
      # register that an input delay counts from.
      if {[$pin is_top_level_port]} {
        break
      }
      set inst [$pin instance]
      if {$inst eq "NULL" || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $inst]
      set odb_inst [sta::sta_to_db_inst $inst]
      set odb_net [[sta::sta_to_db_pin $pin] getNet]
      if {[dict exists $registers $name] || [dict exists $chosen $name] ||
          ($odb_net ne "NULL" && [$odb_net getSigType] eq "CLOCK")} {
        break
      }
      set twin [vt_swap_twin [[$odb_inst getMaster] getName] 1]
      if {$twin ne "" && [get_property $pin slack_max] > $setup_limit} {
        dict set chosen $name [list $odb_inst $twin]
        break
      }
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {name entry} $chosen {
    puts "vt swap: hold swap of $name"
    vt_swap_apply {*}$entry
  }
}

# hold: the buffer on the capture clock path nearest the register that has a
# faster twin, back to a clock gate's output at most
proc vt_swap_capture_buffer {register_pin} {
  # the platform's flops have their clock on CLK; a slice's input has none
  set pin [get_pins -quiet [get_full_name [$register_pin instance]]/CLK]
  if {[llength $pin] != 1} {
    return ""
  }
  while 1 {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [$driver instance]
    set master [[sta::sta_to_db_inst $cell] getMaster]
    # a clock gate or any cell other than a one-input buffer ends the walk
    set inputs [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $inputs] != 1 || ![regexp {^BUF} [$master getName]]} {
      return ""
    }
    set twin [vt_swap_twin [$master getName] 0]
    if {$twin ne ""} {
      return [list [sta::sta_to_db_inst $cell] $twin]
    }
    set pin [lindex $inputs 0]
  }
}
set capture_rounds [expr {[env_var_exists_and_non_empty VT_SWAP_CAPTURE_ROUNDS] ? $::env(VT_SWAP_CAPTURE_ROUNDS) : 0}]
for {set round 1} {$round <= $capture_rounds} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_limit \
              -group_path_count 100000 -endpoint_path_count 1]
  puts "vt swap: capture clock round $round, [llength $ends] endpoints under $hold_limit ps"
  set endpins {}
  foreach path_end $ends {
    lappend endpins [lindex [[$path_end path] pins] 0]
  }
  set ends {}
  set chosen [dict create]
  foreach pin $endpins {
    set entry [vt_swap_capture_buffer $pin]
    if {$entry eq ""} {
      puts "vt swap: no capture clock buffer to swap for [get_full_name $pin]"
      continue
    }
    dict set chosen [[lindex $entry 0] getName] $entry
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {name entry} $chosen {
    puts "vt swap: capture clock swap of $name"
    vt_swap_apply {*}$entry
  }
}

report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -violators
vt_swap_skew_report
puts "vt swap: [llength $swaps] cells swapped in place, wires kept"
if {$stem ne ""} {
  set stream [open $::env(RESULTS_DIR)/${stem}_swaps.txt w]
  foreach swap $swaps {
    lassign $swap name old new
    puts $stream [list $name $new]
  }
  close $stream
}
