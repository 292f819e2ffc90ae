Evening of the routed trees (T7, T8)
====================================

The long-record derivative's runs T2 and T3 left the clock tree stage
almost alike: the register tree's mean insertion at the slow corner was
2.315 and 2.318 ns, and after the first routed repair 2.238 and 2.230 ns
with the flow's extraction. The route stage's evening of the routed trees
then made T2's register tree 0.41 ns later and T3's 0.27 ns, and T2's SRAM
clocks came out of their window. This run traced the difference on the two
global route databases (``build/t-T2``, ``build/t-T3``) and corrected it in
the route stage. The route stage was run again with the platform's views
and extraction rules that made both runs. T3's log came out line for line
as recorded, and T2's, with the base's two trim cells, gave the record's
figures for T2 (131 and 111 ps, SRAM clocks 1.22 to 1.31 and 1.28 to 1.30
ns ahead).

Cause
-----

The evening resizes clock cells and judges each round by the skew within
each tree at the slow corner, on the slow corner's maximum RC. Nothing in
it holds a tree's insertion delay. The SRAM clock pins are taken off during
the evening and their branch is held, so the SRAM paths are not timed, and
the skew between the core and bus trees is reported but not judged. The
trunk that every register of the core tree passes through is a chain of
single-load buffers: the three delay buffers that set the SRAM offset, then
three buf_8 of the tree builder. Halving those costs no skew, so the
evening is free to do it, and whether it does turns on small differences.
It halved all three in T2 and two in T3.

.. code-block:: text

   Trunk cell               Loads  T2                     T3
   clock_delay_core_clk x3  1      buf_4 kept, 0          buf_4 kept, 0
   clkbuf_0_core_clk        1      buf_8 to buf_4, +75    buf_8 to buf_4, +75
   clkbuf_1_0_0_core_clk    1      buf_8 to buf_4, +120   buf_8 kept, +30
   clkbuf_2_0_0_core_clk    2      buf_8 to buf_4, +160   buf_8 to buf_4, +105
   Trunk                           +355 ps                +210 ps
   Below it (783, 459 resized)     +56 ps                 +61 ps

The figures are each level's own share of the mean register's delay
change, in ps. The evening resized 783 of T2's 1,476 clock cells and 459 of
T3's 1,429, nearly all to the next smaller size and 208 and 219 of them to
buf_1, which the tree builder does not use. Below the trunk both runs moved
by about the same amount. The trunk alone makes the difference. An
extraction added before the evening on T3's unchanged layout gave another
outcome again (four rounds kept, one trunk buffer halved, 0.16 ns later).

The evening's first kept round took T2's core tree from 217.8 to 148.9 ps
of skew, while the skew between the core and bus trees, which it reports
but does not judge, rose from 217.8 to 492.3 ps. T3's first kept round left
192.5 ps in the core tree and 301.8 ps between the trees.

The macro branch held: its clock pins moved by 0 to 50 ps earlier over the
evening, from their rerouted nets. The SRAM offset therefore grew by the
register tree's move. At the slow corner the SRAM clocks went from 1.05 to
1.16 ns ahead to 1.50 to 1.61 ns in T2, and from 1.07 to 1.21 ns to 1.39
to 1.51 ns in T3. The macro clock trim and the bus tree's delay buffers
(three in T2, two in T3) then took back part of it. The evening also
raised T2's skew at the fast corner from 94 to 121 ps, since it is judged
at the slow corner alone.

Fix
---

The route stage can hold the common trunk of each register tree while the
trees are evened (``hold_tree_trunks`` in the clock tree settings). From
each clock port it
follows the single load as long as that load is a buffer and marks it
don't-touch with the macro branch, and releases them with it. On these
trees that holds the six core buffers above and the bus tree's fourteen or
fifteen delay and root buffers. A held trunk costs no skew, because every
register below it sees the same change. The stage also prints the register
tree's mean after the evening, so that a run shows how far it moved.

