Return and fold multiplexer stages, 2026-12-26
==============================================

The top built on the signed-off slice's views missed setup at SS after
global routing by 73.8 ps at 1,067 endpoints (commit e30d310). Most of the
misses sat in the merge stages of ``return_mux`` and ``fold_mux``. Late
inputs reached wide logic there. The host port's ``host_rsp_ready`` held
534 data registers of ``u_host`` through their hold multiplexers
(``LATE_READY``), and a slice's ``rsp_valid``, which leaves the slice about
690 ps after its clock edge at SS, chose the data of the pair stages'
output and skid registers and fed their clock-gate enables. In
``grant_merge_stage`` a slice's ``fold_valid`` reached the enable of
``u_fold_pair3.u_out_gate`` through an AOI22 and an inverter, and that
gate's clock arrives ahead of its registers' and needs 72 ps of setup.

Design
------

``merge_stage`` now holds up to two beats in two entries. A registered head
points at the entry on the output, and the output is that entry through a
2:1 multiplexer. A beat is written into an entry that the registered state
shows free, with the entry's data select taken from a registered write
mask (with both inputs granted, entry 0 takes input 0 and entry 1 takes
input 1). ``in_valid`` therefore only enables the write, through one and-or
gate in front of the entry's clock gate, and ``out_ready`` only moves the
head and the valid bits. The next state is worked out for ``out_ready`` low
and for ``out_ready`` high, and ``out_ready`` picks one of the two at the
last gate in front of the control registers. Each group of 16 output bits
has a registered copy of the head as its select (``(* keep *)``), so the
output needs no buffer tree behind one head register. ``out_valid`` keeps a
register of its own, so the port valid of ``u_host`` is still a register,
and ``u_host`` still resets on ``rst | rst_next``. ``LATE_READY`` is gone,
since no stage takes its ready on a data pin any more.

Grant order, line atomicity, parking and throughput are unchanged. A
parked entry is the entry behind the head. The open line's beats pass
through the head entry, and the head does not move onto the parked entry
until the open line's last beat has left.

``grant_merge_stage`` with two entries is built the same way (``u_fold_half*``
and ``u_fold_port``). With one entry (the fold and base-request pairs,
halves and the base-request port) the entry's clock gate opens in every
cycle in which an input is granted, whether or not the input is valid, so a
slice's ``fold_valid`` no longer reaches any gate enable. Only an empty
stage is granted, so the entry holds nothing when it is written with an
idle input.

Trials
------

Four versions were placed at the top (``make top-timing``, slow corner,
placement parasitics, ideal clocks). Each was placed once, so part of the
spread between them is placement noise.

.. list-table::
   :header-rows: 1

   * - Version
     - Cells after synthesis
     - Setup SS at placement
     - Worst endpoints
   * - one head register, registered write masks (e4fd21b)
     - 34,071
     - -81.4 ps (248 endpoints)
     - ``host_rsp_data`` from ``u_host.head`` (fanout 269), then
       ``host_rsp_ready`` into ``u_host.write_mask`` (-61.7 ps)
   * - ``out_ready`` picked last, write masks decoded from the grant and a
       target register, 17 head copies
     - 39,929
     - no miss
     - none
   * - as above with registered write masks and the head copies in both
       polarities (34 registers a stage)
     - 31,970
     - -230.1 ps (519 endpoints)
     - head copies reached from the core reset and the slices' valids
   * - registered write masks, 17 head copies (95900ac)
     - 34,652
     - -1.1 ps (1 endpoint)
     - ``host_rsp_data[142]`` from ``u_host.head_copy[8]``

The decoded write masks cost about 5,300 cells, because synthesis folded
the decode into every data bit. The second polarity of the head copies
doubled the fanout of the late head logic. The last version was kept.

Results
-------

The kept version was taken through the tree step (``make top-grt`` with
``NUM_CORES=2``). Read at SS on ``4_cts.odb`` with placement parasitics and
propagated clocks, setup missed by 80.7 ps at 90 endpoints, every one of
them in ``u_page_distributor`` (``req_last`` at -80.7 ps, ``req_data`` at
-31.3 ps), and no endpoint of ``return_mux`` or ``fold_mux`` missed. The
enable of ``u_pair3.g_entry[0].u_gate`` was met by 8.3 ps, with
``u_slice7/rsp_valid`` at 673.9 ps after the slice's clock pin, a buffer,
an AOI22 and an inverter, and 78.8 ps of setup at the gate. The enable of
``u_fold_pair3.g_single.u_gate`` now starts at ``in_ready[0]`` and was met
by 383.5 ps.

Global routing of the kept version did not finish. ``make top-grt`` stopped
after 30 extra iterations with ``GRT-0116`` (overflow 618, of it 445 on M7
and 147 on M6, in the channels where the slices' response and fold-line
buses cross, ``slice_rsp_data`` at y = 162 um). A second run of the
``grt`` step with ``-allow_congestion`` and 20 iterations (overflow 635)
stopped at the step's incremental route after power recovery, which does
not allow congestion, so no global-route database was written. A scratch
session that allowed congestion in every route (10 iterations) turned to
dropping the non-default rules of clock nets one at a time
(``GRT-0273``, the entry clocks of ``u_half0``, ``u_half1`` and
``u_pair3`` first) and was stopped after 28 min. Setup at SS after global
routing was therefore not read. The design of e30d310 needed 23 extra
iterations to route, so the margin was already small.

