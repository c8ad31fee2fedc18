.. ----------------------------------------------------------------------------
.. 02_bench.rst : testbench results and throughput
.. ----------------------------------------------------------------------------

=========================
Run 02: testbench on RTL
=========================

1 Run
=====

``signoff run signoff/tdf.toml --only lock,design,bench`` on commit
``6be3afa`` (``READS_IN_FLIGHT`` = 32). Verilator builds the bench once and
runs its twelve runs.

2 Result
========

Eleven of the twelve runs pass. The figures of the two throughput runs are
given below.

================= ============================== =========== ==========
Run               Figure                         Measured    Target
================= ============================== =========== ==========
test=workload     descriptors per 1,000 cycles   902         2,000
test=lanes        descriptors per 1,000 cycles,  728         900
                  each lane, one busy queue
================= ============================== =========== ==========

The bench log of ``test=lanes`` ends with::

    ERROR cycle 7323: one busy queue per port at a 256-cycle round trip:
    lane0 728, lane1 728 per 1000 cycles, expected 900 or more each
    BENCH FAIL 1 errors

3 Diagnosis
===========

In the workload the misc slot of the context pipe misses in 64% of the
cycles it holds an operation, and in 53% of cycles no victim is free,
because queues in service hold the eight cache entries. Doorbells, fetches
and completions of cold queues then wait for a victim one at a time. A trial
with sixteen entries reached 1,418 for about 10,000 more cells, so cache
capacity alone does not close the gap. For one busy queue per port, the 512
descriptors a queue may own cover only the host round trip, and the engine's
own fetch, completion and walk latency comes on top.

Both misses stand in ``signoff/pending``. The next step is to let
operations on uncached queues (doorbells, reclaims of queues that own
nothing, completions) update the bank without taking an entry, and to let a
fetch leave the misc stage in the cycle its allocation is accepted.

4 Bugs found by the bench and fixed
===================================

The bugs below were found by bench runs and fixed at their cause.

======================================= ============================== ===================
Failure                                 Cause                          Run
======================================= ============================== ===================
``pick_ready`` stuck low                each lane held, for a later    test=random
                                        pick, the queue the other
                                        lane's head pick waited for
register access in a core reset         the bridge held the request    test=core_reset
answered late                           until the reset ended
16-descriptor packet from slot 3 never  the allocator's unpopped tail  test=pool
sent through the reserve                was counted as free
release of a queue not in service       a keep-service release after   test=errors
                                        an error ended the service
======================================= ============================== ===================
