===============================
Canopus-SPU integration notes
===============================

``spu_top`` is a hard block on ASAP7 with 40 ``fakeram_256x64`` macros inside
eight placed instances of the hardened slice ``spu_slice``. Its die is
718.794 x 393.930 um (a 716.634 x 391.77 um core) and holds slices of
160.650 x 160.650 um. The outline follows the synthesized area, so it changes
when the cell count does. The block connects to the host side on its north
edge, to the page-cache controller on its south edge, and to the AXI4-Lite
control master, clocks, resets and scan on its west edge. The port list and
the rules at the ports are in the interface description.

Hand-off views
==============

The Makefile builds the views of both levels from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Views
   * - ``spu_top``
     - GDS, LEF abstract, Liberty timing model, netlist, SPEF, SDC for the
       modes func and shift
   * - ``spu_slice``
     - GDS, LEF abstract, Liberty timing model, netlist, SPEF, SDC for the
       modes func and shift

The memory set is derived from the installed kit by the project's memory-set
script with the 256x128 shape removed, and the build fails on any reference to
that shape. No netlist, LEF or GDS of either level refers to it. The SRAM
timing views are typical only, so timing that rests on them carries a 10%
derate and is an estimate.

The slice's GDS names its via cells ``spu_slice_VIA_*``. KLayout names the
vias of a DEF ``VIA_<name>``, and a merge joins cells of one name, so a via
of the same name in the level above would otherwise take the slice's shapes
as well.

The slice's Liberty models are written from its routed database with its
own SPEF, one session a corner, so that each keeps its corner's
clock-to-output and the wires inside the slice. Models written after
extraction alone had no wire delay, since extraction annotates no net for
the timer. The models count from the slice's clock pin with no cell driving
it: their clock tree paths and every arc begin at the pin, and the level
above adds its own clock net and driver. The slice expects its inputs to change no earlier than 25 ps
after its registers' mean clock arrival, in both modes.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Pin
     - Connection
   * - ``clk``
     - Core clock, 943.4 ps in func and 10 ns in shift. It must run during
       resets.
   * - ``ctl_clk_out``
     - The control clock, ``clk`` divided by two by a clock gate inside the
       block. It clocks the AXI4-Lite master. Its rising edges fall on every
       other rising edge of ``clk`` and it is high for one ``clk`` high phase.
   * - ``rst_n``
     - Core reset, active low, asynchronous. It is shared with the host side
       and the page-cache controller, which abandon their transfers with it.
   * - ``ctl_rst_n``
     - Control reset, active low, asynchronous. It is shared with the
       AXI4-Lite master.

Each reset is held low for at least 8 cycles of ``clk``. The block
synchronizes both resets itself. The two clocks are synchronous, and the chip
needs no synchronizer between ``clk`` and ``ctl_clk_out`` logic. A return from
shift to func must be followed by both resets, because shift mode loads every
register of both domains, the AXI4-Lite slave included. After a core reset the
host waits for ``host_req_ready``, which is first high once the slices have
cleared their index memories, 263 cycles after the first ``clk`` edge that
samples ``rst_n`` high.

Port timing budgets
===================

.. list-table::
   :header-rows: 1
   :widths: 20 16 32 32

   * - Ports
     - Clock
     - Input and output delay
     - Edge
   * - ``host_*``
     - ``clk``
     - 425 ps
     - north
   * - ``pc_*``
     - ``clk``
     - 330 ps
     - south
   * - ``axil_*``
     - ``ctl_clk_out``
     - 940 ps
     - west

The AXI4-Lite delays count from ``ctl_clk_out`` at its pin, the clock that
the master receives. The minimum input and output delay is 0 ps, and hold is
checked at the FF corner with 8 ps of uncertainty. Each port is modelled with
a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load. The page-cache budget assumes
a controller that abuts the south edge. ``host_req_ready`` comes from a
register and does not depend on the request in the same cycle.

Power
=====

The top's power mesh is on M8 and M9, and its supply pins are the M9 straps of
that mesh. The chip grid connects to them from above. The block uses no signal
routing on M8 or M9, and top signals use M1 to M7. The mesh reaches the slices'
M6 straps and the spine's grid through M7.