.. list-table:: Path classes of e30d310 after global routing, and this
   version after the tree step, SS
   :header-rows: 1

   * - Path class
     - e30d310, global routes
     - this version, tree step
   * - ``host_rsp_ready`` into ``u_host`` data registers
     - -45.5 ps (268 + 266 endpoints)
     - gone, ``host_rsp_ready`` reaches control registers only
   * - slices' ``rsp_valid`` into pair data registers
     - -35.6 ps (166 + 132)
     - gone, data selects are registers
   * - slices' ``rsp_valid`` into pair gate enables
     - -14.5 ps
     - +8.3 ps
   * - ``u_pair3.out_valid`` into ``u_half1`` data
     - -19.2 ps
     - gone
   * - ``u_slice7/fold_valid`` into ``u_fold_pair3`` gate enable
     - -73.8 ps
     - gone, enable from ``in_ready``, +383.5 ps
   * - ``pc_fold_ready`` into ``u_fold_port`` gate enable
     - -12 ps
     - gone, ``pc_fold_ready`` reaches control registers only
   * - ``u_fold_half1.in_ready`` into ``u_fold_half1`` data
     - -18 ps
     - gone, data selects are registered write masks
   * - worst endpoint
     - -73.8 ps (1,067 endpoints)
     - -80.7 ps at ``u_page_distributor.req_last`` (90 endpoints)

Power
-----

Every merge stage and two-entry grant stage now clocks one entry for each
beat it takes, and nothing when a beat moves forward. The one-entry stages
clock their entry in every granted cycle. A scratch bench build that
counted gate enables in the ``workload`` run (8,696 cycles) found each fold
pair granted in 88% of cycles and taking a beat in 8.7%, so the four fold
pairs clock about 865 more register clock pins per cycle than before. With
the library's clock-pin figures for DFFHQNx1 at TT (0.93 fJ internal, 0.49
fF) this is an estimated 1.1 to 1.6 mW, tree wires included. It was not
measured by a power run. The base-request stages are 14 bits wide and add
about 86 clock pins per cycle.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``verilator --lint-only`` of ``spu_top`` with ``RTL_FILES`` and the
       simulation models of the ICG and SRAM
     - no warning from the changed files; the warning on
       ``u_control_regs.count`` (MULTIDRIVEN) is also there on e30d310
   * - ``make bench``
     - 11 of 11 runs pass
   * - ``make unit``
     - 4 of 4 benches pass
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - PASS at every check; bench 15 of 15, coverage 5 of 5
   * - mutants in the changed files
     - 12 drawn, 11 caught
   * - coverage of the changed files
     - no uncovered point
   * - scratch comparison of the old and new stages on random traffic
     - no difference at the ports (``in_ready``, ``out_valid``, and
       ``out_last`` and ``out_data`` while valid) in 54 runs of 200,000
       cycles on the final RTL

The surviving mutant is number 106: ``rtl/merge_stage.sv:83``, ``arrive``
inverted in ``arrive & in_last[current]``, in the logic of
``u_return_mux.u_pair3.current_next``. It unparks a parked line when the
open line's input shows ``last`` without a beat. The bench does not park a
line in ``u_pair3`` with the open slice's ``rsp_last`` high and its
``rsp_valid`` low. The exclusion on ``merge_stage`` was removed, because
the branch it named is now reached. The comparison bench was a scratch file
and is not committed.

Global routing
--------------

The overflow of the failed run (``top_grt.log``, 618 after 30 extra
iterations) lay mostly in two parts of the spine, x = 210 to 260 um and
x = 480 to 545 um. The routing-congestion map of ``5_1_grt-failed.odb``
showed 387 gcells over capacity on M7, 125 on M6 and 19 on M4, almost all
by one or two tracks, and 314 of the M7 gcells lie within 0.9 um of an M7
supply strap. Every net with a guide in those M7 gcells was a clock net,
and 137 of the 147 were tree nets above the leaves, which the top routes on
M6 and M7 alone (``CLOCK_ROUTING_LAYERS``).

The merge stages were placed differently from the top of e30d310.
``u_fold_half1`` moved from beside the centre column (x = 365 to 417 um) to
x = 477 to 564 um, on top of ``u_return_mux.u_pair2``, ``u_pair3`` and
``u_half1``, and ``u_fold_half0`` moved to x = 256 to 318 um, beside
``u_return_mux.u_pair0`` and ``u_half0``. The middle of the spine
(y = 176 to 216 um between x = 150 and 580 um), which was thinly filled on
e30d310, holds 16,046 cells with 54,211 pins against 9,356 cells with 31,043
pins. The local density did not rise, since the fullest 20 x 10 um bins hold
about 1,800 pins on both, but the return and fold stages now overlap. Their
entry clock trees have the same sizes as before (two trees of 271 sinks a
stage), and the head copies add 220 registers to the ungated tree (1,138
sinks against 918). The guides of the stages' clock nets are about 2.2
times as long on M7 (5,540 um against 2,510 um) and 1.4 times on M6 (9,760
um against 6,880 um). Nothing in the reports points to the RTL forcing the
crossing.

.. image:: pictures/spu_top_e30d310_placed.png

.. image:: pictures/spu_top_retmux_placed.png

The pictures (``scripts/layout_dump.tcl`` and ``scripts/layout_picture.py``
on ``4_cts.odb``) show the top of e30d310 first and this version second.
On e30d310 the fold halves sit beside the centre column. On this version
they sit among the return stages in the middle of the spine, west and east.

