diff -ruN a/model/chip_model.sv b/model/chip_model.sv
--- a/model/chip_model.sv
+++ b/model/chip_model.sv
@@ -8,6 +8,9 @@
     localparam int SLOTS = 10;
     localparam int LOG_DEPTH = 256;
 
+    // CHIP_ID, whose bits [7:0] are the metal revision of the release
+    localparam bit [31:0] CHIP_ID_VALUE = 32'h434D_4313;
+
     // Record types
     localparam int TYPE_PHASE      = 0;
     localparam int TYPE_CROSSBAND  = 1;
@@ -65,6 +68,13 @@
         endcase
     endfunction
 
+    // Chip addresses 0x00 to 0x3F that are served. Any other sets
+    // STATUS.access_error and reads 0. ALARM_MASK takes 0x0D.
+    function automatic bit chip_address_listed(int address);
+        return (address >= 'h00 && address <= 'h0D) || (address >= 'h10 && address <= 'h13)
+            || (address >= 'h20 && address <= 'h29);
+    endfunction
+
     // ========================================================================
     // Spine evaluation
     // ========================================================================
@@ -442,7 +452,12 @@
         int modelled_epoch;
         int result_lag;
         int records_expected;
+
+        // Alarm state (ALARM) and pins after each epoch's update, or as
+        // held when the epoch was not evaluated
+        bit [3:0] alarm_state;
         bit [3:0] pins_now;
+        bit [3:0] expected_state [int];
         bit [3:0] expected_pins [int];
 
         // Latched pins. CONTROL[1] as last written, and each write or clear
@@ -455,6 +470,15 @@
         bit [3:0] clear_mask [$];
         bit [3:0] own_pins [int];
 
+        // Alarm-pin mask. ALARM_MASK as last written, each write with the
+        // first update that sees it, and the mask that the last update
+        // took into the pins.
+        bit [3:0] mask_register;
+        int       mask_from [$];
+        bit [3:0] mask_value [$];
+        bit [3:0] pin_mask;
+        bit [3:0] expected_mask [int];
+
         function new(int channels);
             spine = new(channels);
             log   = new();
@@ -475,7 +499,9 @@
             control_set.delete();
             modelled_epoch   = -1;
             records_expected = 0;
+            alarm_state      = 0;
             pins_now         = 0;
+            expected_state.delete();
             expected_pins.delete();
             latch_register   = 0;
             latch_from.delete();
@@ -483,6 +509,11 @@
             clear_from.delete();
             clear_mask.delete();
             own_pins.delete();
+            mask_register    = 0;
+            mask_from.delete();
+            mask_value.delete();
+            pin_mask         = 0;
+            expected_mask.delete();
         endfunction
 
         // A write in the window of an epoch takes effect at the next strobe.
