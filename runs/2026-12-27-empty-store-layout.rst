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
     - 12,269 hold buffers at 12,126 hold endpoints (651 in the rebuild of
       2026-12-26 with the same settings); setup -0.40 ps, hold -74.6 ps in
       the two-corner session
   * - global route
     - no overflow, setup -71.2 ps at SS (flow report)
   * - detailed route, 10 threads
     - 1 h 31 min, 29.2 GB
   * - ECO session (trim, design, setup, hold, mend)
     - setup at SS -97.5 to +24.9 ps; hold at FF -64.7 to +10.2 ps
   * - full reroute (``eco_route.tcl``, 8 threads)
     - 0 violations; setup at SS -21.0 ps (``u_slice_port.u_response_gate``
       enable), hold +5.3 ps at FF
   * - swap session (``ECO_ROUTE_MODE=swap``, 15 ps)
     - 11 cells swapped, setup at SS +15.6 ps in the session
   * - own checks
     - SLVT 0.00%; standard cells 62.05% of the free area (52% to 68%); scan
       shift through 4 chains passes; four-state reset on the netlist passes

Sign-off of the slice
---------------------

``signoff run signoff/spu_slice.toml -j 6 --record`` (31 min) read::

    FAIL  slack        35 of 36 items passed, 410 s
            fail hold/func/SS: -0.000988 ns (at least 0), req_line[2] to u_slice_port.buffer_line[2]$_DFFE_PP_/D; 1 of 28543 endpoints miss, by 0.000988 ns in all
    FAIL  clocks       12 of 13 items passed, 1545 s
            fail port_skew/func/SS/clk: 0.054362 ns (at most 0.04717), u_fold_sequencer.fold_data[70]$_DFF_P_/CLK at 0.3169, mean 0.3713; 2 of 6489 port registers over
    SIGNOFF FAIL spu_slice (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both items now stand in ``signoff/pending`` (``spu_slice:slack:hold/func/SS``,
``spu_slice:clocks:port_skew/func/SS/clk``). The sign-off was not run again
with them listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice of 2026-12-26 (rebuild)
     - This run
     - Limit
   * - logic cells (synthesis)
     - 63,572 (69,060)
     - 63,590 (69,108)
     - 66,000
   * - setup at SS / TT / FF (func)
     - +14.3 / +125.1 / +170.8 ps
     - +15.8 / +126.0 / +173.9 ps
     - 0
   * - hold at SS / TT / FF (func)
     - met (+3.1 ps at FF)
     - -0.99 / +4.1 / +2.6 ps
     - 0
   * - hold at SS / TT / FF (shift)
     - met
     - +5.7 / +8.2 / +3.6 ps
     - 0
   * - port-register skew at SS
     - met
     - 54.4 ps
     - 47.2 ps
   * - IR drop VDD / VSS
     - 0.491% / 0.487%
     - 0.413% / 0.405%
     - 0.8%
   * - power at TT
     - 39.21 mW
     - 39.17 mW
     - none
   * - DRC, LVS, routing
     - pass
     - pass (0 judged markers, 26,784 stock markers)
     - clean
   * - coverage lines / branches
     - pass
     - 99.77% / 99.74%
     - 90%
   * - mutants, all / control
     - 28 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 85% / 70%

The hold miss is an input path: ``req_line[2]`` through its port buffer
``input816`` (BUFx2, LVT) into ``u_slice_port.buffer_line[2]``, whose clock
arrives 74.6 ps after the register that the input budget counts from (the
one nearest the mean). The ECO and swap sessions, with three corners loaded,
read +15.65 ps on the same endpoint, since the register nearest the mean at
every corner is another one there. The port-register skew comes from
``u_fold_sequencer.fold_data[70]``, clocked 54 ps before the mean at SS.
Neither was mended in this session; a swap of ``input816`` to RVT, which
keeps every wire, and a session at SS alone to find such endpoints are the
next step.

The slice's hold rests on the 25 ps input budget (``slice_input_hold`` in
``signoff/pending``).

Top
---

The top was synthesized (34,652 cells), placed, given its tree and globally
routed on the slice's clock-tree views, to check the AXI4-Lite constraints
and the forwarded clock before the slice was done. Global routing ended with
no overflow. Sessions a corner on ``5_1_grt.odb`` (``scripts/timing_report.tcl``):
setup -31.1 ps at SS (TNS -0.135 ns; ``u_slice7/rsp_valid`` into
``u_return_mux.u_pair3``, as on the previous top), met at FF; hold met at SS
and FF. Port registers at the tree step stood within -25.7 and +43.9 ps of
the mean at SS (placement parasitics).

That top was set aside once the slice's final views were written, and the
top was built again from synthesis on them (34,652 cells) through global
routing and its hold sessions: no overflow; setup -52.1 ps at SS (TNS
-0.361 ns), worst ``host_rsp_ready`` into ``u_return_mux.u_host.write_mask[0]``
and then the same ``u_slice7/rsp_valid`` paths, met at FF; hold met at SS
and FF (sessions a corner on ``5_1_grt.odb``). Its detailed route, routed
ECO, GDS and sign-off were not run in this session, so there is no sign-off
of the top on this RTL and these constraints. The last top sign-off
(``runs/2026-12-26-restructured-top-eco.rst``) was on the RTL before the
``slice_port`` change, with the AXI4-Lite ports timed against the control
registers' mean arrival.

Not run
-------

- The top's detailed route, ECO, GDS, sign-off and the own checks that read
  it (flat timing, port skew, IR spread, scan shift and reset on the top's
  netlist).
- The slice's sign-off with the two new pending items listed.

The function checks of both levels with the new bench run (``signoff run
--only lock,design,bench,coverage,mutants``) passed in the CI dry run of this
session.
