# signal pin regions
# The host port sits on the north edge and the page-cache port on the south
# edge, each centred on the centre column that holds its port registers and
# reaching over the slices beside it. Control, clock, reset and test pins sit
# on the west edge beside the spine's west end, where the register file and
# the clock and reset logic stand. The regions stay with the database, and
# the pins are placed in them after the cells' first global placement.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set centre [expr {($core_lx + $core_ux) / 2}]
set reach [expr {$::env(COLUMN_WIDTH_UM) / 2 + $::env(PORT_REACH_UM)}]
set spine_low [expr {($core_ly + $core_uy - $::env(SPINE_HEIGHT_UM)) / 2}]
set spine_high [expr {$spine_low + $::env(SPINE_HEIGHT_UM)}]

set host [lsort -dictionary [lmap port [get_ports host_*] {get_full_name $port}]]
set page_cache [lsort -dictionary [lmap port [get_ports pc_*] {get_full_name $port}]]
set control {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $host && $name ni $page_cache} {
    lappend control $name
  }
}
set control [lsort -dictionary $control]

set_io_pin_constraint -pin_names $host \
  -region [format "top:%.3f-%.3f" [expr {$centre - $reach}] [expr {$centre + $reach}]]
set_io_pin_constraint -pin_names $page_cache \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - $reach}] [expr {$centre + $reach}]]
set_io_pin_constraint -pin_names $control \
  -region [format "left:%.3f-%.3f" $spine_low $spine_high]
puts "pins: [llength $host] host, [llength $page_cache] page-cache, [llength $control] control pins"
