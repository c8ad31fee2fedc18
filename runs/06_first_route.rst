.. ----------------------------------------------------------------------------
.. 06_first_route.rst : the frozen RTL through the tree, routing and sign-off
.. ----------------------------------------------------------------------------

=========================================
Run 06: first routed pass of the frozen RTL
=========================================

1 Runs
======

Flow run ``p7`` is the RTL of commit ``a16c3c8``, which equals the frozen RTL
with the misc pipe's subtracts in X2. Its placement is that of run 05. The
tree, global routing and the start of detailed routing ran at fourteen
threads with the flow of commit ``69de445``::

    make orfs-do-cts       VARIANT=p7 THREADS=14 TDF_HOLD_REPAIR=0
    make orfs-do-5_1_grt   VARIANT=p7 THREADS=14 SKIP_INCREMENTAL_REPAIR=1
    make orfs-do-5_2_route VARIANT=p7 THREADS=14 DETAILED_ROUTE_END_ITERATION=30

The tree's setup repair (17 minutes) ended with no failing endpoint in the
flow's own estimate::

    final |  2 | 367 | 51 | 6 | 25 | +0.0% | 0.364 | -2298.4 | 0.0 | 0 | u_chainer0/entry_state\[7\]$_SDFFE_PP0P_/D

Read again with the SDC of the flow's mode, placement parasitics and both
corners loaded, the tree database gives -1.5 ps of setup at SS on three
endpoints of the victim choice, and 8,010 hold misses at FF (-126.3 ps worst,
-166.6 ns in all). Of these, 4,624 are scan inputs, 1,884 functional data
inputs and 1,502 RAM inputs.

Global routing took 26 minutes and left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1872519        510269           27.25%             0 /  0 /  0
    M3             2562187        734245           28.66%             0 /  0 /  0
    M7             1817442         98472            5.42%             0 /  0 /  0
    Total         12339499       2355951           19.09%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1616563 um

Detailed routing at fourteen threads spent 15 minutes on pin access and 84
minutes on its first pass, which ended with 52,130 violations, most of them
on M2 (peak memory 39.8 GB)::

    Viol/Layer          M1     M2     V2     M3     V3     M4
    EOL                  0   2934      0    561      0    226
    Metal Spacing      538   1265      0   1728      0    392
    Recheck             45   8796      0   5570      0   1170
    Short                0   4765    201   2434     13    277
    eolKeepOut           0  16263      0   1931      0    962

