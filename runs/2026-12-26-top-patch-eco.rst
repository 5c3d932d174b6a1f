Top patch ECO after the sign-off of the routed top, 2026-12-26
===============================================================

The top routed around the rebuilt slice (``runs/2026-12-26-top-routed-on-rebuilt-slice.rst``)
failed sign-off on two shorts to VDD, setup at SS (-72.8 ps), hold in
shift mode on the register interface (-92.7 ps at SS), 30 slew pins and
port-register skew. This run patches its swapped database
(``5_5_swap.odb``) in one session, ``flow/common/eco_patch.tcl`` with the
design's edits in ``flow/spu_top/eco_patch.tcl`` and
``flow/spu_top/eco_timing.tcl``, now the step after the swap ECO in
``make top-eco``. The session reads the swapped top's parasitics from an
extraction session of their own (``flow/common/eco_extract.tcl``), since
extraction rewrites the routed wires without the router's patches.

Causes
------

The shorts lie where the grid's via stacks drop from the M7 strap at
x = 295.8 to 296.4 um onto the rails at y = 164.4 and 165.0 um. A pin buffer
of the hold pass after global routing (``hold_grt_mend_137347978``) stands
under the strap among the fold pair's AO22 cells, and a long net
(``net31147``) crosses the same stack on M4.

Setup at SS is led by the slices' outputs. The clock feeds of the slices,
chosen from placement estimates, reach the slice pins 434.3 to 601.9 ps
after the clock port at SS once routed. ``u_slice7``'s chain starts at the
port and crosses the die in five stages of 146 um (94, 160, 114 and 105 ps
for the long stages, against about 80 ps estimated):

.. list-table::
   :header-rows: 1

   * - Slice
     - Clock at the pin, SS
     - Worst setup from its outputs
     - Worst setup into its inputs
     - Hold at FF, outputs / inputs
   * - ``u_slice0``
     - 464.6 ps
     - -7.0 ps
     - -12.5 ps
     - 52.8 / 60.7 ps
   * - ``u_slice2``
     - 550.6 ps
     - -24.9 ps
     - +71.5 ps
     - 71.1 / 2.1 ps
   * - ``u_slice5``
     - 463.1 ps
     - -26.2 ps
     - +18.9 ps
     - 46.7 / 71.1 ps
   * - ``u_slice7``
     - 601.9 ps
     - -72.8 ps
     - +146.2 ps
     - 71.0 / 8.4 ps

The other four slices pass both ways. The misses in shift mode are
register-interface inputs whose capture clock, in that mode, runs through
the control clock gate later than in func mode: ``axil_awaddr[2]``,
``axil_bready`` and ``axil_arvalid`` by 62.5 to 92.7 ps, six more by 22 to
34 ps, and four single endpoints by under 8 ps. The output ``pc_breq_valid``
has its buffer 165 um from its port (0.3545 ns of slew).

Edits
-----

- The mend buffer of the shorts moves 2 um west, out of the stack's column,
  and both nets are routed again.
- ``u_slice7``'s third feed stage is fed from the spine at x = 269 um and
  the first two stages are removed; ``u_slice2``'s feed is taken two delay
  stages earlier on its chain.
- Chains of BUFx2 (3 to 8 stages, 69 cells) stand behind the input buffers
  of the eleven ports, or in front of the one register where a port feeds
  other paths, each long enough for its worst miss and 15 ps at FF, TT and
  SS (a stage adds about 11, 15.5 and 24 ps).
- ``output1214`` (``pc_breq_valid``) becomes BUFx6f, then ``repair_design``
  with a 5% slew margin and ``repair_timing -setup``.
- Hold endpoints that the edits leave under 5 ps get a BUFx2 at the pin.

Session figures (func, slow and fast corners loaded, the control clocks
left out; the slice figures are placement estimates for the new feed nets):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, SS
     - Hold
   * - before (sign-off of 2026-12-26)
     - -72.8 ps, TNS -15.11 ns in this session's count
     - -0.54 ps at FF
   * - after the feeds: ``u_slice7`` at 500.2 ps (output setup +45.3 ps,
       input +72.4 ps), ``u_slice2`` at 501.5 ps (+22.4 / +29.2 ps)
     -
     -
   * - after the chains
     - -40.2 ps, TNS -7.56 ns
     -
   * - after slew repair (74 nets, 73 buffers) and sizing (519 cells, 224 up
       and 295 by threshold voltage)
     - -41.7 ps, TNS -5.82 ns
     - -4.30 ps (``u_req_centre.out_data[551]``)
   * - after 5 pin buffers in three rounds
     - -41.7 ps
     - +5.00 ps

