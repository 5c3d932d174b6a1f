# Run through the flow's make target 'run'. It writes a placed level in the
# form of the sign-off command's layout and parasitics folders, so that the
# flat checks can be tried before routing. The parasitics are estimated from
# placement.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set out $::env(LAYOUT_OUT)
file mkdir $out/layout $out/parasitics

# netlist without physical cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/layout/final.v

# parasitics
source $::env(LAYER_PARASITICS_FILE)
# The estimator appends each corner's name to the file name.
estimate_parasitics -placement -spef_file $out/parasitics/estimated.spef
foreach corner {slow fast} {
  file rename -force $out/parasitics/estimated_$corner.spef $out/parasitics/$corner.spef
}
puts "placed layout: [$block getName] written to $out"
