Closing patch of the top, routed incrementally, 2026-12-27/28
==============================================================

This run follows ``runs/2026-12-27-clock-pin-views.rst`` on the same RTL, the
same slice and the same routed top (``5_6_vt_swap.odb`` of that run). It adds
the stages ``5_7_close`` (a patch of the routed top whose nets alone are
routed again) and ``5_8`` (setup swaps, then swaps of one corner) to
``make top-eco``, and signs off the result. The slice is unchanged: its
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

Not run
-------

Setup swaps and swaps of one corner (``5_8``), the GDS, sign-off and the
own checks of the patched top: the route did not end clean in this session.
The top's sign-off figures in ``signoff/pending`` and the README are those of
the layout of ``runs/2026-12-27-clock-pin-views.rst``.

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
