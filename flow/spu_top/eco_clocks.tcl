# Clock repairs of the routed top (flow/common/eco.tcl, step 'clocks')
#
# 1. Clock nets whose slowest load slew at SS exceeds ECO_CLOCK_SPLIT_SLEW_PS
#    (ECO_CLOCK_SPLIT_LEAF_SLEW_PS on nets that reach a register or slice
#    clock pin) are cut into groups no wider than ECO_CLOCK_SPLIT_SPAN_UM,
#    each behind its own buffer, as after the tree (clock_split.tcl), here
#    with the routed wires' slews.
# 2. Slice clock pins. A slice's port registers are clocked
#    ECO_SLICE_INSERTION_PS after its clk pin at SS, so the pin must be
#    reached that much before the top's registers. On the top of
#    2026-12-25 (runs/2026-12-25-top-eco.rst) the pins were reached from
#    565 to 675 ps at SS, two slices shared one leaf net, and the pin of
#    u_slice3 saw 254 ps of slew at TT at the end of a 105 um wire. Each
#    slice whose pin misses its target by more than
#    ECO_SLICE_CLOCK_TOLERANCE_PS gets a buffer of its own beside the pin,
#    fed from the net of the ungated clk tree that brings the pin closest to
#    the target, by the estimate below, through a chain of buffers where the
#    source is far; a buffer that is left without loads goes. The target is
#    the median of the top's registers, which send to and take from the
#    slices.
#
# Slews and arrivals are the routed database's, with all corners loaded; the
# late arrival of the rising edge is the slow corner's. New clock nets are
# estimated with the wire RC of ECO_CLOCK_WIRE_LAYER, since the router takes
# nets that reach clock pins down to M2 and M3 like signals. A source net
# that gains a feed keeps its routed parasitics in the session, which lack
# the new branch, so that branch is timed with no wire: in the first trial
# (runs/2026-12-25-top-eco-clocks.rst) the slices' pins came out 60 to
# 116 ps later once routed than in the session.
set block [ord::get_db_block]
set_wire_rc -clock -layer $::env(ECO_CLOCK_WIRE_LAYER)
set clock_cell $::env(ECO_CLOCK_CELL)
set clock_master [[ord::get_db] findMaster $clock_cell]
if {$clock_master eq "NULL"} {
  error "eco clocks: $clock_cell is in no library"
}

# late arrival of the rising clock edge at a pin, in ps
proc eco_clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || ![regexp {(\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
    error "eco clocks: no clock arrival at [get_full_name $pin]"
  }
  return [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
}

proc eco_location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A path query on a vertex does not start the search by itself.
sta::worst_slack_cmd max

# 1. long clock nets first, so that the slices' sources below are chosen on
# the split tree
set ::clock_split_procs_only 1
source $::env(CLOCK_SPLIT_TCL)
set ::clock_split_procs_only 0
# The second round halves the span, for nets whose loads formed one group
# next to the driver in the first.
set added 0
set span $::env(ECO_CLOCK_SPLIT_SPAN_UM)
for {set round 0} {$round < 2} {incr round} {
  sta::find_delays
  set candidates [split_candidates $::env(ECO_CLOCK_SPLIT_SLEW_PS) $::env(ECO_CLOCK_SPLIT_LEAF_SLEW_PS)]
  if {[llength $candidates] == 0} {
    break
  }
  incr added [split_nets $candidates [ord::microns_to_dbu $span] $clock_cell eco$round]
  set span [expr {$span / 2.0}]
}
puts "eco clocks: $added clock split buffers"
eco_parasitics_again
sta::worst_slack_cmd max

# 2. slice clock pins
# nets of the ungated clk tree: from the clock port through buffers only
set tree {}
set queue [list [$block findNet $::env(ECO_SLICE_CLOCK_ROOT)]]
while {$queue ne {}} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend tree $net
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out [$inst findITerm Y]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend queue [$out getNet]
    }
  }
}

# sources: driver output, its late arrival and its place
set sources {}
foreach net $tree {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  lappend sources [list $net [eco_clock_arrival $pin] {*}[eco_location $inst]]
}
puts "eco clocks: [llength $tree] nets in the ungated tree of $::env(ECO_SLICE_CLOCK_ROOT)"

