Return and fold multiplexer stages, 2026-12-26
==============================================

The top built on the signed-off slice's views missed setup at SS after
global routing by 73.8 ps at 1,067 endpoints (commit e30d310). Most of the
misses sat in the merge stages of ``return_mux`` and ``fold_mux``. Late
inputs reached wide logic there. The host port's ``host_rsp_ready`` held
534 data registers of ``u_host`` through their hold multiplexers
(``LATE_READY``), and a slice's ``rsp_valid``, which leaves the slice about
690 ps after its clock edge at SS, chose the data of the pair stages'
output and skid registers and fed their clock-gate enables. In
``grant_merge_stage`` a slice's ``fold_valid`` reached the enable of
``u_fold_pair3.u_out_gate`` through an AOI22 and an inverter, and that
gate's clock arrives ahead of its registers' and needs 72 ps of setup.

Design
------

``merge_stage`` now holds up to two beats in two entries. A registered head
points at the entry on the output, and the output is that entry through a
2:1 multiplexer. A beat is written into an entry that the registered state
shows free, with the entry's data select taken from a registered write
mask (with both inputs granted, entry 0 takes input 0 and entry 1 takes
input 1). ``in_valid`` therefore only enables the write, through one and-or
gate in front of the entry's clock gate, and ``out_ready`` only moves the
head and the valid bits. The next state is worked out for ``out_ready`` low
and for ``out_ready`` high, and ``out_ready`` picks one of the two at the
last gate in front of the control registers. Each group of 16 output bits
has a registered copy of the head as its select (``(* keep *)``), so the
output needs no buffer tree behind one head register. ``out_valid`` keeps a
register of its own, so the port valid of ``u_host`` is still a register,
and ``u_host`` still resets on ``rst | rst_next``. ``LATE_READY`` is gone,
since no stage takes its ready on a data pin any more.

Grant order, line atomicity, parking and throughput are unchanged. A
parked entry is the entry behind the head. The open line's beats pass
through the head entry, and the head does not move onto the parked entry
until the open line's last beat has left.

``grant_merge_stage`` with two entries is built the same way (``u_fold_half*``
and ``u_fold_port``). With one entry (the fold and base-request pairs,
halves and the base-request port) the entry's clock gate opens in every
cycle in which an input is granted, whether or not the input is valid, so a
slice's ``fold_valid`` no longer reaches any gate enable. Only an empty
stage is granted, so the entry holds nothing when it is written with an
idle input.

Trials
------

Four versions were placed at the top (``make top-timing``, slow corner,
placement parasitics, ideal clocks). Each was placed once, so part of the
spread between them is placement noise.

.. list-table::
   :header-rows: 1

   * - Version
     - Cells after synthesis
     - Setup SS at placement
     - Worst endpoints
   * - one head register, registered write masks (e4fd21b)
     - 34,071
     - -81.4 ps (248 endpoints)
     - ``host_rsp_data`` from ``u_host.head`` (fanout 269), then
       ``host_rsp_ready`` into ``u_host.write_mask`` (-61.7 ps)
   * - ``out_ready`` picked last, write masks decoded from the grant and a
       target register, 17 head copies
     - 39,929
     - no miss
     - none
   * - as above with registered write masks and the head copies in both
       polarities (34 registers a stage)
     - 31,970
     - -230.1 ps (519 endpoints)
     - head copies reached from the core reset and the slices' valids
   * - registered write masks, 17 head copies (95900ac)
     - 34,652
     - -1.1 ps (1 endpoint)
     - ``host_rsp_data[142]`` from ``u_host.head_copy[8]``

The decoded write masks cost about 5,300 cells, because synthesis folded
the decode into every data bit. The second polarity of the head copies
doubled the fanout of the late head logic. The last version was kept.

Results
-------

The kept version was taken through the tree step (``make top-grt`` with
``NUM_CORES=2``). Read at SS on ``4_cts.odb`` with placement parasitics and
propagated clocks, setup missed by 80.7 ps at 90 endpoints, every one of
them in ``u_page_distributor`` (``req_last`` at -80.7 ps, ``req_data`` at
-31.3 ps), and no endpoint of ``return_mux`` or ``fold_mux`` missed. The
enable of ``u_pair3.g_entry[0].u_gate`` was met by 8.3 ps, with
``u_slice7/rsp_valid`` at 673.9 ps after the slice's clock pin, a buffer,
an AOI22 and an inverter, and 78.8 ps of setup at the gate. The enable of
``u_fold_pair3.g_single.u_gate`` now starts at ``in_ready[0]`` and was met
by 383.5 ps.

