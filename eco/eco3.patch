diff -ruN a/model/itt_model.py b/model/itt_model.py
--- a/model/itt_model.py
+++ b/model/itt_model.py
@@ -75,6 +75,7 @@
         self.select = [(0, False)] * 8
         self.overrun = False
         self.slip = False
+        self.marker_slipped = False
         self.marker_seen = False
         self.marker_gap = 0
         self.store = CLEARING
@@ -110,8 +111,9 @@
         if address == 0x0008:
             if mask & 0xFF00 and data & 0x100:
                 self.overrun = False
+            # A slip of the last word sets the flag at this same edge and wins.
             if mask & 0xFF00 and data & 0x200:
-                self.slip = False
+                self.slip = self.marker_slipped
             return "OKAY"
         if address == 0x000C:
             self.post_turns = ((self.post_turns & ~mask) | (data & mask)) & 0xFFFF
@@ -139,7 +141,7 @@
             return "OKAY", int(self.freeze) | self.k << 8
         if address == 0x0008:
             value = int(self.record != STOPPED)
-            value |= int(self.freeze or self.trigger_freeze) << 1
+            value |= int(self.freeze or self.trigger_freeze or self.slip) << 1
             value |= int(self.record != RECORDING) << 2
             value |= int(self.store != RUNNING) << 3
             value |= int(self.overrun) << 8
@@ -175,11 +177,12 @@
             self.record = STOPPED
 
     # one word, returns the output of the cycle (valid, packed residuals)
-    # A write in the same cycle goes first, so that a slip wins over a clear.
+    # A write made before step() acts at the edge that samples the word.
     def step(self, word, valid, turn_marker, trigger):
         self.marker_gap += 1
+        self.marker_slipped = turn_marker and self.marker_seen and self.marker_gap != SLOTS
+        self.slip = self.slip or self.marker_slipped
         if turn_marker:
-            self.slip = self.slip or (self.marker_seen and self.marker_gap != SLOTS)
             self.marker_seen = True
             self.marker_gap = 0
 
@@ -206,7 +209,7 @@
             self.record = COUNTING
             self.trigger_turn = self.turn
             self.trigger_freeze = True
-        frozen = self.freeze or self.trigger_freeze
+        frozen = self.freeze or self.trigger_freeze or self.slip
         captured = self.record in (RECORDING, COUNTING)
 
         buckets = unpack_buttons(word)
diff -ruN a/rtl/itt.sv b/rtl/itt.sv
--- a/rtl/itt.sv
+++ b/rtl/itt.sv
@@ -135,6 +135,7 @@
   logic         init_active;
   logic         overrun;
   logic         turn_slip;
+  logic         slip_flag;
   logic         wrap_r0;
   logic [31:0]  trigger_turn;
   logic         bg_rd_req;
@@ -184,6 +185,7 @@
     .init_active      (init_active),
     .overrun          (overrun),
     .turn_slip        (turn_slip),
+    .slip_flag        (slip_flag),
     .turn             (turn_r0),
     .trigger_turn     (trigger_turn),
     .bg_rd_req        (bg_rd_req),
@@ -207,6 +209,7 @@
     .tim_trigger      (tim_trigger),
     .wrap_r0          (wrap_r0),
     .sw_freeze        (sw_freeze),
+    .slip_flag        (slip_flag),
     .post_turns       (post_turns),
     .rearm            (rearm),
     .trk_busy         (trk_busy),
diff -ruN a/rtl/itt_regs.sv b/rtl/itt_regs.sv
--- a/rtl/itt_regs.sv
+++ b/rtl/itt_regs.sv
@@ -34,6 +34,7 @@
   input  logic         init_active,
   input  logic         overrun,
   input  logic         turn_slip,
+  output logic         slip_flag,
   input  logic [31:0]  turn,
   input  logic [31:0]  trigger_turn,
 
@@ -250,7 +251,6 @@
   logic clear_overrun;
   logic overrun_flag;
   logic clear_slip;
-  logic slip_flag;
 
   assign clear_overrun = write_status && req_wstrb[1] && req_wdata[8];
   assign clear_slip    = write_status && req_wstrb[1] && req_wdata[9];
diff -ruN a/rtl/itt_turn_ctrl.sv b/rtl/itt_turn_ctrl.sv
--- a/rtl/itt_turn_ctrl.sv
+++ b/rtl/itt_turn_ctrl.sv
@@ -9,6 +9,7 @@
   input  logic        wrap_r0,
 
   input  logic        sw_freeze,
+  input  logic        slip_flag,
   input  logic [15:0] post_turns,
   input  logic        rearm,
   input  logic        trk_busy,
