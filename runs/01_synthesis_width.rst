Synthesis: choice of GAIN_WIDTH
===============================

The full RTL was synthesized at the slow corner (1.08 V, 125 C) with
registers kept, once for each gain width that the specification allows.
The counts come from the synthesis log (its cell summary, before placement;
tie cells are added later by placement).

.. list-table::
   :header-rows: 1

   * - ``GAIN_WIDTH``
     - Cells
     - Registers
     - Area (um2, macros included)
     - Slack by the tool's layout estimate (ns)
   * - 10
     - 25,334
     - 4,695
     - 1,933,222
     - +0.14
   * - 11
     - 26,436
     - 4,707
     - 1,945,255
     - +0.25
   * - 12
     - 27,627
     - 4,707
     - 1,956,823
     - +0.17
   * - 13
     - 28,061
     - 4,719
     - 1,962,094
     - +0.14
   * - 14
     - 28,735
     - 4,719
     - 1,968,557
     - +0.16

Every width lies below the planned 31,000 cells, so the width was set to 14,
the nearest. The cell count grows by about 850 cells a bit on average. The
latest path is the same at every width: the registered shift setting k into
the nine lanes' update adders at R6, so the width does not move timing.

Placement then adds about 2,230 tie cells for the SRAMs' constant pins and
the port and repair buffers, which the plan counts among its 4,000 buffers,
clock and tie cells. The routed design has 37,867 cells without fill (run
C), so the block ends above the planned size at any width. The width with
the final count nearest 31,000 would be 10, at about 850 cells a bit less;
that would cost four bits of gain resolution for about 12% of the cells, and
the rule of the plan fixes the width at the first synthesis.