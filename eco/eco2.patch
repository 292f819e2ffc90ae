diff -ru a/model/itt_model.py b/model/itt_model.py
--- a/model/itt_model.py
+++ b/model/itt_model.py
@@ -74,6 +74,9 @@
         self.post_turns = 0
         self.select = [(0, False)] * 8
         self.overrun = False
+        self.slip = False
+        self.marker_seen = False
+        self.marker_gap = 0
         self.store = CLEARING
         self.load_count = 0
         self.slot = None
@@ -107,6 +110,8 @@
         if address == 0x0008:
             if mask & 0xFF00 and data & 0x100:
                 self.overrun = False
+            if mask & 0xFF00 and data & 0x200:
+                self.slip = False
             return "OKAY"
         if address == 0x000C:
             self.post_turns = ((self.post_turns & ~mask) | (data & mask)) & 0xFFFF
@@ -138,6 +143,7 @@
             value |= int(self.record != RECORDING) << 2
             value |= int(self.store != RUNNING) << 3
             value |= int(self.overrun) << 8
+            value |= int(self.slip) << 9
             return "OKAY", value
         if address == 0x000C:
             return "OKAY", self.post_turns
@@ -169,7 +175,14 @@
             self.record = STOPPED
 
     # one word, returns the output of the cycle (valid, packed residuals)
+    # A write in the same cycle goes first, so that a slip wins over a clear.
     def step(self, word, valid, turn_marker, trigger):
+        self.marker_gap += 1
+        if turn_marker:
+            self.slip = self.slip or (self.marker_seen and self.marker_gap != SLOTS)
+            self.marker_seen = True
+            self.marker_gap = 0
+
         if turn_marker:
             slot = 0
         elif self.slot is None:
diff -ru a/rtl/itt.sv b/rtl/itt.sv
--- a/rtl/itt.sv
+++ b/rtl/itt.sv
@@ -134,6 +134,8 @@
   logic         status_triggered;
   logic         init_active;
   logic         overrun;
+  logic         turn_slip;
+  logic         wrap_r0;
   logic [31:0]  trigger_turn;
   logic         bg_rd_req;
   logic [8:0]   bg_rd_slot;
@@ -181,6 +183,7 @@
     .status_triggered (status_triggered),
     .init_active      (init_active),
     .overrun          (overrun),
+    .turn_slip        (turn_slip),
     .turn             (turn_r0),
     .trigger_turn     (trigger_turn),
     .bg_rd_req        (bg_rd_req),
@@ -202,6 +205,7 @@
     .rst_n            (core_rst_sync_n),
     .tim_turn         (tim_turn),
     .tim_trigger      (tim_trigger),
+    .wrap_r0          (wrap_r0),
     .sw_freeze        (sw_freeze),
     .post_turns       (post_turns),
     .rearm            (rearm),
@@ -210,6 +214,7 @@
     .freeze_r0        (freeze_r0),
     .record_r0        (record_r0),
     .turn_r0          (turn_r0),
+    .turn_slip        (turn_slip),
     .status_recording (status_recording),
     .status_frozen    (status_frozen),
     .status_triggered (status_triggered),
@@ -246,6 +251,7 @@
     .bg_rd_data        (bg_rd_data),
     .bg_rd_error       (bg_rd_error),
     .init_active       (init_active),
+    .wrap_r0           (wrap_r0),
     .tap_valid         (tap_valid),
     .tap_slot          (tap_slot),
     .tap_sum           (tap_sum),
diff -ru a/rtl/itt_datapath.sv b/rtl/itt_datapath.sv
--- a/rtl/itt_datapath.sv
+++ b/rtl/itt_datapath.sv
@@ -23,6 +23,7 @@
     output logic [31:0]  bg_rd_data,
     output logic         bg_rd_error,
     output logic         init_active,
+    output logic         wrap_r0,
     output logic         tap_valid,
     output logic [8:0]   tap_slot,
     output logic [53:0]  tap_sum,
@@ -110,6 +111,9 @@
             next_slot <= (slot_r0 == LAST_SLOT) ? 9'd0 : slot_r0 + 9'd1;
     end
 
