# scan chains
# The scan flops are stitched by location into one chain for each scan_in
# port. All flops share clk, so no lockup latch is needed. A design without
# hardened blocks is stitched in bands of eight rows that run east and west
# by turns, and the path is cut into equal chains that end at scan_out.
# Where the RTL joins scan_in to a hardened block's chain and the block's
# chain to scan_out, each chain leaves its port, runs to the block, passes
# through it and returns to its port, with the top's flops on both legs.
set block [ord::get_db_block]

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
if {$chains == 0 || [llength $flops] == 0} {
  error "scan chains: [llength $flops] scan flops and $chains scan_in ports"
}

# buffers from a scan port to a block's scan pin, and the pin
proc path_in {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [list {} $iterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lassign [path_in $output] buffers pin
        if {$pin ne ""} {
          return [list [linsert $buffers 0 [$iterm getInst]] $pin]
        }
      }
    }
  }
  return [list {} ""]
}

# buffers back from a scan port to a block's scan output, and the output
proc path_out {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list {} $iterm]
    }
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      if {$input ne "NULL"} {
        lassign [path_out $input] buffers pin
        if {$pin ne ""} {
          return [list [linsert $buffers 0 $inst] $pin]
        }
      }
    }
  }
  return [list {} ""]
}

proc drop_buffer {buffer} {
  set nets {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $buffer
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "scan chains: no shape on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [list $x $y]
}

# nearest flop first, from a start point
proc walk {members start} {
  lassign $start x y
  set order {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach member $members {
      lassign [lindex $member 1] mx my
      set distance [expr {abs($mx - $x) + abs($my - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $members $best]
    set members [lreplace $members $best $best]
    lappend order [lindex $member 0]
    lassign [lindex $member 1] x y
  }
  return [list $order [list $x $y]]
}

set in_pins {}
set in_buffers {}
set out_pins {}
set out_buffers {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [path_in [[$block findBTerm "scan_in\[$chain\]"] getNet]] buffers pin
  lappend in_pins $pin
  lappend in_buffers $buffers
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  lassign [expr {$port_net eq "NULL" ? [list {} ""] : [path_out $port_net]}] buffers pin
  lappend out_pins $pin
  lappend out_buffers $buffers
}

if {[lsearch -exact -not $in_pins ""] < 0} {
  # bands
  set band [ord::microns_to_dbu 2.16]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set length [expr {int(ceil([llength $flops] / double($chains)))}]
  set segments {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend segments [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {}
  }
} else {
  # legs along the spine
  # The die is cut into bins of 20 um from west to east. A chain's legs
  # pass every bin up to its block's scan pins, or up to SCAN_LEG_REACH_UM
  # from the west edge of the core if that is farther, and the last bin
  # with flops is taken by the chains that reach farthest. In each bin the flops are
  # ranked by height and dealt out in lanes to the legs that pass it, the
  # legs of south blocks lowest. Each leg's share is weighed by what it
  # still lacks of an even share, so that chains ending near the ports take
  # more of the flops they pass. Each leg walks its share nearest first.
  set bin [ord::microns_to_dbu 20]
  set origin [[$block getCoreArea] xMin]
  set reach {}
  set legs {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set in_pin [lindex $in_pins $chain]
    set out_pin [lindex $out_pins $chain]
    if {$in_pin eq "" || $out_pin eq ""} {
      error "scan chains: chain $chain does not pass a hardened block from scan_in to scan_out"
    }
    lassign [pin_xy $in_pin] x y
    if {[info exists ::env(SCAN_LEG_REACH_UM)]} {
      set x [expr {max($x, $origin + [ord::microns_to_dbu $::env(SCAN_LEG_REACH_UM)])}]
    }
    lappend reach [expr {($x - $origin) / $bin}]
    lappend legs [list $y $chain 0] [list $y $chain 1]
  }
  set legs [lmap entry [lsort -integer -index 0 $legs] {lrange $entry 1 2}]

  set bins {}
  set last 0
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set index [expr {max(0, ($x - $origin) / $bin)}]
    dict lappend bins $index [list $y $inst [list $x $y]]
    set last [expr {max($last, $index)}]
  }
  set farthest [tcl::mathfunc::max {*}$reach]
  if {$last > $farthest} {
    set reach [lmap value $reach {expr {$value == $farthest ? $last : $value}}]
  }

  set need {}
  foreach leg $legs {
    dict set need $leg [expr {double([llength $flops]) / [llength $legs]}]
  }
  set shares {}
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![dict exists $bins $index]} {
      continue
    }
    set members [lsort -integer -index 0 [dict get $bins $index]]
    set active {}
    foreach leg $legs {
      if {[lindex $reach [lindex $leg 0]] >= $index} {
        lappend active $leg
      }
    }
    set count [llength $members]
    set sizes [dict create]
    foreach leg $active {
      dict set sizes $leg 0
    }
    if {$count <= [llength $active]} {
      set ranked [lsort -real -decreasing -index 1 [lmap leg $active {list $leg [dict get $need $leg]}]]
      foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
        dict set sizes [lindex $entry 0] 1
      }
    } else {
      set total 0.0
      foreach leg $active {
        set total [expr {$total + max(0.0, [dict get $need $leg])}]
      }
      set extra [expr {$count - [llength $active]}]
      set given 0
      foreach leg $active {
        set weight [expr {$total > 0 ? max(0.0, [dict get $need $leg]) / $total : 1.0 / [llength $active]}]
        set size [expr {1 + int(floor($extra * $weight))}]
        dict set sizes $leg $size
        incr given $size
      }
      set ranked [lsort -real -decreasing -index 1 [lmap leg $active {list $leg [dict get $need $leg]}]]
      for {set left [expr {$count - $given}]; set rank 0} {$left > 0} {incr left -1; incr rank} {
        set leg [lindex $ranked [expr {$rank % [llength $ranked]}] 0]
        dict incr sizes $leg
      }
    }
    set start 0
    foreach leg $active {
      set size [dict get $sizes $leg]
      set share [lrange $members $start [expr {$start + $size - 1}]]
      dict set shares $leg $index [lmap member $share {lrange $member 1 2}]
      dict set need $leg [expr {[dict get $need $leg] - $size}]
      incr start $size
    }
  }

  # out from scan_in, back from the block's last scan_out
  set segments {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set box [$bterm getBBox]
    set point [list [$box xMin] [$box yMin]]
    set out_leg {}
    for {set index 0} {$index <= [lindex $reach $chain]} {incr index} {
      if {[dict exists $shares [list $chain 0] $index]} {
        lassign [walk [dict get $shares [list $chain 0] $index] $point] order point
        lappend out_leg {*}$order
      }
    }
    set point [pin_xy [lindex $out_pins $chain]]
    set back_leg {}
    for {set index [lindex $reach $chain]} {$index >= 0} {incr index -1} {
      if {[dict exists $shares [list $chain 1] $index]} {
        lassign [walk [dict get $shares [list $chain 1] $index] $point] order point
        lappend back_leg {*}$order
      }
    }
    lappend segments $out_leg $back_leg
  }
}

# A synchronizer's first stage must feed its second stage alone, so the
# second stage follows it in the chain.
foreach flop $flops {
  set name [$flop getName]
  if {[string first first_stage $name] < 0} {
    continue
  }
  set second [$block findInst [string map {first_stage second_stage} $name]]
  if {$second eq "NULL"} {
    continue
  }
  set segments [lmap segment $segments {lsearch -all -inline -exact -not $segment $second}]
  set placed 0
  set index 0
  foreach segment $segments {
    set position [lsearch -exact $segment $flop]
    if {$position >= 0} {
      lset segments $index [linsert $segment [expr {$position + 1}] $second]
      set placed 1
      break
    }
    incr index
  }
  if {!$placed} {
    error "scan chains: $name is in no chain"
  }
}

for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lindex $segments [expr {2 * $chain}]]
  set back [lindex $segments [expr {2 * $chain + 1}]]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set block_pin [lindex $in_pins $chain]
  if {$block_pin ne ""} {
    # Placement buffers on the old net from the port to the block would
    # carry the chain out to the block and back, so only the port's own
    # buffer stays.
    set net [$block_pin getNet]
    $block_pin disconnect
    set buffers [lindex $in_buffers $chain]
    foreach buffer [lrange $buffers 1 end] {
      drop_buffer $buffer
    }
    if {[llength $buffers] > 0} {
      set net [[[lindex $buffers 0] findITerm Y] getNet]
    }
  } elseif {[llength $members] > 0} {
    # The ports were buffered before the chains existed, when scan_in had
    # no load, so the chain starts behind a port buffer of its own.
    set port_bterm [$block findBTerm "scan_in\[$chain\]"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $net
    set box [$port_bterm getBBox]
    $buffer setLocation [$box xMin] [expr {min([$box yMin], [[$block getCoreArea] yMax] - 270)}]
    $buffer setPlacementStatus PLACED
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [net_of $block [$flop findITerm QN] "scan_net_[$flop getName]"]
  }
  if {$block_pin ne ""} {
    $block_pin connect $net

    # The block's last scan_out feeds the return leg, and the leg's last
    # flop takes over the loads of the net that led to scan_out.
    set out_pin [lindex $out_pins $chain]
    set port_side [$out_pin getNet]
    $out_pin disconnect
    set buffers [lindex $out_buffers $chain]
    foreach buffer [lrange $buffers 1 end] {
      drop_buffer $buffer
    }
    if {[llength $buffers] > 0} {
      set port_side [[[lindex $buffers 0] findITerm A] getNet]
    }
    set net [odb::dbNet_create $block "scan_net_[[$out_pin getInst] getName]_out"]
    $out_pin connect $net
    foreach flop $back {
      [$flop findITerm SI] connect $net
      set net [net_of $block [$flop findITerm QN] "scan_net_[$flop getName]"]
    }
    foreach iterm [$port_side getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    foreach bterm [$port_side getBTerms] {
      $bterm disconnect
      $bterm connect $net
    }
    odb::dbNet_destroy $port_side
    puts "scan chains: chain $chain, [llength $members] flops ahead of and [llength $back] behind [[$block_pin getInst] getName]"
    continue
  }

  # The port's output buffer takes the chain's end in place of the constant
  # that the RTL ties to scan_out. A port without a buffer gets one.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver_pin ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_pin $iterm
    }
  }
  set old_net "NULL"
  if {$driver_pin ne "" && [string match BUF* [[[$driver_pin getInst] getMaster] getName]]} {
    set input [[$driver_pin getInst] findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    if {$driver_pin ne ""} {
      set tie [$driver_pin getInst]
      $driver_pin disconnect
      odb::dbInst_destroy $tie
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED
  }

  # constants left without loads
  if {$old_net ne "NULL"} {
    set loads 0
    set ties {}
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts "scan chains: chain $chain, [llength $members] flops"
}

# port buffers next to their pins (flow/common/port_buffers.tcl)
if {[info exists ::env(PORT_BUFFERS_TCL)] && $::env(PORT_BUFFERS_TCL) ne ""} {
  source $::env(PORT_BUFFERS_TCL)
}

# supply pins of the port and placement buffers
global_connect
