Specification
=============

The injection transient tracker (ITT) sits beside the bunch-by-bunch front
end of a storage-ring beam-position monitor. The ring has 1,296 buckets, and
the front end delivers the four button amplitudes of three consecutive
buckets in every cycle of ``core_clk`` (117.3 MHz), so one turn takes 432
cycles. The block corrects the gain of each button, forms the sum and the
two differences of each bucket, subtracts a recursive per-bucket background
and returns nine residuals to the front end exactly seven cycles after the
samples entered. Once per turn it also normalizes up to eight selected
buckets and writes them to a trajectory buffer that holds the last 256
turns. An injection trigger freezes the background, so after an injection
the residuals show the injected charge and its motion. Gains, settings and
both memories are reached over an AXI4-Lite slave on ``axi_clk``.

Everything that you can observe at the ports and registers, including the
outcome wherever requests meet on one resource, is given in the Interface
document. The block is built in IHP SG13G2 and is timed at the slow corner
(1.08 V, 125 C) for setup and hold, with hold also checked at the fast
corner, on the kit's current views (see Views and corners).

Data path
---------

Each of the three buckets of a word has its own slice: four multipliers,
the sum and difference adders and three residual lanes. The twelve
multipliers and nine lanes are replicated and never shared, so the block
takes a word in every cycle without stalls. The arithmetic of every stage
is given in the Interface document, section Data path.

The residual latency is exactly seven cycles, from the input register to
the output register. A word sampled at edge n passes these ranks.

.. list-table::
   :header-rows: 1
   :widths: 8 10 52 30

   * - Rank
     - Edge
     - Contents
     - Placed
   * - R0
     - n
     - Input word and ``fe_valid``, the word's slot number and the low
       eight bits of its turn, the write decision of the word
     - input registers at their own pins in the span, control at the slot
       counter
   * - R1
     - n+1
     - Amplitudes beside the twelve multipliers, with each multiplier's
       gain as it stood at this edge
     - slice
   * - R2
     - n+2
     - Corrected amplitudes, multiplied, rounded and saturated to 16 bits
     - slice
   * - R3
     - n+3
     - Pair sums A+D, B+C, A+B and C+D
     - slice
   * - R4
     - n+4
     - S, X and Y, and the background state of the word's slot
     - slice
   * - R5
     - n+5
     - Difference ``d = x*2^6 - B`` of each lane, 25 bits signed
     - slice, with a copy of B in the update lane
   * - R6
     - n+6
     - Residuals, and the updated state with its write enable
     - residuals in the slice, updated state beside the macro pins
   * - R7
     - n+7
     - Output word and ``fe_residual_valid``
     - output registers at their own pins in the span

The slot number, the turn bits and the control bits of every word travel
with it from R0 to R6. R7 loads the residuals only for a word whose
residuals are valid and loads zero otherwise, so ``fe_residual`` is zero
whenever ``fe_residual_valid`` is low.

Background store
----------------

The background state of a slot is one 224-bit word, spread across seven
512x32 two-port macros (``RM_IHPSG13_2P_512x32_c2_bm_bist``). Slot s (0 to
431) is address s of every macro. Lane ``l = 3*b + q`` holds word bits
``24*l`` to ``24*l + 23``, bit 216 is the slot's loaded flag and bits 217 to
223 are written as zero. Macro m holds word bits ``32*m`` to ``32*m + 31``,
so lanes 1, 2, 5 and 6 are split between two macros. The sum lanes hold
unsigned state and the difference lanes signed state, and both form ``d``
in 25 signed bits.

The macros are placed so that the two parts of lanes 1, 2 and 5 lie in
neighbouring macros across the band or along the first row. Lane 6 is the
only one whose parts are routed through a gap of the first row.

.. list-table::
   :header-rows: 1
   :widths: 10 24 26 40

   * - Macro
     - Word bits
     - Lanes
     - Place
   * - 0
     - 0 to 31
     - 0, and 8 bits of 1
     - south-west corner, pins facing north
   * - 1
     - 32 to 63
     - 16 bits of 1, 16 bits of 2
     - first row, west, pins facing south
   * - 2
     - 64 to 95
     - 8 bits of 2, and 3
     - first row, middle, pins facing south
   * - 3
     - 96 to 127
     - 4, and 8 bits of 5
     - first row, east, pins facing south
   * - 4
     - 128 to 159
     - 16 bits of 5, 16 bits of 6
     - south-east corner, pins facing north
   * - 5
     - 160 to 191
     - 8 bits of 6, and 7
     - second row, east, pins facing south
   * - 6
     - 192 to 223
     - 8, loaded flag, zeros
     - second row, west, pins facing south

Port A only reads and port B only writes. A free-running slot counter wraps
after 431 and is set to zero by each turn marker. It is never clock-gated,
and it drives the address of port A in every cycle, whether or not a word
is valid. The counter holds the slot of the word in R0, so the read of that
slot takes place at the next edge. The macro select of port A is high only
for a live word, and for every word while an AXI read of the background is
in flight, from the cycle that issues it. A live word is a running, valid
word that is not a repeat, whether or not it is frozen. No other read is
used, because a word that is not live neither writes a state that it read
nor gives a residual.

An AXI read compares its slot with the word at R2 from two cycles after the
cycle that issues it, because the request reaches the store one cycle after
the issue and is held there from the next. So every word that it can
capture was read with the select high, in the issue cycle or later. Port
A's read enable and port B's write enable stay high outside test mode and
only the macro selects follow the accesses.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Event for the word sampled at edge n
   * - n
     - The word is in R0 and the counter holds its slot. The write decision
       is made.
   * - n+1
     - Port A reads the slot of a live word. The macro clock arrives about
       1 ns before the edge.
   * - n+2
     - The read registers beside the macro pins capture the word. They are
       ungated and have no logic in front of them.
   * - n+3
     - A register in the band carries the state towards the slice.
   * - n+4
     - The state is in the slice beside S, X and Y.
   * - n+5
     - ``d`` is formed, and the update lane holds its own copy of B.
   * - n+6
     - The updated state is in the registers beside the port B pins.
   * - n+7
     - Port B writes the slot, again with the macro clock about 1 ns early.
   * - n+8
     - A read at this edge or later sees the new state.

A word whose slot comes round again while its write is pending reads stale
state. The word sampled j cycles after it reads at edge n+j+1. For j from 1 to
5 this read precedes the write, and for j = 6 both happen at the same edge.
So a word is a repeat when one of the six words before it has the same
slot, which is the rule given in the Interface document, section
Background and residuals. The slots of the six words in R1 to R6 are
compared with R0 in every cycle.

The write decision is made once, in R0, from the store state (clearing,
loading or running), ``fe_valid``, the freeze state and the repeat compare.
It is carried with the word and drives both the port B write enable and
the clock gate of the update registers. The loaded flag is read with the
state at edge n+2, and it then chooses between ``B'`` and ``x*2^6`` for a
running word. Writes of the clearing and loading states ignore the repeat
compare because they do not use the read state, and each word writes at a
fixed seven cycles after it entered, so the writes of one slot land in the
order of their words.

A clearing pass writes zero to one slot in each cycle, and the slot number
steps by one with every word and meets no marker while clearing. So after
432 clearing words in a row every slot holds zero, and later clearing words
of the same pass make no write. Their write decision is low, which also
stops the update registers.

An AXI read of the background is served from the read registers. When the
requested slot passes, the read registers hold it at edge n+2, and the
requested lane is captured there.

Tracker and trajectory store
----------------------------

Eight selection registers each hold a bucket number and an enable. The
slot of every enabled selection is compared with the word in R4. On a match
in a recorded turn, the bucket's S, X and Y and the word's turn bits are
captured into that selection's entry, and two cycles later the sum residual
and the residual-valid bit of the same word are captured from R6.

One sequential divider, shared by the eight selections, forms ``|X|/S`` and
``|Y|/S`` at one quotient bit per cycle. A quotient needs 16 bits, because
``|D| * 32768 / S`` reaches 32,768 when ``|D| = S``, and one cycle loads the
operands, so a quotient takes 17 cycles and a selection 34. Eight
selections need 8 x 34 = 272 cycles, which leaves 160 of the 432 cycles of a
turn unused. In the worst case all eight selections capture from one word,
and the last entry is then written about 4 + 272 + 2 = 278 cycles after the
word entered, within the 300 cycles stated in the Interface document,
section Tracker.

The trajectory buffer is three 512x64 single-port macros
(``RM_IHPSG13_1P_512x64_c2_bm_bist``) side by side, forming 512 rows of 192
bits. Entry e lies in row ``e / 4`` at bits ``48*(e mod 4)`` to ``48*(e mod
4) + 47``, and macro t holds row bits ``64*t`` to ``64*t + 63``. Each turn
fills two rows. An entry is written with bit masks in one cycle and touches
one or two macros.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - e mod 4
     - Row bits
     - Macros
   * - 0
     - 0 to 47
     - bits 0 to 47 of macro 0
   * - 1
     - 48 to 95
     - bits 48 to 63 of macro 0, bits 0 to 31 of macro 1
   * - 2
     - 96 to 143
     - bits 32 to 63 of macro 1, bits 0 to 15 of macro 2
   * - 3
     - 144 to 191
     - bits 16 to 63 of macro 2

The tracker's write has priority, and an AXI read takes the next cycle in
which the tracker does not write. The tracker writes at most eight entries
a turn, so a read waits for one cycle at most.

Only the macros that hold bits of the access are selected: those of the
entry for a write, and those of the requested word for a read (bits 0 to 31
or 32 to 47 of the entry). A macro's write and read enables are high only
inside its select. The row register at the read pins takes all 192 bits,
and only the requested word's bits, which all come from selected macros,
reach the answer.

Register interface and crossings
--------------------------------

Every register and memory is in the core domain. The ``axi_clk`` domain
holds the AXI4-Lite channel logic and one open transaction. It passes the
request (address, data, strobes and direction) to the core by toggling a
request bit, and the core returns the answer (data and response) by
toggling an answer bit. The payload is held stable while the toggles
differ.

``axi_clk`` is ``core_clk`` divided by two, with rising edges aligned, so
every crossing is a timed synchronous path and no synchronizer is used. The
tightest crossing has one ``core_clk`` period (8.525 ns) for setup, and the
aligned edges give a zero-cycle hold check, which the matched insertion
delays of the two trees keep within 150 ps. Sign-off lists the two clocks as
related.

Resets
------

Each domain has a reset synchronizer of two flops behind a wrapper. It
asserts the domain's reset asynchronously and releases it at a clock edge,
and ``test_mode`` bypasses it. Two more flops register the synchronized
reset, so that its assertion is also synchronous and settled. This
registered copy resets the crossing registers of its own domain (request
toggle and payload, or answer toggle and answer) at a clock edge, and it is
the only reset signal that reaches the other domain. This keeps an
asynchronous reset edge from reaching a flop of the other clock as data,
where it could start a request that was never made or return a false
answer.

The bus domain has a third synchronizer, of ``core_rst_n`` on
``axi_clk``. Its output falls as soon as ``core_rst_n`` falls and rises at
an ``axi_clk`` edge. Three bus-domain registers take it as data at each
``axi_clk`` edge: the two ready registers (one register drives both
write readies) and the register that marks a transfer met by the core
reset. Nothing of the core domain reads it. The paths from ``core_rst_n``
through its clear to these registers are held to the raw resets' bound of
half a core cycle, which fixes the ``axi_clk`` edge that takes the fall.
The Interface document, section Resets, gives the slave's behaviour around
a reset. The timer follows a clear arc only when asked, so an own check
times these paths on each level's final layout, and the path to the core's
registered copy against one core cycle.

The minimum lengths are given in the Interface document, section Resets.
The crossing logic needs these cycles after the reset port falls.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - ``core_rst_n`` (core cycles)
     - ``axi_rst_n`` (axi cycles)
   * - Registered copy asserts
     - 2
     - 2
   * - Crossing registers reset
     - 1
     - 1
   * - Other domain samples the copy at its next edge
     - up to 2
     - up to 0.5
   * - Total
     - 5
     - 3.5

The core reset is held for 8 cycles: the 5 that its crossing logic needs
and 3 of margin. The tracker's four-stage turn delay, which is not reset,
is clocked in every cycle of the core reset and holds known values after
four of them. The data fields of the ranks may stay unknown, since every
valid bit is reset and R7 loads zero for an invalid word. The AXI reset is
held for 4 cycles, the 3.5 above rounded up. A reset of one domain alone
leaves the other domain running, as described in the Interface document,
section Resets.

