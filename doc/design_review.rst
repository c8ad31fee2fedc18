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
     - bench case ``ordering.odd_doorbells``, ``test_model.py`` R1, and
       the tracker assertion that no entry receives a beat beyond its block
       count
   * - R2
     - serious
     - Two busy queues in one context bank (queues 0 and 4) need about two
       single-port accesses per cycle for picks, releases, fetches and
       doorbells. The bank gives one, so throughput drops to about one
       descriptor per cycle.
     - An eight-entry write-back context cache in flops. A pick loads the
       context once, and every other operation on a cached queue changes only
       flops.
     - bench case ``workload.bank0_pair``, ``test_model.py`` R2,
       ``context_pipe.m``
   * - R3
     - serious
     - With 64 descriptors per queue and a 512-cycle round trip, one queue
       delivers 0.125 descriptors per cycle, and two busy queues 0.25 against
       the required 2.
     - A queue owns up to 8 x ``READS_IN_FLIGHT`` + 256 descriptors (10-bit
       count), one lane's round trip and the descriptors that wait for their
       release.
     - bench case ``lanes.one_queue_per_port`` (open, section 4),
       ``test_model.py`` R3
   * - R4
     - serious
     - A queue picked while its read is in flight walks into a reused block
       whose link word still holds the previous owner's end-of-packet flags,
       and sends stale descriptors.
     - Each queue has a visible index, the start of its oldest read in
       flight, and chainers stay below it.
     - bench case ``ordering.reused_block``, ``test_model.py`` R4,
       ``messages.m``
   * - R5
     - serious
     - One link write per allocation is not enough. A partial tail block needs
       its flags at one completion and its next pointer later, and a late
       next-pointer write into a block already freed links the free list into
       live blocks.
     - The next pointer of the old tail is written at allocation and the flags
       at completion. A block is freed only when all four slots are consumed
       or the count reaches zero.
     - bench cases ``ordering.three_then_two`` and
       ``ordering.block_boundary``, ``test_model.py`` R5, ``messages.m``
   * - R6
     - serious
     - 1,019 queues each post and send one descriptor. Each keeps its partial
       tail block with a count of 0, the free list runs dry, and no other
       queue can fetch.
     - When the count reaches zero the tail block is freed, partly used or
       not.
     - bench cases ``queues.one_descriptor`` and ``queues.new_queue``,
       ``test_model.py`` R6
   * - R7
     - serious
     - Port 1 stops while its 85 queues prefetch to 48 descriptors each on the
       low-water mark, taking 1,020 blocks. A queue picked for port 0 owns
       nothing and never gets a block.
     - Low-water fetches stop at 256 free blocks or fewer, and a reserve
       serves a picked queue that owns nothing.
     - bench case ``pool.port_stopped``, ``test_model.py`` R7
   * - R8
     - serious
     - A queue disabled while a chainer serves it has its blocks freed by the
       disable and again by the release, and the free list loops.
     - A disable refuses new picks and waits until no read is in flight and
       no chainer holds the queue before it frees the blocks.
     - bench case ``queues.disable_mid_pick``, ``test_model.py`` R8
   * - R9
     - serious
     - After a core reset, a late response to an old read with ARID 0 arrives
       after a new read with ARID 0 has issued and is taken as its data.
     - AR is held for the drain time after reset, and beats of IDs with no
       read in flight are dropped. The drain time must exceed the fabric's
       longest read latency, or the fabric is reset with ``rst_n``. This rule
       stands in the integration notes because the block cannot check it.
     - bench case ``core_reset.mid_traffic``, ``test_model.py`` R9
   * - R10
     - serious
     - A doorbell that moves the producer index behind the fetch index passes
       a check against the ring size alone, and the engine replays stale ring
       slots.
     - A producer index is accepted only between the fetch index and
       consumed + ring size. Otherwise the error bit is set.
     - bench case ``errors.backward_doorbell``, ``test_model.py`` R10
   * - R11
     - serious
     - The reserve holder gets an RRESP error with the pool exhausted. It
       never releases, the reserve is never returned, and the next exhaustion
       deadlocks.
     - The reserve is returned when its holder releases, gets its error bit or
       is disabled.
     - bench case ``pool.holder_error``, ``test_model.py`` R11
   * - R12
     - moderate
     - The 2,048-flop fill buffer was in no unit's estimate. At 180 cells an
       entry the read tracker would lose about 17 entries and the covered
       round trip would fall to about 376 cycles.
     - The two-beat buffer is in the fill unit's estimate, and synthesized
       cells are counted apart from layout buffers.
     - flow run ``base``, counted per unit in the Assabet-TDF
       Specification, section 3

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
     - bench case ``tracker.ring_wrap``, ``test_model.py`` S1
   * - S2
     - serious
     - A pick consumes block X to its last slot while X is the queue's tail. A
       fetch during the pick appends a block behind X, but the chainer's copy
       of X's next pointer was read before that, so the release writes a stale
       head.
     - When X was the tail at the load, the release asks for a head re-read,
       and the context pipe reads X's link word after the append before it
       writes the head and frees X.
     - bench case ``ordering.fetch_during_pick``, ``test_model.py`` S2,
       ``messages.m`` and its variant without the head re-read
   * - S3
     - serious
     - A 16-descriptor packet starting at slot 3 needs a read of 13 descriptors
       and one more read, and each read takes up to four blocks from the ready
       FIFO. With a reserve of five blocks the second read never gets its
       blocks and the holder deadlocks.
     - The reserve is 8 blocks. A former holder is reclaimed once it has
       released, before the reserve is granted again.
     - bench case ``pool.two_reads``, ``test_model.py`` S3. The pool of
       ``messages.m`` is too small to need the reserve.
   * - S4
     - serious
     - A read of a queue returns SLVERR and frees its entry. A younger read of
       the same queue completes, the visible index moves past the failed
       read, and a chainer sends the descriptors of the failed read.
     - The error bit is set before the failed read leaves flight, and the
       chainers release nothing from a queue with its error bit set.
     - bench case ``errors.response_beat``, ``test_model.py`` S4,
       ``messages.m`` and its variant with a late error bit
   * - S5
     - serious
     - Rate-shaped queues are prefetched on their low-water marks and then not
       picked for a long time. They keep their blocks, the pool stays near
       empty, and picked queues fetch through the reserve one at a time.
     - A reclaim sweep rewinds queues that own blocks and have not been
       picked since the sweep started, and frees their blocks.
     - bench case ``pool.rate_shaped``, ``test_model.py`` S5
   * - S6
     - serious
     - A fill beat waits until no lane reads any bank of its group. With both
       lanes reading, a group is often busy in some bank, the fill buffer
       backs up and the lanes fall below one descriptor per cycle each.
     - Per-slot pending bits in the fill buffer. Each slot is written as soon
       as its own bank is free, and either buffered beat may write first.
     - bench case ``workload.sustained``, whose shortfall has another
       cause (section 4). A unit-level simulation of the fill path, which is
       not part of the repository, gave 0.565 beats per cycle; no committed
       test shows the full rate yet, so this row stays open.

