// ============================================================================
// cmc_chip_tb.sv: self-checking testbench of the chip top
// ============================================================================

`timescale 1ps/1ps

module cmc_chip_tb;

    import cmc_chip_model_pkg::*;

    `include "cmc_chip_harness.sv"

    // Channels per band, read from BAND_INFO at the start of each run
    int channels = 8;

    // ========================================================================
    // Design under test
    // ========================================================================

    cmc_chip dut (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .adc0_clk  (adc_clk[0]),
        .adc0_i    (adc_i[0]),
        .adc0_q    (adc_q[0]),
        .adc1_clk  (adc_clk[1]),
        .adc1_i    (adc_i[1]),
        .adc1_q    (adc_q[1]),
        .adc2_clk  (adc_clk[2]),
        .adc2_i    (adc_i[2]),
        .adc2_q    (adc_q[2]),
        .adc3_clk  (adc_clk[3]),
        .adc3_i    (adc_i[3]),
        .adc3_q    (adc_q[3]),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .alarm     (alarm)
    );

    // ========================================================================
    // Failure reporting
    // ========================================================================

    string test_name;
    int    errors = 0;

    task automatic fail(string message);
        errors++;
        $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
        $error("%s", message);
        if (errors >= 8)
            $finish;
    endtask

    task automatic expect_equal(string what, longint got, longint expected);
        if (got !== expected)
            fail($sformatf("%s read 0x%08h, expected 0x%08h", what, got, expected));
    endtask

    task automatic expect_read(string what, int address, bit [31:0] expected);
        bit [31:0] data;
        spi_read(address, data);
        expect_equal(what, data, expected);
    endtask

    // ========================================================================
    // Reset and outputs
    // ========================================================================

    bit judge_outputs = 0;

    always @(posedge core_clk) begin
        if (judge_outputs && rst_n) begin
            if ($isunknown(alarm))
                fail("alarm pins unknown after reset");
            if ($isunknown(spi_miso))
                fail("spi_miso unknown after reset");
            if ($isunknown(scan_out))
                fail("scan_out unknown after reset");
            if (spi_cs_n && spi_miso !== 1'b0)
                fail("spi_miso not 0 while spi_cs_n is high");
        end
    end

    // The pins are updated once per epoch, after the evaluation. The shortest
    // epoch is 2048 cycles and an evaluation may end late by a timeout, so
    // two changes closer than 1024 cycles can only be two updates in one epoch.
    longint last_alarm_change = -100000;

    always @(alarm) begin
        if (judge_outputs && rst_n && !$isunknown(alarm)) begin
            if (cycle - last_alarm_change < 1024)
                fail($sformatf("alarm pins changed twice within %0d cycles", cycle - last_alarm_change));
            last_alarm_change = cycle;
        end
    end

    task automatic apply_reset(longint low_ps);
        judge_outputs = 0;
        clear_core_edge();
        rst_n = 1'b0;
        #(low_ps);
        clear_core_edge();
        rst_n = 1'b1;
        reset_bench_state();
        repeat (4) @(posedge core_clk);
        judge_outputs = 1;
    endtask

    // ========================================================================
    // Epoch timing
    // ========================================================================

    // The strobe of epoch strobe_ref fell in cycles (strobe_low, strobe_high].
    // A read samples its register between 82 and 128 cycles after the frame
    // starts (rising edge 16 to the falling edge after edge 24).
    int     period = 132990;
    int     strobe_ref;
    longint strobe_low;
    longint strobe_high;
    int     epoch_now;

    localparam int SAMPLE_EARLY = 82;
    localparam int SAMPLE_LATE  = 128;

    // A window opens once the epoch's results and evaluation are done: the
    // dump of 1 + 8 x CHANNELS words at 4.25 core cycles a word for the dump
    // and its read, plus 300 cycles for the crossings and pipelines. A write
    // that must land in the epoch starts at least 310 cycles before the next
    // strobe.
    function automatic longint window_open(int epoch);
        return strobe_high + longint'(epoch - strobe_ref) * period + 300 + (17 * (1 + 8 * channels)) / 4;
    endfunction

    function automatic longint window_close(int epoch);
        return strobe_low + longint'(epoch - strobe_ref) * period + period - 310;
    endfunction

    task automatic epoch_sync();
        bit [31:0] first;
        bit [31:0] value;
        longint    previous_start;
        longint    probe;

        spi_read(REG_EPOCH_COUNT, first);
        previous_start = frame_start_cycle;
        forever begin
            spi_read(REG_EPOCH_COUNT, value);
            if (value != first)
                break;
            previous_start = frame_start_cycle;
            if (cycle > previous_start + 2 * period + 1000) begin
                fail("EPOCH_COUNT does not advance");
                return;
            end
        end
        expect_equal("EPOCH_COUNT step", value, (first + 1) % 250);
        strobe_ref  = value;
        strobe_low  = previous_start + SAMPLE_EARLY;
        strobe_high = frame_start_cycle + SAMPLE_LATE;

        // Narrow the bounds with a read centred on them in the next epoch
        repeat (1) begin
            probe = (strobe_low + strobe_high) / 2 + period * 1 - (SAMPLE_EARLY + SAMPLE_LATE) / 2;
            while (cycle < probe - 1)
                @(posedge core_clk);
            @(posedge core_clk);
            #1000;
            spi_read_now(REG_EPOCH_COUNT, value);
            strobe_ref  = strobe_ref + 1;
            strobe_low  = strobe_low + period;
            strobe_high = strobe_high + period;
            if (value == strobe_ref % 250) begin
                if (frame_start_cycle + SAMPLE_LATE < strobe_high)
                    strobe_high = frame_start_cycle + SAMPLE_LATE;
            end else if (value == (strobe_ref + 249) % 250) begin
                if (frame_start_cycle + SAMPLE_EARLY > strobe_low)
                    strobe_low = frame_start_cycle + SAMPLE_EARLY;
            end else begin
                fail($sformatf("EPOCH_COUNT read %0d near epoch %0d", value, strobe_ref));
            end
        end
        epoch_now = strobe_ref;
        $display("epoch %0d strobe in cycles %0d to %0d", strobe_ref, strobe_low, strobe_high);
    endtask

    // ========================================================================
    // Reference
    // ========================================================================

    chip_reference reference;
    bit model_on = 1;
    bit latch_reads_on = 0;

    task automatic check_pins(int epoch);
        if (!model_on || !reference.expected_pins.exists(epoch))
            return;
        if (alarm !== reference.expected_pins[epoch])
            fail($sformatf("alarm pins %b after epoch %0d, expected %b", alarm, epoch, reference.expected_pins[epoch]));
    endtask

    // Move to the window of the next epoch and judge the one just evaluated
    task automatic next_window();
        epoch_now++;
        if (cycle > window_open(epoch_now) + period - 700)
            fail($sformatf("bench fell behind epoch %0d", epoch_now));
        while (cycle < window_open(epoch_now))
            @(posedge core_clk);
        if (latch_reads_on)
            read_latch_count();
        if (model_on)
            reference.step(epoch_now);
        check_pins(epoch_now);
    endtask

    task automatic check_in_window();
        if (frame_start_cycle > window_close(epoch_now))
            fail($sformatf("a timed write slipped out of the window of epoch %0d", epoch_now));
    endtask

    // ========================================================================
    // Register writes mirrored into the reference
    // ========================================================================

    task automatic write_chip(int address, bit [31:0] data);
        spi_write(address, data);
        if (reference.evaluating())
            check_in_window();
        case (address)
            REG_CONTROL:       reference.control_write(data[0], epoch_now);
            REG_CMC_DEPTH:     reference.spine.write_cmc_depth(data);
            REG_CMC_THRESHOLD: reference.spine.cmc_threshold = data[15:0];
            REG_SD_THRESHOLD:  reference.spine.sd_threshold  = data[15:0];
            REG_XB_THRESHOLD:  reference.spine.xb_threshold  = data[15:0];
            default: begin
                if (address >= REG_BAND_SCALE && address < REG_BAND_SCALE + 4)
                    reference.spine.band_scale[address - REG_BAND_SCALE] = data[15:0];
                if (address >= REG_SLOT_CONFIG && address < REG_SLOT_CONFIG + 10)
                    reference.spine.slot_config[address - REG_SLOT_CONFIG] = data[9:0];
            end
        endcase
    endtask

    task automatic set_if(int band, int units);
        spi_write(band_address(band, IF_WORD), units << 20);
        reference.bands.if_units[band] = units;
    endtask

    task automatic set_carrier(int band, int channel, int units);
        spi_write(channel_address(band, channel, CARRIER_WORD), units << 20);
        reference.bands.word_units[band][channel] = units;
    endtask

    task automatic set_enable(int band, int mask);
        spi_write(band_address(band, CHANNEL_ENABLE), mask);
        check_in_window();
        reference.bands.set_enable(band, mask, epoch_now);
    endtask

    // A carrier or code word changed for steps x 13 core cycles, that is for
    // exactly steps x 4 samples, in the window of the current epoch
    task automatic word_jump(int band, int channel, bit code, int units, int steps);
        longint    start;
        int        address;
        bit [31:0] base;
        address = channel_address(band, channel, code ? CODE_WORD : CARRIER_WORD);
        base    = code ? 0 : (reference.bands.word_units[band][channel] << 20);
        spi_write(address, base + (units << 20));
        start = frame_start_cycle;
        spi_write_at(start + 13 * steps, address, base);
        check_in_window();
        reference.bands.add_jump(band, channel, epoch_now, code, longint'(units) * steps * 4);
    endtask

    // ========================================================================
    // Alarm log
    // ========================================================================

    task automatic read_log_record();
        bit [31:0] record;
        spi_read(REG_LOG_DATA, record);
        if (reference.log.count() == 0)
            expect_equal("LOG_DATA of an empty log", record, 0);
        else if (!reference.take_record(record))
            fail($sformatf("LOG_DATA read %08h, expected a record such as %08h", record, reference.oldest()));
    endtask

    task automatic check_log_count();
        expect_read("LOG_COUNT", REG_LOG_COUNT, reference.log.count());
    endtask

    task automatic drain_log(int limit);
        bit [31:0] status;
        $display("drain of %0d records from cycle %0d", reference.log.count(), cycle);
        check_log_count();
        for (int i = 0; i < limit && reference.log.count() > 0; i++)
            read_log_record();
        check_log_count();
        spi_read(REG_STATUS, status);
        expect_equal("STATUS.log_overflow", status[STATUS_LOG_OVERFLOW], reference.log.overflow);
    endtask

    task automatic reset_bench_state();
        last_alarm_change = -100000;
        reference.reset();
    endtask

    // ========================================================================
    // Common set-up
    // ========================================================================

    task automatic read_channels();
        bit [31:0] data;
        spi_read(band_address(0, BAND_INFO), data);
        if (data[15:8] != 8'h01 || data[3:0] < 6 || data[3:0] > 10 || data[31:16] != 0 || data[7:4] != 0)
            fail($sformatf("BAND_INFO read %08h", data));
        channels = data[3:0];
        reference.spine.channels = channels;
        reference.bands.channels = channels;
    endtask

    function automatic bit [31:0] band_info_value();
        return 32'h0000_0100 | channels;
    endfunction

    function automatic int all_channels();
        return (1 << channels) - 1;
    endfunction

    task automatic start_chip(int epoch_period);
        apply_reset(200000);
        read_channels();
        write_chip(REG_EPOCH_PERIOD, epoch_period);
        period = epoch_period;
        epoch_sync();
    endtask

    task automatic enable_evaluation();
        write_chip(REG_CONTROL, 1);
    endtask

    // Idle epochs read back records while the window leaves room, except
    // in the last one, which is left to the caller's writes
    task automatic idle_epochs(int count);
        for (int i = 0; i < count; i++) begin
            next_window();
            while (i < count - 1 && reference.log.count() > 0 && cycle + 330 < window_close(epoch_now))
                read_log_record();
        end
    endtask

    `include "cmc_chip_runs.sv"

    // ========================================================================
    // Run selection
    // ========================================================================

    longint watchdog_cycles = 400000;

    initial begin
        wait (clocks_started);
        reference = new(channels);
        build_ca_codes();
        for (int b = 0; b < 4; b++)
            start_adc(b, adc_offset_ps[b]);
        samples_ready = 1;

        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        $display("run %s: core period %0d ps", test_name, core_ps);

        case (test_name)
            "workload":    run_workload();
            "spi_frames":  run_spi_frames();
            "clock_stop":  run_clock_stop();
            "held_access": run_held_access();
            "after_reset": run_after_reset();
            "median":      run_median();
            "resets":      run_resets();
            "cmc_depth":   run_cmc_depth();
            "log":         run_log();
            default:       fail($sformatf("unknown run %s", test_name));
        endcase

        $display("run %s: %0d records expected, %0d cycles", test_name, reference.records_expected, cycle);
        if (errors == 0)
            $display("BENCH PASS");
        $finish;
    end

    initial begin
        wait (clocks_started);
        while (cycle < watchdog_cycles)
            @(posedge core_clk);
        fail("watchdog");
        $finish;
    end

endmodule
