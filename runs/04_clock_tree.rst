.. ----------------------------------------------------------------------------
.. 04_clock_tree.rst : first clock trees and their skew
.. ----------------------------------------------------------------------------

===============================
Run 04: clock tree and skew
===============================

1 Runs
======

Flow run ``p1`` is the RTL of commit ``3190896`` (``READS_IN_FLIGHT`` = 32)
through ``make place`` at eight threads with the SDC of commit ``a8121b2``,
then the tree with the hooks of commit ``37bfe1d``::

    make orfs-do-cts VARIANT=p1 THREADS=8 TDF_HOLD_REPAIR=0

Trial trees were built on the same placement by a scratch script that runs
``clock_tree.tcl`` and ``clock_tree_synthesis`` without repair, at two
threads, and reads clock arrivals at SS and hold at FF with placement
parasitics. The trial scripts are not committed.

2 Scan enable
=============

The first placement timed the scan enable and ``test_mode`` against one core
period, as the flow leaves both free. The timing-driven placer then chased a
40,000-load enable tree (worst flow slack -615 ps), and a trial tree found
25,749 endpoints failing on SE pins. Both inputs change only at the 10 ns
shift period and both sign-off modes hold them by case analysis, so commit
``a8121b2`` bounds them to one shift period in the flow's mode only.

3 RAM clocks
============

The tree builder puts the 24 RAMs on a macro tree of their own. Their clock
pins are now taken off the clock before the tree, and each RAM gets a BUFx12
leaf of its own beside its pin, fed from the parent net of the nearest
ungated register leaf. Joining each RAM straight to the nearest leaf left pool
banks up to 155 um from any ungated flop, and the worst bank then saw its
clock 957 ps after the edge against 505 ps at the registers.

4 Clock gates
=============

The tree builder balances each gated branch against the register branch by
counting the gate's own subtree as insertion delay. With the RTL's ICGx1
(RVT), slow at SS against the LVT BUFx12 tree, it put a chain of eight to ten
delay buffers at the root of the register branch. At FF that chain is too
long, and the gated registers ran ahead of the others. The figures below are
from the trial trees on the placement of ``p1``.

================================== ============= ============== ================
Tree                               Register      Setup skew     Worst hold at
                                   insertion at  report at SS   FF, no repair
                                   SS (median)
================================== ============= ============== ================
ICGx1 RVT (RTL)                    599 ps        384 ps         -88.4 ps
ICGx4 LVT                          556 ps        336 ps         -67.9 ps
ICGx4 LVT, ``-no_insertion_delay`` 561 ps        312 ps         -153.7 ps
================================== ============= ============== ================

The worst gated subtrees were those of the fill buffer (527 registers under
one gate, 255 ps below the gate at SS) and of the context cache entries (103
registers, 147 ps). Their enables lose that much of the cycle, since a gate's
enable is checked at the gate's clock. Commit ``37bfe1d`` upsizes every gate
to ICGx4 LVT in ``clock_tree.tcl`` before the tree.

5 Repair
========

The tree's setup repair, with placement parasitics and propagated clocks,
ended as shown below::

    final |  4 | 493 | 96 | 6 | 45 | +0.0% | -60.007 | -2371.8 | -147.5 | 7 | u_chainer0/g_walk_tag\[0\].u_gate

A first attempt with hold repair at the tree (ICGx1) inserted 26,000 buffers
in 40 minutes while the hold TNS at FF went from -183 ns to -68 ns and the
worst stayed at -109 ps (a scan input in the fill unit). Most failing
endpoints were RAM write data and scan inputs behind the gated-versus-free
skew at FF. That run was stopped, and ``TDF_HOLD_REPAIR=0`` leaves hold open
in ``p1``.

6 Routing
=========

Global routing of ``p1`` (``make orfs-do-5_1_grt VARIANT=p1 THREADS=8
SKIP_INCREMENTAL_REPAIR=1``, so without the flow's repair at this stage) took
27 minutes, of which 14 were pin access, and left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1840875        487787           26.50%             0 /  0 /  0
    M3             2519799        715440           28.39%             0 /  0 /  0
    M7             1797396        110451            6.15%             0 /  0 /  0
    Total         12161109       2296621           18.88%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1573393 um

Detailed routing at eight threads spent another 15 minutes on pin access and
ran its first pass for 62 minutes. It reached 80% of that pass with 28,760
violations and 34.5 GB of memory, with the machine's 47 GB shared by other
runs, and was stopped so that the results could be recorded. The saved
``5_1_grt.odb`` is where the next routing run starts. At this rate the first
pass alone takes about 80 minutes, so detailed routing needs the machine to
itself for two to three hours.

``signoff run signoff/tdf.toml --early`` on the saved ``5_1_grt.odb`` gave
SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
passing, with the tree and the upsized gates in place::

    PASS  exceptions   3 of 3 items passed, 592 s
    PASS  constrained  19 of 19 items passed, 593 s
    PASS  sdc          23 of 23 items passed, 596 s

7 Open
======

Hold at FF is not repaired in ``p1``. The cause is skew between gated and
free registers at FF, which the tree builder's balance at SS does not hold.
Gates that drive their registers through one level, or RAM clocks tapped a
level higher, are the next steps, and neither was tried.
