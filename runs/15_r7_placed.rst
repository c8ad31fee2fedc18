.. ----------------------------------------------------------------------------
.. 15_r7_placed.rst : run r7, the RTL with the fix of review V6, to global route
.. ----------------------------------------------------------------------------

=====================================================
Run 15: the fix of review V6 placed and globally routed
=====================================================

1 Why the run exists
====================

The machine that held the databases of ``r5d50`` was replaced between
sessions, and its build folder went with it: the routed database, its GDS
and its sign-off reports exist no more, and the ECO stage written for it
(``make eco``) never ran on it. The figures of ``r5d50`` in this folder and
in the README stay as that run's record.

Flow run ``r7`` takes the RTL of the current commit, which carries the fix of
review V6 (``5a3ee7c``), from the sources with the flow of commit
``4942f1b``. That flow differs from ``r5d50``'s in three ways, each aimed at a
miss of ``r5d50``'s sign-off:

- ``flow/scan_stitch.tcl`` gives a ``scan_out`` port a buffer of its own
  beside its pin when the port has none (``r5d50`` had ``scan_out`` 4, 5
  and 15 driven by the chain's last register, which also fed an inverter).
  In ``r7`` all 16 ports got one, since timing-driven placement had left
  none of the tie cells' buffers; in CI, which places without the timing
  passes, none was needed.
- The flow's repairs keep 10% of the slew and capacitance limits free
  (``SLEW_MARGIN`` and ``CAP_MARGIN``), since 43 pins of ``r5d50`` were over
  0.32 ns at SS after routing although every repair before had judged them
  within the limit.
- The ECO stage (``flow/eco.tcl``) buffers any output port still unbuffered
  and repairs with the same margins.

It ran as one chain at the thread counts given::

    make synth     VARIANT=r7 THREADS=8
    make floorplan VARIANT=r7 THREADS=12
    make place     VARIANT=r7 THREADS=12
    make cts       VARIANT=r7 THREADS=12
    make orfs-do-5_1_grt   VARIANT=r7 THREADS=12
    make orfs-do-5_2_route VARIANT=r7 THREADS=12

2 Results
=========

.. list-table:: Stages of run r7 (the flow's logs and ``make timing``)
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Synthesis
     - 3 min
     - 128,576 cells (128,903 in ``r5``)
   * - Placement
     - 9 min with the floorplan
     - setup at SS -28.8 ps, TNS -0.83 ns, hold +9.4 ps (``make timing``);
       the worst endpoints are ``u_chainer0/walk_waiting[1]`` (-28.8 ps)
       and ``[0]`` (-20.4 ps) and ``u_fetch_scheduler/lowwater_pointer[7]``
       (-19.9 ps)
   * - Tree, repeaters, setup and hold repair
     - 14 min
     - setup +0.07 ps, hold +10.0 ps with 492 hold buffers (689 in
       ``r5d50``), the last one on a scan input of the fill unit
   * - Global route and repair
     - 29 min
     - no overflow, 22.1% of the tracks used (22.2% in ``r5d50``); setup
       +0.03 ps, hold +10.0 ps with 378 more hold buffers; 136,911 cells

Placed setup is within 5% of the period (-56 ps), as the specification asks
of a change of the RTL, and better than ``r5d50``'s -58.0 ps at the same
density: the fix of V6 adds a 10-bit compare of two registers per lane to the
link store and no path of it comes near the worst.

The sign-off's ``size`` and ``gatesim`` classes ran on ``r7``'s synthesized
netlist (``signoff run signoff/tdf.toml -D variant=r7 --only
size,goals,rtl,gatesim -j 3``): ``size`` passes (128,550 cells counted), and
every ``gatesim`` run on the synthesized netlist passes (12 of 13 items; the
13th needs the final database, which does not exist). ``rtl`` and ``goals``
could not run without a final database.

Detailed routing of ``r7`` started at 15:14 at twelve threads. ``r5d50``
took 3 h 32 min there, which the session could not hold, so ``r7`` has no
routed database, no ECO and no sign-off at this commit.

3 Continuous integration
========================

``.ci/run`` on a clean clone of commit ``049a819`` passed in 564 s (9.4
minutes) at eight threads, while ``r7``'s placement and tree ran beside it
at twelve. That commit runs the project's RTL checks (reset, pool latency and
the review probes) beside the bench and the layout instead of after the
layout; the checks that CI runs are the same as before. The sign-off side
took 251 s for the mutants, the longest item.
