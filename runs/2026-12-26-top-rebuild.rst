Top rebuilt on views with the slice's wires, 2026-12-26
=======================================================

The top was built again from synthesis on the slice of
``runs/2026-12-26-slice-input-budget.rst``, whose views now carry the
slice's wires. Four changes went in together, each from a diagnosis of the
landed top (``runs/2026-12-25-top-eco.rst``):

- views with the slice's parasitics: the slices' clock insertion reads about
  360 ps at SS in the views, where the old views gave 214 ps;
- the slices' clock pins fed at the tree step by chains of their own
  (``runs/2026-12-26-top-slice-clocks.rst``);
- the power grid of ``runs/2026-12-26-top-grid.rst`` (M7 every 7.2 um,
  straps over every slice's middle column, an M8/M9 mesh at 10 um under
  the bump sites);
- the kit's 320 ps slew limit on the whole design in the top's SDCs, so that
  the repairs from placement on hold it at the slices' inputs.

The RTL, synthesis (38,072 cells), floorplan and the rest of the flow are
those of the landed top. The routed ECO (``make top-eco``) was not run on
this build.

Flow
----

Placement repaired 384 slew misses with 512 buffers. At the tree step every
slice pin landed within 11 ps of its target at SS (440.3 to 462.1 ps against
451.1 ps) and 23 to 68 ps after it at FF. The fast-corner hold pass after
the tree inserted 6,247 hold buffers and left -84.8 ps. Global routing had
no overflow (26.4% of the resources used). Its repair fixed 748 slew misses
with 1,120 buffers and, on the worst 5% of the setup misses, left setup at
-179.4 ps with both corners loaded. A session of the slow corner alone on
that database read:

.. code-block:: text

   wns max -144.1
   tns max -69900.4

The worst paths there are a clock-gate enable in the return mux
(``u_return_mux.u_half0.skid_valid`` to ``u_half0.u_out_gate``, launched at
973.8 ps against the gate's clock at 635.1 ps), the request bus into
``u_slice0`` (launch register clocked at 921.6 ps, 110 ps after the
registers' median, then 570 ps of repeaters) and ``u_slice5``'s responses
into ``u_return_mux.u_pair2``. The hold passes after global routing
inserted 313 and 59 buffers and left -11.4 ps.

The first detailed route was stopped by the kernel at 20 GB (signal 9) in
its first iteration, while the slice's sign-off and a CI run shared the
machine; it was started again alone at 14 threads.

Detailed routing
----------------

The new grid puts an M7 strap every 7.2 um and so about 1.5 times as many via stacks
into the spine and the centre column, each with its M3 to M6 pads.
Detailed routing converged far more slowly than on the landed top, whose
route went 36,953 / 8,349 / 5,543 / 944 and reached 0 after 14 iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 50969.
   [INFO DRT-0199]   Number of violations = 16258.
   [INFO DRT-0199]   Number of violations = 13764.
   [INFO DRT-0199]   Number of violations = 6994.
   [INFO DRT-0199]   Number of violations = 5848.
   [INFO DRT-0199]   Number of violations = 5043.

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
   Metal Spacing        5    201      0    223      0    177      0     43      0    314      0
   Short                0   1205     55    483     10    636      6     45      1    113      0
   eolKeepOut           0    957      0    522      0    823      0    186      0     49      0

Each iteration took 15 to 27 minutes at 14 threads and 28 GB at its peak.
The route had not finished when this record was written, and the places of
the markers were not read, so the grid's share of them is not known. The
build has no GDS and no sign-off.

The landed top on the new views
-------------------------------

The layout of ``runs/2026-12-25-top-eco.rst`` was timed again with the new
slice views (``signoff run --only slack,clocks,electrical``). Through the
views it now reads close to what flat timing read before:

.. list-table::
   :header-rows: 1

   * - Figure
     - Views without wires
     - Views with wires
     - Flat timing, slices of 2026-12-25
     - Flat timing, slices of 2026-12-26
   * - setup at SS
     - -111.6 ps (939 endpoints)
     - -229.2 ps (2,783 endpoints, -231.3 ns)
     - -622.5 ps
     - -395.4 ps (-350.3 ns)
   * - hold SS / TT / FF
     - +17.0 / +9.1 / +2.5 ps
     - -45.6 / -75.1 / -92.3 ps
     - -32.0 ps at SS, -87.6 ps at FF
     - -32.5 ps at SS, -91.2 ps at FF
   * - slew pins over 0.32 ns at SS
     - 39
     - 152
     -
     -
   * - port-register skew at SS
     - 64.7 ps
     - 64.7 ps
     - 121.0 ps (both levels)
     - 121.0 ps (both levels)

The flat runs read the sign-off layouts of both levels
(``make flat-timing-slow-func flat-timing-fast-func port-skew-slow``, func
mode only). Through the views the worst hold path runs from
``u_base_west.out_data[177]`` into ``u_slice3/base_data[177]``, and in flat
timing from ``u_base_west.out_data[205]`` into ``u_slice3``'s
``base_line_data[205]`` (-91.2 ps), the same bus into the same slice. The new views give each slice input the capacitance of its wire
inside the slice (``req_be[0]`` 15.99 fF against 0.68 fF), which accounts
for the new slew misses. Flat setup still reads worse than the views, since
a slow slew at a slice input slows the slice's first cell, which the views
time at their own input slews.

Open
----

- Detailed routing of the rebuild, and its GDS, sign-off and own checks.
- Setup after global routing, -144.1 ps at SS with -69.9 ns in all: the
  flow repairs only the worst 5% of the misses before routing, and the
  routed ECO (``make top-eco``) repairs the rest.
- The grid's cost in routing: the markers' places are to be read before the
  grid is kept. The estimate in ``runs/2026-12-26-top-grid.rst`` also
  offers M7 at 10.8 um with the slices' centre straps and the 10 um mesh,
  which meets the single-point drop (1.42% / 1.57%) but not the spread one.
- The slices' pins come 23 to 68 ps late at FF, where the chains' wires are
  slower than the register tree, and the fast-corner hold pass after the
  tree needed 6,247 buffers.
