Top clock balance at global routing, 2026-12-26
===============================================

The top built on the slice's tree-step views (build ``topnext2``) had a
register tree that was balanced at the tree step and came apart once it was
globally routed. At SS on the global routes the 11,414 register clock pins
were reached between 902 and 1097 ps, and the routes' hold passes added
2,805 buffers to the 5,989 of the tree step. This record finds where the
arrivals move between the tree step's estimate and the global routes,
describes the change, and gives the results of the tree step and global
routing run again on the same placement.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Databases
   * - B
     - build ``topnext2``: ``4_1_cts.odb``, ``5_1_grt_base.odb`` (global
       route and its repair, before the hold passes) and ``5_1_grt.odb``
   * - L
     - B's ``4_cts.odb`` routed globally again with the clock nets above the
       leaves on M6 and M7 (``set_routing_layers -clock M6-M7``), without the
       route's repair
   * - T
     - this branch (commit 0220055): ``do-4_1_cts`` on B's ``3_place.odb``,
       the fast-corner hold pass, ``do-5_1_grt`` and the two hold passes of
       ``make top-grt``, slice views of ``spu-slicenext`` (``views_cts``)
   * - V
     - as T with ``CLOCK_GATE_FEED_LATE=0`` on the command line, which is
       the committed setting

Every figure comes from a session of one corner, with
``constraints/spu_top_func.sdc`` read after ``set ::clock_tree_built 1``.
Tree-step databases are estimated from placement, with the clock wire model
that the run's flow used, and routed ones from their global routes.
Arrivals are late rising arrivals at the register clock pins. Port
registers are found as ``scripts/port_skew.tcl`` finds them, and each counts
the midpoint of its early and late arrival. The measuring scripts were
scratch files in the build folder.

Where the spread comes from
---------------------------

On B's ``5_1_grt_base.odb`` at SS the arrivals were read twice, once with
the tree step's estimate (clock wires at M5's 19 ohm/um and 0.17 fF/um,
``flow/common/rc.tcl``) and once from the global routes. Each register's
change was split along its clock path into the leaf net, the nets above it
and the cells. The branches are the ungated register tree (``clk_regs``),
the clock-gate branches, the split clones of the gates on input ports, the
control clock behind ``u_clock_reset.u_ctl_gate.u_cell`` and the slices'
clock feeds.

.. list-table:: B at SS, placement estimate against global routes (medians, ps)
   :header-rows: 1

   * - Branch
     - Registers
     - Estimate
     - Global routes
     - Change
     - Leaf net
     - Nets above
     - Cells
   * - register tree
     - 918
     - 858.5
     - 967.4
     - +79.4
     - +0.5
     - +43.9
     - +36.0
   * - gate branches
     - 9,688
     - 865.7
     - 983.2
     - +117.1
     - +0.7
     - +66.6
     - +48.7
   * - split clones
     - 759
     - 894.6
     - 984.2
     - +88.8
     - +0.5
     - +50.6
     - +37.6
   * - control clock
     - 49
     - 902.9
     - 1017.3
     - +114.1
     - +0.5
     - +64.9
     - +48.9
   * - slice feeds
     - 8 pins
     - 458.9
     - 527.5
     - +70.6
     - +2.2
     - +42.6
     - +25.6

The leaf nets are not the cause. They are routed on M2 and M3 (98% of
their guides), but they are short (median 39 um of guide) and change by
0.9 ps at the median. The change is in the nets above the leaves, which the
estimate puts on M5 at their Steiner length and which the router took round
the spine's buses on M4 and M5. Examples from the guides:

.. code-block:: text

   net                       pins apart   routed   wire delay       slew at load
   clknet_1_0_0_clk          46 um        104 um   4.9 -> 20.8 ps   26.6 -> 72.7 ps
   net37539 (port trunk)     71 um        113 um   12.4 -> 27.6 ps  62.5 -> 110.7 ps
   slice_root_delay_1_net    46 um        112 um   4.9 -> 22.1 ps   24.5 -> 73.0 ps
   delaynet_94_clk (5 pins)  -            326 um   26.3 -> 46.9 ps  100.7 -> 153.3 ps

