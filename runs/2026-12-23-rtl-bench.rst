Bench on the RTL
================

The sign-off command built the bench and ran its eleven runs on the RTL of
commit a19ebed (``signoff run signoff/spu_top.toml --only lock,design,bench``),
in 68 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``+test=workload``
     - fail: host throughput 491 lines per 1000 cycles, below 500
   * - ``+test=latency``
     - pass, read latency 7 cycles at every slice, 48-line burst per slice in
       96 cycles
   * - ``+test=fold_stream``
     - pass
   * - ``+test=same_line``
     - pass
   * - ``+test=token``
     - pass
   * - ``+test=reset_core``, ``reset_ctl``, ``reset_both``
     - pass
   * - ``+test=registers``
     - pass
   * - ``+test=backpressure`` (seeds 1 and 2)
     - pass

The tool's lines::

    FAIL  bench        13 of 14 items passed, 68 s
            fail run/test=workload: BENCH FAIL, after: ERROR cycle 8555: host
            throughput 491 lines per 1000 cycles, below 500
    figures: bench_read_latency_cycles=7

Earlier runs on the same day found three faults that were then fixed:

.. list-table::
   :header-rows: 1

   * - Run
     - Seen
     - Cause and fix
   * - ``+test=token``
     - a read accepted in cycle a+K returned the old base XOR the folded record
     - the token waits one cycle in the slice's input register before it sets
       the retired bit, and a head lookup in that cycle missed it. A token in
       the register now counts as applied for the lookup and the fold-window
       check.
   * - ``+test=reset_both``
     - ``axil_bvalid`` high after both resets
     - the control clock stops while both resets are asserted, so the valid
       flop could not clear. The AXI valids are now held low by the control
       reset.
   * - ``+test=same_line``
     - a store-read-read burst took 35 cycles against 29
     - only a store forwarded its difference. The previous request to the line
       now forwards whatever difference it used.

The workload miss is the weakness that the second review's case 5 described.
A store to a line inside its fold window waits at the head of its slice's
input buffer until the line's retire token arrives, about 45 cycles in this
bench, and with random traffic the four-line buffer of that slice fills and
``host_req_ready`` falls. The figure depends on the traffic: seed 1 gave 500
on an earlier RTL and seed 2 gave 490. The miss stands in ``signoff/pending``.

Not run: gate-level simulation, coverage and mutants, since the bench does not
pass in full.
