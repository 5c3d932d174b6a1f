Ordering models
===============

The ordering rules of Canopus-SPU are model-checked in Murphi with rumur. Two models are kept in
``model/murphi``. The message model covers the host port, the request and token stages, the page-cache
port and the slice's handling of tokens and stale requests. The pipeline model covers one slice cycle by
cycle with its index word, delta area, ring pointers, reservations and fold sequencer. Both are built and
run by ``make -C model/murphi model``, which is not part of CI.

Each model holds a set of rule switches. With every switch set the model must finish without an error.
The make target then turns each switch off in turn and requires the error that the rule prevents, so each
counterexample below is found again on every run and every check is seen to fail. A run that exceeds
1,800 s, does not build or reports a different error fails the target.

Message model
-------------

The model has one slice, one page and one line of two halves. A value is two bits, one for each half, and
a store carries the data and byte enables of both halves. The host presents a line (beat 0), the host
port accepts beat 0 when the slice has a credit, and beat 1 follows. The base in both beats is the
page-cache value presented in the cycle of beat 0, so the host may stall between presentation and
acceptance for any number of cycles and every base that the contract allows is sent.

The register stages of the request and token paths are an ordered channel. A fold-line write accepted in
cycle *a* sets the cycle *a* + K event, in which the host's base starts to include the write, the token is
placed in the channel behind every line whose first beat was accepted before it, and a presented line not
yet accepted is marked stale. Only these order relations are exact. Every other delay is arbitrary, which
covers more interleavings than the hardware can produce.

The slice receives beats into an input buffer of two lines and issues the head on beat 0. A token marks
every waiting line of its line stale and sets the retired bit. The fold reads the line's record, sends its
base request and fold line and waits for the token. Base requests and refetches share one ordered port
with two requests outstanding.

Checks:

* every read returns the line value in host acceptance order,
* the page-cache line XOR the record equals the line value whenever the block is idle,
* credits match the lines in flight,
* every message arrives in a state that expects it,
* no state is without an enabled step (stuck-state deadlock),
* from every state all work can drain (liveness, in a run with full-line stores).

Pipeline model
--------------

The model has one page, two lines that share one index word, and a delta area of four words with ring
pointers modulo 8. A store reserves three words, so two stores in flight already exceed the area. Reads
go to line 0. Stores to line 0 write any value (records of 0 to 3 words) and stores to line 1 write
values 0 and 1. Every store writes the whole line. Lines arrive at most once every two cycles into a
buffer of two lines.

A head that waits for space, for its line's token or for a refetch is parked when no line is parked. The
parked line still counts against the two lines of the buffer. It issues ahead of the head as soon as it
may, and a request to its line waits behind it. A parked store reserves its length bound, three words
for line 0 and one for line 1, whose values are 0 and 1.

One step is one clock cycle of the pipeline. The stages are listed below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - c0
     - hazard check, space check and reservation of three words (a parked store its bound), retired
       sample, parking
   * - c1
     - index address
   * - c2
     - index word with in-flight updates merged, entry select, forwarding from the youngest in-flight store
   * - c3
     - record read
   * - c4
     - new map, refund, append at the tail, read response
   * - c5
     - delta write and index write, merged into every copy of the word read earlier

The fold sequencer saves the tail, walks the word, reads each old-region record when no store to its line
is in flight, sends the fold line, and receives the token. It then writes the word back with old-region
entries cleared and advances the head to the saved tail. Fold steps take place between any two cycles,
which covers every schedule of the macro slots. After each fold the ring is rotated to head 0 to reduce
the state space.

Checks:

* every read returns the latest store and every fold line is the line value,
* no live index entry points at freed words and no two live records share a word,
* a record is read only from words that still hold it,
* reservations and committed words never exceed the area,
* a store that waits for space, at the head or parked, always has a refund or a fold coming,
* a store in a fold window, at the head or parked, always has its token coming,
* a stale parked line in a fold window always has its token coming.

The clock step is always enabled, so these rules take the place of a deadlock check. A stale head or
parked line can always refetch outside a fold window, a read never waits for space, and a request to
the parked line waits only for the parked line.

The fold threshold is explored at 3 and at 4. In a four-word area 4 stands for every value above 3, since
only then can a store append while the page folds.

Ordering rules
--------------

The models check the following rules. They refine the rules for folds and retire tokens in the
specification.

1. Every retire token to a line re-arms the refetch of each request to that line that waits in the input
   buffer. A fetched base is discarded and the return of an outstanding refetch is dropped.
2. A stale request waits at the head of the input buffer, or parked, while its line is in a fold window.
3. A stale request sends its refetch when it is the head of the input buffer or the parked line and both
   beats have arrived.
   One refetch is outstanding in each slice.
4. A request samples the retired bit of its line at the hazard check. The lookup rule uses the sample.
5. The fold's write-back clears the retired sample of every request in flight.
6. Index writes of stores keep retired old-region entries. Only the write-back clears them, and the
   write-back is merged into every in-flight copy of the word like any other index update.
