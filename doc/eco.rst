Late changes
============

Four functional changes were made after the netlist of the base revision was
frozen, and a repair of the register bus after every level was laid out.
Each change is released as a patch of the RTL, the testbench and the
reference model, and as a change script on the routed layout of the
revision before it. The revisions are cumulative:

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Revision
     - Contents
     - Patches applied to a copy of the base
   * - 0
     - base
     - none
   * - 1
     - base and rounding
     - ``eco/eco1.patch``
   * - 2
     - base, rounding and turn slip
     - ``eco/eco1.patch``, then ``eco/eco2.patch``
   * - 3
     - base, rounding, turn slip and slip freeze, in metal only
     - ``eco/eco1.patch``, ``eco/eco2.patch``, then ``eco/eco3.patch``
   * - 4
     - base, rounding, turn slip, slip freeze and stream gap, in metal only
     - ``eco/eco1.patch``, ``eco/eco2.patch``, ``eco/eco3.patch``, then
       ``eco/eco4.patch``

The register bus repair (section Register bus repair) is in the sources
themselves and so in every level, and it is made in metal only on each
level's routed layout. Make rebuilds each layout that a change script
starts from out of a copy of the level's sources with ``eco/bus.patch``
taken back out, which gives the netlists that the layouts were made from.

Revisions 1 and 2 add cells (below). Revisions 3 and 4 are made after the
base layers are fixed: they only rewire spare cells that the base holds
(the specification, section Spare cells), and revision 4 takes a spare flop
into use. Make applies the patches with ``patch -p1`` to a copy under the
revision's build folder (``build/eco1/src`` and ``build/eco2/src``), and
the testbench of each copy reads its data path cases from that copy. The clock tree, the macros and the pins of the base
stay in place. Each change adds at most 200 cells and moves at most 1% of
the placed cells. Its new flops join existing clock leaves and scan
chains, and they are shared among the chains so that the eight chains
differ by at most one flop after each change (591 flops each after
revision 1).

Change scripts
--------------

Each change has two scripts. The netlist script (``eco/eco1_netlist.tcl``
or ``eco/eco2_netlist.tcl``, with procedures shared in
``eco/eco_netlist.tcl``) reads the routed start and the synthesis of the
patched RTL, adds the new registers, copies their input cones and makes the
edits that the change needs, and writes the edited netlist and scan chains.
The layout script (``flow/eco.tcl``) applies that netlist by cell name and
pin, places only the new cells with every other cell locked, and routes the
changed nets again.

A new register of revision 1 takes the scan enable and reset of a neighbour
of the same clock, follows it in a chain that is among the shortest, and
goes on a clock leaf of the same clock gate or root. A new register of
revision 2 takes a neighbour of the same reset in a chain that is among the
shortest, nearest the registers of its cone, whatever that neighbour's
clock: from release 1.2 the registers beside the turn logic are behind
clock gates of their own. It takes the neighbour's scan enable and reset,
or a net of the same buffer tree with room under the fanout limit, and a
leaf that starts at the same clock gate or root as its own clock in the
patched synthesis. Where that neighbour stands more than 100 um from the
cone, the register stands beside its cone instead, with a buffer at each
end of its scan link.

The start is timed on its routes at the slow corner with maximum RC, and of
the leaves with room under the fanout limit, those whose registers lie
inside the start's spread, 10 ps from either end, are taken first, and of
them the one nearest the register's place. A new cell starts beside the
cells that it drives, so that a buffer stands at the lane that it serves,
and the netlist script places some buffers itself. New cells keep a free
site on each side when they are legalized. The rounding change finds bit 0
of each lane's adder by following the base register's output through any
repair buffers or pair of inverters to the adder. Where synthesis folded
bit 0's carry into a wider cell of bit 1, the script proves by the cell's
function that it takes ``base[0]`` and ``step[0]`` only through their and,
and gives it the new carry on both pins. The turn slip change hangs the new
loads of an existing register on a ``buf_4`` beside that register, so that
the register's own timed path keeps its load.

