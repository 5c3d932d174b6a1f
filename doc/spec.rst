==========================
Canopus-SPU specification
==========================

Design
======

Canopus-SPU is the delta-compressed sub-page update unit of a flash-backed CXL
persistent-memory controller. It keeps small changes to 4 KiB pages as
compressed records beside the base copies that the controller's DRAM page
cache holds, and writes a page's changes back to the page cache when its record
area fills. The block is built on ASAP7 and runs its core clock ``clk`` at
1.06 GHz (943.4 ps).

The design has two levels. The top level ``spu_top`` holds eight instances of
the hardened slice ``spu_slice`` (``u_slice0`` to ``u_slice7``, none with a
parameter override) and the shared logic that distributes requests, merges
responses and fold traffic, pipelines the buses and holds the register file.
Each slice owns 32 of the block's 256 pages and contains five 256x64 SRAM
macros, 40 in the block. At first synthesis a slice has 74,035 cells and the
top logic 52,701, about 645,000 in all, far above the plan (see Size).

The ports, the rules that the host and the page-cache controller keep, the
register map and the reset behaviour are given in the interface description.
This document describes how the block meets them.

Operation
=========

A page holds 64 lines of 64 bytes. The value of a line is its base, the copy in
the page cache, XORed with the line's latest difference record if it has one.
A record is a 64-bit map with one bit for each byte that differs from the base,
followed by the differing bytes packed in byte order. It takes one, two or
three 32-byte delta words.

A host request carries the line's base beside its data in both beats, so reads
and stores never wait for the page cache. The page-cache port carries only
fold traffic and the base refetches described under Ordering.

A read returns the base it carries XORed with the expanded latest record of the
line, or the base alone when the line has no record.

A store carries 64 bytes of data with byte enables. For each byte ``b`` the
new difference is ``data[b] ^ base[b]`` where the enable is set and the old
difference byte otherwise. The slice compacts the new difference into a
record, appends it at the tail of the page's delta area and points the line's
index entry at it. A difference of all zeros uses no space and clears the
entry. The store responds once the record has its place in the area, before
the record is written.

Each page has a delta area of eight words used as a ring. When the committed
free space of a page falls below the fold threshold, the page is queued for a
fold. The fold sends the page's changed lines, each merged with its base, to
the page cache on the fold-line output, and then releases the records it wrote
back. The page cache holds the merged lines as the new bases. Reads and stores
to other lines and pages continue during a fold.

Addresses and formats
=====================

Page, slice and slot
--------------------

The host address ``addr[13:0]`` is ``{page[7:0], line[5:0]}``. The owning slice
and the slot inside it are:

