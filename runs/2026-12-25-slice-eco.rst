Routed hold ECO on the frozen slice, 2026-12-25
===============================================

The frozen slice (``runs/2026-12-24-frozen-slice.rst``) is routed clean but
misses hold at sign-off. ``make slice-eco`` (``flow/common/eco.tcl``) is
meant to repair hold on the routed database with extracted parasitics and
route only the nets that the repair touches. Every run below started from a
copy of the frozen slice's ``5_route.odb`` at ``NUM_CORES=3`` under a 14 GB
limit on virtual memory. The stage does not yet finish within that limit,
so the slice was not finished again and no sign-off was run.

Repair
------

The ECO session reads the routing's own parasitics (``extract_parasitics``
with the platform's rules, one ``read_spef -corner`` for each corner). Its
timing before the repair equals sign-off's:

.. list-table::
   :header-rows: 1

   * - Frozen slice, functional constraints
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
     - Slew over 0.32 ns at SS
   * - sign-off (``build/signoff_ref/spu_slice``)
     - -62.8 ps
     - -29.3 ps
     - -34.7 ps
     - -41.8 ps
     - 3 pins, worst 0.3205 ns
   * - ECO session before the repair (``5_4_eco.log``)
     - -62.76 ps
     - -29.25 ps
     - -34.72 ps
     - -41.82 ps
     - 3 pins, worst 0.3205 ns

Since the two agree, the margin was cut from 8 to 3 ps. The slow, typical
and fast corners are loaded together (``CORNERS="slow typical fast"`` in the
rule). The functional constraints have a single clock and no generated
clock, so the corners do not mix latencies, and setup stays guarded at SS
in the same session. ``repair_design`` put one buffer on the net of the three
slew pins. ``repair_timing -hold`` found 1,639 endpoints within 3 ps at one
corner or more, inserted 1,525 hold buffers in 106 s, and left
``u_slice_port.slot_be[3]$_DFFE_PP_/SI`` at -4.9 ps (RSZ-0064). The
release slice at 8 ps had taken 3,263 cells. With the other cells locked,
``detailed_placement`` moved only the 1,526 new cells (6.1 um at most),
``check_placement`` passed, and the incremental global route of the 2,999
touched nets reported no congestion. Setup after the repair was not
measured, since no run reached the final extraction.

Why the detailed route exploded
-------------------------------

``detailed_route`` takes every net that has a route guide as unrouted, and
the routed database keeps guides for all of them. On the unchanged slice,
with no ECO edit at all, it assigned the same 369,684 vertical and 258,765
horizontal track segments as the original route and rerouted every net on
top of the old wires. Its first iteration reached 11.1 GB at 10% and ran out
of memory. The release slice's ECO did the same (376,669 and 263,426
segments), which gave 1,097,089 violations at 30% and 33 GB.

A second fault was found on the way. ``extract_parasitics`` rewrites every
wire without the router's patches (``RECT`` in DEF): on the first 5,000 nets
7,926 patches before the extraction, none after it. The ECO extracts before
it edits, so it would have written every net of the slice back without its
patches. The script now reads them from a DEF of the block before the
extraction and writes them back with ``dbWireEncoder``.

Holding the other nets
----------------------

All nets but the 2,999 touched ones must stay out of the router's work.
Three ways were tried in scratch sessions on ``5_4_eco_placed.odb``, which
the stage writes after the incremental global route:

.. list-table::
   :header-rows: 1

   * - Held nets
     - Nets routed
     - Pin access
     - First iteration
   * - special, with their wires and patches copied to special wiring
       (87,605 nets, 1,607,775 shapes)
     - 3,000
     - 6.5 min, 6.0 GB
     - 11.0 GB at 10%, 13.4 GB at 20%, out of memory
   * - special, without shapes
     - 3,000
     - 6.5 min
     - 5.1 GB at 10%, 13.4 GB at 50%, out of memory (glibc's mmap and trim
       thresholds at 64 kB changed nothing)
   * - special, without shapes
     - 20
     - 25 s
     - done at 2.8 GB, 0 violations, then signal 11 in the router's
       ``updateDbAccessPoints``
   * - wires detached, guides cleared
     - 20
     - 15 min
     - done, 0 violations; no held net got a wire, all 87,605 took theirs
       back

The router ignores the special nets' regular wires (its region query is the
same with or without them), so they need special wiring. Special nets crash
the router when it writes access points, and detached wires pass, so the
script now routes with detached wires and copies the held shapes into
obstructions. The first iteration's memory appears to grow with the work in
its tiles rather than with the threads (the original route reached 9.6 GB at
10% with 8 threads, this slice 11.1 GB with 3).
The touched nets are therefore routed in bands of rows, the later bands
without pin access.

With four bands of 750 nets, band 1 took the rows from 13.2 to 87.7 um,
since a few of its nets have guides that long, and 1,381,346 obstructions.
Pin access took 18 min (5.9 GB), and the first iteration reached 8.3 GB at
10% and 12.4 GB at 20% before it ran out of memory.

A last scratch session routed two bands of 150 nets, the lowest in the die,
each with obstructions only inside its nets' guide box widened by 5 um:

.. list-table::
   :header-rows: 1

   * - Band
     - Obstructions
     - Pin access
     - Violations after iterations 0 to 4
     - Time, memory after the band
   * - 1, 150 nets
     - 217,316
     - 17 min, all pins
     - 46, 34, 25, 5, 5
     - 21 min, 7.6 GB
   * - 2, 150 nets
     - 651,295
     - skipped (``-no_pin_access``)
     - 59, 13, 5, 5, 5
     - 3 min, 6.7 GB

Bands of this size fit (7.7 GB at the peak), memory does not pile up from
one band to the next, and the access points
that band 1 leaves in the database serve the later bands. Neither band
reached zero within five iterations. The remaining markers were not read
(that session wrote no DRC report). With the held wires fixed, the router
cannot move a neighbour out of the way.

Open
----

- ``make slice-eco`` still fails under 14 GB, and the slice was neither
  finished (``slice-final``), nor given views, nor signed off. Its
  ``5_route.odb`` is the frozen one.
- The committed stage still runs four bands of 750 nets with a 5 um reach
  in rows. The next trial should take bands of about 150 nets with the
  guide box as the obstruction window (20 bands in about 100 min), and then
  route the leftover markers' nets with their neighbours released. The same
  script could instead run with the memory of a full route, about 24 GB.
- Setup and hold after the ECO, and the slew pin, are unmeasured.
- The slice has since moved to a full reroute after the repair
  (``runs/2026-12-25-slice-eco-full.rst``), and the banded mode is kept as
  ``ECO_ROUTE_MODE = bands``.