The planned estimate is about 180 mW (about 21 mW in each slice, each SRAM
counted at 1.5 mW when active), about 260 mA at 0.7 V. It was made before
synthesis, which found more than three times the planned cells, so the power
analysis of sign-off replaces it. Of the 3% static IR drop allowed on each
rail, 0.8% is the slice's share and 2.2% the top's, measured from the top's M9
pins.

The top's drop of 1.28% on VDD and 1.66% on VSS is computed with feed points
from flip-chip bumps, and the chip must provide the same array for that drop.
Each rail has 14 by 8 bumps at a 50 um pitch, centred on the die, with the VSS
array offset from the VDD array by half a pitch in x and y (first bumps at
21.573, 9.465 um and 46.573, 34.465 um from the die's south-west corner). Each
bump has a 16 um pad on the M9 straps below it.

Scan
====

The block is fully scanned. Eight chains run from ``scan_in[k]`` through the
top's registers and the four chains of slice k to ``scan_out[k]``. Shift mode
has ``scan_en`` and ``test_mode`` at 1 and ``clk`` at 10 ns, and ``test_mode``
opens the control-clock gate so that all registers shift on ``clk``. A chain
holds about 12,400 slice registers and its share of the top's, about 14,400
in all at first synthesis, so a load takes about 144 us. Functional mode has
both pins at 0.

Rules for the host and the page-cache controller
================================================

The block returns correct data only while the host side and the page-cache
controller keep these rules, which the interface description states in full.

* The base in both beats of a host line presented in cycle p includes the
  fold-line writes accepted on ``pc_fold`` in cycles up to p - 3, and no later
  ones. A page-cache controller that applies each accepted fold line to its
  copy three cycles after acceptance keeps this rule when the host takes the
  base from that copy as it presents the line.
* A base line on ``pc_base`` includes every fold-line write accepted before its
  request was accepted on ``pc_breq``, carries the request's address on both
  beats, and returns in request order among the lines of one slice.
* The page-cache controller accepts fold lines and base requests and returns
  base lines without waiting for the host ports. A store can wait for a fold,
  so a dependence on the host ports can deadlock the block.
* A sender holds valid and the payload stable until ready, and a line's two
  beats are never interleaved with another line's.

The host throughput of 500 lines per 1,000 cycles also needs the page-cache
controller to return every base line on ``pc_base`` within 10 cycles of its
request on ``pc_breq``.

Sign-off status
===============

Neither level is signed off. The slice on the current RTL
(``runs/2026-12-27-clock-pin-views.rst``) reads ``SIGNOFF PASS``, with its
input hold counted from 25 ps after its mean clock arrival, which flat timing
of the top with its slices meets at SS and misses by 2.3 ps at FF
(``runs/2026-12-28-top-close.rst``). Its drop is 0.413% on VDD and 0.405% on
VSS, DRC and LVS are clean, and it has 63,590 logic cells against the 66,000
allowed. The top on the current RTL, after its two closing patches and the swaps
that follow them (``runs/2026-12-28-top-close2.rst``), meets setup (+0.47 ps
at SS), hold in both modes at every corner (+3.03 ps at FF) and the slew
limit in the sign-off checks run on its final GDS (slack, clocks,
electrical, LVS, power at 355.61 mW). DRC, routing and IR drop were last run
on the GDS before its last 11 swaps (0 DRC markers judged, IR drop as in
that run's report), and a full sign-off of the final GDS has not been run.
The run table in ``runs/``
records what was run and what failed, and ``signoff/pending`` lists every
miss with its figures.

The rebuilt slice places each port buffer next to its pin, so an input
presents about 1 fF (1.17 fF at ``req_be[0]`` in the routed slow view,
against 15.99 fF before) and the wire to the logic is the slice's own.

Besides the sign-off command, ``make checks`` runs the project's own checks on
the sign-off layouts of both levels. The top is timed flat with its eight
slices as netlists, each level with its own extracted parasitics, at SS and FF
in both modes. The SLVT share is counted at each level, and the slice's
standard cells are held between the starting utilization and the flow's
ceiling of 68% of the free core area. The clock insertion at the port
registers of both levels is read flat from the top's clock port, and every
such register must lie within 5% of the period or 30 ps, whichever is larger,
of their common mean, because each level counts its port budgets from its own
mean arrival. These checks run on the routed layouts of both levels; their
latest figures are in ``runs/2026-12-28-top-close.rst`` (the top before
its second closing patch; they have not been run on the final top).
