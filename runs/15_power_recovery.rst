Runs X1 to X17: power recovery
==============================

Run G, the base of release 1.1, read 113.0 mW on the workload, against the
new limit of 104.0 mW for the base and every revision. Runs X1 to X17 tried
the measures of the specification's section Power, each from the stage that
it changed, in scratch copies of the repository. Figures marked "estimate"
are the flow's estimate after the tree (``make estimate-8_cts``); the others
are sign-off's power check on the routed layout
(``signoff run --only power,slack,clocks``).

Where run G's power went
------------------------

Sign-off's instance table of run G, split by ``scripts/power/power_split.py``:

::

   SRAMs                    10    65.20 mW
   scan flops            4,719    26.81
   clock tree cells      1,619     8.97
   logic                20,010     7.23
   buffers and inverters 9,316     4.60
   hold delay cells        208     0.23

The seven background macros read and wrote in nearly every cycle (port A
select high 100%, port B 99.7% of the run). Flops whose data stood still
still cost about 4.7 uW each for their clock pin, and 427 free-running flops
never changed in the run.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 8 46 30 16

   * - Run
     - Change (from the run before it unless named)
     - Result
     - Kept
   * - X1
     - Run G's RTL; leaves filled to 8, leaves beside the late changes split
       to 5
     - clock 10.8 mW against 10.2 (estimate): the tree took buf_4 to buf_16
       leaves for the same 84 ps slew; skew 169 ps
     - no
   * - X3, X4
     - leaf slew aim 200 ps, leaves of 8 and of 5
     - clock 8.6 and 9.0 mW (estimate); skew 423 and 219 ps at the tree
     - no
   * - X6, X7
     - leaf slew aim 150 ps, leaves of 5 and of 8
     - clock 9.4 and 9.7 mW (estimate); skew 340 and 233 ps
     - no
   * - X2
     - port A select for live words and background reads; gates on the
       turn count, trigger turn, turns left, turn bits, background answer,
       selections, read registers and request; density 0.58 (0.60 failed
       the late-change density, 70.8%)
     - macro -10.4 mW, flops +0.7, logic +0.7, clock +0.8 (estimate)
     - in part
   * - X5
     - X2 with synthesis priced for power
     - +0.1 mW (estimate)
     - no
   * - X8
     - X2 with placement that prices clock pins (weight 1)
     - clock -1.15 mW (estimate), skew 132 ps
     - yes
   * - X9
     - X2 with the tree allowed to copy clock gates
     - the same tree
     - no
   * - X10
     - X8 without the gates on the selections (their data pins toggled in
       every cycle: +0.95 mW), the read registers and the request; clearing
       stop; density 0.56
     - 105.63 mW, SRAMs 57.73
     - yes
   * - X11
     - X10 at density 0.65 and a padding of 4
     - late-change density 75.4%
     - no
   * - X12, X12B
     - one 16-bit rank in each multiplier, at density 0.60 and 0.56
     - 0.60: late-change density 74.7%; 0.56: 102.23 mW
     - yes
   * - X13, X14
     - setup repaired to 0.6 ns after the tree, density 0.58 and 0.56
     - 102.25 mW at +0.916 ns, 102.73 mW at +0.952 ns
     - yes (0.58)
   * - X16
     - X13 with the macros' read and write enables held high outside test
       mode; bins over the late-change density spread in one round
     - 104.21 mW, +0.668 ns: SRAMs +0.96 mW, clock +1.0 mW (another tree)
     - enables yes
   * - X15, X17
     - X16 with a gated copy of each gain, weight 2 at 0.58 and weight 1 at
       0.60
     - 103.14 mW at +0.839 ns; 103.35 mW at +0.887 ns
     - X15

Two faults showed along the way.

- Sign-off prices a macro access from each pin's share of high time taken
  alone. With the select and the write enable on one net, X10 to X14
  counted writes at the square of their share, 0.97 mW below the accesses
  that the run made. From X15 on, the read and write enables stay high
  outside test mode and only the selects follow the accesses, so each
  access counts once. The same holds on the trajectory macros, whose select,
  read and write come from three registers; their reads and writes are
  counted low by the same rule, by about 0.2 mW.
- The multiplier of X12 multiplied by the gain one edge after its word's R1
  edge, so a gain written while words flowed reached one word earlier than
  in release 1.1 (the differential run caught it on all four seeds: bucket
  0's sum residual 0x710B against 0x4E7B). The Interface allows either
  gain for that word, but the copy of the gain now keeps release 1.1's
  word exactly, and the differential run passes with 453 to 563 gain
  writes landing on words.

Runs X10 to X17 were built on a die 5.76 x 3.78 um smaller than the frozen
outline: the floorplan sized the core from the smaller netlist. Run H keeps
the outline of the RTL freeze, and the floorplan check now holds it.

The flow's estimate agrees with sign-off on the SRAMs, the flops and the
clock within a few percent, but it propagates activity through the logic as
if every input moved on its own. It read run G's logic 8 mW above sign-off,
and the single-rank multiplier's 15 mW above, so its logic figure only
judges changes that leave the logic alone.
