.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing tdf in the chip
.. ----------------------------------------------------------------------------

==============================
Assabet-TDF Integration Notes
==============================

1 Design
========

``tdf`` is a flat, hardened block with an L-shaped outline: a square of side
S = 369.36 um without its northeast quarter. The transmit scheduler sits in
that quarter, the notch, because picks cross between the two every cycle. The
DMA fabric reaches the south edge, and the two per-port transmit DMA engines
take descriptors from the west edge. The ports and registers are specified in
the Assabet-TDF Interface Specification and the organisation of the block in
the Assabet-TDF Specification. This document gives what the chip must provide
and what it may rely on. Figures name the run that made them.

2 Clocks
========

The block has two clocks, asynchronous to each other, listed below. Both pins
are on the south edge.

========== ============ ========== ================================ ===========
Clock      Functional   Shift      Source                           Pin
========== ============ ========== ================================ ===========
clk        1.12 ns      10 ns      chip core clock, shared with the M5, x =
                                   scheduler and the DMA engines    103.84 um
ring_clk   4.0 ns       10 ns      register ring clock, from the    M5, x =
                                   ring master's domain             103.98 um
========== ============ ========== ================================ ===========

The block is timed with 35 ps of setup and 10 ps of hold uncertainty and,
as sign-off times it, with a ``BUFx2_ASAP7_75t_R`` driving each clock pin. Its tree is built
and balanced inside, so the chip delivers one edge to each clock pin.

Port budgets count from the clock at the block's reference register, the
register that the SDC picks as nearest the mean arrival. The chip must clock
the neighbours' port registers at that time, which is the arrival at the
block's clock pin plus the block's own latency behind it. That latency is in
``tdf_func_CORNER.clocks.tcl`` of the hand-off, late for setup and early for
hold. It is counted from the edge at the pin with the sign-off driver there,
whose slew lengthens the tree, and also from an ideal edge. The figures below
are those of flow run ``r7w``'s routed and extracted database at SS (``make
handoff-views``, ``tdf_func_slow.clocks.tcl``), which has the clock tree and
wires of ``r7e``.

=========== =========== =========== ============== ==============
Clock       BUFx2 early BUFx2 late  Ideal early    Ideal late
=========== =========== =========== ============== ==============
clk         480.6 ps    547.0 ps    476.1 ps       541.7 ps
ring_clk    156.4 ps    181.3 ps    152.2 ps       176.4 ps
=========== =========== =========== ============== ==============

The BUFx2 figures leave out the driver's own delay to the pin, which the
chip's timer adds itself. A chip that drives the pin harder sees up to 5.3 ps
less latency than the BUFx2 figures. The view's clock tree arcs
(``min_clock_tree_path`` and ``max_clock_tree_path``) are nominal, with an
ideal edge at the pin.

3 Resets
========

Each clock domain has its own active-low reset, asserted asynchronously and
synchronized inside by two flops (``u_core_reset_sync`` and
``u_ring_reset_sync``). Each is then used as a synchronous reset, and both are
held inactive while ``test_mode`` is 1. The timing of the reset pins is a
bound of 1.12 ns from the pin to the first synchronizer stage, with no hold
check, and the chip needs no more than that.

3.1 Core reset
--------------

``rst_n`` must be held low for at least four ``clk`` cycles with ``clk``
running. It clears the ``clk`` domain and then initializes the memories for
256 cycles. Every ready and valid output is low through the reset and the
initialization, and the ready outputs rise no later than 264 cycles after the
first rising edge of ``clk`` with ``rst_n`` high. A core reset alone affects
the neighbours as follows.

- The lanes can stop in the middle of a packet. The transmit DMA engines
  must be reset with ``rst_n`` or must discard a packet that ends without an
  end-of-packet descriptor.
- An AR that had not been accepted is withdrawn, which AXI does not allow in
  normal operation. The fabric must be reset with ``rst_n`` or must tolerate
  it.
- Every queue comes back disabled with no work. The scheduler must drop its
  own queue state when ``rst_n`` is asserted, since the block sends no status
  event for the reset itself.
