==========================================================
21 The release run from a clean checkout (run base_closed)
==========================================================

1 Why the run exists
====================

Release 1.0 is to be the commit whose figures come from one ``make
signoff`` of a clean checkout, with ``build/`` linked to an empty folder.
Every figure in the README before this record came from run ``r7n``, which
is a chain of ECO stages on runs ``r7``, ``r7e`` and ``r7w``; no single
``make signoff`` had ever been run to its end, and ``make eco-close``'s
routing had never run.

2 The run
=========

A clone of commit ``d8e70c2`` in a folder of its own, ``build/`` linked to
an empty folder, ``make signoff THREADS=12``, started at 22:00 UTC on a
machine new to the project (nothing from earlier runs was on it). CI ran
beside it for its first 13 minutes; nothing else ran beside it.

Stages of run ``base`` (the flow's own logs; elapsed time):

================== ========== ================================================
Stage              Elapsed    Result
================== ========== ================================================
synthesis          4.0 min    as every run of this RTL
global placement   7.5 min    density 0.50
detailed placement 1.7 min
clock tree         16.9 min   492 hold buffers after the tree
global routing     27.8 min   no overflow, 22.24%; setup repaired to +0.065 ps,
                              hold to +10.0 ps with 873 hold buffers
detailed routing   90.6 min   39,413 violations after the first pass, 4,712,
                              3,028, 98, then none; 1,449,477 um of wire;
                              peak 44.9 GB
final report, GDS  8 min
================== ========== ================================================

The same checkout, started on another machine the session before and
stopped when detailed routing began, had given the same global-routing
figures (+0.065 ps, +10.0 ps, 873 hold buffers), so the flow repeats at
twelve threads. The detailed routing log was later overwritten by a
restart that was stopped at once (section 4); its figures above were read
from it before that.

3 The closing repair's hold miss
================================

``make eco-close`` on ``base`` (flow/eco_close.tcl, on the run's own SPEF):

- before: setup -3.6 ps (1 endpoint), hold -7.5 ps (12 endpoints);
- after the clock edits of run ``r7y``: hold -11.4 ps (17 endpoints);
- after repair: setup +8.4 ps, 20 slew buffers, 109 hold buffers, and one
  hold endpoint left at -7.5 ps at FF (RSZ-0064).

The endpoint is chain 14's first register,
``u_fetch_scheduler/holds[108]$_SDFFE_PP0P_/SI``. Its path, read at FF in
the repair's session:

- the port ``scan_in[14]`` is timed from the outside clock, whose edge
  stands at the reference register's arrival, 300.2 ps;
- the port buffer ``input_scan_in_14`` (BUFx2) drives a 21.4 fF wire
  straight to the SI pin: 29.4 ps and 17.9 ps;
- the register's clock arrives at 346.5 ps, plus 10 ps of uncertainty.

Setup on the same path has 253 ps to spare at SS, yet ``repair_timing
-hold`` inserted nothing on that net in any pass; why was not found. On
``scan_in[13]`` a hold buffer of the flow (``hold36034``, BUFx2) stands
between the port and its port buffer. The routing of this first
attempt was stopped at its first pass, since sign-off would judge the
miss.

Fix, in ``flow/eco_hold.tcl`` (commits ``34b9d7b`` and ``69ad4ce``): after
the repair and the Vt swaps, every hold endpoint below the repair's margin
gets an HB1xp67 delay cell in front of its pin, beside its register, by
``insert_buffer -load_pins`` with a name for the cell and the net, round
after round, four at most in front of one pin. The split net loses its
extracted wire until it is routed, so the rounds read a few ps low: on
this run ``holds[108]`` read -7.5, -7.1 and +4.5 ps and took three cells,
and ``u_fetch_scheduler/picked[131]`` (+4.3 ps, below the 5 ps margin)
took two. The timing after them read setup +8.4 ps and hold +5.0 ps with no
endpoint below the margin. The proc lives in a file of its own because
``flow/eco_lib.tcl`` is also read by the detailed routing stage and make
dates that stage by it.

Reading the session also showed that ``tdf_vt_swap`` was given its margin
divided by 1,000, as if the timer's unit were ns; it is ps, so the swaps
of ``make eco-close`` took only paths below 0.005 ps. ``flow/eco_close.tcl``
now passes the margin in ps. On this run it changes nothing (no path was
below 5 ps after repair). ``flow/eco_vt.tcl``, the stage of run ``r7w``,
keeps its call, with a comment.

4 Going on from the routed database
===================================

The checkout was brought to commit ``69ad4ce``. The first restart of
``make signoff`` began detailed routing again, because make dates that
stage by ``flow/eco_lib.tcl`` and the first version of the fix had changed
it; it was stopped within a minute, before it wrote a database (its log
replaced the routing log of section 2). With ``flow/eco_lib.tcl`` equal
in content to ``d8e70c2``'s, its date was set back to the session before,
and ``make signoff`` went on from ``make eco-close``: the flow's stages of
``base`` read no file that differs between ``d8e70c2`` and ``69ad4ce``.

``make signoff`` now makes the closing repair as a file target, the closed
run's GDS (commit ``946a59e``), so that a stopped run goes on from the
views and the sign-off; the checkout was brought to that commit while the
repair's routing ran.

The second ``make eco-close`` (same figures as section 3 up to the repair,
then the delay cells): 139 cells added or resized, 275 nets to route, 137
wires destroyed, no guide clipped at the notch. Its routing with the
untouched wires kept stopped once with DRT-1231 (pin
``u_read_tracker/g_entry[24].read_blocks[31]/D`` without an access point,
ten minutes in); ``make eco-route`` routed that net again on its second
attempt, as it is written to.

Its third attempt, with both nets routed again, ran its passes to the end
in about 65 minutes: 15,671 violations after the first pass, 1,488 after
the second, and 2 at the end (log ``6_0_eco_route.log`` of run
``base_closed``; router report ``6_eco_drc.rpt``):

- Metal Spacing on M3 at (175.014, 153.157) um between the clock root net
  ``clknet_0_u_read_tracker/g_entry[27].entry_clock``, which has the
  tree's double-spacing rule, and the signal net
  ``u_read_tracker/_02761_``: the same kind of marker, a few tenths of a
  micron from where run ``r7n`` left one (record 20, section 4);
- Short on M2 at (225.715, 172.026) um between ``fill_data[1407]`` and
  ``u_pool_store/g_bank[14].u_bank/net36389``. A short is a real fault of
  the layout, and sign-off's ``routing``, ``drc`` and ``lvs`` would judge it.

5 State at the end of the session
=================================

The final report and GDS of ``base_closed`` were running, to be followed
by the views, ``signoff run`` and the project's placement and floorplan
checks, when the session ended; none of these was read. Since the routed
database holds a short, the run cannot give a sign-off of the release as
it stands. What remains:

- a step after the kept-wire routing that routes again the nets named in
  the router's report while any violation stays, written into the closing
  repair so that ``make signoff`` makes it; that makes the closed run's GDS
  out of date, and ``make signoff`` in the same checkout then runs the
  closing repair again from the routed ``base`` (about 1.5 hours), then the
  views and sign-off (about 2.5 hours);
- ``signoff run signoff/tdf.toml -D variant=base_closed --release`` on the
  result, the README's figures corrected from it, and the tag.

If the checkout's folder is lost with its machine, the whole run takes
about 6.5 hours from the sources and needs a session to itself from its
first minute.
