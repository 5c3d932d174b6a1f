# bad floorplan: a west delta macro turned so that its pins face the die
# edge, and one signal pin moved to the south edge
read_db $::env(RESULTS_DIR)/$::env(CHECK_SOURCE)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
    puts "case: [$inst getName] turned to R0"
    break
  }
}

set port [lindex [$block getBTerms] 0]
set die [$block getDieArea]
foreach bpin [$port getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [expr {[$die yMin] + $height}]
    break
  }
  break
}
puts "case: pin [$port getName] moved to the south-west corner"

write_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
