Frozen top: hold after global routing, routing and sign-off
===========================================================

The top on the frozen slice (RTL of cee2779 with the frozen slice's routed
views, ``runs/2026-12-24-frozen-slice.rst``) was taken on from its global
route database in the same clone.

Hold after global routing
-------------------------

At global route the top missed hold by 90.1 ps at FF and 136.1 ps at SS.
The misses lie on host ports, scan inputs and scan hops into registers on
gated branches and late leaves of the tree. At FF the registers' clock
arrivals spread from 440 to 640 ps, and most lie between 520 and 580 ps.
The tree step's hold repair runs at the fast corner alone, and with the fast
setup slack standing in for the slow corner's it left these paths alone
(setup margin of 300 ps). The flow's repair after global routing repairs no
hold, since with both corners loaded the control clock's latency mixes the
corners.

A new step, ``flow/common/hold_grt.tcl`` (``make top-grt``), repairs hold
after global routing with the global routes' parasitics, first at the slow
corner alone and then with both corners loaded and the control clocks
(``ctl_clk``, ``ctl_clk_out``) left out of the repair. A first try at the
fast corner alone put 43 delay cells into paths that the slow corner needs,
and setup at SS fell from -23.4 to -221.6 ps (``u_return_mux.u_half1``
ready into its skid register). That session was dropped.

.. list-table::
   :header-rows: 1

   * - Global route, functional constraints, one corner a session
     - Setup SS
     - Setup TNS SS
     - Hold SS
     - Hold FF
     - Hold TNS FF
   * - before the step
     - -23.4 ps
     - -2.63 ns
     - -136.1 ps
     - -90.1 ps
     - -16.37 ns
   * - fast corner alone (dropped)
     - -221.6 ps
     - -26.73 ns
     - -136.1 ps
     - not read
     - not read
   * - slow corner, then both corners (kept)
     - -25.3 ps
     - -2.94 ns
     - met
     - -29.7 ps
     - -1.77 ns

The slow session inserted 89 hold buffers, the two-corner session 1,764.
The misses left at FF run from the host request ports into the page
distributor's port registers (``host_req_data[123]`` into
``u_page_distributor.req_data[123]``, -29.7 ps), whose leaf arrives late,
and from ``scan_in[1]`` into a control register (-2.7 ps).

Detailed routing
----------------

Detailed routing started from this database at 12 threads (the release
top's took 3 hours at 8). It converged far more slowly than the release
top's and was stopped after iteration 8, 2 hours 58 minutes in, since it
could not end in the session:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - release top (8 threads)
     - 36,903
     - 7,984
     - 6,824
     - 1,251
     - 455
     - 281
     - 211
     - 111
     - 66
   * - frozen top (12 threads)
     - 54,611
     - 20,430
     - 16,859
     - 7,596
     - 5,515
     - 4,720
     - 3,999
     - 3,554
     - 2,996

An iteration took 17 to 21 minutes from the third on. The report after
iteration 5 places the violations along both edges of the spine, where it
meets the slice rows (3,440 between y = 160 and 170 um, 845 between 220 and
230 um), from x = 130 to 250 um, on M2 to M4 (3,856 of 4,720); 1,900 of them
involve VDD or VSS, 2,108 are shorts. The signal nets in them run to the
south slices' pins and to ``u_return_mux.u_pair0`` (``slice_fold_data[61]``,
``slice_rsp_tag[13]``), and the cells there stand edge to edge in the rows
next to the slices. The release top's report after its iteration 5 had its
281 violations in the same bands.

What was read and ruled out so far:

* The grid's M2 to M7 via stacks with the 80 nm cut pitch have the same
  metal footprint as the release top's default stacks (M3 0.498 x 0.028 um
  against 0.522 x 0.028 um at the same place), so the cut pitch did not
  widen the blockage.
* The slice abstracts of the two runs have the same 1,419 pins (940 on M3
  and 477 on M5 against 924 and 493).
* In the spine's edge bands from x = 120 to 260 um the frozen top has
  9,896 cells (2,117 hold buffers, 1,330 um2) against the release top's
  9,139 (1,023 hold buffers, 1,264 um2), 5% more cell area.
* Global routing reported no overflow (M4 at 40.6% at most).

The markers repeat along x with the M7 strap pitch. Between x = 130 and
290 um, 3,777 of 4,035 marker boxes lie 0.3 to 2.7 um past a strap pair's
origin (offset 2.0 um, pitch 10.8 um), that is over the grid's M2 to M7 via
stacks, which drop onto the rails in the rows next to the slices. The stacks'
metal is the same as before, but their cuts now stand 80 nm apart on every
cut layer (``VIA23_1_7_80_80`` with 7 cuts where the release top had
``VIA23_1_15_36_36`` with 15), while only V6 needs the wider pitch.

