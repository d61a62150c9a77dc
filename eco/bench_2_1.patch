diff -ruN a/model/chip_model.sv b/model/chip_model.sv
--- a/model/chip_model.sv
+++ b/model/chip_model.sv
@@ -9,7 +9,7 @@
     localparam int LOG_DEPTH = 256;
 
     // CHIP_ID, whose bits [7:0] are the metal revision of the release
-    localparam bit [31:0] CHIP_ID_VALUE = 32'h434D_4313;
+    localparam bit [31:0] CHIP_ID_VALUE = 32'h434D_4321;
 
     // Record types
     localparam int TYPE_PHASE      = 0;