What remains at SS in the session is not reached by sizing:
``host_rsp_ready`` into ``u_return_mux.u_host`` (-41.7 ps, 395 endpoints),
``u_return_mux.u_pair3.out_valid`` into ``u_half1`` (-27.2 ps),
``u_slice5/rsp_valid`` into ``u_pair2`` (-21.6 ps) and ``u_slice0``'s
``breq_valid`` and ``rsp_valid`` (-17.8 ps).

Routing
-------

The patch first routed only the touched nets, with every other wire kept:

- The shorts alone (3 nets, 8 threads): the router's first pass reported
  798 violations and its second 759, over the whole die at 25 GB. The run
  was stopped in its third pass.
- All edits (568 cells new, moved or resized, 1,228 nets, 11 threads):
  5,796 and 892 violations after the first two passes (about 17 minutes
  each), then the third pass stopped with DRT-1231 (``u_base_west.out_data[58]``
  SI without an access point) on a net that was not touched.
- Buffering in ``repair_timing`` inside the incremental global route
  stopped with GRT-0703, also with the slices' nets held by
  ``set_dont_touch``, so the incremental mode sizes only.

``ECO_ROUTE_MODE = full`` therefore removes every signal wire after the
edits and routes the top again from a new global route, which also lets
``repair_timing`` buffer. In that session the setup repair removed 8
buffers, inserted 4 and resized 518 cells (226 up, 292 by threshold
voltage), for -41.7 ps and TNS -4.72 ns at SS and +5.00 ps of hold, with
556 cells new, moved or resized. The new global route ended without
overflow (M2 to M4 at 39.4 to 39.8%), and detailed routing of the whole
top started at 11 threads. Its first pass ended with 33,951 violations
(39,527 in the top's own route). The run was stopped in its second pass,
40 minutes in, to give the machine to the detailed route of the
restructured top of branch ``retmux``, which reads -3.1 ps of setup at SS
after global routing against -41.7 ps here, and which a routed patch of
this top could not have reached. That route ended with no violation after
1 h 34 min at 11 threads (35,494, 5,858, 3,697, 384 and 54 violations
after the first five passes); neither top was signed off in this session.

Not run
-------

Detailed routing of the patched top to the end, its GDS, sign-off and the
own checks. The setup figures above are the patch session's, from the
swapped top's extraction (estimates from placement for the nets that the
edits changed), and the new slice feed nets were never routed. The shift
mode was not timed in the session (the chains' lengths come from the
sign-off's misses and the input buffers' delays), nor was TT.

Patch for the restructured top
------------------------------

The edits above name cells of main's top, so the restructured top of branch
``retmux`` gets a patch that finds its targets from ports, paths and
margins (``flow/spu_top/eco_timing.tcl``). In ``make top-eco`` it follows
the swap ECO. The swapped top is extracted, then ``flow/spu_top/shift_hold.tcl``
times the shift mode in one session a corner (SS, TT and FF) with the shift
SDC alone, and the patch session reads the three files of misses and routes
the top in full mode.

The shift session sets the clock gates' test enables to don't care after
the constraints. With SE held at 1, OpenSTA disables the CLK to GCLK arcs,
so gated clocks start at their gates with no latency. The first session
without it read -695.0 ps of hold at SS on scan hops out of gated registers
and no input port under 15 ps, since the registers behind the control clock
gate then captured early. Each session also puts a trial chain of four
BUFx2 behind every port under 15 ps and reads a stage's delay on the
earliest path. A stage added 21.6 to 23.4 ps at SS, 14.7 to 16.2 ps at TT
and 10.8 to 13.1 ps at FF.

The patch then acts as follows:

- A port that misses at any corner gets a BUFx2 chain long enough for its
  miss and 15 ps at every corner, sized with that corner's measured stage.
  The chain is placed behind the input buffer, or in front of the one
  endpoint under 15 ps where the port also feeds other pins, and ports that
  share such an endpoint share its chain.
- An output buffer more than 100 um from its port moves to 5 um inside the
  core opposite the port, and one whose port slew at SS stays over the
  limit less the slew margin becomes BUFx6f.
- ``repair_design`` with the 20% slew margin, ``repair_timing -setup`` as
  on main's top, ``repair_design`` again, since the setup repair removes
  buffers, and pin buffers for hold endpoints under 5 ps where setup has
  50 ps to spare.

Shift-mode hold misses of the input ports on the global-routed database
after the hold passes and the hold trim (global-route estimates):

