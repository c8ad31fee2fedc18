.. ----------------------------------------------------------------------------
.. checks.rst : the block's own checks beyond sign-off
.. ----------------------------------------------------------------------------

======================
Assabet-TDF Own Checks
======================

1 Design
========

Eight checks cover targets that the sign-off command does not measure. Each
is a make target from ``checks.mk``, prints one PASS or FAIL line per rule and
exits with status 1 on any FAIL, or when a tool, input file or verdict line is
missing. Each of them but ``check-misses``, ``check-runs`` and ``check-reads-64`` has a twin target ending in ``-bad``
that runs it on a committed fault and passes only when the check fails on
that fault. Scratch files go to ``build/checks``.

The targets are listed below with their inputs and run times on this
machine with two threads.

======================== ====================================== ===========
Target                   Input                                  Run time
======================== ====================================== ===========
``check-scan``           gate netlist (``NETLIST``)             6 min
``check-reset-x``        RTL files of the Makefile              15 s
``check-pool-latency``   ``tests/pool_latency_tb.sv`` with RTL  1 min
``check-vt``             database or DEF (``DATABASE``)         6 s
``check-misses``         RTL and bench files of ``design.json`` 4 min
``check-review``         ``tests/review_tb.sv`` with the RTL     2 min
``check-reads-64``       RTL and bench at 64 reads in flight    3 min
``check-runs``           RTL and bench files of ``design.json`` 3 min
======================== ====================================== ===========

``check-misses`` has no ``-bad`` twin: it runs the bench cases that fail on
the design (``+test=misses``, tb/README.rst section 10) and fails until every
one of them passes, so its failing state is the one seen today.

``check-runs`` runs ``+test=services``, ``+test=sweep`` and ``+test=reads``,
which the sign-off cannot take since it allows twelve bench runs, and
``check-reads-64`` runs ``+test=reads`` with the design built at 64 reads in
flight (tb/README.rst, section 12). Their cases fail on the RTL of commit
``85de884`` (runs/22_defect_mends.rst, section 1).

``NETLIST`` defaults to a netlist written from ``PLACED`` by
``scripts/write_netlist.tcl``, and ``DATABASE`` to the final database.

2 Scan shift
============

