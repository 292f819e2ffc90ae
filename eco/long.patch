diff -ruN a/rtl/itt.sv b/rtl/itt.sv
--- a/rtl/itt.sv
+++ b/rtl/itt.sv
@@ -16,7 +16,7 @@
   input  logic         tim_turn,
   input  logic         tim_trigger,
 
-  input  logic [15:0]  s_axi_awaddr,
+  input  logic [17:0]  s_axi_awaddr,
   input  logic         s_axi_awvalid,
   output logic         s_axi_awready,
   input  logic [31:0]  s_axi_wdata,
@@ -26,7 +26,7 @@
   output logic [1:0]   s_axi_bresp,
   output logic         s_axi_bvalid,
   input  logic         s_axi_bready,
-  input  logic [15:0]  s_axi_araddr,
+  input  logic [17:0]  s_axi_araddr,
   input  logic         s_axi_arvalid,
   output logic         s_axi_arready,
   output logic [31:0]  s_axi_rdata,
@@ -80,7 +80,7 @@
   // Register bus
   logic        req_toggle;
   logic        req_write;
-  logic [15:2] req_addr;
+  logic [17:2] req_addr;
   logic [31:0] req_wdata;
   logic [3:0]  req_wstrb;
   logic        ack_toggle;
@@ -146,7 +146,7 @@
   logic         bg_rd_error;
   logic         bg_rd_issue;
   logic         trj_rd_req;
-  logic [10:0]  trj_rd_entry;
+  logic [12:0]  trj_rd_entry;
   logic         trj_rd_word;
   logic         trj_rd_ack;
   logic [31:0]  trj_rd_data;
diff -ruN a/rtl/itt_axi_slave.sv b/rtl/itt_axi_slave.sv
--- a/rtl/itt_axi_slave.sv
+++ b/rtl/itt_axi_slave.sv
@@ -7,7 +7,7 @@
   input  logic        core_rst_sync_n,
   input  logic        core_in_reset,
 
-  input  logic [15:0] s_axi_awaddr,
+  input  logic [17:0] s_axi_awaddr,
   input  logic        s_axi_awvalid,
   output logic        s_axi_awready,
   input  logic [31:0] s_axi_wdata,
@@ -17,7 +17,7 @@
   output logic [1:0]  s_axi_bresp,
   output logic        s_axi_bvalid,
   input  logic        s_axi_bready,
-  input  logic [15:0] s_axi_araddr,
+  input  logic [17:0] s_axi_araddr,
   input  logic        s_axi_arvalid,
   output logic        s_axi_arready,
   output logic [31:0] s_axi_rdata,
@@ -27,7 +27,7 @@
 
   output logic        req_toggle,
   output logic        req_write,
-  output logic [15:2] req_addr,
+  output logic [17:2] req_addr,
   output logic [31:0] req_wdata,
   output logic [3:0]  req_wstrb,
   input  logic        ack_toggle,
@@ -96,7 +96,7 @@
   always_ff @(posedge clk) begin
     if (take_write || take_read) begin
       req_write <= take_write;
-      req_addr  <= take_write ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
+      req_addr  <= take_write ? s_axi_awaddr[17:2] : s_axi_araddr[17:2];
       req_wdata <= s_axi_wdata;
       req_wstrb <= s_axi_wstrb;
     end
diff -ruN a/rtl/itt_regs.sv b/rtl/itt_regs.sv
--- a/rtl/itt_regs.sv
+++ b/rtl/itt_regs.sv
@@ -10,7 +10,7 @@
   // Request from the register bus
   input  logic         req_toggle,
   input  logic         req_write,
-  input  logic [15:2]  req_addr,
+  input  logic [17:2]  req_addr,
   input  logic [31:0]  req_wdata,
   input  logic [3:0]   req_wstrb,
   output logic         ack_toggle,
@@ -49,13 +49,13 @@
 
   // Trajectory read
   output logic         trj_rd_req,
-  output logic [10:0]  trj_rd_entry,
+  output logic [12:0]  trj_rd_entry,
   output logic         trj_rd_word,
   input  logic         trj_rd_ack,
   input  logic [31:0]  trj_rd_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4954_5401;
+  localparam logic [31:0] ID_VALUE = 32'h4954_5454;
 
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -88,17 +88,19 @@
   assign page_word     = req_addr[8:2];
   assign bg_slot       = req_addr[14:6];
   assign bg_lane       = req_addr[5:2];