To test this, the grid of the held global-route database was built again
with ``-split_cuts {M6 0.08}`` in place of the cut pitch: pdngen then keeps
the default arrays from V2 to V5 (``VIA23_1_15_36_36`` as in the release
top) and splits V6 into single cuts 80 nm apart (48 nm of spacing against
the 45 nm that V6.S.1-2-3 needs). Global routing was run again (no
overflow) and detailed routing for two iterations, at 12 threads. These
are the steps of ``make top-regrid-trial`` (``flow/spu_top/regrid.tcl``),
and the split cuts are now the grid of ``flow/spu_top/pdn.tcl``:

.. list-table::
   :header-rows: 1

   * - Violations after iteration
     - 0
     - 1
   * - release top, default stacks
     - 36,903
     - 7,984
   * - frozen top, 80 nm cut pitch on every layer
     - 54,611
     - 20,430
   * - frozen top, V6 split at 80 nm
     - 39,722
     - 8,619

The trial follows the release top's count closely at both iterations. Of
its 8,619 violations after iteration 1, 1,461 still lie in the spine's edge
bands between x = 130 and 290 um, 958 of them over the stacks, so the stacks
may not be the whole cause. Whether it converges is known only from a full
route, which was not started in this session.

.. image:: pictures/spu_top_frozen_route_markers.png

Router markers after iteration 5 (black) on the global-route database: they
sit along both edges of the spine, over the west pair of slices and, fewer,
over the east pair.

Static drop at the top: feed points and slice currents
------------------------------------------------------

The release top's sign-off read 6.17% on VDD and 4.90% on VSS, worst at
``u_slice5``. Its voltage file has one row for each slice supply pin, and
its current file shows the whole current of a slice (51.5 mA at 0.7 V)
entering at the middle of each of its 17 M6 stripes and reaching the top's
grid through the two M7 straps beside that column. The top lands 14 M7
straps on those stripes, through 238 V6 vias per slice.

A check of the project's own, ``scripts/ir_spread.tcl`` (``make
ir-spread``, in ``make checks``), solves the same grid with each slice
removed and its current drawn at the vias by which the top's straps land on
its stripes, each via taking the share of the slice area nearest to it. It
reads the voltage, the layer resistances and every instance's power from
the sign-off run's own IR scripts, and the feed points from
``signoff/spu_top.sources.toml``. It refuses a sources file without VDD
points and a top without ``u_slice3`` (``make ir-spread-cases``).

The spread check also showed where the feed points were short. A bump site
between two of its rail's M9 straps (21.6 um apart) landed on neither, so 8
of 112 VDD and 7 of 98 VSS bumps were lost, two of them over ``u_slice5``,
and the VSS array started 50 um from the die's lower left corner.
``scripts/ir_sources.tcl`` now puts each bump on its rail's strap nearest to
its site and centres both arrays on the die, 14 x 8 bumps a rail at the
same 50 um pitch. The slices' own drop (0.88% and 0.93% in the frozen slice)
comes on top of these figures.

.. list-table::
   :header-rows: 1

   * - Release top, static drop VDD / VSS
     - Sign-off (one node a slice)
     - Spread check
   * - feed points of the release run
     - 6.17% / 4.90%
     - 2.688% / 3.263%
   * - each bump on its nearest strap
     - 3.84% / 4.04%
     - 1.800% / 2.798% (VSS worst at the lower left corner)
   * - and both arrays centred, 14 x 8 a rail
     - 4.44% / 4.44%
     - 1.998% / 2.467% (VSS worst at the upper left corner)

Flat timing in shift mode
-------------------------

In shift mode the test enables of the clock gates are held high. OpenSTA
then disables each gate's CLK to GCLK arc by the constant, so the gated
clocks of the flat session started at their gates with no latency (shift
hold read -1,062.1 ps at SS). ``scripts/flat_timing.tcl`` now sets the 924
gates' SE pins to don't care after the constraints are read, once it has
checked that each is held at 1, and refuses any gate whose GCLK arrival lies
before its CLK arrival. Four gated registers inside ``u_slice0`` and
``u_slice7`` arrive at the same time in both modes (995.7 ps at SS for
``u_slice0/u_slice_port.ready_old[0]``). A new bad input
(``tests/cases/checks/held_gate_enable.sdc``) is refused with "gated clock
at _57867_/GCLK leaves at 0.0 ps, before its clock pin at 61.0 ps". On the
release build:

.. list-table::
   :header-rows: 1

   * - Flat timing, release build
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func (unchanged)
     - -286.0 ps
     - -81.0 ps
     - +97.0 ps
     - -82.0 ps
   * - shift, before
     - +3,153.4 ps
     - -1,062.1 ps
     - +3,823.7 ps
     - -690.4 ps
   * - shift, now
     - +4,001.4 ps
     - -74.3 ps
     - +4,344.0 ps
     - -82.0 ps

The worst shift hold path at SS runs from ``scan_in[3]`` into
``u_control_regs.axil_rdata[0]``, whose gated clock arrives 94 ps after the
mean arrival that sets the input budget.

Not run
-------

The frozen top was not routed, so it has no final database, GDS, sign-off
run or flat timing. The figures of the top in ``runs/signoff.csv`` remain
the release top's.
