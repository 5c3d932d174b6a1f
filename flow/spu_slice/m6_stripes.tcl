# reserved M6 stripes
# Each stripe blocks a third of the M6 tracks of a period, centred between
# two strap pairs. The blockage covers the tracks' wire widths exactly, so the
# tracks beside it stay usable at minimum spacing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_uy [ord::dbu_to_microns [$core yMax]]
set m6_period [[odb::dbDoubleProperty_find $block m6_pair_period] getValue]
set pair_centre [expr {$core_ly + $::env(M6_PAIR_OFFSET) + 0.288 + 0.096 / 2}]
set track_pitch 0.064
set track_offset 0.016
set half_width 0.016
set stripe_tracks [expr {int(ceil($m6_period / $track_pitch / 3))}]
set stripes 0
while {1} {
  set centre [expr {$pair_centre + $m6_period / 2}]
  set first [expr {int(ceil(($centre - $stripe_tracks * $track_pitch / 2 - $track_offset) / $track_pitch))}]
  set bottom [expr {$track_offset + $first * $track_pitch - $half_width}]
  set top [expr {$track_offset + ($first + $stripe_tracks - 1) * $track_pitch + $half_width}]
  if {$top > $core_uy} {
    break
  }
  odb::dbObstruction_create $block $m6 [$die xMin] [ord::microns_to_dbu $bottom] \
    [$die xMax] [ord::microns_to_dbu $top]
  incr stripes
  set pair_centre [expr {$pair_centre + $m6_period}]
}
puts "pdn: $stripes reserved M6 stripes of $stripe_tracks tracks"
