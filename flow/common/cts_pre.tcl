# Memory clock pins before the clock tree (PRE_CTS_TCL)
# The tree builder puts macros on a tree of their own, which clocks them
# apart from the registers that they talk to. Each memory's clock pin is taken
# off its net here and joined after the tree to the leaf net of the nearest
# register that shared that net, so that memory and registers are clocked
# alike (cts_post.tcl).
global memory_clock_pins
set memory_clock_pins {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "memory clocks: [$inst getName] has no clock pin on a net"
  }
  set net [$iterm getNet]
  set registers {}
  foreach other [$net getITerms] {
    set other_inst [$other getInst]
    if {[[$other_inst getMaster] isBlock]} {
      continue
    }
    if {[string match *DF* [[$other_inst getMaster] getName]]} {
      lappend registers [$other_inst getName]
    }
  }
  if {[llength $registers] == 0} {
    puts "memory clocks: [$inst getName] shares its clock net [$net getName] with no register, left on the tree"
    continue
  }
  lappend memory_clock_pins [list [$inst getName] [$net getName] $registers]
  $iterm disconnect
}
puts "memory clocks: [llength $memory_clock_pins] memory clock pins held off the tree"

if {[info exists ::env(ICG_GROUP_SIZE)] && $::env(ICG_GROUP_SIZE) > 0} {
  source flow/common/icg_split.tcl
}
