====================
Design review
====================

The architecture was reviewed against the requirements before design work, by
working concrete cases through it step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults shown with a failing case were
kept. The refined design, which changes the ordering scheme and the fold, was
reviewed in the same way. The tables below give each failing case, its
severity, the fix or the reason for none, and the test or run that covers it.

Tests are named by their testbench run (``+test=NAME``). The Murphi models
``model/murphi/messages.m`` and ``model/murphi/pipeline.m`` run under ``make
model``. Flow runs are the floorplan check in CI, the slice and top placement
runs and the sign-off runs.

Review of the architecture
==========================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - A store written through to the page cache for lack of space left the
       line's entry on the old record until its retire token returned. A read
       in that time missed the store, a second store merged with the old
       record, and the fold applied the old record again.
     - serious
     - No write-through. A store that lacks space waits at its slice until
       the page's fold frees space. Folds depend only on the page-cache port
       and the token channel, so the wait cannot deadlock.
     - ``messages.m``, ``pipeline.m``, ``+test=fold_stream``
     - fixed
   * - 2
     - Holding stores to a folding page at the host input needed a ready that
       depends on the incoming address (65 ps left after the port budgets),
       stopped the host port for about 45 cycles per fold and deadlocked when
       the hold fell between the beats of a store.
     - serious
     - No hold at the host port. ``host_req_ready`` depends only on registered
       state, and a store in its line's fold window waits at its slice.
     - ``+test=workload`` (throughput while slices fold), top sign-off timing
       of ``host_req_ready``
     - fixed
   * - 3
     - The base contract bound only requests accepted K or more cycles after a
       fold write. A read accepted one cycle after the write could carry the
       merged line, overtake the token and return the merged line XOR the old
       record.
     - serious
     - The contract is exact in both directions, and requests older than
       their line's token are refetched on ``pc_breq``. The refined design
       implements this with lockstep tokens (change C2).
     - ``messages.m``, ``+test=token``
     - fixed
   * - 4
     - Stores at one every two cycles use all index and delta slots, so a
       fixed alternation left folds no slot. A hot-page store stream never
       folded, and with folds first it ran at one store per 5 to 7 cycles.
     - serious
     - Macros are scheduled by demand. Fold work goes first while a store
       waits for space and gets one slot in four otherwise. A map of occupied
       index words, a retired-line mask and one write-back per index word
       shorten the fold. The slice rate is stated without a fold in that
       slice.
     - ``+test=burst``, ``+test=fold_stream``, ``+test=workload``
     - fixed
   * - 5
     - A three-word reservation held until compaction let three one-word
       stores reserve 9 of 8 words, so an empty page looked full and folded
       after two records.
     - serious
     - The unused reservation returns in cycle 4 from the new map, and the
       fold trigger counts committed words only.
     - ``pipeline.m``, ``+test=burst``, ``+test=fold_stream``
     - fixed
   * - 6
     - Back-to-back stores to one line waited for the first record write, so
       they ran at one per 10 cycles, and a read behind a store returned after
       about 17.
     - serious
     - The youngest store in flight to a line forwards its new difference to
       the next request to that line.
     - ``+test=same_line`` with its latency checked, ``pipeline.m``
     - fixed
   * - 7
     - The slice outline did not hold the macro column, the cell area was
       low, and the strap-free M6 band left the index macro on M5 straps with
       about 33 mV of drop against a 5.6 mV share.
     - serious
     - Index macro between the delta columns at the far edge, outline
       re-derived at about 110 um square, the top's third of M6 taken in
       stripes between the slice's strap pairs.
     - floorplan check in CI, slice sign-off run (IR drop)
     - fixed
   * - 8
     - A 30 um centre column holding only wires was a plain channel wider
       than 12 um, and a 12 um column cannot carry the 846 host signals.
     - serious
     - The 40 um column holds the host input stage, the response register and
       the page-cache port registers.
     - floorplan check in CI, top placement run
     - fixed
   * - 9
     - Counters clocked by ``ctl_clk`` missed one-cycle events launched on
       the other ``clk`` edges.
     - minor
     - Counters count in the ``clk`` domain and are read across the
       synchronous boundary.
     - ``+test=registers``
     - fixed
   * - 10
     - The kit's macro model ORs a write into the old word and starts
       unknown, so the index clear left entries unknown and rewriting an
       offset from 1 to 2 read back 3.
     - serious
     - The project's own macro model, with the kit's pins and a plain
       overwrite, is named as the macro's model in sign-off.
     - every testbench run, gate-level runs in sign-off, four-state
       simulation after reset
     - fixed
   * - 11
     - A core reset during a two-beat transfer cut lines in half on
       ``pc_fold`` and ``host_req``, and base requests outstanding at the
       reset answered the first new fold.
     - serious
     - ``rst_n`` resets the whole core domain with the host side and the
       page-cache controller. Transfers in progress are abandoned by both
       sides, all port logic resets in the same cycle, and a base line for no
       outstanding request is dropped.
     - ``+test=reset_core``, ``+test=reset_both``
     - fixed
   * - 12
     - A per-slice enable, cleared by a register write or a control reset
       during traffic, could strand read tags and acknowledged records.
     - minor
     - The per-slice enable is removed.
     - ``+test=registers``, ``+test=reset_ctl``
     - fixed
   * - 13
     - The plan's registers, hold buffers at the SRAM inputs and repeaters put
       the top near 22,000 cells and each slice above 22,000.
     - minor
     - The estimates stand until trial synthesis, then the planned size is
       corrected, with neither padding nor cut function.
     - cell counts of the first synthesis runs
     - open until trial synthesis

