# Sourced by the flat checks in sta. The top is linked with every slice as
# its netlist, and each level's parasitics are read for FLAT_CORNER.
set corner $::env(FLAT_CORNER)
# the sign-off layouts name their parasitics by the kit's corners
set spef [dict get {slow SS typical TT fast FF} $corner]
set top_layout $::env(FLAT_TOP_LAYOUT)
set slice_layout $::env(FLAT_SLICE_LAYOUT)

proc flat_fail {message} {
  puts "$::flat_check: FAIL corner=$::corner $message"
  exit 1
}

# inputs
set inputs [list $top_layout/layout/final.v $slice_layout/layout/final.v \
  $top_layout/parasitics/$spef.spef $slice_layout/parasitics/$spef.spef {*}$::env(FLAT_LIBS)]
foreach path $inputs {
  if {![file readable $path]} {
    flat_fail "missing input $path"
  }
}

# netlists
foreach path $::env(FLAT_LIBS) {
  read_liberty $path
}
read_verilog $slice_layout/layout/final.v
read_verilog $top_layout/layout/final.v
link_design spu_top
set slices [get_cells * -filter "ref_name == spu_slice"]
if {[llength $slices] != 8} {
  flat_fail "[llength $slices] instances of spu_slice in the top, expected 8"
}

# parasitics
read_spef $top_layout/parasitics/$spef.spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_layout/parasitics/$spef.spef
}

# An input port or pin that drives nothing has no net in the parasitics and
# is listed as unannotated, so only drivers with loads count.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  flat_fail "no parasitic annotation report"
}
set section unannotated
set missing {}
foreach line [split $annotation "\n"] {
  if {[string match "Found * partially unannotated*" $line]} {
    set section partial
  }
  if {[string match "Found *" $line] || [string trim $line] eq ""} {
    continue
  }
  set name [string trim $line]
  if {$section eq "partial"} {
    lappend missing $name
    continue
  }
  set port [get_ports -quiet $name]
  set driver [expr {[llength $port] ? $port : [get_pins -quiet $name]}]
  if {![llength $driver]} {
    flat_fail "unannotated driver $name not found in the design"
  }
  set net [expr {[llength $port] ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  flat_fail "[llength $missing] nets without parasitics, first [lrange $missing 0 4]"
}
puts "flat design: spu_top with [llength $slices] slices, corner $corner, $unannotated unloaded drivers without parasitics"
