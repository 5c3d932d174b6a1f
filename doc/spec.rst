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
macros, 40 in the block. The planned size is 22,000 cells in a slice and
15,000 at the top, 191,000 in all.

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
entry. The store's response follows.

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
``slice_port``       request beats and the four-line input buffer, credits,
                     retire tokens, hazard check, index-update bypass table,
                     forwarding, response beats
``line_index``       index macro, entry select, index read-modify-write, clear
                     sweep after reset
``record_expander``  record words to difference bytes, ``DATAPATH_BYTES`` per
                     cycle
``diff_compactor``   merge of the store into the difference, nonzero-byte map,
                     packing into record words
``append_allocator`` ring pointers, reservations and refunds, fold queue
``fold_sequencer``   fold walk, base requests and refetches, fold-line output,
                     retired-line mask, index write-back
``delta_store``      four macros as one 256-bit word, one access per cycle
==================== ==========================================================

The slice processes requests in arrival order. The head of the input buffer is
the only entry to the pipeline, and a request enters when its hazard check
passes. Slice outputs come from registers, and inputs are registered
after at most a small amount of logic.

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
the kit, and ``sync_reset``, a two-register synchronizer.

Read pipeline
-------------

Edge 0 is the clock edge that registers a request's first beat in the slice's
input register. In the pipeline tables cycle k is the clock period from edge k
to edge k+1, counted from that edge. A read of a line with a one-word record,
without contention, runs as follows.

===== =====================================================================
Cycle Work
===== =====================================================================
0     hazard check against the stores in flight and the fold state
1     index word address ``{slot, line[5:3]}`` and read enable to the macro
2     index word out, entry select, merge of in-flight updates from the
      bypass table, delta address ``{slot, offset}`` to the four macros
3     delta word 0 out (word 1 in cycle 4 and word 2 in cycle 5 for a
      longer record)
4     prefix counts of the map
5     byte select of the lower half into the expander's output register
6     XOR with the lower half of the base, first response beat registered
===== =====================================================================

The first response beat is valid at the slice output after edge 7, a latency of
7 cycles against a limit of 9, and the second beat follows a cycle later. A
difference forwarded from a store in flight replaces the expander output with
the same timing. Cycle 2 puts the index read and the delta read back to back
and is the tightest path of the slice (see Timing budgets).

The prefix count of map bit ``b`` is the number of set bits below it, and the
counts of the 64-bit map form a parallel-prefix problem with addition as the
associative operator. The prefix-tree structures of Adder Designs, section 6
(Prefix-Tree adders), and of Carry Logic, section Prefix Computation, apply to
it. The counts use a Sklansky tree, which has the least depth (log2 of the
width) at the cost of fan-out, as compared in Carry Lookahead Adder &
High-Speed Addition, section High-Speed Adders: Comparative Landscape. The
4-bit ring-pointer sums are short enough for a ripple adder.

Store pipeline
--------------

A store runs the first cycles of the read pipeline, because it needs the old
record.

===== =====================================================================
Cycle Work
===== =====================================================================
0     hazard check with the space check, reservation of three words
1-3   index read, entry select and delta read as for a read
3     new map from the old map and the store (``be ? data != base :
      old_map`` byte by byte)
4     record length from the new map, refund of the unused reservation
6, 7  lower and upper half of the old difference, from the expander or the
      forward path, merged with the store in the compactor
9     new record words ready, at the latest
===== =====================================================================

The record is then written at the page's tail, one delta word per cycle, and
the index entry is updated by a read-modify-write whose word passes through the
bypass table. The store's response follows the index update. The exact cycles
of these writes depend on the macro schedule, and verification relies only on
the ordering rules and the rates below.

Eight lines share an index word and the macro has no write mask. The bypass
table holds the index updates in flight and merges them into any index word
read before they are written. The youngest store in flight to a line forwards
its new difference and entry to the next request to that line, so back-to-back
stores to one line, or a read behind a store, run at full rate.

Macro schedule and rate
-----------------------

Each macro is scheduled by demand, one access per cycle. A read uses one index
read and a delta read for each record word. A store adds a delta write for
each record word and an index write. With one-word records, stores at one every
two cycles use all slots of both the index macro and the delta store.

With ``DATAPATH_BYTES`` at 32 a slice accepts one line read or store every two
cycles when the records fit one word and no fold runs in that slice. The host
port delivers one line every two cycles. The block keeps that rate while slices
fold because traffic spreads over the eight slices, each of which then has
slots to spare for its fold. A slice that receives only stores cannot fold at
the same time at full rate.