Global routing of the kept version did not finish. ``make top-grt`` stopped
after 30 extra iterations with ``GRT-0116`` (overflow 618, of it 445 on M7
and 147 on M6, in the channels where the slices' response and fold-line
buses cross, ``slice_rsp_data`` at y = 162 um). A second run of the
``grt`` step with ``-allow_congestion`` and 20 iterations (overflow 635)
stopped at the step's incremental route after power recovery, which does
not allow congestion, so no global-route database was written. A scratch
session that allowed congestion in every route (10 iterations) turned to
dropping the non-default rules of clock nets one at a time
(``GRT-0273``, the entry clocks of ``u_half0``, ``u_half1`` and
``u_pair3`` first) and was stopped after 28 min. Setup at SS after global
routing was therefore not read. The design of e30d310 needed 23 extra
iterations to route, so the margin was already small.

.. list-table:: Path classes of e30d310 after global routing, and this
   version after the tree step, SS
   :header-rows: 1

   * - Path class
     - e30d310, global routes
     - this version, tree step
   * - ``host_rsp_ready`` into ``u_host`` data registers
     - -45.5 ps (268 + 266 endpoints)
     - gone, ``host_rsp_ready`` reaches control registers only
   * - slices' ``rsp_valid`` into pair data registers
     - -35.6 ps (166 + 132)
     - gone, data selects are registers
   * - slices' ``rsp_valid`` into pair gate enables
     - -14.5 ps
     - +8.3 ps
   * - ``u_pair3.out_valid`` into ``u_half1`` data
     - -19.2 ps
     - gone
   * - ``u_slice7/fold_valid`` into ``u_fold_pair3`` gate enable
     - -73.8 ps
     - gone, enable from ``in_ready``, +383.5 ps
   * - ``pc_fold_ready`` into ``u_fold_port`` gate enable
     - -12 ps
     - gone, ``pc_fold_ready`` reaches control registers only
   * - ``u_fold_half1.in_ready`` into ``u_fold_half1`` data
     - -18 ps
     - gone, data selects are registered write masks
   * - worst endpoint
     - -73.8 ps (1,067 endpoints)
     - -80.7 ps at ``u_page_distributor.req_last`` (90 endpoints)

Power
-----

Every merge stage and two-entry grant stage now clocks one entry for each
beat it takes, and nothing when a beat moves forward. The one-entry stages
clock their entry in every granted cycle. A scratch bench build that
counted gate enables in the ``workload`` run (8,696 cycles) found each fold
pair granted in 88% of cycles and taking a beat in 8.7%, so the four fold
pairs clock about 865 more register clock pins per cycle than before. With
the library's clock-pin figures for DFFHQNx1 at TT (0.93 fJ internal, 0.49
fF) this is an estimated 1.1 to 1.6 mW, tree wires included. It was not
measured by a power run. The base-request stages are 14 bits wide and add
about 86 clock pins per cycle.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``verilator --lint-only`` of ``spu_top`` with ``RTL_FILES`` and the
       simulation models of the ICG and SRAM
     - no warning from the changed files; the warning on
       ``u_control_regs.count`` (MULTIDRIVEN) is also there on e30d310
   * - ``make bench``
     - 11 of 11 runs pass
   * - ``make unit``
     - 4 of 4 benches pass
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - PASS at every check; bench 15 of 15, coverage 5 of 5
   * - mutants in the changed files
     - 12 drawn, 11 caught
   * - coverage of the changed files
     - no uncovered point
   * - scratch comparison of the old and new stages on random traffic
     - no difference at the ports (``in_ready``, ``out_valid``, and
       ``out_last`` and ``out_data`` while valid) in 54 runs of 200,000
       cycles on the final RTL

The surviving mutant is number 106: ``rtl/merge_stage.sv:83``, ``arrive``
inverted in ``arrive & in_last[current]``, in the logic of
``u_return_mux.u_pair3.current_next``. It unparks a parked line when the
open line's input shows ``last`` without a beat. The bench does not park a
line in ``u_pair3`` with the open slice's ``rsp_last`` high and its
``rsp_valid`` low. The exclusion on ``merge_stage`` was removed, because
the branch it named is now reached. The comparison bench was a scratch file
and is not committed.

Open
----

Setup at SS after global routing is not read, because the global route
did not finish (see Results). The worst endpoints at the tree step are
the host request inputs of ``u_page_distributor``, which this change does
not touch, and the tree-step figures are estimates from placement.
The comment in ``flow/spu_top/config.mk`` that says the host response stage
takes ``host_rsp_ready`` on its data pins no longer holds, and the table
line for ``merge_stage`` in ``doc/spec.rst`` still names a skid entry for
each input.

