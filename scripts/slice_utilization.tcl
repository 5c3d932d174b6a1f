# Run through the flow's make target 'run', which gives the floorplan targets.
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set level [$block getName]
set units [expr {double([$block getDbUnitsPerMicron])}]
lassign $::env(MACRO_PLACE_HALO) halo

# areas
# Fillers and decaps are left out, taps count as cells.
set cell_area 0.0
set macro_area 0.0
set kept_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / $units}]
  set height [expr {[$master getHeight] / $units}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $width * $height}]
    set kept_area [expr {$kept_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    incr cells
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $units * [$core dy] / $units}]
if {$cells == 0 || $core_area <= $kept_area} {
  puts "slice-utilization: FAIL $level, $cells cells and $macros macros in a core of [format %.1f $core_area] um2"
  exit 1
}

# The free area leaves out the macros with their halos, as the outline was
# derived, so the standard-cell figure compares with the starting target.
set total_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_area [expr {$core_area - $kept_area}]
set cell_pct [expr {100.0 * $cell_area / $free_area}]
puts [format "UTILIZATION level=%s cells=%d cell_area_um2=%.1f macros=%d macro_area_um2=%.1f core_area_um2=%.1f free_area_um2=%.1f total_pct=%.2f cell_pct=%.2f" \
  $level $cells $cell_area $macros $macro_area $core_area $free_area $total_pct $cell_pct]

# Cells only grow after the outline is drawn, so a figure under the start
# means the core was drawn too large.
set low [expr {$::env(CORE_UTILIZATION_START) - 0.5}]
set high $::env(CORE_UTILIZATION_MAX)
if {$cell_pct < $low || $cell_pct > $high} {
  puts [format "slice-utilization: FAIL %s, standard cells take %.2f%% of the free area, outside %s%% to %s%%" \
    $level $cell_pct $::env(CORE_UTILIZATION_START) $high]
  exit 1
}
puts [format "slice-utilization: PASS %s, standard cells take %.2f%% of the free area, within %s%% to %s%%" \
  $level $cell_pct $::env(CORE_UTILIZATION_START) $high]
