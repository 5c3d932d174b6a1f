# register anchors
# The core reset synchronizer stands in the spine at the centre column, so
# that its output reaches every region's reset register and every port
# register within a cycle. The registers that drive a slice's rst and
# cfg_fold_threshold pins stand in the spine beside those pins, because the
# slice's own input paths take about half the cycle. The cells are placed
# before global placement and kept there.
set block [ord::get_db_block]
set core [$block getCoreArea]
set gap [ord::microns_to_dbu 2.0]

proc find_inst {block prefix} {
  foreach inst [$block getInsts] {
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      return $inst
    }
  }
  error "anchors: no instance named $prefix"
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# A site is free when no placed cell lies within the gap on either side, so
# that a later resize of the anchor finds room.
proc free_at {placed row x width gap} {
  set box [$row getBBox]
  set low [expr {$x - $gap}]
  set high [expr {$x + $width + $gap}]
  if {$low < [$box xMin] || $high > [$box xMax]} {
    return 0
  }
  foreach other $placed {
    lassign $other xl yl xh yh
    if {$xh > $low && $xl < $high && $yh > [$box yMin] && $yl < [$box yMax]} {
      return 0
    }
  }
  return 1
}

proc anchor {block placed inst x y gap} {
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] - 20000 || $x > [$box xMax] + 20000} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    lappend rows [list $distance $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {[free_at $placed $row $candidate $width $gap]} {
          $inst setOrient [$row getOrient]
          $inst setLocation $candidate [$box yMin]
          $inst setPlacementStatus FIRM
          puts [format "anchors: %-45s at %.3f %.3f" [$inst getName] \
            [ord::dbu_to_microns $candidate] [ord::dbu_to_microns [$box yMin]]]
          set box [$inst getBBox]
          return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  error "anchors: no free site for [$inst getName]"
}

# synchronizer
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set first [find_inst $block u_clock_reset.u_core_sync.first_stage]
set second [find_inst $block u_clock_reset.u_core_sync.second_stage]
lappend placed [anchor $block $placed $first $centre_x $centre_y $gap]
lappend placed [anchor $block $placed $second [expr {$centre_x + [[$first getMaster] getWidth] + 2 * $gap}] $centre_y $gap]

# slice registers, 4 um into the spine from the rst pin
set inset [ord::microns_to_dbu 4.0]
foreach slice [$block getInsts] {
  if {![[$slice getMaster] isBlock]} {
    continue
  }
  lassign [[$slice findITerm rst] getAvgXY] found pin_x pin_y
  if {!$found} {
    error "anchors: no rst pin shape on [$slice getName]"
  }
  set y [expr {[$slice getOrient] eq "MX" ? $pin_y - $inset : $pin_y + $inset}]
  set registers {}
  foreach iterm [$slice getITerms] {
    if {![string match {rst} [[$iterm getMTerm] getName]]
        && ![string match {cfg_fold_threshold*} [[$iterm getMTerm] getName]]} {
      continue
    }
    # synthesis may leave an inverter behind the register's QN
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match INV* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![[[$driver getInst] getMaster] isSequential]} {
      error "anchors: [$slice getName]/[[$iterm getMTerm] getName] is not driven by a register"
    }
    lappend registers [$driver getInst]
  }
  foreach register [lsort -unique $registers] {
    lappend placed [anchor $block $placed $register $pin_x $y $gap]
  }
}
