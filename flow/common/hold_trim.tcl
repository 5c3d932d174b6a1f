# The hold pass with both corners loaded guards setup by 10 ps, yet a hold
# buffer that gave a host input 41 ps at FF cost it 123 ps at SS, where it
# had 115 ps of setup slack. Here, at the slow corner alone, the slowest hold
# buffer of each path that misses setup steps down one size of
# HOLD_TRIM_CELLS a round, until the path meets setup or has no smaller size
# left. Every size is narrower than the last and keeps its origin, so the
# placement stays legal and the global routes stay in place.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HOLD_TRIM_SOURCE) 5_1_grt.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {$::env(CORNERS) ne "slow"} {
  error "hold_trim: CORNERS is $::env(CORNERS), not slow"
}
if {![grt::have_routes]} {
  error "hold_trim: $::env(HOLD_TRIM_SOURCE) has no global routes"
}
set block [ord::get_db_block]
set sizes $::env(HOLD_TRIM_CELLS)
foreach size $sizes {
  if {[[ord::get_db] findMaster $size] eq "NULL"} {
    error "hold_trim: $size is in no library"
  }
}

estimate_parasitics -global_routing
puts "hold_trim: before"
report_worst_slack -max
report_tns

# one size down a round for the slowest hold buffer of each missing path
set trimmed [dict create]
for {set round 1} {$round < [llength $sizes]} {incr round} {
  set steps [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set slowest ""
    set longest -1
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [$pin instance]
      if {$previous ne "" && $inst eq [lindex $previous 0] && [string match $::env(HOLD_TRIM_PATTERN) [get_full_name $inst]]} {
        set master [get_name [get_lib_cells -of_objects $inst]]
        set index [lsearch -exact $sizes $master]
        set delay [expr {$arrival - [lindex $previous 1]}]
        if {$index >= 0 && $index < [llength $sizes] - 1 && $delay > $longest} {
          set slowest [get_full_name $inst]
          set longest $delay
        }
      }
      set previous [list $inst $arrival]
    }
    if {$slowest ne ""} {
      dict set steps $slowest [format %.1f $longest]
    }
  }
  if {![dict size $steps]} {
    break
  }
  dict for {name delay} $steps {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set smaller [lindex $sizes [expr {[lsearch -exact $sizes $master] + 1}]]
    $inst swapMaster [[ord::get_db] findMaster $smaller]
    dict set trimmed $name $smaller
    puts "hold_trim: round $round, $name $master ($delay ps) to $smaller"
  }
  estimate_parasitics -global_routing
}
puts "hold_trim: [dict size $trimmed] hold buffers made smaller"

check_placement -verbose
puts "hold_trim: after"
report_worst_slack -max
report_tns
orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_TRIM_RESULT)
