# port buffers at their pins
# buffer_ports puts one buffer on each signal port before global placement,
# and the placer then pulls it towards its loads: in the slice of 2026-12-26
# input525 sat 90 um from req_be[0], so the top saw 15.99 fF at that pin
# and drove the slice's own wire. Each port buffer goes back to the core
# row next to its pin here, after global placement; the detailed placer
# legalizes it, and repair_design buffers the wire behind it. Sourced at the
# end of POST_GLOBAL_PLACE_TCL when PORT_BUFFERS_AT_PINS is 1.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [ord::microns_to_dbu 0.054]
set row_height [ord::microns_to_dbu 0.27]
set moved 0
set skipped 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    incr skipped
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    incr skipped
    continue
  }
  set master [$inst getMaster]
  set pin [$bterm getBBox]
  set cx [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set cy [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set x [expr {$cx - [$master getWidth] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {$cy - [$master getHeight] / 2}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
puts "port buffers: $moved moved to their pins, $skipped ports without a lone port buffer"
if {$moved == 0} {
  error "port buffers: no port buffer found"
}
