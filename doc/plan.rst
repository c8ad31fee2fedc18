.. ----------------------------------------------------------------------------
.. plan.rst : tdf specification, floorplan and clocking
.. ----------------------------------------------------------------------------

===========================
Assabet-TDF Specification
===========================

1 Design
========

``tdf`` is the transmit descriptor fetch engine of a dual-400GbE SmartNIC. It
keeps the descriptor rings of 1,024 transmit queues topped up in an on-chip
pool and hands whole packets to the two per-port transmit DMA engines. The
transmit scheduler sits in the notch of the block's L-shaped outline and sends
at most one pick (queue, port, up to four packets) per cycle. The block is
flat, in ASAP7, and runs at 892.86 MHz (1.12 ns), which is 1.5 times the
minimum-frame rate of one port (595.24 Mpps). That gives one descriptor slot
per port per cycle with headroom for chained packets.

Host rings follow *FPGA NIC 25G UDP protocol stack*, section "Pipelined queue
management", and the reads in flight are tracked in flops in an operation
table as described there. Everything seen at the ports and registers is
specified in the Assabet-TDF Interface Specification. This document covers
the organisation behind it.

The main figures of the block are listed below.

============================== ===========================================
Item                           Value
============================== ===========================================
Queues                         1,024, shared by both ports
Pool                           4,096 descriptors in 1,024 blocks of four
Reads in flight                ``READS_IN_FLIGHT`` = 32 (32 to 64 accepted)
Descriptors per queue          at most 8 x ``READS_IN_FLIGHT`` + 256 owned,
                               in the pool or in flight (512 at 32)
Tracker entries per queue      at most 3/4 x ``READS_IN_FLIGHT`` (24 at 32)
Throughput target              2 descriptors per cycle, one per lane
Pool read latency              5 cycles for every bank
Macros                         20 x ``fakeram7_256x128``, 4 x ``fakeram7_256x32``
Standard cells                 about 48,000 estimated; 127,963 after
                               synthesis at 32 reads in flight (flow run
                               ``t1``), against the specification's planned
                               size of 128,000 (section 3)
============================== ===========================================

2 Clocks, resets and modes
==========================

The clocks are listed below. Their names are used unchanged in the
constraints and the sign-off configuration.

========== ========== ======= =======================================
Clock      Functional Shift   Domain
========== ========== ======= =======================================
clk        1.12 ns    10 ns   everything except the ring node
ring_clk   4.0 ns     10 ns   register ring node, asynchronous to clk
========== ========== ======= =======================================

Uncertainty is 35 ps for setup and 10 ps for hold, with 5% OCV. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF.

The modes are listed below.

====== =========================== ==========================
Mode   Clocks                      Case analysis
====== =========================== ==========================
func   functional periods          scan_en = 0, test_mode = 0
shift  both at 10 ns               scan_en = 1, test_mode = 1
====== =========================== ==========================

``rst_n`` and ``ring_rst_n`` each pass through a ``sync_cell`` (two flops,
``stage1`` and ``stage2``) in their own domain and are used as synchronous
resets, because ASAP7 has no scan flop with an asynchronous reset. A
multiplexer after each synchronizer holds the reset inactive while
``test_mode`` is 1.

The ring node and the core talk through a bridge with a four-phase request and
acknowledge. Each control signal that crosses passes a ``sync_cell``, and the
data is held stable from request to acknowledge, so it is sampled without a
synchronizer. The ring node also follows ``core_ready`` through a
``sync_cell`` and answers an access to a core register with RESET by itself
while the core is in reset or initializing. After a core reset the core side
of the bridge serves a request only once it has seen the request line low, so
a request left from before the reset is never executed.

``DRAIN_TIME`` is held in the ring node, so it survives a core reset. The
tracker uses a copy in the ``clk`` domain, which a core reset sets to 0x0800
and the bridge handshake replaces with the ring node's value within about 60
cycles. The tracker compares its drain count with the copy every cycle, so the
update may arrive while the hold runs.

SRAMs, clock gates and synchronizers are reached only through the wrappers
``sram_256x128``, ``sram_256x32``, ``clock_gate`` and ``sync_cell``. The SRAM
wrappers gate the macro enable with ``test_mode``. The clock gate is
``ICGx1_ASAP7_75t_R`` with ``scan_en`` on its test enable. It is used on wide
registers that are seldom written (context cache entries, tracker entries,
fill buffer beats and the beat register). The flow upsizes every gate to
``ICGx4_ASAP7_75t_L`` before the clock tree is built (section 8.5).

3 Units
=======

The RTL has one module per file. The units, their pre-synthesis estimates and
their counts at first synthesis are listed below.

=================== ================================================ ========= ========================
Unit                Function                                         Estimate  First synthesis
=================== ================================================ ========= ========================
``doorbell_intake`` doorbell FIFO (8 entries), range check           600       1,245
``context_pipe``    three-slot pipe, eight-entry write-back context  5,500     27,425
                    cache in flops in front of the four context
                    banks
``fetch_scheduler`` fetch vectors, round-robin choice, read sizing,  11,000    26,395
                    reserve, reclaim sweep
``block_allocator`` free list, pop loop, ready FIFO of 16 blocks     1,500     1,393
``link_store``      four link banks, per-bank arbitration, masked    1,200     2,728
                    read-modify-write
``read_tracker``    in-flight table, AR issue, R steering, per-queue 12,000    22,729
                    order, visibility
``fill_unit``       beat register, two-beat fill buffers, leg        5,000     8,194
                    registers, per-slot pending bits
``pool_store``      sixteen pool banks, lane read pipelines, gather  6,500     13,765
                    tree
``chainer`` (two)   pick queue, list walk, packet release, lane      7,000     22,328 (11,221 and
                    output FIFO with credits                                   11,107)
``queue_status``    status event FIFO (8 entries)                    700       1,192
``register_ring``   ring node, staging registers, bridge to ``clk``  1,500     2,201 (827 in
                                                                               ``ring_bridge``)
Total                                                                52,500    130,732 (with the 24
                                                                               macros and top level)
``READS_IN_FLIGHT`` setting                                          64        64, then set to 32
=================== ================================================ ========= ========================

The counts come from flow run ``base`` at the slow corner with
``READS_IN_FLIGHT`` = 64. The ``fakeram7_256x128`` timing in that run comes
from the generated views of section 4.1, so the counts are estimates where
sizing and buffering follow macro timing.

The total is far above the estimate of 48,000. The fetch scheduler's four
1,024-bit vectors (fetch wanted by a pick, fetch wanted by the low-water mark,
picked since the sweep, and owns blocks), the tracker at about 285 cells an
entry (91 flops) and the gather tree of the pool store each cost two to four
times their estimates, and the context pipe with its three slots costs five
times its own.

``READS_IN_FLIGHT`` is therefore set to 32, the value within the accepted 32
to 64 that lies nearest 48,000. At 32 the synthesized total was 122,779 cells
(flow run ``ci``, commit ``cd87b18``), so no setting reaches the estimate, and
the covered round trip is 256 cycles (section 9.1). The specification's
planned size is now 128,000 cells, the count at RTL freeze. The timing
changes of section 8.1 and the names hook below brought synthesis to 127,963
cells (flow run ``t1``, commit ``c4babbe``). Layout adds clock tree, hold and
repair buffers to this: run ``r1`` had 130,263 cells after routing.

Synthesis keeps the RTL's register names, so that sign-off can pair every
flop of the netlist with its RTL register. ``flow/synth_names.tcl``, run as
the flow's canonicalize hook, maps register arrays to flops before the
memory passes, which would otherwise widen the tracker's table words and
renumber their bits, and keeps every state machine in its RTL encoding. It
took the registers that fail sign-off's ``rtl`` check from 335 of 25,407 to
4 of 25,409 and the cells from 127,126 to 127,790 (runs ``n0`` and ``n1``,
runs/11_register_names.rst). The 4 sit behind flops that were only ever
loaded with 1, which the RTL no longer holds (commits ``0acb159`` and
``62c30b7``). No netlist of that RTL has been checked yet.

4 Memories
==========

4.1 Macros
----------

