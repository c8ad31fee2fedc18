=====================================================
19 The closing repair in one session (run r7c)
=====================================================

1 Why the run exists
====================

The best database so far came from the sources through three ECO runs
(``r7e`` hold and slew repair with a full routing, ``r7w`` Vt swaps, ``r7y``
grid, notch strip and clock edits with the wires kept), about five hours of
machine time beyond the flow. ``make signoff`` has to rebuild its result
from the sources in one go, so ``make eco-close`` (``flow/eco_close.tcl``)
makes the repairs of all three in one session on the flow's own final
database, and routes them with the untouched wires kept. The grid and the
notch strip need no repair there, since the floorplan now builds them.

Run ``r7c`` is that session on run ``r7``'s final database (``r7`` has the
old grid and no notch keep-out, so its routing would not be a candidate for
sign-off), at four threads, with 5 ps of setup and hold margin. It was run
on commit ``b5f3629``; its routing was not run.

2 The session
=============

From ``build/flow/logs/asap7/tdf/r7c/6_0_eco_close.log``, on ``r7``'s own
SPEF read for SS and FF:

.. list-table:: Run r7c's repair session
   :header-rows: 1

   * - Point
     - Setup (ps)
     - Hold (ps)
     - Endpoints below zero
   * - Before (``r7`` as routed)
     - -8.6
     - -8.8
     - 4 setup, 26 hold
   * - After the clock edits of ``r7y``
     - -8.6
     - -8.8
     - 4 setup, 32 hold
   * - After repair
     - +5.1
     - +5.0
     - none

No output port needed a buffer. ``repair_design`` put 24 buffers on 23
nets, setup repair resized 9 cells (7 of them to another Vt), and hold
repair found 190 endpoints below the 5 ps margin and inserted 162 hold
buffers, against 984 endpoints and 1,079 buffers at the 10 ps margin of
``r7e``'s repair. No Vt swap was needed after it. 281 cells were added or
resized and legalized with every other cell locked (34.8 um at most), and
561 nets were left to route.

The session still lists 10 pins over the 320 ps slew limit after
``repair_design``, the worst 356.6 ps at ``u_pool_store/_19125_/A``, all on
nets that the repair had just split with a new buffer (``wire36873``,
``load_slew36872``, ``wire36869``). Their driver's net keeps the parasitics
of the source run's SPEF, read before the split, so the timer sees the old
load; whether they pass is known only after routing and extraction. The
same holds for the three leaf nets that the clock edits split.

3 Not run
=========

The routing of ``r7c`` was not run: the session's detailed-routing slot went
to run ``r7z``. The release's ``make signoff`` runs this stage on a flow run
that has the new grid, the notch keep-out and the guides clipped to the
outside of the notch.
