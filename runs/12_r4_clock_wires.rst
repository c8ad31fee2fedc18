.. ----------------------------------------------------------------------------
.. 12_r4_clock_wires.rst : run r4 to global routing, and the RAM clock wires
.. ----------------------------------------------------------------------------

==============================================
Run 12: the spaced RAMs to global routing
==============================================

1 Run r4
========

Flow run ``r4`` is the frozen RTL of commit ``fa03a1a`` with the flow of
commit ``b234368``: the RAMs stacked 0.48 um apart, supplies connected after
global routing and the router stopped after twelve passes. Its placement was
made in the previous session and is recorded in ``runs/README.rst``. The
tree and global routing ran from that placement at eight threads::

    make orfs-do-cts     VARIANT=r4 THREADS=8
    make orfs-do-5_1_grt VARIANT=r4 THREADS=8

.. list-table:: Stages of run r4
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Tree, balancing, setup and hold repair
     - 25.5 min
     - setup from -87.7 ps (466 endpoints) to +0.05 ps; 5,176 hold buffers,
       hold +10.0 ps
   * - Global route
     - 11 min
     - no overflow, 22.6% of the tracks, 1,764,610 um
   * - Slew repair on the global routes
     - 2 min
     - 80 buffers on 52 nets
   * - Setup and hold repair on the global routes
     - 125 min
     - setup from -101.4 ps (995 endpoints) to +0.09 ps; hold from 1,784
       endpoints to -3.4 ps on one RAM input, after 2,400 iterations

The figures are the flow's own logs. Clock balancing left the 159 clock-gate
groups from -25.5 to +27.6 ps of the free registers and the 24 RAMs from
-50.7 to -1.6 ps.

2 Hold at the RAM inputs
========================

The hold repair after global routing took two hours, against a few minutes
on run ``r3``, and nearly every endpoint that it worked on was a data input
of a pool RAM (``wd_in``). A scratch session read the tree database with both
corners, placement parasitics first and then the global routes' parasitics,
and timed the worst of them::

    u_pool_store/g_bank[12].u_bank/u_macro/wd_in[70], hold
                                           placement   global route (M4-M7 clocks)
    clkbuf_ram_..._g_bank_12_... at SS     158.3 ps    308.7 ps
    clkbuf_ram_..._g_bank_12_... at FF     123.1 ps    254.0 ps
    hold slack at FF                       +15.9 ps    -136.3 ps
    whole design at FF                     no miss     847 endpoints, -136.3 ps

The RAMs' clock buffers sit beside their clock pins and are fed from the net
of the nearest ungated leaf buffer. For the pool banks 11 to 15 that is
``clknet_2_3_1_clk``, a tree net of 343 um with the banks 33 to 97 um from
its driver. The tree estimates clock wires on M5, and the global router's
route of that net is long enough and resistive enough to add 150 ps at SS
before the RAMs' clock pins. The RAMs' clocks then arrive late, and the data
that the fill unit launches into them misses hold.

Two remedies were timed in the same session:

.. list-table:: RAM clock wires at global routing
   :header-rows: 1

   * - Setting
     - RAM buffer arrival at SS (placement, global route)
     - Hold at global route
     - Setup at global route
   * - as in ``r4`` (clocks on M4 to M7)
     - 521.3, 678.0 ps
     - 847 endpoints, -136.3 ps
     - not read (-101.4 ps in the flow's log, after its slew repair)
   * - clocks on M5 to M7
     - 521.3, 581.4 ps
     - 899 endpoints, -71.0 ps
     - -96.4 ps
   * - repeaters on clock wires over 50 um
     - 587.5, 657.1 ps
     - 894 endpoints, -46.2 ps
     - -72.6 ps

The repeaters (``repair_clock_nets -max_wire_length 50``, 118 buffers on 81
nets when added after the tree) shrink the gap between the estimate and the
global routes on every long clock wire, and the balance and hold repair of
the tree then see most of it. ``flow/clock.tcl`` now adds them before the
balance. What gap remains is repaired after global routing, as before.

3 Decisions
===========

Detailed routing of ``r4`` was not started. On run ``r3`` it took 3 h 35 min
for fifteen passes at thirteen threads, and it could not have ended within
this session, so its database would have been lost. The flow was changed
instead and taken to global routing again (runs ``r5`` and ``r6``):

- repeaters on clock wires over 50 um (section 2);
- a placement density of 0.35 instead of 0.50. The cells take 19,822 um2 of
  the 66,172 um2 that the RAMs and the notch leave free in the core
  (``GPL-0018`` and ``GPL-0017`` of ``r4``'s global placement), so at 0.50
  they filled only about 60% of that room, which is the packing seen in
  ``r3``'s picture. At 0.35 they cover about 85%.

The global-route step itself was stopped as well: after the two hours of
hold repair, its incremental reroute of the repaired nets ran for 50 minutes
without ending, and its database was never written. Not run on ``r4``:
detailed routing, the final report, GDS and sign-off. Its tree database
stays in the build folder.
