Slice synthesis size
====================

Sign-off's size check failed on the frozen slice::

    66549 cells (at most 66000), buffers and ties aside; 44000 planned

The slice holds 14,038 registers and 97 clock gates, and the remaining 52,414
logic cells come from one ABC run with the platform's speed script. That
script maps once and then runs five rounds of delay restructuring (``&syn2``,
SOP balancing with ``&if -g``, ``&synch2``, ``&nf``). Note that the flow's
delay target of 943.4 ps does not reach ABC, because neither platform script
holds the ``{D}`` placeholder, so each round maps for the best delay it can
find. ABC also sees every input pin arrive at 0, while the slice's worst paths
at placement start at input pins with 549.2 ps of external delay
(``fold_ready`` into ``u_fold_sequencer.fold_data``).

Synthesis now runs the first mapping and one round of restructuring
(``flow/common/synth.tcl``). The last four rounds had added 2,977 cells,
above all NAND2 (2,055), OA211 (1,560) and inverters (1,439), and no setup
slack at placement. The registers, the clock gates and the rest of the script
are unchanged.

Candidates
----------

Every candidate was synthesized from the same canonical RTLIL with
``NUM_CORES=2``. Logic cells are counted as sign-off counts them, with
buffers, ties and the five memories aside. Only the two ABC candidates with
the largest savings were placed (``make slice-timing``, slow corner).

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Logic cells
     - Setup at SS, placed
   * - committed (five rounds)
     - 66,549
     - -33.0 ps, TNS -2,577.6 ps
   * - ``clockgate -min_net_size 2``
     - 66,211
     - not placed
   * - sync resets over enables unmapped before ``clockgate``
     - 66,331
     - not placed
   * - both of the above
     - 66,431
     - not placed
   * - ``opt -full`` and ``opt_dff -sat`` before the gates (32 registers fewer)
     - 66,279
     - not placed
   * - platform's area script
     - 66,917
     - not placed
   * - two rounds
     - 66,166
     - not placed
   * - one round (chosen)
     - 63,572
     - -32.7 ps, TNS -3,950.2 ps
   * - first mapping only
     - 59,683
     - -111.6 ps, TNS -13,645.4 ps

The gate and optimization candidates each saved less than 350 cells, and
their savings did not add up, since ABC's result moves by a few hundred cells
with any change to its input. The area script gives less area than the
committed script (13,015.5 um2 against 13,164.1 um2 in Yosys's report) but
more cells, and one round gives 12,972.2 um2. The two-round count comes from
ABC alone on the committed run's input netlist. Run in the same way, one round
gives exactly the cells of the full synthesis.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed
     - One round
   * - Cells after synthesis (logic cells)
     - 72,153 (66,549)
     - 69,065 (63,572)
   * - Standard-cell area at the floorplan
     - 10,747.6 um2
     - 10,555.7 um2
   * - Core
     - 159.52 x 159.57 um
     - 158.33 x 158.49 um
   * - Placed, setup at SS (violating endpoints)
     - -33.0 ps (188)
     - -32.7 ps (466)
   * - Placed, hold at FF before the tree
     - -6.1 ps
     - -6.2 ps
   * - Placed, after the tree step's setup repair (scratch run)
     - +2.1 ps, 31 cells resized
     - +1.3 ps, 12 cells resized
   * - After the tree (``make slice-cts``), setup at SS
     - -20.2 ps, TNS -20.4 ps
     - -5.5 ps, TNS -27.3 ps
   * - After the tree, hold at FF
     - -42.8 ps (843 endpoints)
     - -68.1 ps (898 endpoints)

The extra violating endpoints at placement are one family,
``u_fold_sequencer.state`` into ``u_slice_port.g_slot[*].g_half[*].line``,
through a line-select net with a fanout of 22 that placement buffers. The
flow's setup repair (``TNS_END_PERCENT = 5``), run on each placed database in
a scratch session, closed both to positive slack, almost entirely by
threshold-voltage swaps.

After the tree, all but two hold misses (one with one round) lie on scan-in
pins and on memory inputs, most of them the delta memories' write data. Both
worst paths run from a
``u_diff_compactor.record`` register through one OAI22 to
``u_delta_ram3/wd_in``. The memory's clock arrives 66 ps after the register's
in the committed run and 87 ps after it with one round, so the difference
comes from the clock tree, not from the logic.

Function
--------

A sign-off configuration outside the project, with ``files.synth`` on the new
netlist and ``files.odb`` on the committed synthesis' ``3_place.odb``, ran
``--only size,equiv``. ``equiv`` passed all 6 items in 30 s (557 outputs,
14,038 registers with their clocks and resets, 375 memory inputs, with
``scan_en`` at 0). ``size`` gave::

    63572 cells (at most 66000), buffers and ties aside; 44000 planned

The check still fails, only on the pending row ``spu_slice:size``, under which
nothing fails now. ``rtl`` on the new placed netlist passed all 6 items in
77 s. The flow checks of both modes passed on the new global placement, and
``signoff --early`` on it passed placement, exceptions, constrained and sdc.

Top
---

The top runs the same script. With the earlier placed slice's views, it
gives 37,387 cells after synthesis against 38,072, and 34,852 logic cells
against 35,563 (slices, buffers and ties aside).

Not run
-------

Routing, the routed ECO and sign-off of the routed slice, ``gatesim``, the
slice's views and the top's floorplan and timing on them were not run. The
slice's outline follows its synthesized area, so the core is 1.2 um smaller
on each side and the top's floorplan changes with it.
