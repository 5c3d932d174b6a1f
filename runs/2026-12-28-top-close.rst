Closing patch of the top, 2026-12-27/28
=======================================

This run follows ``runs/2026-12-27-clock-pin-views.rst`` on the same RTL, the
same slice and the same routed top (``5_6_vt_swap.odb`` of that run). It adds
the stages ``5_7_close`` (a patch of the routed top, then every net routed
again from its global route) and ``5_8`` (setup swaps, then swaps of one
corner) to the chain (``make top-eco-close``, which ``make top-final`` runs),
and signs off the result. The slice is unchanged: its
sign-off of the previous run (SIGNOFF PASS, same GDS and RTL) stands in
``build/signoff/spu_slice`` for the top's ``levels`` check.

Misses taken on
---------------

From the top's sign-off of the previous run (``build/signoff/spu_top``,
``timing/*/*/sta.tsv`` and the reports beside them):

- Setup at SS, -65.3 ps: five endpoints behind ``u_slice7/rsp_valid`` and
  two behind ``u_slice5/rsp_valid``, whose nets run 121 and 79 um to their
  first buffer (28.1 and 19.5 fF). The slow view's arc of that output is
  535.2 ps at 1.44 fF and 3.2 ps more for each fF (``spu_slice_slow.lib``),
  so the wire cost about 90 ps. The other 44 endpoints are host inputs into
  ``u_page_distributor`` (-10.5 ps at worst), whose paths hold up to three
  HB4xp67 hold buffers of about 110 ps each at SS.
- Hold at FF, -8.2 ps at 57 endpoints: scan hops and inputs of ``u_slice6``
  from ``u_req_east`` (-7.1 ps). Shift mode adds only the AXI4-Lite inputs
  into ``u_control_regs`` (-25.8 ps at FF, -32.1 ps at SS).
- Slew at SS, 20 pins over 320 ps (worst ``place31419/A``, 355.6 ps).
- Port-register skew at SS, 51.2 ps against 47.2 ps: 32 registers on four
  clock nets (``clkbuf_leaf_52``, ``_53`` and ``_56`` of ``clk_regs``, and
  ``clkbuf_2_0__f`` of ``u_return_mux.u_host`` entry 1), all RVT already.

Patch (``flow/spu_top/eco_close.tcl``)
--------------------------------------

One session of SS and FF with the func SDC and the extraction of
``5_6_vt_swap.odb``; the control clocks' hold is left out (their latency
mixes the corners), and the shift mode's input hold comes from sessions of
one corner each (``shift_hold.tcl``, margin 10 ps):

- 8 chains of 14 BUFx2 stages on the AXI4-Lite inputs (``axil_wstrb[0]``,
  ``axil_wdata[0..3]``, ``axil_rready``, ``axil_wvalid``, ``axil_awvalid``),
  func setup through each 85.5 ps or more;
- the first buffer of five slice outputs with less than 20 ps of setup moved
  to the pin (``u_slice7/rsp_valid`` 121.5 um, ``u_slice5/rsp_valid``
  79.4 um, ``u_slice2/rsp_valid``, ``u_slice5/rsp_last``,
  ``u_slice5/stat_refetch``); the session's timing reads the moved nets'
  old extraction, so it shows no gain;
- 10 BUFx4f_R clock buffers in front of the 87 port registers more than
  44 ps early at SS, one for each clock net (listed by a session of SS alone,
  ``vt_swap.tcl`` with ``VT_SWAP_SKEW_FILE``);
- slew repair at a margin of 10%: 139 buffers on 143 nets;
- hold mends at FF: a BUFx2 in front of each endpoint under 5 ps with 60 ps
  of setup, 159, 42 and 4 in three rounds; worst hold in the session +5.3 ps.

373 cells new or moved, 675 nets touched (runs of the session on 2026-12-27
at 22:47 and 23:32 gave the same counts).

Routing
-------

- The top's ``config.mk`` exports ``ECO_ROUTE_MODE = full``, so the first
  sessions of this patch (and a trial that moved one buffer) removed
  every wire and routed the whole top again: 757,809 guides, 15,577
  violations at 40% of the first pass. They were stopped. The stage now sets
  ``ECO_ROUTE_MODE=incremental``.
