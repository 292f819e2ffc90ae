Run H: the base and revisions of release 1.2
============================================

Run H is the base built with every kept measure of record 15, and runs H1
to H3 are revisions 1 to 3 built on it by their change scripts. Its figures
here are sign-off's (``signoff run --only`` on the power, timing, routing,
placement, size, bench and drop checks, with ``--record``), and its release
run repeats them with every check.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - G
     - H
     - H1
     - H2
     - H3
   * - Power, workload, typical (mW)
     - 113.04
     - 101.21
     - 101.43
     - 101.46
     - 101.46
   * - Setup slack (ns)
     - +1.312
     - +0.837
     - +0.790
     - +0.673
     - +0.672
   * - Hold slack, worst (ns)
     - +0.090
     - +0.085
     - +0.086
     - +0.085
     - +0.085
   * - Cells added, moved, removed
     -
     -
     - 135, 0, 0
     - 37, 0, 0
     - 0, 0, 0
   * - Placed cells, fill aside
     - 39,029
     - 39,239
     -
     -
     -
   * - Synthesized cells
     - 28,725
     - 28,476
     -
     -
     -
   * - Signal wire (mm)
     - 3,047
     - 2,979
     - 3,007
     - 3,020
     - 3,021

The H3 column is the layout that revision 3's change script built before it
read the sense of the base's freeze net. On run H that net carries the
complement, so that layout wrote the inverse of the freeze into the store;
the checks named above do not see function, and the release run's
equivalence and gate-level runs failed it (record 17). The corrected H3 is
the release run's.

Power by class, in mW:

::

                           run G    run H
   SRAMs                   65.20    58.66  (+0.40 added for the trajectory macros' accesses)
   scan flops              26.81    22.86
   clock tree cells         8.97     8.41
   logic                    7.23     6.67
   buffers and inverters    4.60     3.94
   hold delay cells         0.23     0.27

Four layouts led to it.

- Run H-a had every measure up to the gain copy, in the first build that
  kept the frozen outline. Its whole sign-off passed every check that it
  reached before it was stopped for the next build, with the base at
  103.12 mW and revisions 1 and 2 at 103.41 and 103.43 mW, counting the
  trajectory macros' accesses at the product of their pins' shares.
- Run X18 added the trajectory selects and the table of added trajectory
  access power. Its whole sign-off passed DRC, LVS, routing and every
  timing check on the base, but stopped its power check, since sign-off
  takes only a figure above zero in that table, and revision 1 left one
  Metal1 spacing marker that the router's own check had not closed:

  ::

     fail rules/Metal_Spacing/Metal1: 1 ... eco1_net_172 and
       inst:u_datapath.u_slice1.g_quantity[2].u_lane.base_r5[1]$_DFF_P_ at 2297.020 486.748 um

  Routing the net again, three times, and then the register's own nets did
  not open it. New cells now keep a free site on each side when they are
  legalized, and revision 1 routed clean.
- Run X20 gated the selections' registers: their power fell from 0.49 to
  0.05 mW, but the run read 104.77 mW against X18's 103.71, 1.23 mW of it in
  a larger clock tree, so the measure was not kept. Revision 2's script
  then found every copy of a register that its STATUS read takes full
  (``no copy of u_regs.index[1] has room for another load``), and now moves
  one load behind a new buffer.
- Run X22 held the trajectory entries' data pins still: the entries fell
  from 1.20 to 0.09 mW, and the base read 101.03 mW. The four-state check
  after reset then found ``scan_out[4]`` unknown for four cycles: a chain
  ended on a gain copy, which a gate that compares the copy with the gain
  never clocked from an unknown start. The copies and the turn bits beside
  the tracker now load in every cycle of the core reset, and run H passes
  the check.

Setup of run G against run F
----------------------------

Record 12 left the 0.6 ns of setup that run G gained over run F
unexplained. Both runs' exported layouts were timed again with their
sign-off parasitics and constraints, which gave the same slacks (+0.6766
and +1.3115 ns). Run F's worst path ran from ``u_datapath.shift[2]`` into
the update adder of lane 1 of slice 0 (``state_r6[22]``). In run G the same
pair reads +1.5762 ns, 899.6 ps more, and run G's worst path is another one,
from a gain register into a multiplier's partial product (+1.3115 ns, +1.0809
in run F):

.. list-table::
   :header-rows: 1

   * - Part of the shift[2] path
     - Run F
     - Run G
     - Slack gained (ps)
   * - Repeaters of the shift register's tree
     - 1.210 ns in 7 stages, two ``buf_1`` with 8 loads each (slews 0.32 and
       0.24 ns)
     - 0.816 ns in 9 stages, no ``buf_1``, every slew under 0.1 ns
     - +394
   * - Adder logic
     - 5.530 ns, 37 stages
     - 4.965 ns, 33 stages
     - +565
   * - Clock arrivals and pessimism
     -
     -
     - -33
   * - Wires, clock to output, setup
     -
     -
     - -26

The gain came from the repairs of run G's layout, not from the tree or the
adders' synthesis, which is the same in both. They rebuilt the shift bit's
buffer tree without its two weak ``buf_1`` stages, and gave the adder of
that lane a shorter way in: in run F the worst route entered the adder at
its bit-0 cell through 37 stages, in run G a short branch fed that cell and
the worst route entered through 33. Through the same cell, run G gains 714
ps in the tree and 273 ps in the adder, where about 12 of its 194 cells were
sized and its gates' input loads halved (about 6 to 3 fF). In run H the
worst path is a multiplier's new R1 to R2 stage, from a gain copy to a
corrected amplitude (+0.84 ns).