The global router now reserves 10% of M6 and M7 instead of the platform's
25% (``CLOCK_LAYER_ADJUSTMENT``). ``flow/spu_top/fastroute.tcl`` sets it
for the floorplan and the ECO sessions, and ``flow/spu_top/grt_layers.tcl``
sets it again before global routing, so that a database from an older
floorplan gets it too. Placement padding, a lower density target and
regions for the merge stages were not tried, because each needs a new
placement, and the overflow was a matter of one or two tracks on layers
that are little used over the die. ``make top-grt`` ran from the saved
``4_cts.odb`` with ``NUM_CORES=4`` and ended with no overflow:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 11/30
   M6             2324794        449261           19.32%             0 /  0 /  0
   M7             2851644         27503            0.96%             0 /  0 /  0
   Total         13972273       3450192           24.69%             0 /  0 /  0
   [INFO GRT-0303] Global routing runtime = 00:05:25

.. list-table:: Global routing of this version, before and after the reserve
   :header-rows: 1

   * - Figure
     - 25% on M6 and M7
     - 10% on M6 and M7
   * - overflow (M2, M4, M6, M7)
     - 618 (2, 24, 147, 445)
     - 0
   * - extra iterations
     - 30, limit reached
     - 11
   * - resources on M6 / M7
     - 1,916,944 / 2,200,589
     - 2,324,794 / 2,851,644
   * - demand on M6 / M7
     - 365,620 / 31,122
     - 449,261 / 27,503
   * - total wirelength
     - 2,172,151 um
     - 2,122,462 um
   * - run time of the global route
     - about 47 min
     - 5 min 25 s

The flow's repair after global routing and the hold passes of
``make top-grt`` followed (125 hold buffers at SS, then 1,165 with both
corners loaded), and their incremental routes ended without congestion.
Timing was read on each corner alone, with the project's constraints and
global-route parasitics. The databases are kept in the build folder under
``saved/retmux_grt``.

.. list-table:: Timing after global routing
   :header-rows: 1

   * - Database, corner
     - Setup WNS
     - Setup TNS
     - Setup endpoints
     - Hold WNS
     - Hold endpoints
   * - ``5_1_grt_base.odb`` (before hold passes), SS
     - -45.5 ps
     - -225.4 ps
     - 9
     - -96.0 ps
     - 33
   * - ``5_1_grt_base.odb``, FF
     - met
     - 0
     - 0
     - -72.9 ps
     - 347
   * - ``5_1_grt.odb`` (after hold passes), SS
     - -45.5 ps
     - -259.3 ps
     - 17
     - +23.7 ps
     - 0
   * - ``5_1_grt.odb``, FF
     - +152.2 ps
     - 0
     - 0
     - +4.4 ps
     - 0

Every setup miss is in the group of ``clk``. The group of ``ctl_clk`` is
met by 22.0 ps at SS and the reset synchronizers by 498.6 ps. The e30d310
top missed by 73.8 ps at 1,067 endpoints at this stage.

.. list-table:: Setup misses at SS after the hold passes
   :header-rows: 1

   * - Path class
     - Worst
     - Endpoints
   * - ``u_slice7/rsp_valid`` into the write masks and entry gate enables
       of ``u_return_mux.u_pair3``
     - -45.5 ps
     - 6
   * - ``u_slice7/stat_fold`` into ``u_control_regs.event_q[30]``
     - -18.1 ps
     - 1
   * - ``scan_in[2]`` into ``u_control_regs.count[379]`` (scan input)
     - -14.3 ps
     - 1
   * - ``u_slice2/rsp_valid`` into the enable of
       ``u_return_mux.u_pair1.g_entry[0].u_gate``
     - -11.1 ps
     - 1
   * - ``u_control_regs.count[372]`` to ``scan_out[1]``
     - -6.9 ps
     - 1
   * - ``u_fold_mux.u_fold_pair2.in_ready[1]`` into its data registers
     - -6.4 ps
     - 7

On the worst path ``rsp_valid`` leaves ``u_slice7`` 671.6 ps after the
slice's clock pin, two buffers take 124 ps, and nine gates of the next
state reach ``write_mask[1]`` at 1,718.7 ps against 1,673.2 ps required.
The hold pass with both corners loaded could not bring every hold check to
its 15 ps margin (``RSZ-0064``), and the worst at FF is +4.4 ps on
``host_req_data[93]`` into ``u_page_distributor``.

Detailed routing was not run, so whether the smaller reserve leaves the
detailed router enough room on M6 and M7 in the spine is not known, and
the router moved signal wiring onto M6 (demand 449,261 against 365,620).
The floorplan step with the new ``fastroute.tcl`` was not run, since this
run kept the floorplan, and the ECO and grid-trial sessions, which read the
same file, were not run either. The clock-net estimate of
``flow/spu_top/cts_rc.tcl`` was not compared with these routes.

Open
----

Setup at SS after global routing misses by 45.5 ps at 17 endpoints (see
Global routing), most of it on the slices' ``rsp_valid`` into the control
registers and entry gates of ``u_pair3``, and by 16.7 ps at 15 endpoints
with the slice clock feeds below, 14 of them from input ports. Detailed
routing and sign-off of this version have not been run. The surviving
mutant is caught since the bench change below.

Slice clock feeds
-----------------

