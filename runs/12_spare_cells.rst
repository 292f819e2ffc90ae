Run G: spare cells in the base
==============================

Run G puts 42 spare clusters into the base (the specification, section
Spare cells) in a stage after the global placement, and rebuilds the base
from there. The RTL, the floorplan and the placement before the stage are
those of run F. Three layouts led to it.

Spare flops on the tree
-----------------------

Run G-a put the spare flops' clock pins on ``core_clk``. The tree builder
gave the flops of remote clusters leaves of their own (``clknet_leaf_96`` to
``_100_core_clk``, one or two sinks each), and on the routes those came
first: the routed registers spanned 1.905 to 2.145 ns before evening, with
four spare flops among the ten earliest. The evening then pulled the whole
core tree later, and sign-off's parasitics read:

::

   core_clk: 4720 registers, insertion 2.389 to 2.510 ns, mean 2.448 ns
   FAIL  insertion_match (slow): axi_clk mean insertion -283 ps from core_clk's (within 150)
   FAIL  sram_offset (slow): SRAM clocks 1.164 to 1.256 ns ahead of the core registers' mean (wanted 0.75 to 1.25 ns)

Run G-b ties the spare flops' clock pins low with their other inputs. The
routed spread before evening fell from 240 to 199 ps, and the tree came out
as in run F. A change that takes a spare flop connects its clock pin to a
leaf in metal, as the specification now says.

Antennas
--------

Run G-b's whole sign-off failed only the antenna and record checks. The
record check fails on every run that moves the figures. The antenna check
found one net over the limit, which the router's own check had passed:

::

   fail nets: 1 nets break an antenna rule: net13084 on Metal4 at
   u_datapath.u_bg.u_ram4.u_macro/B_ADDR[3] (ratio 226.95, at most 200.00)

The router counted the same net's cumulative ratio on Metal4 as 172.9, with
the same partial ratio (150.32) but less from the layers below. Its repair
ran only when its own check failed, with a 10% margin. Run G-c repairs on
every route with a 30% margin, which put jumpers on about 260 nets and
two diodes, and sign-off's antenna check passed. A margin of 30% at the
global route alone (one jumper) left the net as it was, since the
detailed routes made the violation.

The jumpers and the evening made the core tree 141 ps later than the bus
tree, so run G-c also delays the bus tree at its port after the evening
until the two match within 50 ps. One buffer did it (-8 ps in the flow's
count, -11 ps in sign-off's).

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless named)
     - Run F
     - G-a (flops on the tree)
     - G-b (flops tied)
     - G-c (antenna margin, bus match)
   * - Setup slack (ns)
     - +0.677
     - +1.258
     - +1.276
     - +1.312
   * - Hold slack, worst (ns)
     - +0.079
     - +0.098
     - +0.073
     - +0.090
   * - Core skew (ps)
     - 128
     - 120
     - 127
     - 133
   * - Core skew, fast (ps)
     - 70
     - 77
     - 74
     - 67
   * - Bus minus core insertion (ps)
     - -10
     - -283
     - +66
     - -11
   * - SRAM clocks early (ns)
     - 0.969 to 1.079
     - 1.164 to 1.256
     - 0.899 to 1.053
     - 1.105 to 1.182
   * - Antenna check
     - pass
     - not run
     - 1 net over
     - pass

Setup slack rose by 0.6 ns against run F. In run G-c the worst paths of
``core_clk`` end at the output ports (``fe_residual[107]``, +1.17 ns in the
flow's own count), and every internal path, the one of run F from
``u_datapath.shift[2]`` into an update adder included, keeps more. The
placement before the spare stage is run F's, so the gain comes from the
detailed placement, tree and repairs on the layout with 924 more cells;
which of them moved the adder paths was not studied. Run G-c's core skew
is 5 ps above run F's, from the jumpers on clock nets, and stays inside
the 150 ps of the plan.

Run G
-----

Run G is run G-c built by the committed flow.
