# Assabet-TDF

Assabet-TDF is the transmit descriptor fetch engine of a dual-400GbE SmartNIC. It keeps the
descriptor rings of 1,024 transmit queues topped up in an on-chip pool of 4,096 descriptors,
reads them from host memory over a 512-bit AXI4 read master, and hands whole packets to the
two per-port transmit DMA engines on two descriptor lanes. It is one flat block, `tdf`, in
ASAP7 at 892.86 MHz (1.12 ns), with 24 SRAM macros and an L-shaped outline whose notch holds
the transmit scheduler.

![Placed tdf (flow run p9)](doc/images/tdf_placed.png)

The picture is the detailed placement of flow run `p9`, the RTL of commit `281560e` with the
scan chains stitched gate by gate (runs/06_first_route.rst): the L-shaped core with the
scheduler's notch at the northeast. The sixteen pool banks stand in two columns along the
notch's west side and a row along its south side, with the context and link banks in the
southwest. The logic gathers around the inner corner, between the pool banks and the AXI pins
on the south edge, and leaves the far ends of both legs nearly empty.

## Status

The design is not signed off. The RTL was frozen at commit `82904db` with its outline fixed
(S = 369.36 um). Five changes followed, each for the worst paths of a placed timing report and
each with the same cycle behaviour and bench figures (doc/plan.rst, section 8.1); the RTL of
this README is that of commit `281560e`, whose placement meets setup at SS. The first full
pass ran on the RTL of commit `a16c3c8` (flow run `p7`): the clock tree, global routing, and one
pass of detailed routing, which ended with 52,130 violations after 84 minutes. The run was
stopped in its second pass, which was on course to take about two hours
(runs/06_first_route.rst).
No GDS exists yet, so the routed checks of `signoff run` (routing, DRC, LVS, timing on
extracted parasitics, power and IR drop) and the hand-off views have not run. The logic checks
ran on the netlist after the tree. Hold at FF is the main open item: 8,010 endpoints miss
after the tree of `p7` and 4,439 after that of `p9`, and hold repair at the tree stalls, because the RAM clocks are tapped for
distance rather than arrival and the gated branches are not balanced to the free tree.

The figures below name the run and commit that made them. The documents and flow are those
of the commit that carries this README.

