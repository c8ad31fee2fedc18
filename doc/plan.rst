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
specified in ``interface.rst``. This document covers the organisation behind
it.

The main figures of the block are listed below.

============================== ===========================================
Item                           Value
============================== ===========================================
Queues                         1,024, shared by both ports
Pool                           4,096 descriptors in 1,024 blocks of four
Reads in flight                ``READS_IN_FLIGHT``, 32 to 64
Descriptors per queue          at most 512 owned, in the pool or in flight
Throughput                     2 descriptors per cycle, one per lane
Pool read latency              5 cycles for every bank
Macros                         20 x ``fakeram7_256x128``, 4 x ``fakeram7_256x32``
Standard cells                 about 48,000 after synthesis (estimate)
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
synchronizer. The drain time is held in the ring node, so it survives a core
reset, and the core reads it as it leaves reset.

SRAMs, clock gates and synchronizers are reached only through the wrappers
``sram_256x128``, ``sram_256x32``, ``clock_gate`` and ``sync_cell``. The SRAM
wrappers gate the macro enable with ``test_mode``. The clock gate is
``ICGx1_ASAP7_75t_R`` with ``scan_en`` on its test enable. It is used on wide
registers that are seldom written (context cache entries, tracker entries,
fill buffer beats and the beat register).

3 Units
=======

The RTL has one module per file. The units and their cell estimates are listed
below. The estimates are pre-synthesis figures, and the last column receives
the measured counts at first synthesis.

=================== ================================================ ========= ======================
Unit                Function                                         Estimate  Measured at first
                                                                               synthesis
=================== ================================================ ========= ======================
``doorbell_intake`` doorbell FIFO (8 entries), range check           600       not yet measured
``context_pipe``    eight-entry write-back context cache in flops    5,500     not yet measured
                    in front of the four context banks
``fetch_scheduler`` fetch vectors, round-robin choice, read sizing,  11,000    not yet measured
                    reserve, reclaim sweep
``block_allocator`` free list, pop loop, ready FIFO of 8 blocks      1,500     not yet measured
``link_store``      four link banks, per-bank arbitration, masked    1,200     not yet measured
                    read-modify-write
``read_tracker``    in-flight table, AR issue, R steering, per-queue 12,000    not yet measured
                    order, visible-index search
``fill_unit``       beat register, two-beat fill buffer, leg         5,000     not yet measured
                    registers, per-slot pending bits
``pool_store``      sixteen pool banks, lane read pipelines, gather  6,500     not yet measured
                    tree
``chainer`` (two)   pick queue, list walk, packet release, lane      7,000     not yet measured
                    output FIFO with credits
``queue_status``    status event FIFO (8 entries)                    700       not yet measured
``register_ring``   ring node, staging registers, bridge to ``clk``  1,500     not yet measured
Total                                                                52,500    not yet measured
``READS_IN_FLIGHT`` setting                                          64        not yet measured
=================== ================================================ ========= ======================

The fetch scheduler holds four vectors of 1,024 bits (fetch wanted by a pick,
fetch wanted by the low-water mark, picked since the last sweep, and owns
blocks). Each costs about 2,100 cells, a flop and a gate a bit and the decode.
The tracker costs about 180 cells an entry. ``READS_IN_FLIGHT`` is set after
the first synthesis to bring the synthesized count nearest 48,000. At the
estimate above that is about 39 entries (52,500 less 25 entries of 180 cells),
so the covered round trip would be about 312 cycles (section 9). Layout adds
about 7,000 cells of clock tree, hold and repair buffers.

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
pins on M4, signal pins on one vertical edge. Its Liberty views for SS, TT
and FF derive their timing from the kit's fakeram figures (clock to output
218 ps, setup and hold 50 ps). Every figure that rests on these generated
views is an estimate.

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
count      [41:32]    descriptors owned in the pool and in flight, at most 512
head       [51:42]    block holding the consumed index
tail       [61:52]    last block of the queue's list
lowwater   [65:62]    low-water mark in blocks
log2size   [69:66]    ring of 2^k slots, k = 4 to 15
enable     [70]       queue enabled
error      [71]       queue stopped by an error
reserved   [75:72]    zero
base       [127:76]   ring base address [63:12]
========== ========== =====================================================

