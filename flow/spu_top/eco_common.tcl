# Common part of the top's patches (eco_timing.tcl, eco_close.tcl), sourced
# inside eco_patch.tcl: hold of the control clocks left out, parasitics,
# detailed placement for insert_buffer, and small helpers.
# ECO_NAME_PREFIX (default eco) starts the names of the cells and nets that
# a patch inserts, so that a second patch on the result names its own apart.
set ::eco_prefix [expr {[env_var_exists_and_non_empty ECO_NAME_PREFIX] ? $::env(ECO_NAME_PREFIX) : "eco"}]
# The control clocks' latency mixes the corners when both are loaded. Their
# setup paths are left out only after the chains' report
# (eco_shift_chains.tcl), since the register interface runs on ctl_clk.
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
puts "eco: before"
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


# the patch's timing after its edits
proc eco_report_after {label} {
  puts "$label: after the repairs"
  report_tns -digits 1
  report_wns -digits 1
  report_worst_slack -min -digits 1
  set setup_misses [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  puts "$label: $setup_misses setup endpoints and $hold_misses hold endpoints under 0 ps"
}
proc eco_report_paths {} {
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}
