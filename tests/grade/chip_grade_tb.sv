// ============================================================================
// chip_grade_tb.sv: chip registers and CONTROL[0] clears at 6.982 ns
// ============================================================================

`timescale 1ps/1ps

module chip_grade_tb;

    `include "grade_harness.svh"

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

    localparam bit [31:0] CHIP_ID_VALUE = 32'h434D4321;
    localparam int        GRADE_PERIOD  = 143220;
    localparam int        SHORT_PERIOD  = 2048;

    // ========================================================================
    // Failure reporting
    // ========================================================================

    string run_name;
    int    errors = 0;
    int    checks = 0;
    bit    bad_reference = 0;

    task automatic fail(string message);
        errors++;
        $display("GRADE FAIL %s: %s (cycle %0d)", run_name, message, cycle);
        if (errors >= 10) begin
            $error("GRADE FAIL");
            $finish;
        end
    endtask

    task automatic expect_equal(string what, longint got, longint expected);
        checks++;
        if (got !== expected)
            fail($sformatf("%s is 0x%08h, expected 0x%08h", what, got, expected));
    endtask

    // ========================================================================
    // Accesses, each matched to the cycle in which chip_regs decodes it
    // ========================================================================

    // Access error as the interface document sets and clears it
    bit error_expected = 0;

    task automatic take_decode(input bit read, input int address, input bit [31:0] data, output decode_t seen);
        longint latency;
        longint limit;
        limit = cycle + 40;
        while (decodes.size() == 0 && cycle < limit)
            @(posedge core_clk);
        if (decodes.size() == 0) begin
            fail($sformatf("no decode of the %s frame to 0x%04h", read ? "read" : "write", address));
            seen = '{-1, read, 15'(address), data, 0};
            return;
        end
        seen = decodes.pop_front();
        if (decodes.size() != 0)
            fail($sformatf("%0d more decodes after one frame", decodes.size()));
        if (seen.read !== read || seen.address !== 15'(address) || (!read && seen.data !== data))
            fail($sformatf("decode %s 0x%04h 0x%08h for frame %s 0x%04h 0x%08h", seen.read ? "read" : "write",
                           seen.address, seen.data, read ? "read" : "write", address, data));

        // A frame is issued at its 16th or 48th rising edge, and the core must
        // decode it after that edge and well inside the frame
        latency = seen.cycle - frame_issue_cycle;
        if (latency < 1 || latency > 16)
            fail($sformatf("decode %0d cycles after the issuing edge", latency));
        if (latency < decode_latency_min)
            decode_latency_min = latency;
        if (latency > decode_latency_max)
            decode_latency_max = latency;
    endtask

    task automatic spi_write(input int address, input bit [31:0] data, output decode_t seen);
        bit [31:0] unused;
        spi_frame(48, {1'b0, 15'(address), data, 8'h00}, unused);
        take_decode(0, address, data, seen);
    endtask

    task automatic spi_read(input int address, output bit [31:0] data, output decode_t seen);
        spi_frame(56, {1'b1, 15'(address), 40'h0}, data);
        take_decode(1, address, 0, seen);
    endtask

    task automatic write_reg(int address, bit [31:0] data);
        decode_t seen;
        spi_write(address, data, seen);
    endtask

    task automatic check_read(string name, int address, bit [31:0] expected);
        bit [31:0] data;
        decode_t   seen;
        spi_read(address, data, seen);
        expect_equal(name, data, expected);
    endtask

    task automatic check_status(bit [3:0] held);
        check_read("STATUS", ADDR_STATUS, {21'd0, 1'b0, 1'b0, error_expected, 4'd0, held});
    endtask

    task automatic clear_error();
        write_reg(ADDR_STATUS, 32'h0000_0100);
        error_expected = 0;
    endtask

    // A write takes effect in its decode cycle, and the register that it sets
    // holds the new value from the next cycle
    bit        effect_due = 0;
    bit [14:0] effect_address;
    bit [31:0] effect_data;

    always @(negedge core_clk) begin
        if (effect_due) begin
            case (effect_address)
                ADDR_CONTROL: begin
                    expect_equal("evaluation enable after its write", dut.u_chip_regs.eval_enable, effect_data[0]);
                    expect_equal("alarm_latch after its write", dut.u_chip_regs.alarm_latch, effect_data[1]);
                end
                ADDR_EPOCH_PERIOD:
                    expect_equal("epoch period after its write", dut.u_chip_regs.epoch_period,
                                 effect_data[23:0] < SHORT_PERIOD ? SHORT_PERIOD : effect_data[23:0]);
                ADDR_SOFT_RESET:
                    expect_equal("soft resets after their write", dut.u_chip_regs.band_soft_reset, effect_data[3:0]);
                ADDR_ALARM_MASK:
                    expect_equal("alarm mask after its write", dut.u_chip_regs.alarm_mask, effect_data[3:0]);
                default: ;
            endcase
        end
        effect_due     = rst_n && dut.u_chip_regs.state == 2'd1 && !dut.u_chip_regs.access_read;
        effect_address = dut.u_chip_regs.access_addr;
        effect_data    = dut.u_chip_regs.access_wdata;
    end

    // ========================================================================
    // Epoch strobes as seen at the epoch timer
    // ========================================================================

    // Epoch number of the strobe with index i since rst_n, checked against
    // the timer's own number
    function automatic int epoch_of(int index);
        return index % 250;
    endfunction

    int strobes_checked = 0;

    always @(negedge core_clk) begin
        while (strobes_checked < strobe_number.size()) begin
            if (strobe_number[strobes_checked] != epoch_of(strobes_checked))
                fail($sformatf("strobe %0d carries epoch number %0d", strobes_checked,
                               strobe_number[strobes_checked]));
            strobes_checked++;
        end
    end

    // Index of the last strobe in or before a cycle, -1 for none
    function automatic int strobe_before(longint when);
        int index;
        index = -1;
        foreach (strobe_cycle[i])
            if (strobe_cycle[i] <= when)
                index = i;
        return index;
    endfunction

    task automatic wait_strobes(int count, longint limit_cycles);
        int     target;
        longint limit;
        target = strobe_cycle.size() + count;
        limit  = cycle + limit_cycles;
        while (strobe_cycle.size() < target && cycle < limit)
            @(posedge core_clk);
        if (strobe_cycle.size() < target)
            fail($sformatf("%0d strobes missing after %0d cycles", target - strobe_cycle.size(), limit_cycles));
    endtask

    task automatic wait_strobe_index(int index, longint limit_cycles);
        longint limit;
        limit = cycle + limit_cycles;
        while (strobe_cycle.size() <= index && cycle < limit)
            @(posedge core_clk);
        if (strobe_cycle.size() <= index)
            fail($sformatf("no strobe %0d after %0d cycles", index, limit_cycles));
    endtask

    // Updates of the alarm state in a range of cycles
    function automatic int updates_between(longint first, longint last);
        int count;
        count = 0;
        foreach (update_cycle[i])
            if (update_cycle[i] >= first && update_cycle[i] <= last)
                count++;
        return count;
    endfunction

    // Wait for the first update after a cycle and return its cycle
    task automatic wait_update(input longint after, input longint limit_cycles, output longint found);
        longint limit;
        limit = cycle + limit_cycles;
        found = -1;
        while (found < 0 && cycle < limit) begin
            foreach (update_cycle[i])
                if (found < 0 && update_cycle[i] > after)
                    found = update_cycle[i];
            if (found < 0)
                @(posedge core_clk);
        end
        if (found < 0)
            fail($sformatf("no update of the alarm state after cycle %0d", after));
        wait_cycle(cycle + 2);
    endtask

    // ========================================================================
    // Pads
    // ========================================================================

    // The pins change only in the cycle after an update, and never read
    // unknown once the reset is over
    bit       judge_pins = 0;
    bit [3:0] pins_before = 0;

    always @(negedge core_clk) begin
        if (judge_pins) begin
            if ($isunknown(alarm) || $isunknown(spi_miso))
                fail("alarm pins or spi_miso unknown after reset");
            else if (alarm !== pins_before && (update_cycle.size() == 0 || update_cycle[$] != cycle - 1))
                fail($sformatf("alarm pins changed from %b to %b outside the cycle after an update",
                               pins_before, alarm));
            if (spi_cs_n && spi_miso !== 1'b0)
                fail("spi_miso not 0 while spi_cs_n is high");
        end
        pins_before = alarm;
    end

    task automatic apply_reset();
        judge_pins = 0;
        rst_n = 1'b0;
        #(200000);
        rst_n = 1'b1;
        clear_probes();
        error_expected = 0;
        repeat (8) @(posedge core_clk);
        judge_pins = 1;
    endtask

    // ========================================================================
    // Run registers: every chip register over SPI
    // ========================================================================

    int channels = 6;

    task automatic read_channels();
        bit [31:0] data;
        decode_t   seen;
        spi_read(band_address(0, BAND_INFO), data, seen);
        checks++;
        if (data[31:16] != 0 || data[15:8] != 8'h01 || data[7:4] != 0 || data[3:0] < 6 || data[3:0] > 10)
            fail($sformatf("BAND_INFO reads 0x%08h", data));
        channels = data[3:0];
    endtask

    task automatic check_epoch_count();
        bit [31:0] data;
        decode_t   seen;
        int        index;
        spi_read(ADDR_EPOCH_COUNT, data, seen);
        index = strobe_before(seen.cycle);
        expect_equal("EPOCH_COUNT", data, index < 0 ? 0 : epoch_of(index));
    endtask

    task automatic run_registers();
        int        scale [4] = '{16384, 21026, 21940, 21383};
        int        refused [9] = '{'h0E, 'h0F, 'h14, 'h1F, 'h2A, 'h30, 'h3F, 'h0040, 'h3FFF};
        bit [31:0] data;
        decode_t   seen;
        longint    start;

        apply_reset();

        // Reset values
        check_read("CHIP_ID", ADDR_CHIP_ID, CHIP_ID_VALUE);
        check_read("CONTROL", ADDR_CONTROL, 0);
        check_read("EPOCH_PERIOD", ADDR_EPOCH_PERIOD, 132990);
        check_read("SOFT_RESET", ADDR_SOFT_RESET, 0);
        check_status(4'd0);
        check_epoch_count();
        check_read("CMC_DEPTH", ADDR_CMC_DEPTH, 10);
        check_read("CMC_THRESHOLD", ADDR_CMC_THRESHOLD, 'hFFFF);
        check_read("SD_THRESHOLD", ADDR_SD_THRESHOLD, 'hFFFF);
        check_read("XB_THRESHOLD", ADDR_XB_THRESHOLD, 'hFFFF);
        check_read("LOG_COUNT", ADDR_LOG_COUNT, 0);
        check_read("LOG_DATA", ADDR_LOG_DATA, 0);
        check_read("ALARM", ADDR_ALARM, 0);
        check_read("ALARM_MASK", ADDR_ALARM_MASK, 0);
        for (int b = 0; b < 4; b++)
            check_read($sformatf("BAND_SCALE[%0d]", b), ADDR_BAND_SCALE + b, 16384);
        for (int k = 0; k < 10; k++)
            check_read($sformatf("SLOT_CONFIG[%0d]", k), ADDR_SLOT_CONFIG + k, 0);

        // CONTROL and the alarm-state clears
        write_reg(ADDR_CONTROL, 32'hFFFF_FFFE);
        check_read("CONTROL", ADDR_CONTROL, 2);
        write_reg(ADDR_ALARM, 32'hFFFF_FFFF);
        check_read("ALARM after a clear with alarm_latch 1", ADDR_ALARM, 0);
        write_reg(ADDR_CONTROL, 0);
        check_read("CONTROL", ADDR_CONTROL, 0);
        write_reg(ADDR_ALARM, 32'h0000_000F);
        check_read("ALARM after a clear with alarm_latch 0", ADDR_ALARM, 0);

        // EPOCH_PERIOD with its floor and reserved bits
        write_reg(ADDR_EPOCH_PERIOD, 32'hFFFF_F000);
        check_read("EPOCH_PERIOD", ADDR_EPOCH_PERIOD, 32'h00FF_F000);
        write_reg(ADDR_EPOCH_PERIOD, 100);
        check_read("EPOCH_PERIOD below the floor", ADDR_EPOCH_PERIOD, SHORT_PERIOD);
        write_reg(ADDR_EPOCH_PERIOD, 32'hAB00_0000 | GRADE_PERIOD);
        check_read("EPOCH_PERIOD", ADDR_EPOCH_PERIOD, GRADE_PERIOD);

        // CMC_DEPTH limits act on [4:0]
        write_reg(ADDR_CMC_DEPTH, 0);
        check_read("CMC_DEPTH written 0", ADDR_CMC_DEPTH, 1);
        write_reg(ADDR_CMC_DEPTH, 31);
        check_read("CMC_DEPTH written 31", ADDR_CMC_DEPTH, 24);
        write_reg(ADDR_CMC_DEPTH, 32'hFFFF_FFE7);
        check_read("CMC_DEPTH", ADDR_CMC_DEPTH, 7);
        write_reg(ADDR_CMC_DEPTH, 10);
        check_read("CMC_DEPTH", ADDR_CMC_DEPTH, 10);

        // Thresholds, scales and slots
        for (int t = 0; t < 3; t++) begin
            write_reg(ADDR_CMC_THRESHOLD + t, 32'hABCD_1234 + t);
            check_read($sformatf("threshold 0x%02h", ADDR_CMC_THRESHOLD + t), ADDR_CMC_THRESHOLD + t, 'h1234 + t);
        end
        for (int b = 0; b < 4; b++) begin
            write_reg(ADDR_BAND_SCALE + b, 32'hFFFF_0000 | scale[b]);
            check_read($sformatf("BAND_SCALE[%0d]", b), ADDR_BAND_SCALE + b, scale[b]);
        end
        for (int k = 0; k < 10; k++) begin
            write_reg(ADDR_SLOT_CONFIG + k, 32'hFFFF_FC00 | ((k * 97 + 5) & 'h3FF));
            check_read($sformatf("SLOT_CONFIG[%0d]", k), ADDR_SLOT_CONFIG + k, (k * 97 + 5) & 'h3FF);
        end

        // ALARM_MASK at 0x0D sets no access error
        write_reg(ADDR_ALARM_MASK, 32'hFFFF_FFFA);
        check_read("ALARM_MASK", ADDR_ALARM_MASK, 'hA);
        write_reg(ADDR_ALARM_MASK, 0);
        check_read("ALARM_MASK", ADDR_ALARM_MASK, 0);
        check_status(4'd0);

        // Read-only registers ignore writes without an error
        write_reg(ADDR_CHIP_ID, 0);
        write_reg(ADDR_EPOCH_COUNT, 32'hFFFF_FFFF);
        write_reg(ADDR_LOG_COUNT, 32'hFFFF_FFFF);
        write_reg(ADDR_LOG_DATA, 32'hFFFF_FFFF);
        check_read("CHIP_ID after a write", ADDR_CHIP_ID, CHIP_ID_VALUE);
        check_read("LOG_COUNT after a write", ADDR_LOG_COUNT, 0);
        check_read("LOG_DATA of an empty log", ADDR_LOG_DATA, 0);
        check_status(4'd0);

        // Unlisted addresses are refused, and STATUS clears the flag on a 1
        foreach (refused[i]) begin
            check_read($sformatf("refused address 0x%04h", refused[i]), refused[i], 0);
            error_expected = 1;
            check_status(4'd0);
            write_reg(ADDR_STATUS, 32'hFFFF_FEFF);
            check_status(4'd0);
            clear_error();
            check_status(4'd0);
        end
        write_reg('h0E, 32'h1234_5678);
        error_expected = 1;
        check_status(4'd0);
        clear_error();

        // Band register space
        for (int b = 0; b < 4; b++) begin
            spi_read(band_address(b, BAND_INFO), data, seen);
            expect_equal($sformatf("BAND_INFO of band %0d", b), data, 32'h0000_0100 | channels);
            write_reg(band_address(b, IF_WORD), 32'h1357_9BDF + b);
            check_read($sformatf("IF_WORD of band %0d", b), band_address(b, IF_WORD), 32'h1357_9BDF + b);
            write_reg(band_address(b, LATCH_COUNT), 32'hFFFF_FFFF);
            error_expected = 1;
            check_status(4'd0);
            clear_error();
            check_read($sformatf("unimplemented address of band %0d", b), band_address(b, 'h010), 0);
            error_expected = 1;
            check_status(4'd0);
            clear_error();
        end

        // SOFT_RESET holds the bands, which then refuse their accesses
        write_reg(ADDR_SOFT_RESET, 32'hFFFF_FFF5);
        check_read("SOFT_RESET", ADDR_SOFT_RESET, 5);
        check_status(4'b0101);
        check_read("IF_WORD of a held band", band_address(2, IF_WORD), 0);
        error_expected = 1;
        check_status(4'b0101);
        clear_error();
        check_read("IF_WORD of a running band", band_address(1, IF_WORD), 32'h1357_9BDF + 1);
        write_reg(ADDR_SOFT_RESET, 0);
        check_read("SOFT_RESET", ADDR_SOFT_RESET, 0);
        check_status(4'd0);
        check_read("IF_WORD after the soft reset", band_address(2, IF_WORD), 0);

        // EPOCH_COUNT and the strobe spacing at the floor
        write_reg(ADDR_EPOCH_PERIOD, SHORT_PERIOD);
        wait_strobes(1, 4 * SHORT_PERIOD);
        start = strobe_cycle.size();
        for (int i = 0; i < 6; i++) begin
            check_epoch_count();
            wait_cycle(cycle + 700);
        end
        for (int i = start; i < strobe_cycle.size(); i++)
            expect_equal($sformatf("strobe spacing before strobe %0d", i), strobe_cycle[i] - strobe_cycle[i - 1],
                         SHORT_PERIOD);
        checks++;
        if (strobe_cycle.size() - start < 2)
            fail("fewer than 2 strobes at the floor");
        write_reg(ADDR_EPOCH_PERIOD, GRADE_PERIOD);
        check_read("EPOCH_PERIOD", ADDR_EPOCH_PERIOD, GRADE_PERIOD);

        check_status(4'd0);
        $display("run %s: writes and reads decoded %0d to %0d cycles after their issuing edge", run_name,
                 decode_latency_min, decode_latency_max);
    endtask

    // ========================================================================
    // Run control_clear: CONTROL[0] cleared for the EPOCH_PERIOD write
    // ========================================================================

    task automatic drain_log(bit type3_only);
        bit [31:0] count;
        bit [31:0] record;
        decode_t   seen;
        spi_read(ADDR_LOG_COUNT, count, seen);
        for (int i = 0; i < count; i++) begin
            spi_read(ADDR_LOG_DATA, record, seen);
            checks++;
            if (type3_only && (record[23:20] != 4'hF || record[19:18] != 2'd3 || record[17:0] != 0))
                fail($sformatf("record 0x%08h during the warm-up is not of type 3", record));
        end
        check_read("LOG_COUNT after the drain", ADDR_LOG_COUNT, 0);
    endtask

    // No record, no alarm bit and quiet pins after the update of an epoch
    task automatic check_clean(string when);
        expect_equal($sformatf("alarm pins %s", when), alarm, 0);
        check_read($sformatf("ALARM %s", when), ADDR_ALARM, 0);
        check_read($sformatf("LOG_COUNT %s", when), ADDR_LOG_COUNT, 0);
    endtask

    // Channels enabled in every band, slots over all four bands, evaluation
    // on. The first epochs after the enable have depths under 3, raise
    // unavailable phase tests and are drained.
    task automatic start_evaluation();
        longint update;
        apply_reset();
        read_channels();
        write_reg(ADDR_EPOCH_PERIOD, SHORT_PERIOD);
        for (int b = 0; b < 4; b++)
            write_reg(band_address(b, CHANNEL_ENABLE), (1 << channels) - 1);
        for (int k = 0; k < channels; k++)
            write_reg(ADDR_SLOT_CONFIG + k, 32'h0000_03FF);
        write_reg(ADDR_CONTROL, 1);
        wait_strobes(6, 8 * SHORT_PERIOD);
        drain_log(1);
        wait_strobes(1, 2 * SHORT_PERIOD);
        wait_update(strobe_cycle[$], SHORT_PERIOD, update);
        check_clean("after the warm-up");
    endtask

    task automatic run_control_clear();
        decode_t   seen;
        longint    last_update;
        longint    clear_cycle;
        longint    write_cycle;
        longint    set_cycle;
        longint    frozen_update;
        longint    target;
        longint    offset;
        int        write_strobe;
        int        frozen;
        bit [31:0] expected_record;

        start_evaluation();

        // Case 1: clear between evaluations, after the update of an epoch
        last_update = update_cycle[$];
        spi_write(ADDR_CONTROL, 0, seen);
        clear_cycle = seen.cycle;
        spi_write(ADDR_EPOCH_PERIOD, GRADE_PERIOD, seen);
        write_cycle  = seen.cycle;
        write_strobe = strobe_before(write_cycle);
        checks++;
        if (strobe_before(clear_cycle) != strobe_before(last_update) || clear_cycle <= last_update)
            fail($sformatf("clear in cycle %0d is not between the update in %0d and the next strobe", clear_cycle,
                           last_update));
        $display("case 1: update in cycle %0d, CONTROL[0] cleared in %0d, EPOCH_PERIOD written in %0d", last_update,
                 clear_cycle, write_cycle);

        wait_strobe_index(write_strobe + 3, 4 * GRADE_PERIOD);
        checks++;
        if (strobe_cycle[write_strobe + 1] - strobe_cycle[write_strobe] != SHORT_PERIOD
            && strobe_cycle[write_strobe + 1] - strobe_cycle[write_strobe] != GRADE_PERIOD)
            fail($sformatf("epoch of the write lasts %0d cycles",
                           strobe_cycle[write_strobe + 1] - strobe_cycle[write_strobe]));
        for (int i = write_strobe + 2; i < strobe_cycle.size(); i++)
            expect_equal("epoch after the write", strobe_cycle[i] - strobe_cycle[i - 1], GRADE_PERIOD);
        $display("case 1: the epoch of the write lasts %0d cycles, the next two %0d and %0d",
                 strobe_cycle[write_strobe + 1] - strobe_cycle[write_strobe],
                 strobe_cycle[write_strobe + 2] - strobe_cycle[write_strobe + 1],
                 strobe_cycle[write_strobe + 3] - strobe_cycle[write_strobe + 2]);
        spi_write(ADDR_CONTROL, 1, seen);
        set_cycle = seen.cycle;
        offset    = set_cycle - frame_start_cycle;
        expect_equal("updates while CONTROL[0] is 0", updates_between(clear_cycle + 2, set_cycle), 0);
        $display("case 1: third strobe in cycle %0d, CONTROL[0] set in %0d", strobe_cycle[$], set_cycle);

        // The epoch of the set is not evaluated, the next one is, and cleanly
        wait_strobes(1, GRADE_PERIOD + 100);
        wait_update(set_cycle, 4096 + 1000, last_update);
        expect_equal("updates before the next strobe", updates_between(set_cycle, strobe_cycle[$]), 0);
        check_clean("after case 1");
        $display("case 1: next strobe in cycle %0d, update in %0d, no record and no alarm bit", strobe_cycle[$],
                 last_update);

        // Case 2: clear 100 cycles after a strobe, before the first result of
        // its epoch, with the decode placed by the latency seen so far
        drain_log(0);
        target = strobe_cycle[$] + GRADE_PERIOD + 100 - offset;
        wait_cycle(target);
        spi_write(ADDR_CONTROL, 0, seen);
        clear_cycle = seen.cycle;
        frozen      = strobe_before(clear_cycle);
        checks++;
        if (frozen < 0 || clear_cycle > strobe_cycle[frozen] + 200 || seen.results != strobe_results[frozen])
            fail($sformatf("clear in cycle %0d is not ahead of the results of the strobe in %0d", clear_cycle,
                           strobe_cycle[frozen]));
        spi_write(ADDR_EPOCH_PERIOD, GRADE_PERIOD, seen);
        write_cycle = seen.cycle;
        $display("case 2: strobe of epoch %0d in cycle %0d, CONTROL[0] cleared in %0d, EPOCH_PERIOD written in %0d",
                 epoch_of(frozen), strobe_cycle[frozen], clear_cycle, write_cycle);

        wait_strobe_index(frozen + 3, 4 * GRADE_PERIOD);
        spi_write(ADDR_CONTROL, 1, seen);
        set_cycle = seen.cycle;
        expect_equal("updates while CONTROL[0] is 0", updates_between(clear_cycle + 2, set_cycle), 0);
        $display("case 2: third strobe in cycle %0d, CONTROL[0] set in %0d", strobe_cycle[$], set_cycle);

        // The frozen epoch ends by its timeout, with the 4,096 cycles counted
        // only while the evaluation clock runs
        wait_update(set_cycle, 4096 + 1000, frozen_update);
        checks++;
        if (frozen_update - set_cycle > 4096 - (clear_cycle - strobe_cycle[frozen]) + 300
            || frozen_update - set_cycle < 4096 - (clear_cycle - strobe_cycle[frozen]) - 16)
            fail($sformatf("frozen epoch updated %0d cycles after the set", frozen_update - set_cycle));
        expect_equal("alarm pins after the frozen epoch", alarm, 4'b1000);
        check_read("ALARM after the frozen epoch", ADDR_ALARM, 4'b1000);

        // Timeout first, then the phase test found unavailable, both under
        // the frozen epoch number
        expected_record = {8'(epoch_of(frozen) + (bad_reference ? 1 : 0)), 4'hF, 2'd3, 3'd0, 15'd0};
        check_read("LOG_COUNT after the frozen epoch", ADDR_LOG_COUNT, 2);
        check_read("first record of the frozen epoch", ADDR_LOG_DATA, expected_record);
        check_read("second record of the frozen epoch", ADDR_LOG_DATA, expected_record);
        check_read("LOG_COUNT after the records", ADDR_LOG_COUNT, 0);
        $display("case 2: update in cycle %0d, %0d cycles after the set", frozen_update, frozen_update - set_cycle);

        // The next epoch is evaluated in full and clears bit 3
        wait_strobes(1, GRADE_PERIOD + 100);
        wait_update(strobe_cycle[$], 4096 + 1000, last_update);
        check_clean("after case 2");
        $display("case 2: next strobe in cycle %0d, update in %0d, no record and no alarm bit", strobe_cycle[$],
                 last_update);
    endtask

    // ========================================================================
    // Run selection
    // ========================================================================

    initial begin
        bad_reference = $test$plusargs("bad_reference");
        if (!$value$plusargs("run=%s", run_name))
            run_name = "registers";
        $display("run %s: core_clk %0d ps, sample clocks %0d ps, spi_sck %0d ps%s", run_name, CORE_PS, SAMPLE_PS,
                 2 * SCK_HALF_PS, bad_reference ? ", spoiled reference" : "");
        case (run_name)
            "registers":     run_registers();
            "control_clear": run_control_clear();
            default:         fail("unknown run");
        endcase
        $display("run %s: %0d checks, %0d failed, %0d cycles", run_name, checks, errors, cycle);
        if (errors == 0) begin
            $display("GRADE PASS %s", run_name);
        end else begin
            $display("GRADE FAIL %s", run_name);
            $error("GRADE FAIL");
        end
        $finish;
    end

    initial begin
        wait_cycle(1600000);
        fail("watchdog");
        $error("GRADE FAIL");
        $finish;
    end

endmodule
