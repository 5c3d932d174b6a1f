Routed hold ECO on the frozen slice with a full reroute, 2026-12-25
===================================================================

The frozen slice misses hold at sign-off by -29.3 ps at SS, -34.7 ps at TT
and -41.8 ps at FF. Routing only the nets that the repair touches never
reached zero violations within 14 GB (``runs/2026-12-25-slice-eco.rst``),
so ``flow/common/eco.tcl`` now has a second way to finish. With
``ECO_ROUTE_MODE = full``, the slice's setting, the repair session destroys
the wire of every signal net after the incremental global route, keeps all
route guides and writes ``5_4_eco_unrouted.odb``. A separate session
(``make slice-eco-route``, ``flow/common/eco_route.tcl``) then runs a plain
``detailed_route`` with the flow's arguments for the slice
(``-droute_end_iter 24 -verbose 1 -drc_report_iter_step 5``) and the
flow's antenna repair, places the fillers, writes ``5_4_eco.odb`` and reports
timing on newly extracted parasitics. The banded mode is kept as
``ECO_ROUTE_MODE = bands``.

The repair session was run up to the unrouted checkpoint. The route session,
``slice-final``, the views and sign-off were not run.

Repair
------

Each session started from a copy of the frozen ``5_route.odb`` at
``NUM_CORES=4`` under a 14 GB limit on virtual memory. The last one took
4 min 6 s and 4.7 GB at its peak (``/usr/bin/time``). Its timing before the
repair is the same as in the earlier trials and in sign-off.

The hold margin was raised from 3 to 8 ps. The session's worst slacks equal
sign-off's within 0.05 ps, and the closing notes of ``signoff help closing``
(asap7, at 20,000 cells and more) give up to 7 ps of change in slack from a
full reroute after an ECO. One more picosecond covers the estimate of the
nets that the repair changes until they are routed. At 8 ps,
``repair_timing -hold`` found 3,864 endpoints under the margin, against
1,639 at 3 ps.

Two faults were found and fixed on the way:

- Nets changed by the repair had no parasitics and were timed by wire load
  (EST-0027), without the delay of their wires. The session now runs
  ``estimate_parasitics -placement`` before it reads the SPEF, so that only
  changed nets are estimated from placement. The timing before the repair
  did not change.
- ``repair_timing`` left ``u_slice_port.slot_be[3]$_DFFE_PP_/SI`` at
  -4.92 ps at FF (RSZ-0064) with either estimate, although the pin has
  188 ps of setup slack. Its path runs from ``scan_in[1]`` through a hold
  buffer and the port buffer over 16.8 fF of wire. Endpoints that the repair
  leaves under the margin now get a ``BUFx2_ASAP7_75t_R`` at the pin itself
  (``insert_buffer -load_pins``, ``ECO_HOLD_CELL``), in up to three rounds,
  where setup slack exceeds 50 ps. That took 69 buffers in the first round
  and 3 in the second.

.. list-table::
   :header-rows: 1

   * - Functional constraints
     - Before the repair
     - After, nets by wire load, no pin buffers
     - After, nets from placement, no pin buffers
     - After, nets from placement, pin buffers
   * - Hold SS
     - -29.25 ps
     - +13.91 ps
     - +13.91 ps
     - +13.91 ps
   * - Hold TT
     - -34.72 ps
     - +3.62 ps
     - +3.62 ps
     - +12.56 ps
   * - Hold FF
     - -41.82 ps
     - -4.92 ps
     - -4.92 ps
     - +8.00 ps
   * - Hold TNS
     - -7,263.4 ps
     - -4.9 ps
     - -4.9 ps
     - 0
   * - Setup SS
     - -62.76 ps
     - -62.76 ps
     - -62.76 ps
     - -62.76 ps
   * - Setup TT
     - +83.50 ps
     - +83.50 ps
     - +83.50 ps
     - +83.50 ps
   * - Setup FF
     - +131.15 ps
     - +131.15 ps
     - +131.15 ps
     - +131.15 ps
   * - Setup TNS
     - -7,369.4 ps
     - -8,127.4 ps
     - -9,914.7 ps
     - -9,914.7 ps
   * - Slew over 0.32 ns
     - 3 pins, worst 0.3205 ns
     - none
     - none
     - none
   * - Hold buffers
     - none
     - 3,381
     - 3,360
     - 3,432 (3,360 and 72 at pins)
   * - Log
     - ``5_4_eco.log``
     - ``5_4_eco_trial1_wireload.log``
     - ``5_4_eco_trial2_unmended.log``
     - ``5_4_eco.log``

The logs are in ``build/flow/spu_slice/logs/asap7/spu_slice/base``. In the
last session ``repair_design`` put one buffer on the net of the three slew
pins. ``detailed_placement`` moved only the 3,433 new cells (14.4 um at
most, 1% more HPWL) with every other cell locked, and ``check_placement``
passed. The incremental global route of the 6,693 touched nets reported no
congestion. The session then destroyed the wires of 85,818 signal nets and
found no net of two pins or more without guides.