# target: the median late arrival of the top's own registers
set arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match *DF* [$master getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set pin [get_pins [$inst getName]/CLK]
  if {[catch {eco_clock_arrival $pin} arrival]} {
    continue
  }
  lappend arrivals $arrival
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set target [expr {$median - $::env(ECO_SLICE_INSERTION_PS)}]
puts [format "eco clocks: %d registers, median arrival %.1f ps at SS, slice pin target %.1f ps" \
  [llength $arrivals] $median $target]

# Estimate of a new buffer's pin arrival: the source's arrival, its wire to
# the buffer and the buffer itself. The wire terms fit the tree's own trunk
# at SS (46 um for 10 ps, 76 um for 25 ps behind a BUFx8).
# A source further than ECO_SLICE_CLOCK_STAGE_UM feeds a chain of buffers
# spaced evenly along the way.
proc eco_clock_stages {distance_um} {
  return [expr {max(1, int(ceil($distance_um / $::env(ECO_SLICE_CLOCK_STAGE_UM))))}]
}
proc eco_clock_estimate {arrival distance_um} {
  set stages [eco_clock_stages $distance_um]
  set leg [expr {double($distance_um) / $stages}]
  return [expr {$arrival + $stages * (0.15 * $leg + 0.0015 * $leg * $leg + $::env(ECO_CLOCK_CELL_PS))}]
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match $::env(ECO_SLICE_PATTERN) [$inst getName]] || ![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set iterm [$inst findITerm $::env(ECO_SLICE_CLOCK_PIN)]
  set pin [get_pins $name/$::env(ECO_SLICE_CLOCK_PIN)]
  set now [eco_clock_arrival $pin]
  if {abs($now - $target) <= $::env(ECO_SLICE_CLOCK_TOLERANCE_PS)} {
    puts [format "eco clocks: %s pin at %.1f ps, kept" $name $now]
    continue
  }

  # the buffer stands outside the slice, in front of its pin
  lassign [$iterm getAvgXY] found px py
  if {!$found} {
    error "eco clocks: $name/$::env(ECO_SLICE_CLOCK_PIN) has no shape"
  }
  set box [$inst getBBox]
  set gap [ord::microns_to_dbu 3]
  set by [expr {abs($py - [$box yMax]) < abs($py - [$box yMin]) ? [$box yMax] + $gap : [$box yMin] - $gap}]
  set best ""
  foreach source $sources {
    lassign $source net arrival sx sy
    set distance [ord::dbu_to_microns [expr {abs($sx - $px) + abs($sy - $by)}]]
    if {$distance > $::env(ECO_SLICE_CLOCK_REACH_UM)} {
      continue
    }
    set estimate [eco_clock_estimate $arrival $distance]
    if {$best eq "" || abs($estimate - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $estimate $distance $sx $sy]
    }
  }
  if {$best eq ""} {
    puts [format "eco clocks: %s pin at %.1f ps, no source within reach" $name $now]
    continue
  }
  lassign $best source estimate distance sx sy
  if {abs($estimate - $target) >= abs($now - $target)} {
    puts [format "eco clocks: %s pin at %.1f ps, no better source" $name $now]
    continue
  }
  set old [$iterm getNet]
  $iterm disconnect
  set stages [eco_clock_stages $distance]
  set feed $source
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $clock_master eco_slice_clk_${name}_$stage]
    $buffer setLocation [expr {round($sx + ($px - $sx) * double($stage) / $stages)}] \
      [expr {round($sy + ($by - $sy) * double($stage) / $stages)}]
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block eco_slice_clk_net_${name}_$stage]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    set feed $out
  }
  $iterm connect $feed
  incr moved
  puts [format "eco clocks: %s pin at %.1f ps, now fed from %s (%.0f um) by %d %s, %.1f ps estimated" \
    $name $now [$source getName] $distance $stages $clock_cell $estimate]

  # buffers left without loads go, up the chain
  while {$old ne "NULL"} {
    set loads 0
    foreach other [$old getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [$old getBTermCount] > 0} {
      break
    }
    set driver [$old getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set dead [$driver getInst]
    if {![string match BUF* [[$dead getMaster] getName]]} {
      break
    }
    set upstream [[$dead findITerm A] getNet]
    puts "eco clocks: [$dead getName] drives nothing now and goes"
    odb::dbInst_destroy $dead
    odb::dbNet_destroy $old
    set old $upstream
  }
}
puts "eco clocks: $moved slice clock pins moved"
# The edits above bypass the estimator, whose state the next timing query
# finds inconsistent (EST-0104): the parasitics are set up again first.
eco_parasitics_again

sta::find_delays
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_SLICE_PATTERN) [$inst getName]] && [[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/$::env(ECO_SLICE_CLOCK_PIN)]
    puts [format "eco clocks: %s pin at %.1f ps after the repair (estimated wires on new nets)" \
      [$inst getName] [eco_clock_arrival $pin]]
  }
}