@@ -146,12 +147,12 @@
   end
 
   // Word flags at R0
-  assign freeze_r0 = sw_freeze || (state != RECORDING) || trigger_r0;
+  assign freeze_r0 = sw_freeze || (state != RECORDING) || trigger_r0 || slip_flag || turn_slip;
   assign record_r0 = (state == RECORDING) || ((state == COUNTING) && !count_ends);
 
   // Status
   assign status_recording = (state != STOPPED);
-  assign status_frozen    = sw_freeze || (state != RECORDING);
+  assign status_frozen    = sw_freeze || (state != RECORDING) || slip_flag;
   assign status_triggered = (state != RECORDING);
 
 endmodule
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-26 03:52:06.931359731 +0000
+++ b/tb/README.rst	2026-12-26 05:27:22.068129062 +0000
@@ -39,7 +39,10 @@
        read-only and window writes, and unmapped addresses (SLVERR at once).
        Every writable bit of ``GAIN``, ``POST_TURNS`` and ``SELECT`` is
        written set alone and cleared alone, and ``CONTROL`` with every value
-       of ``K``, each read back against the bench's model.
+       of ``K``, each read back against the bench's model. The first marker
+       of each case after the first slips, so ``SLIP`` is cleared during the
+       case's loading pass. ``STATUS.FROZEN`` and ``STATUS.SLIP`` are checked
+       against the bench's model there and after the cases.
    * - ``+test=tracker``
      - Sparse selections out of slot order (one in slot 431, one disabled,
        one above 1295), quotients of S = 0, +1 and -1 and an invalid sample,
@@ -89,6 +92,25 @@
        clear's own cycle leaves the flag set), an AXI reset that keeps the
        flag and a core reset that clears it, after which the next marker is
        a first marker again.
+   * - ``+test=slipfreeze``
+     - The background held while ``SLIP`` is set, with k = 4 and valid words
+       every cycle. A marker 200 cycles after the previous one slips, and
+       neither its own word (slot 0) nor a later word (slot 40) changes the
+       background of its slot, read a turn later, while ``STATUS.FROZEN``
+       reads 1. A write of 1 to ``SLIP`` then clears the flag, and the word
+       sampled at the clear is the first that updates. The clear acts two
+       edges before ``s_axi_bvalid`` rises, and slips that set the flag one
+       edge before the clear, at the clear's edge and one edge after it are
+       placed from the measured latency of the write (only the first is
+       cleared). It also covers a slip while a trigger freezes the store
+       followed by a rearm (frozen until ``SLIP`` is cleared), ``FREEZE``
+       and ``SLIP`` together, and a reload after a slip, whose loading pass
+       writes every slot. Last, slips placed from the measured latency of a
+       read set the flag from three edges before to three edges after the
+       edge three cycles before ``s_axi_rvalid`` rises, and a ``STATUS`` read
+       must show ``SLIP`` and ``FROZEN`` only for a flag set at or before
+       that edge. Every residual of the turn after each step is checked
+       against the bench's model.
 
 The bench reads its case files relative to the project's root, so run it
 from there. To build and run it in the simulator that sign-off uses:
diff -ruN a/tb/itt_tb.sv b/tb/itt_tb.sv
--- a/tb/itt_tb.sv	2026-12-26 03:52:06.931664334 +0000
+++ b/tb/itt_tb.sv	2026-12-26 05:22:15.230140171 +0000
@@ -10,6 +10,11 @@
   localparam int AXI_RESET_CYCLES = 4;
   localparam int REPEAT_WINDOW = 6;
   localparam int ENTRY_WRITE_CYCLES = 300;
+  localparam int SLIP_SET_EDGES = 1;
+  localparam int CLEAR_BEFORE_BVALID = 2;
+  localparam int READ_BEFORE_RVALID = 3;
+  localparam int READ_SWEEP_EDGES = 3;
+  localparam int HELD_EDGES = 64;
   localparam logic [31:0] ID_VALUE = 32'h4954_5401;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -199,9 +204,11 @@
   longint last_reset_cycle = 0;
   bit sb_overrun_expected = 1'b0;
   bit sb_slip = 1'b0;
+  longint sb_slip_edge = -1;
   bit sb_marker_seen = 1'b0;
   longint sb_marker_gap = 0;
   longint sb_repeats = 0;
+  longint sb_running_writes = 0;
 
   // trajectory entries as the model expects them
   logic [47:0] sb_entry [2048];
@@ -221,6 +228,23 @@
   // state of the data path the last word left
   bit last_frozen;
 