The second pass reached 10% in 12 minutes, which put the end of routing
more than three hours away, so the run was stopped. No GDS exists for ``p7``, and
the sign-off checks that need the routed layout (routing, antenna, power,
IR drop, DRC, LVS and timing on extracted parasitics) have not run. M2 holds
the rails, the cells' pin access and 27% of the global routes. The placer
also packs the logic around the inner corner at its target density of 0.60
and leaves the ends of both legs nearly empty (the README's picture), so the
M2 demand is local. The next pass raises the global router's M2 adjustment,
so that routes leave M2 for M3 and M4, weighs a lower placement density, and
gives detailed routing the machine for five hours.

Global routing of ``p7``'s tree again, with M2's adjustment raised from the
platform's 0.25 to 0.6 in a ``PRE_GLOBAL_ROUTE_TCL`` of the run alone
(variant ``p7g``, four threads), also left no overflow and moved 40% of the
M2 demand to M4:

====== ================== ==================
Layer  Demand, 0.25       Demand, 0.6
====== ================== ==================
M2     510,269 (27.3%)    309,233 (33.6%)
M3     734,245 (28.7%)    735,324 (28.7%)
M4     391,458 (20.0%)    530,550 (27.0%)
Total  2,355,951 (19.1%)  2,387,645 (21.0%)
====== ================== ==================

The wire length grew from 1,616,563 to 1,639,318 um, and the run took 44
minutes. Its detailed routing was not run.

2 Hold at FF after the tree
===========================

The hold misses of ``p7`` were traced on trial trees over the same placement,
built by a scratch script that runs ``clock_tree.tcl`` and
``clock_tree_synthesis`` as the flow does, hangs the RAM clocks on register
leaves, and reads hold at FF and setup at SS with placement parasitics, with
no repair. The trial scripts are not committed. The mean clock arrival of
each clock gate's registers in ``p7`` itself spreads from 494 to 615 ps at
SS around 526 ps for the 11,563 ungated registers, and from 271 to 355 ps at
FF around 275 ps. The gated branches are thus balanced against the free tree
only to within about 90 ps at SS, and against each other not at all.

============================================ ========== ============ ===========
Trial tree (no repair)                       Hold misses Hold TNS     Worst hold
                                             at FF       at FF (ns)   at FF (ps)
============================================ ========== ============ ===========
Flow as in ``p7`` (``t0``)                   8,712      -426.9       -275.3
``-balance_levels``                          same as ``t0``, to the last figure
Gates cloned to 24 registers each            7,488      -415.1       -269.7
Cloned, RAMs on the tree builder's own tree  8,016      -147.7       -76.4
``-no_insertion_delay``, RAMs on own tree    9,576      -261.1       -165.0
``-no_insertion_delay``, RAM leaves          8,723      -252.6       -170.2
Flow, chains stitched gate by gate (``p8``)  4,723      -367.7       -280.2
============================================ ========== ============ ===========

Two causes stand out. First, 4,412 of the 4,624 scan-input misses of ``p7``
join registers of two different gates, so commit ``66d0ac4`` stitches each
chain gate by gate. Placement ``p8`` (the RTL of ``p7`` with that stitcher)
keeps the placed setup (-90.0 ps, TNS -11.8 ns) and its scan-input misses on
the trial tree fall from 4,611 to 324. ``make check-scan`` passes on its
placement. Second, the RAM inputs. Each RAM's leaf buffer
is fed from the parent of the nearest register leaf, which lies up to 187 um
from a pool bank, so the RAM clocks of ``p7`` spread from 404 to 593 ps at
SS. Every pool bank then misses hold on its write data at FF, by 29 to 94 ps
(1,462 pins), since the data comes straight from fill-unit registers and the
RAM asks for 50 ps of hold. Leaving the RAMs on the tree builder's macro tree
cut the hold TNS by two thirds but left setup worse (TNS -106.9 ns against
-61.1 ns before repair). The flow's choice of leaf also takes leaves of the
gates' tree, which drive no register, for register leaves. Restricting it to
true register leaves (trial ``t0``) made the RAM clocks later still and the
worst RAM hold miss -275.3 ps, so that change was not made. The RAM clocks
need tap points chosen for their arrival, not their distance.

Hold repair at the tree was then tried on ``p8`` (variant ``p8h``, four
threads), with the HB1xp67 to HB4xp67 delay cells of the LVT library freed
from the platform's bar and the flow's 20 ps hold margin. After the setup
repair (+0.9 ps), it found 27,353 endpoints under the margin, at -105.7 ns
in all. In 35 minutes it inserted 9,800 buffers (+1.4% area) and brought
that to -32.2 ns, then made no progress on the write data of pool bank 10
(-77.5 ps) and was stopped. The change that freed the delay cells was not
kept. Hold at FF therefore needs the RAM clocks tapped for their arrival,
and the gated branches balanced to the free tree, before any repair.

A first form of arrival taps was tried. Each RAM's buffer was fed from the
ungated-tree net whose arrival, plus 0.25 ps/um of wire and 30 ps for the
buffer, came nearest to 60 ps ahead of the mean register clock at SS. On a
trial tree over ``p8`` (``t9``) the hold TNS at FF fell from -367.7 to
-85.6 ns. In the flow, on flow run ``p9`` (the RTL of ``281560e`` with the
gate-by-gate chains, tree with setup repair only), the taps lay up to 200 um
from their RAMs and the write-data misses rose from 1,462 to 2,019 against
``p7`` (worst -88.9 ps against -94), so the wire estimate is too low for long
taps and the change was not kept. ``p9`` after its tree, read as above:

=================================== ============ ============
Figure                              ``p7``       ``p9``
=================================== ============ ============
Setup at SS, worst                  -1.5 ps      -61.3 ps (``m_axi_rready``)
Hold misses at FF                   8,010        4,439
Hold TNS at FF                      -166.6 ns    -124.5 ns
Scan-input hold misses              4,624        388
RAM input hold misses               1,502        2,051
=================================== ============ ============

3 Sign-off before routing
=========================

``signoff run signoff/tdf.toml --early`` on ``p7``'s ``5_1_grt.odb`` passed
lock, placement, exceptions, constrained and sdc (SIGNOFF PARTIAL, 12
minutes at two threads).

The logic checks read only the netlist, which routing does not change, so
they were run on ``p7``'s tree database, copied as the ``6_final.odb`` of a
variant ``p7cts`` with ``p7``'s synthesized netlist::

    signoff run signoff/tdf.toml -D variant=p7cts --only size,structure,crossings,equiv,rtl,gatesim -j 2

============ ========= ======= ===================================================
Check        Result    Time    Finding
============ ========= ======= ===================================================
size         PASS      2 min   within the specification's planned cells
structure    FAIL      3 min   12 constant AXI outputs and 2 unread inputs unlisted
crossings    FAIL      5 min   the bridge's 309 crossings unlisted
equiv        PASS      4 min   netlist after the tree equals the synthesized one
rtl          FAIL      45 min  333 of 25,353 registers fail, 47 undecided
gatesim      FAIL      about   synthesized netlist: every run passes from every
                       90 min  start; netlist after the tree: every run fails
============ ========= ======= ===================================================

Commit ``2d1fbb3`` lists the constant outputs (the six low address bits and
ARLEN's top six bits), the unread ``m_axi_rlast`` and ``m_axi_rresp[0]``, and
the bridge's crossings (two resets, the handshake synchronizers, and the
request, drain and answer fields held stable under the handshakes). Both
checks then pass on the same netlist (structure 2 minutes, crossings 3).

The ``rtl`` misses sit behind registers that synthesis renamed or merged. Of
the 333, 242 have no partner in the netlist (241 of them in the read
tracker's tables), and the 91 that differ (the context pipe's event FIFO, the scheduler's
copy of it, the tracker's entries, the bridge's drain time) are loaded from
them or from the bridge's merged ``drain_state[1]``. ``equiv`` proves the
netlist equal to the synthesized one, and the synthesized netlist passes the
whole bench, so the misses were not taken for a design fault. They were not
proved to be artefacts either, and the check stays failed.

On the netlist after the tree, every bench run fails from its first ring
access on (``ring read of 0000: no response``), and the random starts also
raise ARVALID in the first cycle, before the synchronized reset has acted.