The resets are asynchronous inputs. Each path from a reset port to its
synchronizers is held to the raw resets' bound above, and the reset's
release is timed within the domain.

Views and corners
-----------------

Every level is synthesized, laid out, checked and signed off on one set of
views: the kit's current release. The standard cells' Liberty is release
0.1.4 at each corner, and the technology LEF, cell LEF, cell GDS and cell
netlist are the kit's. Each SRAM's Liberty, LEF, GDS, netlist and model
come from the kit's SRAM library. The flow platform's older copies are not
read. The platform gives only what the kit lacks: the stream writer's layer
map and technology template, and the wire values that the flow estimates
with before extraction. The extraction rules are the kit's, which the
platform's copy equals.

.. list-table::
   :header-rows: 1

   * - Corner
     - Supply and temperature
     - Judges
     - Extraction
   * - ``slow_1p08V_125C``
     - 1.08 V, 125 C
     - setup, hold, slew, capacitance
     - maximum RC
   * - ``typ_1p20V_25C``
     - 1.20 V, 25 C
     - power, clock slew
     - nominal RC
   * - ``fast_1p32V_m40C``
     - 1.32 V, -40 C
     - hold, slew, capacitance
     - minimum RC

The kit characterizes its SRAMs' fast view at -55 C, and that view stands
in for the fast corner.

Against the platform's copies, three differences of the current release
bear on this block (the view comparison in the runs records gives every
figure):

- Each cell input now has a capacitance range in place of one value. Its
  top end is about 10% higher and its bottom end about 10% lower, and the
  timer loads late paths with the top and early paths with the bottom. The
  tables are otherwise the same, so a late path of 40 cells arrives about
  4% later and an early path comes sooner. Release 1.5's layouts lost 0.26
  to 0.33 ns of setup at the slow corner and 0.03 to 0.05 ns of hold at
  the fast corner from it.
- The single-port SRAMs' Liberty states the output limit as 64 fF, which
  the platform's copy gave as a string that read as nothing, so repair now
  keeps each read data net under it.
- The technology LEF sets the TopMetal1 pitch to 3.28 um, adds a spacing
  table to TopMetal2, drops Metal2's wire extension and generates the vias
  from Metal5 to TopMetal1 with 0.1 um of Metal5 and 0.42 um of TopMetal1
  around the cut. The power grid's straps keep their own pitch, and the
  kit's DRC deck judges the vias.

Closure on these views
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's layouts, timed on these views without change, kept every
limit but the setup margin of revisions 2 and 3 (+0.416 ns) and of the
derivative (+0.333 ns), against the 0.43 ns that this specification keeps
(the record of release 1.5 on the kit's current views). Every level is
therefore built again from synthesis with the same floorplans, settings and
margins: repair after the tree aims at 0.6 ns of setup, hold keeps 0.1 ns
in the flow, and the SRAM clock windows, skew bound and spare plan stand.
Synthesis maps to the slower cells, so the products rank keeps its margin
without a change of RTL. The revisions are made again as late changes on
the new base's routed database by their own scripts, with the same budgets
(200 cells, 1% of instances moved, revision 3 in metal only). The rounding
change finds bit 0 of each lane's update adder by function, and synthesis
may fold that bit's carry into a wider cell of bit 1, so each such cell
takes the new carry on both pins of the pair that formed it. The turn slip
change hangs the new loads of an existing register on a buffer of its own
beside that register: on the new base its first run loaded the turn
marker's output with three cells far away and left +0.353 ns on the read
of the turn counter. Every clock tree is built again, and the route stage
now holds each register tree's common trunk while it evens the trees (see
Clocks). On these views the tree builder made the derivative's tree deeper
with five sinks a leaf, so its leaves take six, as the fast grade's and
the long record's do. The floorplan takes TopMetal1's track pitch from the
technology LEF. No masks of an earlier release exist, so revision 3 stays
a metal-only change against the rebuilt revision 2, whose layers its
frozen check compares.

Clocks
------

``core_clk`` enters on the west edge. A trunk carries it to the middle of
the register mass above the span, and the tree branches from there to the
slices, the band, the tracker and the register interface. The core tree's
skew among registers is at most 150 ps, not counting the intended offset of
the macro clock pins. Every clock net keeps the kit's fanout limit of 8.

The clock pins of all ten macros are tapped from the tree about 1 ns ahead
of the registers at the slow corner. The macros' input hold time is up to
1.04 ns at the slow corner and 0.40 ns at the fast corner, and the registers
that drive the macro pins sit beside them. The hold slack at a macro input
is about the offset plus the launch delay of the driving register, less
the hold time and the 50 ps hold uncertainty. With a launch delay of about
0.22 ns at the slow corner:

- an offset of 0.5 ns gives 0.5 + 0.22 - 1.04 - 0.05 = -0.37 ns, on some
  300 pins,
- an offset of 1.0 ns gives 1.0 + 0.22 - 1.04 - 0.05 = +0.13 ns.

The offset is made of clock buffer delay, so it shrinks at the fast corner
together with the hold time, and the hold report at both corners after the
tree confirms it. Any delay cells that remain are counted in the area. The
same offset adds 1 ns to the read path, because the read data starts 1 ns
earlier (see Timing).

The routes shift both trees by up to 0.25 ns against the estimates that the
tree is built on. After routing, each macro clock pin more than 1.12 ns
ahead of the registers' mean at the slow corner, with maximum RC, gets a
buffer or delay cell in front of it (the evening below can then make the
registers later again, so the final offsets may stand above 1.12 ns inside
the window of 0.75 to 1.25 ns), and each leaf of the core tree whose
registers all come 55 ps or more ahead of the mean gets a buffer of its own
size in front. Evening can make the core tree later as a whole, so after
it the ``axi_clk`` tree gets a buffer beside its port until the two trees'
mean insertions match within 50 ps. Run G has its macro clock pins 1.11 to
1.18 ns ahead and 133 ps of core skew, both at the slow corner.

The evening judges the skew within each tree, so it is free to shrink the
buffers that every register of a tree passes through, which moves the
whole tree against the held macro branch at no cost in skew. Two similar
layouts of the long-record derivative came out 0.14 ns apart that way, and
one had its SRAM clocks out of their window. The route stage therefore
holds each tree's common trunk, the single-load buffers from the clock
port down to the first branch, while it evens the trees.

The ``axi_clk`` tree serves the AXI channel logic at the west end of the
band. Its insertion delay is matched to that of the core tree within 150 ps,
because the crossings between the two domains are timed as synchronous
paths.

Clock gating
------------

Clock gates are instantiated through a wrapper around the kit's
scan-enabled latch gate (``sg13g2_slgcp_1``), with its test enable on
``scan_en``. They gate data fields only.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Registers
     - Enable
   * - Data fields of R0 to R6 in the slices
     - the word is valid
   * - State copies in the band and the slice (n+3 to n+5)
     - the word is valid
   * - Update registers beside port B
     - the word's write decision
   * - Gains, settings and selections
     - write decode of the register
   * - Each trajectory entry's taps, turn bits and lane
     - capture by its selection
   * - Each trajectory entry's residual and valid bit
     - the residual capture two cycles later
   * - Divider
     - busy
   * - Turn count
     - the turn marker
   * - Trigger turn
     - a trigger is taken
   * - Turns left
     - a trigger is taken, or a marker while counting down
   * - Turn bits beside the tracker (four ranks)
     - a rank differs from the one before it
   * - Answer of an AXI read of the background
     - the read is answered
   * - Gain copy in each multiplier
     - the copy differs from the gain
   * - Each selection's slot and lane
     - its own conversion differs from what it holds

Valids, write enables, memory enables, the write decisions, the slot
numbers that the repeat compare reads and state machines are never gated.
The read registers and R7 are not gated either, because they must load in
every cycle. The gates of the turn count, the trigger turn, the turns left,
the turn bits, the background answer, the gain copies and the selections
pass an edge exactly when their registers would change, so these registers
hold the same values as they would without the gates. The taps and the
residuals reach the trajectory entries' data pins only in a cycle that
captures from them, and are held at zero otherwise, since the entries' data
pins would follow them in every cycle although their clocks are gated.

Scan
----

Every flop is a scan flop. The flops are stitched into eight chains of
about 578 flops (4,623 / 8 in run H), balanced within one flop and ordered
by location after the first global placement. The chains run from
``scan_in[i]`` to ``scan_out[i]`` on the west edge.

In the ``shift`` mode both clock ports carry the 40 ns tester clock (25
MHz), so a chain may cross between the two trees where hold allows. One
load of the chains takes about 579 x 40 ns = 23.2 us. With ``test_mode``
high, the reset synchronizers are bypassed, every macro's enables are held
low, the BIST ports are tied off and every ``*_DLY`` pin is tied high.

Floorplan
---------

The die is a rectangle of 1.6:1 with its long edge south, facing the front
end. The core is sized so that cells and macros fill 46% of it at the
floorplan.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Size
     - Area (mm2)
   * - 512x32 two-port macro
     - 685.49 x 219.77 um
     - 0.1507
   * - Seven background macros
     -
     - 1.0546
   * - 512x64 single-port macro
     - 784.48 x 191.34 um
     - 0.1501
   * - Three trajectory macros
     -
     - 0.4503
   * - Standard cells (estimate)
     -
     - 0.53
   * - Total
     -
     - 2.035

The core area is 2.035 / 0.46 = 4.424 mm2. At 1.6:1 its height is the
square root of 4.424 / 1.6, that is 1.663 mm, and its width 2.660 mm. The
core is therefore about 2.66 x 1.66 mm, which gives a utilization of 2.035 /
4.416 = 46.1%. The margin between die and core is 1.6 times wider on the
west and east edges than on the south and north edges, so that die and core
keep the same ratio. The die size itself is set when the RTL is frozen, from
the cell area of the scan-inserted netlist.

The macros have their pins as 0.26 um Metal2 squares along one long edge,
which is the south edge in R0. Every macro keeps its pin edge horizontal
and faces logic. The corner macros are placed MX, with their pins north,
and the others R0, with their pins south. Macro halos are 40 um, channels
that face macro pins are at least 100 um wide, and soft blockages keep
logic out of the mouths of the channels.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - South-west and south-east corners
     - Background macros 0 and 4, pins facing north
   * - Center, from the span up to the first row, about 900 x 600 um
     - The three bucket slices in pin order from west to east, with the
       input and output registers at their own pins
   * - Band above the corners
     - Update lanes and read registers beside each macro's pins. Tracker,
       slot counter, turn and recording control and the register interface
       at its west end
   * - First row
     - Background macros 1, 2 and 3, pins facing south onto the band
   * - Second row
     - Background macros 6 and 5 and one trajectory macro, pins facing
       south into a channel. The buses reach the band through the gaps of
       the first row
   * - North row
     - Two trajectory macros, pins facing south into a channel that runs to
       the west corridor
   * - West corridor
     - Buses of the trajectory macros and of background macro 6 down to
       the band

The heights of the rows add up as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - From south to north
     - Height (um)
   * - Center region and band (corner macros 219.77, band 380)
     - 600
   * - First row
     - 219.77
   * - Channel to the second row's pins
     - about 200
   * - Second row
     - 219.77
   * - Channel to the north row's pins
     - about 229
   * - North row
     - 191.34
   * - Core height
     - 1,660

The widths of the rows leave room for the gaps and the corridor.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Row
     - West to east
     - Used (um)
     - Spare (um)
   * - South
     - macro 0, band column, slices (900), band column, macro 4
     - 2,271
     - 389
   * - First
     - corridor, macro 1, gap, macro 2, gap, macro 3
     - 2,056
     - 604
   * - Second
     - corridor, macro 6, trajectory macro, macro 5
     - 2,155
     - 505
   * - North
     - corridor, two trajectory macros
     - 1,569
     - 1,091

A corridor of about 200 um and two gaps of about 200 um fill the spare width
of the first row. Each gap keeps about 120 um of placeable width between the
halos.

Region heights follow from their contents at a placement density of about
60%. The slices hold about 0.26 mm2 of cells in 900 x 600 um, a density of
48%. Near the update lanes and the turn logic the placement density stays
at or below 70%, to leave room for the late changes.

South pin span
~~~~~~~~~~~~~~

