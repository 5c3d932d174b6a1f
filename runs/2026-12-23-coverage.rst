Coverage of the RTL by the bench
================================

The sign-off coverage check builds the bench with line and branch coverage and
runs every plusargs entry of the design file. It stops before it counts
anything when a run fails, so with the workload run still failing on its
throughput figure (a listed miss) it reports no figure at either level::

    ERROR coverage     1 of 2 items passed, 89 s
            error run: run test=workload of spu_tb does not pass: BENCH FAIL,
            after: ERROR cycle 8555: host throughput 491 lines per 1000 cycles,
            below 500

The figures below were therefore taken with a copy of each configuration, kept
in the build folder and not committed, whose design file lists the ten other
runs. The workload run's own coverage data, which the failing check leaves
beside its log, reaches none of the points that the ten runs miss, so the
figures of all eleven runs are the same.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
     - Bar
   * - ``spu_top``
     - 99.59% (978 of 982)
     - 99.28% (416 of 419)
     - 90%
   * - ``spu_slice`` (as ``u_slice0``)
     - 99.44% (715 of 719)
     - 99.38% (318 of 320)
     - 90%

Both levels are far above the bar on the bench as it stands, so the bench and
its run list were not changed. The eleven runs take 9.6 s of simulation at the
top and 8.2 s at the slice, against 40 s.

Points not reached
------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Why no run reaches it
   * - ``fold_sequencer.sv:365``, the ``default`` arm of the fold state
       machine
     - Every one of the eleven named states has its own arm, and the state
       register only ever takes a named value after reset. The five spare
       codes can occur only as a power-up value before the first reset, and
       the RTL runs start from zero.
   * - ``merge_stage.sv:80``, the ``else`` arm (a beat arrives for the open
       line while another line is parked, and it is not the last beat)
     - A line is parked behind a first beat that is not a last beat, so the
       open line is a read response. Response lines have at most two beats
       at every merge level, so the next beat of the open line is always its
       last.
   * - ``slice_port.sv:343``, a retire token for the head line while its
       refetch is outstanding
     - A refetch is sent only when the line is outside a fold window, or in
       the cycle in which the token that closes the window is applied. A new
       fold window for the line opens with a record read, and the fold's base
       request then queues behind the refetch, which has priority. A slice's
       base lines return in request order, so the refetch completes before
       any new fold line of that line can be written, and its token always
       finds the refetch done.

The first two are unreachable by construction. The third is the re-arm of an
outstanding refetch that the ordering rules require (section
Retire tokens, third rule), and the slice's base-request order keeps it from
ever being needed. All three are candidates for coverage exclusions. With
them added to the copied configurations (the ``merge_stage`` one at the top
only, since the slice has no merge stage and an exclusion must match), each
matches two points and both levels reach 100% of lines and branches
(972 and 413 points at the top, 714 and 316 at the slice).

Not checked: the coverage figure of the full run list through the sign-off
command itself, which stays unreported until the workload run passes.
