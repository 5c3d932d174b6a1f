======================
Canopus-SPU interface
======================

``spu_top`` has a host port on its north edge, a page-cache port on its south
edge and the control port, clocks, resets and test pins on its west edge. All
ports except the AXI4-Lite control port are synchronous to ``clk``. The control
port is synchronous to ``ctl_clk``, which the block drives out on
``ctl_clk_out``.

Conventions
===========

Rising edges of ``clk`` are numbered, and "in cycle n" means the value sampled
at edge n. A transfer happens in cycle n when valid and ready are both high at
edge n. A sender holds valid and the payload stable until the transfer, and
valid does not depend on ready.

A line is two beats of 256 bits. Beat 0 carries bytes 0 to 31 and beat 1 bytes
32 to 63, with byte b of a beat in ``data[8b+7:8b]`` and its enable in
``be[b]``. ``last`` is 0 on beat 0 and 1 on beat 1. On all ports the beats of
one line are never interleaved with the beats of another line. A sender may
leave a gap between the two beats of a line.

Ports
=====

Clocks, resets and test (west)
------------------------------

=============== === ===== ====================================================
Port            Dir Width Meaning
=============== === ===== ====================================================
``clk``         in  1     core clock, 943.4 ps (func), 10 ns (shift)
``rst_n``       in  1     core-domain reset, active low, asynchronous
``ctl_rst_n``   in  1     control-domain reset, active low, asynchronous
``ctl_clk_out`` out 1     ``ctl_clk`` for the AXI4-Lite master
``scan_en``     in  1     scan enable
``test_mode``   in  1     opens the control-clock gate in shift mode
``scan_in``     in  8     scan chain inputs
``scan_out``    out 8     scan chain outputs
=============== === ===== ====================================================

Host request (north)
--------------------

=================== === ===== ================================================
Port                Dir Width Meaning
=================== === ===== ================================================
``host_req_valid``  in  1     beat valid
``host_req_ready``  out 1     beat accepted when high with valid
``host_req_op``     in  1     0 read, 1 store
``host_req_addr``   in  14    ``{page[7:0], line[5:0]}``
``host_req_tag``    in  12    returned with the response
``host_req_last``   in  1     1 on beat 1
``host_req_data``   in  256   store data, ignored for a read
``host_req_be``     in  32    store byte enables, ignored for a read
``host_req_base``   in  256   base of the line, the half of this beat
=================== === ===== ================================================

``op``, ``addr`` and ``tag`` must be equal on both beats of a line, and
``last`` is 1 on beat 1 only. The block routes each beat by its own address.

Host response (north)
---------------------

=================== === ===== ================================================
Port                Dir Width Meaning
=================== === ===== ================================================
``host_rsp_valid``  out 1     beat valid
``host_rsp_ready``  in  1     beat taken when high with valid
``host_rsp_op``     out 1     op of the request
``host_rsp_tag``    out 12    tag of the request
``host_rsp_last``   out 1     last beat of the response
``host_rsp_data``   out 256   read data, 0 for a store
=================== === ===== ================================================

Page-cache port (south)
-----------------------

=================== === ===== ================================================
Port                Dir Width Meaning
=================== === ===== ================================================
``pc_breq_valid``   out 1     base request valid
``pc_breq_ready``   in  1     base request accepted
``pc_breq_addr``    out 14    line whose base is requested
``pc_base_valid``   in  1     base beat valid
``pc_base_ready``   out 1     high whenever the core is out of reset
``pc_base_addr``    in  14    address of the request it answers, both beats
``pc_base_last``    in  1     1 on beat 1
``pc_base_data``    in  256   base line half
``pc_fold_valid``   out 1     fold beat valid
``pc_fold_ready``   in  1     fold beat accepted
``pc_fold_addr``    out 14    line written, both beats
``pc_fold_last``    out 1     1 on beat 1
``pc_fold_data``    out 256   merged line half
=================== === ===== ================================================

Control (west, ``ctl_clk``)
---------------------------

AXI4-Lite with a 12-bit address and 32-bit data: ``axil_awvalid``,
``axil_awready``, ``axil_awaddr[11:0]``, ``axil_wvalid``, ``axil_wready``,
``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_bvalid``, ``axil_bready``,
``axil_bresp[1:0]``, ``axil_arvalid``, ``axil_arready``, ``axil_araddr[11:0]``,
``axil_rvalid``, ``axil_rready``, ``axil_rdata[31:0]``, ``axil_rresp[1:0]``.
The directions are those of a slave.

Unread inputs and constant outputs
----------------------------------

