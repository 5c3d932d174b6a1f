Trial synthesis and first placement of spu_slice
================================================

The first synthesis of the whole design at full size, with ``DATAPATH_BYTES``
set to 32, gave the cell counts below. The top was synthesized with the slices
as black boxes.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Standard-cell area
     - Planned cells
     - Locked ``cells`` (1.5 times)
   * - ``spu_slice``
     - 74,035 (6,200 buffers)
     - 12,374
     - 10,208 um2 with scan flops
     - 22,000
     - 44,000 (66,000)
   * - ``spu_top``
     - 52,701 plus 8 slices
     - 16,401
     - about 9,200 um2
     - 15,000
     - 30,000 (45,000)

Flop bits in the slice by module: ``slice_port`` 7,634, ``fold_sequencer``
1,567, ``diff_compactor`` 1,514, ``record_expander`` 1,069, ``line_index`` 597,
``append_allocator`` 260. At the top, 14 merge stages of about 820 bits hold
11,500 flops. The plan counted about 7,000 flops in a slice and left out the
four-line input buffer, the response slots and the fold-line buffers.

At 52% starting utilization the slice core came to 156.2 x 156.3 um (plan
110 x 110 um), and the top core to 687.5 x 387.5 um (plan 510 x 290 um).

Placed timing of the slice at SS, func mode, placement parasitics, with scan
flops, derates and uncertainty: WNS -487.9 ps, TNS -1,942.5 ns, 7,311 failing
endpoints. The two worst groups start at ``u_fold_sequencer.region_tail`` and
``u_slice_port.head_pointer`` and are 27 to 29 cells deep (1,380 ps of arrival
against 892 ps required), ending at the response-slot line registers, the fold
line buffers and the index copy word. Port paths (``req_last``, ``tok_slot``)
miss by 100 to 170 ps because logic sits between the pin and the first register.

Cause: the issue decision, the response-slot allocation and the fold region
compare are computed in one cycle from the buffer head. Fix: split the issue
decision across a registered look-ahead of the head entry, and register every
input before it fans out.