The context word carries no end-of-packet flags for the tail block. Flags are
written into the link word by masked read-modify-write instead (section 5.3).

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
doorbell for a disabled queue is dropped. After a doorbell the queue is
flagged for a low-water fetch when its count is below 4 x lowwater and it has
unfetched descriptors. A pick flags its queue for a fetch whenever the queue
has unfetched descriptors.

5.2 Read sizing
---------------

The fetch scheduler takes a flagged queue, pick flags first and round robin
within each kind, when a tracker entry is free, at least four blocks wait in
the ready FIFO and the pool rule of section 5.6 allows it. A read covers n
descriptors from the fetch index, the smallest of:

- 16 - fetch mod 4, so that the read ends on a block boundary,
- producer - fetch,
- the slots left to the ring end,
- the slots left to the next 4 KB boundary (256 slots),
- 512 - count.

The read issues when n is at least 1 and n is not cut by the 512 - count limit
alone. A read that stops at the ring end or at a 4 KB boundary is as legal as
one stopped by the producer index. A read touches at most four blocks, and
its blocks are taken from the ready FIFO before its AR issues.

5.3 Allocation and link words
-----------------------------

A read that starts mid-block (fetch mod 4 not 0) fills the rest of the
queue's tail block when the count is above 0, since the queue still owns that
block. Otherwise it starts a new block at slot fetch mod 4. The context
operation advances fetch and count, moves the tail to the read's last block,
and sets the head to the first block used when the count was 0.

Link words are written at two moments, both in order for the queue. At
allocation, when a new block is taken and the count was above 0, the old
tail's next pointer is set to the first new block. The blocks taken together
are already linked in order, because they came off the free list. At
completion, each filled block gets the end-of-packet flags of the slots the
read wrote. Both writes are masked read-modify-writes in the link store. The
next-pointer write keeps the flags, and the flag write keeps the next pointer
and the flags of the other slots, so a shared partial tail block collects
flags from two reads without any copy in the context.

A block is freed only when all four of its slots are consumed, or when the
count reaches zero. In the second case the tail block is freed even when
partly used, so an idle queue holds no block. No later write can then reach
a freed block.

5.4 Completion and visibility
-----------------------------

A read completes when its last beat is written into the pool and its flag
writes have been acknowledged by the link store. Its descriptors become
visible to the chainers when every older read of the same queue has completed
as well. The visible index of a queue is the start of its oldest read still
in flight, found by a search of the tracker, or the fetch index when none is.
A chainer never follows a next pointer at or beyond the visible index and
releases a packet only when its end-of-packet slot lies below it.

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

5.6 Escape reserve
------------------

Queues that nobody picks must not starve the picked ones. A fetch flagged only
by the low-water mark takes blocks only while more than 256 blocks are free,
which is what 64 reads of 16 descriptors need. A fetch for a picked queue may
go down to a reserve of 8 blocks. Reads do not know packet boundaries, so a
16-descriptor packet that starts at slot 3 can take two reads of four blocks
each, and the reserve is sized for that.

The reserve serves one queue at a time. A pick that releases nothing because
its packet is unfinished or its queue owns nothing claims the reserve for its
queue, if the reserve is free. The holder may then fetch below the reserve.
The reserve is returned when the holder releases a packet, gets its error bit
or is disabled. Before it is granted again, the old holder is reclaimed
(section 5.7) as soon as it has no read in flight and is not in service, which
brings the free count back above the reserve.

5.7 Reclaim
-----------

