.. ----------------------------------------------------------------------------
.. 16_r7_routed.rst : run r7 routed, and its ECO run r7e
.. ----------------------------------------------------------------------------

=================================================
Run 16: r7 routed, and the ECO stage on it (r7e)
=================================================

1 Why the run exists
====================

The build folder of run ``r7`` (runs/15_r7_placed.rst) was lost with its
machine before detailed routing. Run ``r7`` was taken again from the sources
with the same commands and thread counts, and each stage gave the same
figures as before: 128,576 cells after synthesis, setup at SS -28.8 ps (TNS
-834.3 ps) and hold +9.4 ps at placement (``make timing``), 492 hold buffers
after the tree and 378 after global routing. The flow is deterministic at a
fixed thread count, as the flow's notes say.

Detailed routing then ran to its end, and the ECO stage (``make eco``) ran
for the first time, on ``r7``'s routed database, as run ``r7e``.

2 Detailed routing of r7
========================

``make orfs-do-5_2_route VARIANT=r7 THREADS=12`` took 1 h 25 min (3 h 32 min
on ``r5d50``), with a peak of 43.0 GB. The passes, from the router's log:

.. list-table:: Detailed routing passes of run r7
   :header-rows: 1

   * - Pass
     - Time
     - Violations after it
   * - 1
     - 22 min
     - 39,405
   * - 2
     - 29 min
     - 5,007
   * - 3
     - 18 min
     - 3,211
   * - 4
     - 9 min
     - 131
   * - 5
     - 2 min
     - 26
   * - 6 to 11
     - under 1 min each
     - 8, 8, 4, 4, 4, 4
   * - 12
     - under 1 min
     - 2

The first pass left as many violations as on ``r5d50`` (39,693) and ``r3``
(39,600), of the same kinds, most of them on M2 where the cells' pins are
reached::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    458      0    288      0     18      0      5      0
    EOL                  0      0   1585      0    313      0    166      0     18      0      3      0      0
    Metal Spacing      547      0    754      0   1337      0    464      0    289      0    380      0      5
    Recheck             34      0   7690      0   4897      0   1229      0    232      0     26      0      2
    Short                0      1   2343    107   1624     13    266     48    161      2     30      4      7
    eolKeepOut           0      0  12075      0   1075      0    751      0     93      0     54      0     11

The placement, density and padding are those of ``r5d50``, so the count
was expected to stay. Why the passes took less than half of ``r5d50``'s
time on the same thread count was not looked into. The two
violations left after the twelfth pass are one, reported twice: an M2 wire
of ``u_fill_unit/net27622`` at (184.667, 228.762) um, 13 nm from the notch's
west edge (x = 184.68 um), too close to the routing obstruction that covers
the notch. On ``r5d50`` a wire at the notch's inner corner had the same
fault, and the later passes removed it.

3 Timing after routing, before repair
======================================

The ECO stage extracts the routed database with the kit's rules and reads
the SPEF once for each corner (``flow/eco.tcl``). Its report before any
repair:

