Slice views without a clock driver, slice swaps, top rebuilt on them, 2026-12-27
================================================================================

This run follows ``runs/2026-12-27-empty-store-layout.rst`` on the same RTL
(head a407292 at the start). It mends the slice's timing views, mends the
slice's two sign-off misses by threshold-voltage swaps, and builds the top
again from synthesis on the mended views.

Slice views
-----------

``scripts/slice_views.tcl`` wrote each corner's model in a session of its
own, with ``set_drive 0`` on the clock port to keep the constraints' driving
cell (BUFx2, on every input) out of the model. A session on the routed slice
at FF (``report_checks`` through ``input816``) showed the clock port's delay
unchanged by that line: 29.74 ps at a slew of 54.6 ps before and after it.
OpenSTA keeps a driving cell when a drive resistance is set. The models thus
counted the driver into the clock tree paths and every arc. The views are
now written from a copy of the constraints whose ``set_driving_cell`` reads
``[all_inputs -no_clocks]`` (design review F14); constraints without that
line stop the session (``make slice-check-flow-cases``, seen to fail on
``tests/cases/flow/clock_only.sdc``).

Clock tree paths of the routed slice's models (rise, min and max, ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - With the driver
     - Without
   * - SS
     - 309.2 / 426.8
     - 247.8 / 359.1
   * - FF
     - 175.0 / 253.6
     - 154.1 / 231.2

After the swaps below the slow model's least path is 259.3 ps (the fold
sequencer's early leaf now RVT).

Slice swaps (``5_6_vt_swap``)
-----------------------------

The sign-off of the previous run failed on hold at SS (-0.99 ps,
``req_line[2]`` through ``input816``) and port-register skew at SS (54.4 ps
against 47.2 ps, two registers). A new stage, ``flow/common/vt_swap.tcl``,
runs in a session of the slow corner alone in func mode, where the port
budgets count from the register that sign-off takes (mean arrival 0.3713 ns
in both). It found 6,489 port registers, as sign-off does, and swapped:

- ``clkbuf_2_2_0_u_fold_sequencer.fold_clk`` and
  ``clkbuf_2_2_0_u_slice_port.g_buffer[3].g_half[1].u_data_gate.gated_clk``,
  BUFx8 LVT to RVT: worst port register 54.4 to 41.7 ps from the mean;
- ``input816`` and ``scan_in_buffer_3``, BUFx2 LVT to RVT, for hold endpoints
  under 5 ps: worst hold at SS +2.44 ps in the session.

``eco_swap.tcl`` applies the list to the routed database (the session's own
database is not written: extraction rewrites its wires without the router's
patches; a first try that wrote it gave a GDS 9 MB smaller and was built
again). Report sessions on the result: func TT hold +6.68 ps, FF +3.63 ps;
with the scan controls free (which time the scan paths as shift mode does),
SS +2.44, TT +6.68, FF +3.63 ps; setup at SS unchanged (+15.77 ps). A
report session with the shift constraints read -290 ps on scan inputs
(``u_record_expander.stream[185]``): its gate clocks began at 0 ps at the
gate outputs, since OpenSTA passes no edge through a gate whose test enable
is held at 1, where sign-off reads +8.2 ps; the stage therefore judges the
scan paths with the func constraints and the scan controls free.

