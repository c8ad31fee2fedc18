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

6 The guides at the notch
=========================

A routing of the same repaired database with twelve passes was started and
stopped after five minutes, once the guides of the four nets at the notch
were read: each ran through the gcell at the notch's inner corner (184.68 to
185.25 um in x and y), which lies inside the notch and its routing
obstructions. The global routes of run ``r7`` (``route.guide``) show the same
for 17 nets, and no other gcell of the notch is used. The strip nets had
kept those global routes, since the incremental global router of the repair
routes only nets whose pins changed.

Two ways to keep the global router out were tried in sessions on ``r7w``'s
database with the 74 strip nets' wires destroyed:

- ``set_global_routing_region_adjustment`` of 1.0 on M2 to M7 over the notch,
  and then also over the 2 x 2 gcells around its corner: 6 of the 74 nets
  still used the corner gcell, the same six both times;
- disconnecting and connecting again a pin of such a net before
  ``global_route -end_incremental``: the router reported "rerouting 0 nets".

A full ``global_route`` on that database routed the 74 nets without a wire
and only those, in seconds. The flow now gives every net to route fresh
global routes that way and then clips its guides to the outside of the
notch (``tdf_clip_notch_guides`` in ``flow/eco_lib.tcl``): a box in the row
west of the notch or the column south of it ends at the notch's edge, and a
box in the corner gcell is replaced on its own layer by the three gcells
beside the corner outside the notch, so that the clipped row and column
still meet. On the test database 18 guides of 6 nets were clipped and none
was left in the notch. The flow's own detailed routing clips the same way
(``flow/detail_route.tcl``, ``PRE_DETAIL_ROUTE_TCL``).

Run ``r7z`` is ``make eco-fix`` on ``r7w`` again with these changes, at
twelve threads: the repair session gave the same figures as ``r7y``'s (37
cells changed, 140 nets to route, setup and hold met in its session), and 15
guides of 5 nets were clipped there; the routing session routed 1,223 nets
globally (the 140, the scan-enable nets and the nets with a non-default
rule) and clipped 12 guides of 4 nets.

7 Run r7z: routing and sign-off
===============================

The kept-wire routing of ``r7z`` (``flow/eco_route.tcl``, twelve threads)
counted, pass by pass: 16,396, 1,624, 582, 72, 28, 26, 24, 21, 21, 6, 6
and 3 violations, in about 75 minutes (the first two passes 19 and 21
minutes, 42 GB at the peak). The three left: one M5 Metal Spacing between
two clock nets with the non-default rule in the read tracker at (175.5,
153.1) um, and an M4 wire of ``u_pool_store/net24816`` that ends at
x = 184.637 um, inside the 1.08 um strip, 43 nm from the notch's
obstruction at y = 193.5 um (counted twice). No marker was left at the
notch's inner corner.

``signoff run signoff/tdf.toml -D variant=r7z -j 8`` (one run of every
check, 106 minutes, beside the scan check and a routing trial that the
kernel stopped for memory) gave SIGNOFF FAIL, with these results:

- ``slack``, ``corners``, ``parasitics``: pass; setup at SS +4.2 ps in
  ``func`` (+514.6 ps in ``shift``), hold at FF +0.5 ps, at SS +26.9 ps;
- ``electrical``: pass (every item); its pending row had to go;
- ``clocks``: pass (every item, clock slew 57.3 ps against 60 ps, port skew
  43.2 ps against 56 ps, skew 163.9 ps); its pending row had to go;
- ``routing``: open, 5 of 6 items: the one M4 marker of
  ``u_pool_store/net24816`` at (184.659, 193.500) um against the notch's
  obstruction; sign-off's checker did not count the clock nets' M5 marker;
- ``drc``: open: rule M7.W.2 is clean, but rule M5.W.3 (an M5 horizontal
  width that is an even multiple of the minimum width) is broken 431 times
  by the 0.48 um M5 landings of the RAM grid's new via stacks of five cuts;
  the deck lists M5 horizontal edges of 48 to 480 nm in steps of 48 nm,
  and five cuts at 0.114 um give 4 x 0.114 + 0.024 = 0.480 um, where four
  cuts would give 0.366 um (not tried);
- ``lvs``, ``grid``, ``placement``, ``power``, ``ir`` (1.45%, 10.1 mV),
  ``equiv``, ``rtl``, ``gatesim`` (24 of 24), ``mutants``, ``bench``,
  ``coverage``, ``crossings``, ``sdc``, ``constrained``, ``exceptions``:
  pass;
- ``goals``: open (the throughput goal, listed);
- ``record``: fail: the run's figures were not written to
  ``runs/signoff.csv`` (``--record`` needs the slack and exception checks
  again), listed in ``signoff/pending``.

The project's checks on ``r7z/6_final.odb`` pass: ``make check-scan`` (16
chains shift, 1,799 cycles, 3 minutes), ``make check-vt`` (SLVT 9.0% of
138,137 cells), ``make check-placed`` in both modes and ``make
check-floorplan`` (with run ``r8``'s floorplan, which has the same grid and
keep-out).

A routing of ``r7z``'s repaired database with every wire destroyed (run
``r7r``, eight threads, fresh global routes for all 139,355 nets, 39 guides
of 13 nets clipped) was started beside the sign-off with the lowest
priority for the kernel's memory killer, and the kernel stopped it in its
first pass. It was not run again.