The worst setup endpoint at SS is unchanged, but setup TNS grew by 2.5 ns.
With wire load, which leaves out the wires of every changed net, it grew
by 0.8 ns, so the routed value is expected between the two. Hold after the repair is an
estimate until the slice is routed again. The router also reroutes the clock
nets, so the clock tree's latencies move as well.

Route session
-------------

``make slice-eco-route`` runs ``eco_route.tcl`` at ``NUM_CORES=8``. The
slice's own detailed route took 1 h 37 min and 29.3 GB at its peak with
the same arguments, and this one is expected to need as much. It cannot run
beside the top's detailed route (about 27 GB of the machine's 47 GB). It
stops with an error, and writes ``5_4_eco-failed.odb``, if any routing
violation or unrouted net is left, and otherwise copies ``5_4_eco.odb`` over
``5_route.odb``.

In this build folder ``make slice-final`` must not be used. The folder holds
only the frozen slice's stage results, so the flow's ``finish`` target would
run synthesis and every stage again, including a full detailed route. The
flow's ``do-finish`` and ``do-gds`` targets finish from ``5_route.odb``
without checking the earlier stages, and ``make -o slice-final
slice-final-views`` then writes the views.

Route run
---------

``make slice-eco-route`` ran in the same build folder at 8 threads, beside
the top's sign-off and own checks. Detailed routing went 25,404 / 2,804 /
1,836 / 51 / 7 / 7 / 5 / 0 violations in 95 min (the frozen slice's own
route: 24,557 / 3,018 / 1,797 / 32 / 4 / 3 / 3 / 0), antenna checks found
none, and ``5_4_eco.odb`` replaced ``5_route.odb`` in that folder. The
session's own extraction, with the slow, typical and fast corners loaded
together, then read:

.. list-table::
   :header-rows: 1

   * - Frozen slice, func
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
     - Setup TNS
   * - sign-off before the ECO
     - -62.8 ps
     - +71.0 ps
     - +120.2 ps
     - -29.3 ps
     - -34.7 ps
     - -41.8 ps
     - -7.69 ns
   * - ECO session after the route (``5_4_eco_route.log``)
     - -93.1 ps
     - +63.6 ps
     - +127.6 ps
     - +15.0 ps
     - +11.6 ps
     - +3.4 ps
     - -19.36 ns

Hold is met at every corner by the session's reading, and setup at SS lost
30 ps (worst ``u_slice_port.g_buffer[0].g_half[0].base[12]``, as before the
ECO). The slice was not finished, given views or signed off, so these are
not sign-off figures.

Finish, views and sign-off (2026-12-25, afternoon)
--------------------------------------------------

(``make slice-eco-route`` is now the second step of ``make slice-eco``,
which reads ``5_3_fillcell.odb``, equal to the ``5_route.odb`` that this ECO
read.)

The routed database went through the flow's finish and GDS steps
(``do-finish do-gds``, 3 min), the memory check, and
``make -o slice-final slice-final-views`` (three view sessions, one a
corner, and the hand-off GDS with its via cells renamed). The abstract LEF
equals the frozen slice's. The views change the top's budgets: the slow
view's input setup constraints rose by 37 ps on average and by up to
138 ps (``req_data[42]``), its input hold constraints fell by 19 ps on
average, and ``rsp_last``'s clock-to-output rose by 73 ps, since the hold
buffers sit on the input and output paths.

``signoff run signoff/spu_slice.toml -j 8 --record`` (22 min, from the
ECO worktree, so the lock check had no lock to compare and said N/A). It
said SIGNOFF FAIL on clocks (below) and on electrical, whose pending row no
longer matched a miss. With the pending rows brought up to date, a second
full run (``-j 3``, 50 min, ``build/signoff/spu_slice_b`` in the ECO
worktree, the report that the top's sign-off reads) said SIGNOFF OPEN:
23 passed; open: size, ir, slack, clocks. Its figures equal the first's:

.. list-table::
   :header-rows: 1

   * - ECO'd slice, func
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
     - Setup TNS
   * - sign-off
     - -104.6 ps
     - +51.1 ps
     - +116.3 ps
     - +15.0 ps
     - +11.6 ps
     - +4.7 ps
     - -25.18 ns (1,398 endpoints)

Shift mode: setup +3,527.0 / +3,684.8 / +3,750.0 ps, hold as in func. Other
checks: DRC 0 judged (20,991 stock markers), LVS, routing (0 violations),
crossings, gatesim, equiv, rtl, power (39.45 mW) pass; electrical now
passes (the frozen slice had three slew pins over); clocks fails on
clock-pin slew at TT, 60.6 ps against 60 ps on 4 of 14,038 pins (worst
``u_slice_port.slot_tag[32]``); drop 0.88% on VDD and 0.92% on VSS against
0.8%; size open as before. The worst setup path is the input
``req_base[12]`` into ``u_slice_port.g_buffer[0].g_half[0].base[12]``
through ``hold28157`` (HB4xp67, 126 ps at SS); 448 of the misses start at
``req_base``, 170 at ``req_data``, 638 inside ``u_slice_port``.

Open
----

- Setup at SS misses by 104.6 ps (-62.8 ps before the ECO); the hold
  buffers on the inputs take most of it. No setup ECO has been run on the
  slice.
- Clock-pin slew at TT is 0.6 ps over on four pins.
