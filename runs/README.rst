.. ----------------------------------------------------------------------------
.. README.rst : table of flow and bench runs
.. ----------------------------------------------------------------------------

=========
tdf Runs
=========

Each run that decided something has a record beside this table. Timing is
setup and hold at SS (0.63 V, 100 C) with ideal clocks unless a tree was
built. A dash means the figure does not exist at the stage reached.

======= ======================== ================= ========= =========== ========== ======== ======== ========================
Run     RTL                      Stage reached     WNS (ps)  TNS (ps)    Hold (ps)  Overflow DRC      Area
======= ======================== ================= ========= =========== ========== ======== ======== ========================
snap    snapshot before 112248a  synthesis         -358      -80,965     -          -        -        130,732 cells, 64 reads
base    112248a + 9e4b88b fix    detailed place    -83.8     -14,542     -12.1      -        -        S = 373.68 um, 48.0%
bench   6be3afa                  RTL simulation    -         -           -          -        -        902 descriptors/kcycle
ci      cd87b18                  global place      -107.6    -31,973     -9.4       -        -        122,779 cells, S = 367.20 um
p1      3190896                  global route      -60.0     -2,372      not fixed  0        28,760   122,779 cells, S = 367.20 um
p2      5035cc5                  detailed place    -155.4    -12,922     -10.0      -        -        125,898 cells, S = 368.28 um
p3      1fe17d2                  detailed place    -133.7    -10,516     -8.6       -        -        127,252 cells, S = 369.36 um
p4      82904db, ABC_AREA=1      detailed place    -646.7    -260,125    -8.5       -        -        135,324 cells, S = 369.36 um
p5      82904db                  floorplan         -         -           -          -        -        127,385 cells, S = 369.36 um
p7      a16c3c8                  detailed place    -95.1     -11,797     -6.9       -        -        127,569 cells, S = 369.36 um
p7      a16c3c8, tree            route, 1st pass   -1.5      -3          -126.3 FF  0        52,130   131,540 cells after the tree
p8      a16c3c8, 66d0ac4 scan    detailed place    -90.0     -11,833     -6.8       -        -        S = 369.36 um
c1      77bc71a                  detailed place    -58.8     -1,146      -10.8      -        -        127,420 cells
c2      f54d39b                  detailed place    -20.6     -453        -11.7      -        -        127,623 cells
c3      d056cc4                  detailed place    -11.4     -423        -5.7       -        -        127,376 cells
c4      281560e                  detailed place    +19.0     0           -4.4       -        -        126,908 cells
p9      30c9ba0                  detailed place    +21.0     0           -4.4       -        -        126,908 cells, chains by gate
p9      30c9ba0, tree, RAM taps  clock tree        -61.3     -90         -88.9 FF   -        -        4,439 hold misses at FF
r1      281560e, b751090 flow    GDS, 1st pass     -124.6    -13,450     -108.5 FF  0        43,066   130,263 cells, 36.7%
r2      281560e, d276ad3 flow    clock tree        -3.4      -3          none FF    -        -        balanced tree, hold repaired
r3      fa03a1a, bab551b flow    detailed place    +15.3     0           +9.2       -        -        127,126 cells, pad 1 site
r3      fa03a1a, bab551b flow    clock tree        -3.1      -3          +1.8 FF    -        -        balanced tree, hold repaired
r3      fa03a1a, bab551b flow    global route      +0.1      0           +10.0      0        -        repaired at the global routes
r3      fa03a1a, bab551b flow    route, 15 passes  -         -           -          0        26       stopped; RAM pins abutted
r4      fa03a1a, b234368 flow    detailed place    -26.1     -477        +9.3       -        -        0.48 um between stacked RAMs
bench2  82904db                  RTL simulation    -         -           -          -        -        1,521 descriptors/kcycle
n0      8e7f372                  synthesis         -         -           -          -        -        127,126 cells
n1      8e7f372, 65eaf33 flow    floorplan         -         -           -          -        -        127,790 cells, 47.8%
bench3  c4babbe                  RTL simulation    -         -           -          -        -        1,634 descriptors/kcycle
t1      c4babbe, b234368 flow    detailed place    -19.6     -238        +9.3       -        -        127,963 cells
r4      fa03a1a, b234368 flow    clock tree        +0.05     0           +10.0      -        -        5,176 hold buffers
r4      fa03a1a, b234368 flow    global route      +0.09     0           -3.4       0        -        stopped in its reroute
bench4  5f0274f                  RTL simulation    -         -           -          -        -        1,648 descriptors/kcycle
r5      62c30b7, 142e625 flow    detailed place    -54.4     -6,741      +9.3       -        -        128,903 cells, 0.35
r5d50   62c30b7, 142e625 flow    detailed place    -58.0     -2,381      +9.3       -        -        r5 netlist at 0.50
r5      62c30b7, 142e625 flow    clock tree        +0.09     0           +10.0      -        -        1,642 hold buffers
r5      62c30b7, 142e625 flow    global route      -         -           -          18,171   -        stopped; 197 in one RAM gap
r5d50   62c30b7, 142e625 flow    clock tree        +0.53     0           +10.0      -        -        689 hold buffers, 86 repeaters
r5d50   62c30b7, 142e625 flow    global route      +0.17     0           +10.0      0        -        22.2%, repaired in 36 min
r5d50   62c30b7, 142e625 flow    route, 12 passes  -         -           -          0        0        39,693 after the 1st pass
r5d50   62c30b7, 142e625 flow    sign-off          -18.8     -275        -12.8 FF   0        -        43 slew pins at SS
r7      5a3ee7c, 4942f1b flow    detailed place    -28.8     -834        +9.4       -        -        128,576 cells, V6 fix
r7      5a3ee7c, 4942f1b flow    clock tree        +0.07     0           +10.0      -        -        492 hold buffers
r7      5a3ee7c, 4942f1b flow    global route      +0.03     0           +10.0      0        -        22.1%, 136,911 cells
r7      5a3ee7c, 4942f1b flow    route, 12 passes  -8.6      -24         -8.8       0        2        39,405 after the 1st pass
r7e     r7 + ECO, 8ea5395 flow   route, 12 passes  -         -           -          0        2        1,079 hold buffers, 1,444,634 um
r7e     r7 + ECO, 8ea5395 flow   sign-off          -27.9     -112        +5.5 FF    0        1        5 slew pins, M7.W.2 216
r7v     r7e + Vt swaps, 1d1f96f  sign-off          +8.4      0           +4.0 FF    0        55142    59 cells to SLVT, routing broken
r7w     r7e + Vt swaps, 6c81278  sign-off          +8.4      0           +4.0 FF    0        -        59 cells to SLVT, LVS met
tp      a46b35f (branch)         detailed place    -32.4     -496        +9.4       -        -        154,623 cells, 51.4%
r8      r7 netlist, 853152a flow floorplan         -         -           -          -        -        five-cut RAM stacks, M2 keep-out
r7y     r7w + eco-fix, 853152a   ECO repair        +8.4      0           +4.0       -        -        37 cells, 140 nets to route
r7y     r7w + eco-fix, 2145db0   route, 1st pass   -         -           -          0        15241    733 scan-enable nets again
r7y     r7w + eco-fix, 2145db0   route, 2nd pass   -         -           -          0        2123     1,179 constant M1/M2 markers
r7y     r7w + eco-fix, 2145db0   route, 3 passes   -         -           -          0        1563     final report not run
r7y     r7w + eco-fix, f0e0461   route, 7 passes   -         -           -          0        12       NDR nets again; notch corner
r8      r7 netlist, b5f3629 flow GRT               +0.1      -           +10.0      -        -        557 hold buffers at GRT
r7c     r7 + eco-close, b5f3629  ECO repair        +5.1      0           +5.0       -        -        162 hold buffers, not routed
r7z     r7w + eco-fix, b894c65   route, 12 passes  -         -           -          0        3        guides clipped at notch
r7z     r7w + eco-fix, b894c65   sign-off          +4.2      0           +0.5       -        1        drc M5.W.3 431, record
r9      r8 netlist, c921dfa flow floorplan         -         -           -          -        -        four-cut RAM stacks, strip keep-out
r7n     r7w + eco-fix, c921dfa   route, 12 passes  -         -           -          0        3        1 NDR clock spacing marker left
r7n     r7w + eco-fix, c921dfa   sign-off          +4.1      0           +0.4       -        0        drc and routing clean, goal open
r7n     r7w + eco-fix, c921dfa   sign-off, 2nd     +4.1      0           +0.4       -        0        SIGNOFF OPEN, goal only
base    5a3ee7c, d8e70c2 flow    global route      +0.07     0           +10.0      0        -        release run, 873 hold buffers
base    5a3ee7c, d8e70c2 flow    detailed route    -         -           -          0        0        39,413 after the 1st pass
closed  base + eco-close 69ad4ce ECO repair        +8.4      0           -7.5 FF    -        -        1 hold miss left; 5 delay cells
closed  base + eco-close 69ad4ce route, kept wires  -         -           -          0        2        1 M2 short, 1 NDR spacing marker
q2      85de884, RAM views       detailed place    -27.6     -61.1       +9.3       -        -        link RAM corner views
q2o     85de884                  detailed place    -28.8     -834.3      +9.4       -        -        10% derate, as before
q1      9300fea                  detailed place    -14.6     -21.6       +9.4       -        -        mends without tracker
r10     05825bc                  clock tree        +0.61     0           +10.0      -        -        665 hold buffers
r10     05825bc                  global route      +0.05     0           -0.8       0        -        128,483 cells synthesized
r10     05825bc                  detailed route    -         -           -          0        0        7 after 5th pass, 0 after 6th
r10     05825bc                  sign-off timing   -32.1     -554.4      -6.0 FF    -        -        before repair; 15 slew pins
q3      131b0f4                  detailed place    -10.9     -163.9      +9.3       -        -        every mend, V4 included
r11     bc30985                  clock tree        +0.42     0           +10.0      -        -        688 hold buffers
r11     bc30985                  global route      +0.04     0           +6.7       0        -        22.90%, 138,217 cells
r11     bc30985                  detailed route    -         -           -          0        0        41,313 after the 1st pass
r11c    r11 + eco-close 2192f29  ECO repair        +5.2      0           +5.0       -        -        133 hold buffers, 5 chain ends
r11c    r11 + eco-close 2192f29  route, kept wires -         -           -          0        2        1 M2 short, 1 NDR spacing
r11c    r11 + eco-close 2192f29  sign-off timing   -12.7     -48.7       -8.5 FF    -        -        9 slew pins; clocks unfinished
r11c2   r11c + eco-close 2a5c227 ECO repair        +5.1      0           +5.0       -        -        207 hold buffers, 215 cells
r11c2   r11c + eco-close 2a5c227 route, kept wires -         -           -          0        2        2 M2 shorts
r11c2   r11c + eco-close 2a5c227 sign-off timing   met       0           met        -        -        6 slew pins at SS (337.1 ps)
r12     a22443c                  clock tree        +0.28     0           +10.0      -        -        2,661 hold buffers
r12     a22443c                  global route      +0.13     0           +10.0      0        -        22.37%, 137,800 cells
r12     a22443c                  detailed route    -         -           -          0        0        40,502 after the 1st pass
r12c    r12 + eco-close 8812fc9  ECO repair        +6.0      0           +5.0       -        -        297 cells, 588 nets
r12c    r12 + eco-close fd3ad2c  route, global     -         -           -          0        0        every wire again, 1 h 40 min
r12c    r12 + eco-close fd3ad2c  sign-off timing   -44.1     -           -8.7 FF    -        -        45 slew pins at SS
r12c2   r12c + eco-close 0552048 ECO repair        +12.4     0           +10.0      -        -        598 cells, 1,198 nets
r12c2   r12c + eco-close 0552048 route, guides     -         -           -          0        0        kept global routes, 1 h 27 min
r12c2   r12c + eco-close 0552048 sign-off timing   -13.0     -88.5       +8.3 FF    -        -        stopped in routing; no slew miss
r12c3   r12c2 + eco-swap 43fe349 Vt swaps          +12.7     0           +8.3       -        -        32 cells to SLVT, no wire
r12c3   r12c2 + eco-swap 43fe349 sign-off          +12.7     0           +8.3 FF    -        0        SIGNOFF OPEN, goal only
======= ======================== ================= ========= =========== ========== ======== ======== ========================