All 24 macros are single-port. A macro performs one read or one write per
cycle, has no write mask, and its read data is valid in the cycle after the
read and only then. The memories are listed below.

============= ==================== ===== ============== ==========================================
Memory        Macro                Count Word           Index
============= ==================== ===== ============== ==========================================
Queue context ``fakeram7_256x128`` 4     one queue      bank = queue[1:0], row = queue[9:2]
Pool          ``fakeram7_256x128`` 16    one descriptor bank = 4 x group + slot, row = block row
Link          ``fakeram7_256x32``  4     one block      bank = group, row = block row
============= ==================== ===== ============== ==========================================

``fakeram7_256x32`` is the kit's macro (8.36 x 42.0 um). The kit has no
256x128, so ``fakeram7_256x128`` is generated by ``tools/gen_fakeram.py``
with the kit's pin names and pin rules: 33.25 x 42.0 um, signal and supply
pins on M4, signal pins on one vertical edge. The kit's fakeram timing is
given at TT only (clock to output 218 ps, setup and hold 50 ps). The same
script scales it to SS and FF and writes Liberty views of both macros at the
three corners, with the pins, capacitances, area and power of each. The
256x32 keeps the kit's LEF. Both macros are timed like any cell, with the 5%
OCV on top of the corner figures listed below. Every figure that rests on
these views is an estimate.

====== =============== =============== ============== ===== =====
Corner Clock to output Early, with OCV Late, with OCV Setup Hold
====== =============== =============== ============== ===== =====
SS     262 ps          249 ps          275 ps         60 ps 50 ps
TT     218 ps          207 ps          229 ps         50 ps 50 ps
FF     185 ps          176 ps          194 ps         43 ps 50 ps
====== =============== =============== ============== ===== =====

4.2 Blocks
----------

A block is 64 bytes of one queue's ring, slots 4m to 4m+3. Slot j of a block
in group g is held in pool bank 4g+j at the block's row. A block id is
{group[1:0], row[7:0]}, so there are 1,024 blocks.

4.3 Context word
----------------

The context word of a queue is laid out as below. The consumed index is
fetch - count, and the head slot is its two low bits.

========== ========== =====================================================
Field      Bits       Content
========== ========== =====================================================
producer   [15:0]     producer index
fetch      [31:16]    fetch index
count      [41:32]    descriptors owned in the pool and in flight, at most
                      the owned limit of section 9.1
head       [51:42]    block holding the consumed index
tail       [61:52]    last block of the queue's list
lowwater   [65:62]    low-water mark in blocks
log2size   [69:66]    ring of 2^k slots, k = 4 to 15
enable     [70]       queue enabled
error      [71]       queue stopped by an error
scheduler  [74:72]    flags last sent to the fetch scheduler: fetch wanted
                      by a pick [72], by the low-water mark [73], owns
                      blocks [74]
reserved   [75]       zero
base       [127:76]   ring base address [63:12]
========== ========== =====================================================

The scheduler bits let the context pipe send the fetch scheduler only changes
of its vectors. A READ command returns them as zeros. The context word carries
no end-of-packet flags for the tail block. Flags are written into the link
word by masked read-modify-write instead (section 5.3).

4.4 Link word
-------------

The link word of a block is laid out as below. The free list and the queue
lists share the next pointers.

========== ========== =====================================================
Field      Bits       Content
========== ========== =====================================================
next       [9:0]      next block of the list
eop        [13:10]    bit 10+j set when slot j ends a packet
unused     [31:14]    zero
========== ========== =====================================================

5 Operation
===========

5.1 Doorbell
------------

A doorbell writes the producer index of its queue when the new value lies
between the fetch index and consumed + ring size, modulo 2^16. A doorbell
outside that range sets the error bit and leaves the producer unchanged. A
doorbell for a disabled queue is dropped. A doorbell for an enabled queue
whose error bit is set is checked in the same way and flags no fetch, and one
outside the range reports the error again. After a doorbell the queue is
flagged for a low-water fetch when its count is below 4 x lowwater and it has
unfetched descriptors. A pick flags its queue for a fetch whenever the queue
has unfetched descriptors, and so does a doorbell applied while the queue is
in service, because the pick has already loaded it.

5.2 Read sizing
---------------

The fetch scheduler takes a flagged queue, pick flags first and round robin
within each kind. It keeps at most two fetches outstanding
(``FETCHES_OUTSTANDING``), and both may belong to one queue
(``FETCHES_PER_QUEUE``). A fetch stays outstanding until the context pipe's
event for it has been applied, so the scheduler's vectors and its outstanding
count change in the same cycle. A further fetch is offered only when a tracker
entry and four ready blocks are there for it beyond those of the outstanding
fetches, and when the pool rule of section 5.6 allows it.

A second fetch of a queue is safe because the context pipe runs the misc
operations of one queue one after the other. The second fetch reads the fetch
index and count that the first one wrote, so it sizes its read behind the
first and cannot take the count past the owned limit. Its flag may be stale when the first
fetch took every posted descriptor. The second fetch then finds nothing to
read and only clears the flags. When ``FETCHES_PER_QUEUE`` is set below
``FETCHES_OUTSTANDING``, a queue at its limit is masked out of the scan word,
so the scan moves on to the next flagged queue. The queue that is full in the
tracker is masked in the same way and keeps its flags, so that it is fetched
again as soon as one of its entries leaves.

The round-robin pointer of each kind moves to the queue after the one taken.
When no other candidate is left in that 32-queue word, it moves straight to
the next word, which saves a scan that would only find the word empty. A scan
that finds no candidate in its word also moves the pointer to the next word.

Pick fetches go ahead of low-water fetches, but after each pick fetch
(``LOWWATER_SHARE`` = 1) a waiting low-water fetch takes the next turn when
the pool rule allows it. Without that turn a steady flow of pick flags keeps
every low-water fetch waiting, so queues that are not being picked never
prefetch. A pick scan that finds only the full queue counts as a pick fetch
for this turn, since that queue's pick flag can stay set for as long as the
host holds its reads.

A read covers n descriptors from the fetch index, the smallest of:

- 16 - fetch mod 4, so that the read ends on a block boundary,
- producer - fetch,
- the slots left to the ring end,
- the slots left to the next 4 KB boundary (256 slots),
- the owned limit minus the count, where the owned limit is
  8 x ``READS_IN_FLIGHT`` + 256 (section 9.1).

The read issues when n is at least 1, n is not cut by the owned limit
alone, and the queue is not full in the tracker (section 5.4). A read that
stops at the ring end or at a 4 KB boundary is as legal as one stopped by the
producer index. A read touches at most four blocks, and its blocks are taken
from the ready FIFO before its AR issues.

5.3 Allocation and link words
-----------------------------

A read that starts mid-block (fetch mod 4 not 0) fills the rest of the
queue's tail block when the count is above 0, since the queue still owns that
block. Otherwise it starts a new block at slot fetch mod 4. The context
operation advances fetch and count, moves the tail to the read's last block,
and sets the head to the first block used when the count was 0.

Link words are written at two moments. At allocation, when a new block is
taken and the count was above 0, the old tail's next pointer is set to the
first new block. The blocks taken together are already linked in order,
because they came off the free list. As each beat of a read arrives, the
end-of-packet flags of its slots are written into its block's link word. Both
writes are masked read-modify-writes in the link store. The next-pointer write
keeps the flags, and the flag write keeps the next pointer and the flags of
the other slots, so a shared partial tail block collects flags from two reads
without any copy in the context. The flags of a failed read are never used,
because its descriptors never become visible, and the next read of those
slots writes them again before they do.

A block is freed only when all four of its slots are consumed, or when the
count reaches zero. In the second case the tail block is freed even when
partly used, so an idle queue holds no block. No later write can then reach
a freed block.

5.4 Completion and visibility
-----------------------------

A read is complete when the fill unit has reported every beat written into
the pool (``fill_done``) and the link store has acknowledged every flag write
(``flags_done``). The tracker keeps the reads of each queue in issue order as
a chain of entries in flops (head, tail and next pointers). A completed read
that is neither the head nor the tail of its chain leaves the table at once,
and the entry ahead of it takes over its next pointer. The tail stays until a
newer read is linked behind it or it becomes the head, so that an allocation
never links behind an entry that is leaving. A queue with a held read
therefore keeps only its held reads and its newest read in the table. A read
with an error leaves only as the head (section 5.8). The head is always the oldest read of the queue still in
flight, so descriptors become visible when every older read of the queue has
completed as well. Retirement takes two stages and retires one entry per
cycle, a completed head ahead of any other entry.

