# slice rows
# Four slices stand in each row. The south row is upright and the north row
# mirrored about x, so each slice's pin edge (north when upright) faces the
# spine. The two slices of a pair stand at most the channel limit apart.
set rows {south {} north {}}
set middle [expr {($die_ly + $die_uy) / 2}]
foreach macro $macros {
  set box [$macro getBBox]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$y < $middle} {
    set row south
    set wanted R0
  } else {
    set row north
    set wanted MX
  }
  dict lappend rows $row [list [um [$box xMin]] [um [$box xMax]] [um [$box yMin]] [um [$box yMax]] [$macro getName]]
  if {[$macro getOrient] ne $wanted} {
    fail "slice [$macro getName] in the $row row is [$macro getOrient], its pins must face the spine ($wanted)"
  }
}

set spine_low 0.0
set spine_high $die_uy
dict for {row members} $rows {
  if {[llength $members] != 4} {
    fail "[llength $members] slices in the $row row, expected 4"
    continue
  }
  set members [lsort -real -index 0 $members]
  foreach {first second} $members {
    set channel [expr {[lindex $second 0] - [lindex $first 1]}]
    puts [format "channel: %s to %s %.2f um" [lindex $first 4] [lindex $second 4] $channel]
    if {$channel > $::env(PAIR_CHANNEL_MAX_UM)} {
      fail [format "channel of %.2f um between %s and %s, above %s um" $channel [lindex $first 4] [lindex $second 4] $::env(PAIR_CHANNEL_MAX_UM)]
    }
  }
  set column [expr {[lindex $members 2 0] - [lindex $members 1 1]}]
  puts [format "column: %s row %.2f um" $row $column]
  if {abs($column - $::env(COLUMN_WIDTH_UM)) > 1.0} {
    fail [format "centre column of %.2f um in the %s row, planned %s um" $column $row $::env(COLUMN_WIDTH_UM)]
  }
  foreach member $members {
    if {$row eq "south"} {
      set spine_low [expr {max($spine_low, [lindex $member 3])}]
    } else {
      set spine_high [expr {min($spine_high, [lindex $member 2])}]
    }
  }
}
set spine [expr {$spine_high - $spine_low}]
puts [format "spine: %.2f um" $spine]
if {abs($spine - $::env(SPINE_HEIGHT_UM)) > 1.0} {
  fail [format "spine of %.2f um, planned %s um" $spine $::env(SPINE_HEIGHT_UM)]
}
