Top timing at placement
=======================

The top was taken through detailed placement on the views of the placed slice
(``make top-timing top-check-floorplan`` with ``TOP_SLICE_VIEWS`` set to
them), with the same parasitics, derates and uncertainty as in
``runs/2026-12-23-placement.rst``. The report that ``make top-timing`` writes
reads the functional constraints with ``scan_en`` and ``test_mode`` free
(``SCAN_CONTROLS_FREE`` is 1 in ``flow/common/asap7.mk``), so it includes the
scan enable tree. The figures below come from the same report script run
again on ``3_place.odb`` with ``SCAN_CONTROLS_FREE=0`` (log stem
``timing_place_func_<corner>``), which holds both at 0 as the placement
record did. On 6b3b26a, before the changes, it gave the record's figures
again (-583.5 ps and -37.3 ns at SS, against -583.5 ps and -915.4 ns with the
controls free).

Causes
------

Every failing path of the placement record crossed the die in one cycle.
The stitch put the top's flops in front of each slice in bands that span
the whole width, so chains ran from a port on the west edge to flops at the
far end and on to a slice anywhere on the die, and each slice's last
``scan_out`` went straight to its port. The core reset register stood near
the west edge and fed all eight slices (453 ps of setup inside the slice),
the 1,024 counter flops and the top's control registers through one buffer
tree. The port readies and
valids were gated by that register after their flops, and the AXI4-Lite ones
by the control reset, a ``clk`` register timed against the ``ctl_clk``
output budget of 940 ps. The event counter paths were the same reset tree,
not the carry (the increment has 283 ps of slack). Once these were gone,
three more showed: the fold threshold register to slices 5 and 7 (-56 ps),
``host_rsp_ready`` to the host stage's data select (-58.9 ps) and the base
bus stage to the slices' ``base_data`` pins.

Changes
-------

* The core reset synchronizer is anchored in the spine at the centre column
  (``flow/spu_top/anchors.tcl``). Each slice, each top block and each event
  counter takes its own register of its output, and the registers that drive
  a slice's ``rst`` and ``cfg_fold_threshold`` pins stand beside the pins.
  The internal core reset keeps its timing (high after e0 + 2).
* ``host_req_ready``, ``host_rsp_valid``, ``pc_fold_valid``,
  ``pc_breq_valid`` and ``pc_base_ready`` are registers that clear in the
  cycle before the core reset asserts, and the port stages reset with them.
  The ports behave cycle for cycle as before.
* The AXI4-Lite readies and valids are ``ctl_clk`` registers that close at
  the first control clock edge after the synchronizer. The control reset
  asserts at that edge, and the divider stops a cycle after both
  synchronizers are high, so that the edge always comes.
* The slices get ``FOLD_THRESHOLD`` one cycle later, through their own
  registers.
* The merge stage selects its skid entry whenever it holds an unparked beat,
  so ``out_ready`` only enables the load.
* With hardened blocks, ``flow/common/scan_chains.tcl`` stitches each chain
  in two legs along the spine, in 20 um bins with lanes by height: out from
  ``scan_in[k]`` to slice k and back from its last ``scan_out`` to
  ``scan_out[k]``. The legs of chains to the western slices run on to 300 um
  (``SCAN_LEG_REACH_UM``) before they turn. Placement buffers left on the old
  port-to-slice nets are removed. A design without blocks keeps the band
  order. The slice's order compared equal on its placed database.

Results
-------

.. list-table::
   :header-rows: 1

   * - Path at SS
     - Before
     - After
   * - scan hops into ``u_control_regs`` and ``u_req_west``
     - -583.5 ps
     - +357.9 ps (worst SI pin)
   * - core reset to each slice's ``rst``
     - -301.0 ps
     - +281.5 ps
   * - ``host_rsp_valid``, ``host_req_ready``, page-cache valids and ready
     - -232.4 to -248.3 ps
     - +131.7 ps or more
   * - AXI4-Lite readies and valids
     - -246.0 to -258.8 ps
     - +760.9 ps
   * - slice ``scan_out`` to ``scan_out[k]``
     - -252.9 ps
     - +212.8 ps (last top flop to the port)
   * - event counters
     - -218.6 ps
     - +218.2 ps (reset register)
   * - ``axil_araddr`` to ``axil_rdata``
     - -23.3 ps
     - +126.7 ps
   * - base bus stage to ``base_data`` of slices 5 and 7
     - not among the worst
     - -17.1 ps

