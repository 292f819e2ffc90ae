diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py	2026-12-27 10:55:26.258623902 +0000
+++ b/model/generate_cases.py	2026-12-27 10:57:10.613362383 +0000
@@ -53,7 +53,7 @@
     for slot, lane in case.background:
         address = 0x8000 + 64 * slot + 4 * lane
         checks.append((address, model.read(address)[1]))
-    return expected, checks
+    return expected, checks, model.gap
 
 
 # read slots in passing order, far enough apart for each read to finish
@@ -132,11 +132,11 @@
     expected = []
     background = []
     for case in cases:
-        results, checks = run(case)
-        print("case %-16s k=%-2d words=%d background=%d valid residuals=%d" % (
-            case.name, case.k, len(case.words), len(checks), sum(1 for v, _ in results if v)))
+        results, checks, gap = run(case)
+        print("case %-16s k=%-2d words=%d background=%d valid residuals=%d gap=%d" % (
+            case.name, case.k, len(case.words), len(checks), sum(1 for v, _ in results if v), gap))
         table += ["%08x" % case.k] + ["%08x" % g for g in case.gains]
-        table += ["%08x" % len(case.words), "%08x" % len(checks), "00000000"]
+        table += ["%08x" % len(case.words), "%08x" % len(checks), "%08x" % gap]
         for (valid, marker, word), (res_valid, residual) in zip(case.words, results):
             stimulus.append("%049x" % (int(marker) << 193 | int(valid) << 192 | word))
             expected.append("%037x" % (int(res_valid) << 144 | residual))
diff -ruN a/model/itt_model.py b/model/itt_model.py
--- a/model/itt_model.py	2026-12-27 10:55:26.258305299 +0000
+++ b/model/itt_model.py	2026-12-27 10:56:41.134118303 +0000
@@ -90,6 +90,9 @@
         self.marker_slipped = False
         self.marker_seen = False
         self.marker_gap = 0
+        self.gap = False
+        self.word_gapped = False
+        self.running_valid = False
         self.store = CLEARING
         self.load_count = 0
         self.slot = None
@@ -126,6 +129,8 @@
             # A slip of the last word sets the flag at this same edge and wins.
             if mask & 0xFF00 and data & 0x200:
                 self.slip = self.marker_slipped
+            if mask & 0xFF00 and data & 0x400:
+                self.gap = self.word_gapped
             return "OKAY"
         if address == 0x000C:
             self.post_turns = ((self.post_turns & ~mask) | (data & mask)) & 0xFFFF
@@ -158,6 +163,7 @@
             value |= int(self.store != RUNNING) << 3
             value |= int(self.overrun) << 8
             value |= int(self.slip) << 9
+            value |= int(self.gap) << 10
             return "OKAY", value
         if address == 0x000C:
             return "OKAY", self.post_turns
@@ -251,6 +257,12 @@
                 self.state[slot] = [v * 64 for v in values]
                 self.flag[slot] = True
 
+        # A word missing after a running word with valid breaks the stream.
+        running = self.store == RUNNING
+        self.word_gapped = running and not valid and self.running_valid
+        self.gap = self.gap or self.word_gapped
+        self.running_valid = running and valid
+
         if self.store == LOADING:
             self.load_count += 1
             if self.load_count == SLOTS:
diff -ruN a/rtl/itt.sv b/rtl/itt.sv
--- a/rtl/itt.sv	2026-12-27 10:55:26.256792690 +0000
+++ b/rtl/itt.sv	2026-12-27 10:55:35.453783844 +0000
@@ -137,6 +137,7 @@
   logic         turn_slip;
   logic         slip_flag;
   logic         wrap_r0;
+  logic         stream_gap;
   logic [31:0]  trigger_turn;
   logic         bg_rd_req;
   logic [8:0]   bg_rd_slot;
@@ -187,6 +188,7 @@
     .overrun          (overrun),
     .turn_slip        (turn_slip),
     .slip_flag        (slip_flag),
+    .stream_gap       (stream_gap),
     .turn             (turn_r0),
     .trigger_turn     (trigger_turn),
     .bg_rd_req        (bg_rd_req),
@@ -259,6 +261,7 @@
     .bg_rd_error       (bg_rd_error),
     .init_active       (init_active),
     .wrap_r0           (wrap_r0),
+    .stream_gap        (stream_gap),
     .tap_valid         (tap_valid),
     .tap_slot          (tap_slot),
     .tap_sum           (tap_sum),
