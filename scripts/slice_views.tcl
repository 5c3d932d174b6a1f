# Early views of the placed slice for the top, written through the flow's
# make target 'run' with CORNERS set to one corner. One session serves one
# corner, so each view keeps its own corner's clock-to-output.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set source [expr {[info exists ::env(VIEW_SOURCE)] ? $::env(VIEW_SOURCE) : "3_place.odb"}]
# From the tree on, the constraints count port budgets from the tree's mean
# arrival and the view keeps the tree's insertion. A routed slice's
# parasitics are extracted from its wires.
set stage [string index [file tail $source] 0]
set routed [expr {$stage >= 4}]
read_db $::env(RESULTS_DIR)/$source
if {$routed} {
  set ::clock_tree_built 1
}
# The clock port gets no driving cell: write_timing_model counts a driving
# cell into every arc of the model, and set_drive does not remove it (the
# fast view's clock port kept 29.7 ps of BUFx2 delay). The slice's constraints
# are read from a copy whose set_driving_cell leaves out the clock port.
set sdc_channel [open $::env(SDC_FILE) r]
set sdc_text [read $sdc_channel]
close $sdc_channel
set drives [regsub -all {(set_driving_cell [^\n]*)\[all_inputs\]} $sdc_text {\1[all_inputs -no_clocks]} sdc_text]
if {$drives != 1} {
  error "slice views: found $drives set_driving_cell lines on all_inputs in $::env(SDC_FILE), expected 1"
}
set view_sdc $::env(RESULTS_DIR)/views_[pid].sdc
set sdc_channel [open $view_sdc w]
puts -nonewline $sdc_channel $sdc_text
close $sdc_channel
read_sdc $view_sdc
file delete $view_sdc
source $::env(LAYER_PARASITICS_FILE)
if {$stage >= 6} {
  # extract_parasitics fills the database but annotates no net for the
  # timer, so views written after it had no wire delay (the routed slice's
  # port registers 198 ps behind its clock pin at SS in the view, 355 ps
  # with its parasitics); the flow's final SPEF is read instead
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  estimate_parasitics -placement
}
set corner $::env(CORNERS)
file mkdir $::env(VIEW_DIR)

# write_timing_model adds a clock's source latency to the model
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name spu_slice_$corner $::env(VIEW_DIR)/spu_slice_$corner.lib

# The placed slice has no clock tree yet. The model takes the insertion of its
# unbuffered clock nets, several nanoseconds, so the view's clock tree paths
# are set to zero, the ideal clock that the slice's own placed timing uses.
# The routed slice's view keeps its tree's insertion, for the top's tree.
if {!$routed} {
  set path $::env(VIEW_DIR)/spu_slice_$corner.lib
  set channel [open $path r]
  set model [read $channel]
  close $channel
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]+}
  set count [regsub -all $pattern $model {\10\20} model]
  if {$count != 2} {
    error "slice views: found $count clock tree paths in $path, expected 2"
  }
  set channel [open $path w]
  puts -nonewline $channel $model
  close $channel
}

if {$corner ne "slow"} {
  exit
}

# abstract
# The slice blocks M1 to M5 whole. On M6 it leaves its reserved stripes
# open to the top, each widened by half the M6 spacing so that the top's
# wires on the stripe's edge tracks keep their spacing to the slice's.
set raw $::env(VIEW_DIR)/spu_slice.raw.lef
write_abstract_lef -bloat_occupied_layers $raw
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set spacing 0.032

set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend stripes [list [expr {[ord::dbu_to_microns [$box yMin]] - $spacing}] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $spacing}]]
  }
}
set stripes [lsort -real -index 0 $stripes]

set obstructions "  OBS\n"
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5} {
  append obstructions "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
}
append obstructions "    LAYER M6 ;\n"
set low 0.0
foreach stripe $stripes {
  lassign $stripe stripe_low stripe_high
  append obstructions [format "      RECT 0 %.3f %.3f %.3f ;\n" $low $width $stripe_low]
  set low $stripe_high
}
append obstructions [format "      RECT 0 %.3f %.3f %.3f ;\n" $low $width $height]
append obstructions "  END\n"

set channel [open $raw r]
set content [read $channel]
close $channel
set start [string first "  OBS\n" $content]
set end [string first "END spu_slice" $content]
if {$start < 0 || $end < 0} {
  error "slice views: no obstruction section in $raw"
}
set content "[string range $content 0 [expr {$start - 1}]]$obstructions[string range $content $end end]"

# The top mirrors its north row about x, so the abstract must allow it.
if {![regsub {(\n\s*CLASS BLOCK ;\n)} $content "\\1  SYMMETRY X Y ;\n" content]} {
  error "slice views: no CLASS BLOCK statement in $raw"
}
set channel [open $::env(VIEW_DIR)/spu_slice.lef w]
puts -nonewline $channel $content
close $channel
puts "slice views: [llength $stripes] M6 stripes left open in the abstract"
