# slices
# the bus tree merges pairs 0-1 and 2-3 on the west half of the spine and 4-5
# and 6-7 on the east half, so the south row holds 0, 1, 4, 5 and the north
# row 2, 3, 6, 7, west to east. The north row is mirrored about x, so every slice's
# pin edge faces the spine. Each slice is put on the top's M3, M5 and M6
# track grids, mirrored ones included, so its pins and straps meet the tracks.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices [list [$inst getName] $inst]
  }
}
set slices [lmap entry [lsort -dictionary -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != 8} {
  error "slices: found [llength $slices] hardened slices, expected 8"
}

set master [[lindex $slices 0] getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
set channel $::env(PAIR_CHANNEL_UM)
set column $::env(COLUMN_WIDTH_UM)
set columns [list $core_lx \
  [expr {$core_lx + $width + $channel}] \
  [expr {$core_lx + 2 * $width + $channel + $column}] \
  [expr {$core_lx + 3 * $width + 2 * $channel + $column}]]
set north_y [expr {$core_ly + $height + $::env(SPINE_HEIGHT_UM)}]

proc place_slice {inst x y orient height} {
  set x [expr {ceil($x / 0.432) * 0.432}]
  if {$orient eq "MX"} {
    # mirrored M6 tracks land at y + height - 0.016 - 0.064 n
    set y [expr {ceil(($y + $height - 0.032) / 0.064) * 0.064 - $height + 0.032}]
  } else {
    set y [expr {ceil($y / 0.064) * 0.064}]
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "slices: %-10s %-2s at %.3f %.3f" [$inst getName] $orient $x $y]
}

set south_row {0 1 4 5}
set north_row {2 3 6 7}
for {set index 0} {$index < 4} {incr index} {
  place_slice [lindex $slices [lindex $south_row $index]] [lindex $columns $index] $core_ly R0 $height
  place_slice [lindex $slices [lindex $north_row $index]] [lindex $columns $index] $north_y MX $height
}
