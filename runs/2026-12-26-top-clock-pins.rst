Top clock pins at global routing, 2026-12-26
============================================

The top's sign-off failed two clock checks on the landed top (pending row
``spu_top:clocks``): clock-pin slew of 124.0 ps at TT against the kit's
60 ps, on leaf nets of the gated branch ``u_fold_mux.u_breq_half1.out_clk``,
and port-register skew of 64.7 ps against 47.2 ps (5% of 943.4 ps) at SS.
This record measures the rebuilt top of ``runs/2026-12-26-top-rebuild.rst``
after global routing, gives the causes, and describes a change to the clock
split that brings the clock-pin slew within its limit at global routing.

Method
------

Every figure comes from a single-corner session (ORFS ``make run``, 4
threads) on a database of the rebuild, with ``constraints/spu_top_func.sdc``
read after ``set ::clock_tree_built 1`` and the scan controls held at 0 as
in sign-off. Databases after global routing are estimated from their
global routes (``estimate_parasitics -global_routing``), those of the tree
step from placement. Clock-pin slew is the worse of rise and fall at each of
the top's 11,414 register clock pins. The port registers are found as
``scripts/port_skew.tcl`` finds them, for the top's own ports (1,689
registers on ``clk``, 49 on ``ctl_clk``). Each register counts the midpoint
of its early and late arrival, and the skew is the largest distance from the
mean. The measuring scripts were scratch files in the build folder.

The runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Database
   * - R-tree
     - the rebuild's ``4_1_cts.odb``
   * - R-grt
     - the rebuild's ``5_1_grt.odb`` (global route, its repair and the two
       hold passes)
   * - B-grt
     - the rebuild's ``4_cts.odb`` routed globally again without the
       route's repair (``do-5_1_grt`` with ``POST_GLOBAL_ROUTE_TCL`` empty)
   * - F30, F24
     - the tree step of this branch (``do-4_1_cts``) on the rebuild's
       ``3_place.odb``, slice views of ``spu-sliceeco3``, with
       ``CLOCK_SPLIT_LEAF_SPAN_UM`` at 30 and 24 um; "-tree" is its
       ``4_1_cts.odb``, "-grt" the same after the fast-corner hold pass
       (``hold_corner.tcl``) and a global route as in B-grt
   * - F24s
     - as F24, with ``CLOCK_SPLIT_SLEW_PS`` lowered from 150 to 80 ps

The rebuild after global routing
--------------------------------

The gated branch of the landed top no longer misses. In the rebuild the
tree builder gave ``u_fold_mux.u_breq_half1.out_clk`` two leaf nets of 18
um, and its registers read at most 12.7 ps at TT in R-grt. Seventeen other
pins on six nets read over 60 ps, five of the nets in the return mux's gated
branches:

.. code-block:: text

   u_return_mux.u_pair3.skid_data[5]$_DFF_P_/CLK    105.17  clknet_leaf_13_u_return_mux.u_pair3.skid_clk
   u_return_mux.u_pair1.out_data[150]$_DFF_P_/CLK    67.74  clknet_leaf_12_u_return_mux.u_pair1.out_clk
   u_return_mux.u_pair2.skid_data[55]$_DFF_P_/CLK    67.42  clknet_leaf_8_u_return_mux.u_pair2.skid_clk
   u_control_regs.count_rst[27]$_DFF_P_/CLK          62.84  clknet_leaf_20_clk_regs
   u_return_mux.u_pair2.skid_data[34]$_DFF_P_/CLK    62.77  clknet_leaf_6_u_return_mux.u_pair2.skid_clk
   u_fold_mux.base_in_valid$_DFF_P_/CLK              62.59  clknet_4_2_0_clk_regs_split039913

The same database estimated from placement reads 23.5 ps on the worst of
them. Port-register skew in R-grt is 75.1 ps at SS (0.7992 to 0.9104 ns
about a mean of 0.8353 ns, 23 registers outside the limit), 68.6 ps at TT
and 64.4 ps at FF. The control clock's 49 port registers lie within 4.0 ps.
At the tree step (R-tree) both checks pass: 54.3 ps of slew at TT, and
40.7 ps of skew at SS.

Causes
------

Slew. Leaf nets reach register clock pins, so the global router gives them
the signal layers down to M2. The tree builder's leaf clusters may span up
to 50 um, and the return mux lays its skid and output registers out in rows
along the spine. In R-grt the router took the widest of these nets
on long detours through M2 and M3. On ``clknet_leaf_13_u_return_mux.u_pair3.skid_clk``
(BUFx12 at x = 524.6 um, six registers at 501.6 to 510.0 um and six at
537.9 to 549.8 um, all within 3.5 um in y) the western six are reached by
way of y = 200.6 um:

.. code-block:: text

   guide M3 (509.0 206.9) (509.6 222.3)
   guide M2 (509.0 206.9) (523.8 207.5)
   guide M3 (523.3 200.6) (523.8 207.5)
   guide M2 (523.3 200.6) (538.1 201.2)
   guide M3 (537.5 200.6) (538.1 223.4)
   guide M4 (526.7 222.9) (538.1 223.4)

That is about 100 um of wire for a net 48 um wide, and 19.4 fF of wire
capacitance. Estimated on M5 at placement the detour is invisible, and
the split at the tree step (``clock_split.tcl``), which judges leaf nets by
their placement slew, left them alone. Of the rebuild's 1,088 leaf nets,
all 848 under 20 um of width plus height stayed below 24 ps at TT in
R-grt. Five of the 26 over 40 um read more than 60 ps.

``u_fold_mux.base_in_valid`` is a lone register 170 um from its tree
buffer. The split gave it a repeater halfway along the wire, and the 85 um
left between repeater and register was a leaf net again.

