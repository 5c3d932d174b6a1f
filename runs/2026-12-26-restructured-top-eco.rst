Routed ECO and sign-off of the restructured top, 2026-12-26
===========================================================

The top with the restructured merge stages (``rtl/merge_stage.sv``,
``rtl/grant_merge_stage.sv``; ``runs/2026-12-26-return-mux-rtl.rst`` for its
RTL and global route) was routed with no violation in 1 h 34 min at 11 threads
(35,494 / 5,858 / 3,697 / 384 / 54 / 12 / 9 / 0 violations after each pass).
This run reads its routed timing, then runs ``make top-eco`` from its
``5_3_fillcell.odb``: the swap ECO, the patch (``flow/spu_top/eco_timing.tcl``
in full route mode) and a second swap on the patched wires, then
``make top-final`` and the top's sign-off.

Routed timing before the ECO
----------------------------

Sessions a corner on ``5_route.odb`` with the func SDC. The figures of the
previous record for this database (no setup miss at SS or FF, hold -102.8 ps
at SS and -74.6 ps at FF) came from a session that ran ``extract_parasitics``
and timed at once: extraction fills the database but annotates no net for
the timer (as ``scripts/slice_views.tcl`` already notes), so those sessions
timed every net without wires. With the extraction written as SPEF and read
back (``read_spef``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup, func
     - -80.6 ps, TNS -1.87 ns (155 endpoints)
     - met
   * - hold, func
     - +6.2 ps
     - -14.0 ps, TNS -0.55 ns
   * - slew over 320 ps
     - 24 pins, worst 341.7 ps (``_42709_/B1``)
     - none

The setup misses are paths that the global route read as met: the slices'
status outputs into ``u_control_regs.event_q`` (``u_slice7/stat_refetch``
-80.6 ps, ``u_slice5/stat_fold`` -61.0 ps), each through five BUFx3 across
the die whose wires now give 150 to 200 ps of slew and 20 to 55 ps of wire
delay a stage; the return mux's pair-3 gate enables (-66.6 ps) and host
entries (-62.6 ps); and ``u_req_west`` into ``u_slice2/req_base`` (-29.0 ps).
The hold misses at FF are the ``u_half0`` entries of the return mux, fed by
``u_pair0`` and ``u_pair1`` (131 endpoints, the same in shift mode).

Clock at the slices' pins, SS, and their worst slacks:

.. list-table::
   :header-rows: 1

   * - Slice
     - Clock, global route
     - Clock, routed
     - Setup out / in, routed
     - Hold out / in, routed, SS
   * - ``u_slice0``
     - 529.1 ps
     - 511.3 ps
     - +5.9 / -3.5 ps
     - +145.4 / +52.5 ps
   * - ``u_slice1``
     - 484.3 ps
     - 466.1 ps
     - +115.2 / +191.6 ps
     - +64.9 / +38.5 ps
   * - ``u_slice2``
     - 505.6 ps
     - 492.9 ps
     - +9.1 / -29.0 ps
     - +110.6 / +109.7 ps
   * - ``u_slice3``
     - 488.2 ps
     - 470.0 ps
     - +151.4 / +192.2 ps
     - +39.2 / +64.4 ps
   * - ``u_slice4``
     - 470.0 ps
     - 457.0 ps
     - +142.1 / +238.8 ps
     - +70.6 / +84.6 ps
   * - ``u_slice5``
     - 468.7 ps
     - 474.3 ps
     - -61.0 / +2.9 ps
     - +85.1 / +145.7 ps
   * - ``u_slice6``
     - 490.1 ps
     - 479.1 ps
     - +60.4 / +295.7 ps
     - +96.3 / +47.3 ps
   * - ``u_slice7``
     - 463.6 ps
     - 478.8 ps
     - -80.6 / +11.0 ps
     - +139.5 / +145.2 ps

The routed feeds land within 19 ps of their global-route estimates; the
misses come from the data wires.

Threshold voltages
------------------

From the routed top on, the ECO may take SLVT cells (``TOP_ECO_VT`` in the
Makefile): the requirements allow 28% of cells at each level. Earlier stages
keep LVT and RVT so that their results stand as built, and the fillers stay
LVT and RVT.

Swap ECO (``5_5_swap``)
-----------------------

Three corners loaded, threshold-voltage swaps only, every wire kept:
299 cells, all RVT to LVT. No SLVT cell could be chosen: the session reads
SLVT timing, but the database read from the routed top holds only the LVT
and RVT masters, which it was built with, and the swap needs a master in the
database. Setup at SS
-80.6 to -13.3 ps, one endpoint left (``u_return_mux.u_pair3`` entry 0's gate
enable); hold unchanged.

Patch (``5_6_patch``)
---------------------

Shift-mode sessions on the swapped top's extraction read 49 input ports
under 15 ps of hold at FF (``axil_wvalid`` -49.6 ps) and 23 at SS
(``axil_wvalid`` -80.3 ps). The patch session (SS and FF loaded, the swapped
top's SPEF):

- 23 BUFx2 chains, 98 stages, behind the ports or in front of their one
  endpoint; func setup through each chain +17.5 ps or more;
- 5 output buffers moved next to their ports (``pc_breq_valid`` 132.8 um,
  ``scan_out[1]``, ``[3]``, ``[4]``, ``[5]`` 104.7 to 151.2 um);
- slew repair at a 20% margin: 646 nets over 256 ps, 629 buffers, 7 cells
  resized;
- setup repair: 12 endpoints, 4 buffers, 7 cells upsized;
- hold: 375 and then 23 pins under 5 ps at FF buffered.

After the edits, with placement estimates for the new nets: setup -0.0 ps at
SS (one endpoint under 0), hold +5.0 ps; 1,148 cells new, moved or resized,
2,157 nets touched. Every signal net is then routed again from a new global
route.

Global route without overflow (M2 to M6 at 34.6, 37.0, 39.6, 21.1 and 20.5%
of their resources, M7 at 1.2%; 2,110,483 um of wire). Detailed route at 11
threads with no violation at the end (35,217 / 5,390 / 3,531 violations after
the first three passes, 7, 5, 5 and 0 in the last four), 1 h 40 min for the
patch session from global route to fill.

Second swap (``5_7_swap``)
--------------------------

The patched top's extraction, read back by SPEF, times worse than the patch
session's estimates for its new and moved nets:

.. list-table::
   :header-rows: 1

   * - Figure
     - Patch session (estimates)
     - Routed, before the swap
     - After the swap
   * - setup, func, SS
     - -0.0 ps
     - -96.1 ps, TNS -0.57 ns (70 endpoints)
     - -36.0 ps, TNS -0.07 ns
   * - hold, func, SS / FF
     - +5.0 ps (both loaded)
     - -7.6 / -18.8 ps, TNS at FF -0.20 ns
     - unchanged
   * - slew over 320 ps, SS
     - none
     - ``output1214/A`` 538.7 ps, ``_45575_/Y`` 498.5 ps, 40 or so pins under 380 ps
     - unchanged

The swap took 65 cells from RVT to LVT (again no SLVT), on 3 of the 70
endpoints (the session repairs the worst 5%). The session's own report after
its repair read -36.0 ps at SS, but that report comes before the cells whose
new size would change the footprint are set back (14 here, among them
``_44291_`` on the worst path), so the swapped database keeps the -96.1 ps
that sign-off reads. Both swaps likewise chose LVT only: the footprint rule
sets a resized cell back to its old master, flavour included, rather than to
a faster flavour of its old size.

Causes, read on the routed paths at SS and FF:

- ``u_slice7/rsp_valid`` leaves the slice 664.6 ps after its clock pin and
  reaches the enable of ``u_return_mux.u_pair3`` entry 0's clock gate
  through a BUFx12f, a BUFx8 that drives ten loads over 88.7 ps of wire
  (269 ps of slew at the AOI22), the AOI22 and an inverter; the gate's clock
  arrives 555.5 ps after the port and the gate needs 82.5 ps of setup.
  Sizing cannot close this; the enable logic of the pair stages still takes
  a slice's late valid.
- ``pc_breq_valid``: the patch moved its output buffer ``output1214`` 132.8 um
  to the port, and the inverter before it (``_45575_``, INVx1) now drives that
  wire alone (498 ps of slew at SS). The move does not size or buffer the
  driver, and the slew repair that follows left it as it was.
- Hold at FF: ``u_return_mux.u_half0`` registers into ``u_pair1`` entries'
  scan inputs and the slices' ``req_data`` inputs (``u_slice6/req_data[58]``
  -13.1 ps) miss after the new routes; the patch's pin buffers were sized
  against the previous routes.

Sign-off (``signoff run signoff/spu_top.toml -j 12 --record``, 2026-12-27)
--------------------------------------------------------------------------

``make top-final`` (ORFS ``do-finish do-gds`` with ``TOP_ECO_FLOW``'s
settings, then the memory check, which passes), ``make top-ir-sources``
(the bump points are the same as before), then the run, 52 minutes.
Verdict: SIGNOFF FAIL, 25 checks pass; open: slack, clocks, electrical;
failed: levels. After the slice's sign-off was run again (below), the top's
run was repeated on the same layout (2026-12-27, 52 minutes): SIGNOFF OPEN
spu_top, 26 checks pass, open: slack, clocks, electrical, with the figures
below unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup -96.1 ps at SS in func mode (20 of 30,230 endpoints, -0.375 ns),
       met at TT (+126.4 ps) and FF (+194.3 ps); hold -18.8 ps at FF and
       -7.6 ps at TT in func and shift mode (51 endpoints at FF, -0.199 ns),
       +5.6 ps at SS. Shift-mode hold of the input ports, -92.7 ps at SS on
       the top of ``runs/2026-12-26-top-routed-on-rebuilt-slice.rst``, is met.
   * - clocks
     - port-register skew 79.4 ps at SS against 47.2 ps (73 of 2,008 port
       registers, worst ``u_fold_mux.u_fold_port.g_double.head_copy[13]``
       at 844.7 ps against a mean of 765.3 ps), 59.1 ps at TT, 47.4 ps at FF;
       clock-pin slew 63.8 ps at TT against 60 ps on one of 11,641 clock
       pins (``slice_threshold[5]``), a miss
   * - electrical
     - slew over 0.32 ns on 50 pins at SS, 10 at TT, 3 at FF, worst
       ``output1214/A`` 0.5387 ns at SS
   * - levels
     - fails: the slice's sign-off report predates the change of
       ``rtl/merge_stage.sv``, ``rtl/grant_merge_stage.sv`` and
       ``rtl/return_mux.sv``, which the slice's bench reads (the top-level
       bench); the slice's sign-off was run again on its unchanged layout
       (below)
   * - routing, DRC, LVS
     - pass (no routing violation; DRC on 576 of 2,880 windows, 613,488
       markers in the 17 stock rules not judged)
   * - IR drop
     - 1.29% on VDD, 1.49% on VSS against 2.2%, pass
   * - power
     - 355.06 mW at TT on the workload, slices included
   * - function
     - bench, coverage (99.83% of lines, 99.81% of branches), mutants (30
       of 30; control 17 of 20), equivalence, gate simulation, crossings:
       pass
   * - size
     - 34,644 cells after synthesis (30,000 in the locked limit at the top
       with its allowance), 61,594 placed, pass