.. list-table:: Run r7 after detailed routing (flow/eco.tcl, before repair)
   :header-rows: 1

   * - Figure
     - r7
     - r5d50 (sign-off)
   * - Setup, worst and total
     - -8.6 ps, -24.2 ps, 4 endpoints
     - -18.8 ps, -0.27 ns, 21 endpoints
   * - Hold, worst and total
     - -8.8 ps, -62.5 ps, 26 endpoints
     - -12.8 ps at FF, 38 endpoints
   * - Slew over the limit
     - 29 nets (repair_design's count, with 10% margin)
     - 43 pins at SS (sign-off)

The 10% slew and capacitance margin of the flow's repairs, new in ``r7``,
did not keep every net within the limit after routing, but fewer nets are
over it.

4 The ECO stage
===============

The ECO ran as ``make eco ECO_FROM=r7 VARIANT=r7e
ECO_DB=.../r7/5_route.odb ECO_SDC=.../r7/5_route.sdc THREADS=10``, from
the routed database before the final report, so that ``r7``'s own final
report and GDS were written beside it. Its repairs, from its log:

- no output port needed a buffer (every ``scan_out`` port already had one);
- ``repair_design`` with 10% margins: 32 buffers on 29 nets and one cell
  resized;
- ``repair_timing -setup`` with 5 ps margin: 8 endpoints, 7 cells resized
  (5 of them to a faster Vt) and one pin swap;
- ``repair_timing -hold`` with 10 ps margin: 984 endpoints below the margin,
  1,079 hold buffers;
- 1,202 cells added or resized, legalized with every other cell locked, and
  the wires of 1,133 nets destroyed for rerouting.

Three faults of the script were found before and during the run, each fixed
in the commit named:

- ``sta::corners`` and ``report_worst_slack -corner`` no longer exist in
  this OpenROAD; a dry run of the script on ``r7``'s global-route database
  with placement estimates found them, and that run also showed
  ``repair_design`` stopping (EST-0104) when the port buffers were made by
  odb after the parasitics were loaded (``c8c5078``).
- Detailed routing in the same session as the timer, with three corners of
  parasitics loaded, grew past the machine's 47 GB and the kernel stopped
  it. The routing now runs in a session of its own (``flow/eco_route.tcl``,
  ``make eco-route``), from the repaired database that ``flow/eco.tcl``
  saves (``5bc0762``). The run went on from that saved database.
- In that session the router took every net with a global route as its
  work and the kept wires as obstacles: its first pass counted 3.2 million
  violations at 60% and had reached 44.7 GB when it was stopped. The
  routing session now destroys every signal wire and keeps the global
  routes, so that the router routes the whole block again from them.

The routing session (``make eco-route VARIANT=r7e THREADS=12``) destroyed
136,994 signal wires and routed the block again from the updated global
routes in 1 h 27 min, at a peak of 41.5 GB: 39,369 violations after the
first pass, then 4,757, 3,017, 160, 32, 3, 3, and 2 after each of the last
five passes, with 1,444,634 um of wire. The two left are again the one M2
wire of ``u_fill_unit/net27622`` 13 nm from the notch's obstruction at
(184.667, 228.762) um: the router runs this net's M2 wire east out of the
core (which ends at x = 183.60 um, the row-end tap cells) into the 1.08 um
strip before the notch (x = 184.68 um) and never shortens it. The cause lies
in the floorplan, not in the repair; a fix needs the strip closed to
routing, or the guides kept out of it, and a new routing. No antenna
violation was found (``check_antennas``). The final report and GDS followed
(``do-6_report do-gds``).

The ECO costs a full detailed routing as long as the flow's own, because
this router does not route only the changed nets of a routed block. A
cheaper form would keep the unchanged nets' wires and remove their global
routes instead, so that the router sees only the changed nets as its work;
that was not tried.

5 Vt swaps on r7e (run r7v)
===========================

Sign-off of ``r7e`` (section 6) found setup at SS 27.9 ps short on 8
endpoints (-0.11 ns in all), on paths of the read tracker (``query_index``
to ``visibility``) and the context pipe. The worst path holds two HB4xp67
delay cells of about 106 ps each that the ECO's hold repair had put on it:
that repair judged its new nets by wire-load models (EST-0027), and the
routing that followed changed every wire, so the 5 ps setup margin it kept
did not survive. Hold, which the ECO was for, passes at every corner.

A second ECO with cells moved would cost another full routing (section 4).
``make eco-vt`` (``flow/eco_vt.tcl``) instead swaps cells for their SLVT
twins, which have the same outline and pins in this kit, so that no cell
moves and no wire changes; the script stops if any cell changed its size or
place. It extracts the routed database, and on every endpoint below a 3 ps
margin swaps each combinational cell of the data path (registers, clock
buffers and the HB delay cells kept), round after round. The resizer's own
``repair_timing -sequence vt_swap`` stopped with a segmentation fault here.
On ``r7e`` one round swapped 59 cells, and the session's timing went from
setup -27.9 ps (TNS -111.7 ps) and hold +5.5 ps to setup +8.4 ps and hold
+4.0 ps, with no endpoint below zero::

    make eco-vt ECO_FROM=r7e VARIANT=r7v ECO_DB=.../r7e/6_final.odb ECO_SDC=.../r7e/6_1_fill.sdc THREADS=4

Sign-off then passed ``slack`` on ``r7v`` in both modes at every corner
(``signoff run --only slack,electrical,corners,parasitics``):

.. list-table:: Slack of run r7v (sign-off)
   :header-rows: 1

   * - Corner
     - Setup, func and shift
     - Hold, func and shift
   * - SS
     - +8.4 ps and +514.6 ps
     - +27.4 ps
   * - TT
     - +150.3 ps and +666.7 ps
     - +16.3 ps
   * - FF
     - +218.1 ps and +750.1 ps
     - +4.0 ps

``electrical`` on ``r7v`` reads as on ``r7e``, since no cell moved and the
swapped cells drive no pin over the limits.

``r7v`` is nevertheless not a whole database. Its wire length and via count
equal ``r7e``'s (1,444,635 um, 1,548,496 vias), yet sign-off's ``routing``
check counts 55,142 violations on it against 1 on ``r7e`` (1,142 M2, 7,564
M3, 2,336 M4 and 386 M5 corner spacing among them, many against VDD), and
``lvs`` finds 15 wires, vias or pins of the database missing from the GDS,
on M2 at register pins that no swap touched. ``r7v`` differs from ``r7e`` by
the 59 swapped masters, written by ``flow/eco_vt.tcl`` from ``r7e``'s final
database, and by a second pass of the flow's final report and GDS over that
database. ``drc`` on ``r7v`` shows the same: besides ``r7e``'s M7.W.2, 65,319
markers of V1 enclosure by M2, 3,619 of M3 and 630 of M2 corner spacing, 24
of V1 spacing and 6 of M4 spacing. ``placement``, ``grid``, ``macros``,
``power``, ``ir``, ``size``, ``equiv``, ``rtl``, ``structure`` and
``crossings`` pass on ``r7v``.

Unlike the flow's final report, which writes its database before it
extracts, ``flow/eco_vt.tcl`` extracted with OpenRCX in the session that
then wrote the database, and the extractor's segmentation of the wires is
the likely cause. The script now reads the source run's SPEF instead
(``6c81278``), and run ``r7w`` repeats the swaps so: the same 59 cells, setup
+8.4 ps and hold +4.0 ps in its session. Its sign-off:

- ``slack`` passes in ``func`` and ``shift`` at SS, TT and FF, with the
  figures of ``r7v`` above (setup +8.4 ps at SS, hold +4.0 ps at FF);
- ``lvs`` passes every item, and ``placement`` and ``grid`` pass, so the
  extraction in the writing session was the cause of ``r7v``'s damage;
- ``electrical`` reads as on ``r7e``;
- ``routing`` finds only the one M2 wire at the notch (section 4), as on
  ``r7e``, with the same wire length and via count;
- ``drc`` finds the same 216 M7.W.2 markers as on ``r7e`` and nothing else
  beyond what stock blocks break.

``r7w`` is therefore the best database: ``r7e``'s wires and checks with
setup met.

6 Sign-off
==========

The sign-off of ``r7e`` ran in groups, five at a time, each in its own
output folder, from a checkout of commit ``8ea5395``::

    signoff run signoff/tdf.toml -D variant=r7e --only GROUP -j 3 --out build/signoff/r7e-NAME

.. list-table:: Sign-off of run r7e
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failure
   * - slack
     - open
     - hold met at every corner in both modes (worst +5.5 ps at FF, +16.3
       ps at TT, +27.4 ps at SS); setup at SS -27.9 ps on 8 of 54,210
       endpoints, -0.11 ns in all (section 5)
   * - electrical
     - open
     - slew over 0.32 ns on 5 pins at SS (worst 0.496 ns) and 1 at TT;
       ``u_pool_store/wire36874`` 0.23 fF over its capacitance limit. That
       cell is an HB1xp67 delay cell, which the ECO's ``repair_design``
       used as a 107 um wire repeater because the script had freed the HB
       cells before it (fixed in ``f3e0890``, not yet run); the other pins
       are the ECO's hold delay cells in pool bank 8. Port buffers and
       fanout pass.
   * - corners, parasitics
     - pass
     -
   * - placement, grid, macros, lvs
     - pass
     - 138,105 cells, 20,632 um2, 37.3% of the core
   * - routing
     - fail
     - the one M2 wire at the notch (section 4), 1,444,635 um of wire
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - power, ir
     - pass
     - 147.4 mW on the workload (105.6 mW in the RAMs, from estimated
       views); IR drop 1.43% (10.0 mV)
   * - drc
     - open
     - 274 of 1,369 windows in 46 minutes: rule M7.W.2 (M7 at most 640 nm
       wide) broken 216 times by 0.716 x 0.054 um shapes on a 5 um pitch in
       x, where the grid's via stacks from M2 to the M9 straps land on M7;
       113,540 markers in 21 rules that stock blocks break too are not
       judged. The first DRC of a routed database of this project to finish.
   * - size, equiv, rtl, structure, crossings
     - pass
     - ``rtl``: 20 of 80,150 compare points rest on 20,000 random cycles
   * - clocks
     - open
     - 13 of 16 items; port skew of ``clk`` at SS 57.7 ps (limit 56 ps),
       clock slew at TT 73.7 ps (limit 60 ps) on 17 pins
   * - sdc, constrained, exceptions
     - pass
     -
   * - gatesim
     - fail
     - 23 of 24 items; ``test=queues`` fails on the final netlist from all
       four starts: 349 and 339 merged 1-descriptor picks per 1,000 cycles
       against the bench's bar of 340, where the synthesized netlist gives
       349 and 345 and its run is already 150 cycles apart by then. As
       ``equiv`` and ``rtl`` prove the final netlist equal to the
       synthesized one, the difference lies in how the final netlist
       simulates (its clock tree and the ECO's delay cells are the new
       parts); not analysed further

``clocks`` and ``sdc``, ``constrained``, ``exceptions`` ran for 69 minutes
each, the first time they finished on a routed database of this design.
``sdc``, ``constrained`` and ``exceptions`` pass. ``clocks`` passes 13 of 16
items: the port skew of ``clk`` at SS is 57.7 ps against 56 ps (60 of 975
port registers beyond it, the earliest ``u_fill_unit/beat_register[287]`` at
465.2 ps against a mean of 522.9 ps), and the clock slew at TT reaches
73.7 ps against 60 ps on 17 of 25,561 register clock pins in the fill
unit's buffer, in ``func`` and ``shift`` alike. Both come from ``r7``'s
tree, which the ECO and the swaps left as it was.

On ``r7v``, ``size``, ``equiv``, ``rtl``, ``structure`` and ``crossings``
pass again, and ``gatesim`` fails the same single item as on ``r7e``. It
fails the same way on ``r7``'s final netlist, before the ECO (``signoff run
-D variant=r7 --only gatesim``), so the ECO's delay cells are not its cause.