.. code-block:: text

   T7: Held 20 trunk buffers of the register trees
   T7: Evened register tree: mean 2.271 ns at the slow corner, 135 ps apart
   T8: Evened register tree: mean 2.271 ns at the slow corner, 174 ps apart
   T7: Macro clocks 1.023 to 1.118 ns ahead of the registers at the slow corner
   T8: Macro clocks 1.023 to 1.103 ns ahead of the registers at the slow corner

Results
-------

T7 and T8 are T2 and T3 from their global route databases with the trunks
held. Each run went on through the shift repair and the final stage, and
the own clock tree check measured an extraction of the final layout.
Evening figures use the flow's extraction at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - T2
     - T3
     - T7
     - T8
     - Target
   * - Register tree moved by the evening, mean
     - +412 ps
     - +271 ps
     - +33 ps
     - +41 ps
     -
   * - Latest register moved by the evening
     - +388 ps
     - +294 ps
     - -8 ps
     - +32 ps
     -
   * - Bus tree delay buffers added
     - 3
     - 2
     - 0
     - 0
     -
   * - Core insertion at slow, mean, own check
     - 2.545 ns
     - 2.408 ns
     - 2.192 ns
     - 2.192 ns
     -
   * - Core skew slow and fast, own check
     - 131, 111 ps
     - 148, 88 ps
     - 116, 83 ps
     - 119, 71 ps
     - 150 ps
   * - Insertion match at slow
     - +31 ps
     - +131 ps
     - +6 ps
     - +90 ps
     - 150 ps
   * - 512x32 clocks ahead at slow
     - 1.217 to 1.312 ns (out)
     - 1.115 to 1.220 ns
     - 0.950 to 1.055 ns
     - 0.929 to 1.030 ns
     - 0.75 to 1.25 ns
   * - 2048x64 clocks ahead at slow
     - 1.278 to 1.297 ns (out)
     - 1.146 to 1.212 ns
     - 0.898 to 0.944 ns
     - 0.926 to 0.999 ns
     - 0.75 to 1.25 ns
   * - Setup and hold, final stage
     - +0.83, +0.10 ns
     - +0.82, +0.10 ns
     - +0.79, +0.11 ns
     - +0.83, +0.10 ns
     -

The two layouts' register trees now end within 1 ps of each other, against
137 ps apart before, and the evening still lowers the skew (218 to 134 ps
in T7, 231 to 175 ps in T8). T7's tree ends with smaller clock buffers than
T2's in sum (281 buf_1 and 226 buf_8 against 220 and 259), and 7 of its
SRAM pins need the larger trim cell against 17.

Not checked
-----------

Sign-off was not run on T7 or T8, nor the flow's power estimate, so the
clock power of the held trunk is not measured there. The runs read the
platform's views and rules, as T2 and T3 did, not the kit's current
release. The evening's use of the slow corner's RC for both corners was
left as it is.

Every level
-----------

The setting is on for every level from release 1.6, whose trees are all
built again on the kit's current views. The release 1.6 layouts, with the
evening's figures from the route stage and skew and SRAM clocks from the
own clock tree check on sign-off's extraction:

.. list-table::
   :header-rows: 1

   * - Level
     - Trunk buffers held
     - Register mean after the evening, slow
     - Skew slow and fast
     - SRAM clocks ahead, slow
   * - Base (K)
     - 22
     - 2.457 ns
     - 124, 78 ps
     - 0.929 to 1.053 ns
   * - Derivative (CK)
     - 17
     - 2.232 ns
     - 123, 93 ps
     - 0.934 to 1.062 ns
   * - Fast grade (FK)
     - 25
     - 2.585 ns
     - 107, 57 ps
     - 1.303 to 1.514 ns (window 1.16 to 1.75)
   * - Long record (TK)
     - 20
     - 2.411 ns
     - 122, 77 ps
     - 0.892 to 1.069 (512x32), 0.918 to 0.929 ns (2048x64)

The revisions keep the base's tree (130 and 131 ps, the same SRAM clocks).
The first layouts on the kit's views, routed without the hold, had 143 ps
and SRAM clocks 0.909 to 1.026 ns on the base, and 133 ps and 0.937 to
1.086 and 0.959 to 0.969 ns on the long record, so the hold costs no skew
there. Those first layouts also had the platform's TopMetal1 tracks, so
the two sets differ in that as well.

