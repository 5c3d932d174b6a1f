Top routed ECO on the ECO'd slice, 2026-12-25
=============================================

The rebuilt top (``runs/2026-12-25-top-rebuild.rst``) read setup -169.5 ps
at SS in sign-off, on host inputs through hold buffers that the two-corner
hold pass after global routing had placed (``hold40122``, BUFx2, and
``hold40217``, HB4xp67: 275 ps at SS, where FF needed about 13 ps more than
the path had without them), and hold -23.7 ps at FF. Of the 965 setup
misses at SS, 169 ran through such buffers; the rest are ready and select
paths of the return and fold muxes (``host_rsp_ready`` into 525 registers
of ``u_return_mux.u_host``, -44.9 ps; ``u_return_mux`` internal, -103.5 ps)
and paths into the slices. The delay derates (5% each way) on the top's
0.9 ns of clock insertion take about 90 ps of each port path's window at SS.

This run repairs the routed top in place (``make top-eco``, then a target
of its own for the route, with
``flow/common/eco.tcl`` and the settings in ``flow/spu_top/config.mk``), in
the rebuilt top's clone (``build/`` under ``/var/cache``), on the ECO'd
slice (``runs/2026-12-25-slice-eco-full.rst``): its views, its GDS with
renamed via cells, and its sign-off report.

ECO sessions
------------

The sessions read ``5_route.odb``, which equalled ``5_3_fillcell.odb``
byte for byte; the chain's ``make top-eco`` now reads the latter, so that a
second run starts from the same database.

Both sessions read the extracted routing (estimates from placement for the
nets that the repairs change). The first loads SS, TT and FF; the control
clocks' hold paths are left out of it, since a divided clock's latency mixes
the corners when several are loaded.

.. list-table::
   :header-rows: 1

   * - Step (first session, all corners)
     - Result
   * - before, on the ECO'd slice's views
     - setup -140.4 ps at SS (``u_slice0/req_base[245]``: the new slow view's
       input setup constraints are up to 138 ps larger), TNS -17.86 ns; hold
       -22.4 ps at FF
   * - trim: hold buffers on the worst path of each setup miss become BUFx2
     - 51 buffers; TNS -13.12 ns
   * - ``repair_design``, slew margin 20%
     - 990 slew misses: 532 buffers, 231 cells resized
   * - ``repair_timing -setup``, margin 10 ps, worst 5% of endpoints
     - setup -34.5 ps at SS (``u_return_mux.u_host.out_data[231]``), TNS
       -6.54 ns; 11 buffers removed, 10 inserted, 302 cells resized (251 by
       threshold voltage)
   * - ``repair_timing -hold``, margin 8 ps, setup guarded
     - 597 hold misses found, 2 buffers (the guard held most of them)
   * - buffers at the pin for hold endpoints with 50 ps of setup slack
     - 142, then 29; 74 endpoints stay under 8 ps
   * - after the first session
     - setup -34.5 ps at SS, TNS -7.07 ns; hold -9.55 ps at FF, TNS
       -0.18 ns; 1,608 cells new, moved or resized

