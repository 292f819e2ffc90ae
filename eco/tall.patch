diff -ruN a/model/itt_model.py b/model/itt_model.py
--- a/model/itt_model.py	2026-12-27 15:14:45.258126137 +0000
+++ b/model/itt_model.py	2026-12-27 15:14:49.722593981 +0000
@@ -7,7 +7,7 @@
 ADDRESS_MASK = 0xFFFC
 REPEAT_WINDOW = 6
 INVALID_SAMPLE = 0x8000
-ID_VALUE = 0x49545401
+ID_VALUE = 0x49545456
 
 # Buffer and map of the long-record derivative
 LONG_ENTRIES = 8192
diff -ruN a/rtl/itt_regs.sv b/rtl/itt_regs.sv
--- a/rtl/itt_regs.sv	2026-12-27 15:14:45.254955115 +0000
+++ b/rtl/itt_regs.sv	2026-12-27 15:14:49.719135882 +0000
@@ -56,7 +56,7 @@
   input  logic [31:0]  trj_rd_data
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4954_5401;
+  localparam logic [31:0] ID_VALUE = 32'h4954_5456;
 
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
diff -ruN a/tb/itt_tb.sv b/tb/itt_tb.sv
--- a/tb/itt_tb.sv	2026-12-27 15:14:45.256543335 +0000
+++ b/tb/itt_tb.sv	2026-12-27 15:14:49.719420352 +0000
@@ -16,7 +16,7 @@
   localparam int READ_BEFORE_RVALID = 3;
   localparam int READ_SWEEP_EDGES = 3;
   localparam int HELD_EDGES = 64;
-  localparam logic [31:0] ID_VALUE = 32'h4954_5401;
+  localparam logic [31:0] ID_VALUE = 32'h4954_5456;
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
