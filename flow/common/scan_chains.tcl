# scan chains
# The scan flops are stitched by location, in bands of eight rows that run
# east and west by turns, and the path is cut into one chain for each
# scan_in port. All flops share clk, so no lockup latch is needed. Where the
# RTL joins scan_in to a hardened block's chain, the top's flops go in front
# of the block. Otherwise the chain ends at scan_out.
set block [ord::get_db_block]
set band [ord::microns_to_dbu 2.16]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
}
set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]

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
  set flops [lsearch -all -inline -exact -not $flops $second]
  set flops [linsert $flops [expr {[lsearch -exact $flops $flop] + 1}] $second]
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {$chains == 0 || [llength $flops] == 0} {
  error "scan chains: [llength $flops] scan flops and $chains scan_in ports"
}

proc block_scan_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        set pin [block_scan_pin $output]
        if {$pin ne ""} {
          return $pin
        }
      }
    }
  }
  return ""
}

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set length [expr {int(ceil([llength $flops] / double($chains)))}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set block_pin [block_scan_pin $net]
  if {$block_pin ne ""} {
    set net [$block_pin getNet]
    $block_pin disconnect
  }
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [net_of $block [$flop findITerm QN] "scan_net_[$flop getName]"]
  }
  if {$block_pin ne ""} {
    $block_pin connect $net
    puts "scan chains: chain $chain, [llength $members] flops ahead of [[$block_pin getInst] getName]"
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

# supply pins of the port and placement buffers
global_connect