The second session, at FF alone, repairs only the control clocks' hold
paths, with 300 ps of fast-corner setup kept as the slow corner's stand-in:
4 buffers, then 5 pin buffers in each of three rounds; the scan input
``u_control_regs.axil_rdata[10]/SI`` stays at -28.85 ps (a scan-shift path
that sign-off's func mode does not time). It then routes the database
globally afresh (no overflow; 45 s) and removes every signal wire (62,278
nets), keeping the guides.

Inside an incremental global route, the trim's ``remove_buffers`` stopped
with GRT-0703 (no routing segment at a pin), ``replace_cell`` left the
parasitics inconsistent (EST-0104), and ``repair_timing`` stopped with
GRT-0703 on nets into the slices; the sessions therefore repair outside it
(``ECO_GLOBAL_ROUTE = full``) and swap the trimmed masters before any
repair.

Detailed route
--------------

``make top-eco-route`` (``flow/common/eco_route.tcl``, 12 threads; now the
last step of ``make top-eco``): 34,563 /
6,740 / 4,459 / 756 / 360 / 227 / 140 / 105 / 68 / 21 / 21 / 6 / 5 / 5 / 2 /
2 / 0 violations in about 2 h, at up to 23.4 GB. The last iterations worked
on two spots where the slices' fold data pins leave the spine's edges
(522, 168 um and 500, 228 um). The route session's own timing, with all
three corners loaded, read setup -111.6 ps at SS into ``u_slice0/req_be[0]``.

Two faults on the way to GDS
----------------------------

- The finish was first started as ``make -o top-route top-final``. The
  flow's ``finish`` target found ``flow/spu_top/config.mk`` newer than the
  synthesis results (the ECO settings had been added to it) and rebuilt
  from synthesis; it was stopped in the tree step. The routed and ECO'd
  databases were untouched, but ``1_2_yosys.v`` and the stages up to the
  tree are now those of the rerun. Sign-off counts 38,064 cells in the
  rerun's netlist, as it did in the rebuild's (Yosys's own count is
  38,072), and the netlist equals, byte for byte, the one that CI's clone
  synthesized from the same commit; the rebuild's own netlist is no longer
  on disk to compare. Sign-off's size and equiv read the rerun's netlist. The finish then ran as
  ``do-finish do-gds`` on the ECO'd ``5_route.odb``.
- The ECO's pin buffers were named after the stem (``5_4_eco1_hold_N``),
  which Verilog does not allow: the first sign-off run stopped in gatesim
  and power (Yosys: syntax error in the final netlist). ``eco.tcl`` now
  names them ``eco_STEM_hold_N``, and ``flow/common/eco_names.tcl`` renamed
  the 186 cells and 186 nets in ``5_route.odb`` and ``5_4_eco.odb`` to those
  names before the finish ran again.

The layout picture is ``runs/pictures/spu_top_s9_eco.png``
(``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py`` on
``6_final.odb``).

Sign-off
--------

``signoff run signoff/spu_top.toml -j 8 --record`` with every check but
drc, bench, coverage and mutants (28 min; ``build/signoff/spu_top``), and
drc in a run of its own (``-j 7``, ``build/signoff/spu_top_drc``). The
function checks (bench, coverage, mutants) are unchanged since the RTL is;
goals therefore had no bench figures to read and said ERROR, which is a
fault of the partial run, not of the design.

.. list-table::
   :header-rows: 1

   * - spu_top
     - SS
     - TT
     - FF
   * - func setup
     - -111.6 ps (939 endpoints, -23.00 ns)
     - +77.8 ps
     - +141.8 ps
   * - func hold
     - +17.0 ps
     - +9.1 ps
     - +2.5 ps
   * - shift setup
     - +3,986.5 ps
     - +4,251.1 ps
     - +4,397.9 ps
   * - shift hold
     - +2.2 ps
     - +2.8 ps
     - -0.9 ps (1 endpoint, ``axil_awvalid`` to ``u_control_regs.aw_hit``)
   * - slew over 0.32 ns
     - 39 pins (worst ``_32627_/A``, 0.5012 ns)
     - 8 pins
     - 4 pins
   * - port-register skew (47.2 ps allowed)
     - 64.7 ps (2 registers)
     - 59.4 ps (1)
     - 56.7 ps (1)

Before the ECO (``runs/2026-12-25-top-rebuild.rst``): setup -169.5 ps at SS
(965 endpoints, -23.35 ns), hold -23.7 ps at FF, 108 slew pins at SS.

The setup misses at SS are now: 530 from ``host_rsp_ready`` into the
enables of ``u_return_mux.u_host`` (worst -45.1 ps); 146 from
``u_req_west`` into the slices' inputs (worst -111.6 ps, into
``u_slice0/req_be[0]``: the ECO'd slice's slow view asks up to 138 ps
more setup at its inputs, for the hold buffers that the slice's ECO put
there); 116 inside ``u_return_mux`` (worst -104.0 ps, a skid-valid select
into 256 data registers); 106 from the host request inputs into
``u_page_distributor`` (worst -61.3 ps); 25 inside ``u_fold_mux``
(-56.0 ps).

