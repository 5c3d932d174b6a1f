Slice setup at placement and the port-fed clock gates
=====================================================

The placed slice missed the setup wanted at this stage, and after the clock
tree its worst paths ran from input pins into clock-gate enables. This record
covers the RTL changes for both. Every figure comes from
``make slice-timing NUM_CORES=3`` and ``make slice-cts NUM_CORES=3`` on the
flow as committed, with the timing after the tree read on ``4_cts.odb`` as in
``slice-timing``. The "before" run is the RTL of 334c60a in the same flow.
It placed the slice at -53.7 ps, not the -60.2 ps recorded earlier, because
placement moves from run to run.

Port-fed clock gates
--------------------

Yosys gives every group of eight or more registers with a common load
condition its own ICG, so any load that depends on a pin becomes a pin-fed
enable. The clock tree reaches a gate's clock pin about 220 ps ahead of the
registers' mean clock, from which the input budget counts, and the gate's
setup is 80 ps::

    Startpoint: req_last (input port clocked by clk)
    Endpoint: u_slice_port.g_buffer[3].g_half[0].u_base_gate.u_cell
                          439.1  439.1   clock network delay (propagated)
                          549.2  988.4 v input external delay
                                1260.4   data arrival time
                          216.1 1159.5   clock network delay (propagated)
                          -80.2 1051.2   library setup time
                                -209.2   slack (VIOLATED)

A cone trace of the synthesized netlist (from each ICG's ``ENA`` back through
gates to registers, macros and pins) found 31 of the 100 gates reached from a
pin in the same cycle: the 20 input-buffer gates and 5 gates that synthesis
added for the entry fields (``req_valid``, ``req_last``), the base-line gate
(``base_valid``), and 5 on the outputs (``rsp_ready``, ``fold_ready``,
``breq_ready``).

The input buffer now opens the half that waits for the next beat from
registered state (the entry the next line takes and the open-line flag). That
half loads the request pins in every cycle, and ``req_valid`` only marks the
entry as filled, so a free half takes data that nothing reads. The base-line
register is open while base lines are outstanding. Nothing moves by a cycle,
so the credit loop and the burst keep their figures.

An output register must keep its beat while its ready is low, and Yosys turns
a multiplexer on a register's own output into a clock gate. The response and
fold-line registers therefore open on registered state, and the hold is
written as gates (``(q & hold) | (next & pass)``), which synthesis leaves
alone. Each group of 16 output bits holds on its own copy of the valid
register, so a ready pin drives 17 gates rather than 270 registers. The
base-request registers load in every cycle through the same kind of hold.

A first attempt loaded a held beat again from its source (response slot,
fold-line buffer) with the ready choosing the source's select. It needed no
extra cells, but the pin then drove every 256-bit multiplexer, and placement
gave -346.6 ps (``rsp_ready`` to ``rsp_data``), -188.8 ps (``fold_ready``)
and -109.2 ps (``breq_ready``). Freeing a fold-line buffer only when its upper
beat was taken also cost the workload: 4 of 100 seeds fell below 500 (worst
491). That attempt was dropped.

Placement paths
---------------

The worst groups before the change and what was done:

* ``rst`` into about 840 registers, up to -51.1 ps through five buffer levels,
  and 517 of the 645 misses after the tree. The slice registers ``rst`` at
  the pin and its units take the copy. The index clear keeps the pin, so the
  sweep and the credits after a reset keep their cycles. With every unit on
  the copy the credits came a cycle later, and 2 of 100 workload seeds fell to
  491 and 496 (stimulus timing, not capacity), which the split avoids.
* the index word through the issue decision into the head registers
  (``head_select`` -53.7 ps). The read-slot check is made for all eight
  entries of the word as it leaves the macro and the head's lane picks one
  last, the lane decode comes from the registered line, and the issue is the
  last select of the head registers. The head is held as a one-hot select
  only, and four copies of it drive the 512-bit data and base multiplexers,
  which a single select reached through a chain of five buffers (-51.5 ps).
* ``fold_ready`` into the fold-line buffer flags (-78.7 ps on an intermediate
  run). The buffers are taken and sent in turn, so a count of lines taken and
  a count of beats sent replace the flags, and the ready moves the beat count
  only.
* the issue and the first beat into the arrival-ring count, and ``rsp_ready``
  into the response-slot count. Both now count with separate read and write
  pointers, so each late signal moves one counter.
