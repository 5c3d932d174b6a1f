# Renames the cells and nets of a database whose names start with a digit,
# which Verilog does not allow, by putting 'eco_' in front. eco.tcl named
# its pin buffers after its stem (5_4_eco1_hold_N) before it took the same
# prefix itself, so the renamed database equals what eco.tcl writes now.
# Reads and writes ECO_NAMES_DATABASE under RESULTS_DIR.
read_db $::env(RESULTS_DIR)/$::env(ECO_NAMES_DATABASE)
set block [ord::get_db_block]
set cells 0
set nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^[0-9]} $name]} {
    if {[$block findInst eco_$name] ne "NULL"} {
      error "eco_names: eco_$name exists"
    }
    $inst rename eco_$name
    incr cells
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^[0-9]} $name]} {
    if {[$block findNet eco_$name] ne "NULL"} {
      error "eco_names: eco_$name exists"
    }
    $net rename eco_$name
    incr nets
  }
}
puts "eco_names: $cells cells and $nets nets renamed"
write_db $::env(RESULTS_DIR)/$::env(ECO_NAMES_DATABASE)
