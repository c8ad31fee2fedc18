# Assabet-TDF

Assabet-TDF is the transmit descriptor fetch engine of a dual-400GbE SmartNIC. It keeps the
descriptor rings of 1,024 transmit queues topped up in an on-chip pool of 4,096 descriptors,
reads them from host memory over a 512-bit AXI4 read master, and hands whole packets to the
two per-port transmit DMA engines on two descriptor lanes. It is one flat block, `tdf`, in
ASAP7 at 892.86 MHz (1.12 ns), with 24 SRAM macros and an L-shaped outline whose notch holds
the transmit scheduler.

![Placed tdf (flow run base)](doc/images/tdf_placed.png)

The picture is the detailed placement of flow run `base` (runs/03_trial_placement.rst): the
L-shaped core with the scheduler's notch at the northeast. The sixteen pool banks stand in two
columns of clusters along the notch's west side and two rows along its south side, the context
and link banks in the southwest.

## Status

The design is not signed off. The full-size RTL, its testbench, the reference and Murphi
models, the constraints and the flow through placement exist. The clock tree, routing, GDS
and the whole `signoff run` have not been run yet. The results below come from the runs
recorded in `runs/`, on the commits named there.

| Target | Measured | Run | Commit | State |
|---|---|---|---|---|
| Two descriptors per cycle sustained (`bench_desc_per_kcycle` at least 2,000) | 902 | bench `test=workload`, runs/02_bench.rst | `6be3afa` | open, in `signoff/pending` |
| One busy queue per port, about one descriptor per cycle per lane (bench bar 900) | 728 per lane | bench `test=lanes`, runs/02_bench.rst | `6be3afa` | open, in `signoff/pending` |
| Every other bench run passes | 11 of 12 runs pass | `signoff run --only lock,design,bench` | `6be3afa` | the 11 pass |
| Placed setup at SS within 5% of 1.12 ns (better than -56 ps) | -83.8 ps after detailed placement (64 reads in flight); -107.6 ps at global placement (32) | flow runs `base` (runs/03_trial_placement.rst) and `ci` | `112248a` + `9e4b88b`; `cd87b18` | open |
| Setup met at SS with OCV, hold at SS and FF | not run (no clock tree, no routing) | | | open |
| Pool read five cycles, equal for every bank | 5 cycles for all 16 banks in the pool unit's own bench | unit bench, not committed | | no project script yet |
| SLVT at most 28% of cells | 15.4% after synthesis, 9.0% after placement | flow run `base` | `112248a` + `9e4b88b` | met at placement, not yet after the tree |
| Static IR drop at most 3% per rail | not run | | | open |
| Outline from 48% utilization over the L | S = 367.20 um, 47.9% at 32 reads in flight (373.68 um at 64) | flow runs `ci` and `base` | `cd87b18`; `112248a` + `9e4b88b` | fixed at RTL freeze, which is not declared yet |
| Synthesized cells (estimate about 48,000) | 130,732 at 64 reads in flight; 122,779 at 32 | flow runs `snap` (runs/01_first_synthesis.rst) and `ci` (runs/README.rst) | before `112248a`; `cd87b18` | `READS_IN_FLIGHT` set to 32 |

The specification's limits give a planned size of 96,000 cells, twice the requirements' estimate of
about 48,000. Nothing fails under it (the synthesized count is within 1.5 times 96,000), so
it cannot stand in `signoff/pending`; it is noted here until the limit is corrected.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only a
`SIGNOFF PASS` from it is signed off. It also uses OpenROAD and the OpenROAD flow scripts with
the ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), Yosys with read_slang, Verilator 5,
KLayout, Python 3, and Debian's `rumur` for `make model`.

## Commands

The test command, which `.ci/run` calls after installing its packages:

    make ci

It checks that the committed RAM views equal the generator's output, runs
`signoff run signoff/tdf.toml --only lock,design,bench`, the flow through global placement
with the project's placement and floorplan checks, `signoff run --early` on the placed
database, and shows the floorplan check failing on `tests/cases/floorplan_bad.def`.
Mutants are not yet in CI, because the bench does not pass whole (the `lanes` run). `.ci/run`
on a clean clone of commit `c3d1a1f`, with an empty environment and HOME, passed in 32 minutes
at eight threads, most of it synthesis and timing-driven global placement, against an aim of
20 minutes.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place` | flow stages, databases in `build/flow/results/asap7/tdf/base/` |
| `make cells` | synthesized cells per unit |
| `make timing` | setup and hold at SS on the placed database |
| `make model` | the reference model's self-test and both Murphi models (outside CI, about 4 minutes) |
| `make views` | regenerates the `fakeram7_256x128` views |

## Contents

| Path | Contents |
|---|---|
| `doc/plan.rst` | the specification, with floorplan, clocking and the measured unit counts |
| `doc/interface.rst` | ports, registers, protocols and request collisions |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/integration.rst` | notes for chip integration |
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the self-checking testbench (runs listed in `tb/README.rst`) |
| `model/` | the Python reference model and the two Murphi models |
| `flow/` | the flow's settings, hooks and the SDC of both modes |
| `scripts/` | the project's own checks and report scripts |
| `tools/gen_fakeram.py`, `views/` | the RAM view generator and its generated views |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |

The host ring format and the in-flight read table follow *FPGA NIC 25G UDP protocol stack*,
section "Pipelined queue management".