diff -ruN a/rtl/itt_datapath.sv b/rtl/itt_datapath.sv
--- a/rtl/itt_datapath.sv	2026-12-27 10:55:26.257119846 +0000
+++ b/rtl/itt_datapath.sv	2026-12-27 10:55:35.454185641 +0000
@@ -25,6 +25,7 @@
     output logic         bg_rd_error,
     output logic         init_active,
     output logic         wrap_r0,
+    output logic         stream_gap,
     output logic         tap_valid,
     output logic [8:0]   tap_slot,
     output logic [53:0]  tap_sum,
@@ -134,6 +135,10 @@
 
     assign init_active = (mode != RUNNING);
 
+    // Flag a running word without valid after a running word with it
+    // Words arrive every cycle, so this is a break in the link.
+    assign stream_gap = running_r0 && !valid_r0 && valid_r1 && !init_r1;
+
     // Compare the slot with every word in flight
     assign repeat_r0 = (slot_r0 == slot_r1) || (slot_r0 == slot_r2) || (slot_r0 == slot_r3) || (slot_r0 == slot_r4) || (slot_r0 == slot_r5) || (slot_r0 == slot_r6);
 
diff -ruN a/rtl/itt_regs.sv b/rtl/itt_regs.sv
--- a/rtl/itt_regs.sv	2026-12-27 10:55:26.254038137 +0000
+++ b/rtl/itt_regs.sv	2026-12-27 10:55:35.454033105 +0000
@@ -35,6 +35,7 @@
   input  logic         overrun,
   input  logic         turn_slip,
   output logic         slip_flag,
+  input  logic         stream_gap,
   input  logic [31:0]  turn,
   input  logic [31:0]  trigger_turn,
 
@@ -256,9 +257,12 @@
   logic clear_overrun;
   logic overrun_flag;
   logic clear_slip;
+  logic clear_gap;
+  logic gap_flag;
 
   assign clear_overrun = write_status && req_wstrb[1] && req_wdata[8];
   assign clear_slip    = write_status && req_wstrb[1] && req_wdata[9];
+  assign clear_gap     = write_status && req_wstrb[1] && req_wdata[10];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -292,6 +296,17 @@
     end
   end
 
+  // A new gap wins over a clear in the same cycle
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      gap_flag <= 1'b0;
+    end else if (stream_gap) begin
+      gap_flag <= 1'b1;
+    end else if (clear_gap) begin
+      gap_flag <= 1'b0;
+    end
+  end
+
   // Keep every gated clock running during reset, so that the reset acts
   // even when the reset net starts low and never falls
   logic hold_reset;
