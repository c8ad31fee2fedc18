=====================================================
20 Four-cut RAM stacks and the notch strip closed (run r7n)
=====================================================

1 Why the run exists
====================

Run ``r7z`` (runs/18_r7y_eco.rst, section 7) met slack, ``electrical``,
``clocks`` and LVS, and left two layout classes open:

- ``drc``: rule M5.W.3 (an M5 horizontal width may not be an even multiple
  of the 24 nm minimum) broken 431 times by the M5 landings of the RAM
  grid's via stacks from M4 to M9. With five cuts a row at a pitch of
  0.114 um the landing is 4 x 0.114 + 0.024 = 0.480 um, the last width of
  the deck's list (48 to 480 nm in steps of 48 nm).
- ``routing``: one M4 wire of ``u_pool_store/net24816`` within the spacing
  of the notch's obstruction. Its DEF shows the cause: an M3 wire runs up
  the 1.08 um strip between the core and the notch at x = 184.617 um, from
  y = 183.948 to 193.5 um, and its M4 branch ends 51 nm from the notch's
  edge at x = 184.68 um. The keep-out of run ``r7y`` covered only M2.

2 Fixes
=======

- ``flow/pdn.tcl``: the stacks from the RAMs' M4 straps to M9 take four cuts
  a row (``-max_columns 4``). Their landings are 3 x 0.114 + 0.024 =
  0.366 um on M4 and M5 and 3 x 0.114 + 0.032 = 0.374 um on M6 and M7:
  within the maxima of M4.W.2 to M7.W.2 and no even multiple of the minimum
  width on any of them (M4.W.3 to M7.W.3). Seven cuts had broken M7.W.2 on
  ``r7e``.
- ``flow/lib.tcl`` (``tdf_notch_strip_keepout``): the strip is kept out of
  routing on M2 to M7, no longer on M2 alone. The notch's edges carry 29
  port shapes that the top level abuts (15 on M5 along the notch's south
  edge, 14 along its west edge), so M3 to M7 keep a window across each of
  them, one micron wider on each side; M2 has no port there and stays
  closed along the whole strip. The proc stops with an error on a port on
  M2 in the strip or inside the notch. On ``r7z``'s database it makes one
  window on each leg: x = 185.768 to 189.808 um on the south leg and
  y = 185.768 to 189.664 um on the west leg, which leaves ``net24816``'s
  wire at y = 183.9 to 193.5 um under the keep-out.
- ``scripts/strip_nets.py``: lists the nets with wiring in the strip on
  every layer, no longer on M1 and M2 alone, so that the ECO routes them
  again (205 nets on ``r7w``, the 29 port nets among them).

The floorplan from the sources (flow run ``r9``: run ``r8``'s synthesis of
the RTL of commit ``5a3ee7c``, then ``do-floorplan`` on this commit) builds
the same stacks and keep-out; its grid warnings are those of ``r8`` (43
PDN-0195 at the RAMs by the east edge, now of 17 cuts a stack for 21, and
20 for the rails).

3 Run r7n
=========

Run ``r7n`` is ``make eco-fix`` on ``r7w``, as for ``r7z``, with these two
changes, at twelve threads::

    make eco-fix ECO_FROM=r7w VARIANT=r7n ECO_DB=.../r7w/6_final.odb \
        ECO_SDC=.../r7w/6_1_fill.sdc THREADS=12

