diff -ruN a/rtl/itt_datapath.sv b/rtl/itt_datapath.sv
--- a/rtl/itt_datapath.sv
+++ b/rtl/itt_datapath.sv
@@ -91,7 +91,6 @@
     logic         loaded_r5;
     logic         loaded_r6;
     logic [215:0] state_r6;
-    logic [3:0]   shift;
 
     // Mark a word in R0 from the first edge after reset
     always_ff @(posedge clk or negedge rst_n) begin
@@ -244,14 +243,6 @@
         end
     end
 
-    // Copy k beside the lanes, since it fans out to nine shifters across the store
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n)
-            shift <= 4'd8;
-        else
-            shift <= k;
-    end
-
     assign tap_valid = valid_r4;
     assign tap_slot = slot_r4;
 
@@ -263,7 +254,7 @@
         .scan_en(scan_en),
         .button(fe_button[63:0]),
         .gain(gain[63:0]),
-        .k(shift),
+        .k(k),
         .valid_r0(valid_r0),
         .valid_r1(valid_r1),
         .valid_r2(valid_r2),
@@ -292,7 +283,7 @@
         .scan_en(scan_en),
         .button(fe_button[127:64]),
         .gain(gain[127:64]),
-        .k(shift),
+        .k(k),
         .valid_r0(valid_r0),
         .valid_r1(valid_r1),
         .valid_r2(valid_r2),
@@ -321,7 +312,7 @@
         .scan_en(scan_en),
         .button(fe_button[191:128]),
         .gain(gain[191:128]),
-        .k(shift),
+        .k(k),
         .valid_r0(valid_r0),
         .valid_r1(valid_r1),
         .valid_r2(valid_r2),
diff -ruN a/rtl/itt_lane.sv b/rtl/itt_lane.sv
--- a/rtl/itt_lane.sv
+++ b/rtl/itt_lane.sv
@@ -4,6 +4,7 @@
     parameter bit SIGNED_STATE = 1'b1
 ) (
     input  logic        clk,
+    input  logic        rst_n,
     input  logic        scan_en,
     input  logic [17:0] sample_r4,
     input  logic [23:0] stored_r4,
@@ -23,6 +24,8 @@
     logic        clk_base;
     logic        clk_residual;
     logic        clk_state;
+    logic        clk_shift;
+    logic [3:0]  shift;
     logic [23:0] scaled_r4;
     logic        sample_sign;
     logic        stored_sign;
@@ -106,11 +109,25 @@
         residual_r6 <= residual_next;
     end
 
+    // Copy k beside the update adder
+    // The copy is clocked only when it differs from k, and in every cycle of
+    // the core reset, so that it leaves the reset known.
+    itt_clock_gate u_gate_shift (
+        .clk(clk),
+        .enable((shift != k) || !rst_n),
+        .scan_en(scan_en),
+        .gclk(clk_shift)
+    );
+
+    always_ff @(posedge clk_shift) begin
+        shift <= k;
+    end
+
     // Update the background
     itt_lane_update u_update (
         .base(base_r5),
         .difference(difference_r5),
-        .k(k),
+        .k(shift),
         .updated(updated)
     );
 
diff -ruN a/rtl/itt_slice.sv b/rtl/itt_slice.sv
--- a/rtl/itt_slice.sv
+++ b/rtl/itt_slice.sv
@@ -117,6 +117,7 @@
             .SIGNED_STATE(q != 0)
         ) u_lane (
             .clk(clk),
+            .rst_n(rst_n),
             .scan_en(scan_en),
             .sample_r4(sample_r4[q]),
             .stored_r4(stored_r4[24*q +: 24]),
