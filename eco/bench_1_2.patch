diff -ruN a/model/chip_model.sv b/model/chip_model.sv
--- a/model/chip_model.sv
+++ b/model/chip_model.sv
@@ -445,6 +445,16 @@
         bit [3:0] pins_now;
         bit [3:0] expected_pins [int];
 
+        // Latched pins. CONTROL[1] as last written, and each write or clear
+        // with the first update that sees it. A clear written in an update
+        // cycle is first seen by the update after it.
+        bit       latch_register;
+        int       latch_from [$];
+        bit       latch_value [$];
+        int       clear_from [$];
+        bit [3:0] clear_mask [$];
+        bit [3:0] own_pins [int];
+
         function new(int channels);
             spine = new(channels);
             log   = new();
@@ -467,6 +477,12 @@
             records_expected = 0;
             pins_now         = 0;
             expected_pins.delete();
+            latch_register   = 0;
+            latch_from.delete();
+            latch_value.delete();
+            clear_from.delete();
+            clear_mask.delete();
+            own_pins.delete();
         endfunction
 
         // A write in the window of an epoch takes effect at the next strobe.
@@ -482,6 +498,53 @@
             control_set.push_back(set_epoch);
         endfunction
 
+        // CONTROL[1] written, first seen by the update of update_epoch
+        function void latch_write(bit value, int update_epoch);
+            latch_register = value;
+            latch_from.push_back(update_epoch);
+            latch_value.push_back(value);
+        endfunction
+
+        function bit latch_in_effect(int epoch);
+            bit value = 0;
+            foreach (latch_from[i])
+                if (latch_from[i] <= epoch)
+                    value = latch_value[i];
+            return value;
+        endfunction
+
+        // A 1 written to ALARM[i] is dropped while alarm_latch is 0
+        function void clear_write(bit [3:0] mask, int update_epoch);
+            if (!latch_register || mask == 0)
+                return;
+            clear_from.push_back(update_epoch);
+            clear_mask.push_back(mask);
+        endfunction
+
+        // Every update ends the clears pending in its cycle
+        function bit [3:0] take_clears(int epoch);
+            bit [3:0] taken = 0;
+            for (int i = clear_from.size() - 1; i >= 0; i--) begin
+                if (clear_from[i] <= epoch) begin
+                    taken |= clear_mask[i];
+                    clear_from.delete(i);
+                    clear_mask.delete(i);
+                end
+            end
+            return taken;
+        endfunction
+
+        function bit [3:0] pending_clears();
+            bit [3:0] pending = 0;
+            foreach (clear_mask[i])
+                pending |= clear_mask[i];
+            return pending;
+        endfunction
+
+        function bit [31:0] control_value_now();
+            return {30'd0, latch_register, evaluation_on};
+        endfunction
+
         function bit evaluating();
             return ever_set;
         endfunction
@@ -513,6 +576,7 @@
         // Evaluate one epoch, once, and queue its records in the log
         function void step(int epoch);
             lane_array_t lanes;
+            bit [3:0]    clears;
             if (epoch <= modelled_epoch)
                 return;
             modelled_epoch = epoch;
@@ -524,7 +588,12 @@
                 for (int k = 0; k < SLOTS; k++)
                     lanes[b][k] = bands.predict(b, k, epoch);
             spine.evaluate(epoch - result_lag, lanes, 1'b0, evaluation_depth(epoch));
-            pins_now = spine.pins;
+            own_pins[epoch] = spine.pins;
+            clears = take_clears(epoch);
+            if (latch_in_effect(epoch))
+                pins_now = spine.pins | (pins_now & ~clears);
+            else
+                pins_now = spine.pins;
             expected_pins[epoch] = pins_now;
             foreach (spine.records[i]) begin
                 log.push(spine.records[i]);
diff -ruN a/tb/cmc_chip_harness.sv b/tb/cmc_chip_harness.sv
--- a/tb/cmc_chip_harness.sv
+++ b/tb/cmc_chip_harness.sv
@@ -311,6 +311,19 @@
 bit        request_busy = 0;
 bit [31:0] request_word;
 
+// CONTROL as the bench last wrote it, from every complete write frame of
+// any run, and whether alarm_latch was 1 at any time since the last pin
+// check. A frame that rst_n cut is not counted.
+bit [31:0] control_written = 0;
+bit        latch_since_check = 0;
+bit        frame_cut = 0;
+
+always @(negedge rst_n) begin
+    control_written   = 0;
+    latch_since_check = 0;
+    frame_cut         = 1;
+end
+
 initial begin
     bit [63:0] captured;
     forever begin
@@ -320,6 +333,7 @@
         else if (request_start == START_AT)
             wait_cycle_aligned(request_cycle);
         captured = '0;
+        frame_cut = !rst_n;
         frame_start_cycle = cycle;
         spi_cs_n = 1'b0;
         spi_mosi = request_bits[55];
@@ -332,6 +346,11 @@
             spi_mosi = (i < 55) ? request_bits[54 - i] : 1'b0;
             #(request_half);
         end
+        if (request_edges >= 48 && !request_bits[55] && request_bits[54:40] == 15'(REG_CONTROL) && !frame_cut) begin
+            control_written = request_bits[39:8];
+            if (control_written[1])
+                latch_since_check = 1;
+        end
         clear_core_edge();
         spi_cs_n = 1'b1;
         spi_mosi = 1'b0;
diff -ruN a/tb/cmc_chip_runs.sv b/tb/cmc_chip_runs.sv
--- a/tb/cmc_chip_runs.sv
+++ b/tb/cmc_chip_runs.sv
@@ -245,8 +245,10 @@
     expect_read("EPOCH_PERIOD",  REG_EPOCH_PERIOD,  132990);
     spi_write(REG_EPOCH_PERIOD, 100);
     expect_read("EPOCH_PERIOD clamp", REG_EPOCH_PERIOD, 2048);
+    // Bit 1 is alarm_latch, which is set back to 0 for the rest of the run
     spi_write(REG_CONTROL, 32'hFFFF_FFFF);
-    expect_read("CONTROL reserved bits", REG_CONTROL, 1);
+    expect_read("CONTROL reserved bits", REG_CONTROL, 3);
+    spi_write(REG_CONTROL, 1);
     expect_read("SOFT_RESET",    REG_SOFT_RESET,    0);
     expect_read("STATUS",        REG_STATUS,        0);
     expect_read("CMC_DEPTH",     REG_CMC_DEPTH,     10);
@@ -280,6 +282,10 @@
     expect_read("CMC_THRESHOLD", REG_CMC_THRESHOLD, 32'h1357);
     spi_write(REG_BAND_SCALE + 2, 32'hFFFF_FFFF);
     expect_read("BAND_SCALE[2]", REG_BAND_SCALE + 2, 32'hFFFF);
+    for (int b = 0; b < 4; b++)
+        spi_write(REG_BAND_SCALE + b, 32'h1111 * (b + 1));
+    for (int b = 0; b < 4; b++)
+        expect_read($sformatf("BAND_SCALE[%0d] beside the others", b), REG_BAND_SCALE + b, 32'h1111 * (b + 1));
     spi_write(REG_SLOT_CONFIG + 9, 32'hFFFF_FFFF);
     expect_read("SLOT_CONFIG[9]", REG_SLOT_CONFIG + 9, 32'h3FF);
     spi_write(band_address(2, IF_WORD), 32'h89AB_CDEF);
@@ -296,6 +302,10 @@
     check_status("STATUS after clearing", 0);
     spi_write(band_address(1, BAND_INFO), 32'h5555_5555);
     check_status("STATUS after a write to BAND_INFO", 1 << STATUS_ACCESS_ERROR);
+
+    // Reading STATUS clears nothing, even when the last write data had the
+    // w1c bits set
+    check_status("STATUS read a second time", 1 << STATUS_ACCESS_ERROR);
     clear_status();
     for (int b = 0; b < 4; b++) begin
         expect_read($sformatf("band %0d channel above CHANNELS", b), channel_address(b, channels, b % 4), 0);
@@ -1282,3 +1292,381 @@
         expect_read($sformatf("band %0d CODE_WORD under a zero-gain loop", b), channel_address(b, 1, CODE_WORD), 0);
     end
 endtask
+
+// ============================================================================
+// alarm_latch: latched pins and clears around the update
+// ============================================================================
+
+// Bands 0 and 1 run three open-loop channels in slots 0 to 2, and pair
+// (0,1) is tested in each slot. The window of an epoch sets the result of
+// the next one. CMC_THRESHOLD 0 sets pin 2 through the drift of band 0
+// channel 2 (an S epoch), and 0xFFFF leaves it clear (a C epoch). An empty
+// slot 0 leaves no band with three lanes and sets pin 3, and a carrier
+// jump on band 0 channel 1 sets pins 0 and 1 for two epochs.
+localparam bit [9:0] SLOT_BOTH = 10'h013;
+
+// Frame start to the cycle that decodes its write: the 48th rising edge
+// comes 1,900 ns (252.7 cycles) after the start, then two synchronizer
+// stages and the idle state. The sweeps are centred on this estimate and
+// find the real switch themselves.
+localparam int FRAME_TO_DECODE = 255;
+
+bit     planned_pin2 = 0;
+bit     planned_pin3 = 0;
+longint update_base;
+int     update_epoch;
+
+// Update cycle U of an epoch, from a measured one. The epoch holds exactly
+// 160 steps of 13 cycles, so an epoch of the same kind updates at the same
+// point of its period.
+function automatic longint update_cycle(int epoch);
+    return update_base + longint'(epoch - update_epoch) * period;
+endfunction
+
+task automatic plan_result(bit pin2, bit pin3);
+    if (pin2 != planned_pin2)
+        write_chip(REG_CMC_THRESHOLD, pin2 ? 16'h0000 : 16'hFFFF);
+    if (pin3 != planned_pin3)
+        write_chip(REG_SLOT_CONFIG, pin3 ? 10'h000 : SLOT_BOTH);
+    planned_pin2 = pin2;
+    planned_pin3 = pin3;
+endtask
+
+task automatic write_control(bit latch, bit enable);
+    write_chip(REG_CONTROL, {30'd0, latch, enable});
+endtask
+
+task automatic clear_pins(bit [3:0] mask);
+    write_chip(REG_ALARM, {28'd0, mask});
+endtask
+
+// ALARM shows the pins as they are, pending clears or not
+task automatic check_alarm_read(string what);
+    bit [31:0] data;
+    spi_read(REG_ALARM, data);
+    expect_equal($sformatf("ALARM %s", what), data, {28'd0, reference.pins_now});
+    if (data[3:0] !== alarm)
+        fail($sformatf("ALARM %s read %b with the pins at %b", what, data[3:0], alarm));
+endtask
+
+task automatic check_control_read(string what);
+    expect_read($sformatf("CONTROL %s", what), REG_CONTROL, reference.control_value_now());
+endtask
+
+// Cycle U of a C epoch, from the fall of pin 2 after an S epoch, twice
+task automatic measure_update();
+    for (int i = 0; i < 2; i++) begin
+        plan_result(1, 0);
+        next_window();
+        plan_result(0, 0);
+        next_window();
+        if (alarm[2] !== 1'b0 || last_alarm_change <= window_open(epoch_now - 1))
+            fail($sformatf("pin 2 did not fall in epoch %0d with alarm_latch 0", epoch_now));
+        if (i == 0) begin
+            update_base  = last_alarm_change - 1;
+            update_epoch = epoch_now;
+        end else if (last_alarm_change - 1 != update_cycle(epoch_now)) begin
+            fail($sformatf("update of epoch %0d in cycle %0d, expected %0d", epoch_now, last_alarm_change - 1,
+                           update_cycle(epoch_now)));
+        end
+    end
+    $display("alarm_latch: update cycle %0d of epoch %0d, %0d cycles after the window of the one before",
+             update_base, update_epoch, update_base - window_open(update_epoch - 1));
+endtask
+
+// A write frame started so that, by the estimate, it is decoded in cycle
+// U + offset of the next epoch. Returns whether pin 2 fell at U, which is
+// then checked to be exactly U + 1.
+task automatic write_near_update(int offset, int address, bit [31:0] data, output bit fell);
+    longint target;
+    target = update_cycle(epoch_now + 1) - FRAME_TO_DECODE + offset;
+    if (cycle >= target)
+        fail($sformatf("frame for offset %0d cannot start in time", offset));
+    spi_write_at(target, address, data);
+    advance_window();
+    fell = (alarm[2] === 1'b0);
+    if (alarm[2] !== 1'b0 && alarm[2] !== 1'b1)
+        fail($sformatf("pin 2 unknown after a write at offset %0d", offset));
+    if (fell && last_alarm_change != update_cycle(epoch_now) + 1)
+        fail($sformatf("pin 2 fell in cycle %0d, not after the update in cycle %0d", last_alarm_change,
+                       update_cycle(epoch_now)));
+endtask
+
+// The update sees a write decoded before it and misses one decoded in its
+// own cycle or later, so exactly one offset of the sweep is the first
+// missed one, and every offset below it is seen
+task automatic first_missed(bit seen [int], int first, int last, string what, output int missed);
+    missed = last + 1;
+    for (int offset = first; offset <= last; offset++)
+        if (!seen[offset] && missed > last)
+            missed = offset;
+    for (int offset = first; offset <= last; offset++)
+        if (seen[offset] != (offset < missed))
+            fail($sformatf("%s: offset %0d %s, against a switch at %0d", what, offset,
+                           seen[offset] ? "seen" : "missed", missed));
+    if (missed == first || missed > last)
+        fail($sformatf("%s: the sweep from %0d to %0d did not cross the update", what, first, last));
+    $display("alarm_latch: %s seen up to offset %0d, missed from %0d", what, missed - 1, missed);
+endtask
+
+function automatic void shuffled(int first, int last, ref int offsets [$]);
+    offsets.delete();
+    for (int offset = first; offset <= last; offset++)
+        offsets.push_back(offset);
+    offsets.shuffle();
+endfunction
+
+// Clear of pin 2 around the update of a C epoch after an S epoch, with
+// alarm_latch 1: taken, pin 2 falls at U; deferred, pin 2 stays set and
+// the next S epoch takes the clear
+task automatic sweep_clear(int first, int last, output int missed);
+    int offsets [$];
+    bit seen [int];
+    bit fell;
+    shuffled(first, last, offsets);
+    write_control(1, 1);
+    foreach (offsets[i]) begin
+        plan_result(1, 0);
+        next_window();
+        plan_result(0, 0);
+        write_near_update(offsets[i], REG_ALARM, 32'h4, fell);
+        seen[offsets[i]] = fell;
+        reference.clear_write(4'b0100, fell ? epoch_now : epoch_now + 1);
+        judge_window();
+    end
+    first_missed(seen, first, last, "clear of pin 2", missed);
+endtask
+
+// alarm_latch 1 to 0 around the update of a C epoch: seen, pin 2 falls at
+// U; missed, U still holds it. The C epoch after it shows its own result.
+task automatic sweep_latch_off(int first, int last, output int missed);
+    int offsets [$];
+    bit seen [int];
+    bit fell;
+    shuffled(first, last, offsets);
+    write_control(1, 1);
+    foreach (offsets[i]) begin
+        plan_result(1, 0);
+        next_window();
+        plan_result(0, 0);
+        write_near_update(offsets[i], REG_CONTROL, 32'h1, fell);
+        seen[offsets[i]] = fell;
+        reference.control_write(1, epoch_now);
+        reference.latch_write(0, fell ? epoch_now : epoch_now + 1);
+        judge_window();
+        next_window();
+        write_control(1, 1);
+    end
+    first_missed(seen, first, last, "alarm_latch 1 to 0", missed);
+endtask
+
+// alarm_latch 0 to 1 around the update of a C epoch: seen, U holds pin 2;
+// missed, pin 2 falls at U
+task automatic sweep_latch_on(int first, int last, output int missed);
+    int offsets [$];
+    bit seen [int];
+    bit fell;
+    shuffled(first, last, offsets);
+    write_control(0, 1);
+    foreach (offsets[i]) begin
+        plan_result(1, 0);
+        next_window();
+        plan_result(0, 0);
+        write_near_update(offsets[i], REG_CONTROL, 32'h3, fell);
+        seen[offsets[i]] = !fell;
+        reference.control_write(1, epoch_now);
+        reference.latch_write(1, fell ? epoch_now + 1 : epoch_now);
+        judge_window();
+        write_control(0, 1);
+    end
+    first_missed(seen, first, last, "alarm_latch 0 to 1", missed);
+endtask
+
+// Random results, latch switches, clears and reads, as many as the window
+// holds
+task automatic random_latch_epochs(int count);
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
+            case ($urandom % 8)
+                0, 1:    write_control($urandom % 2, $urandom % 6 != 0);
+                2, 3, 4: clear_pins($urandom);
+                5:       check_alarm_read("in a random window");
+                6:       check_control_read("in a random window");
+                default: break;
+            endcase
+        end
+        next_window();
+    end
+endtask
+
+// rst_n clears the pins at once, alarm_latch with them, and the first frame
+// after the release is served
+task automatic reset_held_alarm(bit [31:0] first_write, int address, bit [31:0] control_after);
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
+    spi_write_now(address, first_write);
+    expect_read("CONTROL after the first frame after rst_n", REG_CONTROL, control_after);
+    expect_read("ALARM after the first frame after rst_n", REG_ALARM, 0);
+    if (alarm !== 4'b0000)
+        fail($sformatf("alarm pins %b after rst_n", alarm));
+endtask
+
+task automatic run_alarm_latch();
+    int missed [3];
+
+    watchdog_cycles = 400000;
+    start_chip(EPOCH_EXACT);
+    configure_band(0, '{0, 0, 1});
+    configure_band(1, '{0, 0, 0});
+    for (int k = 0; k < 3; k++)
+        write_chip(REG_SLOT_CONFIG + k, SLOT_BOTH);
+    write_chip(REG_SD_THRESHOLD, 410);
+    write_chip(REG_XB_THRESHOLD, 410);
+    write_chip(REG_CMC_DEPTH, 1);
+    planned_pin2 = 0;
+    planned_pin3 = 0;
+
+    catch_up();
+    enable_evaluation();
+    next_window();
+    set_enable(0, 3'b111);
+    set_enable(1, 3'b111);
+    idle_epochs(4);
+    measure_update();
+
+    // A clear with alarm_latch 0 is dropped. alarm_latch set between
+    // updates then holds the pin that the last update set.
+    plan_result(1, 0);
+    next_window();
+    clear_pins(4'b1111);
+    write_control(1, 1);
+    plan_result(0, 0);
+    next_window();
+    check_alarm_read("held by alarm_latch");
+    check_control_read("with alarm_latch set");
+
+    // A pending clear is not shown, and the next update takes it
+    clear_pins(4'b0100);
+    check_alarm_read("with a clear pending");
+    check_control_read("with a clear pending");
+    next_window();
+
+    // Two clears of pin 2 act as one, and pin 3, clear when its clear is
+    // written, follows the result
+    plan_result(1, 1);
+    clear_pins(4'b0100);
+    clear_pins(4'b1100);
+    next_window();
+    plan_result(0, 0);
+    next_window();
+
+    // alarm_latch 1 to 0 between updates: the pins hold, the next update
+    // shows its result and ends the clear pending for pin 2
+    clear_pins(4'b1100);
+    write_control(0, 1);
+    check_alarm_read("after alarm_latch was cleared");
+    plan_result(1, 0);
+    next_window();
+    write_control(1, 1);
+    plan_result(0, 0);
+    next_window();
+
+    // A clear stays pending while alarm_latch goes to 0 and back to 1
+    clear_pins(4'b0100);
+    write_control(0, 1);
+    write_control(1, 1);
+    next_window();
+
+    // alarm_latch 0 to 1 between updates with a clear written after it
+    write_control(0, 1);
+    plan_result(1, 0);
+    next_window();
+    write_control(1, 1);
+    clear_pins(4'b0100);
+    plan_result(0, 0);
+    next_window();
+
+    // Evaluation off: no update, and a clear written meanwhile waits for
+    // the first update after evaluation is set again
+    plan_result(1, 0);
+    next_window();
+    plan_result(0, 0);
+    next_window();
+    write_control(1, 0);
+    clear_pins(4'b0100);
+    next_window();
+    check_alarm_read("with evaluation off");
+    next_window();
+    write_control(1, 1);
+    next_window();
+
+    // The three sweeps must switch at the same offset
+    sweep_clear(-5, 4, missed[0]);
+    sweep_latch_off(missed[0] - 2, missed[0] + 1, missed[1]);
+    sweep_latch_on(missed[0] - 2, missed[0] + 1, missed[2]);
+    if (missed[1] != missed[0] || missed[2] != missed[0])
+        fail($sformatf("sweeps switch at offsets %0d, %0d and %0d", missed[0], missed[1], missed[2]));
+
+    // Records are the same with alarm_latch set. They are stopped for the
+    // drain, which the model does not follow epoch by epoch.
+    random_latch_epochs(20);
+    write_control(1, 1);
+    plan_result(0, 0);
+    idle_epochs(3);
+    drain_log(200);
+    catch_up();
+
+    // Soft reset of band 1 during a held alarm, with a clear pending across
+    // it and another written in the first frame after the release
+    plan_result(1, 1);
+    next_window();
+    plan_result(0, 0);
+    next_window();
+    clear_pins(4'b0100);
+    write_chip(REG_SOFT_RESET, 4'b0010);
+    reference.bands.reset_band(1);
+    reference.bands.mark_held(1, epoch_now + 1);
+    check_control_read("with band 1 in soft reset");
+    check_alarm_read("with band 1 in soft reset");
+    next_window();
+    write_chip(REG_SOFT_RESET, 0);
+    reference.bands.mark_released(1, epoch_now);
+    clear_pins(4'b1000);
+    check_alarm_read("in the first frames after the soft reset");
+    next_window();
+    next_window();
+    check_log_count();
+
+    // rst_n during a held alarm, twice, each followed by a write in the
+    // first frame after the release
+    plan_result(1, 0);
+    next_window();
+    plan_result(0, 0);
+    next_window();
+    clear_pins(4'b0100);
+    if (alarm === 4'b0000 || alarm !== reference.pins_now)
+        fail($sformatf("alarm pins %b before rst_n, expected %b and not 0000", alarm, reference.pins_now));
+    reset_held_alarm(32'hF, REG_ALARM, 0);
+    reset_held_alarm(32'h2, REG_CONTROL, 2);
+endtask
diff -ruN a/tb/cmc_chip_tb.sv b/tb/cmc_chip_tb.sv
--- a/tb/cmc_chip_tb.sv
+++ b/tb/cmc_chip_tb.sv
@@ -198,20 +198,31 @@
     bit model_on = 1;
     bit latch_reads_on = 0;
 
+    // With alarm_latch 0 through an update, the pins show that epoch's own
+    // result, whatever the model expects of the latch
     task automatic check_pins(int epoch);
+        bit latch_seen;
+        latch_seen        = latch_since_check;
+        latch_since_check = control_written[1];
         if (!model_on || !reference.expected_pins.exists(epoch))
             return;
+        if (!latch_seen && reference.own_pins.exists(epoch) && alarm !== reference.own_pins[epoch])
+            fail($sformatf("alarm pins %b after epoch %0d with alarm_latch 0, its own result is %b",
+                           alarm, epoch, reference.own_pins[epoch]));
         if (alarm !== reference.expected_pins[epoch])
             fail($sformatf("alarm pins %b after epoch %0d, expected %b", alarm, epoch, reference.expected_pins[epoch]));
     endtask
 
     // Move to the window of the next epoch and judge the one just evaluated
-    task automatic next_window();
+    task automatic advance_window();
         epoch_now++;
         if (cycle > window_open(epoch_now) + period - 700)
             fail($sformatf("bench fell behind epoch %0d", epoch_now));
         while (cycle < window_open(epoch_now))
             @(posedge core_clk);
+    endtask
+
+    task automatic judge_window();
         if (latch_reads_on)
             read_latch_count();
         if (model_on)
@@ -219,6 +230,11 @@
         check_pins(epoch_now);
     endtask
 
+    task automatic next_window();
+        advance_window();
+        judge_window();
+    endtask
+
     task automatic check_in_window();
         if (frame_start_cycle > window_close(epoch_now))
             fail($sformatf("a timed write slipped out of the window of epoch %0d", epoch_now));
@@ -233,7 +249,11 @@
         if (reference.evaluating())
             check_in_window();
         case (address)
-            REG_CONTROL:       reference.control_write(data[0], epoch_now);
+            REG_CONTROL: begin
+                reference.control_write(data[0], epoch_now);
+                reference.latch_write(data[1], epoch_now + 1);
+            end
+            REG_ALARM:         reference.clear_write(data[3:0], epoch_now + 1);
             REG_CMC_DEPTH:     reference.spine.write_cmc_depth(data);
             REG_CMC_THRESHOLD: reference.spine.cmc_threshold = data[15:0];
             REG_SD_THRESHOLD:  reference.spine.sd_threshold  = data[15:0];
@@ -385,6 +405,7 @@
             "resets":      run_resets();
             "cmc_depth":   run_cmc_depth();
             "log":         run_log();
+            "alarm_latch": run_alarm_latch();
             default:       fail($sformatf("unknown run %s", test_name));
         endcase
 