Rounding (revision 1)
---------------------

The background update rounds to nearest instead of truncating:

``B' = B + ((d + 2^(k-1)) >>> k)``

The rounding bit ``d[k-1]`` enters the update adder of each of the nine
lanes as a carry into bit 0. Everything else in the Interface document
stays as it is. This removes the downward bias of truncation, which over
thousands of turns reads as false residual charge.

In each lane, two ``mux4`` cells and a ``mux2`` choose the rounding bit from
difference bits 3 to 10 by ``k``, and a new register keeps difference bit 3.
The sum of bit 0 takes the rounding bit by an exclusive or. The carry out of
bit 0 becomes the majority of ``base[0]``, ``step[0]`` and the rounding
bit, made from the existing carry gate and one more gate, so that
``step[0]``, which settles last, passes one extra gate only. The selects
of the multiplexers come from the shift register through a ``buf_8`` for
each shift bit and slice, placed at the first copy of the register, and a
buffer at each lane, so that they do not wait for the end of the shift's
buffer tree. The change adds 130 cells, 9 of them registers.

Turn slip (revision 2)
----------------------

A sticky flag, ``STATUS.SLIP`` (bit 9), tells software that the turn
markers have not come exactly one turn apart. The slot numbering, the
repeat rule, the loading pass and the turn counter are not changed by it.

Setting rule
~~~~~~~~~~~~

A word sampled with ``tim_turn`` high sets the flag when a marker has been
sampled since the core reset ended and the previous marker was sampled
other than exactly 432 cycles (one turn) before it. The first marker after
a reset has no previous marker, so it never sets the flag, wherever it
falls. A missing marker is a slip, since the marker after it comes two or
more turns after the previous one.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Marker
     - Flag
   * - first since the core reset ended
     - unchanged
   * - 432 cycles after the previous marker
     - unchanged
   * - 425, 431, 433, 439, 864, 869 or 1,296 cycles after the previous marker
     - set
   * - 1, 2 or 3 cycles after the previous marker
     - set

Register
~~~~~~~~

Bit 9 of ``STATUS``, which reads 0 in the base revision, becomes:

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Bit
     - Name
     - Reset
     - Access
   * - 9
     - ``SLIP``
     - 0
     - Read. Sticky, cleared by writing 1 with ``s_axi_wstrb[1]`` high.
       Writing 0, or any write without byte 1, leaves it.

A write of 1 to bit 9 never sets the flag, and ``OVERRUN`` (bit 8) and
``SLIP`` are cleared independently by the same write.

Timing and meeting a clear
~~~~~~~~~~~~~~~~~~~~~~~~~~

A marker sampled at edge n of ``core_clk`` sets the flag at edge n + 1. A
write of ``STATUS`` clears it at the ``core_clk`` edge two cycles before
``s_axi_bvalid`` rises. When a slip and a clear act at the same edge, the
flag is set, so a slip is never lost. A slip that acts before the clear is
cleared with it, and one that acts after the clear stays.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Effect on the flag
   * - ``core_rst_n``
     - Clears the flag and forgets the previous marker, so the first marker
       after the reset sets nothing.
   * - ``axi_rst_n`` alone
     - None. The flag and the previous marker are kept.

Implementation
~~~~~~~~~~~~~~

The change adds three flops in the core domain, each on ``core_clk`` with
the synchronized core reset, ungated:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Function
   * - ``u_turn.marker_seen``
     - a marker has been sampled since the core reset
   * - ``u_turn.wrapped``
     - the slot count has given a word slot 0 by itself since the last
       marker
   * - ``u_regs.slip_flag``
     - the sticky flag, set over a clear in the same cycle

