.. ----------------------------------------------------------------------------
.. 18_r7y_eco.rst : ECO stage eco-fix on run r7w (r7y)
.. ----------------------------------------------------------------------------

=========================================================
Run 18: grid, notch strip, slew and clock repair (r7y)
=========================================================

1 Why the run exists
====================

Run ``r7w`` met slack in both modes at every corner and passed LVS, but kept
four classes open (runs/16_r7_routed.rst): rule M7.W.2 at the RAM grid's via
stacks, one M2 wire 13 nm from the notch's obstruction, five slew pins and
one capacitance pin from the ECO's delay cells, and clock slew and port skew
from the tree. ``make eco-fix`` repairs all four on ``r7w``'s routed
database, as run ``r7y``, and routes only the nets that it changes::

    make eco-fix ECO_FROM=r7w VARIANT=r7y ECO_DB=.../r7w/6_final.odb \
        ECO_SDC=.../r7w/6_1_fill.sdc THREADS=12

2 Causes and fixes
==================

The RAM grid joined the RAMs' M4 straps to the M9 straps with stacks of seven
cuts a row. The M7 landing of such a stack is 6 x 0.114 + 0.032 = 0.716 um
wide, above the 0.64 um of M7.W.2, while the 43 stacks under the narrower
straps at the die's edge had five cuts (0.488 um) and broke nothing.
``flow/pdn.tcl`` now limits that connection to five cuts a row
(``-max_columns 5``). The ECO rips up the grid and builds it again from the
same script. A census of the supply shapes before and after, on ``r7w``,
differs only in those stacks (1,556 on VDD and 1,371 on VSS, each now
``via6_7_800_96_1_5`` and its M5 to M8 pads), and run ``r8``'s floorplan,
built from ``r7``'s netlist with the new script, has the same stacks.

