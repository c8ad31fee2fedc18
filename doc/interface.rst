.. ----------------------------------------------------------------------------
.. interface.rst : ports, registers and protocols of tdf
.. ----------------------------------------------------------------------------

=====================================
Assabet-TDF Interface Specification
=====================================

1 Design
========

The transmit descriptor fetch engine ``tdf`` serves 1,024 transmit queues
shared by two ports. It reads transmit descriptors from host rings over an
AXI4 read master, keeps them in an on-chip pool of 4,096 descriptors and sends
whole packets on two descriptor lanes, one per port, as the transmit scheduler
picks queues. Queues are configured through a 16-bit register ring. The block
runs on ``clk`` at 892.86 MHz (1.12 ns) except for the register ring node,
which runs on ``ring_clk``.

This document specifies everything that can be seen at the ports and the
registers. The internal organisation is described in the Assabet-TDF
Specification.

2 Clocks and modes
==================

The block has two clocks, which are asynchronous to each other.

======== ========== ======== =========================================
Clock    Functional Shift    Logic clocked
======== ========== ======== =========================================
clk      1.12 ns    10 ns    everything except the register ring node
ring_clk 4.0 ns     10 ns    register ring node
======== ========== ======== =========================================

Two modes are defined. In ``func`` both ``scan_en`` and ``test_mode`` are
held at 0. In ``shift`` both are held at 1, the SRAMs are disabled and both
resets are held inactive. Everything below applies to ``func``.

3 Ports
=======

Every port is listed below. Inputs are sampled and outputs launched at the
rising edge of the clock given. The budget is the external input or output
delay in ``func``, measured from the clock at the port registers, so the block
has the rest of the period for its own part of the path.

================ === ===== ======== ===== ===============================================
Port             Dir Width Clock    Edge  Budget
================ === ===== ======== ===== ===============================================
clk              in  1     none     south clock
ring_clk         in  1     none     south clock
rst_n            in  1     async    south synchronized inside
ring_rst_n       in  1     async    south synchronized inside
test_mode        in  1     static   south static
scan_en          in  1     static   south 2.0 ns in ``shift``
scan_in          in  16    see 3.1  south 2.0 ns in ``shift``
scan_out         out 16    see 3.1  south 2.0 ns in ``shift``
m_axi_arvalid    out 1     clk      south 615 ps
m_axi_arready    in  1     clk      south 615 ps
m_axi_araddr     out 64    clk      south 615 ps
m_axi_arid       out 6     clk      south 615 ps
m_axi_arlen      out 8     clk      south 615 ps
m_axi_arsize     out 3     clk      south 615 ps
m_axi_arburst    out 2     clk      south 615 ps
m_axi_rvalid     in  1     clk      south 615 ps
m_axi_rready     out 1     clk      south 615 ps
m_axi_rdata      in  512   clk      south 615 ps
m_axi_rid        in  6     clk      south 615 ps
m_axi_rresp      in  2     clk      south 615 ps
m_axi_rlast      in  1     clk      south 615 ps
db_valid         in  1     clk      south 615 ps
db_ready         out 1     clk      south 615 ps
db_queue         in  10    clk      south 615 ps
db_producer      in  16    clk      south 615 ps
ring_in_valid    in  1     ring_clk south 1.6 ns
ring_in_data     in  16    ring_clk south 1.6 ns
ring_out_valid   out 1     ring_clk south 1.6 ns
ring_out_data    out 16    ring_clk south 1.6 ns
lane0_valid      out 1     clk      west  500 ps
lane0_ready      in  1     clk      west  500 ps
lane0_desc       out 128   clk      west  500 ps
lane0_queue      out 10    clk      west  500 ps
lane0_sop        out 1     clk      west  500 ps
lane0_eop        out 1     clk      west  500 ps
lane1_valid      out 1     clk      west  500 ps
lane1_ready      in  1     clk      west  500 ps
lane1_desc       out 128   clk      west  500 ps
lane1_queue      out 10    clk      west  500 ps
lane1_sop        out 1     clk      west  500 ps
lane1_eop        out 1     clk      west  500 ps
pick_valid       in  1     clk      notch 450 ps
pick_ready       out 1     clk      notch 450 ps
pick_queue       in  10    clk      notch 450 ps
pick_port        in  1     clk      notch 450 ps
pick_packets     in  2     clk      notch 450 ps
qstat_valid      out 1     clk      notch 450 ps
qstat_ready      in  1     clk      notch 450 ps
qstat_queue      out 10    clk      notch 450 ps
qstat_ready_pkt  out 1     clk      notch 450 ps
qstat_work       out 1     clk      notch 450 ps
================ === ===== ======== ===== ===============================================

The block has 1,021 signal pins: 708 on the south edge, 284 on the west edge
and 29 on the notch edges. Inputs are driven by ``BUFx2_ASAP7_75t_R`` and
every output drives 4 fF.

3.1 Scan ports
--------------

Chains 0 to 14 run on ``clk`` and chain 15 on ``ring_clk``, each from
``scan_in[i]`` to ``scan_out[i]``. ``scan_out`` is defined only in ``shift``.

4 Handshake
===========

Every stream port uses valid and ready. A transfer takes place at a rising
edge of ``clk`` at which both are high. Once valid is asserted, it and the
payload stay unchanged until the transfer, and valid never waits for ready.
The block keeps these rules on its outputs and expects them on its inputs.
The AXI channels follow the AXI4 rules as well.

