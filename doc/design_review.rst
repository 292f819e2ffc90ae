Design review
=============

The plan was checked before any design work. Concrete cases were worked
through it step by step, and its area, pin counts, timing budgets, clock and
power plans and the design's own hazards were recomputed. Thirteen faults
were shown in a first reading (1 to 13) and six more in a second reading of
the corrected plan (14 to 19). Each was fixed before the RTL, and the
specification and the Interface document describe the fixed design. A third
reading, of the plan for spare cells and the metal-only change (revision
3), worked the slip cases, the reach and count arithmetic and other late
changes through it, and showed ten more (20 to 29). They were fixed in the
plan before the layout work. A fourth reading, of the power plan (the port A
select, the clearing pass, the new clock gates, the single-rank multiplier
and the placement that prices clock pins), worked background reads at every
offset to their slot, reloads and markers in a clearing pass, repeats, test
mode and the three late changes through it, recomputed its budgets and
savings, and showed eleven more (30 to 40). A fifth reading, of the later
additions (the trajectory selects, the held data pins of the trajectory
entries, the gain copies and the added macro power), showed seven more
(41 to 47). A sixth reading, of the compact derivative's outline (section
Derivative outline), worked the longest wires of the data flow, the
residual round trip, the demand of each gap and channel, the clock tree's
reach to the SRAM clocks, the drop in the middle of the grid, the spare
reach and the west pins through it, and showed fifteen more (48 to 62). A
seventh reading, of the fast grade's timing plan (section Fast grade),
worked the multiplier and the ranks beside it, the SRAM read capture at the
slow corner and the SRAM input hold at the fast corner with the new offset,
the address to seven macros, each port path at 140 MHz, the power budget,
the spare reach and scan shift through it, and showed sixteen more (63 to
78). The fast grade's runs are named FA1 to FA4 in the run records. An
eighth reading, of the long-record derivative's plan (section Long-record
derivative and the Interface document's section of the same name), worked
the trajectory read at the slow corner with its exception, its hold at the
fast corner, address and data to three tall macros, the window edges and
the 18-bit decode, the ``POST_TURNS`` wrap, the power budget, the spare
reach in the larger die and scan shift through the new paths, and showed
thirteen more (79 to 91). The long-record derivative's runs are named T1
to T6. A ninth reading, of the move to the kit's current views (section
Views and corners, the record of release 1.5 on those views and the view
comparison), worked hold at the fast corner on the SRAM data pins with the
SRAMs' -55 C view, the SRAM outputs against their corrected 64 fF limit,
the revisions' budgets and revision 3's frozen layers on a rebuilt base,
the power at the typical corner against each level's limit and the fast
grade's margin at 7.143 ns, and showed thirteen more (92 to 104). The
release 1.6 layouts are named K (base), K1 to K3, CK, FK and TK. A tenth
reading, of revision 4's plan (the stream gap flag in metal only: the set
decision beside R0 and R1, the flag on a spare flop of the base, its clear
and its read, the clock leaf, the reset and the scan chain that the flop
joins), worked through it a set meeting a read and a clear, gaps at the
first running word, during a freeze, clearing, loading, a reload and a
return from scan shift, the leaf's other sinks, the chain and the reset at
the fast corner, the spare reach and the slack that it costs, the fanout of
every net that gains a load, and the derivatives that do not carry the
flag, and showed seven more (105 to 111). Revision 4's layout is named K4.
An eleventh reading, of the tall derivative's plan (section Tall outline)
and of its first layouts' records, worked through it the farthest
background macro's read capture and write at the slow corner, the round
trip from the span to the span, the span's pin density on the short edge,
the register bus's reach to the trajectory macros across the height, the
tree's insertion to the nearest and the farthest SRAM, the drop along the
tall grid, the scan chains over the height with their shift hold at the
fast corner, and the ``ID`` and the integration notes, and showed ten more
(112 to 121). The tall derivative's layouts are named V1 to V24. Two
faults of the register bus, present in every level, were shown by a bus
master that takes the readies before the edge, as a master behind the port
budget does, and by a background read after a bus reset (122 and 123). A
twelfth reading, of their repair (the Late changes document, section
Register bus repair), worked through it the core reset falling at each
point of an ``axi_clk`` cycle while an offer, a handshake, a waiting
transfer or a valid response stood, both resets together, the bus reset at
each stage of a background read followed by a background, register or
trajectory read, test mode and scan shift, the settling of the asynchronous
fall on the registers that take it, the new paths' timing, and the
spares' fanout and reach on the nine levels, and showed four more (124 to
127). The repaired layouts are named KR, K1R to K4R, CKR, FKR, TKR and
V16R.

