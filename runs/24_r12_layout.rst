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

7 Why ``r12c`` missed, as far as it was read
=============================================

In ``r12c``'s routing stage every signal wire was destroyed and then
``tdf_route_unrouted`` (``flow/eco_lib.tcl``) ran a full ``global_route``,
which routes every net without a wire: every signal net got a fresh global
route, not only those that the repair had changed, and the clock nets got
new courses too. Five of the seven nets of the slew misses read 20 to 55%
more capacitance in ``r12c``'s SPEF than in ``r12``'s, and one 3% less
(``net28155`` 21.0 to 32.5
fF, ``u_fetch_scheduler/_25914_`` 18.8 to 27.6 fF, ``u_read_tracker/_09385_``
22.1 to 28.1 fF, ``u_fetch_scheduler/_23965_`` 13.3 to 19.8 fF, the last the
net after the OR3x1 of the worst setup path). On two of them the driver's
output slew at SS is 95 and 102 ps while the far loads read 363 and 323 ps,
and the worst load reads 341 ps at FF against 363 ps at SS: these misses
lie in the wires, which no change of Vt mends. The worst setup path
(``sweep_candidates[6]``, -44.1 ps) runs through five RVT cells, the last an
OR3x1 of 151.5 ps on that net.

The port register over its window, ``u_fill_unit/beat_valid`` (fed by
``m_axi_rvalid``, 62.3 ps after the mean at SS), hangs on
``clknet_leaf_456_clk_regs``, whose leaf buffer sits behind two repeaters
that the flow's repair put into a long tree wire (``max_length31393`` and
``wire31392``, 42 ps together).

These figures come from own sessions on ``r12c``'s final database with
sign-off's SS parasitics and Liberty files, which gave sign-off's worst
setup (-44.1 ps) and port skew (62.3 ps against a mean of 517.8 ps) again,
and from the flow's SPEF of ``r12`` and ``r12c``.

8 The second round (``r12c2``)
==============================

Commit ``0552048`` changed the closing repair:

- ``ECO_CLOSE_KEEP_WIRES = 2``: every signal wire is destroyed and every net
  is routed by the global route that the database holds, the source run's
  for the nets that the repair left alone and the repair session's for the
  ones it changed; the stage fails if a net to route has none.
- Margins of 10 ps for setup and hold (5 ps before); the slew leftovers are
  judged against 300 ps.
- A port register further from the mean arrival at SS than its window less
  10 ps moves to the nearest leaf net behind the same clock gate whose
  registers arrive within 15 ps of the mean (``tdf_port_register_leaves``,
  ``flow/eco_clock.tcl``). On ``r12c`` it finds 1,013 port registers, where
  sign-off counts 975 and 36 (its own count includes two more).

``make eco-close ECO_FROM=base_closed VARIANT=base_closed2 THREADS=12`` in
the build folder's clone, at ``0552048``: the session read ``r12c``'s own
extraction and counted 18 setup and 26 hold endpoints below zero, as
sign-off had. It moved ``u_fill_unit/beat_valid`` to
``clknet_leaf_467_clk_regs`` (registers at +5.5 ps on average, 34.3 um
away); ``repair_design`` found 35 slew misses (34 buffers, one cell
resized), setup repair resized 10 cells (8 of them Vt), hold repair found
600 endpoints below 10 ps and inserted 560 delay cells, and one net got a
slew buffer at 300 ps. It ended at setup +12.4 ps and hold +10.0 ps with 598
cells added or resized and 1,198 nets to route. The routing destroyed
138,659 wires and clipped no guide; it counted 40,417, 4,693, 3,235, 88, 7,
7 and 0 violations after its seven passes, in 1 h 27 min at up to 42.5 GB,
with 1,464,997 um of wire. The round took 1 h 46 min with the final report
and the GDS. Its run is ``r12c2`` (``base_closed2``).

Own sessions on ``r12c2`` (the flow's SPEF, sign-off's Liberty files and
input drivers) read setup -13.0 ps at SS, the ten worst endpoints all
``u_fetch_scheduler/lowwater_pointer`` bits, hold +8.3 ps at FF, no slew
miss at SS or FF, and the port registers within 25.5 ps of the mean at SS
(``u_fill_unit/beat_register[96]``). The lowwater paths ran through an RVT
OA21x2 of 150.8 ps on a long wire from a BUFx10. So routing by the kept
global routes spread the nets' delays less than ``r12c``'s fresh ones did,
but still by more than the 10 ps margin on these paths.

``signoff run signoff/tdf.toml -D variant=base_closed2 -j 12 --record``
ran 52 minutes and was stopped in its ``routing`` check, the last one still
running, to free memory for the sign-off of ``r12c3`` (a routing tile of an
earlier start of that run, beside this one, had been killed for memory).
By then ``size``, ``structure``, ``design``, ``bench`` (16 of 16),
``equiv``, ``coverage``, ``lvs`` (7 of 7), ``grid``, ``mutants``,
``gatesim`` (24 of 24), ``power``, ``placement``, ``crossings``, ``rtl``,
``macros``, ``electrical`` (13 of 13), ``parasitics``, ``corners``, ``ir``,
``drc`` (3 of 3), ``exceptions``, ``constrained``, ``clocks`` (16 of 16) and
``sdc`` had passed, and ``slack`` had failed 1 of 36 items: setup at SS in
``func``, -12.986 ps from ``u_fetch_scheduler/fetch_state[0]`` to
``lowwater_pointer[3]``, 11 of 53,308 endpoints, 88.5 ps in all, as the own
session had read. ``routing``, ``record`` and ``goals`` did not end, and no
figure of this run was recorded.

9 The third round, by Vt swaps alone (``r12c3``)
================================================

