Top routing and sign-off, 2026-12-24
====================================

The top of the release run (``runs/2026-12-24-release-run.rst``, top RTL of
2bda1b9, built on the routed slice's views) was taken from global routing to
GDS and signed off. The slice it holds is the release slice (RTL of
334c60a). Every stage ran at ``NUM_CORES=8``.

Repair after global routing
---------------------------

At global route the top read -310.3 ps of setup at SS (TNS -61.16 ns). The
second worst path drove four western slice pins from one buffer, with a
slew of 1,211 ps at ``u_slice2/req_base[55]`` and 405 ps on the last wire,
since the flow's repair after global routing was skipped
(``SKIP_INCREMENTAL_REPAIR``) and the placement estimates missed the detour
over the slices on M7. The worst path, from ``u_slice5/breq_valid`` into the
fold multiplexer, carried five hold buffers (about 800 ps at SS), placed by
the fast-corner hold repair, which cannot see the slow corner's setup. Its
capture register sits on a tree leaf about 210 ps later than its neighbours
at FF (``clkbuf_leaf_101_clk_regs``, 287 ps on its input wire at SS), which
is what made the hold repair add them.

``flow/common/grt_repair.tcl`` now runs after global routing
(``POST_GLOBAL_ROUTE_TCL``): ``repair_design`` with the global routes'
parasitics (466 slew violations, 287 buffers in 386 nets, 84 cells resized),
then ``repair_timing -setup`` on the worst 5% of endpoints without buffer
removal, so that the hold buffers stay (26 buffers, 1,018 cells resized, 15
pin swaps), each followed by legalization and an incremental global route.
The step took 522 s.

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup SS
     - Setup TNS SS
     - Hold SS
     - Hold FF
     - Hold TNS FF
   * - without the repair
     - -310.3 ps
     - -61.16 ns
     - -138.0 ps
     - -152.7 ps
     - -6.71 ns
   * - with ``grt_repair.tcl``
     - -185.1 ps
     - -4.96 ns
     - -138.0 ps
     - -152.7 ps
     - -6.90 ns

Setup at FF is met in both. Hold is unchanged, since hold is not repaired
after global routing.

Detailed routing
----------------

Detailed routing of the repaired database (``DETAILED_ROUTE_END_ITERATION =
24``) took 2 h 59 min at 8 threads and 31.9 GB at its peak. The violations
after each iteration were 36,903, 7,984, 6,824, 1,251, 455, 281, 211, 111,
66, 50, 44, 44, 10, 10, 5, 3, 3, 6, 5, 5, 5, 2, 2, 2 and 2, so two
violations were left at the iteration limit.

Final report
------------

``make top-final`` first stopped in the flow's final report (``6_report``)
with ``PSM-0069``: VDD shapes and cells were unconnected in the 6 um pair
channel near x = 552 um, at the rows along the south and north die edges
(edge cells and fillers at y = 1.35, 392.85 and 393.39 um). Where a pair
channel meets the die's edge or the spine, the slices' halos leave row
pieces 1.728 um wide, which ``flow/spu_top/channels.tcl`` did not clear,
since it cleared only the channel beside the slices. The top's straps meet
most of these pieces through the M7 via stacks, but not those three.

``flow/spu_top/row_pieces.tcl`` now removes row pieces narrower than 3 um
(``MIN_ROW_PIECE_UM``). At the floorplan (``channels.tcl``) every such piece
goes, with its end caps and taps; on this run's tapcell database
(``2_3_floorplan_tapcell.odb``) it removed all 40 pieces in 8 stacks. On a routed database it runs ahead of the
final report (``PRE_FINAL_REPORT_TCL``, ``flow/spu_top/final_rows.tcl``) and
removes only stacks of adjacent pieces that hold no logic cell, with the
supply shapes inside them, since adjacent pieces share their rails. On this
run it removed 6 of the 40 pieces (24 end caps and decaps, 103 supply
shapes) and kept 34 in stacks that hold repair buffers. The supply check
then passed on both nets::

   row pieces: 40 under 3 um in 8 stacks, 6 removed with 24 cells and 103 supply shapes, 34 kept (stacks with logic cells)
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The final report took 11 min, and the GDS with the slices' layouts merged
followed (``runs/pictures/spu_top_routed.png``). The flow's own drop
analysis, fed over every M9 strap, read 2.28% on VDD and 2.77% on VSS.

Frozen slice
------------

A release clone of a02be97 built the frozen slice through global routing
(no overflow) while the top was routed. Its detailed route was held back,
since the slice's route (28 GB) and the top's (32 GB) do not fit in memory
together, and was not started in this session. At global route:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Setup TNS
     - Hold
     - Hold TNS
   * - SS
     - -49.1 ps
     - -11.75 ns
     - -35.1 ps
     - -0.53 ns
   * - FF
     - met
     - 0
     - -44.2 ps
     - -6.26 ns

The worst setup paths are inside ``u_slice_port`` (``map_written`` into
``long_record``, ``stage_valid`` into ``rsp_data``). The tree step placed
13,539 hold buffers for 15,008 endpoints and left hold unrepaired within its
margin.

Not run
-------

The top's GDS and sign-off, and the frozen slice's detailed routing and
sign-off.
