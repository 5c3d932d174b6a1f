Slice input hold budget and routed setup repair, 2026-12-26
===========================================================

The ECO'd slice of 2026-12-25 missed setup at SS by 104.6 ps, worst on
``req_base[12]`` into ``u_slice_port.g_buffer[0].g_half[0].base[12]``
through the hold buffer ``hold28157``. Its constraints held every input to
a hold budget of 0 ps from the mean clock arrival, so hold repair put
delay on the input paths for the whole spread of the slice's tree, and the
routed hold ECO added more. The frozen slice's own flow had also stopped
its setup repair at the worst 5% of endpoints (``TNS_END_PERCENT = 5``).

Budget
------

The top launches every slice input from a register of its own, clocked at
the mean arrival when the top's tree is balanced. A timing session on the
landed top's sign-off database at FF (one corner, 2,976 minimum paths into
the slices' inputs) read a clock-to-output of 27.6 ps at least, 31.5 ps at
the first percentile and 35.8 ps at the median (SDFHx1). The slice's SDCs
now hold inputs to 25 ps after the mean arrival in both modes, and
``signoff/spu_slice.toml`` gives the same 0.025 ns as the least input delay.
The top's own hold checks through the slice's views then hold the top to
that budget. Outputs keep a budget of 0 ps. In shift mode the same
registers launch the inputs, so shift takes the same budget.

ECO
---

``make slice-eco`` reads the frozen slice's routed database
(``5_3_fillcell.odb``) as before, with the steps ``trim design setup hold
mend`` (``flow/spu_slice/config.mk``). Hold buffers on setup paths under
40 ps at SS become BUFx2, setup is repaired on every miss to 30 ps, and hold
is repaired to 8 ps with 20 ps of setup kept. The trim step found no hold
buffer on such a path in this database, so it changed nothing. The session
ran at 6 threads in 4 min with the slow, typical and fast corners loaded.

.. list-table::
   :header-rows: 1

   * - Func, ECO session
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - before
     - -62.76 ps
     - +83.50 ps
     - +131.15 ps
     - -29.25 ps
     - -34.72 ps
     - -41.82 ps
   * - after setup repair
     - +23.55 ps
     - +107.46 ps
     - +150.61 ps
     - -29.25 ps
     - -34.34 ps
     - -41.82 ps
   * - after hold repair
     - +23.55 ps
     - +107.46 ps
     - +150.61 ps
     - +13.91 ps
     - +12.56 ps
     - +8.00 ps
   * - after the full reroute
     - -1.04 ps
     - +92.88 ps
     - +136.81 ps
     - +14.89 ps
     - +8.38 ps
     - +3.39 ps

Setup repair resized 751 cells (602 of them to LVT), inserted 9 buffers
and cloned 8 cells in 110 s. Hold repair inserted 2,948 buffers (the ECO of
2026-12-25 inserted 3,381 with a budget of 0). In all 3,663 cells were new,
moved or resized and 7,431 nets changed. The session then destroyed the
wires of 84,595 signal nets, keeping their guides.

The full reroute (``eco_route.tcl``, 8 threads) took 1 h 9 min and
28.4 GB at its peak, with 25,016 / 3,146 / 1,913 / 22 / 1 / 1 / 0
violations, and found no antenna violation. The reroute took 24.6 ps of
setup at SS, against 30 ps in the ECO of 2026-12-25.

Views
-----

The slice's views are written in a session a corner
(``scripts/slice_views.tcl``). For the routed slice that session ran
``extract_parasitics``, which fills the database's parasitic network but
annotates no net for the timer, so every view so far was written without
wire delay. The script now reads the flow's ``6_final.spef``. The clock
tree paths of the views, before and after:

.. list-table::
   :header-rows: 1

   * - Corner
     - Without wires (2026-12-25)
     - With the SPEF
   * - SS, min / max
     - 161.2 to 266.7 ps
     - 309.0 to 412.2 ps
   * - FF, min / max
     - 93.1 to 160.6 ps
     - 174.2 to 244.6 ps

Every top built so far balanced its tree against the views without wires,
which accounts for much of the gap between the top's sign-off and flat
timing (hold +2.5 ps against -87.6 ps at FF, setup -111.6 ps against
-622.5 ps at SS on the top ECO of 2026-12-25).

Sign-off
--------

The routed database went through the flow's finish and GDS steps, the
views were written again with the SPEF, and ``signoff run
signoff/spu_slice.toml -j 8 --record`` ran in full.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO'd slice, 2026-12-25
     - This run
   * - setup SS / TT / FF
     - -104.6 / +51.1 / +116.3 ps
     - -4.0 / +79.3 / +125.6 ps
   * - setup misses at SS
     - 1,398 endpoints, -25.18 ns
     - 2 endpoints, -5.1 ps
   * - hold SS / TT / FF, func and shift
     - +15.0 / +11.6 / +4.7 ps
     - +14.9 / +8.4 / +3.4 ps
   * - clock-pin slew at TT
     - 60.6 ps (4 pins over 60 ps)
     - 58.2 ps
   * - port-register skew SS / TT / FF
     - passed
     - 36.5 / 30.3 / 26.7 ps (limit 47.2 ps)
   * - drop VDD / VSS
     - 0.88% / 0.92%
     - 0.88% / 0.92% (limit 0.8%)
   * - power on the workload (TT)
     - 39.45 mW
     - 39.39 mW
   * - routing, DRC, LVS
     - clean, 0 judged, pass
     - clean, 0 judged (20,844 stock markers), pass

The worst setup path runs from ``fold_ready`` (its budget is 549.2 ps
after the mean arrival) through four LVT cells into
``u_fold_sequencer.fold_line[1]``, whose clock comes through the fold
sequencer's gate. None of its cells has a faster threshold voltage within
the flow's LVT and RVT libraries. The first run's verdict was FAIL only
because the pending row for the clock-pin slew no longer covered a failure;
the row was removed and sign-off was run again in full.

Open
----

- Setup at SS, -4.0 ps on two endpoints.
- Drop, 0.88% and 0.92% against 0.8%, from the slice's own grid.
- Size, 66,549 cells against 66,000 from the frozen RTL's synthesis.
- The top has not been signed off on these views (``runs/runs.rst``).
