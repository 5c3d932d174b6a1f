# Setup swaps on a routed database: cells of the paths under
# SETUP_SWAP_SLACK_PS at the slow corner go one flavour faster (L after R,
# SL after L, of the same size), each kept only where the worst hold slack
# through its output at the fast corner stays above SETUP_SWAP_HOLD_PS. A
# swap keeps the cell's footprint and pins, so every wire stays.
#   SETUP_SWAP_SOURCE  routed database under RESULTS_DIR
#   SETUP_SWAP_STEM    the swaps are listed in RESULTS_DIR/STEM_swaps.txt,
#                      which eco_swap.tcl applies to the routed database
#   SETUP_SWAP_SKIP_CLOCKS clocks left out of the session (the control
#                      clocks, whose latency mixes the corners when both are
#                      loaded)
#   SETUP_SWAP_ROUNDS  rounds at most
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SETUP_SWAP_SOURCE) 5_route.sdc
if {$::env(CORNERS) ne "slow fast"} {
  error "setup swap: CORNERS is '$::env(CORNERS)', not 'slow fast'"
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach clock $::env(SETUP_SWAP_SKIP_CLOCKS) {
  set_false_path -from [get_clocks $clock]
  set_false_path -to [get_clocks $clock]
}
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# parasitics of the routed wires, for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/setup_swap_[pid].spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef
puts "setup swap: before"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

proc setup_swap_faster {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]
  set old [[ord::get_db] findMaster $master]
  set new [[ord::get_db] findMaster $twin]
  if {$new eq "NULL" || [$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]} {
    return ""
  }
  return $twin
}

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set swaps [dict create]
set kept_back 0
for {set round 1} {$round <= $::env(SETUP_SWAP_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $::env(SETUP_SWAP_SLACK_PS) -group_path_count 1000 \
              -endpoint_path_count 1]
  # The path ends are read out before any slack query, which would free
  # them. Their pins come endpoint first; the walk stops at the launch
  # register, slice or input port, beyond which the path holds the launch
  # clock's network (clock nets stop it too).
  set candidates [dict create]
  foreach path_end $ends {
    foreach pin [lrange [[$path_end path] pins] 1 end] {
      if {[$pin is_top_level_port]} {
        break
      }
      set inst [$pin instance]
      if {$inst eq "NULL" || [get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $inst]
      set odb_net [[sta::sta_to_db_pin $pin] getNet]
      if {[dict exists $registers $name] || [[[sta::sta_to_db_inst $inst] getMaster] isBlock] ||
          ($odb_net ne "NULL" && [$odb_net getSigType] eq "CLOCK")} {
        break
      }
      dict set candidates $name [get_full_name $pin]
    }
  }
  set ends {}
  set round_swaps 0
  dict for {name output} $candidates {
    set inst [$block findInst $name]
    set old [[$inst getMaster] getName]
    set twin [setup_swap_faster $old]
    if {$twin eq ""} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $twin]
    if {[get_property [get_pins $output] slack_min] < $::env(SETUP_SWAP_HOLD_PS)} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      incr kept_back
      continue
    }
    incr round_swaps
    dict set swaps $name $twin
    puts "setup swap: $name $old to $twin"
  }
  puts "setup swap: round $round, [dict size $candidates] cells on paths under $::env(SETUP_SWAP_SLACK_PS) ps, $round_swaps swapped"
  if {$round_swaps == 0} {
    break
  }
}
puts "setup swap: [dict size $swaps] cells one flavour faster, $kept_back kept back for hold"
puts "setup swap: after"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1 -fields {slew cap fanout} -digits 1

set stream [open $::env(RESULTS_DIR)/$::env(SETUP_SWAP_STEM)_swaps.txt w]
dict for {name twin} $swaps {
  puts $stream [list $name $twin]
}
close $stream
