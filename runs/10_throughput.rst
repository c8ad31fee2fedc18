.. ----------------------------------------------------------------------------
.. 10_throughput.rst : wait counts, the walk priority and misc stage X0
.. ----------------------------------------------------------------------------

======================================
Run 10: where the workload loses time
======================================

1 Measurement
=============

``make throughput-waits`` builds the testbench with probes bound into
``context_pipe``, both chainers, ``link_store`` and ``read_tracker``
(``tests/*_probe.sv``, bound by ``tests/throughput_bind.sv``). The probes
only read nets, and the signoff bench is built without them. Each cycle they
classify the op at the head of every context-pipe slot and the state of each
chainer, and they count the reasons a link bank refuses a walk and the
lifetime of every tracker entry. The workload is counted over the bench's own
window (5,000 cycles from 6,000 descriptors). ``tests/short_picks_tb.sv``
adds the short-pick case of review O5 with the bench's agents: eight queues,
four per port, each picked for one packet of 3 descriptors (40 rounds) or 4
descriptors (7 rounds), with every packet visible before the burst.

The baseline is commit ``12c6151`` (RTL of ``8e7f372``). Its workload table
gave the lines below::

    PROBE state of the head op                   lane 0         lane 1           misc
    PROBE passed lookup                          883  17.7%     858  17.2%      2047  40.9%
    PROBE X1 full, waiting for its bank word     0     0.0%     0     0.0%      1609  32.2%
    PROBE misc sources waiting at the misc FIFO: fetch 1138, doorbell 4089, completion 580, reclaim 63 cycles
    PROBE chainer 0: 1750 walks sent, 2655 cycles with a walk refused by the link store
    PROBE   chainer 0 service, step taken                      2084  41.7%
    PROBE   chainer 0 service, front block done, next not walked 2365  47.3%

2 Cause
=======

The misc slot was saturated. A misc op on an uncached queue waited in X1
for two cycles until its bank word came back, so the slot passed an op in
only 41% of the cycles and the doorbell port was held off in 82% of them.
A fetch held X3 for 2.05 cycles, which cost the slot little.

The lanes were held up elsewhere, however. Each chainer spent 47% of its
cycles in a pick's service with its front block used up and the next link
word not yet walked. Its walk requests were refused by the link banks in 53%
of the cycles, because walks had the lowest priority there and the flags
engine takes two accesses for every R beat.

Behind both stands the read tracker, whose probe was added after the first
fix was found. On ``c4babbe`` reads average 15.79 descriptors and an entry
lives 288 cycles, 1.0 from allocation to AR, 266.0 from AR to the last beat,
18.0 from the last beat to completion and 1.7 to retirement. With 32 entries
this bounds the workload at 32 x 15.79 / 288 = 1,754 descriptors per 1,000
cycles. The bench sets the host latency to 8 x ``READS_IN_FLIGHT`` = 256
cycles, and 2,000 needs every read to carry 16 descriptors and to live no
longer than those 256 cycles from its allocation, so the bench's workload
can come close to the target but not reach it while the engine adds any
latency to a read.

3 Fix
=====

Two changes were kept (commit ``c4babbe``).

- The flags engine of the link store leaves a bank that a chainer walk waits
  for (``walk_wanted``, from the chainers' registered requests). This was
  the largest cause: the workload rose from 1,521 to 1,637 with it alone.
- A misc op that misses goes to a new stage X0 when its bank read is
  granted, and waits there or in X1 for its word, so the lookup passes the
  next op in the next cycle. Ops on cached queues still go from the lookup
  to X1, and only while X0 is empty. The doorbell port is now held off in
  37% of the window instead of 82%. The workload figure does not move with
  it (1,637 with the walk priority alone, 1,634 with both), because the
  tracker bound stands behind the misc slot.

X0 first held every misc op for a cycle. That cost each lane of the ``lanes``
run 80 descriptors per 1,000 cycles (849 and 850 against a bar of 900), and
a fetch of a queue issued 68 cycles after its read error, beyond the 64 the
``errors`` run allows, because every op of one queue then took a cycle
longer through the pipe. A bug of that first form, an X1 word overwritten by
the word of the op behind it in X0, was found by the chainer's end-of-packet
assertion in the workload run. ``model/context_pipe.m`` gained a stage SX
between lookup and execution that holds an op for any number of cycles, and
its variant without the SX wait fails (bypass update of a cached queue).

4 Trials not kept
=================

Each trial below was one workload run with the probes, on top of the walk
priority, which alone gave 1,637 (and 1,656 with the first form of X0). None
raised the figure beyond the run-to-run spread of about 20, so none was
kept.

==================================================== ========== ===============================
Trial                                                Workload   Seen in the probes
==================================================== ========== ===============================
four walked records and a chained walk on every      1,634      walk waits unchanged
arrival (chainer)
pop yields to a waiting walk above 12 ready blocks   1,620      pop refusals 700 to 468
ten cache entries and five pinned queues per lane    1,629      lane misses without a victim
                                                                11% to 7%
flags ahead of walks while 4 of 8 flag writes wait   1,569      entry lifetime 259, walks
                                                                refused in 46% of cycles
whole-block flags written without a read             1,639      link banks 2.49 to 2.13
                                                                accesses per cycle
==================================================== ========== ===============================

5 Results
=========

The figures before and after are listed below. The workload and lanes
figures are the signoff bench's (``signoff run signoff/tdf.toml --only bench``,
16 of 16 items passing on ``c4babbe``), and the short picks come from
``make throughput-waits``.

=================================== ================= ================= ======
Case                                Before (8e7f372)  After (c4babbe)   Bar
=================================== ================= ================= ======
``workload.sustained``              1,521             1,634             2,000
``lanes.one_queue_per_port``        943 and 939       931 and 926       900
3-descriptor picks, 8 queues        1,145             1,148             -
4-descriptor picks, 8 queues        224 in 188 cycles 224 in 188 cycles -
misc slot idle                      0.2%              21.5%             -
doorbell port held off              82%               37%               -
walk refused by the link banks      53%, 51%          23%, 22%          -
chainer front block waiting         47%               27%               -
tracker entry lifetime              not counted       288 cycles        -
=================================== ================= ================= ======

The short-pick case is held by each chainer's three entries ahead. The
chainer is idle with its front entry still loading or walking its first two
blocks in 43% to 76% of the burst, so a lane starts a one-packet pick about
every five cycles, before and after the change.

The workload's wait table after the change is below (``make
throughput-waits`` on ``c4babbe``, lines with no count left out)::

    PROBE state of the head op                               lane 0         lane 1           misc
    PROBE idle (no op at the head)                   2059     41.2% 1804     36.1% 1077     21.5%
    PROBE passed lookup                              1026     20.5% 1057     21.1% 2027     40.5%
    PROBE hit on an entry still filling              521      10.4% 556      11.1% 53        1.1%
    PROBE misc op of the queue in the misc stages    22        0.4% 36        0.7% 58        1.2%
    PROBE head re-read outstanding                   44        0.9% 30        0.6% 0         0.0%
    PROBE miss, no victim (entries pinned)           474       9.5% 603      12.1% 31        0.6%
    PROBE miss, dirty victim behind write-back       176       3.5% 196       3.9% 2         0.0%
    PROBE miss, bank held by bypass write-back       0         0.0% 0         0.0% 262       5.2%
    PROBE miss, misc op of the queue in the misc stages 50     1.0% 77        1.5% 595      11.9%
    PROBE miss, deferred fill read                   12        0.2% 13        0.3% 102       2.0%
    PROBE miss, arbiter gave another slot            196       3.9% 192       3.8% 285       5.7%
    PROBE miss granted (fill under way)              419       8.4% 431       8.6% 9         0.2%
    PROBE lane head or W on the queue                0         0.0% 0         0.0% 136       2.7%
    PROBE X1 full, fetch in X3 before issue          0         0.0% 0         0.0% 28        0.6%
    PROBE X1 full, X2 held by X3                     0         0.0% 0         0.0% 140       2.8%
    PROBE other                                      0         0.0% 0         0.0% 177       3.5%
    PROBE fetches through X3 525, 2.06 X3 cycles each
    PROBE misc sources waiting at the misc FIFO: fetch 558, doorbell 1874, completion 340, reclaim 24 cycles
    PROBE link store over 5000 cycles: 2078 pops, 2083 flags writes, 2864 cycles with a flags write waiting, 2.42 banks busy per cycle
    PROBE tracker, 525 reads retired: allocation to AR 1.0, AR to last beat 266.0, last beat to complete 18.0, complete to retired 1.7 cycles
    PROBE   chainer 0 service, step taken                      2272     45.4%
    PROBE   chainer 0 service, next block walk waiting to be sent 1069     21.4%
    PROBE   chainer 0 idle, front entry head walk out          428       8.6%

The misc row "other" is a hit that waits for X0 to empty. A misc op now
waits most often for an op of its own queue ahead of it (11.9%), and the
walks that wait are refused by pops (640 cycles), flags write-backs (702),
appends (281), next-pointer reads (196) and the other lane's walk (400).

6 Timing
========

Flow run ``t1`` placed commit ``c4babbe`` with the flow of ``b234368``, the
flow of run ``r4``, and ``make timing`` read it at SS with placement
parasitics and ideal clocks::

    make synth floorplan place VARIANT=t1 THREADS=3    # 27.6 min
    make timing VARIANT=t1 THREADS=2
    worst slack max -19.6
    tns max -238.3
    worst slack min 9.3

    u_read_tracker/m_axi_rready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1055.9 1075.5  -19.6 (VIOLATED)
    u_context_pipe/error_slots[1][11]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1048.8 1061.0  -12.2 (VIOLATED)
    u_chainer1/release_head[1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1058.6 1070.3  -11.7 (VIOLATED)

The worst slack lies within the 56 ps (5% of the period) that placement is
held to, and run ``r4`` of the previous RTL read -26.1 ps with the same
flow. Twenty-one endpoints fail. None of their paths passes X0 or the
link store: the first starts at the ``m_axi_rvalid`` port, the second at
the reserve holder into a lane's P2 exit, the third in the chainer, and none
of that logic changed. Synthesis counts 127,963 cells against 127,126 in
run ``r3``, 837 more (0.7%).

7 Not checked
=============

The short-pick bench is a measurement of the project's own and not one of
the signoff bench's runs. The trial cases behind review O5 were not kept, so
its figures (523 per 1,000 cycles, and 273 cycles for 224 descriptors) were
not reproduced. The case here gives 1,145 and 188 cycles on the RTL before
the change.

On ``c4babbe`` the bench (16 of 16 items), the ``random`` run with seeds 3
to 20 (in the probe build), ``make model`` (22 scenarios, ``messages.m``
and ``context_pipe.m`` without error), ``make -C model model-variants``
(every variant fails), ``make check-pool-latency`` and ``make
check-reset-x`` were run and passed. Coverage, mutants, gate-level
simulation, the clock tree and routing were not run. The workload figure moves
by about 20 with the seed, which is as large as the effect of X0 and of
every trial above. Placement ``t1`` has ideal clocks and no tree.

8 Second attempt: read IDs apart from retirement (not kept)
===========================================================

Section 2 bounded the workload by the life of a tracker entry, 283 cycles on
``62c30b7``: 1.0 cycle from allocation to the AR, 261.9 from the AR to the
last beat, 17.8 to completion and 1.8 to retirement. A trial split the
entry into an ID table of 32 entries, held from allocation to the last
beat, and an order table of 40 entries held until retirement. It was built
on a branch from ``62c30b7`` and is not in the RTL.

The ID's life did not shrink (285 cycles), because the AR-to-last-beat time
rose by the same 20 cycles (282.5). Counters over cycles 12,000 to 17,000 of
the workload showed the cause: ``m_axi_rvalid`` was high in 4,989 of 4,999
cycles, and ``m_axi_rready`` was low with seven or eight of the eight flag
writes outstanding in 2,496 of them (2,097 on ``62c30b7``). The R port takes
beats only as fast as the link store completes flag writes, 0.42 per cycle,
which at 3.96 descriptors a beat is 1.66 descriptors per cycle: the
workload's figure. A trial with 16 outstanding flag writes gave 1,655. The
limit is therefore the four single-port link banks, which serve pops, flag
read-modify-writes, appends, next pointers and both lanes' walks at 2.46
accesses per cycle, and the tracker bound of section 2 follows from it.

.. list-table:: The split tracker against ``62c30b7``
   :header-rows: 1

   * - Case
     - ``62c30b7``
     - Split tracker
   * - ``workload.sustained``, seed 1 (seeds 1 to 5, mean)
     - 1,648 (1,656)
     - 1,652 (1,650); 1,663 with the ID freed a cycle later
   * - ``workload.wide``
     - 1,246
     - 1,303
   * - ``lanes.one_queue_per_port``
     - 931 and 926
     - 958 and 957
   * - ``misses.short_picks``
     - 530 and 527
     - 531 and 529
   * - Setup at placement, density 0.35
     - -54.4 ps (run ``r5``)
     - -295.8 ps; -139.5 ps with the ID freed a cycle later
   * - Cells after synthesis
     - 128,903
     - 130,549

The workload did not move beyond its seed spread, and the change cost 85 ps
of placed setup on the tracker's steer decision, which reaches the fill
unit's ready logic and back. It was not kept.

The round trip that the workload must cover follows from the requirements:
512 cycles at 64 reads in flight, scaled with the count, so 256 cycles from
AR to last beat at 32. A read carries at most 16 descriptors, so 32 reads
sustain 2 descriptors per cycle only if a read holds its ID for no cycle
beyond the round trip. The design holds it about 23 cycles longer, which
bounds it at 32 x 16 / 279 = 1.84 descriptors per cycle even before the link
banks; an ID that is chosen before its AR and reused after its last beat
costs at least a few cycles in any design. Reaching 2,000 at this round trip
therefore needs either the link banks to keep up and more reads in flight
than 32 (within the requirements' 32 to 64), or a bench round trip below the
covered one. Neither was done.

9 Third attempt: end-of-packet flags in flops (not kept)
========================================================

The change below was built on branch ``throughput-third`` from ``bdf621f``
and is not in the RTL, because its cells leave the outline fixed at RTL
freeze (end of this section). The commits named here are on that branch.

Section 8 found the R port held to the rate at which the four single-port
link banks completed flag read-modify-writes. The wait table of the current
RTL (``bdf621f``, ``scripts/throughput_waits.sh`` on the workload) shows the
same::

    PROBE link store over 5000 cycles: 2118 pops, 2123 flags writes, 2832 cycles with a flags write waiting, 2.46 banks busy per cycle
    PROBE tracker, 537 reads retired: allocation to AR 1.0, AR to last beat 261.9, last beat to complete 17.8, complete to retired 1.8 cycles
    PROBE chainer 0: 1994 walks sent, 1212 cycles with a walk refused by the link store, 3112 cycles with a chain walk out

Each flags write took two bank accesses, 0.85 of the 2.46 accesses per
cycle, and the walks of both lanes lost their banks to the same traffic.
Two trials first checked whether the flags could stay in the banks. A copy
that acknowledged each flags write at once and queued it, 64 deep, for the
flags engine (walks read the flags from an ideal array) filled its queue to
63 and gave 1,643, so the banks cannot carry two accesses a beat beside the
pops and walks. A copy that also wrote whole blocks without a read, with the
next pointer supplied by the tracker, sent descriptors of one queue as
another's: a write acknowledged before it reaches the bank can land after
its block has been freed and linked again. Neither copy was kept.

The change therefore moves the end-of-packet flags out of the macros into
flops beside each link bank, 256 rows of four bits per bank (commit
``078fad6``). A flags write is a flop write, taken in every cycle after
initialization, and ``flags_done`` follows two cycles later. The link words
keep only the next pointer, so the next-pointer write becomes a plain write
in the cycle it is taken, with no write-back register behind it. A walk
reads the flags of its row in the cycle its bank reads the word. The flops
are cleared row by row during the 256 initialization cycles. The ports keep
the interface specification's rules, the limit of two beats in three cycles
at the R port included.

With the change the link banks carry 1.67 accesses per cycle and no flags
write waits. A read now lives 257 cycles, and its last beat arrives before
the covered round trip of 256 cycles, so the R port no longer holds the
host's data back (worst read latency in the window 316 cycles before, 263
after)::

    PROBE link store over 5000 cycles: 2352 pops, 2355 flags writes, 0 cycles with a flags write waiting, 1.67 banks busy per cycle
    PROBE tracker over 5000 cycles: 592 reads of 15.86 descriptors, 30.4 entries in flight on average (257 cycles each), no free entry in 399 cycles, allocation waiting 0, AR waiting 0
    PROBE tracker, 592 reads retired: allocation to AR 1.0, AR to last beat 247.4, last beat to complete 6.9, complete to retired 1.1 cycles
    PROBE chainer 0: 2274 walks sent, 857 cycles with a walk refused by the link store, 3301 cycles with a chain walk out
    PROBE   chainer 0 service, next block walk waiting to be sent 1027     20.5%
    PROBE   chainer 0 idle, front entry loading                364       7.3%
    PROBE   chainer 0 idle, front entry head walk out          368       7.4%

``READS_IN_FLIGHT`` stays at 32. The tracker has a free entry in 92% of the
window, and its reads fetch 592 x 15.86 = 9,389 descriptors in 5,000 cycles
(1.88 per cycle) while the lanes send 8,889 (1.78), so the pool fills during
the window and the reads in flight do not bound the figure. Raising the
count would not move the bound either, because the bench sets its round trip
to 8 cycles for each entry. A read then lives about as long as the round trip
at any count, which bounds the tracker at 2 x 15.86 / 16 = 1.98 descriptors
per cycle with every entry busy.

Placement of ``078fad6`` (flow run ``tp``, ``make synth floorplan place``
with the flow of ``bdf621f``, then ``make timing``) put the new flag
registers at the head of the setup report::

    worst slack max -31.9
    u_link_store/walk_flags[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1056.0 1087.9  -31.9 (VIOLATED)
    u_read_tracker/m_axi_rready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1056.0 1085.4  -29.3 (VIOLATED)

The path ran from the chainer's walk queue through the walk hold's 10-bit
block compare into the row select. Commit ``a46b35f`` chooses the row from
the walk banks and the lane priority alone, and the lane without priority
no longer takes a bank that the other lane asks for while that walk is held.
Every bench run gives the same figures, cycle for cycle. Placed the same
way, ``a46b35f`` gives the lines below. No path through the link store or
the R port is among the 43 failing endpoints, and the worst one, in the
context pipe, did not change in the RTL::

    worst slack max -32.4
    tns max -496.3
    worst slack min 9.4
    u_context_pipe/x2_snapshot[73]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1061.3 1093.7  -32.4 (VIOLATED)
    u_fetch_scheduler/outstanding[1]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1061.1 1087.0  -25.9 (VIOLATED)

Both placements lie within the 56 ps that placement is held to, as did
``r7`` (-28.8 ps, TNS -0.83 ns).

The results before and after are listed below. The workload, lanes and
short-pick figures come from the bench (``+test=workload +seed=1`` to ``5``,
``+test=lanes``, ``+test=misses``), and the wide workload is printed by each
workload run. Cells are those of ``make synth`` at SS.

.. list-table:: Flags in flops against ``bdf621f``
   :header-rows: 1

   * - Case
     - ``bdf621f``
     - ``a46b35f``
   * - ``workload.sustained``, seed 1 (seeds 1 to 5, mean)
     - 1,648 (1,650)
     - 1,778 (1,780)
   * - ``workload.wide``, seed 1 (seeds 1 to 5, mean)
     - 1,246 (1,256)
     - 1,245 (1,258)
   * - ``lanes.one_queue_per_port``
     - 931 and 926
     - 946 and 943
   * - ``misses.short_picks``
     - 530 and 527
     - 561 and 555
   * - Link bank accesses per cycle
     - 2.46
     - 1.67
   * - Read life, last beat to completion
     - 283 cycles, 17.8
     - 257 cycles, 6.9
   * - Cells after synthesis (``link_store``)
     - 128,576 (2,902)
     - 154,623 (28,531)
   * - Cell area at scan size, utilization of the L
     - 18,933 um2, 47.9%
     - 22,479 um2, 51.4%
   * - Setup at placement, SS
     - -28.8 ps (run ``r7``)
     - -32.4 ps (run ``tp`` of ``a46b35f``)

The workload gains 130 descriptors per 1,000 cycles, well beyond the spread
of the seeds (1,622 to 1,673 before, 1,770 to 1,804 after), and does not
reach 2,000. The lanes now bound it at about 0.89 descriptors per cycle each.
A chainer waits for the walk of its next block in 19% to 21% of its cycles,
and the link store refuses its walks in about 850 cycles of the 5,000, for
pops (740 cycles over both lanes), the other lane's walk (486), appends (273)
and next-pointer writes (205). A chainer is also idle between picks, loading
a queue or waiting for its head walk, in about 15% of its cycles, and a lane
load finds no cache entry free of pinned queues in 11% and 13% of the cycles.
A trial on top of the change let a pop give its bank to a walk that would
win it otherwise while more than eight blocks were ready. Walks refused by
pops fell from 740 to 90 cycles, but the loading waits rose from 7.3% to
10.2%, and the workload gave 1,776 over seeds 1 to 5, so it was not kept.
The wide workload did not move, and its waits were not counted.

The cost is large. The 4,096 flops with their write enables and four
256-row read multiplexers make the link store 25,629 cells larger, a fifth
of the block, and the cell area at scan size leaves the outline of RTL
freeze at 51.4% utilization. ``check_floorplan.tcl`` on the floorplan of
``a46b35f`` reports::

    FAIL utilization: 51.4% of the L-shaped core before placement, target 48% +/- 1
    FAIL macro_halo: rows and cells at least 2 um (x) and 2 um (y) from every RAM, inside: {u_link_store/g_bank\[0\].u_bank/u_macro_20} ...

and nothing on the placed database. Holding 48% needs a side of about 382 um
instead of 369.36 um, and even the 4,096 scan flops alone (about 1,500 um2)
exceed the 1% of the core that the outline leaves. The cells in the halo are
88 tie cells, 22 per link bank, for the write-data pins that are now
constant, and placement moves them out. The change therefore cannot land on
the frozen outline.

On ``a46b35f`` the bench passes (``signoff run signoff/tdf.toml --only
design,bench``: 16 of 16 items, ``bench_desc_per_kcycle=1778``),
``+test=misses`` fails only on ``misses.short_picks`` as before, the
short-pick probe gives 1,148 descriptors per 1,000 cycles for 3-descriptor
picks and 224 descriptors in 188 cycles for 4-descriptor picks, as in
section 5, and ``make check-review`` (with the probe
bindings and the next-pointer lag moved to the new link store, commit
``778914f``), ``make check-review-bad``, ``make check-reset-x``, ``make
check-pool-latency`` and ``make model`` pass. The Murphi models hold the
flags and next pointers as separate fields already, so they did not change. The ``flags_wait`` copy of
``check-review-bad`` was dropped, since no flags write waits for a bank.
This also leaves review finding V5 (a flags request with no bound) without
a case to fail, as the request is now taken in every cycle. The change to
the link store has not had the review that architecture changes get.
Coverage, mutants, gate-level simulation, the clock tree and routing were
not run.
