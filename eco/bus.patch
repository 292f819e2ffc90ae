diff --git a/rtl/itt.sv b/rtl/itt.sv
index 4014f46..aa7a13f 100644
--- a/rtl/itt.sv
+++ b/rtl/itt.sv
@@ -66,7 +66,8 @@ module itt #(
   );
 
   // Core reset in the bus domain, asserted at once and released on axi_clk.
-  // It holds the readies low while the core is in reset.
+  // It holds back the slave's offers while the core is in reset, and marks
+  // a transfer that it meets as lost.
   logic core_rst_axi_n;
 
   itt_reset_sync u_core_rst_axi (
diff --git a/rtl/itt_axi_slave.sv b/rtl/itt_axi_slave.sv
index 98e39ba..aaf9249 100644
--- a/rtl/itt_axi_slave.sv
+++ b/rtl/itt_axi_slave.sv
@@ -51,7 +51,6 @@ module itt_axi_slave (
   logic        dropped;
   logic        answered;
   logic        handed_over;
-  logic        ready_rst_n;
   logic        core_reset_seen;
   logic        error;
 
@@ -102,26 +101,32 @@ module itt_axi_slave (
     end
   end
 
-  // Ready pulses. The core reset clears them at once, so that nothing is
-  // handed over from the moment it is asserted, and the offer is dropped.
-  assign ready_rst_n = rst_n && core_rst_sync_n;
-
-  always_ff @(posedge clk or negedge ready_rst_n) begin
-    if (!ready_rst_n) begin
+  // Ready pulses. They change only at clock edges. The bus-domain copy of
+  // the core reset, which falls as soon as core_rst_n falls, holds back the
+  // offer at every edge from then until the core has left reset; a ready
+  // raised at the edge before it fell stands until the next edge, and the
+  // transfer taken there answers SLVERR. The channel logic follows the
+  // readies, so an offer held back at an edge is dropped on both sides.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
       s_axi_awready <= 1'b0;
-      s_axi_wready  <= 1'b0;
       s_axi_arready <= 1'b0;
     end else begin
-      s_axi_awready <= take_write;
-      s_axi_wready  <= take_write;
-      s_axi_arready <= take_read;
+      s_axi_awready <= take_write && core_rst_sync_n;
+      s_axi_arready <= take_read && core_rst_sync_n;
     end
   end
 
-  // Note a core reset after the handover. It is set at once, so that an
-  // answer not yet valid when the reset is asserted becomes SLVERR.
-  always_ff @(posedge clk or negedge core_rst_sync_n) begin
-    if (!core_rst_sync_n) begin
+  // One register gives both write readies, so that a fall of the core reset
+  // close to an edge cannot part them
+  assign s_axi_wready = s_axi_awready;
+
+  // Note a core reset that meets the transfer. The copy is taken at a clock
+  // edge, so that the response registers load one settled value.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      core_reset_seen <= 1'b1;
+    end else if (!core_rst_sync_n) begin
       core_reset_seen <= 1'b1;
     end else if (handshake) begin
       core_reset_seen <= 1'b0;
diff --git a/rtl/itt_regs.sv b/rtl/itt_regs.sv
index 85d473a..df82e03 100644
--- a/rtl/itt_regs.sv
+++ b/rtl/itt_regs.sv
@@ -112,6 +112,7 @@ module itt_regs (
   logic       bg_pending;
   logic       trj_pending;
   logic       issue_bg;
+  logic       bg_answer;
   logic       issue_trj;
   logic       finish_reg;
   logic       finish_bg;
@@ -127,7 +128,7 @@ module itt_regs (
   // The store reads every slot from the cycle that issues a background read,
   // since the slot that the read asks for may be at its read port then
   assign bg_rd_issue = issue_bg;
-  assign finish_bg  = (state == WAIT_BG) && bg_rd_ack;
+  assign finish_bg  = (state == WAIT_BG) && bg_answer;
   assign finish_trj = (state == WAIT_TRJ) && trj_rd_ack;
 
   always_ff @(posedge clk) begin
@@ -178,17 +179,23 @@ module itt_regs (
 
   assign ack_resp = ack_error ? SLVERR : OKAY;
 
-  // Memory reads. A read dropped by a bus reset stays pending until its
-  // answer comes, so that the next read cannot take that answer.
+  // Memory reads. A bus reset drops the open background read, and the next
+  // one is issued at once: the store takes a new request in place of the
+  // one that it holds. An answer in the cycle that the new request reaches
+  // the store belongs to the dropped read, and completes nothing.
+  assign bg_answer = bg_rd_ack && !bg_rd_req;
+
   always_ff @(posedge clk) begin
     if (in_reset) begin
       bg_pending <= 1'b0;
       bg_rd_req  <= 1'b0;
     end else begin
       bg_rd_req  <= issue_bg;
-      if (issue_bg) begin
+      if (axi_in_reset) begin
+        bg_pending <= 1'b0;
+      end else if (issue_bg) begin
         bg_pending <= 1'b1;
-      end else if (bg_rd_ack) begin
+      end else if (bg_answer) begin
         bg_pending <= 1'b0;
       end
     end