* the fold read grant into the 512-bit fold-line clears. The first write to a
  half replaces the previous line, so the grant no longer reaches the data.
* the request pins into the stale marks. The pins select last, after the
  register terms.
* the page register into the walk's 32-way select of the occupied map. The
  walk takes its own copy of the page.

Seven placements were made on the way (-80.2, -124.3, -78.7, -86.1, -54.7,
-51.5 and -33.0 ps). Between runs the worst group moved among paths with long
buffer chains on high-fanout nets (``head_select``, ``page``, the issue),
which ``repair_design`` builds differently each time, so a few picoseconds of
the final figure are placement luck.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (334c60a)
     - After
   * - WNS / TNS at SS, placement
     - -53.7 ps / -15.6 ns
     - -33.0 ps / -2.6 ns
   * - WNS / TNS at FF, placement
     - 0.0 / 0.0 (hold -5.0 ps)
     - 0.0 / 0.0 (hold -6.1 ps)
   * - WNS / TNS at SS after the tree
     - -209.2 ps / -11.0 ns
     - -20.2 ps / -20.4 ps
   * - hold at SS after the tree
     - -54.5 ps / -2.7 ns
     - -41.4 ps / -0.6 ns
   * - failing setup endpoints after the tree
     - 645 (rst 517, ``u_fold_sequencer`` 49, ``req_last`` 44,
       ``req_valid`` 17, ``u_slice_port`` 9, ``rsp_ready`` 8,
       ``fold_ready`` 1)
     - 3, all started by ``u_slice_port`` registers (``map_written`` to
       ``long_record`` -20.2 ps, ``park_pointer`` to a clock gate -0.2 ps,
       ``check_slot`` to ``fold_store_waiting`` -0.0 ps)
   * - clock-gate enables reached from a pin
     - 31 of 100
     - 0 of 97 (no timing path from an input to an ``ENA`` pin)
   * - cells after synthesis (buffers and ties aside)
     - 71,407 (65,513)
     - 72,153 (66,554)
   * - flops
     - 13,982
     - 14,038
   * - ``host_lines_per_kcycle``, sign-off seed
     - 500
     - 500
   * - workload seeds 1 to 100 at 500
     - 100
     - 100
   * - ``read_latency_cycles``
     - 7
     - 7
   * - burst of 48 lines, each slice
     - 96 cycles
     - 96 cycles

Every bench run of the local build gives the same cycle count as before the
change (for example ``workload`` 8,780 cycles, ``fold_stream`` 32,050,
``token`` 22,464, ``backpressure`` 3,814), so the slice is cycle for cycle the
same at its ports once out of reset.

The cells added are the hold gates of the three outputs. Measured commit by
commit after synthesis (totals, buffers included): the placement paths -96,
the input-buffer gates +85, the output holds +1,135, the first issue-path
changes -227, the reset -65 and the last decision and fold-output changes -86.
Buffers and ties aside the slice grows by 1,041 cells (1.6%), which adds to
the size miss already listed. The 56 flops added are the reset register, 34
copies of the response and fold valids, 20 for the head select copies and 5
for the walk's page, less 3 for the binary head pointer and 1 in the slot
counts.

Checks
------

``signoff run ... --only lock,design,bench`` passes design and bench (14 of
14 items each) at both levels, with ``lock`` not applicable (no lock file).
Its figures are 500 lines per 1000 cycles, a read latency of 7, and a burst
of 48 lines in 96 cycles at every slice. The local bench passes all ten runs
with unchanged cycle counts, the workload at 500 over seeds 1 to 100, the four
unit benches pass, and ``make reset-x-rtl`` passes (``host_req_ready`` high
262 edges after the core reset).

After the tree the worst path is a register-to-register path of the store's
length bound in stage 1, which this change did not touch::

    Startpoint: u_slice_port.map_written[49]$_DFFE_PP_
    Endpoint: u_slice_port.long_record$_SDFF_PP0_
                                -20.2   slack (VIOLATED)

No input pin starts any of the 20 worst paths after the tree (the first is
``fold_ready`` into ``fold_data`` at +4.7 ps).

Not checked
-----------

The cone trace was run by hand with an OpenROAD script on ``1_synth.odb``
(it found the 31 enables on the old RTL and none on the new). It is not a
committed check, because it would need a target and a bad case under
``tests/cases/``. Routing, the full sign-off run, the top's placement and
timing, gate-level and scan-shift simulation, coverage and mutants were not
run on this RTL, and the index of ``runs/runs.rst`` was not updated.