All 338 button and residual pins (192 + 1 + 144 + 1) lie in a span of 900
um centered on the south edge. From west to east the span holds
``fe_valid``, then for each bucket its four button buses and its three
residual buses, then ``fe_residual_valid``. At a mean pitch of 2.66 um the
pins cover 337 x 2.66 = 896 um. The pins sit on the Metal2 tracks (0.42 um),
so two neighbours are 6 or 7 tracks (2.52 or 2.94 um) apart. The order and
positions are listed in the Integration notes, section South pin span.

Power grid
----------

Standard cells are fed by Metal1 rails along the rows and by vertical
TopMetal1 straps, with a VDD and a VSS strap in each 100 um of width to
start with. The rails reach the straps through via stacks. Across each macro,
horizontal Metal5 straps cross the macro's vertical Metal4 supply pins (VDD,
VDDARRAY and VSS) and connect up to the TopMetal1 straps. The block draws no
TopMetal2, which belongs to the chip.

The chip feeds the TopMetal1 straps from its own TopMetal2, so sign-off
takes its power sources at the crossings of the two, at the pitch given in
the Integration notes, section Power. The static drop is at most 3% of the
supply on each rail, measured from those crossings. The strap pitch is
tightened if the drop exceeds that.

Timing
------

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the port registers, so the
insertion delay of the tree neither adds to nor takes from them. The time
left inside the block is the period less the outside delay and the setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 16 34

   * - Ports
     - Clock
     - Outside delay (ns)
     - Left inside (ns)
     - Path inside the block
   * - ``fe_button``, ``fe_valid``
     - ``core_clk``
     - 3.0 in
     - 8.525 - 3.0 - 0.26 = 5.265
     - pin to R0 at the pin, and ``fe_valid`` to the clock gates of R0
   * - ``fe_residual``, ``fe_residual_valid``
     - ``core_clk``
     - 3.4 out
     - 8.525 - 3.4 - 0.26 = 4.865
     - R7 at the pin to the pin
   * - ``tim_turn``, ``tim_trigger``
     - ``core_clk``
     - 4.3 in
     - 8.525 - 4.3 - 0.26 = 3.965
     - west pin to the slot counter and the recording control at the west
       end of the band
   * - ``s_axi_*``
     - ``axi_clk``
     - 7.7 in and out
     - 17.05 - 7.7 - 0.51 = 8.84
     - west pins to and from the channel logic
   * - scan ports, and every port in ``shift``
     - shift clock
     - 10 (a quarter of 40)
     - 40 - 10 - 0.26 = 29.74
     - pins to and from the chain ends

The minimum delays are zero, so every input path must also cover the hold
time of its register and the 50 ps hold uncertainty. The core skew of 150
ps keeps the registers on port paths close to their mean clock arrival,
within the bound that sign-off checks.

Rank timing
~~~~~~~~~~~

A rank of scan flops costs about 0.45 ns clock-to-output and 0.3 ns setup
at the slow corner. With 0.26 ns of uncertainty, 150 ps of skew and 5%
derate on the logic, about 7.0 ns of the 8.525 ns period is left for logic
and wire. The delays below are estimates from the kit's slow-corner Liberty
and are confirmed by placed timing.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Stage
     - Longest logic
     - Estimate (ns)
   * - R0 to R1
     - Wire from the span up to 600 um
     - 1.5
   * - R1 to R2
     - 16 x 14 product, 30-bit add with the rounding constant, and
       saturation
     - 5.0
   * - R2 to R3
     - 17-bit add
     - 1.5
   * - R3 to R4
     - 18-bit add or subtract
     - 1.5
   * - R4 to R5
     - 25-bit subtract
     - 2.0
   * - R5 to R6
     - Wire from the slice to the band, shift by k (three mux levels) and
       24-bit add, or the residual's 19-bit add and saturation
     - 4.0
   * - R6 to R7
     - Wire from the slice to the span
     - 1.0

The slot counter drives the port A address at edge n, and the macro samples
it about 1 ns before edge n+1. The address therefore has 8.525 - 1.0 - 0.26
= 7.27 ns, less the macro's setup, to reach seven macros across the die.

The read data leaves the macro 6.6 ns after its clock at the slow corner,
that is 5.6 ns after edge n+1, and is captured at the pins at edge n+2. The
capture leaves 8.525 - 5.6 - 0.26 - 0.3 = 2.37 ns, less the derate on the
macro's delay (0.33 ns) and a few tens of picoseconds of wire, so about 2 ns.
Without the early tap the margin would be about 1 ns. From the read
registers the state has two full cycles, through the band register at n+3,
to reach the slice at n+4.

The write to port B starts from registers beside the pins at edge n+6, and
the macro samples it about 1 ns before edge n+7, which leaves about 6.5 ns
of setup margin on a short path.

Setup margin
~~~~~~~~~~~~

The base and every revision keep at least 0.43 ns (5% of the period) of
setup slack at the slow corner, so that later changes have room. The
routes took about 0.1 ns from the worst slack after the tree, and the
rounding change 0.1 to 0.3 ns of the worst slack of the revisions, so the
repair after the tree aims at 0.6 ns.

Size
----

The planned size of the block is the size measured on the frozen RTL, with
``GAIN_WIDTH`` at 14, the top of its range. The design is neither padded
nor cut to reach an estimate.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Count
     - Cells
     - Measured by
   * - Synthesized netlist, standard cells (and 10 SRAMs)
     - 28,725
     - synthesis, run record 1
   * - Synthesized netlist, buffers and tie cells aside
     - 27,486
     - sign-off's size check, run G
   * - Placed standard cells, fill aside
     - 39,029
     - ``scripts/cell_classes.py`` on run G

The placed cells of run G fall into these classes. Clock gates count with
the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Class
     - Cells
   * - Logic
     - 20,010
   * - Scan flops
     - 4,719
   * - Buffers and inverters
     - 9,316
   * - Clock tree cells and clock gates
     - 1,619
   * - Tie cells
     - 2,230
   * - Hold delay cells
     - 208
   * - Antenna diodes
     - 3
   * - Spare gates and flops
     - 672
   * - Tie cells of the spares
     - 252
   * - Total
     - 39,029

Placement adds to the synthesized netlist the tie cells for the SRAMs'
constant pins, the port buffers and the repair buffers, the clock trees and
the hold delay cells. Each late change's move budget is 1% of the placed
cells of the layout that it starts from, counted the same way. The sign-off
limits set a ceiling of 62,000 cells, twice the estimate below, for the
size check, which holds the synthesized cells without buffers and ties to
1.5 times that ceiling.

Before the first synthesis the design was estimated at these counts, at
``GAIN_WIDTH`` 12, against about 31,000 cells.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Cells
     - Estimate
   * - Flops
     - about 4,300
   * - Multipliers
     - about 11,000
   * - Other logic
     - about 11,000
   * - Buffers, clock and tie cells
     - about 4,000
   * - Total
     - about 30,300

The multipliers scale roughly with ``GAIN_WIDTH``, by about 900 cells a
bit. The first synthesis counted the cells, and ``GAIN_WIDTH`` was then set
within 10 to 14 to come nearest the estimate. The register map does not
depend on it.

The first synthesis of the full design (slow corner, registers kept, before
placement) gave these counts, SRAMs included.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ``GAIN_WIDTH``
     - Cells
     - Registers
   * - 10
     - 25,334
     - 4,695
   * - 11
     - 26,436
     - 4,707
   * - 12
     - 27,627
     - 4,707
   * - 13
     - 28,061
     - 4,719
   * - 14
     - 28,735
     - 4,719

``GAIN_WIDTH`` was set to 14 because every width came out below the whole
estimate. That compared unlike counts: the estimate includes about 4,000
buffers, clock and tie cells that synthesis does not make, and against the
remaining 26,300 a width of 11 is the nearest. The RTL is frozen at 14, the
top of the range and the finest gain step, and the register map does not
depend on the width.
The count grows by about 850 cells a bit on average, less than estimated.

Late changes
------------

Two functional changes are planned after the netlist is frozen. Each is a
script on the routed database, adds at most 200 cells and moves at most 1%
of the placed instances. The clock tree, the macros and the pins stay as
they are, and new flops join existing clock leaves and scan chains.

Rounding changes the update of each lane from truncation to rounding to
nearest, by a carry into bit 0 of the update adder from ``d[k-1]``. This is
about seven cells in each of the nine lanes. Each lane's update is a kept
hierarchical instance, so the change script finds the nine adders by name.

Turn slip adds a sticky flag at ``STATUS`` bit 9, which reads zero in the
base revision. It is set when a turn marker arrives other than 432 cycles
after the previous one, and it is cleared by writing 1. It takes about 40
gates and three flops beside the slot counter. The clock leaves near the
update lanes and the turn logic keep room for three more sinks under the
fanout limit of 8, with the spare flops counted as sinks. A change script
picks a new register's neighbour among the registers of the patched
synthesis, which holds no spare, so a new register never takes a spare's
tied reset or scan enable. The leaf that it takes starts at the same clock
gate or port as the neighbour's clock in that synthesis, so a register
that the patched RTL clocks freely never lands behind a gate.

A third change, after the masks of the base layers, may only rewire spare
cells that the base already holds (see Spare cells). It adds, removes and
moves no cell. A fourth, the stream gap flag at ``STATUS`` bit 10, is made
the same way on the third and is the first to take a spare flop into use:
a sticky flag, set by a word without ``fe_valid`` that follows a valid word
in a running stream, and cleared by writing 1 with the timing of ``SLIP``.
Its register is one spare flop and its logic eight spare gates of two
clusters (the Late changes document, section Stream gap).

Spare cells
-----------

The base carries spare gates and flops, so that a change after tape-out
needs new metal masks only. Every spare is a placed, powered cell with its
inputs tied and its outputs open. A metal-only change takes spares near the
logic that it changes, connects their pins to that logic in the metal
layers and leaves every other cell, the fill and every base layer as they
are.

Mix of a cluster
~~~~~~~~~~~~~~~~

Spares stand in clusters of sixteen cells, the same mix in every cluster.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Cell
     - Count
     - Reason
   * - ``sg13g2_inv_2``
     - 2
     - Inverts a signal, or as a pair buffers it. The size 2 drives the
       wire back from the cluster to a load up to the reach below.
   * - ``sg13g2_buf_4``
     - 1
     - Drives a net with up to eight loads, or one that the change makes
       long, within the slew limit.
   * - ``sg13g2_nand2_1``
     - 2
     - Gates or combines two conditions. NAND and NOR together make any
       function, and a change often needs a set and a clear term.
   * - ``sg13g2_nor2_1``
     - 2
     - As the NAND, for conditions that are true low.
   * - ``sg13g2_nand3_1``
     - 1
     - A three-term condition, such as a decode.
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - Adds a term to an enable or a status bit without an inverter. Both
       late changes so far widened such conditions.
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - And-or and or-and terms in one stage, as in a set-over-clear flag.
   * - ``sg13g2_xor2_1``
     - 1
     - Inverts a bit under a condition, or compares two bits.
   * - ``sg13g2_mux2_1``
     - 1
     - Selects between an old and a new source of a field.
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - A new register. It is the design's own scan flop with reset, so that
       a late register can take its neighbours' reset and, in a later
       change, a place in a chain.

The gates are the smallest sizes that meet the reach below, so that a
spare costs little leakage and area. Each cluster has five ``sg13g2_tielo``
cells, which hold its 29 gate inputs and the flops' ``D``, ``SCD``,
``SCE`` and ``CLK`` low (37 pins), with at most eight pins each (the kit's
fanout limit), and one ``sg13g2_tiehi`` on the two flops' ``RESET_B``. A change disconnects a pin
from its tie net and connects it to its logic. Outputs are left open.

Reach and pitch
~~~~~~~~~~~~~~~

A change through a spare adds a detour to the path: the wire from the
logic to the nearest cluster and the wire back. The detour and one spare
gate may take 10% of the ``core_clk`` period, 0.85 ns at the slow corner,
so that a change reaches a cluster and returns well within one cycle and
fits the slack of nearly every path of the base.

At the slow corner a gate of size 1 drives a wire at about 0.75 ps per
micrometer: its output resistance of about 4.3 kOhm, from the slope of the
delay tables of ``sg13g2_nand2_1`` and ``sg13g2_or2_1`` at loads above 65
fF, times the platform's 0.173 fF/um of signal wire. The wire's own RC,
0.5 x 2.07 Ohm/um x 0.173 fF/um x L^2, adds 0.018 ps per (10 um)^2. A reach
of R um, there and back, therefore costs 2 x (0.75 R + 0.00018 R^2) ps,
and the spare gate itself up to 0.16 ns (``sg13g2_or2_1`` at light load).
With R = 360 um the detour is 0.59 ns and the whole 0.75 ns, inside the
0.85 ns. The reach R is the Manhattan distance from any logic cell or flop
to the nearest cluster, and it is at most 360 um.

