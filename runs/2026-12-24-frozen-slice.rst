Frozen slice, routed and signed off, 2026-12-24
===============================================

A clean clone built the slice from the frozen RTL (slice RTL of a02be97; the
clone stood at cee2779, whose only RTL change since a02be97 is in
``clock_reset`` and ``sync_reset``, which the slice does not contain) to GDS,
and ran ``make signoff-slice`` on it. Global routing was taken over from the
earlier session of the same clone (``runs/2026-12-24-top-route.rst``): no
overflow, -49.1 ps of setup at SS. Every stage ran at ``NUM_CORES=8``, the
sign-off command at ``-j 8``.

Routing
-------

Detailed routing took 1 h 37 min and 29.3 GB at its peak and ended clean
after 8 iterations (24,557, 3,018, 1,797, 32, 4, 3, 3 and 0 violations). The
final report took 4 min. The layout is in
``runs/pictures/spu_slice_frozen_routed.png``.

Sign-off
--------

``SIGNOFF FAIL spu_slice``: 22 checks passed; ``ir``, ``electrical``,
``gatesim`` and ``clocks`` failed, ``size`` and ``slack`` were open. The last
two failures are pending rows that nothing fails under any more: the
gate-level runs now pass from every start, seed2 included, with the control
clock divider of 516a438, and the clock check passes (port-register skew
37.6 ps, clock slew 59.4 ps). Both rows are closed. Figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release slice (334c60a)
     - Frozen slice (a02be97)
   * - Setup, func, SS / TT / FF
     - -186.1 / -25.2 ps / met
     - -62.8 ps / +71.0 ps / +120.2 ps
   * - Setup TNS at SS
     - -12.54 ns (869 endpoints)
     - -7.69 ns (579 endpoints)
   * - Hold, SS / TT / FF
     - -53.1 / -52.6 / -63.1 ps
     - -29.3 / -34.7 / -41.8 ps
   * - Hold endpoints at FF
     - 1,421
     - 1,058 (-7.02 ns in all)
   * - Shift setup at SS
     - +3,437.9 ps
     - +3,613.8 ps
   * - Port-register skew, clock slew
     - 56.0 ps, 61.9 ps (misses)
     - 37.6 ps, 59.4 ps
   * - Clock insertion at SS
     - not taken from that run
     - 355.7 ps (skew 66.1 ps)
   * - Cells after synthesis (buffers and ties aside)
     - 71,402
     - 72,148 (66,549)
   * - Utilization
     - 63.4%
     - 63.4%
   * - Power on the workload (TT)
     - 36.08 mW
     - 39.19 mW (macros 22.44, clock 6.84)
   * - Static drop, VDD / VSS
     - 0.71% / 0.76%
     - 0.88% / 0.93% (miss, 0.8% allowed)
   * - Slew over 0.32 ns at SS
     - 0 pins
     - 3 pins, worst 0.3205 ns
   * - DRC, LVS, routing
     - pass
     - pass (0 judged markers; 20,520 stock markers in rules that stock
       blocks break too)

The worst setup path runs from ``u_slice_port.stage_valid[6]`` to
``u_slice_port.rsp_data[157]``. The worst hold paths at FF end at a delta
macro's write data, where the memory's clock pin sits on a register leaf.
The drop is worst at ``clkbuf_leaf_126_clk_regs`` (141.3, 46.2 um), with the
grid fed over all its M6 straps. It rose with the power (3.1 mW more than on
the release slice); the local cause at that leaf was not analyzed. No routed
hold ECO was run.

Top on the frozen slice, to global routing
------------------------------------------

The same clone then built the top (RTL of cee2779, flow of 3ce3a2c) on the
frozen slice's routed views, with the fixes that the release top's sign-off
called for (``runs/2026-12-24-top-route.rst``): the clock split after the
tree, the 80 nm cut pitch in the grid's via stacks and the 20% slew margin.
Synthesis gave 37,833 cells. The floorplan removed 38 narrow row pieces.
The clock split added 4 buffers, and the fast-corner hold repair after the
tree inserted 10,372 hold buffers and left -71.4 ps. Global routing with the
project's repair took 35 min and ended without overflow (M4 at 40.6% at
most). Timing at global route, one corner a session:

.. list-table::
   :header-rows: 1

   * - Global route
     - Setup SS
     - Setup TNS SS
     - Hold SS
     - Hold FF
     - Hold TNS FF
   * - release top (release slice)
     - -185.1 ps
     - -4.96 ns
     - -138.0 ps
     - -152.7 ps
     - -6.90 ns
   * - this top (frozen slice)
     - -23.4 ps
     - -2.63 ns
     - -136.1 ps
     - -90.1 ps
     - -16.37 ns

Setup at FF is met. The worst setup paths run from the request and base
stages into the slices' pins (``u_req_west`` into ``u_slice0``). The worst
hold paths at both corners leave out the two reset inputs (held by a
maximum delay) and come from the host ports into the page distributor's
port registers, whose tree leaf arrives about 128 ps after the mean that
sets the input budget at FF (647.8 against 519.5 ps). Hold is not repaired
after the tree's repair session, so these go into detailed routing as they
stand. Detailed routing (about 3 hours at 8 threads) was not started, since
it would not end within the session.

Misses and what was not run
---------------------------

Setup at SS, hold at every corner, static drop and three slews remain as
pending rows (``spu_slice:slack``, ``spu_slice:ir``, ``spu_slice:electrical``)
and the size row stands (``spu_slice:size``). The top on this slice stops at
global routing, so no flat timing or top-level sign-off reads it yet.
