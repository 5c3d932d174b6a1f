# Run through the flow's make target 'run'. It writes a level in the form of
# the sign-off command's layout and parasitics folders, so that the flat
# checks can be tried ahead of sign-off. A routed database brings its
# extracted parasitics (LAYOUT_SPEF) or has them extracted here, a placed one
# gets them estimated.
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
# The kit has one set of extraction rules, so both corners read the same
# file. The estimator appends each corner's name to the file name.
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  foreach corner {SS FF} {
    file copy -force $::env(LAYOUT_SPEF) $out/parasitics/$corner.spef
  }
} elseif {[llength [lsearch -all -not [lmap net [$block getNets] {$net getWire}] NULL]] > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner {SS FF} {
    write_spef $out/parasitics/$corner.spef
  }
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement -spef_file $out/parasitics/estimated.spef
  foreach {corner spef} {slow SS fast FF} {
    file rename -force $out/parasitics/estimated_$corner.spef $out/parasitics/$spef.spef
  }
}
puts "stand-in layout: [$block getName] written to $out"
