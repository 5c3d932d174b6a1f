Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``runs/2026-12-23-trial-synthesis.rst``
     - ``spu_slice``
     - first full RTL
     - detailed placement
     - -487.9 ps
     - -1,942.5 ns
     - met before the tree
     - not routed
     - not run
     - 10,208 um2 of cells, 74,035 cells
   * - same, second placement
     - ``spu_slice``
     - slice of 17:37
     - detailed placement
     - -521.0 ps
     - -1,837.6 ns
     - met before the tree
     - not routed
     - not run
     - 72,708 cells
   * - ``runs/2026-12-23-placement.rst``
     - ``spu_slice``
     - 3db2362
     - detailed placement
     - -134.5 ps
     - -341.8 ns
     - -4.2 ps at FF before the tree
     - not routed
     - not run
     - 10,235 um2 of cells, 72,861 cells
   * - ``runs/2026-12-23-placement.rst``
     - ``spu_top``
     - 3db2362
     - detailed placement
     - -583.5 ps
     - -37.3 ns
     - met before the tree
     - not routed
     - not run
     - 36,929 cells, core 687.5 x 387.5 um

Function runs: ``runs/2026-12-23-rtl-bench.rst`` (bench on the RTL) and
``runs/2026-12-23-ordering-models.rst`` (Murphi models).