After global routing and the hold passes (``saved/retmux_grt/5_1_grt.odb``)
the slices' clock pins arrived 8.0 to 79.3 ps after their target at SS,
although the tree step had put every pin within 15 ps of its own target.
The target at global routing is the median of the top's 11,641 registers
(851.3 ps late at SS, 442.6 ps early at FF) less the views' insertion
(371.5 ps at SS, 216.8 ps at FF), so 479.8 ps at SS and 225.8 ps at FF.
``u_slice7``, the latest, launches ``rsp_valid`` into the write masks of
``u_return_mux.u_pair3``, the worst path of the top (-45.5 ps).

Cause
~~~~~

Two errors add up. The tree step aims at the registers' median with
placement parasitics, and on the same database these put the median at
880.0 ps against 851.3 ps with global routes, so every pin is aimed 28.7 ps
late. The chains themselves come out close to the step's estimate on
average but far from it one by one:

.. list-table:: Chains of the retmux top, delay behind the source at SS (ps)
   :header-rows: 1

   * - Slice
     - Source
     - Length
     - Buffers
     - Step's estimate
     - Placement
     - Global routes
     - Error a buffer
     - Error a um
   * - ``u_slice0``
     - ``clknet_1_0_1_clk``
     - 131 um
     - 2
     - 117.3
     - 119.4
     - 118.9
     - +0.8
     - +0.012
   * - ``u_slice1``
     - ``clknet_1_1_0_clk``
     - 129 um
     - 3
     - 160.1
     - 144.3
     - 173.4
     - +4.4
     - +0.103
   * - ``u_slice2``
     - ``delaynet_105_clk``
     - 228 um
     - 3
     - 176.3
     - 177.6
     - 211.3
     - +11.7
     - +0.154
   * - ``u_slice3``
     - ``delaynet_108_clk``
     - 91 um
     - 2
     - 102.0
     - 98.7
     - 104.4
     - +1.2
     - +0.026
   * - ``u_slice4``
     - ``delaynet_106_clk``
     - 213 um
     - 3
     - 170.6
     - 165.4
     - 145.8
     - -8.3
     - -0.116
   * - ``u_slice5``
     - ``net37323``
     - 398 um
     - 4
     - 266.0
     - 282.1
     - 272.2
     - +1.6
     - +0.016
   * - ``u_slice6``
     - ``delaynet_106_clk``
     - 165 um
     - 3
     - 155.0
     - 146.6
     - 149.5
     - -1.8
     - -0.033
   * - ``u_slice7``
     - ``net37322``
     - 350 um
     - 4
     - 245.4
     - 263.7
     - 302.5
     - +14.3
     - +0.163

The estimate is the step's own from its log (44 ps a buffer and 0.0017
ps/um2 of wire, with the slice's correction), the placement figure is the
step's measurement. Over all eight chains the estimate is 85.3 ps short in
1,705 um and 24 buffers, +3.6 ps a buffer and +0.05 ps/um, but single
chains range from -24.8 to +57.1 ps. Stage by stage:

- Stages routed on M6 and M7 came out 5 to 19 ps faster than estimated.
  The estimate uses the clock RC of ``flow/spu_top/cts_rc.tcl`` (15 ohm/um,
  0.22 fF/um), while M6 has 11.9 ohm/um and 0.176 fF/um.
- Stages that the router took down to M2 to M5 in the crowded parts of the
  spine came out 10 to 38 ps slower. ``u_slice7``'s third stage joins
  buffers 116 um apart at y = 226 and 229 um. Its guides run down to
  y = 193 um and along it on M4 (95 um), M3 (41 um) and M2 (15 um), the
  wire takes 58.9 ps, and the next buffer sees 179 ps of slew and takes
  60 ps instead of 45. Across the design 10% of the guides of clock nets
  above the leaves lie on M2 to M5, although ``CLOCK_ROUTING_LAYERS`` is
  M6-M7.
- The last buffer, which drives the slice's pin after a long stage, takes
  51 ps on average against the 44 ps of the estimate.
- Via stacks add little. Each stage climbs from M1 to M6 or M7 and back
  down, about 0.17 kohm of cuts against 1.4 kohm of wire on a stage of
  116 um.
- The east slices are fed over long hops from the trunk near the port. No
  pin of the ungated tree within 200 um of ``u_slice5``'s pin arrives before
  its target. The earliest within 250 um is ``clkbuf_2_3_0_clk/A`` at
  441.9 ps, 221 um away, and the leaf buffers within 140 um arrive at
  566 ps and later.

Change
~~~~~~

``flow/spu_top/slice_clocks.tcl`` and the step's settings in
``flow/spu_top/config.mk``:

- A chain stage is estimated as 50 ps and 0.0013 ps/um2 of wire at SS,
  fitted to the 24 stages above with global-route parasitics (12.5 ps rms a
  stage).
- The target is taken 20 ps before the registers' median at placement
  (``SLICE_CLOCK_TREE_ROUTE_PS``). Over the five runs below, global routes
  put the median 28.7, 20.5, 20.1, 8.6 and 43.0 ps earlier than placement
  parasitics on the same database.
- Chains are cut into stages of at most 100 um in place of 150 um.
- Each um of chain costs 0.05 ps in the choice of a source, so that a near
  pin of the tree wins over a long chain from the port when both reach the
  target.
- A slice may be aimed off the common target by ``SLICE_CLOCK_OFFSETS``
  (see below).
