# Repairs on a routed database with extracted parasitics.
#   ECO_SOURCE     database read under RESULTS_DIR (5_route.odb)
#   ECO_STEM       stem of what is written (5_4_eco): STEM_placed.odb,
#                  STEM_unrouted.odb, STEM.odb and the SPEF files
#   ECO_STEPS      in this order: trim (hold buffers off the setup misses),
#                  clocks (the design's ECO_CLOCKS_TCL), design (slew),
#                  setup, hold, mend (default design hold mend)
#   ECO_TNS_END_PERCENT  share of the setup misses that repair_timing takes
#                  on (the flow's TNS_END_PERCENT otherwise)
#   ECO_ROUTE_MODE full, bands, or placed (stop at STEM_placed.odb, for a
#                  further session)
#   ECO_SKIP_HOLD_CLOCKS  clocks whose hold paths this session leaves alone
#   ECO_SKIP_SETUP_CLOCKS clocks whose setup paths this session leaves alone
#   ECO_HOLD_CLOCKS_ONLY  clocks to which this session's hold repair is held
#   ECO_SWAP_FALLBACK     in swap mode, flavours (SL L) that a cell takes
#                  where the repair gave it a size of another footprint
source $::env(SCRIPTS_DIR)/load.tcl
set source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route.odb"}]
set stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "5_4_eco"}]
set steps [expr {[info exists ::env(ECO_STEPS)] ? $::env(ECO_STEPS) : "design hold mend"}]
foreach step $steps {
  if {$step ni {trim clocks design setup hold mend}} {
    error "eco: unknown step $step in ECO_STEPS"
  }
}
load_design $source 5_route.sdc
# ECO_EXTRA_LEFS: cell libraries read into the database after it is loaded,
# so that swaps can take masters that it was not built with (SLVT).
if {[info exists ::env(ECO_EXTRA_LEFS)]} {
  foreach lef $::env(ECO_EXTRA_LEFS) {
    read_lef -library $lef
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
puts "eco: $source to $stem, steps $steps, corners $::env(CORNERS)"

# Full mode routes the whole block again in a session of its own
# (eco_route.tcl), bands mode routes only the touched nets here.
set route_mode $::env(ECO_ROUTE_MODE)
if {$route_mode ni {full bands placed swap}} {
  error "eco: ECO_ROUTE_MODE is $route_mode, not full, bands, placed or swap"
}

# A threshold-voltage swap keeps the cell's footprint and pin shapes, so
# such a cell keeps its place and its nets keep their wires.
proc eco_same_footprint {old new} {
  regsub {_ASAP7_75t_(R|L|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(R|L|SL)$} $new {} new_base
  if {$old eq $new} {
    return 1
  }
  set old_master [[ord::get_db] findMaster $old]
  set new_master [[ord::get_db] findMaster $new]
  return [expr {$old_base eq $new_base && $old_master ne "NULL" &&
    [$old_master getWidth] == [$new_master getWidth]}]
}

# Swap mode changes only threshold-voltage flavours in place, which keeps
# every wire, so the routed database needs no routing afterwards.
if {$route_mode eq "swap"} {
  foreach step $steps {
    if {$step ni {setup}} {
      error "eco: step $step changes wires, which swap mode does not route"
    }
  }
  set ::env(SETUP_MOVE_SEQUENCE) vt_swap
  # pin swaps change connections, which the swap list does not carry
  set ::env(SKIP_PIN_SWAP) 1
}

# With several corners loaded a divided clock's latency mixes them, so its
# setup paths can be left out of a session too.
if {[info exists ::env(ECO_SKIP_SETUP_CLOCKS)]} {
  foreach clock $::env(ECO_SKIP_SETUP_CLOCKS) {
    set_false_path -setup -from [get_clocks $clock]
    set_false_path -setup -to [get_clocks $clock]
  }
}

# With several corners loaded, a divided clock's latency mixes them, so its
# hold paths are repaired in a session of the fast corner alone.
if {[info exists ::env(ECO_SKIP_HOLD_CLOCKS)]} {
  foreach clock $::env(ECO_SKIP_HOLD_CLOCKS) {
    set_false_path -hold -from [get_clocks $clock]
    set_false_path -hold -to [get_clocks $clock]
  }
}
if {[info exists ::env(ECO_HOLD_CLOCKS_ONLY)]} {
  set kept $::env(ECO_HOLD_CLOCKS_ONLY)
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {[get_name $from] ni $kept && [get_name $to] ni $kept} {
        set_false_path -hold -from $from -to $to
      }
    }
  }
}

# Extraction rewrites every wire without the router's patches (RECT in DEF).
# In bands mode they are read from a DEF of the block first and written back
# into the wires of the nets that are not routed again.
set patches [dict create]
if {$route_mode eq "bands"} {
  set def $::env(RESULTS_DIR)/${stem}_patches.def
  write_def $def
  set stream [open $def]
  set net_pattern {^\s*- (\S+)}
  set patch_pattern {^\s*(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)}
  set in_nets 0
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp $net_pattern $line -> name]} {
      set current [string map {\\ {}} $name]
    } elseif {[regexp $patch_pattern $line -> layer x y x1 y1 x2 y2]} {
      dict lappend patches $current [list $layer $x $y $x1 $y1 $x2 $y2]
    }
  }
  close $stream
  file delete $def
  puts "eco: patches on [dict size $patches] nets"
}

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  # Nets that the repairs change are then estimated from placement, where
  # they would otherwise be timed by wire load (EST-0027) and lose their
  # wires' delay. The SPEF read afterwards keeps every other net as routed.
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
eco_extract ${stem}_before

