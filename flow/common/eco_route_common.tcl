# Detailed routing of a patch, shared by eco_patch.tcl (full mode) and
# eco_patch_route.tcl (incremental mode).

# the arguments of the flow's detail_route.tcl, with reports under STEM
proc eco_route_arguments {stem} {
  set arguments [list -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/${stem}_maze.log]
  append_env_var arguments dbProcessNode -db_process_node 1
  append_env_var arguments OR_SEED -or_seed 1
  append_env_var arguments OR_K -or_k 1
  append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  lappend arguments -verbose 1
  return $arguments
}

# Every flavour of placed cell needs a filler of its own in FILL_CELLS, or
# the fillers after routing fail (DPL-0050): checked before the router
# starts.
proc eco_route_check_fillers {label} {
  set flavours [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
      dict set flavours $flavour 1
    }
  }
  foreach flavour [dict keys $flavours] {
    set found 0
    foreach name $::env(FILL_CELLS) {
      if {[string match *_ASAP7_75t_$flavour $name] && [[ord::get_db] findMaster $name] ne "NULL"} {
        set found 1
      }
    }
    if {!$found} {
      error "$label: cells of flavour $flavour are placed and FILL_CELLS has no filler of it in the database"
    }
  }
  puts "$label: fillers for flavours [lsort [dict keys $flavours]]"
}

# no violation and nothing unrouted, then the routed database
# (STEM_routed.odb), fillers and STEM.odb
proc eco_route_finish {stem label} {
  set violations [detailed_route_num_drvs]
  if {$violations > 0} {
    orfs_write_db $::env(RESULTS_DIR)/${stem}-failed.odb
    error "$label: $violations routing violations left"
  }
  if {![design_is_routed]} {
    error "$label: nets left unrouted"
  }
  orfs_write_db $::env(RESULTS_DIR)/${stem}_routed.odb
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/${stem}.odb
}