- The tree is no longer delayed at its top for the slices
  (``SLICE_CLOCK_ROOT_DELAYS`` 0, see the runs below). Where delay buffers
  are allowed, they are added only before the last two rounds, which then
  settle the chains on the new targets. The rounds went from 6 to 8.

Measuring the chains with global routes in the step was tried in a session
on the tree step's database. A global route with 15 iterations and
congestion allowed, without pin access, ran 6 min, dropped the
non-default rules of clock nets and stopped with ``GRT-0183`` (heap
underflow in 3D maze routing on ``slice_rsp_data[933]``). The flow's own
global route takes 199 s of pin access and 324 s of routing, against a
tree step of about 5.5 min, so this was not pursued.

Slice offsets
~~~~~~~~~~~~~

On the retmux top, moved onto the target, ``u_slice0`` would keep 28.0 ps
of setup through its outputs and miss by 17.5 ps into its inputs
(``req_base`` from ``u_req_west``), ``u_slice2`` 46.8 and -27.3 ps, and
``u_slice5`` 10.6 and 35.9 ps. Each is set halfway to equal slack, at
+23, +30 and -13 ps. The offset is held to 30 ps, the port-register skew limit
(47.2 ps from the mean) less the feed's tolerance, and to what leaves 15 ps
of hold at FF on the other side, counting a ps at SS as a ps at FF. The
other slices keep over 120 ps on the worse side, or differ by less than the
tolerance (``u_slice7`` 33.8 and 40.8 ps).

The tree step runs ahead of its own setup repair, so it cannot read these
slacks itself. Run A below let it do so, and ``u_slice7``'s ``rsp_valid`` read
-127.6 ps there, against 12.7 ps in a session on the earlier tree step's
database, written after the repair. Six of the eight slices were moved
earlier, three of them by the full 30 ps.

Runs
~~~~

Each run repeats ``make top-cts`` and ``make top-grt`` (4 threads) on the
branch's ``3_place.odb``. Figures are read on ``5_1_grt.odb`` after the
hold passes, one corner a session, with global-route parasitics. The pin
error is the slice's late arrival at SS less its target (registers' median
less the insertion, plus the offset). Runs A to C were steps on the way,
run D is the committed state.

.. list-table:: Runs of the tree step and global routing
   :header-rows: 1

   * - Run
     - Settings
     - Delay buffers at the top
     - Pin error at SS
     - Setup at SS
     - Hold at FF
   * - before (910811a)
     - 44 ps and 0.0017 ps/um2, stages of 150 um
     - 0
     - +8.0 to +79.3 ps (mean +35.4)
     - -45.5 ps, TNS -259.3 ps, 17 endpoints
     - met
   * - A
     - fitted model, target 29 ps earlier, +0.05 ps/um on chains, offsets
       read in the step
     - 3
     - -71.7 to +44.7 ps (mean -6.7)
     - -35.5 ps, TNS -118.3 ps, 9 endpoints
     - met
   * - B
     - as A with the offsets of ``config.mk``, target 25 ps earlier,
       +0.04 ps/um
     - 1
     - -27.8 to +54.2 ps (mean +19.7)
     - -60.4 ps, TNS -438.5 ps, 24 endpoints
     - -3.5 ps, 23 endpoints
   * - C
     - as B with stages of 100 um, target 23 ps earlier, +0.06 ps/um
     - 2
     - -58.1 to -2.5 ps (mean -25.8)
     - -69.5 ps, TNS -2,051.4 ps, 123 endpoints
     - -25.3 ps, 71 endpoints
   * - D
     - as C with the target 20 ps earlier, no chain term, no delay buffers
     - 0
     - -2.2 to +40.3 ps (mean +16.7)
     - -16.7 ps, TNS -80.3 ps, 15 endpoints
     - met

Runs A to C missed on their chains and on the input ports. In B a chain
stage of ``u_slice7`` ran 196 um on M2 to M5 and the pin landed 40 ps
late, so ``rsp_valid`` into ``u_pair3`` read -60.4 ps again. With stages
of 100 um (C and D) the chains came out within -27 and +36 ps of their
placement delay, against -31 to +66 ps with 150 um. In C every slice port
met setup at SS, but 91 paths from input ports failed, led by
``host_rsp_ready`` into ``u_return_mux.u_host`` (-69.5 ps, +9.4 ps before).
The port budgets count from a reference register whose late arrival moved
from 852.1 to 982.0 ps, while the registers' median moved 74 ps and the
capture register 51 ps. A and B showed the same on ``scan_in[2]`` and
``pc_base_valid``. Without the delay buffers (D) the worst of them is
``scan_in[2]`` at -16.7 ps, against -14.3 ps before. The tree step took
5.1 to 5.6 min in every run, as before.

.. list-table:: Slice clock pins after global routing, before and in run D (ps)
   :header-rows: 1

   * - Slice
     - SS before
     - SS after
     - error at SS before
     - error at SS after
     - FF before
     - FF after
   * - ``u_slice0``
     - 506.7
     - 529.1
     - +26.9
     - +40.3
     - 271.3
     - 289.8
   * - ``u_slice1``
     - 515.9
     - 484.3
     - +36.1
     - +18.5
     - 281.5
     - 253.1
   * - ``u_slice2``
     - 537.7
     - 505.6
     - +57.9
     - +9.8
     - 302.7
     - 270.1
   * - ``u_slice3``
     - 511.2
     - 488.2
     - +31.4
     - +22.4
     - 274.2
     - 257.0
   * - ``u_slice4``
     - 499.8
     - 470.0
     - +20.0
     - +4.2
     - 268.7
     - 244.0
   * - ``u_slice5``
     - 487.8
     - 468.7
     - +8.0
     - +15.9
     - 278.7
     - 255.8
   * - ``u_slice6``
     - 503.5
     - 490.1
     - +23.7
     - +24.3
     - 271.3
     - 261.1
   * - ``u_slice7``
     - 559.1
     - 463.6
     - +79.3
     - -2.2
     - 319.1
     - 251.7