3 Model and testbench findings
==============================

The reference model, the two Murphi models and the testbench found the cases
below after the second review. Each fix is in the design, and each case is a
test.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - With 21 blocks free, queue 7 (a 16-descriptor packet from slot 3)
       claims the reserve before it fetches. Four other picked queues each
       fetch while more than 8 blocks are free, which leaves 5. The holder's
       first read takes 4 blocks, its second read never gets 4, and no queue
       can finish a packet.
     - A pick fetch of a queue that does not hold the reserve is offered only
       while 13 blocks plus 4 for each outstanding fetch are free, so no
       block take cuts into the reserve.
     - bench case ``pool.reserve_kept``, ``test_model.py`` M1
   * - M2
     - serious
     - A pick of a queue with nothing posted, made on stale status, releases
       nothing while the queue owns nothing, so it claims the reserve. The
       queue never releases, fails or is disabled, and the reserve stays
       held while open packets of other queues deadlock the pool.
     - The reserve is claimed only by a queue with unfetched descriptors
       (producer differs from fetch).
     - bench case ``pool.idle_picks``, ``test_model.py`` M2
   * - M3
     - model only
     - An entry freed at its error beat would be reused by the next fetch,
       and the remaining beats of the failed burst would fill the new read.
     - None needed. The interface already reuses an ID only after the last
       beat of its burst, and the model was brought into line.
     - bench case ``errors.response_beat``, ``test_model.py`` M3
   * - M4
     - serious
     - The free list runs empty while the ready FIFO holds blocks 4 and 5. A
       reclaim frees blocks 0 and 1, and the append sets the head to 0
       without writing the next pointer of block 5. A later fetch takes
       blocks 5 and 0, so its list runs from 5 into a link never written.
     - The allocator never pops the free-list tail, so every freed chain is
       appended behind it with a link write. At most 1,023 blocks are
       allocatable.
     - ``messages.m`` and its variant with the FIFO tail unlinked,
       ``test_model.py`` M4 and SOAK
   * - C1 to C3
     - serious
     - In the context cache, a second operation on a missing queue misses
       too and allocates a second entry (C1). A miss evicts the entry that
       the operation ahead of it updates, and the update is lost (C2). The
       write-back and the fill read meet on one single-port bank (C3).
     - The tag is written when the miss allocates the entry. An entry being
       filled or updated is never a victim. The bank read follows the
       write-back a cycle later.
     - ``context_pipe.m`` and its variants without these rules, assertions
       in ``context_pipe``
   * - B1
     - serious
     - Lane 0 holds queue 473 in service for a pick behind its head, and its
       head pick of queue 353 waits for lane 1. Lane 1 holds queue 353 for a
       pick behind its head, and its head pick of queue 473 waits for lane 0.
       Neither service ends, and ``pick_ready`` stays low.
     - The loaded queues of a lane form an unbroken run from the front of its
       pick order. A queue loaded behind a retried or unloaded pick is handed
       back with an empty release and loaded again later.
     - bench case ``random`` (both seeds)
   * - B2
     - serious
     - With a pick fetch limit of 12, a queue sending a 16-descriptor packet
       from slot 3 through the reserve gets only 7 allocatable blocks,
       because ``FREE_BLOCKS`` counts the free-list tail. Its second read
       never issues, and ``FREE_BLOCKS`` stays at 4 (S3 fails).
     - The pick fetch limit is 13 free blocks, the reserve and one read plus
       the tail.
     - bench case ``pool.two_reads``
   * - B3
     - moderate
     - A register access to a core register during a core reset is passed to
       the bridge, whose core side is in reset. The node holds the request
       and answers it only after the core is back, not with status RESET at
       once.
     - The ring node follows ``core_ready`` through a ``sync_cell`` and
       answers RESET itself while the core is down. After a core reset the
       bridge serves only a request that it has seen low first.
     - bench case ``core_reset.register_access``

