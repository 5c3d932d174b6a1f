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

Sign-off
--------

The sign-off command ran on the release top in parts, since two full runs
beside the frozen slice's detailed route were stopped by the machine's
memory limit (the command's own process held 12 GB): everything but DRC and
the function checks (``-j 6``, then ``-j 4``), LVS alone and DRC alone, each
with its own ``--out``. Before them, the top's sign-off configuration gained
what its first run asked for (5ba296c): the AXI4-Lite constant responses and
undecoded bits and the base line offset listed under ``[[allow]]``, the two
reset synchronizers as reset crossings, the slices' rewired scan inputs held
in the functional comparison, and ``ctl_clk_out`` as a generated clock in
shift mode (it had been held to a data budget there, -1.075 ns).

Passed: lock, size, design, structure, crossings, placement, grid, equiv,
rtl, macros, parasitics, corners, power (321.7 mW on the workload at TT, of
which the slices 288.7 mW), gatesim (22 of 22 runs on the top's netlist),
exceptions, constrained, sdc and LVS (the GDS's wires traced to the cells'
pins, the slices traced to their pins only). Not applicable: frozen,
rebuilt, antenna (the kit has no rules), faults. The bench, coverage and
mutants checks were left to CI.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, setup func
     - -97.0 ps at SS (623 of 29,776 endpoints, -13.75 ns), +125.2 ps at TT,
       +195.1 ps at FF; worst ``u_req_west.out_data[319]`` to
       ``u_slice2/req_data[31]``
   * - slack, hold func
     - -118.7 ps at SS, -125.8 ps at TT, -132.2 ps at FF (438 endpoints,
       -5.13 ns), worst ``u_slice5/scan_out[3]`` into
       ``slice_threshold[23]``'s scan input
   * - slack, pulse width
     - -117.9 ps at SS on ``u_fold_mux.u_breq_half1.open``
   * - slack, shift
     - setup +4,030.5 ps at SS; hold as in func
   * - electrical
     - 597 pins over the 0.32 ns slew limit at SS (7 of them clock pins),
       24 at TT, 16 at FF; worst ``clkbuf_leaf_101_clk_regs/A`` 0.538 ns
   * - clocks
     - port-register skew 52.2 ps against 47.2 ps at SS (6 of 1,692), clock
       slew 474.3 ps at TT; own-register skew 286.3 ps, insertion 952.1 ps
   * - ir
     - 6.17% on VDD and 4.90% on VSS against 2.2%, worst at ``u_slice5``
   * - routing
     - 2 M3 spacing violations (the two left by detailed routing)
   * - drc
     - 86,636 V6.S.1-2-3 markers (V6 cuts 34 nm apart in the M2 to M7 via
       stacks) on 576 of the die's 2,880 windows; 1 h 51 min
   * - levels
     - the slice's sign-off report of the release run says FAIL

Most of the timing misses share one cause. The last branch of the tree
across the sparse east spine (``clknet_4_11_0_clk_regs``) drove nine leaf
buffers and one register from a BUFx8 over 134 x 62 um, and since a register
hung on it, global routing took it as a leaf net and routed it on M2 and M3.
Its slew reached 0.54 ns, the registers under it were clocked about 210 ps
late, the fast-corner hold repair added long buffer chains into them, and
the register on the branch itself missed its pulse width. The solver reads
each slice as one current sink at one point, so the drop at ``u_slice5``
carries the whole slice's 39 mW at a single node; the figure was not
compared with a drop spread over the slice's M6 straps.

Fixes for the next build of the top, all in the flow:

- ``flow/spu_top/clock_split.tcl`` (from ``cts_post.tcl``) splits clock
  nets whose slew at placement exceeds 150 ps (100 ps where they reach a
  register or a slice) into groups of at most 120 um, each behind a BUFx12.
  On the release placement it added 5 buffers and took the worst clock slew
  at global route from 589.9 to 188.7 ps (no clock pin over 0.32 ns), the
  arrival spread at SS from 688-1,349 ps to 680-1,209 ps, hold at FF from
  -152.7 to -64.9 ps (TNS -6.90 to -7.91 ns) and left setup at SS at -181.0
  ps (TNS -7.23 ns against -4.96 ns, on paths that the change does not
  touch).
- ``flow/spu_top/pdn.tcl`` gives the M2 to M7 via stacks an 80 nm cut
  pitch (V6 cuts 48 nm apart).
- ``SLEW_MARGIN = 20`` for the top's repairs.

Own checks
----------

Flat timing (``make checks``, both levels' sign-off netlists and
parasitics in one sta session a corner) stopped first on the parasitics'
names: the sign-off layouts name them by the kit's corners (``SS.spef``),
and the check looked for ``slow.spef``; it now maps the corners. In shift
mode the slices' gated clock that the check adds after reading the
constraints was left ideal, which read hold at -1,062 ps; it is now
propagated.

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
