# Shift-mode hold chains on the inputs, sourced by a patch (eco_timing.tcl,
# eco_close.tcl) inside eco_patch.tcl after a detailed placement; it uses
# $block, $micron, $hold_cell, eco_centre, eco_output_net and
# eco_timing_parasitics of the patch, and ECO_SHIFT_HOLD_FILES.
# shift-mode hold on inputs
# Each corner's misses and stage delays come from a shift-mode session of
# their own (shift_hold.tcl), since the func SDC is loaded here. A port that
# misses at any corner gets a chain of BUFx2 behind its input buffer, or in
# front of its one endpoint where the port also feeds other pins, long
# enough for its miss and the margin at every corner. Ports with the same
# endpoint share one chain.
set shift_margin {}
set shift_ports [dict create]
foreach file $::env(ECO_SHIFT_HOLD_FILES) {
  set channel [open $file]
  set header [gets $channel]
  if {![regexp {^# (\S+) \S+ margin (\S+) stages \d+$} $header -> corner margin]} {
    error "eco timing: $file starts with '$header'"
  }
  if {$shift_margin ne {} && $margin != $shift_margin} {
    error "eco timing: $file has a margin of $margin ps, the others $shift_margin ps"
  }
  set shift_margin $margin
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 6} {
      error "eco timing: $file: unparsed line '$line'"
    }
    lassign $line port kind slack stage load_pins endpoints
    dict set shift_ports $port $corner [list $kind $slack $stage $load_pins]
  }
  close $channel
}

set chains [dict create]
dict for {port corners} $shift_ports {
  set worst [tcl::mathfunc::min {*}[lmap entry [dict values $corners] {lindex $entry 1}]]
  if {$worst >= 0} {
    continue
  }
  set stages 0
  set kinds {}
  set summary {}
  dict for {corner entry} $corners {
    lassign $entry kind slack stage load_pins
    set stages [expr {max($stages, int(ceil(($shift_margin - $slack) / $stage)))}]
    lappend kinds [list $kind $load_pins]
    lappend summary "$corner $slack ps, stage $stage ps"
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] == 1 && [lindex $kinds 0 0] eq "pin"} {
    set kind pin
    set load_pins [lindex $kinds 0 1]
  } else {
    set kind port
    set input_buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    set load_pins {}
    foreach iterm [[eco_output_net $input_buffer] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend load_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  puts "eco timing: $port misses by [expr {-$worst}] ps, $stages stages at the $kind ([join $summary {; }])"
  if {[dict exists $chains $load_pins]} {
    lassign [dict get $chains $load_pins] names location shared_stages
    set stages [expr {max($stages, $shared_stages)}]
    lappend names $port
  } elseif {$kind eq "pin"} {
    set names [list $port]
    set location [eco_centre [[sta::sta_to_db_pin [get_pins [lindex $load_pins 0]]] getBBox]]
  } else {
    set names [list $port]
    set location [eco_centre [$input_buffer getBBox]]
  }
  dict set chains $load_pins [list $names $location $stages]
}

# Each stage is inserted in front of the last.
set hold_count 0
set chain_heads {}
dict for {load_pins chain} $chains {
  lassign $chain names location stages
  set pins [get_pins $load_pins]
  for {set stage 1} {$stage <= $stages} {incr stage} {
    incr hold_count
    set buffer [insert_buffer -buffer_cell $hold_cell -load_pins $pins -location $location \
      -buffer_name ${::eco_prefix}_shift_hold_$hold_count -net_name ${::eco_prefix}_shift_hold_net_$hold_count]
    set pins [get_pins [get_full_name $buffer]/A]
  }
  lappend chain_heads [join $names ,] $pins
  puts "eco timing: chain of $stages stages for [join $names {, }]"
}
eco_timing_parasitics

# func setup through each chain
# With both corners loaded the capture clock of ctl_clk takes the fast
# corner's latency, which reads pessimistic at SS.
set chained_misses 0
foreach {port pin} $chain_heads {
  set slack [get_property $pin slack_max]
  if {!(abs($slack) < 1e6)} {
    error "eco timing: no func setup path through the chain of $port"
  }
  if {$slack < 0} {
    incr chained_misses
  }
  puts [format "eco timing: %s chain, func setup %.1f ps" $port $slack]
}
puts "eco timing: [dict size $chains] chains of $hold_count stages, $chained_misses with negative func setup"