- A register ring request that meets the reset is answered with status RESET.

After the reset ``m_axi_arvalid`` stays low for ``DRAIN_TIME`` cycles, held in
ring register 0x0003, because the block cannot tell a late response to a read
issued before the reset from a response to a new read with the same ID. It
drops beats whose ID has no read in flight, but that protects it only if every
old response has arrived within the drain time. The chip must therefore meet
one of two rules:

- ``DRAIN_TIME`` is longer than the fabric's longest read latency, which is
  its completion timeout, or
- the fabric is reset together with the block by ``rst_n``.

The reset value 0x0800 is 2,048 cycles, 2.29 us at 1.12 ns. The register is in
the ring domain and keeps its value through a core reset. A fabric with a
longer completion timeout needs a larger value, written through the register
ring before the core reset is asserted, and the ring must not be reset between
that write and the core reset.

3.2 Ring reset
--------------

``ring_rst_n`` must be held low for at least four ``ring_clk`` cycles with
``ring_clk`` running. It resets the ring node and its side of the bridge, and
``DRAIN_TIME`` returns to 0x0800. It does not touch the core, the lanes or the
AXI port. The ring master upstream should keep ``ring_in_valid`` low for four
``ring_clk`` cycles after the reset, because a packet that is already arriving
when it ends may be dropped.

4 Read latency
==============

The fabric's read latency bounds the throughput. With 32 reads in flight the
block covers a round trip of 256 cycles, and 512 cycles at 64 (Interface
Specification, section 16). A read that the fabric holds back far longer
keeps its own ID and that of the newest read of its queue. The queue keeps
its blocks up to the owned limit and sends nothing past the held read until
it returns. A fabric that is slow for every read of a queue, for instance
one whose ring lies in remote memory, holds an ID for each read of that
queue, up to 24 of the 32 IDs or 48 of 64. The other queues then go on with
the rest, which cover a round trip of 64 cycles at 32 reads in flight and 128
at 64. With held reads in several queues they go on as long as the held reads
belong to at most five queues at 32 reads in flight, or three at 64, and these
queues keep fewer than ``READS_IN_FLIGHT`` IDs in all (Interface
Specification, section 7.4). Two queues whose every read is slow can
therefore take every ID between them.

5 Pins and abutment
===================

The pins are placed by ``flow/pins.tcl`` as listed below. Coordinates are in
um from the block's lower-left corner and give the range of the pin centres
along the edge. They are taken from run ``r3``'s database, and the pin and
grid scripts have not changed since. Every signal pin is 0.4 um deep.

============ =============================================== ====== ==================
Edge         Signals                                         Layer  Position (um)
============ =============================================== ====== ==================
south        ``scan_*``, ``test_mode``, resets, clocks,      M5     x = 98.65 to 112.91
             ``ring_*``, ``db_*`` (100 pins)
south        AXI read requests (85 pins)                     M5     x = 115.07 to 127.16
south        AXI read data and response (523 pins)           M5     x = 129.32 to 204.49
west         ``lane0_*`` below ``lane1_*``, centred on S/2   M4     y = 157.45 to 211.79
             (284 pins)
notch south  ``pick_*`` (15 pins)                            M5     x = 186.78 to 188.80
notch west   ``qstat_*`` (14 pins)                           M4     y = 186.78 to 188.65
============ =============================================== ====== ==================

The south and west pins lie on the die edge. The notch pins lie inside the
block against the notch edge, at y = 184.28 to 184.68 um on the south side of
the notch and at x = 184.28 to 184.68 um on its west side. Pins are on M4 and
M5 only, within the specification's M4 to M6. The hand-off file
``tdf_pins.tcl`` holds every signal pin and the outline, and a floorplan
script sources it:

.. code-block:: tcl

   source tdf_pins.tcl
   foreach pin $tdf_pins {
       lassign $pin name direction layer edge x0 y0 x1 y1
       # for example, a scheduler pin facing a notch pin of tdf
   }