-  assign page_mapped   = (req_addr[13:9] == 5'd0)
+  assign page_mapped   = (req_addr[14:9] == 6'd0)
                        && ((page_word < 7'd6)
                            || (page_word[6:3] == 4'd1)
                            || ((page_word[6:4] == 3'b100) && (page_word[3:0] < 4'd12)));
   assign decoded_index = page_word[6] ? {1'b1, page_word[3:0]} : page_word[4:0];
 
   always_comb begin
-    if (req_addr[15]) begin
-      decoded_kind = (!req_write && (bg_slot < 9'd432) && (bg_lane < 4'd9)) ? KIND_BG : KIND_ERR;
-    end else if (req_addr[14]) begin
+    if (req_addr[17]) begin
+      decoded_kind = KIND_ERR;
+    end else if (req_addr[16]) begin
       decoded_kind = req_write ? KIND_ERR : KIND_TRJ;
+    end else if (req_addr[15]) begin
+      decoded_kind = (!req_write && (bg_slot < 9'd432) && (bg_lane < 4'd9)) ? KIND_BG : KIND_ERR;
     end else begin
       decoded_kind = page_mapped ? KIND_REG : KIND_ERR;
     end
@@ -222,10 +224,10 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      trj_rd_entry <= 11'd0;
+      trj_rd_entry <= 13'd0;
       trj_rd_word  <= 1'b0;
     end else if (issue_trj) begin
-      trj_rd_entry <= req_addr[13:3];
+      trj_rd_entry <= req_addr[15:3];
       trj_rd_word  <= req_addr[2];
     end
   end
diff -ruN a/rtl/itt_tracker.sv b/rtl/itt_tracker.sv
--- a/rtl/itt_tracker.sv
+++ b/rtl/itt_tracker.sv
@@ -7,7 +7,7 @@
   input  logic         test_mode,
   /* verilator lint_off UNUSEDSIGNAL */
   // Residual validity already includes the word's valid, and the index needs
-  // only the turn modulo 256; the differences' residuals are not recorded.
+  // only the turn modulo 1024; the differences' residuals are not recorded.
   input  logic         tap_valid,
   input  logic [8:0]   tap_slot,
   input  logic [53:0]  tap_sum,
@@ -21,7 +21,7 @@
   input  logic [87:0]  select_bucket,
   input  logic [7:0]   select_enable,
   input  logic         trj_rd_req,
-  input  logic [10:0]  trj_rd_entry,
+  input  logic [12:0]  trj_rd_entry,
   input  logic         trj_rd_word,
   output logic         trj_rd_ack,
   output logic [31:0]  trj_rd_data,
@@ -40,14 +40,14 @@
   logic [9:0]  select_slot [8];
   logic [1:0]  select_lane [8];
   logic [3:0]  record_delay;
-  logic [7:0]  turn_delay [4];
+  logic [9:0]  turn_delay [4];
   logic        record_r4;
   logic [7:0]  match;
   logic [2:0]  waiting [8];
   logic [7:0]  waiting_any;
   logic [7:0]  pending;
   logic [7:0]  dividing;
-  logic [7:0]  entry_turn [8];
+  logic [9:0]  entry_turn [8];
   logic [17:0] entry_sum [8];
   logic [17:0] entry_x [8];
   logic [17:0] entry_y [8];
@@ -119,7 +119,7 @@
   logic turn_clk;
   logic turn_moving;
 
-  assign turn_moving = (turn_delay[0] != turn_r0[7:0]) || (turn_delay[1] != turn_delay[0])
+  assign turn_moving = (turn_delay[0] != turn_r0[9:0]) || (turn_delay[1] != turn_delay[0])
                     || (turn_delay[2] != turn_delay[1]) || (turn_delay[3] != turn_delay[2]) || !rst_n;
 
   itt_clock_gate u_gate_turn (
@@ -130,7 +130,7 @@
   );
 
   always_ff @(posedge turn_clk) begin
-    turn_delay[0] <= turn_r0[7:0];
+    turn_delay[0] <= turn_r0[9:0];
     for (int d = 1; d < 4; d++) begin
       turn_delay[d] <= turn_delay[d-1];
     end
@@ -168,7 +168,7 @@
     logic        tap_clk;
     logic        residual_clk;
     logic [1:0]  lane_q;
-    logic [7:0]  turn_q;
+    logic [9:0]  turn_q;
     logic [17:0] sum_q;
     logic [17:0] x_q;
     logic [17:0] y_q;
diff -ruN a/rtl/itt_traj_ram.sv b/rtl/itt_traj_ram.sv
--- a/rtl/itt_traj_ram.sv
+++ b/rtl/itt_traj_ram.sv
@@ -6,13 +6,13 @@
   input  logic        enable,
   input  logic        write,
   input  logic        read,
-  input  logic [8:0]  address,
+  input  logic [10:0] address,
   input  logic [63:0] write_data,
   input  logic [63:0] write_mask,
   output logic [63:0] read_data
 );
 
-  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
+  RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
     .A_MEN       (enable && !test_mode),
     .A_WEN       (write),
@@ -27,7 +27,7 @@
     .A_BIST_MEN  (1'b0),
     .A_BIST_WEN  (1'b0),
     .A_BIST_REN  (1'b0),
-    .A_BIST_ADDR (9'd0),
+    .A_BIST_ADDR (11'd0),
     .A_BIST_DIN  (64'd0),
     .A_BIST_BM   (64'd0)
   );
diff -ruN a/rtl/itt_traj_store.sv b/rtl/itt_traj_store.sv
--- a/rtl/itt_traj_store.sv
+++ b/rtl/itt_traj_store.sv
@@ -6,10 +6,10 @@
   input  logic        scan_en,
   input  logic        test_mode,
   input  logic        write,
-  input  logic [10:0] write_entry,
+  input  logic [12:0] write_entry,
   input  logic [47:0] write_data,
   input  logic        read_req,
-  input  logic [10:0] read_entry,
+  input  logic [12:0] read_entry,
   input  logic        read_word,
   output logic        read_ack,
   output logic [31:0] read_data,
@@ -17,9 +17,11 @@
 );
 
   logic         read_pending;
-  logic [10:0]  read_entry_q;
+  logic [12:0]  read_entry_q;
   logic         read_word_q;
   logic         issue;
+  logic         write_now;
+  logic         write_held;
   logic         port_clk;
   logic         ram_enable;
   logic         ram_write;
@@ -28,7 +30,7 @@
   logic [2:0]   select_next;
   logic [7:0]   bit_low;
   logic [7:0]   bit_high;
-  logic [8:0]   address_q;
+  logic [10:0]  address_q;
   logic [3:0]   quarter_q;
   logic [47:0]  data_q;
   logic [191:0] row_data;
@@ -36,8 +38,6 @@
   logic [191:0] row_dout;
   logic         read_fetch;
   logic         read_select;
-  logic         row_clk;
-  logic [191:0] row_q;
   logic         data_clk;
   logic [47:0]  entry_q;
 
@@ -77,18 +77,31 @@
     end
   end
 
+  // Hold a write that comes in the cycle after an issue
+  // Its access would reach the macros at the edge between the read and its
+  // capture, so it reaches them one edge later, after the capture. The port
+  // registers keep its address and data meanwhile, since the tracker never
+  // writes in two cycles in a row.
+  assign write_now = write && !ram_read;
+
   // Register the macro inputs, write first
+  // Busy follows each write by one cycle, as in revision 3, also when the
+  // write is held.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
+      write_held <= 1'b0;
       ram_enable <= 1'b0;
       ram_write <= 1'b0;
       ram_read <= 1'b0;
       ram_select <= 3'b000;
+      busy <= 1'b0;
     end else begin
-      ram_enable <= write || issue;
-      ram_write <= write;
+      write_held <= write && ram_read;
+      ram_enable <= write_now || write_held || issue;
+      ram_write <= write_now || write_held;
       ram_read <= issue;
-      ram_select <= select_next;
+      ram_select <= write_held ? ram_select : select_next;
+      busy <= write;
     end
   end
 
@@ -101,17 +114,15 @@
 
   always_ff @(posedge port_clk) begin
     if (write) begin
-      address_q <= write_entry[10:2];
+      address_q <= write_entry[12:2];
       quarter_q <= 4'b0001 << write_entry[1:0];
     end else begin
-      address_q <= read_entry_q[10:2];
+      address_q <= read_entry_q[12:2];
       quarter_q <= 4'b0000;
     end
     data_q <= write_data;
   end
 
-  assign busy = ram_write;
-
   // Spread the entry over the row, four entries a row
   assign row_data = {4{data_q}};
 
@@ -136,7 +147,7 @@
     );
   end
 
-  // Capture the row at the pins
+  // Follow the read to its capture
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_fetch <= 1'b0;
@@ -149,19 +160,12 @@
     end
   end
 
-  itt_clock_gate u_gate_row (
-    .clk     (clk),
-    .enable  (read_fetch),
-    .scan_en (scan_en),
-    .gclk    (row_clk)
-  );
-
-  always_ff @(posedge row_clk) begin
-    row_q <= row_dout;
-  end
-
-  // Select the entry and word
-  assign entry_q = row_q[48*read_entry_q[1:0] +: 48];
+  // Select the entry and word at the macro outputs
+  // The word is loaded straight from the macros at the second edge after
+  // the one at which they sample the read, because their clock-to-output
+  // exceeds the period. No read is sampled at the edge in between, so the
+  // outputs hold, and the functional mode gives these paths two cycles.
+  assign entry_q = row_dout[48*read_entry_q[1:0] +: 48];
 
   itt_clock_gate u_gate_data (
     .clk     (clk),
@@ -174,4 +178,19 @@
     read_data <= read_word_q ? {16'd0, entry_q[47:32]} : entry_q[31:0];
   end
 
+  // Check the capture from the macro outputs
+  // In functional operation no macro is enabled at the edge after a read
+  // and none reads at the edge after that, a held write meets no other, and
+  // the read data register's clock gate is open exactly two edges after
+  // each read, as the functional mode's exception for these paths needs.
+  read_apart: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0)
+    !(ram_enable && |ram_select && $past(ram_enable && ram_read && |ram_select))
+    && !(ram_enable && ram_read && |ram_select && $past(ram_enable && ram_read && |ram_select, 2)));
+
+  write_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
+    !(write && write_held));
+
+  capture_two_after: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || test_mode !== 1'b0)
+    (u_gate_data.enable || u_gate_data.scan_en) == $past(ram_enable && ram_read && |ram_select, 2));
+
 endmodule
