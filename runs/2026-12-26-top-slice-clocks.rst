Top tree with the slices' clock pins fed apart, 2026-12-26
==========================================================

The tree builder put the eight slices' clock pins on a macro tree with the
123 clock gates and balanced the register tree against it. On the landed
top's tree step the pins were reached 507 to 589 ps at SS (mean of early
and late), with up to 99 ps of slew at TT, and after global routing up to
273 ps at SS on ``u_slice3``. Flat timing read hold -87.6 ps at FF into
``u_slice3`` and 121 ps of port-register skew.

Change
------

- ``flow/common/cts_pre.tcl`` takes every ``u_slice*`` clock pin off its
  net before the tree, as for the memories, so that the tree is built for
  the registers and clock gates alone.
- ``flow/spu_top/slice_clocks.tcl``, sourced by ``cts_post.tcl`` after the
  clock split and the gate hooks, feeds each pin by a chain of BUFx12 of
  its own from a pin of the ungated tree: the first buffer beside the
  source pin, the last 3 um in front of the slice's pin, others at most
  150 um apart. Source and length are chosen by an estimate (44 ps a stage
  and 0.0017 ps/um2 of wire at SS), then the chains are built, the arrivals
  measured with placement parasitics (clock nets on M5, as set in
  ``flow/common/rc.tcl``) and the choice corrected, in up to six rounds.
  The target is the median late arrival of the top's registers at SS less
  the slice's insertion.
- The clock port is on the west edge. Where a slice cannot reach its target
  even from the port's own nets, the step delays the tree below the net
  where it parts, one BUFx12 at a time. Feeds taken above that net keep
  their arrival.
- The clock split runs once more after the gate hooks: without the slices
  on the tree, the control gate's clock pin landed on a register tree net
  155 um away (146 ps of slew at TT).

The runs repeat the tree step (``do-cts``, 4 threads) on the landed top's
``3_place.odb`` from the release build, with the routed slice's views.

Slice insertion
---------------

The slice's views are written without its wires. In a session on the
routed slice alone at SS, with its own SPEF and 30 ps of slew at ``clk``,
the 6,485 port registers lie 355.8 ps behind the pin (mean of early and
late; 382.6 ps late), and the slice's ``mean_clock_arrival clk`` reads
354.3 ps. Without parasitics they lie 197.9 ps behind it (216.1 ps late),
and the views agree with that: their clock tree paths span 161.2 to
266.7 ps, and ``rsp_valid`` leaves 359 to 369 ps after ``clk`` in the view
against 367 ps without parasitics and 550 ps with them. At FF the two
figures are 207.8 and 113.3 ps.

The flow and sign-off time the slices through the views, while flat timing
and the port-register skew check read the slices' own netlists and
parasitics. The step reads the insertion from the views (midpoint of the
clock tree paths, 214.0 ps at SS), so that the tree agrees with the views;
``SLICE_CLOCK_INSERTION_SLOW_PS`` overrides it. Two runs were made:

- run A with ``SLICE_CLOCK_INSERTION_SLOW_PS = 383`` (the routed slice),
- run B with 216 ps, the views' figure (the committed setting reads
  214.0 ps from the views).

Run A needed three delay buffers at the tree's top (70 ps at SS) to bring
the east pair in, whose chains run 520 and 540 um from the port's buffers.
Run B needed none.

Results at the tree step
------------------------

Arrivals are from single-corner sessions on ``4_1_cts.odb`` with the
functional SDC and placement parasitics, as the mean of early and late
arrival. The error is the pin plus the insertion less the median of the
top's 11,414 registers, with the slice's own insertion for the landed top
and run A, and with the views' for run B.

