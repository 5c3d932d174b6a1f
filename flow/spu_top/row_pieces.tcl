# row pieces
# Between the slices' halos, where a pair channel meets the die's edge or the
# spine, the rows leave pieces 1.728 um wide. Those pieces get end caps, taps
# and filler, but the top's grid has no strap that meets every one of them:
# in the release run of 2026-12-24 the final report stopped on VDD left
# unconnected in three such pieces (PSM-0069). remove_row_pieces removes the
# pieces narrower than min_um, with the cells inside them and the supply
# shapes that lie within their bands. Adjacent pieces share a rail, so they
# go as a stack; with only_physical set, a stack that holds any logic cell
# is kept.
proc remove_row_pieces {min_um only_physical} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set min [expr {round($min_um * $dbu)}]
  # the rails are 18 nm wide on the row edges; the via stacks onto them reach
  # 45 nm past the edge
  set margin [expr {round(0.1 * $dbu)}]

  # Adjacent pieces share the rail between them, so pieces are taken in
  # stacks: the same x span, each on top of the last.
  set pieces {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $min} {
      lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
    }
  }
  # by x, and by y within the same x (lsort is stable)
  set pieces [lsort -integer -index 0 [lsort -integer -index 1 $pieces]]
  set stacks {}
  set stack {}
  foreach piece $pieces {
    lassign $piece xl yl xh yh
    if {[llength $stack] > 0} {
      lassign [lindex $stack end] pxl pyl pxh pyh
      if {$pxl != $xl || $pxh != $xh || $pyh != $yl} {
        lappend stacks $stack
        set stack {}
      }
    }
    lappend stack $piece
  }
  if {[llength $stack] > 0} { lappend stacks $stack }

  set removed_rows 0
  set removed_insts 0
  set removed_shapes 0
  set kept 0
  foreach stack $stacks {
    set xl [lindex $stack 0 0]
    set yl [lindex $stack 0 1]
    set xh [lindex $stack 0 2]
    set yh [lindex $stack end 3]
    set inside {}
    set logic 0
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMin] >= $xl && [$box xMax] <= $xh && [$box yMin] >= $yl && [$box yMax] <= $yh} {
        set master [$inst getMaster]
        if {[$master isBlock]} { continue }
        if {![$master isFiller] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP" \
              && ![string match DECAP* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
          set logic 1
        }
        lappend inside $inst
      }
    }
    if {$only_physical && $logic} {
      incr kept [llength $stack]
      continue
    }
    foreach inst $inside {
      odb::dbInst_destroy $inst
      incr removed_insts
    }
    foreach net_name {VDD VSS} {
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { continue }
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox xMin] >= $xl - $margin && [$sbox xMax] <= $xh + $margin \
                && [$sbox yMin] >= $yl - $margin && [$sbox yMax] <= $yh + $margin} {
            odb::dbSBox_destroy $sbox
            incr removed_shapes
          }
        }
      }
    }
    foreach piece $stack {
      odb::dbRow_destroy [lindex $piece 4]
      incr removed_rows
    }
  }
  puts "row pieces: [llength $pieces] under $min_um um in [llength $stacks] stacks, $removed_rows removed with\
    $removed_insts cells and $removed_shapes supply shapes, $kept kept (stacks with logic cells)"
  return $removed_rows
}