The block does not read ``axil_wdata[31:4]``, ``axil_wstrb[3:1]``,
``axil_awaddr[1:0]``, ``axil_araddr[1:0]`` or ``pc_base_addr[5:0]``.
``axil_bresp`` and ``axil_rresp`` are always OKAY. A data output is unknown
while its valid is low, until its first use after a reset.

Requests and responses
======================

A read returns two beats with ``op`` 0, the request's tag, and the line's
value in the beat format above. A store returns one beat with ``op`` 1,
``last`` 1 and ``data`` 0. Every request accepted between core resets gets
one response. Responses may return in any order, and the block neither
reorders by tag nor requires tags to be distinct.

``host_req_ready`` depends only on registered state. Out of reset it is high
in every cycle after an accepted beat 0 until the line's beat 1 is accepted.
Otherwise it is high only when every slice has room for one more line,
counting the lines already accepted. It is low during a core reset and until
every slice has finished its index clear.

Line values
-----------

While the host and the page-cache controller keep the base contract, the block
and the page cache behave as one memory of 256 pages of 64 lines. A read
returns the line as left by every store to that line whose beat 0 was accepted
before the read's, in acceptance order. A store changes the bytes whose enable
is set and leaves the others. Before any store, and after a core reset, a line
is the base that the host presents.

A fold writes a line's value to the page cache on ``pc_fold``. The written
value includes the stores to that line that had entered the slice's pipeline
before the fold read the line's record. Stores to the line after that are
applied on top of the written line, and the value the host reads does not
change through a fold.

Page-cache port
===============

``pc_breq`` carries the base requests of folds and of stale-request refetches,
at most two outstanding for each slice. The page-cache controller answers each
request with one line on ``pc_base``, with ``pc_base_addr`` equal to the
request's address on both beats. Lines for addresses owned by one slice are
returned in the order of their requests, and lines for different slices may be
returned in any order. The block routes a base line by ``pc_base_addr[13:6]``
alone and places it by request order. A line that answers no outstanding
request is dropped. The controller sends such a line only for a request
abandoned by a core reset, before ``host_req_ready`` rises again.

``pc_fold`` carries the merged lines of folds. The page-cache controller
writes each one to its copy of the line. It accepts fold lines on ``pc_fold``,
accepts requests on ``pc_breq`` and returns base lines without waiting for the
host ports, because a host store can wait for a fold to end.

Base contract
=============

A host line is presented in the first cycle in which ``host_req_valid`` is
high with its beat 0. That is the cycle after the previous line's beat 1 was
accepted when valid stays high, and otherwise the cycle in which valid rises. A
fold-line write is accepted in the cycle in which its beat 1 is accepted. With
K = 3 the host and the page-cache controller guarantee both rules below.

#. The base in both beats of a host line presented in cycle p includes the
   fold-line writes accepted in cycles up to p - K, and no later ones.
#. A base line returned on ``pc_base`` includes every fold-line write accepted
   before the cycle in which its request was accepted on ``pc_breq``. No
   fold-line write of a line is accepted while a base request for that line is
   outstanding.

A page-cache controller that applies each fold-line write accepted in cycle a
to its copy in cycle a + K, with a host that takes the base from that copy when
it presents a line, keeps rule 1. Because a presented line is held until it is
accepted, its base can be older than the fold writes of the cycles in which it
waits. The block handles such a line itself (see Outcomes where requests meet).

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome at the ports
   * - Requests to one line
     - Take effect in the order in which their beat 0 was accepted, as in
       Line values. Their responses may come in any order.
   * - Lines that share an index word or a page
     - Independent. Each line follows its own order.
   * - A request to a line while an older store to that line is in flight,
       with another request issued between them
     - Waits in its slice until the store has written its index, up to about
       8 cycles.
   * - A run of stores to one line or one page
     - Correct, but each store appends a record, so the page folds after a
       few stores. Stores to a line in its fold window wait for its token,
       so no full rate is given for such runs.
   * - Store in a line's fold window (after the fold read its record, before
       the fold line's retire token reached the slice)
     - Waits at its slice until the token, then refetches the base on
       ``pc_breq`` (``REFETCHES_s`` counts one). Its value is applied to the
       folded line. Requests to other lines pass it while it waits.
   * - Read in a line's fold window
     - Returns the line's value. It refetches only if it still waits in its
       slice's input buffer when the token arrives. Whether it still waits
       there, and so whether it refetches and counts in ``REFETCHES_s``, is
       free.
   * - Stale line (accepted with a base older than a fold write of that line,
       which the retire token overtook)
     - The slice refetches the base on ``pc_breq`` and counts the refetch. A
       further fold write of the line that retires while the line waits
       causes one more refetch. The result is the same as for a current
       base.
   * - Store to a page with fewer than three free words
     - Waits in its slice until there is room for its record, as described
       under Registers. Requests to other lines pass it. A request to its line,
       or a second line that has to wait in the same slice at the same time,
       waits behind it, and once the slice's line slots are full
       ``host_req_ready`` stays low for beat 0 of any line until the fold
       ends. Folds start at a threshold of 5 by default, which makes this
       rare.
   * - Fold lines of several slices on ``pc_fold``
     - Line-atomic round robin between slices. The order between slices and
       the order of one slice's fold lines are free.
   * - Base requests of several slices on ``pc_breq``
     - Order between slices is free.
   * - Responses from several slices
     - Line-atomic round robin. The order between slices is free.
   * - Write of ``FOLD_THRESHOLD`` while pages fill
     - Fold decisions use the old or the new value for a few cycles around the
       write. The order is free.
   * - Counter read while events occur
     - A read or store whose last response beat was taken on ``host_rsp`` at
       or before the edge that takes ``axil_araddr`` is counted, and one whose
       beat 0 is accepted after that edge is not. For other reads and stores,
       and for folds and refetches, the cycle is free. Counters are exact once
       traffic has drained.

