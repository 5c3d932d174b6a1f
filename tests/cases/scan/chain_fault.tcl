# One fault in chain 1 of the slice, at its hundredth scan flop, chosen by
# SCAN_FAULT:
#   broken_hop       SI of the flop is left open
#   scan_enable_cut  SE of the flop is tied low
#   skipped_flop     the next flop's SI takes the same net as this flop's SI
set block [ord::get_db_block]

# walk the chain through buffers to its hundredth and hundred-first flops
set net [[$block findBTerm "scan_in\[1\]"] getNet]
set flops {}
while {[llength $flops] < 101} {
  set next ""
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
      lappend flops $next
      set net [[$next findITerm QN] getNet]
      break
    }
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      set next [$iterm getInst]
      set net [[$next findITerm Y] getNet]
      break
    }
  }
  if {$next eq ""} {
    error "chain fault: chain 1 ends after [llength $flops] flops"
  }
}
set flop [lindex $flops 99]
set following [lindex $flops 100]

switch $::env(SCAN_FAULT) {
  broken_hop {
    [$flop findITerm SI] disconnect
  }
  scan_enable_cut {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] chain_fault_tie]
    set low [odb::dbNet_create $block chain_fault_low]
    [$tie findITerm L] connect $low
    [$flop findITerm SE] disconnect
    [$flop findITerm SE] connect $low
  }
  skipped_flop {
    set input [[$flop findITerm SI] getNet]
    [$following findITerm SI] disconnect
    [$following findITerm SI] connect $input
  }
  default {
    error "chain fault: unknown fault $::env(SCAN_FAULT)"
  }
}
puts "chain fault: $::env(SCAN_FAULT) at [$flop getName]"
