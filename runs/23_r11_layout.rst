=====================================================
23 Run r11, the layout of every mend, and its repair
=====================================================

1 Why the run exists
====================

Run ``r10`` (record 22) laid out commit ``05825bc``, which lacks the mend
of review finding V4. Run ``r11`` is ``make finish`` of a clean clone of
commit ``bc30985``, whose RTL carries every mend of record 22, at twelve
threads with ``build/`` linked to an empty folder. Its flow scripts equal
``r10``'s.

2 Clock edits from the run's own tree
=====================================

The closing repair's clock edits of run ``r7y`` named three leaf nets and
a gate of run ``r7``'s tree, which no later tree has. Before repairing
``r11``, sign-off's ``clocks`` group was run on ``r10``'s final database
(``signoff run signoff/tdf.toml --only clocks -D variant=base -j 4``,
40 min):

.. list-table:: Sign-off clocks group on r10 before repair
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - clock slew at TT
     - 59.77 ps, ``u_context_pipe/g_entry[1].word[97]``
     - 60 ps
   * - port skew of ``clk`` at SS
     - 124.0 ps, ``u_context_pipe/g_entry[0].word[90]``, 4 of 973 port
       registers over
     - 56 ps
   * - port skew of ``clk`` at TT and FF
     - 95.1 ps and 79.7 ps, 2 of 973 over
     - 56 ps

A session on the same database and SPEF listed the port registers by
their paths to and from the ports (scan enable and test mode left out,
since case analysis holds them). The four over the window are the first
registers of scan chains 0 to 3, which the stitching took from the context
pipe's gated entry branches (+66.3 to +124.0 ps at SS against a mean of
535.2 ps). The functional port registers lie from -42.0 ps (the fill
unit's read-data registers) to +45.7 ps (``arrival_valid``). The slew
at SS of the worst clock pin is 64.0 ps in the repair session and in
sign-off alike.

``flow/eco_clock.tcl`` makes both edits from the session's own timing:

- a clock leaf with a register clock pin above 58 ps at SS is split
  (``tdf_split_leaf``), about 4 ps under the limit at TT;
- a chain whose first or last register lies further from its clock's mean
  than the sign-off window less 16 ps hands that end to a register of the
  same chain within 20 ps of the mean, the nearest to the port. The three
  SI pins involved move, and the buffers that fed only the old links are
  removed. Hold repair then buffers the new links.

On ``r10``'s database the session split one leaf (18 sinks, 9 moved) and
moved six chain ends: the first registers of chains 0 to 3 and 11 and the
last of chain 10. Every chain end then lay within 40 ps of the mean, and
each chain kept its length (1,634 or 1,635 registers, 503 in chain 15).

3 The flow
==========

The flow's own logs give these stages (run ``r11``, twelve threads):

================== ========== ================================================
Stage              Elapsed    Result
================== ========== ================================================
synthesis          3.7 min    128,670 cells
global placement   7.5 min    density 0.50
detailed placement 1.6 min
clock tree         17.3 min   setup +0.42 ps, 688 hold buffers to +10.0 ps
global routing     43.3 min   no overflow, 22.90%; setup +0.042 ps, hold
                              +6.7 ps with 35 more hold buffers (RSZ-0064 at
                              the 10 ps margin), 138,217 cells
detailed routing   98.3 min   41,313 violations after the first pass, 5,003,
                              3,430, 111, then none; 1,500,210 um of wire;
                              peak 44.3 GB
final report, GDS  9.6 min
================== ========== ================================================

The whole flow took 3 h 5 min (11,107 s in the flow's elapsed-time summary,
with the global routing's hold repair standing near +2 ps for several hundred
iterations before it stopped at +6.7 ps).

4 The closing repair
====================

``make build/flow/results/asap7/tdf/base_closed/6_final.gds THREADS=14``
(the closing repair of ``make signoff``) read ``r11``'s own SPEF. Its session
(``6_0_eco_close.log`` of run ``base_closed``) gave:

.. list-table:: Run r11's repair session, SS setup and FF hold
   :header-rows: 1

   * - Point
     - Setup (ps)
     - Hold (ps)
     - Endpoints below zero
   * - Before (``r11`` as routed)
     - -10.6
     - -7.0
     - 16 setup, 16 hold
   * - After the clock edits
     - -10.6
     - -26.5
     - 16 setup, 22 hold
   * - After repair
     - +5.2
     - +5.0
     - none

The clock edits split two leaves of the context pipe's entry words (64.9 ps
and 60.2 ps at SS) and moved five chain ends: the first registers of
chains 0 to 2 (+60.6 to +62.8 ps, entry words again) and the last of
chains 5 and 12 (+55.6 ps and +40.9 ps). ``repair_design`` put 29 buffers on
27 nets and hold repair inserted 133 hold buffers. No Vt swap and no delay
cell was needed. 167 cells were added or resized, and 351 nets were left to
route with the untouched wires kept.
The session took 7 minutes.

5 Routing of the repair
=======================

The kept-wire routing (``flow/eco_route.tcl``, fourteen threads, 138,108
wires kept and 1,072 destroyed) counted 17,743, 1,425, 574, 35, 17, 17 and
then 2 violations in each of its last six passes, in 79 minutes at up to
42.9 GB. Its report (``6_eco_drc.rpt``) lists:

- Metal Spacing on M4 at (34.153, 107.832) um between the clock root net
  ``clknet_0_u_context_pipe/g_entry[3].word_clk``, which has the tree's
  double-spacing rule, and the signal net ``u_context_pipe/net28611``, the
  kind of marker that ``r7n`` and the release run left;
- Short on M2 at (7.510, 141.516) um between ``u_context_pipe/net29594`` and
  ``clknet_eco_1``, the leaf that the first clock split made. A short is a
  real fault.