No queue holds more entries than the queue entry limit (section 9.1). In the
cycle after each allocation the tracker counts the entries of the read's
queue, from a register loaded with the queue's match vector at the
allocation, and a queue that has reached the limit is full until one of its
entries leaves. The limit lies above half of the table, so one queue at most
is full, and while it is no other queue can reach the limit and no count is
taken. The full flag reaches X3 three cycles after the allocation. The next
fetch of the same queue cannot be there earlier, because a misc lookup waits
while X1 to X3 hold its queue, so the count never overshoots. A fetch of the
full queue leaves X3 without a read and with its queue's scheduler flags
unchanged, and the fetch scheduler masks the full queue out of its scan
(section 5.2).

The visible index of a queue is the start of the read at the head of its
chain, or the fetch index when the chain is empty. A visibility query is
answered two cycles after it is made and includes an allocation accepted in
the query's cycle. A chainer never follows a next pointer at or beyond the
visible index and releases a packet only when its end-of-packet slot lies
below it.

5.5 Release and the head re-read
--------------------------------

A chainer takes a pick, loads the head, count and visible index from the
context cache, walks link words ahead of its pool reads and issues one pool
read per cycle. At the end of the pick it sends a release of d descriptors.
The count falls by d and the consumed index advances. Fully consumed blocks
before the block holding the new consumed index are freed as one chain with a
single link write, and the new head is the block holding the new consumed
index.

When the release ends exactly at the end of a block X and the count stays
above 0, the new head is the next pointer of X. The chainer's copy of that
pointer can be trusted only when X was not the queue's tail at the load,
because a fetch during the pick can append behind X. Otherwise the release
asks for a head re-read. The context pipe then reads the link word of X,
ordered after the next-pointer write of that fetch, before it writes the new
head and frees X. When the count reaches 0, the whole list up to the tail is
freed, and head and tail have no meaning.

A release of 0 descriptors keeps the head and frees nothing. The chainer's
head comes from its load, and a fetch can have set a new head since then
when the count was 0.

5.6 Escape reserve
------------------

Queues that nobody picks must not starve the picked ones. A fetch flagged only
by the low-water mark takes blocks only while more than 256 blocks are free,
which is what 64 reads of 16 descriptors need. A fetch for a picked queue may
go down to a reserve of 8 blocks. Reads do not know packet boundaries, so a
16-descriptor packet that starts at slot 3 can take two reads of four blocks
each, and the reserve is sized for that.

A pick fetch of a queue that does not hold the reserve is offered only while
at least 13 + 4k blocks are free, where k is the number of outstanding
fetches (section 5.2). The 13 blocks are the reserve, four blocks for one
read, and the free-list tail, which ``FREE_BLOCKS`` counts but the allocator
never pops (section 6.2). Counting the outstanding fetches keeps a block take
from cutting into the reserve.

The reserve serves one queue at a time. A pick that releases nothing, because
its packet is unfinished or its queue owns nothing, claims the reserve for its
queue if the reserve is free and the queue has unfetched descriptors
(producer differs from fetch). A queue with nothing posted would otherwise
keep the reserve for good. The holder's pick fetches may then go below the
reserve, and its low-water fetches wait above 256 free blocks as for any
other queue. The reserve is returned when the holder releases a packet,
gets its error bit or is disabled. Before it is granted again, the old holder is reclaimed
(section 5.7) as soon as it has no read in flight and is not in service,
which brings the free count back above the reserve.

5.7 Reclaim
-----------

A rate-shaped queue can own blocks for a long time without being picked. The
fetch scheduler keeps a picked-since-sweep vector, set by every load, and an
owns-blocks vector that mirrors count > 0. While fewer than 72 blocks are free
(64 plus the reserve), a sweep walks the queues round robin, at most one
word of 32 queues every 16 cycles, so a pass takes about 512 cycles. It reads
a word, clears the word's picked-since-sweep bits and asks for a reclaim of
every queue of the word that owns blocks, was not picked since the sweep last
visited the word, has no fetch wanted by a pick and does not hold the
reserve. The owns-blocks vector is kept because without it every word would
send about 30 reclaim requests that miss in the context cache.

The holder is spared because a pick never waits for a read. A queue picked
less often than once a pass would otherwise lose each read that its pick
asked for before its next pick, and never send. The holder keeps its blocks
until a pick releases one of its packets, and the return then reclaims it
(section 5.6). One queue holds the reserve at a time, so the pool held by
queues that are not picked grows by at most one queue's owned limit.

The context pipe performs a reclaim only when the queue is enabled, not in
service, in no pick queue, has no read in flight and a count above 0.
Otherwise the request is acknowledged as not done. A reclaim sets the fetch
index back to the consumed index, sets the count to 0 and frees the whole
list as one chain. The host ring still holds the rewound descriptors, so they
are fetched again when the queue is picked.

5.8 Errors
----------

An RRESP error, a packet longer than 16 descriptors, or a doorbell outside the
accepted range sets the queue's error bit and stops its fetches. For an RRESP
error the tracker sends the error to the context pipe when the failed read
retires, that is when it is complete at the head of its queue's chain, and
waits for the acknowledge, so the bit is set before the read stops being in
flight. An earlier read of the queue that is still in flight therefore
delays the error bit, and fetches of the queue go on until it is set. The
flags of the failed read are never used, and its entry is reused only after
its last beat has arrived. A chainer checks the enable and error bits in the
load answer of each pick, including the reload of a merged pick, and a pick
whose answer is LOAD_NOTHING releases nothing. A pick loaded before the bit
was set is not stopped and releases what it saw as visible, which lies
before the failed read. A fetch of a queue with the error bit set is
dropped. Errors are reported in ``LAST_ERROR`` and in the queue status.

5.9 Disable
-----------

A DISABLE clears the enable bit at once, so doorbells are dropped and new
picks release nothing. The context pipe then retries the command internally
every 16 cycles until no read of the queue is in flight, no chainer has it in service and no
pick queue holds it. Only then does it free the queue's blocks, set the count
to 0 and the fetch index to the consumed index, and answer the command. This
order keeps a chainer's release and the disable from freeing the same blocks
twice.

6 Pipelines
===========

6.1 Context pipe
----------------

Every change to a queue's state passes through the context pipe, and all
operations of one queue take effect in one order. The pipe holds an
eight-entry, fully associative, write-back cache of context words in flops in
front of the four context banks. A pick loads its queue's context once, the
chainer works on it, and the release updates it in place. A queue in service
is never evicted. At the worst mix of section 10 the pipe must apply about 2.5
operations per cycle, so it has three slots that work on different queues in
the same cycle. The slots are listed below.

========== ============ ========================================================
Slot       Input FIFO   Stages
========== ============ ========================================================
lane 0     4 entries    L lookup, W one-cycle read-modify-write of the entry,
                        P1, P2
lane 1     4 entries    as lane 0
misc       2 entries    L lookup, X0 bank read (uncached queues only), X1,
                        X2, X3 (X3 may take several cycles and writes the
                        entry or the bank as it leaves)
========== ============ ========================================================

The misc slot takes, in priority order, read errors, tracker completions,
disable retries, register commands, reclaims, fetches and doorbells. Tracker
completions pass through the pipe like any other operation, so the status
event of a completed read carries the work bit of its definition (enabled, no
error, producer differs from consumed).

