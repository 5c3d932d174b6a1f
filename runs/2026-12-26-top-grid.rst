Top power grid for the static drop, 2026-12-26
==============================================

The landed top's sign-off read 4.01% of static drop on VDD and 3.79% on VSS,
both at ``u_slice4``, against the top's 2.2% share of the 3% budget. The own
spread check read 2.518% on VDD (``input183``, top row of the centre column)
and 3.022% on VSS (``clkbuf_leaf_84_clk_regs``, top rows of the spine).
``flow/spu_top/pdn.tcl`` now carries a denser M7, straps over each slice's
centre and an M8/M9 mesh at 10 um under the bump sites. The figures below
are estimates on the placed database of that run, not sign-off.

Cause
-----

Sign-off joins each slice's current (39.45 mW, 56 mA at 0.7 V) to the middle
of its 17 M6 stripes. Its voltage file has one row a slice and its current
file shows the stripes feeding that middle node from the two M7 straps
beside it, 3.2 um and 7.6 um away on VDD::

   u_slice4,VDD,M1,471.3660,78.6400,0.671926
   M6,468.1520,78.6400,M6,471.3660,78.6400,1.642e-03
   M6,471.3660,78.6400,M6,478.9520,78.6400,1.369e-03

A 0.288 um stripe has 1.32 ohm/um, so the middle stripe drops about 7 mV
before its current reaches M7. The current then stays in one column. Two
M7 straps carry it to M8 crossings 21.6 um apart, and the 1.6 um M8 and M9
straps (5.4 ohm a square as a mesh) spread it to the bumps. The spine's
own cells reach the stacks along 18 nm M1 and M2 rails, 10.8 um between
stacks, and the clock leaf buffers and port registers in the spine's top
rows draw the most there.

Each resistance group was set to 0.1 mOhm (a square or a cut) in turn, on
a grid rebuilt on the sign-off's own database, with the single-point feed:

