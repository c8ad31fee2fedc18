.. ----------------------------------------------------------------------------
.. 13_r5_current_rtl.rst : run r5, the current RTL on the spread placement
.. ----------------------------------------------------------------------------

==================================================
Run 13: the current RTL with the spread placement
==================================================

1 Run r5
========

Flow run ``r5`` is the RTL of commit ``62c30b7``: the walk priority and misc
stage X0 of the throughput work (``c4babbe``, runs/10_throughput.rst), the
ready-hint fix of review O9 and the registers that O12 found only loaded
with 1 taken out. Its synthesis read the working tree while those changes
were being committed, and its netlist is identical, byte for byte, to that
of a second run started from commit ``de78bf4`` (``r6``, stopped after
placement for that reason). The flow is that of commit ``142e625``: the
names hook of synthesis (runs/11_register_names.rst), a placement density of
0.35, and repeaters on clock wires over 50 um before the tree is balanced
(runs/12_r4_clock_wires.rst)::

    make synth floorplan place VARIANT=r5 THREADS=8
    make orfs-do-cts           VARIANT=r5 THREADS=8
    make orfs-do-5_1_grt       VARIANT=r5 THREADS=8

The first tree attempt stopped with ``EST-0104`` (no parasitics estimated
before the repeaters); the second ran from the same placement.

.. list-table:: Stages of run r5
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 6 min
     - 128,903 cells
   * - Global placement, scan stitching
     - 12 min
     -
   * - Resizing, detailed placement
     - 5 min
     - setup at SS -54.4 ps, TNS -6.74 ns, hold +9.3 ps (``make timing``);
       average displacement 0.2 um, largest 44.3 um
   * - Tree, repeaters, balancing, setup and hold repair
     - 34 min
     - 582 repeaters on 339 clock nets; setup from 2,185 endpoints to
       +0.09 ps; 1,642 hold buffers, hold +10.0 ps
   * - Global route and repair
     - see section 3
     -

2 Density and placed setup
==========================

The placed setup of ``r5`` is 2 ps inside the 56 ps allowed at placement.
To separate the density from the RTL and the names hook, ``r5``'s netlist
was placed again at the old density of 0.50 (``r5d50``)::

    make orfs-do-floorplan orfs-do-place VARIANT=r5d50 THREADS=4 PLACE_DENSITY=0.50

.. list-table:: One netlist at two densities
   :header-rows: 1

   * - Run
     - Density
     - Setup at SS
     - TNS
     - Worst path
   * - ``r5d50``
     - 0.50
     - -58.0 ps
     - -2.38 ns
     - context pipe, entry mirror to entry count
   * - ``r5``
     - 0.35
     - -54.4 ps
     - -6.74 ns
     - fetch scheduler, ``sweep_clear_word`` to ``fetch_rest``

The spread costs total slack but not the worst path. The worst paths are
17 levels of logic in the fetch scheduler and the context pipe. At equal
density they are 38 ps slower than on ``t1`` (-19.6 ps, the throughput
change without the names hook). The names hook keeps the state machines in their
RTL encoding, and four of them are in the fetch scheduler
(runs/11_register_names.rst). The tree's repair closed setup in both cases.

The tree of ``r5`` needed a third of ``r4``'s hold buffers (1,642 against
5,176), and its insertion delay rose from 315 ps to 353 ps with the
repeaters.

3 Global routing
================

Global routing had not ended when this record was written. After an hour
the router was in the 23rd of its 30 extra iterations to remove overflow,
against 10 on ``r4``, whose whole step took 11 minutes; the spread placement
or the 582 repeaters may have raised the demand, and the congestion map was
not read. The step was stopped with the session, so ``r5`` ends at its tree
database (``4_cts.odb``). Its global routing, with the congestion map read,
and detailed routing are the next work.

