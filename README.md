# Assabet-TDF

Assabet-TDF is the transmit descriptor fetch engine of a dual-400GbE SmartNIC. It keeps the
descriptor rings of 1,024 transmit queues topped up in an on-chip pool of 4,096 descriptors,
reads them from host memory over a 512-bit AXI4 read master, and hands whole packets to the
two per-port transmit DMA engines on two descriptor lanes. It is one flat block, `tdf`, in
ASAP7 at 892.86 MHz (1.12 ns), with 24 SRAM macros and an L-shaped outline whose notch holds
the transmit scheduler.

![Routed tdf (run r12c3), the final report's routing view](doc/images/tdf_r12c3_routed.png)

The picture is the final report's routing view of run `r12c3`: the RTL of commit `a22443c`
routed as run `r12`, then repaired in three rounds, two routed and one of Vt swaps alone
(runs/24_r12_layout.rst). `doc/images/tdf_routed.png` is the same view of the earlier run
`r7n`, on the RTL before the mends. The L-shaped core has the scheduler's notch at the
northeast (black). The sixteen pool banks stand in two columns along the notch's west side
and in a row along its south side, with the context and link banks in the southwest, and the
pink and blue wires on M5 to M7 cross over them. The cells (green) are packed around the
inner corner and in the southwest at a density of 0.50, while the grey ends of both legs hold
no logic. `doc/images/tdf_placed.png` is the placement of flow run `r3` (commit `bab551b`) at
the same density.

## Status

The RTL of this commit carries these mends since `r7n`'s RTL (`5a3ee7c`), each with a bench
case that failed before it and passes now (runs/22_defect_mends.rst and
runs/24_r12_layout.rst): a queue handed back by a chainer makes no status event;
`qstat_ready_pkt` at the end of a service stopped by its packet limit sees the link words
already walked; the reclaim sweep leaves the escape reserve holder alone, so a queue picked
at any interval sends while the pool is short; the holder's low-water fetch waits like any
other; completed reads leave the read tracker from behind a held head, and a queue holds at
most 3/4 of `READS_IN_FLIGHT` tracker entries, so a queue whose reads are held, every one of
them or some, stops only itself; the owned limit is 8 x `READS_IN_FLIGHT` + 256
descriptors; a chainer walk refused four cycles in a row goes ahead at its link bank, walks
that a service will not use leave the lane's walk port, and the free list pops nothing while
a walk is overdue or held; the lane output register is the fifth pool read stage; and a misc
operation that lane heads of its queue have held four cycles goes ahead of them (review V4).
The link RAMs are timed with generated SS, TT and FF views.

Run `r12` is the layout of this RTL (runs/24_r12_layout.rst): `make finish` of a clean clone
of commit `a22443c`, whose RTL and flow stages equal this commit's, at twelve threads.
It went through the tree (setup +0.28 ps), global routing (no overflow, 22.37% usage,
setup +0.13 ps and hold +10.0 ps after repair) and detailed routing (no violation after
eight passes, 92 minutes, 44.3 GB), in 2 h 47 min from the sources. Its routing view is
`doc/images/tdf_r12_routed.png`.

Run `r12c` is the first round of its closing repair (runs/24_r12_layout.rst, sections 5
to 7). Its routing with the untouched wires kept stopped twice with DRT-1231, so it was
routed again with every signal net on a fresh global route, and sign-off read setup -44.1 ps
at SS, hold -8.7 ps at FF, 45 slew misses and a `clk` port skew of 62.3 ps against 56 ps:
the fresh global routes had lengthened data nets (20 to 55% more capacitance on five of the
seven nets of the slew misses) and moved the clock nets. The second round, `r12c2` (section 8, repair of
commit `0552048`), read `r12c`'s own extraction, moved the late port register to a leaf near
the mean, repaired at 10 ps margins (560 delay cells) and routed every signal net by the
global routes that the database held (no violation after seven passes, 1 h 27 min, 42.5 GB).
Its sign-off run (stopped before its `routing` check ended) passed `electrical`, `clocks`,
`lvs`, `drc`, `ir` and the rest it reached, and failed `slack`: setup -13.0 ps at SS on 11
endpoints (the ten worst the fetch scheduler's `lowwater_pointer` bits), the figure that an own
session on its extraction had read. The third round,
`r12c3` (section 9, `flow/eco_swap.tcl` of commit `43fe349`), swapped 32 cells on those paths
to SLVT with no cell moved and no wire routed again, and its session read setup +12.7 ps and
hold +8.3 ps. Its sign-off run (`signoff run signoff/tdf.toml -D variant=base_closed2_swapped
-j 12 --record`, 70 minutes) ended `SIGNOFF OPEN tdf (not signed off): 26 passed; open:
goals`: every check passed but the throughput goal, which is listed in `signoff/pending`
(section 9), and `runs/signoff.csv` now holds its figures. The project's placement,
floorplan, scan, Vt, reset and pool-latency checks pass on its database, and its hand-off
views agree with their sessions within 2.3 ps, on the pessimistic side (section 10). Its
routing view is `doc/images/tdf_r12c3_routed.png`. `make signoff` now runs these three
rounds after the flow (`$(VARIANT)_closed`, `_closed2`, `_closed2_swapped`); it has not been
run from the sources with them, and such a run's first round, routed by the kept global
routes at 10 ps margins, would not repeat `r12c`'s figures.
The scan stitching now starts and ends every chain on ungated registers, and on `r12`'s
tree every chain end lies within 31 ps of the mean clock arrival at SS, inside sign-off's
56 ps port window, where `r11` had six ends 45 to 78 ps late.

Run `r11` (runs/23_r11_layout.rst) laid out the RTL before the per-queue entry limit and the
walk-port rules. It routed with no violation, and two rounds of its closing repair were
routed with their untouched wires kept. After the first round (`r11c`, from the source
run's SPEF) sign-off's timing group missed setup by 12.7 ps at SS and hold by 8.5 ps at FF,
on nets that the round had split, moved or buffered and that had no extracted wire in its
session. The second round (`r11c2`), from the first round's own extraction, met setup and
hold in `func` and `shift` at SS, TT and FF at sign-off (`signoff run --only timing`), and
left slew over 0.32 ns on 6 pins at SS, which `repair_design` had judged on wire-load
models, and two M2 shorts from its kept-wire routing that the clean round did not reach (it
stops with DRT-1231 on an untouched scan enable pin, and its second attempt was stopped).
`make signoff` now runs the closing repair in these two rounds, and the repair buffers the
far loads of each net with a slew miss (`flow/eco_hold.tcl`); on `r11c2`'s layout that step
put two buffers in a session that was not routed. A whole `signoff run` has not been run on
`r11` or its repairs. Its routing view before repair is `doc/images/tdf_r11_routed.png`.
Every figure below that names `r7n` is of the earlier RTL.

The design is not signed off: the throughput goal is open. The best database is run
`r12c3`, the third round of `r12`'s closing repair (above), on this RTL. Before it, the best
was flow run `r7n` (runs/20_r7n_grid_strip.rst), on the RTL before the mends. Its second sign-off run of every check, with the
pending file of commit `a2048f4` (`signoff run signoff/tdf.toml -D variant=r7n -j 8
--record`, 2 h 4 min), gave `SIGNOFF OPEN tdf (not signed off): 27 passed; open: goals`,
and wrote its figures to `runs/signoff.csv` (since replaced by `r12c3`'s). Its first run, with the drc and routing rows
still listed, had failed only on those rows. On `r7n`:

- met: `slack` in `func` and `shift` at SS, TT and FF (setup +4.1 ps at SS, hold +0.4 ps at
  FF), `electrical`, `clocks` (clock slew 57.95 ps against 60 ps, port skew 43.2 ps against
  56 ps), `drc` (no marker of a judged rule: M5.W.3 and M7.W.2 clean), `routing` (no
  marker), `lvs`, `grid`, `placement`, `power`, `ir` (1.50%), `equiv`, `rtl`, `gatesim` (24
  of 24), `mutants`, `bench`, `coverage`, `crossings`, `sdc`, `constrained`, `exceptions`
  and `record`; the project's scan, Vt, placement and floorplan checks pass on its final
  database, and the hand-off views built from it agree with sign-off; `--release` was not run;
- open, in `signoff/pending`: the throughput goal (1,642 against 2,000 on `r7n`'s RTL, 1,607 on this one) and the short-pick
  miss of `make check-misses`;
- a known weakness that sign-off does not judge: the detailed router left one M5 spacing
  marker where a clock root net of the read tracker, whose non-default rule asks for double
  spacing, passes a signal net at (174.9, 153.5) um; sign-off holds such nets to the LEF's
  spacing, which is met.

Release 1.0 is not tagged. Its run, `make signoff` at twelve threads on a clean clone with an
empty build folder (runs/21_release.rst), went from the sources through detailed routing
(no violation after the router's passes, 1 h 31 min) and the final report in 2 h 42 min.
Its closing repair left one hold endpoint at -7.5 ps at FF, the first register of scan
chain 14, which `repair_timing` did not buffer; `make eco-close` now puts delay cells in
front of such pins (`flow/eco_hold.tcl`), and the repair ran again on the same routed
database. Its routing with the untouched wires kept ended with two
markers: an M3 spacing marker at a clock root net with the double-spacing rule, like
`r7n`'s, and an M2 short between two signal nets, a real fault. The closed run's final report,
views and sign-off were not read. A step that routes the reported nets again is still to be
written into the closing repair; then the repair, the release's sign-off, `--release` and
the tag are to run. Until then every figure here is `r7n`'s.

`drc` was fixed by via stacks of four cuts a row from the RAMs' M4 straps to M9 (0.366 um M5
landings; five cuts gave 0.480 um, an even multiple of M5's minimum width, rule M5.W.3), and
`routing` by keeping the strip between core and notch out of routing on M2 to M7, with
windows at the notch's ports (`flow/pdn.tcl`, `flow/lib.tcl`).

Run `r7z` before it (runs/18_r7y_eco.rst, section 7) found and fixed two faults of the ECO routing with wires kept: the router drops the
TAPER segments of kept wires, which left 1,222 spacing markers at the clock nets' pins (the
nets with a non-default rule are now routed again), and the global router leaks one gcell
into the notch, so guides are now clipped to the outside of the notch in the flow and the ECO
stages. `make eco-close` (flow/eco_close.tcl) makes the repairs of `r7e`, `r7w` and `r7y` in
one session, and `make signoff` runs it after the flow; on `r7`'s database it met setup
(+5.1 ps) and hold (+5.0 ps) with 162 hold buffers, but its routing was not run
(runs/19_eco_close.rst). Run `r8`, the flow from the sources with the grid and keep-out of `r7z`,
went through global routing.

The throughput goal stays open after three attempts at its cause (runs/10_throughput.rst,
sections 3, 8 and 9): 1,642 descriptors per 1,000 cycles against 2,000 before the mends of record 22 and 1,607 after them.
The third attempt, the end-of-packet flags in flops beside the link banks, reached 1,778 but
added 25,600 cells, more than the outline fixed at RTL freeze holds, and stays on its branch.
The gate-level miss of `test=queues` was a bench race (one `$urandom` stream shared by every
bench process, dealt out in Verilator's process order); each drawing process now has its own
stream (runs/17_gatesim_queues.rst). The figures below name their run and commit; the
documents and flow are those of the commit that carries this README.

Flow run `r5d50` (RTL `62c30b7`, flow `142e625`) was the first run of the current RTL
routed to GDS (runs/14_r5d50_routed.rst). Its sign-off passed every check but `slack`,
`electrical` and the throughput goal, with `drc` and `clocks` unfinished; its databases were
lost with their machine before any repair, and its figures below stay as that run's record.
The RTL was frozen at commit `82904db` with its outline fixed (S = 369.36 um); the changes
since are listed in doc/plan.rst, section 8.1.

Since the freeze the context pipe lets chainer walks go ahead of flag writes at the link banks and
holds a missed misc operation in a stage of its own (X0), which took the workload from 1,521
to 1,648 descriptors per 1,000 cycles (runs/10_throughput.rst). The second and third attempts
were not kept; the counters put the limit at the four link banks, whose flag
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
of O7 still survives), the ready hint at a packet limit and the full rate of short packets in the lanes run, the status FIFO's stall levels (O6), and a workload over 109 queues in
every context bank (1,240). The interface gives every request collision an outcome
(doc/interface.rst, section 15), and the hand-off views of `r7w` agree with its sign-off
(runs/16_r7_routed.rst, section 8).

Flow run `r5`, the RTL of commit `62c30b7` placed at a density of 0.35, did not converge in
global routing: the placer had moved the pool's read multiplexers west of the south leg, and
205 nets of group 3 crossed group 2 through the 0.48 um gap between its stacked RAMs, where
197 tracks of overflow stayed after 30 iterations (runs/13_r5_current_rtl.rst, section 3).
The flow places at 0.50 again. Flow run `r5d50`, the same netlist at 0.50, went through the
tree (689 hold buffers, 86 clock-wire repeaters) and global routing (no overflow, setup
+0.17 ps and hold +10.0 ps after repair) and detailed routing (no violation after 12 passes in
3 h 32 min at 12 threads, 39,693 after the first; runs/14_r5d50_routed.rst).

The figures below name the run and commit that made them; the `r12c3` figures come from run
`r12` (flow and RTL of commit `a22443c`), the closing-repair rounds of commits `fd3ad2c`,
`0552048` and `43fe349` on it, and its sign-off run; the `r7n` figures come from the flow of
commit `c921dfa` and its sign-off run. The documents and flow are those of the commit
that carries this README.

| Target | Measured | Run | Commit | State |
|---|---|---|---|---|
| Two descriptors per cycle sustained (`bench_desc_per_kcycle` at least 2,000) | 1,697 on this RTL; 1,607 before the mends of runs/24_r12_layout.rst (`2a5c227`) and 1,642 before those of runs/22_defect_mends.rst (`85de884`); 1,259 over 109 queues (`workload.wide`, a figure only); 1,778 with the flags in flops, not kept | bench `test=workload` in the build of `make check-runs`; bench `test=workload` on branch `throughput-third` | `a22443c`; `a46b35f` | open, in `signoff/pending` |
| One busy queue per port, about one descriptor per cycle per lane (bench bar 900) | 923 to 935 at seeds 1 to 6 | bench `test=lanes` | `a22443c` | met |
| One queue per port under every condition of interface 16 (packets of 4 in picks of 4, first beat 40 cycles inside the covered round trip), one descriptor per cycle per lane (bench bar 960) | 993 to 1,000 at seeds 1 to 6 | bench `test=lanes`, case `lanes.full_rate` | `a22443c` | met within the bench's 4% allowance; in layout as `r12c3`, whose sign-off passes every check but the open throughput goal |
| Short picks, one descriptor per cycle per lane for picks of two or more (interface) | 527 and 525 per 1,000 cycles (one 3-descriptor packet over four queues per port) | bench `test=misses` (`make check-misses`) | `a22443c` | open, listed miss (review O5) |
| One status event per pick's service, none for a hand-back (interface 9) | one event per service in four rounds | `make check-runs`, case `services.waiting_loads` | `a22443c` | met in the RTL; in layout as `r12c3`, whose sign-off passes every check but the open throughput goal |
| `qstat_ready_pkt` 1 at the end of a service stopped by its limit with a further packet visible | 24 of 24 (packet lengths 1 to 8, limits 1 to 3) | bench `test=lanes`, case `lanes.limit_hints` (moved from `make check-runs`) | `a22443c` | met in the RTL; in layout as `r12c3`, whose sign-off passes every check but the open throughput goal; an end of service with a later pick of its port waiting can still read 0 |
| A queue picked at any interval sends while the pool is short (interface 12.3) | sent within four picks at 1,500 and 3,000 cycles | `make check-runs`, case `sweep.rare_picks` | `a22443c` | met in the RTL; in layout as `r12c3`, whose sign-off passes every check but the open throughput goal; it rests on the queue winning the escape reserve, which took up to seven picks in one of ten seeds of a probe |
| No low-water read of the reserve holder while 256 or fewer blocks are free (interface 7.1) | no read in 20,000 cycles | `make check-runs`, case `sweep.holder_refetch` | `a22443c` | met in the RTL; in layout as `r12c3`, whose sign-off passes every check but the open throughput goal |
| A held read stops only its own queue (interface 7.4) | the other queue sends with one held queue at 32 reads in flight and two at 64; a queue whose every read is held stops at 24 of 32 IDs (40 of 64 at 64, where its 640 descriptors end it), and a queue picked after it sends its 4 packets within 528 cycles | `make check-runs` and `make check-reads-64`, cases `reads.held_heads` and `reads.held_queue` | `a22443c` | met in the RTL; in layout as `r12c3`, whose sign-off passes every check but the open throughput goal; two queues whose every read is held can still take every ID between them (interface 7.4) |
| A queue issues reads up to its limit of 3/4 x `READS_IN_FLIGHT` and no further (interface 7.1 and 7.4) | with every read of one queue held, 24 in flight at 32 reads in flight and 48 at 64 after each of 360 pairs of returns of its oldest reads, due 1 to 72 cycles apart, back at the limit at most 37 cycles (106 at 64) after the second return was due, seeds 1 to 5; a copy of the design without `count_leaving` in `rtl/read_tracker.sv` is reported with 23 of 24 six times at seed 1 (47 of 48 twice at 64) | `make check-runs` and `make check-reads-64`, case `reads.queue_limit` | bench of `ef5f3ae` on the RTL of `a22443c` | met in the RTL; in layout as `r12c3`, whose sign-off passes every check but the open throughput goal; `make ci` runs the case at 32 reads in flight only |
| One busy queue per port near the covered round trip, at 64 reads in flight (bench bar 900) | 999 and 1,000 | `make check-reads-64` (`reads.round_trip`) | `a22443c` | met in the RTL; in layout as `r12c3`, whose sign-off passes every check but the open throughput goal |
| Four queues in turn, a packet started at least every 27 cycles (interface 16.1) | widest gap 19 to 23 and 20 to 26 cycles on the two lanes at seeds 1 to 8, 24 rounds each (30 cycles at seed 3 before the walk-port mend); by plan section 6.8 a service issues its first pool read within 13 cycles of its start (18 with a held walk), and the 27 cycles follow while the next pick's context arrives within two cycles of the previous service's end and at most one of its walks is held | `make check-runs`, case `services.rotating_refills` at seeds 1 to 8 | `a22443c` | met in the bench; in layout as `r12c3`, whose sign-off passes every check but the open throughput goal; the context came later in about one start in ten of a 24-seed probe, and that wait has no derived bound (review O19) |
| Merged picks of one queue, one 1-descriptor packet per pick, at least 340 packets per 1,000 cycles per lane (interface 16.1) | fewest 414 to 420 in any 1,000 cycles of a 4,000-cycle window, 424 to 432 on average, at seeds 1 to 6 in the sign-off's netlist build; averages of 421 to 436 on `0d93171` (335 to 363 without the V4 mend) | bench `test=queues` with `+seed=1` to `6` | `935cece`; `0d93171` | met in the RTL; in layout as `r12c3`, whose sign-off passes every check but the open throughput goal |
| Every bench run passes | 16 of 16 items over the twelve sign-off runs; `make check-runs` passes `services` at seeds 1 to 8, `sweep` and `reads`, `make check-reads-64` passes | `signoff run --only lock,design,bench,coverage,mutants -j 3` in `.ci/run`; `make check-runs`, `make check-reads-64` | `a22443c` | met |
| Coverage of lines and branches, 90% | 99.15% and 99.04%; the sign-off's runs do not reach the tracker's full-queue flag or the refusal of a full queue's fetch in X3, which only `make check-runs` exercises: in a line-coverage build of the bench at 32 reads in flight (RTL of `a22443c`), its `reads` run at seed 1 took the refusal branch twice | `signoff run --only lock,design,bench,coverage,mutants` in `.ci/run` | `a22443c` | met, in CI |
| Mutants caught, 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 (29 of 30 and 19 of 20 on `2192f29`, 26 of 30 and 19 of 20 on `bc30985`); mutant 8 (`link_store` `reread_can` stuck at 1) is now caught by `test=lanes`; survivor 92 (review O7) changes only the timing of pick starts and stays within every bound of the interface (tb/README.rst, section 13) | `signoff run --only lock,design,bench,coverage,mutants -j 3` in `.ci/run` | `a22443c` | met; the survivor has no port-visible bound that separates it |
| Placed setup at SS within 5% of 1.12 ns (better than -56 ps) | `r7` (V6 fix): -28.8 ps, TNS -0.83 ns, met; earlier: -58.0 ps, TNS -2.38 ns at density 0.50 (the run being routed); -54.4 ps, TNS -6.74 ns at 0.35, which did not route | flow runs `r7`; `r5d50`, `r5` | `4942f1b` flow, RTL `5a3ee7c`; `142e625` flow, RTL `62c30b7` | met on `r7`; `r5d50` missed by 2 ps at 0.50 |
| Setup and hold after the tree (placement parasitics) | `r12`: setup +0.28 ps, hold +10.0 ps with 2,661 hold buffers; `r11`: setup +0.42 ps, hold +10.0 ps with 688 hold buffers; `r4`: setup +0.05 ps, hold +10.0 ps with 5,176 hold buffers; `r5`: setup +0.09 ps, hold +10.0 ps with 1,642; `r5d50`: setup +0.53 ps, hold +10.0 ps with 689 | flow runs `r12`, `r11`, `r4`, `r5`, `r5d50` (the flow's own logs) | `a22443c`; `bc30985`; `b234368`, `142e625` | met before routing |
| Global routing | `r12`: no overflow, 22.37%, setup +0.13 ps after repairing 989 endpoints (-31.6 ps before), hold +10.0 ps with 1,172 hold buffers, in 36 minutes; `r11`: no overflow, 22.90%, setup +0.042 ps, hold +6.7 ps (RSZ-0064 at the 10 ps margin) in 43 minutes; `r5d50`: no overflow, 22.2%, setup repaired on 1,061 endpoints to +0.17 ps, hold on 647 to +10.0 ps in 21 minutes; `r5` (density 0.35): 18,171 tracks of overflow after 30 iterations, stopped | flow runs `r12`, `r11`, `r5d50`, `r5` | `a22443c`; `bc30985`; `142e625` flow, RTL `62c30b7` | met on `r11` and `r5d50` |
| Detailed routing | `r12c2` (second repair round, routed by the kept global routes; `r12c3` routes nothing again): no violation after 7 passes (40,417 after the first), 1 h 27 min at 12 threads, 42.5 GB, and sign-off's `routing` passes on `r12c3`; `r12c` (first round, routed on fresh global routes): no violation after 7 passes (40,534 after the first), 1 h 40 min at 12 threads, 45.5 GB; the kept-wire routing before it stopped twice with DRT-1231; `r12`: no violation after 8 passes (40,502 after the first), 92 minutes at 12 threads, 44.3 GB; `r11`: no violation after 5 passes (41,313 after the first), 98 minutes at 12 threads, 44.3 GB; its closing repair's kept-wire routing: 2 markers after 12 passes (17,743 after the first), one an M2 short, see Status; `r7n` (kept-wire ECO routing): 3 violations after 12 passes (19,484 after the first), about 95 minutes at 12 threads, 41 GB; the router's report lists one M5 spacing marker between a clock root net (double-spacing rule) and a signal net; `r7z`: 3; `r7`: 2; `r5d50`: none after 12 passes | flow runs `r12` and its repair rounds, `r11` and its repair, `r7n`, `r7z`, `r7`, `r5d50` | `a22443c`, repairs `0552048` and `fd3ad2c`; `bc30985`, repair `2192f29`; `c921dfa` flow, RTL `5a3ee7c`; `b894c65`; `8ea5395`; `142e625` | met on `r12`, `r12c`, `r12c2` and `r12c3`; open on `r11`'s repairs (the shorts); on `r7n` met under sign-off's rules; the non-default-rule marker is a listed weakness (runs/20_r7n_grid_strip.rst, section 4) |
| Timing after routing, every mode and corner (`slack`) | `r12c3`, the third repair round of `r12` (this RTL), Vt swaps alone: setup +12.7 ps at SS, +125.6 at TT, +184.8 at FF, hold +25.5, +14.2 and +8.3 ps, met in `func` and `shift` at every corner; `r12c2`, the second round: setup -13.0 ps at SS (11 endpoints), hold met; `r12c`, the first round, routed on fresh global routes: setup -44.1 ps at SS (5 endpoints), hold -8.7 ps at FF in `func` and `shift`, other corners met, 45 slew pins at SS (worst 362.9 ps); `r11c2`, the second repair round of `r11` (RTL before the two mends of runs/24_r12_layout.rst): setup and hold met in `func` and `shift` at SS, TT and FF, slew over 0.32 ns on 6 pins at SS (`electrical`), open; `r11c`, its first round: setup -12.7 ps at SS (6 endpoints), hold -8.5 ps at FF (109), slew 9 pins; `r7n`: setup at SS +4.1 ps, hold at FF +0.4 ps (at SS +26.9 ps), met in `func` and `shift` at SS, TT and FF; `r7z`: +4.2 ps and +0.5 ps; both with the link RAMs on the kit's typical view derated by 10%, not on the corner views that the flow and sign-off now read | `signoff run -D variant=base_closed2_swapped --record` of `r12c3`; `signoff run -D variant=base_closed2` of `r12c2` (stopped in `routing`, after `slack`); `signoff run -D variant=base_closed --record` of `r12c`; `signoff run --only timing,clocks` of `r11`'s repair; `signoff run` of `r7n` (one run of every check) | repair `43fe349` on `0552048` and `fd3ad2c`, RTL `a22443c`; repair `04db19b`, RTL `bc30985`; `c921dfa` flow, RTL `5a3ee7c` | met on `r12c3` and `r7n`; missed on `r12c2`, `r12c` and `r11`'s repair |
| Slew, capacitance, port buffers (`electrical`) | `r12c3`: every item passes, worst slew 302.8 ps at SS (limit 320); `r12c2`: every item passes; `r12c`: 45 pins over 0.32 ns at SS (worst 362.9 ps at `u_link_store/_5195_/A1`), 24 at TT, 32 at FF, fails; `r7n`: every item passes; `r7e`: 5 pins over 0.32 ns at SS | `signoff run -D variant=base_closed2_swapped --record` of `r12c3`; `signoff run -D variant=base_closed --record` of `r12c`; `signoff run` of `r7n` (one run of every check) | repair `43fe349` on `0552048` and `fd3ad2c`, RTL `a22443c`; `c921dfa` flow, RTL `5a3ee7c` | met on `r12c3` and `r7n`; missed on `r12c` |
| LVS | every pin and port on its net, no wire missing from the GDS | `signoff run -D variant=base_closed2_swapped --record` of `r12c3`; `signoff run -D variant=base_closed --record` of `r12c` (its checks named here passed); `signoff run` of `r7n` (one run of every check) | repair `43fe349` on `0552048` and `fd3ad2c`, RTL `a22443c`; repair `fd3ad2c`, RTL `a22443c`; `c921dfa` flow, RTL `5a3ee7c` | met on `r12c3`; passed on `r12c`; met on `r7n` |
| DRC | no marker of a judged rule on the deck's 274 windows: M5.W.3 clean with four-cut RAM stacks (431 on `r7z` with five), M7.W.2 clean (216 on `r7w` with seven); 111,923 markers in 19 rules that stock blocks break too, not judged | `signoff run -D variant=base_closed2_swapped --record` of `r12c3`; `signoff run -D variant=base_closed --record` of `r12c` (its checks named here passed); `signoff run` of `r7n` (one run of every check) | repair `43fe349` on `0552048` and `fd3ad2c`, RTL `a22443c`; repair `fd3ad2c`, RTL `a22443c`; `c921dfa` flow, RTL `5a3ee7c` | met on `r12c3`; passed on `r12c`; met on `r7n` (the run failed only on its stale pending row, since removed) |
| Routing rules (`routing`) | no marker (one M4 wire at the notch on `r7z`); nets with a non-default rule are held to the LEF's spacing | `signoff run -D variant=base_closed2_swapped --record` of `r12c3`; `signoff run` of `r7n` (one run of every check) | repair `43fe349` on `0552048` and `fd3ad2c`, RTL `a22443c`; `c921dfa` flow, RTL `5a3ee7c` | met on `r12c3`; met on `r7n` (the run failed only on its stale pending row, since removed) |
| Static IR drop at most 3% per rail | `r12c3`: 1.09% (7.6 mV) on VSS, 1.35% (9.5 mV) on VDD, at 138.1 mW on the workload; `r12c`: 1.08% (7.6 mV) on VSS, 1.36% on VDD; `r7n`: 1.50% (10.5 mV) on VSS, 1.28% on VDD, at 147.5 mW on the workload (RAM power from estimated views), ideal supplies on the M9 pins of each rail | `signoff run -D variant=base_closed2_swapped --record` of `r12c3`; `signoff run -D variant=base_closed --record` of `r12c` (its checks named here passed); `signoff run` of `r7n` (one run of every check) | repair `43fe349` on `0552048` and `fd3ad2c`, RTL `a22443c`; repair `fd3ad2c`, RTL `a22443c`; `c921dfa` flow, RTL `5a3ee7c` | met on `r12c3`; passed on `r12c`; met on `r7n` |
| Placement, grid, macros, power, corners, parasitics | pass; `r12c3`: 138,690 cells, 20,531 um2, 37.3% of the core, 138.1 mW on the workload at TT; `r7n`: 138,137 cells, 20,636 um2 | `signoff run -D variant=base_closed2_swapped --record` of `r12c3`; `signoff run` of `r7n` (one run of every check) | repair `43fe349` on `0552048` and `fd3ad2c`, RTL `a22443c`; `c921dfa` flow, RTL `5a3ee7c` | met |
| Clocks, SDC, constraints, exceptions | `r12c3`: every item passes, clock slew 51.2 ps at TT (limit 60), port skew of `clk` 25.5 ps at SS (limit 56); `r12c`: `clocks` fails on the port skew of `clk` at SS, 62.3 ps at one of 975 port registers (limit 56 ps); `sdc`, `constrained`, `exceptions` pass; `r7n`: `clocks` every item: clock slew 57.95 ps (limit 60), port skew of `clk` 43.2 ps (limit 56); `sdc`, `constrained`, `exceptions` pass | `signoff run -D variant=base_closed2_swapped --record` of `r12c3`; `signoff run -D variant=base_closed --record` of `r12c`; `signoff run` of `r7n` (one run of every check) | repair `43fe349` on `0552048` and `fd3ad2c`, RTL `a22443c`; `c921dfa` flow, RTL `5a3ee7c` | met on `r12c3` and `r7n`; missed on `r12c` |
| Netlist equals the synthesized one (`equiv`), structure, crossings, size | pass; 129,460 cells counted on `r12c3`, 128,552 on `r7n` | `signoff run -D variant=base_closed2_swapped --record` of `r12c3`; `signoff run` of `r7n` (one run of every check) | repair `43fe349` on `0552048` and `fd3ad2c`, RTL `a22443c`; `c921dfa` flow, RTL `5a3ee7c` | met on `r12c3` and `r7n` |
| Netlist matches the RTL (`rtl`) | every register paired | `signoff run -D variant=base_closed2_swapped --record` of `r12c3`; `signoff run` of `r7n` (one run of every check) | repair `43fe349` on `0552048` and `fd3ad2c`, RTL `a22443c`; `c921dfa` flow, RTL `5a3ee7c` | met on `r12c3` and `r7n` |
| Bench on the netlists (`gatesim`) | 24 of 24 items | `signoff run -D variant=base_closed2_swapped --record` of `r12c3`; `signoff run -D variant=base_closed --record` of `r12c` (its checks named here passed); `signoff run` of `r7n` (one run of every check) | repair `43fe349` on `0552048` and `fd3ad2c`, RTL `a22443c`; repair `fd3ad2c`, RTL `a22443c`; `c921dfa` flow, RTL `5a3ee7c` | met on `r12c3`; passed on `r12c`; met on `r7n` |
| Pool read five cycles, equal for every bank | 5 cycles from the P0 request register to `laneN_desc` on all 16 banks of both lanes without contention, in the whole design; at most 6 for reads behind a bank conflict | `make check-pool-latency` in `.ci/run` | `a22443c` | met in the RTL; in layout as `r12c3` and not simulated on its netlist; `r7n` holds the earlier RTL, on which the same check gives 6 cycles |
| SLVT at most 28% of cells | `r12c3`: 8.8% of 138,690 cells; `r12c`: 8.8% of 138,095 cells; `r11`'s repair: 9.4% of 138,368 cells; `r7n`: 9.0% of 138,137 cells | `make check-vt` on `r12c3`'s and `r12c`'s final databases, on the repaired database of `r11` (`base_closed/6_1_fill.odb`) and on `r7n`'s final database (`6_final.odb`); CI counts its own global-placement database, before the repairs that swap cells to SLVT, so its count is not this figure | repair `fd3ad2c`, RTL `a22443c`; repair `04db19b`, RTL `bc30985`; `c921dfa` flow, RTL `5a3ee7c` | met on all three |
| Control outputs known after reset (four-state) | every valid and ready output from the eighth clock edge | `make check-reset-x`, an Icarus simulation of the RTL, in `.ci/run` | `a22443c` | met |
| Scan shift through every chain | `r12c3` and `r12c`: 16 chains shift (1,769 shift cycles); `r11`'s repair, chain ends moved: 16 chains shift (1,763 shift cycles); `r7n`: 16 chains shift (1,799) | `make check-scan` on the netlists written from `r12c3`'s `base_closed2_swapped/6_final.odb`, `r12c`'s `base_closed/6_final.odb`, `r11`'s `base_closed/6_1_fill.odb` and `r7n`'s `6_final.odb` | repair `fd3ad2c`, RTL `a22443c`; repair `04db19b`, RTL `bc30985`; `c921dfa` flow, RTL `5a3ee7c` | met on all three |
| Floorplan rules (pins, macros, keep-outs, utilization) | no failure | `make check-floorplan check-placed` on `r12c3`'s, `r12c`'s and `r11`'s repaired databases and on `r7n`'s final database (floorplan of run `r9`, this flow from `r8`'s synthesis) | repair `fd3ad2c`, RTL `a22443c`; repair `04db19b`, RTL `bc30985`; `c921dfa` flow, RTL `5a3ee7c` | met on all three |
| Hand-off views | `r12c3`: each session's worst setup and hold equal sign-off's in `func` and `shift` at every corner; through the views every input within -2.3 to +0.2 ps of its session (the -2.3 ps at the `ring_clk` ports' setup at SS) and every output within 0.05 ps; `r7n`: every port within 1.0 ps (doc/integration.rst, section 10) | `make handoff-views` on `r12c3` (views check of `29e3809`) and on `r7n` | repair `43fe349`, RTL `a22443c`; `c921dfa` flow, RTL `5a3ee7c` | met on `r12c3` and `r7n`; `r12c3`'s inputs read up to 2.3 ps pessimistic against 1.0 ps on `r7n`, and the table of doc/integration.rst, section 10, is still `r7n`'s |
| Outline from 48% utilization over the L | S = 369.36 um, 47.8%; 37% of the core after routing | flow runs `p5`, `r1` | `82904db`, `b751090` | fixed at RTL freeze |
| Synthesized cells (planned 128,000) | 129,484 (`r12`); 128,670 (`r11`); 128,903 (`r5`) | flow runs `r12`, `r11`, `r5` | `a22443c`; `bc30985`; `62c30b7` | 1.2% above the planned size, an estimate; the outline fixed at RTL freeze holds it (22.37% routing usage at global route) |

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
inputs. The Vt check there reads the global-placement database of CI's own flow run.
The project's RTL checks (reset, pool latency, review probes) run as a third side beside
the other two. `.ci/run` on a clean clone of commit `5aac3c2` (the commits after it change only documents and the layout picture), with no usable `HOME` and six threads, passed in 14.6 minutes (876 s) beside the final report of run `r12`; on commit `a22443c`, with no usable `HOME` and three threads, passed in 13.0 minutes (780 s) beside the flow of run `r12`; on commit `1b03c7c` (the commits after it change only documents), with no usable `HOME` and six threads, passed in 13.2 minutes (790 s) beside a sign-off clocks run; on commit `2192f29` it passed in 12.3 minutes (740 s) beside the closing repair's session of run `r11`; on commit `2f35c08` it passed in 11.9 minutes (715 s) while a sign-off timing run used eight jobs; on commit `e133425`, with no usable `HOME` and
six threads, passed in 11.0 minutes (659 s) while the final report of a `make signoff` run
ran; on commit `d8e70c2` it passed in 12.6 minutes (755 s) while that run synthesized and
placed; on commit `143525f` at six threads it passed in 12.4 minutes
(744 s) beside a sign-off run of eight jobs; on commit
`c4c18fa` at eight threads it took 9.8 minutes (586 s) beside a sign-off run of six jobs; on commit
`2145db0` at three threads it took 13.8 minutes (827 s) while the detailed routing of `r7y`
held twelve cores; on commit `4db9422` at six threads it took 10.1 minutes (608 s); on commit `049a819` it took 9.4 minutes at eight threads. Before that commit, runs
took 34 minutes and more. The scan
shift check (`make check-scan`, five to nine minutes) needs a placed netlist and runs outside
CI, and so does `make check-misses`, which fails on its listed miss.

| Command | Result |
|---|---|
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish` | flow stages, databases in `build/flow/results/asap7/tdf/$(VARIANT)/` |
| `make orfs-do-STEP` | one step of the flow alone, from the saved database of the step before |
| `make gds`, `make handoff` | the GDS, and the views for integration (doc/integration.rst, section 11): timing views at SS, TT and FF each from a session of its own, LEF, pin placement, netlist, SPEF and SDC |
| `make handoff-views FINAL=PATH/6_final.odb` | the same views from an existing final database and its GDS, without rebuilding |
| `make signoff` | everything from the sources: the flow to its final database, the closing repair in three rounds (`make eco-close` on it as run `$(VARIANT)_closed`, `make eco-close` on that run as `$(VARIANT)_closed2` from the first round's own extraction, and `make eco-swap` on the second round as `$(VARIANT)_closed2_swapped`, Vt swaps alone from the second round's own extraction; each round is made again only when its source's final database or a script of its repair is newer than the round's GDS, so that a stopped run goes on from the views), the views of the third round, then `signoff run` on the third round and the project's checks: placement, floorplan and Vt on its final database, scan shift on the netlist written from it, and the reset and pool latency simulations of the RTL. Every step runs even after a failure, their summary lines are printed at the end (log in `build/flow/signoff_$(VARIANT)_closed2_swapped.log`), and any failure fails the target |
| `make check-scan`, `check-reset-x`, `check-pool-latency`, `check-vt`, `check-review` | the project's own checks (doc/checks.rst), each with a `-bad` twin |
| `make eco ECO_FROM=RUN VARIANT=NEW` | slew, setup and hold repair on a routed run's final database (`ECO_DB` may name its `5_route.odb`), then `make eco-route`: a detailed routing of the whole block from the updated global routes, fill, final report and GDS (flow/eco.tcl, flow/eco_route.tcl; run `r7e`) |
| `make eco-fix ECO_FROM=RUN VARIANT=NEW` | the grid built again from flow/pdn.tcl, the notch strip kept out of routing on M2 to M7 (windows at the notch ports) and its nets routed again, slew repair on the source run's SPEF, the clock edits of run `r7y`, then `make eco-route TDF_ECO_KEEP_WIRES=1`, which routes only the changed nets, the scan-enable nets and the nets with a non-default rule, with fresh global routes clipped to the outside of the notch (flow/eco_fix.tcl, flow/eco_route.tcl; runs/18_r7y_eco.rst); while the router's report lists markers, up to two more sessions route the nets that it names again (`make eco-clean`) |
| `make eco-close ECO_FROM=RUN VARIANT=NEW` | the closing repair of a run from the sources in one session: port buffers, clock edits measured on the run's own tree (leaves split where a clock pin's slew passes 58 ps at SS, scan chain ends outside the port window handed to a register near the mean; flow/eco_clock.tcl), slew, setup, hold and Vt swaps on the run's SPEF, then the same kept-wire routing (flow/eco_close.tcl) |
| `make eco-clean VARIANT=RUN` | on an ECO run's routed database, while the router's report lists markers, up to two sessions route the nets that it names again (flow/eco_clean.tcl), each run again with the net of a pin that stops it with DRT-1231, then the final report and GDS; on `r11`'s repair its first attempt stopped with DRT-1231 and its second was stopped in its second pass, so no round has yet ended |
| `make check-misses` | the bench cases that fail on the design (tb/README.rst, section 10); fails until they pass |
| `make check-runs` | the bench's runs `services`, `sweep` and `reads`, which the sign-off's limit of twelve bench runs leaves out; in CI, about 3 minutes |
| `make check-reads-64` | the bench's `+test=reads` on the design built with 64 reads in flight (tb/README.rst, section 12), about 3 minutes |
| `make throughput-waits` | the wait counts of the context pipe, chainers, link banks and read tracker on the workload and on short-pick bursts |
| `make cells` | synthesized cells per unit |
| `make timing` | setup and hold at SS on the placed database |
| `make model` | the reference model's self-test and both Murphi models (outside CI, about 4 minutes) |
| `make views` | regenerates the `fakeram7_256x128` views and the `fakeram7_256x32` Liberty views |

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
