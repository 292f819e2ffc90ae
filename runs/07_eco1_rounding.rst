ECO 1: rounding on the routed layout
====================================

The rounding change is a carry into bit 0 of each lane's update adder. The
patched synthesis rebuilds each adder whole, about 140 cells a lane and
over 1,200 for the nine, against a budget of 200, so its cones were not
copied. The change script adds the carry into each existing adder instead:
two ``mux4`` and a ``mux2`` pick ``d[k-1]`` by k, an ``xor2`` adds it to the
bit-0 sum, and a ``mux2`` selected by the rounding bit swaps in the bit-0
carry, 9 cells a lane. The base synthesis had dropped ``difference_r5[3:0]``
of each lane, which nothing read, and rounding at k = 4 reads ``d[3]``, so
nine difference registers and their cones came from the patched synthesis.

Tries on the layout:

1. The place and route tool's own netlist update re-derived the netlist
   instead of applying it: three repair buffers went, a hold buffer was
   rebuilt 200 um away, 13 pins broke the fanout limit of 8 and SRAM 6's
   ``A_REN`` slew reached 0.699 ns (at most 0.595). On the next base it
   stopped with an error. The change script now applies the netlist by cell
   name and pin.
2. Its first version dropped the macros' bus pins and rewired 3,889 pins,
   which the count of touched nets showed.
3. The carry mux selected by the propagate term left the design at -0.06 ns.
   Selecting by the rounding bit gave +0.12 ns in the flow but -0.046 ns at
   sign-off, because the copy of k chosen by fewest loads was a port buffer
   far from the lane with a 0.91 ns slew. The copy nearest the lane's bit 0
   gave +0.404 ns at sign-off on the base of that time.
4. The first layout linked each new register after a neighbour of its own
   lane, which left the chains at 590 to 594 flops. A lane's gated clock
   reaches only some chains, so the clock leaf and the chain position are
   now chosen apart, and each chain ends at 591.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (D11)
     - ECO 1
   * - Cells added, moved, removed
     -
     - 81, 0, 0 (limits 200 and 1%)
   * - Nets routed again
     -
     - 279
   * - Setup slack, sign-off (ns)
     - +0.632
     - +0.089
   * - Hold slack, sign-off (ns)
     - +0.084
     - +0.084
   * - Router violations, antennas
     - 0, 0
     - 0, 0
   * - Scan chains
     - 590 (seven), 589
     - 591 (eight)

The routed ECO netlist is proved equal to the patched RTL, the scan shift
passes through all eight chains, and sign-off's lock, design, bench, frozen,
equivalence, slack, electrical and routing checks pass. The worst setup path
is the new rounding logic of ``u_slice1`` lane 2: ``shift[0]`` through a
weak buffer with six loads (0.42 ns slew) into the rounding ``mux4``
(0.75 ns).