| Target | Measured | Run | Commit | State |
|---|---|---|---|---|
| Two descriptors per cycle sustained (`bench_desc_per_kcycle` at least 2,000) | 1,521 | bench `test=workload` | `281560e` | open, in `signoff/pending` |
| One busy queue per port, about one descriptor per cycle per lane (bench bar 900) | 943 and 939 | bench `test=lanes` | `82904db` | met |
| Every bench run passes | 12 of 12 | `signoff run --only lock,design,bench,coverage,mutants` (`merge-src`) | `5012229` | met |
| Coverage of lines and branches, 90% | 99.5% and 99.0% | `signoff run --only coverage` | `281560e` | met, in CI |
| Mutants caught, 26 of 30 and 14 of 20 | passes; survivors 20 and 92 change only timing (review rows O7, O8) | `signoff run --only mutants` (`merge-src`) | `5012229` | met, in CI |
| Placed setup at SS within 5% of 1.12 ns (better than -56 ps) | +19.0 ps, TNS 0; +21.0 ps, TNS 0 with the chains stitched gate by gate | flow runs `c4` (runs/05_throughput_and_placement.rst) and `p9` | `281560e`, `30c9ba0` | met |
| Setup at SS after the tree (placement parasitics) | -1.5 ps on 3 endpoints | flow run `p7` (runs/06_first_route.rst) | `a16c3c8` RTL, `69de445` flow | nearly met |
| Hold at FF after the tree | `p7`: 8,010 endpoints miss, -126.3 ps worst, -166.6 ns in all; `p9`: 4,439, -88.9 ps, -124.5 ns; repair stalls (`p8h`) | flow runs `p7`, `p9`, `p8h` | `a16c3c8`, `30c9ba0` | open |
| Global routing | 0 overflow, 19.1% of the tracks, 1,616,563 um | flow run `p7` | `a16c3c8` RTL | met |
| Detailed routing, GDS | first pass 52,130 violations (mostly M2), stopped | flow run `p7` | `a16c3c8` RTL | open |
| Netlist after the tree equals the synthesized one (`equiv`) | passes | `signoff --only equiv` on `p7`'s tree | `a16c3c8` RTL | met before routing |
| Structure and crossings | pass | `signoff --only structure,crossings` on `p7`'s tree | `2d1fbb3` | met before routing |
| Netlist matches the RTL (`rtl`) | 333 of 25,353 registers fail, 242 of them renamed or merged by synthesis (review O12) | `signoff --only rtl` on `p7`'s tree | `a16c3c8` RTL | open, in `signoff/pending` |
| Bench on the netlists (`gatesim`) | netlist after the tree fails every run from its first ring access, though proved equal to the synthesized netlist; the project's own gate simulation of it passes 12 of 12 (review O11) | `signoff --only gatesim` on `p7`'s tree | `a16c3c8` RTL | open, in `signoff/pending` |
| Early sign-off on the routed-to-be database | lock, placement, exceptions, constrained, sdc pass | `signoff run --early` on `p7`'s `5_1_grt.odb` | `a16c3c8` RTL | met |
| Pool read five cycles, equal for every bank | 5 cycles on every bank and lane, 6 for the displaced lane of a bank conflict | `make check-pool-latency` | `82904db` | met |
| SLVT at most 28% of cells | 9.1% after global placement | `make check-vt` on flow run `p2` | `5035cc5` | met at placement |
| Control outputs known after reset (four-state) | every valid and ready output from the eighth clock edge | `make check-reset-x` | `82904db` | met |
| Scan shift through every chain | 16 chains shift, chains stitched gate by gate | `make check-scan` on flow run `p9` after the tree | `30c9ba0` | met after the tree; no routed netlist yet |
| Static IR drop at most 3% per rail | not run | | | open |
| Outline from 48% utilization over the L | S = 369.36 um, 47.8% | flow run `p5` (doc/plan.rst, section 8.1) | `82904db` | fixed at RTL freeze |
| Synthesized cells (estimate about 48,000) | 126,908 | flow run `c4` | `281560e` | `READS_IN_FLIGHT` = 32 |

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
`signoff run signoff/tdf.toml --only lock,design,bench,coverage,mutants`, the flow through
global placement with the project's placement and floorplan checks, `signoff run --early` on
the placed database, the project's reset, pool latency and Vt checks, and shows the floorplan,
reset, pool latency and Vt checks failing on their committed bad inputs. `.ci/run` on clean
clones passed on commit `66d0ac4` at six threads and on commits `30c9ba0` and `e827e8c` at
eight, in 45 to 53 minutes each while other runs shared the machine; the aim is 20 minutes. The scan shift
check (`make check-scan`, five to nine minutes) needs a placed netlist and runs outside CI.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages, databases in `build/flow/results/asap7/tdf/$(VARIANT)/` |
| `make orfs-do-STEP` | one step of the flow alone, from the saved database of the step before |
| `make gds`, `make handoff` | the GDS, and the views for integration: timing views at SS, TT and FF each from a session of its own, LEF, netlist, SPEF and SDC |
| `make signoff` | everything from the sources, then `signoff run` and the project's checks |
| `make check-scan`, `check-reset-x`, `check-pool-latency`, `check-vt` | the project's own checks (doc/checks.rst), each with a `-bad` twin |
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
| `doc/checks.rst` | the project's own checks beyond sign-off |
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the self-checking testbench (runs listed in `tb/README.rst`) |
| `model/` | the Python reference model and the two Murphi models |
| `flow/` | the flow's settings, hooks and the SDC of both modes |
| `scripts/`, `checks.mk`, `tests/` | the project's own checks, report scripts, check benches and bad inputs |
| `tools/gen_fakeram.py`, `views/` | the RAM view generator and its generated views |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |

The host ring format and the in-flight read table follow *FPGA NIC 25G UDP protocol stack*,
section "Pipelined queue management".
