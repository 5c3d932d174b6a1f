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

Since sign-off read worse on setup, hold, slews and port skew, this trial
is not the landed top.