The distributor marks a line stale when a retire token is stamped in cycle
a + K while the line is presented, was presented before a + K and had not had
beat 0 accepted before a + K. A line waiting in a slice's input buffer is
marked stale when a token for its line arrives. Either way the outcome is the
one in the table.

Registers
=========

Byte addresses, 32-bit registers, in the ``ctl_clk`` domain. Address bits
[1:0] are ignored.

================ ================ ====== ====== ==================================
Address          Name             Access Reset  Meaning
================ ================ ====== ====== ==================================
0x000            FOLD_THRESHOLD   RW     5      bits [3:0], fold trigger in words
0x100 + 0x10*s   STORES_s         RO     0      stores completed by slice s
0x104 + 0x10*s   READS_s          RO     0      reads completed by slice s
0x108 + 0x10*s   FOLDS_s          RO     0      page folds completed by slice s
0x10C + 0x10*s   REFETCHES_s      RO     0      base refetches sent by slice s
================ ================ ====== ====== ==================================

The slice index s runs from 0 to 7. ``FOLD_THRESHOLD`` is decoded from
``addr[11:2]`` equal to 0 and the counters from ``araddr[11:7]`` equal to 2,
with ``araddr[6:2]`` selecting the counter. Every other address reads 0, and
writes to it or to a counter are ignored. A write to ``FOLD_THRESHOLD`` takes
effect only when ``wstrb[0]`` is set, and stores ``wdata[3:0]`` as written, so
it reads back the raw value (15 reads 15) with bits [31:4] at 0.

Each page has eight words of record space. A store whose new difference has n
nonzero bytes appends a record of one word (n up to 24), two words (up to 56)
or three words, also when the line already has a record, and a store whose
difference is all zero appends nothing. A fold releases, when it ends, the
words of the records appended before it started. The committed free words of a
page are eight less the words appended and not yet released. A page is queued
for a fold whenever its committed free words are below ``FOLD_THRESHOLD``,
where values below 3 act as 3 and values above 8 as 8. A store waits while its
page lacks three free words, counting the space reserved by the stores in
flight to it. Once it waits, it needs only the words of its length bound: its
enabled bytes plus the bytes that the line's record held (24 for a one-word
record, 56 for two words, 64 for three).

The counters are 32 bits wide and wrap. They count in the ``clk`` domain. A
read or store counts after the last beat of its response leaves its slice, a
fold after the page's fold has ended and a refetch after its base request has
left the slice (the exact cycles are in Canopus-SPU specification, section
Credits and statistics). The core reset clears the counters, and the control
reset leaves them.

The slave accepts one read and one write at a time. The address and data of a
write may arrive in either order or together. The write takes effect at the
``ctl_clk`` edge at which the second of them is taken, and ``axil_bvalid`` is
high after that edge. ``axil_awready`` and ``axil_wready`` are low while a
write or its response is pending. A read samples its value at the edge that
takes ``axil_araddr``, and ``axil_rdata`` holds it with ``axil_rvalid`` until
``axil_rready``. ``axil_arready`` is low while a read response is pending. All
responses are OKAY. The order between a read and a write in progress at the
same time is free.

Resets
======

