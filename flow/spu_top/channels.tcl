# plain channels
# The channel between the two slices of a pair carries wires only. Its row
# pieces, left by the slices' halos, are removed with their end caps and taps,
# and so are the narrow pieces where the channel meets the die's edge or the
# spine (row_pieces.tcl).
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
}

set channels {}
dict for {y_low slices} $rows {
  set slices [lsort -integer -index 0 $slices]
  foreach {west east} $slices {
    lappend channels [list [lindex $west 1] $y_low [lindex $east 0] [lindex $east 2]]
  }
}

proc inside {box channel} {
  lassign $channel xl yl xh yh
  expr {[$box xMin] >= $xl && [$box xMax] <= $xh && [$box yMin] >= $yl && [$box yMax] <= $yh}
}

set removed 0
foreach channel $channels {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [inside [$inst getBBox] $channel]} {
      odb::dbInst_destroy $inst
    }
  }
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $channel]} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
}
puts "channels: [llength $channels] channels cleared, $removed row pieces removed"

source [file join [file dirname [info script]] row_pieces.tcl]
remove_row_pieces $::env(MIN_ROW_PIECE_UM) 0