Records:

- ``01_first_synthesis.rst``: the first cell count per unit and the choice of
  ``READS_IN_FLIGHT`` = 32.
- ``02_bench.rst``: the testbench's results, the two throughput misses and
  the bugs the bench found.
- ``03_trial_placement.rst``: the first placement at SS and its worst paths.
- ``04_clock_tree.rst``: the scan-enable bound, the RAM clock leaves, the
  clock-gate skew at FF, and the tree and global route of ``p1``.
- ``05_throughput_and_placement.rst``: the throughput fixes, the block leak,
  placements ``p2`` to ``p7``, and the context pipe's control paths
  (``c1`` to ``c4``).
- ``06_first_route.rst``: the tree, global route and first routing pass of
  ``p7``, the hold misses at FF and their causes, the gate-by-gate scan
  stitching (``p8``), and the logic sign-off checks before routing.
- ``07_routed_pass.rst``: run ``r1`` to GDS and its full sign-off, the bench
  race behind the gate-level failures and the ring reset fault it hid, and
  the balanced tree (``r2``).
- ``08_routed_r3.rst``: run ``r3``, the frozen RTL with the ring reset fix,
  from the sources through the balanced tree, repair at global routing and
  detailed routing run to its end.
- ``09_views.rst``: why the hand-off views read +69.7 ps where sign-off read
  -124.6 ps, the views rewritten with the session's parasitics, drivers and
  OCV, and their agreement on ``r3``'s global-route database.
