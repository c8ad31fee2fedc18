.. ----------------------------------------------------------------------------
.. 11_register_names.rst : register names kept through synthesis
.. ----------------------------------------------------------------------------

=============================================
Run 11: register names kept through synthesis
=============================================

1 Runs n0 and n1
================

Sign-off's ``rtl`` check proves the final netlist against the RTL register by
register, comparing registers of the same name in both designs. On the
global-route netlist of run ``r3`` it failed 336 of 25,407 registers (review
O12). Runs ``n0`` and ``n1`` synthesized the RTL of commit ``8e7f372``, with
the flow of that commit and with the hook of commit ``65eaf33`` (whose
comments were reworded after the run). The netlist of ``n0`` is that of
``r3``'s synthesis, apart from source paths. Each run's
synthesized database was copied as its ``6_final.odb``, so the check compares
the synthesized netlist, without scan, with the RTL::

    make synth VARIANT=n0 THREADS=2
    signoff run signoff/tdf.toml -D variant=n0 --only rtl,equiv -j 2 --out build/signoff/n0
    signoff run signoff/tdf.toml -D variant=n0 --only size -j 1 --out build/signoff/n0-size

and the same for ``n1``, which also ran ``make floorplan VARIANT=n1
THREADS=2``.

2 Cause
=======

Run ``n0`` failed 335 registers: 244 without a partner and 91 whose next
state differs. Another 39 were undecided, and 15 names stood in one design
only. The failures come from four places where synthesis gave a flop a
name that no longer meant the same RTL bit, or removed the flop.

- The read tracker's tables ``entry_beats``, ``entry_next`` and
  ``entry_remaining`` (32 words each) were inferred as memories, and the
  memory passes widened them to two words of 48, 96 and 64 bits. The flop
  that holds bit 0 of entry 1 was named ``entry_beats[0][3]``. Entry 0 paired
  correctly, entry 1 paired with the wrong flops (13 registers differ), and
  13 netlist names had no RTL partner. The registers that are loaded from the
  tables were then left without a proven partner: 243 in the read tracker
  (``flags_queue``, ``flags_entry``, ``entry_head``, ``steer``,
  ``retire_index``, ``m_axi_rready`` and others).
- The context pipe's event FIFO ``event_slots`` was inferred as a memory. Its
  three write flags are always written as 1, and the memory passes dropped
  those columns and renumbered the 17 that were left, so bits 5 to 16 of
  every word paired with the wrong RTL bits (48 differ), and so did the fetch
  scheduler's copy ``event_held`` (12).
- The bridge's ``drain_state`` was recoded one-hot. The bit of the ASK state
  equals ``drain_request`` and was merged with it, and the bit of the SETTLE
  state took the name ``drain_state[0]``. That bit, ``drain_request`` and the
  16 bits of ``drain_time`` differ.
- Every response code of the register ring has bit 3 set, so
  ``main_command[3]`` is loaded only with 1. It has no reset, and synthesis
  replaced it with a constant. ``ring_out_data[15]`` has no partner.

3 Fix
=====

A synthesis hook, ``flow/synth_names.tcl``, runs at the end of the flow's
canonicalize step (``SYNTH_CANONICALIZE_TCL``), before the synthesis script.
It maps every register array to flops with ``memory_collect`` and
``memory_map``, so that each flop keeps the name of its word and bit, and a
constant column is removed flop by flop without renumbering the rest. It
also sets ``fsm_encoding`` to ``none`` on every register output, so that no
state machine is recoded. The RTL is not changed. The design holds no
inferred RAM, since the SRAMs are macros behind wrappers.

The check on ``n1`` reports::

    OPEN  rtl          5 of 6 items passed, 500 s
            fail registers: 4 of 25409 registers' next states differ from the RTL:
            u_fetch_scheduler.event_held[5], u_fetch_scheduler.event_held[7],
            u_fetch_scheduler.event_held[9], u_register_ring.ring_out_data[15]
            note: 13 registers of the RTL have no partner: u_context_pipe.event_slots[3][9], ...

The figures of both runs are given in the following table. Cells and
registers are sign-off's ``size`` figures on the synthesized netlist, and the
area is Yosys's.

.. list-table:: Synthesis and the rtl check before and after the hook
   :header-rows: 1

   * - Figure
     - n0
     - n1
   * - rtl: registers that fail
     - 335 of 25,407
     - 4 of 25,409
   * - without a partner
     - 244
     - 4
   * - next state differs
     - 91
     - 0
   * - undecided (points.txt)
     - 39
     - 80
   * - names in one design only
     - 15
     - 13 (RTL)
   * - equiv
     - pass
     - pass
   * - synth_cells
     - 127,102
     - 127,766
   * - logic_cells (buffers and ties aside)
     - 115,523
     - 116,261
   * - registers
     - 25,379
     - 25,371
   * - cell area (um2)
     - 46,289
     - 46,287

Yosys counts 127,126 and 127,790 cells. By unit, the fetch scheduler grew
most (26,275 to 27,067 cells, ``make cells``). It holds four of the six state
machines that Yosys recoded one-hot before. The read tracker fell from 12,889
to 12,655.

The floorplan of ``n1`` ran with no error: 25,334 flops were swapped for scan
flops, utilization is 47.8% as for ``r3``, and ``scripts/check_floorplan.tcl``
on ``2_floorplan.odb`` reports no failure.

4 What is left
==============

The four failures and 13 unpaired RTL registers are flops that are only ever
loaded with 1 and have no reset: the three write flags in each of the four
words of ``event_slots``, and ``main_command[3]``. Synthesis removes them as
constants, so the netlist has a 1 where the RTL has a register that holds any
value until its first write. The hook does not keep them, since such a flop
serves no function. Removing the write flags from ``queue_event_t`` and
holding the three low bits of ``main_command`` in the RTL would clear them.

Registers that are paired but not proved rose from 39 to 80. The 48 new
ones are 38 bits of ``flags_queue`` and 10 of ``steer``, which are loaded
with a block chosen through the 32-way lookup of the entry tables, and 7 of
``n0``'s undecided registers were proved. The check counts undecided
registers as not failing, and its notes do not mention them.

The setup figures were read on the synthesized databases with no wire
parasitics (``scripts/report_timing.tcl`` without its parasitics estimate),
at SS with ideal clocks. Run ``r3``'s synthesized database stands for
``n0``, whose netlist is the same. The worst path of the core clock is the
same in both, from the ``m_axi_rvalid`` input (615 ps input delay) to the
register of ``m_axi_rready``, which also had the worst slack of ``r3`` after
the tree. It is 50 ps slower in ``n1``:

=================================== ========= =========
Core clock, no wires                r3        n1
=================================== ========= =========
Worst setup slack (ps)              +186.5    +136.3
Endpoints below 250 ps              123       187
Endpoints below 300 ps              592       584
Endpoints below 400 ps              2,764     2,175
=================================== ========= =========

``n1`` was not placed, so the effect on placed timing is not known. The
``rtl`` figure of a final netlist needs a flow run from this synthesis.
