Top routed around the rebuilt slice, 2026-12-26
===============================================

The top of ``runs/2026-12-26-top-on-rebuilt-slice.rst`` (signed-off slice's
routed views, clock balance of ``runs/2026-12-26-top-clock-balance.rst``,
die 718.146 x 393.930 um, RTL of e30d310) was taken from global routing to
GDS and run through the whole sign-off, the first top routed around the
slice that passes sign-off on its own.

Hold after global routing
-------------------------

The two-corner hold pass (``flow/common/hold_grt.tcl``) had taken two
buffers a pass, about 40 s each, on the slices' ``base_data`` inputs at
-37.8 ps, and had not ended after 25 minutes (TNS -4.56 ns at pass 30).
The pass now first buffers the pin of each hold endpoint that keeps 60 ps
of setup slack at SS (``HOLD_GRT_MEND_SETUP``, a BUFx2 at the pin, 1 um
outside the slice where the pin is a slice's), in up to three rounds, and
then lets ``repair_timing`` make ten repairs a pass. ``insert_buffer``
stopped with a floating-point exception in the legalizer until a
``detailed_placement`` had set up its grid.

.. list-table::
   :header-rows: 1

   * - Two-corner hold pass
     - Result
   * - pin buffers, rounds 1 to 3
     - 1,046, 255 and 131 of 1,327, 550 and 429 hold endpoints
   * - ``repair_timing -hold``, ten repairs a pass
     - 341 endpoints, -19.1 ps to +15.0 ps, 338 buffers, 39 s
   * - after, global routes' parasitics, one corner a session
     - setup -73.8 ps at SS (1,098 endpoints), hold -5.2 ps at FF
       (3 endpoints)

Detailed route and ECO
----------------------

Detailed routing at 11 threads took 2 h 36 min at up to 27.5 GB. The
violations fell from 39,527 after the first pass to 12 after the 13th and
to 2 from the 16th to the 24th and last. In the fifth pass 1,130 of the
1,235 markers lay between 280 and 320 um in x and 160 and 180 um in y, just
north of ``u_slice1``'s pins, where the pin buffers of the hold pass stand
in a row. The two that remain are shorts to VDD at (296.1, 164.4) um on M4
(``net31147``) and (296.1, 165.0) um on M3 (``hold_grt_mend_net_137347977``).

The ECO is a threshold-voltage swap on the routed database
(``make top-eco``: ``flow/common/eco.tcl`` in swap mode, then
``eco_swap.tcl``). The session loads SS, TT and FF, leaves the control
clocks out of both setup and hold (their latency mixes the corners), and
now skips pin swaps, which change connections. The resizer also proposed
66 swaps to a wider cell, which the session takes back. 543 cells went from
RVT to LVT in place, with every wire kept; the session's TNS at SS fell
from -32.2 ns to -12.1 ns, and its worst path stayed
``u_slice7/fold_valid`` into the ``u_fold_pair3`` clock gate (-72.8 ps).

Sign-off
--------

``signoff run signoff/spu_top.toml -j 14 --record`` (``build/signoff/spu_top``),
with the bump points regenerated from this layout (``make top-ir-sources``)
and the slice's sign-off of ``runs/2026-12-26-slice-rebuild.rst`` under
``build/signoff/spu_slice``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, func
     - setup -72.8 ps at SS (602 of 29,776 endpoints, -8.38 ns), worst
       ``u_slice7/fold_valid`` into ``u_fold_mux.u_fold_pair3.u_out_gate``;
       output setup -31.1 ps (``host_rsp_data[128]``); hold -0.54 ps at FF
       (one endpoint, ``u_req_centre.out_data[551]``)
   * - slack, shift
     - hold -92.7 / -74.4 / -64.9 ps at SS / TT / FF (20 to 26 endpoints),
       ``axil_awaddr[2]`` into ``u_control_regs.aw_hit``
   * - electrical
     - slew over 0.32 ns on 30 pins at SS and one at TT and FF, worst
       ``_48750_/B1`` at 0.4362 ns
   * - clocks
     - port-register skew 57.1 ps at SS against 47.2 ps (309 of 1,691 port
       registers, worst ``u_fold_mux.base_in_valid`` at 0.7149 ns against a
       mean of 0.772 ns); the other clock items pass
   * - ir
     - 1.28% on VDD and 1.49% on VSS against 2.2%, at the 336 bump points a
       rail; passes (the run failed the item only because ``spu_top:ir``
       still stood in ``signoff/pending``)
   * - routing
     - the router's two shorts
   * - lvs
     - one short, VDD to ``hold_grt_mend_net_137347977`` and ``net31147``
   * - drc
     - two M4.AUX.3 markers (``M4 may not bend``) at (296.04, 164.42) and
       (296.15, 164.42) um, on the M4 short; 576 of the die's 2,880
       windows, 2,908 s into the run
   * - power
     - 349.63 mW at TT on the workload, each slice at its own 39.21 mW
   * - levels, equiv, rtl, gatesim, bench, coverage, mutants, grid,
       macros, parasitics, corners, crossings, exceptions, constrained,
       sdc, structure, placement, size, goals
     - pass (37,379 cells in the size check)

The run ended ``SIGNOFF FAIL spu_top (not signed off): 22 passed; failed:
routing, ir, drc, lvs; open: slack, clocks, electrical``. Every failure but
ir comes from the spot of the two shorts.

Own checks
----------

On the sign-off layouts of both levels (``make flat-timing port-skew-slow
port-skew-fast slvt-share-top reset-x-netlist scan-shift-top``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func
     - setup -128.6 ps at SS (TNS -68.5 ns), +147.5 ps at FF; hold
       -31.9 ps at SS, -23.4 ps at FF (TNS -1.13 ns)
   * - flat timing, shift
     - setup +4,095 ps at SS; hold -68.5 ps at SS, -33.7 ps at FF
   * - port-register insertion, SS
     - 137.0 ps from the mean against 47.2 ps: the slices' mean arrivals
       run from 717.5 ps (``u_slice6``) to 878.1 ps (``u_slice7``), each
       slice spreading about 54 ps, and the top's own port registers from
       714.9 to 789.1 ps
   * - port-register insertion, FF
     - 127.9 ps from the mean against 47.2 ps (arrivals 424.4 to 624.2 ps)
   * - SLVT share
     - 0.00% (61,894 cells, 19,091 LVT)
   * - four-state reset on the netlists
     - pass, 13 control outputs known
   * - scan shift
     - pass, 8 chains

Sign-off's slack reads each slice through its Liberty view, so the top's
tree balances the slices' clock pins against that view. Flat timing shows
the slices' clocks arriving up to 160 ps apart, which sign-off's clocks
check, counting only the top's own registers, does not see.

Open
----

- The pin buffers of the hold pass stand in rows 1 um from the slices' pin
  edges. They need a spread or an offset, and the two shorts a reroute.
- The worst setup paths are the ones that the merge stage restructure on
  branch ``retmux`` removes at placement; that top has not yet routed
  globally.
- Hold in shift mode on the register interface's inputs is not repaired by
  the flow, which repairs hold in func mode only.
- The slices' clock pins need balancing against the flat arrivals.