Every port is registered at the edge. Each output is driven by a flop, each
input is captured by a flop, and each ready output comes from a flop. The only
logic between a ready input and the flops behind it is the load enable of the
output register that it controls. A ready output may be low in a cycle in
which the block could still take a transfer. Because ``pick_ready`` is
registered before the port of the next pick is known, it is low whenever
either port's pick queue is full.

5 Host rings and descriptors
============================

Host rings follow *FPGA NIC 25G UDP protocol stack*, section "Pipelined queue
management". A ring holds 2^k descriptors of 16 bytes (k = 4 to 15) and
starts at a 4 KB-aligned base address. The producer, fetch and consumed
indices are free-running 16-bit counts, and descriptor i lies at
base + 16 x (i mod 2^k).

The descriptor fields are shown below. The engine reads only the
end-of-packet flag and passes the whole descriptor to its lane.

===== ========== ==================================
Bytes Lane bits  Field
===== ========== ==================================
0-7   [63:0]     buffer address
8-11  [95:64]    length
12-15 [127:96]   flags, bit 96 is the end of packet
===== ========== ==================================

A packet is a run of 1 to 16 descriptors of one queue that ends with a
descriptor whose end-of-packet flag is set. The host must leave every ring
slot between the consumed index and the producer index unchanged, because the
engine can read a slot more than once (section 12.3).

Each queue has the indices below. Their values can be read back through the
register ring (section 11.2).

============= ================================================================
Index         Meaning
============= ================================================================
producer      one past the last descriptor posted by the host
fetch         one past the last descriptor requested from the host
consumed      one past the last descriptor released to a lane (fetch - count)
visible       first descriptor not yet usable by a lane
============= ================================================================

The count is the number of descriptors the queue owns in the pool and in
flight. It never exceeds the owned limit of 8 x ``READS_IN_FLIGHT`` + 256
descriptors (512 at 32 reads in flight, 768 at 64). The visible index is the
start of the oldest read of the queue still in flight, or the fetch index
when none is.

6 Doorbells
===========

A doorbell transfer carries a queue number and a new producer index. It is
accepted when the new producer index p lies between the fetch index and the
consumed index plus the ring size, that is when

   (p - fetch) mod 2^16 <= (consumed + 2^k - fetch) mod 2^16.

An accepted doorbell replaces the producer index. A doorbell outside that
range leaves the producer index unchanged and sets the queue's error bit with
cause 3 (section 13). A sent descriptor counts as consumed, for this range and
for reuse of its ring slot, once the end-of-service status event of the pick
that sent it has left the status port. A doorbell for a disabled queue is taken from the port
and dropped without an error, also while a DISABLE of the queue waits
(section 12.2). The doorbell port holds up to eight doorbells before
``db_ready`` falls.

Doorbells are applied in the order in which they were accepted, and each is
checked against the indices that the doorbells and other operations before
it left. A doorbell for an enabled queue whose error bit is set is checked in
the same way. Inside the range it replaces the producer index but starts no
fetch. Outside the range it sets the error bit again, so ``LAST_ERROR`` and
the status port report it like a first error.

7 Host reads
============

7.1 Read sizing
---------------

A queue is fetched when it is enabled, its error bit is clear, it has
unfetched descriptors (producer differs from fetch), and either a pick has
found it with unfetched descriptors or its count is below 4 x lowwater
(section 11.2). A fetch that only the low-water mark asks for also waits while
256 or fewer blocks are free, even for the queue that holds the escape
reserve. A fetch that a pick asks for waits while fewer than 13 blocks are
free, plus four for each fetch already chosen whose blocks have not yet been
taken, unless its queue holds the escape reserve. A pick's request stays while
the queue has descriptors left to fetch within its owned count, so one pick
can fetch the whole backlog in several reads. At most two fetches are chosen
and not yet taken at a time. The 13 blocks are the escape reserve of 8, four
for one read, and the free-list tail, which ``FREE_BLOCKS`` counts but which
is never allocated.

A picked queue with unfetched descriptors whose pick released nothing takes
the reserve when no other queue holds it, and its pick fetches may then go
down to the last allocatable block. The reserve returns when its holder
releases a packet, gets its error bit or is disabled. The order in which
waiting queues are served and the cycle of issue are free. Each read requests
n descriptors starting at the fetch index, where n is the smallest of the
limits below.

============================== ===============================================
Limit                          Value
============================== ===============================================
block window                   16 - fetch mod 4
producer                       producer - fetch
ring end                       2^k - fetch mod 2^k
4 KB boundary                  256 - fetch mod 256
owned count                    owned limit - count
============================== ===============================================

A read issues only when n is at least 1 and equals the smallest of the first
four limits. A read held back by the owned count waits until releases lower
the count. Every read therefore ends on a 64-byte boundary unless the
producer index stops it, and it covers at most four 64-byte windows.
Successive reads of a queue are contiguous in the ring. The only exceptions
follow a rewind of the fetch index by a disable or a reclaim
(section 12.3).

A queue has at most 3/4 x ``READS_IN_FLIGHT`` reads in flight (24 at 32,
48 at 64). A read beyond that waits until one of the queue's reads leaves
flight, and then issues without a new pick or doorbell.

7.2 Read address channel
------------------------

Each read is one AR transfer with the fields below.

============== ===============================================================
Field          Value
============== ===============================================================
m_axi_araddr   base + 64 x floor((fetch mod 2^k) / 4)
m_axi_arlen    floor((fetch mod 4 + n - 1) / 4), so 0 to 3
m_axi_arsize   3'b110 (64 bytes)
m_axi_arburst  2'b01 (INCR)
m_axi_arid     number of the in-flight table entry, 0 to READS_IN_FLIGHT - 1
============== ===============================================================

