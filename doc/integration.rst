Integration notes
=================

The ITT is delivered as one flat hard block, ``itt``, for the beam-position
monitor chip. Its outline is a rectangle of 1.6:1 with the long edge south,
and its core is about 2.66 x 1.66 mm (see the specification, section
Floorplan). It has pins on the south and west edges only. The south edge
faces the bunch-by-bunch front end, and the west edge carries the register
bus, the timing system, the clocks, the resets and the test ports. What the
ports do is described in the Interface document.

Pins
----

South pin span
~~~~~~~~~~~~~~

The 338 data pins of the front end lie in a span of 900 um centered on the
south edge, on Metal2 tracks at a mean pitch of about 2.66 um (see the
specification, section South pin span). Count pins from 0 at the west
end. Within each bus, bit 0 is the westmost pin.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Pin index k
     - Pin
     - Bits
   * - 0
     - ``fe_valid``
     -
   * - 1 + 112b + 16j + i
     - ``fe_button[64b + 16j + i]``
     - button j (A, B, C, D) of bucket b
   * - 65 + 112b + 16q + i
     - ``fe_residual[48b + 16q + i]``
     - quantity q (sum, horizontal, vertical) of bucket b
   * - 337
     - ``fe_residual_valid``
     -

Here b runs from 0 to 2, j from 0 to 3, q from 0 to 2 and i from 0 to 15. So
bucket 0 takes pins 1 to 112 (inputs 1 to 64, residuals 65 to 112), bucket
1 pins 113 to 224 and bucket 2 pins 225 to 336.

The exact positions are written out for each revision as a plain list of
the 338 pin names from west to east, each with its x position in um from
the die's south-west corner, its layer and its size. That list is generated
from the layout and delivered with the views. It agrees with the LEF, and
you can feed it to the front end's own pin placement.

West edge
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Group, from south to north
     - Pins
     - Ports
   * - Clocks and resets
     - 4
     - ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``
   * - Timing system
     - 2
     - ``tim_turn``, ``tim_trigger``
   * - Register bus
     - 114
     - ``s_axi_aw*`` (18), ``s_axi_w*`` (38), ``s_axi_b*`` (4),
       ``s_axi_ar*`` (18), ``s_axi_r*`` (36)
   * - Test
     - 18
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``

The groups lie in the southern part of the west edge, next to the register
interface and the turn logic at the west end of the band. The positions are
given in the LEF.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Clock
     - Frequency
     - Relation
   * - ``core_clk``
     - 117.3 MHz
     - RF / 3, one word of the front end in every cycle
   * - ``axi_clk``
     - 58.65 MHz
     - ``core_clk`` divided by two, from the same source. Every rising edge
       of ``axi_clk`` coincides with a rising edge of ``core_clk``
   * - both ports in ``shift``
     - 25 MHz
     - the tester clock, on ``core_clk`` and ``axi_clk`` together

None of the clocks is asynchronous to another. The crossings between
``core_clk`` and ``axi_clk`` are timed as synchronous paths and have no
synchronizer, so the block relies on the two edges being aligned at its
pins. The block is signed off with the two clocks ideal and aligned at the
pins, and its own trees match within 150 ps. Any skew between the two clock
pins adds to that, so keep it well within the hold slack of the crossing
paths given in the sign-off results.

The register bus ports are timed against ``axi_clk`` at the boundary.
Drive them from logic on the same ``axi_clk`` or its phase, not from a
``core_clk`` register. The port budgets are given in the specification,
section Timing.

Resets
------

Both resets are active low and may be asserted at any time. Hold a reset
for at least the minimum length given in the Interface document, section
Resets. A reset may already be low when the clocks start, and its minimum
length counts only cycles with both clocks running. At the functional
clocks both minimums come to the same 68.2 ns. Each reset is released
inside the block through its own synchronizer, so you can release it at
any time.

The two resets may be asserted and released in any order, alone or
together. The register bus answers once both domains are out of reset.
After the core reset, the background is cleared until the first turn
marker, and it is loaded during the turn that this marker starts.
Residuals can become valid from the second marker after the reset, and
until then ``fe_residual_valid`` stays low. Keep
``test_mode`` and ``scan_en`` low in functional operation.

Power
-----

The block has two supplies, VDD and VSS, at 1.2 V nominal. Inside the block
the cells are fed by Metal1 rails, and the macros by Metal5 straps over
their Metal4 supply pins. Both reach vertical TopMetal1 straps, which are
the block's supply pins in the LEF. The block draws nothing on TopMetal2.

