Late changes
============

Two functional changes were made after the netlist of the base revision was
frozen. Each is released as a patch of the RTL, the testbench and the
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

The base sources stay as they are, so that make can always rebuild the base
layout that the change scripts start from. Make applies the patches with
``patch -p1`` to a copy under the revision's build folder (``build/eco1/src``
and ``build/eco2/src``), and the testbench of each copy reads its data path
cases from that copy. The clock tree, the macros and the pins of the base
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

A new register takes the scan enable and reset of a neighbour of the same
clock, follows it in a chain that is among the shortest, and goes on a
clock leaf of the same clock gate or root. The start is timed on its routes
at the slow corner with maximum RC, and of the leaves with room under the
fanout limit, those whose registers lie inside the start's spread, 10 ps
from either end, are taken first, and of them the one nearest the
neighbour. A new cell starts beside the cells that it drives, so that a
buffer stands at the lane that it serves, and the netlist script places
some buffers itself.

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