4 Open findings
===============

The findings below have no fix yet. They stay listed with their cause.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - serious
     - A read held back by the host kept every later read of its queue in the
       tracker, because entries left only from the head of their queue's
       chain, and nothing bounded the entries of one queue but its owned
       count. A queue with 40 packets of 16 descriptors posted and its first
       read held took all 32 entries (two such queues all 64 at 64 reads in
       flight), and a queue picked after that had no read issued in 5,000
       cycles. With only the first cause removed, the same queue with every
       read held still took all 32 entries at 32 reads in flight.
     - Fixed. A completed read behind the head of its chain leaves the
       tracker at once and is unlinked, unless it is the tail, so a held
       queue keeps only its held reads and its newest read (Assabet-TDF
       Specification, section 5.4). A queue holds at most 3/4 x
       ``READS_IN_FLIGHT`` entries (section 9.1 there), so a queue whose
       every read is held stops at 24 reads at 32 reads in flight and 48 at
       64, and the other queues go on with the rest. The pool bounds several
       held queues (section 9.2 there), five at 32 and three at 64, which
       must also keep fewer than ``READS_IN_FLIGHT`` entries in all
       (Interface Specification, section 7.4). In ``lanes.held_read`` the
       eight other queues keep 761 to 851 descriptors per 512 cycles on both
       lanes while the read is held, where they fell to about 306 before.
     - bench cases ``lanes.held_read`` and ``reads.held_heads`` (first reads
       held), ``reads.held_queue`` and ``reads.queue_limit`` (every read of
       a queue held)
   * - O2
     - serious
     - The sustained workload reached 902 descriptors per 1,000 cycles at
       ``READS_IN_FLIGHT`` = 32, against the specification's two descriptors
       per cycle. The eight-entry context cache was pinned by the queues in
       service, and misc operations missed.
     - Partly fixed. Misc operations that miss update the context bank
       without taking a cache entry, and a fetch leaves X3 a cycle earlier
       (1,521). Wait counts then showed the lanes held by list walks that
       the link banks refused in 53% of the cycles, and the misc slot busy
       waiting for bank words. Walks now go ahead of the flags engine's reads,
       and a misc op that misses waits for its word in a stage X0 of its own,
       so the lookup goes on (1,634). The rest of the gap is the read
       tracker's, whose 32 entries of 15.8 descriptors live 288 cycles
       against a 256-cycle host round trip, which bounds the workload at
       1,754. It stays open in ``signoff/pending``.
     - bench case ``workload.sustained``; ``make throughput-waits``
       (runs/10_throughput.rst); ``context_pipe.m`` and its variant without
       the SX wait
   * - O3
     - serious
     - One busy queue per port reached 728 descriptors per 1,000 cycles on
       each lane, below one descriptor per cycle per lane.
     - Fixed by the context-bank bypass of O2, a 16-block ready FIFO, a walk
       request queue in the chainer, earlier list walks and two fetches of one
       queue in flight. Each lane now reaches 943 and 939.
     - bench case ``lanes.one_queue_per_port``
   * - O4
     - serious
     - With the context-bank bypass of O2, a READ, DISABLE or reclaim that
       missed could fill a cache entry while a bypass fetch of its queue was
       still in X1 to X3. The entry kept the word from before the fetch, so
       the next fetch took the same ring slots again and four blocks left
       every list. Random runs with seeds 4, 6, 7 and 20 ended with 1,020
       free blocks.
     - Fixed. A querying misc miss waits like every other miss, and two
       assertions catch a bank read or a write-back that meets a bypass op
       of its queue.
     - bench runs ``random`` (seeds 1 to 20), ``context_pipe.m`` and its
       variant without the wait, which fails
   * - O5
     - serious
     - Short picks over several queues fall well below one descriptor per
       cycle per lane, although the interface promises that rate for picks
       that average two descriptors or more. Picks of one 3-descriptor
       packet over four queues per port give 454 and 453 descriptors per
       1,000 cycles on the two lanes (bench run ``test=misses``), and
       4-descriptor picks gave 224 descriptors in 273 cycles in a trial.
     - Open. A pick of another queue than the one just served costs a lane
       about 6.5 cycles (155 picks per 1,000 cycles in
       ``queues.rotating_picks``). A burst with every packet visible before
       it starts (``tests/short_picks_tb.sv``) gave 1,145 per 1,000 cycles
       before the changes of O2 and 1,148 after them; its limit is each
       chainer's three entries ahead, whose front entry is still loading or
       walking its first blocks in 43% to 76% of the burst.
     - bench case ``misses.short_picks``, which fails on the design and is
       a listed miss (``make check-misses``); ``make throughput-waits``
   * - O6
     - minor
     - The status FIFO stalls each source before it is full (the misc path
       at six entries, lane 1 at seven, lane 0 at eight), where the
       interface said that the sources stall while all eight wait.
     - The interface text now gives the three levels (section 9). The
       design is unchanged.
     - bench case ``lanes.status_levels``, which fails with lane 1's level
       raised to 8 in a copy of the design
   * - O7
     - minor
     - A mutant that delays the start of a lane-1 pick while its second
       link walk is outstanding survived. It changes only a few cycles of
       timing, which the output FIFO absorbs while picks are long.
     - The interface now bounds the turnaround between queues (section
       16.1): with four queues per port picked in turn for one 3-descriptor
       packet each, a packet starts on each lane at least every 27 cycles.
       On an earlier design the mutant broke that bound in the bench's own
       build. On this one it does not: ``test=queues`` gives widest gaps of
       16 and 15 cycles on the design and 17 and 18 with the mutant in the
       bench's own build, and 20 and 22 against 18 and 21 in a rebuild of
       the sign-off's mutant build (its mutated netlist of this RTL) with
       this bench, at 176 against 175
       packet starts per 1,000 cycles on each lane. No bound was added,
       because no port-visible behaviour separates the mutant with margin.
       The mutant acts only when a lane-1 pick would start while its second
       link walk is outstanding, and then for the few cycles of that walk.
       Sixteen rotating patterns (eight queues, packets of 1 to 12
       descriptors, one or two packets per pick, in a temporary build with
       an internal count that was not kept) found that state at 0 to 12% of
       lane-1 pick starts, never for packets of 1, 2 or 4 descriptors, and
       most often with two 3-descriptor packets per pick (36 of 300). There
       the mutant moved lane 1 from 249 to 246 packet starts per 1,000
       cycles and its widest gap from 22 to 24 cycles, and elsewhere less.
       The two builds of the design itself differ by as much, so a bound
       between them would not be met with margin. Four queues per port at
       the conditions of the full rate do not separate them either
       (tb/README.rst, section 13).
     - bench case ``queues.rotating_picks``, which failed on a copy of an
       earlier design with mutant 92 applied and passes on this one; mutant
       92 of the sign-off's draw, still listed as a survivor
   * - O8
     - minor
     - A mutant that holds a misc op behind lane 0's W stage for one more
       cycle survived. It lowers the rate of short picks, and the interface
       gave no bound below the full rate.
     - The interface now gives a least rate for merged picks (section
       16.1): with one queue per port and one 1-descriptor packet per pick,
       340 packets per 1,000 cycles on each lane. The design gave 352 and
       351, the mutant 319 and 318. After the V4 mend the mutant's average
       of 352 and 353 passed that bar while it stalled the lanes for up to
       93 cycles, so the bench now takes the fewest packet starts in any
       1,000 cycles of a 4,000-cycle window: 416 and 414 on the design, 306
       and 304 with the mutant.
     - bench case ``queues.merged_picks``; the sign-off's mutant check
       catches mutant 20 in ``test=queues``
   * - O9
     - minor
     - With the pool exhausted, a queue that held only an open packet and no
       read in flight sometimes reported ``qstat_ready_pkt`` at the end of a
       pick. The hint is not used for scheduling, so no descriptor is lost,
       but a scheduler that prefers hinted queues wastes picks on it.
     - Fixed in ``62c30b7``. A completion of a queue that is not cached
       passes the misc slot without a cache entry, but its X3 lock bits
       still name an entry, and the update of ``entry_completion`` in
       ``context_pipe`` has no bypass term. A completion whose read carried
       an end-of-packet flag therefore marks an entry of another queue, and
       the next end of service of that queue reports the hint. With the pool
       exhausted most completions bypass the cache, which is why it showed
       there. The interface now says that the hint is 1 only for a queue
       that holds a complete packet (section 9). The update now requires
       ``!x3_bypass``, and the case passes.
     - bench case ``misses.ready_hint``
   * - O10
     - major
     - Hold at FF after the clock tree: 8,010 endpoints miss in flow run
       ``p7`` (-126.3 ps worst). Scan links joined registers of different
       clock gates, the RAM clocks were tapped for distance and came late,
       and the gated branches are balanced to the free tree only to within
       about 90 ps. Hold repair at the tree stalled at -32.2 ns after 9,800
       buffers.
     - Chains stitched gate by gate (``66d0ac4``, scan-input misses 4,624
       in ``p7`` to 388 in ``p9``). RAM clock taps chosen for arrival helped
       on a trial tree but not in the flow, and were not kept. The RAM taps
       and the balance of the gated branches are open.
     - runs/06_first_route.rst; no routed run yet
   * - O11
     - major
     - The bench fails on the netlist after the tree in sign-off's gate
       simulation (every run, from the first ring access on), while the
       synthesized netlist passes, sign-off's ``equiv`` proves the two equal,
       and the project's own Verilator simulation of the same netlist with
       the kit's cell models passes all twelve runs.
     - Cause not found. The bench no longer judges a port before the first
       core reset has acted (``45d955d``), which removed the first-cycle
       ARVALID failures of random starts.
     - ``signoff --only gatesim`` on ``p7``'s tree. On the final netlist of
       flow run ``r5d50`` (RTL ``62c30b7``) every run passes from every
       start, so the row is closed for that netlist
   * - O12
     - minor
     - Sign-off's ``rtl`` check fails 333 of 25,353 registers of the netlist
       after the tree, 242 of which have no partner because synthesis renamed
       or merged them (241 in the read tracker's tables). Run ``r3``'s
       global-route netlist fails 336 of 25,407.
     - Register arrays are mapped to flops before the memory passes of
       synthesis, which widened the tables' words and renumbered the event
       FIFO's bits, and state machines keep their RTL encoding
       (``flow/synth_names.tcl``). The synthesized netlist then fails 4 of
       25,409 registers, all behind 13 flops that are only ever loaded with
       1 and that synthesis removes (the event FIFO's write flags and
       ``main_command[3]``). The RTL no longer holds them (``0acb159``,
       ``62c30b7``): the write flags are gone and the ring holds the three
       low bits of its response command. No netlist of that RTL has been
       checked yet.
     - runs/11_register_names.rst (runs ``n0`` and ``n1``); on the final
       netlist of flow run ``r5d50`` (RTL ``62c30b7``) sign-off's ``rtl``
       pairs and proves every register
   * - O13
     - major
     - Detailed routing of the full design takes more than three hours: the
       first pass left 52,130 violations after 84 minutes at fourteen
       threads, most of them end-of-line keep-outs and shorts on M2.
     - The global router's M2 adjustment was raised, stacked RAMs stand
       0.48 um apart, and detailed routing starts early in a session. Run
       ``r5d50`` routed with no violation left in 3 h 32 min at twelve
       threads (39,693 after the first pass).
     - runs/06_first_route.rst, runs/14_r5d50_routed.rst
   * - O14
     - moderate
     - The bench's ring master changed its words at the rising edge that
       samples them, because Verilator runs a nonblocking assignment in a
       task as a blocking one. On the netlist after the tree ``in_valid`` of
       the node took the old value and ``in_data`` the new one, so packets
       were framed one word late. With that race removed, a packet whose W0
       and W1 arrived while the synchronized ring reset was still asserted
       had its W2 framed as a new packet and forwarded alone, against the
       rule that packets leave with three consecutive words.
     - Fixed. The ring master drives its words on the falling edge
       (``da488df``). The node takes words only after an idle input cycle
       that follows the ring reset, so such a packet and the train behind it
       are dropped whole (``89008c9``). The interface asks a ring master for
       four idle cycles after the reset.
     - bench case ``ring_reset.end_window``, which fails on the node
       without the idle cycle
   * - O15
     - moderate
     - A pick loaded before a DISABLE or a read error of its queue still
       sends the queue's visible packets, because the chainer checks the
       enable and error bits only when a pick or reload loads the queue.
       The interface now states the bounds that follow (section 15.1): no
       pick accepted after the stop's status event starts a packet, and
       each lane sends at most nine more descriptors after the DISABLE's
       write response.
     - None needed. The bounds hold in every run of the bench.
     - bench cases ``queues.disable_loaded_picks``,
       ``queues.error_loaded_picks`` and ``queues.disable_tail``, and the
       stop checks of every run (tb/README.rst, section 3.2). In
       ``test=queues`` of ``432c515`` no pick taken after the stop event started a packet
       (six and six packets of queue 32 picked after the DISABLE's event,
       two and two of queue 35 after the error's), and the lane stopped with
       nine descriptors left sent exactly nine after the write response on
       each lane. Each check fails on a copy of the design: loads that
       ignore the enable bit, loads that ignore the error bit, and lane
       FIFOs of ten entries (ten descriptors after the response)
   * - O16
     - moderate
     - A ring reset while a DISABLE waits for a held read leaves the bridge's
       command in flight, so the command takes effect without an answer, and
       every later access to a core register or ``COMMAND`` is answered BUSY
       until that read returns (interface section 14.2).
     - The design keeps the command, and the interface states the outcome
       (section 14.2): the first access that crosses to the core waits for
       the DISABLE and is then answered, and a request meanwhile gets BUSY.
       The bench sees exactly that, so the first access is not answered
       BUSY. Whether the ring side should abort the command is still open.
     - bench case ``ring_reset.disable_held_read`` in ``test=ring_reset``
       of ``432c515``: the first STATUS read after the reset was answered 2,325 cycles after
       it was sent and 54 after the held read returned, with its data; ID
       before it was answered at once and a request sent while it waited got
       BUSY. It fails on a copy of the design whose bridge drops the cut
       command
   * - O17
     - minor
     - Clearing ``LAST_ERROR`` wipes an error recorded between the master's
       read and its clear; the queue's error bit and status event remain.
       Status events made in one cycle leave in a fixed order (port 0's end
       of service, port 1's, then the other sources).
     - Stated in the interface (sections 15.3 and 9).
     - bench case ``registers.clear_race``: ``LAST_ERROR`` reads 0 after a
       clear that follows an unread error of queue 12, whose error bit and
       work-0 event remain; it fails on a copy of the design that clears
       only errors that have been read. Bench case ``lanes.status_order``
       checks at the ports that events of the three sources made close
       together are neither lost nor reordered within a source (it fails on
       a copy that loses a misc event taken with a port 1 event). The order
       of events taken in one cycle is not visible at the ports, because
       the interface gives no latency from a port transfer to the taking of
       its event, so it is not tested (tb/README.rst, section 3.3)
   * - O18
     - minor
     - The read-error rules of the interface (sections 7.3 and 13) leave
       three gaps for a verifier: only one of the two reads that may wait at
       the AR port is visible there, no bound is given on how long a packet
       released before the error bit takes to leave a lane, and an older
       work-0 event held at the status port could be taken for the error's.
     - The interface bounds the packets after an error, not the cycles:
       no pick taken after the error's status event has left the port
       starts a packet, and after the DISABLE that recovery needs each lane
       sends at most nine more descriptors. The bench now checks both for
       every error and every DISABLE. No cycle bound from the error exists,
       since picks loaded before the bit release their packets at the lane's
       rate. The invisible second AR and an older work-0 event held at the
       status port cannot be told apart at the ports, and the bench judges
       both from an earlier point than the design could, so they can fail a
       correct design but let no late read or packet pass. The 96
       lane-ready-cycle allowance stays as the bench's own limit, stricter
       than the text.
     - ``errors`` run and ``queues.error_loaded_picks`` (bench sections 3.1
       and 3.2); a copy of the design whose fetch ignores the error bit
       fails the AR check, and one whose loads ignore the error bit fails
       the pick check before the 96-cycle allowance runs out
   * - O19
     - moderate
     - Short picks over four queues per port (interface section 16.1, one
       3-descriptor packet per pick, rings of 4,096 with a low-water mark
       of 15, host latency 60, refill reads running) gave 29 cycles between
       packet starts on lane 0 in 6 of 24 seeds of a probe outside the
       bench. A pick could start in the cycle in which the walk of its
       second block was decided. That walk was dropped, the service decided
       it again behind it, and the two waited on the port one after the
       other. The first was refused seven cycles
       by a next-pointer read-modify-write, four pops of its bank in a row,
       a write-back and the other lane's overdue walk. The walk bound of
       plan section 6.3 left the pops out, and nothing bounded a service
       from its start to its first pool read.
     - A second walk decided as its pick starts joins the new chain,
       requests dropped while they wait are withdrawn from the port, and
       prefetch walks go in pick order. The link store stops the pops while
       a walk is overdue or held (``pop_hold``). Plan section 6.8 bounds a
       service from its start to its first pool read at 13 cycles (18 with
       a held walk), pops and the other lane's walks included, and the gap
       between packet starts of these picks at 27 cycles while the next
       pick's context arrives within two cycles of the previous service's
       end and at most one of its walks is held. That arrival is not
       bounded. In a probe of the case over 24 seeds about one start in ten
       had its context later (one in six before the change), by up to 15
       cycles more, and loads took up to 30 cycles in the context pipe.
     - ``make check-runs``, case ``services.rotating_refills``: widest gaps
       of 19 and 20 cycles over its four rounds. The probe (a copy of the
       bench with internal counts, not kept) found at most 11 cycles from
       a start to its first pool read, against 17 before the change, and
       widest gaps of 19 and 21 cycles, against 23 and 24. The 29 cycles
       were not reproduced in the bench before the change either, so no
       committed case fails without it

5 Review of the throughput change
=================================

The change that added the misc stage X0 to the context pipe and put chainer
walks ahead of the flags engine in the link store was reviewed from the plan
text alone, with the method of section 1. Each finding was then checked
against the RTL and given a case in ``tests/review_tb.sv``, which uses the
testbench's agents and scoreboard and binds ``tests/review_probe.sv`` into
the design. The probe asserts at most one access per context bank and cycle,
no fetch allocation while every tracker entry is in flight, no chainer walk
that trusts the next pointer of a block whose next-pointer write is still
pending, and a limit on how long a misc op waits in the lookup, on how long
it is held there by lane heads of its queue (24 cycles) and on how long a
flags request waits for its link bank (24 cycles). The two limits are the
bench's, not the plan's. They were set at about twice the largest waits on
the design, 12 cycles of lane hold in the first runs and 13 cycles of flags
wait in ``v5``, and the lane hold later came close to its limit (13 cycles
in ``v2``). ``v6_run`` runs without the flags limit.
``make check-review`` runs the seven cases in about a minute, and ``make
check-review-bad`` builds six copies of the design in the build folder, each
breaking one rule, and requires each to fail its check. Both were run and
passed. Since the fix of V6, ``make check-review`` also runs ``v6`` and
``v6_run`` on a copy whose next-pointer writes lag 24 cycles, which takes it
to about two minutes. Runs of the sustained workload were made with ``+case=sustained``,
``one_bank``, ``spread``, ``one_bank_short`` and ``spread_short`` of the same
bench and are not part of either check. Synthesis was not run.

A grant in cycle g sets the registered bank command at the end of g, so the
macro acts at the edge that ends g+1 and a read word is captured in g+2. An
op that leaves X3 in t loads the write-back register at the end of t, and
the register writes its bank at the edge that ends t+2 at the earliest.

.. list-table::
   :header-rows: 1
   :widths: 5 9 32 30 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - V1
     - not upheld
     - A bypass op leaves X3 in t with a changed word while a read of the
       same bank is granted in t, so the bank would take a read and a write
       in one cycle. In the RTL the read granted in t reaches the macro in
       t+1 and the write-back register in t+2. From t+1 until the register
       has issued, ``head_bank_free`` and ``next_bank_free`` stop every miss
       of that bank and ``victim_ready`` stops every dirty victim, because
       the two writes share the write data. A deferred fill read keeps its
       bank and the register waits behind it. A dirty victim is never granted
       while the register is full, so its tag is replaced only in the cycle
       its write is sure to reach the bank next.
     - None needed.
     - ``review_tb`` cases ``v1`` (doorbells of two uncached queues of bank 1
       at gaps of 0 to 8 cycles, and a doorbell followed by a missing pick,
       four passes, producers read back) and ``v2``: 376 bypass exits met a
       grant to their bank and 144 a victim write, with no bank taking two
       accesses. A copy whose misses ignore the register failed the bank
       assertion (bank 2, cycle 4,475).
   * - V2
     - not upheld
     - A misc op in L keeps a miss result while a lane miss of its queue
       fills an entry, or its hit entry is evicted while it waits. In the RTL
       ``misc_bypass_request`` and ``misc_can_pass`` compare the head's queue
       with the tags in every cycle, so the lookup is repeated while the op
       waits. Miss grants are one-hot over the two lanes and the misc slot,
       a look-ahead fill goes only without a head grant, and once X0 holds a
       bypass op its queue stops the lane misses. The misc head is part of
       ``entry_matched``, so the entry it hits is never a victim.
     - None needed.
     - ``v2``: queue 2 of bank 2 with its bank kept busy by fills of twelve
       queues of that bank, a pick of it 0 to 8 cycles after its doorbell in
       three rounds; producer read back, every descriptor sent, a status
       event with work after each doorbell (waited for up to 3,080 cycles,
       since the interface gives it no bound; the longest wait was 99). A copy that judged the bypass on
       the previous cycle's lookup stopped on the assertion "bypass update of
       queue 102, which is cached".
   * - V3
     - not upheld
     - A fetch waits in X3 for a tracker entry that only completions passing
       behind it could free. In the RTL the fetch scheduler offers a fetch
       only while ``free_entries`` exceeds its outstanding fetches, and a
       fetch stays outstanding until its event has been applied, after it
       left X3, so the fetch in X3 always has an entry. A good read's entry
       is freed when its completion enters the tracker's output register,
       not when it passes the pipe.
     - None needed.
     - ``v3``: 32 reads in flight with their data held and 12 more picks for
       400 cycles; no further AR, the first AR 26 cycles after the data was
       let go, all 768 descriptors sent. A copy that offered fetches on any
       free entry failed the tracker assertion at cycle 4,258.
   * - V4
     - moderate, fixed
     - A misc op can wait for ever behind lane heads of its queue, since
       ``lane_head_holds`` has no age limit. With merged picks of one queue per port every two cycles, a lane's op FIFO
       is almost never empty, so a read completion waited 89 cycles at the
       misc head and its fetch 71, the fetch scheduler and doorbells stalled
       behind them, and the lanes fell to 355 and 335 descriptors per 1,000
       cycles against the 340 of interface section 16.1.
     - A misc op held by lane heads of its queue for four cycles in a row is
       overdue and no longer waits for them. A lane head of its queue is
       held only in the cycle the op passes, so a stalled W, a re-read or a
       visibility grant that the op waits for still lets the lane go ahead.
       A head that needs a re-read keeps its priority (plan section 6.1).
     - ``v4``: queue 9 picked on both ports on every cycle the pick port
       allowed, then held on lane 0 with packets of 8 to 16 while port 1
       picked it, round trip 20, 7,000 cycles. The misc op waited at most
       9 cycles and was held by lane heads at most 6, and 1,102 status
       events came at most 39 cycles apart. On a copy whose re-read heads also
       yield, ``v2`` sends descriptors of queue 122 as queue 118. Bench run ``queues`` (case "merged picks, one queue per port,
       1 descriptor") gives 421 to 436 descriptors per 1,000 cycles per lane
       at seeds 1 to 6. The copy ``lane_hold`` of ``make check-review-bad``
       holds the misc op behind any lane op and never lets it become
       overdue, and ``v4`` rejects it.
   * - V5
     - moderate, open
     - The flags request has no bound. In the RTL no walk waits for a flag:
       a chainer walks a block again only after a refresh has moved the
       visible index past the slots it needs, and that index moves only
       after the read's ``flags_done``, so the livelock of case 1 cannot
       occur. The flags engine holds one request, in order, and leaves every
       bank that a registered walk request names, with no age limit, so the
       starvation of case 2 is not excluded.
     - None yet.
     - ``v5``: queues whose blocks all lie in link bank 0 sent as
       3-descriptor packets on both lanes while twelve other queues fill.
       The flags request waited at most 13 cycles (9 in ``v2``, 14 in
       ``v6_run``). A copy whose flags engine left every bank while any walk
       waited failed the 24-cycle limit at cycle 10,093.
   * - V6
     - serious, fixed in ``5a3ee7c``
     - A walk reads a next pointer while its update is pending. The RTL had
       no rule that orders a walk after the next-pointer write of its block.
       A chainer trusts the pointer of a block that is not its tail copy once
       the visible index is past the block, so only the time from the write
       request to the end of the fetch's read kept it safe. The next-pointer
       engine yields to pops on its bank, which can run for as long as the
       ready FIFO refills.
     - A walk is not granted while the next-pointer request at the link
       store input names its block (``walk_held``), and the engine's
       write-back register holds its bank until the write (plan section
       6.3). The write-back register needs no compare, and a hold of the
       whole bank, tried first in ``e7381a8``, cost the short-pick run 16
       descriptors per 1,000 cycles. Synthesis of ``9f76b15`` (Yosys only)
       counts 128,576 cells against 128,903 in run ``r5``, with 2,902 in the
       link store against 2,814.
     - ``v6`` (round trip 4, short reads sharing tail blocks, picks on every
       status event) and ``v6_run`` (a run of 48 bank-0 blocks popped during
       such reads). On the design the write takes at most 5 cycles from
       request to bank, none of 7,533 walks meets a pending write, and walks
       wait 32 and 8 cycles on their block. ``make check-review`` also runs
       both on ``next_lag24``, whose engine takes each request only after 24
       cycles (26 from request to bank): both pass, with 852 and 492 cycles
       of walks held. A copy with a 12-cycle lag passed ``v5``, ``v6`` and
       ``v6_run``. Without the hold the same lags fail: at 12 cycles four
       trusted walks of pending blocks and descriptors never written on
       lane 1 (queue 605), at 24 cycles the same on queue 607, which
       ``make check-review-bad`` requires of its copy ``next_late``.
   * - V7
     - moderate
     - Fill coverage leaves no margin for the internal part of a read's
       life. At ``READS_IN_FLIGHT`` = 32 the covered round trip is 256
       cycles, half the finding's.
     - Budget only. The table below gives the measured rates.
     - ``+case=sustained``, 40 queues, 4,000-cycle window after 3,000
       descriptors: 1,656, 1,643, 1,019 and 973 descriptors per 1,000 cycles
       at 240, 256, 480 and 512 cycles from the AR transfer to the last beat
       (the first beat comes 3 cycles per beat and up to 8 cycles of jitter
       earlier)
   * - V8
     - moderate
     - Picks round robin over more than eight queues of one context bank
       need a bank read and an eviction for each pick.
     - Budget only. The bank is not the binding limit in the bench.
     - 16 queues of bank 0 against 16 spread over the banks, picks of four
       packets of 1 to 4 descriptors: 1,649 against 1,667 (round trip 256),
       1,709 against 1,719 (round trip 40). One pick per 2-descriptor
       packet: 513 against 544 (round trip 40), 504 against 544 (256), both
       far below the specification for the reason of O5.
   * - V9
     - not upheld
     - Fills ranked above misc bypass reads would starve a misc op. In the
       RTL the lanes and the misc slot share ``rotate_grant`` with a turn
       that moves on every grant, and a look-ahead fill is granted only when
       no head miss is.
     - None needed.
     - the ``one_bank`` and ``one_bank_short`` runs, in which every pick
       misses in bank 0: the misc op waited at most 14 cycles
   * - V10
     - moderate
     - Lane slots run at full load in the worst mix. A missing load waits at
       the lane head in L and passes only on a usable entry.
     - Budget only.
     - the one-packet pick runs of V8; lane waits by cause are in ``make
       throughput-waits`` (runs/10_throughput.rst), not rerun here
   * - V11
     - minor
     - Cycle points missing from the plan. From the RTL: X1 has its word in
       the capture cycle (``x1_word_ready``), the write-back register holds
       its bank from the cycle after the exit until it issues, a READ,
       DISABLE or reclaim that misses waits in L until its entry is usable,
       and the flags engine serves the tracker's flags FIFO strictly in
       order.
     - The plan should state them.
     - reading of ``rtl/context_pipe.sv``, ``rtl/link_store.sv`` and
       ``rtl/read_tracker.sv``
   * - V12
     - minor
     - The cell budget sits 37 cells above run ``t1``.
     - Not checked.
     - not run; no synthesis was made for this review