A rate-shaped queue can own blocks for a long time without being picked. The
fetch scheduler keeps a picked-since-sweep vector, set by every load and
cleared whole when a sweep starts, and an owns-blocks vector that mirrors
count > 0. While fewer than 72 blocks are free (64 plus the reserve), a sweep
walks the queues round robin and asks for a reclaim of every queue that owns
blocks, has not been picked since the sweep started and has no fetch wanted
by a pick.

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
error the tracker sends the error to the context pipe and waits for its
acknowledge, so the bit is set before the read stops being in flight. The
failed read writes no flags, and its entry is reused only after its last beat
has arrived. A chainer checks the error bit at the load and before each
packet, and releases nothing from a queue that has it set. A fetch of a queue
with the error bit set is dropped. Errors are reported in ``LAST_ERROR`` and
in the queue status.

5.9 Disable
-----------

A DISABLE clears the enable bit at once, so doorbells are dropped and new
picks release nothing. The context pipe then retries the command internally
until no read of the queue is in flight, no chainer has it in service and no
pick queue holds it. Only then does it free the queue's blocks, set the count
to 0 and the fetch index to the consumed index, and answer the command. This
order keeps a chainer's release and the disable from freeing the same blocks
twice.

6 Pipelines
===========

6.1 Context pipe
----------------

Every change to a queue's state passes through the context pipe, and all
operations of one queue take effect in one order: doorbells, fetches, pick
loads, releases, read errors, register commands and reclaims. The pipe holds
an eight-entry, fully associative, write-back cache of context words in flops.
A pick loads its queue's context once, the chainer works on it, and the
release updates it in place. Doorbells, fetches and register commands on a
cached queue change only flops. A miss costs one bank read, an eviction one
bank write, and a queue in service is never evicted.

Each operation sees the full result of every earlier operation of its queue,
so back-to-back operations on one queue are forwarded rather than stalled. An
operation that queries the tracker (load, disable, reclaim) sees every
allocation accepted before it. At the worst mix of section 10 the pipe must
apply about 2.5 operations per cycle, so operations on different cached
queues proceed in the same cycle.

6.2 Free-list pop loop
----------------------

The allocator pops one block per cycle while its ready FIFO (8 entries) has
room. Each pop reads the link word at the free-list head, and the loop runs
through the SRAM output, a 4:1 bank multiplexer and the SRAM address of the
next read. The four link banks and the loop logic sit within 40 um of each
other. The pop read has the highest priority in the link store. Because the
free list and the queue lists share next pointers, a run of popped blocks is
already linked in order. Freed chains are appended with one write of the old
free-list tail.

6.3 Pool read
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

A descriptor leaves at P5 exactly five cycles after P0, for every bank,
without contention. Lane reads win over fill writes. When both lanes want one
bank, the lane holding the priority, which alternates every cycle, reads it.
The other lane reads its next descriptor first and the displaced one a cycle
later. Each chainer therefore presents its current and next request at P0,
and P5 holds one cycle of reorder slack, so lane order and latency are kept.

6.4 Fill path
-------------

The R beat is registered in F0 at the south pins. One F1 register per leg
(groups 0 and 1 in the west leg, groups 2 and 3 in the south leg) drives the
banks of that leg. Behind F1 a two-beat fill buffer holds per-slot pending
bits. Each slot is written as soon as its own bank is free of lane reads in
that cycle, and either buffered beat may write first. A beat is done when all
its valid slots are written. ``m_axi_rready`` falls when the buffer cannot
take another beat. Waiting for a whole idle group would lose fill bandwidth
whenever a lane reads any bank of the group.

7 Scan
======

Full scan covers every flop. A project script swaps the flops for SDFH cells
and stitches 16 chains by location: chains 0 to 14 on ``clk`` and chain 15 on
``ring_clk``. No chain ends on the first stage of a synchronizer. Clock gates
take ``scan_en`` on their test enable. In ``shift`` the SRAMs are disabled and
both resets are held inactive. With about 18,000 flops (estimate) a ``clk``
chain holds about 1,200 flops and loads in about 12 us at 100 MHz.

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
estimates too.

8.2 Placement
-------------

Data enters on the south edge, is stored around the notch and leaves on the
west edge, and the placement follows that flow. The L holds three quadrants:
NW (top of the west leg), SW (the elbow) and SE (the south leg).