Port skew. The global routes slow the tree unevenly: the port registers'
arrivals at TT moved by 47 to 97 ps from the placement estimate to the
global routes on the same database. The latest, 17 registers behind the
clone ``u_fold_mux.u_base_gate.u_cell_split14``, hang on the gate tree of
``clk``, whose nets from the west edge run 40 to 125 um (on
``clknet_1_0_0_clk``, 46 um between its pins, the slew at the next buffer
rose from 20.6 ps at placement to 66.7 ps at TT on the global routes), and
on the five delay buffers that the gate balance set ahead of that
clone. The earliest are ``u_page_distributor.req_data`` on the register
tree's leaves 26 and 33. The spread at SS grew from 76 ps at the tree step
to 111 ps after global routing, so no offset of the mean would meet 47.2 ps.

Change
------

- ``flow/spu_top/clock_split.tcl`` cuts every clock net whose register
  clock pins span more than ``CLOCK_SPLIT_LEAF_SPAN_UM`` (width plus
  height, 24 um in ``flow/spu_top/config.mk``) into groups no wider than
  that, each behind a BUFx12 of its own at its centre. The net then reaches
  no register clock pin and keeps the clock layers. This runs once, ahead of the
  slew rounds and the gate hooks, so that the gate balance counts the new
  stage. In F24 it cut 162 nets with 364 buffers (F30: 84 nets, 186
  buffers).
- A lone far register now gets its repeater beside its clock pin, not
  halfway, so that the long part of the wire is a tree net.

Results
-------

B-grt read the same slews as R-grt. Its port-register skew is larger
(97.7 ps at SS against 75.1 ps), since the 17 latest registers read 20 ps
later than in R-grt. Which step of the route's repair made that difference
was not traced.

.. list-table:: Clock checks before and after
   :header-rows: 1

   * - Figure
     - R-tree
     - F24-tree
     - B-grt
     - F30-grt
     - F24-grt
   * - clock-pin slew at TT, worst
     - 54.3 ps
     - 25.3 ps
     - 105.2 ps
     - 91.8 ps
     - 56.4 ps
   * - pins over 60 ps at TT
     - 0
     - 0
     - 17 (6 nets)
     - 3 (1 net)
     - 0
   * - clock-pin slew at SS / FF, worst
     - 59.1 / 52.4 ps
     - 34.8 / 20.7 ps
     - 109.5 / 104.9 ps
     - 96.5 / 90.5 ps
     - 60.5 / 55.0 ps
   * - port-register skew at SS
     - 40.7 ps
     - 41.7 ps
     - 97.7 ps
     - 63.6 ps
     - 77.8 ps
   * - port-register skew at TT / FF
     - 37.9 / 35.9 ps
     - 38.8 / 37.1 ps
     - 88.7 / 83.2 ps
     - 56.4 / 51.5 ps
     - 72.8 / 69.6 ps
   * - port registers outside 47.2 ps at SS
     - 0
     - 0
     - 23
     - 61
     - 85

The worst pin in F30-grt, 91.8 ps at TT, lay on
``clknet_leaf_12_u_return_mux.u_pair1.out_clk``, whose registers span
28.4 um and so stayed whole. In F24-grt the same registers, now on one of
its two new leaf nets, read 56.4 ps at TT and 60.5 ps at SS. The limit
applies at TT, so F24-grt passes, with 3.6 ps to spare on that net.

The new stage comes with some cost at the tree step. After the step's setup
repair, with both corners loaded, F24-tree read -97.3 ps of setup (R-tree
-88.4 ps), and after the fast-corner hold pass -95.3 ps of hold at FF
(-84.8 ps). The gate balance set 46 delay buffers (39 in the rebuild).
``u_fold_mux.base_in_valid`` now reads 9.6 ps of slew in F30-grt, but the
tree net to its repeater runs 170 um, and its arrival moved 21 ps later at
SS. The control clock's port registers stay within 4.0 ps, and the slices'
clock pins read at most 25.9 ps of slew at TT in F24-grt.

Port skew after global routing moves by tens of ps between runs whose
trees differ only in their leaf stages (63.6 ps in F30-grt, 77.8 ps in
F24-grt). In all three the late end is the 17 registers behind
``u_fold_mux.u_base_gate.u_cell_split14``, with ``u_fold_mux.base_in_valid``
above them in F30-grt. The early end is the request
registers of ``u_page_distributor`` on the register tree's leaves 25 to 27,
32 to 34 and 39. The tree step does not control this figure.

F24s tried to shorten the upper tree's nets as well, whose slews reach 100
to 230 ps at SS on the global routes. With the split at 80 ps the first
split added 379 buffers (368 in F24), and the gate balance left one gate's
median 74.1 ps from the free registers' (41.4 ps in F24). Its global routes
happened to give no detour to the return mux's nets (28.3 ps of clock-pin
slew at TT), but its port-register skew already read 57.4 ps at SS at the
tree step and 84.7 ps after global routing, and setup after the step read
-105.3 ps. The setting was not kept.

Open
----

- The port-register skew still fails after global routing (63.6 to 77.8 ps
  at SS in the runs of this branch). The tree step balances on placement
  estimates, and the global routes slow the gate tree of ``clk`` more than
  the register tree. A balance against global-route parasitics, or shorter
  nets in the gate tree, is needed.
- The slew limit depends on how far the router detours a leaf net, which
  the tree step cannot see. F24-grt passes with 3.6 ps to spare.
- The "-grt" runs skipped the route's own repair (``grt_repair.tcl``) and
  the hold passes after global routing. Detailed routing, extraction and
  sign-off were not run, and flat timing across the levels was not read.