+    // Flag a word that the count alone puts in slot 0
+    assign wrap_r0 = (next_slot == 9'd0);
+
     // Judge the store state of the word
     assign clearing_r0 = (mode == CLEARING) && !marker_r0;
     assign running_r0 = (mode == RUNNING);
diff -ru a/rtl/itt_regs.sv b/rtl/itt_regs.sv
--- a/rtl/itt_regs.sv
+++ b/rtl/itt_regs.sv
@@ -33,6 +33,7 @@
   input  logic         status_triggered,
   input  logic         init_active,
   input  logic         overrun,
+  input  logic         turn_slip,
   input  logic [31:0]  turn,
   input  logic [31:0]  trigger_turn,
 
@@ -248,8 +249,11 @@
   // Commands and sticky clear
   logic clear_overrun;
   logic overrun_flag;
+  logic clear_slip;
+  logic slip_flag;
 
   assign clear_overrun = write_status && req_wstrb[1] && req_wdata[8];
+  assign clear_slip    = write_status && req_wstrb[1] && req_wdata[9];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -272,6 +276,17 @@
     end
   end
 
+  // A new slip wins over a clear in the same cycle
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slip_flag <= 1'b0;
+    end else if (turn_slip) begin
+      slip_flag <= 1'b1;
+    end else if (clear_slip) begin
+      slip_flag <= 1'b0;
+    end
+  end
+
   // Keep every gated clock running during reset, so that the reset acts
   // even when the reset net starts low and never falls
   logic hold_reset;
@@ -400,8 +415,7 @@
 
   assign control_value = {20'd0, k, 5'd0, 2'b00, sw_freeze};
 
-  // Bit 9 is kept free for the turn-slip flag
-  assign status_value  = {23'd0, overrun_flag, 4'd0,
+  assign status_value  = {22'd0, slip_flag, overrun_flag, 4'd0,
                           init_active, status_triggered, status_frozen, status_recording};
 
   always_comb begin
diff -ru a/rtl/itt_turn_ctrl.sv b/rtl/itt_turn_ctrl.sv
--- a/rtl/itt_turn_ctrl.sv
+++ b/rtl/itt_turn_ctrl.sv
@@ -6,6 +6,7 @@
 
   input  logic        tim_turn,
   input  logic        tim_trigger,
+  input  logic        wrap_r0,
 
   input  logic        sw_freeze,
   input  logic [15:0] post_turns,
@@ -16,6 +17,7 @@
   output logic        freeze_r0,
   output logic        record_r0,
   output logic [31:0] turn_r0,
+  output logic        turn_slip,
 
   output logic        status_recording,
   output logic        status_frozen,
@@ -54,6 +56,35 @@
     end
   end
 
+  // Note a marker since reset
+  // The first marker after reset has no previous one to slip against.
+  logic marker_seen;
+  logic wrapped;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      marker_seen <= 1'b0;
+    end else if (marker_r0) begin
+      marker_seen <= 1'b1;
+    end
+  end
+
+  // Note a wrap of the slot count since the last marker
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      wrapped <= 1'b0;
+    end else if (marker_r0) begin
+      wrapped <= 1'b0;
+    end else if (wrap_r0) begin
+      wrapped <= 1'b1;
+    end
+  end
+
+  // Flag a marker other than one turn after the previous one
+  // The count reaches slot 0 by itself at every whole turn after a marker, so
+  // a marker one turn late finds it there with a wrap already behind it.
+  assign turn_slip = marker_r0 && marker_seen && (!wrap_r0 || wrapped);
+
   // Recording state
   logic [1:0]  state;
   logic [15:0] turns_left;
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -80,6 +80,15 @@
        made over a trajectory read of a written entry, from the handshake
        through the memory read to the answer. After each reset, a read of
        another entry must return that entry, and no entry may change.
+   * - ``+test=slip``
+     - The turn-slip flag, ``STATUS`` bit 9: its reset value, a first marker
+       in slot 123 of the count, markers 425, 431, 432, 433, 439, 864 and
+       1,296 cycles apart (the last two are missing markers and set it),
+       markers 1 to 3 cycles apart, writes with and without byte 1,
+       a slip at each cycle around the clear of a write (a slip in the
+       clear's own cycle leaves the flag set), an AXI reset that keeps the
+       flag and a core reset that clears it, after which the next marker is
+       a first marker again.
 
 The bench reads its case files relative to the project's root, so run it
 from there. To build and run it in the simulator that sign-off uses:
diff -ru a/tb/itt_tb.sv b/tb/itt_tb.sv
--- a/tb/itt_tb.sv
+++ b/tb/itt_tb.sv
@@ -198,6 +198,9 @@
   longint sb_core_resets = 0;
   longint last_reset_cycle = 0;
   bit sb_overrun_expected = 1'b0;
+  bit sb_slip = 1'b0;
+  bit sb_marker_seen = 1'b0;
+  longint sb_marker_gap = 0;
   longint sb_repeats = 0;
 
   // trajectory entries as the model expects them
@@ -236,6 +239,9 @@
     sb_record = RECORDING;
     sb_trigger_turn = 0;
     sb_trigger_freeze = 1'b0;
+    sb_slip = 1'b0;
+    sb_marker_seen = 1'b0;
+    sb_marker_gap = 0;
     sb_core_resets++;
     last_reset_cycle = cycle;
 
@@ -277,6 +283,15 @@
     longint updated [LANES];
     longint d;
 
+    // a marker other than a turn after the previous one slips
+    sb_marker_gap++;
+    if (marker && sb_marker_seen && sb_marker_gap != SLOTS)
+      sb_slip = 1'b1;
+    if (marker) begin
+      sb_marker_seen = 1'b1;
+      sb_marker_gap = 0;
+    end
+
     slot = (marker || sb_first) ? 0 : (sb_slot + 1) % SLOTS;
     sb_first = 1'b0;
     sb_slot = slot;
@@ -397,6 +412,9 @@
       end
       if (strobe[1])
         sb_k = (value[11:8] < 4) ? 4 : (value[11:8] > 10) ? 10 : int'(value[11:8]);
+    end else if (address == 16'h0008) begin
+      if (strobe[1] && data[9])
+        sb_slip = 1'b0;
     end else if (address == 16'h000C) begin
       sb_post = int'(((32'(sb_post) & ~mask) | (data & mask)) & 32'hFFFF);
     end else if (address >= 16'h0020 && address < 16'h0040) begin
@@ -415,6 +433,7 @@
     value[1] = sb_freeze || sb_trigger_freeze;
     value[2] = sb_record != RECORDING;
     value[3] = sb_store != RUNNING;
+    value[9] = sb_slip;
     return value;
   endfunction
 
@@ -1133,10 +1152,10 @@
     logic [1:0] response;
     transfer_t result;
 
-    $readmemh("build/eco1/src/tests/cases/datapath_cases.hex", case_table);
-    $readmemh("build/eco1/src/tests/cases/datapath_stimulus.hex", case_stimulus);
-    $readmemh("build/eco1/src/tests/cases/datapath_expected.hex", case_expected);
-    $readmemh("build/eco1/src/tests/cases/datapath_background.hex", case_background);
+    $readmemh("build/eco2/src/tests/cases/datapath_cases.hex", case_table);
+    $readmemh("build/eco2/src/tests/cases/datapath_stimulus.hex", case_stimulus);
+    $readmemh("build/eco2/src/tests/cases/datapath_expected.hex", case_expected);
+    $readmemh("build/eco2/src/tests/cases/datapath_background.hex", case_background);
     cases = int'(case_table[0]);
     check(cases > 0 && cases < 15, "the case table was read");
     word_base = 0;
@@ -1216,7 +1235,7 @@
     expect_read(16'h0000, ID_VALUE, "a write to ID is ignored");
     axi_write(16'h0010, 32'h5555);
     expect_read(16'h0010, sb_turn[31:0], "a write to TURN is ignored");
-    check_status(32'h0000_0200, 32'h0, "the turn-slip bit reads 0");
+    check_status(32'h0000_0200, sb_status(), "the turn-slip bit follows the markers of the cases");
     axi_transfer(1'b1, 16'h4010, 32'h1, 4'hF, 3000, result);
     check(result.response === SLVERR, "a write to the trajectory window answers SLVERR");
     axi_transfer(1'b1, 16'h8044, 32'h1, 4'hF, 3000, result);
@@ -1494,6 +1513,182 @@
   endtask
 
   //--------------------------------------------------------------------------
+  // Turn slip flag
+  //--------------------------------------------------------------------------
+
+  localparam int SLIP_SET_EDGES = 1;
+  localparam int CLEAR_BEFORE_BVALID = 2;
+
+  longint slip_last_marker;
+
+  task automatic check_slip(input bit expected, input string what);
+    check_status(32'h0000_0200, {22'h0, expected, 9'h0}, what);
+    check(sb_slip == expected, $sformatf("bench: the model's flag agrees (%s)", what));
+  endtask
+
+  // the next cycle, a few ahead, whose word the count alone puts in a slot
+  function automatic longint count_slot_cycle(input int slot);
+    longint target;
+    target = first_word_cycle + slot;
+    while (target < cycle + 10)
+      target += SLOTS;
+    return target;
+  endfunction
+
+  // one marker a given distance after the last, then the flag, cleared again
+  // unless it is kept
+  task automatic slip_marker(input int distance, input bit expected, input bit keep = 1'b0);
+    next_marker = slip_last_marker + distance;
+    slip_last_marker = next_marker;
+    wait_until(slip_last_marker + 4);
+    check_slip(expected, $sformatf("after a marker %0d cycles after the previous one", distance));
+    if (expected && !keep) begin
+      axi_write(16'h0008, 32'h0000_0200, 4'h2);
+      check_slip(1'b0, "cleared by writing 1 to bit 9");
+    end
+  endtask
+
+  // a marker on the wrap and another soon after it, which slips
+  task automatic slip_pair(input int distance);
+    next_marker = slip_last_marker + SLOTS;
+    extra_marker = next_marker + distance;
+    slip_last_marker = extra_marker;
+    wait_until(slip_last_marker + 4);
+    check_slip(1'b1, $sformatf("after two markers %0d cycles apart", distance));
+    axi_write(16'h0008, 32'h0000_0200, 4'h2);
+    check_slip(1'b0, "cleared by writing 1 to bit 9");
+  endtask
+
+  task automatic run_slip();
+    longint start;
+    longint marker_edge;
+    longint clear_edge;
+    int both_outcomes [2];
+    int same_cycle;
+    bit expected;
+    logic [31:0] data;
+    logic [1:0] response;
+    transfer_t result;
+
+    stream_mode = RANDOM;
+    noise_mask = 16'h00FF;
+    marker_period = 0;
+    check_slip(1'b0, "reset value of the turn-slip flag");
+
+    $display("CHECK the first marker after the core reset sets nothing, wherever the count stands");
+    slip_last_marker = count_slot_cycle(123);
+    next_marker = slip_last_marker;
+    wait_until(slip_last_marker + 4);
+    check_slip(1'b0, "after the first marker in slot 123 of the count");
+
+    $display("CHECK markers 432 cycles apart set nothing, others set the flag until it is cleared");
+    slip_marker(SLOTS, 1'b0);
+    slip_marker(SLOTS, 1'b0);
+    slip_marker(425, 1'b1);
+    slip_marker(431, 1'b1);
+    slip_marker(SLOTS, 1'b0);
+    slip_marker(433, 1'b1);
+    slip_marker(439, 1'b1);
+    slip_marker(SLOTS, 1'b0);
+
+    $display("CHECK missing markers slip: 864 and 1,296 cycles apart, and a late one");
+    slip_marker(2 * SLOTS, 1'b1);
+    slip_marker(SLOTS, 1'b0);
+    slip_marker(3 * SLOTS, 1'b1);
+    slip_marker(SLOTS, 1'b0);
+    slip_marker(2 * SLOTS + 5, 1'b1);
+    slip_marker(SLOTS, 1'b0);
+
+    $display("CHECK markers close together: 1, 2 and 3 cycles apart");
+    slip_pair(1);
+    slip_pair(2);
+    slip_pair(3);
+    slip_marker(SLOTS, 1'b0);
+
+    $display("CHECK the flag is sticky and cleared only by a 1 in bit 9 with byte 1 written");
+    slip_marker(200, 1'b1, 1'b1);
+    slip_marker(SLOTS, 1'b1, 1'b1);
+    axi_write(16'h0008, 32'hFFFF_FFFF, 4'hD);
+    check_slip(1'b1, "after writing ones without byte 1");
+    axi_write(16'h0008, 32'hFFFF_FDFF, 4'hF);
+    check_slip(1'b1, "after writing 0 to bit 9 and 1 to the rest");
+    axi_write(16'h0008, 32'h0000_0100, 4'h2);
+    check_slip(1'b1, "after clearing OVERRUN alone");
+    axi_write(16'h0008, 32'h0000_0200, 4'h2);
+    check_slip(1'b0, "after writing 1 to bit 9 with byte 1 alone");
+    axi_write(16'h0008, 32'h0000_0200, 4'h2);
+    check_slip(1'b0, "writing 1 to a clear flag leaves it clear");
+    slip_marker(SLOTS + 7, 1'b1, 1'b1);
+    axi_write(16'h0008, 32'hFFFF_FFFF, 4'hF);
+    check_slip(1'b0, "after writing ones to every byte");
+
+    // The flag rises one edge after the marker's edge, and the clear acts
+    // two edges before s_axi_bvalid rises, so they meet at a marker three
+    // edges before the response.
+    $display("CHECK a slip and a clear in the same cycle leave the flag set, a slip before the clear does not");
+    both_outcomes = '{0, 0};
+    same_cycle = 0;
+    for (int offset = 0; offset < 10; offset++) begin
+      next_marker = slip_last_marker + 150 + offset % 3;
+      slip_last_marker = next_marker;
+      wait_until(slip_last_marker + 4);
+      check_slip(1'b1, "set before the clear");
+      axi_after_edge();
+      start = cycle;
+      next_marker = start + 1 + offset;
+      slip_last_marker = next_marker;
+      axi_transfer(1'b1, 16'h0008, 32'h0000_0200, 4'h2, 3000, result, 1'b1);
+      wait_until(slip_last_marker + 4);
+      clear_edge = result.valid_cycle - CLEAR_BEFORE_BVALID;
+      marker_edge = slip_last_marker;
+      expected = marker_edge + SLIP_SET_EDGES >= clear_edge;
+      both_outcomes[expected]++;
+      if (marker_edge + SLIP_SET_EDGES == clear_edge)
+        same_cycle++;
+      check(result.outcome == DONE && result.response === OKAY, "the clearing write completes");
+      axi_read(16'h0008, data, response);
+      check(data[9] === expected,
+            $sformatf("marker at edge %0d, clear at edge %0d (s_axi_bvalid at %0d): flag %b, expected %b",
+                      marker_edge, clear_edge, result.valid_cycle, data[9], expected));
+      sb_slip = expected;
+    end
+    $display("  outcomes: %0d cleared, %0d set, %0d slips in the clear's own cycle", both_outcomes[0], both_outcomes[1],
+             same_cycle);
+    check(both_outcomes[0] > 0 && both_outcomes[1] > 0 && same_cycle > 0,
+          "the sweep reached markers before, at and after the clear");
+    if (sb_slip) begin
+      axi_write(16'h0008, 32'h0000_0200, 4'h2);
+      check_slip(1'b0, "cleared after the sweep");
+    end
+
+    $display("CHECK an AXI reset alone leaves the flag, set or clear");
+    axi_reset_pulse(AXI_RESET_CYCLES);
+    first_cycle_read(16'h0008, sb_status(), "STATUS after an AXI reset with the flag clear");
+    slip_marker(100, 1'b1, 1'b1);
+    slip_marker(SLOTS, 1'b1, 1'b1);
+    axi_reset_pulse(AXI_RESET_CYCLES);
+    first_cycle_read(16'h0008, sb_status(), "STATUS after an AXI reset with the flag set");
+    check_slip(1'b1, "kept through the AXI reset");
+
+    $display("CHECK a core reset clears the flag, and the next marker is a first marker again");
+    wait_cycles(20);
+    core_reset_pulse(CORE_RESET_CYCLES);
+    first_cycle_read(16'h0008, 32'h0000_0009, "STATUS after a core reset with the flag set");
+    check_slip(1'b0, "cleared by the core reset");
+    slip_last_marker = count_slot_cycle(57);
+    next_marker = slip_last_marker;
+    wait_until(slip_last_marker + 4);
+    check_slip(1'b0, "after the first marker since the core reset, in slot 57 of the count");
+    slip_marker(SLOTS, 1'b0);
+    slip_marker(SLOTS - 1, 1'b1);
+    start_markers(slip_last_marker + SLOTS, SLOTS);
+    wait_running();
+    wait_cycles(SLOTS + 20);
+    check_slip(1'b0, "markers a turn apart once more");
+    report_residuals("slip run");
+  endtask
+
+  //--------------------------------------------------------------------------
   // Background store: passes, freeze and reload
   //--------------------------------------------------------------------------
 
@@ -1891,6 +2086,7 @@
       "store": run_store();
       "reset_traffic": run_reset_traffic();
       "reset_sweep": run_reset_sweep();
+      "slip": run_slip();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     report_residuals("residuals");