# Every net is estimated from placement and the routed ones then read back,
# so that nets that a step added or changed keep an estimate of their wires.
proc eco_parasitics_again {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/${::stem}_before.spef
  }
}

proc eco_report {label} {
  puts "eco: timing $label"
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -scenes $corner -format end
  }
  report_tns -min
  report_tns -max
  report_check_types -max_slew -violators
}
eco_report before

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Hold buffers that a setup miss passes through become the plain buffer
# ECO_TRIM_CELL, and the hold repair below puts back what the fast corner
# needs with setup guarded. The masters are swapped ahead of the
# incremental global route (inside it, remove_buffers stopped with GRT-0703
# and replace_cell left the parasitics inconsistent, EST-0104).
if {"trim" in $steps} {
  set trimmed [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(ECO_TRIM_SLACK) \
                      -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set name [get_full_name $inst]
      if {[string match $::env(ECO_TRIM_PATTERN) $name] &&
          [get_name [get_lib_cells -of_objects $inst]] ne $::env(ECO_TRIM_CELL)} {
        dict set trimmed $name 1
      }
    }
  }
  puts "eco: trim, [dict size $trimmed] hold buffers on setup paths under $::env(ECO_TRIM_SLACK) ps\
    become $::env(ECO_TRIM_CELL)"
  set trim_master [[ord::get_db] findMaster $::env(ECO_TRIM_CELL)]
  if {$trim_master eq "NULL"} {
    error "eco: trim cell $::env(ECO_TRIM_CELL) is in no library"
  }
  foreach name [dict keys $trimmed] {
    [$block findInst $name] swapMaster $trim_master
  }
  # the nets are unchanged: the parasitics are set again as after extraction
  eco_parasitics_again
  eco_report trimmed
}