Slice sign-off (``signoff run signoff/spu_slice.toml -j 4``, 2026-12-27,
38 min): every check passes but two, slack and clocks, each failing only on
its pending row (``spu_slice:slack:hold/func/SS`` and
``spu_slice:clocks:port_skew/func/SS/clk``: "nothing fails under the pending
row: remove the row"). Both rows are removed. Figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS / TT / FF
     - +15.8 / +129.8 / +179.0 ps
   * - hold, func, SS / TT / FF
     - +2.5 / +4.6 / +3.6 ps
   * - hold, shift, SS / TT / FF
     - +8.2 / +6.7 / +3.6 ps
   * - port-register skew, func, SS / TT / FF
     - 41.7 / 33.9 / 29.3 ps (limit 47.2)
   * - slew, SS
     - worst 277.7 ps (limit 320)
   * - IR drop
     - 0.413% VDD, 0.405% VSS
   * - power, TT, workload
     - 39.17 mW
   * - coverage
     - 99.77% of lines, 99.74% of branches
   * - mutants
     - 29 of 30 and 19 of 20
   * - DRC, LVS, routing
     - pass (26,784 stock markers not judged)

The slice's hold still rests on its 25 ps input budget
(``slice_input_hold``).

Top
---

The top was built again from synthesis on the mended views (``make
top-grt``, 8 threads; the views' newer dates set off synthesis again): 34,652
cells after synthesis, as before. Its slice clock feeds aim at the views'
midpoints, about 300 ps at SS and 190 ps at FF (368 and 214 ps with the
driver). The placement and tree read the views written before the slice's
swap stage; the hold sessions after global routing read views of a slice
database whose wires had lost the router's patches (the first try of the
swap stage); the detailed route reads no timing; the ECO sessions and
sign-off read the final views. Those views differ from the first ones in
the arcs of ``req_line[2]`` and of the two swapped clock leaves (the slow
model's least clock tree path 247.8 to 259.3 ps).

- Tree, session at SS alone on ``4_cts.odb``: setup -48.5 ps, hold -87.6 ps
  before the hold sessions after global routing.
- Global route: no overflow (M2 to M4 at 36.8 to 40.1%); after its hold
  sessions, a session at SS alone reads setup -46.7 ps (TNS -0.20 ns,
  ``u_slice7/rsp_valid`` into the enable of ``u_return_mux.u_pair3`` entry
  0's clock gate) and hold met; at FF alone setup met and hold -2.9 ps on
  ``host_req`` inputs.
- Detailed route, 11 threads: 1 h 20 min, 28 GB, violations 35,071, 5,325,
  3,132, 287, 30, 6, 0.
- Swap ECO (``5_5_swap``, three corners, the control clocks left out):
  setup at SS -108.7 to -65.3 ps, TNS -4.48 to -0.22 ns, 178 cells swapped
  in place (SLVT allowed, footprint kept).
- Swaps of one corner (``5_6_vt_swap``): at SS, 47 clock buffers to RVT
  for port registers early against the mean (worst 61.0 to 51.2 ps, 118
  registers still past 42 ps under RVT leaves); hold at SS met (+1.77 ps).
  At FF, 149 hold endpoints under 5 ps, two wire buffers to RVT; the rest
  are scan hops with no cell between the registers, and hold stays -9.9 ps
  in the session. A first FF session, whose hold walk ran past the input
  port into the clock path of the register that the input budget counts
  from, swapped three tree buffers; it was stopped before sign-off and the
  stage built again with the walk ending at the port.
- The patch of ``make top-eco-patch`` (shift-mode hold chains, moved output
  buffers, slew, setup and hold mends with every signal net routed again,
  about 2 h) was not run, to leave time for sign-off in this session.

Top sign-off
------------

A trial of the shift constraints with the AXI4-Lite ports against
``ctl_clk_out`` at its pin, as in func mode, was run through sign-off's
timing and withdrawn: hold in shift mode then read -614.3 ps at SS
(``axil_wdata[1]`` into ``u_control_regs.w_value[1]``, 50 endpoints). The
path was not traced before the run's folder was reused. The likely cause, by
reasoning: in that mode the forwarded clock is generated from the control
gate's output, whose gate clock is created there with no latency ahead of
the gate (a flow session with the shift constraints showed such gate clocks
starting at 0 ps at the gate, section Slice swaps), so the port's clock
would leave about 600 ps early in the timer. The committed shift
constraints keep the ports against the core clock's mean.

``make signoff-top`` (``-j 8``, 2026-12-27, 65 min, most of it in the DRC
deck): SIGNOFF FAIL spu_top, 25 checks passed; failed slack, clocks,
electrical and levels. The pending rows were those of the previous top; the
rows that nothing failed under were then removed and the rows of the misses
below written with these figures. ``levels`` failed with "no run of its own
has judged this GDS": the run started while the slice's sign-off was still
writing its report, which then read PASS on the same GDS (its hash in the
slice's report equals the file's). A second run (``signoff run
signoff/spu_top.toml -j 6 --out build/signoff/spu_top_final``) reads the
pending rows as they now stand; its verdict is given below.

.. list-table::
   :header-rows: 1

   * - Item
     - First run
   * - setup, func, SS
     - -65.3 ps at 51 of 30,230 endpoints (TNS -0.387 ns):
       ``u_slice7/rsp_valid`` (636.6 ps after the slice's clock pin, 228 ps
       of slew into 28 fF) into the enable of the clock gate of
       ``u_return_mux.u_pair3`` entry 0 (79.8 ps of setup, RVT)
   * - hold, func, FF
     - -8.2 ps at 57 endpoints (-0.084 ns), scan hops such as
       ``u_return_mux.u_half1`` entry 0 into
       ``u_fold_mux.u_breq_half1.in_ready[1]``; TT met
   * - hold, shift, SS / TT / FF
     - -32.1 / -27.1 / -25.8 ps at 12 / 14 / 74 endpoints, worst
       ``axil_wstrb[0]`` into ``u_control_regs.w_strobe``
   * - slew, SS (both modes)
     - 20 pins over 320 ps, worst ``place31419/A`` 355.6 ps, one slice input
       (``u_slice3/req_base[152]``, 324.7 ps); TT and FF met
   * - port-register skew, SS / TT / FF
     - 51.2 ps (32 of 2,007 registers over 47.2 ps) / met / met
   * - clock-pin slew, TT
     - met
   * - AXI4-Lite, func
     - input setup +325.5 ps at SS and +560.8 ps at FF, input hold
       +105.9 ps and +41.5 ps, output setup +656.3 ps and +790.9 ps, output
       hold +74.6 ps and +37.0 ps (the endpoints' worst paths in the timing
       tables, ``timing/func/CORNER/sta.tsv``, whose start is an
       ``axil_*`` port)
   * - routing, DRC, LVS
     - pass (613,787 stock markers in 17 rules not judged)
   * - IR drop, power
     - 0.888% VDD, 1.043% VSS at 42.13 mW: the slices' power was left out,
       since ``levels`` found no run of the slice (see the second run)
   * - coverage, mutants
     - 99.83% / 99.81%; 30 of 30 and 17 of 20

Own checks on this layout (``build/checks``): flat timing func setup
-69.5 ps at SS (TNS -4.97 ns) and +142.3 ps at FF, func hold +13.5 ps at SS
and -10.4 ps at FF (TNS -0.288 ns, ``u_req_east`` into ``u_slice6``
inputs), shift hold +12.7 ps at SS and -10.4 ps at FF; the flat run on the
views written with the driver (``runs/2026-12-26-restructured-top-eco.rst``)
had read -40.6 and -34.4 ps. Port-register insertion 86.5 ps at SS and 77.5
ps at FF from the mean of both levels; the top's own port registers spread
from 0.774 to 0.866 ns at SS, the slices' means from 0.810 to 0.888 ns.
``make ir-spread`` on the second run's IR scripts 0.993% VDD and 1.108% VSS
(pass; 0.906% and 1.059% on the first run's, which left out the slices'
power); SLVT share 0.01% of the
top's cells; scan shift through the top's 8 chains passes; the slice's own
checks (SLVT 0%, utilization 62.05%, scan shift over 4 chains, four-state
reset on its netlist) pass.

Second run (``signoff run signoff/spu_top.toml -j 6 --out
build/signoff/spu_top_final``, 2026-12-27, 82 min beside other work): SIGNOFF
FAIL spu_top, 26 checks passed; open (every failing item under a pending
row): slack, clocks, electrical; ``levels`` passes (the slice's run reads
PASS on the same GDS and RTL); failed ``record`` alone: power 355.49 mW
against the 42.131 mW that the first run recorded in ``runs/signoff.csv``.
With the slices' power counted, the drop is 1.28% on VDD and 1.66% on VSS
(limit 2.2%). The timing, electrical and clock figures equal the first
run's. A third run with ``--record`` (``signoff run
signoff/spu_top.toml -j 6 --record --out build/signoff/spu_top``, 81 min)
wrote the figures of this layout into ``runs/signoff.csv``: SIGNOFF OPEN
spu_top, 26 checks passed; open: slack, clocks, electrical.

Not run
-------

- The patch of ``make top-eco-patch``, which would add the shift-mode hold
  chains on the AXI4-Lite inputs, delay on the scan hops, and slew repairs,
  with every signal net routed again.
- A clock offset for ``u_slice7`` or a faster clock gate for the return
  mux's pair-3 entries, for the setup miss.