A misc operation whose queue is not cached takes no cache entry, unless it
queries the tracker (READ, DISABLE, reclaim). Its read of the bank is granted
by the miss arbiter like a fill, and the operation moves on to X0 at once, so
the lookup can take the next operation in the next cycle. The word arrives
two cycles after the grant, in X1 when the operation has moved on, or else in
X0, which keeps it. X0 and X1 each hold a word of their own, because two
bypass reads can be under way. An operation on a cached queue goes from the
lookup straight to X1, and only while X0 is empty, so it never passes an
older operation and its latency stays as without X0. From X1 on, a bypass
operation runs as on a cached queue, and as it leaves X3 a changed word is
placed in a one-word write-back register, which writes the bank in the next
cycle. That register holds its bank, so no read of that bank is
granted before the write. Because the fill reads and this write-back share
the bank's write data, a dirty victim also waits while the register is full.
A grant to the misc slot needs X0 to be empty in the next cycle, which is
judged from registers alone (X0 empty, X1 empty, or X1's operation has its
word and X2 or X3 is free), so that the grant does not depend on the X3
exit.

A fetch issues in its first X3 cycle, once the allocation and next-pointer
write of the previous fetch have been taken, and leaves X3 in the cycle its
allocation is taken by the tracker. Its next-pointer write may still be held
then. A head re-read waits until it has been taken, and so does a chainer
walk of its block (section 6.3).

The slots do not forward to each other. Instead a lookup waits in the cases
below, which keep two slots from holding one queue's context in different
states.

========== ====================================================================
Lookup     Waits while
========== ====================================================================
lane       a misc operation of the same queue is in X0 to X3 and not leaving
lane       a stalled lane W holds the same queue
lane 1     lane 0's head is the same queue
lane       a head re-read that it needs is outstanding
lane       the tracker's visibility port is taken
misc       a lane head or a stalled lane W is on the same queue
misc       a head re-read is outstanding for the queue
misc       its own X0 to X3 still hold the queue
========== ====================================================================

A misc operation on a cached queue that lane heads have held for four cycles
in a row is overdue and stops waiting for them. A lane head of that queue is
then held, and takes no visibility query, in exactly the cycles in which the
misc operation passes, and after that it waits for the operation in X1 to X3
as usual. Holding it in other cycles could deadlock against a stalled W or a
re-read that the misc operation waits for. A lane head that needs a head
re-read keeps its priority, because its re-read could otherwise start in the
cycle a fetch passes and read the old tail's next pointer before the fetch
writes it.

A miss, of a lane or of the misc slot, is also held back while a misc
operation of its queue is in X0 to X3, or while the bypass write-back
register holds the bank of its queue. A queue that is not cached therefore
never has its bank word read while a newer copy is on its way to the bank.

The victim of the next miss is chosen a cycle ahead into a register and is
granted only if it is still unlocked and matches no queue in the pipe. The
tag is written when the miss allocates the entry, so a later operation on the
queue hits it and waits for the fill. An entry that is being filled or
updated is never a victim. When the write-back and the fill read fall on one
bank, the read follows a cycle later. The entry is usable three cycles after
the grant, or four when the write-back shares the bank.

A load is answered LOAD_RETRY when its queue is in service on the other lane,
or when it misses while all eight entries are in service or being filled. The
retry lets the releases queued behind the load go ahead. An operation that
queries the tracker (load, disable, reclaim) sees every allocation accepted up
to its query.

6.2 Free-list pop loop
----------------------

The allocator pops one block per cycle while its ready FIFO (16 entries) has
room and the link store does not assert ``pop_hold`` (section 6.3). Each pop
reads the link word at the free-list head, and the loop runs through the
SRAM output, a 4:1 bank multiplexer and the SRAM address of the next read.
The four link banks and the loop logic sit within 40 um of each other.
Because the free list and the queue lists share next pointers, a run of
popped blocks is already linked in order.

The fetch scheduler starts a second fetch only when eight blocks are ready,
four for each outstanding fetch. With eight entries the FIFO was full only
when nothing had been taken for eight cycles, so a second busy queue waited
for the refill after every take. Sixteen entries remove that wait, which
raised each lane of the lanes run from 728 to 823 descriptors per 1,000
cycles. The ready count at the scheduler saturates at 15, so this rule allows
at most three outstanding fetches.

The append grant depends on the pop, and so on a link bank's output. The
allocator therefore adds an appended chain to its count and tail one cycle
after the append write, and takes no new freed chain in that cycle.

The allocator never pops the free-list tail, so every freed chain is appended
with one link write behind a block that is still on the free list. Appending
behind a block already popped into the ready FIFO would leave that block's
next pointer unwritten. ``FREE_BLOCKS`` counts the tail, so at most 1,023 blocks
are allocatable.

6.3 Link store
--------------

Each link bank has its own arbiter. Its requesters are listed below in
priority order.

======== ====================================================================
Priority Requester
======== ====================================================================
1        free-list pop
2        pending write-backs of read-modify-writes
3        overdue chainer walk, for one grant
4        free-chain append
5        read-modify-write engine for next pointers
6        read-modify-write engine for flags, on a bank that no chainer walk
         waits for
7        head re-read
8        other chainer walks, alternating between the lanes
======== ====================================================================

No walk of a block is granted while the next-pointer request at the link
store input names that block (``walk_held``, below).

A walk that has been refused in four cycles in a row (``WALK_PATIENCE``) is
overdue in the next cycle and ranks third until it is granted. The count is
cleared by each grant and by every cycle in which the walk is held. Two
overdue walks alternate like the others, and a single overdue walk goes
ahead of the other lane's walk. The pop is served in the cycle it is
presented, so the link store stops it instead: while a walk is overdue,
``pop_hold`` is asserted and the allocator pops nothing. A bank has at most
one pending write-back, which waits only for the pop, and no new
read-modify-write starts on a bank that an overdue walk claims. At most one
write-back and one overdue walk of the other lane can therefore go first,
and a walk is refused in at most six cycles and granted by its seventh
cycle of waiting, pops included, counted from its last held cycle.

A held walk waits for the next-pointer engine to take the request that
names its block. From the second held cycle on, ``pop_hold`` also stops the
pops. The engine then waits at most for the write-back of its previous
request, a flags write-back of that bank, the other lane's overdue walk and
one append, all of which go by the fourth cycle, so it takes the request by
the fifth held cycle. The walk is then refused by the engine's write-back,
which goes in the next cycle because the pops are still held. A held walk
is therefore granted by the twelfth cycle from its first held cycle.

The pops lost to ``pop_hold`` are at most three for an overdue walk and five
for a held one, against a pop rate of one per cycle where 0.5 is needed at
full rate (section 10).

A chainer's lane stalls while its walk waits, but a flags write only delays
the completion of its read. The flags engine therefore leaves a bank that a
registered walk request names, even when the walk then loses that bank to a
requester above it.

A walk must never read a next pointer before its update is in the bank. The
fetch that appends block y behind the tail x hands the update x -> y to the
next-pointer engine, which ranks below pops, write-backs and appends. With a
fast host the read of y can complete and make y visible before the engine
has taken the update. A walk of x would then return the old pointer, which
the chainer trusts because x is no longer the tail. Two rules keep the
order.

- No walk of a block is granted while the next-pointer request at the link
  store input names that block (``walk_held``).
- Once the engine has taken the request, its write-back register holds the
  bank for every requester until the write issues, as for any
  read-modify-write.

The request register is loaded at the same clock edge as the fetch's
allocation register, so it is in place before the read's AR can issue, and
every walk that can see the read's descriptors as visible is decided after
it. A walk granted in the cycle after the write-back reaches the macro after
the write.

``walk_held`` compares each lane's walk block with ``next_write.block``, ten
bits of registers on each side, and gates that lane's walk grant beside the
bank's busy term. The busy term passes through the engine, flags and
re-read decisions and arrives later than the compare, so the hold adds no
gate level to the walk grant, and it is not on the pop path. The write-back
register needs no compare of its own, because its bank is already busy.
Holding every walk of the request's bank instead, a 2-bit compare, cost the
short-pick run 16 descriptors per 1,000 cycles (530 and 527 per lane fell
to 521 and 519 in bench run ``test=misses`` with that rule, commit
``e7381a8``), while the block compare leaves that run, the workload and the
wide workload cycle for cycle as they were.
Holding the completion of the fetch's read until its next-pointer write is
in the bank was not taken, because it needs a done signal from the link
store and a bit per tracker entry, and it would delay the visibility of
every fetch that appends.

The link store does not forward. A bank with a write-back pending accepts no
new read-modify-write, so no engine reads a word whose last update is still
on its way. Pops never touch allocated blocks, so they need no ordering
against the other requesters.

