=====================================================
22 Mends of the RTL after r7n, and their layout r10
=====================================================

1 Mends and their bench cases
=============================

Each mend below has a bench case, written from the rule in the interface
specification, that failed on the RTL of commit ``85de884`` and passes on
commit ``05825bc``. The cases form the runs ``+test=services``,
``+test=sweep`` and ``+test=reads``, which ``make check-runs`` builds and runs in CI, since
the sign-off takes at most twelve bench runs. The figures come from Verilator builds of ``tdf_tb`` as
``scripts/check_misses.sh`` builds it, at ``+period_ns=1.12``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - On ``85de884``
     - On ``05825bc``
   * - ``services.waiting_loads``
     - queue 20 gave two status events for its one service in each of four
       rounds, the first before its packet left lane 1
     - one event for each service
   * - ``services.limit_hints``
     - ``qstat_ready_pkt`` 0 at 18 of 24 ends of service stopped by the
       limit with further packets visible
     - 1 at all 24
   * - ``sweep.rare_picks``
     - queues picked every 1,500 and 3,000 cycles with the pool below 17
       and 18 free blocks sent nothing in four picks
     - both packets sent within four picks
   * - ``sweep.holder_refetch``
     - the reserve holder was read again 104 times in 20,000 cycles with no
       pick, at most 84 blocks free
     - no read
   * - ``reads.held_heads``
     - with one queue's first read held, queue 520 was not read in 5,000
       cycles (``READS_ACTIVE`` 32; at 64 reads in flight, 64 with two
       held queues)
     - queue 520 sends its four packets
   * - ``reads.round_trip`` at 64 reads in flight (``make check-reads-64``)
     - 803 and 790 descriptors per 1,000 cycles on the two lanes
     - 999 and 1,000
   * - ``make check-pool-latency`` (whole design)
     - 6 cycles from P0 to ``laneN_desc`` on every bank
     - 5 on every bank, at most 6 behind a bank conflict
   * - ``services.rotating_refills``
     - passes (packet starts at most 24 and 20 cycles apart); the 28- and
       29-cycle gaps of the case were not reproduced in the bench
     - passes

The mends are: a hand-back release is marked and makes no status event
(``rtl/chainer.sv``, ``rtl/context_pipe.sv``); the end-of-service hint also
reads the trusted end-of-packet flags of the link words walked behind the
front block; the sweep spares the escape reserve holder, and the holder's
scan takes its pick requests alone (``rtl/fetch_scheduler.sv``); a completed
read that is neither head nor tail of its queue's chain leaves the tracker at
once (``rtl/read_tracker.sv``); the owned limit is 8 x ``READS_IN_FLIGHT`` +
256 (512 at 32, 768 at 64); a chainer walk refused four cycles in a row goes
ahead of every requester but the pop and pending write-backs
(``rtl/link_store.sv``); the reorder slots of ``rtl/pool_store.sv`` are gone
and the chainer's lane output register is P5.

Figures of other runs on ``05825bc``: ``test=workload`` 1,624 descriptors per
1,000 cycles (1,642 on ``85de884``), ``make check-misses`` 533 and 533 on the
short picks (526 and 527). ``test=queues`` fails at seed 1: merged
1-descriptor picks reach 355 and 335 packets per 1,000 cycles on the two
lanes against 340. Over seeds 1 to 6 lane 1 gives 335 to 363 on
``05825bc``, and with the read tracker of ``85de884`` seed 3 gave 339 and
337, so the miss is older than the tracker change. A trace of seed 1 shows
the cause of review finding V4: a read completion of the picked queue
waited 89 cycles at the head of the context pipe's misc FIFO, and its fetch
71 cycles, while the lane's op FIFO always held an op of that queue, and the
lane ran out of visible descriptors. The mend of commit ``7507f25`` lets a
misc op that lane heads of its queue have held four cycles in a row go
ahead of them, holding a lane head only in the cycle the op passes; an
earlier form that held the lane from the fourth cycle on hung four bench
runs. With it ``test=queues`` gives 421 to 436 packets per 1,000 cycles per
lane at seeds 1 to 6, and ``make check-misses`` 535 and 532. ``test=workload``
gives 1,607 with it. Run ``r10`` below does not have this mend.

2 Link RAM views at placement
=============================

The link RAMs were timed with the kit's typical view derated by 10%, in
place of the 5% OCV. They are now timed with SS, TT and FF views that
``tools/gen_fakeram.py`` writes with the corner figures of the project's
256x128 RAM (262, 218 and 185 ps clock to output), with the 5% OCV on top.
Synthesis and placement of the RTL of ``85de884`` at four threads, ``make
timing`` (SS, placement wires, ideal clocks):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - New views (``q2``)
     - Old derate (``q2o``)
     - ``q2o``'s placement, new views
   * - Link RAM clock to output
     - 275.1 ps
     - 239.8 ps
     - 275.1 ps
   * - Worst path from a link RAM output
     - +69.8 ps
     - +60.9 ps
     - +26.9 ps
   * - Free-list pop loop
     - +93.7 ps
     - +155.4 ps
     - +112.0 ps
   * - Design WNS, TNS
     - -27.6 ps, -61.1 ps
     - -28.8 ps, -834.3 ps
     - -28.8 ps, -834.3 ps

