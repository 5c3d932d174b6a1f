Release run of 2026-12-24
=========================

The run was made from a clean clone in an empty build folder, with the
targets of ``make signoff`` started one by one: ``make slice-final-views``,
``make signoff-slice``, the top through ``make top-grt`` on the slice's
clock-tree views (``TOP_SLICE_VIEWS=build/flow/spu_slice/views_cts``) so
that it could start while the slice was routed, then ``make top-final`` on
the routed slice's views. The slice was built from 334c60a (slice RTL
unchanged since 8689fac) and the top from 2bda1b9. Every stage ran at
``NUM_CORES=8``.

Slice
-----

Synthesis gave 71,402 cells. The clock tree step repaired setup from -427.5
to -199.9 ps and placed 13,355 hold buffers. Global routing ended without
overflow in 448 s, and detailed routing took 99 minutes and seven iterations
(26,137, 3,005, 2,035, 33, 4, 4 and 0 violations) for 556,080 um of wire.

``signoff run signoff/spu_slice.toml --record`` (all checks, all corners):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - setup, func
     - -186.1 ps at SS (869 of 28,434 endpoints, -12.54 ns), -25.2 ps at TT,
       +61.9 ps at FF
   * - hold, func
     - -53.1 ps at SS, -52.6 ps at TT, -63.1 ps at FF (1,421 endpoints)
   * - setup and hold, shift
     - setup +3,437.9 ps at SS; hold as in func
   * - DRC
     - pass, 0 judged markers (20,471 stock-rule markers not judged)
   * - LVS, routing, grid, macros, placement, equivalence, crossings
     - pass
   * - antenna
     - not applicable, the kit has no antenna rules
   * - IR drop (static, workload activity)
     - 0.71% on VDD, 0.76% on VSS, against 0.8%
   * - power (TT, workload)
     - 36.08 mW, of which 22.44 mW in the macros
   * - size
     - 65,508 cells, buffers and ties aside, against 66,000
   * - clocks
     - port-register skew 56.0 ps against 47.2 ps (11 registers), clock-pin
       slew 61.9 ps against 60 ps at TT (2 pins)
   * - gate-level simulation
     - every run fails from the seed2 random start (the top's AXI4-Lite port
       stays active through the control reset); seed1, seed3 and the
       all-ones start pass, the workload among them
   * - bench, coverage, mutants
     - pass (26 of 30 and 18 of 20 mutants caught)

Die 160.92 by 160.92 um, core 158.76 by 158.76 um, cell area 12,383 um2,
utilization 63.4% of the core after routing. Against the first full pass the
setup misses fell from 6,320 endpoints and -448.4 ns to 869 and -12.5 ns,
mostly from the port-register changes of the top timing work and the parked
line. The worst path is the same: ``req_last`` into an input-buffer gate's
enable.

Hold ECO
--------

``flow/common/eco.tcl`` repairs hold on the routed slice with extracted
parasitics, locks the cells that the repair leaves alone, and routes again
only the nets of new and moved cells. On the release slice it found 3,176
endpoints within 8 ps and changed 3,263 cells (6,525 nets). Its detailed
route then reported 1,097,089 violations in the first iteration at 33 GB and
was stopped. An earlier attempt at a 15 ps margin (6,307 cells) stopped on
congestion in the incremental global route. The stage is not in the build
chain (``make slice-eco``), and the slice was finished without it.

Top
---

The top was synthesized (38,036 cells), placed and given its tree on the
slice's clock-tree views (``views_cts``), so that it could start while the
slice was routed. After the tree and the hold repair in the fast-corner
session (9,850 buffers, worst -108.8 ps left on scan hops into the control
registers) it read -173.0 ps of setup at SS (TNS -62.2 ns) and -157.9 ps of
hold at SS. Global routing ended without overflow in 851 s (M4 at 41.7%,
the fullest layer), 2,097,558 um of wire.

The clock-tree views put the slices' registers 346 to 493 ps behind their
clock pin at SS, the routed slice's views 180 to 320 ps. The top's tree
balances its own registers against that insertion, so on the routed views
the same database read, at global route:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Setup TNS
     - Hold
     - Hold TNS
   * - SS
     - -443.9 ps
     - -502.8 ns
     - -278.4 ps
     - -575.7 ns
   * - FF
     - -51.5 ps
     - -0.10 ns
     - -193.4 ps
     - -458.5 ns

The worst setup paths run from the western request stage into slices 0 and
2. Detailed routing of that database reached 35,479 violations after its
first iteration (45 minutes at 8 threads, 23 GB) and was stopped, since the
layout could not be signed off against the routed slice's views. The early
views serve placement only, and the tree must be built on the views of the
routed slice.

The top was then built again from synthesis on the routed slice's views
(``make top-grt``). At placement it read -51.8 ps at SS (TNS -8.63 ns),
worst ``host_rsp_ready`` into the host stage's data multiplexers. After the
tree and the fast-corner hold repair (10,051 buffers, -212.6 to -93.4 ps at
FF), global routing ended without overflow in 1,225 s. At global route:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Setup TNS
     - Hold
     - Hold TNS
   * - SS
     - -310.3 ps
     - -61.16 ns
     - -138.0 ps
     - -1.42 ns
   * - FF
     - met
     - 0
     - -152.7 ps
     - -6.71 ns

The worst setup paths start in slice 5 and end in the return multiplexer,
and run from the western request stage into slice 2. Detailed routing of
this database was not started in this session.

.. image:: pictures/spu_top_global_route.png

The picture (``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py`` on
``5_1_grt.odb``) shows the slices in orange and the top's cells in blue,
which fill the spine and the centre column. The routed slice is in
``pictures/spu_slice_routed.png``, drawn from its ``6_final.odb``.

Not run
-------

The top's detailed routing, GDS, sign-off run, flat timing, scan shift on
the routed top, and the own checks that read the top's layout.