The next-pointer engine goes ahead of the flags engine because a fetch waits
for it in the context pipe, and it comes at most once per fetch. The pop is
known only from a link bank's output. Priorities 2 to 8 are
therefore settled as if no pop took place, and the pop then cancels the
requests on its own bank and the new read of an engine whose write-back it
holds up. A cancelled request is repeated in a later cycle. The macro output
thus reaches the other banks' addresses only through the final pop select,
and each ready output only through its last gate. For the same reason no
write-back target is loaded on the pop decision. The next-pointer engine
starts only with its write-back register empty, and the flags engine takes
each request into one register and keeps a second copy while a pop holds its
write-back.

The overdue state is a flop per lane, set from the refusal count and cleared
by the registered grant (``walk_response_valid``) rather than by the grant
itself, so no pop decision reaches it. ``pop_hold`` comes from these flops
and a flop per lane of the held state, two gates deep, and enters only the
allocator's ``pop_valid``, which is early beside the macro output on the
pop loop. The overdue claim joins the busy term beside the write-backs and
the append, one gate behind the flop, the walk's bank decode and its valid,
and does not depend on the ``walk_held`` compare. A walk that becomes held
while it is overdue therefore keeps its bank from the other requesters for
one cycle, after which the cleared count releases the bank to the
next-pointer engine. Each walk grant gains one select between the
write-back busy term and the full busy term, which lies on the arbitration
path from the request registers to the bank address and the ready outputs.
The path from the macro output through the pop loop is unchanged.

6.4 Read tracker
----------------

AR leaves through an output register with one skid register behind it. While
the drain time runs, the tracker accepts no allocation and reports no free
entry.

An R beat is captured in an arrival register beside F0, its ID is looked up in
the next cycle, and the result goes to a steer register beside F1. A beat
whose ID has no read allocated, or that lies beyond its read's block count, is
dropped. ``m_axi_rready`` is computed from the arrival and steer registers and
the room for flag writes, without the fill buffer, whose state arrives too
late. The R port therefore takes at most two beats every three cycles (0.67
beat per cycle, against 0.5 needed at two descriptors per cycle).
``m_axi_rlast`` and ``m_axi_rresp[0]`` are not used.

6.5 Fill path
-------------

The R beat is registered in F0 at the south pins. One F1 register per leg
(groups 0 and 1 in the west leg, groups 2 and 3 in the south leg) takes every
beat and drives the banks of that leg. Behind each F1 a fill buffer holds two
beats with per-slot pending bits. Each slot is written as soon as its own
bank is free of lane reads in that cycle, buffer slot 0 wins when both beats
want one bank, and each buffer slot retires on its own. One ``fill_done`` goes
to the tracker per cycle. Waiting for a whole idle group would lose fill
bandwidth whenever a lane reads any bank of the group.

A unit-level simulation of the fill path with 0.5 pops and 0.8 walks per
cycle in the link store reached 0.565 beats per cycle, limited by the
bandwidth of the flag writes. That simulation is not part of the repository,
so the figure is an estimate until a committed test measures it.

6.6 Chainer
-----------

Each chainer serves the picks of its port in order. It holds three contexts
ahead of its lane, each with its first two link words walked, and keeps at
most four queues loaded and not yet released. With more, the two lanes can
fill the eight cache entries with queues in service and deadlock.

The loaded queues always form an unbroken run from the front of the lane's
pick order. A load answered LOAD_RETRY holds back the loads behind it, and a
queue answered OK behind a retried or unloaded pick is handed back with an
empty release and loaded again later. The hand-back is marked in the release,
and the context pipe makes no status event for it. Otherwise each lane can
hold, for a later pick, the queue that the other lane's head pick waits for.

The ``qstat_ready_pkt`` hint of a service stopped by its packet limit comes
from the front link word after the last released end of packet and from the
walked link words behind it (at most three words, at least 8 descriptors past
that end). While no later pick of the lane has been accepted, the last
packet waits for a chain walk in flight and for the cycle after its answer or
after the start, so that those words are walked first. The wait also holds
the pool reads of that packet, so it is not made when a later pick waits,
and it costs no lane cycle in a stream of picks.

An end-of-packet flag is trusted only for slots below the visible index at the
walk, and a next pointer only when its block was not the queue's tail at the
walk. A release is sent only after the pool store has taken every pool read of
its pick, so no freed block is read. Each lane has an output FIFO of 9
entries, and the chainer issues a pool read only against one of 9 credits.
``laneN_ready`` drives only the load enable of the output register.

Walk requests are queued with their tags, and up to two wait for the link
store. A walk is decided from the registered count of waiting requests, so
the walk grant, which follows the pop, only advances the send pointer. The
request still leaves one cycle after its decision. When the answer of a list
walk arrives while only the front link word is held, the walk of the block
after it is decided in that cycle, with its block number taken from the
answer, so the list is walked at one block every two cycles instead of three.

A request whose answer would be dropped (a chain walk of a service that has
ended or restarted its chain, or a walk of an entry that has been freed)
leaves the link store port in the cycle after it is dropped, granted or
not, one request per cycle. Its tag leaves the tag queue one cycle later,
as the tag of an answered request does, because every answer comes in the
cycle after its grant. The link store still sees the dropped request in
that one cycle, so that ``walk_valid`` stays a register term. Prefetch
walks go in pick order. Only the oldest entry that is not ready walks, so a
walk of a later pick never waits on the port ahead of one that the next
service needs. A pick may start while the walk of its second block waits,
or in the cycle that walk is decided, and the walk then becomes the first
chain walk of the service.

Each merged pick waits for one refreshed context. At most seven refreshes
are outstanding, and a merge waits at that limit.

6.7 Pool read
-------------

Each lane has its own read pipeline with equal depth for every bank, shown
below.

===== ======================== =============================================
Stage Register                 Place
===== ======================== =============================================
P0    request                  chainer, inner corner
P1    bank read                pool macro takes the address
P2    group gather             channel of the bank's group
P3    corner gather            inner corner
P4    edge                     between the inner corner and the west edge
P5    lane output              west edge
===== ======================== =============================================

P5 is the chainer's lane output register, which drives ``laneN_desc`` and the
other lane outputs. It is loaded from P4 through one 2:1 multiplexer, whose
other input is the lane's output FIFO. Every descriptor also enters that FIFO
and stays there until its transfer is seen, so a lane that holds
``laneN_ready`` low is served from the FIFO. Without contention a descriptor
stands at the lane port exactly five cycles after P0, for every bank.

Lane reads win over fill writes. When both lanes want one bank, the lane
holding the priority, which alternates every cycle, reads it. The displaced
lane reads its second candidate instead when that lies in another bank. That
descriptor reaches P4 one cycle ahead of its predecessor and is written into
the FIFO one entry past it, so the lane still sends in order. After such a
step-around the lane runs one cycle behind until it has an idle cycle.

6.8 Service timing
------------------

A service starts in the cycle in which the previous service of its lane
finishes, or later if its entry is not yet ready, that is, while its context
or its head link word is still on its way. Its first pool read is issued one
cycle after its first packet is committed, once the reads of the previous
service have been issued. When that packet ends in the head block, the read
can be issued two cycles after the start, and when it ends in a second
block whose link word came with the entry, four cycles after it. The steps
for a packet that ends in a second block still to be walked are listed
below. The walk is the service's first chain walk (section 6.6), s is the
start cycle, d the number of withdrawn requests ahead of the walk on the
port, and r the number of cycles in which the link store refuses it.

================ ==========================================================
Cycle            Step
================ ==========================================================
s                start, with the second walk waiting or decided
s + 1            head block taken up to its end, without a commit
s + 1 + d        walk presented to the link store
s + 1 + d + r    walk granted
s + 2 + d + r    link word answered and queued as a record
s + 3 + d + r    front record moves to the second block
s + 4 + d + r    end of packet found, packet committed, service finished
s + 5 + d + r    first pool read issued
================ ==========================================================

At most two requests wait on the port, so d is at most 2, and r is at most
6, or 11 for a held walk (section 6.3). The first pool read is therefore
issued at most 13 cycles after the start, or 18 with a held walk, with the
pops and the other lane's walks included. This holds for a first packet
that lies in the first two blocks and is visible when its context is
loaded. A packet that becomes visible only after the load is walked again
after a refresh and is not bounded here.