The project's own checks on ``r7e``'s final database: ``make check-scan``
shifts all 16 chains (0 failures in 1,799 shift cycles), ``make check-vt``
counts 9.0% of 138,105 cells as SLVT, ``make check-placed`` and ``make
check-floorplan`` (the floorplan database of ``r7``) find no failure.

7 Hand-off views of r7e
=======================

``make handoff-views FINAL=.../r7e/6_final.odb VARIANT=r7e THREADS=2`` wrote
every view. The sessions' worst setup and hold equal sign-off's in
``func`` at SS, TT and FF (within 0.05 ps) and differ by up to 9 ps in
``shift``; the table is in doc/integration.rst, section 10. Through the
views the outputs agree with their sessions within 0.1 ps, and the inputs
do not: setup up to 31.9 ps optimistic at SS and hold up to 12.9 ps
pessimistic, as on ``r3`` (runs/09_views.rst).

8 Hand-off views of r7w
=======================

On ``r7w`` the views of the unchanged scripts read as those of ``r7e``. At
``pick_queue[8]``, whose 14.9 fF net runs to the notch, the session and
sign-off read +185.2 ps of setup and +228.3 ps of hold, and the view +217.1
and +215.4 ps. Two causes add up. The input arcs were taken with an ideal
edge at the pin, so the BUFx2's slew through the port net (136 ps at the
hold buffer ``hold32731``, 48 ps from the ideal edge) never reached the
first cell. The chip's timer then adds the BUFx2 into the view's lumped pin
capacitance, 52.2 ps, where sign-off gives 63.1 ps into the net's
resistance::

    sign-off:  14.87  124.03   63.09 1070.10 ^ pick_queue[8] (in)
                      136.11    0.00 1070.10 ^ hold32731/A (HB4xp67_ASAP7_75t_R)
    top:       14.87  110.24   52.16 1053.90 ^ pick_queue[8] (in)

