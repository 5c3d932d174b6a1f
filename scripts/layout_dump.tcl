# writes the die, macros, cells and pins of a database as text for
# layout_picture.py: openroad -exit -no_init layout_dump.tcl with DATABASE and
# DUMP set in the environment
read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(DUMP) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isCore]} {
    set kind cell
  } else {
    continue
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
