====================
Design review
====================

The architecture was reviewed against the requirements before design work, by
working concrete cases through it step by step: area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults shown with a failing case were
kept. The refined design, which changes the ordering scheme and the fold, was
reviewed in the same way, and so was the plan after those changes. Model
checking of the ordering rules then found six further faults. The tables below
give each failing case, its severity, the fix or the reason for none, and the
test or run that covers it.

Tests are named by their testbench run (``+test=NAME``). Model runs are named
as in Ordering models, section Results, and run under ``make model`` in
``model/murphi``. A run named after a turned-off rule must find its error, so
it shows that the fix is needed. Flow runs are the floorplan check in CI, the
synthesis and placement runs of each level and the sign-off runs.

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
     - ``+test=latency`` (per-slice burst), ``+test=fold_stream``,
       ``+test=workload``
     - fixed
   * - 5
     - A three-word reservation held until compaction let three one-word
       stores reserve 9 of 8 words, so an empty page looked full and folded
       after two records.
     - serious
     - The reservation returns at the append, once the new map has given the
       length, and the fold trigger counts committed words only.
     - ``pipeline.m``, ``+test=latency``, ``+test=fold_stream``
     - fixed
   * - 6
     - Back-to-back stores to one line waited for the first record write, so
       they ran at one per 10 cycles, and a read behind a store returned after
       about 17.
     - serious
     - The youngest store in flight forwards its new difference to a request
       to the same line right behind it. A request two or more places behind
       the store still waits for its index write, up to about 8 cycles.
     - ``+test=same_line`` with its latency checked (a store-read-read burst
       is a listed miss), ``pipeline.m``
     - fixed in part
   * - 7
     - The slice outline did not hold the macro column, the cell area was
       low, and the strap-free M6 band left the index macro on M5 straps with
       about 33 mV of drop against a 5.6 mV share.
     - serious
     - Index macro between the delta columns at the far edge, outline derived
       from the synthesized area with the macros, the top's third of M6 taken
       in stripes between the slice's strap pairs.
     - floorplan check in CI, slice sign-off run (IR drop)
     - fixed
   * - 8
     - A 30 um centre column holding only wires was a plain channel wider
       than 12 um, and a 12 um column cannot carry the 846 host signals.
     - serious
     - The 40 um column holds the host input stage, the response register and
       the page-cache port registers (see S6).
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
     - The planned size is replaced by the first synthesis, 74,035 cells in a
       slice and 52,701 at the top, with neither padding nor cut function.
       The slice is above the cell limit of sign-off.
     - cell counts of the first synthesis runs
     - open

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
     - ``pipeline.m``, ``+test=fold_stream`` (several thresholds)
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
     - ``pipeline.m`` (deadlock), ``+test=fold_stream``
     - fixed

