read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set level [$block getName]
set limit $::env(SLVT_SHARE_MAX)

# cells by flavour
# Macros, hardened blocks and cells without a signal pin (taps, fillers,
# decaps) are left out.
set count {}
set area {}
foreach flavour {L R SL SRAM} {
  dict set count $flavour 0
  dict set area $flavour 0.0
}
set unknown {}
set units [expr {double([$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
    dict set unknown [$master getName] 1
    continue
  }
  dict incr count $flavour
  dict set area $flavour [expr {[dict get $area $flavour] + [$master getWidth] * [$master getHeight] / $units / $units}]
}
if {[dict size $unknown] > 0} {
  puts "slvt-share: FAIL $level, no threshold voltage in [join [dict keys $unknown]]"
  exit 1
}

set cells [tcl::mathop::+ {*}[dict values $count]]
set cell_area [tcl::mathop::+ {*}[dict values $area]]
if {$cells == 0} {
  puts "slvt-share: FAIL $level, no standard cells in $::env(CHECK_DATABASE)"
  exit 1
}
set count_pct [expr {100.0 * [dict get $count SL] / $cells}]
set area_pct [expr {100.0 * [dict get $area SL] / $cell_area}]
puts [format "SLVT level=%s cells=%d slvt_cells=%d lvt_cells=%d rvt_cells=%d sram_vt_cells=%d count_pct=%.2f area_um2=%.1f slvt_area_um2=%.1f area_pct=%.2f" \
  $level $cells [dict get $count SL] [dict get $count L] [dict get $count R] [dict get $count SRAM] \
  $count_pct $cell_area [dict get $area SL] $area_pct]

# The requirement counts cells, so the area share is reported only.
if {$count_pct > $limit} {
  puts [format "slvt-share: FAIL %s, %.2f%% of cells are SLVT, above %s%%" $level $count_pct $limit]
  exit 1
}
puts [format "slvt-share: PASS %s, %.2f%% of cells are SLVT, at most %s%%" $level $count_pct $limit]