The data path passes the turn logic a flag that its slot count would give
the word in R0 slot 0 (``wrap_r0``), so no counter is added. The count
reaches slot 0 by itself at every whole turn after a marker, so the marker
in R0 is exactly one turn after the previous one only when ``wrap_r0`` is
high and ``wrapped`` is low. The slip is decided in the marker's own cycle
as ``marker_r0 & marker_seen & (!wrap_r0 | wrapped)`` and goes straight to
``u_regs.slip_flag``. Every register of revision 1 keeps its name. The read
of bit 9 joins the existing status read multiplexer into
``u_regs.ack_rdata[9]``.

Verification
~~~~~~~~~~~~

The testbench's ``+test=slip`` run covers the rule, the register, the
meeting of a slip and a clear at each cycle around the clear, and both
resets, as listed in the testbench's own notes. The testbench's model of
the core domain and the reference model keep the same flag, and the data
path run checks bit 9 against it after its cases.

Slip freeze (revision 3)
------------------------

A turn slip means that the slots of the words around it may be wrong. From
revision 3, the background does not update with such words: while
``STATUS.SLIP`` is set, every word is frozen as after a trigger, and
``STATUS.FROZEN`` reads 1. The turn-slip rule, the flag's register and its
clear are those of revision 2. The rules of slot numbering, repeats, the
loading pass, the residuals and the tracker are not changed, and the
residuals follow the held background.

Rule
~~~~

A word is frozen when any of these holds at its write decision, which is
made once per word from the state after the ``core_clk`` edge at which the
word is sampled (the Interface document, section Background and
residuals):

- ``CONTROL.FREEZE`` is set;
- a trigger has been accepted and not yet followed by a rearm;
- the word itself carries an accepted trigger;
- ``STATUS.SLIP`` is set (new);
- the word itself carries the marker that sets ``STATUS.SLIP`` (new).

The last two follow the trigger's two rules: as the word of an accepted
trigger is frozen, so is the word of the slipped marker, whose slot is the
first that may be wrong. Frozen has no effect on the clearing and loading
states, so a reload after a slip loads the whole turn as before, and the
store then stays frozen in the running state until ``SLIP`` is cleared.

Timing and meeting a clear
~~~~~~~~~~~~~~~~~~~~~~~~~~

Counted in edges of ``core_clk`` at which words are sampled:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Words frozen by the slip
   * - A marker sampled at edge n slips
     - the marker's word (edge n) and every word from edge n + 1 on, while
       the flag stays set
   * - A write of ``STATUS`` clears the flag at edge c
     - words up to edge c - 1; the word sampled at edge c is the first that
       updates again
   * - A slip that sets the flag at the same edge c as the clear (its
       marker sampled at edge c - 1)
     - the flag stays set, so the marker's word and every later word stay
       frozen
   * - A slip while a trigger's freeze holds
     - no change at the time; after a rearm the words stay frozen until
       the flag is cleared, and ``STATUS.FROZEN`` reads 1 throughout
   * - The core reset
     - clears the flag, so the first word after the reset updates unless
       something else freezes it

``STATUS.FROZEN`` (bit 1) reads ``FREEZE``, or a trigger's freeze, or
``SLIP``. A marker sampled at edge n sets ``SLIP`` and ``FROZEN`` at edge
n + 1, so a read that reflects the state after edge n still shows both
low, as it does for a trigger before the state changes. A read of
``STATUS`` after the response of the write that cleared ``SLIP`` shows
``FROZEN`` low, unless something else freezes the store or a new slip has
come.

Implementation
~~~~~~~~~~~~~~

The RTL change is two terms. In the turn logic, the freeze of a word at R0
becomes ``FREEZE | not recording | trigger_r0 | slip_flag | turn_slip``,
where ``turn_slip`` is revision 2's slip decision in the marker's own cycle,
and the status bit becomes ``FREEZE | not recording | slip_flag``. The
register block passes ``slip_flag`` to the turn logic. No register is added.

