# One fault in chain 1 of the slice, at its hundredth scan flop, chosen by
# SCAN_FAULT:
#   broken_hop       SI of the flop is left open
#   scan_enable_cut  SE of the flop is tied low
#   skipped_flop     the next flop's SI takes the same net as this flop's SI
set block [ord::get_db_block]

# walk the chain to its hundredth and hundred-first flops
# The next flop is the SI pin that the net reaches through buffers and
# inverters. Functional buffers on the same net lead nowhere and are dropped.
proc next_flop {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_flop $output]
      }
    }
  }
  return $found
}

set net [[$block findBTerm "scan_in\[1\]"] getNet]
set flops {}
while {[llength $flops] < 101} {
  set next [next_flop $net]
  if {[llength $next] != 1} {
    error "chain fault: [llength $next] next flops after [llength $flops] flops of chain 1"
  }
  lappend flops [lindex $next 0]
  set net [[[lindex $next 0] findITerm QN] getNet]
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
