=====================================================
24 Two more mends, and run r12, their layout
=====================================================

1 The mends
===========

Two mends of record 22 left their failure in cases of the same cause.

A queue whose every read the host held took one tracker entry a read up
to its owned limit, so at 32 reads in flight it took all 32 IDs and every
other queue stopped. A queue now holds at most 3/4 of ``READS_IN_FLIGHT``
entries (24 at 32, 48 at 64), above half of the table so that only one
queue can be at the limit at a time, and a fetch of that queue waits like
one held by its owned count (plan 5.4 and 9.1). The bench case
``reads.held_queue`` holds every read of queue 540 and picks queue 541
twice, 500 cycles apart:

.. code-block:: text

   before, 32 reads in flight:
   ERROR cycle 26413: held queue: queue 541, picked twice, sent 0 of 4 packets and was read 0 times
         in 5000 cycles while the host held every read of queue 540 (32 reads held, 32 of 32 in flight)

After the mend queue 540 stops at 24 reads and queue 541 sends its four
packets within 528 cycles of its first pick, at 32 and at 64 reads in
flight (``make check-runs``, ``make check-reads-64``).

Short picks over four queues per port left a 29-cycle gap between packet
starts in some seeds, against the 27 cycles of interface section 16.1. A
service could find its lane's walk port taken by a walk issued for the
pick's load that it would not use, and a run of free-list pops of one link
bank could hold a walk without bound. Walks that the service will not use
now leave the port, a second walk decided in the cycle its pick starts
joins the new chain, and the allocator pops nothing while a walk is overdue
or held for a second cycle (plan 6.3, 6.6 and 6.8, review O19). The
services run of ``make check-runs`` now goes over seeds 1 to 8, each of 24
rounds on fresh queues:

.. list-table:: Widest gap between packet starts, services run
   :header-rows: 1

   * - RTL
     - Seeds 1 to 8, lanes 0 and 1
   * - entry limit alone (``6d2c291``)
     - seed 3 fails, 17 and 30 cycles in round 20; the others pass
   * - both mends (``a22443c``)
     - 19 to 23 and 20 to 26 cycles, every seed passes

The derivation in plan 6.8 bounds a service's start to its first pool read
at 13 cycles (18 with a held walk) and gives the 27 cycles only while the
next pick's context arrives within two cycles of the previous service's end,
which the context pipe does not bound (review O19).

Other figures of the bench on ``a22443c``, against record 22's RTL:

.. list-table:: Bench figures before and after the two mends
   :header-rows: 1

   * - Figure
     - ``2a5c227``
     - ``a22443c``
   * - workload, descriptors per 1,000 cycles
     - 1,607
     - 1,697
   * - wide workload
     - 1,241
     - 1,259
   * - short picks (listed miss), lanes 0 and 1
     - 535 and 532
     - 527 and 525
   * - cells after synthesis
     - 128,670
     - 129,484

CI of ``a22443c`` on a clean clone at three threads passed in 13.0 minutes:
bench 16 of 16, mutants 30 of 30 and 19 of 20 caught (survivor 92, review O7; mutant 8
is now caught by ``test=lanes``).

2 Scan chain ends on ungated registers
======================================

On ``r11`` the closing repair moved five scan chain ends into sign-off's
port skew window, and the moved last register of chain 12 then had a
356.5 ps slew on its new scan link (record 23, section 7). The ends lay on
gated branches. ``flow/scan_stitch.tcl`` now starts and ends each chain on
ungated registers, half of its strip's ungated registers at each end. The
offsets of the chain ends from the mean clock arrival at SS were measured
at the tree stage, with wires estimated from placement:

.. list-table:: Chain ends outside the window less 16 ps (40 ps) at the tree stage
   :header-rows: 1

   * - Netlist and stitching
     - Ends outside
     - Worst end
   * - ``r11``, stitching of ``bc30985``
     - 6 of 32
     - +77.6 ps (head of chain 0, a context-pipe entry word)
   * - ``r11``'s netlist, new stitching (placement and tree again)
     - 0 of 32
     - -25.0 ps
   * - ``r12``
     - 0 of 32
     - +30.5 ps (head of chain 2)

