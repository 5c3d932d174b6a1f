# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M6 carries a VDD and VSS strap pair about every 9.6 um, at a period that
# divides the core height. The slice routes on two thirds of the M6 tracks.
# The third between each pair and the next is kept free for the top's buses,
# so straps cover the whole slice. The period is kept on the block for the
# stripes and the floorplan check.
set block [ord::get_db_block]
set core_height [ord::dbu_to_microns [[$block getCoreArea] dy]]
set m6_period [expr {$core_height / round($core_height / $::env(M6_PAIR_PERIOD))}]
odb::dbDoubleProperty_create $block m6_pair_period $m6_period
set m6_offset $::env(M6_PAIR_OFFSET)
set m6_width 0.288
set m6_spacing 0.096
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 strap pairs every 3.6 um (75 M5 tracks): the M1 and M2 rails carry most
# of the drop between stacks. On the routed slice of 2026-12-26 with its grid
# rebuilt and solved as sign-off solves it (runs/2026-12-26-slice-rebuild.rst),
# 5.4 um read 0.88% / 0.92% (as sign-off), 3.6 um 0.58% / 0.63%, against 0.8%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_period -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memory grid
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memories -layers {M4 M5}
