.. ----------------------------------------------------------------------------
.. 01_first_synthesis.rst : first synthesis count and READS_IN_FLIGHT
.. ----------------------------------------------------------------------------

==========================================
Run 01: first synthesis and tracker sizing
==========================================

1 Run
=====

Flow run ``snap`` synthesized the first complete RTL (a working-tree snapshot
taken just before commit ``112248a``) with ``READS_IN_FLIGHT`` = 64, through
``make synth VARIANT=snap`` (Yosys with read_slang, ASAP7 LVT, RVT and SLVT,
slow corner, hierarchical). The count per unit comes from ``make cells``.

2 Result
========

The synthesized cell count per unit is given below, macros and wrappers
included.

=================== ======= ==========
Unit                Cells   Estimate
=================== ======= ==========
context_pipe        27,425  5,500
fetch_scheduler     26,395  3,500
read_tracker        22,729  12,000
pool_store          13,765  6,500
chainer (each)      11,221  3,500
fill_unit           8,194   5,000
link_store          2,728   800
register_ring       2,201   1,500
block_allocator     1,393   1,500
doorbell_intake     1,245   600
queue_status        1,192   700
Total               130,732 about 45,000
=================== ======= ==========

Static timing of the same netlist with ideal clocks at SS gave a worst setup
slack of -358 ps (596 endpoints in context_pipe, the read sizing in the misc
stage) and -264 ps in the chainer (visible index to the entry state, to the
other lane, and to the link bank address).

3 Decision
==========

The tracker costs about 285 cells an entry (91 flops), so 32 entries remove
about 11,000 cells. ``READS_IN_FLIGHT`` = 32 is the setting nearest 48,000
within 32 to 64, and the covered round trip becomes 256 cycles. The total
stays far above the estimate, because the scheduler's four 1,024-bit
vectors, the context pipe, the tracker entries and the pool gather each cost
two to five times their estimates. No function was cut to approach it.

The timing misses were fixed in the RTL before layout: the misc stage of the
context pipe was split in two (worst path +115 ps after), and the chainer's
walk request was registered (worst chainer path +31 ps).