The layout change is made in metal only, on revision 2's routed database,
from the spare cells of the base (the specification, section Spare cells).
In revision 2's netlist, ``FREEZE | not recording`` is one net that feeds
both the status read and the write decision, and revision 2's slip
decision enters the flag's next state as its complement, the OR of two
nets (``!(marker_r0 & marker_seen)`` and ``!wrapped & wrap_r0``).
Synthesis may build that net as F or as its complement: run G's netlist
holds F, run H's holds ``!F`` (a ``nor2b`` after ``u_regs.sw_freeze``).
Spares of one cluster near the turn logic make the change, three where the
net is F and four where it is ``!F``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Spare
     - Function
   * - ``sg13g2_inv_2`` (only on ``!F``)
     - restores F from the net
   * - ``sg13g2_nor2_1``
     - ``!(F | slip_flag)``, where F is ``FREEZE | not recording``; on
       ``!F`` it replaces the net at the status read, whose loads take the
       complement
   * - ``sg13g2_o21ai_1``
     - ``!((!turn_slip) & !(F | slip_flag))`` = ``F | slip_flag | turn_slip``;
       on F it replaces the net at the write decision
   * - ``sg13g2_inv_2``
     - on F, the NOR's complement ``F | slip_flag``, which replaces F at the
       status read; on ``!F``, the or-and-invert's complement, which
       replaces the net at the write decision

The script (``eco/eco3_netlist.tcl``) finds the net by structure (the
gate that takes ``u_regs.sw_freeze`` and whose output reaches both
``u_datapath.write_r1`` and the status read), reads its sense by
evaluating that gate's function with ``sw_freeze`` high (the freeze holds
then, whatever the gate's other inputs are), finds the two slip nets at
the gate that drives the flag's ``D``, takes the spares from the nearest
cluster that has them free, and writes the edited netlist. The
layout script then connects the pins, clears the wires of the changed nets
and routes them again, with no cell added, removed, moved or resized, the
fill kept and no antenna diode added; it fails if any of that would
change. Sign-off's frozen check compares revision 3 with revision 2 for
the base layers (the same cells in the same places, fill included), the
placement, the clock tree, the pins and the outline, with goals of 0 cells
added and 0 moved. Sign-off's equivalence check and the project's own
check prove the netlist equal to the patched RTL, as for revisions 1
and 2.

The sense reading came with release 1.2. The script of release 1.1 took
the net as F; on run H's revision 2 it wired the write decision to the
inverse of the freeze, and the first release run of 1.2 (commit 20ebf22)
failed sign-off's equivalence (5 of 6 items), rtl (5 of 6) and
gate-level (12 of 18) checks of revision 3: residuals differed from the
model and ``STATUS.FROZEN`` read low after a slip. With the sense read,
the same three checks pass on run H's revision 3 (6 of 6, 7 of 7 and
18 of 18), and its whole sign-off passes in the release run of commit
8eca43e. The change itself, the patched RTL and the bench are as in
release 1.1.

In run G3 the script took ``spare_c10_06_nor2_1``, ``spare_c10_01_inv_2``
and ``spare_c10_12_o21ai_1`` of cluster c10, whose nearest cell is 57 um
from the middle of the changed cells, and routed 10 nets again. The base's
freeze gate stands about 120 um from the spares and revision 2's slip gate
about 140 um, so each path takes two spare gates and about 260 um of
detour, more than the one gate that the reach budget allows for. Their
slack keeps far more than that costs: on run G3's extracted routes the
worst paths through the spares have +4.46 ns of setup slack at the slow
corner (into ``u_regs.ack_rdata[1]``) and +0.63 ns of hold slack at the
fast corner (into ``u_datapath.write_r1``).

In run H3 it found the net ``!F`` and took ``spare_c41_02_inv_2`` (the
restoring inverter), ``spare_c41_06_nor2_1``, ``spare_c41_12_o21ai_1`` and
``spare_c41_01_inv_2`` of cluster c41, 51 um from the middle of the
changed cells, and routed 11 nets again. On the release run's sign-off
netlist and extraction (``make eco3-spare-paths``) the worst paths
through the spares have +3.749 ns of setup slack at the slow corner
(into ``u_regs.ack_rdata[1]``) and +0.527 ns of hold slack at the fast corner
(into ``u_datapath.write_r1``).