The edges are named ``south``, ``west``, ``notch_south`` (the notch's south
side, which faces north) and ``notch_west`` (its west side, which faces east).
``tdf_outline`` lists the outline's corners clockwise from the origin.

The LEF's ``SIZE`` is the bounding square, since the kit's technology LEF has
no overlap layer. Its obstructions cover the L on M1 to M8 and leave the
notch free on every layer. A placer that reads only ``SIZE`` takes the notch
as occupied, so the chip's floorplan script must restore the rows in the
notch or place the scheduler there as a block of its own. Inputs are timed
with a ``BUFx2_ASAP7_75t_R`` driver and outputs with a 4 fF load, so a
neighbour whose port register is farther away needs a repeater at the
boundary.

6 The notch neighbour
=====================

The scheduler in the notch is the block's closest partner. Its pick and
status pins face the block's within 4.2 um of the inner corner, where the
chainers sit. It must do the following.

- Accept status events on ``qstat_*`` and keep ``qstat_ready`` high. While it
  is low and the eight-event buffer is full, read completions and context
  operations stall.
- Treat ``qstat_work`` as the eligibility of a queue and use
  ``qstat_ready_pkt`` only to prefer queues among the eligible ones. A pick
  of a queue with work but no visible packet is how such a queue gets
  fetched, so queues whose low-water mark is 0 depend on it.
- Send at most one pick per cycle, each for 1 to 4 packets, and honour
  ``pick_ready``. It falls when either port's pick queue is full.
- Avoid picking one queue for both ports at the same time. The second pick
  waits for the first, and the picks behind it on its port wait too.
- Keep picks coming at an average of at least two descriptors each, which
  the stated throughput of two descriptors per cycle requires.

7 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, whose pins are the M9
straps of its grid. Signals route on M1 to M7 and the grid uses M8 and M9.
The straps are listed below, from run ``r3``'s LEF abstract.

====== ======= ============ ========================== =========================
Net    Straps  Width        Centres (um)               Extent (um)
====== ======= ============ ========================== =========================
VSS    38      0.8 um       x = 3.08 + 10 k            y = 1.04 to 368.32 over the
                                                       west leg, to 184.18 east
                                                       of it
VDD    38      0.8 um       x = 8.08 + 10 k            y = 1.07 to 368.29 over the
                                                       west leg, to 184.18 east
                                                       of it
====== ======= ============ ========================== =========================

The chip's grid must join these straps on M9. The block has nothing else on
M9, so the chip may also run its own M9 between them. The specification's limit of 3% static IR
drop per rail is the block's own share, measured with ideal supplies on its
M9 pins. Run ``r7e`` read 1.43% (10.0 mV) at 147.4 mW on the sustained workload
(sign-off, ``power`` and ``ir``), 105.6 mW of it in the RAMs at their estimated figures. The chip's own drop up
to those pins adds to the block's, so the chip grid must keep it within what
remains of the chip-level budget after the block's 3%.

8 Modes and scan
================

The modes and their case values are listed below. ``scan_en`` and
``test_mode`` are static in ``func`` and must be tied to 0 there.

====== ====================== ========== ============ ===============================
Mode   Clocks                 scan_en    test_mode    Effect
====== ====================== ========== ============ ===============================
func   1.12 ns and 4.0 ns     0          0            normal operation
shift  both 10 ns (100 MHz)   1          1            chains shift, SRAMs disabled,
                                                      both resets held inactive
====== ====================== ========== ============ ===============================

The block has 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``, with the
ports on the south edge. Every chain ends on an ordinary flop, never on a
synchronizer's first stage. The chains of run ``r3``'s global-route netlist,
as ``make check-scan`` traced and shifted them, are listed below. Each SDFH
flop inverts from SI to QN, so a chain with an odd count of flops and
inverters returns its data inverted.

=========== ========== ============== =========
Chains      Clock      Flops          Polarity
=========== ========== ============== =========
0           clk        1,655          inverted
1 to 14     clk        1,656 each     true
15          ring_clk   503            inverted
=========== ========== ============== =========

