Top routed ECO with the clock step, 2026-12-25
==============================================

The first top ECO (``runs/2026-12-25-top-eco.rst``) left three things that
its own steps could not see or did not try:

- The slices' clock pins were reached from 565 to 675 ps at SS, two slices
  (``u_slice2``, ``u_slice3``) shared one leaf net, and the pin of
  ``u_slice3`` saw 254 ps of slew at TT at the end of a 105 um wire (a
  diagnosis session on the sign-off database, one corner loaded). Flat
  timing read the slices' mean register arrivals from 0.861 to 1.028 ns at
  SS and hold -87.6 ps at FF. Many clock nets above the sinks had slews of
  80 to 250 ps at TT, which sign-off's clock-pin check does not read.
- The slices' views carry no slew limit on their inputs and give scalar
  setup and hold checks there, so neither the flow nor sign-off saw the
  0.78 ns of slew at ``u_slice0/req_be[0]`` (a BUFx5 driving 76 fF over the
  spine), where flat timing read 900 ps in the slice's first cell
  (HB4xp67) and -622.5 ps of setup.
- ``repair_timing`` took on the worst 5% of the setup misses only (the
  flow's ``TNS_END_PERCENT``): 34 of 688.

Changes (commit 0fbe1da):

- ``constraints/spu_top_func.sdc`` and ``spu_top_shift.sdc`` set the kit's
  320 ps slew limit on the whole design, so that it holds at the slices'
  pins.
- ``flow/spu_top/eco_clocks.tcl``, a new ECO step ``clocks``: each slice
  whose clock pin misses its target by more than 15 ps gets a BUFx12 of its
  own in front of the pin, fed from the net of the ungated ``clk`` tree
  that its estimate brings nearest the target, through a chain of buffers
  every 150 um where the source is far. The target is the median arrival
  of the top's registers at SS less the slice's insertion to its port
  registers (296 ps at SS, from the flat check of the first ECO). Clock
  nets over 100 ps of slew at SS, or 70 ps where they reach register or
  slice clock pins, are then split into groups of 60 um, and in a second
  round 30 um, each behind a BUFx12, with the procedures of
  ``flow/spu_top/clock_split.tcl``.
- ``ECO_TNS_END_PERCENT = 100``, setup margin 25 ps (was 10), slew margin
  30% (was 20%).

The run repeats ``make top-eco`` from ``5_3_fillcell.odb`` (the routed top
before any ECO) in the rebuilt top's clone, on the same ECO'd slice views,
with the route at 14 threads.

ECO sessions
------------

.. list-table::
   :header-rows: 1

   * - Step (first session, SS, TT and FF loaded)
     - Result
   * - before
     - setup -140.4 ps at SS (``u_slice0/req_base[245]``), TNS -17.86 ns;
       hold -22.4 ps at FF
   * - trim
     - 51 hold buffers become BUFx2; TNS -13.12 ns
   * - clocks: slice pins
     - median of 11,414 registers 929.1 ps at SS, target 633.1 ps; three
       slices kept (627.4, 640.4, 622.6 ps); ``u_slice0`` (569.6 ps) fed
       from ``delaynet_183_clk`` over 287 um by two buffers, ``u_slice3``
       (667.3) from ``delaynet_133_clk`` by one, ``u_slice5`` (665.4) from
       ``clknet_2_3_0_clk`` by two, ``u_slice6`` (579.3) from
       ``clknet_leaf_14_clk`` by one, ``u_slice7`` (676.9) from ``net28579``
       by two
   * - clocks: split nets
     - 32 buffers in two rounds (``clknet_leaf_8_clk`` 192.6 ps at SS,
       ``net28578`` 185.7 ps, the fold mux's gated branch 130.0 ps, the
       return mux's skid branches up to 137.3 ps)
   * - after the clock step
     - setup -215.8 ps at SS (TNS -33.39 ns), hold -75.1 ps at FF (TNS
       -27.35 ns)
   * - ``repair_design``, slew margin 30%
     - 3,328 slew misses, most at the slices' pins: 5,234 buffers in 3,107
       nets, 721 cells resized; two slice pins stay over 320 ps
       (``u_slice0/req_tag[0]`` 394 ps, ``u_slice2/req_tag[0]`` 362 ps)
   * - ``repair_timing -setup``, margin 25 ps, every miss
     - 1,541 endpoints: 62 buffers, 9 removed, 2,760 cells resized (1,579
       by threshold voltage); setup -30.7 ps at SS
       (``u_return_mux.u_host.out_data[231]``), TNS -5.58 ns
   * - hold, setup guarded, then buffers at the pin
     - 1,651 hold misses: 4 buffers; then 105 and 10 pin buffers; hold
       -0.2 ps at FF
   * - after the first session
     - setup -30.7 ps at SS, TNS -5.84 ns; 8,925 cells new, moved or
       resized

The slice pins' arrivals after the clock step, with the new nets estimated
from placement, were 496.8 to 665.8 ps: the estimate that chose the
sources counts more wire delay than the placement estimate does (two
stages of 143 um came out at about 24 ps each against 92 in the choice).
Which of the two the routed wires follow is read below.

The second session (FF alone, control clocks' hold) added 5 pin buffers in
each of three rounds on the same five endpoints, routed globally afresh (no
overflow) and removed the wires of 56,961 signal nets.

Detailed route
--------------

The route session (``flow/common/eco_route.tcl``, 14 threads) took 34,838 /
5,566 / 3,512 / 111 / 3 / 3 / 0 violations in seven iterations, about an
hour, at up to 25.4 GB. Its own timing, with the three corners loaded,
read setup -175.6 ps at SS. ``do-finish do-gds`` then wrote the GDS;
the memory check passed.

Sign-off of the first trial
---------------------------

``signoff run signoff/spu_top.toml -j 8 --record`` with every check but
drc, bench, coverage and mutants (28 min), on the ECO'd slice's report:
SIGNOFF FAIL (goals had no bench figures in the partial run, as before).

.. list-table::
   :header-rows: 1

   * - spu_top
     - first ECO (``runs/2026-12-25-top-eco.rst``)
     - first trial of the clock step
   * - func setup SS / TT / FF
     - -111.6 (939 endpoints, -23.00 ns) / +77.8 / +141.8 ps
     - -175.6 (1,906 endpoints, -80.4 ns) / +67.5 / +133.2 ps
   * - func hold SS / TT / FF
     - +17.0 / +9.1 / +2.5 ps
     - -30.9 / -61.4 / -77.8 ps (340 endpoints at FF)
   * - shift hold SS / TT / FF
     - +2.2 / +2.8 / -0.9 ps
     - -30.9 / -61.4 / -77.8 ps (342 endpoints at FF)
   * - slew over 0.32 ns at SS / TT / FF
     - 39 / 8 / 4 pins (worst 0.5012 ns)
     - 168 / 42 / 8 pins (worst ``_32396_/A`` 0.6855 ns; at FF
       ``u_slice2/req_tag[0]`` 0.4141 ns)
   * - capacitance
     - pass
     - 3 pins over 23.04 fF (``hold46597/Y`` 29.3 fF)
   * - port-register skew SS
     - 64.7 ps (2 registers)
     - 76.8 ps (51 registers)
   * - clock-pin slew at TT
     - 124.0 ps (29 pins)
     - 83.8 ps (8 pins, ``u_control_regs.event_q[13]``)
   * - drop VDD / VSS
     - 4.01% / 3.79%
     - 4.01% / 3.79%
   * - power
     - 349.1 mW
     - 352.6 mW
   * - wire length
     - 1.98 m
     - 2.12 m

The worst setup path launches from ``u_return_mux.u_pair0.out_valid`` on
the register tree (``clk_regs``, 1.020 ns) and captures in
``u_return_mux.u_half0.out_data[28]`` behind the half's gate (0.788 ns).
The hold misses end on scan inputs of ``u_control_regs`` (``event_q[13]``
on ``clknet_leaf_19_clk_regs``, a net the step split).

A diagnosis session on the sign-off database (SS alone, not sign-off) read
the slices' clock pins at 613, 639, 639, 650, 629, 671, 647 and 762 ps
(``u_slice0`` to ``u_slice7``), against 497, 627, 621, 575, 618, 577, 588
and 666 ps in the ECO session after the step: the new feeds came out 60 to
116 ps later once routed, and ``u_slice7``'s source net was split after
its feed had been chosen. The estimate that chose the sources (0.15 ps/um
plus 0.0015 ps/um2 and 40 ps a buffer) was within 21 to 39 ps of the routed
pins, except ``u_slice7``. The session's timing missed the wire from each
source net to its new feed buffer: after the edits the session estimates
every net from placement and then reads the routed SPEF back, which
restores the source nets' old parasitics without the new branch, so the
feed buffer's input was timed with no wire (the second trial below shows
it: 108 um from ``delaynet_133_clk`` added 6 ps in the session). The
repairs after the step were therefore made against clock arrivals that the
routing did not keep. The session's wire estimate for new clock nets was
also M5's (``flow/common/rc.tcl``), while the router takes nets that reach
clock pins down to M2 and M3.

Own checks of the first trial (``make -k checks`` on its sign-off layout
and the ECO'd slice's, 55 min beside the second trial's ECO; the last
sessions read the top's SDCs without the slew line, which enters none of
these figures):

.. list-table::
   :header-rows: 1

   * - Check
     - first ECO
     - first trial of the clock step
   * - flat timing, func, SS
     - setup -622.5 ps (TNS -713.1 ns), hold -32.0 ps
     - setup -340.4 ps (TNS -492.9 ns, ``u_slice2``'s ``fold_valid`` into
       ``u_fold_mux.u_fold_pair1``), hold -30.9 ps
   * - flat timing, func, FF
     - setup -61.6 ps, hold -87.6 ps
     - setup +93.7 ps, hold -77.8 ps (the sign-off miss on
       ``event_q[13]``'s scan input)
   * - flat timing, shift, SS / FF
     - hold -32.0 / -87.6 ps
     - setup +3,978.7 / +4,383.6 ps, hold -30.9 / -77.8 ps
   * - port-register skew (flat), SS / FF
     - 121.0 / 100.7 ps
     - 113.2 / 90.2 ps
   * - slices' mean register arrival at SS
     - 0.861 to 1.028 ns
     - 0.887 to 0.941 ns, ``u_slice7`` 1.025 ns; the top's port
       registers 0.886 ns
   * - drop spread, VDD / VSS
     - 2.518% / 3.022%
     - 2.493% / 2.719%
   * - SLVT share, slice utilization
     - 0% / 0%, 62.69%
     - 0% / 0%, 62.69%

The slew limit at the slices' pins took flat setup at SS from -622.5 to
-340.4 ps and at FF from -61.6 to +93.7 ps, and the slice feeds took the
slices' clock spread from 167 to 54 ps (``u_slice7`` aside) and the flat
hold miss between top and slices away; sign-off through the views saw
none of that and read the repairs' misses instead. A drc run on this GDS
was stopped unfinished after 81 min, to free its threads for the second
trial's route.

Since sign-off read worse on setup, hold, slews and port skew, this trial
is not the landed top.

Second trial
------------

Changes (commit f4cf524): the top's SDCs and the ECO's margins as in the
first ECO (no slew limit on the design, setup to 10 ps on the worst 5%,
slews 20% under the limit); in the clock step, the clock nets are split
first and the slices' sources chosen on the split tree, and new clock nets
are estimated on M3. The run repeats ``make top-eco`` from
``5_3_fillcell.odb``, route at 14 threads.

.. list-table::
   :header-rows: 1

   * - Step (first session)
     - Result
   * - before, trim
     - as in the first trial: setup -140.4 ps at SS, TNS -13.12 ns after
       the trim
   * - clocks: split nets
     - 44 buffers in two rounds (``clknet_leaf_8_clk`` 261.3 ps at SS, the
       slices' leaf nets ``clknet_leaf_15_clk`` and ``clknet_leaf_16_clk``
       among them)
   * - clocks: slice pins
     - median 922.5 ps, target 626.5 ps; after the split six slices lay
       within 15 ps (617.5 to 627.4 ps) and were kept; ``u_slice0``
       (569.6 ps) fed from ``delaynet_133_clk`` over 108 um, 624.4 ps
       estimated, 575.3 ps in the session; ``u_slice6`` (579.3 ps) from
       ``clknet_leaf_14_clk`` over 89 um, 626.1 ps estimated, 590.5 ps in
       the session
   * - after the clock step
     - setup -135.0 ps at SS (TNS -12.02 ns), hold -49.5 ps at FF (TNS
       -6.04 ns)
   * - slews, setup (5%), hold, pin buffers
     - 532 buffers for 990 slew misses; setup -34.5 ps at SS, TNS
       -6.98 ns; hold -0.45 ps at FF; 1,870 cells new, moved or resized

The session's 575.3 ps at ``u_slice0`` against 624.4 ps estimated is the
missing source branch of the first trial again: 108 um of wire added 6 ps.

Detailed route: 34,522 / 6,771 / 4,258 / 728 / 262 / 179 / 143 / 86 / 78 /
22 / 21 / 8 / 7 / 7 / 0 violations in 15 iterations, 1 h 44 min at 14
threads beside the first trial's checks and drc, 25.4 GB at the peak. A
drc run on its GDS was stopped after 11 minutes, unfinished, to free
threads for a CI run.

Sign-off (the same partial run, ``build/signoff/spu_top`` of the clone):

.. list-table::
   :header-rows: 1

   * - spu_top
     - first ECO
     - second trial
   * - func setup SS
     - -111.6 ps (939 endpoints, -23.00 ns)
     - -130.5 ps (1,147 endpoints, -33.87 ns), ``u_return_mux.u_half0``'s
       skid valid into its ``out_data[28]``
   * - func hold SS / TT / FF
     - +17.0 / +9.1 / +2.5 ps
     - -22.3 / -22.5 / -21.8 ps (34 endpoints at FF, ``scan_in`` into the
       register file's scan inputs)
   * - shift hold SS / TT / FF
     - +2.2 / +2.8 / -0.9 ps
     - -1.0 / -2.6 / -14.6 ps
   * - slew over 0.32 ns at SS / TT / FF
     - 39 / 8 / 4 pins
     - 143 / 21 / 3 pins (worst ``_31868_/A`` 0.6945 ns)
   * - capacitance
     - pass
     - 5 pins over 23.04 fF (``hold41807/Y`` 29.6 fF)
   * - port-register skew SS
     - 64.7 ps (2 registers)
     - 72.2 ps (77 registers)
   * - clock-pin slew at TT
     - 124.0 ps (29 pins)
     - 70.5 ps (1 pin, ``u_req_centre.out_data[294]``)
   * - drop VDD / VSS
     - 4.01% / 3.79%
     - 4.01% / 3.79%
   * - flat timing, func, SS (own check)
     - setup -622.5 ps, hold -32.0 ps
     - setup -563.0 ps, hold +11.2 ps
   * - flat timing, func, FF (own check)
     - setup -61.6 ps, hold -87.6 ps
     - setup -31.2 ps, hold -17.5 ps

The own checks above ran beside the sign-off (``make flat-timing-slow-func
flat-timing-fast-func``); flat timing shows what the slice feeds are worth
(flat hold at FF from -87.6 to -17.5 ps), and the missing slew limit keeps
flat setup at SS near -563 ps. Sign-off read worse than after the first ECO
on setup, hold and slews, so the second trial is not the landed top either, and the clock step is kept
out of ``make top-eco`` (``flow/spu_top/config.mk``). In all three ECO
runs the full reroute took setup at SS 77 to 145 ps below the session's
estimate and left 39 to 168 pins over the slew limit that the session had
repaired.

Open
----

- A source net that gains a feed must be timed with its new branch in the
  session: its SPEF entry should be left out when the routed parasitics are
  read back, so that placement estimates it whole.
- The slew limit at the slices' pins belongs in the repairs before routing
  of the next rebuild (``signoff/pending``, ``slice_pin_slew``).
- The landed top stays the first ECO's (``runs/2026-12-25-top-eco.rst``),
  which ``make top-eco`` gives again.
