.. ----------------------------------------------------------------------------
.. 07_routed_pass.rst : run r1 to GDS, its sign-off, and the tree's balancing
.. ----------------------------------------------------------------------------

======================================
Run 07: first GDS and full sign-off
======================================

1 Run r1
========

Flow run ``r1`` is the RTL of commit ``281560e`` (the RTL of run ``p9``) with
placement ``p9``, taken to GDS with the flow of commit ``b751090``. The tree
repaired setup only, global routing skipped the incremental repair, and
detailed routing stopped after its first pass::

    make orfs-do-cts       VARIANT=r1 THREADS=8 TDF_HOLD_REPAIR=0
    make orfs-do-5_1_grt   VARIANT=r1 THREADS=8 SKIP_INCREMENTAL_REPAIR=1
    make orfs-do-5_2_route VARIANT=r1 THREADS=13     # DETAILED_ROUTE_END_ITERATION=0
    make orfs-do-5_3_fillcell orfs-do-5_route orfs-do-finish orfs-do-gds VARIANT=r1

The stages took the times below. The final report stopped on its first
attempt (ODB-1111): the L-shaped die leaves system-reserved obstructions on
the implant layers over the notch, and the flow's final step tried to delete
them. ``flow/final_report.tcl`` now keeps them.

.. list-table:: Stages of run r1
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Tree and setup repair
     - 10 min, 8 threads
     - no setup miss at SS; 3,023 hold misses at FF (-87.6 ns, -103.8 ps worst)
   * - Global route (M2 at 0.6)
     - 27 min, 8 threads
     - no overflow, 20.8% used, 1,628,289 um
   * - Detailed route, one pass
     - 81 min, 13 threads
     - 43,066 violations, 1,369,947 um, 40.7 GB peak
   * - Final report and GDS
     - 13 min
     - 408,737 instances (265,875 fill, 12,575 taps), 37% utilization

The tree's figures come from the tree database read again with both corners
and placement parasitics. Of the hold misses, 718 are RAM inputs (-28.4 ns),
362 scan inputs and 1,943 functional data inputs. The router's first pass
left fewer violations than ``p7``'s (52,130), most of them still on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    EOL                  0      0   1587      0    397      0    224
    Metal Spacing      604      0    817      0   1575      0    551
    Recheck             36      0   8399      0   5592      0   1461
    Short                0      1   2422    117   2182     18    326
    eolKeepOut           0      0  12075      0   1388      0   1034

2 Sign-off
==========