The targets are 479.8 ps at SS and 225.8 ps at FF before, and 465.8 and
214.4 ps in run D (registers' median 837.3 and 431.2 ps), plus the offsets
of ``u_slice0`` (+23), ``u_slice2`` (+30) and ``u_slice5`` (-13). At FF
every pin lies 30 to 75 ps after the registers' median less the insertion,
since the chains' wires speed up less than the tree from SS to FF.

.. list-table:: Worst slack of the slices' port paths after global routing (ps)
   :header-rows: 1

   * - Slice
     - setup out, SS
     - setup in, SS
     - hold out, FF
     - hold in, FF
   * - ``u_slice0``
     - +1.1 / +5.8
     - +9.4 / +37.4
     - 38.1 / 81.9
     - 58.6 / 22.7
   * - ``u_slice1``
     - +105.2 / +132.0
     - +233.3 / +203.2
     - 42.4 / 31.4
     - 13.0 / 15.8
   * - ``u_slice2``
     - -11.1 / -3.1
     - +30.6 / +8.8
     - 61.2 / 51.1
     - 35.4 / 46.4
   * - ``u_slice3``
     - +126.9 / +160.0
     - +218.2 / +204.7
     - 15.0 / 16.1
     - 15.4 / 24.8
   * - ``u_slice4``
     - +103.3 / +141.9
     - +269.6 / +241.3
     - 31.4 / 29.7
     - 19.6 / 48.1
   * - ``u_slice5``
     - +2.6 / +2.5
     - +43.9 / +7.8
     - 46.9 / 31.4
     - 114.5 / 130.6
   * - ``u_slice6``
     - +117.9 / +81.7
     - +298.0 / +304.9
     - 45.4 / 37.8
     - 15.1 / 15.5
   * - ``u_slice7``
     - -45.5 / +3.7
     - +120.1 / +7.8
     - 77.6 / 55.7
     - 38.4 / 107.7

Each cell gives the figure before and in run D. Paths through a slice's
outputs and into its inputs are counted, those that start and end on the
same slice are not. In run D, setup at SS after the hold passes misses by
16.7 ps at 15 endpoints, 14 of them from input ports (``scan_in[2]`` into
``u_control_regs.count[379]`` at -16.7 ps, against -14.3 ps before, and
``host_req_*`` into ``u_page_distributor`` from -8.0 ps) and one from
``u_slice2/rsp_valid`` into ``u_pair1.write_mask[3]`` (-3.1 ps). Hold is met
at SS and FF. Before the hold passes setup read -3.1 ps at SS. The
databases of runs A to D are kept in the build folder under
``saved/sliceclk_run1`` to ``saved/sliceclk_run4``, those from before
under ``saved/retmux_cts`` and ``saved/retmux_grt``.

Not checked, and open
~~~~~~~~~~~~~~~~~~~~~

- Detailed routing, sign-off, flat timing and the project's port-register
  skew check were not run. The offsets move ``u_slice0`` and ``u_slice2``
  23 and 30 ps later, which that check counts.
- Each setting was run once. The shift of the registers' median from
  placement to global routes varied from 8.6 to 43.0 ps between runs, as
  much as the settings changed, so the pin errors of run D (-2.2 to
  +40.3 ps) are not known to repeat.
- The step still ends with pins outside its tolerance. In run D
  ``u_slice5`` by 34 ps (its -13 ps offset cannot be reached from any pin
  of the tree without delay buffers at the top) and ``u_slice1`` by 17 ps.
- The offsets were read on the top from before the change and were not
  read again on run D, where ``u_slice0`` now lies 40 ps after its target.
- Why the router puts 10% of the guides of clock nets above the leaves on
  M2 to M5, although ``CLOCK_ROUTING_LAYERS`` is M6-M7, was not looked
  into.
- The input-port misses of run D (``scan_in[2]``, ``host_req_*``) were not
  looked into.

Mutant 106
----------

Mutant 106 inverts ``arrive`` in the release condition of
``u_return_mux.u_pair3`` (``rtl/merge_stage.sv:83``). A parked line is then
released in a cycle in which the open line's input shows ``last`` and no
beat is taken, instead of in the cycle that takes the open line's last
beat. In the top this happens in the cycle after every park. Both entries
are full then, no input is granted, and the open slice holds its beat 1
with ``rsp_last`` set. The stage turns to the parked slice a beat early and
writes that slice's beat 1 into the head entry, which the open line's beat
0 has just left. The host port shows the open line's beat 0, the parked
line's beat 1 and beat 0, and then the open line's beat 1. A correct return
path delivers the open line whole and the parked line after it, because
the beats of one line are never interleaved at the host port and a stage
acts only on beats that it takes.

The bench never parked a line in ``u_pair3``. A park needs both slices of
a pair to present a first beat to an empty stage in the same cycle. A
probe in a scratch copy of the RTL counted no park of ``u_pair3`` in any of
the twelve runs, and the other pair stages parked only in ``corners``,
``workload`` and ``reset_both``. A slice drives ``rsp_last`` high with
``rsp_valid`` low, but only between lines (62,847 cycles at the inputs of
``u_pair3`` over the twelve runs). ``slice_port.sv:1290`` loads
``response_last`` whenever the response gate is open and no beat is held,
so the edge that takes a line's last beat loads the store flag of the next
response slot. A read line has no gap, since beat 1 is produced in the
cycle after beat 0 and reaches the output register through the bypass in
``response_available`` (``slice_port.sv:1232``). The probe found no cycle
in any run with a pair-stage input inside a line and its valid low.

The ``latency`` run now ends with lines of both slices of a pair starting
in the same cycle. Each slice first takes one store of 57 to 64 changed
bytes on page slot 3, which leaves a three-word record and five free words,
so no fold starts. Then, for each slice and for runs of three and of four
reads, a run of reads of that slice's line is followed by one read of the
other slice's line. Reads of a line with a three-word record take three
delta read slots each and issue three cycles apart, while the host port
takes a line every two cycles. For each order, the last read of one of the
two runs leaves its slice in the same cycle as the other slice's read. The
probe counted two parks at every pair stage, one with each input opening,
and the bench's checks of beat order and data at the host port do the
rest. The bench case ``unpark_without_beat`` (``make -C tests/cases/bench``)
applies the inversion to every merge stage and expects the ``latency`` run
to fail. Without the new reads that run passes with the inversion.

In a scratch copy with the inversion in ``u_pair3`` alone, the ``latency``
run failed and the other eleven runs passed. Sign-off's mutant run gave the
same lines.

.. code-block:: text

   ERROR cycle 4575: read tag 3587 beat 1 expected, got tag 241 op 0 last 1
   ERROR cycle 4577: read tag 241 beat 1 expected, got tag 3587 op 0 last 1
   ERROR cycle 4669: read tag 2541 beat 1 expected, got tag 917 op 0 last 1
   ERROR cycle 4671: read tag 917 beat 1 expected, got tag 2541 op 0 last 1
   latency: 4895 cycles, 536 lines, 4 errors
   BENCH FAIL

.. list-table::
   :header-rows: 1

   * - Item
     - 3e9a72f
     - this change
   * - parks of ``u_pair3`` over the twelve runs
     - 0
     - 2 (``latency``)
   * - ``latency`` run
     - 4,089 cycles, 456 lines
     - 4,895 cycles, 536 lines
   * - mutant 106 in ``signoff run --only mutants``
     - survived
     - caught by ``latency``
   * - mutants caught (all, control)
     - 30 of 30, 16 of 20
     - 30 of 30, 17 of 20
   * - coverage of lines and branches
     - 99.832 %, 99.812 %
     - 99.832 %, 99.812 %
   * - wall time of the twelve runs in sign-off
     - 10.5 s
     - 10.3 s

``signoff run --only lock,design,bench,coverage,mutants`` passed every
check (bench 15 of 15, coverage 5 of 5) with the same draw as before. The
control survivors left are 90, 108 and 110, in ``fold_sequencer`` and
``slice_port``, which this change does not address.

A stage input that shows ``last`` with its valid low inside an open line is
still not driven by any bench, because no slice leaves a gap inside a line
and no unit bench of ``merge_stage`` exists. The new reads park a line only
while the slice issues reads of three-word records three cycles apart. A
change to that timing can stop the parks without failing any run, and only
the mutant check or a probe would show it.

Input ports
-----------

On the top of run D, 14 of the 15 setup misses at SS after the hold passes
start at input ports. Before the hold passes (``5_1_grt_base.odb``) the same
paths had 114 to 135 ps of setup slack at SS. Every one of them lost it to a
hold buffer from the pass with both corners loaded. Figures below are read
on each corner alone with global-route parasitics.

.. list-table:: Input paths that miss setup at SS after the hold passes of run D (ps)
   :header-rows: 1

   * - Class
     - Endpoints
     - Setup at SS before the passes
     - Setup at SS after
     - Hold at FF before the passes
     - Hold at FF after
   * - ``host_req_*`` into ``u_page_distributor``
     - 11
     - +113.6 to +121.0
     - -8.0 to -0.2
     - +4.2 to +8.1
     - +44.6 to +48.4
   * - ``pc_base_valid`` into enables of ``u_fold_mux.u_base_gate``
     - 2
     - +129.5, +130.7
     - -6.3, -5.1
     - +106.5, +107.5
     - +152.3, +153.2
   * - ``scan_in[2]`` into ``u_control_regs.count[379]``
     - 1
     - +134.7
     - -16.7
     - +9.5
     - +70.6

Cause
~~~~~

Port budgets count from the reference register
``u_req_west.out_data[116]``, whose clock arrives between 743.1 and 844.0 ps
at SS and between 435.4 and 493.0 ps at FF (registers' mean 790.4 and
462.8 ps). The timer credits no common clock path between the reference
and the capture register, so setup takes the reference's late arrival and
hold its early one. A host input runs from its pin to a register of
``u_page_distributor`` within 8 um, but that register is clocked at up to
513.4 ps at FF, so the path needs about 96 ps of delay at FF to meet hold
with the 15 ps margin. The tree step's hold pass put two HB4xp67 on each
host path, which left 4 to 8 ps of hold at FF after global routing.

The pass with both corners loaded then added a third HB4xp67 at the pin.
It gave 41 ps at FF and cost 123 ps of setup at SS (+115.4 to -8.0 ps
on ``host_req_data[78]``), although the pass guards setup by 10 ps. On ``scan_in[2]`` a buffer of 167 ps at SS bought 61 ps at FF.
On ``pc_base_valid`` the hold miss was on one branch only
(``u_fold_mux.base_in_valid`` at -14.3 ps at FF), but the buffer went on
the pin's net ahead of the port buffer, which also feeds the 16 clock gate
enables of ``u_fold_mux.u_base_gate``. They lost 136 ps of setup at SS for
53 ps of hold on ``base_in_valid``. The figures fit a guard that weighs a
buffer's delay at FF against the slack at SS. The repair's source was not
read.

Two of the paths also run long wires. The port buffer of ``scan_in[2]``
(``input882``) stands 68 um east of its pin, while the scan flop lies 10 um
from the west edge and 36 um south of the pin, so the buffer drives 16.5 fF
back towards the edge (111 ps and 33 ps of wire at SS). The port buffer of
``pc_base_valid`` stands 48 um north of its pin, and the net returns to the
clock gates at y = 5 um through two wire buffers. Port buffers beside their
pins, as in the slice (``flow/common/port_buffers.tcl``), would shorten both,
but they need a new placement, which was not run.

The 15th miss, ``u_slice2/rsp_valid`` into
``u_return_mux.u_pair1.write_mask[3]`` (-3.1 ps), is not a port path. It
misses by the same amount before the hold passes and carries no hold
buffer. The slice's clock pin lands 9.8 ps after its target (which includes
the +30 ps offset), the output leaves the slice 699.2 ps after the pin, and
the pin drives 21.1 fF to a buffer 69 um east and 20 um south of it.