The shift sessions differed from sign-off by up to 13.8 ps for another
reason. ``test_mode`` holds every clock gate's SE at 1, and OpenSTA then
drops the gate's unconditional CLK to GCLK arc, its only rising one, since
the condition of the other fall arc (``ENA + !ENA * SE``) is always true.
Every register behind a gate went untimed: ``scan_out[13]`` and
``scan_in[0]`` had no path in the session. Sign-off reads the cells without
that condition.

Commit ``655f401`` takes every arc from the session with the sign-off
drivers, counted from the edges at the pins, and adds the chip driver's
delay as the lumped delay calculator gives it. The shift sessions hold the
clock gates' SE at 0 ahead of the SDC, which gives sign-off's arcs, since
the gates' enable checks hold equal tables with and without their ``!SE``
condition. ``make handoff-views`` on ``r7w`` then gave the figures below at
SS, and the other corners agree as closely (doc/integration.rst, section 10).

===== ================ ============= ================= ================
Mode  Check, ports     Sign-off (ps) Before, view (ps) After, view (ps)
===== ================ ============= ================= ================
func  setup, inputs    +41.9         +46.6             +40.9
func  hold, inputs     +35.1         +33.1             +34.6
func  setup, outputs   +36.6         +36.6             +36.6
func  hold, outputs    +88.1         +88.1             +88.1
shift setup, all paths +514.6        +505.8 (session)  +514.6 (session)
shift setup, inputs    +7559.4       +7561.1           +7558.4
shift hold, inputs     +35.1         +45.5             +34.6
shift setup, outputs   +7531.6       +8217.3           +7531.6
shift hold, outputs    +88.1         +90.5             +88.1
===== ================ ============= ================= ================

Port by port, the inputs differed from their sessions by +4.5 to +31.9 ps
for setup and -12.9 to +0.1 ps for hold before, and by -1.0 to -0.8 ps and
-0.7 to +0.2 ps after. The rest is the chip's derate on its own clock driver
and the view's single pin capacitance. Each of the five sessions took 2 to
5 minutes at two threads. No view is written in ``shift`` at TT, and the
views were not read in a chip.