In run K3, on the kit's current views, it found the slip decision as the
complement of an or and took ``spare_c41_06_nor2_1``,
``spare_c41_01_inv_2`` and ``spare_c41_12_o21ai_1`` of cluster c41, and
routed 10 nets again. On the release 1.6 run's sign-off netlist and
extraction the worst paths through the spares have +2.301 ns of
setup slack at the slow corner and +0.666 ns of hold slack at the fast
corner, both into ``u_datapath.write_r1``.

Verification
~~~~~~~~~~~~

The testbench's ``+test=slipfreeze`` run, in the patched copy, shows the
hold (a slip and then no update of any slot while the flag is set), the
resume (the first word sampled at the clearing edge updates, and every
later word), a slip and a clear at the same edge, a slip during a
trigger's freeze followed by a rearm, and reads of ``STATUS`` with the
flag set from three edges before to three edges after the read's sampling
edge, each against the model. On revision 2's RTL it fails, first at the
read of ``STATUS`` after the slip. The data
path run checks ``STATUS.FROZEN`` and ``STATUS.SLIP`` against the model
after its cases.

Stream gap (revision 4)
-----------------------

The front end sends one word in every ``core_clk`` cycle and never stalls,
so a word without ``fe_valid`` in a running stream means that the link
broke. From revision 4 a sticky flag, ``STATUS.GAP`` (bit 10), records such
a break for software. It changes nothing else: the store, the freeze, the
residuals and their latency, and the tracker behave as in revision 3, and
no register write is added.

Rule
~~~~

A word sets the flag when all of these hold:

- the store is running when the word is judged;
- the word comes with ``fe_valid`` low;
- the word sampled one cycle before it came with ``fe_valid`` high, and
  the store was running for that word too.