Commit ``43fe349`` added a third round (``flow/eco_swap.tcl``, ``make
eco-swap``, run ``NAME_closed2_swapped``): it reads the second round's own
extraction and swaps every RVT and LVT logic cell on each path below 10 ps
of setup to its SLVT twin (``tdf_vt_swap``), and sends a swapped cell back
to its old master where a hold path through it falls below 5 ps. A twin has
the same outline and pins, so nothing moves and no wire is routed again,
and the round's timing is its session's. ``make signoff`` now signs off
that round.

``make eco-swap ECO_FROM=base_closed2 VARIANT=base_closed2_swapped
THREADS=3``: the session read setup -13.0 ps (11 endpoints below zero) and
hold +8.3 ps, as the own sessions had; one round of swaps changed 32 cells (fetch
scheduler and context pipe: 21 RVT logic cells and 11 LVT buffers) and
left setup +12.7 ps and hold +8.3 ps; no cell went back. The final report
and the GDS took 16 minutes. Its run is ``r12c3``
(``base_closed2_swapped``); its routing view is
``doc/images/tdf_r12c3_routed.png``.

``signoff run signoff/tdf.toml -D variant=base_closed2_swapped -j 12
--record`` (70 minutes, alone on the machine; a first start at six threads
beside ``r12c2``'s run lost a ``routing`` tile to the kernel's memory
killer and was stopped) ended::

    SIGNOFF OPEN tdf (not signed off): 26 passed; open: goals; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check that ran passed but ``goals``, open on the throughput figure
alone (1,697 against 2,000, listed in ``signoff/pending``). ``lock`` was
N/A, since the build folder's clone has no copy of the specification's lock
beside it; ``record`` wrote the run's 16 figures to ``runs/signoff.csv``.
From the run's report:

- ``slack``, 36 of 36: worst setup +12.7 ps at SS (``u_chainer1``,
  ``entry_read[0]`` to ``g_walk_tag[3].stored[1]``), +125.6 ps at TT,
  +184.8 ps at FF; worst hold +25.5 ps at SS, +14.2 ps at TT, +8.3 ps at FF
  (``u_fetch_scheduler/holds[866]`` to ``want_lowwater[863]/SI``); the same
  in ``shift`` but setup (+517.8, +668.4, +754.3 ps).
- ``electrical``, 13 of 13: no pin over 0.32 ns; worst 302.8 ps at SS,
  289.0 ps at TT, 297.2 ps at FF.
- ``clocks``, 16 of 16: clock slew 51.2 ps at TT (at most 60), port skew of
  ``clk`` 25.5 ps at SS (at most 56; ``u_fill_unit/beat_register[96]``),
  of ``ring_clk`` 9.1 ps.
- ``lvs`` (7 of 7), ``drc`` (no marker of a judged rule on 258 rules of the
  deck; 110,440 markers in 20 rules that stock blocks break too),
  ``routing`` (6 of 6), ``ir`` (1.09% on VSS, 1.35% on VDD), ``power``
  (138.1 mW on the workload at TT), ``gatesim`` (24 of 24), ``bench`` (16 of
  16), ``mutants``, ``coverage``, ``equiv``, ``rtl``, ``crossings``,
  ``placement``, ``grid``, ``macros``, ``corners``, ``parasitics``,
  ``sdc``, ``constrained``, ``exceptions``, ``size``, ``structure`` and
  ``design`` passed.
- 138,690 placed cells, 20,531 um2 of cells (37.3% of the core), 1,464,998
  um of wire, 129,460 cells after synthesis.

The project's checks on ``base_closed2_swapped/6_final.odb`` (``make -k
signoff-placed signoff-scan signoff-vt signoff-reset-x signoff-pool-latency
CLOSED=base_closed2_swapped THREADS=2``) all passed: placement and
floorplan rules with no failure in the flow and functional modes, 16 chains
shift (1,769 shift cycles), SLVT 8.8% of 138,690 cells (limit 28%), every
control output known from cycle 8, five-cycle pool reads on every bank and
lane.

10 Hand-off views
=================

Commit ``29e3809`` changed one check of ``scripts/write_views.tcl``: where
sign-off's input drivers pick another register nearest the mean arrival
than the SDC's, the two registers must now arrive within
``TDF_REFERENCE_GAP`` (1 ps) of each other, early and late, where the
check failed outright before. On ``r12c``'s fast corner, where it had
stopped the views, ``ring_clk``'s two registers lie 0.16 ps apart (min) and
the views are written; the same session with ``TDF_REFERENCE_GAP=0``
fails.

``make handoff-views VARIANT=base_closed2_swapped THREADS=3`` wrote every
view of ``r12c3`` (sessions at SS, TT and FF in ``func`` and at SS and FF in
``shift``; no reference register moved). Each session's worst setup and
hold equal sign-off's (``func``: +12.7/+25.5 ps at SS, +125.6/+14.2 ps at
TT, +184.8/+8.3 ps at FF). Through the views every input lies within -2.3 to
+0.2 ps of its session, the view on the pessimistic side but for
``m_axi_rdata`` hold (+0.1 and +0.2 ps), and every output within 0.05 ps.
The -2.3 ps are setup at SS at ``ring_in_valid`` and ``scan_in[15]``, the
ports of ``ring_clk``.

11 Not run
==========

``--release`` and the tag were not run. The sign-off of ``r12c2`` did not
finish its ``routing`` check (section 8). ``make signoff`` was not run from
the sources with this commit's repair: ``r12c`` was made with the repair of
``fd3ad2c``, ``r12c2`` with that of ``0552048`` and ``r12c3`` with that of
``43fe349``, so a run from the sources makes its first round with the kept
global routes and the 10 ps margins, and its figures will differ from
these.