+  // The model learns the edge of a SLIP clear only from s_axi_bvalid, a few
+  // edges after it. Words held by the flag alone are kept here until then,
+  // so that those sampled from the clearing edge on can still be written.
+  typedef struct {
+    longint sampled;
+    int slot;
+    longint flag_edge;
+    int k;
+    logic [LANES-1:0][31:0] target;
+  } held_word_t;
+  held_word_t sb_held [$];
+
+  // slot and write of the words of the last edges
+  longint ring_edge [HELD_EDGES] = '{default: -1};
+  int ring_slot [HELD_EDGES];
+  bit ring_written [HELD_EDGES];
+
   task automatic sb_reset();
     for (int i = 0; i < 12; i++)
       sb_gain[i] = 64'h8000;
@@ -240,6 +264,8 @@
     sb_trigger_turn = 0;
     sb_trigger_freeze = 1'b0;
     sb_slip = 1'b0;
+    sb_slip_edge = -1;
+    sb_held.delete();
     sb_marker_seen = 1'b0;
     sb_marker_gap = 0;
     sb_core_resets++;
@@ -282,11 +308,20 @@
     longint results [LANES];
     longint updated [LANES];
     longint d;
-
-    // a marker other than a turn after the previous one slips
+    longint word_edge;
+    bit slipped;
+    bit held;
+    bit written;
+
+    // a marker other than a turn after the previous one slips, and the flag
+    // is set at the next edge
+    word_edge = cycle + 1;
     sb_marker_gap++;
-    if (marker && sb_marker_seen && sb_marker_gap != SLOTS)
+    slipped = marker && sb_marker_seen && sb_marker_gap != SLOTS;
+    if (slipped) begin
       sb_slip = 1'b1;
+      sb_slip_edge = word_edge + SLIP_SET_EDGES;
+    end
     if (marker) begin
       sb_marker_seen = 1'b1;
       sb_marker_gap = 0;
@@ -326,7 +361,8 @@
       sb_trigger_turn = sb_turn;
       sb_trigger_freeze = 1'b1;
     end
-    frozen = sb_freeze || sb_trigger_freeze;
+    frozen = sb_freeze || sb_trigger_freeze || sb_slip;
+    held = sb_slip && !slipped && !sb_freeze && !sb_trigger_freeze;
     last_frozen = frozen;
     captured = sb_record == RECORDING || sb_record == COUNTING;
 
@@ -346,6 +382,7 @@
 
     residual_valid = 1'b0;
     residual = '0;
+    written = sb_store != RUNNING;
     if (sb_store == CLEARING || (sb_store == LOADING && !valid)) begin
       for (int l = 0; l < LANES; l++)
         sb_state[slot][l] = 0;
@@ -371,7 +408,25 @@
           sb_state[slot][l] = values[l] * 64;
         sb_flag[slot] = 1'b1;
       end
+      written = !frozen;
+      if (written)
+        sb_running_writes++;
+      if (held) begin
+        held_word_t word_held;
+        word_held.sampled = word_edge;
+        word_held.slot = slot;
+        word_held.flag_edge = sb_slip_edge;
+        word_held.k = sb_k;
+        for (int l = 0; l < LANES; l++)
+          word_held.target[l] = 32'(values[l] * 64);
+        sb_held.push_back(word_held);
+      end
     end
+    while (sb_held.size() > 0 && sb_held[0].sampled <= word_edge - HELD_EDGES)
+      void'(sb_held.pop_front());
+    ring_edge[word_edge % HELD_EDGES] = word_edge;
+    ring_slot[word_edge % HELD_EDGES] = slot;
+    ring_written[word_edge % HELD_EDGES] = written;
 
     if (sb_store == LOADING) begin
       sb_load_count++;
@@ -393,8 +448,45 @@
         end
   endtask
 