The slice stops starting requests when its response buffering could overflow,
so that ``rsp_ready`` low loses no response and ``rsp_ready`` high costs no
throughput. No ready path runs combinationally through the slice.

Expander and compactor width
----------------------------

``DATAPATH_BYTES`` (in ``spu_pkg.sv``, legal values 16 and 32) is the number of
difference bytes that the expander and the compactor handle per cycle, and it
moves the slice's size more than any other parameter. It is set to 32. A line
then passes the expander in two cycles, which matches one line every two
cycles. At 16 a line takes four cycles and a slice accepts one line every four,
which misses the per-slice rate of the requirements and halves the rate of a
burst to one slice.

Each of the two byte shuffles is a log-depth network over 64 source bytes,
about 32 x 8 x 6 = 1,536 two-input multiplexers at 32 bytes and half that at
16. The wider setting therefore costs roughly 1,500 cells, about 7% of a slice.
This is an estimate, and trial synthesis records the actual figure.

Page areas
==========

Each of the 32 pages of a slice has an area of eight delta words
(``slot*8`` to ``slot*8+7``) used as a ring. The append allocator keeps a 4-bit
head and a 4-bit tail for each page, and ``used = tail - head`` (0 to 8).
Records are appended at the tail in pipeline order, and the tail advances by
the record's length.

A store enters only if its page has at least three free words after the
reservations of the stores in flight are counted, and it then reserves three
words. In cycle 4 the new map gives the record length, and the rest of the
reservation is returned (all three words for an empty difference). The refund
comes before the expander, so three one-word stores in flight to a page hold
three words, not nine. A store that finds too little space waits at the head of
the input buffer and repeats the check each cycle. A refund, an append or the
end of a fold then lets it in.

The committed free space of a page is ``8 - used``, with reservations not
counted. A page is queued for a fold whenever its committed free space is below
``max(3, FOLD_THRESHOLD)``, where register values above 8 act as 8. The check
is repeated each cycle, and a store that waits for space therefore always has
a fold queued or running for its page. The reset value 5 starts a fold while the page
still has room for a three-word store. Stores therefore rarely wait.

Fold
====

A slice folds one page at a time. At the start of a fold the slice saves the
page's tail ``T``. The fold covers the old region, the offsets from the head up
to ``T`` in mod-8 arithmetic on the 4-bit pointers. Records appended during the
fold lie at or after ``T`` and survive it.

The fold sequencer reads the page's index words and skips those that a per-page
map of occupied index words (32 x 8 bits) shows empty. For each valid entry
whose offset lies in the old region it:

#. waits until no store to that line is in flight in the slice,
#. reads the record, which opens the line's fold window,
#. requests the line's base on ``breq``,
#. expands the record, XORs it with the returned base and sends the merged line
   on ``fold_*`` as two beats.

A slice has at most two base requests outstanding, folds and refetches
together, and holds buffer space for their lines before it requests them. A
64-bit retired-line mask for the page under fold records each line whose retire
token has arrived.

When all folded lines of the page have retired, each index word of the page
that held old-region entries is written back once, with those entries cleared
and newer entries kept. The head then advances to ``T``, ``stat_fold`` pulses
and the next queued page may start.

While a fold is open, an entry of the page under fold whose line is retired and
whose offset lies in the old region counts as no record. Each index write to
that page clears such entries, which keeps a word read before a retire from
restoring them.

Fold work (walk reads, record reads, write-backs) goes ahead of new requests
whenever a store is waiting for space. Otherwise it receives at least one slot
in four while a fold is pending, and a fold therefore ends in bounded time
while the page-cache port makes progress.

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
distributor in registered hops of at most 200 um, and the distributor stamps
the retire token in cycle ``a + K``.

Retire tokens
-------------

For each fold-line write accepted in cycle ``a`` the top delivers a retire token
(slot, line) to the owning slice. The token channel has the same register
stages as the request path and never stalls. A token is ordered at the slice
after every line whose first beat was accepted before cycle ``a + K`` and before
every line whose first beat was accepted in cycle ``a + K`` or later. A token
and a beat that arrive in the same cycle are handled token first.