# ECO_GLOBAL_ROUTE = full: no incremental global route in this session (on
# the top, repair inside it stopped with GRT-0703 on nets into the slices);
# the database is routed globally afresh before a full detailed route.
set incremental [expr {![info exists ::env(ECO_GLOBAL_ROUTE)] || $::env(ECO_GLOBAL_ROUTE) ne "full"}]
if {!$incremental && $route_mode eq "bands"} {
  error "eco: bands mode needs the incremental global route"
}
if {$route_mode ne "swap"} {
  remove_fillers
}
if {$incremental} {
  global_route -start_incremental
}
# The incremental global route is started even in swap mode, since the
# resizer's swaps call back into the global router (a segfault in
# addDirtyNet without it), and the routed parasitics are read again after it
# (EST-0104 otherwise).
if {$route_mode eq "swap"} {
  eco_parasitics_again
}

# clock repairs of the design's own (ECO_CLOCKS_TCL)
if {"clocks" in $steps} {
  source $::env(ECO_CLOCKS_TCL)
  eco_parasitics_again
  eco_report clocks
}

# slew misses first, then setup, then hold
if {"design" in $steps} {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
}
if {"setup" in $steps} {
  set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
  if {[info exists ::env(ECO_TNS_END_PERCENT)]} {
    set ::env(TNS_END_PERCENT) $::env(ECO_TNS_END_PERCENT)
  }
  repair_timing_helper -setup
  unset ::env(SETUP_SLACK_MARGIN)
  eco_report setup
}
if {$route_mode eq "swap"} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "eco: swap mode added $name"
    }
    lassign [dict get $before $name] location master
    if {$location ne [$inst getLocation]} {
      error "eco: swap mode moved $name"
    }
    # a flavour of another width would need new wires, so it is taken back
    if {![eco_same_footprint $master [[$inst getMaster] getName]]} {
      # ECO_SWAP_FALLBACK lists flavours (SL, L) in order of preference: a
      # cell that the repair wanted larger takes the first faster flavour
      # of its old size instead of its old master.
      set kept $master
      if {[info exists ::env(ECO_SWAP_FALLBACK)]} {
        regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base old_flavour
        set speed {R 0 L 1 SL 2}
        foreach flavour $::env(ECO_SWAP_FALLBACK) {
          set candidate ${base}_ASAP7_75t_$flavour
          if {[dict get $speed $flavour] > [dict get $speed $old_flavour] &&
              [[ord::get_db] findMaster $candidate] ne "NULL" && [eco_same_footprint $master $candidate]} {
            set kept $candidate
            break
          }
        }
      }
      puts "eco: [$inst getName] to [[$inst getMaster] getName] changes the footprint, kept as $kept"
      $inst swapMaster [[ord::get_db] findMaster $kept]
      if {$kept ne $master} {
        incr swapped
      }
      continue
    }
    if {$master ne [[$inst getMaster] getName]} {
      incr swapped
    }
  }
  if {[llength [$block getInsts]] != [dict size $before]} {
    error "eco: swap mode removed cells"
  }
  # timing as swapped, after the footprint rule above
  eco_parasitics_again
  eco_report swapped
  # The resizer's swaps leave the nets of each swapped cell without wires,
  # so they are only listed here, and eco_swap.tcl applies them to the
  # routed database in a session without the resizer. Each line is a Tcl
  # list, since a name may hold escaped brackets (name\[13\]).
  set stream [open $::env(RESULTS_DIR)/${stem}_swaps.txt w]
  foreach inst [$block getInsts] {
    set master [lindex [dict get $before [$inst getName]] 1]
    if {$master ne [[$inst getMaster] getName]} {
      puts $stream [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  close $stream
  puts "eco: $swapped cells to swap in place, listed in ${stem}_swaps.txt"
  exit
}
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
if {"hold" in $steps} {
  # setup that the hold repair must leave, at the corners loaded
  if {[info exists ::env(ECO_HOLD_SETUP_MARGIN)]} {
    set ::env(SETUP_SLACK_MARGIN) $::env(ECO_HOLD_SETUP_MARGIN)
  }
  repair_timing_helper -hold
  eco_report hold
}

# Endpoints that the repair leaves under the margin (RSZ-0064) get a buffer
# at the pin itself, in up to three rounds. A buffer needs about 25 ps at SS,
# so only pins with ECO_MEND_SETUP of setup slack (50 ps) are mended.
set mended 0
for {set round 1} {"mend" in $steps && $round <= 3} {incr round} {
  set names [dict create]
  foreach path_end [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) \
                      -group_path_count 100000 -endpoint_path_count 1] {
    dict set names [get_full_name [[$path_end path] pin]] 1
  }
  set pins {}
  foreach name [dict keys $names] {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] > $::env(ECO_MEND_SETUP)} {
      lappend pins $pin
    }
  }
  puts "eco: round $round, [dict size $names] hold endpoints under the margin, [llength $pins] mended"
  if {$pins eq {}} {
    break
  }
  foreach pin $pins {
    incr mended
    # Verilog names may not start with a digit, as the stems do
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $pin] \
      -buffer_name eco_${stem}_hold_$mended -net_name eco_${stem}_hold_net_$mended
  }
}

