set flat_check flat-timing
source [file join [file dirname [info script]] flat_design.tcl]
set mode $::env(FLAT_MODE)

# constraints
# The tree is built, so the SDC counts port budgets from the mean arrival.
# FLAT_IDEAL_CLOCKS keeps the clocks ideal for a placed design only.
set ::clock_tree_built [expr {!([info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) == 1)}]
read_sdc $::env(FLAT_SDC)

# clock gates
set gates [get_cells -of_objects [get_pins {*/GCLK u_slice*/*/GCLK}]]

# In shift mode the top's constraints clock only its own gates' outputs. The
# slices' gates get the copy of clk that their own constraints give them.
if {$mode eq "shift"} {
  create_generated_clock -name slice_gated_clk -combinational -source [get_ports clk] [get_pins u_slice*/*/GCLK]
  set_clock_uncertainty -setup 28 [get_clocks slice_gated_clk]
  set_clock_uncertainty -hold 8 [get_clocks slice_gated_clk]
  # created after the constraints, which propagate only the clocks they define
  if {$::clock_tree_built} {
    set_propagated_clock [get_clocks slice_gated_clk]
  }

  # With SE held at 1 every gate passes clk, but OpenSTA then disables the
  # gate's CLK to GCLK arcs by constant, so a gated clock would start at its
  # gate with no latency. The gates' SE pins are set to don't care, which
  # restores the arcs and lets each gated clock carry the tree ahead of its
  # gate, with reconvergence pessimism removed against clk. This is done after
  # the constraints, so that the port budgets are taken as in each level's
  # sign-off.
  set test_enables {}
  foreach gate $gates {
    set enable [get_pins [get_full_name $gate]/SE]
    if {[sta::pin_sim_logic_value $enable] ne "1"} {
      flat_fail "mode=$mode test enable of [get_full_name $gate] is not held at 1"
    }
    lappend test_enables $enable
  }
  set_logic_dc $test_enables
}

# The slices' memories have a typical view only. Their own constraints
# derate them by 10%, which the top's constraints leave out.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# figures
set figures {}
foreach {name value} [list setup_wns [sta::worst_slack_cmd max] setup_tns [sta::total_negative_slack_cmd max] \
  hold_wns [sta::worst_slack_cmd min] hold_tns [sta::total_negative_slack_cmd min]] {
  if {![string is double -strict $value] || abs($value) > 1e-3} {
    flat_fail "mode=$mode no $name figure ($value)"
  }
  dict set figures $name [expr {$value * 1e9}]
}
puts [format "FLAT corner=%s mode=%s setup_wns_ns=%.4f setup_tns_ns=%.4f hold_wns_ns=%.4f hold_tns_ns=%.4f" \
  $corner $mode {*}[dict values $figures]]

# gated clock arrival
# Every gated clock must leave its gate no earlier than clk reaches the gate.
set gate_delay_min {}
foreach gate $gates {
  set name [get_full_name $gate]
  foreach side {max min} {
    set clock_arrival [get_property [get_pins $name/CLK] arrival_${side}_rise]
    set gated_arrival [get_property [get_pins $name/GCLK] arrival_${side}_rise]
    if {![string is double -strict $clock_arrival] || abs($clock_arrival) > 1e6
        || ![string is double -strict $gated_arrival] || abs($gated_arrival) > 1e6} {
      flat_fail "mode=$mode no $side clock arrival at $name ($clock_arrival, $gated_arrival)"
    }
    if {$gated_arrival < $clock_arrival} {
      flat_fail [format "mode=%s gated clock at %s/GCLK leaves at %.1f ps, before its clock pin at %.1f ps (%s)" \
        $mode $name $gated_arrival $clock_arrival $side]
    }
    set delay [expr {$gated_arrival - $clock_arrival}]
    if {$gate_delay_min eq "" || $delay < $gate_delay_min} {
      set gate_delay_min $delay
    }
  }
}
puts [format "FLAT corner=%s mode=%s gates=%d gate_delay_min_ps=%.1f" $corner $mode [llength $gates] $gate_delay_min]

# sample of gated registers
# The first register behind the first two gates of two slices, for a
# comparison of the modes. The walk takes the first buffer at each level of
# the tree whose output has loads, which passes over the dummy loads.
foreach slice {u_slice0 u_slice7} {
  foreach gated_pin [lrange [sta::sort_by_full_name [get_pins $slice/*/GCLK]] 0 1] {
    set pin $gated_pin
    for {set level 0} {$level < 16 && ![get_property $pin is_register_clock]} {incr level} {
      set next {}
      foreach load [sta::sort_by_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] {
        if {[get_property $load is_register_clock]} {
          set next $load
          break
        }
        set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        if {$next ne "" || [llength $output] != 1} {
          continue
        }
        # the net of an unconnected output reads NULL
        set net [get_nets -quiet -of_objects $output]
        if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
          set next $output
        }
      }
      if {$next eq ""} {
        flat_fail "mode=$mode no register found behind [get_full_name $gated_pin]"
      }
      set pin $next
    }
    puts [format "FLAT_CLOCK corner=%s mode=%s gate=%s register=%s rise_max_ps=%.1f rise_min_ps=%.1f" $corner $mode \
      [get_full_name [get_cells -of_objects $gated_pin]] [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -digits 1

if {[dict get $figures setup_wns] < 0 || [dict get $figures hold_wns] < 0} {
  flat_fail [format "mode=%s setup slack %.4f ns, hold slack %.4f ns" $mode [dict get $figures setup_wns] [dict get $figures hold_wns]]
}
puts [format "flat-timing: PASS corner=%s mode=%s setup slack %.4f ns, hold slack %.4f ns" \
  $corner $mode [dict get $figures setup_wns] [dict get $figures hold_wns]]