7. The write-back waits until no request issued before its line's token is in stages c0 to c3.
8. The fold decides whether to fold a line from the line's current entry, with every later index write
   merged into the word it walked.
9. A fold is queued whenever the committed free words fall below max(3, threshold), including the cycle
   in which the head advances.
10. A request to the line of the parked request waits until the parked request has issued.
11. A parked store reserves a bound on its record length: its enabled bytes plus the capacity of the
    line's record when it was parked.

Results
-------

Run times are on two threads. The whole target takes about 35 minutes, most of it in the parked
threshold-3 run.

.. list-table::
   :header-rows: 1

   * - Run
     - Configuration
     - States
     - Time (s)
     - Result
   * - messages
     - all rules
     - 35,264,704
     - 163
     - no error
   * - messages_progress
     - all rules, full-line stores, liveness
     - 6,861,264
     - 102
     - no error
   * - pipeline_threshold3
     - all rules, threshold 3, parking
     - 135,142,856
     - 1,338
     - no error
   * - pipeline_threshold4_unparked
     - all rules, threshold 4, parking off
     - 20,680,200
     - 175
     - no error

Each run below turns off one rule and finds the listed error.

.. list-table::
   :header-rows: 1

   * - Run
     - Rule turned off
     - Error found
   * - messages_base_at_acceptance
     - base version set by the acceptance cycle
     - a held request payload would have to change while stalled
   * - messages_beat1_version
     - beat 1 carries the base of its own cycle
     - read returns a wrong value
   * - messages_no_distributor_stale
     - distributor stale flag
     - line value wrong after a line presented before *a* + K and accepted after it
   * - messages_stale_without_record
     - stale request applies the current record
     - stale read after a stale store misses the store
   * - messages_token_keeps_refetch
     - rule 1
     - read misses a store after its line is folded twice while the read waits
   * - messages_stale_issues_in_window
     - rule 2
     - record applied twice
   * - messages_fold_port_waits
     - page-cache port accepts fold lines independently of the host port
     - deadlock
   * - pipeline_retired_at_select
     - rule 4
     - read issued before the token loses its record
   * - pipeline_sample_kept
     - rule 5
     - read misses a store appended during the previous fold
   * - pipeline_store_clears_retired
     - rule 6
     - read issued before the token loses its record
   * - pipeline_fold_end_early
     - rule 7
     - record read from a freed word
   * - pipeline_fold_walked_copy
     - rule 8
     - fold line is not the line value
   * - pipeline_writeback_outside_bypass
     - write-back merged into in-flight copies
     - a live entry points at freed words
   * - pipeline_ring_reset
     - saved tail and head advance (ring reset instead)
     - a live entry points at freed words
   * - pipeline_no_recheck
     - waiting store re-checks every cycle
     - a store waits for a fold that never comes
   * - pipeline_fold_queued_on_commit
     - fold queued by level
     - a store waits with no refund or fold coming
   * - pipeline_park_passes_line
     - rule 10
     - read returns a wrong line value
   * - pipeline_park_short_bound
     - rule 11 (a one-word bound for every parked store)
     - append beyond the page area, or reservations exceed the area (the threads may find either
       first)

The counterexamples give these testbench cases.

* A store to a line, a fold of its page, and a stale store and stale read of the line in the input buffer
  when the token arrives. The read is held by host_rsp_ready low until the page has folded the line again.
  The read must return both stores.
* A read issued one cycle before its line's token, with a store to the other line of the same index word
  writing the index between the read's hazard check and entry select.
* At threshold 4, a store appended during a fold, a read of the same line behind it, and the next fold of
  the page starting within two cycles of the read's hazard check.
* A store that waits for space behind one store in flight whose refund leaves the committed free words at
  the threshold.
* A store parked for space or in its line's fold window, a read of the same line behind it, and a
  request to another line passing both. The read must return the parked store.

A read of the parked store's line waits behind it, and a store that waits for space while a line is
parked waits at the head. Both are reached in the pipeline model. They are known limits of the design
and are not errors.

Limits
------

The message model has one line and abstract time, so it does not check the latency of any path, and its
liveness run uses full-line stores only. Responses and their order are not modelled. An arbitrary delay
at the head of the input buffer stands in for response back-pressure.

The pipeline model does not model response back-pressure, partial stores, packed record bytes, the
limit of two base lines in flight, or the guarantee that fold work gets one macro slot in four. Its fold
steps and tokens may come at any time, so it covers more schedules than the hardware allows. The slice's
five-line buffer is two lines in the model, and the parked line issues as soon as it may, while the
slice tries it again a few cycles after its reason has gone.

With a parked line the threshold-4 configuration exceeds the memory of the shared build machine (it
was stopped after about 87 million states without an error), so threshold 4 is run with parking off
and the parking rules are checked at threshold 3 only.

Neither model covers resets, credits returned by the slice, more than one page or slice, or the statistics
counters.