The cells slow with the slews that these wires give. The gate branches
suffer most, since the tree builder puts the 123 gates on a tree of their
own whose sinks it clusters four at a time over up to 321 um, so their
nets are longer than the register tree's. Per gate, the median register
moved by 82 to 177 ps (``u_return_mux.u_pair1.u_skid_gate.u_cell``), and
the gates' medians spread 142 ps on the global routes against 116 ps at the
estimate.

The tree step itself left a large part of that. Its gate balance
(``flow/common/gate_balance.tcl``) only adds delay to gates that are early.
The counter gates of ``u_control_regs`` hang on up to eight delay buffers of
the tree builder (for ``g_counter[31]``: ``delaybuf_98`` to ``delaybuf_100``,
``delaybuf_94``, and ``delaybuf_87`` to ``delaybuf_90`` for three gates
alone). At the estimate ``u_control_regs.count[1000]`` was reached at
907.6 ps and ``u_control_regs.count_rst[30]`` on the register tree at
833.9 ps. That gap of 74 ps lies behind the hold miss of the 467 endpoints
from ``count_rst`` to ``count`` (-73.0 ps at FF), and it grew to 121 ps on
the global routes.

Run L shows what the layers do. With the clock nets above the leaves on M6
and M7 (22% and 1% used in B), the same tree moved from the estimate to the
global routes by 29 ps on the register tree and 39 to 45 ps on the gate
branches, and the registers' 10th to 90th percentile closed from 938-1042 ps
to 883-950 ps. The total wire length grew by 1.6% and global routing stayed
without overflow.

Estimate
--------

On run L's database the tree was estimated with several clock wire models
and compared with its global routes. What matters for the balance is how
evenly the gates move, so the table gives the spread of the per-gate
median change.

.. list-table:: Clock wire model against run L's global routes, SS
   :header-rows: 1

   * - Model
     - Median change
     - Gates' change, range
     - Gates' change, sd
   * - M5 (19 ohm/um, 0.17 fF/um), as before
     - +43.8 ps
     - +29.1 to +87.9 ps
     - 10.2 ps
   * - M6 and M7 layers
     - +83.2 ps
     - +62.1 to +127.6 ps
     - 10.3 ps
   * - 19 ohm/um, 0.20 fF/um
     - -0.7 ps
     - -14.5 to +38.5 ps
     - 8.8 ps
   * - 15 ohm/um, 0.22 fF/um
     - -12.6 ps
     - -26.0 to +25.4 ps
     - 7.6 ps
   * - 19 ohm/um, 0.24 fF/um
     - -62.8 ps
     - -83.9 to -31.3 ps
     - 8.2 ps

15 ohm/um and 0.22 fF/um fit best: the resistance of M6 and M7 and a
capacitance that carries the via stacks and the detours that remain.

Change
------

- ``flow/spu_top/cts_rc.tcl`` is the top's ``LAYER_PARASITICS_FILE``. It
  reads ``flow/common/rc.tcl``, routes the clock nets above the leaves on
  ``CLOCK_ROUTING_LAYERS`` (M6-M7) and estimates clock wires at 15 ohm/um
  and 0.22 fF/um (``CLOCK_WIRE_RESISTANCE``, ``CLOCK_WIRE_CAPACITANCE``).
  Every stage that loads the design reads it, so the global route step keeps
  the layer range. The slice still reads ``rc.tcl`` alone.
- ``flow/common/gate_balance.tcl`` handles late gates, each step behind a
  setting of the top's config. With ``CLOCK_GATE_REMOVE_DELAYS``, a delay
  buffer of the tree builder (``delaybuf_*``) is removed where every gate
  below it lies late by at least its delay less half a step, and no free
  register or other gate hangs below it. With ``CLOCK_GATE_FEED_LATE``, a
  gate still late takes its clock from the first earlier net of its driver
  chain that brings it to the target, through a BUFx12 of its own placed
  where that net reaches the chain (30 ps counted for it,
  ``CLOCK_GATE_FEED_PS``). ``CLOCK_GATE_ROUNDING`` of 0.5 counts the balance
  buffers of early gates to the nearest step of 24 ps instead of down.

