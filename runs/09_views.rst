.. ----------------------------------------------------------------------------
.. 09_views.rst : timing views against their own sessions and sign-off
.. ----------------------------------------------------------------------------

==================================
Run 09: hand-off views made honest
==================================

1 Fault
=======

The views of run ``r1`` (``make views-slow`` with the Makefile of commit
``3e8195a``) read +69.7 ps of setup at SS, where sign-off read -124.6 ps on
the same database. Read against the way sign-off times the block
(``signoff help timing``), the view script differed in four ways.

- It ran ``extract_parasitics`` and ``write_spef`` but no ``read_spef``.
  OpenRCX keeps its result to itself, so the timer saw no wire at all, and
  ``write_timing_model`` characterized the block with bare pin loads.
- It read the SDC with no driver on any input (``TDF_VIEWS``), which is right
  for the model but not for the figures it printed.
- ``write_timing_model`` leaves the derates out. Its arcs are nominal even
  with the SDC's 5% OCV in force.
- The clocks were propagated and the SDC, corner libraries and RAM derates
  were sign-off's, so these were not the cause.

No database of ``r1`` is left, so the first fault was sized on run ``r3``'s
global-route database (``5_1_grt.odb``), with wires estimated from placement
in place of the extraction, which a database without detailed routes does not
allow::

    no parasitics, no drivers:  worst slack max 105.3   worst slack min -80.7
    estimated wires, drivers:   worst slack max -0.3    worst slack min 12.3

The nominal arcs showed on the same database at ``m_axi_rvalid``: the model's
setup was -220.1 ps, which is the path's nominal data delay (303.0 ps) less
its nominal capture latency (547.9 ps) plus the flop's setup (24.8 ps), while
late data and an early clock give -177.5 ps.

2 Fix
=====

``scripts/write_views.tcl`` now reads its SPEF back, takes the nominal model
with an ideal edge at every input, and rewrites it from the session. Each
setup and hold arc of an input is computed from the port's arrival and slack
with the SDC's derates. Each clock-to-output table is moved so that the
chip's own 5% derate gives the session's arrival at the SDC's 4 fF load, late
in ``tdf_MODE_CORNER.lib`` and early in ``tdf_MODE_CORNER_min.lib``, because
one Liberty arc serves setup and hold alike and the longest path to an output
lies well above its shortest (``lane0_valid``: 778.1 ps nominal late, 737.9
ps nominal early). The sign-off drivers are then set, and the session
prints its figures and writes each port's worst slack.

``scripts/report_views.tcl`` times each view alone in a top in ``sta`` with
the block's SDC, the budgets moved by the reference clock arrival of the
session, and compares every port with the session.

3 Results
=========

The sessions ran on ``r3``'s global-route database with a development copy
of the script that estimated wires from placement (``estimate_parasitics
-placement``) where the committed one extracts. The functional views at SS
read as below.

=================== ================== ================== ===================
Check, ports        Through the view   Writing session    View minus session
=================== ================== ================== ===================
setup, inputs       +6.9 ps            -0.3 ps            +4.5 to +20.6 ps
setup, outputs      +53.8 ps           +53.9 ps           -1.1 to 0.0 ps
hold, inputs        +25.8 ps           +27.1 ps           -12.4 to 0.0 ps
hold, outputs       +81.9 ps           +81.9 ps           0.0 to +0.8 ps
=================== ================== ================== ===================

Before the tables were moved, the outputs read 10 to 13 ps pessimistic for
setup and 21 to 40 ps optimistic for hold. Input arcs taken with the sign-off
driver at the port read 4 to 88 ps pessimistic for setup and up to 61 ps
optimistic for hold, since the chip then adds its own driver's delay again. The input difference that stays
comes from the chip's driver taking a lumped pin load where the block's port
nets have resistance, and from the ideal edge at which the arcs are taken. It
is largest on the notch's pick inputs, whose nets are longest. At FF the
functional views agree more closely: inputs -1.1 to +5.2 ps for setup and
-3.4 to +1.9 ps for hold, outputs within 0.8 ps. The shift views at SS agree
as closely as the functional ones (inputs +4.5 to +20.5 ps for setup, outputs
within 0.1 ps).

The typical view agrees as the others do (inputs -1.9 to +9.2 ps for setup
and -6.4 to +1.2 ps for hold, outputs within 0.5 ps). Each session took 4 to
7 minutes at one or two threads and at most 2.6 GB.

``make views-slow`` itself, pointed at the global-route database, stops as it
should, since there is nothing to extract::

    [WARNING RCX-0107] Nothing is extracted out of 138239 nets!
    [INFO RCX-0134] Can't execute write_spef command. There's no extraction data.
    Error: write_views.tcl, 52 cannot read file .../handoff/r3grt/tdf_slow.spef.

4 Not run or not met
====================

- No view of a routed database exists: run ``r4`` had not reached its final
  database. The comparison of the sessions' figures with sign-off's timing of
  one database is therefore open, and so is the extraction path of the
  script, which a global-route database cannot exercise.
- The GDS copy and ``make handoff-views`` as a whole were not run, since no
  final database and GDS of this RTL exist.
- The views' input setup is optimistic by up to 20.6 ps, which
  doc/integration.rst states as a margin for the chip.
