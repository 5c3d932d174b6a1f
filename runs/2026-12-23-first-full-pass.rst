First full pass
===============

The slice was taken from its RTL to GDS and through a full sign-off run, on
the flow of commit 6b3b26a with the slice RTL of a19ebed (the top RTL of the
sign-off's bench was that of 3e443f9). The top was rebuilt on the top RTL of
3e443f9 and the slice's clock-tree views, and stopped in global routing.
``make signoff`` drives the same sequence from a clean checkout. The clock
trees are described in ``runs/2026-12-23-clock-trees.rst``.

Slice
-----

Placement, the tree and global routing took about 25 minutes on eight
threads. The first detailed routing was killed by the kernel at 27.7 GB
while other jobs ran. The second, capped at 24 iterations, took 48 minutes::

    [INFO DRT-0199]   Number of violations = 23987.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 3007.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 1812.    (iteration 2)
    [INFO DRT-0199]   Number of violations = 2.       (iteration 3)
    Total wire length = 546424 um.

Sign-off (``signoff run signoff/spu_slice.toml``, 31 minutes, build/signoff/spu_slice):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - drc, lvs, routing, grid, macros, placement, equiv, crossings
     - pass (drc on 52 of 256 windows; 20,481 markers in 13 rules that stock
       blocks also break are not judged)
   * - slack
     - setup -193.7 ps at SS (6,320 endpoints, -448.4 ns), -30.7 ps at TT;
       hold -32.2 ps at SS, -50.9 ps at TT, -66.1 ps at FF (681 endpoints)
   * - clocks
     - port-register skew 51.3 ps against 47.2 ps at SS; clock-pin slew
       65.2 ps against 60 ps at TT
   * - electrical
     - ``scan_in[0]`` meets a scan flop with no port buffer
   * - structure
     - ``test_mode`` is unread at the slice (now listed under allow)
   * - gatesim
     - fails: the workload run's throughput (491) on that RTL, and from one
       random start the AXI4-Lite port registers were never clocked inside
       the reset
   * - power, ir
     - not measured: the workload run failed on the final netlist
   * - mutants
     - the runs failed on the RTL as Yosys reads it (see below)
   * - size
     - 66,411 cells, buffers and ties aside, against 66,000

Figures of the run: 72,856 cells after synthesis, die 25,170 um2, core
24,490 um2, cell area 11,942 um2, 546,424 um of wire.

Three faults found by this run were fixed in the RTL afterwards, each
checked on the RTL bench at both levels:

- The control clock divider now stops two cycles after both synchronized
  resets are asserted, so the AXI4-Lite port registers always get a closing
  edge (commit b23249c). Gate-level simulation had found them unreset from a
  random start.
- The index entry byte is selected position by position. Synthesis wrote the
  variable part-select back as a select with a negative start, which the
  simulator read wrongly, so every bench run failed on the RTL as Yosys reads
  it and the mutant check could not start (commit 8689fac).
- The parked-line rework of the slice (``runs/2026-12-23-slice-throughput.rst``)
  brought the workload to 500 lines per 1000 cycles, so power and IR drop can
  be measured on the next pass.

Top
---

The top on the RTL of 3e443f9 met setup and hold at placement at SS and FF
with the scan controls held at 0. The tree and its repair are in the clock
tree record. Global routing then ran 30 extra iterations, dropped the clock
nets' non-default rule and ran 10 more without removing the overflow, and it
was stopped after about 110 minutes. A short global route of the same
database with congestion allowed put 16,084 overflow markers, all but a few
hundred of them at the two pin fields::

    violation type: Horizontal congestion
        srcs: net:host_req_base[161]
        comment: capacity:0 usage:1 overflow:1
        bbox = (308.3700, 384.1800) - (308.9400, 384.7500)

The host pins (north) and page-cache pins (south) are packed into 80 um at
the centre column, where the rows along the die edge have no horizontal
capacity left. A trial with the pin fields widened to 240 um
(``PORT_REACH_UM`` 100 in place of 20, flow variant ``pins``, same RTL and
views) still entered the extra overflow iterations and had not converged
after 13 of them, when it was stopped, so the width alone does not clear it.
Its congestion map was not read. The pins may need more layers, or the
pin-side registers and the spine's routing need another look, before the top
can be routed.

Not run
-------

Detailed routing, GDS and sign-off of the top, flat timing, the routed top's
scan shift, and a second slice pass on the current RTL.
