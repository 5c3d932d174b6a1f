# Two shorts to VDD after detailed routing, on M3 and M4 at (296.1, 164.4)
# and (296.1, 165.0) um, where the grid's via stacks drop from the M7 strap
# at x = 295.8 to 296.4 um onto the rails. The mend buffer under the strap
# moves 2 um west, out of the stack's column, and both nets are routed
# again.
set mend [$block findInst hold_grt_mend_137347978]
if {$mend eq "NULL"} {
  error "eco patch: hold_grt_mend_137347978 not found"
}
lassign [$mend getLocation] x y
$mend setLocation [expr {$x - 2000}] $y
lappend ::eco_reroute net31147
