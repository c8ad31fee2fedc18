.. ----------------------------------------------------------------------------
.. 08_routed_r3.rst : run r3 from the sources to GDS, and its sign-off
.. ----------------------------------------------------------------------------

===========================================
Run 08: the frozen RTL routed to the end
===========================================

1 Run r3
========

Flow run ``r3`` is the RTL of commit ``fa03a1a`` (the ring reset fix of
review O14) with the flow of commit ``bab551b``: the balanced tree with hold
repair (``flow/clock_balance.tcl``), placement at a density of 0.50 with a
free site on each side of every cell in detailed placement, timing repair on
the global routes' parasitics, and the detailed router left to run to its
own end. Every stage ran from the sources on an empty build folder::

    make synth floorplan place VARIANT=r3 THREADS=8
    make cts                   VARIANT=r3 THREADS=8
    make orfs-do-5_1_grt       VARIANT=r3 THREADS=8
    make orfs-do-5_2_route     VARIANT=r3 THREADS=13
    make finish                VARIANT=r3 THREADS=8

.. list-table:: Stages of run r3
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 5 min
     - 127,126 cells
   * - Floorplan, grid
     - 3 min
     -
   * - Global placement, scan stitching
     - 13 min
     -
   * - Resizing, detailed placement
     - 5 min
     - setup at SS +15.3 ps, TNS 0 (ideal clocks, placement parasitics;
       ``make timing``); average displacement 0.2 um, largest 22.1 um
   * - Tree, balancing, hold repair
     - 31 min
     - setup -3.1 ps on one endpoint (``m_axi_rready``'s register), no hold
       miss at FF (worst +1.8 ps)
   * - Global route and repair
     - 44 min
     - no overflow, 22.6% of the tracks, 1,763,202 um; setup repair from
       -43.0 ps on 637 endpoints to +0.1 ps; 486 hold buffers
   * - Detailed route, first pass
     - 56 min (pin access and track assignment 4 min before it)
     - 39,600 violations, 1,483,696 um, 40.1 GB peak

The tree row comes from the tree database read again with both corners,
placement parasitics and the tree's clock wire setting (M5); the global-route
row is the flow's own log.

Clock balancing at FF ran four passes: the 159 clock-gate groups ended from
-14.1 to +20.4 ps of the free registers, and the 24 RAM clocks from -49.4 to
-21.0 ps, that is ahead of the registers that write them. Hold repair at the
tree worked through 4,838 endpoints within its 10 ps margin.

Global routing took 11 minutes, against 27 for ``r1``. The estimate at the
global routes read setup 43 ps worse than the tree's placement estimate, on
637 endpoints; the repair closed it with 140 resized cells (82 of them to a
faster Vt) and 89 buffers; hold repair then added 486 buffers, up to its
10 ps margin, in 27 minutes for both. The setup figure is the one before the
hold buffers.

2 Detailed routing
==================

The first pass left 39,600 violations, against 43,066 for ``r1``, with the
same spread over the layers, so the free site beside each cell did not
remove the M2 end-of-line keep-outs it was meant for::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    470      0    360      0     19      0     11      0
    EOL                  0   1557      0    309      0    183      0     30      0      4      0      3
    Metal Spacing      481    794      0   1329      0    474      0    419      0    431      0     12
    Recheck             35   7709      0   4890      0   1272      0    263      0     30      0      8
    Short                0   2324     99   1721      6    274     38    153      0     41      6     12
    eolKeepOut           0  11691      0   1098      0    842      0    126      0     62      0     14

The grid's M2 rails reach the M9 straps through 25,632 stacks of vias (two
cuts on each of V2 to V8, one on every rail under every strap), counted in
the placed DEF, and each stack lands on every routing layer from M3 to M7.
The stock ASAP7 grid has as many stacks, to M5, so their count alone does not
explain the violations; where the markers lie has not been read yet, since
the router writes its report only at its end.

The later passes brought the count down as below (thirteen threads; the
router's peak memory was 42.1 GB, in the second pass):

====== ============ ==========
Pass   Time (min)   Violations
====== ============ ==========
1      56           39,600
2      81           4,962
3      46           2,928
4      24           110
5      7            29
6      0.5          26
7      0.6          26
8      5.7          26
9      0.4          26
====== ============ ==========

From the sixth pass on, 26 violations stayed. The router was still running
its remaining passes (it stops at 64) when this table was written, and the
26 violations have not been located yet.
