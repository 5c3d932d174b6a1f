# signal pin regions
# Every port sits on the north edge, which faces the spine, on M3 and M5.
# Interfaces run west to east in the order of the slice's data flow: request
# beats and tokens, clock and control, responses, fold lines, base lines and
# base requests. Each interface gets a share of the edge by its pin count.
# The regions stay with the database, and the pins are placed in them after
# the cells' first global placement.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set corner_gap 2.0

set interfaces {
  requests {req_* tok_*}
  control {clk rst scan_en test_mode scan_in* scan_out* cfg_* stat_*}
  responses {rsp_*}
  folds {fold_*}
  bases {base_* breq_*}
}

set placed {}
set total 0
dict for {interface patterns} $interfaces {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      if {$name ni $placed} {
        lappend names $name
        lappend placed $name
      }
    }
  }
  if {[llength $names] == 0} {
    error "pins: no port for interface $interface"
  }
  dict set members $interface [lsort -dictionary $names]
  incr total [llength $names]
}

set unplaced [llength [lmap port [get_ports *] {
  if {[get_full_name $port] in $placed} continue
  get_full_name $port
}]]
if {$unplaced > 0} {
  error "pins: $unplaced ports belong to no interface"
}

set usable [expr {$die_ux - $die_lx - 2 * $corner_gap}]
set start [expr {$die_lx + $corner_gap}]
dict for {interface names} $members {
  set span [expr {$usable * [llength $names] / $total}]
  set region [format "top:%.3f-%.3f" $start [expr {$start + $span}]]
  set_io_pin_constraint -pin_names $names -region $region
  puts "pins: $interface [llength $names] pins, $region"
  set start [expr {$start + $span}]
}