A full load takes 1,656 shift cycles, 16.6 us at 100 MHz. In ``shift`` the
scan ports have a budget of 2.0 ns and every other port its functional one.
In ``func`` the scan ports carry no data and keep the south-edge budget of
615 ps.

9 Timing at the boundary
========================

Every port is registered at the edge inside the block. The budget column of
the port table in the Interface Specification, section 3, gives the external
delay that a neighbour may use on each port, and sign-off holds the block
to it. A neighbour that uses more than its share breaks the block's
timing, so the split is part of the chip's timing budget.

The timing views serve the chip as follows.

- Each corner has two views: ``tdf_MODE_CORNER.lib`` for setup, read with
  ``read_liberty -max``, and ``tdf_MODE_CORNER_min.lib`` for hold, read with
  ``-min``. They differ only in their clock-to-output tables. The modes'
  views have different arcs and are read in sessions of their own.
- The setup and hold arcs of the inputs hold the block's 5% OCV already, and
  no derate touches them. The clock-to-output arcs are nominal, and the chip's
  own 5% cell derates must apply to the block instance as to any cell.
- The chip times a port against its budget by adding the late BUFx2
  reference arrival of section 2 to its input delays and taking it from its
  output delays for setup, and the early one for hold.
- Every arc counts from the edges at the pins, with a ``BUFx2_ASAP7_75t_R``
  driving each input pin as sign-off drives it. The chip's timer adds that
  driver's delay into the view's pin capacitance, and the input arcs allow
  for it. They also hold the driver's slew through the block's port nets,
  which a lumped pin load cannot show. A chip that drives an input with
  another cell must therefore leave a margin for the difference in slew, or
  time that input flat.
- The reset pins keep the model's nominal arcs and must be bounded by the
  chip's own ``set_max_delay``.

``scripts/report_views.tcl`` times each view so, alone in a top with the
block's SDC, and compares every port's worst slack with the session that
wrote the view. Section 10 gives the result.

10 Agreement with sign-off
==========================

An earlier version of the view script read +69.7 ps of setup at SS on run
``r1``, where sign-off read -124.6 ps on the same database. The script
extracted the parasitics but never read them back: OpenRCX keeps its result
to itself, so the session timed every net as a bare pin load, and
``write_timing_model`` characterized the block so. It also took its
figures with no driver on any input, and the model left out the 5% derates.
Run ``r3``'s global-route database shows the size of the first fault: at SS
it reads -0.3 ps with wires estimated from placement and the sign-off
drivers, and +105.3 ps with no parasitics and no drivers. The script now
reads its SPEF back, writes its figures with the sign-off drivers, and puts
OCV into the views (section 9).

The views of run ``r7e`` still took each input arc with an ideal edge at
the pin, while the chip adds its BUFx2 into the lumped pin capacitance. On
``pick_queue[8]``, whose 14.9 fF net runs to the notch, the chip's timer gives
that driver 52 ps where sign-off gives 63 ps into the net's resistance. The
ideal edge also left out the driver's slew at the port's hold buffer (136 ps
against 48 ps), which slows that buffer. The views were
therefore up to 31.9 ps optimistic for input setup at SS and up to 12.9 ps
pessimistic for input hold. The shift sessions missed every register behind
a clock gate, since OpenSTA drops the gate's only rising arc while its SE is
held at 1 (``scan_out[13]`` and ``scan_in[0]`` had no path), and differed
from sign-off by up to 13.8 ps. Commit ``655f401`` takes every arc from the
session with the sign-off drivers, takes the chip's driver delay from the
lumped delay calculator, and holds the clock gates' SE at 0 in the shift
sessions, which gives sign-off's arcs.

The views delivered are those of run ``r12c3``, the third round of the
closing repair of flow run ``r12`` on the current RTL. They were written by
``make handoff-views`` on its final database, with the view scripts as
commit ``29e3809`` left them, and each view session equals sign-off
(``signoff run signoff/tdf.toml -D variant=base_closed2_swapped``, one run
of every check) in every mode and corner, as below.