The standard-cell area is divided into tiles no wider and no taller than
the reach: the core's 2,654.88 x 1,659.42 um gives 8 x 5 tiles of 331.9 x
331.9 um. Each tile that holds logic cells or flops after global placement
gets a cluster at the centre of those cells, so that clusters stand
where changes can happen. Tiles with nothing but buffers get none, and so do
the empty parts of the core. The tiles above the first row hold the lanes
and registers in front of the second and north rows' macros, so about a
third of the clusters stand in those channels, beside that logic. The
centre of a tile's cells need not lie within the reach of all of them, so
the stage then measures the reach of every logic cell and flop and adds a
cluster at the farthest one until every one is within the reach.

Near the logic that the late changes have touched, each of the following
gets one more cluster at the centre of its cells: the nine update lanes
beside the background SRAMs (``u_datapath.u_slice*.g_quantity[*].u_lane``),
the turn logic (``u_turn``) and the register block (``u_regs`` and
``u_axi``). These eleven cover the turn slip and the rounding.

Count
~~~~~

On the base's global placement, 31 of the 40 tiles hold logic, so the base
has 31 + 11 = 42 clusters of 16: 672 spare gates and flops and 252 tie
cells. Against the 38,328 placed cells of the base before spares (run F),
that is 672 / (38,328 + 924) = 1.7%, inside the 1% to 2% that is usual for
a block that expects late changes. Run G has 39,029 placed cells, of which
the spares are 1.72%, and its farthest logic cell lies 309 um from a
cluster. The count follows from the reach, and the reach from the period,
so a faster clock would need more clusters.

Insertion
~~~~~~~~~

The flow inserts the spares in a stage of its own (``flow/spares.tcl``)
after the global placement for timing and its repairs, and before the
detailed placement. The stage finds the tiles, the cells in each tile and
the late-change groups by query of the placed database, creates each
cluster's cells beside the cluster's point, and leaves it to the detailed
placement to legalize them with everything else.

- Gates and tie cells are ``dont_touch``, so that no repair resizes,
  buffers or removes them.
- Flops are not ``dont_touch``, because the clock tree tools stop on a
  register that they may not touch. Nothing else changes them, since no
  timed path starts or ends on them.
- Flops are kept out of the scan chains: the stage runs after the chains
  are stitched, and the chain checks leave out cells named ``spare_*``.
  Their ``SCE`` and ``SCD`` are tied low. A change that takes a spare flop
  into use also stitches it into the shortest chain in metal: its ``SCE``
  on a neighbour's scan enable, its ``SCD`` on that neighbour's ``Q``, and
  the ``SCD`` of the neighbour's successor on the spare's ``Q``. The
  neighbour is the register of a shortest chain nearest the spare whose
  ``Q`` has room for one more load, and the scan enable and the reset are
  those of the nearest register whose net on that pin comes from the same
  source and has room.
- The flops' clock pins do not join the tree; they are tied low. With
  the clock pins on ``core_clk``, the tree builder gave the flops of
  clusters far from other registers leaves of their own, which came up to
  135 ps early on the routes (240 ps of skew before the routed tree was
  evened, against 199 ps without them). Evening that made the whole tree
  0.2 ns later, which put the SRAM clock pins up to 1.256 ns ahead and the
  ``axi_clk`` tree 283 ps early, outside their windows (see Clocks). A
  change that takes a spare flop into use connects its clock pin in metal
  to a leaf of its clock that has room under the fanout limit and an
  arrival inside the tree's spread, 10 ps from either end, as revisions 1
  and 2 choose leaves for their new registers. Of such leaves with a pin
  within 100 um of the spare, the one with the fewest sinks is taken, and
  of equal ones the nearest, so that the pin of 2.9 fF and its short wire
  go to the leaf that the tree left lightest.

Cells are named ``spare_c<cluster>_<n>_<cell>`` (such as
``spare_c41_06_nor2_1``) and tie cells ``spare_c<cluster>_tie_<n>``, so that
the cell counts, the checks and the change scripts find them by name.
``scripts/cell_classes.py`` counts spare gates and flops, and spare tie
cells, as classes of their own.
The floorplan check holds their number, each cluster's mix, the reach of
every logic cell and flop, and a cluster at each late-change group.

Power
-----

Sign-off reads the power of the final netlist with its extracted wires at
the typical corner (1.2 V, 25 C), in the ``func`` mode, over the whole
``test=workload`` run of the testbench: 5,101 cycles of 8.525 ns, with a
valid word in every cycle after the first 11% of the run, a marker every
432 cycles, eight selections and ten turns. The limit is 104.0 mW, for the
base and for every revision.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run G, the base of release 1.1, read 113.0 mW. The tables split it by the
cell classes of ``scripts/cell_classes.py`` and by unit
(``scripts/power/power_split.py`` gives a cell that synthesis or the layout
named to the unit of the nearest named cell that it drives), beside run H,
the base of this release.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Run G (mW)
     - Run H (mW)
     - Change
   * - SRAMs, with the added trajectory access power
     - 65.20
     - 59.06
     - -6.14
   * - Scan flops
     - 26.81
     - 22.86
     - -3.95
   * - Clock tree cells
     - 8.97
     - 8.41
     - -0.56
   * - Logic
     - 7.23
     - 6.67
     - -0.56
   * - Buffers and inverters
     - 4.60
     - 3.94
     - -0.66
   * - Hold delay cells
     - 0.23
     - 0.27
     - +0.04
   * - Spares, ties and diodes
     - 0.00
     - 0.00
     -
   * - Total
     - 113.04
     - 101.21
     - -11.83

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Run G (mW)
     - Run H (mW)
     - Change
   * - Background store
     - 73.57
     - 66.91
     - -6.66
   * - Twelve multipliers
     - 11.57
     - 8.94
     - -2.63
   * - Nine lanes
     - 10.44
     - 10.06
     - -0.38
   * - Rest of the three slices
     - 9.36
     - 9.18
     - -0.18
   * - Tracker, with its three macros
     - 5.13
     - 3.69
     - -1.44
   * - Control, registers, turn, AXI and resets
     - 2.98
     - 2.42
     - -0.56

In each cycle of run G a background macro read (36.0 pJ at the typical
corner) and wrote (42.3 pJ), which is 64.3 mW for the seven. Of the rest,
about 22 mW was the clock pins of the flops (4.7 uW for each flop clocked in
every cycle, whether its data moves or not) and 9 mW the clock tree, so the
clock carried most of the power that the limit could take.

Measures
~~~~~~~~

The measures were tried in this order. Each prediction is worked from the
figures of run G; each result is sign-off's power check on a routed layout,
or the flow's estimate after the tree (``make estimate-8_cts``) where the
table says so. A measure that did not pay was dropped. The runs are those of
the records.

.. list-table::
   :header-rows: 1
   :widths: 34 26 22 18

   * - Measure
     - Prediction
     - Result
     - Kept
   * - Port A selected only for a live word or while an AXI read of the
       background is in flight (Background store)
     - 19.7% of cycles read nothing that is used: 7 x 36.0 pJ x 117.3 MHz
       x 0.197 = 5.8 mW
     - with the next, -6.5 mW of SRAM power, enables held high as below
     - yes
   * - No clearing writes after a whole pass (Background store)
     - 2.5% of cycles: 7 x 42.3 pJ x 117.3 MHz x 0.025 = 0.9 mW
     - see above
     - yes
   * - Clock gates on the turn count, trigger turn, turns left, turn bits
       and background answer (144 flops)
     - 144 x 4.5 uW, less five gates and their leaves: 0.5 mW
     - -0.4 mW of flop power (estimate, run X2)
     - yes
   * - Clock gates on the read registers
     - 0.2 mW
     - about 0 mW (estimate): their own branches of the tree cost what their
       gates save
     - no
   * - Clock gates on the selections, passing an edge only when a
       selection's conversion changes it
     - 96 x 4.7 uW: 0.45 mW
     - 0.49 to 0.05 mW of selection power (run X20); a first form that
       passed every eighth edge read +0.95 mW (estimate), since the data
       pins then moved in every cycle
     - yes
   * - Taps and residuals held at the trajectory entries' data pins
       between captures
     - 1.2 mW of the entries' data pins (run X20)
     - 1.20 to 0.09 mW of the entries' data pins (runs X20 to H)
     - yes
   * - One rank of amplitudes in place of two partial products in each
       multiplier, with a gated copy of the gain (R1 above)
     - 30 fewer flops clocked in each of twelve: about 2.3 mW with their
       leaves
     - -3.4 mW (runs X10 to X12B)
     - yes
   * - Placement that prices the registers' clock pins, so that registers
       line up for their clock
     - shorter leaves
     - -1.2 mW of clock power (estimate, runs X2 to X8)
     - yes
   * - Trajectory macros selected only where an entry or a word lies
     - 44% of the accesses: 0.5 mW
     - 0.93 to 0.41 mW of trajectory access power (own count below)
     - yes
   * - Leaves filled to the fanout limit of 8
     - fewer leaf buffers
     - +0.6 mW (estimate, run X1): larger buffers for the same slew
     - no
   * - Leaf slew aim of 150 or 200 ps in place of 84 ps
     - smaller leaf buffers
     - -0.5 to -1.6 mW (estimate), with 219 to 423 ps of skew at the tree
     - no
   * - Removing the 3,336 buffers of placement and repairing again
     - fewer buffers
     - no change: repair put back buffers on the same long wires
     - no
   * - Synthesis with a price on power
     - less switching
     - +0.1 mW (estimate, run X5)
     - no
   * - Skipping a write whose word equals the stored one
     - a share of 34.6 mW of writes
     - none of the 4,096 running writes stores an equal word
     - no
   * - Reset distribution
     - the reset nets toggle twice in the run
     - 0.0 mW
     - no change

Setup is repaired to 0.6 ns after the tree (see Timing), which the
measures above do not cost back: run H keeps +0.837 ns at sign-off.
The worst path to the new R1 to R2 stage, from the gain registers, keeps
+0.84 ns.

The ranks of the multipliers, the two changes of port A and port B access
and the trajectory selects change registers or macro pins, so they are shown
by the testbench, its coverage and its mutants, and by a differential run
that compares every port with release 1.1's RTL in every cycle on four
seeds of 400,000 cycles (``make power-diff``), except the register bus
around the cycles that the register bus repair changes (the Late changes
document, section Register bus repair), which the run states. The clock gates keep every
register's next value and are proved equal to release 1.1's RTL with the
other changes taken out of a copy (``make power-equiv``). The gate that
holds the trajectory entries' data inputs at zero between captures keeps
the registers too, but the proof did not decide it (exit 2), so the copy
takes it out as well. A property proof of the tracker alone
(``make gate-proof``) shows by induction that the tracker with the gate
equals the tracker without it, as the copy has it, at every port, store
input and register from any common state, with ``scan_en`` low and the
trajectory store cut at its pins. The two proofs share the edit that takes
the gate out, so together they cover it.

Macro accesses
~~~~~~~~~~~~~~

Sign-off prices each state of a macro's clock pin by the product of its
pins' shares of high time. The read enable of port A and the write enable of
port B of the background macros stay high outside test mode, and only the
macro selects follow the accesses, so that product is exact there. A
trajectory macro needs its read and write enables as well, which lie inside
its select, and the product counts its accesses at a small fraction of
their share. ``scripts/power/macro_correction.py`` counts the real share of
each state from the workload's activity and adds the difference to each
trajectory macro instance (``signoff/itt_macro_power.toml``, generated by
``make macro-power``): 0.13 mW an instance on run H.

The revisions take the base's count. The derivative and the fast grade
count the correction from their own workload runs, each on its patched
testbench and RTL at its period (``make c-macro-power`` and
``make f-macro-power``, which write ``signoff/itt_c_macro_power.toml`` and
``signoff/itt_f_macro_power.toml``). Before, both took the base's count.

.. list-table::
   :header-rows: 1
   :widths: 31 17 26 26

   * - Level
     - Period (ns)
     - An instance (mW)
     - Three macros (mW)
   * - Base and revisions
     - 8.525
     - 0.1332
     - 0.40
   * - Derivative
     - 8.525
     - 0.1332
     - 0.40
   * - Fast grade
     - 7.143
     - 0.1590
     - 0.48