A gap of several words in a row therefore sets the flag once, at its first
word. The first running word after the loading pass follows a loading word,
so it never sets the flag, and neither does any word while the store is
clearing or loading.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Word without ``fe_valid``
     - Flag
   * - while clearing, after the core reset or a reload
     - unchanged
   * - in the loading pass, the marker's word and the last word included
     - unchanged
   * - the first running word after the loading pass
     - unchanged
   * - running, after a running word with ``fe_valid``
     - set
   * - running, after a word without ``fe_valid``
     - unchanged
   * - running and frozen (``FREEZE``, a trigger's freeze or ``SLIP``),
       after a running word with ``fe_valid``
     - set, since a frozen store still judges its words
   * - the word sampled at the edge after a ``CONTROL.RELOAD`` write takes
       effect, and those after it
     - as for the store's state; the reload itself leaves the flag

Register
~~~~~~~~

Bit 10 of ``STATUS``, which reads 0 in revisions 0 to 3, becomes:

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Bit
     - Name
     - Reset
     - Access
   * - 10
     - ``GAP``
     - 0
     - Read. Sticky, cleared by writing 1 with ``s_axi_wstrb[1]`` high.
       Writing 0, or any write without byte 1, leaves it.

A write of 1 to bit 10 never sets the flag. ``OVERRUN``, ``SLIP`` and
``GAP`` are cleared independently, each by its own bit of the same write.

Timing and meeting a clear
~~~~~~~~~~~~~~~~~~~~~~~~~~

A word sampled without ``fe_valid`` at edge n of ``core_clk`` sets the flag
at edge n + 1, as a slipped marker sets ``SLIP``. A write of ``STATUS``
clears it at the ``core_clk`` edge two cycles before ``s_axi_bvalid``
rises. When a set and a clear act at the same edge, the flag is set, so a
gap is never lost. A gap that sets the flag before the clear's edge is
cleared with it, and one that sets it at that edge or later stays.

A read of ``STATUS`` returns the flag as it stood after the ``core_clk``
edge three cycles before ``s_axi_rvalid`` rises. It shows ``GAP`` high
when the flag was set at that edge or before, and low when it was set
later. A word missing at that edge itself is therefore not yet shown.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Reset
     - Effect on the flag
   * - ``core_rst_n``
     - Clears the flag. The store clears after the reset, so no word sets
       it again until the store runs.
   * - ``axi_rst_n`` alone
     - None. The flag is kept.

Implementation
~~~~~~~~~~~~~~

The register is ``u_regs.gap_flag``; the set decision is
``running_r0 & !valid_r0 & valid_r1 & !init_r1``, made in the data path at
R0 from registers that it already holds: ``valid_r1`` is ``valid_r0`` of
the previous word, and ``init_r1`` is ``!running_r0`` (``init_active``) of
the previous word. The data path passes the decision to the register block
as ``stream_gap``. The flag is an ungated flop on ``core_clk`` with the
synchronized core reset, set by ``stream_gap`` over a clear in the same
cycle and cleared by ``clear_gap``, which decodes a write of ``STATUS``
with ``req_wstrb[1]`` and ``req_wdata[10]`` high as ``clear_slip`` does
with bit 9. Its read joins the status read multiplexer into
``u_regs.ack_rdata[10]``. No other register is added.

The layout change is made in metal only on revision 3's routed database
(run K3), with no cell added, moved or removed, the fill kept and no
antenna diode added, by ``eco/eco4_netlist.tcl`` and the layout script of
revision 3. The flag is ``spare_c33_15_sdfrbpq_1``, one of the base's
spare scan flops, and eight spare gates make its logic:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Spare
     - Function
   * - ``spare_c41_07_nor2_1``
     - ``!(valid_r0 | init_r1)``
   * - ``spare_c41_04_nand2_1``
     - the NOR's output with ``valid_r1``
   * - ``spare_c41_10_or2_1``
     - ``!stream_gap``, the NAND or ``!running_r0``
   * - ``spare_c33_01_inv_2``
     - ``!req_wdata[10]``
   * - ``spare_c33_12_o21ai_1``
     - ``!(flag & !clear_gap)``, from the flag, ``!req_wdata[10]`` and the
       complement of a write of ``STATUS`` with byte 1
   * - ``spare_c33_04_nand2_1``
     - the flag's next state, ``stream_gap | (flag & !clear_gap)``
   * - ``spare_c33_09_and2_1``
     - the status read terms of bit 9
   * - ``spare_c33_14_mux2_1``
     - bit 10 of the answer: the flag where the status read terms hold,
       the old next value elsewhere

The script finds every net by structure. ``valid_r0`` is the net that
feeds ``valid_r1``, checked to come from ``valid_r0`` through buffers, and
``!running_r0`` the net that feeds ``init_r1``, checked by its gate's
function to be low only for the running state. The status read terms are
the other inputs of the and gate that revision 2 put between
``u_regs.slip_flag`` and the or before ``ack_rdata[9]``, where bit 10 of
the answer was 0, and the complement of a write of ``STATUS`` with byte 1
is the input beside ``!req_wdata[9]`` of the gate that keeps the slip
flag. The set decision's inputs lie at the data path's R0 and R1 and the
register block's nets about 500 um west of them, so no cluster reaches
both within the specification's reach of 360 um. The set decision takes the
cluster that adds the least wire to its nets within the reach (cluster 41,
742 um, farthest net 313 um), and the flag, its clear and its read take
another (cluster 33, 1,099 um, farthest net 349 um). The net between the two
clusters runs about 610 um. The joined nets kept +1.3 to +7.6 ns of setup
slack at the slow corner on revision 3, against the 0.85 ns that the reach
allows for a detour and a gate.

The flag's clock pin joins ``clknet_leaf_120_core_clk``, a leaf of the slip
flag's ungated ``core_clk`` root with four registers, chosen as the
lightest of the leaves with a pin within 100 um of the flag and every
register inside the tree's spread (67 um away, against 61 um for a leaf
of seven and 86 um for one of five). Its reset is that of the nearest
register on the core reset with room, and it stands in chain 4, a shortest
chain, after ``u_datapath.u_slice0.g_quantity[1].u_lane.base_r5[10]``,
20 um away, on that register's scan enable, and before
``u_datapath.u_bg.g_macro[0].part_r4[27]``. Chain 4 now holds 580 flops
and the scan file follows. The project's DEFs carry the chains only as
their nets, with no scan chain section. The tie cells that the rewired
pins leave stay, and the script stops if a taken spare's input stays open
or a net that it joins would pass the fanout limit of 8.

