# Long clock nets split after the tree (POST_CTS_TCL, ahead of the gate hooks)
# The tree builder stops its H-tree once a region holds 15 sink clusters or
# fewer, and wires the last branch point straight to them. Along the east
# spine the registers are sparse, so one BUFx8 drove nine leaf buffers and a
# register over 260 um of wire. The register sent the net down to M2 and M3
# in global routing, and its clock pins saw 0.54 ns of slew at the slow
# corner after routing. Each clock net whose slowest load slew exceeds
# CLOCK_SPLIT_SLEW_PS is cut here into groups no wider than
# CLOCK_SPLIT_SPAN_UM (width plus height), and each group away from the driver
# gets a buffer at its centre. A second round repeats this on the nets still
# over the limit, which shortens a long trunk to the new buffers.
set block [ord::get_db_block]
set split_slew $::env(CLOCK_SPLIT_SLEW_PS)
set split_leaf_slew $::env(CLOCK_SPLIT_LEAF_SLEW_PS)
set split_span [ord::microns_to_dbu $::env(CLOCK_SPLIT_SPAN_UM)]
set split_cell [lindex $::env(CTS_BUF_LIST) 0]

proc split_groups {loads span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || $width + $height <= $span} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [split_groups [lrange $sorted $half end] $span]]
}

# Clock nets driven by a buffer or a clock gate, with their worst load slew.
# The global router keeps the clock layers (M4 to M7) only for nets that reach
# no register or slice clock pin, and routes the others like signals, down to
# M2 (46 ohm/um against 19 on M5). Those get the lower limit
# CLOCK_SPLIT_LEAF_SLEW_PS.
proc split_candidates {limit leaf_limit} {
  set block [ord::get_db_block]
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      continue
    }
    set worst 0.0
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin is_register_clock]} {
        set leaf 1
      }
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > ($leaf ? $leaf_limit : $limit)} {
      lappend found [list $net $worst]
    }
  }
  return $found
}

# One round: each candidate net is cut into groups, and each group away from
# the driver gets a buffer of the given cell. Returns the number of buffers.
proc split_nets {candidates span cell round} {
  set block [ord::get_db_block]
  set added 0
  foreach entry $candidates {
    lassign $entry net worst
    set name [$net getName]
    lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
    set groups [split_groups $loads $span]

    # A net whose loads form one group gets a single buffer at their centre,
    # which moves the drive point next to them. A lone far load gets a
    # repeater halfway along its wire, except a register's clock pin, whose
    # repeater stands beside the pin. The router takes a net that reaches a
    # register's clock pin down to M2 and M3, and there the half left after a
    # midway repeater detoured (u_fold_mux.base_in_valid, 62.6 ps of slew at
    # TT after global routing against 54.3 ps estimated).
    set number 0
    foreach group $groups {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      if {[llength $group] == 1 && ![get_property [get_pins [lindex $group 0 0]] is_register_clock]} {
        set cx [expr {($cx + $dx) / 2}]
        set cy [expr {($cy + $dy) / 2}]
      }
      if {abs($cx - $dx) + abs($cy - $dy) < $span / 2} {
        continue
      }
      set location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]]
      set where [list -net $name]
      if {[llength $groups] > 1} {
        set where [list -load_pins [lmap load $group {get_pins [lindex $load 0]}]]
        if {[llength $group] > 1} {
          lappend where -net $name
        }
      }
      set buffer [insert_buffer -buffer_cell $cell {*}$where -location $location \
        -buffer_name clksplit_$round -net_name ${name}_split$round]
      set inst [$block findInst [get_full_name $buffer]]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      incr number
    }
    incr added $number
    puts [format "clock split: %s %.1f ps, %d loads in %d groups, %d buffers" $name $worst [llength $loads] [llength $groups] $number]
  }
  return $added
}

# Wide leaf nets
# The router also sent leaf nets along the spine's register rows on detours
# of up to 100 um through M2 and M3, which the estimate at placement cannot
# see (return mux skid registers: 105 ps of slew at TT after global routing,
# 24 ps estimated). Every net whose register clock pins span more than the
# given width plus height is cut into groups no wider than that, each behind
# a buffer of its own at its centre. The net then reaches no register clock
# pin and keeps the clock layers.
proc split_wide_leaves {span cell} {
  set block [ord::get_db_block]
  set added 0
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {![get_property [sta::find_pin $name] is_register_clock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $name $x $y]
    }
    if {[llength $loads] < 2} {
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$width + $height <= $span} {
      continue
    }
    set name [$net getName]
    set groups [split_groups $loads $span]
    foreach group $groups {
      set xs [lmap load $group {lindex $load 1}]
      set ys [lmap load $group {lindex $load 2}]
      set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
      set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
      set where [list -load_pins [lmap load $group {get_pins [lindex $load 0]}]]
      if {[llength $group] > 1} {
        lappend where -net $name
      }
      set buffer [insert_buffer -buffer_cell $cell {*}$where \
        -location [list [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy]] \
        -buffer_name clkleaf -net_name ${name}_leaf]
      set inst [$block findInst [get_full_name $buffer]]
      [[$inst findITerm Y] getNet] setSigType CLOCK
      incr added
    }
    incr count
    puts [format "clock split: %s %d registers over %.1f um, %d groups" $name [llength $loads] \
      [ord::dbu_to_microns [expr {$width + $height}]] [llength $groups]]
  }
  puts "clock split: $count leaf nets wider than [ord::dbu_to_microns $span] um, $added buffers"
  return $added
}

# The routed ECO (eco_clocks.tcl) sources this file for its procedures only.
if {[info exists ::clock_split_procs_only] && $::clock_split_procs_only} {
  return
}

set added 0
if {[info exists ::env(CLOCK_SPLIT_LEAF_SPAN_UM)]} {
  set added [split_wide_leaves [ord::microns_to_dbu $::env(CLOCK_SPLIT_LEAF_SPAN_UM)] $split_cell]
}
for {set round 0} {$round < 2} {incr round} {
  # Slews read pin by pin after insert_buffer were partly stale (those of
  # the round before), so every delay is found again first.
  estimate_parasitics -placement
  sta::find_delays
  set candidates [split_candidates $split_slew $split_leaf_slew]
  if {[llength $candidates] == 0} {
    break
  }
  incr added [split_nets $candidates $split_span $split_cell $round]
}
estimate_parasitics -placement
sta::find_delays
puts "clock split: $added buffers added"