The router took the M2 wire of ``u_fill_unit/net27622`` out of the core into
the 1.08 um strip between the core and the notch. M2 serves the cells' pins
and no pin lies in the strip, so an M2 obstruction now covers it from a row
height beyond the core (``tdf_notch_strip_keepout`` in ``flow/lib.tcl``,
called from ``flow/tapcell.tcl`` and from the ECO). The ECO routes again the
74 nets whose M1 or M2 wiring reaches beyond the core's edge at the notch
(``scripts/strip_nets.py`` on the source run's DEF).

The ECO reads the source run's SPEF once the grid and the router are set up.
Read before them, it was gone by the time of the repair, which then found
1,548 hold misses on wire-load models and inserted about 1,800 buffers, so
that attempt was stopped. ``repair_design`` with slew and capacitance
margins of 5% then found 13 nets, resized 5 cells and inserted 19 buffers,
with the HB delay cells barred as in the flow. Hold repair, with the HB
cells freed, inserted 9 buffers for the misses that the clock edits below
caused.

Three clock leaf nets carried the 17 register clock pins over 60 ps at TT.
A second tree buffer on the same input now takes the half of each net's
sinks that lies beyond the median from the driver::

    eco_fix: clknet_leaf_31_u_fill_unit\/g_buffer\[1\].g_slot\[1\].slot_clock split, 2 sinks stay and 1 move to clknet_eco_1
    eco_fix: clknet_3_5__leaf_u_context_pipe\/g_entry\[3\].word_clk split, 9 sinks stay and 9 move to clknet_eco_2
    eco_fix: clknet_3_5__leaf_u_context_pipe\/g_entry\[5\].word_clk split, 9 sinks stay and 9 move to clknet_eco_3

The 512 read-data registers of the fill unit are clocked behind one gate
whose tree is shallower than the rest. A probe session on ``r7w`` at SS (the
clock arrival of each port register, late derate applied) put them at 496 to
548 ps, with a mean of 512 ps, against 543 to 607 ps for the other port
registers. One tree buffer now stands between the gate's output and its
tree's root::

    eco_fix: clkbuf_0_u_fill_unit\/beat_clock fed through clknet_eco_4

The repair's own report, on the source SPEF with estimates for the new nets:

.. list-table:: Timing in the ECO session (SS and FF loaded)
   :header-rows: 1

   * - Point
     - Setup (ps)
     - Hold (ps)
     - Slew pins
   * - Before (``r7w``)
     - +8.4
     - +4.0
     - 5
   * - After the clock edits
     - +8.4
     - -8.2 (5 endpoints)
     - 5
   * - After repair
     - +8.4
     - +4.0
     - 0

Legalization moved only the 37 new or resized cells (10 um at most), and
140 nets were left to route, 108 of them with a wire destroyed.

3 Routing with the wires kept
=============================

``make eco-route TDF_ECO_KEEP_WIRES=1`` removes the global routes of every net
that keeps its wire, so that the router routes only the others. It stopped
on its first attempt at 10% of its first pass::

    [ERROR DRT-1231] Pin u_context_pipe/g_entry\[2\].count\[6\]$_DFFE_PP_/SE does not have access point

on a net that the ECO had not touched, and passed once that net's wire was
destroyed as well, which ``make eco-route`` now does by itself. A pass took
about 23 minutes at twelve threads and 38 to 40 GB, as long as a first pass
of a full routing, and later passes took as long again, where those of a
full routing take minutes. The first attempt, with the keep-out on M1 and M2
a site beyond the core, counted 3,925 violations after its first pass and
1,220 after its second, 434 on M1 and 741 on M2 (Metal Spacing) among them.
These two counts did not fall, and they came back unchanged with the
keep-out moved to M2 alone and a row height out (3,328 after the first
pass), so they do not come from the keep-out. The routing is therefore held
to three passes (``ECO_ROUTE_END_ITERATION``), and sign-off's own check of
the routing, which runs the router's checker afresh on the final database,
decides.

The run with three passes stopped again in its second pass, 45 minutes in,
on the scan-enable pin of another register::

    [ERROR DRT-1231] Pin u_chainer1/g_release\[2\].stored\[19\]$_DFF_P_/SE does not have access point

Both pins were scan-enable pins of scan flops on nets of the scan-enable
tree, so ``flow/eco_route.tcl`` now routes every scan-enable net again when
it keeps the wires (733 nets on ``r7y``). The cause of the missing access
points was not found.

With the scan-enable nets routed again the first pass counted 15,241
violations and the second 2,123, of which 434 on M1 and 745 on M2 were the
same Metal Spacing markers as before::

    Metal Spacing      434    745      0     73      0      4      2      0
    Recheck             23    403      0    246      0     29      0      0
    Short                0     21      1     51      1      5      1      0

The third pass left 1,563, with the same 434 and 740 markers on M1 and M2,
and the routed database (``6_1_fill.odb``) was written.

4 Cause of the constant markers
===============================

The markers of the third pass (``6_eco_drc.rpt``) were counted by their
sources: 1,222 Metal Spacing markers, each between a signal net and VDD or
VSS on M1 or M2, most with a clock root net (``clknet_0_*``) as the signal.
Around the first of them, at (8.44, 149.55) um, the supply shapes of ``r7w``
and ``r7y`` are the same, so the grid does not cause them. The wire of its
net, ``clknet_0_u_chainer0/g_lane_entry[8].entry_clk``, is the same in the
DEF of both runs except that every segment written ``TAPER`` in ``r7w`` has
lost that keyword in ``r7y``, the via at (8.469, 149.535) um under the marker
among them. Counted over the DEF:

.. list-table:: TAPER segments in the DEF
   :header-rows: 1

   * - Database
     - TAPER segments
   * - ``r7w/6_final.odb``
     - 5,057
   * - ``r7y/6_eco_placed.odb`` (after the repair, before routing)
     - 5,051
   * - ``r7y/6_final.odb`` (after the kept-wire routing)
     - 1,819

The 353 nets with a non-default rule are the clock tree's root nets
(``CTS_NDR_*``, double spacing). A taper lets such a net reach a pin at the
default width and spacing; without the keyword the checker holds the pin
segment to the double spacing against the rails beside it. The router writes
every net back, and with the kept wires it drops their tapers; since a kept
wire has no guide, no later pass could route it again, and the markers stayed.
``flow/eco_route.tcl`` therefore routes every net with a non-default rule
again when it keeps the wires (1,083 nets destroyed on ``r7y``: 733
scan-enable nets and 350 more with a non-default rule), and ``make eco-fix``
allows seven passes.

5 Routing again
===============

``make eco-route VARIANT=r7y TDF_ECO_KEEP_WIRES=1 ECO_ROUTE_END_ITERATION=6
THREADS=12`` routed the repaired database again with those nets destroyed
(138,132 wires kept, 1,083 destroyed). Violations after each pass, from its
log:

===== ====== ===== ==== === === === ===
Pass  0      1     2    3   4   5   6
===== ====== ===== ==== === === === ===
Count 15,866 1,112 339  32  17  16  12
===== ====== ===== ==== === === === ===

No marker on M1 was left after the first pass, where the kept-wire run of
section 3 had 434. The first two passes took 22 and 25 minutes (42.4 GB at
the peak), the last four under three minutes each. The 12 markers left lie
in two places:

- at the inner corner of the notch (x and y near 184.68 um), on four nets
  that the repair had routed again because they had M2 wiring in the strip
  (``net26950``, ``net27080``, ``u_fill_unit/net27622``,
  ``u_pool_store/net24744``): with M2 closed in the strip, the router took
  M3 and M4 there, and left an M4 wire on the track at y = 184.668 um whose
  edge touches the notch's obstruction (Short and Metal Spacing against
  ``obstruction``). ``net26950`` runs from a buffer at (184.52, 181.98) um,
  whose output pin lies east of the notch's west edge, to a register at
  (176.26, 255.96) um, so it must turn west under the notch's corner;
- near (164, 138) um in the read tracker, between clock nets with the
  non-default rule (``clknet_balance_155``, ``clknet_0_u_read_tracker/g_entry[18].entry_clock``,
  ``clknet_3_3_0_u_read_tracker/g_entry[26].entry_clock``) and their
  neighbours, and one Short between the scan-enable net ``net29853`` and VDD
  on M3.

The count was still falling, so run ``r7z`` routes the same repaired
database (a copy of ``r7y/6_eco_placed.odb``) with twelve passes
(``ECO_ROUTE_END_ITERATION=11``), the flow's own number.