- ``10_throughput.rst``: the wait counts of ``make throughput-waits``, the
  walk priority at the link banks and misc stage X0 (``bench3``), the trials
  not kept, the tracker bound on the workload, and placement ``t1``.
- ``11_register_names.rst``: the register names that synthesis changed, the
  hook that keeps them (``n0`` and ``n1``), and the ``rtl`` check before and
  after (335 to 4 failing registers).
- ``12_r4_clock_wires.rst``: run ``r4``'s tree and global routing, the two
  hours of hold repair at the pool RAMs and their slow clock feed, the
  repeaters and the density that followed.
- ``13_r5_current_rtl.rst``: run ``r5``, the current RTL on the spread
  placement, its tree, and the same netlist at two densities, and why its global routing did not converge.
- ``14_r5d50_routed.rst``: run ``r5d50``, the current RTL placed at 0.50, through
  the tree, global routing and detailed routing.
- ``15_r7_placed.rst``: run ``r7``, the RTL with the fix of review V6 and
  the flow's port buffers and slew margins, through global routing, and
  CI at 9.4 minutes.
- ``16_r7_routed.rst``: run ``r7`` taken again from the sources and routed,
  the first run of the ECO stage on it (``r7e``), and its sign-off.
- ``17_gatesim_queues.rst``: the gate-level miss of ``test=queues`` traced
  to the bench's shared random stream, and the review cases on the new
  streams.