-  // register write as the core applies it
-  task automatic sb_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
+  // A clear of SLIP that acted at an edge. A slip that set the flag at that
+  // edge or later keeps it, and the held words from that edge on are written
+  // in their order as they would have been.
+  task automatic sb_clear_slip(input longint clear_edge);
+    if (sb_slip_edge < clear_edge)
+      sb_slip = 1'b0;
+    foreach (sb_held[i])
+      if (sb_held[i].sampled >= clear_edge && sb_held[i].flag_edge < clear_edge) begin
+        int slot;
+        slot = sb_held[i].slot;
+        for (int l = 0; l < LANES; l++) begin
+          longint target;
+          target = longint'(signed'(sb_held[i].target[l]));
+          if (sb_flag[slot])
+            sb_state[slot][l] += (target - sb_state[slot][l] + (64'sd1 <<< (sb_held[i].k - 1))) >>> sb_held[i].k;
+          else
+            sb_state[slot][l] = target;
+        end
+        sb_flag[slot] = 1'b1;
+        sb_running_writes++;
+        if (ring_edge[sb_held[i].sampled % HELD_EDGES] == sb_held[i].sampled)
+          ring_written[sb_held[i].sampled % HELD_EDGES] = 1'b1;
+      end
+    sb_held.delete();
+  endtask
+
+  // the slot of the word sampled at an edge, and whether it was written
+  function automatic int slot_at(input longint sampled);
+    return (ring_edge[sampled % HELD_EDGES] == sampled) ? ring_slot[sampled % HELD_EDGES] : -1;
+  endfunction
+
+  function automatic bit written_at(input longint sampled);
+    return ring_edge[sampled % HELD_EDGES] == sampled && ring_written[sampled % HELD_EDGES];
+  endfunction
+
+  // register write as the core applies it, with the edge at which a STATUS
+  // clear acted
+  task automatic sb_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                          input longint clear_edge);
     logic [31:0] mask;
     logic [31:0] value;
     mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
@@ -414,7 +506,7 @@
         sb_k = (value[11:8] < 4) ? 4 : (value[11:8] > 10) ? 10 : int'(value[11:8]);
     end else if (address == 16'h0008) begin
       if (strobe[1] && data[9])
-        sb_slip = 1'b0;
+        sb_clear_slip(clear_edge);
     end else if (address == 16'h000C) begin
       sb_post = int'(((32'(sb_post) & ~mask) | (data & mask)) & 32'hFFFF);
     end else if (address >= 16'h0020 && address < 16'h0040) begin
@@ -430,7 +522,7 @@
     logic [31:0] value;
     value = '0;
     value[0] = sb_record != STOPPED;
-    value[1] = sb_freeze || sb_trigger_freeze;
+    value[1] = sb_freeze || sb_trigger_freeze || sb_slip;
     value[2] = sb_record != RECORDING;
     value[3] = sb_store != RUNNING;
     value[9] = sb_slip;
@@ -887,7 +979,7 @@
     axi_transfer(1'b1, address, data, strobe, 3000, result);
     repeat (4) @(negedge core_clk);
     if (result.outcome == DONE && result.response == OKAY)
-      sb_write(address, data, strobe);
+      sb_write(address, data, strobe, result.valid_cycle - CLEAR_BEFORE_BVALID);
     config_window = 1'b0;
     if (quiet) begin
       repeat (2) @(negedge core_clk);
@@ -917,6 +1009,7 @@
   endtask
 
   // background read, accepted against every state its slot held while it waited
+  logic [31:0] background_data;
   task automatic check_background(input int slot, input int lane, input string what);
     transfer_t result;
     bit found;
@@ -927,6 +1020,7 @@
     watch_active = 1'b1;
     axi_transfer(1'b0, 16'(16'h8000 + 64 * slot + 4 * lane), 32'h0, 4'h0, 3000, result);
     watch_active = 1'b0;
+    background_data = result.data;
     found = 1'b0;
     foreach (watch_values[i])
       if (watch_values[i] === result.data)
@@ -1152,10 +1246,10 @@
     logic [1:0] response;
     transfer_t result;
 
-    $readmemh("build/eco2/src/tests/cases/datapath_cases.hex", case_table);
-    $readmemh("build/eco2/src/tests/cases/datapath_stimulus.hex", case_stimulus);
-    $readmemh("build/eco2/src/tests/cases/datapath_expected.hex", case_expected);
-    $readmemh("build/eco2/src/tests/cases/datapath_background.hex", case_background);
+    $readmemh("build/eco3/src/tests/cases/datapath_cases.hex", case_table);
+    $readmemh("build/eco3/src/tests/cases/datapath_stimulus.hex", case_stimulus);
+    $readmemh("build/eco3/src/tests/cases/datapath_expected.hex", case_expected);
+    $readmemh("build/eco3/src/tests/cases/datapath_background.hex", case_background);
     cases = int'(case_table[0]);
     check(cases > 0 && cases < 15, "the case table was read");
     word_base = 0;
@@ -1179,6 +1273,18 @@
       case_end = word_base + count;
       case_done = 1'b0;
       stream_mode = CASE;
+
+      // The first marker of every case after the first slips, since the
+      // stream stood idle before it. Clear the flag within the loading pass,
+      // where it freezes nothing, so that the case runs as the reference
+      // model plays it.
+      while (case_pointer < word_base + 40)
+        @(negedge core_clk);
+      check_status(32'h0000_020B, sb_status(), "SLIP and FROZEN in the loading pass of the case");
+      if (sb_slip) begin
+        axi_write(16'h0008, 32'h0000_0200, 4'h2, 1'b0);
+        check_status(32'h0000_020B, sb_status(), "SLIP cleared in the loading pass");
+      end
       while (!case_done)
         @(negedge core_clk);
       wait_cycles(12);
@@ -1235,7 +1341,7 @@
     expect_read(16'h0000, ID_VALUE, "a write to ID is ignored");
     axi_write(16'h0010, 32'h5555);
     expect_read(16'h0010, sb_turn[31:0], "a write to TURN is ignored");
-    check_status(32'h0000_0200, sb_status(), "the turn-slip bit follows the markers of the cases");
+    check_status(32'h0000_0202, sb_status(), "FROZEN and SLIP follow the markers of the cases");
     axi_transfer(1'b1, 16'h4010, 32'h1, 4'hF, 3000, result);
     check(result.response === SLVERR, "a write to the trajectory window answers SLVERR");
     axi_transfer(1'b1, 16'h8044, 32'h1, 4'hF, 3000, result);
@@ -1430,7 +1536,9 @@
     check_turns(int'(sb_turn) - 3, int'(sb_turn) - 1);
     wait_slot(60);
     axi_write(16'h0004, 32'h0000_0802);
-    check_status(32'h0000_000F, 32'h0000_0001, "rearmed while counting");
+
+    // the markers of the overrun checks slipped, so SLIP still freezes the store
+    check_status(32'h0000_020F, 32'h0000_0203, "rearmed while counting, still frozen by SLIP");
     $display("  trajectory entries checked: %0d", entries_checked);
   endtask
 
@@ -1516,9 +1624,6 @@
   // Turn slip flag
   //--------------------------------------------------------------------------
 
-  localparam int SLIP_SET_EDGES = 1;
-  localparam int CLEAR_BEFORE_BVALID = 2;
-
   longint slip_last_marker;
 
   task automatic check_slip(input bit expected, input string what);
@@ -1646,11 +1751,12 @@
       if (marker_edge + SLIP_SET_EDGES == clear_edge)
         same_cycle++;
       check(result.outcome == DONE && result.response === OKAY, "the clearing write completes");
+      sb_clear_slip(clear_edge);
+      check(sb_slip == expected, "bench: the model's flag agrees with the meeting of slip and clear");
       axi_read(16'h0008, data, response);
       check(data[9] === expected,
             $sformatf("marker at edge %0d, clear at edge %0d (s_axi_bvalid at %0d): flag %b, expected %b",
                       marker_edge, clear_edge, result.valid_cycle, data[9], expected));
-      sb_slip = expected;
     end
     $display("  outcomes: %0d cleared, %0d set, %0d slips in the clear's own cycle", both_outcomes[0], both_outcomes[1],
              same_cycle);
@@ -1689,6 +1795,278 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Slip freeze: the background held while SLIP is set
+  //--------------------------------------------------------------------------
+
+  // STATUS against the model, and the model's FROZEN and SLIP against the rule
+  task automatic check_frozen(input bit frozen, input bit slip, input string what);
+    logic [31:0] expected;
+    expected = sb_status();
+    check(expected[1] == frozen && expected[9] == slip,
+          $sformatf("bench: the model has FROZEN %b and SLIP %b, expected %b and %b (%s)", expected[1], expected[9],
+                    frozen, slip, what));
+    check_status(32'h0000_020F, expected, what);
+  endtask
+
+  task automatic check_residuals_since(input longint mark, input string what);
+    check(residual_mismatches == mark,
+          $sformatf("%s: %0d residuals differ from the model", what, residual_mismatches - mark));
+  endtask
+
+  // a marker soon, not a turn after the previous one, with markers a turn
+  // apart after it
+  task automatic slip_soon(output longint marker);
+    marker = cycle + 20;
+    if (marker == next_marker)
+      marker += 5;
+    next_marker = marker;
+    marker_period = SLOTS;
+    wait_until(marker + 4);
+    check(sb_slip && sb_slip_edge == marker + SLIP_SET_EDGES, "bench: the model's flag is set by the marker");
+  endtask
+
+  // a slot read twice a turn apart, which must hold while SLIP is set
+  task automatic check_held_slot(input int lane, input string what);
+    int slot;
+    logic [31:0] first_read;
+    slot = (word_slot + 30) % SLOTS;
+    check_background(slot, lane, $sformatf("%s, first read", what));
+    first_read = background_data;
+    check_background(slot, lane, $sformatf("%s, a turn later", what));
+    check(background_data === first_read,
+          $sformatf("%s: slot %0d lane %0d changed from %h to %h while SLIP was set", what, slot, lane, first_read,
+                    background_data));
+  endtask
+
+  task automatic run_slipfreeze();
+    longint mark;
+    longint writes;
+    longint slip_edge;
+    longint clear_edge;
+    longint marker_edge;
+    longint start;
+    int latency;
+    int meeting;
+    int outcomes [3];
+    int slot;
+    int offset;
+    int reached [2 * READ_SWEEP_EDGES + 1];
+    string counts;
+    bit expected;
+    logic [31:0] before_own;
+    logic [31:0] before_held;
+    transfer_t result;
+
+    $display("CHECK setup: k = 4, POST_TURNS = 100, valid words every cycle and markers a turn apart");
+    axi_write(16'h0004, 32'h0000_0400);
+    axi_write(16'h000C, 32'd100);
+    stream_mode = RANDOM;
+    noise_mask = 16'h0FFF;
+    start_markers(cycle + 20, SLOTS);
+    wait_running();
+    wait_cycles(10);
+    check_frozen(1'b0, 1'b0, "running before any slip");
+
+    // Slot 0 is read as the slipping marker's word passes, then a turn later.
+    $display("CHECK hold: a marker 200 cycles after the previous one slips, and neither its own word nor any later word updates the background");
+    mark = residual_mismatches;
+    slip_edge = next_marker - SLOTS + 200;
+    next_marker = slip_edge;
+    check_background(0, 0, "slot 0 as the slipping marker's word finds it");
+    before_own = background_data;
+    wait_until(slip_edge + 4);
+    check(sb_slip && !written_at(slip_edge) && !written_at(slip_edge + 1),
+          "bench: the model holds the slipping marker's word and the next");
+    writes = sb_running_writes;
+    check_frozen(1'b1, 1'b1, "after the slip");
+    check_background(40, 4, "slot 40 before its word in the held turn");
+    before_held = background_data;
+    check_background(0, 0, "slot 0 a turn after the slipping marker");
+    check(background_data === before_own,
+          $sformatf("the slipping marker's own word updated slot 0 lane 0 from %h to %h", before_own, background_data));
+    check_background(40, 4, "slot 40 a turn after its held word");
+    check(background_data === before_held,
+          $sformatf("a word sampled while SLIP was set updated slot 40 lane 4 from %h to %h", before_held,
+                    background_data));
+    check(sb_running_writes == writes, "bench: the model writes no word while SLIP is set");
+    check_frozen(1'b1, 1'b1, "a turn after the slip");
+    check_residuals_since(mark, "hold");
+
+    $display("CHECK resume: a write of 1 to SLIP, and the word sampled at the clearing edge is the first that updates");
+    mark = residual_mismatches;
+    axi_after_edge();
+    start = cycle;
+    axi_transfer(1'b1, 16'h0008, 32'h0000_0200, 4'h2, 3000, result, 1'b1);
+    check(result.outcome == DONE && result.response === OKAY, "the clearing write completes");
+    clear_edge = result.valid_cycle - CLEAR_BEFORE_BVALID;
+    latency = int'(result.valid_cycle - start);
+    sb_clear_slip(clear_edge);
+    slot = slot_at(clear_edge);
+    $display("  write offered after edge %0d, s_axi_bvalid at edge %0d, clear at edge %0d (slot %0d)", start,
+             result.valid_cycle, clear_edge, slot);
+    check(!written_at(clear_edge - 1) && written_at(clear_edge) && written_at(clear_edge + 1),
+          "bench: the model holds the word before the clearing edge and writes the words from it on");
+    check_frozen(1'b0, 1'b0, "after the response of the clearing write");
+    check_background(slot_at(clear_edge - 1), 1, "slot of the last held word, before the clearing edge");
+    check_background((slot + 40) % SLOTS, 5, "slot of a word 40 edges after the clearing edge");
+    wait_until(clear_edge + SLOTS + 10);
+    check_residuals_since(mark, "resume, residuals of the turn after the clear");
+
+    // The clear acts CLEAR_BEFORE_BVALID edges before s_axi_bvalid rises,
+    // so the write's own latency places the marker for each meeting.
+    $display("CHECK a slip that sets the flag one edge before the clear is cleared with it, and one at the clear's edge or after keeps the freeze");
+    outcomes = '{0, 0, 0};
+    for (int delta = -1; delta <= 1; delta++) begin
+      string name;
+      name = (delta < 0) ? "a slip one edge before the clear" : (delta == 0) ? "a slip at the clear's edge"
+                                                                             : "a slip one edge after the clear";
+      mark = residual_mismatches;
+      slip_soon(slip_edge);
+      check_frozen(1'b1, 1'b1, $sformatf("%s: set before the write", name));
+      axi_after_edge();
+      start = cycle;
+      marker_edge = start + latency - CLEAR_BEFORE_BVALID - SLIP_SET_EDGES + delta;
+      next_marker = marker_edge;
+      axi_transfer(1'b1, 16'h0008, 32'h0000_0200, 4'h2, 3000, result, 1'b1);
+      wait_until(marker_edge + 4);
+      check(result.outcome == DONE && result.response === OKAY, $sformatf("%s: the clearing write completes", name));
+      clear_edge = result.valid_cycle - CLEAR_BEFORE_BVALID;
+      meeting = int'(marker_edge + SLIP_SET_EDGES - clear_edge);
+      if (meeting >= -1 && meeting <= 1)
+        outcomes[meeting + 1]++;
+      sb_clear_slip(clear_edge);
+      $display("  %s: marker at edge %0d, clear at edge %0d, the flag set at edge %0d", name, marker_edge, clear_edge,
+               marker_edge + SLIP_SET_EDGES);
+      check(sb_slip == (meeting >= 0) && !written_at(marker_edge) && written_at(clear_edge) == (meeting < 0),
+            $sformatf("bench: the model's flag and writes follow the meeting (%s)", name));
+      check_frozen(meeting >= 0, meeting >= 0, $sformatf("%s: after the write", name));
+      check_background(slot_at(clear_edge), 7, $sformatf("%s: slot of the word at the clearing edge", name));
+      wait_until(clear_edge + SLOTS + 10);
+      check_residuals_since(mark, $sformatf("%s, residuals of the turn after", name));
+      if (sb_slip) begin
+        axi_write(16'h0008, 32'h0000_0200, 4'h2);
+        check_frozen(1'b0, 1'b0, $sformatf("%s: cleared afterwards", name));
+      end
+    end
+    $display("  slips before, at and after the clear's edge: %0d %0d %0d", outcomes[0], outcomes[1], outcomes[2]);
+    check(outcomes[0] == 1 && outcomes[1] == 1 && outcomes[2] == 1,
+          "the meetings reached a slip one edge before, at and one edge after the clear");
+
+    $display("CHECK a slip while a trigger freezes the store, then a rearm: frozen until SLIP is cleared");
+    mark = residual_mismatches;
+    trigger_at = cycle + 30;
+    wait_cycles(40);
+    check_frozen(1'b1, 1'b0, "counting after the trigger");
+    slip_soon(slip_edge);
+    check_frozen(1'b1, 1'b1, "a slip while counting");
+    axi_write(16'h0004, 32'h0000_0402);
+    check_frozen(1'b1, 1'b1, "rearmed, SLIP still set");
+    writes = sb_running_writes;
+    check_held_slot(6, "held after the rearm");
+    check(sb_running_writes == writes, "bench: the model writes no word after the rearm while SLIP is set");
+    check_frozen(1'b1, 1'b1, "a turn after the rearm");
+    axi_write(16'h0008, 32'h0000_0200, 4'h2);
+    check_frozen(1'b0, 1'b0, "SLIP cleared after the rearm");
+    wait_cycles(SLOTS + 10);
+    check(sb_running_writes > writes + SLOTS / 2, "bench: the model writes again once SLIP is cleared");
+    check_background((word_slot + 30) % SLOTS, 6, "updated again after the clear");
+    check_residuals_since(mark, "trigger, slip and rearm");
+
+    $display("CHECK FREEZE and SLIP together: clearing either leaves the store frozen by the other");
+    mark = residual_mismatches;
+    axi_write(16'h0004, 32'h0000_0401);
+    slip_soon(slip_edge);
+    check_frozen(1'b1, 1'b1, "FREEZE and SLIP");
+    axi_write(16'h0008, 32'h0000_0200, 4'h2);
+    check_frozen(1'b1, 1'b0, "FREEZE alone");
+    slip_soon(slip_edge);
+    axi_write(16'h0004, 32'h0000_0400);
+    check_frozen(1'b1, 1'b1, "SLIP alone");
+    check_held_slot(2, "held by SLIP after FREEZE is cleared");
+    axi_write(16'h0008, 32'h0000_0200, 4'h2);
+    check_frozen(1'b0, 1'b0, "neither");
+    check_residuals_since(mark, "FREEZE and SLIP");
+
+    $display("CHECK reload after a slip: the loading pass writes every slot, and the running store stays frozen until SLIP is cleared");
+    mark = residual_mismatches;
+    slip_soon(slip_edge);
+    axi_write(16'h0004, 32'h0000_0404);
+    check_frozen(1'b1, 1'b1, "clearing after the reload");
+    wait_running();
+    check(sb_flag.sum() with (int'(item)) == SLOTS, "bench: the model loaded every slot in the pass");
+    check_frozen(1'b1, 1'b1, "running after the pass");
+    check_background((word_slot + 30) % SLOTS, 3, "loaded by the pass after the slip");
+    check_held_slot(8, "held after the pass");
+    axi_write(16'h0008, 32'h0000_0200, 4'h2);
+    check_frozen(1'b0, 1'b0, "SLIP cleared after the pass");
+    wait_cycles(SLOTS + 20);
+    check_residuals_since(mark, "reload after a slip");
+
+    // A read returns STATUS as it stood after the edge READ_BEFORE_RVALID
+    // edges before s_axi_rvalid rises. The slips are placed from the latency
+    // of a first read offered right after an AXI edge, and every read of the
+    // sweep is offered the same way. The offset is then taken from the read's
+    // own response.
+    $display("CHECK STATUS reads around a slip: SLIP and FROZEN read 1 when set at or before the edge %0d cycles before s_axi_rvalid rises, and 0 when set later",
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
+      mark = residual_mismatches;
+      wait_cycles(40);
+
+      // offer the read on a later AXI edge, with the marker placed ahead of it
+      axi_after_edge();
+      start = cycle + 20;
+      marker_edge = start + latency - READ_BEFORE_RVALID + delta - SLIP_SET_EDGES;
+      if (marker_edge == next_marker) begin
+        start += 10;
+        marker_edge += 10;
+      end
+      next_marker = marker_edge;
+      marker_period = SLOTS;
+      wait_until(start);
+      axi_transfer(1'b0, 16'h0008, 32'h0, 4'h0, 3000, result, 1'b1);
+      wait_until(marker_edge + 4);
+      check(result.outcome == DONE && result.response === OKAY,
+            $sformatf("STATUS read with a slip at offset %0d completes", delta));
+      check(sb_slip && sb_slip_edge == marker_edge + SLIP_SET_EDGES,
+            $sformatf("bench: the marker at edge %0d slipped", marker_edge));
+
+      // judge from the edges seen, not the ones aimed at
+      offset = int'(marker_edge + SLIP_SET_EDGES - (result.valid_cycle - READ_BEFORE_RVALID));
+      expected = offset <= 0;
+      if (offset >= -READ_SWEEP_EDGES && offset <= READ_SWEEP_EDGES)
+        reached[offset + READ_SWEEP_EDGES]++;
+      $display("  offset %0d: marker at edge %0d, flag set at edge %0d, s_axi_rvalid at edge %0d, read SLIP %b FROZEN %b",
+               offset, marker_edge, marker_edge + SLIP_SET_EDGES, result.valid_cycle, result.data[9], result.data[1]);
+      check(result.data[9] === expected && result.data[1] === expected,
+            $sformatf("flag set at edge %0d, s_axi_rvalid at edge %0d (offset %0d): read SLIP %b FROZEN %b, expected %b",
+                      marker_edge + SLIP_SET_EDGES, result.valid_cycle, offset, result.data[9], result.data[1],
+                      expected));
+
+      // clear the slip before the next offset
+      axi_write(16'h0008, 32'h0000_0200, 4'h2);
+      check_frozen(1'b0, 1'b0, $sformatf("SLIP cleared after the read at offset %0d", offset));
+      wait_cycles(SLOTS + 20);
+      check_residuals_since(mark, $sformatf("read with a slip at offset %0d", offset));
+    end
+    counts = "";
+    foreach (reached[i])
+      counts = {counts, $sformatf(" %0d", reached[i])};
+    $display("  reads at offsets %0d to %0d:%s", -READ_SWEEP_EDGES, READ_SWEEP_EDGES, counts);
+    check((reached.sum() with (int'(item == 1))) == 2 * READ_SWEEP_EDGES + 1,
+          $sformatf("every offset from %0d to %0d was reached exactly once", -READ_SWEEP_EDGES, READ_SWEEP_EDGES));
+    report_residuals("slip freeze run");
+  endtask
+
+  //--------------------------------------------------------------------------
   // Background store: passes, freeze and reload
   //--------------------------------------------------------------------------
 
@@ -2087,6 +2465,7 @@
       "reset_traffic": run_reset_traffic();
       "reset_sweep": run_reset_sweep();
       "slip": run_slip();
+      "slipfreeze": run_slipfreeze();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     report_residuals("residuals");