The changes of the derivative leave the trajectory accesses of the workload
as they are, so its count equals the base's. The fast grade's run has the
same shares of high time, but its accesses come 8.525 / 7.143 times as
often, so its correction is 0.08 mW above the base's count.

The flow's estimate reads the workload's activity from the RTL run onto the
layout by name and propagates it through the logic. It agrees with
sign-off on the SRAMs, the flops and the clock within a few percent, but
it takes the inputs of a gate to move independently, which put run G's
logic 8 mW and run H's 15 mW above sign-off's. It judges a measure only by
the classes that the measure changes.

Room for the revisions
~~~~~~~~~~~~~~~~~~~~~~

Revision 3 read 0.21 mW above the base on run G, from the cells and wires
of revisions 1 and 2. Run H leaves 2.79 mW of the limit, and its
revisions read 101.43, 101.46 and 101.46 mW.

Derivative outline
------------------

The compact derivative (level ``itt-c``) has revision 3's function, built
from the base RTL with the three change patches (rounding, turn slip and
slip freeze), in a smaller outline. The chip's floorplan takes the area
back from this block. The ports and their order, the clocks and their
constraints, the SRAMs, scan, the spare mix and reach, the grid's pitches
and every limit other than the die area are those of the base. The macro
places, the clock tree, the spare tiles and the grid's straps are built
again for the new outline.

Core and die
~~~~~~~~~~~~

The base's cells with scan flops and spares (518,597 um2) and the ten
SRAMs (1,504,858 um2) fill 55% of a core of 1.6:1. That gives 401 rows of
5,054 sites, a core of 2,425.92 x 1,515.78 um, and with the base's margins
(30.24 um west and east, 18.90 um south and north) a die of 2,486.40 x
1,553.58 um, or 3,862,821 um2. The die may not exceed 3,870,000 um2, which
is 16% less than the base's 4,608,563 um2. At the floorplan the cells and
macros fill 55.1% of the core (520,771 um2 of cells with their scan flops).
The base's 46% cannot hold in this die: at 46% a core of 1.6:1 is the
base's own.

Arrangement
~~~~~~~~~~~

The data flow is that of the base. The front end's buckets enter at the
south span and pass through the three slices with their multipliers. The
update lanes beside each background macro read the background, add the
weighted sample and write it back, and the residuals leave at the span.
The tracker takes taps and residuals from the slices and writes trajectory
entries into the trajectory macros, which the register bus reads from the
west edge.

The base spends a 200 um west corridor on the buses of its north row. The
derivative's first row has only 369 um of width to spare (2,425.92 - 3 x
685.49), so that corridor would leave two gaps of 85 um, which two 40 um
halos close. Instead, all three trajectory macros move into the north row,
and the tracker takes the middle of the second row, below them and above
the datapath. Nothing then needs to pass along the west edge.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - Row (lower edge in the core)
     - West to east
     - Pins face
   * - South (0)
     - background macros 0 and 4 in the corners (MX), slices between them
     - north, onto the band
   * - First (578.34 um)
     - background macros 1, 2 and 3, two gaps of 184 um
     - south, onto the band
   * - Second (926.10 um)
     - background macros 6 and 5 at the ends, the tracker in the 1,054.5 um
       between them
     - south, into channel 1
   * - North (1,323.00 um)
     - trajectory macros 1, 0 and 2, two gaps of 36 um
     - south, into channel 2

Trajectory macro 0 faces the tracker. Macros 1 and 2 stand over background
macros 6 and 5, so all but about 100 um of their pin rows face channel 2
above those macros, and their buses run along channel 2 to the tracker.

From south to north the heights add up as follows. Rows start on whole
rows of 3.78 um, so 1.44 um is left above the north row.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Region
     - Base (um)
     - Derivative (um)
   * - Corner macros and the slices beside them
     - 219.77
     - 219.77
   * - Band, lanes and read registers of macros 0 to 4
     - 380
     - 358.57
   * - First row
     - 219.77
     - 219.77
   * - Channel 1, lanes of macros 6 and 5
     - 200
     - 127.99
   * - Second row
     - 219.77
     - 219.77
   * - Channel 2, the trajectory macros' pins
     - 229
     - 177.13
   * - North row
     - 191.34
     - 191.34

The slices stand between the corner macros' halos, 974.5 um wide. Below
the band that is 0.214 mm2, so the slices' 0.26 mm2 of cells reach up into
the band, as in the base. Channel 1 leaves 48 um of rows between the halos
for each of the lanes of macros 6 and 5, and channel 2 leaves 97 um over
those macros. The rest of their logic takes the middle of the second row
with the tracker.

Halos, channels and gaps
~~~~~~~~~~~~~~~~~~~~~~~~

Every macro keeps at least a 40 um halo, and every row of pins faces at
least 100 um between macros (channel 1 has the least, 128 um). The two gaps
of the north row are narrower than two halos, so the halos overlap there.
No pins face those gaps and no bus needs them.

The SRAMs block Metal1 to Metal4, so every bus between the band and the
rows above comes down the two gaps of the first row, on Metal2 and Metal4.
The first row's halos meet across each gap (92 um each side), so the gaps
keep no rows, rails or supply vias. Soft blockages also keep the band's
cells 40 um below each gap, so that the buses fan out before they meet cell
pins. Metal1, Metal3 and Metal5 run east and west, and Metal5 may cross the
macros between the macro grid's straps. Vertical tracks are 0.48 um apart
and horizontal ones 0.42 um.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Passage
     - Demand (nets)
     - Tracks offered
   * - First row, two gaps of 184 um
     - Background macros 6 and 5 (2 x about 90: 32 bits each of write and
       read data, two 9-bit addresses, controls), taps and residuals into
       the tracker (about 220), register bus to the tracker (about 70),
       clocks, resets and scan (about 20): about 490
     - 384 Metal2 and 384 Metal4 tracks in each gap. The global router
       keeps 65% of Metal2 and 15% of Metal4 in hand, which leaves 460 in
       each gap and 920 in all
   * - Channel 1, 128 um
     - Macros 6 and 5 to the gaps, about 90 on each side
     - 304 tracks on each of Metal1, Metal3 and Metal5
   * - Channel 2, 177 um
     - Trajectory macros 1 and 2 (64 bits in, 64 out, a 9-bit address and
       controls, about 140 each) along the channel to the tracker
     - 421 tracks on each of Metal1, Metal3 and Metal5
   * - Band, 359 um
     - Read and write buses of macros 0 to 4 (216 bits each way over all
       seven macros), the slices' outputs to the span
     - 853 tracks on each horizontal layer

West pins
~~~~~~~~~

The west pins keep their groups and their order at 1.68 um (four Metal3
tracks of 0.42 um) in place of 2.52 um, so that the 138 pins fit below
background macro 1, from 250 um up the core to about 511 um.

Power grid and spares
~~~~~~~~~~~~~~~~~~~~~

The grid has the base's pitches: Metal1 rails, VDD and VSS TopMetal1
straps of 2.2 um at a 100 um pitch and Metal5 macro straps of 2.0 um at 20
um across every SRAM. The chip's TopMetal2 must cross the TopMetal1 straps
at 100 um, as for the base, which gives about 360 source points a net. The
drop limit, 3% of the supply on each rail, is the block's share from those
points. The chip's own TopMetal2 drop adds to it.

The spare tiles are 7 x 5 of 346.6 x 303.2 um, no larger than the 360 um
reach. The tiles with logic and the eleven late-change groups each take a
cluster of sixteen cells. The stage then measures the reach of every logic
cell and flop and adds clusters until all are within 360 um.

The spare flops' clock pins join the ``core_clk`` tree, where the base ties
them low (section Spare cells). In the derivative's smaller core the tree
takes them within the skew limit and the SRAM offset, so a change that
takes a spare flop into use adds no pin to a leaf. Their other inputs stay
tied.

Rules that change
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Rule
     - Base
     - Derivative
     - Reason
   * - Starting utilization
     - 46%
     - 55%
     - The chip takes back 16% of the die, which the base's 46% cannot give.
   * - West corridor
     - 200 um
     - none
     - The first row has 369 um to spare. The trajectory macros move north
       and the tracker sits below them, so no bus runs along the west edge.
   * - First row's lower edge
     - 600 um
     - 578.34 um
     - The core is 144 um lower. The band keeps 359 um of its 380.
   * - Channel below the second row
     - 200 um
     - 128 um
     - It carries only the lanes and buses of macros 6 and 5, and keeps more
       than the 100 um channel rule.
   * - Channel below the north row
     - 229 um
     - 177 um
     - The north row is full, and its buses run along the channel to the
       tracker.
   * - Halos across the first row's gaps
     - 40 um
     - 92 um
     - The gaps carry the buses and keep no rows.
   * - Soft blockage below the first row's gaps
     - none
     - 40 um
     - The buses fan out before the band's cells.
   * - West pin pitch
     - 2.52 um
     - 1.68 um
     - The groups must fit below background macro 1.
   * - Spare flops' clock pins
     - tied low
     - on the ``core_clk`` tree
     - The tree takes them within its limits (run CD7).
   * - Scan chain ends
     - the nearest flop with a working reset
     - the nearest flop whose data input comes only from flops with a
       working reset, ties and the held ports, from any chain
     - A chain ended on a flop that loads an SRAM read, so ``scan_out`` was
       unknown for four cycles after reset (run CD7).

The 40 um halo and the 100 um channel rule stay as the least values. The
floorplan check takes the derivative's utilization, outline, halo and
channel targets from the derivative's own settings
(``flow/derivative/settings.tcl``), and the die area limit is also judged
by sign-off.

Fast grade
----------

The fast grade (level ``itt-f``) serves the chip's next product, which runs
the compact derivative at ``core_clk`` = 140.0 MHz for front ends whose RF is
up to 420 MHz (RF/3, as 117.3 MHz is of 351.9 MHz). It has the derivative's
function, revision 3's, in the derivative's outline. The ports, the residual
latency of seven cycles and the three buckets a cycle are the derivative's,
and so are the SRAMs, scan, the grid, the pins and every limit other than the
clock periods and the power goal. The speed comes from the logic's
structure, from one register copied to where its loads are and from the
layout. No rank is added.

Its RTL is the derivative's with one more patch (``eco/fast.patch``),
applied after the three change patches in the same way.

Clocks and margin
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Clock
     - Period (ns)
     - Uncertainty, setup and hold (ns)
     - Source
   * - ``core_clk``
     - 7.143 (140.0 MHz)
     - 0.26 and 0.05
     - the chip's clock
   * - ``axi_clk``
     - 14.286 (70.0 MHz)
     - 0.51 and 0.05
     - ``core_clk`` divided by two, rising edges aligned
   * - shift, on both ports
     - 40.0 (25 MHz)
     - 0.26 and 0.05
     - the tester

Every setup path keeps at least 0.357 ns (5% of the period) at the slow
corner, as the other levels keep 5% of theirs. The functional constraints
are those of the other levels with the period line changed
(``mk/fast.mk`` writes them into the build folder). The port delays of the
front end, the timing system and the register bus keep their values in
nanoseconds. The scan ports' budget is a quarter of the period, as in the
other levels.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 16 18 38

   * - Ports
     - Outside delay (ns)
     - Left inside (ns)
     - Slack (ns), derivative at 7.143 ns / fast grade
   * - ``fe_button``, ``fe_valid``
     - 3.0 in
     - 7.143 - 3.0 - 0.26 = 3.883
     - +2.49 and +2.80 / +2.35 and +2.45
   * - ``fe_residual``, ``fe_residual_valid``
     - 3.4 out
     - 7.143 - 3.4 - 0.26 = 3.483
     - +2.20 / +1.90
   * - ``tim_turn``, ``tim_trigger``
     - 4.3 in
     - 7.143 - 4.3 - 0.26 = 2.583
     - +0.81 and +1.45 / +1.35 and +1.09
   * - ``s_axi_*``
     - 7.7 in and out
     - 14.286 - 7.7 - 0.51 = 6.076
     - +4.93 in, +5.18 out / +4.70 in, +4.90 out
   * - scan ports in ``func``
     - 1.786 (a quarter of 7.143)
     - 5.097
     - chain ends beside the pins

The front-end ports have their registers at the pins. The timing inputs
pass the turn and trigger logic at the west end of the band before their
first register, and keep more than 1.0 ns.

