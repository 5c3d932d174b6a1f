# Hold of the input ports in shift mode, one corner a session, for the
# patch ECO (eco_timing.tcl). The flow repairs hold in func mode only, and in
# shift mode the register interface captures through the control clock gate
# later than in func mode. The shift SDC is the only one read: a session of
# the top that read the func SDC first and then the shift SDC crashed in
# enqueueRefPinInputDelays.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "shift hold: CORNERS is $::env(CORNERS), not one corner"
}
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/$::env(SHIFT_HOLD_SOURCE)
set ::clock_tree_built 1
# SHIFT_HOLD_PARASITICS_FIRST = 1 reads the SPEF ahead of the SDC, as
# sign-off does, so that at_mean_arrival picks its reference register from
# routed clock arrivals. On the top of runs/2026-12-28-top-close.rst,
# axil_bready read +3.2 ps of hold at FF with the SDC read first and -13.1 ps
# with the SPEF first, as in sign-off, where both took
# u_return_mux.u_half0.head_copy[5] as the reference register.
set parasitics_first [expr {[env_var_exists_and_non_empty SHIFT_HOLD_PARASITICS_FIRST] && $::env(SHIFT_HOLD_PARASITICS_FIRST)}]
if {$parasitics_first} {
  if {![env_var_exists_and_non_empty SHIFT_HOLD_SPEF]} {
    error "shift hold: SHIFT_HOLD_PARASITICS_FIRST needs SHIFT_HOLD_SPEF"
  }
  source $::env(LAYER_PARASITICS_FILE)
  read_spef $::env(SHIFT_HOLD_SPEF)
}
read_sdc $::env(SHIFT_HOLD_SDC)
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "shift hold: reference register of [lindex [split $key ,] 0]: [lindex [split $key ,] 1]"
}
if {!$parasitics_first} {
  source $::env(LAYER_PARASITICS_FILE)
}

# clock gates
# With SE held at 1 OpenSTA disables each gate's CLK to GCLK arcs, so a
# gated clock would start at its gate with no latency and the registers
# behind the control clock gate would capture early. The test enables are
# set to don't care after the constraints, as in scripts/flat_timing.tcl.
set test_enables {}
foreach gate [get_cells -of_objects [get_pins */GCLK]] {
  set enable [get_pins [get_full_name $gate]/SE]
  if {[sta::pin_sim_logic_value $enable] ne "1"} {
    error "shift hold: test enable of [get_full_name $gate] is not held at 1"
  }
  lappend test_enables $enable
}
set_logic_dc $test_enables
puts "shift hold: [llength $test_enables] clock gates passed through"
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set margin $::env(SHIFT_HOLD_MARGIN)
set cell $::env(SHIFT_HOLD_CELL)
set trial_stages $::env(SHIFT_HOLD_TRIAL_STAGES)

# New nets get placement estimates under the SPEF, and global routes of
# their own in the incremental router otherwise.
set incremental [expr {![env_var_exists_and_non_empty SHIFT_HOLD_SPEF] && [grt::have_routes]}]
set estimate [expr {[env_var_exists_and_non_empty SHIFT_HOLD_SPEF] ? "spef" : ($incremental ? "global_route" : "placement")}]
if {$incremental} {
  global_route -start_incremental
}
proc shift_parasitics {} {
  if {[env_var_exists_and_non_empty SHIFT_HOLD_SPEF]} {
    estimate_parasitics -placement
    read_spef $::env(SHIFT_HOLD_SPEF)
  } elseif {$::incremental} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
shift_parasitics
puts "shift hold: corner $corner, parasitics $estimate"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_checks -path_delay min -group_path_count 10 -format end

# hold endpoints under the margin, by input port
set ports [dict create]
foreach path_end [find_timing_paths -from [all_inputs] -path_delay min -slack_max $margin \
                    -group_path_count 1000000 -endpoint_path_count 50] {
  set port [get_full_name [get_property $path_end startpoint]]
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $ports $port $endpoint] || $slack < [dict get $ports $port $endpoint]} {
    dict set ports $port $endpoint $slack
  }
}
puts "shift hold: [dict size $ports] input ports under $margin ps of hold"

