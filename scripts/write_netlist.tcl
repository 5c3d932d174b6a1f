read_db $::env(DATABASE)
set block [ord::get_db_block]

if {[info exists ::env(NETLIST_EDIT)] && $::env(NETLIST_EDIT) ne ""} {
  source $::env(NETLIST_EDIT)
}

# masters with supply pins only (taps, fillers, decaps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: [$block getName] from $::env(DATABASE), [llength [$block getInsts]] instances"