- In incremental mode the patch session writes the database, the guides and
  the touched nets, and ``eco_patch_route.tcl`` routes in a session of its
  own in which only those nets have guides (14,275 guides; 65,498 nets keep
  their wires). A trial of the same kind on the slice (one buffer, two nets,
  4 threads, a scratch script not kept) read 594 violations after the first pass, counted as the pass
  went over the die (none by 20%, 247 by 30%, 521 by 80%).
- First router session: 10,611 violations after the first pass (15 min),
  889 after the second (17 min), then DRT-1231 on
  ``u_req_east.out_data[159]/SE`` (a scan-enable net that the patch did not
  touch). That pin is listed in ``flow/spu_top/close_route_pins.txt``, whose
  nets are routed with the touched ones.
- Second router session, that pin's net routed too: 10,609 violations after
  the first pass, 887 after the second, then DRT-1231 again in the third, on
  ``u_fold_mux.u_breq_half0.out_data[6]/SE`` (also a scan-enable net). The
  retry in the session removed that net's wires, read its guide and started
  the router again: 1,488 violations after its first pass and 1,483 after
  the second (M1 spacing 526, M2 spacing 825, M2 shorts 63, M3 shorts 10, the
  rest cut spacing and line ends), still 1,483 at 30% of the third. The
  count no longer fell. Likely cause, by reasoning and not shown: the wires
  beside the new cells belong to nets without guides, which the router does
  not move. The session was stopped.
  Both pins are listed in ``close_route_pins.txt``.
- Third router session: the nets of the 3,243 cells within 1 um of the 373
  changed ones get their guides too, with their wires kept
  (``ECO_ROUTE_NEIGHBOUR_UM = 1``; 5,860 nets with guides, 60,313 without).
  10,075 violations after the first pass, then 897, 799, 634, 633 and 633
  (M1 spacing 245, M2 spacing 382, M2 shorts 5, M3 spacing 1); the count
  held again and the session was stopped in its seventh pass. With the
  neighbours' nets free the count fell further than before, but what is left
  lies on M1 and M2, where cells' pins and the first vias are; where those
  marks stand and what holds them has not been looked at. The router writes
  no database or report until it ends, so none is kept.
- Fourth router session (2026-12-28, ``ECO_ROUTE_ALL = 1``, 11 threads): every
  signal wire destroyed (65,457 nets) and every net routed from its global
  route in ``5_7_close.guide`` (the incremental global route of the patch
  session, in which the untouched nets keep the routes of the original
  one). 33,698 violations after the first pass, then 4,928, 2,897, 216, 16,
  5, 5 and 0 in the eighth; 4,183 s of detailed routing, 27.4 GB at peak. The
  session then stopped in filler placement on DPL-0050 (no SLVT filler: the
  ECO filler list was the LVT and RVT one, while the top holds SLVT cells
  since its first swaps), and wrote nothing. The list now has all three
  flavours, both patch scripts check it before the router starts, and the
  routed database is written before fillers (``STEM_routed.odb``).
- Fifth router session, the same settings: the same counts pass by pass
  (33,698 after the first, 0 after the eighth), 4,098 s, 27.3 GB at peak,
  244,007 fillers;
  ``5_7_close.odb`` written. The stage is now in the chain (``make
  top-final`` runs ``make top-eco-close``).

Swaps (``5_8``)
---------------