Packet starts on a lane are as far apart as the first pool reads of their
services, plus one cycle when the other lane displaces the read (section
6.7). For the short picks of the Interface Specification, section 16.1, let
service A finish in cycle f. Its first pool read is issued in f + 1 or
later, and the next service B can start in f.

- If B's entry is ready by f, its first read follows at most 13 cycles
  after f (18 with a held walk), and the packet starts are at most 13
  cycles apart (18).
- Otherwise B's head walk is still outstanding. The only requests that can
  stand ahead of it are A's chain walks, which are dropped in f, and
  requests dropped earlier. All of them are withdrawn by f + 2. If B's
  context has been answered by f + 2, the head walk is decided by then,
  presented by f + 3 and granted by f + 3 + r1.
  B starts two cycles after that grant, with nothing left ahead of its
  second walk (d = 0), so its first read is issued by f + 10 + r1 + r2.
  The packet starts are then at most 10 + r1 + r2 cycles apart, 22 with
  six refusals for each walk.

When B's context has been answered by f + 2 and at most one of its two
walks is held, the packet starts of these picks are therefore at most 27
cycles apart, the bound of section 16.1. Both walks are held only when two
fetches of B's queue append one behind the other while the walks wait, and
that case is not bounded by 27 cycles.

The time by which the context arrives is not derived here. B's entry is
allocated only when one of the three entries is free and no older pick of
its queue is unreleased, its load is accepted only while fewer than four
queues of the lane are loaded and not released (section 6.6), and the load
then passes a lane slot of the context pipe, which also carries the
releases (section 6.1). A later context adds its delay beyond f + 2 to the
gap. The bench case ``services.rotating_refills`` checks the gap at the
lane, and review O19 gives how often the context came late.

7 Scan
======

Full scan covers every flop. A project script swaps the flops for SDFH cells
and stitches 16 chains by location: chains 0 to 14 on ``clk`` and chain 15 on
``ring_clk``. No chain ends on the first stage of a synchronizer. Clock gates
take ``scan_en`` on their test enable. In ``shift`` the SRAMs are disabled and
both resets are held inactive. The estimate of 18,000 flops gave about 1,200
flops a ``clk`` chain. Run ``r3``'s global-route netlist has 24,839 flops on
``clk`` and 503 on ``ring_clk``, so each ``clk`` chain holds 1,655 or 1,656
flops and a full load takes 1,656 shift cycles, 16.6 us at 100 MHz (``make
check-scan``).

8 Floorplan
===========

8.1 Outline
-----------

The outline is a square of side S minus its northeast quarter, which holds the
scheduler. S is chosen so that the standard cells and macros fill 48% of the
L-shaped core, because the bank crossbar is wire-bound. The area behind S is
derived below. The cell area is a pre-synthesis estimate and is replaced by
the measured area at RTL freeze, when the outline joins the limits.

================================== ============================= ============
Item                               Basis                         Area (um2)
================================== ============================= ============
``fakeram7_256x128``               20 x 33.25 x 42.0 um          27,930
``fakeram7_256x32``                4 x 8.36 x 42.0 um            1,405
Scan flops (estimate)              18,000 x 0.36 um2 (SDFHx1)    6,560
Other cells (estimate)             30,000 x 0.08 um2             2,400
Total                                                            38,295
L-shaped core at 48%               38,295 / 0.48                 79,780
================================== ============================= ============

The L is three quarters of the square, so S = sqrt(79,780 / 0.75), about
326 um, and each leg is about 163 um wide. Every 1,000 um2 of cell area moves
S by about 4.3 um. The macro figures rest on the generated views and are
estimates too. The first synthesis counts more than twice the estimated cells
(section 3), so S grows when the measured area replaces the estimate.

The RTL is frozen at commit ``82904db``. Its synthesis (flow run ``p5``, at
scan size) measures the areas below, and the outline that they give at 48% is
fixed in ``flow/config.mk`` (``TDF_SIDE``). Later RTL changes need a reason
from a report, a review or a failing test, and the outline stays. Five have
been made since, each for the worst paths of a placed timing report, each
with the same cycle behaviour and bench figures. The misc pipe's index
differences moved from X1 to X2 (flow run ``p3``, commit ``a16c3c8``). The
context pipe's stall, grant and victim paths then start at flops of their
own: lane FIFO heads, decoded cache entries, a registered allocation ready
in the tracker, a split address add, and lane FIFO writes that a chainer's
late release only selects (flow runs ``p7`` and ``c1`` to ``c3``, commits
``77bc71a`` to ``281560e``). The cell count moved by less than 1%.

================================== ============================= ============
Item                               Basis                         Value
================================== ============================= ============
Standard cells                     127,385 cells at scan size    18,846 um2
Macros                             20 + 4 RAMs                   29,334 um2
Side S                             smallest multiple of 1.08 um  369.36 um
                                   that keeps 48% or less
L-shaped core                      (S - 2.16)^2 - (S / 2)^2      100,729 um2
Die                                0.75 x S^2                    102,320 um2
Bounding square                    S^2                           136,427 um2
Utilization over the core          48,180 / 100,729              47.8%
================================== ============================= ============

The limits hold the die area to the bounding square, because the block's LEF
gives its size as that square (the kit's technology LEF has no overlap
layer).

A sixth RTL change since the freeze follows a failing test. Once the bench's
ring master stopped changing its words at the edge that samples them (commit
``da488df``), the ``ring_reset`` run failed on the netlist after the tree and
on the RTL. A packet whose first two words arrived while the synchronized ring
reset was still asserted had its third word framed as a new packet and
forwarded alone. The node now takes words only after an idle input cycle that
follows the ring reset (commit ``89008c9``). This adds one flop, and the
latency and cycle behaviour of every other case stay as they were.

A seventh change removes a flop that sign-off's ``rtl`` check could not
pair. Bit 3 of the ring node's response command was set in every response,
and its flop was only ever loaded with 1, so synthesis dropped it. The node
now holds the three low bits alone (commit ``0acb159``).

An eighth change follows the wait counts of section 11 (commit ``c4babbe``).
The flags engine of the link store leaves a bank that a chainer walk waits
for, and a misc op that misses waits for its bank word in a stage X0 of its
own (sections 6.1 and 6.3). The ports see the same transfers, only in other
cycles. Synthesis of flow run ``t1`` counts 127,963 cells against 127,126 in
run ``r3`` (0.7% more), and the outline stays.

A ninth change follows a failing bench case (commit ``62c30b7``). The
completion of a read whose queue bypassed the context cache still marked
the cache entry named by its lock bits, so another queue reported
``qstat_ready_pkt`` at its next end of service. The mark now needs a cached
queue. The same commit drops the write flags of the scheduler events, which
were always set and which synthesis removed. No cell count of this RTL is
recorded yet.

8.2 Placement
-------------

Data enters on the south edge, is stored around the notch and leaves on the
west edge, and the placement follows that flow. The L holds three quadrants:
NW (top of the west leg), SW (the elbow) and SE (the south leg).

- The 16 pool banks form a band around the notch as four clusters of four. A
  cluster is two columns of two macros with their pin edges facing a channel
  of 16 um (14 um at least, widened so that every row in it crosses an M9
  strap of each net), 82.55 um wide and 84.48 um tall. The channel holds the
  group's gather register and write-data fanout. No macro pin faces the die
  edge or the notch. The two macros of a column, and stacked clusters, stand
  0.48 um apart: abutted, the clock pin at the top of one and the first read
  pin at the bottom of the next left 26 M4 spacing violations that the
  router could not remove (run ``r3``). The spacer is a multiple of the M4
  pitch and lies inside both macros' row halos.
- Groups 0 and 1 stand along the west side of the notch, 14 um from it, group
  1 flush with the north edge and group 0 below it, nearer the inner corner.
  Stacked, they are 169.4 um tall and fit the 184.7 um of the NW quadrant,
  so the band stays about 14 um above the inner corner.
- Groups 2 and 3 stand along the south side of the notch, 14 um from it,
  group 3 flush with the east edge. Side by side they are 165.1 um wide and
  fit the leg with about 18.5 um to spare.
