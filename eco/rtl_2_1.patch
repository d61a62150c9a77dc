--- a/rtl/chip_regs.v
+++ b/rtl/chip_regs.v
@@ -72,7 +72,7 @@
     localparam [5:0] ADDR_ALARM         = 6'h0C;
     localparam [5:0] ADDR_ALARM_MASK    = 6'h0D;
 
-    localparam [31:0] CHIP_ID = 32'h434D4313;
+    localparam [31:0] CHIP_ID = 32'h434D4321;
 
     localparam [1:0] STATE_IDLE      = 2'd0;
     localparam [1:0] STATE_DECODE    = 2'd1;
