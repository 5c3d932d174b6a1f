Top rebuilt on the frozen slice, 2026-12-25
===========================================

The frozen top (``runs/2026-12-25-frozen-top-route.rst``) failed sign-off's
``crossings`` on both reset synchronizers, stopped detailed routing at 40 to
51 markers beside the supply stacks, and read 37.3% of VDD drop on one
spine rail. This run rebuilt the top from synthesis with three changes, in a
clone at 348123e (``build/`` under ``/var/cache``), on the frozen slice's
views, GDS and sign-off report:

- ``rtl/sync_reset.sv``: a third register holds the synchronized reset, so
  that ``release_next`` comes from the second stage and the first stage
  feeds the second alone (review F11). The resets now assert and release one
  ``clk`` edge later, and ``doc/interface.rst`` and the benches follow.
- ``flow/spu_top/pdn.tcl``: the stacks from the M7 straps to the rails are
  two cuts wide (``-max_columns 2``). Each stack's M3 to M6 pads had spanned
  the strap's 0.544 um, one every 0.54 um, which closed the M3 tracks under
  every strap where the slices' M3 pins leave the spine's edges.
- ``flow/spu_top/pdn.tcl``: the slice grid's halo is 1.9 um instead of 2.0.
  The spine's top rail (y 230.85) lies 2.012 um below the upper slices, so
  its stack pads fell into the halo, and it was fed only from the centre
  column.

The shift-mode hold pass tried with it was taken out (below).

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - synthesis
     - 38,064 cells (37,825 on the frozen top; ABC's mapping moved with
       the two new registers)
     - 26 s
   * - global route
     - no overflow; M3 capacity 2,708,301 (frozen 2,516,140), M5
       2,028,905 (1,888,724)
     - 21 min
   * - hold, slow corner
     - 67 buffers; setup -37.4 ps, hold +15.4 ps at SS
     - not logged
   * - hold, both corners
     - 1,783 buffers; hold -19.7 ps left
     - not logged
   * - detailed route, 12 threads
     - 36,953 / 8,349 / 5,543 / 944 / 434 / 127 / 49 / 6 / 5 / 5 / 0
       violations, 26.0 GB
     - 1 h 34 min
   * - finish
     - GDS, memory check passes
     - 8 min

The frozen top's route had gone 39,722 / 8,619 / 6,482 / 854 / 182 / 51 and
then stalled near 40.

A third hold pass in the shift mode, at the slow corner, was meant to mend
the frozen top's -49.2 ps on the AXI4-Lite inputs. Its session read output
hold of -823.8 ps (``pc_fold_data[7]``) and 7,838 failing endpoints, because
``gated_clk`` (``-combinational`` on every gate's output) was timed without
the tree's latency up to the gates (49.7 ps of network delay at the launching
register). It was stopped after 531 buffers, and the route started from the
two-corner result.

Sign-off
--------

