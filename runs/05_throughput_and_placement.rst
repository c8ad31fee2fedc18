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

4 Context pipe control paths
============================

The worst paths of ``p7`` ran through the stall and grant logic of
``context_pipe``. The read tracker's ``allocation_ready`` was an AND of three
flops placed far from the pipe. It arrived at 356 ps and then passed the misc
exit, the X2 and X1 stalls and a 52-load enable before ``x2_held``. The
victim choice began at a lane FIFO's read pointer, which selected the head
op's queue through the slot multiplexer ahead of the cache lookup::

    u_context_pipe/x2_held$_SDFFCE_PP1P_/D (SDFHx1_ASAP7_75t_L) 1061.5 1156.6  -95.1 (VIOLATED)
    u_context_pipe/victim_onehot[6]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1056.3 1129.6  -73.3 (VIOLATED)

Four commits shortened these paths without a change of cycle behaviour.
Every copy they add is compared with the logic it stands for by an
assertion in the RTL, and each of those assertions was seen to fail on a
build with the copy broken on purpose.

- ``77bc71a`` keeps the queues of the first two ops of each lane FIFO in
  flops of their own, registers ``allocation_ready`` in the tracker, and
  loads the X2 and X3 copies whenever those stages are free.
- ``f54d39b`` keeps the cache entry of every lane and misc stage decoded
  beside its number, so the lock vector of the victim choice and the entry
  write enables are AND-OR terms of flops. The misc FIFO keeps its head's
  queue and query need in flops. X2 adds the ring slot to the base up to
  bit 13 and X3 carries into the upper 44 bits. P1 subtracts the producer
  index from a registered copy.
- ``d056cc4`` selects the mirror bits and the picked, completion and service
  marks for P2 and X3 by the decoded entry.
- ``281560e`` writes the two free slots at a lane FIFO's write pointer in
  every cycle with room, so a chainer's ``release_valid`` only selects the
  data of the first one.

The table below gives each placement. A run is
``make place VARIANT=<run> THREADS=2`` followed by
``make timing VARIANT=<run> THREADS=2``, read as in section 3. Cells are the
synthesized count.

====== ========= ========== =========== ================= ===========
Run    RTL       WNS (ps)   TNS (ps)    Failing endpoints Cells
====== ========= ========== =========== ================= ===========
p7     a16c3c8   -95.1      -11,797     612               127,569
c1     77bc71a   -58.8      -1,146      57                127,420
c2     f54d39b   -20.6      -453        39                127,623
c3     d056cc4   -11.4      -423        48                127,376
c4     281560e   +19.0      0           0                 126,908
====== ========= ========== =========== ================= ===========

In ``c1`` the stall paths left the failing list, and the 58-bit address add
from X2 to X3 (-58.8 ps) and the victim choice (-37.1 ps) led it. The victim
path then began at ``w_entry``, whose 76-load select fed the decoders of the
lock vector. In ``c2`` only the event FIFO slots failed, behind the 8:1
multiplexer of an entry's mirror bits and the P2 mirror compare::

    u_context_pipe/event_slots[3][13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1050.2 1070.7  -20.6 (VIOLATED)

In ``c3`` those slots pass. The worst endpoints are the lane FIFO slots,
written behind a chainer's ``release_valid``, which leaves the chainer after
about 690 ps of its own logic::

    u_context_pipe/g_lane_fifo[1].slots[1][13]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1060.9 1072.3  -11.4 (VIOLATED)

In ``c4`` every setup endpoint passes, and the context bank address leads::

    u_context_pipe/bank_address[0][0]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1055.4 1036.5   19.0 (MET)

From ``c2`` on, the placed WNS is inside the 5% of the period (56 ps) that
placement is held to.

Every step passed the twelve bench runs with a workload figure of 1,521,
and random seeds 1 to 20. ``signoff run signoff/tdf.toml --only
lock,design,bench,coverage`` passed design, bench and coverage on
``77bc71a``, ``f54d39b``, ``d056cc4`` and ``281560e`` (line coverage 99.5%,
branch coverage 99.0% on ``281560e``). Lock was not applicable, since a
working tree has no copy of the specification's limits to compare with.

A stricter form of the misc bypass hold was tried before ``f54d39b``. It held
the bypass for a load without an entry until the load had left W, which
took the lane stalls off the miss grant, but the workload fell to 1,513 and
it was dropped.

5 Not checked
=============

Placements ``p2`` to ``p7`` and ``c1`` to ``c4`` have no clock tree, and hold
at placement (-4.4 to -11.7 ps) is left to the tree's repair. The 5% target
at placement is met from ``c2`` on, by RTL changes after the freeze whose
reason is the placed report of ``p7``. ``make model`` was not run for
``c1`` to ``c4``, since their cycle behaviour is that of ``a16c3c8``.