A burst never crosses a 4 KB boundary. No AR is issued with an ID whose
previous read has not yet received all of its beats. At most
``READS_IN_FLIGHT`` reads are in flight, a value given in the ``PARAMS``
register (32 to 64).

7.3 Read data channel
---------------------

Beat j of a read (j = 0 to ARLEN) carries the 64-byte window at
ARADDR + 64j, with ring slot s of that window in ``m_axi_rdata`` bits
[128s+127:128s] and byte 0 of each descriptor in the lowest bits. Only the
slots of the window whose index lies in [fetch, fetch + n) are taken. The
others are ignored.

Responses may return in any order across IDs, and beats of different IDs may
interleave. The engine counts the beats of each read against its ARLEN and
does not use ``m_axi_rlast``. A beat whose ID has no read in flight is
accepted and dropped. ``m_axi_rready`` is low during reset and
initialization, and otherwise falls while earlier beats wait to be written.
The engine takes at most two beats in any three consecutive cycles.

An RRESP of SLVERR or DECERR on any beat sets the queue's error bit with
cause 1. The bit is set in the queue's read order, after the last beats of
the failed read and of every earlier read of the queue have arrived, and
before the failed read leaves flight. Until then the queue is fetched and its
packets are released as before, so a host that holds back an earlier read of
the queue holds back the error as well. No descriptor of the failed read is
ever released. The remaining beats of the burst are still accepted, and the
ID is not reused until its last beat has arrived. OKAY and EXOKAY are both
good responses.

7.4 Held reads
--------------

The host may hold back the data of any read for as long as it needs. A
queue's descriptors become visible in ring order, so a held read keeps every
later read of its queue from becoming visible, though not from completing.
While a read is held, the host can rely on the following.

- Its queue sends every packet that ends before the first descriptor of the
  held read, and nothing after that until the last beat of the held read has
  arrived. Later reads of the queue are still issued, up to the owned limit
  and the queue's limit of reads in flight (section 7.1).
- The held read keeps its own ID, and the newest read of its queue keeps
  its ID until a newer one is issued or the held read has arrived. Every
  other later read of the queue without an error leaves flight once its last
  beat has arrived, and its descriptors wait in the pool.
- Every other queue goes on being fetched and sending its packets, whatever
  the host does with the reads of one queue, since that queue keeps at most
  three quarters of the IDs (section 7.1).
- With held reads in several queues, every other queue goes on as long as
  the held reads belong to at most five queues at 32 reads in flight, or
  three at 64, and these queues keep fewer than ``READS_IN_FLIGHT`` IDs in
  all. Each keeps its held reads and one more, or up to the limit of
  section 7.1 when all of its reads are held, so two such queues can take
  every ID.
- Once the last beat of the held read has arrived, the queue sends its
  packets again.

The number of queues follows from the pool. A queue at the owned limit holds
at most 129 blocks at 32 reads in flight and 193 at 64, so five or three such
queues leave more than 256 of the 1,023 allocatable blocks free, and the other
queues are fetched under the rules of section 7.1 as if no read were held.
Every held ID lowers the host read latency that the other queues cover at full
rate (section 16) by 8 cycles, so one queue whose every read is held leaves
them 64 cycles at 32 reads in flight and 128 at 64.

8 Picks and lanes
=================

8.1 Picks
---------

A pick names a queue, a port and a packet limit (``pick_packets`` + 1, so 1
to 4). Picks for one port are served in the order in which they were accepted,
and each port queues at least four of them. The lane takes the queue's
visible index when it loads the queue for the pick, which can happen while
earlier picks of the port are still being sent. It then releases up to the
packet limit of whole packets from the consumed index onward. A packet is
released only when its last descriptor lies below that visible index. A pick
never waits for a host read.

A pick that immediately follows a pick of the same queue on its port, while
that pick's service has not ended, continues the service (a merged pick). The
queue is loaded again for it, which raises the service's visible index, but
it can release the packets that the service already sees before that load
is answered.

The enable and error bits are checked when a pick loads its queue, and a
merged pick checks them again with its load. A pick that loads a disabled or
erroring queue releases nothing, and a merged pick that finds the queue so
ends the service at the next packet boundary. A pick loaded earlier is not
stopped by a later DISABLE or error and releases its packets up to its
packet limit (section 15).

A pick that releases nothing is normal. A pick that finds unfetched
descriptors in its queue requests a fetch of that queue. A pick for a queue
that is in service on the other port waits until that service has ended, and
the picks behind it on its own port wait too. If 16 visible descriptors from
the start of a packet carry no end-of-packet flag, the queue's error bit is
set with cause 2 and none of those descriptors is released.

8.2 Lanes
---------

Lane 0 serves port 0 and lane 1 serves port 1. Each lane transfer carries one
descriptor with the fields below.

============ =================================================================
Field        Value
============ =================================================================
laneN_desc   the whole descriptor as read from the ring
laneN_queue  queue number
laneN_sop    first descriptor of a packet
laneN_eop    last descriptor of a packet, equal to ``laneN_desc[96]``
============ =================================================================

