ECO 2: turn slip on the rounding revision
=========================================

The first version of the flag set it only for a marker off the 432-cycle
grid, so markers 864 or 1,296 cycles apart, a missing marker, did not set
it. The specification asks for a flag set by a marker that comes other
than 432 cycles after the previous one, so the rule was changed before
release: a marker sets the flag when a marker was seen since the core reset
and the previous one was not exactly 432 cycles before. The three flops are
``u_turn.marker_seen``, ``u_turn.wrapped`` (the count gave a word slot 0 by
itself since the last marker) and ``u_regs.slip_flag``. The bench and the
model count the cycles between markers, a rule written apart from the RTL.

The change script copies the three flops' cones from the patched synthesis
and ORs the flag into the read data of status bit 9 with three cells, where
copying the whole new input cone of that read bit would have added 126 cells
and removed 131. The flops take clock leaves with room near their logic (at
most 8 loads) and go into three of the shortest chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - Cells added, moved, removed
     - 81, 0, 0
     - 27, 0, 0 (3 flops, 24 gates)
   * - Nets routed again
     - 279
     - 65
   * - Setup slack, sign-off (ns)
     - +0.089
     - +0.089
   * - Hold slack, sign-off (ns)
     - +0.084
     - +0.084
   * - Scan chains
     - 591 (eight)
     - 592 (three), 591 (five)

The routed netlist is proved equal to the patched RTL, the scan shift
passes, all eight bench runs pass on the patched bench (the new run
``test=slip`` among them), and sign-off's lock, design, bench, frozen,
equivalence, slack, electrical and routing checks pass.