- Setup swaps (``setup_swap.tcl``, one session of SS and FF with the
  session's own extraction, the control clocks left out): before them setup
  -91.9 ps at SS (TNS -0.420 ns) and hold +2.1 ps; 212 and then 7 cells one
  flavour faster (219, none kept back for hold); after them setup -72.5 ps
  at one endpoint, the enable of ``u_return_mux.u_pair3`` entry 0's clock
  gate: ``u_slice7/rsp_valid`` now drives 3.1 fF (565.7 ps after the
  slice's clock pin), the moved BUFx12f 45.3 fF to ten loads, and the
  AOI22x1 ``_39068_`` behind it takes 294.5 ps to a slew of 235 ps into six
  loads. No swap reaches it: AOI22x1 is the largest of its kind, and the
  gate needs 74.5 ps of setup.
- Swaps at SS (``vt_swap.tcl``): 2,058 port registers, mean arrival
  0.8220 ns, worst 44.0 ps from it (32 registers past 42 ps, on leaves
  of BUFx12 R that have no slower twin); no hold endpoint under 5 ps; no
  swap.
- Swaps at FF: 16 hold endpoints under 5 ps, three HB4xp67 hold buffers
  from L to R, 13 endpoints left under 5 ps.

GDS and sign-off
----------------

``make top-final``'s finish stages on ``5_8_vt_swap.odb`` (run by hand as
``do-finish`` and ``do-gds``, since the checkout is newer than the build
folder and make would have rebuilt both levels from synthesis; memory check
PASS). Picture: ``runs/pictures/spu_top_close.png``.

Sign-off (``make signoff-top``, signoff run of 2026-12-28, slice report of
``runs/2026-12-27-clock-pin-views.rst``):

The full run (``build/signoff/spu_top``, about 75 min, DRC ending at 3,781 s)
read ``SIGNOFF FAIL spu_top (not signed off): 26 passed; failed: slack,
clocks, electrical``: ``signoff/pending`` still held the rows of func hold at
FF and port-register skew, which now pass ("nothing fails under the pending
row"), and slew at TT and FF, which now fail, had no rows. With the rows
brought to this layout, a run of those three checks alone
(``signoff run --only slack,clocks,electrical --out
build/signoff/spu_top_rows``) read ``OPEN electrical`` (7 of 13), ``OPEN
slack`` (26 of 30) and ``PASS clocks`` (16 of 16). The other checks of the
full run passed: lock, size, structure, placement, crossings, design, grid,
equiv, bench, parasitics, macros, corners, coverage, rtl, gatesim, power
(355.60 mW with the slices), lvs, ir (1.28% on VDD, 1.67% on VSS), exceptions,
constrained, sdc, routing, mutants (30 of 30 and 17 of 20), drc (0 judged,
609,282 stock markers), levels and goals.

- Met now, and so removed from ``signoff/pending``: hold in func mode at FF
  (was -8.2 ps at 57 endpoints) and port-register skew at SS (was 51.2 ps
  against 47.2 ps).
- Setup at SS: -72.5 ps at 4 of 30,230 endpoints (TNS -0.073 ns, was
  -0.387 ns at 51). The worst is ``u_slice7/rsp_valid`` into the enable of
  ``u_return_mux.u_pair3`` entry 0's clock gate, as in the flow; the other
  three are host inputs into ``u_page_distributor`` at -0.2 ps or less.
- Hold in shift mode: -9.1 ps at SS (4 endpoints), -10.1 ps at TT (8),
  -13.1 ps at FF (10), all AXI4-Lite inputs (``axil_bready`` worst; was
  ``axil_wstrb[0]`` at -32.1 ps). The patch's shift-mode sessions had read
  these ports at +3.2 ps or more and put no chain on them: they read the
  SDC before the SPEF, so ``at_mean_arrival`` chose its reference register
  without the routed clock arrivals. With the SPEF read first
  (``SHIFT_HOLD_PARASITICS_FIRST = 1``, a trial session at FF on this layout)
  the session took sign-off's reference register
  (``u_return_mux.u_half0.head_copy[5]``) and read ``axil_bready`` at
  -13.1 ps, as sign-off does. The func-mode sessions of the flow read the SDC
  first too; their port budgets may take another reference register than
  sign-off's, which has not been measured.
- Slew: 22 pins over 320 ps at SS and TT, 21 at FF, in both modes (worst
  ``_39068_/B1`` at 532.3 ps at SS; was 20 pins at SS alone, worst
  355.6 ps). All are loads of four of the buffers that the patch moved to
  slice outputs (``place33579`` at ``u_slice7/rsp_valid``: ten loads at 528
  to 532 ps; ``place34178``, ``place34707``, ``place34151``: 350 to 410 ps).
  The patch's slew repair read those nets with their wires from before the
  move, and so did not see them.

Second closing patch (``5_9_close2``, not yet routed)
-----------------------------------------------------

``flow/spu_top/eco_close2.tcl`` (``make top-eco-close2``, outside the
chain) on ``5_8_vt_swap.odb`` with that layout's own extraction
(``5_8_vt_swap.spef``) and shift-mode lists read with the SPEF first:

- 7 chains of 16 BUFx2 stages on AXI4-Lite inputs (``axil_bready`` 3,
  ``axil_arvalid`` 3, ``axil_wvalid``, ``axil_wdata[3]``, ``axil_awvalid``,
  ``axil_wdata[1]``, ``axil_wstrb[0]`` 2 each), func setup through each
  29.1 ps or more;
- slew repair: 28 nets over the limit in the session, 26 buffers; the
  session then had no setup endpoint under 0 ps (from -72.5 ps);
- hold mends at FF: 9, 5 and 2 buffers; worst hold +5.0 ps.

58 cells new or moved, 100 nets touched. A first session of the same
patch with the lists read SDC first (0 chains) was set aside.

Its router session (every net from its global route, 11 threads, beside the
sign-off and the own checks): 33,872 violations after the first pass, then
4,821, 2,873, 167, 8, 8 and 0; 4,342 s, 27.5 GB at peak; ``5_9_close2.odb``
written. The setup swaps of ``5_10`` then read, in their session of SS and
FF with its own extraction, no setup endpoint under 0 ps and hold +3.0 ps
(control clocks left out); 6 cells one flavour faster. Swaps of one
corner: at SS 2,058 port registers with the worst 43.8 ps from the mean and
no hold endpoint under 5 ps, no swap; at FF 39 hold endpoints under 5 ps,
24 cells swapped, 15 left under 5 ps (``5_10_vt_swap.odb``). No GDS or
sign-off of this layout was made in this session.

Own checks on the sign-off layouts
----------------------------------

Top of this run, slice of ``runs/2026-12-27-clock-pin-views.rst``
(``build/checks``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``flat-timing-slow-func``
     - FAIL: setup -76.4 ps (TNS -4.27 ns, ``u_slice7``'s ``rsp_valid``
       register into ``u_return_mux.u_pair3`` entry 0's gate), hold +8.5 ps
   * - ``flat-timing-fast-func``
     - FAIL: setup +142.5 ps, hold -2.3 ps (TNS -0.019 ns,
       ``u_req_east.out_data[65]`` into ``u_slice6``)
   * - ``flat-timing-slow-shift``
     - PASS: setup +4,278.9 ps, hold +8.5 ps
   * - ``flat-timing-fast-shift``
     - FAIL: hold -2.3 ps, as in func mode
   * - ``port-skew-slow``
     - FAIL: 85.9 ps from the mean of 53,892 port registers (limit 47.2 ps);
       the top's own 2,004 lie within 60.8 ps of their mean
   * - ``port-skew-fast``
     - FAIL: 70.2 ps from the mean (top's own within 43.9 ps)
   * - ``slvt-share-top``
     - PASS: 0.10% of cells (60)
   * - ``ir-spread``
     - PASS: 0.997% on VDD, 1.115% on VSS (at most 2.2%)

``make scan-shift-top`` on this top's database: SCAN SHIFT PASS, 8 chains,
123,945 scan flops, 32,402 cycles. Not run on this layout:
``slice-utilization`` (the slice is unchanged).

CI dry run (clean clone, empty HOME, ``.ci/run``) on the tree of bb25a8a:
5 passed, 0 failed, 794 s.

Flat shift-mode timing does not show the AXI4-Lite hold misses that the
top's sign-off reads; the cause has not been looked at.

Fixes to the flow found on the way
----------------------------------

- ``vt_swap.tcl``'s hold walk reversed a path's pins, which come endpoint
  first, and so walked from the launch clock: with the stop at clock nets it
  found hardly a data cell (``5_6`` of the previous run swapped two wire
  buffers at FF). It now walks from the endpoint. A build from scratch at
  this commit can therefore make other hold swaps in ``5_6`` than the layout
  above, which was built at 2f0b4e7.
- A first patch session that swapped cells of failing setup paths one
  flavour faster walked the same wrong way and swapped clock buffers of the
  slices' feeds and the root; it was stopped before routing. Setup swaps now
  run after routing, in ``setup_swap.tcl``, walking from the endpoint.
