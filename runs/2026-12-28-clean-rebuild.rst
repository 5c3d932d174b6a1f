Rebuild from an empty build folder, 2026-12-28
==============================================

``make signoff`` was started at 35ff96a in a checkout with an empty build
folder, at the flow's pinned thread counts (8, and 11 for the top's
detailed route). The slice's sign-off was started by hand beside the top's
part of the chain, with the command of ``make signoff-slice``, once the
slice's hand-off views were written. The top's part of the chain was still
in its first detailed route when the session closed, and was stopped there.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 69,113 cells in all
   * - clock tree (``cts_post.tcl``: memory clock pins joined to leaf nets,
       constraints read again, repair)
     - five memory clock pins on leaf nets 3.6 to 45.1 um away; setup
       -212.2 to -0.4 ps, hold -101.5 to -74.6 ps in the session
   * - global route
     - no overflow, 692,727 um, 6 min
   * - detailed route, 8 threads
     - 26,962 / 3,397 / 2,303 / 80 / 11 / 9 / 0 violations, 553,849 um,
       1 h 27 min, 28.4 GB
   * - ECO session (trim, design, setup, hold, mend; three corners)
     - setup TNS -13.4 ns to 0, hold TNS -7.39 ns to 0; 3,569 cells new,
       moved or resized, 7,083 nets
   * - full reroute (``eco_route.tcl``, 8 threads)
     - 27,634 / 3,411 / 2,365 / 41 / 11 / 11 / 0 violations, 557,372 um,
       1 h 19 min, 28.6 GB
   * - swap session (15 ps)
     - 11 cells swapped in place
   * - swaps of one corner (``5_6_vt_swap``)
     - 4 cells; setup +15.77 ps at SS, +126.03 at TT, +176.42 at FF; hold
       +2.44 / +6.68 / +3.63 ps at SS / TT / FF, the same with the scan
       controls free
   * - finish, views of each corner in a session of its own, memory check
     - pass

``signoff run signoff/spu_slice.toml -j 8 --record`` (all checks, all
corners, 1,703 s): ``SIGNOFF PASS spu_slice``, 28 passed; not applicable:
frozen, antenna, rebuilt, levels, faults, record. The 16 figures that it
wrote to ``runs/signoff.csv`` are those of the slice's sign-off in
``runs/2026-12-27-clock-pin-views.rst``, digit for digit: setup +15.77 ps
and hold +2.51 ps, 557,370 um of wire, 39.17 mW, 69,108 cells in the size
count. Beside them the sign-off read DRC 0 judged markers (26,784 stock
markers not judged), IR drop 0.413%, mutants 29 of 30 and 19 of 20. The
slice of the current head is therefore the slice that the top of
``runs/2026-12-28-top-close2.rst`` was built on.

Top
---

On the slice's views from this run:

- Synthesis: 34,652 cells, as before.
- Clock tree: setup -410.2 to -75.3 ps and hold -444.3 ps in the tree
  step's session; hold session at FF alone (``4_2_hold``): hold -118.0 to
  -72.6 ps.
- Global route: no overflow (24.64% of resources used), 15 min. Hold
  sessions after it: at SS alone, hold -72.9 to +14.9 ps with setup -1.95
  ps; at SS and FF together, with the control clocks left out, hold -408.7
  to +9.3 ps; the trim at SS then takes setup from -76.8 back to -1.95 ps.
- Detailed route, 11 threads: 36,478 and 5,142 violations after the first
  two iterations, 26 GB (35,071 and 5,325 in
  ``runs/2026-12-27-clock-pin-views.rst``). Stopped in its third iteration
  with the session.

The top's tree and global route differ from those of the earlier build,
whose placement and tree had read views written before the slice's swap
stage (``runs/2026-12-27-clock-pin-views.rst``). Its ECO stages (``5_4`` to
``5_11``), its GDS and its sign-off have not been run from this folder.

Not run
-------

- The top from its detailed route on, its sign-off, the project's own
  checks (``make checks``) and ``make verif-netlist``.
