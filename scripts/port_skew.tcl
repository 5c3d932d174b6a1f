set flat_check port-skew
source [file join [file dirname [info script]] flat_design.tcl]
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)

set registers {}
foreach cell [all_registers -edge_triggered -cells] {
  dict set registers [get_full_name $cell] 1
}

# Port registers of one level: those whose D pin is reached from an input
# through logic only, and those that start a path to an output. The level is
# the top's own cells, or one slice instance.
proc port_registers {inputs outputs scope} {
  set found {}
  set ends [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled]
  set starts [get_fanin -to $outputs -startpoints_only -flat -trace_arcs enabled]
  foreach pin [concat $ends $starts] {
    set name [get_full_name $pin]
    set instance [file dirname $name]
    if {![dict exists $::registers $instance]} {
      continue
    }
    if {$scope eq "" ? [string match u_slice*/* $name] : ![string match $scope/* $name]} {
      continue
    }
    if {[file tail $name] in {D CLK QN Q}} {
      dict set found $instance 1
    }
  }
  return [dict keys $found]
}

set groups {}
dict set groups top [port_registers [all_inputs -no_clocks] [all_outputs] ""]
foreach slice $slices {
  set name [get_full_name $slice]
  # every input but the slice's clock
  set inputs [lsearch -all -inline -not -exact [get_pins $name/* -filter "direction == input"] [get_pins $name/clk]]
  dict set groups $name [port_registers $inputs [get_pins $name/* -filter "direction == output"] $name]
}

# insertion
# A path query on a vertex does not start the search by itself.
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Each register's insertion is taken midway between its early and late
# arrival at the active edge, as the port budgets are counted.
set skew_pct $::env(PORT_SKEW_PCT)
set skew_ps $::env(PORT_SKEW_PS)
set times {}
dict for {group names} $groups {
  if {![llength $names]} {
    flat_fail "no port registers in $group"
  }
  foreach name $names {
    set edge [expr {[regexp {^S?DFFL|^SDFL} [get_property [get_cells $name] ref_name]] ? "fall" : "rise"}]
    set vertex [lindex [[get_pins $name/CLK] vertices] 0]
    set arrivals {}
    foreach side {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      if {$path eq "NULL" || ![regexp {(\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
        flat_fail "no clock arrival at $name/CLK"
      }
      lappend arrivals [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    }
    dict lappend times $clock $group [expr {1e9 * ([lindex $arrivals 0] + [lindex $arrivals 1]) / 2}]
  }
}

proc summary {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [llength $values] $low $high $mean [expr {$high - $low}] [expr {max($high - $mean, $mean - $low)}]]
}

# Each level counts its port budgets from its own mean arrival, so the
# budgets meet across the boundary only if the port registers of both levels
# lie within the limit of one common mean.
set failures {}
dict for {clock entries} $times {
  set period [expr {1e9 * [[sta::find_clock $clock] period]}]
  set limit [expr {max($skew_pct / 100.0 * $period, $skew_ps / 1000.0)}]
  set all {}
  foreach {group value} $entries {
    dict lappend by_group $group $value
    lappend all $value
  }
  lassign [summary $all] count low high mean spread offset
  dict for {group values} $by_group {
    puts [format "PORT_SKEW corner=%s clock=%s group=%s registers=%d min_ns=%.4f max_ns=%.4f mean_ns=%.4f spread_ns=%.4f offset_ns=%.4f" \
      $corner $clock $group {*}[summary $values]]
  }
  unset by_group
  puts [format "PORT_SKEW corner=%s clock=%s group=all registers=%d min_ns=%.4f max_ns=%.4f mean_ns=%.4f spread_ns=%.4f offset_ns=%.4f limit_ns=%.4f" \
    $corner $clock $count $low $high $mean $spread $offset $limit]
  if {$offset > $limit} {
    lappend failures [format "%s %.4f ns from the mean, limit %.4f ns" $clock $offset $limit]
  }
}
if {[llength $failures]} {
  flat_fail [join $failures ", "]
}
puts "port-skew: PASS corner=$corner, port registers of both levels within the limit of the mean"
