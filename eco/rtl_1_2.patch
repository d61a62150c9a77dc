diff -ru a/rtl/alarm_log.v b/rtl/alarm_log.v
--- a/rtl/alarm_log.v
+++ b/rtl/alarm_log.v
@@ -15,6 +15,8 @@
     output wire        record_space,
     input  wire        pins_update,
     input  wire [3:0]  pins,
+    input  wire        alarm_latch,
+    input  wire [3:0]  alarm_clear,
 
     // Register access
     input  wire        log_read_request,
@@ -189,11 +191,19 @@
     // Alarm pins
     // ------------------------------------------------------------------------
 
+    // A clear waits for the next update, so the pins change once an epoch
+    reg  [3:0] clear_pending;
+    wire       pins_take = pins_update && source_clocked;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            alarm <= 4'd0;
-        end else if (pins_update && source_clocked) begin
-            alarm <= pins;
+            alarm         <= 4'd0;
+            clear_pending <= 4'd0;
+        end else if (pins_take) begin
+            alarm         <= alarm_latch ? (pins | (alarm & ~clear_pending)) : pins;
+            clear_pending <= alarm_clear;
+        end else begin
+            clear_pending <= clear_pending | alarm_clear;
         end
     end
 
diff -ru a/rtl/chip_regs.v b/rtl/chip_regs.v
--- a/rtl/chip_regs.v
+++ b/rtl/chip_regs.v
@@ -28,6 +28,8 @@
 
     // Settings
     output reg          eval_enable,
+    output reg          alarm_latch,
+    output wire [3:0]   alarm_clear,
     output reg  [23:0]  epoch_period,
     output reg  [4:0]   cmc_depth,
     output reg  [15:0]  cmc_threshold,
@@ -139,11 +141,11 @@
         chip_hit      = 1'b0;
         chip_writable = 1'b0;
         case (reg_addr)
-            ADDR_CHIP_ID, ADDR_EPOCH_COUNT, ADDR_LOG_COUNT, ADDR_LOG_DATA, ADDR_ALARM: begin
+            ADDR_CHIP_ID, ADDR_EPOCH_COUNT, ADDR_LOG_COUNT, ADDR_LOG_DATA: begin
                 chip_hit = 1'b1;
             end
             ADDR_CONTROL, ADDR_EPOCH_PERIOD, ADDR_SOFT_RESET, ADDR_STATUS, ADDR_CMC_DEPTH,
-            ADDR_CMC_THRESHOLD, ADDR_SD_THRESHOLD, ADDR_XB_THRESHOLD: begin
+            ADDR_CMC_THRESHOLD, ADDR_SD_THRESHOLD, ADDR_XB_THRESHOLD, ADDR_ALARM: begin
                 chip_hit      = 1'b1;
                 chip_writable = 1'b1;
             end
@@ -179,7 +181,7 @@
         chip_read_value = 32'd0;
         case (reg_addr)
             ADDR_CHIP_ID:       chip_read_value = CHIP_ID;
-            ADDR_CONTROL:       chip_read_value = {31'd0, eval_enable};
+            ADDR_CONTROL:       chip_read_value = {30'd0, alarm_latch, eval_enable};
             ADDR_EPOCH_PERIOD:  chip_read_value = {8'd0, epoch_period};
             ADDR_SOFT_RESET:    chip_read_value = {28'd0, band_soft_reset};
             ADDR_STATUS:        chip_read_value = {21'd0, overflow_flag, late_read, access_error, 4'd0, band_held_q};
@@ -218,6 +220,9 @@
     wire chip_write = (state == STATE_DECODE) && target_chip && !access_read && chip_hit && chip_writable;
     wire status_clear = chip_write && (reg_addr == ADDR_STATUS);
 
+    // Pin clears are taken only while the pins are latched
+    assign alarm_clear = (chip_write && (reg_addr == ADDR_ALARM) && alarm_latch) ? access_wdata[3:0] : 4'd0;
+
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             state            <= STATE_IDLE;
@@ -330,6 +335,7 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             eval_enable     <= 1'b0;
+            alarm_latch     <= 1'b0;
             epoch_period    <= 24'd132990;
             band_soft_reset <= 4'd0;
             cmc_depth       <= 5'd10;
@@ -355,7 +361,10 @@
 
             if (chip_write) begin
                 case (reg_addr)
-                    ADDR_CONTROL:       eval_enable     <= access_wdata[0];
+                    ADDR_CONTROL: begin
+                        eval_enable <= access_wdata[0];
+                        alarm_latch <= access_wdata[1];
+                    end
                     ADDR_EPOCH_PERIOD:  epoch_period    <= period_value;
                     ADDR_SOFT_RESET:    band_soft_reset <= access_wdata[3:0];
                     ADDR_CMC_DEPTH:     cmc_depth       <= depth_value;
diff -ru a/rtl/cmc_chip.v b/rtl/cmc_chip.v
--- a/rtl/cmc_chip.v
+++ b/rtl/cmc_chip.v
@@ -164,6 +164,8 @@
     wire [3:0]   band_soft_reset;
 
     wire         eval_enable;
+    wire         alarm_latch;
+    wire [3:0]   alarm_clear;
     wire [23:0]  epoch_period;
     wire [4:0]   cmc_depth;
     wire [15:0]  cmc_threshold;
@@ -203,6 +205,8 @@
         .band_held_q      (band_held_q),
         .band_soft_reset  (band_soft_reset),
         .eval_enable      (eval_enable),
+        .alarm_latch      (alarm_latch),
+        .alarm_clear      (alarm_clear),
         .epoch_period     (epoch_period),
         .cmc_depth        (cmc_depth),
         .cmc_threshold    (cmc_threshold),
@@ -555,6 +559,8 @@
         .record_space      (record_space),
         .pins_update       (pins_update),
         .pins              (pins),
+        .alarm_latch       (alarm_latch),
+        .alarm_clear       (alarm_clear),
         .log_read_request  (log_read_request),
         .log_read_ack      (log_read_ack),
         .log_read_present  (log_read_present),
