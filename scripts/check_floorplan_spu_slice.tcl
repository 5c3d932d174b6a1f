# memory arrangement
# A fakeram's pins lie on its west edge when upright, so R0 faces west and
# MY faces east. Delta macros face the slice's centre line. The index macro
# is upright between the columns, on the south edge.
set centre [expr {($die_lx + $die_ux) / 2}]
set index {}
set delta {}
foreach macro $macros {
  if {[string match *index* [$macro getName]]} {
    lappend index $macro
  } elseif {[string match *delta* [$macro getName]]} {
    lappend delta $macro
  } else {
    fail "macro [$macro getName] is neither index nor delta"
  }
}
if {[llength $index] != 1 || [llength $delta] != 4} {
  fail "[llength $index] index and [llength $delta] delta macros, expected 1 and 4"
}

set lowest [um [$core yMin]]
foreach macro $macros {
  set lowest [expr {min($lowest, [um [[$macro getBBox] yMin]])}]
}

set columns {west {} east {}}
foreach macro $delta {
  set box [$macro getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set orient [$macro getOrient]
  if {$x < $centre} {
    dict lappend columns west $macro
    set wanted MY
  } else {
    dict lappend columns east $macro
    set wanted R0
  }
  if {$orient ne $wanted} {
    fail "delta macro [$macro getName] is $orient, its pins must face the centre ($wanted)"
  }
}
dict for {side members} $columns {
  if {[llength $members] != 2} {
    fail "[llength $members] delta macros in the $side column, expected 2"
    continue
  }
  lassign $members first second
  if {[[$first getBBox] xMin] != [[$second getBBox] xMin]} {
    fail "the $side delta column is not aligned"
  }
}

foreach macro $index {
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY}} {
    fail "index macro [$macro getName] is [$macro getOrient], not upright"
  }
  if {abs([um [$box yMin]] - $lowest) > 0.1} {
    fail "index macro [$macro getName] is not on the south edge"
  }
  foreach side {west east} {
    foreach member [dict get $columns $side] {
      set column_box [$member getBBox]
      if {($side eq "west" && [$box xMin] < [$column_box xMax]) || ($side eq "east" && [$box xMax] > [$column_box xMin])} {
        fail "index macro [$macro getName] is not between the delta columns"
      }
    }
  }
}

# M6 straps and reserved stripes
# Strap pairs repeat at the pair period over the whole core, and one third of
# the M6 tracks lies in blockages between them that no M6 strap enters.
set m6 [$tech findLayer M6]
set period [[odb::dbDoubleProperty_find $block m6_pair_period] getValue]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m6 && ![$wire isVia] && [$wire getDX] > [$wire getDY]} {
        lappend straps [list [um [$wire yMin]] [um [$wire yMax]] [$net getName]]
      }
    }
  }
}
set straps [lsort -real -index 0 $straps]
set previous [um [$core yMin]]
foreach strap $straps {
  lassign $strap low high
  if {$low - $previous > $period} {
    fail [format "no M6 strap between %.2f and %.2f um" $previous $low]
  }
  set previous $high
}
if {[um [$core yMax]] - $previous > $period} {
  fail [format "no M6 strap between %.2f and %.2f um" $previous [um [$core yMax]]]
}

set reserved 0.0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m6} {
    continue
  }
  set low [um [$box yMin]]
  set high [um [$box yMax]]
  if {[$box xMin] > [$core xMin] || [$box xMax] < [$core xMax]} {
    fail [format "reserved M6 stripe at %.2f um does not cross the core" $low]
  }
  foreach strap $straps {
    lassign $strap strap_low strap_high
    if {$strap_low < $high && $strap_high > $low} {
      fail [format "M6 strap at %.2f um inside the reserved stripe at %.2f um" $strap_low $low]
    }
  }
  set reserved [expr {$reserved + round(($high - $low + 0.032) / 0.064)}]
}
set share [expr {$reserved / ([um [$core dy]] / 0.064)}]
puts [format "m6: %d strap wires, reserved stripes hold %.1f%% of the M6 tracks" [llength $straps] [expr {100 * $share}]]
if {$share < 1.0 / 3} {
  fail [format "reserved M6 stripes hold %.1f%% of the M6 tracks, one third is required" [expr {100 * $share}]]
}
