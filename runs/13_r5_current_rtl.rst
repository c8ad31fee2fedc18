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

Global routing of ``r5`` did not converge. It was stopped in the last of
the router's 30 extra iterations after 83 minutes, against 10 iterations
and 8 minutes on ``r4``. The congestion reports of every fifth iteration
give the overflow below.

.. list-table:: Overflow of r5's global routing by iteration
   :header-rows: 1

   * - Iteration
     - Congested tiles
     - Total overflow
     - Largest
   * - 5
     - 6,892
     - 104,552
     - 397
   * - 15
     - 2,977
     - 35,596
     - 201
   * - 25
     - 2,072
     - 18,171
     - 201

From the 15th iteration on, 80 tiles keep an overflow of 188 to 201
horizontal tracks against a capacity of 9. They form one row at y = 127.1
um, from x = 203 to 240 um, which is the 0.48 um gap between the stacked
pool banks 8 and 10 of the south leg. The RAMs block M1 to M4, so over them
only M6 runs east-west, and the gap is the one row of the leg with M2 and M4
free. A scan of the tree database for nets whose pins lie on both sides of
banks 8 and 10 within 7 um of that row found 205 (159 on the placement
database, 29 on ``r4``'s tree database and 25 on ``r5d50``'s placement).
Most are two-pin nets of the pool store, from an inverter in the channel of
group 3 (x = 321 to 331 um) to an OA211 of the bank read multiplexer near
x = 190 um, west of group 2, as in this sample::

    u_pool_store/_19030_  INVx1   Y    325.35  120.42
    u_pool_store/place31613 BUFx2 A/Y  323.78  120.69
    u_pool_store/_19032_  OA211x2 A1   189.59  128.52
    u_pool_store/place30073 BUFx3 A    170.91  157.68

At 0.35 the placer moves the multiplexer stages that join the two legs west
of the south leg, so group 3's read data crosses group 2 at the height of
its channel logic. At 0.50 those stages stay by their banks. The density
goes back to 0.50 (``flow/config.mk``), which is ``r5d50``, and ``r5d50``
goes on from its placement::

    make orfs-do-cts orfs-do-5_1_grt VARIANT=r5d50 THREADS=8

The price is the one that 0.35 was to remove, the router's first-pass
violations in the packed region (about 40,000 on ``r1`` and ``r3``, with a
detailed route of 3 h 35 min on ``r3``).
