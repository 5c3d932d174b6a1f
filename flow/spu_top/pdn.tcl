# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSSE$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M8 and M9 carry the supply as a mesh, with the block pins on M9. M7 straps
# run over the whole die. In the spine and the centre column they drop onto
# the M1 and M2 rails by via stacks, so the top uses no M6 strap that could
# fall into a slice's reserved stripe.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The spine's cells reach the stacks along 18 nm rails, and with straps
# 10.8 um apart the rails and the stacks gave most of their drop. M7 is
# 0.544 um wide at most (its width table), so the straps stand 7.2 um apart
# instead. The offset keeps every pair clear of the slices' centre straps.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 7.2 -offset 6.342 \
  -starts_with GROUND

# slice centre straps
# Sign-off draws each slice's current at the middle of its M6 stripes. Two
# straps of each net stand over that column, so the current enters M7 within
# 0.34 um instead of running along the stripes to the regular straps.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set centres {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spu_slice"} {
    set box [$inst getBBox]
    lappend centres [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
foreach centre [lsort -unique -real $centres] {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 1.344 \
    -offset [format %.3f [expr {$centre - $core_left - 1.008}]] -number_of_straps 2 \
    -starts_with GROUND
}

# mesh
# The bumps stand 50 um apart on each rail, the VSS array half a pitch from
# the VDD array (scripts/ir_sources.tcl). At a 10 um pitch a strap of each
# net runs under every bump site of its rail, so no bump is moved off its
# site. M8 is at its 2.0 um maximum width.
set die [$block getDieArea]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set bump_pitch 50.0
foreach axis {x y} {
  set span [ord::dbu_to_microns [expr {$axis eq "x" ? [$die dx] : [$die dy]}]]
  set sites [expr {int(floor(($span - $bump_pitch / 2) / $bump_pitch)) + 1}]
  set bump_origin($axis) [expr {($span - ($sites - 1) * $bump_pitch - $bump_pitch / 2) / 2}]
}
# VSS straps first, 5 um before the VDD straps
set m8_offset [expr {fmod($bump_origin(y) + 5.0 - $core_bottom, 10.0)}]
set m9_offset [expr {fmod($bump_origin(x) + 5.0 - $core_left, 10.0)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 \
  -offset [format %.3f $m8_offset] -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width 3.2 -spacing 1.8 -pitch 10.0 \
  -offset [format %.3f $m9_offset] -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
# The stacks' default V6 arrays stand 34 nm apart, against the 45 nm that the
# rules need (V6.S.1-2-3, 86,636 markers in the release run's top), so V6 is
# split into single cuts 80 nm apart. An 80 nm cut pitch on every layer of
# the stack left the router's markers at the stacks along the spine.
# A stack sits on every rail under each strap, one every 0.54 um. Across the
# strap's full width its M3 to M6 pads closed the 15 M3 tracks under every
# M7 strap, and the frozen top's route stopped at 40 M3 spacing markers
# between signal wires and those pads, where the slices' M3 pins leave the
# spine's edges. Two cuts a layer keep the pads about 0.08 um wide; a stack
# then carries about 10 uA, far below what two cuts pass.
add_pdn_connect -grid core -layers {M2 M7} -split_cuts {M6 0.08} -max_columns 2
add_pdn_connect -grid core -layers {M7 M8}
# the default via arrays break V8 spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slice grid
# The slices' M6 strap pins meet the M7 straps. V6 cuts need 80 nm of pitch.
# The halo keeps the core grid's stacks away from the slices' edge pins. At
# 2.0 um it took in the pad of the spine's top rail (y 230.85, 2.012 um
# below the upper slices), which then had stacks only in the centre column:
# the frozen top's sign-off read 37.3% of VDD drop at a buffer on that rail
# (place23237). At 1.9 um every rail of the spine has stacks under each strap.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells spu_slice \
  -halo {1.9 1.9 1.9 1.9}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}
