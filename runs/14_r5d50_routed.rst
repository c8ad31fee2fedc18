.. ----------------------------------------------------------------------------
.. 14_r5d50_routed.rst : run r5d50, the current RTL routed at density 0.50
.. ----------------------------------------------------------------------------

==============================================
Run 14: the current RTL routed at density 0.50
==============================================

1 Run r5d50
===========

Flow run ``r5d50`` is the netlist of ``r5`` (RTL ``62c30b7``, flow
``142e625``) placed at a density of 0.50, which is the flow's setting again
since commit ``9458a7e`` (runs/13_r5_current_rtl.rst, section 3). Its
placement was made in the earlier session; the tree and everything after it
ran in this one, at the thread counts given::

    make orfs-do-floorplan orfs-do-place VARIANT=r5d50 THREADS=4 PLACE_DENSITY=0.50
    make orfs-do-cts                     VARIANT=r5d50 THREADS=8
    make orfs-do-5_1_grt                 VARIANT=r5d50 THREADS=8
    make orfs-do-5_2_route               VARIANT=r5d50 THREADS=12
    make orfs-do-5_3_fillcell orfs-do-5_route orfs-do-5_route.sdc VARIANT=r5d50 THREADS=8
    make orfs-do-finish orfs-do-gds      VARIANT=r5d50 THREADS=8

.. list-table:: Stages of run r5d50
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - Placement
     - 25 min, 4 threads
     - setup at SS -58.0 ps, TNS -2.38 ns, hold +9.3 ps (``make timing``)
   * - Tree, repeaters, balancing, setup and hold repair
     - 23 min
     - 86 repeaters on 58 clock nets (582 on 339 in ``r5``); gated groups
       from -18.9 to +39.2 ps and RAMs from -46.9 to -23.7 ps of the free
       registers (324 ps); setup +0.53 ps, hold +10.0 ps with 689 hold
       buffers
   * - Global route and repair
     - 36 min
     - no overflow after 10 extra iterations, 22.2% used; 1,061 setup
       endpoints repaired to +0.17 ps, 647 hold endpoints to +10.0 ps (54
       hold buffers, 21 min)