.. list-table::
   :header-rows: 1

   * - Port
     - SS
     - TT
     - FF
     - Chain
   * - ``axil_wvalid``
     - -59.4 ps
     - -43.9 ps
     - -37.2 ps
     - 5 stages behind the input buffer
   * - ``axil_arvalid``
     - -48.6 ps
     - -38.1 ps
     - -33.7 ps
     - 5 stages
   * - ``axil_awaddr[2]``, ``axil_awaddr[3]``
     - -48.4, -47.4 ps
     - -36.8, -36.0 ps
     - -32.3, -31.6 ps
     - 5 stages each
   * - ``axil_bready``
     - -48.0 ps
     - -36.2 ps
     - -32.3 ps
     - 5 stages
   * - ``axil_awaddr[4]`` to ``axil_awaddr[11]``
     - -29.3 to -31.9 ps
     - -22.9 to -24.9 ps
     - -21.6 to -23.2 ps
     - 4 stages each
   * - ``axil_awvalid``
     - +14.7 ps
     - +4.2 ps
     - -2.9 ps
     - 2 stages
   * - ``axil_rready``
     - over 15 ps
     - +5.2 ps
     - -2.1 ps
     - 2 stages
   * - ``axil_araddr[6]``
     - -2.4 ps
     - +3.4 ps
     - +3.3 ps
     - 2 stages in front of its one endpoint

At FF 43 more ports read 0.4 to 14.9 ps (``axil_wdata[0]`` to
``axil_wdata[3]``, ``axil_wstrb[0]``, ``axil_araddr[8]`` and host request
inputs), and they get no chain.

The patch was run with ``ECO_PATCH_STOP=1`` on a copy of that database,
without SPEF. Full mode estimates the nets from placement there, which read
hold 10.9 ps short where the global routes had met it. After the chains and
the moved buffers, setup at SS was met with the control clocks left out.
The session with both corners loaded read:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - chains
     - 16 chains of 63 stages; func setup through them +12.2 ps
       (``axil_araddr[6]``) to +614.6 ps, with ``ctl_clk`` captured at the
       fast corner's latency
   * - output buffers
     - 5 moved (``pc_breq_valid`` 132.8 um, ``scan_out[1]``, ``[3]``,
       ``[4]`` and ``[5]`` 104.7 to 151.2 um), none resized; port slew
       16.1 to 39.8 ps at SS afterwards
   * - slew repair
     - 3 nets, 4 buffers and 1 resize; after the setup repair 3 nets and
       6 buffers more; no slew or capacitance violation left
   * - setup repair, margin 10 ps
     - 6 endpoints, 3 buffers removed and 6 cells resized (5 by threshold
       voltage); setup at SS from -5.6 ps after the slew repair to +10.3 ps
   * - hold pins
     - 118 and 17 pins in two rounds; hold +5.1 ps
   * - after
     - no setup or hold endpoint under 0 ps; 220 cells new, moved or
       resized, 373 nets
   * - global route of every signal net
     - no overflow after 13 extra iterations (M2 to M4 at 34.3 to 39.8%),
       6 min 17 s

The 135 hold pins follow from placement estimates and are not expected
with the swapped top's SPEF.

The shift sessions were run again on the patched database with its new
global routes. No input port misses hold in shift mode any more. The
chained ports read over 15 ps at every corner, and the closest ports are
``host_req_addr[9]`` at +6.7 ps and ``axil_wdata[3]`` at +7.2 ps at FF.
Scan hops into the entries of ``u_return_mux.u_half0`` and
``u_return_mux.u_pair1`` still miss:

.. list-table::
   :header-rows: 1

   * - Shift mode after the patch
     - SS
     - TT
     - FF
   * - worst hold
     - +7.6 ps
     - -1.1 ps
     - -5.5 ps
   * - worst endpoint
     -
     - ``u_half0.g_entry[1].data_q[15]`` SI
     - ``u_half0.g_entry[1].data_q[15]`` SI (also ``u_pair1.g_entry[1].data_q[205]`` at -4.1 ps)
   * - input ports under 15 ps
     - none
     - 5, from +13.4 ps
     - 9, from +6.7 ps

At FF the shift mode had 17 hold misses before the patch, all from input
ports, and has 5 after it, all scan hops. Before the patch the two worst
hops read +15.8 and +15.2 ps. Their capture clock now arrives 12.8 ps later
(``u_half0``) and their data 8.5 ps earlier, with the new global routes of
every net and the patch's edits, so the misses come from the patch session
and its full route, not from the top.

Not run
~~~~~~~

The rule itself (extraction of the swapped top, the three shift sessions on
its SPEF and the patch in full mode) was not run, since the swap ECO of the
restructured top waits for its detailed route, and no detailed route of the
patch was started. The chains' setup was read with ``ctl_clk`` timed in a
session of both corners, and TT was timed in shift mode only. The scan
hops that miss in shift mode after the patch are not mended by it, since
the patch reads the shift mode only before its edits. The shift session's stops (a gate whose test enable
is not held at 1, a port without a single input buffer) have not been
seen to fail on a bad input.
