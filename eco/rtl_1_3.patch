diff -ru a/rtl/alarm_log.v b/rtl/alarm_log.v
--- a/rtl/alarm_log.v
+++ b/rtl/alarm_log.v
@@ -17,6 +17,7 @@
     input  wire [3:0]  pins,
     input  wire        alarm_latch,
     input  wire [3:0]  alarm_clear,
+    input  wire [3:0]  alarm_mask,
 
     // Register access
     input  wire        log_read_request,
@@ -34,7 +35,8 @@
     output reg  [31:0] ram_wdata,
     input  wire [31:0] ram_rdata,
 
-    output reg  [3:0]  alarm
+    output reg  [3:0]  alarm,
+    output reg  [3:0]  alarm_pin
 );
 
     integer i;
@@ -193,20 +195,30 @@
 
     // A clear waits for the next update, so the pins change once an epoch
     reg  [3:0] clear_pending;
-    wire       pins_take = pins_update && source_clocked;
+    wire       pins_take  = pins_update && source_clocked;
+    wire [3:0] alarm_next = alarm_latch ? (pins | (alarm & ~clear_pending)) : pins;
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             alarm         <= 4'd0;
             clear_pending <= 4'd0;
         end else if (pins_take) begin
-            alarm         <= alarm_latch ? (pins | (alarm & ~clear_pending)) : pins;
+            alarm         <= alarm_next;
             clear_pending <= alarm_clear;
         end else begin
             clear_pending <= clear_pending | alarm_clear;
         end
     end
 
+    // The mask acts on the pins alone, so the held state stays readable
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            alarm_pin <= 4'd0;
+        end else if (pins_take) begin
+            alarm_pin <= alarm_next & ~alarm_mask;
+        end
+    end
+
 `ifndef SYNTHESIS
     assert property (@(posedge clk) disable iff (!rst_n) queue_count + queue_pushes <= 3'd4)
         else $error("alarm_log: record queue overrun");
diff -ru a/rtl/chip_regs.v b/rtl/chip_regs.v
--- a/rtl/chip_regs.v
+++ b/rtl/chip_regs.v
@@ -30,6 +30,7 @@
     output reg          eval_enable,
     output reg          alarm_latch,
     output wire [3:0]   alarm_clear,
+    output reg  [3:0]   alarm_mask,
     output reg  [23:0]  epoch_period,
     output reg  [4:0]   cmc_depth,
     output reg  [15:0]  cmc_threshold,
@@ -41,7 +42,7 @@
     // Status sources
     input  wire [7:0]   epoch_count,
     input  wire [8:0]   log_count,
-    input  wire [3:0]   alarm_pins,
+    input  wire [3:0]   alarm_state,
     input  wire         log_overflow,
 
     // Alarm log reads
@@ -69,8 +70,9 @@
     localparam [5:0] ADDR_LOG_COUNT     = 6'h0A;
     localparam [5:0] ADDR_LOG_DATA      = 6'h0B;
     localparam [5:0] ADDR_ALARM         = 6'h0C;
+    localparam [5:0] ADDR_ALARM_MASK    = 6'h0D;
 
-    localparam [31:0] CHIP_ID = 32'h434D4301;
+    localparam [31:0] CHIP_ID = 32'h434D4313;
 
     localparam [1:0] STATE_IDLE      = 2'd0;
     localparam [1:0] STATE_DECODE    = 2'd1;
@@ -145,7 +147,7 @@
                 chip_hit = 1'b1;
             end
             ADDR_CONTROL, ADDR_EPOCH_PERIOD, ADDR_SOFT_RESET, ADDR_STATUS, ADDR_CMC_DEPTH,
-            ADDR_CMC_THRESHOLD, ADDR_SD_THRESHOLD, ADDR_XB_THRESHOLD, ADDR_ALARM: begin
+            ADDR_CMC_THRESHOLD, ADDR_SD_THRESHOLD, ADDR_XB_THRESHOLD, ADDR_ALARM, ADDR_ALARM_MASK: begin
                 chip_hit      = 1'b1;
                 chip_writable = 1'b1;
             end
@@ -191,7 +193,8 @@
             ADDR_SD_THRESHOLD:  chip_read_value = {16'd0, sd_threshold};
             ADDR_XB_THRESHOLD:  chip_read_value = {16'd0, xb_threshold};
             ADDR_LOG_COUNT:     chip_read_value = {23'd0, log_count};
-            ADDR_ALARM:         chip_read_value = {28'd0, alarm_pins};
+            ADDR_ALARM:         chip_read_value = {28'd0, alarm_state};
+            ADDR_ALARM_MASK:    chip_read_value = {28'd0, alarm_mask};
             default: begin
                 if (scale_hit) begin
                     chip_read_value = {16'd0, band_scale_reg[reg_addr[1:0]]};
@@ -336,6 +339,7 @@
         if (!rst_n) begin
             eval_enable     <= 1'b0;
             alarm_latch     <= 1'b0;
+            alarm_mask      <= 4'd0;
             epoch_period    <= 24'd132990;
             band_soft_reset <= 4'd0;
             cmc_depth       <= 5'd10;
@@ -367,6 +371,7 @@
                     end
                     ADDR_EPOCH_PERIOD:  epoch_period    <= period_value;
                     ADDR_SOFT_RESET:    band_soft_reset <= access_wdata[3:0];
+                    ADDR_ALARM_MASK:    alarm_mask      <= access_wdata[3:0];
                     ADDR_CMC_DEPTH:     cmc_depth       <= depth_value;
                     ADDR_CMC_THRESHOLD: cmc_threshold   <= access_wdata[15:0];
                     ADDR_SD_THRESHOLD:  sd_threshold    <= access_wdata[15:0];
diff -ru a/rtl/cmc_chip.v b/rtl/cmc_chip.v
--- a/rtl/cmc_chip.v
+++ b/rtl/cmc_chip.v
@@ -166,6 +166,8 @@
     wire         eval_enable;
     wire         alarm_latch;
     wire [3:0]   alarm_clear;
+    wire [3:0]   alarm_mask;
+    wire [3:0]   alarm_state;
     wire [23:0]  epoch_period;
     wire [4:0]   cmc_depth;
     wire [15:0]  cmc_threshold;
@@ -207,6 +209,7 @@
         .eval_enable      (eval_enable),
         .alarm_latch      (alarm_latch),
         .alarm_clear      (alarm_clear),
+        .alarm_mask       (alarm_mask),
         .epoch_period     (epoch_period),
         .cmc_depth        (cmc_depth),
         .cmc_threshold    (cmc_threshold),
@@ -216,7 +219,7 @@
         .slot_config      (slot_config),
         .epoch_count      (epoch_number),
         .log_count        (log_count),
-        .alarm_pins       (pad_alarm),
+        .alarm_state      (alarm_state),
         .log_overflow     (log_overflow),
         .log_read_request (log_read_request),
         .log_read_ack     (log_read_ack),
@@ -561,6 +564,7 @@
         .pins              (pins),
         .alarm_latch       (alarm_latch),
         .alarm_clear       (alarm_clear),
+        .alarm_mask        (alarm_mask),
         .log_read_request  (log_read_request),
         .log_read_ack      (log_read_ack),
         .log_read_present  (log_read_present),
@@ -573,7 +577,8 @@
         .ram_addr          (log_ram_addr),
         .ram_wdata         (log_ram_wdata),
         .ram_rdata         (log_ram_rdata),
-        .alarm             (pad_alarm)
+        .alarm             (alarm_state),
+        .alarm_pin         (pad_alarm)
     );
 
     cmc_log_ram u_alarm_log_ram (
