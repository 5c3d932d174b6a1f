# Hold mends, sourced by a patch (eco_timing.tcl, eco_close.tcl) inside
# eco_patch.tcl; it uses $hold_cell, eco_centre and eco_timing_parasitics of
# the patch, ECO_MEND_HOLD and ECO_MEND_SETUP.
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
      -buffer_name ${::eco_prefix}_hold_mend_$mended -net_name ${::eco_prefix}_hold_mend_net_$mended
  }
  eco_timing_parasitics
}
puts "eco: after the hold mends"
report_wns -digits 1