A one-descriptor packet has both flags set. The descriptors of a packet leave
one lane contiguously and in ring order. No descriptor is sent twice. A
descriptor posted to an enabled queue is sent once its queue is picked after
its packet has become visible, unless the queue is disabled or gets its error
bit first. Packets of one queue can go to both lanes when that queue is
picked for both ports, and each lane then carries its share in ring order.
A lane that holds ``laneN_ready`` low stalls only its own port while the
scheduler keeps no more than four picks of that port waiting. Further picks
fill that port's pick queue, and ``pick_ready`` then stays low for both ports.

9 Queue status
==============

Queue status events tell the scheduler which queues have work. Each event
carries a queue number and two bits. ``qstat_work`` is 1 when the queue is
enabled, its error bit is clear and the producer index differs from the
consumed index. ``qstat_ready_pkt`` is a hint that a complete packet can be
released. The events and their bits are given below.

============================================== ============ ==================
Cause of the event                             work         ready_pkt
============================================== ============ ==================
accepted doorbell on an empty queue            as defined   0
read completed without an error                as defined   end-of-packet flag
                                                            among its slots,
                                                            0 while the queue
                                                            is disabled or has
                                                            its error bit;
                                                            free if that
                                                            packet was sent
                                                            before the event
end of a pick's service, one for every pick,   as defined   1 if a further
also one that releases nothing or loads a                   complete packet
disabled, erroring or unconfigured queue                    was seen
error bit set                                  0            0
DISABLE executed, CONFIG done, reclaim done    as defined   0
============================================== ============ ==================

Each pick's service ends once, with one event at its end. A pick that waits
for its queue (section 8.1) makes no event until its own service ends. At the
end of a service stopped by its packet limit, a further packet is seen when
it is complete below the visible index of the service and ends within the 8
descriptors after the last one released, unless a later pick of the port has
been accepted; the lane then does not wait for the link words of the
following blocks, and the bit can be 0.

An empty queue is one whose producer index equals its consumed index before
the doorbell. Its event has work 0 when the doorbell leaves the producer
index where it was or when the error bit is set. ``qstat_ready_pkt`` can be 1
before the packet becomes visible while an older read of the queue is still
in flight, and it can be 0 while a packet is visible after reads of one queue
completed out of order. Apart from that case, it is 1 only for a queue that held a complete packet
when the event was made, a packet whose last descriptor lies below the
producer index and had not been sent. A queue that holds only an open packet
therefore reports 0 at the end of every service, whatever the state of the
pool and of other queues. A scheduler must
pick queues on ``qstat_work`` and may use ``qstat_ready_pkt`` only to choose
among them.

While ``qstat_ready`` is low, the block holds one event at the port and up to
eight behind it. The events come from three sources, and each source stalls
when the number of events waiting behind the one at the port reaches its
level, given below.

============================================================== ==============
Source                                                         Stalls at
============================================================== ==============
read completions, doorbells, read and doorbell errors, queue   6 waiting
commands and reclaims
end of a port 1 service                                        7 waiting
end of a port 0 service                                        8 waiting
============================================================== ==============

A stalled event holds every later operation of its source, also one that emits
no event. Behind a stalled completion or doorbell event, later doorbells,
fetches and completions wait, and behind a stalled end of service the next
pick of that port sends nothing. Events leave the port in the order in which
the block took them. Of events taken in one cycle, the end of a port 0
service goes first, the end of a port 1 service second and an event of the
first row's source last. The events of one queue leave in the order of its
operations.

10 Register ring
================

10.1 Packets
------------

The register ring carries packets of three 16-bit words on three consecutive
``ring_clk`` cycles with ``ring_in_valid`` high. The words are listed below.

==== =================== =====================================================
Word Bits                Content
==== =================== =====================================================
W0   [15:12]             command
W0   [11:8]              hop count
W0   [7:0]               tag
W1   [15:0]              register address
W2   [15:0]              write data, read data or status
==== =================== =====================================================

The commands are listed below.

======= ===============================
Command Meaning
======= ===============================
0x1     read request
0x2     write request
0x9     read response
0xA     write response
0xE     error response
======= ===============================

10.2 Forwarding and execution
-----------------------------

A request with hop count 0 is executed by this node. A request with any other
hop count is forwarded with the hop count lowered by 1. Every other packet is
forwarded unchanged. A forwarded word sampled at one rising edge of
``ring_clk`` is driven on ``ring_out_data`` after the second edge that
follows.

The response has the request's tag and address and a hop count of 0. Its W2
is the read data for a read, 0 for a write, or a status code for an error.
The response starts in the first cycle in which the node has nothing to
forward and takes three consecutive cycles. A packet that arrives while a
response is being sent is held and forwarded with up to 3 cycles of extra
delay, which is removed during the next idle input cycles. Packets always
leave with their three words on consecutive cycles.

The node executes one request at a time. A second request addressed to it
while one is executing receives an error response with status BUSY. A request
that arrives while that BUSY response is still waiting is discarded without a
response, so a ring master must not have more than one request outstanding to
this node.

The status codes in an error response are given below.

====== ========= =============================================================
Status Name      Cause
====== ========= =============================================================
0x0001 BUSY      another request is executing
0x0002 RESET     the core is in reset or initializing
0x0003 ADDRESS   no register at the address
0x0004 ACCESS    write to a read-only register
0x0005 REFUSED   queue command refused or unknown (section 12)
====== ========= =============================================================

11 Register map
===============

Bits outside a register's fields are ignored on writes and read as 0.

11.1 Global registers
---------------------

The global registers are listed below. Registers in the ring domain are held
in the ring node and are reset by ``ring_rst_n`` alone. Registers in the core
domain are reached through a clock-domain bridge, are reset by ``rst_n`` and
answer RESET while the core is in reset or initializing.