Change
~~~~~~

A third session follows the two hold passes in ``make top-grt``
(``flow/common/hold_trim.tcl``). At SS alone, each path that misses setup
gives its slowest hold buffer one size less (HB4xp67, HB3xp67, HB2xp67,
HB1xp67), a round at a time, until it meets setup or no smaller size is
left. Each size is narrower than the one before, so the swapped cell keeps
its origin, the placement stays legal and the global routes are kept. Only
paths that miss setup are touched, so every other hold buffer stays as the
passes left it.

The hold rule ran from run D's database before the hold passes, with
``NUM_CORES=4``. The first two sessions gave the same figures as in run D,
and the third took 35 s and one round:

.. code-block:: text

   hold_trim: before
   worst slack max -16.66
   hold_trim: round 1, hold48189 HB4xp67_ASAP7_75t_R (167.4 ps) to HB3xp67_ASAP7_75t_R
   hold_trim: round 1, hold37875 HB4xp67_ASAP7_75t_R (120.3 ps) to HB3xp67_ASAP7_75t_R
   hold_trim: round 1, hold47734 HB4xp67_ASAP7_75t_R (131.4 ps) to HB3xp67_ASAP7_75t_R
   hold_trim: 13 hold buffers made smaller
   hold_trim: after
   worst slack max -3.08

