Rebuild from an empty build folder, the top's ECO stages, 2026-12-29
====================================================================

This run continues ``runs/2026-12-28-clean-rebuild.rst`` in the same build
folder: the slice of that run (GDS, views, SIGNOFF PASS) and the top's
saved databases up to its global route and hold sessions (``5_1_grt.odb``
with the result of ``5_2_hold``). The checkout was laid anew, so its files
were dated back to make the saved stages count as up to date, and the top
was continued with ``make top-final TOP_SLICE_VIEWS_TARGET=``: the slice's
views of that run serve as they are, since ``slice-final-views`` writes them
again on every call and the top would then be synthesized again. Threads as
pinned: 11 for the top's routes, 8 elsewhere. From ``5_7`` on the chain ran
under ``make -j4``, so that the shift-mode hold lists and the port-register
list of each patch are written side by side.

The chain stopped once, in ``5_5_swap_apply``, and ran on after the fix of
c387779 (below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - detailed route (``5_2_route``), 11 threads
     - 36,478 / 5,142 / 3,430 / 216 / 8 / 2 / 2 / 0 violations, 1,985,244 um,
       1 h 30 min, 27.2 GB
   * - setup swaps on the routed top (``5_5_swap``, three corners, SLVT
       read in), first attempt
     - the apply session stopped: ``eco swap:
       u_return_mux.u_host.head_copy[13]$_DFF_P_ or SDFHx1_ASAP7_75t_SL not
       found``. ``eco.tcl`` wrote the list as plain text, and the database
       keeps that name with escaped brackets, which the reader's ``lassign``
       took away. Since c387779 the list is written as Tcl lists, as those
       of ``setup_swap.tcl`` and ``vt_swap.tcl`` were.
   * - ``5_5_swap`` again
     - setup TNS at the three corners -13,885 ps before, -121.0 ps after;
       615 cells listed (590 to LVT, 25 to SLVT) and swapped, wires kept
   * - swaps of one corner (``5_6``)
     - SS session: 17 early and 13 late port registers past 42 ps of the
       mean arrival (worst 76.9 ps); two clock buffers one flavour slower
       and seven faster leave 0 early and 13 late (worst 72.9 ps, the
       seven then SLVT with no faster twin); setup -31.97 ps (TNS
       -104.8 ps), hold -0.51 ps; 10 cells in all. FF session: hold
       -23.10 ps (``threshold_half[6]``), 126 endpoints under 5 ps, 7 cells
   * - closing patch (``5_7_close``, SS and FF)
     - 13 shift-mode chains of 46 stages on the AXI4-Lite inputs (two of
       them, ``axil_awvalid`` and ``axil_wvalid``, with func setup -39.3 and
       -37.4 ps in the patch session), 12 slice output buffers moved to
       their pins, no early port register, 8 late ones listed (up to
       72.9 ps, not mended), hold mends at FF; setup -32.0 ps (TNS
       -117.0 ps) and hold +5.1 ps in the session; 314 cells, 572 nets
   * - every net routed again (``5_7_close_route``), 11 threads
     - 36,320 / 5,001 / 2,938 / 151 / 17 / 2 / 2 / 0 violations, 1,985,153
       um, 1 h 37 min
   * - setup swaps (``5_8_setup``, SS and FF, control clocks left out)
     - clock group at SS -70.8 ps before, -28.94 ps after (ICG enables in
       ``u_return_mux`` from ``u_slice2``); 233 cells one flavour faster
   * - swaps of one corner (``5_8``)
     - SS: setup -28.94 ps, hold -1.71 ps, no swap; FF: hold -24.14 ps at
       ``threshold_half[6]``, 17 endpoints under 5 ps, no swap
   * - second closing patch (``5_9_close2``, SS and FF)
     - no shift-mode chain needed; slew repair and hold mends at FF (12
       pins); setup -14.9 ps (one endpoint) and hold +5.2 ps in the
       session; 30 cells, 58 nets
   * - every net routed again (``5_9_close2_route``), 11 threads
     - started at 05:18; see "Not run"

The sessions of ``5_6`` and ``5_8`` at FF read hold misses of -23 to -24 ps
on ``threshold_half``, which the patch sessions of SS and FF together read
as met; sign-off, one corner at a time, will judge them.

A session of FF alone on ``5_8_vt_swap.odb`` with the func SDC
(``scripts/timing_report.tcl``, its own extraction, run by hand beside the
second patch's route) reads the same: hold -24.1 ps (TNS -132.7 ps), setup
met. The worst path runs from ``u_control_regs.fold_threshold[2]`` (clocked
by ``ctl_clk``, 438.0 ps of clock network) through an inverter and a buffer,
both RVT, to ``threshold_half[6]`` (``clk``, 540.9 ps): a crossing from the
control clock into the core clock. The patch sessions load SS and FF
together and leave the control clocks' hold out, since their latency mixes
the corners there, and the sessions of FF alone only swap flavours, which
these RVT cells no longer allow; after the tree's hold session
(``4_2_hold``) no stage of the chain mends hold on these paths with a
buffer.

This top is not the top of ``runs/2026-12-28-top-close2.rst``: after its
first route, that layout read setup -72.5 ps at SS after the first patch and
+0.47 ps at sign-off after the second, while this one reads -28.94 ps after
the same stages' swaps. Its figures here are those of the flow's sessions,
not of sign-off.

Slice views kept by content
---------------------------

``make slice-final-views`` wrote the slice's views on every call, so a
second ``make signoff`` in this folder would have synthesized the top again;
this run therefore called ``make top-final TOP_SLICE_VIEWS_TARGET=``. The
rule now writes the views only where the content of their inputs differs
from that recorded beside them (``inputs.sha1``). Tried with the views sent
to an empty folder (``SLICE_VIEWS=/tmp/viewtest``): the first call wrote
them (three sessions, memory check PASS) and the key; the second printed
"inputs unchanged ..., views kept". The first version of the key took the
slice's GDS in, and the second call wrote the views again: the flow's
finish step merges the GDS on every call (its ``check-klayout``
prerequisite is phony), with a new date in the GDS header. The key now
takes the final database in its place. The three timing views, the
abstract and the netlist written in that trial equal byte for byte those of
this build's view folder, which was given the same key.

CI dry run
----------

Clean clone, empty HOME, ``.ci/run``, beside the top's patch routes:
c387779 5 passed, 0 failed, 971 s; 39b0cf4 5 passed, 0 failed, 1,285 s. The
landing head adds only this record's figures.

The project's own checks of the slice, on this build's slice
(``make slvt-share-slice slice-utilization scan-shift-slice``, beside the
top's first route): SLVT share 0.00% (PASS), standard cells 62.05% of the
free area (PASS, 52% to 68%), scan shift of 4 chains, 14,038 flops (PASS).

Not run
-------

- The second patch's route was still running when the session closed and
  stops with it; ``5_10``, ``5_11``, the top's GDS, its sign-off, ``make
  checks`` (all but the slice's two above) and ``make verif-netlist`` (all
  but the slice's scan shift) have not been run from this folder.
- ``make signoff`` as one command from an empty folder has not been seen to
  end: it was continued by stage targets, as above.
