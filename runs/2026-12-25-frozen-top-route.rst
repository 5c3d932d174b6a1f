Frozen top: detailed route with split V6 cuts, GDS and sign-off
===============================================================

The top on the frozen slice (``runs/2026-12-24-frozen-top.rst``) was routed
in detail on the grid whose M2 to M7 via stacks have V6 split into single
cuts 80 nm apart (``flow/spu_top/pdn.tcl``). The database is the held global
route of that record with the grid built again and routed globally again
(``make top-regrid-trial``, flow variant ``v6split``), so placement, tree
and hold buffers are those of the frozen top. All runs were made in one
clone at 12 router threads.

Detailed route
--------------

The full route (24 iterations) converged like the release top's up to
iteration 5 and then stalled near 40 violations, with each iteration taking
13 to 17 minutes, most of it in a single worker while the other threads
were idle:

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
     - 9
     - 10
   * - frozen top, V6 split
     - 39,722
     - 8,619
     - 6,482
     - 854
     - 182
     - 51
     - 43
     - 42
     - 41
     - 41
     - 40
   * - minutes
     - 22
     - 28
     - 19
     - 11
     - 5
     - 2
     - 17
     - 17
     - 16
     - 17
     - 13
   * - release top
     - 36,903
     - 7,984
     - 6,824
     - 1,251
     - 455
     - 281
     - 211
     - 111
     - 66
     - 50
     - 44
   * - frozen top, old stacks
     - 54,611
     - 20,430
     - 16,859
     - 7,596
     - 5,515
     - 4,720
     - 3,999
     - 3,554
     - 2,996
     - stopped
     -

At that rate the remaining 13 iterations would have taken over three hours,
so the run was stopped after iteration 10 and the route was run again from
the same database with ``DETAILED_ROUTE_END_ITERATION = 5``, which repeats
the first six iterations exactly at the same thread count.

The second run (``5_2_route.log`` of the variant, 1 h 44 min, 26.7 GB at
the peak) read the same counts and ended with 51 violations. All but four
lie on supply shapes, and 40 are M3 spacing between a VSS shape and a
signal wire. Most stand along the spine's lower edge (y from 155 to 186 um)
at x spaced by the M7 strap pitch of 10.8 um, over the grid's M2 to M7 via
stacks, as the old stacks' 2,996 did:

.. list-table::
   :header-rows: 1

   * - Violation (``5_route_drc.rpt``)
     - Count
   * - M3 spacing, supply against signal
     - 40
   * - M5 and M6 spacing, supply against signal
     - 5
   * - short (M2, M3, M5)
     - 4
   * - V4 cut spacing, M5 end of line
     - 2

The database was then finished without a further ECO (fill cells, density
fill, final report and GDS in the base flow folder; the memory check
passed).

Timing after detailed routing
-----------------------------

``scripts/timing_report.tcl`` now extracts the parasitics of a detailed
route at stage 5 (``5_route.odb``), with the platform's rules as sign-off
does. One corner a session, functional constraints:

.. list-table::
   :header-rows: 1

   * - Frozen top
     - Setup SS
     - Hold SS
     - Hold TNS SS
     - Hold FF
     - Hold TNS FF
   * - global route, held (``runs/2026-12-24-frozen-top.rst``)
     - -25.3 ps
     - met
     - 0
     - -29.7 ps
     - -1.77 ns
   * - detailed route, extracted (``timing_route_func_*.log``)
     - +45.1 ps
     - -97.8 ps
     - -17.73 ns
     - -70.3 ps
     - -40.19 ns

Setup is met at SS once the wires are extracted. Hold is not. The worst
paths are scan hops and short register-to-register paths whose capture
register is clocked late by the routed tree: at SS
``u_return_mux.u_half1.skid_data[214]`` (clock at 453.0 ps) into the scan
input of ``slice_rst[7]`` (631.0 ps), and at both corners
``u_fold_mux.u_fold_half0.out_data[154]`` into
``u_fold_mux.u_fold_port.out_data[154]`` (280.4 and 397.5 ps at FF). The
global route's estimates did not show these arrivals. A routed hold ECO on
the top would meet the problem that the slice's ECO met
(``runs/2026-12-25-slice-eco.rst``): the router takes every net with a
guide as unrouted.

Picture
-------

``runs/pictures/spu_top_frozen_routed.png`` (``scripts/layout_dump.tcl``,
``scripts/drc_markers.py`` with the 51 markers, ``scripts/layout_picture.py``).

Function checks
---------------

``signoff run signoff/spu_top.toml --only bench,coverage,mutants`` on the
frozen RTL (checkout aed1f4a) passed: every bench test, 99.83% of lines and
99.80% of branches covered, 30 of 30 mutants and 17 of 20 control mutants
caught.
