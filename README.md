# Assabet-TDF

Assabet-TDF is the transmit descriptor fetch engine of a dual-400GbE SmartNIC. It keeps the
descriptor rings of 1,024 transmit queues topped up in an on-chip pool of 4,096 descriptors,
reads them from host memory over a 512-bit AXI4 read master, and hands whole packets to the
two per-port transmit DMA engines on two descriptor lanes. It is one flat block, `tdf`, in
ASAP7 at 892.86 MHz (1.12 ns), with 24 SRAM macros and an L-shaped outline whose notch holds
the transmit scheduler.

![Routed tdf (flow run r1), routing congestion with the router's violation markers](doc/images/tdf_routed.png)

The picture is the final report's view of flow run `r1` after one pass of detailed routing
(runs/07_routed_pass.rst): routing congestion, with the router's 43,066 violation markers in
white. The L-shaped core has the scheduler's notch at the northeast (dark). The sixteen pool
banks stand in two columns along the notch's west side and a row along its south side, with
the context and link banks in the southwest. The markers cover the logic, which the placer
packed around the inner corner at a density of 0.60, while the far ends of both legs stayed
nearly empty. `doc/images/tdf_placed.png` is the placement of flow run `r3` (commit `bab551b`)
at a density of 0.50, with a free site beside each cell.

## Status

The design is not signed off. The RTL was frozen at commit `82904db` with its outline fixed
(S = 369.36 um), and six changes followed, each with its reason (doc/plan.rst, section 8.1).
The first full pass has run: flow run `r1`, the RTL of commit `281560e`, went through the tree,
global routing, one pass of detailed routing, the final report and the GDS, and every check
of `signoff run` ran on it (runs/07_routed_pass.rst, figures from commit `b751090`). Routing
stopped after one pass, so LVS finds shorts and timing fails after extraction. Hold at FF was
left unrepaired on that tree.

Since `r1`, the tree balances the clock-gate branches and RAM clocks before hold repair
(trial `r2`: no hold miss left before routing), the placer runs at a density of 0.50, the
scan inputs get buffers, and the RTL drops a ring packet that starts inside the ring reset
window (review O14, found by the gate-level bench once its ring master no longer raced the
clock). Global routing now repairs timing on its own parasitics, and detailed placement
leaves a free site beside each cell. Flow run `r3` took this RTL and flow (commit `bab551b`)
from the sources through placement, the tree and global routing with its repair
(runs/08_routed_r3.rst): setup and hold are met on the global routes' parasitics, with no
overflow. Its detailed routing left 39,600 violations after the first of its passes, as
many as `r1`'s, so the free sites did not cure them, but the later passes brought them to 26
by the sixth pass, in 3 h 35 min at thirteen threads. All 26 lie between RAMs stacked with no
gap, where the clock pin at the top of one meets the first read pin at the bottom of the
next; no pass removed them, and the run was stopped in its fifteenth pass with no routed
database. The floorplan now leaves 0.48 um between stacked RAMs, the router stops after
twelve passes, and the cells added at global routing get their supplies; these changes of
commit `b234368` have not been routed; placed (run `r4`), the new floorplan passes the floorplan and placement
checks and reads -26.1 ps of setup at SS, within the placed target. The logic checks on `r3`'s global-route netlist
pass `structure`, `equiv` and `crossings`, and every gate-level run passes, the ring reset
case included. From the sources to global routing `r3` took 1 h 45 min at eight threads,
and its routing to the sixth pass 3 h 35 min at thirteen, so the next run to GDS and its
sign-off need about six hours together.

The figures below name the run and commit that made them. The documents and flow are those
of the commit that carries this README.

| Target | Measured | Run | Commit | State |
|---|---|---|---|---|
| Two descriptors per cycle sustained (`bench_desc_per_kcycle` at least 2,000) | 1,634 | bench `test=workload` | `c4babbe` | open, in `signoff/pending`; the read tracker bounds it at 1,754 (runs/10_throughput.rst) |
| One busy queue per port, about one descriptor per cycle per lane (bench bar 900) | 931 and 926 | bench `test=lanes` | `c4babbe` | met |
| Every bench run passes | 16 of 16 items | `signoff run` group of `r1` | `b751090`; `89008c9` for the ring reset fix | met |
| Coverage of lines and branches, 90% | 99.5% and 99.0% | `signoff run` of `r1`, and of the ring reset fix | `b751090`, `89008c9` | met, in CI |
| Mutants caught, 26 of 30 and 14 of 20 | 29 of 30, 19 of 20; survivors 20 and 92 change only timing (review rows O7, O8) | as above | `b751090`, `89008c9` | met, in CI |
| Placed setup at SS within 5% of 1.12 ns (better than -56 ps) | +15.3 ps, TNS 0 (density 0.50) | flow run `r3` | `bab551b` | met |
| Setup and hold after the tree (placement parasitics) | `r1`: setup met, 3,023 hold misses at FF; `r2`: -3.4 ps setup on one endpoint, no hold miss; `r3`: -3.1 ps on one endpoint, no hold miss (+1.8 ps) | flow runs `r1`, `r2`, `r3` | `b751090`, `d276ad3`, `bab551b` | hold met before routing on `r2` and `r3` |
| Global routing | `r1`: no overflow, 20.8%, 1,628,289 um; `r3`: no overflow, 22.6%, 1,763,202 um, setup repaired from -43.0 ps to +0.1 ps on its parasitics, hold +10.0 ps | flow runs `r1`, `r3` | `b751090`, `bab551b` | met |
| Detailed routing | `r1`: one pass, 43,066 violations; `r3`: 39,600 after its first pass, 26 from its sixth on (3 h 35 min at 13 threads), all between abutted RAMs; stopped in its fifteenth pass | flow runs `r1`, `r3` | `b751090`, `bab551b` | open; RAM spacer added since |
| Timing after routing, every mode and corner (`slack`) | setup at SS -124.6 ps (541 endpoints); hold at FF -108.5 ps (3,262 endpoints) | `signoff run` of `r1` | `b751090` | open, in `signoff/pending` |
| Slew, capacitance, port buffers (`electrical`) | 153 pins over 0.32 ns at SS; 16 scan inputs without a buffer (fixed since) | `signoff run` of `r1` | `b751090` | open, in `signoff/pending` |
| LVS | 1,834 shorts, VDD to VSS among them | `signoff run` of `r1` | `b751090` | open, in `signoff/pending` |
| DRC | not finished: the run was cut off before it wrote a report | `signoff run` of `r1` | `b751090` | open, in `signoff/pending` |
| Routing rules (`routing`) | 25,784 violations; 4 of 41 rule items pass | `signoff run` of `r1` | `b751090` | open, in `signoff/pending` |
| Static IR drop at most 3% per rail | 1.43% (10.0 mV) with ideal supplies on the 37 M9 pins of each rail, at 149.2 mW (105.6 mW in the RAMs) on the workload | `signoff run` of `r1` | `b751090` | met on `r1` |
| Placement, grid, macros, power, corners, parasitics | pass | `signoff run` of `r1` | `b751090` | met on `r1` |
| Clocks, SDC, constraints, exceptions | not finished on `r1` (cut off); SDC, constraints and exceptions pass on `r3`'s placement | `signoff run` of `r1`; `signoff run --early` of `r3` | `b751090`, `3e8195a` | open for `clocks`, in `signoff/pending` |
| Netlist equals the synthesized one (`equiv`), structure, crossings, size | pass | `signoff run` of `r1` | `b751090` | met |
| Netlist matches the RTL (`rtl`) | `r1`: 335 of 25,406 registers fail; `r3` at global routing: 336 of 25,407, 245 of them without a partner, 244 in the read tracker (review O12) | `signoff run` of `r1`; `signoff run --only rtl` on `r3`'s global-route database | `b751090`, `bab551b` | open, in `signoff/pending` |
| Bench on the netlists (`gatesim`) | `r1`: synthesized netlist passes every run; final netlist fails `test=ring_reset` from every start (the fault of review O14, fixed in the RTL since); `r3`: every run passes on the synthesized and the global-route netlist | `signoff run` of `r1`; `signoff run --only gatesim,...` on `r3`'s global-route database | `b751090`, `bab551b` | open until a final netlist of the fixed RTL, in `signoff/pending` |
| Pool read five cycles, equal for every bank | 5 cycles on every bank and lane, 6 for the displaced lane of a bank conflict | `make check-pool-latency` | `82904db` | met |
| SLVT at most 28% of cells | 10.2% of 130,263 cells | `make check-vt` on `r1`'s final database | `b751090` | met |
| Control outputs known after reset (four-state) | every valid and ready output from the eighth clock edge | `make check-reset-x` | `82904db` | met |
| Scan shift through every chain | 16 chains shift (1,784 shift cycles) on the routed netlist | `make check-scan` on `r1`'s final database | `b751090` | met |
| Floorplan rules (pins, macros, keep-outs, utilization) | no failure | `make check-floorplan check-placed` on `r1`'s final database | `b751090` | met |
| Hand-off views | `r1`'s views read +69.7 ps of setup at SS against sign-off's -124.6 ps: the script never read its SPEF back, and the model leaves out OCV (runs/09_views.rst). Rewritten: on `r3`'s global-route database (wires estimated from placement) each view's outputs agree with its session within 1.1 ps, its inputs within +20.6 ps for setup and -12.4 ps for hold; no routed database has been compared with sign-off yet | `scripts/write_views.tcl` and `report_views.tcl` (development copy estimating wires) on `r3` | `8edf4a7` | open until a routed run |
| Outline from 48% utilization over the L | S = 369.36 um, 47.8%; 37% of the core after routing | flow runs `p5`, `r1` | `82904db`, `b751090` | fixed at RTL freeze |
| Synthesized cells (estimate about 48,000) | 126,884 | `signoff run` of `r1` | `b751090` | `READS_IN_FLIGHT` = 32 |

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

It checks that the committed RAM views equal the generator's output, runs
`signoff run signoff/tdf.toml --only lock,design,bench,coverage,mutants`, the flow through
global placement with the project's placement and floorplan checks, `signoff run --early` on
the placed database, the project's reset, pool latency and Vt checks, and shows the floorplan,
reset, pool latency and Vt checks failing on their committed bad inputs. `.ci/run` on clean
clones passed on commit `66d0ac4` at six threads, on commits `30c9ba0` and `e827e8c` at
eight, in 45 to 53 minutes each, on `bab551b` at six in 39 minutes, and on `bc0e1e2` at eight in 38 minutes, while other runs shared the machine; the aim is 20 minutes. The scan shift
check (`make check-scan`, five to nine minutes) needs a placed netlist and runs outside CI.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages, databases in `build/flow/results/asap7/tdf/$(VARIANT)/` |
| `make orfs-do-STEP` | one step of the flow alone, from the saved database of the step before |
| `make gds`, `make handoff` | the GDS, and the views for integration (doc/integration.rst, section 11): timing views at SS, TT and FF each from a session of its own, LEF, pin placement, netlist, SPEF and SDC |
| `make handoff-views FINAL=PATH/6_final.odb` | the same views from an existing final database and its GDS, without rebuilding |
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