.. list-table::
   :header-rows: 1

   * - Run
     - WNS SS
     - TNS SS
     - Worst path
   * - before, 6b3b26a
     - -583.5 ps
     - -37.3 ns
     - ``scan_in[5]`` to ``u_control_regs.count[880]``/SI
   * - resets, ports, first restitch
     - -656.8 ps
     - -5.2 ns
     - ``scan_in[5]`` out to the old buffers at slice 5 and back
   * - buffers removed, threshold registers
     - -58.9 ps
     - -5.5 ns
     - ``host_rsp_ready`` to ``u_return_mux.u_host.out_data``
   * - merge stage select
     - +0.4 ps
     - 0
     - ``u_base_east`` to ``u_slice7/base_last``
   * - chains evened out
     - -17.1 ps
     - -39.1 ps
     - ``u_base_east.out_data[234]`` to ``u_slice7/base_data[234]``
   * - same scripts, 0fc795a from synthesis
     - +13.3 ps
     - 0
     - ``u_base_east.out_data[203]`` to ``u_slice7/base_data[203]``

The path table is from the run with -17.1 ps. The last run, on the final
commit, whose RTL differs from it only in the alignment of port connections,
placed differently and met setup. The spread of about 30 ps between the two
is placement variation on the slice's input setup. In both runs the FF corner
meets setup, hold before the tree is met at both corners (worst +3.8 ps at
FF) and the floorplan check passed. The top has
37,112 cells after synthesis (36,929 before). The top flops per chain are
916 to 926 on chains 0 to 3 and 1,707 to 2,146 on chains 4 to 7, so the
longest chain, slice included, is about 14,680 flops against 13,947 with
equal chains. The
remaining path is the slice's ``base_data`` setup of 305 ps behind a
single-drive stage register, which sizing after the tree should take. The
flow's own report with the scan controls free reads -487.6 ps, from
``scan_en`` to the scan enables of ``u_fold_mux.u_fold_pair3``.

Function: ``signoff run`` with ``--only lock,design,bench`` passes
everything at both levels except ``+test=workload`` (491 lines per 1,000
cycles, as before), and the four benches of ``make unit`` pass (built with
``verilator -j 2``).

Open and unchecked
------------------

* The AXI4-Lite port now closes at the first control clock edge after
  e0 + 1. When ``ctl_clk`` rises at e0 + 1 and e0 + 3, a transfer at e0 + 3
  can still happen and is abandoned with the reset, so for this port the
  statement in ``doc/interface.rst`` (no transfer at e0 + 3 or later) holds
  from e0 + 4. The old gate changed the port between control clock edges,
  which the port's 940 ps budget did not allow either. The control reset
  asserts at e0 + 2 or e0 + 3 by the control clock's phase, the divider
  stops a cycle later than before, and its restart and every release are
  unchanged.
* No simulation shifts data through the new chains. A one-off walk of the
  placed database along SI and QN found each chain unbroken from
  ``scan_in[k]`` through the four chains of slice k to ``scan_out[k]``, all
  11,405 top scan flops on exactly one chain and each synchronizer's second
  stage behind its first. The walk is not kept as a check.
* ``make top-timing`` does not hold the scan controls at 0, and
  ``signoff/pending`` still lists the top's -583.5 ps.
* A trial of ``make top-cts`` on the placed slice's views was stopped during
  its timing repair. After the tree the flow reported -2,729 ps over 24,327
  endpoints, worst at the slice threshold registers (a ``ctl_clk`` to
  ``clk`` path), with CTS-0179 warnings that no path reaches the clock pins
  of the ``ctl_clk`` registers. It was not examined or compared with the tree
  on the earlier RTL.
* Routing and sign-off after placement were not run.
