Interface
=========

The injection transient tracker (ITT) is one synchronous block with two
related clocks. Everything that you can observe at its ports is described
here, in enough detail to build a testbench from. Cycle numbers count rising
edges of ``core_clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 117.3 MHz (8.525 ns).
   * - ``axi_clk``
     - in
     -
     - Register bus clock, ``core_clk`` divided by two. Each rising edge of
       ``axi_clk`` coincides with a rising edge of ``core_clk``.
   * - ``core_rst_n``
     - in
     - async
     - Core domain reset, active low.
   * - ``axi_rst_n``
     - in
     - async
     - Register bus domain reset, active low.
   * - ``fe_button[191:0]``
     - in
     - core
     - Button amplitudes, 16-bit unsigned. Bit ``64*b + 16*j + i`` is bit i
       of button j (0 = A, 1 = B, 2 = C, 3 = D) of bucket b (0 to 2) of the
       word.
   * - ``fe_valid``
     - in
     - core
     - The word on ``fe_button`` is a sample.
   * - ``fe_residual[143:0]``
     - out
     - core
     - Residuals, 16-bit signed. Bit ``48*b + 16*q + i`` is bit i of
       quantity q (0 = sum, 1 = horizontal, 2 = vertical) of bucket b.
       Zero whenever ``fe_residual_valid`` is low.
   * - ``fe_residual_valid``
     - out
     - core
     - The residuals are valid.
   * - ``tim_turn``
     - in
     - core
     - Turn marker. High for one cycle with the word of slot 0.
   * - ``tim_trigger``
     - in
     - core
     - Injection trigger. High for one cycle.
   * - ``s_axi_awaddr[15:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in/out
     - axi
     - Write address channel. No ``awprot``.
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``,
       ``s_axi_wready``
     - in/out
     - axi
     - Write data channel.
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out/in
     - axi
     - Write response channel.
   * - ``s_axi_araddr[15:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in/out
     - axi
     - Read address channel. No ``arprot``.
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``,
       ``s_axi_rready``
     - out/in
     - axi
     - Read data channel.
   * - ``test_mode``
     - in
     - static
     - Low in functional operation. High bypasses the reset synchronizers
       and holds every SRAM disabled.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable, low in functional operation. Also the test enable
       of every clock gate.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - scan
     - Scan chain ends. ``scan_out`` is low in the RTL, and the chains are
       stitched in the layout.

Inputs are sampled and outputs change only at rising edges of their clock.
In functional operation ``test_mode`` and ``scan_en`` must be low.

Data path
---------

Each cycle carries one word of three buckets. A word that is sampled at
edge n produces its residuals on ``fe_residual`` after edge n + 7, so the
front end samples them at edge n + 8. The latency is exactly seven cycles
for every word, valid or not, and the block takes a word in every cycle.

Slots and turns
~~~~~~~~~~~~~~~

Every word has a slot number from 0 to 431. A word sampled with
``tim_turn`` high has slot 0. Any other word has the slot of the previous
word plus one, and slot 431 is followed by slot 0. The first word after the
core reset is the one sampled at the third rising edge of ``core_clk`` at
which ``core_rst_n`` is high, and it has slot 0. Slot s carries buckets
``3*s``, ``3*s + 1`` and ``3*s + 2``.

A turn counter of 32 bits counts the markers since the core reset. The turn
of a word is the count including a marker in that word, so words before the
first marker belong to turn 0 and the marker's word starts turn 1.

Gain correction
~~~~~~~~~~~~~~~

Each of the twelve buttons has a gain register of 16 bits, unsigned Q1.15,
in which 0x8000 is unity. The multiplier uses its upper ``GAIN_WIDTH`` bits
(``g = gain[15:16-GAIN_WIDTH]``, 14 in this revision). With the amplitude a,
the corrected amplitude is

``c = min(65535, (a * g + 2^(GAIN_WIDTH-2)) >> (GAIN_WIDTH-1))``

that is, rounded half up and saturated to 16 bits. Then, per bucket,

- ``S = A + B + C + D`` (18 bits, unsigned),
- ``X = (A + D) - (B + C)`` (18 bits, signed),
- ``Y = (A + B) - (C + D)`` (18 bits, signed).

A gain write takes effect between two words. It applies from the word
sampled at the edge where the write takes effect. Each word is corrected
with either the old or the new value of each gain, never a mixture within
one product.

Background and residuals
~~~~~~~~~~~~~~~~~~~~~~~~

Each bucket has three lanes, numbered ``l = 3*b + q`` within a slot. The
background state B of a lane is 24 bits, the quantity times 64: unsigned for
the sum lanes (q = 0) and signed for the difference lanes. Each slot also
has a loaded flag. With x the quantity of the lane:

- ``d = x * 64 - B``, 25 bits signed,
- residual ``r = (d + 32) >>> 6``, saturated to -32768 and 32767,
- update ``B' = B + (d >>> k)``, where ``>>>`` is an arithmetic shift
  (rounding toward minus infinity).

The setting k (``CONTROL.K``) ranges from 4 to 10. A written value below 4
is stored as 4 and one above 10 as 10, and ``CONTROL.K`` reads back the
stored value. A change of k takes effect between two words. A k write
applies from the word sampled four edges before the edge where it takes
effect, since k acts in the update stage.

A word whose slot was already in flight is a repeat. This happens when a
marker arrives six cycles or less after the word of the same slot, for
example with two markers close together, or a marker that comes one to six
cycles after the natural wrap. More exactly, a word is a repeat when any of
the six words sampled just before it has the same slot.

Each word is judged once, when it is sampled, by the state of the store:

.. list-table::
   :header-rows: 1
   :widths: 24 28 24 24

   * - Store state
     - Word
     - Written to its slot
     - Residuals valid
   * - clearing
     - any
     - state 0, flag clear
     - no
   * - loading
     - valid
     - ``x*64``, flag set
     - no
   * - loading
     - not valid
     - state 0, flag clear
     - no
   * - running
     - valid, flag set, not frozen, not a repeat
     - ``B'``, flag set
     - yes
   * - running
     - valid, flag clear, not frozen, not a repeat
     - ``x*64``, flag set
     - no
   * - running
     - valid, flag set, frozen, not a repeat
     - nothing
     - yes
   * - running
     - valid, repeat
     - nothing
     - no
   * - running
     - not valid, or flag clear while frozen
     - nothing
     - no

The writes of the clearing and loading states ignore the repeat rule,
because they do not use the stored state, and they land in order after any
older write of the same slot.

The store is clearing after the core reset and after a ``CONTROL.RELOAD``
command, until the next marker. The marker's word starts the loading pass,
which lasts for the 432 words of slots 0 to 431, after which the store is
running. A marker that arrives during the loading pass restarts the pass
from its own word. A reload command during clearing or loading restarts
clearing. Frozen has no effect on clearing or loading. So the pass starts
only once the turn markers are in step, and a loaded slot never holds the
background of another slot.

A word is frozen when ``CONTROL.FREEZE`` is set, when a trigger has been
accepted and not yet followed by a rearm, or when the word itself carries
an accepted trigger. The decision to write is made once per word, from the
state after the ``core_clk`` edge at which the word is sampled, so a word
keeps its decision through the pipeline whatever happens to the freeze
state later.

Later revisions widen the freeze: from revision 3 a word is also frozen
while ``STATUS.SLIP`` is set, and when the word itself carries the marker
that sets it, as the Late changes document gives in section Slip freeze.
A write that clears ``SLIP`` clears it at the ``core_clk`` edge two cycles
before ``s_axi_bvalid`` rises, and the word sampled at that edge is the
first that updates again. When a slip sets the flag at the same edge as the
clear, the flag stays set and the words stay frozen.

``fe_residual_valid`` is high for a word that is valid, in the running
state, not a repeat, and whose slot's flag is set. Otherwise
``fe_residual`` and ``fe_residual_valid`` are zero.

Trigger, recording and rearm
----------------------------

Recording has four states:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - State
     - Meaning
   * - recording
     - The tracker writes every turn. The background updates unless
       ``CONTROL.FREEZE`` is set, or from revision 3 ``STATUS.SLIP``. This
       is the state after the core reset.
   * - counting
     - A trigger was accepted in turn T. The background is frozen, and the
       tracker records turns T to T + ``POST_TURNS``, with ``POST_TURNS`` as
       it stands after the edge at which the trigger's word is sampled. A
       later write applies to the next trigger.
   * - stopping
     - The marker of turn T + ``POST_TURNS`` + 1 has arrived. No word of
       that or a later turn is captured. The entries of earlier turns are
       still being written.
   * - stopped
     - Every entry of turn T + ``POST_TURNS`` and earlier is written.
       Recording is stopped, and the background stays frozen.

A word sampled with ``tim_trigger`` high is accepted as a trigger only in
the recording state, and its turn is held in ``TRIGGER_TURN``. A trigger in
any other state is ignored. ``CONTROL.REARM`` returns the counting,
stopping and stopped states to recording and releases the trigger's freeze,
one edge later than other writes take effect (section Register bus). A
rearm in the recording state does nothing.
``STATUS.RECORDING`` reads 1 until the stopped state is reached, so once
software sees it low, every entry of the recorded turns is readable.

Tracker
-------

Eight selection registers each hold a bucket number (0 to 1295) and an
enable. A selection matches the word whose slot is ``bucket / 3``; it takes
the quantities of bucket ``bucket mod 3`` of that word. A bucket number
above 1295 never matches. A write of ``SELECT[i]`` that takes effect at
edge c applies from one word sampled between edges c - 2 and c + 5. Earlier
words use the old value and later words the new one. When an enabled
selection matches a word of a recorded turn, that word's S, X, Y, sum
residual and residual-valid bit are captured, together with the word's
turn. The entry is written to index ``8 * (turn mod 256) + selection`` of
the trajectory buffer:

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - Bits
     - Field
     - Value
   * - 15:0
     - ``XN``
     - X/S, signed Q1.15
   * - 31:16
     - ``YN``
     - Y/S, signed Q1.15
   * - 47:32
     - ``RSUM``
     - the sum residual of the bucket, as on ``fe_residual``

The quotient of a difference D by S is ``sign(D) * min(32767,
floor(|D| * 32768 / S))``, and 0 when S is 0. So +1 gives 0x7FFF and -1
gives 0x8001, and a valid quotient never reads 0x8000. A word whose
residuals are not valid gives an invalid sample, written as 0x8000 in all
three fields.

An entry is written within 300 cycles of its word. A selection that
captures again before its previous entry is written replaces that entry,
which is then lost, and sets ``STATUS.OVERRUN``. This needs markers less
than about 300 cycles apart, or a ``SELECT`` write that moves the selection
to a slot less than about 300 words after the slot of its last capture, in
the same turn or the next. A recapture by the word sampled at edge n sets
``OVERRUN`` at edge n + 6, and a clear that takes effect at that edge leaves
it set. A disabled selection captures nothing, a capture that it made
before the disable is still written, and its entries keep what was written
there last. The trajectory buffer is not cleared by reset, so an entry that
was never written since power-up reads as undefined data.

Register map
------------

Addresses are byte addresses. Bits 1:0 of the address are ignored. Any
address that is not listed below answers SLVERR at once with read data 0,
and has no effect.
A read of a reserved bit returns 0.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Address
     - Name
     - Contents
   * - 0x0000
     - ``ID``
     - Read only, 0x49545401. The long-record and the tall derivatives
       read values of their own (sections Long-record derivative and Tall
       derivative).
   * - 0x0004
     - ``CONTROL``
     - Bit 0 ``FREEZE`` (read and write, reset 0). Bit 1 ``REARM`` and bit 2
       ``RELOAD``: writing 1 issues the command, and they read 0. Bits 11:8
       ``K`` (read and write, reset 8, stored within 4 to 10).
   * - 0x0008
     - ``STATUS``
     - Bit 0 ``RECORDING`` (not stopped). Bit 1 ``FROZEN`` (``FREEZE`` or
       a trigger's freeze, and from revision 3 also ``SLIP``; while it reads
       1 the running store does not update, and it does not stop the
       clearing and loading writes). Bit 2 ``TRIGGERED`` (counting,
       stopping or stopped). Bit 3 ``INIT`` (clearing or loading). Bit 8
       ``OVERRUN``, sticky, cleared by writing 1. Bit 9 is reserved for a
       turn-slip flag and reads 0; from revision 2 it is ``SLIP``, as the
       Late changes document gives. Bit 10 is reserved and reads 0; from
       revision 4 it is ``GAP``, as the Late changes document gives. The
       compact and long-record derivatives and the fast grade carry
       revision 3, so there bit 10 reads 0 and tells nothing about the
       stream, and the compact derivative and the fast grade read revision
       4's ``ID``. The tall derivative carries ``GAP`` and reads an ``ID`` of
       its own.
   * - 0x000C
     - ``POST_TURNS``
     - Bits 15:0, turns recorded after the trigger's turn. Reset 0.
   * - 0x0010
     - ``TURN``
     - Read only, the turn counter.
   * - 0x0014
     - ``TRIGGER_TURN``
     - Read only, the turn of the last accepted trigger. Reset 0.
   * - 0x0020 + 4i
     - ``SELECT[i]``
     - i from 0 to 7. Bits 10:0 ``BUCKET``, bit 31 ``ENABLE``. Reset 0.
   * - 0x0100 + 4n
     - ``GAIN[n]``
     - n = 4b + j from 0 to 11 (bucket b, button j). Bits 15:0, unsigned
       Q1.15. Reset 0x8000.
   * - 0x4000 + 8e
     - ``TRAJ[e]``, word 0
     - Read only, e from 0 to 2047. ``{YN, XN}`` of entry e.
   * - 0x4004 + 8e
     - ``TRAJ[e]``, word 1
     - Read only. ``RSUM`` of entry e in bits 15:0, bits 31:16 zero.
   * - 0x8000 + 64s + 4l
     - ``BACKGROUND[s][l]``
     - Read only, s from 0 to 431, l from 0 to 8. The state of lane l of
       slot s, zero-extended for sum lanes and sign-extended for difference
       lanes. Lanes 9 to 15 and slots 432 to 511 are not mapped.

Writes honour ``s_axi_wstrb`` byte by byte, and command and sticky bits act
only where their byte is written. A write to a read-only register is
ignored and answers OKAY. A write to the trajectory or background window
answers SLVERR.

Register bus
------------

The slave handles one transaction at a time. With no transaction open, it
takes a write when ``s_axi_awvalid`` and ``s_axi_wvalid`` are both high,
raising ``s_axi_awready`` and ``s_axi_wready`` together for one cycle. If
only a read is waiting it takes the read. If both are waiting in the same
cycle, the write goes first. A write address without its data waits. The
response stays valid until its ready. The next transaction is taken only
after the response has been handed over.

Every register lives in the core domain. The register bus side holds only
the channel logic and the open transaction. Register reads and writes
complete in a few cycles.

A write takes effect at the ``core_clk`` edge two cycles before
``s_axi_bvalid`` rises. The ``REARM`` and ``RELOAD`` commands act one edge
later. The word sampled at the edge where such a write takes effect is
judged in the old state, and the word sampled at the next edge is the first
that is released or clearing (or, with a marker, the first of the loading
pass).

A register read returns the values that the registers hold after the
``core_clk`` edge three cycles before ``s_axi_rvalid`` rises, so a flag that
hardware sets at the edge two cycles before ``s_axi_rvalid`` rises is seen
by the next read. A read of the state after edge n shows in ``TURN`` a
marker sampled at edge n, and in ``TRIGGER_TURN``, ``TRIGGERED`` and
``FROZEN`` a trigger sampled at edge n - 1 or earlier. ``INIT`` reads 0 from
the edge at which the first running word is sampled.

Where accesses meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - A read and a write of one register offered together
     - The write is done first, and the read returns the new value.
   * - A trajectory read of an entry that the tracker writes in the same
       cycle
     - The tracker's write goes first, and the read returns the new entry.
       A read waits for a cycle in which the tracker does not write.
   * - A background read of a slot that is being updated
     - The read captures the lane as port A reads the slot in the first
       pass whose word is sampled after the edge at which the read is
       handed over (``s_axi_arready`` high), before that pass's update. It
       waits for at most one turn plus eight cycles while the markers are
       in step. If the slot has not passed after 1024 cycles, the read
       answers SLVERR with data 0.
   * - A gain or k written while words flow
     - Takes effect between two words, see Data path.
   * - A trigger while frozen or triggered
     - Accepted in the recording state even with ``FREEZE`` set, ignored in
       the other states.
   * - A rearm while recording
     - No effect.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. Hold ``core_rst_n`` low for at least 8
``core_clk`` cycles and ``axi_rst_n`` for at least 4 ``axi_clk`` cycles. A
reset may already be low when the clocks start, and its minimum length
counts only cycles with both clocks running. This clears the
synchronizers, the crossing registers of both sides and the open
transaction.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every register returns to its reset value, the store goes to
       clearing, recording to the recording state, and pending tracker
       entries are dropped. The SRAM contents stay. From the moment
       ``core_rst_n`` falls until the core has left reset, ``fe_valid``,
       ``tim_turn`` and ``tim_trigger`` are ignored. The slave takes the
       fall at the first rising edge of ``axi_clk`` after it or, when it
       comes less than half a ``core_clk`` cycle (4.26 ns at 117.3 MHz)
       before that edge, possibly at the next one. From the edge that
       takes it until the core has left reset, the slave holds
       ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low. A
       ready raised at the edge before stands until that edge, as every
       ready does, and the transfer taken there answers SLVERR with read
       data 0. A response that becomes valid after the edge that takes the
       fall answers SLVERR with read data 0, and one that is valid when
       ``core_rst_n`` falls stays as it is. One that becomes valid in
       between can answer either way.
   * - ``axi_rst_n`` alone
     - The channel logic returns to idle and the open transaction is
       dropped without a response. A write that was already taken may or
       may not take effect. A background read that is dropped stops
       waiting, so the next background read waits only for its own slot.
       Registers, settings and the data path do not change.
   * - both
     - Both of the above.

After either reset ends, the first transaction is served normally, even
when it is offered in the first cycle after the release. The slave raises
its ready signals once both domains are out of reset.

Test mode
---------

In functional operation ``test_mode`` and ``scan_en`` are low. With
``test_mode`` high the reset synchronizers pass the reset ports straight
through and every SRAM is disabled. With ``scan_en`` high every register
shifts along its scan chain, at 40 ns on both clock ports. After a scan
test every register holds shifted data, the sticky flags of ``STATUS``
and the store's state included, so assert both resets for their minimum
lengths (section Resets) once ``test_mode`` and ``scan_en`` are low again,
before functional use.

Long-record derivative
----------------------

The long-record derivative (level ``itt-t``) keeps revision 3's function at
every port and register, cycle for cycle, except for the trajectory buffer
and the address ports. Its buffer holds 8,192 entries, 1,024 turns of eight
selections, and the register bus address grows to 18 bits. Revision 3 is
the base with the first three changes of the Late changes document.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Revision 3
     - Long-record derivative
   * - Address ports
     - ``s_axi_awaddr[15:0]``, ``s_axi_araddr[15:0]``
     - ``s_axi_awaddr[17:0]``, ``s_axi_araddr[17:0]``
   * - ``ID``
     - 0x49545401
     - 0x49545454
   * - Entry index
     - ``8 * (turn mod 256) + selection``
     - ``8 * (turn mod 1024) + selection``
   * - Trajectory window
     - 0x4000 + 8e, e from 0 to 2047
     - 0x10000 + 8e, e from 0 to 8191

The trajectory window keeps its two words an entry: ``{YN, XN}`` of entry
e at 0x10000 + 8e and ``RSUM`` at 0x10004 + 8e, read only. Every other
register keeps its address, so ``BACKGROUND[s][l]`` stays at 0x8000 + 64s +
4l. Bits 17:16 of the address take part in every decode:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Addresses
     - Answer
   * - 0x00000 to 0x03FFF
     - The registers, as in revision 3. Unlisted addresses answer SLVERR.
   * - 0x04000 to 0x07FFF
     - Not mapped (revision 3's trajectory window). A read or a write answers
       SLVERR at once with read data 0, and has no effect.
   * - 0x08000 to 0x0FFFF
     - The background window, as in revision 3.
   * - 0x10000 to 0x1FFFF
     - The trajectory window. A read returns the word of entry e. A write
       answers SLVERR and has no effect.
   * - 0x20000 to 0x3FFFF
     - Not mapped. A read or a write answers SLVERR at once with read data 0,
       and has no effect.

Bits 1:0 of the address are ignored here too, so 0x1FFFF reads word 1 of
entry 8191. A write anywhere in the trajectory window, and any access to
the two unmapped ranges, answers SLVERR as soon as an unlisted register
address does, in the same cycle as in revision 3. A trajectory read takes
as many cycles as in revision 3, and it waits in the same way for a cycle
in which the tracker does not write. As in revision 3, the buffer is not
cleared by reset, and an entry that was never written since power-up reads
as undefined data.

``POST_TURNS`` keeps its 16 bits. After a trigger in turn T the tracker
records turns T to T + ``POST_TURNS``, and each entry replaces the one that
its selection wrote 1,024 turns earlier. With ``POST_TURNS`` up to 1,023
every recorded turn stays in the buffer. With a larger value the buffer
holds, once recording has stopped, the last 1,024 turns, T + ``POST_TURNS``
- 1,023 to T + ``POST_TURNS``, and the earlier ones are overwritten.
``TRIGGER_TURN`` still reads T, and the entry of turn t of selection i
lies at index ``8 * (t mod 1024) + i``.

Tall derivative
---------------

The tall derivative (level ``itt-v``) keeps revision 4's function at every
port and register, cycle for cycle, ``GAP`` included, and differs only in
its ``ID``. Revision 4 is the base with the four changes of the Late changes
document. Its ports, their order and the register map are revision 4's.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Revision 4
     - Tall derivative
   * - ``ID``
     - 0x49545401
     - 0x49545456

Software that reads 0x49545456 can rely on ``STATUS.GAP`` (bit 10) and on
every other field of revision 4.