Run T had the feed on. It cost setup at the gates' enables and on the
return mux's inputs (below), so the committed config turns it off, as in
run V.

In T the balance removed 16 delay buffers, fed 44 gates from earlier nets
and added 70 buffers ahead of early gates. It ended with one gate's median
65.5 ps from the free registers' median. In V it removed the same 16, added
69 and ended with ``u_return_mux.u_pair1.u_skid_gate.u_cell`` 82.0 ps
late. With the balance as before and the new layers and estimate, the tree
step read 4,228 hold endpoints at FF (-125.5 ps); that variant was not
routed.

Results
-------

Global routing of T had no overflow, with M6 18.1% and M7 1.0% used, and
the wire length grew from 2,088,792 to 2,131,692 um. Of the guides of the
clock nets above the leaves, 71% lie on M6 and M7 (6% in B). The range is
not kept everywhere: ``slice_clk_u_slice7_2_1_net`` runs 100 um on M4.
The global route itself took 11 minutes against 4 in B, and the whole step
34 minutes against 20. V's global routing was alike: no overflow,
2,134,769 um of wire and 29 minutes for the step. On T's ``5_1_grt_base.odb`` the arrivals moved from
the tree step's estimate to the global routes by -21 ps on the register
tree, -14 ps on the gate branches, -23 ps on the clones and -21 ps on the
control clock.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - B
     - T
     - V
   * - register arrivals at SS, global routes: min, 10th percentile,
       median, 90th percentile, max
     - 902.2, 938.1, 982.7, 1042.3, 1097.1 ps
     - 821.2, 852.6, 878.8, 901.7, 1008.9 ps
     - 843.5, 884.1, 912.2, 950.7, 1069.6 ps
   * - 10th to 90th percentile
     - 104.2 ps
     - 49.1 ps
     - 66.6 ps
   * - spread of the gates' medians at SS, global routes
     - 142.3 ps
     - 92.3 ps
     - 157.1 ps
   * - port registers of ``clk`` at SS, global routes: spread, largest
       distance from the mean, registers beyond 47.2 ps
     - 107.7 ps, 64.3 ps, 35
     - 83.7 ps, 52.6 ps, 1
     - 109.3 ps, 71.6 ps, 1
   * - port registers of ``ctl_clk``, same
     - 6.7 ps, 4.3 ps, 0
     - 6.4 ps, 4.1 ps, 0
     - 6.3 ps, 4.1 ps, 0
   * - slice clock pins at SS, global routes, against the registers'
       median less the views' insertion (406.5 ps)
     - -77.3 to -13.3 ps
     - -16.6 to +73.0 ps
     - -39.7 to +63.3 ps
   * - clock-pin slew at TT, global routes, worst (pins over 60 ps)
     - 60.0 ps (1)
     - 46.9 ps (0)
     - 53.3 ps (0)
   * - hold at FF after the tree step, before its repair
     - 3,529 endpoints, -120.1 ps, -67.3 ns
     - 3,984 endpoints, -126.2 ps, -91.1 ns
     - 4,004 endpoints, -124.4 ps, -104.2 ns
   * - hold buffers: tree step, after global routing at SS, both corners
     - 5,989 + 149 + 2,656 = 8,794
     - 6,724 + 76 + 933 = 7,733
     - 6,604 + 51 + 1,069 = 7,724
   * - setup at SS, global routes, before the hold passes
     - -79.1 ps, 920 endpoints, -33.29 ns
     - -103.1 ps, 1,811 endpoints, -69.07 ns
     - -82.1 ps, 933 endpoints, -32.70 ns
   * - setup at SS, global routes, after the hold passes
     - -79.1 ps, 916 endpoints, -33.23 ns
     - -103.1 ps, 1,813 endpoints, -69.37 ns
     - -82.1 ps, 947 endpoints, -33.34 ns

B's hold figure at FF counts its own estimate (clock wires on M5), under
which the gate branches lay about 40 ps earlier against the register tree
than on B's global routes, and B's route then needed 2,805 more buffers.
In T the medians of all branches moved by 14 to 23 ps, and its route needed
1,009. The miss from ``count_rst`` to ``count`` at FF after the tree step
fell from 467 endpoints at -73.0 ps to 177 at -53.2 ps.