Other checks: routing, LVS, crossings, gatesim, equiv, rtl, macros, grid,
structure, placement, size, parasitics, corners, sdc, constrained,
exceptions and power (349.1 mW) pass; clock-pin slew at TT is 124.0 ps
against 60 ps on 29 pins (the gated branch of ``u_fold_mux.u_breq_half1``);
the drop is 4.01% on VDD and 3.79% on VSS at ``u_slice4``; levels reads the
slice's report, which says OPEN.

DRC
---

``signoff run signoff/spu_top.toml -j 7 --only drc`` on the GDS merged with
the ECO'd slice's hand-off GDS (via cells renamed ``spu_slice_VIA_*``):
63 min at 7 threads, 584 of the die's 2,920 windows, no judged marker;
297,697 markers lie in 17 rules that stock blocks break too
(V7.M8.AUX.2 72,758, V5.M6.AUX.2 69,815, V2.M3.AUX.2 35,412, V6.M7.AUX.2
31,736, V4.M5.AUX.2 22,682, M1.S.2 20,816, LIG.S.4-5 20,202, M4.S.5 11,248,
M5.S.5 6,574, V1.S.4 3,747, GATE.S.1 2,101 and six smaller). M5.AUX.3,
which the rebuilt top's merged GDS broke 10,292 times in 73 windows, is
gone. The deck's own window reports also hold GCUT.AUX.1, M4.W.5,
V1.M2.EN.2, M2.A.1, M3.A.1, M3.W.1 and M2.W.1 markers on the windows'
edges, which sign-off does not count; the same deck on flattened clips of
20 and 28 um around four of them found none of those rules away from the
clips' own edges (own diagnosis, not a check). The run's only failing item
was the stale pending row, now removed. No drc run covers the other 2,336
windows.

Own checks
----------

``make -k checks`` on the sign-off layouts (the top's and the ECO'd
slice's), 41 min:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, func, SS
     - FAIL: setup -622.5 ps (TNS -713.1 ns), hold -32.0 ps
   * - flat timing, func, FF
     - FAIL: setup -61.6 ps, hold -87.6 ps (TNS -6.47 ns)
   * - flat timing, shift, SS / FF
     - FAIL: setup +3,955.1 / +4,363.2 ps, hold -32.0 / -87.6 ps
   * - port-register skew (flat), SS / FF
     - FAIL: 121.0 / 100.7 ps from the mean (47.2 ps allowed)
   * - drop spread, VDD / VSS
     - FAIL: 2.518% (``input183``) / 3.022% (``clkbuf_leaf_84_clk_regs``)
   * - SLVT share, slice / top
     - PASS: 0% / 0% (28% allowed)
   * - slice utilization
     - PASS: 62.69% of the free area (52% to 68%)

The flat setup miss runs from ``u_req_west.out_data[256]`` over the top's
repeaters into ``u_slice0``'s input ``req_be[0]``, where the slice's hold
buffer ``hold27351`` (HB4xp67) takes 899.7 ps with the top's long net
driving it; the slice's slow view gives the same pin -111.6 ps. The flat
hold miss runs from ``u_base_west.out_data[196]`` into ``u_slice3``'s
``base_line_data[196]``: the slice's register is clocked 208 ps after the
top's at FF. The slices' mean clock arrivals lie from 0.861 ns
(``u_slice0``) to 1.028 ns (``u_slice3``) at SS; the top's tree allows for
one insertion, the views', for all eight.

Open
----

- Setup at SS: the slices' inputs (the slice's input hold buffers against
  the top's nets; the slice's port budget and hold repair at its inputs
  decide it), ``host_rsp_ready`` into 256 enables, and the return mux's
  skid selects.
- Hold: 0.9 ps at FF in shift mode on one endpoint; flat hold -87.6 ps at
  FF from the slices' spread of clock arrivals.
- Slews on 39 pins at SS; the port registers' spread; the clock-pin slew of
  one gated branch at TT; drop at the slices.
