# outline from the slice and the spine
# Two rows of four slices, each row split into two pairs by the centre column,
# with the spine between the rows.
set block [ord::get_db_block]
set slice_master ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set slice_master [$inst getMaster]
    break
  }
}
if {$slice_master eq ""} {
  error "outline: no hardened slice in the netlist"
}
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

set margin $::env(CORE_MARGIN_UM)
set core_width [expr {4 * $slice_width + 2 * $::env(PAIR_CHANNEL_UM) + $::env(COLUMN_WIDTH_UM)}]
set core_height [expr {2 * $slice_height + $::env(SPINE_HEIGHT_UM)}]
# Two microns of width and one row of height leave room to put the slices
# on the track grids.
set core_width [expr {ceil(($core_width + 2.0) / 0.054) * 0.054}]
set core_height [expr {ceil(($core_height + 0.27) / 0.27) * 0.27}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "outline: slice %.2f x %.2f um, core %.2f x %.2f um" $slice_width $slice_height $core_width $core_height]
