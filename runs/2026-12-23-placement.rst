Placement of both levels
========================

``make all`` on commit 3db2362 took both levels through detailed placement:
the slice from its RTL, then the top with views of the placed slice (one
session a corner, clock-tree paths of the unbuilt tree set to zero). Timing is
at placement parasitics with ideal clocks, scan flops, 5% derates (10% on the
SRAMs) and 28 ps setup uncertainty. The slow-corner figures below hold
``scan_en`` and ``test_mode`` at 0, as the functional mode does.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Outline
     - Utilization
     - WNS SS
     - TNS SS
     - FF
   * - ``spu_slice``
     - 72,861
     - 12,530 (4 chains of 3,131 to 3,133)
     - die 158.5 x 158.8 um
     - 52% start, 54.1% at global placement
     - -134.5 ps
     - -341.8 ns
     - setup met, hold -4.2 ps before the tree
   * - ``spu_top``
     - 36,929 plus 8 slices
     - 11,336 (8 chains of about 1,417 ahead of each slice's four)
     - core 687.5 x 387.5 um
     - 12.1%
     - -583.5 ps
     - -37.3 ns
     - setup -284.1 ps

Slice paths, slow corner, by kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Worst slack
     - Path
   * - input to register
     - -134.5 ps
     - ``base_last`` to the fold-line accumulators in ``u_fold_sequencer``
       (512 enables behind the pin)
   * - register to register
     - -83.5 ps
     - ``u_slice_port`` head fields to ``written_octets`` and ``covered_octets``
   * - register to output
     - +59.9 ps
     - ``req_credit``

Top paths, slow corner:

.. list-table::
   :header-rows: 1

   * - Path
     - Worst slack
   * - scan chain hops into ``u_control_regs`` and ``u_req_west`` (SI pins)
     - -583.5 ps
   * - core reset register to each slice's ``rst``
     - -301 ps
   * - ``host_rsp_valid``, ``host_req_ready``, AXI valids and readies (reset
       gate after the flop)
     - -232 to -259 ps
   * - slice ``scan_out`` to ``scan_out[k]``
     - -253 ps
   * - event counters in ``u_control_regs``
     - -218 ps

The restructure of the slice's issue decision (registered fold priority,
octet counts registered ahead of the length sums) took the slice from -521 ps
(``runs/2026-12-23-trial-synthesis.rst``) to -134.5 ps. What remains in the
slice is logic between its input pins and the first registers, which the
366 ps inside budget does not hold, and one register stage in the length sums.
At the top, the core reset needs copies near each region, the port valids and
readies need the reset gate moved ahead of their flops, the scan chain must be
stitched in an order that keeps hops short, and the counters need a carry
split.

Checks of this run: the flow checks at global placement (unconstrained
endpoints, unmatched names, macros, supplies) passed in func and shift; the
floorplan check passed at both levels (slice: pins north on M3/M5, 2 um
keep-outs, delta columns mirrored and facing the datapath, index macro at the
far edge, 32 M6 straps with 33.3% of the M6 tracks kept free in stripes;
top: rows mirrored toward the spine, channels 5.8 and 6.3 um, centre column
39.7 um, spine 70.0 um). Not run: clock trees, routing, GDS and every sign-off
check after placement.

Two follow-up attempts on the slice were measured and not kept. Registering
``base_valid``, ``base_last`` and ``base_data`` at the slice input removed the
worst input path but lengthened every fold window by a cycle, and the workload
fell from 491 to 489 lines per 1000 cycles. Registering the head's 64-bit
masks in place of their octet counts moved the length count into stage 1 and
gave -162.3 ps and -429.4 ns at SS after placement, worse than -134.5 ps and
-341.8 ns, so the octet counts stay.
