diff -ru a/model/itt_model.py b/model/itt_model.py
--- a/model/itt_model.py
+++ b/model/itt_model.py
@@ -29,7 +29,7 @@
 def lane_step(x, state, k):
     d = x * 64 - state
     residual = saturate((d + 32) >> 6, -32768, 32767)
-    return residual, state + (d >> k)
+    return residual, state + ((d + (1 << (k - 1))) >> k)
 
 
 def quotient(difference, total):
diff -ru a/rtl/itt_lane_update.sv b/rtl/itt_lane_update.sv
--- a/rtl/itt_lane_update.sv
+++ b/rtl/itt_lane_update.sv
@@ -11,13 +11,19 @@
     logic [20:0] coarse;
     logic [2:0]  fine_shift;
     logic [20:0] step;
+    logic [7:0]  round_window;
+    logic        round_bit;
 
     // Shift by four first, since k never goes below 4
     assign coarse = difference[24:4];
     assign fine_shift = 3'(k - 4'd4);
     assign step = $signed(coarse) >>> fine_shift;
 
-    // Add the truncated step
-    assign updated = base + {{3{step[20]}}, step};
+    // Round to nearest with the highest bit shifted out
+    assign round_window = difference[10:3];
+    assign round_bit = round_window[fine_shift];
+
+    // Add the rounded step
+    assign updated = base + {{3{step[20]}}, step} + 24'(round_bit);
 
 endmodule
diff -ru a/tb/itt_tb.sv b/tb/itt_tb.sv
--- a/tb/itt_tb.sv
+++ b/tb/itt_tb.sv
@@ -345,7 +345,7 @@
         for (int l = 0; l < LANES; l++) begin
           d = values[l] * 64 - sb_state[slot][l];
           results[l] = saturate16((d + 32) >>> 6);
-          updated[l] = sb_state[slot][l] + (d >>> sb_k);
+          updated[l] = sb_state[slot][l] + ((d + (64'sd1 <<< (sb_k - 1))) >>> sb_k);
           residual[16 * l +: 16] = 16'(results[l]);
         end
         if (!frozen)
@@ -1133,10 +1133,10 @@
     logic [1:0] response;
     transfer_t result;
 
-    $readmemh("tests/cases/datapath_cases.hex", case_table);
-    $readmemh("tests/cases/datapath_stimulus.hex", case_stimulus);
-    $readmemh("tests/cases/datapath_expected.hex", case_expected);
-    $readmemh("tests/cases/datapath_background.hex", case_background);
+    $readmemh("build/eco1/src/tests/cases/datapath_cases.hex", case_table);
+    $readmemh("build/eco1/src/tests/cases/datapath_stimulus.hex", case_stimulus);
+    $readmemh("build/eco1/src/tests/cases/datapath_expected.hex", case_expected);
+    $readmemh("build/eco1/src/tests/cases/datapath_background.hex", case_background);
     cases = int'(case_table[0]);
     check(cases > 0 && cases < 15, "the case table was read");
     word_base = 0;
