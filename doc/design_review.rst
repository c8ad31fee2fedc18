.. ----------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and their tests
.. ----------------------------------------------------------------------------

=========================
Assabet-TDF Design Review
=========================

1 Plan review
=============

The plan was reviewed against the requirements before design work started.
Each finding was shown with a concrete failing case, and the plan was fixed
before the RTL. The findings are listed below with their fixes and the tests
that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With fetch = 4m+1, a 16-descriptor read spans five windows (ARLEN = 4),
       but an entry holds four blocks, so the fifth beat has nowhere to go.
     - A read covers at most 16 - fetch mod 4 descriptors. It ends on a block
       boundary and touches at most four blocks.
     - bench case: odd_length_doorbells, and an assertion that no entry
       receives more beats than it has blocks
   * - R2
     - serious
     - Two busy queues in one context bank (queues 0 and 4) need about two
       single-port accesses per cycle for picks, releases, fetches and
       doorbells. The bank gives one, so throughput drops to about one
       descriptor per cycle.
     - An eight-entry write-back context cache in flops. A pick loads the
       context once, and every other operation on a cached queue changes only
       flops.
     - bench case: same_context_bank, pipeline model
   * - R3
     - serious
     - With 64 descriptors per queue and a 512-cycle round trip, one queue
       delivers 0.125 descriptors per cycle, and two busy queues 0.25 against
       the required 2.
     - A queue owns up to 512 descriptors (10-bit count), one lane's round
       trip.
     - bench case: one_busy_queue_per_port
   * - R4
     - serious
     - A queue picked while its read is in flight walks into a reused block
       whose link word still holds the previous owner's end-of-packet flags,
       and sends stale descriptors.
     - Each queue has a visible index, the start of its oldest read in
       flight, and chainers stay below it.
     - bench case: pick_during_read, message model
   * - R5
     - serious
     - One link write per allocation is not enough. A partial tail block needs
       its flags at one completion and its next pointer later, and a late
       next-pointer write into a block already freed links the free list into
       live blocks.
     - The next pointer of the old tail is written at allocation and the flags
       at completion. A block is freed only when all four slots are consumed
       or the count reaches zero.
     - message model, bench cases: shared_tail_block and drain_at_block_end
   * - R6
     - serious
     - 1,019 queues each post and send one descriptor. Each keeps its partial
       tail block with a count of 0, the free list runs dry, and no other
       queue can fetch.
     - When the count reaches zero the tail block is freed, partly used or
       not.
     - bench case: many_single_descriptor_queues
   * - R7
     - serious
     - Port 1 stops while its 85 queues prefetch to 48 descriptors each on the
       low-water mark, taking 1,020 blocks. A queue picked for port 0 owns
       nothing and never gets a block.
     - Low-water fetches stop at 256 free blocks or fewer, and a reserve
       serves a picked queue that owns nothing.
     - bench case: one_port_stopped
   * - R8
     - serious
     - A queue disabled while a chainer serves it has its blocks freed by the
       disable and again by the release, and the free list loops.
     - A disable refuses new picks and waits until no read is in flight and
       no chainer holds the queue before it frees the blocks.
     - bench case: disable_mid_pick
   * - R9
     - serious
     - After a core reset, a late response to an old read with ARID 0 arrives
       after a new read with ARID 0 has issued and is taken as its data.
     - AR is held for the drain time after reset, and beats of IDs with no
       read in flight are dropped. The drain time must exceed the fabric's
       longest read latency, or the fabric is reset with ``rst_n``. This rule
       stands in the integration notes because the block cannot check it.
     - bench case: core_reset_mid_traffic
   * - R10
     - serious
     - A doorbell that moves the producer index behind the fetch index passes
       a check against the ring size alone, and the engine replays stale ring
       slots.
     - A producer index is accepted only between the fetch index and
       consumed + ring size. Otherwise the error bit is set.
     - bench case: backward_doorbell
   * - R11
     - serious
     - The reserve holder gets an RRESP error with the pool exhausted. It
       never releases, the reserve is never returned, and the next exhaustion
       deadlocks.
     - The reserve is returned when its holder releases, gets its error bit or
       is disabled.
     - bench case: error_on_reserve_holder
   * - R12
     - moderate
     - The 2,048-flop fill buffer was in no unit's estimate. At 180 cells an
       entry the read tracker would lose about 17 entries and the covered
       round trip would fall to about 376 cycles.
     - The two-beat buffer is in the fill unit's estimate, and synthesized
       cells are counted apart from layout buffers.
     - first synthesis, counted per unit in ``plan.rst`` section 3

2 Second review
===============

The design as extended after the plan review was reviewed again with the same
method. Its six cases were all upheld and fixed as listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - A ring of 1,024 entries has a 4 KB boundary at slot 256. With fetch at
       250, a read is cut to 6 descriptors by the boundary, which is neither
       the producer index nor the ring end, so it never issues and the queue
       stops for good.
     - The 4 KB boundary is a permitted limit for a short read, like the
       producer index and the ring end.
     - bench case: ring_1024_unaligned_fetch, a ring of 1,024 entries whose
       fetch index is not a multiple of 16 when it reaches a 4 KB boundary
   * - S2
     - serious
     - A pick consumes block X to its last slot while X is the queue's tail. A
       fetch during the pick appends a block behind X, but the chainer's copy
       of X's next pointer was read before that, so the release writes a stale
       head.
     - When X was the tail at the load, the release asks for a head re-read,
       and the context pipe reads X's link word after the append before it
       writes the head and frees X.
     - bench case: fetch_during_pick_at_block_end, message model
   * - S3
     - serious
     - A 16-descriptor packet starting at slot 3 needs a read of 13 descriptors
       and one more read, and each read takes up to four blocks from the ready
       FIFO. With a reserve of five blocks the second read never gets its
       blocks and the holder deadlocks.
     - The reserve is 8 blocks. A former holder is reclaimed once it has
       released, before the reserve is granted again.
     - bench case: reserve_two_reads, message model
   * - S4
     - serious
     - A read of a queue returns SLVERR and frees its entry. A younger read of
       the same queue completes, the visible index moves past the failed
       read, and a chainer sends the descriptors of the failed read.
     - The error bit is set before the failed read leaves flight, and the
       chainers release nothing from a queue with its error bit set.
     - bench case: error_before_younger_read, message model
   * - S5
     - serious
     - Rate-shaped queues are prefetched on their low-water marks and then not
       picked for a long time. They keep their blocks, the pool stays near
       empty, and picked queues fetch through the reserve one at a time.
     - A reclaim sweep rewinds queues that own blocks and have not been
       picked since the sweep started, and frees their blocks.
     - bench case: idle_rate_shaped_queues
   * - S6
     - serious
     - A fill beat waits until no lane reads any bank of its group. With both
       lanes reading, a group is often busy in some bank, the fill buffer
       backs up and the lanes fall below one descriptor per cycle each.
     - Per-slot pending bits in the fill buffer. Each slot is written as soon
       as its own bank is free, and either buffered beat may write first.
     - bench case: sustained_workload, pipeline model
