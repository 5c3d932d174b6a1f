Placement on the frozen RTL
===========================

``make all NUM_CORES=4`` was run from a clean clone of 9b527ac (RTL of
0eb636f) in an empty build folder. It builds both levels through detailed
placement, the top on the placed slice's views, and reads timing with the
flow's constraints (scan enable and test mode free, with the shift period
for their own paths). Both floorplan checks and the memory check pass.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells after synthesis
     - Setup SS
     - TNS SS
     - Hold FF
   * - ``spu_slice``
     - 72,153
     - -33.0 ps
     - -2.58 ns
     - -6.1 ps (before the tree)
   * - ``spu_top``
     - 38,036
     - -38.1 ps
     - -10.68 ns
     - met

Both levels are within the -47 ps wanted at placement. The top's worst paths
run from ``host_rsp_ready`` into the host response stage's data
multiplexers, the slice's from registers of ``slice_port``
(``runs/2026-12-24-slice-timing.rst``).