On arrival the slice marks the lines waiting in its input buffer that target
the token's line as stale, and sets the line's bit in the retired-line mask.
Requests that left the input buffer before the token arrived complete as if it
had not arrived. No token is kept after it is applied, and no sequence numbers
are needed.

A sender holds its payload until ready, so one line can be presented before
cycle ``a + K`` and accepted later. In cycle ``a + K`` the distributor marks
that line stale if it is presented, was presented before ``a + K``, has not had
its first beat accepted before ``a + K`` and targets the token's line. The line
is sent to the slice with ``req_stale`` set on both beats, carries the old base
and reaches the slice after the token.

Stale requests and the fold window
----------------------------------

A stale request, flagged by the distributor or marked in the input buffer,
fetches its line's base again on ``breq``. This is a refetch, and
``stat_refetch`` pulses. The returned line replaces the request's base, and the
request is then processed like any other, with the line's current or forwarded
record. A stale store therefore keeps the record of an earlier stale store to
the same line.

A refetched base can already contain the fold line of a fold whose window is
still open, so a stale request, read or store, also waits while its line is in
a fold window. A token that arrives for a stale request whose refetch has
already been sent marks it again, and the request fetches its base once more,
because the first refetch may predate that fold write.

A line's fold window lasts from the cycle in which the fold reads its record
until its retire token arrives.

=============================== ==============================================
Request to the line             Handling
=============================== ==============================================
read in the window              served from the current record with the old
                                base it carries
store in the window             waits at the head of the input buffer until
                                the token arrives, is then marked stale and is
                                handled as a stale store
request after the token         carries the new base, the entry counts as
                                retired, and the base alone is the line
stale request                   refetch, waits while the line is in a fold
                                window, then processed with the current or
                                forwarded record
=============================== ==============================================

No request waits for anything that waits for the host ports, so a fold cannot
deadlock while the page-cache port accepts fold lines and returns base lines
without waiting for the host ports.

Model checking
--------------

The ordering rules are model-checked in Murphi before the ordering RTL is
written. ``model/murphi/messages.m`` models the messages (host lines with the
base versions that the contract allows, base requests and refetches, fold-line
writes and retire tokens), and a message that a state does not expect is an
error. ``model/murphi/pipeline.m`` models the slice pipeline cycle by cycle
with its bypass table, forwarding, reservations, ring pointers and fold state,
and with only the stalls and bypasses stated here. Both check ownership, data,
order and freedom from deadlock at the smallest size at which requests
collide. ``make model`` runs them outside CI with rumur. Each counterexample
becomes a testbench test.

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
``bus_stage``        register stages with skid buffers on the request, token,
                     response and fold buses
``control_regs``     AXI4-Lite slave, fold threshold, statistics counters
``clock_reset``      control-clock divider, reset synchronizers, slice resets
==================== ==========================================================

A beat accepted at the host port in cycle ``t`` is held in the host input stage
after edge ``t``, in the spine-centre stage after ``t+1``, in the half-spine
stage after ``t+2`` and in the slice's input register at edge ``t+3``
(L_req = 3). Tokens pass the same stages.

``host_req_ready`` depends only on registered state, because the host budgets
leave 65 ps (943.4 - 425 - 425 - 28) for a decision on the incoming address. It
is high for a second beat at any time out of reset, and high for a first beat
when every slice holds at least one credit.

A slice has an input buffer of four lines. After its index sweep it sends four
``req_credit`` pulses, and then one each time a line leaves the buffer. The
pulse passes one top register on its way to the distributor's counter, and the
top sends a line to a slice only while it holds a credit for it. The loop from
a line's acceptance to the return of its credit is about eight cycles, so four
line slots keep a slice busy at one line every two cycles.

A response beat valid at the slice output after edge ``F`` is on
``host_rsp_*`` after edge ``F+3`` when nothing contends and ``host_rsp_ready``
is high (pair merge, half merge, host output register, L_rsp = 3). Each merge
is a line-atomic round robin, and each stage has a skid buffer with valid and
ready registered both ways.

``fold_mux`` arbitrates the slices' fold lines (line-atomic round robin) and
base requests through registered stages and converts (slice, slot, line) to the
14-bit address. Base lines from ``pc_base`` go to the owning slice by
``pc_base_addr``, and ``pc_base_ready`` is high whenever the core is out of
reset. The acceptance of each fold line (slice, slot, line, cycle ``a``) goes
back to the distributor for the retire token.

