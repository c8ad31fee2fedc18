.. ----------------------------------------------------------------------------
.. 14_r5d50_routed.rst : run r5d50, the current RTL routed at density 0.50
.. ----------------------------------------------------------------------------

==============================================
Run 14: the current RTL routed at density 0.50
==============================================

1 Run r5d50
===========

Flow run ``r5d50`` is the netlist of ``r5`` (RTL ``62c30b7``, flow
``142e625``) placed at a density of 0.50, which is the flow's setting again
since commit ``9458a7e`` (runs/13_r5_current_rtl.rst, section 3). Its
placement was made in the earlier session; the tree and everything after it
ran in this one, at the thread counts given::

    make orfs-do-floorplan orfs-do-place VARIANT=r5d50 THREADS=4 PLACE_DENSITY=0.50
    make orfs-do-cts                     VARIANT=r5d50 THREADS=8
    make orfs-do-5_1_grt                 VARIANT=r5d50 THREADS=8
    make orfs-do-5_2_route               VARIANT=r5d50 THREADS=12
    make orfs-do-5_3_fillcell orfs-do-5_route orfs-do-5_route.sdc VARIANT=r5d50 THREADS=8
    make orfs-do-finish orfs-do-gds      VARIANT=r5d50 THREADS=8

.. list-table:: Stages of run r5d50
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement
     - 25 min, 4 threads
     - setup at SS -58.0 ps, TNS -2.38 ns, hold +9.3 ps (``make timing``)
   * - Tree, repeaters, balancing, setup and hold repair
     - 23 min
     - 86 repeaters on 58 clock nets (582 on 339 in ``r5``); gated groups
       from -18.9 to +39.2 ps and RAMs from -46.9 to -23.7 ps of the free
       registers (324 ps); setup +0.53 ps, hold +10.0 ps with 689 hold
       buffers
   * - Global route and repair
     - 36 min
     - no overflow after 10 extra iterations, 22.2% used; 1,061 setup
       endpoints repaired to +0.17 ps, 647 hold endpoints to +10.0 ps (54
       hold buffers, 21 min)
   * - Detailed route
     - 3 h 32 min, 12 threads
     - no violation after the 12th pass; 1,451,216 um, 1,542,489 vias,
       42.1 GB peak

2 Detailed routing
==================

The router's count after each pass is given below. The first three passes
took 2 h 58 min, and the fourth took the count from 3,306 to 86.

.. list-table:: Violations of r5d50's detailed routing by pass
   :header-rows: 1

   * - Pass
     - Time
     - Violations
   * - 1
     - 54 min
     - 39,693
   * - 2
     - 75 min
     - 5,132
   * - 3
     - 48 min
     - 3,306
   * - 4
     - 25 min
     - 86
   * - 5
     - 2 min
     - 7
   * - 6
     - 1 min
     - 6
   * - 12
     -
     - 0

The first pass left about as many violations as on ``r3`` (39,600), and of
the same kinds, most of them on M2::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    EOL                  0   1649      0    296      0    181      0     15
    Metal Spacing      564    799      0   1336      0    492      0    266
    Recheck             29   7940      0   4871      0   1164      0    228
    Short                0   2223     79   1580      8    315     36    152
    eolKeepOut           0  12315      0   1030      0    831      0     78

After the second pass ``scripts/drc_map.py`` places them in the packed
logic around the inner corner and in the south-west quadrant, with none in
the north of the west leg or the east of the south leg::

    by region (46.2 um squares, north at the top):
      y  323.2       0      0     35      0      0      0      0      0
      y  277.0       0      0     92      1      0      0      0      0
      y  230.9      28      0    101     26      0      0      0      0
      y  184.7     174    172    336     11      0      0      0      0
      y  138.5     155    188    289    353    162    126     25     12
      y   92.3     165    179    379    420    125     42     26     28
      y   46.2      79     26    174    125    183     80      4      0
      y    0.0      61     65    191    157    221    116      0      0
      x           0.0   46.2   92.3  138.5  184.7  230.9  277.0  323.2

The six violations left after the fifth and sixth passes were three M3
shorts to the supply nets beside the west leg's RAM channel and at the
link banks, two spacing errors of one net against the notch's corner
obstruction at (184.67, 184.99) um, and one spacing error of a pool clock
net on M4. The later passes removed them. Unlike ``r3``, no violation sat
between RAMs, since stacked RAMs now stand 0.48 um apart. The one-site cell
padding was kept in this run as before, so its effect on the first pass is
still not measured.


3 Sign-off
==========

The final database was signed off in groups at once, each with its own
output folder, from a checkout of commit ``506c515``, whose RTL is that of
``62c30b7`` (the later fix of review V6 changes ``rtl/link_store.sv``)::

    signoff run signoff/tdf.toml -D variant=r5d50 --only GROUP -j 3 --out build/signoff/r5d50-NAME

The function group (lock, design, bench, coverage, mutants, size, goals)
ran on the synthesized netlist while the tree was being built. The results
are listed below.

.. list-table:: Sign-off of run r5d50
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failure
   * - lock, design, bench, coverage, mutants, size
     - pass
     - 16 of 16 bench items, 1,648 descriptors per kcycle; 128,879 cells
   * - equiv, structure, crossings
     - pass
     - 309 crossings
   * - rtl
     - pass
     - every register paired and proved (the pending row of ``r1`` is now
       stale)
   * - gatesim
     - pass
     - every run on the synthesized and the final netlist (the pending row
       of ``r1`` is now stale)
   * - lvs
     - pass
     - every pin and port on its net (stale pending row of ``r1``)
   * - routing
     - pass
     - the technology rules hold, no open or short (stale pending row of
       ``r1``)
   * - placement, grid, power, macros, corners, parasitics
     - pass
     - 136,291 cells, 20,467 um2, 37.2% of the core; 147.5 mW on the
       workload, 105.6 mW of it in the RAMs (from the estimated views)
   * - ir
     - pass
     - VDD 1.16% (8.1 mV), VSS 1.36% (9.5 mV), ideal supplies on the 37 M9
       pins of each rail
   * - antenna
     - not applicable
     - the kit has no antenna rules
   * - slack
     - open
     - setup at SS -18.8 ps (21 of 54,210 endpoints, -0.27 ns), read
       tracker ``arrival_id`` to ``entry_packet``; hold at FF -12.8 ps (38
       endpoints, -0.17 ns) and at TT -2.3 ps (1), the worst a scan input
       of the fill unit; ``func`` and ``shift`` alike
   * - electrical
     - open
     - slew over 0.32 ns on 43 pins at SS (worst 0.380 ns) and 15 at FF
       (0.323 ns); ``scan_out`` 4, 5 and 15 without an output buffer;
       capacitance and fanout pass
   * - goals
     - open
     - 1,648 descriptors per kcycle against 2,000
   * - clocks, sdc, constrained, exceptions
     - not finished
     - the timing group's audits were still running after an hour when the
       session ended
   * - drc
     - not finished
     - the deck had checked 128 of 274 windows after 57 minutes

The project's own checks on the final database passed: ``make check-scan``
shifts all 16 chains (1,799 shift cycles), ``make check-vt`` counts 8.8% of
136,291 cells as SLVT, and ``make check-placed check-floorplan`` passes once
the floorplan check's chain tracer follows the hold delay cells (HB4) that
repair had put on scan nets (commit ``f7bd329``; before it, all 16 chains
failed at their first HB cell).

``runs/signoff.csv`` now holds this run's main figures.