The bench runs are named by the test that selects them (``test=NAME``).
Layout runs are named by the report that shows the result.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The entry index was the turn times the number of enabled selections
       plus the selection. With selections 0, 1 and 3 enabled, turn t writes
       selection 3 at index 3t + 3, and turn t + 1 writes selection 0 over
       it. The slot order of the selections also differs from their
       numbering.
     - high
     - The entry index is ``8*(turn mod 256) + selection``, with the turn of
       the captured word.
     - ``test=tracker``, with sparse selections out of slot order and one in
       slot 431
   * - 2
     - Whole ranks were clock-gated by valid. After a trigger the write
       rank's clock stops with its write enable high, so port B rewrites one
       slot in every cycle and meets port A once a turn. R7 keeps a stale
       residual when the next word is invalid.
     - high
     - Only data fields are gated, never valids, enables or counters. R7
       loads zero unless the word's residuals are valid.
     - ``test=store`` (no port B write while frozen) and ``test=workload``
       (zero residuals on invalid words), on RTL and netlist
   * - 3
     - The sum lane held signed 24-bit state. A sum of 131,072 gives state
       0x800000, which reads as -8,388,608, so the residual saturates for
       every bucket above half scale.
     - high
     - Sum lanes hold unsigned state and difference lanes signed state, and
       both form a 25-bit signed difference.
     - ``test=datapath``, with S = 131,071, 131,072 and 262,140 at k = 4
       and 10, in both revisions
   * - 4
     - The load turn wrote only valid, unfrozen words. A trigger at slot 50
       leaves slots 50 to 431 with their power-up contents, and their
       residuals still become valid.
     - high
     - Each slot has a loaded flag in bit 216. An initialization pass writes
       all 432 slots whatever the freeze and valid state, and a residual is
       valid only when the flag is set.
     - ``test=store``, from random memory contents, with trigger, freeze and
       invalid words during the pass
   * - 5
     - A background read waited for its slot in the gated R0. With
       ``fe_valid`` low the slot never passes and the read hangs. A read of
       lanes 9 to 15 never matches either.
     - high
     - A free-running, ungated slot counter drives port A in every cycle.
       An unmapped address answers SLVERR at once.
     - ``test=datapath``, with a background read while the stream is idle and a
       read of an unmapped lane
   * - 6
     - Gains and freeze lived in the AXI domain. A reset of that domain
       alone in mid-traffic returns them to their reset values, so the core
       computes residuals with the wrong gains and the background absorbs
       an injection.
     - high
     - Every register is in the core domain. The AXI domain holds only the
       channel logic and one open transaction, and the slave accepts
       nothing while the core is in reset.
     - ``test=reset_traffic`` and ``test=reset_sweep``, with the AXI domain reset alone in mid-traffic and
       the residuals checked unchanged
   * - 7
     - A core reset while a background read waits clears both toggles, so
       the AXI side sees them equal and answers OKAY with cleared data. An
       AXI reset during the wait lets the late answer complete the next
       request.
     - medium
     - The open transaction is reset only by the AXI reset. It ends with
       SLVERR on a core reset and is dropped on an AXI reset, and both
       toggles are in step before the next request.
     - ``test=reset_traffic`` and ``test=reset_sweep``, with each reset in every cycle of a waiting read and
       an access in the first cycle after each reset
   * - 8
     - A marker 436 cycles after the previous one sets the count back to 0
       four cycles after the natural wrap, so slot 0 is read before the
       write of its previous word. The plan expected the hazard only from
       two markers close together.
     - medium
     - The slots of the six words in flight are compared with R0, and a
       matching word gets no update and no valid residual.
     - ``test=markers``, with markers 425 to 439 cycles apart
   * - 9
     - The residual ``x - (B >>> 6)`` truncates, which biases every residual
       by about +0.49 LSB. Rounding the update, the first late change,
       cannot remove it.
     - medium
     - The residual is ``(d + 32) >>> 6``, from the update's own
       difference.
     - ``test=datapath``, with a long constant input compared with the
       reference model
   * - 10
     - A gain field of ``GAIN_WIDTH`` bits ties the register map to the
       parameter. The unity value at width 12 (2,048) is a gain of 0.25 at
       width 14 and is written as zero at width 10.
     - medium
     - The gain register is a 16-bit Q1.15 field with unity at 0x8000, and
       the multiplier uses its top ``GAIN_WIDTH`` bits.
     - ``test=datapath``, at two values of ``GAIN_WIDTH``
   * - 11
     - A south corridor 260 um high between the corner macros holds the
       slices' 0.26 mm2 of cells only at 86 to 113% density.
     - medium
     - The slices take the center from the span up to the first row, about
       900 x 600 um, and region heights follow from their contents at about
       60% density.
     - first placement density map and picture
   * - 12
     - With the macro clocks 0.5 ns early, the port B input hold of 1.04 ns
       at the slow corner leaves about -0.37 ns on some 300 pins, and about
       -0.06 ns at the fast corner.
     - medium
     - The macro clock pins are tapped about 1 ns early, hold is checked at
       both corners, and any delay cells are counted in the area.
     - hold report at both corners after the clock tree
   * - 13
     - Packing the lanes in order splits lanes 1, 2, 5 and 6 across two
       macros each, and the six macros concerned cannot all be neighbours.
     - medium
     - A fixed macro-to-bit table puts the parts of lanes 1, 2 and 5 in
       neighbouring macros, and only lane 6 is routed through a row gap.
     - floorplan check of the macro places against the table, and the
       congestion map of the first global route
   * - 14
     - After one write both request toggles are 1. If ``axi_rst_n`` falls
       just before a ``core_clk`` edge, the toggle, the payload and the
       reset reach core flops as asynchronous data. The core can see the
       toggle change while it still sees the reset inactive, and it runs a
       request that was never made, possibly a gain write. A core reset
       alone can return OKAY with false data in the same way. Zero-delay
       simulation and the timing of related clocks both miss it.
     - high
     - Each domain registers its synchronized reset so that its assertion
       is synchronous too, resets its crossing registers from that copy,
       and passes only that copy to the other domain.
     - clock-domain crossing check of sign-off, and ``test=reset_traffic`` and ``test=reset_sweep`` with
       each reset asserted in every cycle of a transfer
   * - 15
     - Markers every 400 cycles, or a marker stuck high, keep the count
       below 400 or at 0. A background read of slot 410 then never ends.
       The slave holds one transaction, so every later access blocks too,
       including the status read that would show the fault.
     - medium
     - A background read whose slot has not passed within 1,024 core cycles
       answers SLVERR with data 0.
     - ``test=datapath``, with markers 400 cycles apart and a stuck marker, a
       read of slot 410 and a status read after it
   * - 16
     - A reload while frozen. The update registers were clocked only for
       valid, unfrozen words, so every slot of the pass receives the same
       old state with its flag set, and every residual is wrong but valid
       until the freeze ends. A trigger during the pass does the same to
       the remaining slots, and a rearm lets words already past R6 write
       state that was never updated.
     - high
     - The write decision is made once for each word in R0 and travels with
       it. It drives both the clock gate of the update registers and the
       write enable.
     - ``test=store``, with a reload while frozen, a trigger during the
       pass and a rearm with words in flight
   * - 17
     - The core reset ends before the markers start. The pass runs from an
       arbitrary phase and completes, and the first marker later sets the
       count to 0 at count 200 with no pass to restart. Every slot is then
       compared with a background 200 slots away and gives valid residuals.
       At k = 10 about 37% of the error remains after 1,024 turns.
     - high
     - After a reset or a reload the store writes clear flags until the
       next marker, and the loading pass starts from that marker.
     - ``test=store``, with the first marker long after the reset ends
   * - 18
     - Eight selections lie near the end of the turn, one of them bucket
       1295 in slot 431, and the post-trigger count ends at the next marker.
       If recording stops at once, the last turn is never written. If the
       pending entries are written later, software that sees recording
       stopped can read before them. Either way it reads entries 256 turns
       old that look valid.
     - medium
     - When the count ends, only words of later turns are refused. Every
       entry of the last turn is written, and ``STATUS.RECORDING`` falls
       only after the final write.
     - ``test=tracker``, with eight selections at the end of the turn and a
       trajectory read in the first cycle after ``STATUS.RECORDING`` falls
   * - 19
     - A second marker three cycles after the one that started the loading
       pass restarts it. The new words of slots 0 to 2 match words still in
       flight, so the repeat rule blocks their writes, and the older writes
       land with the flag set. Nine buckets then hold the backgrounds of
       other buckets and later give valid residuals.
     - high
     - Writes of the clearing and loading states ignore the repeat rule,
       since they do not use the read state and land in order after older
       writes of the slot. A matching word still gets no valid residual.
     - ``test=store``, with a second marker one to six cycles after the one
       that starts the pass

   * - 20
     - A new register of revisions 1 and 2 takes the reset and scan enable
       of a neighbour of the same clock. A spare flop at the turn logic is
       on that clock and stands where the new registers start, so it could
       be chosen, and ``STATUS.SLIP`` would then take a tied reset and
       never clear on a core reset.
     - medium
     - Neighbours are picked among the registers of the patched synthesis,
       which holds no spare. The leaf room of the late changes counts the
       spare flops as sinks.
     - Revisions 1 and 2 rebuilt on the base with spares (runs G1 and G2):
       equivalence, scan shift and ``test=slip``
   * - 21
     - The continuous integration stopped at global placement, before the
       spare stage, so its floorplan check would find no spare and its
       equivalence proof would never see the spare flops.
     - medium
     - The integration runs the flow through the spare stage, and both
       checks read that stage's layout and netlist.
     - ``make ci``: floorplan check (spare rows) and equivalence on the
       spare stage's netlist
   * - 22
     - The Interface document did not say which ``core_clk`` edge a
       register read reflects, so a read of ``STATUS`` around a slip could
       not be checked. The write decision's instant was also worded three
       ways.
     - medium
     - A register read returns the state after the edge three cycles before
       ``s_axi_rvalid`` rises, and the decision is made from the state after
       the edge at which the word is sampled, worded once.
     - ``test=slipfreeze``, with reads of ``STATUS`` around the slip
   * - 23
     - A spare flop taken into use by a metal-only change would stay out of
       the scan chains, against full scan.
     - low
     - The change that takes a spare flop also stitches it into the
       shortest chain in metal.
     - A rule of the plan; revision 3 uses no spare flop, so no run covers
       it yet
   * - 24
     - Revision 3 puts two spare gates in series, and the reach budget
       covers the detour and one gate: at the full reach of 360 um two
       gates take 0.91 ns against 0.85 ns.
     - low
     - Revision 3's paths are given with their measured distance and slack.
     - Revision 3's sign-off, slack check (run G3)
   * - 25
     - A cluster at the centre of its tile's cells need not be within the
       reach of every cell of the tile.
     - low
     - The spare stage adds a cluster at the farthest cell until every
       logic cell and flop lies within the reach.
     - The floorplan check's ``spare_reach`` row, and its bad input
   * - 26
     - The plan said no cluster stands in the macro channels, while a third
       of the tiles with logic lie above the first row.
     - low
     - Corrected: clusters stand beside the logic in front of the second and
       north rows' macros.
     - The layout picture of run G
   * - 27
     - The tie count gave 33 gate inputs for 29, and the wire term 0.18 ps
       for 0.018 ps per (10 um)^2.
     - low
     - Corrected. The tie count and the 0.59 ns detour stand.
     - The floorplan check's ``spare_ties`` row
   * - 28
     - The Scan section still gave the estimated 540 flops a chain and a
       21.6 us load.
     - low
     - Corrected to about 590 flops and 23.6 us.
     - The floorplan check's ``chains_balanced`` row
   * - 29
     - ``GAIN_WIDTH`` was chosen by comparing synthesized counts with an
       estimate that includes about 4,000 buffers, clock and tie cells.
       Like for like, a width of 11 is the nearest.
     - low
     - The Size section now says so. The RTL stays frozen at 14.
     - Not covered by a run; a statement of the record

   * - 30
     - A background read issued as its slot passes port A could capture a
       word that port A did not read, since the plan did not tie the
       capture to the select.
     - high
     - No fault in the design: the store compares a read's slot at R2 only
       from two cycles after the issue, so the word that it captures was
       read in the issue cycle or later, with the select high. The plan now
       says so.
     - ``make power-diff``: 2,099 to 2,161 background reads a seed, 368 to
       447 with ``fe_valid`` low and 395 to 681 in clearing or loading,
       equal to release 1.1 at every port
   * - 31
     - A background read captured from a repeat word six cycles after a word
       of the same slot reads at the edge of that word's write.
     - medium
     - Unchanged from release 1.1, which read in every cycle: the select is
       high for every word while such a read is in flight.
     - ``make power-diff``, with 46 to 50 close marker pairs and 275 to 351
       repeat words a seed
   * - 32
     - A register of revision 2 or 3 could land on a leaf behind one of the
       new gates beside the turn logic and miss a clear.
     - medium
     - The change scripts take a leaf that starts at the same gate or port
       as the new register's clock in the patched synthesis; the plan now
       says so.
     - Revision 2's netlist log (three leaves of ``core_clk``), ``make
       eco2-equiv`` and revision 2's sign-off
   * - 33
     - The budget of the new R1 to R2 stage was not shown against the
       0.43 ns margin, and the gains come from registers at the west end.
     - medium
     - The Rank timing table now gives the stage, and the placed slack to
       the corrected amplitudes, from the gains included, is quoted in the
       Power section.
     - Run H's timing (worst path to ``u_mul.corrected``)
   * - 34
     - A proof against release 1.1 with only the port A changes taken out
       fails on the clearing stop and the multiplier.
     - medium
     - The proof's copy also takes out the clearing stop and uses release
       1.1's multiplier, so that the gates are the only difference.
     - ``make power-equiv``, and ``make power-equiv-bad`` with a wrong enable
   * - 35
     - The measured SRAM saving of run X10 (7.5 mW) is larger than the
       accesses allow (6.7 mW).
     - medium
     - Sign-off prices a macro access by each pin's share of high time
       taken alone, so with the select and the write enable on one net it
       counted writes at the square of their share. The read and write
       enables now stay high outside test mode and only the selects follow
       the accesses, so each access counts once.
     - Runs X15 and H, with 0.97 mW more SRAM power than the same layouts
       gave before
   * - 36
     - No sign-off figure existed for the base with every kept measure.
     - medium
     - Run H and its revisions are signed off whole.
     - Runs H to H3
   * - 37
     - A live word was not defined.
     - low
     - Defined in the Background store section.
     - ``make power-diff``
   * - 38
     - The Scan section's counts predate the multiplier change.
     - low
     - Corrected from run H.
     - The floorplan check's ``chains_balanced`` row
   * - 39
     - The unit split of run G did not add up to its total.
     - low
     - Rows for the other units and classes added.
     - Run G's sign-off power table
   * - 40
     - The Clocks section gave run G's SRAM clocks up to 1.18 ns early after a
       rule that trims them above 1.12 ns.
     - low
     - The trim runs before the routed evening, which can make the
       registers later again; the window is 0.75 to 1.25 ns.
     - The clock tree check's ``sram_offset`` row

   * - 41
     - With one gate per trajectory entry, the residual capture two cycles
       after the taps would load the held-at-zero taps over the captured S,
       X and Y.
     - high
     - No fault in the design: each entry has a gate for its taps, turn bits
       and lane, and another for its residual and valid bit, and each bus is
       held at zero unless a capture takes from it. The Clock gating table
       now names both gates.
     - ``make power-diff`` (2,851 to 3,412 entries written a seed, with
       close marker pairs), equal to release 1.1 at every port
   * - 42
     - Gates that compare a register with its own source (the gain copies,
       the turn bits beside the tracker) may never pass an edge in a
       four-state netlist run that starts those registers unknown.
     - medium
     - Sign-off's netlist runs start from random and all-ones states, in
       two states, where the copy loads at the first edge that it differs.
       The four-state run after reset is held to the control outputs.
     - Sign-off's ``gatesim`` and the own check ``check-reset-unknown`` of
       the release run
   * - 43
     - No sign-off figure of the base with every kept measure was given.
     - medium
     - The release run gives them for the base and each revision.
     - The release run of release 1.2
   * - 44
     - The leaf rule of revision 2 did not tie the new register's clock to
       its own gate or port.
     - medium
     - No fault in the script: the leaf is chosen by the clock of the new
       register in the patched synthesis, not by the neighbour's. The Late
       changes section now says so.
     - Revision 2's netlist log (three leaves of ``core_clk``) and
       ``make eco2-equiv``
   * - 45
     - A residual capture could take its lane from a selection rewritten
       after the taps were captured.
     - medium
     - No fault in the design: each entry steers its residual by the lane it
       captured with its taps.
     - ``make power-diff``, which rewrites selections while words flow
   * - 46
     - The setup aim of 0.6 ns did not follow from 0.43 ns plus the routes
       and the rounding change on the same path.
     - low
     - The Setup margin section now gives the measured costs: the routes
       took about 0.1 ns and the rounding change 0.1 to 0.3 ns of the worst
       slack.
     - The release run's revisions
   * - 47
     - The Scan section's counts predate the multiplier change.
     - low
     - Corrected from the release run.
     - The floorplan check's ``chains_balanced`` row
   * - 48
     - The derivative starts at 55% utilization, where the statement of work
       sets 46% for the block. At 46% a core of 1.6:1 is the base's own size,
       so a die 16% smaller and 46% cannot both hold.
     - high
     - No change: the derivative's outline is the chip's later request,
       with its own die area limit (at most 3,870,000 um2). The section
       Derivative outline states 55% and why, the base keeps 46%, and the
       README lists the departure.
     - The derivative's floorplan check (``utilization``, 55.1%) and
       sign-off's die area goal
   * - 49
     - The floorplan check took the derivative's targets from the flow's own
       settings, so it judged the settings against themselves.
     - medium
     - The check now takes the die area limit from the derivative's locked
       limits, and the utilization, halo and channel targets from the
       derivative's settings, which the section Derivative outline derives.
       Sign-off judges the die area goal again.
     - ``make check-floorplan-c-bad``, which must fail, and the derivative's
       ``outline`` row
   * - 50
     - Channel 1 leaves 48 um of rows between the halos for each of the lanes
       of macros 6 and 5, and channel 2 leaves 97 um over those macros.
       Trajectory macros 1 and 2 stand over macros 6 and 5, so nearly all
       their pins face those strips and not the tracker.
     - medium
     - The plan now states the rows left and that the buses of trajectory
       macros 1 and 2 run along channel 2. The lanes' logic may also take
       the middle of the second row beside the tracker.
     - The placement's density near the lanes (at most 70%), the
       ``macro_channels`` row and sign-off's setup slack at the slow corner
   * - 51
     - The plan took the 3% drop as the block's alone and left the chip's
       feed unstated. Fed only at the ends of the straps, the block would
       drop 0.5% to 2.9%.
     - medium
     - The plan and the Integration notes state the chip's TopMetal2
       crossings at 100 um, as for the base, and that the 3% is the
       block's share from those points, to which the chip's drop adds.
     - Sign-off's ``ir`` on the derivative, from the 360 crossings a net
   * - 52
     - The residual's way back from the lanes of macros 5 and 6 to the span
       is about 4.8 mm, which leaves 0.2 to 0.45 ns on the last leg once
       the clock latency counts.
     - medium
     - No change to the plan: the route is measured, not estimated.
     - Sign-off's setup slack and port budgets at the slow corner, and the
       bench's residual latency goal (7 cycles)
   * - 53
     - The SRAM clock pins lie 0.55 to 2.97 mm from the clock pin, so the
       near SRAMs need up to 1.2 ns of padding to stand 0.75 to 1.25 ns
       early, and a tree balanced at the slow corner may skew about 0.25 ns
       at the fast corner.
     - medium
     - The tree is built again for the derivative, with the base's macro
       branch and its delay cells.
     - ``make check-clock-tree`` on the derivative at the slow and fast
       corners (core skew, SRAM offset, insertion match)
   * - 54
     - A trajectory read that is first registered at the west edge has
       only about 0.13 ns to spare over 3.2 to 3.5 mm.
     - low
     - No change to the plan: the path is measured on the routed layout.
     - Sign-off's setup slack at the slow corner
   * - 55
     - The Metal4 reserve of 5% applied to the whole die, and the plan's own
       figures did not need it.
     - low
     - Dropped. With the rows cut in the first row's gaps (56), the derivative
       routes with no overflow at the base's 15% (run CD6).
     - Global route of run CD6: no overflow, tightest gcell at 76%
   * - 56
     - The first row's gaps kept rows and rails between the soft blockages,
       so each TopMetal1 strap dropped via stacks there and took about 7% of
       a gap's tracks.
     - medium
     - The first row's halos meet across each gap (92 um a side), so the
       gaps keep no rows.
     - The derivative's floorplan (halos) and its global route
   * - 57
     - The plan's track counts used the technology's pitches, and the
       platform's track script swaps them between the layers.
     - low
     - No fault: the flow makes its own tracks, 0.48 um apart on the
       vertical layers and 0.42 um on the horizontal ones, which the plan's
       counts use.
     - The derivative's global route
   * - 58
     - The west pins fit below background macro 1 at 1.68 um. The reading
       took 1.68 um for 3.5 Metal3 tracks, which the pin placer would round.
     - low
     - No fault: the flow's Metal3 tracks are 0.42 um apart, so 1.68 um is
       four tracks.
     - The derivative's ``pin_sides`` row
   * - 59
     - Channel 1 is 127.99 um, not 128.99, the heights did not add up to the
       core, and the slices' region below the band is 0.214 mm2, not 0.26.
     - low
     - Corrected. The slices reach up into the band, as in the base.
     - None needed
   * - 60
     - The plan said that macros, the clock tree and the grid were the
       base's, and its table of changed rules left out channel 2.
     - low
     - Corrected: the macro places, the tree, the spare tiles and the straps
       are built again, and channel 2 is listed.
     - None needed
   * - 61
     - The spare reach came to 333 um with eight tiles that held logic but
       no cluster of their own.
     - low
     - No fault: their neighbours' clusters reach them, and the stage adds
       clusters until every logic cell and flop is within 360 um.
     - The derivative's ``spare_reach`` row
   * - 62
     - Nine 24-bit states fill 216 bits of seven 32-bit macros, so one
       quantity has bits on both sides of the first row, and so do its
       update adder and rounding change.
     - low
     - No fault: the section Background store gives the map. As in the
       base, lane 6 is split between macros 4 and 5 and crosses the east gap
       of the first row, and its spare cluster stands at the middle of its
       cells.
     - The ``spare_groups`` row and sign-off's setup slack
   * - 63
     - The turn marker's path to a port A enable arrives 4.29 ns after its
       edge in the plan, but the read slacks of run CD8 imply a lead of at
       most 0.55 ns, with which the address slack of +0.10 ns means an
       arrival of 5.7 ns and an empty window.
     - high
     - No fault in the design: CD8's worst reads also carry up to 0.79 ns
       of wire and 0.55 ns of setup, and its lead is 1.02 to 1.21 ns. Its
       marker path arrives 5.02 ns after its edge, 4.29 ns once repaired at
       7.143 ns (run FA1) and 3.53 ns in run FA4. The plan now gives each
       arrival with its run.
     - Sign-off's setup slack on the port A pins (+1.39 ns in run FA4)
   * - 64
     - The window left out the registers' skew, the variation on the lead's
       unshared clock path and the enable's slow edge from seven loads.
     - high
     - Both bounds now carry 75 ps of skew and 70 ps of variation, and the
       input bound 0.62 ns of setup. The read bound becomes 1.26 ns and the
       input bound 2.23 ns on the repaired path, and the tree's 1.45 ns lies
       between them. The own check keeps the window without these terms,
       which sign-off judges on every path.
     - The own ``sram_offset`` check and sign-off's slack at both corners
   * - 65
     - The input hold bound left out the address pins (1.38 ns slow, 0.64
       ns fast) and the trajectory macros' 1.22 ns on data pins, and took a
       fast-to-slow ratio of 0.42 where the kit's buffers give 0.35 to 0.39.
     - medium
     - The bound now covers every input: 1.28 ns at the slow corner, below
       the tree's 1.45 ns. The fast ratio is taken from the built tree
       (0.59 ns for 1.48 ns in run FA4), and address pins with an early
       launch get hold buffers from the repair after the tree.
     - Sign-off's hold slack at the fast corner
   * - 66
     - A delay cell in front of a macro clock pin more than 1.55 ns ahead
       can take it below the read bound.
     - medium
     - The routes put in the smallest cell that brings the pin under 1.55
       ns (a buffer of size 1, 0.15 ns, or a delay cell of 0.3 ns), so the
       pin stays above 1.25 ns, and the own check judges the routed window.
     - The own ``sram_offset`` check on the routed layout
   * - 67
     - R1 to R2 reaches only +0.18 ns on synthesis's gain alone, and the
       5.63 ns budget has no term for the 5% late derate and uses 0.3 ns of
       setup where a slow edge needs 0.38 ns.
     - high
     - The budget now holds 0.38 ns of setup and 0.3 ns of derate (5.25 ns
       for logic and wire), and the plan gives R1 to R2 from the routed
       layout: +0.73 ns in run FA4. The gain held as radix-4 digits stays
       unused.
     - Sign-off's setup slack
   * - 68
     - R4 to R5 needs 0.29 ns more with no figure, and the read registers
       at the pins move the read wire into this stage.
     - medium
     - The stage keeps +0.88 ns in run FA4 with the registers at the pins.
     - Sign-off's setup slack
   * - 69
     - Port B writes were marked unchanged although their clock leads by
       more.
     - medium
     - The plan now times port B at the built lead: +1.94 ns in run FA4.
     - Sign-off's setup slack
   * - 70
     - The trajectory macros' inputs and any register bus path into the
       SRAMs were not weighed against the window.
     - medium
     - The trajectory inputs keep +2.36 ns in run FA4, and no
       ``axi_clk`` register reaches an SRAM pin.
     - Sign-off's setup slack
   * - 71
     - A detour of 10% of the period fits only paths with 1.07 ns of
       slack, and the kit's size-1 spares at the slow corner reach 190 to
       225 um in it.
     - medium
     - Kept as the base's rule: the reach stays 340 um by the base's
       method, and the plan says that a change through the farthest spare
       fits paths with about 1.1 ns of slack, and that on tighter ranks a
       change takes a nearer spare or the cluster's ``sg13g2_buf_4``. Open
       as a weakness: a shorter reach would need about twice the clusters
       and exceed 2% of the cells.
     - The spare stage's reach figure
   * - 72
     - The scaled breakdown summed to 121.1 mW, not 122.3 mW, and the
       corner of the power figures was not named.
     - medium
     - The breakdown now holds the spares, the hold cells and the
       trajectory access count, and the plan names the typical corner (1.20
       V, 25 C) of the workload run.
     - Sign-off's ``power`` check and the ``power_mw`` goal
   * - 73
     - The static drop was not rechecked with 20% more current.
     - medium
     - The plan predicts 0.17% from the derivative's 0.138%.
     - Sign-off's ``ir`` check
   * - 74
     - The deeper trunk that makes the lead can part the core and
       ``axi_clk`` trees, in function and in shift.
     - medium
     - The ``axi_clk`` tree is matched to the core tree's mean after the
       trunk, within 50 ps in the flow, so crossings and shift see no added
       skew.
     - The own ``insertion_match`` check and sign-off's hold in both modes
   * - 75
     - The nine new clock gates must open in shift.
     - low
     - They are the wrapper's cell, with the test enable on ``scan_en``, as
       the plan now says.
     - The own scan shift check
   * - 76
     - The scan ports' budget scales with the period, against the plan's
       statement that port delays keep their values.
     - low
     - Corrected: the budget is a quarter of the period, as the limits give
       it for every level.
     - Sign-off's ``sdc`` check
   * - 77
     - Wrong figures: 409 read registers against 416 pins, 2.35 ns for
       2.316 ns, setup of 0.3 and 0.38 ns for the same flops, 24,000 um2
       for 120 registers, and the timing inputs called registers at the
       pins.
     - low
     - Corrected: 409 of the 416 pins reach one register alone, the
       minimum is 2.316 ns, 0.38 ns throughout, the 24,000 um2 holds the
       digits' compares and row selects, and the timing inputs pass the turn
       logic before their register.
     - None needed
   * - 78
     - The section did not name the request that a 140 MHz level answers.
     - low
     - Corrected: the chip's next product runs the derivative at 140.0 MHz
       for RF up to 420 MHz.
     - None needed
   * - 79
     - A tracker write may reach the trajectory macros at the edge between a
       read and its capture. The Liberty arc from ``A_CLK`` to ``A_DOUT``
       has no condition and the datasheet does not say what a write does to
       the outputs, so a write there could change the word before the
       capture under the two-cycle exception.
     - medium
     - Fixed: a tracker write that follows a read issue by one cycle is held
       one cycle, so no trajectory macro is accessed between a read and its
       capture (specification, section Long-record derivative, Trajectory
       read).
     - ``make t-read-proof`` (no macro enabled at E + 1) and the store's
       ``read_apart`` and ``write_alone`` assertions in every run of the
       level's bench; ``make t-read-proof-bad``
   * - 80
     - The bench assertion alone does not prove the exception: it never
       meets a reset inside a read, and the BIST port, which also loads
       ``A_DOUT``, was not stated as tied.
     - medium
     - Fixed: a property proof of the store and the register block with free
       bus requests and both resets through their synchronizers; the plan
       states the BIST ties. The tracker's writes in no two cycles in a row
       are assumed there and asserted in every bench run.
     - ``make t-read-proof``, ``make t-read-proof-bad``
   * - 81
     - The plan did not say which clock captures the read data, so the
       multipliers of the exception could count in ``axi_clk`` cycles.
     - medium
     - Corrected: both ends are on ``core_clk``, and the plan says so.
     - Sign-off's ``exceptions`` and ``slack`` checks (two-cycle setup at
       17.05 ns, hold at the launch edge)
   * - 82
     - The power goal lies inside the prediction's range after both measures
       (101.7 to 105.7 mW).
     - medium
     - The first placed power estimate is compared with the prediction
       before routing. Run T6's estimate was 0.7 mW under the derivative's
       by the same method.
     - Sign-off's ``power`` check on the level (``power_mw``)
   * - 83
     - A change of three flops that takes one cluster's spares would put 6 +
       3 = 9 pins on its nearest leaf of six, over the fanout limit of 8.
     - medium
     - Corrected: a spare flop joins the nearest leaf with room, so three
       flops spread over two leaves.
     - None needed until a change is made
   * - 84
     - Tiles no larger than the reach over the whole core would give up to
       60 tiles and a share over 2%.
     - low
     - The tiles lie over the rows alone, 10 x 4, and 43 clusters hold 1.75%
       of the cells (run T6).
     - The floorplan check's spare share and reach (``check-floorplan-t``)
   * - 85
     - The band and channels of the plan (380, 170 and 198 um) add to 748
       um, more than the 747.63 um left, and 380 um is not a whole number of
       rows.
     - low
     - Corrected: every height is a whole number of rows; the layout's are
       437.95, 127.99 and 180.91 um.
     - The floorplan check (``check-floorplan-t``)
   * - 86
     - 1,024 turns last 3.77 ms, less than the 4 ms damping time.
     - low
     - Stated in the plan: the record covers 94% of it, and a fourth macro
       would break the die limit.
     - None needed
   * - 87
     - The Interface document did not say which word a byte offset inside
       the window reads, how soon a write to the window answers, or what an
       entry never written reads.
     - low
     - Corrected: bits 1:0 are ignored as elsewhere, the answer comes as for
       any unlisted address, and such an entry reads as undefined data.
     - ``+test=long_map``
   * - 88
     - Each read data bit selects among all three macros, whose pins span
       about 3.2 mm, and ``A_DOUT`` drives at most 64 fF, so the wire term
       is nearer 1 ns than 0.2 ns.
     - low
     - Corrected in the plan; the path keeps about +6 ns.
     - Sign-off's ``slack`` check (+5.40 ns on the flow's extraction in run
       T6)
   * - 89
     - With the row register gone, scan capture no longer observes the
       select logic from the disabled macros.
     - low
     - Stated in the plan as a loss of observability; the chains are
       stitched again for the level.
     - ``check-scan-shift`` on the level
   * - 90
     - The 2048x64's ``VDD!`` pins cover only its lowest 38.8 um, which the
       macro grid must cross.
     - low
     - The Metal5 macro straps cross that band with two straps and 136 vias
       a net on each macro (run T6).
     - Sign-off's ``grid`` and ``ir`` checks
   * - 91
     - Liberty figures were quoted loosely: the slow clock-to-output starts
       at 8.88 ns, and the data hold reaches 1.214 ns at the slowest clock
       edge.
     - low
     - Corrected in the plan.
     - None needed
   * - 92
     - No check held the setup margin that the plan keeps (5% of the
       period). Sign-off's ``slack`` check asks only for positive slack, so
       release 1.5's derivative passed every slack item on the kit's views
       at +0.333 ns.
     - high
     - Each level's configuration has a goal on ``setup_slack_ns`` of at
       least 0.43 ns (0.357 ns for the fast grade).
     - Sign-off's ``goals`` check, seen failing on release 1.5's derivative
       timed on the kit's views (+0.333 ns against 0.43)
   * - 93
     - Revision 3 is a metal-only change, yet the plan rebuilds the base and
       the revisions beneath it.
     - high
     - Stated in the plan: no masks of an earlier release exist, so release
       1.6 rebuilds all three revisions on the new base, and revision 3
       stays metal only against the new revision 2, whose layers its frozen
       check compares.
     - Sign-off's ``frozen`` check on revision 3 (layers below Metal1 and
       every cell against run K2)
   * - 94
     - The SRAMs' fast view is characterized at -55 C and stands in for -40
       C. Data-pin hold falls by 0.23 ns from typical to fast, so the real
       requirement at -40 C may be 0.02 to 0.04 ns higher than the one
       timed, close to the SRAM input hold slack on the kit's views.
     - medium
     - Measured on the release 1.6 layouts and listed as a weakness; the kit
       has no -40 C view of the SRAMs to time against.
     - ``make rank-paths`` (SRAM input rows at the fast corner)
   * - 95
     - The plan's repair aim of 0.6 ns came from the rounding change's cost
       on the worst slack, while the revisions take up to 0.82 ns from a
       single group (port A address, turn counter read).
     - medium
     - The revisions are judged on the rebuilt base by the setup goal
       (item 92), and revision 2's change hangs the new loads of existing
       registers on a buffer of their own, which took the turn counter's
       read from +0.353 to +0.70 ns on the first rebuilt base.
     - Sign-off's ``goals`` check on each revision; ``make rank-paths``
   * - 96
     - The flow's final repairs and its routed report extract at nominal
       RC, while sign-off times the slow corner at maximum RC and the fast
       at minimum.
     - medium
     - Not changed. The flow's routed setup read 0.01 to 0.05 ns above
       sign-off's on the rebuilt base and derivatives and 0.08 ns above on
       the revisions, and hold keeps its 0.1 ns margin in the flow; listed
       as a known difference.
     - Sign-off's ``slack`` check and the setup goal
   * - 97
     - The fast grade kept only +0.387 ns against +0.357 ns on release
       1.5's layout with the kit's views, and a miss would have passed.
     - medium
     - Rebuilt on the kit's views and held by the goal of item 92.
     - Sign-off's ``goals`` check on the fast grade
   * - 98
     - The plan gave no power budget for the rebuild, with 0.77 mW left on
       the derivative and 0.60 mW on the fast grade.
     - medium
     - Measured on the rebuilt layouts: 102.12 to 102.38 mW on the base
       and revisions, 103.00 mW on the long record and 123.09 mW on the
       fast grade. The derivative's first rebuild drew 104.93 mW from a
       deeper clock tree and now takes six sinks a leaf (103.23 mW, run
       CK).
     - Sign-off's ``power`` check and power goal
   * - 99
     - The impact record named the products rank as binding on every level
       and the functional hold as the worst hold. Revisions 2 and 3 are
       bound by the turn counter's read and revision 1 by the rounding's
       select, and the fast grade's and long record's worst hold lies in
       the shift mode.
     - medium
     - Corrected in the record; the rank report times the register read
       data as a group of its own.
     - ``make rank-paths``
   * - 100
     - Holding the single-load trunk does not stop the evening from
       resizing every buffer of the next level alike.
     - low
     - Measured: with the trunk held the evening moved the long record's
       register tree by +33 and +41 ps (runs T7 and T8, record 26), and on
       every release 1.6 level the skew is 107 to 131 ps and the SRAM
       clocks lie inside their window.
     - The own clock tree check on every level
   * - 101
     - The revisions' move limits (383 and 384) are 1% of an older base's
       placed cells.
     - low
     - Stated: the frozen placement lets no starting cell move, and the
       limits stay below 1% of the rebuilt base.
     - Sign-off's ``frozen`` check and the move goal
   * - 102
     - Revision 3's script expects the slip flag's gate to be an
       ``o21ai_1``, which synthesis picks.
     - low
     - Revision 3 was made on the rebuilt revision 2 with no new cell, so
       the gate stood; a different gate stops the script with an error.
     - ``make eco3``
   * - 103
     - The floorplan made TopMetal1 tracks at the platform's 2.28 um pitch,
       not the kit's 3.28 um.
     - low
     - The floorplan takes the pitch and offset from the technology LEF.
     - The DEF's ``TRACKS`` of TopMetal1 (3.28 um from 1.64 um)
   * - 104
     - The long-record derivative's trajectory pins span about 2.4 mm, not
       3.2 mm, and the own clock tree check's fallback extraction was
       described as sign-off's.
     - low
     - Corrected in the plan and in the script's comment.
     - None needed
   * - 105
     - The frozen check of a first layout of revision 4 failed on its
       clock tree item, which reports the new sink
       ``spare_c33_15_sdfrbpq_1`` (once on a tie cell, now on
       ``clkbuf_leaf_120_core_clk``), before the configuration listed it.
     - medium
     - The configuration lists the flop under the frozen check's
       exceptions with the reason. Revision 4 was made again from the
       script as it stands (with the rules of item 110), and its figures
       come from the sign-off of that layout, run K4.
     - Sign-off's ``frozen`` check and the goals of 0 cells added and moved
       on ``itt-eco4``
   * - 106
     - The compact derivative, the fast grade and the long-record
       derivative keep revision 3's function, so their ``STATUS`` bit 10
       always reads 0, and every level answers the same ``ID``. Software
       cannot tell from the block whether a 0 means an unbroken stream or
       no flag, and no document said that the derivatives lack the flag.
     - medium
     - The Interface document's register map and the Integration notes
       state that bit 10 reads 0 in revisions 0 to 3 and in the three
       derivatives, where it tells nothing about the stream, and that
       software learns the level from the chip. A distinct ``ID`` would
       need an RTL and metal change of its own and is left to the
       customer.
     - None needed
   * - 107
     - The Integration notes spoke of three late changes and four view
       sets, gave revisions 1 to 3 for the SRAM views and said that spare
       clock pins are tied and that no timing path runs through a spare.
       The Interface document defined revision 3 as the base with the
       changes of the Late changes document, which now holds four. The
       specification planned no fourth change, and the change document
       gave neither the flag's cell nor the layout change.
     - low
     - Each sentence corrected, revision 4 added to the view and SRAM
       tables and the hand-off list, and the layout change with the cell's
       name and the run's figures written into the change document.
     - None needed
   * - 108
     - The rule did not say that a running store that is frozen (by
       ``FREEZE``, a trigger or ``SLIP``) still judges words, as the RTL
       does, nor that ``CONTROL.RELOAD`` leaves the flag. ``test=gap`` set
       the flag with ``SLIP`` freezing the store but never during a
       trigger's freeze or with ``FREEZE`` set, and cleared the flag after
       a reload without reading that it survived.
     - low
     - The rule's table gives both cases. ``test=gap`` drops a word during
       a trigger's freeze and with ``FREEZE`` set, each expecting ``GAP``
       set, and reads ``GAP`` still set after the reload before it clears
       it.
     - ``test=gap``
   * - 109
     - After scan shift the flag, the store state and the valid and store
       registers of R0 and R1 hold shifted data, so the first functional
       cycle can set ``GAP`` and the store can run without a loading pass.
       The Interface document did not say that a core reset must follow
       scan.
     - low
     - The Interface document's section Test mode says that both resets
       must be applied after ``test_mode`` and ``scan_en`` return low, and
       that until then every register, the sticky flags of ``STATUS``
       included, holds shifted data.
     - The own reset check, which starts the RTL and the netlist from an
       unknown state
   * - 110
     - The script took the leaf with the fewest sinks where the
       specification said the nearest, put ``SCE`` on the scan-enable
       net with room nearest the flop (a net whose nearest pin lay 530 um
       away) where the specification said the neighbour's scan enable, and
       checked no fanout on the nets that it joins directly.
     - low
     - The specification gives the leaf rule and its reason (a pin within
       100 um, the lightest leaf first). The scan enable and the reset are
       now those of the nearest register whose net on that pin comes from
       the same source and has room, the chain neighbour's own scan enable
       in run K4. The script stops when any net that a taken spare joins
       would pass 8 loads.
     - ``make eco4``, and sign-off's ``electrical`` fanout check
   * - 111
     - The cluster choice counted the wire of the nets that each side
       joins but not the net between the two clusters, which runs about
       610 um from the ``or2_1`` of cluster 41 to the ``nand2_1`` of
       cluster 33, beyond the 360 um reach, so the set path takes four
       gates and about 900 um of wire.
     - low
     - The change document states the link and the set path's slack. It is
       a new path into a new register and keeps more than 4 ns of setup
       slack at the slow corner, so the choice stands.
     - Sign-off's ``slack`` and ``electrical`` checks, ``make
       eco4-spare-flop``
   * - 112
     - The tall derivative draws 104.13 mW on the workload in its best
       layout (V16), over the 104.0 mW goal. Against revision 4 on the
       base's outline (102.39 mW) buffers and inverters take 2.43 mW more
       on the longer wires.
     - high
     - Twenty-four layouts tried the causes (record 30): the data registers
       at the SRAM pins, the tracker and the control held in band 2, boxes
       for the lanes, the register bus in each band, the span's registers
       at their pins, the multipliers and the gain registers at the span,
       and power recovery. The goal stays open on the pending list with
       V16's figure and its limit.
     - Sign-off's ``goals`` check, the pending list
   * - 113
     - Global placement keeps slices 0 and 2, their input and output
       registers included, in band 2 beside their lanes: their inputs run
       up to 2.5 mm (median 1.4 mm) from the pins and their outputs up to
       1.6 mm, while the plan put the slices above the span. The front
       end's ports keep +2.34 ns in and +2.46 ns out, against +3.72 and
       +3.32 ns on the base's outline.
     - high
     - Held at the span, the multipliers leave the sums and taps in band 2
       and the channel overflows (V18, V23, V24), so the slices stay where
       placement puts them. The specification and the README state it.
       No check looks at where a port register stands; the port budgets
       are timed.
     - Sign-off's ``slack`` check (port budgets), ``make rank-paths``
   * - 114
     - The plan said that the SRAM data registers stand at their pins and
       that the read capture keeps 2 ns, but the chosen layout places them
       with the rest of the logic, up to 805 um from the pins, and holds
       the lanes in boxes instead. The capture keeps +1.035 ns (the base's
       outline +0.998 ns), and the scan flop's setup is 0.486 ns, not the
       0.3 ns of the base's budget.
     - medium
     - The plan now describes the boxes and gives the measured capture
       margins.
     - Sign-off's ``slack`` check, ``make rank-paths``
   * - 115
     - The slot counter and the turn control sit west of trajectory macro
       0, not in band 1 or band 2 as the plan's tables said, 1.5 mm from
       the timing inputs, which keep +2.23 ns of their budget.
     - medium
     - The tables give where placement put them and the timing inputs'
       slack. The pins stay in band 1.
     - Sign-off's ``slack`` check (``tim_*`` budgets)
   * - 116
     - The gap between background macros 6 and 5 in the third row carries
       611 nets to the tracker and the register block, holds 939 cells and
       the busiest gcells of global route (105%), but the plan budgeted
       only the channel between the first and second rows.
     - medium
     - The plan's table gives the gap and its tracks. Detailed routing ends
       with no violation.
     - Sign-off's ``routing`` and ``drc`` checks
   * - 117
     - The scan ports stand in band 1 while five of the eight chains lie in
       the north half, 1.9 to 2.6 mm from their ports, and 53 chain links
       are longer than 300 um.
     - low
     - Shift keeps +0.086 ns of hold at the fast corner and +22.3 ns of
       setup; the chains shift in simulation. The ports stay.
     - Sign-off's ``slack`` check in mode ``shift``, ``make
       check-scan-shift``
   * - 118
     - The level's sections of the integration notes and the README quoted
       the drop and the verdict before the level's whole sign-off run had
       ended, and the spare share without its source (1.62% on the routed
       layout, 1.74% on the placed one).
     - medium
     - The figures are taken from the level's whole run, and the share
       names the routed layout's floorplan check.
     - Reading against the run's report
   * - 119
     - The plan, its rules table and the settings said that the wider core
       margin goes on the long edges; it goes on the short edges, as in
       the base.
     - low
     - Corrected.
     - The floorplan check's ``outline`` item
   * - 120
     - The level's SRAM access correction named a scratch build folder as
       its source, a scratch configuration lay beside the level's, and the
       level's reset defines and south pin list were not in the
       repository. The locked limits' comment gives a die of about 1,721 x
       2,693 um with the base's margins, which is 1.565 times as tall as
       wide, not 1.6.
     - low
     - The correction is written again from the level's own folder, the
       scratch file is gone and the two files are committed. The level
       keeps the limit's area and takes the outline's shape with the
       margins swapped (4,606,485 um2).
     - ``make v-macro-power``, the floorplan check's ``outline`` item
   * - 121
     - 18 of the lanes' 2,887 cells, buffers of the shared shift setting,
       stand outside their lane's band.
     - low
     - The plan says so.
     - Sign-off's ``slack`` check
   * - 122
     - The core reset cleared the readies asynchronously. With a ready
       raised at edge A-1 and the core reset falling a quarter core period
       before edge A, the slave dropped the offer at A, while a master that
       had seen the ready at the falling edge of ``core_clk`` before A, as
       one whose flops see the ports through the chip's wiring does,
       counted the write as taken at A and waited for ``s_axi_bvalid``,
       which never rose. The bus hung until a bus reset.
     - high
     - The readies change only at ``axi_clk`` edges: their data inputs take
       the offer and the bus-domain copy of the core reset, and only the bus
       reset clears them. A ready raised at A-1 stands until A, and the
       transfer taken there answers SLVERR with read data 0.
     - ``test=reset_traffic`` (a core reset between the master's sample of
       a ready and the edge, write and read), ``make diff-reset-race``
   * - 123
     - A bus reset dropped a background read but left ``bg_pending`` set,
       so the next background read waited for the dropped read's slot as
       well as its own. A read 60 words ahead took about 500 cycles with the
       markers in step, and a read of slot 194 took about 1,270 cycles with
       markers every 300 cycles, which keep the dropped slot from passing.
     - medium
     - The bus reset clears ``bg_pending``, the next read is issued at once
       and replaces the store's request, and an answer in the cycle in which
       the new request reaches the store completes nothing.
     - ``test=reset_traffic`` (both marker periods, and 21 dropped reads
       whose answer meets the next read's request)
   * - 124
     - The response registers (``error`` and the 32 read data bits) loaded
       ``core_reset_seen``, which the bus-domain copy set asynchronously.
       With ``core_rst_n`` falling 1.03 to 1.08 ns before the edge at which
       the answer is taken, ``rdata[10]`` already took 0 while ``error``
       still took 0, and a read of ``ID`` answered OKAY with 0x49545001.
     - medium
     - ``core_reset_seen`` takes the copy at an ``axi_clk`` edge, so every
       response register loads one settled value. A response that becomes
       valid after the edge that takes the fall answers SLVERR, one valid
       when the reset falls stays, and one in between can answer either way.
       The readies keep the copy as data, since no ready may rise at the
       first edge after a fall that comes in time for it.
     - ``test=reset_sweep``, ``make check-reset-arcs``
   * - 125
     - ``s_axi_awready`` and ``s_axi_wready`` were two registers on one
       data input that a fall can reach inside their capture window. Had
       they resolved apart, the slave would have answered a write whose
       data it never took, or dropped an offer whose data the master had
       handed over.
     - low
     - One register drives both write readies. On the layouts the old
       ``s_axi_wready`` register stays in its scan chain, and no port
       reads it.
     - The testbench's check that the two rise together, equivalence of
       each level's netlist with its RTL
   * - 126
     - The plan said that the constraints bound every path from the raw
       resets. With clear arcs enabled the paths through other registers'
       clears are not bounded (-8.9 ns at the worst on the base).
     - low
     - The plan names the paths that are bounded: from ``core_rst_n`` to
       the three bus-domain registers within half a core cycle, and to the
       core's registered copy within one core cycle.
     - ``make check-reset-arcs`` on every level
   * - 127
     - The specification's section Resets gives as the reason for the core
       reset's length of 8 cycles that the slot numbers travelling through
       the ranks are not reset, but ``slot_r1`` to ``slot_r6`` are reset.
     - low
     - The section gives the true reason: the crossing logic's 5 cycles
       and 3 of margin. The length stays.
     - None (documents only)

The same readings found these parts of the plan sound: the pin map and order
(338 pins at about 2.66 um), the area and core size, the row widths, rank
timing at the slow corner with scan flops, the port budgets, the synchronous
crossings, the divider throughput (272 of 432 cycles), the trajectory
packing, the static drop with Metal1 rails and TopMetal1 straps, and the
first late change at about seven cells a lane. The third reading found sound
the revision 3 logic and every slip case worked through it, the reach and
pitch arithmetic, the count of 42 clusters, the tie fanout, and other metal-
only changes with the given mix (a new sticky status bit, an extra condition
on a write enable, a rounding-mode bit). The fourth reading found sound the
clearing stop under reloads, markers and resets, the repeat window, test
mode, the enables of the new gates, the port A address budget, the read
capture and macro hold margins, the rounding and slip freeze changes on the
new logic, and the predicted savings. The seventh reading found sound the
periods and margins, the port budgets, the rank budget's arithmetic, the
ranks R0 to R1, R2 to R4, R5 to R6 residual and R6 to R7, the lanes' own
copies of k and their timing, the SRAM clock-to-output and read hold
figures, the scaling of the power, the spare reach arithmetic, and scan
shift at 25 MHz. The eighth reading found sound the two-cycle setup and
the fast hold at the launch edge, that ``A_CLK`` has no other arc, the
spacing of reads, the macro inputs' setup and hold within the window, the
decode with no hole or alias, the ``POST_TURNS`` cases 1,023, 1,024, 1,030
and 65,535, the outline's arithmetic, the macros' energies and the
background SRAMs' power, and the static drop. The ninth reading found
sound the SRAM outputs against 64 fF (32 to 42 fF on the layouts, with read
registers at the pins), the kit's extraction rules, which equal the
platform's, the new via rules between Metal5 and TopMetal1 against the
deck, the dropped Metal2 wire extension, the cell views other than the
Liberty, and the power arithmetic of the record. The tenth reading found
sound the set rule in the RTL and in the netlist edit (the first running
word after the loading pass, a gap of several words, a reload while
running, a word as the core reset ends, a previous word that was not
running, and the store-state net read as not running for all four values
of ``mode``), a set meeting a read at every edge from three before to three
after the read's sampling edge and a clear one edge before, at and after
its edge, the leaf's other sinks, the chain and the reset at the fast
corner, the reach of both clusters (313 and 349 um), the slack that the
joined ranks keep, the two-cluster choice, hold through the status read
multiplexer, the clear from ``axi_clk``, the scan file and the DEFs
without a scan chain section, and the proof of the edited netlist against
revision 4's RTL. The eleventh reading found sound the span's pin density
(338 pins on 18% of the span's Metal2 tracks, no congestion within 1.5 mm
of the south edge), the register bus's reach to the trajectory macros
(+1.171 ns on the read capture, +4.87 ns and +0.128 ns at the macros'
inputs), the SRAM clock offsets at both corners (the nearest and the
farthest SRAM 58 ps apart), the writes of macros 5 and 6 (+7.0 ns) and the
``ID`` in the patch, the bench, the model and the Interface document. The
twelfth reading found sound the readies at core reset falls from 16.9 ns
before an edge to 0.05 ns after it (each answered SLVERR with read data 0
and no hang), the bus reset dropped 0 to 14 cycles after a handover with
the next read of each kind, the handover slot rule (the word at the
handover edge waits one turn plus eight cycles), a bus reset in the cycle
that issues a read, test mode and scan shift, the paths from
``core_rst_n`` to the readies (1.27 to 1.44 ns at the slow corner on the
nine levels), and the spares' slew, fanout and slack (the longest wire,
224 um on the tall derivative, keeps 4.0 ns).
