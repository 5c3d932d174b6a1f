Store with no enabled byte, AXI4-Lite port timing, new layout, 2026-12-27
=========================================================================

A store with no enabled byte overran its page's record area (design review
F12): ``slice_port`` counted 56 bytes for a parked store's old record of
three words, so such a store waited for two free words and appended three.
The bound now counts the whole line for three words (commit b92bcfa). The
bench's ``+test=empty_store`` (also the end of ``+test=corners``) runs the
two failing sequences and random traffic with one store in twenty without
an enabled byte. On the RTL before the mend it reads::

    ERROR cycle 541: fold line 0137 after the store with no enabled byte to 0136 holds its base, so both stores to 0137 were lost
    ERROR cycle 586: read tag 3732 line 0137 beat 0 data ..., expected ...
    ERROR cycle 1507: 9 of the 10 stores to slice 5 answered 400 cycles after the store with no enabled byte to 33c0
    BENCH FAIL

and it passes on the mended RTL (seeds 1 to 30). The bench fault case
``park_bound_three_words`` puts the 56 bytes back and is refused.

The AXI4-Lite ports are now timed against ``ctl_clk_out`` at its pin. On
the first clock tree of this run the tree builder had balanced the port's
buffer like a deep sink: 39 delay buffers put the forwarded clock at the pin
1,810 ps after the clock port at SS, against 793 ps at the control
registers, and ``axil_araddr`` into ``u_control_regs.axil_rdata`` missed
setup by 526 ps at SS (session at SS alone, placement parasitics). The port
buffer is now held off the tree and joined after it to the leaf net of the
nearest control register (design review F13). On the tree that followed,
the AXI4-Lite paths have +335 ps of setup at SS into the control registers
and +680 ps at the outputs, and +31 ps of output hold at FF.

Both levels were built again from the RTL on a new machine, with an empty
build folder, at ``NUM_CORES=10`` for the slice (8 for its ECO route) and 4
for the top up to global routing.

Slice
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis
     - 69,113 cells, 10,578 um2 of cells (69,065 and 10,556 um2 before)
   * - floorplan
     - die 160.650 x 160.650 um (160.488 x 160.650 um before)
   * - tree step
     - 12,269 hold buffers; setup -0.40 ps, hold -74.6 ps in the two-corner
       session
   * - global route
     - no overflow, setup -71.2 ps at SS (flow report)
   * - detailed route, 10 threads
     - 1 h 31 min, 29.2 GB
   * - ECO session (trim, design, setup, hold, mend)
     - setup at SS -97.5 to +24.9 ps; hold at FF -64.7 to +10.2 ps