The earliest port registers in both runs are ``u_page_distributor``'s
request registers, the latest ``u_control_regs.count[453]`` in B (969.2 ps
against a mean of 904.9 ps) and ``u_fold_mux.base_in_valid`` in T (873.1 ps
against 820.5 ps). Slew at the slices' clock pins was 33.0 ps in
B and 32.8 ps in T.

Setup is worse in T. Its worst paths at SS:

.. code-block:: text

   endpoints  worst    path
       1     -103.1   u_slice2/rsp_valid -> u_return_mux.u_pair1.u_skid_gate.u_cell/ENA
     269      -93.1   host_rsp_ready -> u_return_mux.u_host.out_data[]
     269      -74.6   host_rsp_ready -> u_return_mux.u_host.skid_data[]
     260      -73.2   u_slice2/rsp_valid -> u_return_mux.u_pair1.out_data[]
     252      -72.0   u_slice0/rsp_valid -> u_return_mux.u_pair0.skid_data[]

In B the return mux's gate branches were clocked late, which gave the
slices' paths into it time that the balanced tree no longer gives. Against
the median register (late arrivals at SS), ``u_pair1.out_data`` lay
62 ps after it in B and 8 ps in T, and ``u_pair0.skid_data`` 50 ps after
it in B and 8 ps before it in T. The host port's paths moved both ways
(``u_host.skid_data`` -74.6 against -79.1 ps, ``u_host.out_data`` -93.1
against -71.3 ps). Two more causes add to it:

- ``u_slice2`` and ``u_slice7`` were fed 73 and 66 ps after their targets on
  the global routes, though within 12 ps at the tree step. Their chains have
  stage nets of 150 to 225 um, and on ``u_slice2`` the two long ones slowed
  by 36 and 19 ps. Long chain nets suffer from the detours that remain.
- ``u_pair1.u_skid_gate`` was fed from an earlier net so that its registers
  meet the median. Its clock pin now lies 205 ps before the registers'
  median, against 121 ps in B, which takes 84 ps from its enable.

Run V, without the feeds, keeps setup near B's (-82.1 ps, TNS -32.70 ns,
worst ``host_rsp_ready -> u_return_mux.u_host.out_data``), and the hold
buffers fall as in T. Its register spread lies between B's and T's. The
return mux's pair gates stay late in V (``u_pair1.u_skid_gate``'s
registers at 1036.3 ps against 884.4 ps for the free registers), which
gives the slices' paths into them their time back and makes most of the
gates' 157.1 ps. Its one port register beyond the limit is
``u_control_regs.count[453]`` (918.5 ps against a mean of 847.0 ps). The
two routes also differ: on V's global routes the branches moved by +1 to
+17 ps from the estimate, on T's by -14 to -23 ps.

Open
----

- Setup at SS after global routing, -82.1 ps in V against -79.1 ps in B,
  and -103.1 ps in T. The return mux's input paths from the slices and
  from ``host_rsp_ready`` rely on late capture. Balancing those gates needs
  time in their logic or a planned offset of the gates. The slice feeds
  need shorter stages (``SLICE_CLOCK_STAGE_UM``) or an estimate of their
  own; in V ``u_slice7`` was fed 63 ps after its target.
- Some gates are still late at the global routes. In T: ``_56568_``
  (935.5 ps), the control gate's registers (935.3 ps),
  ``u_return_mux.u_pair3.u_skid_gate`` (922.8 ps) and
  ``u_control_regs.g_counter[4]`` to ``[7]`` (about 905 ps), against
  882.3 ps for the free registers. The balance buffers ahead of
  ``u_pair3.u_skid_gate`` came out slower than the balance counted them.
- Hold at FF after the tree step reads more endpoints than in B
  (3,984 against 3,529), although the hold buffers of the whole route fell
  from 8,794 to 7,733. The gates are balanced at SS only, and their errors at
  FF are about half those at SS.
- The port-register skew was computed on the databases as
  ``scripts/port_skew.tcl`` computes it. The script itself, which reads the
  sign-off layouts flat, was not run. Detailed routing, extraction, sign-off
  and flat timing across the levels were not run, nor hold at FF on the
  global routes of T and V.