# Cells that the repairs left alone are locked while the new ones are
# legalized, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [eco_same_footprint [lindex [dict get $before $name] 1] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_report repaired

# nets of new, moved or resized cells lose their wires
set nets [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, moved or resized, [dict size $nets] nets to route again"
if {$incremental} {
  global_route -end_incremental -allow_congestion
}
orfs_write_db $::env(RESULTS_DIR)/${stem}_placed.odb
if {$route_mode eq "placed"} {
  exit
}
if {!$incremental} {
  source $::env(FASTROUTE_TCL)
  pin_access
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_${stem}.rpt
}

# Full mode destroys every signal wire and keeps the guides, so that a plain
# detailed route starts from the global route. A net with two pins or more
# and no guide would stay unrouted.
if {$route_mode eq "full"} {
  set destroyed 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
      puts "eco: no guides on [$net getName]"
      incr unguided
    }
  }
  if {$unguided > 0} {
    error "eco: $unguided nets without guides"
  }
  puts "eco: wires of $destroyed signal nets destroyed, guides kept"
  orfs_write_db $::env(RESULTS_DIR)/${stem}_unrouted.odb
  exit
}

# The detailed router takes every net with a route guide as unrouted and
# routes the whole block again over the old wires. Every net that was not
# touched is therefore held with its wire detached and its guides cleared,
# which the router passes over, and its shapes near the work become
# obstructions. Special nets crash the router when it writes access points.
# The first pass needs memory for every tile with work (3,000 touched nets
# ran out of 14 GB halfway), so the touched nets are routed in bands of rows.

# patches back into the held wires
set tech [ord::get_db_tech]
set encoder [odb::new_dbWireEncoder]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] eq "NULL" || [dict exists $nets $name] || ![dict exists $patches $name]} {
    continue
  }
  $encoder append [$net getWire]
  foreach patch [dict get $patches $name] {
    lassign $patch layer x y x1 y1 x2 y2
    $encoder newPath [$tech findLayer $layer] ROUTED
    $encoder addPoint $x $y
    $encoder addRect $x1 $y1 $x2 $y2
  }
  $encoder end
}

# The path iterator leaves out patches, so those of nets routed in an
# earlier band are read from a DEF again.
proc eco_patches {def} {
  set patches [dict create]
  set stream [open $def]
  set in_nets 0
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set current [string map {\\ {}} $name]
    } elseif {[regexp {^\s*(?:\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
                $line -> layer x y x1 y1 x2 y2]} {
      dict lappend patches $current [list $layer $x $y $x1 $y1 $x2 $y2]
    }
  }
  close $stream
  return $patches
}