Mutant 106
----------

Mutant 106 inverts ``arrive`` in the release condition of
``u_return_mux.u_pair3`` (``rtl/merge_stage.sv:83``). A parked line is then
released in a cycle in which the open line's input shows ``last`` and no
beat is taken, instead of in the cycle that takes the open line's last
beat. In the top this happens in the cycle after every park. Both entries
are full then, no input is granted, and the open slice holds its beat 1
with ``rsp_last`` set. The stage turns to the parked slice a beat early and
writes that slice's beat 1 into the head entry, which the open line's beat
0 has just left. The host port shows the open line's beat 0, the parked
line's beat 1 and beat 0, and then the open line's beat 1. A correct return
path delivers the open line whole and the parked line after it, because
the beats of one line are never interleaved at the host port and a stage
acts only on beats that it takes.

The bench never parked a line in ``u_pair3``. A park needs both slices of
a pair to present a first beat to an empty stage in the same cycle. A
probe in a scratch copy of the RTL counted no park of ``u_pair3`` in any of
the twelve runs, and the other pair stages parked only in ``corners``,
``workload`` and ``reset_both``. A slice drives ``rsp_last`` high with
``rsp_valid`` low, but only between lines (62,847 cycles at the inputs of
``u_pair3`` over the twelve runs). ``slice_port.sv:1290`` loads
``response_last`` whenever the response gate is open and no beat is held,
so the edge that takes a line's last beat loads the store flag of the next
response slot. A read line has no gap, since beat 1 is produced in the
cycle after beat 0 and reaches the output register through the bypass in
``response_available`` (``slice_port.sv:1232``). The probe found no cycle
in any run with a pair-stage input inside a line and its valid low.

The ``latency`` run now ends with lines of both slices of a pair starting
in the same cycle. Each slice first takes one store of 57 to 64 changed
bytes on page slot 3, which leaves a three-word record and five free words,
so no fold starts. Then, for each slice and for runs of three and of four
reads, a run of reads of that slice's line is followed by one read of the
other slice's line. Reads of a line with a three-word record take three
delta read slots each and issue three cycles apart, while the host port
takes a line every two cycles. For each order, the last read of one of the
two runs leaves its slice in the same cycle as the other slice's read. The
probe counted two parks at every pair stage, one with each input opening,
and the bench's checks of beat order and data at the host port do the
rest. The bench case ``unpark_without_beat`` (``make -C tests/cases/bench``)
applies the inversion to every merge stage and expects the ``latency`` run
to fail. Without the new reads that run passes with the inversion.

In a scratch copy with the inversion in ``u_pair3`` alone, the ``latency``
run failed and the other eleven runs passed. Sign-off's mutant run gave the
same lines.

.. code-block:: text

   ERROR cycle 4575: read tag 3587 beat 1 expected, got tag 241 op 0 last 1
   ERROR cycle 4577: read tag 241 beat 1 expected, got tag 3587 op 0 last 1
   ERROR cycle 4669: read tag 2541 beat 1 expected, got tag 917 op 0 last 1
   ERROR cycle 4671: read tag 917 beat 1 expected, got tag 2541 op 0 last 1
   latency: 4895 cycles, 536 lines, 4 errors
   BENCH FAIL

.. list-table::
   :header-rows: 1

   * - Item
     - 3e9a72f
     - this change
   * - parks of ``u_pair3`` over the twelve runs
     - 0
     - 2 (``latency``)
   * - ``latency`` run
     - 4,089 cycles, 456 lines
     - 4,895 cycles, 536 lines
   * - mutant 106 in ``signoff run --only mutants``
     - survived
     - caught by ``latency``
   * - mutants caught (all, control)
     - 30 of 30, 16 of 20
     - 30 of 30, 17 of 20
   * - coverage of lines and branches
     - 99.832 %, 99.812 %
     - 99.832 %, 99.812 %
   * - wall time of the twelve runs in sign-off
     - 10.5 s
     - 10.3 s

``signoff run --only lock,design,bench,coverage,mutants`` passed every
check (bench 15 of 15, coverage 5 of 5) with the same draw as before. The
control survivors left are 90, 108 and 110, in ``fold_sequencer`` and
``slice_port``, which this change does not address.

A stage input that shows ``last`` with its valid low inside an open line is
still not driven by any bench, because no slice leaves a gap inside a line
and no unit bench of ``merge_stage`` exists. The new reads park a line only
while the slice issues reads of three-word records three cycles apart. A
change to that timing can stop the parks without failing any run, and only
the mutant check or a probe would show it.
