Slice rebuild: size, port buffers and grid, 2026-12-26
======================================================

The slice of 2026-12-26 (``runs/2026-12-26-slice-input-budget.rst``) failed
sign-off on size (66,549 logic cells against 66,000), static drop (0.88% on
VDD and 0.92% on VSS against 0.8%) and setup at SS (-4.0 ps). It was
rebuilt from synthesis with three changes, and with the input hold budget,
ECO steps and views of that run.

Changes
-------

Synthesis maps with ABC's first mapping and one round of delay
restructuring (``flow/common/synth.tcl``, branch ``slicesize``,
``runs/2026-12-26-slice-synthesis-size.rst``), 63,572 logic cells.

Port buffers are placed next to their pins after global placement
(``flow/common/port_buffers.tcl``, sourced from the scan chain hook when
``PORT_BUFFERS_TCL`` is set). In the routed slice of 2026-12-26 the
placer had pulled them towards their loads. Of 855 inputs, 108 had their
first cell more than 20 um from the pin, and of 561 outputs 263 did
(``input525`` sat 90 um from ``req_be[0]``, whose pin capacitance in the
slow view was 15.99 fF). The hook moved 1,402 buffers; 14 ports have no
lone port buffer (the clock and unbuffered ports).

The M5 strap pairs stand 3.6 um apart instead of 5.4 um
(``flow/spu_slice/pdn.tcl``). The sign-off's own IR scripts were run again
on the routed slice of 2026-12-26 (``signoff/spu_slice/ir``), once with
groups of layers made ideal and once with the grid rebuilt by ``pdngen``
from a candidate script, with the sign-off's instance powers and its M6
feed points:

.. list-table::
   :header-rows: 1

   * - Grid or ideal group
     - Worst drop VDD
     - Worst drop VSS
   * - as routed (sign-off: 0.88% / 0.92%)
     - 6.17 mV
     - 6.45 mV
   * - M1, V1, M2 ideal
     - 2.49 mV
     - 2.45 mV
   * - V2 to V4, M3, M4 ideal
     - 5.51 mV
     - 5.68 mV
   * - M5, V5 ideal
     - 4.82 mV
     - 5.34 mV
   * - M6 ideal
     - 6.17 mV
     - 6.45 mV
   * - rebuilt, M5 pairs every 5.4 um (check of the method)
     - 6.17 mV
     - 6.45 mV
   * - rebuilt, M5 pairs 0.216 um wide every 5.4 um
     - 5.20 mV
     - 3.42 mV
   * - rebuilt, M5 pairs every 3.6 um (chosen)
     - 4.06 mV (0.58%)
     - 4.38 mV (0.63%)
   * - rebuilt, M5 pairs every 2.7 um
     - 3.45 mV (0.49%)
     - 3.10 mV (0.44%)

The rails carry most of the drop between stacks, so the stack pitch
matters more than the strap width. The pitch of 3.6 um is 75 M5 tracks.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 69,065 cells in all
   * - floorplan
     - die 160.49 x 160.65 um (161.68 x 161.73 um before)
   * - tree step
     - 651 hold buffers
   * - global route
     - no overflow; setup -52.6 ps at SS (TNS -27.5 ns), hold -58.9 ps at FF
       (``scripts/timing_report.tcl``, one session a corner)
   * - detailed route, 8 threads
     - 26,285 / 3,418 / 2,269 / 4 / 0 violations, 1 h 12 min, 28.0 GB
   * - ECO session (trim, design, setup, hold, mend)
     - setup at SS -46.52 -> +6.70 ps, TT +99.71 ps, FF +148.70 ps; hold
       -27.52 / -36.82 / -51.89 -> +11.38 / +9.33 / +8.00 ps at SS / TT / FF;
       730 cells resized (665 threshold swaps), 2,435 hold buffers
   * - full reroute (``eco_route.tcl``, 8 threads)
     - 26,832 / 3,617 / 2,551 / ... / 4 / 4 / 0 violations; setup at SS
       -1.43 ps (TNS -2.42 ps, ``u_fold_sequencer.beats_out[1]`` into
       ``fold_data[10]``), hold +10.99 / +8.50 / +3.12 ps
   * - swap session (``ECO_ROUTE_MODE=swap``, 15 ps)
     - 7 cells from RVT to LVT, setup at SS +14.31 ps in the session

Swap session
------------

The reroute left two endpoints short at SS, on a path of RVT buffers
(``place11759`` to ``place10183``) that the ECO had not touched. A
threshold-voltage swap keeps the cell's footprint and pin shapes, so the
rerouted database needs no routing after it. ``make slice-eco`` now ends
with a session in swap mode (``flow/common/eco.tcl``): setup repair with
the move ``vt_swap`` alone to 15 ps, with the routed parasitics.

The resizer's swaps destroyed the wires of every net on a swapped cell
(15 nets), and the first sign-off of this build found them open (``lvs``
opens, ``parasitics`` with 15 nets unloaded). ``odb``'s own swap keeps the
wires. The ECO session now only lists its swaps, and
``flow/common/eco_swap.tcl`` applies them to the routed database in a
session without the resizer and stops if a swap changes a net's wire.
In the other ECO modes a swapped cell stays locked during legalization,
and its nets are routed again as before.

Sign-off
--------

``signoff run signoff/spu_slice.toml -j 8 --record`` on the swapped slice
(19 min 50 s) reads::

    SIGNOFF PASS spu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice of 2026-12-26 (input budget)
     - This rebuild
     - Limit
   * - logic cells after synthesis
     - 66,549
     - 63,572
     - 66,000
   * - setup at SS / TT / FF (func)
     - -4.0 / +79.3 / +125.6 ps
     - +14.3 / +125.1 / +170.8 ps
     - 0
   * - hold at SS / TT / FF (func)
     - +14.9 / +8.4 / +3.4 ps
     - +8.5 / +8.5 / +3.1 ps
     - 0
   * - static drop VDD / VSS
     - 0.88% / 0.92%
     - 0.491% / 0.487%
     - 0.8%
   * - port-register skew
     - 36.5 ps
     - 35.2 ps
     - 47.2 ps
   * - clock-pin slew at TT
     - 58.2 ps
     - 51.1 ps
     - 60 ps
   * - die
     - 161.68 x 161.73 um
     - 160.49 x 160.65 um (25,782 um2)
     -
   * - utilization (sign-off)
     - 64.6%
     - 64.4%
     -
   * - power on the workload at TT
     - 39.39 mW
     - 39.21 mW
     -
   * - DRC
     - 0 judged (20,844 stock)
     - 0 judged (26,487 stock)
     - 0

The worst drop is at ``clkbuf_leaf_129_clk_regs`` (140.1, 41.3 um), 3.44 mV.
The own checks on the same database pass: ``make scan-shift-slice`` (4
chains, 7,084 cycles), ``make reset-x-slice-netlist`` (13 control outputs
known), ``make slvt-share-slice`` (0.00% SLVT; the swaps went to LVT) and
``make slice-utilization`` (62.25% of the free area).

The first sign-off of this build, on the database with the resizer's
swaps, failed ``lvs`` (15 open nets), ``parasitics`` and
``gds/wires``; the rows for size and slack in ``signoff/pending`` were
still present then. It was stopped once the cause was found.

Open
----

- The slice is 160.49 x 160.65 um, 1.2 um smaller on each side than the
  slice in the landed top's layout, so the top must be rebuilt around it.
  The top built on these views up to global routing is in
  ``runs/2026-12-26-top-on-rebuilt-slice.rst``.
- The slice's clock insertion at its port registers is 365 ps at SS, and
  the top's tree must be balanced against it.
