# outline from the synthesized area
# The core is the standard-cell area with scan, at the starting utilization,
# plus the macros with their halos. It is square, snapped to the row grid.
set block [ord::get_db_block]
set halo $::env(MACRO_ROWS_HALO_X)

set cell_area 0.0
set macro_area 0.0
set macro_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
    set macro_height [expr {max($macro_height, $height)}]
  } else {
    set cell_area [expr {$cell_area + $width * $height}]
  }
}

set utilization [expr {$::env(CORE_UTILIZATION_START) / 100.0}]
set core_area [expr {$cell_area / $utilization + $macro_area}]
set site_width 0.054
set row_height 0.27
# a delta column of two macros with their halos must fit
set side [expr {max(sqrt($core_area), 2 * $macro_height + 3 * $halo)}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]

set margin $::env(CORE_MARGIN_UM)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: cells %.1f um2, macros with halos %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