``control_regs`` is an AXI4-Lite slave in the ``ctl_clk`` domain with one
outstanding read and one outstanding write. It holds the fold threshold and,
for each slice, counters of stores, reads, folds and refetches. The counters
count the slices' one-cycle event pulses in the ``clk`` domain and are read
across the synchronous boundary. There is no per-slice enable, since each page
has one owning slice.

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
``clk`` high phase (edges 1, 2 and 5 of ``clk``, a 25% duty cycle). The domains
are synchronous, and all paths between them are timed with one ``clk`` period.
``ctl_clk`` is driven out on ``ctl_clk_out`` to clock the AXI4-Lite master, so
the control port gets the clock it is timed against at the boundary.

====== =========== ============= ==============================================
Mode   ``scan_en`` ``test_mode`` Clocks
====== =========== ============= ==============================================
func   0           0             ``clk`` 943.4 ps, ``ctl_clk`` 1886.8 ps
shift  1           1             ``clk`` 10 ns, control gate open, all
                                 registers on ``clk``
====== =========== ============= ==============================================

All registers are on scan chains. Clock gates on the wide datapath registers
take their test enable from ``scan_en``, and the control gate takes it from
``test_mode``. A slice has four chains on ``scan_in[3:0]`` and
``scan_out[3:0]``. Top chain k runs from ``scan_in[k]`` through the top's own
registers and the four chains of ``u_slice{k}`` in order to ``scan_out[k]``.
The RTL connects the chains between slice ports and ties ``scan_out`` low, and
the flow stitches the registers. A slice chain holds about 1,750 registers and
a top chain about 7,000 plus its share of the top's, so a load takes about
75 us at 100 MHz. A return from shift to func is followed by a core reset.

Resets
======

``rst_n`` resets the core domain and ``ctl_rst_n`` the control domain. Both are
active low, may change at any time and are synchronized by two registers on
``clk``. All logic uses synchronous resets, because the kit has no scan flop
with an asynchronous reset, and wide datapath registers have none. Each slice
receives a registered synchronous reset ``rst``, and after ``rst`` falls it
clears its index macro in a 256-cycle sweep before it sends its first credits.

The divider is reset only while both resets are asserted, so either domain can
be reset alone with its clock running. The control-domain reset is held until
``ctl_clk`` has given it at least four edges. The minimum lengths and the
behaviour of the ports around each reset are given in the interface
description, section Resets.

Floorplan
=========

Slice
-----

The slice is a rectangle at 52% starting utilization, which is the synthesized
cell area with scan over the core area less the macros and their halos. Each
of the five macros is 16.72 x 42 um and takes 20.72 x 46 um with its 2 um
halo.

================================================ ==========================
Slice outline                                    Size
================================================ ==========================
registers, about 7,000 flops                     2,550 um2
all cells                                        3,800 um2
cell area at 52% (3,800 / 0.52)                  7,310 um2
macros with halos (5 x 20.72 x 46)               4,770 um2
core                                             12,080 um2, about 110 x
                                                 110 um
================================================ ==========================

The four delta macros stand in two columns of two on the west and east sides,
with their pin edges facing the datapath between them (the west column
mirrored). A column with halos is 20.72 um wide and 92 um tall, which leaves
68.6 um between the columns. The index macro lies between the columns at the
edge far from the spine, with its pin edge toward the port logic. The port
logic and the fold sequencer lie along the spine-facing edge, and the expander
and compactor between the delta columns, close to the macro pins that cycle 2
joins.

All 1,417 signal pins sit on the spine-facing edge, on M3 and M5. At every
second track of each layer the edge holds about 24 pins per um, so the pins
need about 58 um of the 110 um edge.

The slice routes on M1 to M6. The macros block M1 to M4 only, so M5 and M6
pass over them. One third of the M6 tracks over the whole slice (about 570 of
1,718) is kept free of slice wiring, in stripes between the slice's M6 strap
pairs, for the top's buses to the far slices. M6 straps therefore cover the
whole slice, the index macro included.

Top
---

The slices stand in two rows of four, and the top row is mirrored about the x
axis so that the pin edges of all slices face the spine. A row holds four slices,
two channels, the centre column and a margin at each end, and the height holds
two slices and the spine.

================================================ ==========================
Top outline                                      Size
================================================ ==========================
width (4 x 110 + 2 x 12 + 40 + 2 x 3)            510 um
height (2 x 110 + 70)                            290 um
area                                             0.148 mm2
channel between the slices of a pair             12 um at most
================================================ ==========================