====== ======= ============== ==============
Mode   Corner  Setup (ps)     Hold (ps)
====== ======= ============== ==============
func   SS      +12.7          +25.5
func   TT      +125.6         +14.2
func   FF      +184.8         +8.3
shift  SS      +517.8         +25.5
shift  FF      +754.3         +8.3
====== ======= ============== ==============

Through the views the worst port slacks on ``r12c3`` compare with the view
sessions' as below. Each port is timed from an input to a register or from
a register to an output, with the resets left out, in every mode and
corner of the table above.

======= ====== ================== ==========================================
Ports   Check  View minus session Where
======= ====== ================== ==========================================
inputs  setup  -2.3 ps to 0       worst at SS on ``ring_in_valid`` and
                                  ``scan_in[15]``, the ports of ``ring_clk``
inputs  hold   -2.3 ps to +0.2 ps ``m_axi_rdata`` alone above zero, at +0.1
                                  and +0.2 ps; no hold figure lies below
                                  -2.3 ps
outputs setup  within 0.05 ps     every output
outputs hold   within 0.05 ps     every output
======= ====== ================== ==========================================

A negative difference is a view more pessimistic than its session, and so
than sign-off. The input arcs lean that way because the chip derates its
own clock driver late at the launch and early at the capture, a spread
that sign-off's figures already hold; how much of the 2.3 ps at the
``ring_clk`` ports that accounts for was not measured. The view's single
pin capacitance for the rise and fall loads moves input hold by a few
tenths of a picosecond either way, and ``m_axi_rdata`` hold reads up to
0.2 ps optimistic through the view, so a chip should keep 0.2 ps of hold
margin at those pins. No view is written in ``shift`` at TT, where
sign-off reads +668.4 ps of setup and +14.2 ps of hold on ``r12c3``.

11 Hand-off views
=================

``make handoff`` builds the views below from a clean checkout, after the flow
has finished. ``make handoff-views FINAL=PATH/6_final.odb`` writes them from an
existing final database and the ``6_final.gds`` beside it without rebuilding.
Each corner and mode is a session of its own, which reads only that corner's
libraries, so no view takes another corner's clock-to-output.

=============================== ==============================================
File                            Content
=============================== ==============================================
``tdf.gds``                     the flow's GDS, RAMs as empty cells
``tdf.lef``                     outline, pins, obstructions by layer, M9
                                supply pins
``tdf_func_CORNER.lib``,        setup and hold views at SS, TT and FF
``tdf_func_CORNER_min.lib``     (``slow``, ``typical``, ``fast``)
``tdf_shift_CORNER.lib``,       the same in ``shift``, at SS and FF
``tdf_shift_CORNER_min.lib``
``tdf_MODE_CORNER.clocks.tcl``  reference clock arrival behind each pin
``tdf_CORNER.spef``             extracted parasitics at each corner
``tdf.v``                       scan-inserted netlist, without fill and taps
``tdf_func.sdc``,               constraints of both modes as the SS sessions
``tdf_shift.sdc``               read them, with the sign-off drivers
``tdf_pins.tcl``                pin placement and outline for abutment
``fakeram7_256x128*``           the generated RAM's LEF and Liberty
``fakeram7_256x32_CORNER.lib``  the link RAM's generated Liberty at SS, TT
                                and FF
=============================== ==============================================

The RAMs exist only as abstracts. ``fakeram7_256x128`` is generated by the
project from the kit's fakeram figures, and ``fakeram7_256x32`` is the kit's
macro with Liberty views that the project writes from the same figures. Both
have views at SS, TT and FF. Every figure that rests on their timing or power
is therefore an estimate: all the timing in the views, the RAM share of the
power and the IR drop of section 7. The GDS holds both RAMs as empty cells, so
the chip's stream-out must merge their layouts before DRC and LVS can cover
them. The chip needs the kit's ``fakeram7_256x32`` LEF beside the files
above for flat timing with ``tdf.v`` and the SPEF.