Each reset is asserted low for at least 8 rising edges of ``clk`` with ``clk``
running, and may change in any cycle. Let e0 be the first edge at which the
reset input is sampled low. Two synchronizer registers and two more registers
make the internal reset of the domain high after edge e0 + 3, and the readies
and valids of the domain's ports are gated by it. No transfer happens on those
ports at edge e0 + 4 or later until the reset ends, and a transfer at edges e0
to e0 + 3 is abandoned with the rest. The top's bus stages drain within three
cycles, which the minimum length covers.

Let r0 be the first edge at which ``rst_n`` is sampled high again. The core
reset falls after edge r0 + 3, the slices clear their index in 256 cycles, and
``host_req_ready`` is first high in cycle r0 + 263. The control reset clears
``axil_bvalid`` and ``axil_rvalid`` at the first ``ctl_clk`` edge inside it.
After ``ctl_rst_n`` is released the control domain stays in reset until four
``ctl_clk`` edges have passed after the synchronized release.

The AXI4-Lite port's readies and valids are registers on ``ctl_clk``. They
close at the first ``ctl_clk`` edge after the synchronized control reset,
which is edge e0 + 4 or e0 + 5 depending on the divider's phase, so no
transfer happens on that port at edge e0 + 5 or later until the reset ends.
A core reset released in the same cycles can delay that edge, and the bound,
by one cycle.

``ctl_clk`` runs through every reset. In the last cycle of either synchronized
reset the divider is held low, which sets its phase and stretches at most one
``ctl_clk`` period to three or four ``clk`` cycles. No period is shorter than
two ``clk`` cycles. After a control reset released alone, the first
``ctl_clk`` edge is edge r0 + 4 and the AXI4-Lite readies are high after edge
r0 + 12. A four-state simulation from power-up cannot know the phase until the
first reset is released, and its testbench checks ``ctl_clk_out`` from edge
r0 + 5 of that release.

Shift mode loads every register of both domains, including the AXI4-Lite
slave and ``FOLD_THRESHOLD``. A return from shift to func must therefore be
followed by both resets.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - Reset
     - Effect
     - Transfers in progress
     - First access after
   * - ``rst_n`` alone
     - The core domain resets. Records are discarded, the slices clear their
       index (256 cycles) and the counters clear. ``FOLD_THRESHOLD`` and the
       AXI4-Lite port keep working, and the slices fold by
       ``FOLD_THRESHOLD`` from the end of the reset.
     - Abandoned on the host and page-cache ports by both sides. A line cut
       after beat 0 is dropped, accepted requests get no response and a base
       line arriving afterwards for an old request is dropped.
     - A host beat 0 presented in the first cycle after the reset is held
       until ``host_req_ready`` is first high, in cycle r0 + 263.
       ``pc_base_ready`` is high from the end of the reset.
   * - ``ctl_rst_n`` alone
     - The register file and the AXI4-Lite slave reset, ``FOLD_THRESHOLD``
       returns to 5 and the slices use 5. The core keeps running, and the
       counters keep their values.
     - AXI4-Lite transfers are abandoned and get no response. A write in
       progress is lost, and ``FOLD_THRESHOLD`` reads 5 afterwards.
     - A transfer started in the first ``ctl_clk`` cycle after the reset is
       held until the slave leaves reset, four ``ctl_clk`` edges or more
       after the reset began, and then completes normally.
   * - Both
     - Everything resets. The divider keeps running, and its phase is set
       when each reset is released.
     - All abandoned, as above.
     - As for each reset alone. The control domain stays in reset until
       ``ctl_clk`` has given it four edges after its release. Both resets
       also follow every return from shift.

No port accepts a transfer while the logic behind it is in reset. During a core
reset ``host_req_ready``, ``pc_base_ready``, ``host_rsp_valid``,
``pc_breq_valid`` and ``pc_fold_valid`` are low, and during a control reset
``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and
``axil_rvalid`` are low. After any core reset the next host beat is a beat 0.
A counter read that overlaps a core reset returns the old value or 0.

Pipeline depths
===============

These depths are fixed, and a testbench can rely on them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Depth
     - Definition
   * - L_req = 3
     - A beat accepted at the host port at edge t is in the slice's input
       register at edge t + 3. Retire tokens take the same stages.
   * - L_rsp = 3
     - A response beat valid at the slice output after edge F is valid on
       ``host_rsp_*`` after edge F + 3, when no other response contends and
       ``host_rsp_ready`` is high.
   * - Slice read latency
     - From the edge that registers a read's beat 0 in the slice to the edge
       after which its first response beat is valid at the slice output.
       7 in the RTL, required at most 9, for a line with no record or a
       record of any length, beats back to back and no contention. The
       second beat follows one cycle later.
   * - Latency at the host port
     - The slice read latency equals the edge at which ``host_rsp_valid``
       first shows the read's first response beat, less the edge that
       accepted the read's beat 0, less 6. 13 at the host port, at most
       15.
   * - K = 3
     - A fold-line write accepted in cycle a is ordered before host lines
       whose beat 0 is accepted in cycle a + K or later.