@@ -545,6 +576,29 @@
             return {30'd0, latch_register, evaluation_on};
         endfunction
 
+        // ALARM_MASK written, first seen by the update of update_epoch
+        function void mask_write(bit [3:0] value, int update_epoch);
+            mask_register = value;
+            mask_from.push_back(update_epoch);
+            mask_value.push_back(value);
+        endfunction
+
+        function bit [3:0] mask_in_effect(int epoch);
+            bit [3:0] value = 0;
+            foreach (mask_from[i])
+                if (mask_from[i] <= epoch)
+                    value = mask_value[i];
+            return value;
+        endfunction
+
+        function bit [31:0] mask_value_now();
+            return {28'd0, mask_register};
+        endfunction
+
+        function bit [31:0] alarm_value_now();
+            return {28'd0, alarm_state};
+        endfunction
+
         function bit evaluating();
             return ever_set;
         endfunction
@@ -581,7 +635,9 @@
                 return;
             modelled_epoch = epoch;
             if (!evaluated(epoch)) begin
-                expected_pins[epoch] = pins_now;
+                expected_state[epoch] = alarm_state;
+                expected_mask[epoch]  = pin_mask;
+                expected_pins[epoch]  = pins_now;
                 return;
             end
             for (int b = 0; b < BANDS; b++)
@@ -591,10 +647,14 @@
             own_pins[epoch] = spine.pins;
             clears = take_clears(epoch);
             if (latch_in_effect(epoch))
-                pins_now = spine.pins | (pins_now & ~clears);
+                alarm_state = spine.pins | (alarm_state & ~clears);
             else
-                pins_now = spine.pins;
-            expected_pins[epoch] = pins_now;
+                alarm_state = spine.pins;
+            pin_mask = mask_in_effect(epoch);
+            pins_now = alarm_state & ~pin_mask;
+            expected_state[epoch] = alarm_state;
+            expected_mask[epoch]  = pin_mask;
+            expected_pins[epoch]  = pins_now;
             foreach (spine.records[i]) begin
                 log.push(spine.records[i]);
                 records_expected++;
diff -ruN a/tb/cmc_chip_harness.sv b/tb/cmc_chip_harness.sv
--- a/tb/cmc_chip_harness.sv
+++ b/tb/cmc_chip_harness.sv
@@ -16,6 +16,7 @@
 localparam int REG_LOG_COUNT     = 'h0A;
 localparam int REG_LOG_DATA      = 'h0B;
 localparam int REG_ALARM         = 'h0C;
+localparam int REG_ALARM_MASK    = 'h0D;
 localparam int REG_BAND_SCALE    = 'h10;
 localparam int REG_SLOT_CONFIG   = 'h20;
 
@@ -311,17 +312,24 @@
 bit        request_busy = 0;
 bit [31:0] request_word;
 
-// CONTROL as the bench last wrote it, from every complete write frame of
-// any run, and whether alarm_latch was 1 at any time since the last pin
-// check. A frame that rst_n cut is not counted.
+// CONTROL and ALARM_MASK as the bench last wrote them, from every complete
+// write frame of any run, whether alarm_latch was 1 at any time since the
+// last pin check, and the mask bits and evaluation enable that stayed 1
+// all the time since. A frame that rst_n cut is not counted.
 bit [31:0] control_written = 0;
 bit        latch_since_check = 0;
+bit [3:0]  mask_written = 0;
+bit [3:0]  mask_since_check = 0;
+bit        evaluation_since_check = 0;
 bit        frame_cut = 0;
 
 always @(negedge rst_n) begin
-    control_written   = 0;
-    latch_since_check = 0;
-    frame_cut         = 1;
+    control_written        = 0;
+    latch_since_check      = 0;
+    mask_written           = 0;
+    mask_since_check       = 0;
+    evaluation_since_check = 0;
+    frame_cut              = 1;
 end
 
 initial begin
@@ -350,6 +358,12 @@
             control_written = request_bits[39:8];
             if (control_written[1])
                 latch_since_check = 1;
+            if (!control_written[0])
+                evaluation_since_check = 0;
+        end
+        if (request_edges >= 48 && !request_bits[55] && request_bits[54:40] == 15'(REG_ALARM_MASK) && !frame_cut) begin
+            mask_written     = request_bits[11:8];
+            mask_since_check = mask_since_check & mask_written;
         end
         clear_core_edge();
         spi_cs_n = 1'b1;
@@ -402,3 +416,8 @@
     request_cycle = target;
     spi_request(START_AT, 48, {1'b0, 15'(address), data, 8'h00}, unused);
 endtask
+
+task automatic spi_read_at(input longint target, input int address, output bit [31:0] data);
+    request_cycle = target;
+    spi_request(START_AT, 56, {1'b1, 15'(address), 40'h0}, data);
+endtask
diff -ruN a/tb/cmc_chip_runs.sv b/tb/cmc_chip_runs.sv
--- a/tb/cmc_chip_runs.sv
+++ b/tb/cmc_chip_runs.sv
@@ -225,7 +225,7 @@
     bit [31:0] data;
     bit [31:0] first_record;
     bit [31:0] count;
-    int        unlisted [7] = '{'h0D, 'h0F, 'h14, 'h2A, 'h2B, 'h2C, 'h3F};
+    int        unlisted [8] = '{'h0E, 'h0F, 'h14, 'h2A, 'h2B, 'h2C, 'h2D, 'h3F};
 
     watchdog_cycles = 200000;
 
@@ -235,9 +235,10 @@
     expect_read("SD_THRESHOLD after the first frame", REG_SD_THRESHOLD, 32'h1234);
     first_frame_after_reset();
     spi_read_now(REG_CHIP_ID, data);
-    expect_equal("CHIP_ID in the first frame", data, 32'h434D_4301);
+    expect_equal("CHIP_ID in the first frame", data, CHIP_ID_VALUE);
     read_channels();
     expect_read("ALARM", REG_ALARM, 0);
+    expect_read("ALARM_MASK", REG_ALARM_MASK, 0);
 
     // Reset values, read while short epochs with no channel raise type 3
     // records for the one-access check below
@@ -248,6 +249,7 @@
     // Bit 1 is alarm_latch, which is set back to 0 for the rest of the run
     spi_write(REG_CONTROL, 32'hFFFF_FFFF);
     expect_read("CONTROL reserved bits", REG_CONTROL, 3);
+    expect_read("ALARM_MASK after all ones to CONTROL", REG_ALARM_MASK, 0);
     spi_write(REG_CONTROL, 1);
     expect_read("SOFT_RESET",    REG_SOFT_RESET,    0);
     expect_read("STATUS",        REG_STATUS,        0);
@@ -288,6 +290,10 @@
         expect_read($sformatf("BAND_SCALE[%0d] beside the others", b), REG_BAND_SCALE + b, 32'h1111 * (b + 1));
     spi_write(REG_SLOT_CONFIG + 9, 32'hFFFF_FFFF);
     expect_read("SLOT_CONFIG[9]", REG_SLOT_CONFIG + 9, 32'h3FF);
+    spi_write(REG_ALARM_MASK, 32'hFFFF_FFFF);
+    expect_read("ALARM_MASK width", REG_ALARM_MASK, 32'hF);
+    spi_write(REG_ALARM_MASK, 32'hA5A5_A5A0);
+    expect_read("ALARM_MASK reserved bits", REG_ALARM_MASK, 0);
     spi_write(band_address(2, IF_WORD), 32'h89AB_CDEF);
     expect_read("band 2 IF_WORD", band_address(2, IF_WORD), 32'h89AB_CDEF);
     spi_write(channel_address(3, channels - 1, G2_OUTPUT), 32'hFFFF_FFFF);
@@ -316,13 +322,24 @@
     check_status("STATUS after band address 0x200", 1 << STATUS_ACCESS_ERROR);
     clear_status();
 
-    // Unlisted chip addresses, among them the three that differ from
-    // CHIP_ID's neighbours LOG_COUNT, LOG_DATA and ALARM in bit 5 alone
+    // Unlisted chip addresses, among them the four that differ from
+    // LOG_COUNT, LOG_DATA, ALARM and ALARM_MASK in bit 5 alone
     foreach (unlisted[i]) begin
+        if (chip_address_listed(unlisted[i]))
+            fail($sformatf("the model lists chip address %02h", unlisted[i]));
         expect_read($sformatf("unlisted chip address %02h", unlisted[i]), unlisted[i], 0);
         check_status($sformatf("STATUS after unlisted address %02h", unlisted[i]), 1 << STATUS_ACCESS_ERROR);
         clear_status();
     end
+
+    // ALARM_MASK at 0x0D, refused before release 1.3, sets no access_error
+    if (!chip_address_listed(REG_ALARM_MASK))
+        fail("the model refuses ALARM_MASK");
+    spi_write(REG_ALARM_MASK, 32'h0000_0009);
+    check_status("STATUS after a write to ALARM_MASK", 0);
+    expect_read("ALARM_MASK", REG_ALARM_MASK, 32'h9);
+    check_status("STATUS after a read of ALARM_MASK", 0);
+    spi_write(REG_ALARM_MASK, 0);
     spi_write('h2C, 32'h0000_0077);
     check_status("STATUS after a write to an unlisted address", 1 << STATUS_ACCESS_ERROR);
     clear_status();
@@ -330,7 +347,7 @@
     // A write to a read-only chip register is dropped without an error
     spi_write(REG_CHIP_ID, 32'h1234_5678);
     check_status("STATUS after a write to CHIP_ID", 0);
-    expect_read("CHIP_ID after a write to it", REG_CHIP_ID, 32'h434D_4301);
+    expect_read("CHIP_ID after a write to it", REG_CHIP_ID, CHIP_ID_VALUE);
 
     // A frame cut short makes no access, and the next one is served
     spi_write(REG_SD_THRESHOLD, 32'h0000_2222);
@@ -346,7 +363,7 @@
     align_frame();
     spi_frame(15, {1'b1, 15'(REG_LOG_DATA), 40'h0}, data);
     spi_read_now(REG_CHIP_ID, data);
-    expect_equal("CHIP_ID after a read cut before its 16th edge", data, 32'h434D_4301);
+    expect_equal("CHIP_ID after a read cut before its 16th edge", data, CHIP_ID_VALUE);
 
     // Extra edges are ignored and MISO stays 0 through them
     align_frame();
@@ -354,7 +371,7 @@
     expect_read("SD_THRESHOLD after extra edges", REG_SD_THRESHOLD, 32'h4444);
     align_frame();
     spi_frame(60, {1'b1, 15'(REG_CHIP_ID), 40'h0}, data);
-    expect_equal("CHIP_ID with extra edges", frame_bits[35:4], 32'h434D_4301);
+    expect_equal("CHIP_ID with extra edges", frame_bits[35:4], CHIP_ID_VALUE);
     expect_equal("MISO on extra edges", frame_bits[3:0], 0);
 
     // A read whose data is late returns all ones. The 16th rising edge to
@@ -855,6 +872,7 @@
 
 task automatic check_chip_reset_values();
     expect_read("CONTROL after reset",       REG_CONTROL,       0);
+    expect_read("ALARM_MASK after reset",    REG_ALARM_MASK,    0);
     expect_read("EPOCH_PERIOD after reset",  REG_EPOCH_PERIOD,  132990);
     expect_read("SD_THRESHOLD after reset",  REG_SD_THRESHOLD,  16'hFFFF);
     expect_read("LOG_COUNT after reset",     REG_LOG_COUNT,     0);
@@ -872,6 +890,7 @@
     write_chip(REG_CMC_DEPTH, 1);
     write_chip(REG_CMC_THRESHOLD, 0);
     write_chip(REG_CONTROL, 1);
+    write_chip(REG_ALARM_MASK, 4'b1010);
     spi_write(band_address(0, CHANNEL_ENABLE), 2'b11);
     spi_write(band_address(2, CHANNEL_ENABLE), 2'b11);
 endtask
@@ -899,7 +918,7 @@
     #1000;
     judge_outputs = 1;
     spi_read_now(REG_CHIP_ID, data);
-    expect_equal("CHIP_ID in the first frame after a 100 ns reset", data, 32'h434D_4301);
+    expect_equal("CHIP_ID in the first frame after a 100 ns reset", data, CHIP_ID_VALUE);
     check_chip_reset_values();
 endtask
 
@@ -932,6 +951,7 @@
     expect_read("band 2 after its soft reset", band_address(2, BAND_INFO), band_info_value());
     expect_read("band 2 CHANNEL_ENABLE after its soft reset", band_address(2, CHANNEL_ENABLE), 0);
     expect_read("band 0 CHANNEL_ENABLE beside it", band_address(0, CHANNEL_ENABLE), 2'b11);
+    expect_read("ALARM_MASK after a soft reset", REG_ALARM_MASK, 4'b1010);
     clear_status();
 
     // Clock stop alone, just past the 64-cycle detector
@@ -945,6 +965,7 @@
     end while (data != band_info_value() && tries < 4);
     expect_equal("band 0 after its clock returned", data, band_info_value());
     expect_read("band 0 CHANNEL_ENABLE after its clock stopped", band_address(0, CHANNEL_ENABLE), 0);
+    expect_read("ALARM_MASK after a clock-activity hold", REG_ALARM_MASK, 4'b1010);
     clear_status();
 
     // spi_cs_n alone: frames cut before their 16th edge, each followed by a
@@ -953,7 +974,7 @@
         align_frame();
         spi_frame(cut_edges[i], {1'b1, 15'(REG_LOG_DATA), 40'h0}, data);
         spi_read_now(REG_CHIP_ID, data);
-        expect_equal("CHIP_ID after a cut frame", data, 32'h434D_4301);
+        expect_equal("CHIP_ID after a cut frame", data, CHIP_ID_VALUE);
     end
 
     // All together at minimum length: rst_n in a frame while band 3 has
@@ -980,6 +1001,11 @@
         fail($sformatf("LOG_COUNT %0d after two short epochs with no channel", data));
     spi_read(REG_LOG_DATA, record);
     expect_equal("record fields after the resets", record[23:15], {4'd15, 2'd3, 3'd0});
+
+    // The second record comes from the log SRAM, written where the log
+    // pointers stood after rst_n
+    spi_read(REG_LOG_DATA, data);
+    expect_equal("second record after the resets", data[31:15], {(record[31:24] + 8'd1) % 8'd250, 4'd15, 2'd3, 3'd0});
     expect_read("ALARM after the resets", REG_ALARM, 4'b1000);
 
     scan_mode_frame();
@@ -1083,7 +1109,7 @@
     if (data == 32'hFFFF_FFFF) begin
         check_status("STATUS after a late read in scan mode", 1 << STATUS_LATE_READ);
     end else begin
-        expect_equal("CHIP_ID read in scan mode", data, 32'h434D_4301);
+        expect_equal("CHIP_ID read in scan mode", data, CHIP_ID_VALUE);
         check_status("STATUS after a read in scan mode", 0);
     end
     clear_status();
@@ -1340,13 +1366,15 @@
     write_chip(REG_ALARM, {28'd0, mask});
 endtask
 
-// ALARM shows the pins as they are, pending clears or not
+// ALARM shows the alarm state as it is, pending clears or not, and the
+// pins show it through the mask of the last update
 task automatic check_alarm_read(string what);
     bit [31:0] data;
     spi_read(REG_ALARM, data);
-    expect_equal($sformatf("ALARM %s", what), data, {28'd0, reference.pins_now});
-    if (data[3:0] !== alarm)
-        fail($sformatf("ALARM %s read %b with the pins at %b", what, data[3:0], alarm));
+    expect_equal($sformatf("ALARM %s", what), data, reference.alarm_value_now());
+    if ((data[3:0] & ~reference.pin_mask) !== alarm)
+        fail($sformatf("ALARM %s read %b under mask %b with the pins at %b", what, data[3:0], reference.pin_mask,
+                       alarm));
 endtask
 
 task automatic check_control_read(string what);
@@ -1532,10 +1560,8 @@
         fail($sformatf("alarm pins %b after rst_n", alarm));
 endtask
 
-task automatic run_alarm_latch();
-    int missed [3];
-
-    watchdog_cycles = 400000;
+// Set-up of the pin runs, up to a measured update cycle
+task automatic start_pin_run();
     start_chip(EPOCH_EXACT);
     configure_band(0, '{0, 0, 1});
     configure_band(1, '{0, 0, 0});
@@ -1554,6 +1580,13 @@
     set_enable(1, 3'b111);
     idle_epochs(4);
     measure_update();
+endtask
+
+task automatic run_alarm_latch();
+    int missed [3];
+
+    watchdog_cycles = 400000;
+    start_pin_run();
 
     // A clear with alarm_latch 0 is dropped. alarm_latch set between
     // updates then holds the pin that the last update set.
@@ -1670,3 +1703,625 @@
     reset_held_alarm(32'hF, REG_ALARM, 0);
     reset_held_alarm(32'h2, REG_CONTROL, 2);
 endtask
+
+// ============================================================================
+// alarm_mask: the alarm-pin mask around the update (release 1.3)
+// ============================================================================
+
+task automatic write_mask(bit [31:0] value);
+    write_chip(REG_ALARM_MASK, value);
+endtask
+
+task automatic check_mask_read(string what);
+    expect_read($sformatf("ALARM_MASK %s", what), REG_ALARM_MASK, reference.mask_value_now());
+endtask
+
+function automatic string offset_name(int offset);
+    if (offset == 0)
+        return "U";
+    return (offset < 0) ? $sformatf("U-%0d", -offset) : $sformatf("U+%0d", offset);
+endfunction
+
+// A write frame started so that, by the estimate, it is decoded in cycle
+// U + offset of the next epoch, then the window of that epoch. Returns
+// whether pin 2 changed, which is then checked to be exactly at U + 1.
+task automatic write_near_update_changed(int offset, int address, bit [31:0] data, output bit changed);
+    longint target;
+    logic   previous;
+    target = update_cycle(epoch_now + 1) - FRAME_TO_DECODE + offset;
+    if (cycle >= target)
+        fail($sformatf("frame for offset %0d cannot start in time", offset));
+    previous = alarm[2];
+    spi_write_at(target, address, data);
+    advance_window();
+    if ($isunknown(alarm[2]))
+        fail($sformatf("pin 2 unknown after a write at offset %0d", offset));
+    changed = (alarm[2] !== previous);
+    if (changed && last_alarm_change != update_cycle(epoch_now) + 1)
+        fail($sformatf("pin 2 changed in cycle %0d, not after the update in cycle %0d", last_alarm_change,
+                       update_cycle(epoch_now)));
+endtask
+
+// Records read back while the window leaves room
+task automatic drain_in_window();
+    while (reference.log.count() > 0 && cycle + 330 < window_close(epoch_now))
+        read_log_record();
+endtask
+
+// Pin 2 masked, then unmasked, by writes decoded around the update, with
+// bit 2 of the alarm state at 1 throughout: S epochs with alarm_latch 0,
+// or a held pin and C epochs with alarm_latch 1. A write that the update
+// sees moves pin 2 at U, and a missed one at the next update, which the
+// sweep then waits for.
+task automatic sweep_mask(bit latch, int first, int last, output int missed_set, output int missed_clear);
+    int offsets [$];
+    bit seen_set [int];
+    bit seen_clear [int];
+    bit changed;
+    shuffled(first, last, offsets);
+    write_control(latch, 1);
+    write_mask(0);
+    plan_result(1, 0);
+    next_window();
+    plan_result(!latch, 0);
+    next_window();
+    if (alarm[2] !== 1'b1)
+        fail($sformatf("pin 2 not set before the mask sweep with alarm_latch %0d", latch));
+    foreach (offsets[i]) begin
+        write_near_update_changed(offsets[i], REG_ALARM_MASK, 32'h4, changed);
+        seen_set[offsets[i]] = changed;
+        reference.mask_write(4'b0100, changed ? epoch_now : epoch_now + 1);
+        judge_window();
+        if (!changed)
+            next_window();
+        check_alarm_read($sformatf("with pin 2 masked in %s", offset_name(offsets[i])));
+        drain_in_window();
+        write_near_update_changed(offsets[i], REG_ALARM_MASK, 32'h0, changed);
+        seen_clear[offsets[i]] = changed;
+        reference.mask_write(4'b0000, changed ? epoch_now : epoch_now + 1);
+        judge_window();
+        if (!changed)
+            next_window();
+        drain_in_window();
+    end
+    first_missed(seen_set, first, last, $sformatf("mask set with alarm_latch %0d", latch), missed_set);
+    first_missed(seen_clear, first, last, $sformatf("mask cleared with alarm_latch %0d", latch), missed_clear);
+endtask
+
+// Random results, latch switches, clears, masks with random reserved bits,
+// and reads of the registers and the log, as many as the window holds
+task automatic random_mask_epochs(int count);
+    for (int i = 0; i < count; i++) begin
+        if ($urandom % 4 == 0) begin
+            word_jump(0, 1, 0, ($urandom % 2) ? 40 : -40, 21);
+        end else begin
+            if ($urandom % 3 == 0)
+                plan_result(!planned_pin2, planned_pin3);
+            if ($urandom % 4 == 0)
+                plan_result(planned_pin2, !planned_pin3);
+        end
+        while (cycle + 330 < window_close(epoch_now)) begin
+            case ($urandom % 11)
+                0, 1:    write_control($urandom % 2, $urandom % 6 != 0);
+                2, 3:    clear_pins($urandom);
+                4, 5:    write_mask($urandom);
+                6:       check_alarm_read("in a random window");
+                7:       check_mask_read("in a random window");
+                8:       check_control_read("in a random window");
+                9:       if (reference.log.count() > 0) read_log_record();
+                default: break;
+            endcase
+        end
+        next_window();
+    end
+endtask
+
+// rst_n clears the mask, the pins and the alarm state at once. The first
+// frame after the release writes ALARM_MASK, which takes effect, or reads
+// it, which returns 0.
+task automatic reset_masked_alarm(bit first_read);
+    bit [31:0] data;
+    judge_outputs = 0;
+    clear_core_edge();
+    rst_n = 1'b0;
+    #(1000);
+    if (alarm !== 4'b0000)
+        fail($sformatf("alarm pins %b 1 ns into rst_n", alarm));
+    #(99000);
+    @(posedge core_clk);
+    #1000;
+    rst_n = 1'b1;
+    reset_bench_state();
+    @(posedge core_clk);
+    #1000;
+    judge_outputs = 1;
+    if (first_read) begin
+        spi_read_now(REG_ALARM_MASK, data);
+        expect_equal("ALARM_MASK read in the first frame after rst_n", data, 0);
+    end else begin
+        spi_write_now(REG_ALARM_MASK, 32'h5);
+        expect_read("ALARM_MASK written in the first frame after rst_n", REG_ALARM_MASK, 32'h5);
+    end
+    expect_read("ALARM after rst_n", REG_ALARM, 0);
+    expect_read("CONTROL after rst_n", REG_CONTROL, 0);
+    check_status("STATUS after an access to ALARM_MASK after rst_n", 0);
+    if (alarm !== 4'b0000)
+        fail($sformatf("alarm pins %b after rst_n", alarm));
+endtask
+
+task automatic run_alarm_mask();
+    int missed_clear;
+    int missed [4];
+    bit changed;
+
+    watchdog_cycles = 500000;
+    start_pin_run();
+
+    // The register at 0x0D and the metal revision
+    expect_read("CHIP_ID", REG_CHIP_ID, CHIP_ID_VALUE);
+    check_mask_read("after rst_n");
+    check_status("STATUS after a read of ALARM_MASK", 0);
+    next_window();
+
+    // The update's switch for a clear, which the mask must share
+    sweep_clear(-2, 1, missed_clear);
+
+    // Software of revision 1.2 writes all ones to CONTROL: evaluation and
+    // latching on, the mask stays 0, and pin 2 is held as in revision 1.2
+    write_chip(REG_CONTROL, 32'hFFFF_FFFF);
+    plan_result(1, 0);
+    next_window();
+    check_control_read("after all ones");
+    check_mask_read("after all ones to CONTROL");
+    plan_result(0, 0);
+    next_window();
+    check_alarm_read("held after all ones to CONTROL");
+    clear_pins(4'b0100);
+    next_window();
+
+    // Software of revision 1.2 that writes 0x0D to see it refused sets the
+    // mask instead, and the pins whose bits it set are 0 from the next
+    // update until an update after a write of 0
+    write_chip(REG_ALARM_MASK, 32'h5555_5555);
+    plan_result(1, 0);
+    check_status("STATUS after a write of revision 1.2 software to 0x0D", 0);
+    next_window();
+    check_mask_read("after a write of revision 1.2 software");
+    write_mask(0);
+    plan_result(0, 0);
+    next_window();
+    clear_pins(4'b0100);
+    next_window();
+
+    // A held alarm masked: the alarm state holds it and ALARM shows it, and
+    // a clear acts on the state while the pin stays 0. Set again and
+    // unmasked, the pin shows the held state from the next update.
+    plan_result(1, 0);
+    next_window();
+    write_mask(4'b0100);
+    plan_result(0, 0);
+    next_window();
+    check_alarm_read("of a held alarm under the mask");
+    check_mask_read("with pin 2 masked");
+    clear_pins(4'b0100);
+    next_window();
+    check_alarm_read("after a clear of a masked pin");
+    plan_result(1, 0);
+    next_window();
+    plan_result(0, 0);
+    write_mask(0);
+    next_window();
+    check_alarm_read("after the unmask of a held alarm");
+
+    // Between a mask write and the update that takes it, ALARM_MASK reads
+    // the new mask while the pins still use the old one
+    write_mask(4'b0100);
+    check_mask_read("before the update that takes it");
+    check_alarm_read("before the update that takes the mask");
+    next_window();
+
+    // A clear and the unmask written between the same two updates are both
+    // taken at the second, so the alarm held while masked never shows
+    clear_pins(4'b0100);
+    write_mask(0);
+    next_window();
+    check_alarm_read("after a clear and an unmask between two updates");
+
+    // The same with the clear decoded in the update cycle itself: the pin
+    // shows the held 1 until the update after it
+    plan_result(1, 0);
+    write_mask(4'b0100);
+    next_window();
+    plan_result(0, 0);
+    write_mask(0);
+    write_near_update_changed(missed_clear, REG_ALARM, 32'h4, changed);
+    reference.clear_write(4'b0100, epoch_now + 1);
+    if (!changed)
+        fail("pin 2 did not show the held alarm after the unmask, with its clear decoded in U");
+    judge_window();
+    next_window();
+
+    // With alarm_latch 0 a clear of a masked pin is dropped, ALARM shows
+    // each epoch's result, and the pin stays 0
+    clear_pins(4'b0100);
+    write_control(0, 1);
+    write_mask(4'b0100);
+    next_window();
+    plan_result(1, 0);
+    clear_pins(4'b0100);
+    next_window();
+    check_alarm_read("masked with alarm_latch 0");
+    clear_pins(4'b0100);
+    plan_result(0, 0);
+    next_window();
+    check_alarm_read("masked with alarm_latch 0 after a C epoch");
+    write_mask(0);
+    next_window();
+
+    // Mask written while the evaluation is off between updates: read back,
+    // no update, so the pins and the alarm state hold; the first update
+    // after the evaluation is on again takes the mask
+    write_control(1, 1);
+    plan_result(1, 0);
+    next_window();
+    plan_result(0, 0);
+    next_window();
+    write_control(1, 0);
+    write_mask(4'b0100);
+    next_window();
+    write_control(1, 1);
+    check_mask_read("written with the evaluation off");
+    check_status("STATUS after ALARM_MASK with the evaluation off", 0);
+    check_alarm_read("with the evaluation off");
+    next_window();
+    write_mask(0);
+    next_window();
+
+    // CONTROL[0] cleared by a write decoded in U - 4 stops the evaluation
+    // before the update. A mask written meanwhile is taken by the update,
+    // which is made when the bit is set again.
+    write_near_update_changed(missed_clear - 4, REG_CONTROL, 32'h2, changed);
+    reference.control_write(0, epoch_now);
+    if (changed)
+        fail("pin 2 changed with the evaluation stopped before its update");
+    spi_write(REG_ALARM_MASK, 32'h4);
+    reference.mask_write(4'b0100, epoch_now);
+    check_mask_read("with the evaluation stopped before its update");
+    if (alarm[2] !== 1'b1)
+        fail("pin 2 did not hold with the evaluation stopped before its update");
+    write_control(1, 1);
+    repeat (30) @(posedge core_clk);
+    if (alarm[2] !== 1'b0)
+        fail("the update made when CONTROL[0] was set again did not take the mask");
+    judge_window();
+    next_window();
+    clear_pins(4'b0100);
+    write_mask(0);
+    next_window();
+
+    // Every decode offset from U - 5 to U + 4, mask set and cleared, with
+    // alarm_latch 0 and 1, switching where a clear switches
+    sweep_mask(0, -5, 4, missed[0], missed[1]);
+    sweep_mask(1, -5, 4, missed[2], missed[3]);
+    foreach (missed[i])
+        if (missed[i] != missed_clear)
+            fail($sformatf("mask sweep %0d switches at offset %0d, a clear at %0d", i, missed[i], missed_clear));
+    clear_pins(4'b0100);
+    next_window();
+
+    // Records are the same under the mask. They are stopped for the drain,
+    // which the model does not follow epoch by epoch.
+    random_mask_epochs(20);
+    write_control(1, 1);
+    plan_result(0, 0);
+    idle_epochs(3);
+    drain_log(200);
+    catch_up();
+
+    // ALARM read decoded in U under the mask, and the reserved bits of
+    // ALARM_MASK
+    reads_near_update(missed_clear, 1);
+    reserved_alarm_bits(REG_ALARM_MASK);
+
+    // Soft reset of band 1 during a held alarm under the mask: neither the
+    // mask nor the pins are reset, and the pins follow the updates
+    write_mask(0);
+    clear_pins(4'b1111);
+    next_window();
+    plan_result(1, 1);
+    next_window();
+    write_mask(4'b1000);
+    plan_result(0, 0);
+    next_window();
+    write_chip(REG_SOFT_RESET, 4'b0010);
+    reference.bands.reset_band(1);
+    reference.bands.mark_held(1, epoch_now + 1);
+    clear_pins(4'b0100);
+    check_mask_read("with band 1 in soft reset");
+    next_window();
+    check_alarm_read("with band 1 in soft reset");
+    write_mask(0);
+    next_window();
+    write_chip(REG_SOFT_RESET, 0);
+    reference.bands.mark_released(1, epoch_now);
+    check_mask_read("after the soft reset");
+    next_window();
+    check_log_count();
+
+    // The clock-activity hold of band 1 during a held alarm under the mask
+    clock_hold_held_alarm(4'b1000);
+
+    // rst_n during a held alarm under the mask, then an access to
+    // ALARM_MASK in the first frame after each release
+    plan_result(1, 1);
+    next_window();
+    write_mask(4'b1000);
+    plan_result(0, 0);
+    next_window();
+    next_window();
+    if (alarm !== 4'b0100 || alarm !== reference.pins_now)
+        fail($sformatf("alarm pins %b before rst_n, expected 0100", alarm));
+    reset_masked_alarm(0);
+    reset_masked_alarm(1);
+endtask
+
+// ============================================================================
+// cases_1_2: revision 1.2 cases that no run forced before
+// ============================================================================
+
+// A read is issued at the 16th rising edge of its frame and a write at the
+// 48th, through the same crossing into core_clk. A read frame started this
+// many cycles after a write frame is decoded in the same cycle: the first
+// core edge after each issuing edge, for a frame started 1 ns after a core
+// edge.
+function automatic int read_lead();
+    longint issue_16;
+    longint issue_48;
+    issue_16 = (1000 + SCK_HALF_PS + 15 * 2 * SCK_HALF_PS + core_ps - 1) / core_ps;
+    issue_48 = (1000 + SCK_HALF_PS + 47 * 2 * SCK_HALF_PS + core_ps - 1) / core_ps;
+    return int'(issue_48 - issue_16);
+endfunction
+
+// CONTROL[0] cleared by a write decoded in U + offset, with alarm_latch 1,
+// pin 2 held and its clear pending. Decoded in U - 1 or later, the update
+// at U is made and takes the clear. Decoded in U - 2 or earlier, the
+// evaluation stops before the update, pin 2 and the clear hold, and the
+// update is made when CONTROL[0] is set again. Setting it restarts the
+// evaluation depth, so a C epoch follows before the next S epoch.
+task automatic sweep_evaluation_stop(int first, int last, int clear_missed);
+    int offsets [$];
+    bit made [int];
+    bit changed;
+    shuffled(first, last, offsets);
+    write_control(1, 1);
+    foreach (offsets[i]) begin
+        plan_result(1, 0);
+        next_window();
+        if (alarm[2] !== 1'b1)
+            fail("pin 2 not set before CONTROL[0] is cleared");
+        plan_result(0, 0);
+        clear_pins(4'b0100);
+        write_near_update_changed(offsets[i], REG_CONTROL, 32'h2, changed);
+        made[offsets[i]] = changed;
+        reference.control_write(0, epoch_now);
+        write_control(1, 1);
+        repeat (30) @(posedge core_clk);
+        if (alarm[2] !== 1'b0)
+            fail($sformatf("pin 2 still set after CONTROL[0] was cleared in %s and set again",
+                           offset_name(offsets[i])));
+        judge_window();
+        next_window();
+        drain_in_window();
+    end
+    foreach (offsets[i])
+        if (made[offsets[i]] != (offsets[i] >= clear_missed - 1))
+            fail($sformatf("CONTROL[0] cleared in %s: update %s", offset_name(offsets[i] - clear_missed),
+                           made[offsets[i]] ? "made at U" : "not made at U"));
+    $display("cases_1_2: CONTROL[0] cleared from %s to %s, update at U made from %s", offset_name(first - clear_missed),
+             offset_name(last - clear_missed), offset_name(-1));
+endtask
+
+// A read frame started so that, by the estimate, it is decoded in cycle
+// U + offset of the next epoch
+task automatic read_near_update(int offset, int clear_missed, int address, output bit [31:0] data);
+    longint target;
+    target = update_cycle(epoch_now + 1) - FRAME_TO_DECODE + clear_missed + read_lead() + offset;
+    if (cycle >= target)
+        fail($sformatf("read for %s cannot start in time", offset_name(offset)));
+    spi_read_at(target, address, data);
+endtask
+
+// ALARM read decoded in U + offset of a C epoch after an S epoch with
+// alarm_latch 0: up to U it returns the alarm state before the update.
+// With pin 2 masked, the read in U alone, the pins stay 0 throughout.
+task automatic reads_near_update(int clear_missed, bit masked);
+    int        offsets [$];
+    bit [31:0] data;
+    if (masked)
+        offsets = '{0};
+    else
+        offsets = '{-1, 0, 1};
+    write_control(0, 1);
+    foreach (offsets[i]) begin
+        plan_result(1, 0);
+        if (masked)
+            write_mask(4'b0100);
+        next_window();
+        plan_result(0, 0);
+        read_near_update(offsets[i], clear_missed, REG_ALARM, data);
+        expect_equal($sformatf("ALARM read decoded in %s%s", offset_name(offsets[i]), masked ? " under the mask" : ""),
+                     data, (offsets[i] <= 0) ? 32'h4 : 32'h0);
+        if (cycle >= window_open(epoch_now + 1))
+            fail("a read near the update ended in the window");
+        next_window();
+    end
+    if (masked)
+        write_mask(0);
+    next_window();
+endtask
+
+// The epoch in progress lengthened by 13 cycles (4 samples), so that every
+// later strobe and update comes 13 cycles later. The sample count of that
+// epoch moves the second differences by 4 units of 2^-12 cycle per unit of
+// Doppler for two epochs, far below the thresholds, and shifts the
+// code-minus-carrier lanes by a constant that the N = 1 test cancels from
+// the next epoch on.
+task automatic lengthen_epoch();
+    write_chip(REG_EPOCH_PERIOD, EPOCH_EXACT + 13);
+    strobe_low  += 13;
+    strobe_high += 13;
+    update_base += 13;
+    next_window();
+    write_chip(REG_EPOCH_PERIOD, EPOCH_EXACT);
+endtask
+
+// A log write and a LOG_DATA read decoded in the same cycle are both
+// served, the write first. Each epoch of one kind stores one record into
+// the empty log in the same cycle W: the type 2 record of an S epoch, or
+// the type 3 record of an epoch with slot 0 empty. W is found from
+// LOG_COUNT, which a read decoded in W still shows as 0, and a LOG_DATA
+// read decoded in W must then return the record. The type 3 record is
+// read so a second time after one epoch 13 cycles longer, which moves W
+// by an odd number of cycles against logic that runs freely from rst_n.
+task automatic log_read_meets_write(int clear_missed, bit type3);
+    int        low = -420;
+    int        high = 8;
+    int        middle;
+    bit [31:0] data;
+    write_control(0, 1);
+    plan_result(0, 0);
+    next_window();
+    while (reference.log.count() > 0)
+        read_log_record();
+    catch_up();
+    check_log_count();
+    plan_result(!type3, type3);
+    next_window();
+    read_log_record();
+    while (high - low > 1) begin
+        middle = (low + high) / 2;
+        read_near_update(middle, clear_missed, REG_LOG_COUNT, data);
+        next_window();
+        if (data > 1)
+            fail($sformatf("LOG_COUNT %0d decoded in %s with one record arriving", data, offset_name(middle)));
+        if (data == 0)
+            low = middle;
+        else
+            high = middle;
+        read_log_record();
+        check_log_count();
+    end
+    if (low == -420 || high == 8)
+        fail($sformatf("LOG_COUNT sweep did not find the record's arrival (%0d to %0d)", low, high));
+    for (int k = 0; k <= type3; k++) begin
+        if (k == 1) begin
+            lengthen_epoch();
+            read_log_record();
+        end
+        read_near_update(high - 1, clear_missed, REG_LOG_DATA, data);
+        next_window();
+        if (data == 0 || !reference.take_record(data))
+            fail($sformatf("LOG_DATA decoded in the cycle of the log write (%s) read %08h, expected %08h",
+                           offset_name(high - 1), data, reference.oldest()));
+    end
+    $display("cases_1_2: type %0d record stored in %s, LOG_DATA read in that cycle returns it", type3 ? 3 : 2,
+             offset_name(high - 1));
+    while (reference.log.count() > 0)
+        read_log_record();
+    check_log_count();
+    plan_result(0, 0);
+    next_window();
+endtask
+
+// Ones written to the reserved bits of ALARM or ALARM_MASK change
+// nothing: a held pin 2 stays set and unmasked, and [31:4] read 0. Bit 2
+// written with them then clears or masks it.
+task automatic reserved_alarm_bits(int address);
+    string name;
+    name = (address == REG_ALARM) ? "ALARM" : "ALARM_MASK";
+    write_control(1, 1);
+    plan_result(1, 0);
+    next_window();
+    plan_result(0, 0);
+    write_chip(address, 32'hFFFF_FFF0);
+    next_window();
+    check_alarm_read($sformatf("after ones to the reserved bits of %s", name));
+    if (address == REG_ALARM_MASK)
+        check_mask_read("after ones to its reserved bits");
+    next_window();
+    write_chip(address, (address == REG_ALARM) ? 32'hA5A5_A5A4 : 32'h5A5A_5A54);
+    next_window();
+    check_alarm_read($sformatf("after bit 2 of %s written with its reserved bits", name));
+    if (address == REG_ALARM_MASK) begin
+        check_mask_read("after bit 2 written with its reserved bits");
+        write_mask(0);
+        clear_pins(4'b0100);
+    end
+    next_window();
+endtask
+
+// Band 1's sample clock stopped during a held alarm, just after its
+// results. The clock-activity hold resets neither the pins, alarm_latch,
+// the pending clear nor a mask, and the pins follow the updates made while
+// band 1 is held. A mask of 0 is not written, so that 0x0D sees no access.
+task automatic clock_hold_held_alarm(bit [3:0] mask);
+    write_control(1, 1);
+    plan_result(1, 1);
+    next_window();
+    plan_result(0, 0);
+    if (mask != 0)
+        write_mask(mask);
+    next_window();
+    stop_adc(1);
+    reference.bands.reset_band(1);
+    reference.bands.mark_held(1, epoch_now + 1);
+    repeat (120) @(posedge core_clk);
+    clear_pins(4'b0100);
+    check_status("STATUS with band 1 stopped", 32'h2);
+    check_control_read("with band 1 stopped");
+    if (mask != 0)
+        check_mask_read("with band 1 stopped");
+    next_window();
+    check_alarm_read("with band 1 stopped");
+    if (mask != 0)
+        write_mask(0);
+    plan_result(1, 0);
+    next_window();
+    check_alarm_read("with band 1 stopped, after a new result");
+    start_adc(1, 400 + $urandom % 1081);
+    reference.bands.mark_released(1, epoch_now);
+    plan_result(0, 0);
+    repeat (300) @(posedge core_clk);
+    check_status("STATUS after band 1 returned", 0);
+    next_window();
+    check_control_read("after band 1 returned");
+    if (mask != 0)
+        check_mask_read("after band 1 returned");
+    next_window();
+    check_log_count();
+    clear_pins(4'b1111);
+    next_window();
+endtask
+
+task automatic run_cases_1_2();
+    int missed_clear;
+
+    watchdog_cycles = 400000;
+    start_pin_run();
+
+    // With ALARM_MASK at 0 only CHIP_ID[7:0] and an access to 0x0D differ
+    // from revision 1.2. The rest of the run leaves 0x0D alone.
+    expect_read("CHIP_ID", REG_CHIP_ID, CHIP_ID_VALUE);
+    check_mask_read("at rst_n");
+    check_status("STATUS after a read of ALARM_MASK", 0);
+    clear_status();
+    next_window();
+
+    sweep_clear(-2, 1, missed_clear);
+    sweep_evaluation_stop(missed_clear - 3, missed_clear + 1, missed_clear);
+    reads_near_update(missed_clear, 0);
+    log_read_meets_write(missed_clear, 0);
+    log_read_meets_write(missed_clear, 1);
+    reserved_alarm_bits(REG_ALARM);
+    clock_hold_held_alarm(0);
+endtask
diff -ruN a/tb/cmc_chip_tb.sv b/tb/cmc_chip_tb.sv
--- a/tb/cmc_chip_tb.sv
+++ b/tb/cmc_chip_tb.sv
@@ -198,20 +198,51 @@
     bit model_on = 1;
     bit latch_reads_on = 0;
 
-    // With alarm_latch 0 through an update, the pins show that epoch's own
-    // result, whatever the model expects of the latch
+    // The pins are the alarm state of revision 1.2 through the mask taken
+    // at the update. With alarm_latch 0 through an update, they show that
+    // epoch's own result through the mask, whatever the model expects of
+    // the latch. A pin whose mask bit stayed 1 through a whole interval
+    // with the evaluation on is 0, whatever the model expects.
+    int       judged_epoch = -1;
+    bit [3:0] judged_pins;
+
     task automatic check_pins(int epoch);
-        bit latch_seen;
-        latch_seen        = latch_since_check;
-        latch_since_check = control_written[1];
+        bit       latch_seen;
+        bit [3:0] masked;
+        bit       evaluation_seen;
+        bit [3:0] expected;
+        latch_seen             = latch_since_check;
+        latch_since_check      = control_written[1];
+        masked                 = mask_since_check;
+        mask_since_check       = mask_written;
+        evaluation_seen        = evaluation_since_check;
+        evaluation_since_check = control_written[0];
+        if (evaluation_seen && (alarm & masked) != 0)
+            fail($sformatf("alarm pins %b after epoch %0d with mask %b written throughout", alarm, epoch, masked));
         if (!model_on || !reference.expected_pins.exists(epoch))
             return;
-        if (!latch_seen && reference.own_pins.exists(epoch) && alarm !== reference.own_pins[epoch])
-            fail($sformatf("alarm pins %b after epoch %0d with alarm_latch 0, its own result is %b",
-                           alarm, epoch, reference.own_pins[epoch]));
-        if (alarm !== reference.expected_pins[epoch])
-            fail($sformatf("alarm pins %b after epoch %0d, expected %b", alarm, epoch, reference.expected_pins[epoch]));
-    endtask
+        if (!latch_seen && reference.own_pins.exists(epoch)
+            && alarm !== (reference.own_pins[epoch] & ~reference.expected_mask[epoch]))
+            fail($sformatf("alarm pins %b after epoch %0d with alarm_latch 0, its own result is %b under mask %b",
+                           alarm, epoch, reference.own_pins[epoch], reference.expected_mask[epoch]));
+        expected = reference.expected_state[epoch] & ~reference.expected_mask[epoch];
+        if (alarm !== expected || expected !== reference.expected_pins[epoch])
+            fail($sformatf("alarm pins %b after epoch %0d, the alarm state %b under mask %b gives %b", alarm, epoch,
+                           reference.expected_state[epoch], reference.expected_mask[epoch], expected));
+        judged_epoch = epoch;
+        judged_pins  = alarm;
+    endtask
+
+    // From the window of a judged epoch to the next strobe no update is
+    // due, so the pins hold what the judge found
+    always @(posedge core_clk) begin
+        if (judge_outputs && rst_n && judged_epoch >= 0 && cycle > window_open(judged_epoch)
+            && cycle < strobe_low + longint'(judged_epoch + 1 - strobe_ref) * period && alarm !== judged_pins) begin
+            fail($sformatf("alarm pins %b between updates after epoch %0d, judged %b", alarm, judged_epoch,
+                           judged_pins));
+            judged_epoch = -1;
+        end
+    end
 
     // Move to the window of the next epoch and judge the one just evaluated
     task automatic advance_window();
@@ -237,7 +268,8 @@
 
     task automatic check_in_window();
         if (frame_start_cycle > window_close(epoch_now))
-            fail($sformatf("a timed write slipped out of the window of epoch %0d", epoch_now));
+            fail($sformatf("a timed write slipped out of the window of epoch %0d (frame in cycle %0d, window %0d to %0d)",
+                           epoch_now, frame_start_cycle, window_open(epoch_now), window_close(epoch_now)));
     endtask
 
     // ========================================================================
@@ -254,6 +286,7 @@
                 reference.latch_write(data[1], epoch_now + 1);
             end
             REG_ALARM:         reference.clear_write(data[3:0], epoch_now + 1);
+            REG_ALARM_MASK:    reference.mask_write(data[3:0], epoch_now + 1);
             REG_CMC_DEPTH:     reference.spine.write_cmc_depth(data);
             REG_CMC_THRESHOLD: reference.spine.cmc_threshold = data[15:0];
             REG_SD_THRESHOLD:  reference.spine.sd_threshold  = data[15:0];
@@ -328,6 +361,7 @@
 
     task automatic reset_bench_state();
         last_alarm_change = -100000;
+        judged_epoch      = -1;
         reference.reset();
     endtask
 
@@ -406,6 +440,8 @@
             "cmc_depth":   run_cmc_depth();
             "log":         run_log();
             "alarm_latch": run_alarm_latch();
+            "alarm_mask":  run_alarm_mask();
+            "cases_1_2":   run_cases_1_2();
             default:       fail($sformatf("unknown run %s", test_name));
         endcase
 