- The chainers, pick queues, P0 and P3 sit in SW at the inner corner, next to
  the pick and status pins. The farthest bank, at the east end of SE, is
  about 385 um of wire from the west edge (200 um from its group's channel to
  the inner corner and 185 um on to the lane pins), spread over the P2 to P5
  stages.
- Context banks, the link cluster, the tracker and the fetch scheduler fill
  the rest of SW.
- F0 sits at the AXI pins and each F1 at the entry of its leg.

If the clusters do not fit, the macro aspect (down to 16.7 x 84.0 um) or the
cluster shape changes, never the utilization. Macros are unrotated (R0, or MY
to face a channel), and they are flush with the core edge or at least 14 um
from it, because narrower rows get no tap cells.

Global placement is timing-driven at a target density of 0.50. The cells
take 19,822 um2 of the 66,172 um2 that the RAMs and the notch leave free in
the core (run ``r4``), so they fill about 60% of that room and are packed
towards the inner corner, where the first routing pass left about 40,000
violations (runs ``r1`` and ``r3``). A density of 0.35 covered about 85% of
the room, but it moved the pool's read multiplexers west of the south leg,
and 205 nets of group 3 then crossed group 2 through the 0.48 um gap between
its stacked RAMs, the only row of the leg with M2 and M4 free. Global
routing of that run (``r5``) still had 197 tracks of overflow in the gap
after 30 iterations. Routability-driven placement is off, because it ran
eight rounds at 21% of the tiles overflowed without improving, and
congestion is judged at global routing instead. Detailed placement keeps
one free site on each side of every cell, which gives each pin room for its
M2 access (run ``r1`` left 26,000 of its 43,066 first-pass violations on
M2).

8.3 Pins
--------