Rank budgets
~~~~~~~~~~~~

A rank of scan flops costs 0.41 to 0.59 ns clock to output at the slow
corner, by its load, and 0.31 to 0.45 ns setup, by the data's edge. With
0.45 ns and 0.38 ns, 0.26 ns of uncertainty, 150 ps of skew, the 0.357 ns
kept and the 5% late derate on the path (about 0.3 ns), 7.143 - 0.45 - 0.38
- 0.26 - 0.15 - 0.357 - 0.3 = 5.25 ns is left for logic and wire. The middle
column times the derivative's routed layout (run CD8, built for 8.525 ns)
at 7.143 ns, with sign-off's derates, so it shows what the derivative's
structure gives before any change. The last column is the fast grade's
routed layout (run FA7).

.. list-table::
   :header-rows: 1
   :widths: 18 30 12 12 28

   * - Stage
     - Longest logic
     - CD8 at 7.143 ns
     - FA7
     - Change
   * - R0 to R1
     - wire from the span, up to 600 um
     - +5.86
     - +5.53
     - none
   * - R1 to R2
     - 16 x 14 product, add of the rounding constant, saturation
     - -0.69
     - +0.70
     - product built for speed (see Structure)
   * - R2 to R3
     - 17-bit adds
     - +1.71
     - +1.50
     - none
   * - R3 to R4
     - 18-bit add or subtract
     - +1.18
     - +1.18
     - none
   * - R4 to R5
     - 25-bit subtract of the stored state
     - +0.07
     - +0.94
     - built for speed
   * - R5 to R6, state
     - shift by k and 24-bit add
     - -0.37
     - +0.74
     - each lane's own copy of k (see Structure)
   * - R5 to R6, residual
     - 19-bit add and saturation
     - +0.61
     - +1.12
     - none
   * - R6 to R7
     - wire from the slice to the span
     - +2.89
     - +3.67
     - none
   * - SRAM read, background
     - 6.86 ns clock to output and wire
     - -0.15
     - +0.86
     - offset window, registers at the pins
   * - SRAM read, trajectory
     - 6.73 ns clock to output and wire
     - -0.35
     - +0.97
     - offset window, registers at the pins
   * - Port A address and enables
     - slot and turn logic to seven macros
     - +0.10
     - +1.11
     - bounds the window from above
   * - Port B writes
     - registers beside the pins
     - +1.41
     - +2.20
     - none
   * - Trajectory macro inputs
     - tracker registers to three macros
     - +2.83
     - +2.38
     - none
   * - Register bus side
     - channel logic at 70 MHz
     - +2.71
     - +2.54
     - none

No path runs from an ``axi_clk`` register to an SRAM pin: the register
interface reaches the stores through ``core_clk`` registers.

Structure
~~~~~~~~~

Synthesis aims at 95% of the period, so that the 5% kept is planned from
the start and not left to repair. The twelve products are then built as
radix-4 digits with a wide carry network, and their outputs come at 5.48 ns
instead of 6.35 ns in synthesis's estimate. The netlist grows from 29,074
to 29,256 cells and by 385 um2. The same aim speeds up the 25-bit subtract
of R4 to R5.

Holding the gain as radix-4 digits in the gain's copy was also tried in
synthesis. With the aim set, it moved the products' outputs 0.31 ns earlier
again, but the netlist grew by 1,200 cells and 24,000 um2 (120 registers,
the digits' compare in front of each copy's gate and the row selects), and
the products keep +0.70 ns without it (run FA7), so it is not used.

The derivative copies k into one register beside the datapath, from which
36 shifter inputs across the store are fed through a buffer tree of about
1.2 ns. Each update lane now holds its own copy of k beside its adder,
clocked only when it differs from k and in every cycle of the core reset,
as the gain's copy is. Its clock gate is the wrapper's cell with its test
enable on ``scan_en``, so the copies shift with their chains. That adds 32
registers and nine clock gates, and removes the central register and its
tree. The copies take the value that the central register held, one edge
behind k, so the lanes compute as before.

The registers that capture the SRAMs' read data are placed at their pins,
outside the 40 um halo, before global placement and held there through it:
409 of the 416 port A data pins, whose net reaches one register alone. Placed
freely, some went to the logic that reads them, and a read in run FA3 lost
0.5 ns on the wire and the slow edge at the register. The wire then lies
between those registers and the subtract of R4 to R5, which keeps +0.94 ns.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM clock pins, of both ports, lead the registers' mean arrival by an
offset that the read path wants large and the input paths want small. At the
slow corner, with the 5% late derate on the macros, where the offset is the
lead over the mean and the terms for skew and clock variation are 75 ps (half
the skew limit) and 70 ps (5% of the lead's unshared clock path):

- Read capture: the data leaves up to 1.05 x 6.864 = 7.21 ns after the
  macro's clock (background macros; 7.06 ns for the trajectory macros),
  needs about 0.05 ns of wire to the register at the pin and 0.38 ns of
  setup, and keeps 0.26 ns of uncertainty and 0.357 ns of margin. The offset
  must be at least 7.21 + 0.05 + 0.38 + 0.26 + 0.357 - 7.143 + 0.075 +
  0.07 = 1.26 ns.
- Input hold: the macros' hold time at the slow corner is at most 1.38 ns
  on address pins and 1.22 ns on data and mask pins, at the slowest input
  edge of the tables, and a launch delay of about 0.29 ns covers part of it,
  so an offset of 1.38 + 0.05 - 0.29 + 0.075 + 0.07 = 1.28 ns covers every
  input with no hold buffer. At the fast corner the offset is 0.35 to 0.40 of
  its slow value (0.59 ns for 1.48 ns in run FA4), and the hold time at most
  0.64 ns on address pins, so address pins whose launch is early may need
  hold buffers, which the repair after the tree adds.
- Input setup: the longest path, from the turn marker to a background
  macro's port A enable, arrived 4.29 ns after its launching edge before
  repair at this period (run FA1), and the enable needs 0.49 ns of setup at
  a sharp edge. The offset may then be at most 7.143 - 0.26 - 0.357 - 0.49 -
  4.29 = 1.75 ns. Repaired, the path arrives after 3.71 ns (run FA7), which
  leaves room for the 0.62 ns of setup at the edge that seven loads give and
  for the skew and variation terms: 7.143 - 0.26 - 0.357 - 0.62 - 3.71 -
  0.075 - 0.07 = 2.05 ns. Port B and the trajectory macros' inputs start
  from registers beside their pins and keep more than 2.2 ns in run FA7.
- Read hold at the fast corner: the data leaves at least 0.95 x 2.316 ns
  after the clock, so any offset below 2 ns holds.

The own check's window is 1.16 to 1.75 ns, the read and input bounds without
the skew and variation terms, which sign-off's slack checks judge on every
path at both corners. With the terms the read bound is 1.26 ns and the input
bound 2.05 ns on the repaired path. The tree is built to 1.45 ns, and the
routes put the smallest cell that brings a macro clock pin more than 1.55 ns
ahead back under that (a buffer of size 1, 0.15 ns, or a delay cell of 0.3
ns), which keeps it above 1.25 ns. The own check judges the window at the
slow corner and an early arrival at the fast one, and sign-off's slack
checks judge every macro pin at both corners.

The offset is made by delaying the register trees behind a deeper trunk.
The ``axi_clk`` tree is matched to the core tree's mean insertion after it
(within 50 ps in the flow, 150 ps in the own check), so the crossings
between the two clocks and the scan shift between their flops see no added
skew.

Spare reach
~~~~~~~~~~~

The detour through a spare and back, with the spare gate, may take 10% of
the period, 0.714 ns, as in the base. The gate takes up to 0.16 ns, which
leaves 2 x (0.75 R + 0.00018 R^2) <= 554 ps, or R = 341 um. The reach is 340
um. A change through the farthest spare fits paths with about 1.1 ns of
slack. On the ranks that keep less, a change takes a nearer spare or the
cluster's ``sg13g2_buf_4`` to drive the wire.

The tiles lie over the rows alone, 2,425.92 x 1,281.42 um, which gives 8 x
4 tiles of 303.2 x 320.4 um. Over the whole core the strip of the
trajectory macros, which holds no rows, would add a row of tiles, and the
read registers at the trajectory pins would give four of them a cluster of
their own: 48 clusters, 2.04% of the cells (run FA3 and FA4). Over the rows
each of the 32 tiles holds logic, the nine lanes, the turn logic and the
register block add 11, and one more is added for the reach, so run FA7 has
44 clusters, 704 spare gates and flops, 1.87% of its 37,630 cells, and its
farthest logic cell lies 334 um from a cluster.

A late-change group whose cells lie on both sides of a macro row can have
its middle over the macros, where no row is. Lane 0_2 of the fast grade
does: its cells lie in the band below background macro 1 and in the channel
above it. Its cluster then stands at the middle of its larger part, above or
below that middle, and the floorplan check judges it there. The base's and
the derivative's groups all have their middles over rows.

Clock leaves
~~~~~~~~~~~~

At 140 MHz the clock tree draws a fifth more than the derivative's, and
its leaf buffers most of it. Each leaf of the fast grade drives six sinks
at most instead of five, which takes 0.84 mW off the tree (run FA7 against
FA6, 10.14 mW against 11.03 mW) and keeps about 1.6 mW under the power goal.
Each leaf still takes two more flops of a late change under the fanout
limit of 8.

The routes' evening shrinks some trunk and leaf buffers, and the early trim
of section Clocks brings only early leaves back, so run FA7 kept a late
tail under one trunk buffer and 146 ps of skew. The fast grade therefore
also takes the late trim: after the early trim, each buffer whose registers
all come 50 ps or more late is tried one size up, kept only where its
branch gets earlier without moving either end of the spread, and the
passes repeat while the spread falls. Run FA8 has 128 ps of skew for 0.18
mW more, with the same setup, hold and SRAM offsets.

Power plan
~~~~~~~~~~

Power is judged on the bench's whole workload at the typical corner (1.20
V, 25 C). The derivative's 102.51 mW there is almost all switching, so at
140.0 MHz it becomes 8.525 / 7.143 times as much, 122.3 mW, before any
measure. The goal of 124.0 mW leaves about 1.7 mW.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Measure
     - Predicted (mW)
     - Reason
   * - Derivative scaled to 140.0 MHz
     - 122.3
     - SRAMs 70.0, scan flops 27.7, clock tree 10.2, logic 8.0, buffers 5.2,
       spares 0.5, hold cells 0.3, trajectory access count 0.5
   * - Products built for speed
     - +0.3
     - larger and more cells in the twelve products
   * - Own copies of k
     - 0.0
     - clocked only when k changes
   * - SRAM offset of 1.45 ns
     - +0.2
     - a deeper trunk ahead of the register trees
   * - Spare reach of 340 um
     - +0.1
     - more clusters, whose flops the tree clocks
   * - Repair at the shorter period
     - +0.5
     - larger cells and buffers on late paths
   * - Six sinks a leaf
     - -0.8
     - fewer leaf buffers (see Clock leaves)
   * - Total
     - 122.6
     - inside the 124.0 mW goal

Splitting each product into two partial products across R1, as release 1.1
did, would cost about 3.4 mW at 117.3 MHz and miss the goal, so no rank
boundary moves inside the multipliers.

The static drop grows with the current. The derivative dropped 0.138% of
the supply, so the fast grade should drop about 0.17%, far inside the 3%
limit, on the same grid.

Long-record derivative
----------------------

The long-record derivative (level ``itt-t``) serves the chip's next product,
whose injected bunches damp over about 4 ms. Its trajectory buffer holds
8,192 entries, 1,024 turns of eight selections, in
three single-port ``RM_IHPSG13_1P_2048x64_c2_bm_bist`` in place of the three
512x64. Everything else is revision 3's, at every port and register and in
every cycle. The register bus address grows to 18 bits, and the Interface
document, section Long-record derivative, gives the changed map, the ``ID``
value and what a ``POST_TURNS`` above 1,023 records. The clocks, the port
budgets, the uncertainties, the kept setup margin of +0.43 ns, the power
goal of 104.0 mW and every other limit are the base's. The 1,024 turns last
3.77 ms at 271.5 kHz, 94% of the 4 ms damping time. A fourth macro would
need 491,634 um2 more and break the die limit, so a longer trigger window
than 1,024 turns keeps only its last 1,024 turns.