@@ -420,7 +435,7 @@
 
   assign control_value = {20'd0, k, 5'd0, 2'b00, sw_freeze};
 
-  assign status_value  = {22'd0, slip_flag, overrun_flag, 4'd0,
+  assign status_value  = {21'd0, gap_flag, slip_flag, overrun_flag, 4'd0,
                           init_active, status_triggered, status_frozen, status_recording};
 
   always_comb begin
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-27 10:55:26.257663335 +0000
+++ b/tb/README.rst	2026-12-27 12:13:32.131359598 +0000
@@ -41,8 +41,12 @@
        written set alone and cleared alone, and ``CONTROL`` with every value
        of ``K``, each read back against the bench's model. The first marker
        of each case after the first slips, so ``SLIP`` is cleared during the
-       case's loading pass. ``STATUS.FROZEN`` and ``STATUS.SLIP`` are checked
-       against the bench's model there and after the cases.
+       case's loading pass. The idle words after each case set ``GAP``, which
+       is cleared there too. ``STATUS.FROZEN``, ``STATUS.SLIP`` and
+       ``STATUS.GAP`` are checked against the bench's model there and after
+       the cases, and ``GAP`` also late in each case. The case table gives
+       the reference model's ``GAP`` after each case's last word, which the
+       bench's model must match.
    * - ``+test=tracker``
      - Sparse selections out of slot order (one in slot 431, one disabled,
        one above 1295), quotients of S = 0, +1 and -1 and an invalid sample,
@@ -111,6 +115,33 @@
        must show ``SLIP`` and ``FROZEN`` only for a flag set at or before
        that edge. Every residual of the turn after each step is checked
        against the bench's model.
+   * - ``+test=gap``
+     - The stream gap flag, ``STATUS.GAP`` (bit 10), with valid words every
+       cycle and single words or runs of words dropped at chosen edges. Its
+       reset value, words missing while the store clears (after the core
+       reset and after a reload), in the loading pass (the marker's word,
+       one and three words inside it and its last word) and at the first
+       running word, none of which sets it, and a missing second running
+       word, which does. A missing word in the running stream sets it and
+       it stays a turn later. Writes with and without byte 1, with 0 in bit
+       10, with ones in every byte and to a clear flag, and ``OVERRUN``,
+       ``SLIP`` and ``GAP`` each cleared alone. A missing word sets it
+       with ``CONTROL.FREEZE`` set and during a trigger's freeze, since a
+       frozen running store still judges its words. Two missing words set it
+       once, and a clear inside a gap of 250 words leaves it clear to the
+       gap's end. Missing words placed from the measured latency of a write
+       set the flag one edge before the clear, at the clear's edge and one
+       edge after it (only the first is cleared), and from the measured
+       latency of a read, from three edges before to three edges after the
+       edge three cycles before ``s_axi_rvalid`` rises (a ``STATUS`` read
+       shows ``GAP`` only for a flag set at or before that edge). An AXI
+       reset keeps the flag, set or clear, a reload keeps it, and a core
+       reset clears it. The
+       run's ``STATUS`` writes leave the stream valid, and every residual is
+       checked against the bench's model. On revision 3's RTL the run fails
+       28 checks, first at the read after the second running word goes
+       missing, where ``GAP`` reads 0, and the data path run fails 9, first
+       at the read of ``GAP`` late in the first case.
 
 The bench reads its case files relative to the project's root, so run it
 from there. To build and run it in the simulator that sign-off uses:
diff -ruN a/tb/itt_tb.sv b/tb/itt_tb.sv
--- a/tb/itt_tb.sv	2026-12-27 10:55:26.258202136 +0000
+++ b/tb/itt_tb.sv	2026-12-27 12:06:23.049183825 +0000
@@ -11,6 +11,7 @@
   localparam int REPEAT_WINDOW = 6;
   localparam int ENTRY_WRITE_CYCLES = 300;
   localparam int SLIP_SET_EDGES = 1;
+  localparam int GAP_SET_EDGES = 1;
   localparam int CLEAR_BEFORE_BVALID = 2;
   localparam int READ_BEFORE_RVALID = 3;
   localparam int READ_SWEEP_EDGES = 3;
@@ -207,6 +208,10 @@
   longint sb_slip_edge = -1;
   bit sb_marker_seen = 1'b0;
   longint sb_marker_gap = 0;
+  bit sb_gap = 1'b0;
+  longint sb_gap_edge = -1;
+  bit sb_running_valid = 1'b0;
+  longint sb_gaps = 0;
   longint sb_repeats = 0;
   longint sb_running_writes = 0;
 
@@ -268,6 +273,9 @@
     sb_held.delete();
     sb_marker_seen = 1'b0;
     sb_marker_gap = 0;
+    sb_gap = 1'b0;
+    sb_gap_edge = -1;
+    sb_running_valid = 1'b0;
     sb_core_resets++;
     last_reset_cycle = cycle;
 
@@ -428,6 +436,15 @@
     ring_slot[word_edge % HELD_EDGES] = slot;
     ring_written[word_edge % HELD_EDGES] = written;
 
+    // a running word without valid after a running word with it sets GAP at
+    // the next edge
+    if (sb_store == RUNNING && !valid && sb_running_valid) begin
+      sb_gap = 1'b1;
+      sb_gap_edge = word_edge + GAP_SET_EDGES;
+      sb_gaps++;
+    end
+    sb_running_valid = sb_store == RUNNING && valid;
+
     if (sb_store == LOADING) begin
       sb_load_count++;
       if (sb_load_count == SLOTS)
@@ -474,6 +491,12 @@
     sb_held.delete();
   endtask
 
+  // A clear of GAP that acted at an edge, which a gap set at that edge or later survives
+  task automatic sb_clear_gap(input longint clear_edge);
+    if (sb_gap_edge < clear_edge)
+      sb_gap = 1'b0;
+  endtask
+
   // the slot of the word sampled at an edge, and whether it was written
   function automatic int slot_at(input longint sampled);
     return (ring_edge[sampled % HELD_EDGES] == sampled) ? ring_slot[sampled % HELD_EDGES] : -1;
@@ -507,6 +530,8 @@
     end else if (address == 16'h0008) begin
       if (strobe[1] && data[9])
         sb_clear_slip(clear_edge);
+      if (strobe[1] && data[10])
+        sb_clear_gap(clear_edge);
     end else if (address == 16'h000C) begin
       sb_post = int'(((32'(sb_post) & ~mask) | (data & mask)) & 32'hFFFF);
     end else if (address >= 16'h0020 && address < 16'h0040) begin
@@ -526,6 +551,7 @@
     value[2] = sb_record != RECORDING;
     value[3] = sb_store != RUNNING;
     value[9] = sb_slip;
+    value[10] = sb_gap;
     return value;
   endfunction
 
@@ -560,6 +586,7 @@
   int marker_period = 0;
   longint extra_marker = -1;
   longint trigger_at = -1;
+  bit dropped [longint];
   int base_seed = 0;
 
   // words replaced in chosen slots
@@ -575,6 +602,7 @@
   int case_pointer = 0;
   int case_end = 0;
   bit case_done = 1'b0;
+  bit case_gap;
 
   // expected outputs, index 0 is the word of the last edge
   bit expect_valid [8];
@@ -706,7 +734,7 @@
       word = override_word[next_slot];
     if (stream_mode != CASE && override_invalid[next_slot])
       valid = 1'b0;
-    if (force_invalid)
+    if (force_invalid || dropped.exists(cycle + 1))
       valid = 1'b0;
     if (reset_noise && !accepted) begin
       marker = 1'b1;
@@ -723,6 +751,8 @@
       first_word_cycle = cycle + 1;
     if (accepted) begin
       sb_word(word, valid, marker, trigger, result_valid, result);
+      if (expect_from_case[0] && case_done)
+        case_gap = sb_gap;
       word_slot = sb_slot;
       expect_slot[0] = sb_slot;
     end else begin
@@ -1246,16 +1276,17 @@
     logic [1:0] response;
     transfer_t result;
 
-    $readmemh("build/eco3/src/tests/cases/datapath_cases.hex", case_table);
-    $readmemh("build/eco3/src/tests/cases/datapath_stimulus.hex", case_stimulus);
-    $readmemh("build/eco3/src/tests/cases/datapath_expected.hex", case_expected);
-    $readmemh("build/eco3/src/tests/cases/datapath_background.hex", case_background);
+    $readmemh("build/eco4/src/tests/cases/datapath_cases.hex", case_table);
+    $readmemh("build/eco4/src/tests/cases/datapath_stimulus.hex", case_stimulus);
+    $readmemh("build/eco4/src/tests/cases/datapath_expected.hex", case_expected);
+    $readmemh("build/eco4/src/tests/cases/datapath_background.hex", case_background);
     cases = int'(case_table[0]);
     check(cases > 0 && cases < 15, "the case table was read");
     word_base = 0;
     background_base = 0;
     for (int c = 0; c < cases; c++) begin
       int k;
+      bit gap_before;
       k = int'(case_table[1 + 16 * c]);
       count = int'(case_table[1 + 16 * c + 13]);
       reads = int'(case_table[1 + 16 * c + 14]);
@@ -1275,20 +1306,32 @@
       stream_mode = CASE;
 
       // The first marker of every case after the first slips, since the
-      // stream stood idle before it. Clear the flag within the loading pass,
-      // where it freezes nothing, so that the case runs as the reference
-      // model plays it.
+      // stream stood idle before it, and the idle words after the previous
+      // case set GAP. Clear both flags within the loading pass, where they
+      // freeze nothing, so that the case runs as the reference model plays it.
       while (case_pointer < word_base + 40)
         @(negedge core_clk);
-      check_status(32'h0000_020B, sb_status(), "SLIP and FROZEN in the loading pass of the case");
-      if (sb_slip) begin
-        axi_write(16'h0008, 32'h0000_0200, 4'h2, 1'b0);
-        check_status(32'h0000_020B, sb_status(), "SLIP cleared in the loading pass");
+      check_status(32'h0000_060B, sb_status(), "SLIP, GAP and FROZEN in the loading pass of the case");
+      if (sb_slip || sb_gap) begin
+        axi_write(16'h0008, 32'h0000_0600, 4'h2, 1'b0);
+        check_status(32'h0000_060B, sb_status(), "SLIP and GAP cleared in the loading pass");
       end
+
+      // read GAP late in the case, where the bench's model must agree unless
+      // it changed during the read
+      while (case_pointer < word_base + count - 64)
+        @(negedge core_clk);
+      gap_before = sb_gap;
+      axi_read(16'h0008, data, response);
+      check(response === OKAY && (gap_before != sb_gap || data[10] === sb_gap),
+            $sformatf("STATUS.GAP late in the case reads %b, the bench's model has %b", data[10], sb_gap));
       while (!case_done)
         @(negedge core_clk);
       wait_cycles(12);
       check(case_mismatches == mark, "the bench model agrees with the reference model on this case");
+      check(case_gap == case_table[1 + 16 * c + 15][0],
+            $sformatf("GAP after the case's last word: bench model %b, reference model %b", case_gap,
+                      case_table[1 + 16 * c + 15][0]));
       $display("CHECK case %0d: %0d background reads with the stream idle", c, reads);
       for (int r = 0; r < reads; r++) begin
         logic [15:0] address;
@@ -1341,7 +1384,7 @@
     expect_read(16'h0000, ID_VALUE, "a write to ID is ignored");
     axi_write(16'h0010, 32'h5555);
     expect_read(16'h0010, sb_turn[31:0], "a write to TURN is ignored");
-    check_status(32'h0000_0202, sb_status(), "FROZEN and SLIP follow the markers of the cases");
+    check_status(32'h0000_0602, sb_status(), "FROZEN, SLIP and GAP follow the cases");
     axi_transfer(1'b1, 16'h4010, 32'h1, 4'hF, 3000, result);
     check(result.response === SLVERR, "a write to the trajectory window answers SLVERR");
     axi_transfer(1'b1, 16'h8044, 32'h1, 4'hF, 3000, result);
@@ -2067,6 +2110,285 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Stream gap flag
+  //--------------------------------------------------------------------------
+
+  task automatic check_gap(input bit expected, input string what);
+    check_status(32'h0000_0400, {21'h0, expected, 10'h0}, what);
+    check(sb_gap == expected, $sformatf("bench: the model's flag agrees (%s)", what));
+  endtask
+
+  // words without valid from a sampling edge on
+  task automatic drop_at(input longint first, input int count);
+    check(first > cycle + 1, "bench: the words to drop are still ahead");
+    for (int i = 0; i < count; i++)
+      dropped[first + i] = 1'b1;
+  endtask
+
+  // the same, then the flag
+  task automatic drop_words(input longint first, input int count, input bit expected, input string what);
+    drop_at(first, count);
+    wait_until(first + count + 4);
+    check_gap(expected, what);
+  endtask
+
+  // A STATUS write that leaves the stream valid, applied to the model at its
+  // clearing edge. The quiet writes of axi_write drop words, which would set
+  // GAP in a running stream.
+  task automatic write_status(input logic [31:0] data, input logic [3:0] strobe);
+    transfer_t result;
+    axi_transfer(1'b1, 16'h0008, data, strobe, 3000, result);
+    check(result.outcome == DONE && result.response === OKAY, "the STATUS write completes");
+    sb_write(16'h0008, data, strobe, result.valid_cycle - CLEAR_BEFORE_BVALID);
+  endtask
+
+  task automatic check_flags(input logic [31:0] expected, input string what);
+    check_status(32'h0000_0700, expected, what);
+  endtask
+
+  task automatic run_gap();
+    longint mark;
+    longint first;
+    longint start;
+    longint sets;
+    longint drop_edge;
+    longint clear_edge;
+    longint slip_edge;
+    int latency;
+    int meeting;
+    int offset;
+    int outcomes [3];
+    int reached [2 * READ_SWEEP_EDGES + 1];
+    string counts;
+    bit expected;
+    transfer_t result;
+
+    $display("CHECK setup: SELECT[0] on slot 0, valid words every cycle and no markers yet");
+    axi_write(16'h0020, 32'h8000_0000);
+    stream_mode = RANDOM;
+    noise_mask = 16'h00FF;
+    mark = residual_mismatches;
+    check_gap(1'b0, "reset value of the stream gap flag");
+
+    $display("CHECK words missing while the store clears set nothing");
+    wait_cycles(20);
+    check(sb_store == CLEARING, "bench: the store is clearing");
+    drop_words(cycle + 10, 1, 1'b0, "after a missing word while clearing");
+    drop_words(cycle + 10, 3, 1'b0, "after three missing words while clearing");
+
+    $display("CHECK words missing in the loading pass set nothing, and the second running word sets the flag");
+    first = cycle + 30;
+    start_markers(first, SLOTS);
+    drop_words(first, 1, 1'b0, "after the marker word of the loading pass missing");
+    drop_words(first + 100, 1, 1'b0, "after a missing word in the loading pass");
+    drop_words(first + 200, 3, 1'b0, "after three missing words in the loading pass");
+    drop_at(first + SLOTS - 1, 1);
+    drop_at(first + SLOTS + 1, 1);
+    wait_until(first + SLOTS - 10);
+    check(sb_store == LOADING && sb_gaps == 0, "bench: the store loads until the word a turn after the marker");
+    wait_until(first + SLOTS + 5);
+    check(sb_store == RUNNING && sb_gaps == 1, "bench: the model sets the flag at the second running word only");
+    check_gap(1'b1, "after the last loading word and the second running word missing, around a valid first running word");
+    write_status(32'h0000_0400, 4'h2);
+    check_gap(1'b0, "cleared by writing 1 to bit 10");
+
+    $display("CHECK a missing word in a running stream sets the flag, and only a 1 in bit 10 with byte 1 written clears it");
+    drop_words(cycle + 150, 1, 1'b1, "after a missing word in the running stream");
+    wait_cycles(SLOTS);
+    check_gap(1'b1, "a turn later");
+    write_status(32'hFFFF_FFFF, 4'hD);
+    check_gap(1'b1, "after writing ones without byte 1");
+    write_status(32'hFFFF_FBFF, 4'hF);
+    check_gap(1'b1, "after writing 0 to bit 10 and 1 to the rest");
+    write_status(32'h0000_0400, 4'h2);
+    check_gap(1'b0, "after writing 1 to bit 10 with byte 1 alone");
+    write_status(32'h0000_0400, 4'h2);
+    check_gap(1'b0, "writing 1 to a clear flag leaves it clear");
+    write_status(32'hFFFF_FFFF, 4'hF);
+    check_gap(1'b0, "writing ones to every byte leaves a clear flag clear");
+    drop_words(cycle + 20, 1, 1'b1, "after another missing word");
+    write_status(32'hFFFF_FFFF, 4'hF);
+    check_gap(1'b0, "after writing ones to every byte");
+
+    // A clear inside a long gap shows that its later words set nothing.
+    $display("CHECK words missing two or more cycles in a row set the flag once");
+    sets = sb_gaps;
+    drop_words(cycle + 20, 2, 1'b1, "after two missing words");
+    check(sb_gaps == sets + 1, "bench: two missing words are one gap");
+    write_status(32'h0000_0400, 4'h2);
+    check_gap(1'b0, "cleared after two missing words");
+    first = cycle + 20;
+    drop_at(first, 250);
+    wait_until(first + 10);
+    check_gap(1'b1, "inside a gap of 250 words");
+    write_status(32'h0000_0400, 4'h2);
+    check_gap(1'b0, "cleared inside the gap");
+    check(cycle < first + 230, "bench: the clear and its read ended inside the gap");
+    wait_until(first + 250 + 4);
+    check_gap(1'b0, "after the rest of the gap and valid words again");
+    drop_words(cycle + 20, 1, 1'b1, "after the next missing word");
+
+    $display("CHECK OVERRUN, SLIP and GAP clear independently");
+    write_status(32'h0000_0100, 4'h2);
+    check_flags(32'h0000_0400, "OVERRUN clear before the markers");
+    wait_slot(300);
+    extra_marker = next_marker + 3;
+    wait_cycles(SLOTS);
+    check_flags(32'h0000_0700, "OVERRUN and SLIP from markers three cycles apart, GAP from the missing word");
+    write_status(32'h0000_0400, 4'h2);
+    check_flags(32'h0000_0300, "GAP cleared alone");
+    drop_words(cycle + 20, 1, 1'b1, "set again");
+    write_status(32'h0000_0100, 4'h2);
+    check_flags(32'h0000_0600, "OVERRUN cleared alone");
+    write_status(32'h0000_0200, 4'h2);
+    check_flags(32'h0000_0400, "SLIP cleared alone");
+    slip_soon(slip_edge);
+    write_status(32'h0000_0400, 4'h2);
+    check_flags(32'h0000_0200, "GAP cleared, SLIP kept");
+    write_status(32'h0000_0200, 4'h2);
+    check_flags(32'h0000_0000, "SLIP cleared");
+    axi_write(16'h0020, 32'h0000_0000);
+    write_status(32'h0000_0400, 4'h2);
+    check_flags(32'h0000_0000, "GAP of the quiet SELECT write cleared");
+
+    // The quiet CONTROL writes drop words too, so each is followed by a clear.
+    $display("CHECK a frozen running store still judges its words: a gap sets the flag with FREEZE set and during a trigger's freeze");
+    axi_write(16'h0004, 32'h0000_0801);
+    write_status(32'h0000_0400, 4'h2);
+    check_status(32'h0000_0402, 32'h0000_0002, "frozen by FREEZE, GAP clear");
+    drop_words(cycle + 20, 1, 1'b1, "after a missing word with FREEZE set");
+    axi_write(16'h0004, 32'h0000_0800);
+    write_status(32'h0000_0400, 4'h2);
+    trigger_at = cycle + 30;
+    wait_until(trigger_at + 10);
+    check_status(32'h0000_0406, 32'h0000_0006, "frozen by the trigger, GAP clear");
+    drop_words(cycle + 20, 1, 1'b1, "after a missing word during the trigger's freeze");
+    axi_write(16'h0004, 32'h0000_0802);
+    write_status(32'h0000_0400, 4'h2);
+    check_status(32'h0000_0406, 32'h0000_0000, "rearmed, GAP clear");
+
+    // The flag rises GAP_SET_EDGES after the missing word's sampling edge,
+    // and the clear acts CLEAR_BEFORE_BVALID edges before s_axi_bvalid
+    // rises, so the write's own latency places the word for each meeting.
+    $display("CHECK a gap that sets the flag one edge before the clear is cleared with it, and one at the clear's edge or after keeps it");
+    axi_after_edge();
+    start = cycle;
+    axi_transfer(1'b1, 16'h0008, 32'h0000_0400, 4'h2, 3000, result, 1'b1);
+    check(result.outcome == DONE && result.response === OKAY, "the first clearing write completes");
+    latency = int'(result.valid_cycle - start);
+    sb_write(16'h0008, 32'h0000_0400, 4'h2, result.valid_cycle - CLEAR_BEFORE_BVALID);
+    $display("  STATUS write offered after edge %0d, s_axi_bvalid at edge %0d (latency %0d)", start, result.valid_cycle,
+             latency);
+    outcomes = '{0, 0, 0};
+    for (int delta = -1; delta <= 1; delta++) begin
+      drop_words(cycle + 20, 1, 1'b1, "set before the clearing write");
+      axi_after_edge();
+      start = cycle;
+      drop_edge = start + latency - CLEAR_BEFORE_BVALID - GAP_SET_EDGES + delta;
+      drop_at(drop_edge, 1);
+      axi_transfer(1'b1, 16'h0008, 32'h0000_0400, 4'h2, 3000, result, 1'b1);
+      wait_until(drop_edge + 4);
+      check(result.outcome == DONE && result.response === OKAY, "the clearing write completes");
+      clear_edge = result.valid_cycle - CLEAR_BEFORE_BVALID;
+      meeting = int'(drop_edge + GAP_SET_EDGES - clear_edge);
+      if (meeting >= -1 && meeting <= 1)
+        outcomes[meeting + 1]++;
+      sb_write(16'h0008, 32'h0000_0400, 4'h2, clear_edge);
+      $display("  word missing at edge %0d, flag set at edge %0d, clear at edge %0d", drop_edge,
+               drop_edge + GAP_SET_EDGES, clear_edge);
+      check(sb_gap == (meeting >= 0), "bench: the model's flag follows the meeting");
+      check_gap(meeting >= 0, $sformatf("flag set %0d edges after the clear", meeting));
+      if (sb_gap) begin
+        write_status(32'h0000_0400, 4'h2);
+        check_gap(1'b0, "cleared after the meeting");
+      end
+    end
+    $display("  gaps before, at and after the clear's edge: %0d %0d %0d", outcomes[0], outcomes[1], outcomes[2]);
+    check(outcomes[0] == 1 && outcomes[1] == 1 && outcomes[2] == 1,
+          "the meetings reached a gap one edge before, at and one edge after the clear");
+
+    // A read returns STATUS as it stood after the edge READ_BEFORE_RVALID
+    // edges before s_axi_rvalid rises. The missing words are placed from the
+    // latency of a read offered right after an AXI edge, and the offset is
+    // then taken from each read's own response.
+    $display("CHECK STATUS reads around a gap: GAP reads 1 when set at or before the edge %0d cycles before s_axi_rvalid rises, and 0 when set later",
+             READ_BEFORE_RVALID);
+    axi_after_edge();
+    start = cycle;
+    axi_transfer(1'b0, 16'h0008, 32'h0, 4'h0, 3000, result, 1'b1);
+    check(result.outcome == DONE && result.response === OKAY, "the first STATUS read completes");
+    latency = int'(result.valid_cycle - start);
+    $display("  STATUS read offered after edge %0d, s_axi_rvalid at edge %0d (latency %0d)", start, result.valid_cycle,
+             latency);
+    reached = '{default: 0};
+    for (int delta = -READ_SWEEP_EDGES; delta <= READ_SWEEP_EDGES; delta++) begin
+      wait_cycles(40);
+      axi_after_edge();
+      start = cycle + 20;
+      drop_edge = start + latency - READ_BEFORE_RVALID + delta - GAP_SET_EDGES;
+      drop_at(drop_edge, 1);
+      wait_until(start);
+      axi_transfer(1'b0, 16'h0008, 32'h0, 4'h0, 3000, result, 1'b1);
+      wait_until(drop_edge + 4);
+      check(result.outcome == DONE && result.response === OKAY,
+            $sformatf("STATUS read with a gap at offset %0d completes", delta));
+      check(sb_gap && sb_gap_edge == drop_edge + GAP_SET_EDGES,
+            $sformatf("bench: the word missing at edge %0d set the flag", drop_edge));
+      offset = int'(drop_edge + GAP_SET_EDGES - (result.valid_cycle - READ_BEFORE_RVALID));
+      expected = offset <= 0;
+      if (offset >= -READ_SWEEP_EDGES && offset <= READ_SWEEP_EDGES)
+        reached[offset + READ_SWEEP_EDGES]++;
+      check(result.data[10] === expected,
+            $sformatf("flag set at edge %0d, s_axi_rvalid at edge %0d (offset %0d): read GAP %b, expected %b",
+                      drop_edge + GAP_SET_EDGES, result.valid_cycle, offset, result.data[10], expected));
+      write_status(32'h0000_0400, 4'h2);
+      check_gap(1'b0, $sformatf("cleared after the read at offset %0d", offset));
+    end
+    counts = "";
+    foreach (reached[i])
+      counts = {counts, $sformatf(" %0d", reached[i])};
+    $display("  reads at offsets %0d to %0d:%s", -READ_SWEEP_EDGES, READ_SWEEP_EDGES, counts);
+    check((reached.sum() with (int'(item == 1))) == 2 * READ_SWEEP_EDGES + 1,
+          $sformatf("every offset from %0d to %0d was reached exactly once", -READ_SWEEP_EDGES, READ_SWEEP_EDGES));
+
+    $display("CHECK an AXI reset alone leaves the flag, set or clear");
+    axi_reset_pulse(AXI_RESET_CYCLES);
+    first_cycle_read(16'h0008, sb_status(), "STATUS after an AXI reset with the flag clear");
+    drop_words(cycle + 20, 1, 1'b1, "set before the AXI reset");
+    axi_reset_pulse(AXI_RESET_CYCLES);
+    first_cycle_read(16'h0008, sb_status(), "STATUS after an AXI reset with the flag set");
+    check_gap(1'b1, "kept through the AXI reset");
+
+    $display("CHECK a core reset clears the flag, and the first run after it sets nothing at its first word");
+    core_reset_pulse(CORE_RESET_CYCLES);
+    first_cycle_read(16'h0008, 32'h0000_0009, "STATUS after a core reset with the flag set");
+    check_gap(1'b0, "cleared by the core reset");
+    first = cycle + 30;
+    start_markers(first, SLOTS);
+    drop_words(first + SLOTS, 1, 1'b0, "after the first running word since the core reset missing");
+    drop_words(first + SLOTS + 40, 1, 1'b1, "after a missing word in the run since the core reset");
+
+    $display("CHECK reload: words missing while the store clears again and at the first running word set nothing");
+    wait_until(next_marker + 10);
+    axi_write(16'h0004, 32'h0000_0804);
+    check(sb_store == CLEARING, "bench: the store clears after the reload");
+    check_gap(1'b1, "kept through the reload");
+    write_status(32'h0000_0400, 4'h2);
+    check_gap(1'b0, "cleared after the reload");
+    first = next_marker;
+    drop_words(cycle + 10, 2, 1'b0, "after two missing words while clearing after the reload");
+    drop_words(first + 50, 1, 1'b0, "after a missing word in the loading pass after the reload");
+    drop_words(first + SLOTS, 1, 1'b0, "after the first running word after the reload missing");
+    check(sb_store == RUNNING, "bench: the store runs again");
+    drop_words(first + SLOTS + 60, 1, 1'b1, "after a missing word in the run after the reload");
+    write_status(32'h0000_0400, 4'h2);
+    check_gap(1'b0, "cleared at the end");
+    wait_cycles(SLOTS + 20);
+    check_residuals_since(mark, "gap run");
+    report_residuals("gap run");
+  endtask
+
+  //--------------------------------------------------------------------------
   // Background store: passes, freeze and reload
   //--------------------------------------------------------------------------
 
@@ -2466,6 +2788,7 @@
       "reset_sweep": run_reset_sweep();
       "slip": run_slip();
       "slipfreeze": run_slipfreeze();
+      "gap": run_gap();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     report_residuals("residuals");