``flow/pins.tcl`` places the pins by interface and edge, as below. The
specification allows M4 to M6. Edges that run east and west (the south edge
and the notch's south side) take pins on M5, the vertical layer, and edges
that run north and south (the west edge and the notch's west side) take pins
on M4. M4 alone holds the 284 lane pins in about 54 um of the west edge, so M6
carries no pin. The pin count per edge, taken from the port table of the
Interface Specification, is given below.

============ ===== ============================================ ======= ===========
Edge         Pins  Interfaces                                   Layer   Pitch (um)
============ ===== ============================================ ======= ===========
south        708   AXI 608, doorbell 28, ring 34, scan 33,      M5      0.144
                   clocks, resets and test mode 5
west         284   lane 0 and lane 1, 142 each                  M4      0.192
notch, south 15    picks                                        M5      0.144
notch, west  14    queue status                                 M4      0.144
============ ===== ============================================ ======= ===========

The R channel's 523 pins start at x = 0.35S and run east every 0.144 um
(three M5 tracks) to x = 204.5 um, inside the 0.6S that the beat register's
place allows, and the script stops if they would pass it. The 85 AR pins lie
just west of them, 2 um apart, and the doorbell, ring, clock, reset and scan
pins further west. The lane pins are centered on the west edge at y = S/2,
lane 0 below lane 1, so both ends of the pool band are about equally far
away. The pick pins start 2 um east of the inner corner on the notch's south
side and the status pins 2 um north of it on its west side, so both lie
within 4.2 um of the corner. Notch pins lie inside the block against the
notch edge. The coordinates of every group are given in the Integration
Notes, section 5.

8.4 Layers and power
--------------------

Signals route on M1 to M7 and the power grid uses M8 and M9, with the block
supply pins on M9. Macro supply pins on M4 reach the grid through stacked
vias. The grid must hold the static IR drop to 3% per rail with 4.0 mW per
``fakeram7_256x128`` and 1.2 mW per ``fakeram7_256x32`` (84.8 mW for the
macros, estimates).

The stacks from the RAMs' M4 straps to the M9 straps take four cuts a row at
a pitch of 0.114 um (``flow/pdn.tcl``), so that their landings are 0.366 um
wide on M4 and M5 and 0.374 um on M6 and M7. Seven cuts broke the deck's
maximum M7 width (rule M7.W.2, run ``r7e``) and five gave an M5 width that is
an even multiple of the minimum (rule M5.W.3, run ``r7z``).

The 1.08 um strip between the core's rows and the notch holds no cell. It is
kept out of routing from a row height beyond the core, on M2 along its whole
length and on M3 to M7 except across the notch pins, which keep a window one
micron wider than their group on each side (``tdf_notch_strip_keepout`` in
``flow/lib.tcl``). Without it the router ran wires along the strip and left
them within the spacing of the notch's obstruction (runs ``r7`` to ``r7z``).

8.5 Clock tree
--------------

The ``clk`` tree is built by the flow's tree builder from ``BUFx12_ASAP7_75t_L``
alone, which keeps the insertion delay near 300 ps, and is sized with the M5
wire figures (about 19 ohm/um instead of the platform's 51), because clock
wires route on M5 and above. Three steps of the project's own frame it, in
the order below.

======================== ==================================================
Step                     Action
======================== ==================================================
before the tree          The 24 RAM clock pins are taken off the clock, so
(``clock_tree.tcl``)     that the builder does not give the macros a tree
                         of their own well ahead of the registers. The
                         clock gates are upsized from ``ICGx1`` to the LVT
                         ``ICGx4``, which scales with the tree's buffers
                         across corners.
RAM leaves and           Each RAM gets a leaf buffer beside its clock pin,
repeaters                fed from the net of the nearest ungated register
(``clock.tcl``)          leaf. Placement parasitics are then estimated and
                         every clock wire over 50 um gets repeaters
                         (``repair_clock_nets -max_wire_length 50``).
balance and repair       The SDC is read again so that every port budget
(``clock.tcl``,          counts from the mean clock arrival at the
``clock_balance.tcl``)   registers. Each clock gate's branch is moved
                         toward the free registers' mean at the fast
                         corner, within its enable's setup slack, and each
                         RAM is fed from the tree net that clocks it 40 ps
                         ahead of the registers, which covers its 50 ps of
                         hold on the write data. Setup and hold are then
                         repaired with a 10 ps hold margin.
======================== ==================================================

The repeaters follow run ``r4``. The pool banks' feed there was one 343 um
net, which came out 150 ps slower at global routing than its placement
estimate, so hold at the RAMs' write data missed by up to 136.3 ps at FF.
With repeaters added to ``r4``'s tree in a trial (118 buffers on 81 nets),
that miss fell to 46.2 ps, and the rest is left to the repair after global
routing (runs/12_r4_clock_wires.rst). Run ``r5``'s tree stopped because the
repeaters ran before any parasitics had been estimated, and the estimate
now comes first (commit ``142e625``). No tree with the repeaters has been
built through the flow yet.

9 Sizing
========

9.1 Covered round trip
----------------------

A tracker entry covers at most 16 descriptors, and the lanes take two per
cycle, so ``READS_IN_FLIGHT`` entries cover a host read round trip of
16 x ``READS_IN_FLIGHT`` / 2 cycles, 8 cycles an entry. With
``READS_IN_FLIGHT`` = 32 that is 256 cycles, against 512 at 64.

One busy queue per port must reach the same round trip at one descriptor per
cycle, so it needs 8 x ``READS_IN_FLIGHT`` descriptors in flight, half of the
table. Its count also holds the descriptors that wait in the pool for their
release. A service releases its descriptors only at its end, so up to 64 are
held by the pick in service, and the next pick's 64 must already be visible
when that service ends. A read adds up to 16 more, and the loop from a
release through the context pipe to the next read takes a few tens of cycles
at one descriptor each. These come to about 190 descriptors, and the owned
limit is set with margin to

   owned limit = 8 x ``READS_IN_FLIGHT`` + 256,

which is 512 at 32 reads in flight and 768 at 64 (``max_owned`` in
``rtl/tdf_pkg.sv``). A 10-bit count holds it at every accepted setting.

The busy queue of a port needs half of the table only when its reads carry
16 descriptors. Its reads are shorter where the fetch index is not a multiple
of four, at the ring end and at 4 KB boundaries, and where the producer index
stops them. One queue may therefore hold more than half of the entries, but
not all of them, or a host that holds every read of one queue stops every
other queue. The limit is set to

   queue entry limit = 3/4 x ``READS_IN_FLIGHT``,

which is 24 at 32 reads in flight and 48 at 64 (``max_queue_entries``). The
busy queue keeps its round trip as long as its reads average 10.7
descriptors (8 x ``READS_IN_FLIGHT`` descriptors in 3/4 x ``READS_IN_FLIGHT``
reads). The other
queues keep a quarter of the table whatever the host does with the reads of
one queue, which covers 64 cycles at 32 reads in flight and 128 at 64 at full
rate. At 64 the limit equals the 48 reads of 16 descriptors that the owned
limit allows. A limit above half of the table also lets the tracker keep a
single full flag (section 5.4).

9.2 Pool
--------

The pool holds 1,024 blocks, of which 1,023 are allocatable. At most
4 x ``READS_IN_FLIGHT`` blocks are allocated to reads in flight (128 at 32),
8 form the reserve, and the rest hold fetched descriptors that wait for
release. Low-water fetches stop at 256 free blocks, which covers a full set of
reads in flight at 64 as well as at 32, so they can never take the blocks that
picked queues need. The reclaim sweep starts below 72 free blocks. Idle queues
hold no blocks.

A queue at the owned limit holds at most (owned limit + 6) / 4 blocks,
rounded down, because its head and tail blocks can each be three slots short.
That is 129 blocks at 32 reads in flight and 193 at 64. Two busy queues, one
per port, then hold at most 386 blocks at 64, well clear of the low-water
floor. A queue whose read the host holds keeps its blocks and, when its pick
released nothing, the escape reserve until the read returns. Five such queues
at 32 (645 blocks) or three at 64 (579 blocks) still leave more than 256
blocks free, so every fetch of the other queues passes the low-water floor
without the reserve, and the sweep does not start. These are the numbers of
held queues that the Interface Specification, section 7.4, gives. In the
tracker a held queue keeps only its held reads and its newest read, or up to
the queue entry limit when all of its reads are held (sections 5.4 and 9.1),
so these queues must also keep fewer than ``READS_IN_FLIGHT`` entries in all.

10 Budgets
==========

The budgets below are the figures the design is held to. The cell budget is
the specification's planned size, which replaced the first estimate of about
48,000 after synthesis and 55,000 after layout when the RTL was frozen.

=================== ==========================================================
Item                Figure
=================== ==========================================================
Cells               128,000 after synthesis (127,963 in flow run ``t1``)
Throughput          2 descriptors per cycle sustained on the two lanes with
                    fills running
Pool read           5 cycles, P0 to the lane port (P5), for every bank,
                    without contention
Fill bandwidth      0.67 beat (4 descriptors each) per cycle at the R port,
                    0.5 needed
Free-list pop       1 block per cycle, 0.5 needed at full rate
Pool bank load      2 lane reads and 2 fill writes per cycle over 16 banks
Context bank load   about 2.5 accesses per cycle over 4 banks at the worst mix
Context operations  about 2.5 per cycle at the worst mix
Link bank load      about 3 accesses per cycle over 4 banks at full rate
SLVT                at most 28% of cells
IR drop             3% per rail
Port timing         placed at SS with scan, clock gates, OCV and uncertainty,
                    within 5% of 1.12 ns before layout proceeds
=================== ==========================================================

The worst mix is one two-descriptor packet per pick, one pick per cycle, every
pick a miss in the context cache, and doorbells at one every four cycles. Each
pick then costs a bank read and an eviction write, and the doorbells add about
0.5. The link bank load counts at full rate 0.5 pop reads, 0.5 walk reads,
0.5 flag read-modify-writes (two accesses each), about 0.25 for next-pointer
writes and up to 0.75 for free-chain appends and head re-reads.

The time left inside the block on each port path follows from the clock
period, the external delay and the setup uncertainty, as below.

============== ========= ============== =============== ======================
Interface      Period    External delay Setup margin    Left inside the block
============== ========= ============== =============== ======================
AXI, doorbells 1.12 ns   615 ps         35 ps           470 ps
lanes          1.12 ns   500 ps         35 ps           585 ps
picks, status  1.12 ns   450 ps         35 ps           635 ps
register ring  4.0 ns    1.6 ns         35 ps           2.365 ns
============== ========= ============== =============== ======================

The AXI and doorbell pins are the tightest. Their port registers sit at the
pins and the only logic between a ready input and a flop is the load enable
of the output register it controls.

11 Status
=========

The testbench measures the figures below at ``READS_IN_FLIGHT`` = 32.

============================== ====================== ==========================
Case                           Measured               Required
============================== ====================== ==========================
``workload.sustained``         1,634 descriptors per  2,000 (the specification's)
                               1,000 cycles
``lanes.one_queue_per_port``   931 and 926 per 1,000  900 per lane (the
                               cycles                 testbench's)
============================== ====================== ==========================

The figures come from the bench on commit ``c4babbe``, which lets chainer
walks go ahead of the flags reads at the link banks (6.3) and holds a misc op
that misses in X0 (6.1). The workload figure moves by about 20 with the seed.

``make throughput-waits`` counts, on the workload and on bursts of short
picks, the waits of every context-pipe slot, the state of each chainer, the
reasons a link bank refuses a walk and the lifetime of each tracker entry.
Before these two changes the misc slot passed an op in 41% of the cycles and
waited for bank words in 32%, and each chainer waited for its next walked
block in 47% of its cycles. The tracker now bounds the workload. Its entries
average 15.8 descriptors and live 288 cycles, 266 of them from AR to the last
beat and 18 from the last beat to completion, so 32 entries carry at most
about 1,750 descriptors per 1,000 cycles against a host round trip of
256 cycles. Two descriptors per cycle need every read to carry 16
descriptors and to live no longer than 8 cycles per entry in flight, host
latency included.

The items that are still open are listed below with their state. The
review rows named are those of doc/design_review.rst, and the sign-off misses
stand in ``signoff/pending``.

=========================== ====================================================
Item                        State
=========================== ====================================================
Sustained throughput        Open (review O2). 1,697 against 2,000 in the
                            bench's workload run, bounded by the tracker at
                            about 1,750 (above). Listed in
                            ``signoff/pending``.
Short picks over several    Open (review O5). ``misses.short_picks`` fails on
queues                      the design and is a listed miss. The short-pick
                            bounds of the Interface Specification, section
                            16.1, are met in the bench. For four queues in
                            turn, section 6.8 derives the 27 cycles only
                            while the next pick's context arrives in time,
                            which the context pipe does not bound (review
                            O19).
Held reads across queues    Fixed (review O1). A held queue keeps only its held
                            reads and its newest read in the tracker (5.4),
                            and a queue whose every read is held keeps at most
                            3/4 of the entries (9.1), so one queue never stops
                            the others. Several held queues are bounded by
                            the pool (9.2) and by the entries they keep in
                            all. ``lanes.held_read`` and ``reads.held_heads``
                            pass (a first read held in one queue at 32 reads
                            in flight and in two at 64), and so does
                            ``reads.held_queue``, which holds every read of
                            one queue at 32 and at 64. ``reads.queue_limit``
                            checks that such a queue is back at its limit of
                            24 (48 at 64) after each of 360 pairs of returns
                            of its oldest reads.
Fill path rate              Estimate. The 0.565 beats per cycle of section 6.5
                            come from a simulation outside the repository, and
                            no committed test measures the fill path alone.
Routed layout               Closed for ``r12c3``, the current RTL (``a22443c``)
                            routed and repaired in three rounds
                            (runs/24_r12_layout.rst). Its sign-off passes
                            every check but the throughput goal, which is
                            listed in ``signoff/pending``.
Register pairing            Closed. Sign-off's ``rtl`` pairs every register
                            of the final netlist of run ``r12c3``.
Hand-off views              Closed for ``r12c3``. Its views give the worst
                            setup and hold of sign-off in every mode and
                            corner, and the ports through them lie within
                            -2.3 to +0.2 ps of their sessions on inputs and
                            within 0.05 ps on outputs (runs/24_r12_layout.rst,
                            section 10; Integration Notes, section 10).
=========================== ====================================================