- The 16 pool banks form a band around the notch as four clusters of four. A
  cluster is two columns of two macros with their pin edges facing a 14 um
  channel, 80.5 um wide and 84 um tall. The channel holds the group's gather
  register and write-data fanout. No macro pin faces the die edge or the
  notch.
- Groups 0 and 1 stand along the west side of the notch, group 0 next to the
  inner corner. Stacked, they are 168 um tall against a 163 um leg, so the
  band reaches about 5 um into SW at the inner corner.
- Groups 2 and 3 stand along the south side of the notch, group 3 at the east
  end. Side by side they are 161 um wide and fit the leg with 2 um to spare.
- The chainers, pick queues, P0 and P3 sit in SW at the inner corner, next to
  the pick and status pins. The farthest bank, at the east end of SE, is about
  330 um of wire from the west edge, spread over the P2 to P5 stages.
- Context banks, the link cluster, the tracker and the fetch scheduler fill
  the rest of SW.
- F0 sits at the AXI pins and each F1 at the entry of its leg.

If the clusters do not fit, the macro aspect (down to 16.7 x 84.0 um) or the
cluster shape changes, never the utilization. Macros are unrotated (R0, or MY
to face a channel), and they are flush with the core edge or at least 14 um
from it, because narrower rows get no tap cells.

8.3 Pins
--------

Pins are placed on M4 to M6. The south edge and the notch's south side take
pins on M5, the only vertical layer of the three. The west edge and the
notch's west side take pins on M4 and M6. The pin count per edge, taken from
the port table of ``interface.rst``, is given below.

============ ===== ============================================ ===========
Edge         Pins  Interfaces                                   Layers
============ ===== ============================================ ===========
south        708   AXI 608, doorbell 28, ring 34, scan 33,      M5
                   clocks, resets and test mode 5
west         284   lane 0 and lane 1, 142 each                  M4, M6
notch, west  15    picks                                        M4, M6
notch, south 14    queue status                                 M5
============ ===== ============================================ ===========

The AXI pins lie between x = 0.35S and 0.6S, about 82 um, which puts one pin
every 0.135 um, or 2.8 M5 tracks at the 48 nm pitch. The doorbell, ring,
clock, reset and scan pins lie west of them. The lane pins are centered on the
west edge at y = S/2, lane 0 below lane 1, so both ends of the pool band are
about equally far away. The pick and status pins lie within 20 um of the
inner corner.

8.4 Layers and power
--------------------

Signals route on M1 to M7 and the power grid uses M8 and M9, with the block
supply pins on M9. Macro supply pins on M4 reach the grid through stacked
vias. The grid must hold the static IR drop to 3% per rail with 4.0 mW per
``fakeram7_256x128`` and 1.2 mW per ``fakeram7_256x32`` (84.8 mW for the
macros, estimates).

9 Sizing
========

9.1 Covered round trip
----------------------

A tracker entry covers at most 16 descriptors, and the lanes take two per
cycle, so ``READS_IN_FLIGHT`` entries cover a host read round trip of
16 x ``READS_IN_FLIGHT`` / 2 cycles, 8 cycles an entry. That is 512 cycles at
64 and 256 at 32. A queue owns at most 512 descriptors, one lane's round trip
at one descriptor per cycle. A 10-bit count holds it.

9.2 Pool
--------

The pool holds 1,024 blocks. At most 4 x ``READS_IN_FLIGHT`` blocks are
allocated to reads in flight (256 at 64), 8 form the reserve, and the rest
hold fetched descriptors that wait for release. Low-water fetches stop at 256
free blocks, so they can never take the blocks that picked queues need for a
full set of reads in flight. The reclaim sweep starts below 72 free blocks.
Idle queues hold no blocks.

10 Budgets
==========

The budgets below are the first figures the design is held to.

=================== ==========================================================
Item                Figure
=================== ==========================================================
Cells               about 48,000 after synthesis, about 55,000 after layout
Throughput          2 descriptors per cycle sustained on the two lanes with
                    fills running
Pool read           5 cycles, P0 to P5, for every bank, without contention
Fill bandwidth      1 beat (4 descriptors) per cycle at the R port, 0.5 needed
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
