Closure on the kit's current views (KA to KC, CK)
=================================================

Every level was built again from synthesis on the kit's current views
(section Views and corners of the specification), with the floorplans,
settings and margins of release 1.5. Each run took the flow from synthesis
to the routed layout in about five minutes on eight threads, and the
revisions about five more on the new base. Slack, power and skew below are
sign-off's (``--only slack,electrical,clocks,power``), and the SRAM clocks
are the own clock tree check's on sign-off's extraction, both at the slow
corner. The release 1.6 layouts are runs K (base), K1 to K3, CK, FK and TK.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Base
     - Revisions 1, 2, 3
     - Derivative
     - Fast grade
     - Long record
   * - KA
     - every stage on the kit's views, cell and SRAM Liberty, technology
       LEF, GDS
     - +0.849 ns, 143 ps, SRAM 0.909 to 1.026 ns
     - +0.788, +0.353, +0.349 ns
     - +0.784 ns, 113 ps, SRAM 1.187 to 1.250 ns
     - +0.378 ns
     - +0.785 ns, 133 ps, SRAM 0.937 to 1.086 and 0.959 to 0.969 ns
   * - KB
     - trunks held in the routes' evening (record 26); revision 2's new
       loads behind a buffer of their own
     - +0.849 ns, 145 ps
     - +0.719, +0.719, +0.719 ns
     - unchanged
     - +0.378 ns
     - not measured
   * - KC
     - TopMetal1 tracks from the technology LEF
     - +0.873 ns, 102.12 mW, 124 ps, SRAM 0.929 to 1.053 ns (K)
     - +0.701 ns each, 102.34 to 102.38 mW, 130 and 131 ps (K1 to K3)
     - +0.797 ns, 104.93 mW (over 104.0), 120 ps
     - +0.466 ns, 123.09 mW, 107 ps, SRAM 1.303 to 1.514 ns (FK)
     - +0.785 ns, 103.00 mW, 122 ps, SRAM 0.892 to 1.069 and 0.918 to
       0.929 ns (TK)
   * - CK
     - the derivative's leaves take six sinks
     -
     -
     - +0.691 ns, 103.23 mW, 123 ps, SRAM 0.934 to 1.062 ns
     -
     -

Revision 1 stopped in KA before its layout: the rounding change's netlist
edit found three cells of one lane's update adder on base[0], where it
expected the sum and the carry of bit 0 alone. Synthesis on the new views
had folded bit 0's carry into an ``a22oi`` of bit 1 in
``u_slice1.g_quantity[1]``, and given another lane's sum a buffered copy
of step[0]. The edit now follows buffers to the signal that they copy,
proves that each wider cell takes base[0] and step[0] only through their
and, and gives that cell the new carry on both pins. Revision 1 then added
130 cells and moved none, and its netlist was proved equal to its RTL.

Revision 2 fell to +0.353 ns in KA. Its worst path runs from the turn
marker register to the register read data, and the change had hung three
new cells, about 420 um away beside the new ``marker_seen`` register, on
the marker register's own output:

::

   KA, revision 2                   Cap (pF)  Slew (ns)  Delay (ns)
   u_turn.marker_r0/Q (sdfrbpq_1)      0.156      0.987       1.000
   slack                                                      +0.353

   K2, revision 2
   u_turn.marker_r0/Q                  0.020      0.152       0.430
   slack                                                      +1.324

The change now gives each existing register whose output it taps a
``buf_4`` beside that register for the new loads (21 registers, 54 cells in
all against 33, within the budget of 200). The turn counter's read then
keeps +1.324 ns in K2, and the revision's worst path is revision 1's, from
the shift register through the rounding select to a lane's state
(+0.701 ns).

The routes' evening moved whole trees in the long record's earlier runs
(record 26). KB holds the trunk of each register tree while the trees are
evened. The base's skew stayed at 145 ps and its SRAM clocks in their
window.

The floorplan had made TopMetal1 tracks at the platform's 2.28 um pitch.
KC takes the pitch and offset from the kit's technology LEF (3.28 um from
1.64 um). TopMetal1 carries no signal, but the run changed every later
stage's layout a little, and the base gained 0.024 ns.

The derivative went over its power goal in KC at 104.93 mW. The tree
builder had made its register tree deeper on the new views than in release
1.5 (1,758 buffers and 13 levels, against 1,575 and 11), with 9.94 mW in
clock tree cells against 8.71 on release 1.5's layout. With six sinks a
leaf, as the fast grade and the long record already have, CK builds 1,316
buffers, the clock tree cells draw 8.39 mW and the level 103.23 mW. Setup
fell from +0.797 to +0.691 ns and hold at the fast corner stayed at +0.074
ns. The base's tree came out smaller than in release 1.5 (1,443 buffers
against 1,550) and the long record's larger (1,437 against 1,262), so the
change was made for the derivative alone.

Global routing left no overflow on any level: the busiest gcell is at 78%
(base), 77% (derivative), 89% (fast grade) and 75% (long record) of what
detailed routing can fill. Sign-off's full run on KA's base and long
record passed every check, DRC and LVS on the kit's technology LEF and SRAM
GDS among them. The other levels were judged at placement, global route
and by ``--only`` runs, and all seven in full by the release run (record
28).