.. list-table:: Slice clock pins, error against the target (ps)
   :header-rows: 1

   * - Slice
     - landed, SS
     - A, SS
     - B, SS
     - landed, FF
     - A, FF
     - B, FF
   * - ``u_slice0``
     - +19.0
     - +6.2
     - +9.5
     - +16.8
     - +6.2
     - +4.2
   * - ``u_slice1``
     - +62.5
     - +2.4
     - -1.4
     - +33.5
     - -4.2
     - -3.3
   * - ``u_slice2``
     - +62.3
     - -7.1
     - -8.9
     - +36.0
     - -1.2
     - -5.9
   * - ``u_slice3``
     - +71.9
     - -16.1
     - -14.0
     - +45.6
     - -16.3
     - -9.8
   * - ``u_slice4``
     - +93.4
     - -5.4
     - -11.8
     - +54.7
     - +4.8
     - -4.6
   * - ``u_slice5``
     - +99.9
     - +4.8
     - -9.6
     - +81.7
     - +25.4
     - +3.7
   * - ``u_slice6``
     - +97.9
     - -7.1
     - -12.3
     - +76.0
     - -2.2
     - -16.2
   * - ``u_slice7``
     - +101.6
     - +0.7
     - -5.8
     - +79.7
     - +19.7
     - +5.7

Against the views' insertion the landed top's slices were 56 to 139 ps
early at SS. Run A's east pair hangs on chains of 520 and 540 um, mostly
wire, which does not speed up at FF as the tree's buffers do.

.. list-table:: Clocks and timing at the tree step
   :header-rows: 1

   * - Figure
     - landed top
     - run A
     - run B
   * - top registers' median, SS
     - 843.6 ps
     - 791.8 ps
     - 720.7 ps
   * - top port registers' spread, SS / FF
     - 100.2 / 67.6 ps
     - 79.6 / 61.8 ps
     - 77.3 / 63.0 ps
   * - slice pin slew at TT, worst
     - 99.4 ps
     - 13.2 ps
     - 13.3 ps
   * - clock pin slew at TT, worst
     - 56.1 ps
     - 75.0 ps (2 pins over 60)
     - 75.0 ps
   * - setup after the step's repair, both corners
     - -94.9 ps, 603 endpoints
     - -48.9 ps, 849 endpoints
     - -15.6 ps, 281 endpoints
   * - setup at SS alone, worst / total
     - -65.4 ps / -15.36 ns
     - -49.3 ps / -15.36 ns
     - -17.7 ps / -1.92 ns
   * - hold at FF alone, worst / total
     - -111.7 ps / -100.6 ns
     - -157.3 ps / -238.9 ns
     - -103.8 ps / -82.1 ns
   * - fast-corner hold pass (``hold_corner.tcl``)
     - 9,078 buffers, -57.2 ps left
     - stopped at the buffer limit (RSZ-0060), -112.9 ps left
     - -89.7 ps and -0.62 ns left, +0.3% area

The landed top's hold pass ran on the morning build's tree, the other
landed figures on the release build's tree step. Run A's hold misses are
the views' doing: they put the slices' registers 158 ps early at SS and
95 ps at FF, so paths from the slices to the top's scan inputs
(``slice_threshold[23]`` -157.3 ps) read short. Run B's worst clock pins
are the clone ``u_fold_mux.u_base_gate.u_cell_split5`` on ``net29116`` (75
ps) and ``u_fold_mux.u_breq_half1.u_out_gate.u_cell`` (62 ps).

Committed setting
-----------------

Runs A and B corrected each estimate by the slice's last error. With the
214.0 ps read from the views, ``u_slice1`` and ``u_slice3`` then traded
sources for all six rounds and ended 55 and 18 ps off. The step now times a
chain it has measured by its measured delay, a new one by the slice's mean
error, and the last round chooses among measured chains only. Run C, with
the committed files and nothing set on the command line, settled in three
rounds.

.. list-table:: Run C at the tree step, error against the target (ps)
   :header-rows: 1

   * - Slice
     - SS
     - FF
     - slew at TT
   * - ``u_slice0``
     - +11.8
     - +6.9
     - 12.0
   * - ``u_slice1``
     - +11.7
     - +6.8
     - 12.0
   * - ``u_slice2``
     - -5.0
     - -1.5
     - 13.0
   * - ``u_slice3``
     - -13.8
     - -8.7
     - 11.9
   * - ``u_slice4``
     - -13.8
     - -4.7
     - 13.1
   * - ``u_slice5``
     - -9.5
     - +5.1
     - 13.3
   * - ``u_slice6``
     - -12.1
     - -14.9
     - 9.8
   * - ``u_slice7``
     - -4.5
     - +17.3
     - 13.4

The errors count the views' insertion. After the step's repair setup read
-13.4 ps (203 endpoints, -0.67 ns) with both corners; alone, SS setup read
-17.7 ps (-2.58 ns) and FF hold -102.3 ps (-84.7 ns). The top's port
registers spread 77.3 ps at SS and 61.5 ps at FF.