The slice's sign-off, run again on its unchanged layout with the current
RTL and bench (``signoff run signoff/spu_slice.toml -j 14 --record``,
2026-12-27, 22 minutes): SIGNOFF PASS spu_slice, 28 checks pass. The top's
``levels`` check then passes on its own (``--only levels``, own output
folder).

Own checks on the sign-off outputs (``make slvt-share-top scan-shift-top
reset-x-netlist flat-timing-* port-skew-slow port-skew-fast ir-spread``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - SLVT share
     - 0.00% (61,594 cells: 19,761 LVT, 41,833 RVT), pass
   * - scan shift
     - 8 chains, 123,945 scan flops, pass
   * - four-state reset, netlists
     - 13 control outputs known, pass
   * - flat timing, func
     - setup -95.2 ps at SS (TNS -128.7 ns; ``u_req_west`` into
       ``u_slice2``'s port buffers), +179.0 ps at FF; hold -40.6 ps at SS,
       -34.4 ps at FF (TNS -1.76 and -1.79 ns)
   * - flat timing, shift
     - setup +4,016 ps at SS; hold -40.6 ps at SS, -34.4 ps at FF
   * - flat port-register insertion
     - 78.6 ps from the mean at SS (the top's port registers spread over
       131.9 ps, the slices' means 742.2 to 783.6 ps), 49.5 ps at FF,
       against 47.2 ps
   * - IR spread
     - 0.911% on VDD, 1.064% on VSS against 2.2%, pass

Against the top of ``runs/2026-12-26-top-routed-on-rebuilt-slice.rst``:
routing, DRC and LVS now pass; setup TNS at SS is -0.375 ns at 20 endpoints
against -8.38 ns at 602, but the worst miss is 23.3 ps larger; shift-mode
hold at the ports passes; hold at FF (-18.8 against -0.5 ps), slew (50 pins
against 30) and port-register skew (79.4 against 57.1 ps) are worse.

Open
----

- The pair stages' clock-gate enables still take a slice's ``rsp_valid``
  (``u_slice7`` to ``u_pair3`` entry 0, -96.1 ps): an RTL matter, since no
  sizing reaches it.
- The port-buffer move needs its driver sized or buffered with it
  (``pc_breq_valid``).
- The patch's hold buffers were sized on the previous routes; after the
  full route 51 endpoints miss at FF. Pin buffers against the routed wires
  need routing again, and routing only the touched nets stopped with
  DRT-1231 on the earlier top.
- The swaps should fall back to a faster flavour of the old size where a new
  size would change the footprint. ``ECO_SWAP_FALLBACK`` in
  ``flow/common/eco.tcl`` now does so (off by default). A trial session on the
  final ``5_route.odb`` (``5_8_trial``, not applied) with
  ``ECO_SWAP_FALLBACK="SL L"`` and every endpoint taken on
  (``ECO_TNS_END_PERCENT=100``): setup at SS -96.1 to -62.0 ps, TNS -0.375 to
  -0.236 ns, 7 swaps (all LVT, for the reason above); hold unchanged. A
  second trial (``5_9_trial``, not applied) also read the kit's SLVT cell
  LEF into the database (``ECO_EXTRA_LEFS``, in ``eco.tcl`` and
  ``eco_swap.tcl``): setup at SS -96.1 to -41.1 ps, TNS -0.124 ns, 15 swaps
  (10 to SLVT, 5 to LVT); hold and slew unchanged. Applying it needs the
  swap session, GDS and a new sign-off, which this run did not reach.
- Port-register skew: the port registers' clocks spread over 131.9 ps at SS.