The testbench prints ``FIGURE read_latency_cycles N``, the worst slice read
latency over all eight slices, and ``FIGURE host_lines_per_kcycle N``, the
lines accepted at the host port per 1,000 cycles in the steady-state window of
the workload (reads and stores half and half over all slices' pages, with
slices folding). The targets are at most 9 and at least 500, the second
with every base line returned on ``pc_base`` within 10 cycles of its request
on ``pc_breq``.

Slice ports
===========

``spu_slice`` is hardened once and placed eight times. All its ports are on
the spine-facing edge and synchronous to ``clk``, and its outputs come from
registers. Addresses inside the slice are ``{slot[4:0], line[5:0]}``.

====================== === ===== ============================================
Port                   Dir Width Meaning
====================== === ===== ============================================
``clk``                in  1     core clock
``rst``                in  1     synchronous reset, active high, registered
``scan_en``            in  1     scan enable
``test_mode``          in  1     test mode
``scan_in``            in  4     slice scan chains
``scan_out``           out 4     slice scan chains, tied 0 in the RTL
``req_valid``          in  1     request beat valid
``req_op``             in  1     0 read, 1 store
``req_slot``           in  5     page slot
``req_line``           in  6     line
``req_tag``            in  12    tag
``req_last``           in  1     1 on beat 1
``req_stale``          in  1     line marked stale by the distributor
``req_data``           in  256   store data
``req_be``             in  32    store byte enables
``req_base``           in  256   base half
``req_credit``         out 1     one pulse for each line slot freed
``tok_valid``          in  1     retire token
``tok_slot``           in  5     token page slot
``tok_line``           in  6     token line
``rsp_valid``          out 1     response beat valid
``rsp_ready``          in  1     response beat taken
``rsp_op``             out 1     op
``rsp_tag``            out 12    tag
``rsp_last``           out 1     last beat
``rsp_data``           out 256   read data, 0 for a store
``breq_valid``         out 1     base request valid
``breq_ready``         in  1     base request taken
``breq_slot``          out 5     page slot
``breq_line``          out 6     line
``base_valid``         in  1     base beat valid
``base_last``          in  1     1 on beat 1
``base_data``          in  256   base half
``fold_valid``         out 1     fold beat valid
``fold_ready``         in  1     fold beat taken
``fold_slot``          out 5     page slot
``fold_line``          out 6     line
``fold_last``          out 1     1 on beat 1
``fold_data``          out 256   merged line half
``cfg_fold_threshold`` in  4     fold threshold from the register file
``stat_store``         out 1     store completed (pulse)
``stat_read``          out 1     read completed (pulse)
``stat_fold``          out 1     page fold completed (pulse)
``stat_refetch``       out 1     refetch sent (pulse)
====================== === ===== ============================================

The slice has 1,417 signal pins. It has no ready on its request or base-line
inputs.

* ``rst`` is registered at the slice pin, so the slice's units enter and
  leave reset one cycle after ``rst``, and its outputs are at their reset
  values from the second edge that samples ``rst`` high. The index clear
  takes ``rst`` itself, so the credits after a reset keep their cycles.
* Request beats arrive only while the top holds a credit for the slice. The
  input buffer holds five lines, and the slice gives five credits after its
  index clear. The credit and statistics pulses are defined
  in Canopus-SPU specification, section Credits and statistics.
* The slice accepts a gap between beat 0 and beat 1 of a line and issues a
  line only when both beats have arrived. The top sets ``req_stale`` alike on
  both beats.
* ``cfg_fold_threshold`` is the raw register value. The slice captures it in
  its own register, which resets to 5, and treats values below 3 as 3 and
  above 8 as 8.
* Retire tokens never stall and reach the slice through the same stages as
  request beats. The slice registers a token and applies it one edge later,
  so a line whose beat 0 arrives in the token's cycle is ordered after the
  token.
* ``base_*`` lines answer the slice's ``breq`` requests in order. The slice
  reserves room before it requests, and a line for no outstanding request is
  dropped.
* The slice's read latency is defined under Pipeline depths.