.. code-block:: text

   slice = page[2:0] ^ page[5:3] ^ {1'b0, page[7:6]}
   slot  = page[7:3]
   page  = {slot, slice ^ slot[2:0] ^ {1'b0, slot[4:3]}}

Inside a slice a line address is
``{slot[4:0], line[5:0]}``, and the top converts between the two forms.

Line index
----------

The line index is one 256x64 macro. The word at ``{slot, line[5:3]}`` holds
the entries of eight lines, and the entry of a line is bits
``[8*line[2:0] +: 8]`` of that word.

====== =========================================================
Bits   Index entry
====== =========================================================
0      valid, the line has a record
2:1    record length in words, less one (0 to 2)
5:3    word offset of the record in the page's area
7:6    spare, always written as 0
====== =========================================================

Delta store and records
-----------------------

The delta store holds 256 words of 256 bits in four 256x64 macros. Macro ``j``
holds bits ``[64j+63:64j]`` of each word, and an access always uses all four. The
word address is ``{slot, offset[2:0]}``, and word ``i`` of a record at offset
``o`` lies at offset ``(o + i) mod 8``.

Let ``m`` be the map, ``n`` its number of set bits and ``p[0]`` to ``p[n-1]``
the nonzero difference bytes in order of byte index.

====== ===============================================================
Word   Record content
====== ===============================================================
0      bits 63:0 hold ``m``, bits ``[64+8k +: 8]`` hold ``p[k]`` for
       k below 24
1      bits ``[8k +: 8]`` hold ``p[24+k]`` for k below 32
2      bits ``[8k +: 8]`` hold ``p[56+k]`` for k below 8, bits 255:64
       are 0
====== ===============================================================

Packed positions from ``n`` on are 0. A record has one word when ``n`` is at
most 24, two when it is at most 56 and three otherwise. When ``n`` is 0 no
record is written.

Slice
=====

Units
-----

==================== ==========================================================
Module               Function
==================== ==========================================================
``slice_port``       request beats and the five-line input buffer, parked
                     line, credits, retire tokens, issue, hazard check,
                     forwarding, delta slot calendar, response slots and
                     beats
``line_index``       index macro and its port arbitration, word copies of
                     stores in flight, map of occupied index words, clear
                     sweep after reset
``record_expander``  record words to difference bytes, ``DATAPATH_BYTES`` per
                     cycle
``diff_compactor``   merge of the store into the difference, packing into
                     record words
``append_allocator`` fold threshold register, ring pointers, reservations and
                     refunds, fold queue
``fold_sequencer``   fold walk, base requests and refetches, fold-line
                     buffers and output, retired-line mask, index write-back
``delta_store``      four macros as one 256-bit word, one access per cycle
==================== ==========================================================

The slice processes requests in arrival order, except that one line that has
to wait can be parked (see Parked line). The head of the input buffer and the
parked line are the only entries to the pipeline, and the fold's record reads
use the same issue point. A request issues only when both of its beats are in
the buffer. Slice outputs come from registers. Request beats go into the input
buffer after at most a small amount of logic, and base beats are registered at
the pins.

Memories and wrappers
---------------------

Both memories use the macro ``fakeram_256x64``. The line index takes one macro
(2,048 entries of 8 bits) and the delta store four (256 words of 256 bits). The
release withdraws the 256x128 shape that the delta store was first drawn on,
and the four 256x64 macros keep its capacity of 8 KiB, one word per access and
its one-cycle read latency. A script derives the memory set from the installed
kit, and the build fails on any reference to 256x128.

Each macro sits behind the wrapper ``sram_256x64`` (pins ``clk``, ``ce_in``,
``we_in``, ``addr_in[7:0]``, ``wd_in[63:0]``, ``rd_out[63:0]``). The macro is
single-port, and its read data is valid only in the cycle after the read. The
kit's behavioural model ORs a write into the old word and starts unknown, so
simulation uses the project's model ``sim/fakeram_256x64.sv``. It has the kit's
pins, overwrites on a write and drives unknown read data in any cycle that
does not follow a read, and sign-off names it as the macro's model.

Clock gates and reset synchronizers also sit behind wrappers: ``clock_gate``
(ports ``clk``, ``enable``, ``test_enable``, ``gated_clk``) on an ICG cell of
the kit, and ``sync_reset``, a two-register synchronizer with a third
register that holds its output.

No slice input reaches a clock gate's enable in the same cycle. The clock
tree reaches a gate's clock pin 100 to 200 ps ahead of the registers behind
it, while an input's budget counts from the registers' mean clock, so an
enable decoded from a pin cannot meet its check. Where a pin decides whether
a register loads, the gate opens on registered state and the pin only selects
the data:

* The input-buffer half that waits for the next beat loads the request pins
  in every cycle, and ``req_valid`` only marks the entry as filled.
* The base-line register at the pins is open while base lines are
  outstanding.
* The response and fold-line output registers are open while they hold or
  have a beat, and the base-request registers load in every cycle. Their
  ready chooses between the next beat and the register's own value. The hold
  is built from gates, because synthesis turns a multiplexer on a register's
  own output into a clock gate. Each group of 16 output bits holds on its own
  copy of the valid register, so that the ready meets a few gates rather than
  every output register.

Pipeline
--------

Edge 0 is the clock edge that writes a request's beat 0 into the input buffer,
and cycle k is the clock period from edge k to edge k+1. The table gives the
cycles of a request that finds the pipeline free and has beat 1 in the buffer
by cycle 1.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Cycle
     - Every request
     - Store only
   * - 0
     - index word of the head line requested, issue conditions registered
     -
   * - 1
     - index word out, entry select with in-flight updates merged, lookup
       rule, delta read slots checked, issue decision
     - space check and reservation of three words (a parked store's
       length bound)
   * - 2
     - delta word 0 read, address from a register
     - record length bound
   * - 3
     - delta word 0 out, expander starts (words 1 and 2, when present, come
       out in cycles 4 and 5)
     - new map
   * - 4
     -
     - record length from the map
   * - 5
     -
     - append at the tail, reservation returned, slots of record words 1 and
       2 booked
   * - 6
     - lower half of the difference, read response beat 0 registered at
       edge 7
     - lower half enters the compactor, store response registered at edge 7
   * - 7
     - upper half, read response beat 1 registered at edge 8
     - upper half enters the compactor
   * - 8
     -
     - new difference valid, source of forwarding
   * - 9
     -
     - record word 0 and the index word written
   * - 10, 11
     -
     - record words 1 and 2, when the record has them

A read's first response beat is valid at the slice output after edge 7, a
latency of 7 cycles against a limit of 9, and the second beat follows a cycle
later. The entry is selected in the cycle in which the index word leaves the
macro, and the delta address is registered before the delta read, so no path
runs from one macro to another.

The record length bound of a store is its nonzero written bytes plus the old
bytes it keeps, counting at most as many kept bytes as the old record's words
can hold. It decides whether the
store may need three words. A store's response leaves before its record is
written, because the next request to the line takes the difference by
forwarding and an index word read before cycle 9 takes the update through the
word copies.

Eight lines share an index word and the macro has no write mask. Each store in
flight holds a copy of its index word, taken at issue, and every index write
to that word is merged into the copy, so a store's cycle 9 write never undoes
an earlier one. When the youngest request in flight is a store, it forwards
its new difference and entry to a request to the same line that issues right
behind it. A request to a line with an older store in flight that is not the youngest
request waits until that store has written its index word.

The compactor receives the store's data XOR base as its data, a zero base and
the new map from the slice. The map is the nonzero-byte map of the merged
difference, so the compactor does not compute it again.

Slot priorities
---------------

The index macro serves one access per cycle in this order:

#. the clear sweep after reset,
#. the cycle 9 write of a store,
#. fold work (walk reads and write-backs) while it has priority,
#. the lookup of the input buffer head,
#. fold work otherwise.

Fold work has priority while a store waits for space at the head of the input
buffer, and after three cycles in which a pending fold was refused a slot. A
pending fold therefore gets at least one slot in four. A parked store does not
raise the priority, so the lines behind it keep their lookups. A fold read is
not issued in the cycle in which the head looks up, unless fold work has
priority, because it would cost the head its decision cycle.

The delta store is booked on a calendar. A read books consecutive slots from
cycle 2 for its record words, and a request issues only when those slots are
free. Every store books the cycle 9 slot, and a store whose length bound is
three words keeps the next store three cycles back. Issues are at least two
cycles apart. The fold reads records through the issue point and books its
slots in the same way.

Buffers
-------

=============================== ==============================================
Buffer                          Size
=============================== ==============================================
input buffer                    5 lines, both beats with data, enables, base,
                                tag, op and stale mark
response slots                  4 lines and one output beat register
index word copies of stores     4
fold lines                      2, each a 512-bit accumulator of base XOR
                                expanded record, filled in either order
base lines outstanding          2, fold and refetch together, at most one
                                refetch
=============================== ==============================================

A request issues only while a response slot is free, so ``rsp_ready`` low
loses no response. Responses leave in issue order, one beat per cycle while
``rsp_ready`` is high. Base lines return in request order, so the slice needs
no tag to place them.

Parked line
-----------

A line at the head of the input buffer that would wait for many cycles is
parked, so that the lines behind it can issue. These lines are parked:

* a store that finds too little space in its page (see Page areas),
* a store to a line in its fold window,
* a stale request that has not yet refetched its base.

At most one line is parked. It keeps its entry and its credit, and it leaves
the arrival order. A request to the parked line waits at the head until the
parked line has issued, so requests to one line still take effect in arrival
order. Requests to other lines pass it, including lines of the same index word
or page, which the interface allows (interface description, section Outcomes
where requests meet).

The parked line is tried again once its reason has gone: a store when its page
has room for its length bound and its line is outside a fold window, any line
once its refetch has returned. It then takes the next decision ahead of the
head, and a try that fails leaves the next decision to the head. A head that
has to wait while a line is parked waits in place as before.

A line takes the lowest free entry, and a ring of entry numbers keeps the
arrival order of the lines that are not parked. The fields of the line under
decision are selected by a registered pointer that changes only outside a
lookup, so the decision cycle sees the line that looked up.

Credits and statistics
----------------------

After ``rst`` falls the slice clears its index in a 256-cycle sweep and then
holds ``req_credit`` high for five consecutive cycles, one for each line of
the input buffer. Afterwards it pulses ``req_credit`` once, at the edge after
each issue from the input buffer, the parked line included.

=================== ===========================================================
Pulse               High for one cycle
=================== ===========================================================
``stat_read``       the cycle after the last beat of a read response is taken
``stat_store``      the cycle after a store response is taken
``stat_fold``       the cycle after the head of the folded page advances
``stat_refetch``    the cycle after a refetch is taken on ``breq``
=================== ===========================================================

Expander and compactor width
----------------------------

``DATAPATH_BYTES`` (in ``spu_pkg.sv``, legal values 16 and 32) is the number of
difference bytes that the expander and the compactor handle per cycle. It is
set to 32. A line then passes the expander in two cycles, which is what the
slice's rate of one line every two cycles needs. At 16 a line takes four
cycles and a slice accepts one line every four, which the requirements
accept. The 16-byte expander
and compactor were not built, so no cell count exists for that setting. At 32
the expander holds 1,069 flop bits and the compactor 1,514, beside their
log-depth byte networks.

The prefix count of map bit ``b`` is the number of set bits below it, and the
counts of the 64-bit map form a parallel-prefix problem with addition as the
associative operator. The prefix-tree structures of Adder Designs, section 6
(Prefix-Tree adders), and of Carry Logic, section Prefix Computation, apply to
it. The expander and the compactor split each 32-bit half of the map into
blocks of eight bits. A full-adder tree gives each block's total and the
counts inside it, and a carry-save sum of the earlier block totals (and, for
the upper half, the lower half's total) gives the count at each block's start.
The record length of a store is the
total of the new map, and the 4-bit ring-pointer sums are short enough for a
ripple adder.

Rate
----

A slice accepts one line every two cycles while the records fit one word and
no fold runs in it. Stores whose length bound is three words run at one every
four cycles, and a longer read record takes a delta slot for each word. The
host port delivers one line every two cycles. The block keeps that rate while
slices fold, with every base line returned within 10 cycles of its request,
because traffic spreads over the eight slices, each of which then has slots to
spare for its fold.

Back-to-back stores to one line are correct and do not wait for the record
write, but each appends a record, so the page's area fills after a few stores
and the page folds. No full rate is stated for long store bursts to one line or
one page. The following limits are accepted:

* A request waits up to about 8 cycles when a store to its line is in flight
  but is not the youngest request.
* The three-word bound is pessimistic for partial stores to lines that have a
  record.
* A second line that has to wait while another is parked stops its slice's
  input buffer until it can issue or be parked, and so does a request to the
  parked line.

Page areas
==========

Each of the 32 pages of a slice has an area of eight delta words
(``slot*8`` to ``slot*8+7``) used as a ring. The append allocator keeps a 4-bit
head and a 4-bit tail for each page, and ``used = tail - head`` (0 to 8).
Records are appended at the tail in pipeline order, and the tail advances by
the record's length.

A store issues only if its page has at least three free words after the
reservations of the stores not yet appended are counted, and it then reserves
three words. At the append in cycle 5 the tail advances by the record length,
which is 0 for an empty difference, and the reservation is returned. A store
that finds too little space is parked and repeats the check each cycle. As a
parked line it needs and reserves only its record length bound, the words for
its enabled bytes plus the capacity of the line's old record (24 bytes for one
word, 56 for two, 64 for three or a forwarded record). The old length is taken
when the store is parked, and it can only shrink while the store waits, since
later requests to the line wait behind it. An append or the end of a fold then
lets the store in.

The committed free space of a page is ``8 - used``, with reservations not
counted. A page is queued for a fold whenever its committed free space is below
``max(3, threshold)``. The check is repeated each cycle, including the cycle in
which a fold's head advances, so a store that waits for space always has a
fold queued or running for its page. The slice captures
``cfg_fold_threshold`` in its own register, which resets to 5, and treats
values below 3 as 3 and above 8 as 8. The reset value 5 starts a fold while
the page still has room for a three-word store.

Fold
====

A slice folds one page at a time. The next page is picked round robin among
the queued pages and registered, except that the page of a parked store that
waits for space is picked first. The page's tail ``T`` is saved a cycle
later. The walk then waits 6 cycles, so that every store appended before ``T``
has written its index word. The fold covers the old region, the offsets from
the head up to ``T`` in mod-8 arithmetic on the 4-bit pointers. Records
appended during the fold lie at or after ``T`` and survive it.

The walk reads the page's index words and skips those that the map of occupied
index words (32 x 8 bits) shows empty. It keeps the word it read, and every
later index write to that word is merged into the kept copy. For each entry in
the old region it chooses the line as its target. While a line is the target,
no store to it issues. The fold reads the record only when no store to the
line is in flight and the line's index word has not been written since the
line was chosen, and it folds the line only if the current entry still lies in
``[head, T)``. A line whose entry has left the old region is skipped.

Reading the record opens the line's fold window. The fold requests the line's
base on ``breq``, XORs the base and the expanded record into one of its two
fold-line buffers in whichever order they arrive, and sends the merged line on
``fold_*`` as two beats, each half as soon as its base beat and its record half
are in the buffer. The slice reserves the buffer before it requests the base.
Base beats are registered at the slice pins, because every bit of the fold-line
and input buffers takes them, and the lower half leaving early wins that cycle
back, so the fold window is as long as with unregistered beats. A 64-bit
retired-line mask for the page under fold records each line whose retire token
has taken effect.

When every folded line of the page has retired, each index word of the page
that held old-region entries is written back once, with those entries cleared
and newer entries kept. The write-back is an index update like any other. It
is merged into every store's word copy, so a word read before it cannot bring
the cleared entries back. Store index writes never clear entries, and only the
write-back does. The head then advances to ``T``, the next queued page may
start, and a page whose committed free space is still below the threshold is
queued again.

While a fold is open, an entry of the page under fold whose line is retired and
whose offset lies in the old region counts as no record (the lookup rule). The
rule is applied in the issue cycle, so whether a request uses a record is fixed
when it issues and no later token or write-back changes it. A request issued
before a token finishes its record reads three cycles after issue, and the
head advances at least five cycles after the last token, so no request reads
a word after it is freed.

Ordering
========

Requests to one line
--------------------

In this section, as in the interface description, cycle n is the clock period
that ends at edge n, so a transfer in cycle n happens at edge n.

Requests to one line take effect in the order in which the host port accepted
their first beats. Requests to different lines are independent, including
lines that share an index word or a page. Responses carry the request's tag
and may return in any order.

Base versions and K
-------------------

A host line is presented in the first cycle in which ``host_req_valid`` is high
with its first beat. The base in both beats of a line presented in cycle ``p``
includes the fold-line writes accepted on ``pc_fold`` in cycles up to
``p - K`` and no later ones, with K = 3. A base line returned on ``pc_base``
includes every fold-line write accepted before its request was accepted on
``pc_breq``. The host and the page-cache controller keep this contract, which
the interface description states for the ports (section Base contract).

K = 3 follows from the floorplan. The acceptance of a fold line travels from
the page-cache port registers at the south end of the centre column to the
distributor in two registered hops, and the distributor stamps the retire
token in cycle ``a + K``.

Retire tokens
-------------

For each fold-line write accepted in cycle ``a`` the top delivers a retire token
(slot, line) to the owning slice. The token channel has the same register
stages as the request path and never stalls. A token is ordered at the slice
after every line whose first beat was accepted before cycle ``a + K`` and before
every line whose first beat was accepted in cycle ``a + K`` or later.

The slice registers a token at its input and applies it one edge later, at the
same edge for the input buffer and for the fold. A line whose beat 0 reached
the buffer in the token's cycle is ordered after the token and is not marked.
On application the slice:

#. marks as stale every line in its input buffer that targets the token's
   line, including a line whose beat 1 has not yet arrived (beat 1 keeps the
   mark),
#. sets the line's bit in the retired-line mask,
#. re-arms the refetch of every waiting request to the line, stale or not. A
   base already fetched is discarded, and a refetch still outstanding is
   dropped on return and sent again.

A request that issued before the token was applied completes as if the token
had not arrived, because its lookup was made at issue. No token is kept after
it is applied, and no sequence numbers are needed.

A sender holds its payload until ready, so one line can be presented before
cycle ``a + K`` and accepted later. The distributor marks that line stale if,
in cycle ``a + K``, its beat 0 is presented, was refused in the cycle before,
and has the token's address. The mark stays until beat 0 is accepted. The line
is sent to the slice with ``req_stale`` set on both beats, carries the old base
and reaches the slice after the token.

Stale requests and the fold window
----------------------------------

A stale request, flagged by the distributor or marked in the input buffer,
fetches its line's base again on ``breq``. This is a refetch. It is sent only
when the request is the head of the input buffer or the parked line, both beats
have arrived and the line is not in a fold window. One refetch is outstanding
in a slice, and the parked line's comes first. The returned line replaces both
halves of the request's base, and the request is then processed like any other,
with the line's current or forwarded record. A stale store therefore keeps the
record of an earlier stale store to the same line.

A line's fold window lasts from the cycle in which the fold reads its record
until its retire token is applied. A refetch inside the window could return the
merged line before the token, with the record still live, so the stale request
waits until the window closes. If the line is folded again while the request
waits, the new token re-arms the refetch.

=============================== ==============================================
Request to the line             Handling
=============================== ==============================================
read in the window              served from the current record with the old
                                base it carries
store in the window             is parked until the token is applied, is
                                then stale and is handled as a stale store
request after the token         carries the new base, the entry counts as
                                retired, and the base alone is the line
stale request                   is parked, waits while the line is in a fold
                                window, refetches, then is processed with the
                                current or forwarded record
=============================== ==============================================

No request waits for anything that waits for the host ports, so a fold cannot
deadlock while the page-cache port accepts fold lines and returns base lines
without waiting for the host ports.

The ordering rules of this section are model-checked in Murphi, and the
document Ordering models gives the models, their checks, the runs that show
each rule to be needed, and their limits.

Top
===

==================== ==========================================================
Module               Function
==================== ==========================================================
``page_distributor`` host input stage, slice select, credit counters,
                     retire-token stamping, stale flag
``return_mux``       eight response streams to ``host_rsp_*``, line-atomic
                     round robin
``fold_mux``         eight fold-line and base-request streams to ``pc_fold_*``
                     and ``pc_breq_*``, base lines to their slice, acceptance
                     events to the distributor
``bus_stage``        register stages on the request, token and base-line buses
``merge_stage``      two-input merge with two entries behind a registered
                     head, written through registered write masks
``control_regs``     AXI4-Lite slave, fold threshold, statistics counters
``clock_reset``      control-clock divider, reset synchronizers, core and
                     control resets
==================== ==========================================================

The buses form a tree over the slices. Slices are merged in pairs (0-1, 2-3,
4-5, 6-7), then in the halves 0-3 and 4-7, and then at the spine centre.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Path
     - Stages
   * - request beat
     - accepted at edge ``t``, host input stage, spine centre, half stage,
       slice input register at edge ``t+3``
   * - retire token
     - last fold beat accepted at edge ``a``, acceptance event register,
       delay register, stamp register (cycle ``a+3``), token stage in step
       with the beats accepted in cycle ``a+3``, slice input register at edge
       ``a+6``
   * - response beat
     - slice ``rsp_valid`` after edge ``F``, pair merge, half merge, host
       output register, ``host_rsp_valid`` after edge ``F+3`` when nothing
       contends
   * - base line
     - beat accepted on ``pc_base`` at edge ``b``, south register, spine
       centre, half stage, slice input at edge ``b+3``
   * - credit
     - ``req_credit`` after edge ``E``, top register, counter and
       ``host_req_ready`` after edge ``E+2``, first beat accepted at edge
       ``E+3`` at the earliest
   * - fold line, base request
     - the same three merge levels in the other direction, latency not fixed

``host_req_ready`` depends only on registered state, because the host budgets
leave 65 ps (943.4 - 425 - 425 - 28) for a decision on the incoming address.
Its rule is given in the interface description, section Requests and
responses. The credit loop from a line's acceptance to the return of its
credit is about eight cycles, so four line slots keep a slice busy at one line
every two cycles. The fifth line of a slice's input buffer covers a parked
line.

The stale flag uses a waiting register, set in a cycle after
``host_req_valid`` was high and ``host_req_ready`` low. In the stamp cycle
``a+3`` a line is marked when the waiting register is set, a token is stamped
and the presented address equals the token's. The mark is held until the
line's beat 0 is accepted, and both beats carry it.

Each merge node alternates between its inputs after every completed line, and
a line holds its node until its last beat. Base lines are routed by
``pc_base_addr[13:6]`` alone, because a slice's base lines return in request
order.

``control_regs`` is an AXI4-Lite slave in the ``ctl_clk`` domain with one
outstanding read and one outstanding write. It holds the fold threshold and,
for each slice, counters of stores, reads, folds and refetches. The counters
count the slices' one-cycle pulses in the ``clk`` domain, one register after
the pulse, and are read across the synchronous boundary. There is no
per-slice enable, since each page has one owning slice.

Clocks, modes and scan
======================

=========== ================================ ============== ===================
Clock       Source                           Period         Use
=========== ================================ ============== ===================
``clk``     port ``clk``                     943.4 ps func, slices, buses,
                                             10 ns shift    distributor,
                                                            multiplexers
``ctl_clk`` ``clk`` through                  1886.8 ps      register file,
            ``u_clock_reset.u_ctl_gate``     func           AXI4-Lite
=========== ================================ ============== ===================

A toggle register enables the gate ``u_ctl_gate`` in every other cycle, so
``ctl_clk`` rises on every other rising edge of ``clk`` and is high for one
``clk`` high phase (a 25% duty cycle). The domains are synchronous, and all
paths between them are timed with one ``clk`` period. ``ctl_clk`` is driven
out on ``ctl_clk_out`` to clock the AXI4-Lite master, so the control port gets
the clock it is timed against at the boundary. The port's buffer is fed from
the leaf net of a control register, so the clock leaves with the registers'
arrival.

====== =========== ============= ==============================================
Mode   ``scan_en`` ``test_mode`` Clocks
====== =========== ============= ==============================================
func   0           0             ``clk`` 943.4 ps, ``ctl_clk`` 1886.8 ps
shift  1           1             ``clk`` 10 ns, control gate open, all
                                 registers on ``clk``
====== =========== ============= ==============================================

All registers are on scan chains. Clock gates on the wide datapath registers
take their test enable from ``scan_en``, and the control gate takes it from
``test_mode``. At the top, as in the slice, no host port reaches a clock
gate's enable: the host response stage takes ``host_rsp_ready`` on its data
pins, the host input stage is ungated, and synthesis leaves registers marked
``no_clock_gate`` ungated. The fold port's and the base stage's gates still
take ``pc_fold_ready`` and ``pc_base_valid``, and the flow splits them by
location so that each clone's clock pin is reached late enough. A slice has
four chains on ``scan_in[3:0]`` and ``scan_out[3:0]``. Top chain k runs from ``scan_in[k]`` through the top's own
registers and the four chains of ``u_slice{k}`` in order to ``scan_out[k]``.
The RTL connects the chains between slice ports and ties ``scan_out`` low, and
the flow stitches the registers. With the flop counts of the first synthesis a
slice chain holds about 3,100 registers and a top chain about 14,400, so a
load takes about 144 us at 100 MHz. Shift mode loads every register of both
domains, so a return from shift to func is followed by both resets.

Resets
======

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both
are active low, may change at any time and are synchronized by two registers
on ``clk``. A third register in ``sync_reset`` holds the synchronized reset,
so that its last cycle (``release_next``) is read from the second stage and
the first stage feeds nothing but the second. One further register makes the
core reset, which drives every
slice's ``rst`` and the top's units alike. A slice registers ``rst`` once more
at its pin, because the reset reaches about 860 of its registers, so the
slice's units enter and leave reset a cycle after the top's. The index clear
alone takes ``rst`` directly, so the sweep and the credits after it keep their
cycles. All logic uses synchronous resets, because the kit has no scan flop
with an asynchronous reset, and wide datapath registers have none. The port
readies and valids are gated by the core reset, and the bus stages are flushed
by the idle sources behind them.

The divider never stops, so either domain can be reset alone with its clock
running, and the control port's registers get a ``ctl_clk`` edge inside every
control reset whatever state the registers start in. A divider that stopped
during reset could start in the stopped state, because its registers have no
reset of their own. The divider's phase is set instead by holding its toggle
register low in the last cycle of either synchronized reset. This can delay a
``ctl_clk`` edge but never brings two edges closer than two ``clk`` cycles,
which both testbenches check. The control reset is held on ``clk`` until four
``ctl_clk`` edges have passed after its release. The cycle numbers and minimum
lengths are given in the interface description, section Resets.

Floorplan
=========

Slice
-----

The slice outline is derived from the synthesized cell area with scan flops at
52% starting utilization, plus the macros with their halos. Each of the five
macros is 16.72 x 42 um and takes 20.72 x 46 um with its 2 um halo. The
figures below are those of the current netlist and replace the planned
110 x 110 um.

================================================ ==========================
Slice outline                                    Size
================================================ ==========================
standard cells with scan flops                   10,578 um2
cell area at 52% (10,578 / 0.52)                 20,342 um2
macros with halos (5 x 20.72 x 46)               4,766 um2
core                                             25,119 um2, 158.490 x
                                                 158.490 um on the site and
                                                 row grids
die, with a 1.08 um margin                       160.650 x 160.650 um
                                                 (25,809 um2)
================================================ ==========================

The four delta macros stand in two columns of two on the west and east sides,
with their pin edges facing the datapath between them (the west column
mirrored). A column with halos is 20.72 um wide and 92 um tall, which leaves
about 117 um between the columns. The index macro lies between the columns at
the edge far from the spine, with its pin edge toward the port logic. The port
logic and the fold sequencer lie along the spine-facing edge, and the expander
and compactor between the delta columns, close to the macro pins.

All 1,417 signal pins sit on the spine-facing edge, on M3 and M5. At every
second track of each layer the edge holds about 24 pins per um, so the pins
need about 58 um of the 160.5 um edge.

The slice routes on M1 to M6. The macros block M1 to M4 only, so M5 and M6
pass over them. One third of the M6 tracks over the whole slice (about 825 of
2,476) is kept free of slice wiring, in stripes between the slice's M6 strap
pairs, for the top's buses to the far slices. M6 straps therefore cover the
whole slice, the index macro included.

Top
---

The slices stand in two rows of four. ``u_slice0``, ``u_slice1``,
``u_slice4`` and ``u_slice5`` form the south row and ``u_slice2``,
``u_slice3``, ``u_slice6`` and ``u_slice7`` the north row, west to east, and
the north row is mirrored about the x axis so that the pin edges of all slices
face the spine. A row holds four slices, two channels and the centre column,
and the height holds two slices and the spine. The outline below is derived
from the current slice and replaces the planned 510 x 290 um.

================================================ ==========================
Top outline                                      Size
================================================ ==========================
width (4 x 160.65 + 2 x 6 + 60, plus 2 um for    716.634 um
the track grids)
height (2 x 160.65 + 70, plus one row)           391.77 um
core area                                        0.281 mm2
die, with a 1.08 um margin                       718.794 x 393.930 um
                                                 (283,155 um2)
channel between the slices of a pair             6 um (12 um at most)
================================================ ==========================

The spine runs between the rows and holds the distributor, the bus stages and
the multiplexer trees. The centre column, 60 um wide, joins the spine to the
host pins on the north edge and to the page-cache pins on the south edge and
splits each row into two pairs. It holds the host input stage, the response
register and the page-cache port registers, and these are spread along its
length beside the slices, so it is not a plain channel. The register file and
the clock and reset logic stand at the west end of the spine, beside the
control pins.

The spine's height is set by routing rather than cell area. Near the centre
about 1,440 signals run to each half (request and token buses, base lines,
merged responses, fold lines and base requests, credits, statistics, resets).
The 70 um spine has about 1,460 M4 and 1,090 M6 tracks, and the M6 stripes over
a row of slices add about 825 tracks per slice.

====== ===== ================================================================
Edge   Pins  Placement
====== ===== ================================================================
north  846   host request and response, within 30 um of the centre column's
             middle
south  562   page-cache port, within 30 um of the centre column's middle
west   128   clocks, resets, test, AXI4-Lite, beside the west end of the
             spine
====== ===== ================================================================

The north and south pins use M5 and M7. At every second track an edge holds
about 18 pins per um, so the host pins need about 46 um and the page-cache pins
about 31 um of the 60 um region.

Top signals route on M1 to M7. M8 and M9 carry the power mesh, which reaches
the slices' M6 straps and the spine's grid through M7. The slice's supply pins
are its M6 straps, and the top's are its M9 straps. In the spine and the
centre column each M7 strap pair (7.2 um pitch) drops onto every M1 and M2
rail below it by a via stack two cuts wide, so that most M3 and M5 tracks
under a strap stay free for the slices' edge pins. The core grid keeps 1.9 um
from the slices, so that the rails of the spine's outer rows, 2.0 um from the
slices, get their stacks too.

Timing budgets
==============

===================================== =======================================
Item                                  Budget
===================================== =======================================
setup and hold uncertainty            28 ps and 8 ps, all modes
derates                               5% on cells and nets, 10% on the SRAMs
                                      (typical view only)
corners                               setup at SS, 0.63 V, 100 C, hold also
                                      at FF
``host_*`` on ``clk``                 425 ps outside, 490 ps inside
``pc_*`` on ``clk``                   330 ps outside, 585 ps inside
``axil_*`` on ``ctl_clk_out``         940 ps outside, 918.8 ps inside
slice input hold                      changes no earlier than 25 ps after
                                      the slice's mean clock arrival
slice register to register            about 780 ps of logic at SS
slice port to its first or last       about 350 ps
register
port drive and load                   ``BUFx2_ASAP7_75t_R``, 5 fF
SLVT share                            at most 28% of cells at each level
===================================== =======================================

The inside budget of a top port is the period less the port delay and the
setup uncertainty (943.4 - 425 - 28 = 490 ps for the host ports). Each top port
is registered close to its pin, and the inside budget covers the wire between
them. The page-cache budget is tighter outside because its controller abuts
the south edge.

The AXI4-Lite master is clocked by ``ctl_clk_out``, so the control port's
budgets count from that clock at its pin.

A slice input is launched by a register of the top, whose clock-to-output is
at least 27.6 ps at FF. The slice's hold budget of 25 ps therefore holds where
that register is clocked no more than 2.6 ps before the slice's mean arrival,
or where the top adds the difference on the path. The top's port-register
limit of 47.2 ps either side of the mean would need up to 44.6 ps of delay
on such a path. The top's own hold check against the slice's timing views and
flat timing of the top with its slices hold the top to the budget.

A register-to-register stage of the slice keeps about 150 ps of the period for
derates, uncertainty and scan. A top bus hop takes about 60% of the period, so
about 350 ps remain inside the slice between a port and its register, and
every slice input is meant to go straight into a register.

The tightest slice path with a macro is cycle 1. The index macro's clock to
output (218 ps, 240 ps with the 10% derate) and the setup uncertainty leave
about 675 ps for entry select, the lookup rule and the issue decision before
their registers. The delta address is registered, so cycle 2 holds only the
register-to-macro path. The macro's output slew grows with its load (up to
227 ps at 0.5 pF), so the load on the index macro's outputs is kept small.

Each top bus crosses at most about 200 um between registers in one period.
With the current outline the host input stage at the north end of the centre
column and a pair's channel are each about 195 um from the spine centre.

Power and IR drop
=================

===================================== =======================================
Item                                  Estimate or budget
===================================== =======================================
slice                                 about 21 mW, of which 7.5 mW is five
                                      SRAMs at 1.5 mW each when active
top logic                             about 12 mW
block                                 about 180 mW
static IR drop, slice                 0.8% (5.6 mV at 0.7 V)
static IR drop, top                   2.2% (15.4 mV at 0.7 V)
static IR drop, total                 3% on each rail
===================================== =======================================

The power figures are estimates from the planned size. The first synthesis has
more than three times the planned cells, so the logic share is low, and the
power analysis with the activity of the testbench's workload run replaces
them. The drops of the two levels add, so the 3% limit is split between them.
The top gets the larger share because its M8 and M9 mesh carries the current
of all eight slices across the block, while a slice's grid spreads only its
own current over 158 um.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 22 26 18 18 16

   * - Level
     - Cells, first synthesis
     - Flops
     - Planned cells
     - SRAMs
   * - ``spu_slice``
     - 74,035
     - 12,374
     - 22,000
     - 5
   * - ``spu_top`` logic
     - 52,701
     - 16,401
     - 15,000
     - 0
   * - block
     - about 645,000
     - about 115,400
     - 191,000
     - 40

The slice is more than three times its planned size, and it is above the
66,000 cells that sign-off allows. The plan counted about 7,000 flops and left
out the buffers that the rate and the ordering rules need. The flop bits by
module are ``slice_port`` 7,634 (the four-line input buffer, the four response
slots and the stage registers), ``fold_sequencer`` 1,567 (mostly the two
512-bit fold-line buffers), ``diff_compactor`` 1,514, ``record_expander``
1,069, ``line_index`` 597 and ``append_allocator`` 260. The expander and
compactor byte networks and the multiplexers in front of the buffers add the
rest. At the top, 14 merge stages of about 820 bits hold about 11,500 of the
flops.

``DATAPATH_BYTES`` stays at 32, because the per-slice rate of one line every
two cycles needs it (see Expander and compactor width). The size is not
reduced by padding or by cutting function.
