# Clock gates split by location, before the tree (PRE_CTS_TCL)
# A gate that drives hundreds of registers sits at the top of its own
# subtree, so its clock pin is reached a subtree's delay ahead of the
# registers. Its enable then loses that delay, and the tree builder balances
# the gated branches against the free ones only coarsely. Each gate is cloned
# here once for every group of at most ICG_GROUP_SIZE registers, the groups
# cut by recursive bisection of the registers' places, and each clone stands
# at its group's centre, so a gate is a leaf driver of the tree.
set block [ord::get_db_block]
set group_size $::env(ICG_GROUP_SIZE)
set gate_master [[ord::get_db] findMaster $::env(ICG_SPLIT_CELL)]
if {$gate_master eq "NULL"} {
  error "clock gate split: no master $::env(ICG_SPLIT_CELL)"
}

proc icg_groups {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [icg_groups [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [icg_groups [lrange $sorted $half end] $size]]
}

# A gate whose output carries a generated clock (ICG_SPLIT_KEEP) stays whole.
set keep [expr {[info exists ::env(ICG_SPLIT_KEEP)] ? $::env(ICG_SPLIT_KEEP) : ""}]
set gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match ICG* [[$inst getMaster] getName]] && ($keep eq "" || ![string match $keep $name])} {
    lappend gates $name
  }
}

# ICG_SPLIT_ONLY limits the split to the gates that it names.
if {[info exists ::env(ICG_SPLIT_ONLY)]} {
  set gates [lmap name $gates {
    set listed 0
    foreach pattern $::env(ICG_SPLIT_ONLY) {
      if {[string match $pattern $name]} {
        set listed 1
      }
    }
    expr {$listed ? $name : [continue]}
  }]
}

set clones 0
foreach name $gates {
  set gate [$block findInst $name]
  set output [$gate findITerm GCLK]
  set gated [$output getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  set groups [icg_groups $sinks $group_size]
  set inputs {}
  foreach pin {CLK ENA SE} {
    lappend inputs $pin [[$gate findITerm $pin] getNet]
  }
  set number 0
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set cx [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
    set cy [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
    if {$number == 0} {
      $gate swapMaster $gate_master
      $gate setLocation $cx $cy
      $gate setPlacementStatus PLACED
    } else {
      set clone [odb::dbInst_create $block $gate_master "${name}_split$number"]
      set net [odb::dbNet_create $block "[$gated getName]_split$number"]
      foreach {pin input} $inputs {
        [$clone findITerm $pin] connect $input
      }
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $cx $cy
      $clone setPlacementStatus PLACED
      incr clones
    }
    incr number
  }
}
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
puts "clock gate split: [llength $gates] gates, $clones clones, at most $group_size registers each"