======= ============ ====== ======= ======== ===================================
Address Name         Access Reset   Domain   Content
======= ============ ====== ======= ======== ===================================
0x0000  ID           RO     0x7DF1  ring     design identification
0x0001  VERSION      RO     0x0100  ring     [15:8] major, [7:0] minor
0x0002  PARAMS       RO     fixed   ring     [6:0] READS_IN_FLIGHT
0x0003  DRAIN_TIME   RW     0x0800  ring     AR hold after a core reset, cycles
0x0010  STATUS       RO     0x0000  core     see below
0x0011  FREE_BLOCKS  RO     0x0400  core     [10:0] free pool blocks, 1 to 1,024
0x0012  READS_ACTIVE RO     0x0000  core     [6:0] reads in flight
0x0013  LAST_ERROR   RW1C   0x0000  core     see below
======= ============ ====== ======= ======== ===================================

``STATUS`` has ``INIT_DONE`` in bit 0 (initialization finished) and
``DRAINING`` in bit 1 (AR is held by the drain time). ``FREE_BLOCKS`` counts
64-byte pool blocks that no queue owns. It reads 1,024 whenever every queue
has a count of 0, and the reset values of core-domain registers are those
read after the initialization.

``LAST_ERROR`` records the most recent error. Bits [9:0] hold its queue, bits
[13:12] its cause (section 13) and bit 15 is set by every error. Writing 1 to
bit 15 clears the whole register. Other bits read as 0.

``DRAIN_TIME`` sets the hold of AR after a core reset (section 14.1). A
value written to it is kept through a core reset and takes effect at the end
of the next one.

11.2 Queue access registers
---------------------------

One queue at a time is reached through ``QSEL``. A command written to
``COMMAND`` acts on the queue in ``QSEL`` with the staged configuration, and a
READ command fills the read-back registers. All of them are held in the ring
node, so they survive a core reset.

======= ============ ====== ======= ======================================
Address Name         Access Reset   Content
======= ============ ====== ======= ======================================
0x0020  QSEL         RW     0x0000  [9:0] queue number
0x0021  COMMAND      WO     none    [2:0] command code, reads as 0
0x0028  CFG_BASE0    RW     0x0000  ring base address [27:12]
0x0029  CFG_BASE1    RW     0x0000  ring base address [43:28]
0x002A  CFG_BASE2    RW     0x0000  ring base address [59:44]
0x002B  CFG_BASE3    RW     0x0000  [3:0] ring base address [63:60]
0x002C  CFG_RING     RW     0x0000  see below
0x002D  CFG_START    RW     0x0000  start index
0x0030  RB_BASE0     RO     0x0000  ring base address [27:12]
0x0031  RB_BASE1     RO     0x0000  ring base address [43:28]
0x0032  RB_BASE2     RO     0x0000  ring base address [59:44]
0x0033  RB_BASE3     RO     0x0000  [3:0] ring base address [63:60]
0x0034  RB_RING      RO     0x0000  see below
0x0035  RB_PRODUCER  RO     0x0000  producer index
0x0036  RB_FETCH     RO     0x0000  fetch index
0x0037  RB_VISIBLE   RO     0x0000  visible index
0x0038  RB_COUNT     RO     0x0000  [9:0] count, 0 to the owned limit
0x0039  RB_HEAD      RO     0x0000  [9:0] head block
0x003A  RB_TAIL      RO     0x0000  [9:0] tail block
======= ============ ====== ======= ======================================

``CFG_RING`` and ``RB_RING`` share one layout. Bits [3:0] hold ``LOG2SIZE``
(k), bits [7:4] ``LOWWATER`` in blocks of four descriptors, bit 8
``ENABLE``, and in ``RB_RING`` only bit 9 ``ERROR``. A low-water mark of 0
leaves the queue to be fetched on picks alone. ``RB_HEAD`` and ``RB_TAIL``
have a meaning only while the count is above 0. Every other address returns
an error response with status ADDRESS.

12 Queue commands
=================

12.1 Commands
-------------

The command codes are listed below. The write response to ``COMMAND`` is sent
when the command has completed, or as an error response with status REFUSED.

==== =========== =============================================================
Code Command     Action
==== =========== =============================================================
1    CONFIG      load base, ring size, low-water mark and enable from staging,
                 set producer and fetch to ``CFG_START``, count to 0 and clear
                 the error bit
2    READ        copy the queue's context and visible index into the
                 read-back registers
3    DISABLE     clear the enable bit, wait, then free the queue's blocks
4    CLEAR_ERROR clear the error bit
==== =========== =============================================================

CONFIG is refused unless the queue is disabled with a count of 0, and it is
refused for a ``LOG2SIZE`` below 4. CLEAR_ERROR is refused unless the queue
is disabled. READ is never refused and gives the state of the queue at one
point in the order of its operations. Codes 0 and 5 to 7 are refused.

12.2 Disable
------------

From the moment DISABLE is executed, doorbells for the queue are dropped,
no read of the queue is issued and every pick that loads the queue releases
nothing. Picks loaded before that moment are still served (section 8.1). The
execution emits a status event with work 0. The engine then waits until no
read of the queue is in flight and no port has it in service or in its pick
queue. It then frees every block of the queue, sets the count to 0 and sets
the fetch index to the consumed index. The producer index and the error bit
are kept. A DISABLE can therefore take as long as the longest host read, or
as long as a lane that serves the queue holds ``laneN_ready`` low, and the
node stays busy until it completes. A read error of the queue that arrives
while the DISABLE waits sets the error bit as usual.

