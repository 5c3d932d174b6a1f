Clock trees of the first full pass
==================================

The slice and the top were taken through clock tree synthesis for the first
time, with the tree builder's stock strategy (BUFx12, BUFx8 and BUFx4, sink
clustering, clock wires estimated on M5). The memories' clock pins were taken
off the tree before it was built and hung on the leaf net of the nearest
register afterwards (``flow/common/cts_pre.tcl`` and ``cts_post.tcl``).
Figures are at SS with placement parasitics, before any repair after the tree.

Slice
-----

The slice's tree, built on its placed database of commit 6b3b26a (RTL as of
a19ebed), missed badly. The worst path is a clock gate's enable, fed by an
input pin in the same cycle::

    Startpoint: base_valid (input port clocked by clk)
    Endpoint: u_slice_port.g_buffer[1].g_half[1].u_base_gate.u_cell
              (rising clock gating-check end-point clocked by clk)
     549.2  955.6 ^ input external delay
                      1418.7   data arrival time
                15.0    0.4 1135.6 ^ u_slice_port.g_buffer[1].g_half[1].u_base_gate.u_cell/CLK
                            -393.2   slack (VIOLATED)

Ninety-one clock gates (thirty from the RTL, sixty-one inferred in synthesis)
drive 10,286 of the 12,530 registers. The tree builder takes the gates as
sinks of a tree of their own, so a gate's clock pin is reached about 100 to
200 ps ahead of the registers behind it. Every enable then loses that time,
and the input budget, which counts from the registers' mean arrival, leaves
the port-fed enables nothing. The registers themselves spread over 100 ps
(348 to 448 ps), which cost 270 ps of setup skew on the worst pairs and left
hold misses on 12,085 endpoints.

.. list-table::
   :header-rows: 1

   * - Tree
     - Gate clock pins
     - Register clock pins
     - Worst setup
     - Worst hold
   * - stock
     - 220 to 359 ps
     - 348 to 448 ps
     - -393.2 ps
     - -84.5 ps
   * - stock, ``-balance_levels``
     - same
     - same
     - -393.2 ps
     - -84.5 ps
   * - gate clusters of 10 within 40 um
     - 238 to 394 ps
     - 373 to 479 ps
     - -399.6 ps
     - -96.7 ps
   * - gates split into groups of 24 registers, clusters of 10 within 40 um
     - 271 to 337 ps
     - 355 to 420 ps (gated 381/388/403 ps and free 386/390/406 ps at
       10/50/90%)
     - -1,147.9 ps (enables unbuffered)
     - -78.2 ps
   * - the same, enables buffered
     - 279 to 354 ps
     - 363 to 438 ps
     - -497.5 ps
     - -59.6 ps

Splitting the gates by location (``flow/common/icg_split.tcl``) balanced the
gated and free registers to within a few picoseconds at the median, but the
split enables of the input buffer then run to a dozen gates across their
bank, and the port-fed enables got worse. The cause is in the RTL: the
specification has every slice input go straight into a register, while the
input buffer's write enables and the fold-line data gates are decoded from
``req_valid``, ``base_valid`` and ``base_last`` in the cycle they arrive. A
trial that registered every forward input at the slice edge met those paths
but lengthened the credit loop by a cycle, so the per-slice burst took 117
cycles for 48 lines against 96, and a token run missed two of its cycles
around the fold acceptance. It was not kept. The first pass therefore went on
with the stock tree. Repair after the tree (worst 5% of endpoints) took the
worst setup slack to -212.4 ps and inserted 11,575 hold buffers, which left
hold at -63.7 ps. Global routing then found no overflow.

Top
---

The top's tree, on the routed slice's clock-tree views (insertion 457 ps at
SS), strung 27 delay buffers ahead of the control clock gate, so the register
file was clocked about 1.84 ns after the edge while the other registers
arrived at 1.05 to 1.11 ns. A scan hop into the register file then read
-1,212 ps of hold, and hold repair stopped at the buffer limit (RSZ-0060)
after 11,046 buffers. ``flow/common/gate_latency.tcl`` now moves the gate's
clock pin back up the buffer chain after the tree, to the point whose
arrival plus the gate's own subtree comes nearest the registers' median, and
removes the bypassed buffers::

    gate latency: u_clock_reset.u_ctl_gate.u_cell moved from 1658.2 ps, 2.0 ps
    from the wanted 887.9 ps (registers' median 1073.0, subtree 185.1),
    27 buffers removed

Hold repair still stopped at the buffer limit (11,016 buffers). With both
corners loaded, the control clock's latency mixes them, and a scan hop from
the register file reads -512 ps that no buffer count mends. The first pass
of the top therefore repairs only setup after the tree, and hold is left to
the sign-off run to measure. Splitting the top's gates gave worse setup
(-935 and -968 ps against -801 ps) and was not used.

Open
----

- Register or re-time the slice's port-fed clock-gate enables without
  lengthening the credit loop, then split the gates by location.
- Repair hold at the top with one corner loaded, or with a forwarded-clock
  treatment of ``ctl_clk`` that does not mix corners.