Review of the changed plan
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
   * - S1
     - A read that left the input buffer up to two cycles before its line's
       retire token selected its entry after the token had set the retired
       bit, so it returned the old base without the record. A stale request
       could also refetch a base that already held the write of a fold whose
       window was still open.
     - serious
     - The lookup rule is applied in the issue cycle, so whether a request
       uses a record is fixed at issue. Stale requests refetch only outside
       a fold window, and every token re-arms the refetch (M-A, M-B).
     - ``pipeline_retired_at_select``, ``messages_stale_issues_in_window``,
       ``+test=token``
     - fixed
   * - S2
     - The fold took a line's entry from its walk read. A store that
       completed before the record read moved the entry to a new record, and
       the fold folded the superseded record while the new one stayed live
       on the merged base. A tail saved between a store's append and its
       index write could also miss a record.
     - serious
     - The walk's kept word takes every index write. The fold reads a record
       only when no store to the line is in flight and the word was not
       written since the line was chosen, and folds it only if the current
       entry lies in ``[head, T)``. The walk starts 6 cycles after ``T`` is
       saved.
     - ``pipeline_fold_walked_copy``, ``+test=token`` (fold walk trials)
     - fixed
   * - S3
     - A store that read its index word before the fold's write-back wrote
       it after the head had advanced and restored a retired entry that
       pointed into freed words.
     - serious
     - The write-back enters the bypass and is merged into every store's
       word copy. Store index writes never clear entries (M-E).
     - ``pipeline_writeback_outside_bypass``, ``+test=token`` (neighbour-line
       trials)
     - fixed
   * - S4
     - The claim that back-to-back stores to one line run at full rate was
       wrong. The fifth store of a run at one per two cycles finds two free
       words, and the run fills the page and folds it.
     - minor
     - The claim is removed. The rate is stated for reads and for stores
       spread over pages, and runs to one line or page are only required to
       be correct.
     - ``+test=same_line``
     - claim removed
   * - S5
     - The four-line input buffer was left out of the cell estimate and the
       110 um slice outline.
     - minor
     - Both outlines are derived from the synthesized area, 158.4 x 158.5 um
       for the slice and a 687.5 x 387.5 um core for the top at first
       synthesis.
     - floorplan check in CI, first synthesis and placement runs
     - fixed
   * - S6
     - The 40 um centre column held cells only at its ends, so about 90 um of
       each half was a wire-only channel far wider than the 12 um limit.
     - minor
     - The column's registers are spread along its length beside the slices
       by the top placement.
     - top placement run
     - open
   * - S7
     - After scan shift only a core reset followed, so the AXI4-Lite slave
       and ``FOLD_THRESHOLD`` kept shifted-in state, for example
       ``axil_bvalid`` high with no write outstanding.
     - minor
     - Both resets follow every return from shift.
     - ``+test=reset_both`` (no testbench run enters shift mode)
     - fixed

Model checking of the ordering rules
====================================

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M-A
     - A stale request that had already fetched its base was hit by a second
       token for its line, folded again while the request waited. It kept
       the base from before that fold, the lookup rule hid the folded record,
       and the response missed the earlier store.
     - serious
     - Every token to a line re-arms the refetch of each waiting request to
       the line. A fetched base is discarded, and a refetch that returns
       after the token is dropped and sent again.
     - ``messages_token_keeps_refetch``, ``+test=token`` (stale trials)
     - fixed
   * - M-B
     - A stale request whose line entered a new fold window could fetch a
       base that already held that fold's write while the record was still
       live, so the record was applied twice.
     - serious
     - A stale request refetches only at the head of the input buffer, with
       both beats present, and waits while its line is in a fold window.
     - ``messages_stale_issues_in_window``, ``+test=token`` (stale trials)
     - fixed
   * - M-C
     - With the retired bit tested at entry select, a token between the
       hazard check and entry select turned a request issued before the
       token into one without a record.
     - serious
     - Entry select, the lookup rule and the issue decision share one cycle,
       so the decision is made at issue and carried down the pipeline.
     - ``pipeline_retired_at_select``, ``+test=token`` (token trials)
     - fixed
   * - M-D
     - With the retired bit sampled at issue, a sample taken in one fold was
       used in the next fold of the page when that fold started between
       issue and entry select (threshold 4). A record appended during the
       first fold then counted as absent.
     - serious
     - The end of a fold clears every sample in flight. In the RTL no cycle
       separates the sample from its use, so no sample outlives a fold end.
     - ``pipeline_sample_kept``
     - fixed
   * - M-E
     - A store index write that cleared retired entries removed an entry
       that a read issued before the token had still to read.
     - serious
     - Store index writes keep every entry. Only the write-back clears
       retired entries, and it goes through the bypass.
     - ``pipeline_store_clears_retired``, ``+test=token`` (neighbour-line
       trials)
     - fixed
   * - M-F
     - The write-back and head advance could follow the last token while a
       read issued just before it still had record words to read, so the
       read used freed words. The data survived only because a freed word is
       rewritten later.
     - minor
     - A read issued before a token finishes its record reads three cycles
       after issue, and the head advances at least five cycles after the
       last token.
     - ``pipeline_fold_end_early``
     - fixed

