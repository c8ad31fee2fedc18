.. ----------------------------------------------------------------------------
.. 17_gatesim_queues.rst : test=queues on the r7w netlists
.. ----------------------------------------------------------------------------

===========================================================
Bench run test=queues on the netlists of run r7w
===========================================================

1 Failure
=========

``signoff run signoff/tdf.toml -D variant=r7w --only gatesim -j 2`` on
commit ``bdf621f`` passed 23 of 24 items. The failing item, from the
report::

    fail final/test=queues: fails from seed1, seed2, seed3, ones: BENCH FAIL 1 errors
    ERROR cycle 44320: merged 1-descriptor picks: 349 and 339 packets per 1000 cycles, expected 340 or more on each lane

The synthesized netlist gave 349 and 345 and the RTL 363 and 355, each the
same from every start. The flattened final netlists of ``r7e`` and ``r7w``
are the same file, byte for byte.

2 Cause
=======

The ports of the three builds were dumped 1.0 ns after every rising edge of
``clk`` by a module bound to ``tdf`` in a build of the bench outside the
repository. Valid and ready signals, and each payload while its valid is
high, agree in all three from reset to cycle 24,230. In that cycle
``lane0_ready``, which the bench drives, is high in the RTL and final runs
and low in the synthesized run, and from cycle 24,235 the RTL and final
runs differ as well. It is the first cycle in which the lane 0 sink draws a
random value (``queues.disable_mid_pick`` sets lane 0 to 10% ready), and
until then only the AXI slave drew. The design's outputs do not differ
before the bench's inputs do, so the clock tree, the ECO's delay cells,
the RAM models and the random start of the flops play no part.

Verilator 5.046 serves ``$urandom`` to all processes from one generator, as
its own notes on ``std::process`` state, and the order in which it runs the
processes of one edge follows from the whole design, so it changes between
the RTL and the two netlists. A copy of the bench that prints every draw
shows this on the synthesized and final netlists. The values come in the
same order in both builds, but the two lanes receive them the other way
round::

    synthesized   DRAW 27886 tdf_tb.u_lane0 56    DRAW 27886 tdf_tb.u_lane1 63
    final         DRAW 27886 tdf_tb.u_lane1 56    DRAW 27886 tdf_tb.u_lane0 63

The copy itself moved the figures (RTL and synthesized 352 and 334, final
356 and 354), because Verilator evaluated the ``&&`` operands that hold a
draw in full in one form of the code and in order in the other, so even the
number of draws depended on the bench's text.

3 Fix
=====

Commit ``5964d15`` gives every process that draws (AXI slave, each lane,
scheduler, host traffic and test) its own stream, a ``random_stream``
object seeded from ``+seed`` and a stream number. Each process draws a
fixed number of values per cycle or per read, outside of any condition. The
state is held in a class because Verilator 5.046 turned a module variable
that only an ``inout`` argument updated into a local, which restarted the
stream at every edge (lane 0 never became ready at 10%, and the first
attempt failed with "queue 30 never started on lane 0"). The RTL, the case
and its bar are unchanged.

4 Figures
=========

The table below gives the figure of ``queues.merged_picks`` (picks per
1,000 cycles on lanes 0 and 1, and the widest gap between packet starts in
cycles) before and after the fix. The netlist runs are those of
``signoff --only gatesim``, the same from all four starts.

============================= ============ =========== ======== ============ =========== ========
Build                         Before       Widest gap  Result   After        Widest gap  Result
============================= ============ =========== ======== ============ =========== ========
RTL                           363, 355     56, 96      pass     359, 348     84, 100     pass
Synthesized netlist (r7w)     349, 345     97, 96      pass     359, 348     84, 100     pass
Final netlist (r7w)           349, 339     93, 108     fail     359, 348     84, 100     pass
============================= ============ =========== ======== ============ =========== ========

After the fix the three port traces agree in every cycle of the run, and a
copy of the fixed bench that prints its draws gives a byte-identical trace.
``signoff --only gatesim`` on ``r7w`` now passes all 24 bench items and fails
only on the ``tdf:gatesim`` pending row, which is removed. ``signoff --only
bench`` passes 16 of 16 items. The workload figure moves from 1,648 to
1,642 descriptors per 1,000 cycles and ``misses.short_picks`` from 530 and
527 to 526 and 527, with the same design.

5 Margin of the case
====================

The fix makes the figure repeatable, not safe. Over ``+seed`` 1 to 40 on the
RTL the lower of the two lanes ranges from 332 to 370, and seeds 3, 4, 15,
28 and 35 fall below 340. The widest gaps run from 21 to 123 cycles. The
gap of lane 0 from cycle 42,622 to 42,706 on seed 1 is spent waiting for a
host read of queue 600 issued at 42,631, so the picked packets are not all
visible when their picks are served, which the rate of the interface
specification (section 16.1) assumes. Doorbells of both queues also wait
with ``db_ready`` low for up to 118 cycles in that window, which was not
analysed further. The number of such stalls in the 2,000-cycle window sets
the figure, so the case measures the fetch behaviour under merged picks as
much as the turnaround that the bar bounds. Seed 12 fails a different check
(``DISABLE with picks loaded: no pick of queue 32 on both ports after its
stop event``).

6 Not run
=========

Coverage, mutants and the other sign-off groups were not run on ``5964d15``.
``make check-misses`` fails as listed, and the gate-level runs of ``r7``
and ``r7e`` were not repeated.

With the new streams ``make check-review`` failed on case ``v2``: the status
event with work for queue 2 followed its doorbell by 99 cycles, and the case
judged it after a fixed 80 cycles (it passed before the fix, and with
``+verilator+seed`` 1 to 8 after it). The interface gives that event no bound
in cycles, so the case now waits for it after its 80 cycles for up to 3,000
more, as long as its drains wait, and prints the longest wait. ``make
check-review`` then passes every case, with 99 cycles as the longest wait,
and ``make check-review-bad`` was run on it again (section 7).

7 Review checks on the new streams
==================================

``make check-review-bad`` then failed on its ``flags_wait`` copy, which keeps
the flags engine off every link bank while any walk waits: case ``v5`` passed
it, since its longest flags wait came to 30 cycles against the probe's limit
of 32, in 4,000 and in 12,000 cycles of traffic alike. The case's twelve
filling queues now post packets of three to six descriptors, 96 at most,
as its four bank-0 queues do, in place of two to six and 48. The figures
after the change are below.

.. list-table:: Case v5 with the filling queues' longer packets
   :header-rows: 1

   * - Copy
     - Longest flags wait
     - Result
   * - Design as it is
     - 12 cycles
     - passes
   * - ``flags_wait``
     - 38 cycles
     - rejected (was passed at 30 cycles)

``make check-review`` passes every case and ``make check-review-bad`` rejects
every bad copy.
