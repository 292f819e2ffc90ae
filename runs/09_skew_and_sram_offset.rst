Run F: core skew and SRAM clock offset
======================================

Run D11 left the core tree at 151 ps of skew among registers at the slow
corner, against the plan's 150 ps, and the SRAM clock pins 1.147 to
1.265 ns ahead of the registers' mean, against the own check's window of
0.75 to 1.25 ns. Run F changes only the routed stage of the base.

Skew
----

Sign-off extracts the slow corner with 1.12 times the kit's capacitance,
while the flow evened the routed tree on the kit's nominal rules. The flow
now writes a copy of the rules at each corner's capacitance, and evens the
tree on the slow one. The flow's own count then matched sign-off's within
5 ps (per register 0 to 19 ps late, 3 ps standard deviation), but the
evening still stopped at 146 ps, where sign-off read 151. Its third round
was undone every time.

The arrivals on run D11's routes showed why. The registers span 2.155 to
2.306 ns, and the early tail is a few leaves whose parent nets arrive
early: gated branches of the multipliers and lanes (``clknet_leaf_0__00746_``,
``__00681_``, ``__00743_``) and a few leaves of the ungated tree. The inputs
of the leaves spread over 170 ps, and the leaf sizes hide most of it.

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Flow's count, slow, max RC (ps)
     - Sign-off skew, slow (ps)
     - Kept
   * - F-a
     - routed tree evened on the slow corner's maximum RC
     - 146
     - 151
     - yes
   * - F-b
     - leaves beyond 65 ps of the mean sized one step, in rounds
     - 146 to 182
     - not run
     - no
   * - F-c
     - a buffer of the leaf's own size in front of each leaf whose
       registers all come 55 ps or more ahead of the mean, placed beside
       it and routed
     - 123
     - 128
     - yes

F-b failed because a resized leaf changes its parent's load, so its
siblings moved further than the leaf itself: the early leaves that went one
size down made their parents faster, and whole groups of siblings came
20 ps earlier. F-c keeps the parent's load, since the new buffer has the
leaf's own input. Its first version measured 253 ps, because the new
buffers were not yet routed and the parents' wires still ended at the
leaves. The buffers are now placed beside their leaves with every other
cell locked and routed before the spread is read again. A round that does
not narrow the spread is undone. Run F adds 28 buffers.

SRAM clock offset
-----------------

After the evening, each SRAM clock pin more than 1.12 ns ahead of the
registers' mean at the slow corner, on the maximum RC, gets a ``buf_1`` in
front of it, and where that is not enough a ``dlygate4sd1``. All 17 pins
took a ``buf_1`` and 11 of them the delay cell. The flow read 1.023 to
1.118 ns after the trim.

Result
------

The whole sign-off run of run F (with ``--record``) passed every check::

   slack    setup/func/slow_1p08V_125C   0.677 ns, u_datapath.shift[2] to u_slice0...u_lane.state_r6[22]
   slack    hold/func/fast_1p32V_m40C    0.079 ns, u_slice1...state_r6[19] to u_bg.u_ram4.u_macro/B_DIN[11]
   clocks   port_skew/func/slow/core_clk 0.065 ns (at most 0.5), 0 of 355 port registers over
   ir       drop/VDD 0.150 %, drop/VSS 0.125 % (at most 3)
   drc      ran 862 KLayout rules, 0 markers
   lvs      compared 173374 instances, 39249 nets and 478 ports
   SIGNOFF PASS itt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own clock tree check, on sign-off's netlist and parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D11
     - Run F
   * - Core skew, slow / typical / fast (ps)
     - 151 / 109 / 83
     - 128 / 88 / 70
   * - SRAM clocks ahead of the registers, slow (ns)
     - 1.147 to 1.265
     - 0.969 to 1.079
   * - AXI minus core insertion, slow / fast (ps)
     - -7 / -5
     - -10 / -6
   * - Setup, functional, slow (ns)
     - +0.632
     - +0.677
   * - Hold, worst (ns)
     - +0.084 (fast, shift)
     - +0.079 (fast, functional, SRAM data input)
   * - Placed cells, fill aside
     - 38,255
     - 38,328

The worst hold path now ends at an SRAM data input, since the trim takes
part of the offset that covers the macros' input hold time. Setup and hold
are met at every SRAM pin at every corner and mode.

Both revisions were built again on run F (runs F1 and F2, record 10).