# Trial chains measure what a stage adds at this corner: SHIFT_HOLD_TRIAL_STAGES
# buffers behind the port's input buffer, or in front of its one endpoint
# under the margin where the port also feeds other pins. Ports that share
# that endpoint share its chain. The session is not written. insert_buffer
# legalizes with the detailed placer's grid, which only a detailed placement
# sets up (else a floating-point exception, even with a location given).
detailed_placement
set targets [dict create]
set rows {}
dict for {port endpoints} $ports {
  set port_net [[$block findBTerm $port] getNet]
  if {[llength [$port_net getITerms]] != 1} {
    error "shift hold: $port has [llength [$port_net getITerms]] loads, not one input buffer"
  }
  set input_buffer [[lindex [$port_net getITerms] 0] getInst]
  set loads {}
  foreach iterm [$input_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
  }
  set endpoint_names [dict keys $endpoints]
  if {[llength $endpoint_names] == 1 && $loads ne $endpoint_names} {
    set kind pin
    set load_pins $endpoint_names
    set box [[sta::sta_to_db_pin [get_pins [lindex $endpoint_names 0]]] getBBox]
  } else {
    set kind port
    set load_pins $loads
    set box [$input_buffer getBBox]
  }
  set worst [tcl::mathfunc::min {*}[dict values $endpoints]]
  lappend rows [list $port $kind $worst $load_pins $endpoints]
  if {![dict exists $targets $load_pins]} {
    dict set targets $load_pins [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  }
}

set count 0
set chains [dict create]
dict for {load_pins location} $targets {
  set names {}
  for {set stage 1} {$stage <= $trial_stages} {incr stage} {
    incr count
    set pins [expr {$stage == 1 ? [get_pins $load_pins] : [get_pins [lindex $names end]/A]}]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
      -buffer_name shift_trial_$count -net_name shift_trial_net_$count]
    lappend names [get_full_name $buffer]
  }
  dict set chains $load_pins $names
}
shift_parasitics
puts "shift hold: [dict size $chains] trial chains"
report_worst_slack -min -digits 1

# A stage's delay is the chain's earliest delay over its stages. Each stage
# is inserted in front of the last, so the chain runs from the last name to
# the first.
set file [open $::env(RESULTS_DIR)/$::env(SHIFT_HOLD_FILE) w]
puts $file "# $corner $estimate margin $margin stages $trial_stages"
foreach row [lsort -real -index 2 $rows] {
  lassign $row port kind worst load_pins endpoints
  set names [dict get $chains $load_pins]
  set first [get_pins [lindex $names end]/A]
  set last [get_pins [lindex $names 0]/Y]
  set delays {}
  set arrivals {}
  foreach edge {rise fall} {
    set start [get_property $first arrival_min_$edge]
    set end [get_property $last arrival_min_$edge]
    lappend arrivals $start $end
    if {abs($start) < 1e6 && abs($end) < 1e6} {
      lappend delays [expr {$end - $start}]
    }
  }
  if {$delays eq {}} {
    error "shift hold: no arrival on the chain of $port ($arrivals)"
  }
  set stage [expr {[tcl::mathfunc::min {*}$delays] / [llength $names]}]
  if {$stage <= 0} {
    error "shift hold: chain of $port reads $stage ps a stage ($arrivals)"
  }
  puts $file [list $port $kind [format %.1f $worst] [format %.2f $stage] $load_pins $endpoints]
  puts [format "shift hold: %-22s %-4s hold %7.1f ps, stage %5.2f ps, %d endpoints" \
    $port $kind $worst $stage [dict size $endpoints]]
}
close $file