The spine runs between the rows and holds the distributor, the bus stages and
the multiplexer trees. The centre column, 40 um wide, joins the spine to the
host pins on the north edge and to the page-cache pins on the south edge and
splits each row into two pairs. It holds the host input stage and the response
register at its north end and the page-cache port registers at its south end,
so it is not a plain channel. The register file and the clock and reset logic
stand at the west end of the spine, beside the control pins.

The spine's height is set by routing rather than cell area. Near the centre
about 1,440 signals run to each half (request and token buses, base lines,
merged responses, fold lines and base requests, credits, statistics, resets).
The 70 um spine has about 1,460 M4 and 1,090 M6 tracks, and the M6 stripes over
a row of slices add about 570 tracks per slice.

====== ===== ================================================================
Edge   Pins  Placement
====== ===== ================================================================
north  846   host request and response, at the north end of the centre column
south  562   page-cache port, at the south end of the centre column
west   128   clocks, resets, test, AXI4-Lite
====== ===== ================================================================

At every second track of M3, M5 and M7 an edge holds about 32 pins per um, so
the host pins need about 26 um and the page-cache pins about 18 um of the
column's 40 um.

Top signals route on M1 to M7. M8 and M9 carry the power mesh, which reaches
the slices' M6 straps and the spine's grid through M7. The slice's supply pins
are its M6 straps, and the top's are its M9 straps.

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
``axil_*`` on ``ctl_clk``             940 ps outside, 918.8 ps inside
port drive and load                   ``BUFx2_ASAP7_75t_R``, 5 fF
SLVT share                            at most 28% of cells at each level
===================================== =======================================

The inside budget is the period less the port delay and the setup uncertainty
(943.4 - 425 - 28 = 490 ps for the host ports). Each top port is registered
close to its pin, and the inside budget covers the wire between them. The
page-cache budget is tighter outside because its controller abuts the south
edge.

===================================================== ========
Cycle 2 of the read pipeline                          ps
===================================================== ========
period                                                943.4
setup uncertainty                                     -28
index macro clock to output, 218 ps with 10% derate   -240
delta macro setup, 50 ps with 10% derate              -55
left for entry select, bypass merge, address, wire    620
the same at 5% derate on cells and nets               591
===================================================== ========

The macro's output slew grows with its load (up to 227 ps at 0.5 pF), so the
load on the index macro's outputs is kept small. The word-0 delta address is
the slot joined to the entry offset and needs no adder. Clock skew between the
index macro and the delta macros comes out of the 591 ps. The expander and
compactor stages are planned at about 790 ps of logic, which leaves about
150 ps for derates, uncertainty and scan.

Each top bus crosses at most about 200 um between registers in one period. The
request bus runs from the host input stage to the spine centre (about 145 um),
on to the half-spine stage near the channel of each pair (about 135 um) and to
the slice input registers (at most about 120 um). The fold acceptance runs
from the south port registers to the spine centre and on to the distributor in
two hops of about 145 um.

Power and IR drop
=================

===================================== =======================================
Item                                  Estimate or budget
===================================== =======================================
slice                                 about 21 mW, of which 7.5 mW is five
                                      SRAMs at 1.5 mW each when active
top logic                             about 12 mW
block                                 about 180 mW, about 1.2 W/mm2
static IR drop, slice                 0.8% (5.6 mV at 0.7 V)
static IR drop, top                   2.2% (15.4 mV at 0.7 V)
static IR drop, total                 3% on each rail
===================================== =======================================

The power figures are estimates before synthesis, and the workload run of the
testbench gives the activity for the power analysis. The drops of the two
levels add, so the 3% limit is split between them. The top gets the larger
share because its M8 and M9 mesh carries the current of all eight slices
across the block, about 260 mA, while a slice's grid spreads only its own
30 mA over 110 um.

Size
====

=================== =============== ======
Level               Cells           SRAMs
=================== =============== ======
``spu_slice``       about 22,000    5
``spu_top`` logic   about 15,000    0
block               about 191,000   40
=================== =============== ======

The registers that the pipeline needs and the hold buffers at the SRAM inputs
may put both estimates a fifth higher. The estimates stand until trial
synthesis. If the design is still off them with ``DATAPATH_BYTES`` set, the
planned size is corrected, with neither padding nor cut function.