The first round of ``flow/eco_clean.tcl`` on its first run on a routed
database stopped in its first pass with DRT-1231 on
``u_register_ring/u_bridge/register_request[56]/SE``, a pin of a net it had
not touched, as ``eco-route`` had stopped on the release run. ``make
eco-clean`` now runs such a round again with that pin's net routed again
too (commit ``04db19b``), and was started on the same database.

Its first pass counted 1,292 violations, since the nets it routes again
include the scan-enable net of that pin, and its second pass was still at
30% after ten minutes when it was stopped, so that the session's last hour
could go to the checks below. The report and GDS were then made from the
kept-wire routing's database as it stood (``make orfs-do-6_report
orfs-do-gds VARIANT=base_closed``), with its two markers.

6 Checks on the repaired database
=================================

The project's checks, run on ``base_closed/6_1_fill.odb`` (the kept-wire
routing's output, whose cells and connections the clean round would not
change):

.. list-table:: Project checks on run r11's repair
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-scan``
     - the trace finds 16 chains (1,634 or 1,635 registers, 503 in chain 15);
       every chain shifts, 1,763 shift cycles
   * - ``make check-vt``
     - SLVT 9.4% of 138,368 standard cells (limit 28%)
   * - ``make check-placed check-floorplan``
     - no failure in mode ``flow`` or ``func``, no floorplan failure

So the scan chain ends that the repair moved keep every chain whole.

7 Sign-off timing of the repair
===============================

``signoff run signoff/tdf.toml --only timing,clocks -D variant=base_closed
-j 12`` on the final database of section 5 (two markers, one a short):

.. list-table:: Sign-off timing group before and after the closing repair
   :header-rows: 1

   * - Item
     - ``r10`` before repair
     - ``r11`` after repair
   * - setup, ``func`` at SS
     - -32.1 ps, 43 endpoints
     - -12.7 ps, 6 endpoints (``fetch_state`` to ``lowwater_pointer``)
   * - hold at FF, ``func`` and ``shift``
     - -6.0 ps, 23 endpoints
     - -8.5 ps, 109 endpoints (fill unit ``beat`` to ``data``)
   * - slew at SS
     - 15 pins over 0.32 ns
     - 9 pins, worst 356.5 ps at ``u_fill_unit/beat_register[446]/SI``
       (the scan input of chain 12's moved last register) and 337.2 ps in
       the read tracker

``parasitics`` and ``corners`` pass. The repair session had read +5.2 ps
and +5.0 ps on the source run's SPEF: the nets that the repair split or
moved had no extracted wire in that session, and the freshly extracted
layout puts 13 to 18 ps back on both sides. The next repair must be made
from an extraction of the repaired layout itself, a second round of the
closing repair on this database, with the new scan links and the read
tracker's long nets given buffers. The ``clocks`` group had not finished
when the session's time ran out.

8 Second round of the repair
============================

The second round, run ``r11c2``, repaired the first round's layout from its
own extraction: ``make eco-close ECO_FROM=base_closed VARIANT=base_closed2
THREADS=8`` (flow of ``2a5c227``), with the first round's routed SDC
(``6_1_fill.sdc``), since that round's final report wrote no
``6_final.sdc``. Its session read the same misses as sign-off:

.. code-block:: text

   eco_close: before, 6 setup and 109 hold endpoints
   eco_close: 0 clock leaves split
   eco_close: 0 scan chain ends moved
   eco_close: after repair, 0 setup and 0 hold endpoints
   eco_close: 215 cells added or resized
   eco_close: 442 nets to route, 230 wires destroyed

The kept-wire routing took 1 h 30 min at eight threads (peak 41.0 GB) and
left two M2 shorts: the one of section 5 at (7.510, 141.516) um, and one
between ``fill_data[1530]`` and ``u_fill_unit/_2213_`` at (262.183,
183.510) um. The clean round stopped again with DRT-1231 on the same scan
enable pin, and its second attempt, at 746 violations halfway through its
first pass after 15 minutes, was stopped so that sign-off's timing group
could run before the next layout's detailed routing needed the memory. The
report and GDS were made from the kept-wire database with its two shorts.

``signoff run signoff/tdf.toml --only timing -D variant=base_closed2 -j 3``
(8 minutes):

.. list-table:: Sign-off timing group after each round of the repair
   :header-rows: 1

   * - Item
     - ``r11c``, first round
     - ``r11c2``, second round
   * - ``slack``, setup and hold in ``func`` and ``shift`` at SS, TT and FF
     - setup -12.7 ps at SS, hold -8.5 ps at FF
     - 36 of 36 items pass
   * - ``electrical``, slew
     - 9 pins at SS
     - 6 pins at SS, 4 at TT and FF; worst 337.1 ps at
       ``u_read_tracker/_22546_/A`` (limit 320 ps)
   * - ``parasitics``, ``corners``
     - pass
     - pass

The slew misses are those that the first round already had, less the
ones on its new scan links. ``repair_design`` in the repair session judges
slew on wire-load models (EST-0027), since the resizer does not use the
SPEF that the session reads, and it found 4 misses where sign-off has 6.
The worst net is a BUFx10 whose 18 loads lie in two groups 55 um apart,
with a wire delay of 112.5 ps to the far group. ``flow/eco_hold.tcl`` now
gives each net with a load pin over the limit a buffer for the loads
within 20 um of those pins (``tdf_slew_leftovers``), and ``make signoff``
runs the closing repair in two rounds. A session of the new step on
``r11c2``'s layout (``base_closed3``, session only, not routed) put 2
buffers on the two nets (4 of 18 and 2 of 3 loads), with 16 cells changed
and 34 nets to route. Whether they clear the limit after routing was not
checked.