``signoff run signoff/spu_top.toml`` in three parts, each with its own
``--out``: every check but ``drc``, ``gatesim``, ``equiv``, ``rtl`` and
``mutants`` (``--record``, 16 passed); ``gatesim``, ``equiv`` and ``rtl``
(3 passed); ``drc`` (stopped). ``mutants`` ran on the same RTL in a function
run (lock, design, bench, coverage, mutants: 5 passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen top
     - Rebuilt top
   * - func setup SS / TT / FF
     - -92.7 / +61.3 / +134.9 ps
     - -169.5 / +40.4 / +135.6 ps
   * - func setup TNS SS
     - -40.61 ns (902 endpoints)
     - -23.35 ns (965 endpoints)
   * - func hold SS / TT / FF
     - +13.5 / -0.6 / -8.6 ps
     - +12.9 / +4.1 / -23.7 ps (81 endpoints)
   * - shift hold SS / TT / FF
     - -49.2 / -32.6 / -28.0 ps
     - -1.2 / -0.2 / -23.7 ps
   * - shift setup SS
     - +4,079 ps
     - +3,988 ps
   * - routing violations
     - 51
     - 0
   * - LVS
     - 3 shorts
     - pass
   * - crossings
     - fail (both reset synchronizers)
     - pass
   * - IR drop VDD / VSS
     - 37.3% / 3.77%
     - 3.98% / 3.77% (at u_slice4)
   * - slew over 0.32 ns at SS
     - 268 pins, worst 0.456 ns
     - 108 pins, worst 0.380 ns
   * - port-register skew SS
     - 74.8 ps (463 registers)
     - 57.4 ps (2 registers)
   * - clock-pin slew TT
     - 98.4 ps (7 pins)
     - 123.8 ps (23 pins)
   * - power, TT, workload
     - 347.0 mW
     - 346.9 mW
   * - gatesim, equiv, rtl
     - not run
     - pass

Setup at SS is worse. The worst path runs from ``host_req_valid`` to
``u_page_distributor.host_req_ready`` through ``hold40122`` and
``hold40217`` (0.27 ns together), which the two-corner hold pass put on the
port path. In that session setup read -315 ps with both corners loaded, so
its setup guard did not hold back buffers on paths that the slow corner
needs.

The drop is the slices' feed. Without the slices' current (a first sign-off
run in a folder that lacked the slice's report, so that each slice drew
0 mW), the spine alone read 2.31% on VDD at the centre column's top row and
2.73% on VSS on the spine's top rows under the clock leaf buffers. With the
slices' 39.19 mW each, joined at the middle column of their stripes, both
rails read their worst at ``u_slice4``, as on the frozen top.

DRC
---

The DRC run was stopped after 73 of the 2,880 windows, at about one
thread-minute a window, so the GDS has no verdict. In those windows the deck
marked M5.AUX.3 ("M5 may not bend") 10,292 times in 65 windows, at the
supply stacks. The GDS held there an M5 box of 120 x 46 nm across the
82 x 54 nm pad of the stack, which the database does not have. It came from
the slice: the top's two-cut stack via and one of the slice's vias are both
named ``VIA45_1_2_58_58``, KLayout names both cells ``VIA_VIA45_1_2_58_58``,
and the merge joined them, so the top's cell took the slice's wider M5 box.
No other via cell of the top was built twice; the frozen top's GDS had no
such cell.

The slice's hand-off GDS now names its via cells ``spu_slice_VIA_*``
(``scripts/gds_cell_prefix.py`` in ``slice-final-views``). With a renamed
copy of the frozen slice's GDS the top's GDS was merged again from the same
``6_final.def``. The deck on a 20 x 20 um clip at (525, 166) um then found no
M5.AUX.3 marker, against 592 (536 away from the clip's edges) on the same
clip of the first GDS, and the same counts of every other rule. That clip
check is a diagnosis, not sign-off's DRC, which has not run on the new GDS.
Sign-off's ``lvs`` and ``macros`` pass on it (``--only lvs,macros``).

The frozen top's 410 windows held none of these but 111,646 markers of
M6.S.2 in 394 windows, which that record did not report and whose cause was
not read. Both rules lie outside the stock set that sign-off passes over.

Own checks
----------

``make -k checks`` on this run's sign-off layouts, with the frozen slice's:

.. list-table::
   :header-rows: 1

   * - Check
     - Release top
     - Rebuilt top
   * - flat setup, func, SS
     - -286.0 ps
     - -304.5 ps (TNS -424.5 ns)
   * - flat hold, func, SS / FF
     - -81.0 / -82.0 ps
     - -44.7 / -108.6 ps
   * - flat hold, shift, SS / FF
     - -74.3 / -82.0 ps
     - -44.7 / -108.6 ps
   * - port registers from the mean, SS
     - 110.9 ps
     - 113.8 ps (limit 47.2 ps)
   * - own drop spread VDD / VSS
     - 1.998% / 2.467%
     - 2.487% / 3.006%
   * - SLVT share, top / slice
     - 0% / 0%
     - 0% / 0%
   * - slice utilization
     - 61.0%
     - 61.0% (same slice)

The worst flat hold runs from ``slice_rst[3]`` into ``u_slice3/reset``:
the top's register is clocked at 522.7 ps and the slice's at 724.0 ps at
FF, while the slice's fast view gives its ``rst`` pin a hold constraint of
104 to 112 ps. The slices' mean arrivals lie up to 120 ps apart (0.879 ns
for ``u_slice6`` and 0.999 ns for ``u_slice7`` at SS). The spread check's
worst points are the spine's own (``input183`` on VDD,
``clkbuf_leaf_84_clk_regs`` on VSS): the two-cut stacks raised the spine's
drop where the clock leaf buffers sit.

Not run or not finished
-----------------------

- DRC (stopped, above).
- ``make signoff``, the rebuild of both levels from a clean checkout.
- The slice's sign-off again on the current RTL, which ``levels`` asks for
  since ``rtl/sync_reset.sv`` changed.
