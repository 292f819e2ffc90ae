Runs G1 to G3: the late changes on the base with spares
=======================================================

Runs G1 and G2 are revisions 1 and 2 rebuilt on run G by their change
scripts, unchanged. Run G3 is revision 3, the slip freeze, made from
run G2's spare cells in metal only. All three were signed off whole, with
SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - G
     - G1
     - G2
     - G3
   * - Cells added, moved, removed
     -
     - 130, 0, 0
     - 27, 0, 0
     - 0, 0, 0
   * - Nets routed again
     -
     - 306
     - 66
     - 10
   * - Placed cells, fill aside
     - 39,029
     - 39,159
     - 39,186
     - 39,186
   * - Setup slack, slow (ns)
     - +1.312
     - +1.033
     - +1.033
     - +1.033
   * - Hold slack, worst (ns)
     - +0.090
     - +0.091
     - +0.090
     - +0.090
   * - Core skew, slow (ps)
     - 133
     - 131
     - 131
     - 131
   * - Core skew, fast (ps)
     - 67
     - 67
     - 67
     - 67
   * - SRAM clocks early, slow (ns)
     - 1.105 to 1.182
     - 1.106 to 1.184
     - 1.105 to 1.183
     - 1.105 to 1.183
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks

Revision 1 costs 0.28 ns of setup slack on run G, against 0.19 ns on run F,
and leaves 1.03 ns. The revisions read 2 ps less core skew than the base,
so the pending row on the revisions' skew, open since run F2 at 130 against
128 ps, is closed and removed. The spares are not the cause: the spare
flops sit on no clock leaf. On run G the new flops of revision 2 went on
leaves with five sinks each, clocked 2.362 to 2.386 ns in the netlist
script's count, inside the base's spread.

Revision 3 took a NOR, an inverter and an or-and-invert of cluster c10 and
routed 10 nets. Sign-off's frozen check compared it with run G2 and passed
all five items (base layers with the fill, placement, clock tree, pins and
outline), and its goals of 0 cells added and 0 moved passed. Both the
sign-off's equivalence check and the project's own proof found the netlist
equal to the patched RTL. The paths through the spares keep +4.46 ns of
setup slack at the slow corner and +0.63 ns of hold slack at the fast
corner (the Late changes document, section Slip freeze).

The first whole sign-off of runs G2 and G3, before the routed antenna
repair of run G-c, failed only the antenna check (the base's net into
``u_ram4`` ``B_ADDR[3]``, record 12) and the record check.