3 Run r12
=========

Run ``r12`` is ``make finish`` of a clean clone of ``a22443c`` at twelve
threads, with ``build/`` linked to an empty folder:

.. list-table:: Run r12 by stage
   :header-rows: 1

   * - Stage
     - Figures
   * - synthesis
     - 129,484 cells, 3.0 min
   * - global placement
     - 7.5 min
   * - clock tree
     - setup +0.28 ps after repair, 2,661 hold buffers, 13.8 min
   * - global route
     - no overflow, 22.37% usage; setup -31.6 ps before repair (989
       endpoints, the worst at a context-pipe entry's clock gate enable),
       +0.13 ps after it; hold +10.0 ps with 1,172 hold buffers; 137,800
       cells; 35.8 min
   * - detailed route
     - 40,502 violations after the first pass, then 4,944, 3,166, 76, 4, 3,
       3 and none after the eighth; 1,464,642 um of wire; no antenna
       violation; 91.7 min, peak 44.3 GB
   * - final report, GDS
     - 10.3 min

The whole flow took 2 h 47 min (10,042 s in the flow's elapsed-time
summary). The global routing's setup repair started at -31.6 ps, with 989
endpoints below zero. The worst endpoint was the enable of a context-pipe
entry's clock gate (``u_context_pipe/g_entry[6].u_state_gate``); its path
was not read. The repair reached +0.13 ps, and the extracted timing is for
the closing repair to read. The routing view of the final report is
``doc/images/tdf_r12_routed.png``.

4 A session of the closing repair
=================================

The first round's session alone was run on ``r12``'s final database and
SPEF (``flow/eco_close.tcl`` into a scratch variant, six threads, flow of
``23710f7``), to read the layout before repair. Its routing was not run.

.. code-block:: text

   eco_close: before, 8 setup and 53 hold endpoints      (setup -11.8 ps, hold -8.4 ps)
   eco_close: 2 clock leaves split
   eco_close: 0 scan chain ends moved
   eco_close: after repair, 0 setup and 0 hold endpoints
   eco_close: 2 buffers for slew left by repair
   eco_close: 3 delay cells for hold left by repair
   eco_close: 297 cells added or resized
   eco_close: 588 nets to route, 293 wires destroyed

Before repair 92 pins were over the 320 ps slew limit at SS, the worst
428.9 ps at loads of one fetch-scheduler net. ``repair_design`` put 21
buffers on 19 nets, and the new step buffered the two nets whose misses it
left. No scan chain end lay outside the port window, so the stitching of
section 2 needed no move.

5 The first round of the closing repair (``r12c``)
===================================================

``make signoff THREADS=12`` was started in the run's build folder with the
flow of ``8812fc9`` (the stages of ``a22443c``). Its repair session gave
the figures of section 4 again, line for line. Its routing with the
untouched wires kept (137,637 kept, 1,058 routed again: the changed nets,
the scan-enable nets and the nets with a non-default rule) counted 16,195
violations after its first pass (24 minutes, 42.2 GB) and 1,616 after its
second (25 minutes), and stopped at the start of its third with DRT-1231 on
``u_context_pipe/error_slots[2][6]/SI``, a pin of a net that the repair had
not touched. The second attempt, with that net routed again too, stopped at
the same point on ``u_context_pipe/x3_snapshot[92]/D``, another untouched
register. Each attempt
cost about 50 minutes, so the third was stopped in its first pass and the
round's routing was made from the global routes with every signal wire
destroyed (``make eco-route VARIANT=base_closed``), as in the flow's own
detailed routing of ``r11`` and ``r12``, which did not stop so. ``make
eco-close`` now routes that way (commit ``fd3ad2c``).

That routing (twelve threads) counted 40,534, 5,065, 3,019, 82, 4, 4 and 0
violations after its seven passes, in 1 h 40 min at up to 45.5 GB, with
1,466,347 um of wire (1,464,642 um on ``r12``). The final report and the
GDS followed in eight minutes, and ``make signoff`` then went on to the
second round. This round's run is ``r12c`` (``base_closed``).

6 Sign-off of ``r12c`` and the project's checks on it
=====================================================

``signoff run signoff/tdf.toml -D variant=base_closed -j 12 --record`` was
run in the build folder (its first run, without ``--record``, was stopped
once it was clear that ``record`` would compare with ``r7n``'s figures).
The run took 70 minutes and ended ``SIGNOFF FAIL tdf (not signed off): 23
passed; failed: slack, clocks, electrical; open: goals; not applicable:
lock, frozen, antenna, rebuilt, levels, faults, record``. ``size``,
``structure``, ``design``, ``bench`` (16 of 16), ``equiv``, ``coverage``,
``crossings``, ``gatesim`` (24 of 24), ``mutants``, ``rtl``,
``parasitics``, ``corners``, ``placement``, ``grid``, ``drc`` (3 of 3),
``power``, ``lvs`` (7 of 7), ``ir`` (1.08% on VSS, 1.36% on VDD),
``exceptions``, ``constrained``, ``sdc``, ``macros`` and ``routing`` (6 of
6) passed. ``lock`` was N/A, since the build folder's clone has no copy of
the specification's lock beside it (``signoff run --only lock`` in the
working tree passes); ``record`` wrote its 16 figures to
``runs/signoff.csv``, which now holds this run's figures. ``slack`` failed 3
of 36 items, ``electrical`` 6 of 13 (the slew limit, below), and ``clocks``
1 of 16: the port skew of ``clk`` at SS was 62.3 ps against 56 ps, at one
of 975 port registers (``u_fill_unit/beat_valid``, 580.1 ps against a mean
of 517.8 ps). ``goals`` is open on the throughput figure alone, as listed.

.. list-table:: Sign-off of ``r12c``, timing group
   :header-rows: 1

   * - Mode, corner
     - Worst setup
     - Worst hold
     - Slew over 320 ps
   * - ``func`` SS
     - -44.1 ps, 5 endpoints
     - +20.4 ps
     - 45 pins, worst 362.9 ps (``u_link_store/_5195_/A1``)
   * - ``func`` TT
     - +111.6 ps
     - +7.6 ps
     - 24 pins
   * - ``func`` FF
     - +175.4 ps
     - -8.7 ps
     - 32 pins
   * - ``shift`` SS, TT, FF
     - +518.1, +669.2, +754.3 ps
     - as in ``func``
     - as in ``func``

The setup misses are all in the fetch scheduler: ``sweep_candidates[6]``
at -44.1 ps and four ``lowwater_pointer`` bits at -16.5 to -18.6 ps. The
worst path passes an OR3x1 that drives 20.2 fF on one load at 241 ps of
slew (159 ps of delay). The hold misses at FF are on scan links and
fill-unit data registers; an own session at FF (the views' extraction,
sign-off's drivers) counted 26 endpoints below zero in ``func``. On the
worst, ``want_pick[735]/SI``, that session's timing of ``r12`` and of
``r12c`` (each with the flow's own extraction) puts the launch clock 11.7
ps earlier and the capture clock 13.8 ps later after the round: the round's
routing routed the clock nets again too. On the fill-unit path the source
register's output and the inverter after it were 10 ps faster after the
round. A second round from this round's extraction is the next step; it
was not run.

The project's checks on ``base_closed/6_final.odb`` (``make -k
signoff-placed signoff-scan signoff-vt signoff-reset-x signoff-pool-latency
CLOSED=base_closed THREADS=3``) all passed: placement and floorplan rules
with no failure, 16 chains shift (1,769 shift cycles), SLVT 8.8% of 138,095
cells, every control output known from cycle 8, five-cycle pool reads on
every bank. ``make handoff-views VARIANT=base_closed`` wrote the slow and
typical views and stopped at the fast one: there its check that the
``ring_clk`` reference register stays the same with sign-off's input drivers
found another register nearest the mean arrival
(``u_register_ring/drain_register[15]`` for
``u_register_ring/u_acknowledge_sync/q``), and its session read hold -8.7
ps, the miss above.

7 Not run
=========

The second round of the closing repair, its sign-off, and the hand-off
views of a closed database were not run. ``make signoff`` in the run's
build folder goes on from ``r12c`` with the second round.