Results at global routing
-------------------------

Run B went on through the fast-corner hold pass and ``do-5_1_grt`` (global
route without overflow, 2.07 m of wire, then ``grt_repair.tcl``). It is
compared with the landed top's ``5_1_grt_base.odb`` (global route and its
repair, before the hold passes after it). The sessions estimate from the
global routes, one corner each.

.. list-table:: Slice clock pins at global routing, error against the target (ps)
   :header-rows: 1

   * - Slice
     - landed, SS
     - B, SS
     - landed, FF
     - B, FF
   * - ``u_slice0``
     - +11.8
     - -12.4
     - +19.6
     - -8.7
   * - ``u_slice1``
     - +54.8
     - -19.3
     - +33.8
     - -12.3
   * - ``u_slice2``
     - +61.9
     - -30.9
     - +58.6
     - -18.1
   * - ``u_slice3``
     - +93.4
     - -32.0
     - +89.4
     - -18.9
   * - ``u_slice4``
     - +59.7
     - -38.7
     - +34.8
     - -20.9
   * - ``u_slice5``
     - +88.8
     - +8.5
     - +84.0
     - +23.4
   * - ``u_slice6``
     - +29.9
     - -29.8
     - +25.0
     - -29.0
   * - ``u_slice7``
     - +100.4
     - +12.2
     - +95.7
     - +27.7

The landed top's errors count the slice's own insertion, run B's the
views'. The global routes slow the register tree more than the
chains: the top's registers' median moved from 720.7 to 846.8 ps at SS, so
the other six chains come out 12 to 39 ps early. The east pair, on chains
of 277 and 316 um, slowed with it. The landed figures at global routing
come from the morning build's tree, and the spread of the top's port
registers is the tree's, which the step does not touch.

.. list-table:: Clocks and timing at global routing
   :header-rows: 1

   * - Figure
     - landed top
     - run B
   * - slice pin slew, worst at SS
     - 273.3 ps (``u_slice3``)
     - 25.1 ps (``u_slice5``)
   * - top port registers' spread, SS / FF
     - 84.8 / 71.0 ps
     - 105.3 / 75.1 ps
   * - setup at SS, worst / total
     - -130.2 ps / -20.66 ns
     - -52.0 ps / -13.02 ns (``u_slice2/req_base[132]``)
   * - hold at FF, worst / total
     - -85.9 ps / -13.74 ns
     - -100.0 ps / -11.01 ns
   * - hold into slice inputs at FF
     - +19.0 ps
     - +28.6 ps

Not run, and open
-----------------

- The hold passes after global routing, detailed routing, sign-off and
  flat timing were not run. All figures are estimates from placement or
  global routes.
- The tree step estimates clock wires on M5. The global routes make the
  register tree 20 to 40 ps slower than the chains, which the step does
  not see.
- With the views as written, run B clocks the real slices' registers about
  158 ps after the top's at SS, so flat hold into the slices gets worse.
  The views must carry the slice's wires. ``scripts/slice_views.tcl``
  extracts them in its session, yet the models match the slice without
  them; why was not looked into. The step reads the insertion from the
  views and follows once they do.
- The top's own port registers spread 77 ps at SS, so the port-register
  skew limit (47.2 ps from the mean) cannot be met by the slice feeds
  alone.
- The second clock split leaves two gate clock pins above 60 ps at TT.

Views with the slice's wires
----------------------------

``extract_parasitics`` fills the database's parasitic network but annotates
no net for the timer, which is why the views matched the slice without its
wires. ``scripts/slice_views.tcl`` now reads the routed slice's SPEF
(``runs/2026-12-26-slice-input-budget.rst``). The views' clock tree paths
then span 309.0 to 412.2 ps at SS and 174.2 to 244.6 ps at FF, and the step
reads about 360 ps at SS. On the rebuilt top of 2026-12-26
(``runs/2026-12-26-top-rebuild.rst``) the tree step placed every slice pin
within 11 ps of its target at SS (440.3 to 462.1 ps against 451.1 ps) with
25 to 29 ps of slew, and 23 to 68 ps after its target at FF, where the
chains' long wires slow them more than the register tree.
