Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``runs/2026-12-23-trial-synthesis.rst``
     - ``spu_slice``
     - first full RTL
     - detailed placement
     - -487.9 ps
     - -1,942.5 ns
     - met before the tree
     - not routed
     - not run
     - 10,208 um2 of cells, 74,035 cells
   * - same, second placement
     - ``spu_slice``
     - slice of 17:37
     - detailed placement
     - -521.0 ps
     - -1,837.6 ns
     - met before the tree
     - not routed
     - not run
     - 72,708 cells
   * - ``runs/2026-12-23-placement.rst``
     - ``spu_slice``
     - 3db2362
     - detailed placement
     - -134.5 ps
     - -341.8 ns
     - -4.2 ps at FF before the tree
     - not routed
     - not run
     - 10,235 um2 of cells, 72,861 cells
   * - ``runs/2026-12-23-placement.rst``
     - ``spu_top``
     - 3db2362
     - detailed placement
     - -583.5 ps
     - -37.3 ns
     - met before the tree
     - not routed
     - not run
     - 36,929 cells, core 687.5 x 387.5 um
   * - ``runs/2026-12-23-top-timing.rst``
     - ``spu_top``
     - 3e443f9
     - detailed placement
     - +13.3 ps
     - 0
     - met before the tree
     - not routed
     - not run
     - 37,112 cells
   * - ``runs/2026-12-23-slice-throughput.rst``
     - ``spu_slice``
     - b0a9290
     - detailed placement
     - -60.2 ps
     - -39.9 ns
     - -5.5 ps at FF before the tree
     - not routed
     - not run
     - 71,911 cells
   * - ``runs/2026-12-23-first-full-pass.rst``
     - ``spu_slice``
     - slice of a19ebed, flow of 6b3b26a
     - GDS, full sign-off
     - -193.7 ps (sign-off, SS)
     - -448.4 ns
     - -66.1 ps at FF
     - none
     - 0 judged (20,481 stock-rule markers)
     - 11,942 um2 of cells, 72,856 cells
   * - ``runs/2026-12-23-first-full-pass.rst``
     - ``spu_top``
     - 3e443f9
     - clock tree; global routing stopped
     - -582.5 ps (flow, scan free)
     - not read
     - -512.5 ps (mixed corners)
     - 16,084 markers at the pin fields
     - not run
     - 37,112 cells
   * - ``runs/2026-12-24-top-pins-and-tree.rst``
     - ``spu_top``
     - 3b626bd to 2bda1b9
     - global routing
     - -125.9 ps (tree, SS)
     - -3.24 ns
     - -93.4 ps at FF after fast-corner repair
     - none (60 um column)
     - not run
     - 37,112 cells
   * - ``runs/2026-12-24-release-run.rst``
     - ``spu_slice``
     - slice of 334c60a
     - GDS, full sign-off, recorded
     - -186.1 ps (sign-off, SS)
     - -12.54 ns
     - -63.1 ps at FF
     - none
     - 0 judged (20,471 stock-rule markers)
     - 12,383 um2 of cells, 71,402 cells
   * - ``runs/2026-12-24-release-run.rst``
     - ``spu_top``
     - 2bda1b9
     - global routing on clock-tree views; detailed routing stopped
     - -443.9 ps (global route, SS, routed views)
     - -502.8 ns
     - -278.4 ps at SS
     - none
     - not run
     - 38,036 cells
   * - ``runs/2026-12-24-slice-timing.rst``
     - ``spu_slice``
     - slicetime branch, merged as 0eb636f
     - clock tree
     - -33.0 ps placed, -20.2 ps after the tree (SS)
     - -2.6 ns placed
     - -41.4 ps at SS after the tree
     - not routed
     - not run
     - 72,153 cells
   * - ``runs/2026-12-24-placement-frozen-rtl.rst``
     - both
     - 0eb636f
     - detailed placement (``make all``)
     - slice -33.0 ps, top -38.1 ps (SS)
     - -2.58 ns, -10.68 ns
     - placement only
     - not routed
     - not run
     - 72,153 and 38,036 cells
   * - ``runs/2026-12-24-top-route.rst``
     - ``spu_top``
     - 2bda1b9 (slice of 334c60a)
     - GDS and sign-off
     - -97.0 ps at SS
     - -13.75 ns
     - -132.2 ps at FF
     - 0
     - 86,636 V6 spacing markers, 2 routing violations, LVS pass
     - 38,036 cells after synthesis
   * - ``runs/2026-12-24-frozen-slice.rst``
     - ``spu_slice``
     - a02be97 (frozen)
     - GDS and sign-off
     - -62.8 ps at SS
     - -7.69 ns
     - -41.8 ps at FF
     - 0
     - pass, LVS pass
     - 72,148 cells after synthesis, 63.4% utilization
   * - ``runs/2026-12-24-frozen-slice.rst``
     - ``spu_top``
     - cee2779 (frozen slice)
     - global routing
     - -23.4 ps at SS
     - -2.63 ns
     - -90.1 ps at FF (-136.1 ps at SS)
     - 0
     - not run
     - 37,833 cells after synthesis
   * - ``runs/2026-12-24-frozen-top.rst``
     - ``spu_top``
     - cee2779 (frozen slice)
     - global routing with hold repair; detailed route stopped unconverged
     - -25.3 ps at SS
     - -2.94 ns
     - -29.7 ps at FF (met at SS)
     - 0 (2,996 detailed-route violations after iteration 8, stopped)
     - not run
     - 37,833 cells after synthesis, 1,853 hold buffers added
   * - same, grid trial (``make top-regrid-trial``)
     - ``spu_top``
     - cee2779 (frozen slice)
     - V6 split into single cuts; two detailed-route iterations
     - not read
     - not read
     - not read
     - 0 (8,619 detailed-route violations after iteration 1)
     - not run
     - as above
   * - ``runs/2026-12-25-frozen-top-route.rst``
     - ``spu_top``
     - cee2779 (frozen slice)
     - split-V6 grid, detailed route to iteration 5, GDS and sign-off
       without DRC
     - -92.7 ps at SS
     - -40.61 ns
     - -8.6 ps at FF (func), -49.2 ps at SS (shift)
     - 0 (51 detailed-route violations, 3 LVS shorts)
     - not judged (410 of 2,880 windows run)
     - 37,833 cells after synthesis
   * - ``runs/2026-12-25-top-rebuild.rst``
     - ``spu_top``
     - 0f36f66 (frozen slice)
     - reset synchronizer's third register, two-cut supply stacks, 1.9 um
       slice halo; routed to GDS, sign-off without DRC
     - -169.5 ps at SS
     - -23.35 ns
     - -23.7 ps at FF (func and shift)
     - 0 (0 detailed-route violations after 10 iterations, LVS pass)
     - not judged (73 of 2,880 windows run)
     - 38,064 cells after synthesis
   * - ``runs/2026-12-25-slice-eco-full.rst``
     - ``spu_slice``
     - a02be97 (frozen)
     - routed hold ECO with a full detailed route, not finished to GDS
     - -93.1 ps at SS (ECO session)
     - -19.36 ns
     - +3.4 ps at FF (ECO session)
     - 0 (0 detailed-route violations after 8 iterations)
     - not run
     - 3,432 hold buffers added
   * - ``runs/2026-12-25-slice-eco.rst``
     - ``spu_slice``
     - a02be97 (frozen)
     - routed hold ECO, not completed
     - -62.8 ps at SS before
     - not read
     - 1,525 hold buffers placed, not routed
     - 0
     - not run
     - as the frozen slice
   * - ``runs/2026-12-25-slice-eco-full.rst``, finish and sign-off
     - ``spu_slice``
     - a02be97 (frozen)
     - GDS, views, full sign-off (OPEN)
     - -104.6 ps at SS
     - -25.18 ns
     - met at every corner (+4.7 ps at FF)
     - 0
     - 0 judged (20,991 stock markers)
     - utilization 64.7% in sign-off
   * - ``runs/2026-12-26-slice-input-budget.rst``
     - ``spu_slice``
     - a02be97 (frozen)
     - routed setup and hold ECO with a 25 ps input hold budget, full
       reroute, GDS, views with parasitics, full sign-off (OPEN)
     - -4.0 ps at SS
     - -0.005 ns
     - met at every corner in both modes (+3.4 ps at FF)
     - 0 (0 detailed-route violations after 7 iterations)
     - 0 judged (20,844 stock markers)
     - utilization 64.6% in sign-off; 2,948 hold buffers added
   * - ``runs/2026-12-25-top-eco.rst``
     - ``spu_top``
     - 0f36f66
     - routed ECO, full reroute, GDS, sign-off (drc in its own run)
     - -111.6 ps at SS
     - -23.00 ns
     - met in func; -0.9 ps at FF in shift
     - 0 (0 detailed-route violations after 17 iterations)
     - 0 judged on 584 of 2,920 windows
     - 1,608 cells new, moved or resized
   * - ``runs/2026-12-25-top-eco-clocks.rst``, first trial
     - ``spu_top``
     - 0f36f66
     - routed ECO with the clock step and the slew limit on every pin, full
       reroute, GDS, sign-off (drc stopped unfinished)
     - -175.6 ps at SS
     - -80.4 ns
     - -77.8 ps at FF (340 endpoints)
     - 0 (0 detailed-route violations after 7 iterations)
     - not judged
     - 8,925 cells new, moved or resized; not landed
   * - ``runs/2026-12-25-top-eco-clocks.rst``, second trial
     - ``spu_top``
     - 0f36f66
     - routed ECO with the clock step (splits first), full reroute, GDS,
       sign-off
     - -130.5 ps at SS
     - -33.87 ns
     - -21.8 ps at FF (34 endpoints)
     - 0 (0 detailed-route violations after 15 iterations)
     - not judged
     - 1,870 cells new, moved or resized; not landed
   * - ``runs/2026-12-26-top-rebuild.rst``, landed top on the new views
     - ``spu_top``
     - 0f36f66
     - the ECO'd top of 2026-12-25 timed on the slice views with wires
       (sign-off slack, clocks, electrical)
     - -229.2 ps at SS
     - -231.3 ns
     - -92.3 ps at FF (230 endpoints)
     - 0 (unchanged layout)
     - not run
     - 152 slew pins at SS
   * - ``runs/2026-12-26-top-rebuild.rst``
     - ``spu_top``
     - 0f36f66
     - rebuilt with the slice clock feeds, the new grid and the slew limit;
       detailed routing unfinished (5,043 violations after 6 iterations)
     - -144.1 ps at SS (global routes)
     - -69.9 ns
     - -11.4 ps (global routes, both corners)
     - 0 in global routing
     - not run
     - 38,072 cells after synthesis
   * - ``runs/2026-12-26-slice-rebuild.rst``
     - ``spu_slice``
     - a02be97 (frozen)
     - rebuilt from synthesis (one ABC round, port buffers at their pins,
       M5 pairs every 3.6 um), routed ECO, full reroute, swap session, GDS,
       views, full sign-off (SIGNOFF PASS)
     - +14.3 ps at SS
     - 0 ns
     - met at every corner in both modes (+3.1 ps at FF)
     - 0 (0 detailed-route violations after the reroute)
     - 0 judged (26,487 stock markers)
     - 69,060 cells after synthesis; utilization 64.4% in sign-off;
       drop 0.491%
   * - ``runs/2026-12-26-top-on-rebuilt-slice.rst``, tree-step views
     - ``spu_top``
     - 0f36f66
     - global routing on the rebuilt slice's tree-step views
     - -79.1 ps at SS (global routes)
     - -33.2 ns
     - -4.8 ps at FF (global routes)
     - 0 in global routing
     - not run
     - 37,387 cells after synthesis; 8,794 hold buffers
   * - ``runs/2026-12-26-top-on-rebuilt-slice.rst``, routed views
     - ``spu_top``
     - 0f36f66
     - global routing on the rebuilt slice's routed views, with the
       clock split of ``runs/2026-12-26-top-clock-pins.rst``
     - -128.7 ps at SS (global routes)
     - -91.5 ns
     - -7.5 ps at FF (global routes)
     - 0 in global routing
     - not run
     - 7,833 hold buffers
   * - ``runs/2026-12-26-top-on-rebuilt-slice.rst``, signed-off slice
     - ``spu_top``
     - 0f36f66
     - global routing on the signed-off slice's views with the clock
       balance of ``runs/2026-12-26-top-clock-balance.rst``; hold passes
       stopped unfinished
     - -73.8 ps at SS (global routes, before the hold passes)
     - -18.6 ns
     - not read
     - 0 in global routing
     - not run
     - die 718.146 x 393.930 um
   * - ``runs/2026-12-26-top-routed-on-rebuilt-slice.rst``
     - ``spu_top``
     - e30d310
     - GDS and sign-off around the signed-off slice (hold pass with pin
       buffers, detailed route at 11 threads, 543 threshold-voltage swaps)
     - -72.8 ps at SS (sign-off, func)
     - -8.38 ns
     - -0.54 ps at FF (func), -92.7 ps at SS (shift)
     - 0 in global routing
     - 2 shorts left by detailed routing; 2 judged markers (M4.AUX.3 at the
       M4 short) on 576 of 2,880 windows
     - die 718.146 x 393.930 um
   * - ``runs/2026-12-26-top-patch-eco.rst``
     - ``spu_top``
     - e30d310
     - patch of the routed top: shorts, slice clock feeds, shift-hold
       chains, slew and sizing; incremental routing stopped (DRT-1231), full
       route stopped in its second pass
     - -41.7 ps at SS (patch session, extracted parasitics)
     - -4.72 ns
     - +5.00 ps (patch session, func)
     - 0 in global routing
     - not run
     - die 718.146 x 393.930 um
   * - ``runs/2026-12-26-restructured-top-eco.rst``
     - ``spu_top``
     - restructured merge stages (``runs/2026-12-26-return-mux-rtl.rst``)
     - routed, swap ECO, patch with a full route, second swap, GDS,
       sign-off (SIGNOFF OPEN: slack, clocks, electrical; a first run failed
       levels before the slice was signed off again)
     - -96.1 ps at SS (sign-off, func)
     - -0.375 ns
     - -18.8 ps at FF (func and shift)
     - 0 in global routing
     - 0 routing violations; DRC and LVS pass on 576 of 2,880 windows
     - die 718.146 x 393.930 um
   * - ``runs/2026-12-27-empty-store-layout.rst``
     - ``spu_slice``
     - ``slice_port`` length bound (b92bcfa)
     - rebuilt from synthesis on a new machine, routed ECO, full reroute,
       swap session, GDS, views, full sign-off (SIGNOFF FAIL: hold and
       port-register skew, now listed as pending)
     - +15.8 ps at SS
     - 0 ns
     - -0.99 ps at SS in func mode (1 endpoint), met elsewhere
     - 0 (0 detailed-route violations after the reroute)
     - 0 judged (26,784 stock markers)
     - die 160.650 x 160.650 um, 12,543 um2 of cells
   * - same
     - ``spu_top``
     - same, AXI4-Lite ports against ``ctl_clk_out``
     - global route on the slice's clock-tree views, then again from
       synthesis on its final views
     - -52.1 ps at SS (global route, final views; -31.1 ps on the
       clock-tree views)
     - -0.361 ns
     - met at SS and FF (global route)
     - 0
     - not run
     - die 718.794 x 393.930 um
   * - ``runs/2026-12-27-clock-pin-views.rst``
     - ``spu_slice``
     - same
     - views without a clock driver; swaps in a session of SS alone
       (2 clock leaves, 2 input buffers to RVT), GDS, views, full sign-off
       (SIGNOFF PASS)
     - +15.8 ps at SS
     - 0 ns
     - +2.5 ps at SS, +3.6 ps at FF in func mode
     - 0
     - 0 judged (26,784 stock markers)
     - die 160.650 x 160.650 um, 12,543 um2 of cells
   * - same
     - ``spu_top``
     - same
     - rebuilt from synthesis on those views, routed (no violation), swap
       ECO, swaps of one corner, GDS, sign-off (SIGNOFF OPEN: slack, clocks,
       electrical under their pending rows)
     - -65.3 ps at SS (51 endpoints)
     - -0.387 ns
     - -8.2 ps at FF (57 endpoints), -32.1 ps at SS in shift mode
     - 0 (0 detailed-route violations)
     - 0 judged (613,787 stock markers)
     - die 718.794 x 393.930 um
   * - ``runs/2026-12-28-top-close.rst``
     - ``spu_top``
     - same
     - closing patch of the swapped top (373 cells new or moved, 675 nets),
       every net routed again from its global route (no violation), setup
       swaps, swaps of one corner, GDS, sign-off (SIGNOFF OPEN: slack and
       electrical under their pending rows); a second patch's session, not
       routed
     - -72.5 ps at SS (4 endpoints)
     - -0.073 ns
     - -13.1 ps at FF in shift mode (10 endpoints); func hold met
     - 0 (0 detailed-route violations)
     - 0 judged (609,282 stock markers)
     - die 718.794 x 393.930 um
   * - ``runs/2026-12-28-top-close2.rst``
     - ``spu_top``
     - same
     - second closing patch (58 cells, 100 nets) routed again from its
       global route, swaps (5_10), GDS, full sign-off (SIGNOFF FAIL: shift
       hold at FF and empty pending rows); shift-mode swaps at FF (5_11, 11
       cells), GDS, slack, clocks, electrical, LVS and power run on it
     - +0.47 ps at SS
     - 0
     - 5_10: -1.8 ps at FF in shift mode (8 endpoints); 5_11: +3.03 ps at FF
     - 0 (0 detailed-route violations)
     - 5_10: 0 judged; 5_11: not run
     - die 718.794 x 393.930 um
   * - ``runs/2026-12-28-clean-rebuild.rst``
     - ``spu_slice``
     - 35ff96a
     - ``make signoff`` from an empty build folder: GDS, views, full
       sign-off (SIGNOFF PASS, 28 checks, the recorded figures unchanged)
     - +15.77 ps at SS
     - 0
     - +2.51 ps
     - none
     - 0 judged (26,784 stock markers)
     - 557,372 um of wire, 69,113 cells after synthesis
   * - ``runs/2026-12-28-clean-rebuild.rst``
     - ``spu_top``
     - 35ff96a
     - same run, on that slice's views: global routing and its hold
       sessions; detailed routing stopped in its third iteration (36,478
       and 5,142 violations after the first two) with the session
     - -1.95 ps (SS session after the hold trim)
     - not read
     - +14.94 ps at SS, +9.29 ps at SS and FF (control clocks left out)
     - none
     - not run
     - 34,652 cells after synthesis
   * - ``runs/2026-12-29-clean-rebuild-top.rst``
     - ``spu_top``
     - c387779
     - the same build continued: detailed route (8 iterations to 0
       violations), swaps (5_5, 5_6), closing patch routed again (0
       violations), swaps (5_8), second closing patch; its route stopped
       with the session
     - -28.94 ps at SS (5_8 session)
     - -0.068 ns (5_8 SS session)
     - -24.14 ps at FF (5_8 FF session, ``threshold_half``)
     - none
     - not run
     - 1,985,153 um of wire after the first patch

Function runs: ``runs/2026-12-23-rtl-bench.rst`` (bench on the RTL),
``runs/2026-12-23-ordering-models.rst`` (Murphi models) and
``runs/2026-12-23-coverage.rst`` (coverage). Clock-tree trials:
``runs/2026-12-23-clock-trees.rst``.