Review of the refined design
============================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A host line held by a low ready could not carry the base version that
       the K-cycle rule demanded at its later acceptance, since the sender
       holds its payload.
     - serious
     - The base version is set by the cycle in which the line is presented,
       and both beats carry the same version.
     - ``messages.m``, ``+test=token``, ``+test=backpressure``
     - fixed
   * - R2
     - A stale request used the refetched line with no record, and so
       dropped the record that an earlier stale store to the same line had
       written.
     - serious
     - A stale request replaces only its base and then applies the current or
       forwarded record.
     - ``messages.m``, ``+test=token``
     - fixed
   * - R3
     - A retire token could be forgotten while an older request to its line
       still waited in the slice.
     - serious
     - No token is kept. Lines in the input buffer are marked stale when the
       token arrives, and the distributor flags the one line that is
       presented but not accepted.
     - ``messages.m``, ``+test=token``
     - fixed
   * - R4
     - With a fold threshold above 3, the ring reset at the end of a fold
       freed records appended during the fold.
     - serious
     - The fold saves the tail at its start and advances the head to it at
       the end.
     - ``pipeline.m``, ``+test=threshold``, ``+test=fold_stream``
     - fixed
   * - R5
     - One store to a full page stopped reads and the host port until the
       page's fold ended.
     - serious
     - Mitigated. Folds start at a threshold of 5 and the input buffer holds
       four lines, so a store rarely waits. A store that finds fewer than
       three free words still waits at its slice's input and stops the port
       once the slice's line slots are full.
     - ``+test=fold_stream``, ``+test=workload``
     - open
   * - R6
     - A store could wait for a fold that is never queued.
     - serious
     - A waiting store re-checks its space each cycle, and a page is
       queued for a fold whenever its committed free words are below
       ``max(3, threshold)``.
     - ``pipeline.m`` (deadlock), ``+test=threshold``,
       ``+test=fold_stream``
     - fixed

Changes against the architecture
================================

.. list-table::
   :header-rows: 1
   :widths: 4 50 16 30

   * - #
     - Change
     - Cases
     - Covered by
   * - C1
     - The base version of a line is set by the cycle in which its beat 0 is
       presented, and both beats carry the same version.
     - R1
     - ``messages.m``, ``+test=token``, ``+test=backpressure``
   * - C2
     - Sequence numbers and the delayed sequence channel are replaced by
       lockstep token ordering (K = 3) and the distributor's stale flag for
       the one line that is presented but not accepted. No token is kept.
     - 3, R1, R3
     - ``messages.m``, ``+test=token``
   * - C3
     - A stale request replaces only its base and still applies the current
       or forwarded record.
     - R2
     - ``messages.m``, ``+test=token``
   * - C4
     - A fold saves the tail and advances the head to it instead of resetting
       the ring. Records appended during the fold survive.
     - R4
     - ``pipeline.m``, ``+test=threshold``, ``+test=fold_stream``
   * - C5
     - The fold threshold resets to 5 instead of 3, and each slice has a
       four-line input buffer. A store to a page with fewer than three free
       words still waits at the head of its slice's input buffer.
     - R5
     - ``+test=workload``, ``+test=fold_stream``, ``+test=threshold``
   * - C6
     - Waiting stores re-check each cycle, and a fold is queued whenever
       committed free words are below ``max(3, threshold)``.
     - R6
     - ``pipeline.m``, ``+test=threshold``
   * - C7
     - Slice addresses are ``{slot, line}`` and the top converts them to
       14-bit addresses. Credits replace a ready on the request bus.
       Statistics counters sit in the register file and count one-cycle
       pulses from the slices.
     - 9
     - ``+test=latency``, ``+test=burst``, ``+test=registers``, floorplan
       check in CI (slice pins)