You feed the block by running horizontal TopMetal2 straps of VDD and VSS
across it at a pitch of 100 um, connected by TopVia2 to every TopMetal1
strap that they cross. The block's sign-off takes its power sources at
exactly these crossings, so the chip's straps must cover the whole block at
this pitch or finer. The chip's straps must also keep 5 um between
neighbouring TopMetal2 lines wherever one is wider than 5 um and they run
side by side for more than 50 um (the kit's rule TM2.bR).

On the testbench's workload (a valid word in nearly every cycle, a marker
every 432 cycles and eight selections) revision 3 draws 101.5 mW at the
typical corner, 1.2 V and 25 C (release 1.2's release run). Of the base's
101.2 mW, 58.6 mW are the background SRAMs' reads and writes, and the
trajectory SRAMs take about 0.5 mW: 0.08 mW in sign-off's figures of the
instances and 0.40 mW that the project's count of their accesses adds. The
power falls with the share of live words, since the background store reads
a slot only for a live word, and with frozen or invalid words, whose update
registers stop.

The static drop inside the block is at most 3% of the supply on each rail,
measured from the crossings. The drops of the chip's grid down to the
crossings and of the block's grid add, so the chip's budget for the supply
at the block must leave 3% per rail to the block.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Layer
     - Use
   * - Metal1 to Metal5
     - block signals, all obstructed over the block
   * - Metal1
     - supply rails of the cell rows
   * - Metal5
     - supply straps over the macros, besides signals
   * - TopMetal1
     - block supply straps and supply pins, not available to the chip over
       the block
   * - TopMetal2
     - the chip's, free over the whole block for its supply straps and
       routing

Views
-----

Each revision is handed over as one set of views, all written from that
revision's routed database. The base layout and the four late changes have
a set each, under the same file names (``make handoff``, ``eco1-handoff``
to ``eco4-handoff``). The late changes move no pin, so the LEF and the
south pin list are the same for all five. Revisions 3 and 4 change only
the metal layers of the revision before them, so the base layers of their
GDS are revision 2's.

Revision 4 adds ``STATUS.GAP`` (bit 10), a sticky flag that a word
without ``fe_valid`` sets when the store is running and the word before it
was a valid running word. It is set at the ``core_clk`` edge after the
edge that samples the word, cleared by a write of ``STATUS`` with bit 10
at 1 at the ``core_clk`` edge two cycles before ``s_axi_bvalid`` rises,
with a set winning over a clear at one edge, and cleared by the core reset
(the Late changes document, section Stream gap). It reads 0 in revisions 0
to 3 and in the derivatives, which carry revision 3. Revision 4's timing
views hold one more register path on ``core_clk``, and its ports and
their timing are revision 3's.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - File
     - View
     - Contents
   * - ``itt.gds``
     - GDS
     - Full layout under the top cell ``itt``, merged with the standard
       cells and macros
   * - ``itt.lef``
     - LEF
     - Outline, pins with layers and positions, obstructions on Metal1 to
       TopMetal1
   * - ``itt_slow.lib``, ``itt_typ.lib``, ``itt_fast.lib``
     - Liberty
     - Timing model of the block in the ``func`` mode at the slow (1.08 V,
       125 C), typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners
   * - ``itt.v``
     - Netlist
     - Gate-level Verilog with scan chains and clock tree
   * - ``itt_max.spef``, ``itt_nom.spef``, ``itt_min.spef``
     - SPEF
     - Extracted parasitics at maximum, nominal and minimum RC
   * - ``itt_func.sdc``, ``itt_shift.sdc``
     - SDC
     - Constraints of the ``func`` and ``shift`` modes as signed off, with
       the clocks propagated

Every level from release 1.6 on was synthesized, laid out, signed off and
written out on the kit's current views: the standard cells' Liberty release
0.1.4 at each corner, the kit's technology and cell LEF, cell GDS and cell
netlist, and each SRAM's Liberty, LEF, GDS, netlist and model from the
kit's SRAM library (release 1.0.4 of the single-port types and 1.0.0 of the
two-port 512x32, by their Liberty). The SRAMs' fast view is characterized
at -55 C and stands in for the fast corner. Time the block with the same
library release. Releases 1.0 to 1.5 were signed off on the flow
platform's copies, standard-cell Liberty release 0.1.3.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Level
     - SRAM views, from the kit's SRAM library
   * - Base and revisions 1 to 4, derivative, fast grade
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (seven, background store),
       ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (three, trajectory store)
   * - Long-record derivative
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (seven),
       ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` (three)

The three extractions use the kit's rules with the capacitance scaled and
the resistance unchanged, as in sign-off. Each timing model was written with
only its own corner loaded and annotated with the matching extraction, so
use the same pairs when you time the block at the chip level.

.. list-table::
   :header-rows: 1
   :widths: 26 22 24 28

   * - File
     - RC
     - Capacitance
     - Timing model
   * - ``itt_max.spef``
     - maximum
     - 1.12 times the kit's
     - ``itt_slow.lib``
   * - ``itt_nom.spef``
     - nominal
     - the kit's
     - ``itt_typ.lib``
   * - ``itt_min.spef``
     - minimum
     - 0.88 times the kit's
     - ``itt_fast.lib``

Every set is read back before it is handed over. The LEF must load with
the kit's technology LEF, and each Liberty must hold the cell ``itt`` with
the LEF's signal pins. The netlist must link against the kit's cells and
SRAMs with the LEF's pins as its ports. Each SPEF must read onto that
netlist with every net found, and only unloaded drivers (such as unused
SRAM outputs) may lack parasitics. Each SDC must apply to the netlist with
no query that matches nothing, and the GDS must have the single top cell
``itt``. A missing file fails the read-back.

Spare cells
-----------

The block holds 42 clusters of spare gates and flops for changes after
tape-out, placed over its logic as the specification gives in section Spare
cells. Their cells are named ``spare_c<cluster>_<n>_<cell>``, their inputs
and clock pins are tied low (``RESET_B`` high) and their outputs are open.
Those left unused draw only leakage, and the timing views hold no path
through them. A change that uses them rewires them in the metal layers,
keeps every cell where it is and is handed over as a new set of views, as
revisions 3 and 4 are. Revision 3 uses three gates of cluster 41. Revision
4 uses three gates of cluster 41 and five gates and the flop
``spare_c33_15_sdfrbpq_1`` of cluster 33, whose clock pin is on a
``core_clk`` leaf and which stands in scan chain 4, so revision 4's
netlist and timing views carry paths through them. Keep them out of any chip-level repair that removes cells with open
outputs.

Compact derivative
------------------

The compact derivative, level ``itt-c``, is the same block with revision 3's
function (rounding, turn slip and slip freeze) in a smaller outline, for a
chip floorplan that takes area back from the block. Its ports, their order
and groups, clocks, resets, constraints, register map, power supplies and
layers are those of the base and revision 3, and everything above applies
to it, except what this section gives. It does not carry revision 4's gap
flag, and its ``ID`` reads 0x49545401 as every revision's does, so software
that must know whether bit 10 of ``STATUS`` is a flag learns it from the
chip's own identification, not from the block. The specification, section
Derivative outline, describes its floorplan.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base and revisions
     - Derivative
   * - Die
     - 2,715.36 x 1,697.22 um (4,608,563 um2)
     - 2,486.40 x 1,553.58 um (3,862,821 um2)
   * - Core margins
     - 30.24 um west and east, 18.90 um south and north
     - the same
   * - South span, ``fe_valid`` to ``fe_residual_valid``
     - 900 um centered on the south edge
     - x = 794.40 to 1,692.00 um, 897.6 um centered on the south edge,
       Metal2, the same order and pitches
   * - West pins, ``core_clk`` to ``scan_out[7]``
     - 2.52 um apart from about y = 249 um
     - 1.68 um apart from y = 268.80 to 529.20 um, Metal3, the same
       groups and order, 10.08 um between groups
   * - Supply pins
     - TopMetal1 straps at 100 um
     - TopMetal1 straps at 100 um, 24 of VDD and 25 of VSS
   * - Spare flops' clock pins
     - tied low
     - on the ``core_clk`` tree
   * - Function
     - base truncates; revisions 1 to 3 add rounding, turn slip and slip
       freeze, and revision 4 the gap flag
     - revision 3's, so ``STATUS.GAP`` reads 0

The south pin list of the derivative is ``doc/south_pin_order_c.csv``,
generated from its layout as the base's is. Feed the derivative as the
base: TopMetal2 straps of VDD and VSS across the whole block at a pitch of
100 um or finer, joined by TopVia2 to every TopMetal1 strap that they
cross. The 3% static drop is the block's share from those crossings, and
the chip's own drop down to them adds.

The derivative's views have the base's file names and are built with
``make c-handoff`` in its own folder. They are read back as the base's
are (``make check-handoff-c``).

Fast grade
----------

The fast grade, level ``itt-f``, is the compact derivative run at 140.0 MHz,
for front ends whose RF is up to 420 MHz. Its function, ports, pin
positions, outline, supplies and layers are the derivative's, and
everything in the section Compact derivative applies to it, except what
this section gives. The specification, section Fast grade, gives its
timing plan.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Derivative
     - Fast grade
   * - ``core_clk``
     - 117.3 MHz (8.525 ns)
     - 140.0 MHz (7.143 ns), 0.26 ns setup and 0.05 ns hold uncertainty
   * - ``axi_clk``
     - 58.65 MHz (17.05 ns)
     - 70.0 MHz (14.286 ns), ``core_clk`` divided by two, rising edges
       aligned
   * - Scan shift
     - 25 MHz on both clock ports
     - the same
   * - Port budgets outside the block
     - ``fe_button`` and ``fe_valid`` 3.0 ns in, ``fe_residual`` 3.4 ns
       out, ``tim_turn`` and ``tim_trigger`` 4.3 ns in, ``s_axi_*`` 7.7
       ns in and out, scan ports a quarter of the period
     - the same in nanoseconds; scan ports 1.786 ns in functional mode
   * - Core tree insertion at the slow corner, registers' mean
     - about 2.30 ns
     - about 2.89 ns
   * - SRAM clock pins ahead of the registers, slow
     - 1.107 to 1.195 ns
     - 1.537 to 1.629 ns
   * - Power on the workload, typical corner
     - 102.51 mW
     - 122.35 mW
   * - Spare clusters
     - 40
     - 44, at most 340 um from every logic cell and flop
   * - South pin list
     - ``doc/south_pin_order_c.csv``
     - ``doc/south_pin_order_f.csv``, the same positions

The port delays of the front end, the timing system and the register bus
keep their values in nanoseconds, so the neighbours' budgets do not change
with the clock. They count from the registers' mean clock arrival, which the
timing views carry, so time the block from its views and not from a fixed
insertion. The block's own margin at the ports is at least +1.09 ns
(``tim_trigger``) in run FA7.

Feed the fast grade as the derivative. At 122 mW the static drop from the
TopMetal1 straps is 0.15% in run FA7, and the chip's own drop down to the
crossings adds.

The fast grade's views have the base's file names and are built with
``make f-handoff`` in its own folder, with its own functional constraints,
so that ``itt_func.sdc`` and the timing views carry 7.143 ns. They are read
back as the others are (``make check-handoff-f``).

Long-record derivative
----------------------

The long-record derivative, level ``itt-t``, is revision 3 with a
trajectory buffer of 8,192 entries (1,024 turns) in three 2048x64 SRAMs and
an 18-bit register bus address. Its clocks, resets, port budgets, supplies
and layers are the base's, and everything in the section Compact derivative
applies to it, except what this section gives. The Interface document,
section Long-record derivative, gives the changed map, and the
specification, section Long-record derivative, its floorplan and timing
plan.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Derivative
     - Long-record derivative
   * - Die
     - 2,486.40 x 1,553.58 um (3,862,821 um2)
     - 3,316.80 x 2,071.44 um (6,870,553 um2), the base's core margins
   * - Address ports
     - ``s_axi_awaddr[15:0]``, ``s_axi_araddr[15:0]``
     - ``s_axi_awaddr[17:0]``, ``s_axi_araddr[17:0]``, 480 signal pins
   * - ``ID``
     - 0x49545401
     - 0x49545454
   * - Trajectory window
     - 0x4000 + 8e, 2,048 entries
     - 0x10000 + 8e, 8,192 entries; 0x4000 to 0x7FFF and 0x20000 up answer
       SLVERR
   * - South span, ``fe_valid`` to ``fe_residual_valid``
     - x = 794.40 to 1,692.00 um
     - x = 1,209.60 to 2,107.20 um, 897.6 um centered on the south edge,
       Metal2, the same order and pitches
   * - West pins, ``core_clk`` to ``scan_out[7]``
     - 1.68 um apart from y = 268.80 to 529.20 um
     - 2.52 um apart from y = 249.06 to 634.62 um, Metal3, the same groups
       and order with ``s_axi_awaddr[17:16]`` and ``s_axi_araddr[17:16]``
       at the ends of their groups, 10.08 um between groups
   * - Spare flops' clock pins
     - on the ``core_clk`` tree
     - tied low, as the base
   * - Core tree insertion at the slow corner, registers' mean
     - about 2.30 ns
     - about 2.30 ns
   * - SRAM clock pins ahead of the registers, slow
     - 1.107 to 1.195 ns
     - 0.904 to 1.156 ns (512x32), 1.041 to 1.047 ns (2048x64)
   * - Power on the workload, typical corner
     - 102.51 mW
     - 101.66 mW
   * - Static drop from the TopMetal1 straps
     - 0.138%
     - 0.112% (VDD), 0.158% (VSS)
   * - Spare clusters
     - 40
     - 43, at most 310 um from every logic cell and flop
   * - South pin list
     - ``doc/south_pin_order_c.csv``
     - ``doc/south_pin_order_t.csv``

The four new address pins take the register bus's budget of 7.7 ns in and
out, as the other ``s_axi_*`` pins. Feed the block as the base: its
TopMetal1 straps keep the base's 100 um pitch over the larger die, 32 of
VDD and 33 of VSS, and the chip's TopMetal2 crosses them at 672 and 660
points. The figures above are run T6's. A trajectory read answers in the same
cycles as in revision 3. Software that reads the record must use the new
window and check ``ID`` to tell the levels apart.

The functional constraints carry one exception that the other levels lack:
the trajectory macros' read data is captured two cycles after the read
(specification, section Long-record derivative). The exception lies inside
the block and changes nothing at its ports, and ``itt_func.sdc`` among the
views carries it.

The level's views have the base's file names and are built with ``make
t-handoff`` in its own folder, from its own functional constraints. They are
read back as the others are (``make check-handoff-t``).

Tall derivative
---------------

The tall derivative, level ``itt-v``, is revision 4, ``STATUS.GAP``
included, in an outline 1.6 times as tall as it is wide, for a chip that
places the block in a column beside the front end. Its ports, their order
and groups, clocks, resets, port budgets, register map, supplies and layers
are the base's and revision 4's, and everything above applies to it except
what this section gives. Its ``ID`` reads 0x49545456, so software tells it
from revision 4 (0x49545401), which it matches in every other field. The
specification, section Tall outline, describes its floorplan.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base and revisions
     - Tall derivative
   * - Die
     - 2,715.36 x 1,697.22 um, long edge south
     - 1,697.28 x 2,714.04 um (4,606,485 um2), long edges west and east
   * - Core margins
     - 30.24 um west and east, 18.90 um south and north
     - 19.20 um west and east, 30.24 um south and north
   * - South span, ``fe_valid`` to ``fe_residual_valid``
     - 900 um centered on the south edge
     - x = 762.72 to 1,659.84 um (897.1 um), centered at 1,211.4 um over
       the slices, Metal2, the same order and pitches
   * - West pins, timing inputs and scan
     - one run of groups from about y = 249 um, 2.52 um apart
     - ``tim_turn`` to ``scan_out[7]`` from y = 330.12 to 378.84 um
   * - West pins, clocks and resets
     -
     - ``core_clk`` to ``axi_rst_n`` from y = 1,210.44 um
   * - West pins, register bus
     -
     - ``s_axi_awaddr[0]`` to ``s_axi_rready`` from y = 1,790.04 to 1,979.88
       um; all west pins on Metal3, 1.68 um apart within a group
   * - Supply pins
     - TopMetal1 straps at 100 um
     - TopMetal1 straps at 100 um over the whole height, 16 of VDD and 17
       of VSS, crossed by the chip's TopMetal2 at 432 and 442 points
   * - Spare flops' clock pins
     - tied low
     - tied low, 41 clusters within 318 um of every logic cell and flop
   * - Core tree insertion, registers' mean, slow and fast
     - about 2.4 and 1.1 ns
     - 2.316 and 0.961 ns, skew 115 and 103 ps
   * - SRAM clock pins ahead of the registers' mean, slow (window 0.75 to
       1.25 ns)
     - 0.929 to 1.053 ns
     - 0.947 to 1.059 ns; background macro 3, nearest the clock pin, at
       1.303 ns of insertion and trajectory macro 2, farthest, at 1.340 ns
   * - Power on the workload, typical corner (limit 104.0 mW)
     - 102.12 mW
     - 104.13 mW, 0.13 mW over the limit (open)
   * - Static drop from the TopMetal1 straps
     - 0.126% (VDD), 0.120% (VSS)
     - 0.21% (VDD), 0.26% (VSS)
   * - South pin list
     - ``doc/south_pin_order.csv``
     - ``doc/south_pin_order_v.csv``

Feed the tall derivative as the base: TopMetal2 straps of VDD and VSS
across the whole block at a pitch of 100 um or finer, joined by TopVia2 to
every TopMetal1 strap that they cross. The figures above are run V16's
(the run record Tall derivative layouts). Its views have the base's file
names and are built with ``make v-handoff`` in its own folder. They are
read back as the others are (``make check-handoff-v``).