proc eco_obstruct {block wire patches low high} {
  set tech [[$block getDataBase] getTech]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set iterator [odb::new_dbWirePathItr]
  set count 0
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape yMax] < $low || [$shape yMin] > $high} {
        continue
      }
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        foreach box [$via getBoxes] {
          lappend ::eco_obstructions [odb::dbObstruction_create $block [$box getTechLayer] \
            [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
            [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]]
          incr count
        }
      } else {
        lappend ::eco_obstructions [odb::dbObstruction_create $block [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        incr count
      }
    }
  }
  foreach patch $patches {
    lassign $patch layer x y x1 y1 x2 y2
    if {$y + $y2 < $low || $y + $y1 > $high} {
      continue
    }
    lappend ::eco_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    incr count
  }
  return $count
}

# touched nets by the centre of their guides, with their guides set aside
set touched {}
set guides [dict create]
foreach net [dict values $nets] {
  set saved {}
  set sum 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend saved [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    incr sum [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$saved eq {}} {
    continue
  }
  dict set guides [$net getName] $saved
  lappend touched [list [expr {$sum / [llength $saved]}] $net]
  $net clearGuides
}
set touched [lsort -integer -index 0 $touched]
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]]} {
    $net clearGuides
  }
}

set bands $::env(ECO_ROUTE_BANDS)
set size [expr {([llength $touched] + $bands - 1) / $bands}]
set reach [expr {int($::env(ECO_ROUTE_REACH) * [$block getDbUnitsPerMicron])}]
set routed {}
set violations 0
for {set band 0} {$band < $bands} {incr band} {
  set members [lrange $touched [expr {$band * $size}] [expr {($band + 1) * $size - 1}]]
  if {$members eq {}} {
    continue
  }

  # band nets get their guides back
  set low Inf
  set high -Inf
  foreach member $members {
    set net [lindex $member 1]
    foreach saved [dict get $guides [$net getName]] {
      lassign $saved layer via x1 y1 x2 y2 congested jumper term
      set guide [odb::dbGuide_create $net $layer $via [odb::Rect eco_rect $x1 $y1 $x2 $y2] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
      set low [expr {min($low, $y1)}]
      set high [expr {max($high, $y2)}]
    }
  }
  set low [expr {int($low) - $reach}]
  set high [expr {int($high) + $reach}]

  # every other wire is detached, within reach as obstructions
  set earlier [dict create]
  if {$routed ne {}} {
    set def $::env(RESULTS_DIR)/${stem}_band.def
    write_def $def
    set earlier [eco_patches $def]
    file delete $def
  }
  set detached {}
  set ::eco_obstructions {}
  set obstructions 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {[dict exists $earlier $name]} {
      set own [dict get $earlier $name]
    } elseif {[dict exists $patches $name] && ![dict exists $nets $name]} {
      set own [dict get $patches $name]
    } else {
      set own {}
    }
    incr obstructions [eco_obstruct $block $wire $own $low $high]
    $wire detach
    lappend detached [list $net $wire]
  }
  puts "eco: band [expr {$band + 1}] of $bands, [llength $members] nets,\
    y [expr {$low / 1000.0}] to [expr {$high / 1000.0}] um, $obstructions obstructions"

  # Access points stay in the database after the first band, so later bands
  # skip the pin access step, which takes most of a band's time.
  set route_args [list -output_drc $::env(REPORTS_DIR)/${stem}_drc_[expr {$band + 1}].rpt \
    -verbose 1 -droute_end_iter $::env(ECO_ROUTE_END_ITERATION)]
  if {$band == 0 || [catch {detailed_route {*}$route_args -no_pin_access}]} {
    detailed_route {*}$route_args
  }
  incr violations [detailed_route_num_drvs]

  foreach obstruction $::eco_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach pair $detached {
    lassign $pair net wire
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $wire attach $net
  }
  foreach member $members {
    set net [lindex $member 1]
    $net clearGuides
    lappend routed $net
  }
}
if {$violations > 0} {
  orfs_write_db $::env(RESULTS_DIR)/${stem}-failed.odb
  error "eco: $violations routing violations left"
}
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/${stem}.odb

eco_extract ${stem}_after
eco_report after
