# Unplaced copies of one flop are added to CASE_SOURCE until its standard
# cells have grown by half, which takes a slice at the starting 52% past
# its ceiling.
read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $units / $units}]
  }
}

set flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_R]
set flop_area [expr {[$flop getWidth] * [$flop getHeight] / $units / $units}]
set count [expr {int(ceil(0.5 * $cell_area / $flop_area))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $flop case_extra_$index
}
puts "extra cells: $count flops added to [format %.1f $cell_area] um2 of cells"
write_db $::env(CASE_DATABASE)
