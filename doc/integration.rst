.. ----------------------------------------------------------------------------
.. integration.rst : notes for placing tdf in the chip
.. ----------------------------------------------------------------------------

==============================
Assabet-TDF Integration Notes
==============================

1 Design
========

``tdf`` is a flat, hardened block with an L-shaped outline. The transmit
scheduler sits in the notch, the DMA fabric reaches the south edge, and the
two per-port transmit DMA engines take descriptors from the west edge. The
ports and registers are specified in the Assabet-TDF Interface Specification
and the organisation of the block in the Assabet-TDF Specification.

2 Clocks and resets
===================

The block needs the clocks below.

========== ============ ============ ==========================================
Clock      Functional   Scan shift   Source
========== ============ ============ ==========================================
clk        1.12 ns      10 ns        core clock shared with the scheduler and
                                     the DMA engines
ring_clk   4.0 ns       10 ns        register ring clock, asynchronous to clk
========== ============ ============ ==========================================

The port budgets count from the mean clock arrival at the port registers, so
the top-level tree must deliver ``clk`` to the block pin with the same
insertion as at the neighbours' port registers. Both resets may be asserted
asynchronously and are synchronized inside. Each must be held low for at
least four cycles of its own clock while that clock runs.

A core reset alone affects the neighbours as follows.

- The lanes can stop in the middle of a packet. The transmit DMA engines
  must be reset with ``rst_n`` or must discard a packet that ends without an
  end-of-packet descriptor.
- An AR that had not been accepted is withdrawn, which AXI does not allow in
  normal operation. The fabric must be reset with ``rst_n`` or must tolerate
  it.
- Every queue comes back disabled with no work. The scheduler must drop its
  own queue state when ``rst_n`` is asserted, since the block sends no status
  events for the reset itself.
- A register ring request that meets the reset is answered with status RESET.

A ring reset alone does not touch the core, the lanes or the AXI port. It
resets the drain time to its default. The ring master upstream should keep
``ring_in_valid`` low for four ``ring_clk`` cycles after the reset, because
packets that are already arriving when it ends may be dropped.

3 Read latency and drain time
=============================

After a core reset, the block cannot tell a late response to a read issued
before the reset from a response to a new read with the same ID. It holds AR
idle for ``DRAIN_TIME`` cycles and drops beats whose ID has no read in flight,
but that protects it only if every old response has arrived within the drain
time. The chip must therefore meet one of two rules:

- ``DRAIN_TIME`` is longer than the fabric's longest read latency, which is
  its completion timeout, or
- the fabric is reset together with the block by ``rst_n``.

The default of 2,048 cycles is 2.29 us. A fabric with a longer completion
timeout needs a larger value, written through the register ring before the
core reset is asserted, and the ring must not be reset between that write
and the core reset.

The fabric's read latency also bounds the throughput. With 32 reads in flight
the block covers a round trip of 256 cycles (Interface Specification,
section 16). A read that the fabric holds back far longer keeps every later
read of its queue in the tracker, and a few such queues stop all fetches until
the held reads return (Assabet-TDF Specification, section 11).

4 Pins and abutment
===================

The pin placement that the top level abuts is listed below. S is the side of
the bounding square, about 326 um before synthesis and fixed from the
measured area at RTL freeze.

============= =============================== ============================ ======
Edge          Signals                         Position                     Layers
============= =============================== ============================ ======
south         ``m_axi_*``                     x = 0.35S to 0.6S            M5
south         ``db_*``, ``ring_*``, clocks,   west of the AXI pins         M5
              resets, ``test_mode``,
              ``scan_*``
west          ``lane0_*``, ``lane1_*``        centered on y = S/2,         M4, M6
                                              lane 0 below lane 1
notch, west   ``pick_*``                      within 20 um of the inner    M4, M6
                                              corner
notch, south  ``qstat_*``                     within 20 um of the inner    M5
                                              corner
============= =============================== ============================ ======

Signals route on M1 to M7 inside the block. M8 and M9 carry the power grid,
and the block supply pins are on M9. The top-level grid must connect on M9.
Inputs are characterized with a ``BUFx2_ASAP7_75t_R`` driver and outputs with
a 4 fF load, so a neighbour whose port register is farther away needs a
repeater at the boundary.

5 Timing at the boundary
========================

Every port is registered at the edge inside the block. The budget column of
the port table in the Interface Specification, section 3, gives the external
delay that a neighbour may use on each port, and the block is signed off
against it. A neighbour that uses more than its share breaks the block's
timing, so the split is part of the chip's timing budget.

The static IR-drop limit of 3% per rail is the block's own share. The chip
grid must keep its own drop within what remains of the chip-level limit,
because the two add.

6 Scheduler duties
==================

The scheduler in the notch is the block's closest partner. It must do the
following.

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

7 Hand-off views
================

The Makefile builds the views below from a clean checkout.

============== =============================================================
View           Content
============== =============================================================
GDS            routed block, with the SRAM macros as abstract cells
LEF            outline, pins and blockages for abutment
Liberty        timing model of the block at the sign-off corners
Netlist        scan-inserted, post-route Verilog
SPEF           extracted parasitics of the routed block
SDC            constraints for ``func`` and ``shift``
============== =============================================================

The SRAM macros are abstracts. ``fakeram7_256x128`` is generated by the
project and ``fakeram7_256x32`` comes from the kit, so every figure that
rests on their timing or power is an estimate. The chip needs both macros'
LEF and Liberty views alongside the block's own.

8 Scan
======

The block has 16 scan chains. Chains 0 to 14 are clocked by ``clk`` and chain
15 by ``ring_clk``. Scan shift runs at 100 MHz on both clocks with
``scan_en`` and ``test_mode`` at 1, which disables the SRAMs and holds both
resets inactive. ``scan_en`` and ``test_mode`` are static in ``func`` and
must be tied to 0 there.
