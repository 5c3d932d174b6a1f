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

The variant's ``5_1_grt.odb`` and ``5_2_route.odb`` were copied into the
base flow folder, and the flow's steps from ``do-5_3_fillcell`` to
``do-gds`` finished the database there without a further ECO. The memory
check passed on its netlist and GDS.

Sign-off
--------

``signoff run signoff/spu_top.toml`` was run in three parts on the final
database, each with its own output folder: the layout, timing and logic
checks but ``gatesim``, ``equiv`` and ``rtl`` (``--record``), DRC alone, and
the function checks (below). ``gatesim``, ``equiv`` and ``rtl`` were not run
in the session, and the DRC run had finished 410 of its 2,880 windows when it
was stopped at the session's close, so no DRC verdict was reached on this
GDS. In those 410 windows the deck found no V6.S.1-2-3 item, where the
release top's run had found such items in each of the same windows (287 to
350 in each of the first 20).

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen top, split V6
     - Release top (``runs/2026-12-24-top-route.rst``)
   * - setup, func, SS
     - -92.7 ps (902 endpoints, -40.61 ns), ``u_return_mux.u_pair0.in_ready[1]``
       to ``skid_data[258]``
     - -97.0 ps (623 endpoints, -13.75 ns)
   * - hold, func, TT / FF
     - -0.6 / -8.6 ps (1 and 18 endpoints), met at SS
     - -125.8 / -132.2 ps
   * - hold, shift, SS / TT / FF
     - -49.2 / -32.6 / -28.0 ps, ``axil_awvalid`` to
       ``u_control_regs.aw_hit``
     - -118.7 / -125.8 / -132.2 ps
   * - slew over 0.32 ns, SS / TT / FF
     - 268 / 10 / 16 pins, worst 0.456 ns
     - 597 / 24 / 16 pins, worst 0.538 ns
   * - port-register skew, SS
     - 74.8 ps (463 of 1,690 over 47.2 ps)
     - 52.2 ps (6 of 1,692)
   * - clock slew, TT
     - 98.4 ps at ``slice_threshold[5]`` (7 pins over 60 ps)
     - 474.3 ps
   * - static drop, VDD / VSS
     - 37.3% at ``place23237`` (444.15, 230.85 um) / 3.77% at ``u_slice4``
     - 6.17% / 4.90% (old feed points)
   * - LVS
     - 3 shorts (VSS to two signal nets, two signal pairs)
     - pass
   * - crossings
     - fail, both reset synchronizers
     - pass
   * - routing
     - 51 rule violations with 4 shorts, no open
     - 2 M3 spacing
   * - power (TT, workload)
     - 347.0 mW (each slice at its own 39.19 mW)
     - 321.7 mW

Setup at TT and FF passes (+61.3 and +134.9 ps), as does hold at SS in
func (+13.5 ps). The run's verdict is FAIL on crossings, LVS and goals, with
routing, drop, slack, clocks, electrical and levels open. The goals check
errs because the bench figure that it reads was measured in the function
part, not in this one. The record row in ``runs/signoff.csv`` is this
run's.

The three LVS shorts are the router's unrepaired shorts among the 51
violations. The VDD drop of 37.3% stands at one cell in the spine near the
markers, which points to a supply shape cut off or joined through a thin
path there. It was not analysed further in the session.

The crossings check fails on both reset synchronizers
(``u_clock_reset.u_core_sync`` and ``u_ctl_sync``): the first stage feeds
``u_clock_reset.divide_q`` and ``ctl_rst`` besides its second stage. The
cause is in the RTL, not in the layout. Commit 516a438 gave ``sync_reset``
the output ``release_next = ~second_stage_n & first_stage_n``, which takes
the first stage's output into logic. The release top was built before that
commit and passed. The fix takes ``release_next`` from the second and a
third stage, which lengthens each synchronized reset by one cycle, and needs
a new synthesis of the top.

``scripts/timing_report.tcl`` now extracts the parasitics of a detailed
route at stage 5 (``5_route.odb``). On this database it read setup +45.1 ps
at SS and hold -97.8 ps at SS and -70.3 ps at FF (TNS -17.73 and
-40.19 ns), with capture registers such as ``slice_rst[7]`` clocked 178 ps
after their launch. Sign-off, on ``6_final.odb``, reads the opposite
tendency. The cause of the difference was not found in the session, so the
own report's figures are not used.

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
