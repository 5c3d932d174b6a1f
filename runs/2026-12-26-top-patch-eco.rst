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
this top could not have reached. Neither route can be signed off in this
session.

Not run
-------

Detailed routing of the patched top to the end, its GDS, sign-off and the
own checks. The setup figures above are the patch session's, from the
swapped top's extraction (estimates from placement for the nets that the
edits changed), and the new slice feed nets were never routed. The shift
mode was not timed in the session (the chains' lengths come from the
sign-off's misses and the input buffers' delays), nor was TT.
