Slice throughput and timing
===========================

The workload run of the bench stayed below 500 lines per 1000 cycles, and the
placed slice missed setup by 134.5 ps at SS. This record covers the slice
changes that close the first and reduce the second.

Cause of the throughput miss
----------------------------

A monitor bound into the bench (local only, not committed) classified every
cycle in which ``host_req_ready`` held a first beat, by the state of the slice
that had no credit left. On the sign-off seed all 90 stall cycles of the
window came from one store that waited for space: its page held 6 words, and
its fold was queued behind another page's fold, so the store stood at the head
of the input buffer for 126 cycles. Over seeds 1 to 24 the same cause gave
almost all stall cycles (up to 363 in one seed). Stale requests waiting for
their refetch added 6 to 34 cycles in six seeds, and a store in a fold
window, the cause named in ``signoff/pending``, only 11 cycles in one seed.

::

    PROBE stall cycles in window 90
    PROBE stall slice-reason SPACEWAIT  87
    SPW 6017 slice 6 slot 28 waited 126 used 6 pend 0 fold 1/18 queued 0

A fold takes 83 to 86 cycles on average, and each slice folds about 45% of
the time, so a page that takes two or three more stores while its fold is
queued or running is common enough. The remaining stalls of one or two cycles
came from the credit loop, which four credits cover with no slack: a fold read
issued in the cycle in which the head looked up cost the head two cycles, and
a slice that had three lines in eight cycles then ran out of credit.

Fix
---

A head that would wait long is parked: a store without space, a store in its
line's fold window, or a stale line before its refetch. It keeps its entry and
its credit, later requests to its line wait behind it, and requests to other
lines pass it, which the interface allows. A parked store reserves its length
bound instead of three words, so a small store still fits a page with 6 or 7
used words. The fold picks the page of a parked store first. The input buffer
grows to five lines, so four credits remain while a line is parked, and a fold
read no longer takes the head's lookup cycle. The ordering change is checked
in the pipeline model with two new rules, each with a negative run.

Timing
------

The worst paths of the placed slice and what was done with them:

* request and base-line pins to the input-buffer base registers and the
  fold-line accumulators (multiplexer selects on 512 bits behind one pin).
  Base beats are registered at the pins, the fold line sends each half as soon
  as it is complete, which wins the cycle back, and the buffer's base register
  selects by the entry's fetch flag instead of the capture.
* the head pointer to the octet counts of the length bound. The counts moved
  to stage 1 and take the masks already registered for the new map, the wide
  line fields select by a one-hot copy of the pointer, and the page slot and
  line of the head are registered copies.
* the index macro through the issue decision to the next head. The next head
  is worked out for both outcomes and the issue picks one last, and the arrival
  order is a ring of entry numbers that the issue does not shift.
* the fold page through the walk's next-word search to the occupied map and
  the word copies. The write-back address comes from registers.
* ``breq_ready`` to the base-request logic. Requests wait in a second
  register, so the pin moves two registers only.

Results
-------

Bench figures are from ``signoff run ... --only lock,design,bench`` at both
levels on this RTL and from the local bench over seeds 1 to 100. Cells and
timing are from ``make slice-timing NUM_CORES=3`` (placement, ideal clocks, SS
for setup, FF for hold).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``host_lines_per_kcycle``, sign-off seed
     - 491
     - 500
   * - seeds at 500, of 100
     - 22 (worst 437, median 494)
     - 100
   * - 40,000-cycle window, seeds 1, 7, 42
     - not run
     - 500, no stall cycle
   * - ``read_latency_cycles``
     - 7
     - 7
   * - slice cells after synthesis
     - 72,861
     - 71,911
   * - flops
     - 12,530
     - 13,982
   * - WNS at SS
     - -134.5 ps
     - -60.2 ps
   * - TNS at SS
     - -341.8 ns
     - -39.9 ns
   * - hold at FF
     - -4.2 ps
     - -5.5 ps

The "before" cells and timing are those of ``runs/2026-12-23-placement.rst``.
Intermediate placements on the way gave -177.4 ps (head pointer fanning out to
every entry), -241.1 ps (walk search into the occupied map), -111.1 ps
(``breq_ready``) and -171.7 ps (issue into the read address), each fixed as
listed above. The last run still misses the -47 ps wanted at this stage:

::

    wns max -60.2
    tns max -39926.9
    u_line_index.u_index_ram.u_macro  u_slice_port.order_count[1]   -60.2
    u_fold_sequencer.page[1]  u_fold_sequencer.g_line[1].g_half[0].data[24]  -57.4
    req_last (input)  u_slice_port.buffer_stale[4]   -56.1

These are the issue decision into the ring count, the fold read grant into the
clear of the 512-bit fold-line accumulators, and the request pins into the
stale marks. The first two want the count and the accumulator clear taken from
registers, the third the token match registered ahead of the beat.

Checks
------

All bench runs pass at both levels, the workload included. The sign-off bench
check still fails, because the open item ``spu_*:bench:run/test=workload`` in
``signoff/pending`` no longer fails and must be removed. The four unit benches
pass (the slice bench now expects five credits). In the models, the parked
threshold-3 run finds no error in 135,142,856 states (1,338 s), the threshold-4
run with parking off in 20,680,200 states, and every negative run fails as
listed in ``doc/ordering_models.rst``, the two new ones included.

Not checked: the threshold-4 model with parking (stopped after about 87
million states by the memory of the shared machine), the message model (not
changed, not run again), the top level after placement, clock trees, routing,
gate-level simulation, coverage and mutants.
