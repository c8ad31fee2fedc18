.. ----------------------------------------------------------------------------
.. 03_trial_placement.rst : trial placement at the slow corner
.. ----------------------------------------------------------------------------

=================================
Run 03: trial placement at SS
=================================

1 Run
=====

Flow run ``base``: ``make place`` from synthesis through detailed placement,
on the RTL of commit ``112248a`` with the context-pipe release fix of commit
``9e4b88b`` already in the working tree and ``READS_IN_FLIGHT`` still 64.
Four threads. Timing is read by ``make timing`` (``scripts/report_timing.tcl``)
at SS with placement parasitics, ideal clocks, scan flops, clock gates, 5%
derates and 35 ps of setup uncertainty.

2 Result
========

The outline came from the synthesized area, as the log shows::

    tdf outline: cells 20155 um2, macros 29334 um2, side 373.68 um, utilization 48.0%

The placed figures are given below.

=========================== ==================== ==========================
Figure                      Measured             Target
=========================== ==================== ==========================
setup WNS at SS             -83.8 ps             better than -56 ps (5%)
setup TNS at SS             -14,542 ps
hold WNS at SS (no tree)    -12.1 ps             repaired after the tree
side S of the L             373.68 um            from 48% utilization
global placement            935 s at 4 threads
=========================== ==================== ==========================

3 Diagnosis
===========

The worst endpoints are ``u_chainer1/walk_block`` (-83.8 ps) and
``u_context_pipe/x1_op`` (-71.6 ps). The chainer path runs from a link bank's
SRAM output through the pop-hit logic of the link store into the chainer's
``walk_ready``, which enables the load of the registered walk request. The
context-pipe path is the misc lookup into the X1 operation register. Both
are RTL fixes: a two-entry walk request buffer whose load does not depend on
``walk_ready``, and a registered misc-slot grant. Neither was made in this
run, so the 5% target is still open.

4 Not checked
=============

No clock tree, routing or parasitic extraction was run. Hold is repaired
only after the tree, so the hold figure is not a result.

5 Own checks seen failing
=========================

Earlier placements of the same flow failed ``scripts/check_placed.tcl`` on
real faults before the hooks were fixed, for example::

    FAIL supply_pins: 29638 supply pins off VDD or VSS u_pool_store/place30835/VDD ...
    FAIL macro_legal/u_pool_store/g_bank\[11\].u_bank/u_macro: R0 FIRM, overlaps: {u_pool_store/g_bank\[14\].u_bank/u_macro}

and ``scripts/check_floorplan.tcl`` failed on RAMs outside the core and on
the span of the R data pins::

    FAIL macro_in_core/u_pool_store/g_bank\[13\].u_bank/u_macro: at 339.390 87.744
    FAIL read_data_span: R pins from x = 130.8 to 205.9 um, window 130.8 to 224.2

It also failed on three scan chains whose nets repair had buffered, a fault
of the check's own chain trace, which now searches through buffers.
``make check-floorplan-bad`` shows the check failing on each planted fault
of ``tests/cases/floorplan_bad.def``.
