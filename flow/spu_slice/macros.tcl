# memory macros
# The four delta banks stand in two columns along the west and east edges,
# their pin edges facing the datapath between them, so the west column is
# mirrored. The index macro stands upright between the columns at the south
# edge, far from the spine, with its address and control pins at its north end.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
lassign $::env(MACRO_PLACE_HALO) halo

set index {}
set delta {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match *index* [$inst getName]]} {
    lappend index $inst
  } elseif {[string match *delta* [$inst getName]]} {
    lappend delta [list [$inst getName] $inst]
  }
}
set delta [lmap entry [lsort -dictionary -index 0 $delta] {lindex $entry 1}]
if {[llength $index] != 1 || [llength $delta] != 4} {
  error "macros: expected one index and four delta macros, found [llength $index] and [llength $delta]"
}

# The macros' pins are 24 nm stubs on M4 at the pin edge. Each pin edge is put
# on the M5 track grid and each macro's rows of pins on the M4 track grid.
proc place_memory {inst x y orient} {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set pitch 0.048
  if {$orient eq "MY"} {
    set pin_edge [expr {$x + $width - 0.024}]
  } else {
    set pin_edge $x
  }
  set shift [expr {ceil($pin_edge / $pitch) * $pitch - $pin_edge}]
  set x [expr {$x + $shift}]
  set y [expr {ceil($y / $pitch) * $pitch}]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %-2s at %.3f %.3f" [$inst getName] $orient $x $y]
}

set master [[lindex $delta 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set upper_y [expr {$core_ly + $height + $halo}]
set east_x [expr {$core_ux - $width - 0.048}]

place_memory [lindex $delta 0] $core_lx $core_ly MY
place_memory [lindex $delta 1] $core_lx $upper_y MY
place_memory [lindex $delta 2] $east_x $core_ly R0
place_memory [lindex $delta 3] $east_x $upper_y R0
place_memory [lindex $index 0] [expr {($core_lx + $core_ux - $width) / 2}] $core_ly R0