``signoff run signoff/tdf.toml -D variant=r1`` ran in five groups at once,
each with its own output folder, from a checkout of commit ``b751090`` (the
bench's ring master there drives on the falling edge, section 4). That
checkout had no copy of the specification's lock beside it, so the lock
check had nothing to compare with; it runs in the project's own checkout.
The results are listed below.

.. list-table:: Sign-off of run r1
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failure
   * - design, bench
     - pass
     - 16 of 16 bench items, 1,521 descriptors per kcycle
   * - coverage
     - pass
     - lines 99.5%, branches 99.0%
   * - mutants
     - pass
     - 96.7% of all, 95.0% of control (survivors 20 and 92)
   * - goals
     - open
     - 1,521 descriptors per kcycle against 2,000
   * - size, equiv, structure, crossings
     - pass
     - 126,884 synthesized cells, 25,378 registers, 309 crossings
   * - rtl
     - open
     - 335 of 25,406 registers (review O12)
   * - gatesim
     - open
     - 23 of 24: the final netlist fails ``test=ring_reset`` from every start
   * - placement, grid, macros, power
     - pass
     - 130,263 cells, 36.7% of the core; 149.2 mW on the workload, 105.6 mW
       of it in the RAMs
   * - ir
     - pass
     - 1.43% (10.0 mV), supplies ideal on the 37 M9 pins of each rail
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - routing
     - fail
     - 25,784 violations; 4 of 41 rule items pass
   * - drc
     - not finished
     - the run was cut off with the machine before it wrote a report; no
       figure exists
   * - lvs
     - fail
     - 1,834 shorts, VDD to VSS among them
   * - corners, parasitics
     - pass
     - one set of RC rules serves both corners
   * - slack
     - fail
     - setup at SS -124.6 ps (541 endpoints, -13.45 ns); hold at FF -108.5 ps
       (3,262 endpoints, -95.4 ns), at SS 1,228 endpoints
   * - electrical
     - fail
     - slew over 0.32 ns on 153 pins at SS; 16 scan inputs without a buffer
   * - clocks, sdc, constrained, exceptions
     - not finished on ``r1``
     - cut off with the machine before a report; ``sdc``, ``constrained``
       and ``exceptions`` pass on ``r3``'s placement (``--early``)

The project's own checks ran on the final database of ``r1``: the SLVT
share is 10.2% of 130,263 cells (limit 28%), ``check_placed`` and
``check_floorplan`` find no failure, and all 16 scan chains shift (1,784 shift
cycles, no failure).

3 Causes
========

The routing violations, the shorts that LVS finds and most of the slew
misses come from the one pass of the router. The router's markers sit where
the placer packed the logic: at a density of 0.60 it filled the crossing of
the L and left the top of the vertical leg and the end of the horizontal leg
nearly empty (the README's picture). Placement now runs at 0.50.

The setup misses after routing (-124.6 ps against none in the tree's
estimate) follow the detours of the unfinished route, and no repair ran
after global routing. They are judged again on a finished route.

The hold misses are those of the tree (section 5). The slew misses at the
scan inputs and the missing input buffers are one fault: the RTL leaves
``scan_in`` unread, so the flow put no buffer on it, and the stitcher joined
each chain to the port directly. ``flow/scan_stitch.tcl`` now adds the buffer.

4 Gate-level simulation
=======================

Gate-level simulation had failed every run on the netlist after the tree
from the first ring access on (review O11). The cause was the bench: its
ring master drove the ring inputs from a task with nonblocking assignments,
which Verilator runs as blocking ones (INITIALDLY), so each word changed at
the edge that sampled it, and which input flops saw the new word depended on
the order of evaluation. In the tree's netlist ``u_register_ring.in_valid``
took the old value and ``in_data`` the new one. The master now drives on the
falling edge.

With the race gone, ``test=ring_reset`` fails on the final netlist from every
start: a packet whose first word arrives while the synchronized ring reset
is still active loses its first words, and the node forwards the rest as a
broken packet. The RTL after ``r1`` drops such a packet whole (review O14,
commit ``89008c9``), so ``r1``'s netlist still carries the fault.

5 Tree balancing (trial r2)
===========================

Read at FF after the tree of ``r1``, the registers behind the clock gates
arrived from 24 ps before to 44 ps after the ungated ones (at SS most were
late, by up to 78 ps), since the tree builder balances each gate's clock pin
and not the two or three levels below it. The RAM clocks arrived from 103 ps
before to 38 ps after the ungated registers, and a RAM needs to be clocked
ahead of the registers that write it, since its write data must hold 50 ps. ``flow/clock_balance.tcl`` measures each group at FF, moves late
gates up their driver chains through buffers of their own (no further than
the enable's setup slack allows), delays early ones, and feeds each RAM from
the nearby tree net that clocks it 40 ps ahead, in four measured passes. Hold
repair then runs with the HB delay cells freed at a margin of 10 ps.

Trial ``r2`` ran this flow (commit ``d276ad3``) on ``r1``'s placement at four
threads in 27 minutes. The figures below come from the tree database read
with both corners and placement parasitics.

.. list-table:: Tree of r1 against the balanced tree of r2
   :header-rows: 1

   * - Figure
     - r1
     - r2
   * - Clock-gate groups against the free registers (FF)
     - -24.2 to +43.8 ps
     - -19.7 to +35.3 ps
   * - RAM clocks against the free registers (FF)
     - -102.5 to +37.7 ps
     - -49.3 to -15.7 ps
   * - Hold misses at FF before repair
     - 3,023 (-87.6 ns)
     - 2,072 (-38.2 ns), 19 of them RAM inputs
   * - Hold misses at FF after repair
     - not repaired
     - none
   * - Setup at SS after repair
     - no miss
     - -3.4 ps on one endpoint

Hold repair worked through 5,182 endpoints within its 10 ps margin in 17
minutes. The remaining misses before it were mostly input ports (the fill
unit's ``beat_register`` behind ``m_axi_rdata``, the bridge's
``answer_readback``, the doorbell intake), whose clocks sit later than the
mean arrival that the port budgets count from, with the clock derates on top.

6 Not run or not met
====================

- Detailed routing ran one pass; a clean route was not attempted.
- The balanced tree and the new placement density have not been routed.
- Timing views, LEF and Liberty of ``r1`` were not written, since its timing
  fails.