- ``18_r7y_eco.rst``: the ECO stage ``eco-fix`` on ``r7w`` (``r7y``, then
  ``r7z``): the RAM grid's via stacks, the notch strip, slew and clock
  repair, routing with the untouched wires kept, the lost tapers, the guides
  at the notch, and ``r7z``'s sign-off.
- ``19_eco_close.rst``: the closing repair in one session (``make
  eco-close``) on ``r7`` (``r7c``), not routed.
- ``20_r7n_grid_strip.rst``: four-cut RAM via stacks (rule M5.W.3) and the
  notch strip kept out of routing on M2 to M7, run ``r7n`` routed and signed
  off with only the throughput goal open.
- ``21_release.rst``: the release run, ``make signoff`` of a clean checkout:
  the flow to its final database, the hold miss that the closing repair
  left at scan chain 14's first register, the delay-cell step that takes
  it, and how far the run went.
- ``22_defect_mends.rst``: mends of the RTL after ``r7n`` with their bench
  cases, the link RAMs' corner views at placement, and the layout ``r10``
- ``23_r11_layout.rst``: run ``r11``, the layout of record 22's mends, the
  clock edits measured on the run's own tree, and its closing repair in two
  rounds, ``r11c`` and ``r11c2`` (runs ``base_closed`` and
  ``base_closed2`` of its build folder).
- ``24_r12_layout.rst``: the per-queue tracker entry limit and the walk-port
  rules with their bench cases, scan chain ends on ungated registers, run
  ``r12``, their layout, and the three rounds of its closing repair:
  ``r12c`` routed on fresh global routes, ``r12c2`` routed by the kept
  global routes, and ``r12c3``, Vt swaps alone, with their sign-off runs and
  the hand-off views.

The ``r7`` rows are the flow's own logs (tree and global route, both
corners loaded) and ``make timing`` on the placed database; its route row's
timing is the ECO stage's report before repair (extracted, SPEF read for
each corner, worst over SS and FF). The ``r5d50`` sign-off row is sign-off's, on the routed and extracted
layout (setup at SS, hold at FF); its route row is the detailed router's
count.

Run ``r1``'s timing and DRC figures are sign-off's, on the routed and
extracted layout: setup at SS, hold at FF, and the detailed router's count
after its single pass. The ``r2`` and ``r3`` tree rows are read with both
corners and placement parasitics after hold repair at a 10 ps margin. The
``r3`` global-route row is the flow's own repair log on the global routes'
parasitics, both corners loaded.

The second ``p7`` row is the database after the tree, read with placement
parasitics and both corners (setup at SS, hold at FF, 8,010 hold misses);
its DRC figure is the detailed router's count after its first pass, where the
run was stopped. Run ``p1``'s WNS and TNS are those of the tree's setup repair with placement
parasitics and propagated clocks, and its hold was left unrepaired
(``TDF_HOLD_REPAIR=0``). Its DRC figure is the detailed router's count at 80%
of its first pass, where that run was stopped. The other placed runs have
ideal clocks.

The ``rtl`` figures of runs ``n0`` and ``n1`` are on the synthesized
netlist, copied as the final database.

Run ``ci`` is ``.ci/run`` on a clean clone of commit ``cd87b18``
(``READS_IN_FLIGHT`` = 32) at six threads, read by ``make timing`` on its
global placement, before the resizer and detailed placement that run
``base`` had. Its early sign-off gave SIGNOFF PARTIAL with lock not
applicable (a clean clone has no copy of the specification's limits to compare with) and placement, exceptions,
constrained and sdc passing.