On the same placement the link RAMs' paths lose 34 ps at their outputs and
10 ps at their inputs, and every one keeps at least +26.9 ps. The design's
worst path passes no RAM.

Placement of commit ``9300fea`` (the mends of the chainer, sweep and pool
read, without the tracker and link bank changes), run ``q1``: WNS -14.6 ps
(``m_axi_rvalid`` to ``u_read_tracker/m_axi_rready``), TNS -21.6 ps, hold
+9.4 ps. Placement of commit ``131b0f4`` (every mend, V4 included), run
``q3``: WNS -10.9 ps (``u_fetch_scheduler/reserve_holder[9]`` to
``u_context_pipe/error_slots[0][5]``, the path that was second in ``q1``),
TNS -163.9 ps, hold +9.3 ps. No path through the V4 terms of the context
pipe's lane issue is among the worst.

3 Run r10
=========

A clean clone of commit ``05825bc``, ``build/`` linked to an empty folder,
``make finish THREADS=12``, started at 17:59 UTC. Bench simulations at
three threads ran beside it.

================== ========== ================================================
Stage              Elapsed    Result
================== ========== ================================================
synthesis          3.9 min    128,483 cells
global placement   6.8 min    density 0.50
detailed placement 1.6 min
clock tree         18.1 min   setup repaired to +0.61 ps, 665 hold buffers
global routing     31.5 min   no overflow, 22.85%; setup repaired to
                              +0.054 ps; hold -0.785 ps at
                              ``u_fill_unit/g_leg[1].beat[499]/SI`` (RSZ-0064)
detailed routing   101.0 min  41,143 violations at 10% of the first pass,
                              4,113 after it, 2,786, then 7 and none after
                              the sixth; 1,489,647 um of wire; peak 44.9 GB
final report, GDS  8.5 min    473,505 instances with fill, 24 macros
================== ========== ================================================

Simulation builds beside the routing were paused whenever less than 3 GB
of memory was free, since the router's peak came within 2.7 GB of the
machine's 47 GB.

Hold repair at global routing stood for 950 iterations at -20.6 ps on
``u_chainer1/g_entry[0].loaded[40]/SI`` before it moved on, and left one
endpoint at -0.785 ps. The closing repair's delay-cell step
(``flow/eco_hold.tcl``) is meant for such leftovers. The clock edits of the
closing repair (``tdf_clock_edits`` in ``flow/eco_lib.tcl``) name sinks of
``r7``'s tree, which this tree does not share, so they must be derived
again from this run's clock slew and port skew before ``make eco-close``
runs on it.

``doc/images/tdf_r10_routed.png`` is the final report's routing view of
``r10`` (``final_routing.webp.png``), scaled to 550 pixels with ImageMagick
(``convert -resize 550x550 -colors 256``). The pool's read wires on M5 to
M7 cross the south leg and the inner corner as in ``r7n``.

4 Sign-off timing of r10 before repair
======================================

``signoff run signoff/tdf.toml -D variant=base --only timing -j 8`` on the
final database of ``r10``, before any closing repair, gave (its lines):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 728 s
   FAIL  slack        33 of 36 items passed, 731 s
     fail setup/func/SS: -0.03205 ns (at least 0), u_fetch_scheduler/fetch_state[0]$_SDFFE_PP0P_/QN
          to u_fetch_scheduler/fetch_rest$_DFFE_PP_/D; 43 of 53118 endpoints miss, by 0.5544 ns in all
     fail hold/func/FF: -0.006045 ns (at least 0), u_doorbell_intake/slots[4][3]$_DFFE_PP_/QN
          to u_context_pipe/g_entry[4].head[4]$_DFFE_PP_/SI; 23 of 52877 endpoints miss
   FAIL  electrical   7 of 13 items passed, 726 s
     fail slew/func/SS: 15 pins over; worst u_fetch_scheduler/_43504_/A2 0.3262 ns (at most 0.32)
   PASS  corners      11 of 11 items passed, 731 s

The setup misses lie in the fetch scheduler and at the address of pool banks
6 and 7. No link RAM path is among the worst at SS, so the corner views
cost no endpoint here. These are the misses that the closing repair is for
(port buffers, slew, setup and hold in one session, then Vt swaps and the
delay-cell step). The clocks group had not reported when the session ended.

5 Not run
=========

The closing repair, the views, the rest of the sign-off and the project's
checks on the final database of ``r10`` were not run, and ``r10`` lacks the
V4 mend, so it is not the layout of the RTL that this record ends with.