After the write response of a DISABLE, each lane sends at most nine more
descriptors of the queue. These are descriptors of released packets that are
still in the lane's read pipeline and output FIFO.

A queue with its error bit set is recovered with DISABLE, CLEAR_ERROR and
CONFIG with ``CFG_START`` set to the fetch index read back after the disable,
followed by a new doorbell.

12.3 Rewinds
------------

DISABLE sets the fetch index back to the consumed index. The engine does the
same by itself in a reclaim, which frees the pool blocks of a queue that is
enabled, has a count above 0, has no read in flight and is neither in service
nor in a pick queue. A reclaim is done for two kinds of queue:

- the last holder of the escape reserve, a pool share kept for one picked
  queue that could not complete a packet, once it has returned the reserve,
- while fewer than 72 blocks are free, every queue that owns blocks, has no
  fetch asked for by a pick, does not hold the escape reserve, and has not
  been picked since the reclaim sweep last passed its group of 32 queues (the
  sweep visits at most one group every 16 cycles).

The holder therefore keeps its blocks until a pick releases one of its
packets. A queue picked less often than the sweep passes sends its packet at
the first pick after the one that took the reserve, once its reads have
completed, and only one queue at a time keeps its blocks this way.

The rewound descriptors are fetched again later, which is why the host must
leave them in place.

13 Errors
=========

Each queue has an error bit. The causes are listed below.

===== ===================================================================
Cause Event
===== ===================================================================
1     SLVERR or DECERR on a read of the queue (section 7.3)
2     packet longer than 16 descriptors (section 8.1)
3     doorbell outside the accepted range (section 6)
===== ===================================================================

While the error bit is set, the queue is not fetched and picks that load it
release nothing (section 8.1). Reads already in flight finish, and their
descriptors stay in the pool until a DISABLE frees them. Every error updates ``LAST_ERROR`` and emits
a status event with work 0.

The time from a read error to its error bit has no fixed bound in cycles,
because the bit waits for the earlier reads of the queue (section 7.3) and
for the fills, flag writes and queue operations ahead of it. The bound is
given by the order of events instead. The status event of an error leaves
the port after its error bit has been set, and no read of the queue is
issued once the bit is set. Every AR of the queue has therefore been
transferred before the event appears at ``qstat_valid``, except for at most
two that were already waiting at the AR port for ``m_axi_arready``. No
descriptor of the failed read, or of any later read of the queue, is
released. Packets of earlier reads can still be released by picks loaded
before the bit was set, within the bounds of section 15.

14 Resets and initialization
============================

Each clock domain has its own reset, and either can be asserted alone. No
port accepts a transfer while the logic behind it is in reset or
initializing.

14.1 Core reset
---------------

``rst_n`` must be held low for at least four ``clk`` cycles with ``clk``
running. A core reset alone clears every register of the ``clk`` domain and
then initializes the memories in 256 cycles: all queue contexts become zero
(disabled, count 0) and all 1,024 blocks become free. Reads in flight are
forgotten, picks and doorbells not yet executed are lost, and a lane can stop
in the middle of a packet.

``db_ready``, ``pick_ready``, ``m_axi_rready`` and every valid output are low
during the reset and the initialization. The outputs are low from the third
rising edge of ``clk`` after ``rst_n`` falls. A transfer in the cycles before
is taken and then lost with the reset. They stay low for at least 256 cycles
after the first rising edge of ``clk`` at which ``rst_n`` is high, and the
ready outputs rise no later than 264 cycles after it. ``m_axi_arvalid``
stays low for ``DRAIN_TIME`` cycles after that edge, and at least until the
initialization has finished, so a value of 0 removes the hold. An AR that had
not been accepted when the reset began is withdrawn.

The first transfer on each port after a core reset sees the initialized
state. A doorbell is dropped because every queue is disabled, a pick releases
nothing, and an R beat is dropped because no read is in flight. A register
access that arrives during a core reset or its initialization, or that was
executing when the reset began, is answered with status RESET unless it
reaches a ring-domain register. The first access after the initialization
reads ``INIT_DONE`` as 1, ``FREE_BLOCKS`` as 1,024 and ``READS_ACTIVE`` as 0.

The engine cannot tell a late response to a read issued before the reset from
a response to a new read with the same ID. ``DRAIN_TIME`` must therefore be
longer than the longest read latency of the fabric, or the fabric must be
reset with ``rst_n``.

14.2 Ring reset
---------------

``ring_rst_n`` must be held low for at least four ``ring_clk`` cycles with
``ring_clk`` running. A ring reset alone returns the ring node and its side of
the bridge to idle and sets the ring-domain and queue access registers to
their reset values, ``DRAIN_TIME`` included. Packets in the node are lost,
and ``ring_out_valid`` stays low. It is low from the third rising edge of
``ring_clk`` after ``ring_rst_n`` falls, and a transfer in the cycles before
is taken and then lost with the reset. A queue command or core-domain access that
the node had passed to the core before the reset may still be executed, and
its response is discarded. The core and its ports are not affected.

Until that discarded command has completed, the next access that crosses to
the core waits, and the node answers other requests with BUSY meanwhile.
After a ring reset during a DISABLE that waits for a read (section 12.2), the
first access to a core-domain register or ``COMMAND`` is therefore answered
only once that DISABLE has completed. Accesses to ring-domain registers are
answered at once.

