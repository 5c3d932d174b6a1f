# bad database: one macro pushed over its neighbour and past the core edge,
# and one cell's VDD pin cut from the supply
read_db $::env(RESULTS_DIR)/$::env(CHECK_SOURCE)
set block [ord::get_db_block]

set macros [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
set moved [lindex $macros 0]
lassign [[lindex $macros 1] getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 1000}] [expr {$y + 1000}]
$moved setPlacementStatus FIRM
puts "case: [$moved getName] moved over [[lindex $macros 1] getName]"

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "case: VDD of [$inst getName] disconnected"
    break
  }
}

write_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
