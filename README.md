# Assabet-TDF

Assabet-TDF is the transmit descriptor fetch engine of a dual-400GbE SmartNIC. It keeps the
descriptor rings of 1,024 transmit queues topped up in an on-chip pool of 4,096 descriptors,
reads them from host memory over a 512-bit AXI4 read master, and hands whole packets to the
two per-port transmit DMA engines on two descriptor lanes. It is one flat block, `tdf`, in
ASAP7 at 892.86 MHz (1.12 ns), with 24 SRAM macros and an L-shaped outline whose notch holds
the transmit scheduler.

![Routed tdf (flow run r7e), the final report's routing view](doc/images/tdf_routed.png)

The picture is the final report's routing view of flow run `r7e`, the ECO stage's repair and
routing of run `r7` (RTL `5a3ee7c`, flow of commit `8ea5395`; runs/16_r7_routed.rst). The
L-shaped core has the scheduler's notch at the northeast (black). The sixteen pool banks
stand in two columns along the notch's west side and in a row along its south side, with the
context and link banks in the southwest, and the pink and blue wires on M5 to M7 cross over
them. The cells (green) are packed around the inner corner and in the southwest at a
density of 0.50, while the grey ends of both legs hold no logic. `doc/images/tdf_placed.png`
is the placement of flow run `r3` (commit `bab551b`) at the same density.

## Status

The design is not signed off. Flow run `r7` (RTL `5a3ee7c`, which carries the fix of review
V6) was routed in 1 h 25 min with two router violations left, one M2 wire reported twice,
13 nm from the notch's routing obstruction (runs/16_r7_routed.rst). Extracted, it missed
setup by 8.6 ps (4 endpoints) and hold by 8.8 ps (26 endpoints), with 29 nets over the slew
limit; `r5d50` had missed by 18.8 and 12.8 ps. The ECO stage (`make eco`, then `make
eco-route`) ran on it for the first time as run `r7e`: 32 buffers for slew, 7 cells resized
for setup and 1,079 hold buffers at a 10 ps margin, then a full detailed routing from the
updated global routes (1 h 27 min), which left the same wire at the notch and nothing else.
The sign-off of `r7e` was started at the commit that first carries these lines; its results
are in the table below where they had come in, and in runs/16_r7_routed.rst, section 5.

Flow run `r5d50` (RTL `62c30b7`, flow `142e625`) was the first run of the current RTL
routed to GDS (runs/14_r5d50_routed.rst). Its sign-off passed every check but `slack`,
`electrical` and the throughput goal, with `drc` and `clocks` unfinished; its databases were
lost with their machine before any repair, and its figures below stay as that run's record.
The RTL was frozen at commit `82904db` with its outline fixed (S = 369.36 um); the changes
since are listed in doc/plan.rst, section 8.1.

Since the freeze the context pipe lets chainer walks go ahead of flag writes at the link banks and
holds a missed misc operation in a stage of its own (X0), which took the workload from 1,521
to 1,648 descriptors per 1,000 cycles (runs/10_throughput.rst). A second attempt did not move
the figure and was not kept; the counters put the limit at the four link banks, whose flag
writes let the read data port take only 1.66 descriptors per cycle. The change was reviewed
from the requirements and the changed plan sections alone (doc/design_review.rst, section
5). Of its twelve findings, V1 to V3 and V9 do not hold in the RTL and have cases that show
it, V6 was a real fault (a walk could read a next pointer before its write reached the link
bank, which sends descriptors never written once the write lags 12 cycles) and is fixed in
commit `5a3ee7c`, and V4, V5 and the budget findings stay open with their measured figures.
`make check-review` runs the cases with a probe bound into the design, and `make
check-review-bad` shows each probe check failing on a copy that breaks its rule. The V6 fix
was placed in run `r7` at -28.8 ps of setup, inside the 5% bar.

Synthesis keeps the registers' names (runs/11_register_names.rst), so that `rtl` pairs every
register of `r5d50`'s final netlist. The bench has the held-read case (O1), the stop bounds
of DISABLE and read errors (O15), the clear race and status order (O17), a ring reset while
a DISABLE waits for a held read (O16), the short-pick case with the specification's
bar (O5, a listed miss under `make check-misses`), bounds that catch mutant 20 (O8; mutant 92
of O7 still survives), the status FIFO's stall levels (O6), and a workload over 109 queues in
every context bank (1,246). The interface gives every request collision an outcome
(doc/interface.rst, section 15), and the hand-off views are written from their own extracted
parasitics with sign-off's drivers and OCV (runs/09_views.rst), but no view of a routed
database has been compared with sign-off.

Flow run `r5`, the RTL of commit `62c30b7` placed at a density of 0.35, did not converge in
global routing: the placer had moved the pool's read multiplexers west of the south leg, and
205 nets of group 3 crossed group 2 through the 0.48 um gap between its stacked RAMs, where
197 tracks of overflow stayed after 30 iterations (runs/13_r5_current_rtl.rst, section 3).
The flow places at 0.50 again. Flow run `r5d50`, the same netlist at 0.50, went through the
tree (689 hold buffers, 86 clock-wire repeaters) and global routing (no overflow, setup
+0.17 ps and hold +10.0 ps after repair) and detailed routing (no violation after 12 passes in
3 h 32 min at 12 threads, 39,693 after the first; runs/14_r5d50_routed.rst).

The figures below name the run and commit that made them. The documents and flow are those
of the commit that carries this README.

| Target | Measured | Run | Commit | State |
|---|---|---|---|---|
| Two descriptors per cycle sustained (`bench_desc_per_kcycle` at least 2,000) | 1,648; 1,246 over 109 queues (`workload.wide`, a figure only) | bench `test=workload` | `5f0274f` | open, in `signoff/pending`; the link banks' flag writes hold the read data port at 1.66 descriptors per cycle (runs/10_throughput.rst, two attempts) |
| One busy queue per port, about one descriptor per cycle per lane (bench bar 900) | 931 and 926 | bench `test=lanes` | `c4babbe` | met |
| Short picks, one descriptor per cycle per lane for picks of two or more (interface) | 530 and 527 per 1,000 cycles (one 3-descriptor packet over four queues per port) | bench `test=misses` (`make check-misses`) | `5f0274f` | open, listed miss (review O5) |
| Every bench run passes | 16 of 16 items, with the stop bounds of review O15, the clear race and status order of O17 and the ring reset during a waiting DISABLE of O16 | `signoff run --only lock,design,bench,coverage,mutants` and CI | `89ca1aa` | met |
| Coverage of lines and branches, 90% | 99.68% and 99.56% | as above | `89ca1aa` | met, in CI |
| Mutants caught, 26 of 30 and 14 of 20 | 30 of 30, 19 of 20; mutant 92 (review O7) survives, and no port-visible bound was found that separates it | as above | `89ca1aa` | met, in CI |
| Placed setup at SS within 5% of 1.12 ns (better than -56 ps) | `r7` (V6 fix): -28.8 ps, TNS -0.83 ns, met; earlier: -58.0 ps, TNS -2.38 ns at density 0.50 (the run being routed); -54.4 ps, TNS -6.74 ns at 0.35, which did not route | flow runs `r7`; `r5d50`, `r5` | `4942f1b` flow, RTL `5a3ee7c`; `142e625` flow, RTL `62c30b7` | met on `r7`; `r5d50` missed by 2 ps at 0.50 |
| Setup and hold after the tree (placement parasitics) | `r4`: setup +0.05 ps, hold +10.0 ps with 5,176 hold buffers; `r5`: setup +0.09 ps, hold +10.0 ps with 1,642; `r5d50`: setup +0.53 ps, hold +10.0 ps with 689 | flow runs `r4`, `r5`, `r5d50` (the flow's own logs) | `b234368`, `142e625` | met before routing |
| Global routing | `r5d50`: no overflow, 22.2%, setup repaired on 1,061 endpoints to +0.17 ps, hold on 647 to +10.0 ps in 21 minutes; `r5` (density 0.35): 18,171 tracks of overflow after 30 iterations, stopped | flow runs `r5d50`, `r5` | `142e625` flow, RTL `62c30b7` | met on `r5d50` |
| Detailed routing | `r7`: 2 violations after 12 passes (39,405 after the first), one M2 wire 13 nm from the notch's obstruction, 1 h 25 min at 12 threads, 43.0 GB; `r7e` (after the ECO, the whole block routed again): the same 2, 1 h 27 min, 41.5 GB; `r5d50`: none after 12 passes, 3 h 32 min | flow runs `r7`, `r7e`; `r5d50` | `8ea5395` flow, RTL `5a3ee7c`; `142e625`, RTL `62c30b7` | open: the wire at the notch (runs/16_r7_routed.rst, section 4) |
| Timing after routing, every mode and corner (`slack`) | `r7` before repair (the ECO stage's extraction, SS and FF): setup -8.6 ps (4 endpoints, -24.2 ps), hold -8.8 ps (26 endpoints, -62.5 ps), 29 nets over the slew limit; `r5d50` (sign-off): setup at SS -18.8 ps (21 endpoints), hold at FF -12.8 ps (38), at TT -2.3 ps (1) | `make eco` log of `r7e`; `signoff run` of `r5d50` | `8ea5395` flow, RTL `5a3ee7c`; `142e625`, RTL `62c30b7` | open, in `signoff/pending`; `r7e`'s sign-off below where it had come in |
| Slew, capacitance, port buffers (`electrical`) | 43 pins over 0.32 ns at SS (worst 0.380 ns), 15 at FF (0.323 ns); `scan_out` 4, 5 and 15 without an output buffer; capacitance and fanout pass | `signoff run` of `r5d50` in groups | `142e625` flow, RTL `62c30b7` | open, in `signoff/pending` |
| LVS | every pin and port on its net (7 of 8 items; the eighth is the stale pending row of `r1`) | `signoff run --only drc,lvs` of `r5d50` | `142e625` flow, RTL `62c30b7` | met on `r5d50` |
| DRC | not finished: the kit's deck had checked 128 of 274 windows of `r5d50`'s GDS after 57 minutes when the session ended (the router's own count is 0) | `signoff run --only drc,lvs` of `r5d50` | `142e625` flow, RTL `62c30b7` | open, in `signoff/pending` |
| Routing rules (`routing`) | the technology rules hold and every net is routed with no open or short (6 of 7 items; the seventh is the stale pending row of `r1`) | `signoff run` of `r5d50` in groups | `142e625` flow, RTL `62c30b7` | met on `r5d50` |
| Static IR drop at most 3% per rail | VDD 1.16% (8.1 mV), VSS 1.36% (9.5 mV), with ideal supplies on the 37 M9 pins of each rail, at 147 mW on the workload (RAM power from estimated views) | `signoff run` of `r5d50` in groups | `142e625` flow, RTL `62c30b7` | met on `r5d50` |
| Placement, grid, macros, power, corners, parasitics | pass | `signoff run` of `r5d50` in groups | `142e625` flow, RTL `62c30b7` | met on `r5d50` |
| Clocks, SDC, constraints, exceptions | not finished on `r5d50` (still running after an hour at the session's end); SDC, constraints and exceptions pass on `r3`'s placement | `signoff run` of `r5d50` in groups; `signoff run --early` of `r3` | `142e625` flow; `3e8195a` | open for `clocks`, in `signoff/pending` |
| Netlist equals the synthesized one (`equiv`), structure, crossings, size | pass | `signoff run` of `r5d50` (size on its synthesized netlist) | `142e625` flow, RTL `62c30b7` | met |
| Netlist matches the RTL (`rtl`) | every register paired and proved (7 of 8 items; the eighth is the stale pending row of `r1`); `r1` had 335 of 25,406 unpaired before synthesis kept the names | `signoff run` of `r5d50` in groups | `142e625` flow, RTL `62c30b7` | met on `r5d50` |
| Bench on the netlists (`gatesim`) | every run passes on the synthesized and the final netlist (24 items; the 25th is the stale pending row of `r1`) | `signoff run` of `r5d50` in groups | `142e625` flow, RTL `62c30b7` | met on `r5d50` |
| Pool read five cycles, equal for every bank | 5 cycles on every bank and lane, 6 for the displaced lane of a bank conflict | `make check-pool-latency` | `82904db` | met |
| SLVT at most 28% of cells | 8.8% of 136,291 cells | `make check-vt` on `r5d50`'s final database | `142e625` flow, RTL `62c30b7` | met |
| Control outputs known after reset (four-state) | every valid and ready output from the eighth clock edge | `make check-reset-x` | `82904db` | met |
| Scan shift through every chain | 16 chains shift (1,799 shift cycles) on the routed netlist | `make check-scan` on `r5d50`'s final database | `142e625` flow, RTL `62c30b7` | met |
| Floorplan rules (pins, macros, keep-outs, utilization) | no failure (148 rules), once the chain tracer follows hold delay cells | `make check-floorplan check-placed` on `r5d50`'s final database | `f7bd329` scripts | met |
| Hand-off views | rewritten (runs/09_views.rst): on `r3`'s global-route database with placement estimates, each view's port figures agree with the session that wrote it to within 21 ps at the inputs and 1 ps at the outputs; not compared with sign-off on a routed database | `make handoff-views` on `r3` | `e96413d` | open (`report_views` in `signoff/pending`) |
| Outline from 48% utilization over the L | S = 369.36 um, 47.8%; 37% of the core after routing | flow runs `p5`, `r1` | `82904db`, `b751090` | fixed at RTL freeze |
| Synthesized cells (planned 128,000) | 128,903 | flow run `r5` | RTL `62c30b7` | within the planned size |

The specification's planned size is 128,000 cells, the count at RTL freeze: no setting of
`READS_IN_FLIGHT` reaches the requirements' estimate of about 48,000. The outline fixed at
RTL freeze is a goal of its own (die area at most 136,427 um2).

## Tools

The project needs the installed `signoff` command, which is its sign-off: only a
`SIGNOFF PASS` from it is signed off. It also uses OpenROAD and the OpenROAD flow scripts with
the ASAP7 platform (`$FLOW_HOME`, default `/opt/orfs/flow`), Yosys with read_slang, Verilator 5,
KLayout, Python 3, and Debian's `rumur` for `make model`.

## Commands

The test command, which `.ci/run` calls after installing its packages:

    make ci

It checks that the committed RAM views equal the generator's output and shows the floorplan
check failing on its committed bad input. Then two sides run at once: `signoff run
signoff/tdf.toml --only lock,design,bench,coverage,mutants`, and the flow through global
placement (without the timing-driven passes, since the checks that follow judge no slack)
with the project's placement and floorplan checks, `signoff run --early` on the placed
database, and the project's reset, pool latency, Vt and review checks with their failing bad
inputs.
The project's RTL checks (reset, pool latency, review probes) run as a third side beside
the other two. `.ci/run` on a clean clone of commit `049a819` passed at eight threads in
9.4 minutes (564 s) while flow run `r7` shared the machine (runs/15_r7_placed.rst, section 3);
before that commit, runs took 34 minutes and more. The scan
shift check (`make check-scan`, five to nine minutes) needs a placed netlist and runs outside
CI, and so does `make check-misses`, which fails on its listed miss.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages, databases in `build/flow/results/asap7/tdf/$(VARIANT)/` |
| `make orfs-do-STEP` | one step of the flow alone, from the saved database of the step before |
| `make gds`, `make handoff` | the GDS, and the views for integration (doc/integration.rst, section 11): timing views at SS, TT and FF each from a session of its own, LEF, pin placement, netlist, SPEF and SDC |
| `make handoff-views FINAL=PATH/6_final.odb` | the same views from an existing final database and its GDS, without rebuilding |
| `make signoff` | everything from the sources, then `signoff run` and the project's checks |
| `make check-scan`, `check-reset-x`, `check-pool-latency`, `check-vt`, `check-review` | the project's own checks (doc/checks.rst), each with a `-bad` twin |
| `make eco ECO_FROM=RUN VARIANT=NEW` | slew, setup and hold repair on a routed run's final database (`ECO_DB` may name its `5_route.odb`), then `make eco-route`: a detailed routing of the whole block from the updated global routes, fill, final report and GDS (flow/eco.tcl, flow/eco_route.tcl; run `r7e`) |
| `make check-misses` | the bench cases that fail on the design (tb/README.rst, section 10); fails until they pass |
| `make throughput-waits` | the wait counts of the context pipe, chainers, link banks and read tracker on the workload and on short-pick bursts |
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