Eleven of the 13 buffers came from the tree step's hold pass (host inputs),
and the ones on ``scan_in[2]`` and ``pc_base_valid`` from the pass with both
corners loaded.

.. list-table:: Timing after global routing and the hold passes
   :header-rows: 1

   * - Figure
     - Run D
     - With the trim
   * - setup at SS
     - -16.7 ps, TNS -80.3 ps, 15 endpoints (14 from ports)
     - -3.1 ps, TNS -3.1 ps, 1 endpoint (``u_slice2/rsp_valid``)
   * - hold at SS
     - +22.4 ps
     - +22.4 ps
   * - setup at FF
     - +195.9 ps
     - +195.9 ps
   * - hold at FF
     - +7.6 ps (``host_req_data[212]``)
     - +7.6 ps (``host_req_data[212]``)
   * - setup at SS of the 14 port paths
     - -16.7 to -0.2 ps
     - +5.3 to +29.8 ps
   * - hold at FF of the 14 port paths
     - +44.6 to +153.2 ps
     - +35.9 to +143.9 ps
   * - ``base_in_valid`` from ``pc_base_valid``, hold at FF
     - +38.6 ps
     - +26.8 ps
   * - HB4xp67 / HB3xp67 hold buffers
     - 10,362 / 0
     - 10,349 / 13

The databases are kept under ``saved/inports_trim``.

Not checked, and open
~~~~~~~~~~~~~~~~~~~~~

- Detailed routing, sign-off, flat timing and the routed ECO were not run
  after the change.
- The guard of the pass with both corners loaded is not mended. Hold buffers
  that it puts on paths that still meet setup keep their cost at SS, and
  that cost was not measured.
- ``scan_in[2]`` keeps only 5.3 ps of setup at SS, and its port buffer and
  that of ``pc_base_valid`` stay away from their pins until a new placement
  with port buffers at the pins.
- ``u_slice2/rsp_valid`` still misses by 3.1 ps at SS.
- The trim reads SS alone, so a smaller buffer can leave a hold miss at FF
  that only a reading at FF shows. On run D the trimmed paths kept 26.8 ps
  or more, and a later run needs the same reading.
- Hold at FF stays under the 15 ps margin on ``host_req_data[212]``
  (+7.6 ps), as in run D.
