# threshold-voltage swaps of ECO_STEM_swaps.txt on the routed ECO_SOURCE
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE) 5_route.sdc
# ECO_EXTRA_LEFS: cell libraries read into the database after it is loaded,
# so that swaps can take masters that it was not built with (SLVT).
if {[info exists ::env(ECO_EXTRA_LEFS)]} {
  foreach lef $::env(ECO_EXTRA_LEFS) {
    read_lef -library $lef
  }
}
set stem $::env(ECO_STEM)
set block [ord::get_db_block]

set stream [open $::env(RESULTS_DIR)/${stem}_swaps.txt]
set swaps [split [string trim [read $stream]] "\n"]
close $stream

set swapped 0
foreach line $swaps {
  if {$line eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco swap: $name or $master_name not found"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "eco swap: $master_name is not as wide as [[$inst getMaster] getName]"
  }
  set wires {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      lappend wires [list $net [[$net getWire] count]]
    }
  }
  $inst swapMaster $master
  foreach pair $wires {
    lassign $pair net count
    if {[$net getWire] eq "NULL" || [[$net getWire] count] != $count} {
      error "eco swap: the swap of $name changed the wire of [$net getName]"
    }
  }
  incr swapped
}
puts "eco swap: $swapped cells swapped in place, wires kept"
if {![design_is_routed]} {
  error "eco swap: nets left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/${stem}.odb
