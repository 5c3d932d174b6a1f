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

# Forwarded clock ports before the clock tree
# The tree builder balanced the buffer of ctl_clk_out like a deep sink, with
# 39 delay buffers, so the port's clock reached it about 1 ns after the
# control registers at SS. The port buffer's input is taken off its net like
# a memory's clock pin and joined after the tree to the leaf net of the
# nearest register on that net, so that the forwarded clock leaves with the
# registers' arrival.
if {[info exists ::env(FORWARDED_CLOCK_PORTS)]} {
  foreach port $::env(FORWARDED_CLOCK_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "forwarded clocks: no net on port $port"
    }
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "forwarded clocks: $port is not driven by a port buffer"
    }
    set input [$driver findITerm A]
    set net [$input getNet]
    set registers {}
    foreach other [$net getITerms] {
      if {[string match *DF* [[[$other getInst] getMaster] getName]]} {
        lappend registers [[$other getInst] getName]
      }
    }
    if {[llength $registers] == 0} {
      error "forwarded clocks: the net [$net getName] of $port has no register"
    }
    lappend memory_clock_pins [list [$driver getName] [$net getName] $registers A]
    $input disconnect
    puts "forwarded clocks: [$driver getName] of $port held off the tree, beside [llength $registers] registers of [$net getName]"
  }
}

# Slice clock pins before the clock tree
# The tree builder gave the hardened slices a macro tree of their own, which
# reached their pins 565 to 675 ps at SS, so the slices' registers were
# clocked up to 150 ps after the top's. Their clock pins are taken off the
# net here, the tree is built for the registers alone, and each pin gets a
# feed of its own after the tree (slice_clocks.tcl).
global slice_clock_pins
set slice_clock_pins {}
if {[info exists ::env(SLICE_CLOCK_TCL)]} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $::env(SLICE_CLOCK_PATTERN) [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm $::env(SLICE_CLOCK_PIN)]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "slice clocks: [$inst getName] has no clock pin on a net"
    }
    lappend slice_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
  }
  puts "slice clocks: [llength $slice_clock_pins] slice clock pins held off the tree"
}

if {[info exists ::env(ICG_GROUP_SIZE)] && $::env(ICG_GROUP_SIZE) > 0} {
  source flow/common/icg_split.tcl
}