Its RTL is the derivative's with one more patch (``eco/long.patch``),
applied after the three change patches in the same way. The patch widens
the address, the entry index and the macro address, moves the window and
changes how a trajectory read is captured (below). The store keeps four
48-bit entries in a 192-bit row across the three macros, so each macro
holds 2,048 rows.

Core and die
~~~~~~~~~~~~

The base's cells with scan flops and spares (518,597 um2), the seven
512x32 (1,054,551 um2) and the three 2048x64 (1,474,901 um2) fill 46% of a
core of 1.6:1, the statement of work's starting utilization. That gives 538
rows of 6,784 sites, a core of 3,256.32 x 2,033.64 um (46.03%), and with the
base's margins a die of 3,316.80 x 2,071.44 um, or 6,870,553 um2, under the
limit of 6,880,000 um2. A 539th row would give 6,883,089 um2.

Arrangement
~~~~~~~~~~~

The data flow is the derivative's. The buckets enter at the south span,
the slices and lanes fill the band, and the tracker writes the trajectory
macros from below while the register side reads them. Each 2048x64 is
784.48 x 626.7 um, more than three times a 512x64's height, with its pins
on the lower edge. Three of them side by side take 2,353 um of the core's
3,256 um, and in a column they would take 1,880 um of its 2,034 um height
and face their pins away from most of the logic. They therefore take the
north row, as in the derivative, with their pins facing south into channel
2. The placer puts the tracker's logic in the band beside the slices, and
the middle of the second row holds few cells.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Row (lower edge in the core)
     - West to east
     - Pins face
   * - South (0)
     - background macros 0 and 4 in the corners (MX), slices between them
     - north, onto the band
   * - First (657.72 um)
     - background macros 1, 2 and 3, two gaps of about 600 um
     - south, onto the band
   * - Second (1,005.48 um)
     - background macros 6 and 5 at the ends, few cells between them
     - south, into channel 1
   * - North (1,406.16 um)
     - trajectory macros 1, 0 and 2 side by side in the middle, 40 um
       apart, from 411.36 to 2,844.64 um
     - south, into channel 2

The macro rows take 3 x 219.77 + 626.7 = 1,286.0 um of the core's height,
which leaves 747.6 um for the band and the two channels, against 809 um in
the base and 664 um in the derivative. Each height is a whole number of
rows of 3.78 um.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Region
     - Base (um)
     - Derivative (um)
     - Long record (um)
   * - Corner macros and the slices beside them
     - 219.77
     - 219.77
     - 219.77
   * - Band, lanes and read registers of macros 0 to 4
     - 380
     - 358.57
     - 437.95
   * - First row
     - 219.77
     - 219.77
     - 219.77
   * - Channel 1, lanes of macros 6 and 5
     - 200
     - 127.99
     - 127.99
   * - Second row
     - 219.77
     - 219.77
     - 219.77
   * - Channel 2, the trajectory macros' pins
     - 229
     - 177.13
     - 180.91
   * - North row
     - 191.34
     - 191.34
     - 626.7

The band keeps more than the base's height because the 142 west pins, at
the base's pitch of 2.52 um in their groups, must end below background
macro 1's halo. Channels 1 and 2 keep the derivative's heights, which
route with room. The trajectory macros stand together over the middle of
channel 2, where the tracker's buses arrive, and the strip of the north row
beside them keeps no rows, so no cell is placed behind the macros and the
spare tiles lie over the rows.

Channel 2 carries the trajectory buses: 64 data, 64 mask and 64 read bits,
an 11-bit address and three controls for each macro, about 200 nets a
macro. With the macros packed in the middle their pins face 2,433 um of
channel 2 and no bus runs past a macro's end.

The plan first placed macros 1 and 2 at the row's ends over background
macros 6 and 5, with a band of 380 um and the west pins at 1.68 um (run
T2). Its timing came out within 0.03 ns of the packed row's and its
busiest global route cell at 78% against 88%, but after the routes' evening
of the clock tree the register tree came 0.4 ns later, and the SRAM clock
pins stood 1.22 to 1.31 ns ahead, outside the window. The packed row kept
them inside (run T6).

The halos, the channel rule, the soft blockages below the first row's gaps
and the grid follow the section Derivative outline, with the base's
pitches. The four new address pins join their groups on the west edge, in
order. The Metal5 macro straps cross each 2048x64's ``VDD!`` pins, which
cover only the lowest 38.8 um of the macro.

Trajectory read
~~~~~~~~~~~~~~~

The 2048x64's clock to output in the kit's Liberty is 8.88 to 9.29 ns at
the slow corner, by load, clock edge and output edge, and 3.29 to 3.45 ns
at the fast corner. With the 5% late derate the slow figure reaches 9.76 ns, more than
the 8.525 ns period, so the read data cannot be captured at the next edge.
Clocking the trajectory macros 2.8 ns ahead, as a single cycle would need,
takes a clock branch of their own far outside the other macros' window and
leaves their input paths 1.8 ns less.

The read is captured two cycles after the macros sample it. In revision 3
the macros sample a read at one edge, a 192-bit row register takes their
outputs at the next, and the 32-bit read data register takes the entry's
word from that row one edge later. The long-record derivative drops the row
register, and the read data register takes the word straight from the
macros' outputs, through the entry and word select, at the same edge as in
revision 3. The acknowledge to the register block, and with it the bus
response, keeps revision 3's cycle, and 192 flops leave the design.

The functional constraints of this level carry one exception: a multicycle
path of 2 for setup, and 1 for hold, from the trajectory macros' clock pins
through ``A_DOUT`` to the data pins of the read data register. Both ends are
on ``core_clk``, so the multipliers count in its cycles, and the hold check
stays at the launch edge, as for a single-cycle path. ``A_CLK`` has no arc
but those to ``A_DOUT``, and no other register loads ``A_DOUT``. At the slow corner, with the
macros 1.0 ns ahead of the registers (SRAM clock offset below), the word
arrives about 9.76 + 0.6 (select) + 1.0 (wire) - 1.0 = 10.36 ns after the
registers' edge and is needed by 17.05 - 0.26 - 0.1 = 16.69 ns, about +6.3
ns. The wire term is large because each word bit selects among all three
macros, whose pins span about 2.4 mm, and each ``A_DOUT`` drives at most
64 fF, so the select needs repeaters. A single cycle would leave about -2.2
ns. At the fast corner the data
leaves at least 0.95 x 3.29 = 3.13 ns after the macros' clock, which is
0.35 to 0.40 ns ahead there, so hold keeps about +2.6 ns.

The exception holds only if the macros' outputs stay as they are between
the read at edge E and the capture at E + 2. The kit's model loads
``A_DOUT`` only at an edge that samples ``A_MEN`` and ``A_REN`` together,
but its Liberty arc and its datasheet do not say what a write does to the
outputs. The store therefore accesses no trajectory macro at E + 1:

- The register block opens one trajectory read at a time and requests the
  next only after the bus response of the last, and the store issues each
  request once, so no read follows at E + 1 or E + 2.
- A tracker write that falls in the cycle after a read is issued, and would
  reach the macros at E + 1, is held for one cycle and reaches them at E +
  2, after the capture's hold. The tracker never writes in two cycles in a
  row (each entry takes a division of many cycles), so a held write never
  meets the next one. Its entry is in the macros long before any later read,
  so the hold is not seen at the ports, and ``STATUS.RECORDING`` keeps
  revision 3's timing.
- The BIST port is unused: ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``,
  ``A_BIST_REN`` and ``A_BIST_CLK`` are tied low and ``A_DLY`` high, and
  ``A_MEN`` is low in test mode.

A property proof of the store and the register block, with free bus inputs
and both resets, and an assertion in every run of the level's testbench
check that no trajectory macro is enabled at E + 1 and that the read data
register loads at E + 2 alone. In scan shift the macros are disabled, and
the 40 ns period needs no exception. Since the disabled macros feed the
entry and word select in capture, that select is observed only through the
read data register, where revision 3's row register also observed the
macros' side of it.

SRAM clock offset
~~~~~~~~~~~~~~~~~

Both macro types take the base's window of 0.75 to 1.25 ns at the slow
corner, and the tree is built to the base's 1.0 ns. The window's lower
bound comes from the input hold times, up to 1.38 ns on address pins and
1.21 ns on data and mask pins, at the slowest clock edge of the tables,
which the 2048x64 shares with the 512x64 and the 512x32 (section Clocks). Its upper bound
comes from the input setup of the enables, as in the base. The background
macros' read data, at most 1.05 x 6.86 = 7.21 ns after their clock, needs
an offset of only 7.21 + 0.05 + 0.38 + 0.26 + 0.43 - 8.525 = -0.20 ns at
this period. The 2048x64's read, under its exception, keeps about 7 ns for
any offset in the window, and its read hold at the fast corner holds for
any offset below about 2.9 ns. The own clock tree check reports each
macro type's offset against the window.

Spare reach
~~~~~~~~~~~

The period is the base's, so the base's reach rule gives its 360 um
(section Spare cells). The tiles lie over the rows alone, 10 x 4 tiles of
325.6 x 341.1 um, no larger than the reach, and the clusters follow the
base's mix. The 32 tiles that hold logic and the eleven late-change groups
take 43 clusters of sixteen cells, 688 spare gates and flops, 1.75% of the
39,311 cells of run T6, and the farthest logic cell lies 310 um from a
cluster.

Power plan
~~~~~~~~~~

Power is judged on the bench's whole workload at the typical corner. The
workload writes eight entries a turn and reads 48 entries, as in the
derivative, so the accesses are the same and each costs what the 2048x64's
Liberty gives. A write takes 155.4 pJ at the clock pin against 80.0 pJ in
the 512x64, and a read 122.4 pJ against 68.9 pJ. Leakage is 1.6 uW a macro.
The project's figure adds the macros' access energy that sign-off's
activity model leaves out (section Macro accesses), counted on this
level's own workload run.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Change from the derivative
     - Predicted (mW)
     - Reason
   * - Derivative, run CD8
     - 102.51
     - measured
   * - Access energy of the 2048x64
     - +0.36
     - the trajectory access count grows from 0.40 to 0.75 mW
   * - Row register removed
     - -0.03
     - 192 gated flops and their clock buffers
   * - Wider address and entry registers
     - +0.02
     - about ten flops
   * - Longer clock trunk
     - +0.8 (+0.3 to +1.4)
     - the trunk's wire grows with the die, 0.19 mW a pF
   * - Signal wire
     - +0.3 (-0.4 to +2.5)
     - most active nets stay near the span and the band
   * - More spare clusters
     - +0.1
     - the larger core's tiles
   * - Before any measure
     - 104.1 (102.7 to 107.0)
     - at the goal of 104.0 mW
   * - Spare flops' clocks tied low
     - -0.4
     - as in the base, since the tree must reach a larger core
   * - Six sinks a leaf
     - -0.8
     - fewer leaf buffers, as in the fast grade (section Clock leaves)
   * - Planned
     - 102.9
     - about 1.1 mW inside the goal

A change that takes a spare flop into use then adds its clock pin to the
nearest leaf with room, as in the base. Each leaf of six takes two more
flops under the fanout limit of 8, so a change of three flops spreads over
two leaves. The prediction's range reaches 105.7 mW after both measures,
so the first placed power estimate is compared with it before routing. If
it reads over 103 mW, the arrangement's bus buffers and the clock trunk,
the two terms that grow with the die, are revisited at placement. The static drop follows the current over
a larger grid of the same pitches, about the derivative's 0.14%.

Rules that change
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 32

   * - Rule
     - Derivative
     - Long-record derivative
     - Reason
   * - Trajectory SRAMs
     - three 512x64
     - three 2048x64
     - 1,024 turns of eight entries
   * - Address ports
     - 16 bits
     - 18 bits
     - the window of 8,192 entries at 0x10000
   * - Trajectory read capture
     - row register, then read data register
     - read data register from the macros, two cycles after the read
     - the macros' clock to output exceeds the period
   * - Starting utilization
     - 55%
     - 46%, as the base
     - the statement of work's
   * - Core
     - 401 rows of 5,054 sites
     - 538 rows of 6,784 sites
     - 46% at 1.6:1
   * - North row
     - 191.34 um, three macros across the row
     - 626.7 um, three macros packed in the middle
     - the 2048x64's height, and the clock offsets (run T6)
   * - West pins
     - 138 at 1.68 um
     - 142 at 2.52 um, the base's pitch
     - four more address pins, below a higher first row
   * - Spare flops' clocks
     - on the ``core_clk`` tree
     - tied low, as the base
     - 0.4 mW of the power goal
   * - Sinks a clock leaf
     - 5
     - 6, as the fast grade
     - 0.8 mW of the power goal