Verification
~~~~~~~~~~~~

The testbench's ``+test=gap`` run covers the rule, the register, a set at
the clear's edge and one edge on each side of it, reads of ``STATUS`` with
the flag set from three edges before to three edges after the read's
sampling edge, gaps with ``FREEZE`` set and during a trigger's freeze, a
reload that keeps the flag, and both resets, as listed in the testbench's
own notes.
The testbench's model of the core domain and the reference model keep the
same flag. The reference model gives each data path case's flag after its
last word in the case table, and the data path run checks the bench's
model against it, and bit 10 against the bench's model in each case's
loading pass, late in each case and after the cases. On revision 3's RTL
the gap run fails, first at the read after the second running word goes
missing, where ``GAP`` reads 0, and the data path run fails at its read of
``GAP`` late in the first case.

Sign-off's function checks on revision 4's RTL pass with 100% of the lines
(674) and branches (301) covered. Its mutant draw catches 28 of 30 mutants
over all modules (two others proved equivalent, one set aside) and 19 of 20
in control logic (one other proved equivalent, one set aside). Survivors 10
and 17 are the mutations of the base's mutants 8 and 5 (``req_wdata[14]``
inverted, and ``ram_read`` without its reset), and ``make
eco4-mutant-proofs`` proves them on revision 4's RTL with the base's
proofs. Survivor 96 holds the divider's quotient shift enable at 1 in
``active && !negate``, so the quotient also shifts at the edge that starts
a division. Every division then shifts the quotient 32 more times before
``complete``, which pushes that bit out, so the entry written is the same.
Before ``complete`` the two quotients differ, and they reach the trajectory
macros' data pins when the store loads its data register for a read, but
the kit's macro reads those pins only in a write (lines 86 to 91 of
``RM_IHPSG13_1P_core_behavioral_bm_bist.v``, and the timing checks on
``A_DIN`` of ``RM_IHPSG13_1P_512x64_c2_bm_bist.v`` apply only to a write).
No stimulus at the ports can show it. The proof ``mutant96`` compares the
divider and the trajectory store with a copy that carries the mutation: the
divider's outputs, the store's outputs, the entry written at ``complete``
and every macro pin are equal at every step, the data pins while the macro
writes. A lemma that the quotient bits shifted in since the start of a
division agree lets the engine close the proof. The relaxed task drops the
core reset at power-up and fails at once, from a state at the end of a
division whose quotients differ (``make eco4-mutant-proofs-bad``). With
``CPUS=2-3`` the proofs of mutants 5, 8 and 96 took 17 s, 670 s and 271 s,
and their cover runs 20 s, 21 s and 91 s.

Register bus repair
-------------------

The repair changes two behaviours of the register bus in every level: the
base, revisions 1 to 4 and the compact, fast, long-record and tall
derivatives. Nothing else at the ports or in the registers changes.

Rule
~~~~

The Interface document gives the rule: section Resets, the rows of
``core_rst_n`` (the readies and the responses around a core reset) and of
``axi_rst_n`` (a background read dropped by a bus reset), and section
Register bus, the row of the background read, which bounds its wait.

A bus reset clears the pending background read, so the next background
read is issued at once. The store takes a new request in place of the one
that it holds. An answer that comes out in the cycle in which the new
request reaches the store belongs to the dropped read, and it completes
nothing.

Registers and timing
~~~~~~~~~~~~~~~~~~~~

