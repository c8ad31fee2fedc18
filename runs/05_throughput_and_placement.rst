.. ----------------------------------------------------------------------------
.. 05_throughput_and_placement.rst : throughput fixes and their placements
.. ----------------------------------------------------------------------------

=========================================
Run 05: throughput fixes and placements
=========================================

1 Bench
=======

Four RTL changes raised the bench figures. Each was run with the twelve bench
runs at 1.12 ns, and the last line comes from
``signoff run signoff/tdf.toml --only lock,design,bench,coverage`` (run
``so-cov2``).

=================================================== ======== ============== ============
Change                                              Commit   Workload       Lanes (each)
=================================================== ======== ============== ============
None                                                6be3afa  902            728
Context-bank bypass for misc ops that miss          ddcb319  1,559          840
Walk queue, 16-block ready FIFO, early list walks   2159f60  934            841
(chainer, allocator and link store alone)
Both merged                                         26c0e2f  1,496          926, 929
Querying misc miss waits on a bypass op             557f58f  1,495          926, 929
Two fetches of one queue in flight                  82904db  1,521          943, 939
=================================================== ======== ============== ============

The lanes run passes from ``26c0e2f`` on, so the bench passes whole and
coverage and mutants joined CI. The workload stays open in
``signoff/pending``.

2 Block leak
============

The coverage build of the bench failed run ``random`` with seed 2 on
``26c0e2f``::

    ERROR cycle 48953: free blocks once every queue is empty: register 0011 reads 03fb, expected 0400

Seeds 4, 6, 7 and 20 failed the same way in the plain build. A READ, DISABLE
or reclaim that missed could fill a cache entry while a bypass fetch of its
queue was still in X1 to X3. The entry kept the word from before the fetch,
the next fetch took the same ring slots again, and four blocks left every
list. Commit ``557f58f`` holds that miss like every other miss and adds two
assertions, and ``model/context_pipe.m`` now has a querying op whose variant
without the wait fails. Random seeds 1 to 20 pass since.

3 Placements
============

Each run is ``make place`` at four threads, read by ``make timing`` at SS
with placement parasitics and ideal clocks.

====== ============ ============================== ========== =========== ===========
Run    RTL          Setting                        WNS (ps)   TNS (ps)    Cells
====== ============ ============================== ========== =========== ===========
p1     3190896      stock (eight threads)          -128.0     -26,613     122,779
p2     5035cc5      stock                          -155.4     -12,922     125,898
p3     1fe17d2      stock                          -133.7     -10,516     127,252
p4     82904db      ``ABC_AREA=1``                 -646.7     -260,125    135,324
p5     82904db      synthesis and floorplan only   -          -           127,385
p7     a16c3c8      stock (eight threads)          -95.1      -11,797     127,569
====== ============ ============================== ========== =========== ===========

The chainer's walk path (-99.4 ps in ``p1``) left the worst list once the
walk queue was in. Every worst path of ``p3`` is now in ``context_pipe``: the
SRAM word through the X1 word mux into a 16-bit subtract (``x2_available``,
-133.7 ps), where the subtract maps to a ripple of MAJ cells, the victim
choice (``victim_onehot``, -110.9 ps) and the bank address and enable (-82.6
ps). ``ABC_AREA=1`` made the victim choice far worse and was dropped.
Commit ``a16c3c8`` moves the three 16-bit subtracts from X1 to X2, where they
start at a register instead of the RAM output, and ``p7`` then reads -95.1
ps. Its worst paths are ``x2_held`` (-95.1 ps), the victim choice (-73.3 ps)
and ``x1_entry`` (-65.9 ps), all control paths of 20 to 30 levels through
the pipe's stall and grant logic. A
restructured ``context_pipe`` was tried on a branch and not merged, because
it leaked blocks and its own synthesis showed the victim path worse.

A run with ``SYNTH_WRAPPED_OPERATORS=1`` and Kogge-Stone adders stopped in
synthesis, because the flow needs ``OPENROAD_HIERARCHICAL`` for wrapped
operators::

    Error: synth_odb.tcl, 4 SYNTH_WRAPPED_OPERATORS or SWAP_ARITH_OPERATORS require OPENROAD_HIERARCHICAL to be set.

4 Not checked
=============

Placements ``p2`` to ``p7`` have no clock tree. The 5% target at placement is
not met on the frozen RTL.