Tall outline
------------

The tall derivative (level ``itt-v``) serves a chip that places the tracker
in a column beside the front end, in a slot whose long edges run north and
south, with the front end below its short south edge. It is laid out from
synthesis in its own outline, so that the front-end span faces south and
the register bus, timing inputs, clocks and scan face west. Its function is
revision 4's, built from the base RTL with the four change patches
(rounding, turn slip, slip freeze and stream gap) at the base's
``GAIN_WIDTH``, and one more patch (``eco/tall.patch``) gives it its own
``ID``, 0x49545456, so that software can tell it from revision 4 (0x49545401)
and from the long-record derivative (0x49545454). The ports, the clocks and
their constraints, the SRAMs, scan, the spare mix and reach, the grid's
pitches, the setup margin of +0.43 ns, the power goal of 104.0 mW and every
other limit are the base's. The die may not exceed 4,650,000 um2.

Core and die
~~~~~~~~~~~~

The base's cells with scan flops and spares (518,597 um2), the four late
changes (about 2,000 um2) and the ten SRAMs (1,504,858 um2) fill 46% of a
core 1.6 times as tall as it is wide. That gives 702 rows of 3,456 sites, a
core of 1,658.88 x 2,653.56 um (46.0% at the floorplan, with 520,620 um2 of
cells and their scan flops). The wider margin goes on the short edges, as
in the base, so that die and core keep their shape: 30.24 um (eight rows)
on the south and north edges and 19.20 um (40 sites) on the west and
east. The
die is 1,697.28 x 2,714.04 um, 1.599 times as tall as wide, or 4,606,485
um2.

Arrangement
~~~~~~~~~~~

The data flow is the base's. The buckets enter at the south span, pass the
twelve multipliers, the sums and the nine update lanes, and the residuals
leave at the span seven cycles later. Each lane reads its background state
from its macro and writes it back. The tracker takes taps from the slices
and writes trajectory entries, which the register bus reads.

The core is 1,659 um wide, so a row holds only two background macros
(685.49 um each) with 288 um to spare, and the base's single band with seven
macros around it cannot be built. The seven background macros instead
stand in two columns, one against each long edge, with one channel between
them for every bus that runs north and south. Their rows face two bands:
band 1, above the span, and band 2, above the second row. The background
macros come first from the span, since each moves 64 bits in every cycle,
and the trajectory macros, written once a turn and read only by the bus,
stand furthest north.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Row (lower edge in the core)
     - West and east
     - Pins face
   * - South (0)
     - background macro 0 (MX) in the west corner, the slices east of it
       over the span
     - north, onto band 1
   * - First (597.24 um)
     - background macros 1 and 2
     - south, onto band 1
   * - Second (899.64 um)
     - background macros 3 and 4 (MX), back to back with the first row
     - north, onto band 2
   * - Third (1,538.46 um)
     - background macros 6 and 5
     - south, onto band 2
   * - Fourth (1,837.08 um)
     - trajectory macro 0 (MX) in the east, back to back with macro 5; the
       register block, the slot counter and the turn control west of it
     - north, onto the tracker's band
   * - North (2,460.78 um)
     - trajectory macros 1 and 2, their halos meeting between them
     - south, onto the tracker's band

The columns stand 19.68 um inside the core's west edge and 20.11 um inside
its east edge, so that the die margin beside each column keeps about 39 um
for wires, and the channel between the columns is 248.11 um wide.

From south to north the heights add up as follows. Rows start on whole
rows of 3.78 um, so 1.44 um is left above the north row.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Region
     - Height (um)
   * - Background macro 0, beside the span
     - 219.77
   * - Band 1: slices above the span, lanes 0 to 3 and their read and write
       registers
     - 377.47
   * - First and second rows, back to back
     - 522.17
   * - Band 2: lanes 4 to 8 and their read and write registers
     - 419.05
   * - Third and fourth rows, back to back
     - 489.96
   * - Tracker's band
     - 432.36
   * - North row
     - 191.34

Background macro 0 is nearest the span: its pins lie 220 um above the south
edge and 30 um west of the span's west end. Macros 1 and 2 follow at 597
um, 3 and 4 at 1,119 um and the farthest, 5 and 6, at 1,538 um. The far end
of macro 6's pin row lies 1,540 um north and about 720 um west of the span's
west end, so its read data and its write data run up to about 2.3 mm from
the slices of bucket 2.

Lanes and macros
~~~~~~~~~~~~~~~~

Each lane stands beside the pins of its macro, and a split lane's two parts
lie across a band or along a row, as in the base.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Lane
     - Macros
     - Place
   * - 0
     - 0
     - band 1, west
   * - 1
     - 0 and 1
     - band 1, west, across the band
   * - 2
     - 1 and 2
     - band 1, at the channel's south mouth, along the first row
   * - 3
     - 2
     - band 1, east, over the slices
   * - 4
     - 3
     - band 2, west
   * - 5
     - 3 and 4
     - band 2, at the channel's north mouth, along the second row
   * - 6
     - 4 and 5
     - band 2, east, across the band
   * - 7
     - 5
     - band 2, east
   * - 8 and the loaded flag
     - 6
     - band 2, west

The control, the slot counter, the tracker and the register block serve
every lane, and global placement left to itself drew lanes 0, 1 and 3 out
of band 1 into band 2, beside lanes 4 to 8. Their write data then ran about
1 mm back to macros 0 to 2. Each lane is therefore held in a box in front
of its macro's pins during global placement, and the boxes are dropped
before legalization, so that the clock tree's and the repairs' buffers
find room anywhere. The boxes, in um from the core's lower-left corner,
are given in the level's settings. Only 18 of the lanes' 2,887 cells, all
buffers of the shared shift setting, end outside their band. The read and
write registers are placed with the rest of the logic, as in the base,
up to about 800 um from their pins; the read capture keeps about the
base's margin (+1.035 ns on macro 5 in run V16, against +0.998 ns on the
base's outline).

The slices are not held. Global placement keeps slice 1 above the span,
and slices 0 and 2, their input and output registers included, in band 2
beside their lanes, about 1.3 mm from their pins. Held at the span, their
multipliers leave the sums and the taps in band 2, and the channel
overflows (runs V18, V23 and V24). The longer wires cost about 1.7 mW
against revision 4 on the base's outline, so the tall derivative misses
the power goal by 0.13 mW.

Channel and buses
~~~~~~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4, and Metal5 runs east and west, so every
bus between the bands comes up the channel between the columns on Metal2
and Metal4, or along the die margins. Soft blockages keep logic out of the
channel from 40 um below the first row to 40 um above the second. Vertical
tracks are 0.48 um apart.

.. list-table::
   :header-rows: 1
   :widths: 30 42 28

   * - Passage
     - Demand (nets)
     - Tracks offered
   * - Channel, 248 um
     - S, X and Y of buckets 1 and 2 to lanes 4 to 8 (about 90), their
       residuals back to the span (about 90), the read address, write
       address and selects (about 40), taps to the tracker (about 220),
       gains and settings from the register block (about 200), clocks,
       resets and scan (about 20): about 660
     - 517 on each of Metal2 and Metal4. Global routing keeps 50% of Metal2
       and 15% of Metal4 in hand, which leaves about 700
   * - Third row's gap, 248 um, between macros 6 and 5
     - taps to the tracker, the register block's and the tracker's buses
       to band 2 and the slices (611 nets in run V16); unlike the channel it
       has no soft blockage and holds cells (939 in run V16)
     - 517 on each of Metal2 and Metal4; run V16's busiest gcell (105% of
       what detailed routing can fill) lies there, and the routes end with
       no violation
   * - Die margins, 39 um each
     - the address buses to the outer ends of the rows, scan and the clock
       to the columns
     - 81 on each vertical layer, about 110 a side after the same share
   * - Band 1 and band 2
     - read and write buses of each macro to its lanes (64 a macro), the
       slices' outputs to the span
     - 898 and 997 on each horizontal layer

The Metal2 share in hand is 0.50 here against the base's 0.65, since the
tall core's buses run north and south and the channel binds, where the
base's run east and west along its band.

Pins
~~~~

All 338 button and residual pins lie on the south edge in the base's order,
at a mean pitch of 2.663 um over 900 um. The span is centered over the
slices, east of background macro 0, with its center 1,192.2 um from the
core's west edge (1,211.4 um on the die): it runs from 762.7 to 1,660.1 um
on the 1,697.28 um south edge. The west pins keep their groups and order at
1.68 um (four Metal3 tracks), each group at a height of its own.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Group
     - From (um, die)
     - Next to
   * - Timing inputs, then scan
     - 330.24
     - band 1, where the plan put the slot counter; global placement drew
       it with the turn control west of trajectory macro 0, about 1.5 mm
       away, where the timing inputs keep +2.23 ns of their budget
   * - Clocks and resets
     - 1,210.24
     - band 2, near the middle of the clock tree's loads
   * - Register bus
     - 1,790.24
     - the register block, west of trajectory macro 0

Timing at these distances
~~~~~~~~~~~~~~~~~~~~~~~~~

The ranks are the base's. The read registers stand near their macro, so
the read capture keeps about the base's margin. From the read registers the state has two
full cycles, through R3 at n+3, to reach its lane at n+4, and the farthest
lane is beside its macro. The long paths of the tall core are those from
the slices to lanes 4 to 8 and back: S, X and Y at R4 run up to about 1.5
mm to the difference register of a band 2 lane (R4 to R5, with the 25-bit
subtract), and a band 2 lane's residual runs up to about 1.6 mm back to its
output register at the span (R6 to R7). At about 0.6 ns a mm for a buffered
wire at the slow corner, R4 to R5 needs about 2.0 + 0.9 = 2.9 ns and R6 to
R7 about 1.0 ns more than in the base, both within the 7.0 ns that a rank
leaves. The base's pipeline therefore meets the period without an added
rank, and no retiming is planned. The write to port B starts beside the
pins, as in the base.

The clock enters on the west edge at 1,210 um, level with band 2. The
farthest register lies about 1.6 mm east and 1.2 mm south of it, in the
slices, and the farthest SRAM clock pin about 1.3 mm north, on the north
row. The SRAM clock offset and windows are the base's (section SRAM clock
offset of the base, 0.75 to 1.25 ns at the slow corner).

Power grid and spares
~~~~~~~~~~~~~~~~~~~~~

The grid has the base's pitches: Metal1 rails, VDD and VSS TopMetal1 straps
of 2.2 um at a 100 um pitch over the whole height and Metal5 macro straps of
2.0 um at 20 um across every SRAM. The chip's TopMetal2 crosses the
TopMetal1 straps at 100 um, as for the base, so the tall grid is fed along
its whole height and the drop follows the local current, not the height.

The spare tiles and the late-change groups follow the base's rules, at a
reach of 360 um and a share of 1% to 2% of the cells. The spare flops'
clock pins stay tied low, as in the base. Revision 4 took a tied spare flop
onto a leaf within 100 um in metal, at 26 ps on its leaf at the slow corner
and 10 ps at the fast, so a tied flop serves a late change, while a flop on
the tree costs clock power on every edge, which the power goal of the
longer buses cannot spare.

Rules that change
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 32

   * - Rule
     - Base
     - Tall derivative
     - Reason
   * - Outline
     - 1.6:1, long edge south
     - 1.6 times as tall as wide, long edges west and east
     - the chip's column slot
   * - Core margins, south and north / west and east
     - 18.90 / 30.24 um
     - 30.24 / 19.20 um
     - the wider margin on the short edges keeps the die's shape
   * - Background macros
     - a band with seven macros around it
     - two columns facing two bands
     - two macros fill a row of the narrow core
   * - South span
     - centered
     - centered over the slices, 1,211.4 um from the die's west edge
     - background macro 0 beside the span
   * - West pins
     - 138 at 2.52 um, one run from 230 um
     - 138 at 1.68 um, three groups at their own heights
     - each group beside the logic that it serves
   * - Update lanes
     - placed by global placement
     - held in a box in front of their macros during global placement
     - keeps each lane at its macro across the two bands
   * - Metal2 kept in hand by global routing
     - 65%
     - 50%
     - the channel's north-south buses
   * - Sinks a clock leaf
     - 5
     - 6, as the other derivatives
     - clock power
   * - ``ID``
     - 0x49545401
     - 0x49545456
     - software tells the level apart
