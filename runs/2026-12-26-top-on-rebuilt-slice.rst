Top on the rebuilt slice's tree-step views, 2026-12-26
======================================================

The slice was rebuilt with its port buffers next to their pins
(``runs/2026-12-26-slice-rebuild.rst``). Its views from the tree step
(``make slice-cts-views``) give ``req_be[0]`` 0.98 fF of pin capacitance at
SS, against 15.99 fF in the routed views of the slice of 2026-12-26, whose
input buffer sat 90 um from the pin. The top was built on those views up to
global routing (``make top-grt``, 6 threads) with the grid, slice clock feeds
and slew limit of ``runs/2026-12-26-top-rebuild.rst``, to judge the top
before the slice's routed views existed, and again on the routed views with
the clock split of ``runs/2026-12-26-top-clock-pins.rst``. Neither was
routed in detail.

Results
-------

Timing was read in one session a corner with the global routes'
parasitics (``scripts/timing_report.tcl``) on the database after the hold
passes.

.. list-table::
   :header-rows: 1

   * - Top, global route
     - Cells after synthesis
     - Hold buffers
     - Overflow
     - Setup SS
     - Hold FF
   * - rebuild of 2026-12-26 on the routed views with the slice's wires
     - 38,072
     - 6,247 after the tree step, more after global routing
     - none
     - -144.1 ps, TNS -69.9 ns
     - -11.4 ps
   * - this run, on the rebuilt slice's tree-step views
     - 37,387
     - 5,989 after the tree step, 2,805 after global routing
     - none
     - -79.1 ps, TNS -33.2 ns (920 endpoints)
     - -4.8 ps, TNS -7.9 ps
   * - the same, on the rebuilt slice's routed views (``views_r1``, before
       the slice's swap session, which changed 7 cells)
     - 37,387
     - 6,012 after the tree step, 1,821 after global routing
     - none
     - -128.7 ps, TNS -91.5 ns (1,763 endpoints)
     - -7.5 ps, TNS -53.2 ps
   * - the same, on the signed-off slice's routed views, with the clock
       layers, wire estimate and gate balance of
       ``runs/2026-12-26-top-clock-balance.rst``
     - 37,387
     - 270 after the tree step, 79 in the slow pass; the two-corner pass
       was stopped unfinished at landing
     - none (after 23 extra iterations)
     - -73.8 ps, TNS -18.6 ns (1,067 endpoints), read before the hold
       passes
     - not read

The setup misses fall into three groups::

    269   -79.1  host_rsp_ready -> u_return_mux.u_host.skid_data[]
    268   -71.4  host_rsp_ready -> u_return_mux.u_host.out_data[]
     76   -50.0  u_req_west.out_data[] -> u_slice0/req_data[]
     83   -48.2  u_req_west.out_data[] -> u_slice0/req_base[]
     85   -40.3  u_slice0/rsp_valid -> u_return_mux.u_pair0.skid_data[]

On the routed views the slices' outputs join the worst group: 266
endpoints ``u_slice5/rsp_valid`` into ``u_return_mux.u_pair2.out_data``
at -74.7 ps, and the same for the other pairs down to -61.4 ps, with
``host_rsp_ready`` at -128.7 ps.

On the worst path on the tree-step views ``host_rsp_ready`` is taken 425 ps after the late mean
clock arrival (992.3 ps), and the capturing register's clock arrives at
840.8 ps, early-derated. The register is clocked about 60 ps before the mean
and the 5% derates take about 44 ps more. The logic from the port is
395 ps of fanout buffering to 540 registers.

The register tree is not balanced after global routing. At SS the 11,414
register clock pins arrive between 902 and 1,097 ps (10th percentile 938,
median 983, 90th percentile 1,042). At FF after the tree step, before hold
repair, 3,529 endpoints miss hold, at worst -120.1 ps, nearly all between
registers of the top (467 endpoints ``u_control_regs.count_rst`` into
``u_control_regs.count`` at -73.0 ps). They take the 8,794 hold buffers.
The slices' inputs are not among the worst hold misses.

With the clock balance on the signed-off slice's views the worst setup
path is ``u_slice7/fold_valid`` into the enable of
``u_fold_mux.u_fold_pair3.u_out_gate`` (-73.8 ps), then ``host_rsp_ready``
into ``u_return_mux.u_host.out_data`` (268 endpoints at -45.5 ps) and the
slices' ``rsp_valid`` into the pair skids (-35.6 ps). That die is
718.146 x 393.930 um.

Full setup repair at global routing
-----------------------------------

The flow repairs the worst 5% of setup misses (``TNS_END_PERCENT = 5``).
The global route step was run again from the same ``4_cts.odb`` with
``TNS_END_PERCENT=100`` (22 min 26 s at 3 threads, against 19 min 34 s at
6 threads). The repair inserted 100 buffers and setup at SS read worse
before the hold passes:

.. list-table::
   :header-rows: 1

   * - Global route, before the hold passes
     - Setup SS
     - Endpoints
   * - ``TNS_END_PERCENT = 5``
     - -79.1 ps
     - 920
   * - ``TNS_END_PERCENT = 100``
     - -109.9 ps
     - 949

The repair session loads both corners, where the control clock's latency
mixes them, and the flow's own figure stayed at -132.75 ps in both runs.
The setting stays at 5.

Open
----

- The register tree's spread after global routing comes from the clock
  nets above the leaves, which the global router takes round the spine's
  buses (``runs/2026-12-26-top-clock-balance.rst``). That study's clock
  layers, wire estimate and gate balance narrow the spread from 104.2 ps to
  66.6 ps (10th to 90th percentile) with setup at -82.1 ps, on the
  tree-step views. They are in the flow but have not been run on the
  routed views.
- The return mux's input paths (``host_rsp_ready`` and the slices'
  ``rsp_valid`` into the skid registers' enables) need more of the period
  than the top's clock skew and derates leave them.
- The top was not routed in detail, so the grid's route convergence on
  the new slice pins is not known.