A packet whose first word arrives four or more ``ring_clk`` cycles after the
first rising edge at which ``ring_rst_n`` is high is handled normally if
``ring_in_valid`` was low at a rising edge three or more cycles after that edge
and before the packet. The first access then sees the reset values of the
ring-domain registers and the unchanged state of the core.

An earlier packet, and every packet that follows it without an idle cycle, is
dropped whole or handled normally and never forwarded in part. A ring master
should therefore keep ``ring_in_valid`` low for the first four cycles after
the reset.

15 Request collisions
=====================

Every per-queue operation (doorbell, fetch, start and end of a pick's
service, read completion, read error, queue command, reclaim) is applied to
the queue's context in one order, so each operation sees every earlier one
in full. Requests that reach one queue in the same cycle, or while another
operation of the queue is under way, are put into that order freely unless
a rule below gives it. Operations on different queues never change each
other's outcome, whether or not they share a context bank, a context cache
entry, a link bank or a pool bank. Only their timing changes.

15.1 One queue
--------------

The outcomes of requests that meet on one queue are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Doorbell and pick of one queue, in one cycle or while the pick is in
       service
     - The order is free. A pick that loads the queue after the doorbell
       sees the new producer index and requests a fetch. A doorbell applied
       while the queue is in service on a port requests the fetch itself, as
       the pick would have. A doorbell applied after the service has ended
       leaves the fetch to the next pick or to the low-water mark, and the
       last status event of the queue then has work 1 (the end of service,
       or the doorbell's own event when the queue was empty). The new
       descriptors are released only by a pick that loads or reloads the
       queue after they have become visible.
   * - Two doorbells of one queue
     - Applied in the order in which they were accepted (section 6).
   * - Doorbell and fetch of one queue
     - The order is free. A fetch placed first stops at the old producer
       index, and the queue is fetched again after the doorbell. A doorbell
       that does not move the producer index backward is accepted in either
       order.
   * - Doorbell and the end of a pick's service on one queue
     - The order is free. The release only raises the consumed index, so a
       doorbell within the range before the release is accepted in either
       order.
   * - Doorbell and DISABLE of one queue
     - The order is free. A doorbell placed before the DISABLE is accepted or
       refused as usual, and the DISABLE keeps its producer index. A
       doorbell placed after it is dropped.
   * - Doorbell and CONFIG of one queue
     - CONFIG needs a disabled queue, so a doorbell placed before it is
       dropped. A doorbell placed after it is checked against the indices
       that CONFIG set.
   * - Doorbell to a queue whose error bit is set
     - Checked and applied as usual without a fetch, and a doorbell outside
       the range reports cause 3 again (section 6).
   * - Low-water fetch and pick fetch of one queue
     - One fetch serves both requests. It is chosen under the pool rule of
       the kind that chose it (section 7.1), reads from the fetch index at
       its turn and drops each request that nothing is left for. A second
       fetch of the queue can be chosen before the first read issues. It
       reads behind the first, so the queue's reads stay contiguous, never
       overlap and keep the count within the owned limit, and a fetch that
       finds nothing left issues no read. A fetch reads what is left at its
       turn even when an earlier fetch has raised the count to the low-water
       mark, so a queue can end one read beyond its mark.
   * - Fetch and a pick's service of one queue
     - The order is free. A read issued during the service is released by
       that service only when it has completed before a merged pick reloads
       the queue, and otherwise by a later pick.
   * - Picks of one queue for both ports
     - The port whose service starts first serves the queue. The other
       waits for that service to end and then starts from the new consumed
       index. No packet is sent twice or split between lanes. Which packets go
       to which lane is free.
   * - A pick and DISABLE of one queue
     - A pick that loads the queue after the DISABLE has executed releases
       nothing. A pick loaded before, and the picks merged into its service
       until one of them reloads the queue, release whole packets that were
       visible at that load, up to their packet limits. How many of the
       picks accepted before the DISABLE's status event are loaded before it
       is free. No pick accepted after that event has left the port starts a
       packet, unless it is merged into a service of the queue that was
       running on its port then. After the DISABLE's write response each
       lane sends at most nine more descriptors of the queue (section 12.2).
   * - A pick and a read error of one queue
     - A pick that loads the queue after its error bit is set releases
       nothing. A pick loaded before, and the picks merged into its service
       until one of them reloads the queue, release whole packets that were
       visible at that load, all of them before the failed read. No pick
       accepted after the error's status event has left the port starts a
       packet, unless it is merged into a service of the queue that was
       running on its port then. No descriptor of the failed read or of any
       later read of the queue is released (section 13).
   * - A pick and a reclaim of one queue
     - A reclaim never acts on a queue in service or in a pick queue. A pick
       accepted after the reclaim finds the queue rewound and
       requests a fetch.
   * - Read error and DISABLE of one queue
     - The DISABLE waits for the failed read. The error bit is set in the
       queue's read order whether the DISABLE has executed or not, and the
       DISABLE keeps it, so recovery needs CLEAR_ERROR (section 12.2).
   * - Queue command while a read of the queue is in flight
     - A queue with a read in flight is enabled, or has a DISABLE waiting,
       behind which every later command waits. CONFIG and CLEAR_ERROR are
       therefore refused, and DISABLE waits for the read. READ returns a
       count that includes the read and a visible index no later than its
       start.
   * - Queue command while a pick of the queue is in service or queued
     - READ returns the state before or after the end of the service, never
       a mix. DISABLE waits for the service to end and the pick queues to
       drop the queue. On an enabled queue CONFIG and CLEAR_ERROR are
       refused. On a disabled queue they are executed as usual, the picks
       loaded before them release nothing and the picks loaded after them
       see the new state.
   * - Queue command and a reclaim of one queue
     - The order is free. READ returns the state before or after the rewind.
       A DISABLE after the reclaim has no blocks left to free.
   * - Two picked queues that both need the escape reserve
     - The first claim in the engine's order of operations takes the
       reserve. The other queue can claim it with a later pick once it has
       returned and its last holder has been reclaimed (section 12.3). Which
       claim is first is free.

15.2 Memories and read data
---------------------------

The outcomes of requests that meet on one pool bank, link word or read ID
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Fill write and lane read on one pool bank
     - The lane read goes first, and the fill write waits in the fill buffer.
       No lane cycle is lost, and ``m_axi_rready`` falls only when beats back
       up behind the buffer. A lane never reads a slot with a write still
       pending, because the slot is not visible before its read completes.
   * - Both lanes on one pool bank
     - Priority alternates every cycle. The other lane reads its next
       descriptor first when that lies in another bank. Lane order is kept,
       and the lane can fall one cycle behind until it next idles.
   * - A beat of a read and a new read appended behind its block on one link
       word
     - The beat writes end-of-packet flags and the new read writes the next
       pointer. Each write keeps the other's field, so the order is free and
       both take effect.
   * - A lane's walk of a block and the next pointer written into it for a
       read appended behind the block
     - The write goes first. The walk waits while the write is held in the
       link store, so the lane may start the appended descriptors a few
       cycles later, and sends them in ring order once they are visible.
   * - Responses reordered and interleaved across IDs
     - Accepted in any order. A queue's descriptors become visible in ring
       order, whatever the order of completion.
   * - Picks of more queues than the context cache holds
     - A pick can wait for a cache entry, and the picks behind it on its
       port wait too. Picks of one port are still served in order, and each
       releases what is visible when it loads its queue.

15.3 Shared ports and registers
-------------------------------

The outcomes of requests that meet on a port or a register are listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Status events from several sources
     - Queued in the order taken, with the same-cycle order and the stall
       levels of section 9. No event is dropped.
   * - Fetches of several queues at the AR port
     - The order of issue is free within the rules of section 7.1.
   * - Doorbells and other queue operations
     - Read errors, completions, DISABLE retries, queue commands, reclaims
       and fetches go ahead of doorbells. ``db_ready`` falls while the
       doorbell buffer is full, and how long it stays low is free.
   * - Two register requests on the ring
     - The node executes one at a time and answers the second with BUSY
       (section 10.2).
   * - Register access and a core reset
     - Accesses to ring-domain registers, the staging and read-back
       registers included, are answered as usual. An access to a core-domain
       register or ``COMMAND`` that arrives during the reset or the
       initialization, or that is executing when the reset begins, is
       answered with status RESET, and a command cut so has no effect that
       outlasts the reset (section 14.1).
   * - ``DRAIN_TIME`` write and a core reset
     - A write answered before ``rst_n`` rises sets the hold after that
       reset. A write answered after the initialization sets the hold only
       after the next core reset. For a write answered in between, either
       is allowed.
   * - Ring reset and a command that the core executes
     - The command completes and its response is lost. The next access that
       crosses to the core waits for it (section 14.2).
   * - Write of 1 to bit 15 of ``LAST_ERROR`` and a new error
     - An error recorded in the cycle in which the write takes effect is
       kept, and one recorded earlier is cleared. An error that occurs
       between a read of ``LAST_ERROR`` and its clear is therefore lost from
       the register, while its error bit and status event remain.
   * - Several errors, also on a queue whose error bit is already set
     - Each emits a status event with work 0 and overwrites ``LAST_ERROR``,
       which keeps the last one.

16 Throughput
=============

The engine is specified to sustain two descriptors per cycle, one on each
lane, over all queues with fills running, when every condition below is met.

- ``lane0_ready``, ``lane1_ready`` and ``qstat_ready`` are high.
- Each port has a pick waiting whenever its previous pick's service ends, and
  picks average at least two descriptors each, since one pick is accepted per
  cycle at most.
- No queue is picked for both ports at the same time.
- The picked packets are visible when their picks are served. With reads of
  16 descriptors this holds while the host read latency, from AR transfer to
  the last beat, stays within 8 x ``READS_IN_FLIGHT`` cycles (256 cycles at
  32), and the fabric returns at least one beat every two cycles.
- Doorbells arrive at no more than one every four cycles.

The sustained workload of the testbench measures the figure as the
descriptors delivered on both lanes per 1,000 cycles over its steady-state
window, which must reach 2,000. The figure measured so far is given in the
Assabet-TDF Specification, section 11.

16.1 Short picks
----------------

One pick is accepted per cycle at most, so picks that average fewer than two
descriptors cannot keep both lanes busy. For the short picks below, each lane
sustains at least the rate given while ``laneN_ready`` and ``qstat_ready`` are
high, every picked packet is visible when its pick is served, and each port
has its next picks accepted before its service ends.

================================================ ==============================
Picks on each port                               Least rate on each lane
================================================ ==============================
one queue, one packet of 1 descriptor per pick   340 packets per 1,000 cycles
four queues in turn, one packet of 3             a packet started at least
descriptors per pick                             every 27 cycles
================================================ ==============================

A pick of the queue whose service has just ended continues that service, so
the first row bounds the turnaround between merged picks and the second the
turnaround between queues.
