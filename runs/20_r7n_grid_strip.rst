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