The bus-domain copy of the core reset falls at once when ``core_rst_n``
falls. Three bus-domain registers take it as data at each ``axi_clk``
edge, and no other register reads it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Next state
   * - ``u_axi.s_axi_awready``
     - a write offer while the copy is high. It drives both
       ``s_axi_awready`` and ``s_axi_wready``, so that a fall close to an
       edge cannot part the two.
   * - ``u_axi.s_axi_arready``
     - a read offer while the copy is high
   * - ``u_axi.core_reset_seen``
     - set while the copy is low, cleared by a handshake, and set by the
       bus reset

The response registers load ``core_reset_seen`` or the core's registered
copy of its reset, both settled at the edge, so that every bit of a
response sees one value. The channel logic follows the readies' outputs:
an offer whose ready stays low is dropped on both sides, and one whose
ready rises is taken on both. The constraints bound the paths from
``core_rst_n`` through the synchronizer's clear to these three registers
to half a ``core_clk`` cycle, which fixes the edge that takes a fall
(the Interface document, section Resets). The core's registered
copy takes the core domain's synchronizer output within one ``core_clk``
cycle. The timer follows a clear arc only when asked, so
``make check-reset-arcs`` times these paths on each level's final layout.
Other paths through the clears of registers in reset are not bounded.

The answer of the store passes an inverter and a NOR gate on its way to
the register block, and the next state of the pending flag another pair.
The bus reset copy is an ``axi_clk`` register that now reaches the
pending flag, a ``core_clk`` register, through one core cycle, as it
already reached the register block's request state.

Implementation
~~~~~~~~~~~~~~

``eco/bus_netlist.tcl`` edits each level's routed netlist with spare cells
only, and ``flow/eco.tcl`` routes the changed nets again in its metal-only
mode, with no cell added, moved or removed, the fill kept and no antenna
diode added. The script finds every net by structure and stops where it
meets another.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Cell
     - Function after the repair
   * - the AND gate that made the readies' old clear
     - ``take_write`` and the core reset's bus-domain copy, to the data
       input of ``s_axi_awready``. The buffers on its net, where there are
       any, stay.
   * - a spare ``and2_1``
     - ``take_read`` and the same copy, to the data input of
       ``s_axi_arready``
   * - a spare ``and2_1``
     - the old next state of ``core_reset_seen``'s register, which holds
       its complement, with the copy
   * - a spare ``inv_2`` and ``nor2_1``
     - ``bg_rd_ack & !bg_rd_req``, to every load of the store's answer flop
       but its scan link
   * - a spare ``inv_2`` and ``nor2_1``
     - the pending flag's old next state with ``!axi_in_reset``, to the
       flag's data input
   * - the ready registers and ``core_reset_seen``'s register
     - cleared by the synchronized bus reset alone, on a net of its buffer
       tree with room under the fanout limit of 8
   * - the buffers of the ``s_axi_wready`` port
     - ``s_axi_awready``'s register output. The old ``s_axi_wready``
       register stays in place and in its scan chain, whose link now takes
       its output directly, and no port reads it.

Each gate takes the cluster that adds the least wire within the
specification's reach of 360 um. The bus reset copy lies at the register
bus, some 700 um from the pending flag on the base, so the flag's pair
stands in the cluster nearest the flag.

Verification
~~~~~~~~~~~~

The testbench's ``reset_traffic`` run takes a write of ``POST_TURNS`` and a
read of ``ID`` with the core reset falling between the master's sample of
the ready and the edge, reads background slots after a bus reset that
dropped a read, with the markers in step and every 300 cycles, and hands
21 reads over around the dropped read's answer. Its ``reset_sweep`` run
holds each response to the rule of the Interface document's section
Resets. On the RTL before the repair the first two cases fail; the third
fails on a copy without the guard on ``bg_rd_req``. The differential
bench's reset race holds the same rule against release 1.1
(``tb/README.rst``). Each level's repaired netlist is proved equal to its
RTL, ``make check-reset-arcs`` times the paths that take the fall, and each
level's sign-off holds the repaired layout to the one before it with its
frozen table (record 32).