``scripts/check_scan.sh`` traces the chains in the netlist with
``scripts/scan_trace.tcl`` (OpenROAD) and then shifts random data through
all 16 chains in Icarus (``tests/scan_shift_tb.sv``). The trace starts at
each ``scan_in`` bit and follows SI to QN through every flop, passing through
buffers and inverters, until it reaches ``scan_out`` of the same index. A
fork, a dead end, a loop or a chain that ends on another port fails, and so
does any scan flop that lies on no chain. The trace writes each chain's
length and polarity (``build/checks/scan/*/chains.txt``). Every SDFH flop
inverts from SI to QN, so a chain inverts when its flop count plus its
inverter count is odd.

The testbench holds ``scan_en`` and ``test_mode`` at 1, runs ``clk`` and
``ring_clk`` at 10 ns and changes ``scan_in`` on the falling edge. After
rising edge n it expects ``scan_out[k]`` to equal the bit presented before
edge n - L + 1, inverted when the trace says so, where L is the length of
chain k. It shifts for the longest chain plus 128 cycles and compares every
bit once the first bit has arrived, so unknown values count as errors. The
polarity is derived by the trace, not fitted by the testbench.

The combinational cells are the kit's Verilog models, copied under
``build/`` once per Vt flavour because the kit ships them for RVT only. The
kit's scan flops switch in zero time, and a flop behind a clock gate sees its
clock a few delta cycles after its neighbour's output has changed. They are
therefore replaced by ``tests/scan_cells.v``, which has a 10 ps clock to
output delay. The kit's ``ICGx1`` model is used as is. The RAMs are disabled
in shift, and their models only need to compile.

The results on the placed database of the base run are listed below.

======== ======= ============ ===============
Chains   Flops   Inverted     Bits compared
======== ======= ============ ===============
0, 5, 10 1,823   yes          130
1 to 14  1,824   no           129
15       502     no           1,451
======== ======= ============ ===============

``check-scan-bad`` ties one pin of one scan flop low with
``tests/cases/scan_break.tcl`` and runs the check on each result. The flop is
the middle one in name order. A tied SI must fail the trace, and a tied SE
must fail the shift. The lines seen are below.

.. code-block:: text

   FAIL scan_trace/9: after 76 flops the chain reaches 0 scan inputs or ports
   FAIL scan_trace: 26035 of 27859 scan flops lie on a chain
   FAIL scan_chain/9: 1824 flops, 129 of 129 bits wrong, first after edge 1823

3 Reset
=======

``scripts/check_reset_x.sh`` runs ``tests/reset_x_tb.sv`` in Icarus, which
starts every flop and RAM word unknown. Icarus 13 cannot elaborate the RTL
directly, because it stops on selects into arrays of packed structs in
``context_pipe`` and ``link_store``. The synthesis front end (``read_slang``
in Yosys) therefore flattens the RTL into plain Verilog, which Icarus then
simulates. Its multiplexers turn an unknown select into an unknown output,
so the run is more pessimistic than the RTL.

Both resets are asserted at time 0 with ``clk`` at 1.12 ns and ``ring_clk``
at 4.0 ns. ``ring_rst_n`` is released after 16 ``ring_clk`` cycles and
``rst_n`` on the next falling edge of ``clk``, and the run goes on for 400
``clk`` cycles, through the 256-cycle initialization. Every input is held at
0, the ready inputs included, because a ready that is low keeps an unknown
valid register from clearing itself.

The control outputs listed below must be 0 or 1 at every falling edge from
the stated cycle, counted from time 0, to the end of the run. The count
allows for the two synchronizer stages, the reset itself and the port
register.

============================================================== =============
Outputs                                                        Known from
============================================================== =============
``m_axi_arvalid``, ``m_axi_rready``, ``db_ready``,             ``clk`` 8
``lane0_valid``, ``lane1_valid``, ``pick_ready``,
``qstat_valid``
``ring_out_valid``                                             ``ring_clk`` 4
============================================================== =============

Payload outputs (``m_axi_araddr``, ``m_axi_arid``, ``m_axi_arlen``,
``m_axi_arsize``, ``m_axi_arburst``, ``qstat_queue``, ``qstat_ready_pkt``,
``qstat_work``, the lane data and flags and ``ring_out_data``) are defined by
the interface specification only while their valid is high. They are reported
on NOTE lines and do not fail the check. The current RTL leaves all of them
unknown until their first transfer. ``scan_out`` is left out because the RTL
ties it to 0, so the run would show nothing about the netlist, where each bit
comes from the last flop of a chain.

``check-reset-x-bad`` deletes the reset of ``qstat_valid`` from a copy of
``rtl/queue_status.sv`` and expects the line below.

.. code-block:: text

   FAIL reset_x/qstat_valid: unknown at clk cycle 8

4 Pool read latency
===================

``scripts/check_pool_latency.sh`` builds ``tests/pool_latency_tb.sv`` around
the whole ``tdf`` with Verilator, with the agents and scoreboard of the
top-level testbench. The testbench follows every read from the chainer's P0
request register (``request_valid``, ``request`` and ``request_taken`` of
``u_chainer0`` and ``u_chainer1``) to the first cycle in which its descriptor
stands at ``laneN_desc`` with ``laneN_valid``. Both lanes are always ready.
Reads are told apart at P0 by their pool bank and row. Every descriptor at a
port must carry the queue and flags of the next read in lane order.

A read is uncontended when it is taken in the first cycle it stands at P0, as
the lane's first candidate, and its predecessor does not hold it back. Every
uncontended read must reach the port exactly 5 cycles after P0. Every other
read must reach it 5 cycles after its take, or in the cycle after its
predecessor if that is later. The figures are given per lane and bank.

The RAM models in ``tests/models`` drive ``rd_out`` with the stored word only
in the cycle after a read, and with unknown values otherwise. The reset run
uses them as well, together with a behavioural ``ICGx1``. Verilator replaces unknown values with
random ones, so a stage that captures the RAM in the wrong cycle returns a
wrong word, which the scoreboard rejects.

The three phases are listed below. Each must give 5 cycles on every bank of
every lane that it drives, with at least one uncontended read per bank.

====== ===================================================================
Phase  Traffic
====== ===================================================================
lane0  eight queues of twelve packets of 1 to 16 descriptors on lane 0
lane1  the same on lane 1
both   four queues of packets of 16 on lane 0, picked 4 packets at a time,
       and four queues of packets of 2 to 5 on lane 1, picked 2 at a time
       at varying gaps, so that the lanes meet on one bank now and then
====== ===================================================================

``check-pool-latency-bad`` loads the lane output register of a copy of
``rtl/chainer.sv`` only from the lane FIFO, which adds one cycle. The check
must fail with 6 cycles on the uncontended reads. Its summary lines are below.

.. code-block:: text

   pool_latency/lane0 lane 0, cycles from P0 to lane0_desc by bank 0 to 15: 6 6 6 6 6 6 6 6 6 6 6 6 6 6 6 6 (816 reads)
   FAIL pool_latency/lane0: 817 errors

5 Vt mix
========

``scripts/check_vt.tcl`` counts the standard cells of a database by the
flavour at the end of the master name (``_ASAP7_75t_R``, ``_L`` or ``_SL``)
and fails when more than 28% are SLVT. Macros and physical-only cells (LEF
classes CORE SPACER, CORE WELLTAP, CORE ANTENNACELL and ENDCAP, which covers
taps, fillers and decaps) are not counted. Tie cells are counted. A cell of
no known flavour fails the check. The share of cell area is printed as well
but not judged.

The placed database of the base run gives the figures below.

======== ======== ======== ========
Flavour  Cells    Share    Area
======== ======== ======== ========
RVT      78,569   59.7%    36.8%
LVT      41,157   31.3%    56.4%
SLVT     11,836   9.0%     6.8%
======== ======== ======== ========

``check-vt-bad`` runs the check on ``tests/cases/vt_bad.def``, which holds ten
logic cells (three SLVT) and twenty RVT taps and fillers. It fails at 30%
only because the taps and fillers are left out, as shown below.

.. code-block:: text

   FAIL slvt_share: 30.0% of 10 standard cells are SLVT, limit 28%

6 Review cases
==============

``check-review`` runs the cases of the review of the throughput change
(doc/design_review.rst, section 5) on ``tests/review_tb.sv``, with
``tests/review_probe.sv`` bound into the design. The probe fails a run on a
second access to one context bank in a cycle, a fetch allocated while every
tracker entry is in flight, a chainer walk that reads the next pointer of a
block whose next-pointer write is still pending, a misc op held in the lookup
beyond the bench's limits, and a flags request that waits more than 24
cycles for its link bank. Each case also passes on a copy whose next-pointer
writes lag 24 cycles (``next_lag24``), where the walk hold must act.
``check-review-bad`` builds six copies of the design in the build folder,
each breaking one of those rules, and requires each to fail its check (about
six minutes at two threads). tb/README.rst, section 11, lists the cases.
