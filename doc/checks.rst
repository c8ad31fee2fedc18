.. ----------------------------------------------------------------------------
.. checks.rst : the block's own checks beyond sign-off
.. ----------------------------------------------------------------------------

======================
Assabet-TDF Own Checks
======================

1 Design
========

Six checks cover targets that the sign-off command does not measure. Each
is a make target from ``checks.mk``, prints one PASS or FAIL line per rule and
exits with status 1 on any FAIL, or when a tool, input file or verdict line is
missing. Each of them but ``check-misses`` has a twin target ending in ``-bad``
that runs it on a committed fault and passes only when the check fails on
that fault. Scratch files go to ``build/checks``.

The targets are listed below with their inputs and run times on this
machine with two threads.

======================== ====================================== ===========
Target                   Input                                  Run time
======================== ====================================== ===========
``check-scan``           gate netlist (``NETLIST``)             6 min
``check-reset-x``        RTL files of the Makefile              15 s
``check-pool-latency``   ``rtl/pool_store.sv``                  20 s
``check-vt``             database or DEF (``DATABASE``)         6 s
``check-misses``         RTL and bench files of ``design.json`` 4 min
``check-review``         ``tests/review_tb.sv`` with the RTL     2 min
======================== ====================================== ===========

``check-misses`` has no ``-bad`` twin: it runs the bench cases that fail on
the design (``+test=misses``, tb/README.rst section 10) and fails until every
one of them passes, so its failing state is the one seen today.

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
``pool_store`` with Verilator. The testbench writes eight known rows into all
16 banks and then acts as both chainers. A lane presents its oldest pending
read and the next one, and removes whichever ``request_taken`` accepts. A
read's slot is the cycle at which it would stand first at P0 in an unstalled
stream, and its latency is the cycle of ``out_valid`` minus its slot. Every
output must carry the word and tag of the next read in lane order.

The RAM models in ``tests/models`` drive ``rd_out`` with the stored word only
in the cycle after a read, and with unknown values otherwise. The reset run
uses them as well, together with a behavioural ``ICGx1``. Verilator replaces unknown values with
random ones, so a stage that captures the RAM in the wrong cycle returns a
wrong word.

The four tests are listed below with the latency that each expects.

=========== ========================================================= =======
Test        Reads                                                     Latency
=========== ========================================================= =======
alone       one lane, one read at a time, every bank                  5
pairs       both lanes in one cycle on different banks, every bank    5
streams     both lanes back to back over all 16 banks                 5
conflict    both lanes on one bank, each with a second read in        5 and 6
            another group, every bank at both priority phases
=========== ========================================================= =======

In the conflict test the lane holding the priority keeps 5 cycles. The other
lane reads its second descriptor first, its first one a cycle later, and P5
puts them back in order. That lane then runs one cycle behind until it has
an idle cycle, so its reads take 6 cycles from their slots. The testbench
holds a lane to 5 cycles plus the number of cycles in which its due read was
refused since its last idle cycle.

``check-pool-latency-bad`` bypasses the P2 gather register of group 3 in a
copy of ``rtl/pool_store.sv``. The control pipeline is shared by all groups,
so the lane output still comes after 5 cycles but carries the word that the
RAM held a cycle too early. The first lines seen are below.

.. code-block:: text

   FAIL pool_latency/alone: lane 0 bank 12 row 153, wrong descriptor or order (tag 12, read 12)
   FAIL pool_latency/alone: lane 0 bank 13 row 190, wrong descriptor or order (tag 13, read 13)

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
beyond the bench's limits, and a flags request that waits more than 32
cycles for its link bank. Each case also passes on a copy whose next-pointer
writes lag 24 cycles (``next_lag24``), where the walk hold must act.
``check-review-bad`` builds six copies of the design in the build folder,
each breaking one of those rules, and requires each to fail its check (about
six minutes at two threads). tb/README.rst, section 11, lists the cases.
