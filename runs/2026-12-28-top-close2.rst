Second closing patch of the top and shift-mode swaps, 2026-12-28
================================================================

This run follows ``runs/2026-12-28-top-close.rst`` on the same RTL, the same
slice (its sign-off of ``runs/2026-12-27-clock-pin-views.rst``, SIGNOFF PASS,
serves the top's ``levels`` check) and the routed top ``5_8_vt_swap.odb`` of
that run. ``make top-final`` now runs ``make top-eco-close2``: the second
closing patch (``5_9_close2``), its swaps (``5_10``) and the shift-mode
swaps at FF (``5_11``). The patch, its routing and ``5_10`` are described in
``runs/2026-12-28-top-close.rst`` (section "Second closing patch").

GDS of 5_10 and its sign-off
----------------------------

Finish stages on ``5_10_vt_swap.odb`` (``do-finish``, ``do-gds``, run by
hand since the checkout is newer than the build folder; memory check PASS).
``make signoff-top`` (signoff run of 2026-12-28, about 62 min, DRC ending at
3,660 s): ``SIGNOFF FAIL spu_top (not signed off): 27 passed; failed: slack,
electrical``. Every item of slack and electrical passed except:

- ``hold/shift/FF``: -1.8 ps at 8 of 30,228 endpoints (TNS -0.008 ns), all
  AXI4-Lite inputs into ``u_control_regs`` (``axil_rready`` into
  ``axil_arready`` worst; reference register
  ``u_page_distributor.req_data[140]``);
- the pending rows of setup at SS, shift hold at SS and TT and slew at every
  corner, under which nothing failed any more ("remove the row").

Figures of that run: setup +0.47 ps at SS (host inputs into
``u_page_distributor``), func hold +3.03 ps at FF, +14.7 ps at TT, +21.9 ps
at SS; shift hold +9.85 ps at SS and +4.27 ps at TT; no pin over the slew
limit at any corner; DRC 0 judged, LVS, IR (1.67% at worst), power (355.6 mW), mutants and
the rest pass. The report is kept outside the project in the build cache.

Shift-mode swaps at FF (``5_11``)
---------------------------------

The eight misses have no wire to spare for a chain without another full
route (about 70 min), so the last stage swaps flavours in place
(``flow/common/vt_swap.tcl`` with ``VT_SWAP_SDC``, one session of FF with
the shift SDC alone and the routed wires read ahead of it, as sign-off
reads them; the session read ``u_page_distributor.req_data[140]`` as the
reference register and -1.80 ps, the figures of sign-off):

- data rounds (endpoints under 3 ps): ``_45872_``, ``_45927_`` (AO32x1),
  ``_41704_`` (OA211x2), ``_41864_`` (OR4x1), ``_45815_`` (AND5x1), LVT to
  RVT;
- capture-clock rounds for the paths whose cells are all RVT
  (``axil_rready``, ``axil_wdata[2]``): ``clkbuf_1_1__f_net925_regs``,
  ``clkbuf_1_0__f_net925_regs``, ``clkbuf_0_net925_regs``,
  ``clkbuf_regs_1_ctl_clk``, ``delaybuf_1_ctl_clk``, ``delaybuf_0_ctl_clk``,
  LVT to SLVT (the register branch of the control clock after its gate);
- 11 cells in all; worst shift hold at FF in the session +3.03 ps
  (``u_slice6/req_data[21]``), the AXI4-Lite endpoints +3.2 ps or more.

Check sessions with the list applied to ``5_10_vt_swap.odb``
(``VT_SWAP_APPLY``, SPEF read ahead of the SDC), worst slack before and
after the swaps:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup (ps)
     - Hold (ps)
   * - func SS
     - 0.47, 0.47
     - 21.95, 21.95
   * - func TT
     - 119.17, 119.17
     - 14.72, 14.72
   * - func FF
     - 181.88, 181.88
     - 3.03, 3.03
   * - shift SS
     - 4,329.00, 4,329.01
     - 9.85, 14.63
   * - shift TT
     - 4,495.18, 4,495.18
     - 4.27, 10.25

Bad input of that check (``make vt-swap-check-case``): two cells of the
worst func hold path at FF (``hold46110``, ``_35883_``) one flavour faster
read hold +3.03 ps before and -9.21 ps after, and the session stopped with
its error.

GDS of 5_11 and its sign-off
----------------------------

Finish stages on ``5_11_shift_fast.odb`` (memory check PASS). A full
sign-off takes about 62 min, which did not fit before this session's
landing, so only the checks that the swaps can change were run:

- ``signoff run --only slack,clocks,electrical,lvs,power --record``
  (``build/signoff/spu_top``): slack and electrical failed only on the
  pending rows that the first sign-off above had already shown to be empty
  (the run read ``signoff/pending`` before they were removed): hold in shift
  mode at FF is now met; clocks, LVS and power (355.61 mW) pass. Figures:
  setup +0.47 ps, hold +3.03 ps.
- With the rows removed, ``signoff run --only slack,clocks,electrical``
  (``build/signoff/spu_top_rows``): PASS slack (30 of 30 items), PASS
  electrical (13 of 13), PASS clocks (16 of 16).

Not run on this GDS: DRC, routing, IR drop, the function checks and the
rest of the full set. The swaps keep every wire and footprint (each swap
checks its nets' wires) and change only cell flavours, so those checks read
the same geometry as on 5_10 except the cells' threshold-voltage layers;
that is reasoning, not a run, and the full sign-off of this GDS stays open.

Own checks not run on this layout: flat timing, port skew, ir-spread, scan
shift and SLVT share (the 11 swaps add 6 SLVT cells to the 61 of 5_10);
their figures in ``signoff/pending`` and the README are those of
``runs/2026-12-28-top-close.rst``. The layout picture was not redrawn.

CI dry run (clean clone, empty HOME, ``.ci/run``) on the tree of 007981e:
5 passed, 0 failed, 819 s; the landing head after it changes only the
docs, the run table and ``signoff/pending``'s texts and one free row.
