# Second closing patch of the routed top (stage 5_9_close2), on the routed
# and swapped first one (5_8_vt_swap.odb), sourced by eco_patch.tcl in
# incremental mode; eco_patch_route.tcl then routes every net again. The
# session reads the source's own extraction (ECO_SPEF), so that the nets of
# the buffers that the first patch moved to the slices' pins carry their
# routed wires: in the first patch they carried the wires from before the
# move, and slew repair there did not see them (runs/2026-12-28-top-close.rst).
#   ECO_SHIFT_HOLD_FILES    shift-mode hold of the inputs (shift_hold.tcl)
#   ECO_SLEW_MARGIN         margin of repair_design on the slew limit (%)
#   ECO_MEND_HOLD, ECO_MEND_SETUP  hold mends (eco_hold_mend.tcl)
#   ECO_NAME_PREFIX         names of the inserted cells (eco_common.tcl)
source [file join [file dirname [info script]] eco_common.tcl]

source [file join [file dirname [info script]] eco_shift_chains.tcl]
foreach clock {ctl_clk ctl_clk_out} {
  set_false_path -setup -from [get_clocks $clock]
  set_false_path -setup -to [get_clocks $clock]
}

puts "eco close2: before the repairs"
report_tns -digits 1
report_wns -digits 1
report_check_types -max_slew -violators
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1

# slew
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
eco_timing_parasitics
puts "eco close2: after the slew repair"
report_wns -digits 1
report_check_types -max_slew -violators

source [file join [file dirname [info script]] eco_hold_mend.tcl]

eco_report_after "eco close2"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
eco_report_paths