Findings of the first full pass
===============================

The first runs of the clock trees, routing, gate-level simulation and the
sign-off checks found these faults. Each is kept open or closed as its status
says.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The slice's input-buffer and fold-line clock gates take their enables
       from ``req_valid``, ``base_valid`` and ``base_last`` in the cycle they
       arrive. After the tree a gate's clock pin is reached 100 to 200 ps
       ahead of its registers, so these enables missed by up to 393 ps.
     - serious
     - Registering every input at the slice edge met those paths but
       lengthened the credit loop, and was not kept. The base beats are now
       registered at the pins with the fold window unchanged; the request
       side is open.
     - slice sign-off ``slack``, ``runs/2026-12-23-clock-trees.rst``
     - open
   * - F2
     - The control clock divider stopped one cycle after both synchronized
       resets asserted. From a random start it could stop before any
       ``ctl_clk`` edge, so the AXI4-Lite port registers kept their start
       values through the reset.
     - serious
     - The divider stops two cycles after both resets, and toggles in each
       of them.
     - sign-off ``gatesim``, ``make reset-x-rtl``
     - fixed, gate level not rerun
   * - F3
     - The index entry byte was written as a part-select at a variable
       offset. Synthesis wrote it back as a select with a negative start,
       which the simulator read wrongly, so every bench run failed on the
       RTL as Yosys reads it and the mutant check could not start.
     - minor
     - The byte is selected position by position.
     - sign-off ``mutants``
     - fixed
   * - F4
     - A store without space in its page waited at the head of its slice's
       buffer while the page's fold queued behind another page's fold, and
       the host stalled. This, not the fold window, was most of the
       throughput miss.
     - serious
     - A parked line for the one waiting head, a smaller reservation while
       parked, the fold of a parked store's page first, and five credits.
     - ``+test=workload``, ``pipeline.m`` with parking
     - fixed
   * - F5
     - The top's host and page-cache pins are packed into 80 um at the centre
       column, where global routing found no horizontal capacity along the
       die edge and could not remove its overflow.
     - serious
     - The pins stand within the centre column, widened from 40 to 60 um.
       Global routing of the top then ends with no overflow.
     - top global routing, ``runs/2026-12-24-top-pins-and-tree.rst``
     - fixed
   * - F6
     - With the two resets apart at power-up the divider is never forced, so
       ``ctl_clk_out`` and the AXI4-Lite port stay unknown in a four-state
       simulation.
     - minor
     - The divider never stops and its phase is forced in the last cycle of
       either synchronized reset.
     - ``make reset-x-rtl-apart``
     - fixed in the RTL
   * - F7
     - At the top the tree builder clocked the registers behind clock gates
       about 140 ps before the free registers, and ``host_rsp_ready``,
       ``host_req_valid``, ``pc_fold_ready`` and ``pc_base_valid`` fed gate
       enables. Hold missed by 114.8 ps between the groups, and the port
       paths by up to 292.9 ps.
     - serious
     - Gates are balanced to the free registers after the tree, the fold and
       base gates are split by location, the host response stage takes its
       ready on data pins and the host input stage is ungated.
     - top sign-off ``slack``, ``runs/2026-12-24-top-pins-and-tree.rst``
     - open until the top's sign-off meets
   * - F8
     - Synthesis turned a register's load enable back into a clock gate, so
       a ready taken on data pins in the RTL reached a gate's enable again.
     - serious
     - Registers marked ``no_clock_gate`` keep their enables as multiplexers.
     - synthesized top, ``runs/2026-12-24-top-pins-and-tree.rst``
     - fixed
   * - F9
     - The fold threshold register at the spine's west end fed the threshold
       registers of the eastern slices in one cycle across about 500 um.
     - minor
     - A register for each half of the spine.
     - top ``slack``
     - fixed in the RTL
   * - F10
     - From a random start with both resets held from power-up, the divider
       could stop at once, so the AXI4-Lite port saw no control clock edge
       inside the reset and its valids and readies stayed at their start
       values.
     - serious
     - The divider never stops, and the control reset is set again in the
       last cycle of its synchronized reset. The last cycle was first seen
       on the first synchronizer stage; F11 moves it to the second.
     - sign-off ``gatesim`` (seed2), ``+verilator+rand+reset+2`` runs of
       ``+test=registers``
     - fixed in the RTL, gate level not yet run
   * - F11
     - F10's fix read the last cycle of each synchronized reset from the
       first synchronizer stage, which then fed logic (the divider's force
       and the control reset). Sign-off's ``crossings`` check failed both
       reset synchronizers on the frozen top (2026-12-25).
     - serious
     - ``sync_reset`` holds the synchronized reset in a third register, so
       that its last cycle is read from the second stage, and the first
       stage feeds the second alone. Each domain's reset asserts and
       releases one ``clk`` edge later than before; the benches' reset
       windows follow ``doc/interface.rst``.
     - top sign-off ``crossings``; ``make bench``, ``make unit``,
       ``make reset-x-rtl reset-x-rtl-apart``
     - fixed in the RTL; the top's sign-off on it not yet run
   * - F12
     - A parked store's length bound counted 56 bytes for an old record of
       three words (and for a forwarded, stale or hazard store). A store
       with no enabled byte then waited for two free words, appended three,
       overwrote the oldest word of its page's ring (another line's map, whose
       stores were lost) and wrapped the page's used count, so that no fold
       was queued and the slice stopped.
     - serious
     - The bound counts the whole line for three words.
     - ``+test=empty_store``, ``+test=corners``
     - fixed in the RTL
   * - F13
     - The tree builder balanced the buffer of ``ctl_clk_out`` like a deep
       sink, with 39 delay buffers, so the forwarded clock left about 1 ns
       after the control registers at SS. Timed against that pin, the
       AXI4-Lite inputs missed setup by 526 ps.
     - serious
     - The port buffer is held off the tree and joined after it to the leaf
       net of the nearest control register.
     - top ``slack``, AXI4-Lite ports
     - fixed in the flow
   * - F14
     - The slice's timing models counted the BUFx2 that its constraints put
       on every input into every arc, the clock pin's too: the clock tree
       paths were 61 ps longer at SS and 21 ps at FF than with the pin
       driven by the top's net. The top balanced its slice clock feeds and
       read its hold into and out of the slices on those arcs. The line
       ``set_drive 0`` that was meant to remove the cell does not remove a
       driving cell in OpenSTA.
     - serious
     - The models are written from a copy of the slice's constraints whose
       driving cell leaves out the clock port; the top is built again from
       synthesis on them.
     - top ``slack`` and ``clocks``
     - fixed in the flow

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
     - ``pipeline.m``, ``+test=fold_stream``
   * - C5
     - The fold threshold resets to 5 instead of 3, and each slice has a
       four-line input buffer. A store to a page with fewer than three free
       words still waits at the head of its slice's input buffer.
     - R5
     - ``+test=workload``, ``+test=fold_stream``
   * - C6
     - Waiting stores re-check each cycle, and a fold is queued whenever
       committed free words are below ``max(3, threshold)``.
     - R6
     - ``pipeline.m``, ``+test=fold_stream``
   * - C7
     - Slice addresses are ``{slot, line}`` and the top converts them to
       14-bit addresses. Credits replace a ready on the request bus.
       Statistics counters sit in the register file and count one-cycle
       pulses from the slices.
     - 9
     - ``+test=latency``, ``+test=registers``, floorplan
       check in CI (slice pins)
