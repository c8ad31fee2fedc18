.. ----------------------------------------------------------------------------
.. README.rst : table of flow and bench runs
.. ----------------------------------------------------------------------------

=========
tdf Runs
=========

Each run that decided something has a record beside this table. Timing is
setup and hold at SS (0.63 V, 100 C) with ideal clocks unless a tree was
built. A dash means the figure does not exist at the stage reached.

======= ======================== ================= ========= =========== ========== ======== ===== ========================
Run     RTL                      Stage reached     WNS (ps)  TNS (ps)    Hold (ps)  Overflow DRC   Area
======= ======================== ================= ========= =========== ========== ======== ===== ========================
snap    snapshot before 112248a  synthesis         -358      -80,965     -          -        -     130,732 cells, 64 reads
base    112248a + 9e4b88b fix    detailed place    -83.8     -14,542     -12.1      -        -     S = 373.68 um, 48.0%
bench   6be3afa                  RTL simulation    -         -           -          -        -     902 descriptors/kcycle
ci      cd87b18                  global place      -107.6    -31,973     -9.4       -        -     122,779 cells, S = 367.20 um
======= ======================== ================= ========= =========== ========== ======== ===== ========================

Records:

- ``01_first_synthesis.rst``: the first cell count per unit and the choice of
  ``READS_IN_FLIGHT`` = 32.
- ``02_bench.rst``: the testbench's results, the two throughput misses and
  the bugs the bench found.
- ``03_trial_placement.rst``: the first placement at SS and its worst paths.

Run ``ci`` is ``.ci/run`` on a clean clone of commit ``cd87b18``
(``READS_IN_FLIGHT`` = 32) at six threads, read by ``make timing`` on its
global placement, before the resizer and detailed placement that run
``base`` had. Its early sign-off gave SIGNOFF PARTIAL with lock not
applicable (a clean clone has no copy of the specification's limits to compare with) and placement, exceptions,
constrained and sdc passing.