The repair session (``6_0_eco_fix.log``) gave the figures of ``r7z``:
the clock edits (three leaf splits and the beat gate's buffer), 37 cells
added or resized, setup and hold met in its session. It had 271 nets to
route (140 on ``r7z``: the strip now counts every layer) and destroyed 239
wires, and the global router left no guide in the notch for the clipping
to remove (15 guides of 5 nets on ``r7z``).

4 Routing
=========

The kept-wire routing (``flow/eco_route.tcl``, twelve threads) counted, pass
by pass: 19,484, 1,654, 605, 49, 15, 14, 13, 13, 3, 3, 3 and 3 violations,
in about 95 minutes at up to 41 GB. The router's report
(``6_eco_drc.rpt``) lists one marker: an M5 Metal Spacing between the clock
root net ``clknet_0_u_read_tracker/g_entry[22].entry_clock`` and the signal
net ``net26698`` at (174.888, 153.445) to (174.912, 153.587) um, where the
clock net's non-default rule asks for double spacing. The same spot held
``r7z``'s clock marker (section 7 of runs/18_r7y_eco.rst). Nothing was left
at the notch or in the strip.

5 Sign-off
==========

``signoff run signoff/tdf.toml -D variant=r7n -j 8 --out build/signoff/r7n``
(one run of every check, 2 h 5 min, beside the hand-off views and the
project's checks) gave ``SIGNOFF FAIL tdf (not signed off): 26 passed;
failed: routing, drc; open: goals``. ``routing`` and ``drc`` failed only on
their pending rows: "nothing fails under the pending row ... remove the row".
Both rows were removed (commit ``a2048f4``). The results:

- ``drc``: 3 of 4 items, the fourth being the pending row. No marker of a
  judged rule on the 274 of 1,369 windows that the deck ran; M5.W.3 and
  M7.W.2 are clean. 111,923 markers lie in 19 rules that stock blocks
  break too, and are not judged (``GATE.ACTIVE.S.4`` first).
- ``routing``: 6 of 7 items, the seventh being the pending row; no marker.
  Sign-off notes that nets with a non-default rule were held to the LEF's
  spacing, not to that rule's, so the router's one M5 marker of section 4,
  which breaks only the clock net's double spacing, is not judged there. It
  stays a known weakness of this database.
- ``slack``: setup at SS +4.134 ps in ``func`` (+515.010 ps in ``shift``),
  hold at FF +0.392 ps, at SS +26.865 ps; TT +152.487 and +15.533 ps.
- ``clocks``: clock slew 57.95 ps against 60 ps at TT, port skew of ``clk``
  43.2 ps against 56 ps at SS, skew 163.8 ps.
- ``ir``: 1.50% (10.5 mV) on VSS at the link bank 0 RAM, 1.28% on VDD.
- ``electrical``, ``lvs``, ``grid``, ``placement`` (138,137 cells,
  20,636 um2, 37.3% of the core), ``power``, ``macros``, ``corners``,
  ``parasitics``, ``equiv``, ``rtl``, ``gatesim`` (24 of 24), ``mutants``,
  ``bench``, ``coverage``, ``crossings``, ``sdc``, ``constrained``,
  ``exceptions``, ``structure``, ``size``, ``design``, ``lock``,
  ``record``: pass.
- ``goals``: open, the throughput goal, listed in ``signoff/pending``.

The project's checks on ``r7n/6_final.odb`` pass: ``make check-vt`` (SLVT
9.0% of 138,137 cells), ``make check-placed`` in both modes, ``make
check-floorplan`` with run ``r9``'s floorplan (section 2) and ``make
check-scan`` (16 chains shift, 1,799 cycles).

``make handoff-views FINAL=.../r7n/6_final.odb VARIANT=r7n THREADS=4`` wrote
every view; each session's worst setup and hold equal sign-off's in every
mode and corner, and through the views every port lies within 1.0 ps of its
session (doc/integration.rst, section 10).

A second run of every check with the two rows gone (``signoff run
signoff/tdf.toml -D variant=r7n -j 8 --record --out build/signoff/r7n_full``,
2 h 4 min) gave ``SIGNOFF OPEN tdf (not signed off): 27 passed; open:
goals``, with the same figures (setup +4.134 ps, hold +0.392 ps, 147.5 mW),
and wrote them to ``runs/signoff.csv``. ``drc`` passed 3 of 3 items and
``routing`` 6 of 6. The throughput goal is the one open item.
