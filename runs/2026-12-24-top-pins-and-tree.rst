Top pin fields and clock tree
=============================

These runs took the top from placement through global routing on the views
of the first full pass's routed slice (``build/flow/spu_slice/views``, RTL of
a19ebed), with the top's RTL of 3b626bd and later. They were made in a
scratch build of ``make top-grt TOP_SLICE_VIEWS_TARGET=`` with
``NUM_CORES=6``. Timing figures come from ``scripts/timing_report.tcl`` in a
session of one corner with ``SCAN_CONTROLS_FREE=0``, which holds scan enable
and test mode at 0 as sign-off's func mode does.

Pin fields
----------

The first pass stopped in global routing with 16,084 overflow markers. The
markers lay over the slices next to the north and south edges, at x 200 to
480 um, with horizontal capacity 0. The slices reach to within 1.1 um of the
die's edge and block M2 to M6, so a pin that stands over a slice has no
horizontal track into the centre column. Widening the fields from 80 to
240 um only put more pins over the slices.

The pin fields now keep to the centre column, which is 60 um wide in place
of 40 (``COLUMN_WIDTH_UM``, ``PORT_REACH_UM`` 0). The 846 host pins need
47 um of edge on M5 and M7 at two tracks. Global routing then finished with
no overflow after 619 s, and again after 942 s with the clock changes below.

.. list-table::
   :header-rows: 1

   * - Column
     - Pin field
     - Global routing
   * - 40 um
     - 80 um, pins over the slices
     - 16,084 markers, stopped
   * - 40 um
     - 240 um
     - overflow left after 13 extra iterations, stopped
   * - 60 um
     - 60 um
     - no overflow (619 s)

Clock tree
----------

After the tree, with the hold repair left out as in the first pass, the top
missed setup by 292.9 ps at SS (TNS -2.07 ns) and hold by 114.8 ps at FF
(TNS -138.7 ns). Two causes showed in the clock paths.

* The registers behind the clock gates were clocked about 140 ps before the
  free registers (679 ps against 820 ps at SS for the host response stage),
  and the gates' clock pins another 120 ps earlier. Hold failed from the
  gated bus stages into the free ones.
* Four gates took their enables from input ports (``host_rsp_ready``,
  ``host_req_valid``, ``pc_fold_ready``, ``pc_base_valid``). A port's budget
  counts from the registers' mean clock arrival, and the gate's clock pin
  came 340 ps ahead of it.

``flow/common/gate_balance.tcl`` now gives every gate of ``clk`` a chain of
delay buffers until its registers' median meets the free registers' median
(128 buffers, worst gate within 72.6 ps). The gates that ports still feed are
split by location before the tree (``ICG_SPLIT_ONLY``). Hold is repaired in a
session of the fast corner alone (``flow/common/hold_corner.tcl``), since
with both corners loaded the control clock's latency mixes them. In the
flow's combined run of both modes, scan enable and test mode get ten cycles,
the shift period, because the slices' views ask for them a cycle ahead of
the slices' own enable trees.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - TNS SS
     - Hold FF
     - Hold TNS FF
   * - tree, first pass settings
     - -292.9 ps
     - -2.07 ns
     - -114.8 ps
     - -138.7 ns
   * - tree, gates balanced and split, fast hold repair
     - -125.9 ps
     - -3.24 ns
     - -93.4 ps
     - -4.51 ns against a 15 ps margin

The hold repair placed 7,874 buffers and stopped at -93.4 ps on scan hops
into the control registers. The setup misses left were ``host_rsp_ready``
and ``host_req_valid`` into the host stages' gates (41 endpoints) and the
fold threshold register to the slices' threshold registers (6 endpoints,
-125.9 ps), which crosses 500 um and took a 140 ps hold buffer in the fast
session.

A trial that also delayed each slice's clock pin by the view's insertion
moved the slices' registers about 170 ps later at global route than at the
tree's estimate. The slices' response outputs into the return multiplexer
then missed by 197.9 ps, and the fold threshold path by 339.6 ps. The slices
are left where the tree puts them.

RTL changes
-----------

* The host response stage takes ``host_rsp_ready`` on its registers' data
  pins (``merge_stage`` with ``LATE_READY``), and the host input stage's beat
  registers are ungated. No host port reaches a gate's enable. Bench and
  coverage pass at the top (workload 500 lines per kcycle, latency 7).
* The fold threshold passes a register for each half of the spine and
  reaches the slices two cycles after the register file.
* Synthesis turned the hold of the late-ready registers back into a clock
  gate of their own, with ``host_rsp_ready`` on its enable (-206.0 ps after
  the tree in the release run's first attempt). Registers marked
  ``no_clock_gate`` now keep their enables as multiplexers
  (``dffunmap -ce-only`` ahead of ``clockgate`` in
  ``flow/common/synth.tcl``). In the synthesized top only the fold port's
  gates (``pc_fold_ready``) and the base gate (``pc_base_valid``) still take
  an input port on their enables, and those are split by location. Top
  synthesis gives 38,036 cells (37,112 before).

Not checked
-----------

These runs used the first pass's slice views and stopped at global routing.
The top's routing, ECO and sign-off follow in the release run.
