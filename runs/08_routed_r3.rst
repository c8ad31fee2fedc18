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

From the sixth pass on, 26 violations stayed: the router's report at its
fifteenth pass lists 26 M4 spacing violations, every one between two RAMs
stacked in a column. Each pair is the clock pin at the top of the lower RAM
(24 nm below its edge) and the first read pin at the bottom of the upper one
(48 nm above it), for example::

    violation type: Metal Spacing
        srcs: inst:u_pool_store/g_bank\[0\].u_bank/u_macro net:u_pool_store/bank_data\[256\]
        bbox = (120.2740, 242.2560) - (120.2980, 242.3040) on Layer M4
    violation type: Metal Spacing
        srcs: inst:u_pool_store/g_bank\[2\].u_bank/u_macro net:clknet_balance_64
        bbox = (120.2740, 242.2320) - (120.2980, 242.2560) on Layer M4

The floorplan abutted the two RAMs of each column, and stacked pool groups 0
and 1, so no pass of the router could separate the two access shapes. The
passes after the sixth took half a minute and six minutes by turns, which put
the 64th more than two hours away, beyond the end of the session; the run was
stopped in its fifteenth pass, and no routed database exists.

3 Changes that follow
=====================

- ``flow/lib.tcl`` and ``flow/macros.tcl``: the two RAMs of a column, and
  stacked clusters, stand 0.48 um apart (ten M4 pitches, inside both RAMs'
  2 um row halos). The floorplan of run ``r4`` (``r3``'s synthesis) places
  them so, and ``check_floorplan`` passes on it.
- ``scripts/check_floorplan.tcl``: its ``macro_gaps`` rule allowed only
  abutted macros or channels of 14 um; it now allows the 0.48 um spacer too.
  With one RAM moved up by 0.96 um in a copy of ``r4``'s floorplan it fails
  (``narrow gaps: 1.44``).
- ``flow/config.mk``: the router stops after twelve passes
  (``DETAILED_ROUTE_END_ITERATION = 11``), since ``r3`` reached its floor in
  six; what stays goes to an ECO stage.
- ``flow/config.mk``: the repair after global routing added buffers with no
  supply connection, and ``make check-placed`` on ``r3``'s global-route
  database failed ``supply_pins`` (1,266 pins). ``flow/supplies.tcl`` now
  runs after global routing too. The flow's final report connects them
  anyway, so a final database would have passed.

Run ``r4`` placed the new floorplan with ``r3``'s synthesis (``make place
VARIANT=r4 THREADS=4``): ``check_placed`` and ``check_floorplan`` find no
failure, and setup at SS reads -26.1 ps (TNS -477 ps, ideal clocks, placement
parasitics) against ``r3``'s +15.3 ps, on the context pipe's
``error_slots`` registers; the RAMs moved by less than 1.5 um, so the
difference is the placer's. This is within the placed target (-56 ps), and
the repair at global routing took ``r3`` through 43 ps. ``r4`` has not been
through the tree or routing.

4 Checks on the global-route database
=====================================

With no final database, ``r3``'s global-route database was copied as the
final database of a scratch variant ``r3g``, with ``r3``'s synthesized
netlist, and the logic checks of ``signoff run`` ran on it::

    signoff run signoff/tdf.toml -D variant=r3g --only gatesim,equiv,rtl,structure,crossings -j 12

This is not a sign-off of ``r3``: the netlist lacks only fill and taps'
changes of the later stages, but routing can still add repair cells.

.. list-table:: Logic checks on r3's global-route netlist
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - structure
     - pass
     - 17 listed constant outputs, 2 listed unread inputs
   * - equiv
     - pass
     - compared with ``scan_en`` = 0
   * - crossings
     - pass
     - 8 of 8 items
   * - gatesim
     - every run passes on both netlists
     - the item that fails is the pending row ``tdf:gatesim``, which names
       ``r1``'s final netlist and which the check asks to remove; it stays
       until a final netlist of this RTL exists
   * - rtl
     - open
     - 336 of 25,407 registers fail: 245 without a partner (244 of them in
       the read tracker, review O12) and 91 whose next state differs; 35
       more rest on random runs

The project's scan check on the same database (``make check-scan``) shifts
all 16 chains (1,784 shift cycles, no failure), and ``make check-vt`` counts
9.6% SLVT of 137,012 cells.