.. list-table::
   :header-rows: 1

   * - Ideal group
     - Slice node VDD / VSS
     - Worst cell VDD / VSS
   * - none
     - 4.011% / 3.794%
     - 2.552% / 2.986%
   * - M6 (the slices' stripes)
     - 0.702% / 0.624%
     - 2.456% / 2.851%
   * - M8, M9, V8 (mesh and bump spreading)
     - 2.208% / 2.226%
     - 1.757% / 2.215%
   * - M7, V7
     - 3.048% / 2.795%
     - 2.865% / 2.837%
   * - V6
     - 3.953% / 3.739%
     - 2.479% / 2.887%
   * - V2 to V5, M3 to M5 (stacks)
     - 4.010% / 3.794%
     - 2.104% / 2.228%
   * - M1, M2, V1 (rails)
     - 3.992% / 3.788%
     - 1.569% / 1.418%

The slice nodes are set by the path from the middle of the stripes to the
bumps (stripe, then mesh), and the spine by its rails and stacks, then the
mesh.

Estimate
--------

A copy of ``3_place.odb`` has its grid ripped up and built again with a
candidate script, its feed points written by ``scripts/ir_sources.tcl``,
and both nets solved as the sign-off's IR script does, with the sign-off's
layer resistances and instance powers. 44,829 of the 60,976 cell names of
the sign-off's power list exist at placement (22.44 of 33.56 mW). Their
powers are scaled by 1.495, so that with the slices' 8 x 39.445 mW the total
is 349.12 mW as in sign-off. The spread feed is ``scripts/ir_spread.tcl`` on
the same database and power list. With the landed script the estimate read
4.015% and 3.796% at ``u_slice4``, against 4.01% and 3.79% in sign-off. On
the sign-off's own database (``5_4_eco_s9.odb``, every name found) it read
4.011% and 3.794%, and 2.518% and 3.022% spread, the landed figures.

Candidates
----------

Worst drop, VDD / VSS, estimated on the placed database. The single-point
columns give the worst slice node and the worst cell separately.

.. list-table::
   :header-rows: 1

   * - Grid
     - Single, slice node
     - Single, cell
     - Spread
     - M7 tracks taken
   * - landed
     - 4.015% / 3.796%
     - 2.621% / 2.985%
     - 2.759% / 3.077%
     - 1,340 (11.9%)
   * - M8 2.0 um and M9 3.2 um at 10.8 um
     - 2.391% / 2.762%
     - 2.281% / 2.197%
     - 2.396% / 2.250%
     - 1,340
   * - M7 at 5.4 um
     - 3.307% / 3.299%
     - 1.473% / 1.558%
     - 1.571% / 1.736%
     - 2,637
   * - centre straps
     - 2.882% / 2.902%
     - 2.629% / 2.976%
     - 2.758% / 3.057%
     - 1,500
   * - mesh at 10.8 um, M7 at 5.4 um
     - 2.003% / 1.997%
     - 1.108% / 0.964%
     - 1.220% / 1.031%
     - 2,637
   * - mesh at 10.8 um, centre straps
     - 1.415% / 1.568%
     - 2.270% / 2.202%
     - 2.382% / 2.255%
     - 1,500
   * - mesh at 10.8 um, M7 at 5.4 um, centre straps
     - 1.357% / 1.513%
     - 1.104% / 0.971%
     - 1.214% / 1.029%
     - 2,820 (25.0%)
   * - the same with M9 2.0 um
     - 1.682% / 1.616%
     - 1.246% / 1.008%
     - 1.285% / 1.071%
     - 2,820
   * - the same, mesh at 10 um under the bump sites
     - 1.309% / 1.346%
     - 0.935% / 1.028%
     - 0.998% / 1.092%
     - 2,820
   * - mesh at 10.8 um, M7 at 7.2 um, centre straps
     - 1.378% / 1.523%
     - 1.486% / 1.309%
     - 1.595% / 1.349%
     - 2,160 (19.1%)
   * - chosen: mesh at 10 um under the bump sites, M7 at 7.2 um, centre straps
     - 1.333% / 1.376%
     - 1.277% / 1.392%
     - 1.337% / 1.444%
     - 2,160 (19.1%)

The worst cells of the placed database sit in a cluster of repair buffers
on the spine's top rail near x = 192 um, which later steps spread out. On
the sign-off's own database the same method reads:

.. list-table::
   :header-rows: 1

   * - Grid, sign-off database
     - Single, slice node
     - Single, cell
     - Spread
   * - landed
     - 4.011% / 3.794%
     - 2.552% / 2.986%
     - 2.518% / 3.022%
   * - chosen
     - 1.333% / 1.376%
     - 1.153% / 1.280%
     - 1.155% / 1.336%

Change
------

- M7 straps every 7.2 um instead of 10.8 um. The rails' run between stacks
  and the current of each stack fall by a third.
- Two straps of each net over the middle of each slice, placed from the
  slices' positions, so that the single-point feed enters M7 within 0.34 um.
  The regular straps' offset keeps them at least 0.49 um clear of these.
- M8 (2.0 um, its maximum width) and M9 (3.2 um) at 10 um, VSS 5 um before
  VDD, placed so that a strap of each net runs under every bump site of its
  rail. ``scripts/ir_sources.tcl`` then moves no bump. The bump sites are
  computed in ``pdn.tcl`` with the same formula and the same 50 um pitch.

The stacks, the V6 and V8 cut pitches, the two-cut limit and the slices'
1.9 um halo are as before. Along a horizontal line the supply takes these
tracks of the vertical layers:

.. list-table::
   :header-rows: 1

   * - Layer, line
     - Landed
     - Chosen
   * - M7, across the die
     - 1,340 of 11,295 (11.9%)
     - 2,160 (19.1%)
   * - M7, centre column
     - 100 of 936
     - 180
   * - M3, spine
     - 469 of 20,081 (2.3%)
     - 760 (3.8%)
   * - M5, spine
     - 402 of 15,060 (2.7%)
     - 648 (4.3%)

M7 carried 21,740 um of the landed top's signal wire (1.2% of its global
routing resource). The host pins on M7 along the centre column's north edge
sit beyond the straps' ends (392.7 um), and about one in ten of the 325
already lies in line with a strap pair.

The bump plan (50 um a rail, 16 um pads) does not limit the chosen grid.
With M8, M9 and V8 made ideal its slice nodes read 0.421% and 0.419%
instead of 1.333% and 1.376%, so the mesh and the spreading from the bumps
still hold most of the slice nodes' drop, but the worst cells read 1.140%
and 1.333% instead of 1.277% and 1.392%, since the spine's rails and stacks
set them. The requirements give the 3% budget and its sharing between the
levels, not the bump pitch, so the plan is unchanged.

Not run
-------

- No sign-off run, route or DRC of the new grid. M9 at 3.2 um has no
  width limit in the technology LEF, and M8 at 2.0 um sits at its limit.
  The V7 and V8 arrays on the wider straps, the stacks under the added M7
  straps and the slices' M3 pins at the spine's edges are unchecked until
  the rebuilt top is routed.
- All figures are estimates on the placed database with the landed run's
  power. The rebuilt top's placement and power will differ.
- ``scripts/ir_sources.tcl`` keeps its 21.6 um strap pitch setting. The
  bumps now land on their sites, so it has no effect.
- The slice's own drop (0.88% and 0.93% in the frozen slice) comes on top
  of these figures.
