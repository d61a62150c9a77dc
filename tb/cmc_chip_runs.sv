// ============================================================================
// cmc_chip_runs.sv: the chip testbench runs
// ============================================================================

// 160 steps of 13 cycles, so every epoch holds exactly 640 samples
localparam int EPOCH_EXACT = 2080;

// Bring epoch_now up to the current window after untimed set-up writes
task automatic catch_up();
    $display("set-up written by cycle %0d", cycle);
    while (window_open(epoch_now + 1) <= cycle) begin
        epoch_now++;
        if (model_on)
            reference.step(epoch_now);
    end
    next_window();
endtask

// Open-loop channels on the band's IF word, offset by whole 2^-12 cycle
// steps. The IF word sits mid-range so that a word plus an offset of up to
// 2047 steps either way never wraps.
task automatic configure_band(int band, int dopplers [$]);
    set_if(band, 2048);
    foreach (dopplers[k])
        set_carrier(band, k, 2048 + dopplers[k]);
endtask

task automatic stop_records();
    next_window();
    write_chip(REG_CMC_THRESHOLD, 16'hFFFF);
    write_chip(REG_SD_THRESHOLD, 16'hFFFF);
    write_chip(REG_XB_THRESHOLD, 16'hFFFF);
    next_window();
    next_window();
endtask

task automatic check_status(string what, bit [31:0] expected);
    expect_read(what, REG_STATUS, expected);
endtask

task automatic clear_status();
    spi_write(REG_STATUS, 32'h0000_0700);
endtask

// Enables of all four bands, two to a window
task automatic enable_bands(int mask);
    next_window();
    set_enable(0, mask);
    set_enable(1, mask);
    next_window();
    set_enable(2, mask);
    set_enable(3, mask);
endtask

// ============================================================================
// workload: four bands tracking with the loops closed
// ============================================================================

task automatic run_workload();
    int       prn_taps_a [8] = '{2, 3, 4, 5, 1, 2, 1, 2};
    int       prn_taps_b [8] = '{6, 7, 8, 9, 9, 10, 8, 9};
    longint   if_word = 429496730;
    longint   chip_word = 107374182;
    longint   true_word [4][SATELLITES];
    longint   base_word [4][SATELLITES];
    bit [3:0] pins_seen [int];
    bit [31:0] data;
    bit [31:0] record;
    int       prn;
    int       record_count;
    longint   error_before;
    longint   error_after;

    watchdog_cycles = 300000;
    model_on = 0;
    stop_adc(3);
    #(100000);
    start_adc(3, 1100);
    start_chip(EPOCH_EXACT);

    // Band b carries PRN b+1 strongly and three more weakly, at about 105
    // word units per Hz. Channel 0 is set up for the strong one and starts
    // 4 kHz off it, and a loop that tracks pulls it to within 1.5 kHz in 12
    // epochs. The other channels run their loops on what they find.
    for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < SATELLITES; s++) begin
            sat_prn[b][s]           = (b + s) % 8;
            true_word[b][s]         = if_word + 105 * (600 * s - 900 + 250 * b);
            base_word[b][s]         = true_word[b][s] + 105 * ((b % 2 == 0) ? 4000 : -4000);
            sat_carrier_word[b][s]  = true_word[b][s];
            sat_carrier_phase[b][s] = 64'd37 * (b * 4 + s) << 24;
        end
        code_start_sample[b] = 0;
    end
    signal_on = 1;

    for (int b = 0; b < 4; b++) begin
        spi_write(band_address(b, IF_WORD), if_word);
        spi_write(band_address(b, CHIP_WORD), chip_word);
        spi_write(band_address(b, PLL_GAIN), (3 << 16) | 40);
        spi_write(band_address(b, DLL_GAIN), (1 << 16) | 30);
        spi_write(band_address(b, G1_TAPS), 'h204);
        spi_write(band_address(b, G1_INIT), 'h3FF);
        spi_write(band_address(b, G1_OUTPUT), 'h200);
        spi_write(band_address(b, G1_LENGTH), 1023);
        spi_write(band_address(b, G2_TAPS), 'h3A6);
        spi_write(band_address(b, CODE_LENGTH), 1023);
        spi_write(band_address(b, LOOP_CLOSE), all_channels());
        prn = sat_prn[b][0];
        spi_write(channel_address(b, 0, CARRIER_WORD), base_word[b][0]);
        spi_write(channel_address(b, 0, CODE_WORD), chip_word);
        spi_write(channel_address(b, 0, G2_INIT), 'h3FF);
        spi_write(channel_address(b, 0, G2_OUTPUT), (1 << (prn_taps_a[prn] - 1)) | (1 << (prn_taps_b[prn] - 1)));
    end
    for (int k = 0; k < 4; k++)
        write_chip(REG_SLOT_CONFIG + k, 10'h3F_F);
    write_chip(REG_SD_THRESHOLD, 16'h0400);
    write_chip(REG_XB_THRESHOLD, 16'h0400);
    write_chip(REG_CMC_THRESHOLD, 16'h0800);
    write_chip(REG_CMC_DEPTH, 4);
    expect_read("workload CARRIER_WORD before enable", channel_address(1, 0, CARRIER_WORD), base_word[1][0]);

    catch_up();
    enable_evaluation();

    // Every channel starts at code chip 0 when its enable lands, a few
    // samples after the frame ends, so the signal's code starts there too.
    next_window();
    for (int b = 0; b < 4; b++) begin
        spi_write(band_address(b, CHANNEL_ENABLE), all_channels());
        code_start_sample[b] = adc_samples[b] + 26;
    end

    repeat (12) begin
        next_window();
        pins_seen[epoch_now] = alarm;
    end

    // Each loop moved its word toward the satellite
    for (int b = 0; b < 4; b++) begin
        spi_read(channel_address(b, 0, CARRIER_WORD), data);
        error_before = base_word[b][0] - true_word[b][0];
        error_after  = longint'(data) - true_word[b][0];
        $display("band %0d carrier word error %0d -> %0d", b, error_before, error_after);
        if (error_after > 160000 || error_after < -160000)
            fail($sformatf("band %0d channel 0 carrier loop left the word %0d units off", b, error_after));
        spi_read(channel_address(b, 0, CODE_WORD), data);
        if (longint'(data) - chip_word > 300000 || chip_word - longint'(data) > 300000)
            fail($sformatf("band %0d channel 0 code loop moved the word to %0d", b, data));
    end

    // Records agree with the pins of their epoch
    expect_read("ALARM", REG_ALARM, alarm);
    spi_read(REG_LOG_COUNT, data);
    record_count = data;
    for (int i = 0; i < record_count && i < 6; i++) begin
        spi_read(REG_LOG_DATA, record);
        if (record[23:20] != 15 && record[23:20] >= 4)
            fail($sformatf("record %08h names an unconfigured slot", record));
        if (record[19:18] == 3 && record[23:20] != 15)
            fail($sformatf("type 3 record %08h names a slot", record));
        if (pins_seen.exists(record[31:24] + reference.result_lag) && !pins_seen[record[31:24] + reference.result_lag][record[19:18]])
            fail($sformatf("record %08h without its alarm pin", record));
    end
    $display("workload: %0d records", record_count);
endtask

// ============================================================================
// spi_frames: frame rules and the SPI reset
// ============================================================================

task automatic first_frame_after_reset();
    judge_outputs = 0;
    clear_core_edge();
    rst_n = 1'b0;
    #(200000);
    @(posedge core_clk);
    #1000;
    rst_n = 1'b1;
    reset_bench_state();
    @(posedge core_clk);
    #1000;
    judge_outputs = 1;
endtask

// Code registers of every channel read back after band-wide writes whose
// addresses share their low bits, so no write lands in a neighbour. Bands 0
// and 1 take every channel, bands 2 and 3 the first and the last.
function automatic bit [26:0] code_pattern(int band, int channel, int which);
    return 27'h5A5_A5A5 ^ (27'(band) << 23) ^ (27'(channel) << 19) ^ (27'(which) << 17) ^ (27'(channel + 1) * 27'h1_3579);
endfunction

task automatic check_code_registers();
    int        chosen [$];
    bit [31:0] wide [4] = '{32'h0000_2468, 32'h03C3_C3C3, 32'h0555_1111, 32'h000A_BCDE};
    int        wide_address [4] = '{CHIP_WORD, G1_TAPS, G2_TAPS, LOCK_THRESHOLD};
    bit [31:0] wide_mask [4] = '{32'hFFFF_FFFF, 32'h07FF_FFFF, 32'h07FF_FFFF, 32'h000F_FFFF};

    for (int b = 0; b < 4; b++) begin
        chosen.delete();
        for (int k = 0; k < channels; k++)
            if (b < 2 || k == 0 || k == channels - 1)
                chosen.push_back(k);
        foreach (chosen[i]) begin
            spi_write(channel_address(b, chosen[i], G2_INIT), code_pattern(b, chosen[i], 0));
            spi_write(channel_address(b, chosen[i], G2_OUTPUT), code_pattern(b, chosen[i], 1));
        end
        if (b < 2)
            foreach (wide[i])
                spi_write(band_address(b, wide_address[i]), wide[i] ^ (32'(b) << 3));
        foreach (chosen[i]) begin
            expect_read($sformatf("band %0d channel %0d G2_INIT", b, chosen[i]),
                        channel_address(b, chosen[i], G2_INIT), code_pattern(b, chosen[i], 0));
            expect_read($sformatf("band %0d channel %0d G2_OUTPUT", b, chosen[i]),
                        channel_address(b, chosen[i], G2_OUTPUT), code_pattern(b, chosen[i], 1));
        end
        if (b < 2)
            foreach (wide[i])
                expect_read($sformatf("band %0d register %0h", b, wide_address[i]), band_address(b, wide_address[i]),
                            (wide[i] ^ (32'(b) << 3)) & wide_mask[i]);
    end
endtask

task automatic run_spi_frames();
    bit [31:0] data;
    bit [31:0] first_record;
    bit [31:0] count;
    int        unlisted [7] = '{'h0D, 'h0F, 'h14, 'h2A, 'h2B, 'h2C, 'h3F};

    watchdog_cycles = 200000;

    // First frame after rst_n is a write, then a read
    first_frame_after_reset();
    spi_write_now(REG_SD_THRESHOLD, 32'h0000_1234);
    expect_read("SD_THRESHOLD after the first frame", REG_SD_THRESHOLD, 32'h1234);
    first_frame_after_reset();
    spi_read_now(REG_CHIP_ID, data);
    expect_equal("CHIP_ID in the first frame", data, 32'h434D_4301);
    read_channels();
    expect_read("ALARM", REG_ALARM, 0);

    // Reset values, read while short epochs with no channel raise type 3
    // records for the one-access check below
    expect_read("CONTROL",       REG_CONTROL,       0);
    expect_read("EPOCH_PERIOD",  REG_EPOCH_PERIOD,  132990);
    spi_write(REG_EPOCH_PERIOD, 100);
    expect_read("EPOCH_PERIOD clamp", REG_EPOCH_PERIOD, 2048);
    spi_write(REG_CONTROL, 32'hFFFF_FFFF);
    expect_read("CONTROL reserved bits", REG_CONTROL, 1);
    expect_read("SOFT_RESET",    REG_SOFT_RESET,    0);
    expect_read("STATUS",        REG_STATUS,        0);
    expect_read("CMC_DEPTH",     REG_CMC_DEPTH,     10);
    expect_read("CMC_THRESHOLD", REG_CMC_THRESHOLD, 16'hFFFF);
    expect_read("XB_THRESHOLD",  REG_XB_THRESHOLD,  16'hFFFF);
    for (int b = 0; b < 4; b++)
        expect_read($sformatf("BAND_SCALE[%0d]", b), REG_BAND_SCALE + b, 16384);
    for (int k = 0; k < 10; k++)
        expect_read($sformatf("SLOT_CONFIG[%0d]", k), REG_SLOT_CONFIG + k, 0);
    for (int b = 0; b < 4; b++)
        expect_read($sformatf("band %0d BAND_INFO", b), band_address(b, BAND_INFO), band_info_value());

    // Widths, clamps and reserved bits
    spi_write(REG_EPOCH_PERIOD, 32'hFFFF_FFFF);
    expect_read("EPOCH_PERIOD width", REG_EPOCH_PERIOD, 24'hFF_FFFF);

    // A period with bit 21 set in its last cycle brings no strobe for two
    // million cycles, so the count must not move while it is in force
    spi_read(REG_EPOCH_COUNT, count);
    spi_write(REG_EPOCH_PERIOD, 32'h0020_0801);
    repeat (4500) @(posedge core_clk);
    expect_read("EPOCH_COUNT under a long period", REG_EPOCH_COUNT, count);
    expect_read("EPOCH_PERIOD long", REG_EPOCH_PERIOD, 32'h0020_0801);
    spi_write(REG_CMC_DEPTH, 0);
    expect_read("CMC_DEPTH 0", REG_CMC_DEPTH, 1);
    spi_write(REG_CMC_DEPTH, 25);
    expect_read("CMC_DEPTH 25", REG_CMC_DEPTH, 24);
    spi_write(REG_CMC_DEPTH, 32'hFFFF_FFF7);
    expect_read("CMC_DEPTH reserved bits", REG_CMC_DEPTH, 23);
    spi_write(REG_CMC_THRESHOLD, 32'hABCD_1357);
    expect_read("CMC_THRESHOLD", REG_CMC_THRESHOLD, 32'h1357);
    spi_write(REG_BAND_SCALE + 2, 32'hFFFF_FFFF);
    expect_read("BAND_SCALE[2]", REG_BAND_SCALE + 2, 32'hFFFF);
    spi_write(REG_SLOT_CONFIG + 9, 32'hFFFF_FFFF);
    expect_read("SLOT_CONFIG[9]", REG_SLOT_CONFIG + 9, 32'h3FF);
    spi_write(band_address(2, IF_WORD), 32'h89AB_CDEF);
    expect_read("band 2 IF_WORD", band_address(2, IF_WORD), 32'h89AB_CDEF);
    spi_write(channel_address(3, channels - 1, G2_OUTPUT), 32'hFFFF_FFFF);
    expect_read("G2_OUTPUT of the last channel", channel_address(3, channels - 1, G2_OUTPUT), 32'h07FF_FFFF);

    check_code_registers();

    // Refused accesses
    expect_read("unmapped address", 'h1000, 0);
    check_status("STATUS after an unmapped read", 1 << STATUS_ACCESS_ERROR);
    clear_status();
    check_status("STATUS after clearing", 0);
    spi_write(band_address(1, BAND_INFO), 32'h5555_5555);
    check_status("STATUS after a write to BAND_INFO", 1 << STATUS_ACCESS_ERROR);
    clear_status();
    for (int b = 0; b < 4; b++) begin
        expect_read($sformatf("band %0d channel above CHANNELS", b), channel_address(b, channels, b % 4), 0);
        check_status("STATUS after a channel above CHANNELS", 1 << STATUS_ACCESS_ERROR);
        clear_status();
    end
    expect_read("band 2 address 0x200", band_address(2, 'h200), 0);
    check_status("STATUS after band address 0x200", 1 << STATUS_ACCESS_ERROR);
    clear_status();

    // Unlisted chip addresses, among them the three that differ from
    // CHIP_ID's neighbours LOG_COUNT, LOG_DATA and ALARM in bit 5 alone
    foreach (unlisted[i]) begin
        expect_read($sformatf("unlisted chip address %02h", unlisted[i]), unlisted[i], 0);
        check_status($sformatf("STATUS after unlisted address %02h", unlisted[i]), 1 << STATUS_ACCESS_ERROR);
        clear_status();
    end
    spi_write('h2C, 32'h0000_0077);
    check_status("STATUS after a write to an unlisted address", 1 << STATUS_ACCESS_ERROR);
    clear_status();

    // A write to a read-only chip register is dropped without an error
    spi_write(REG_CHIP_ID, 32'h1234_5678);
    check_status("STATUS after a write to CHIP_ID", 0);
    expect_read("CHIP_ID after a write to it", REG_CHIP_ID, 32'h434D_4301);

    // A frame cut short makes no access, and the next one is served
    spi_write(REG_SD_THRESHOLD, 32'h0000_2222);
    align_frame();
    spi_frame(30, {1'b0, 15'(REG_SD_THRESHOLD), 32'h5555_5555, 8'h00}, data);
    spi_write_now(REG_XB_THRESHOLD, 32'h0000_3333);
    expect_read("SD_THRESHOLD after a cut write", REG_SD_THRESHOLD, 32'h2222);
    expect_read("XB_THRESHOLD after a cut write", REG_XB_THRESHOLD, 32'h3333);
    align_frame();
    spi_frame(47, {1'b0, 15'(REG_SD_THRESHOLD), 32'h6666_6666, 8'h00}, data);
    spi_read_now(REG_SD_THRESHOLD, data);
    expect_equal("SD_THRESHOLD after a write one edge short", data, 32'h2222);
    align_frame();
    spi_frame(15, {1'b1, 15'(REG_LOG_DATA), 40'h0}, data);
    spi_read_now(REG_CHIP_ID, data);
    expect_equal("CHIP_ID after a read cut before its 16th edge", data, 32'h434D_4301);

    // Extra edges are ignored and MISO stays 0 through them
    align_frame();
    spi_frame(52, {1'b0, 15'(REG_SD_THRESHOLD), 32'h0000_4444, 8'h00}, data);
    expect_read("SD_THRESHOLD after extra edges", REG_SD_THRESHOLD, 32'h4444);
    align_frame();
    spi_frame(60, {1'b1, 15'(REG_CHIP_ID), 40'h0}, data);
    expect_equal("CHIP_ID with extra edges", frame_bits[35:4], 32'h434D_4301);
    expect_equal("MISO on extra edges", frame_bits[3:0], 0);

    // A read whose data is late returns all ones. The 16th rising edge to
    // the falling edge after the 24th is 6.8 ns here, less than the two core
    // edges that any synchronizer into core_clk needs.
    align_frame();
    spi_frame(56, {1'b1, 15'(REG_CHIP_ID), 40'h0}, data, 400);
    expect_equal("late read", data, 32'hFFFF_FFFF);
    check_status("STATUS after a late read", 1 << STATUS_LATE_READ);
    clear_status();
    check_status("STATUS after clearing late_read", 0);

    // One frame removes exactly one record, with spi_cs_n raised at the
    // earliest time after the last edge. The records are type 3, because
    // no channel is enabled.
    spi_write(REG_CONTROL, 0);
    spi_read(REG_LOG_COUNT, count);
    if (count < 2)
        fail($sformatf("only %0d records after the short epochs", count));
    spi_read(REG_LOG_DATA, first_record);
    spi_read(REG_LOG_DATA, data);
    expect_read("LOG_COUNT after two reads", REG_LOG_COUNT, count - 2);
    expect_equal("first record fields", first_record[23:15], {4'd15, 2'd3, 3'd0});
    expect_equal("second record fields", data[23:15], {4'd15, 2'd3, 3'd0});
    expect_equal("second record epoch", data[31:24], (first_record[31:24] + 1) % 250);

    // rst_n released at each bit of a write frame: the frame makes no access
    for (int position = 0; position < 48; position++) begin
        judge_outputs = 0;
        clear_core_edge();
        rst_n = 1'b0;
        #(100000);
        fork
            spi_frame(48, {1'b0, 15'(REG_SD_THRESHOLD), 32'h0000_0AAA, 8'h00}, data);
            begin
                #(SCK_HALF_PS + position * 2 * SCK_HALF_PS - 7000);
                clear_core_edge();
                rst_n = 1'b1;
            end
        join
        judge_outputs = 1;
        spi_read_now(REG_SD_THRESHOLD, data);
        expect_equal($sformatf("SD_THRESHOLD after rst_n released at bit %0d", position), data, 16'hFFFF);
    end
    reset_bench_state();

    // The late read above must leave nothing behind once rst_n has acted
    check_status("STATUS after rst_n that followed a late read", 0);
endtask

// ============================================================================
// clock_stop: a sample clock stopped and restarted
// ============================================================================

task automatic run_clock_stop();
    int        stop_epoch;
    int        restart_epoch;
    bit [31:0] data;
    int        offset;

    watchdog_cycles = 300000;
    start_chip(EPOCH_EXACT);

    configure_band(0, '{1, -2, 3});
    configure_band(1, '{-1, 0, 2});
    configure_band(2, '{0, 2, -3});
    configure_band(3, '{2, 0, -1});
    for (int k = 0; k < 3; k++)
        write_chip(REG_SLOT_CONFIG + k, 10'h3FF);
    write_chip(REG_CMC_DEPTH, 2);
    write_chip(REG_CMC_THRESHOLD, 200);
    write_chip(REG_SD_THRESHOLD, 300);
    write_chip(REG_XB_THRESHOLD, 300);

    catch_up();
    enable_evaluation();
    enable_bands(3'b111);
    idle_epochs(4);

    // Stop band 2 just after its results
    next_window();
    stop_adc(2);
    stop_epoch = epoch_now;
    reference.bands.reset_band(2);
    reference.bands.mark_held(2, stop_epoch + 1);
    repeat (120) @(posedge core_clk);
    check_status("STATUS with band 2 stopped", 32'h4);
    expect_read("band 2 while stopped", band_address(2, BAND_INFO), 0);
    check_status("STATUS after an access to a stopped band", 32'h4 | (1 << STATUS_ACCESS_ERROR));
    clear_status();

    // A phase jump elsewhere while band 2 is away
    next_window();
    word_jump(0, 1, 0, 40, 21);
    idle_epochs(2);

    // Restart at a random phase
    next_window();
    offset = 400 + $urandom % 1081 + 1879 * ($urandom % 4) + int'(core_ps) * ($urandom % 13);
    start_adc(2, offset);
    restart_epoch = epoch_now;
    reference.bands.mark_released(2, restart_epoch);
    repeat (300) @(posedge core_clk);
    check_status("STATUS after the restart", 0);
    expect_read("band 2 IF_WORD after the restart", band_address(2, IF_WORD), 0);
    configure_band(2, '{0, 2, -3});

    catch_up();
    set_enable(2, 3'b111);
    idle_epochs(4);

    stop_records();
    drain_log(80);
endtask

// ============================================================================
// held_access: band accesses around held
// ============================================================================

// A read of BAND_INFO starts on an aligned cycle and is decided about 86
// cycles later. The clock is restarted, or stopped, a chosen number of
// cycles before that point, at one-cycle resolution.
localparam int ACCESS_POINT = 86;

task automatic read_around_restart(int band, int lead, output bit [31:0] data);
    longint start;
    stop_adc(band);
    repeat (110) @(posedge core_clk);
    align_frame();
    start = cycle + 26;
    fork
        begin
            wait_cycle_aligned(start);
            spi_read_now(band_address(band, BAND_INFO), data);
        end
        begin
            while (cycle < start + ACCESS_POINT - lead)
                @(posedge core_clk);
            start_adc_now(band, adc_offset_ps[band]);
        end
    join
endtask

task automatic read_around_stop(int band, int lead, output bit [31:0] data);
    longint start;
    align_frame();
    start = cycle + 13;
    fork
        begin
            wait_cycle_aligned(start);
            spi_read_now(band_address(band, BAND_INFO), data);
        end
        begin
            while (cycle < start + ACCESS_POINT - lead)
                @(posedge core_clk);
            stop_adc(band);
        end
    join
    start_adc_now(band, adc_offset_ps[band]);
    repeat (100) @(posedge core_clk);
endtask

// One access around a change of held, judged against the fixed outcomes
task automatic access_around_held(bit restart, int band, int lead, int early_limit, int late_limit,
                                  inout int served, inout int refused);
    bit [31:0] data;
    if (restart)
        read_around_restart(band, lead, data);
    else
        read_around_stop(band, lead, data);
    if (data == band_info_value())
        served++;
    else if (data == 0)
        refused++;
    else
        fail($sformatf("access around held read %08h (lead %0d)", data, lead));
    if (restart && lead < early_limit && data != 0)
        fail($sformatf("access served %0d cycles after the clock restarted", lead));
    if (restart && lead >= late_limit && data != band_info_value())
        fail($sformatf("access refused %0d cycles after the clock restarted", lead));
    if (!restart && lead < early_limit && data != band_info_value())
        fail($sformatf("access refused %0d cycles after the clock stopped", lead));
    if (!restart && lead >= late_limit && data != 0)
        fail($sformatf("access served %0d cycles after the clock stopped", lead));
endtask

// The divided clock changes every 4 samples (13 cycles). After a stop, held
// cannot rise before 64 - 13 cycles, and after a restart it cannot fall
// before three more changes (39 cycles). Outside the window that the sync
// and register stages leave, the outcome is fixed. Inside it, one-cycle
// steps put some access in the cycle where held changes, and every access
// must be either served or refused.
task automatic sweep_held(bit restart, int band, int first, int last, int early_limit, int late_limit);
    int served = 0;
    int refused = 0;
    access_around_held(restart, band, early_limit - 8, early_limit, late_limit, served, refused);
    for (int lead = first; lead <= last; lead++)
        access_around_held(restart, band, lead, early_limit, late_limit, served, refused);
    access_around_held(restart, band, late_limit + 4, early_limit, late_limit, served, refused);
    $display("held sweep (%s): %0d served, %0d refused", restart ? "restart" : "stop", served, refused);
    if (served == 0 || refused == 0)
        fail("held sweep did not cross the change of held");
endtask

task automatic run_held_access();
    watchdog_cycles = 250000;
    apply_reset(200000);
    read_channels();

    // Soft reset: refused while held, served once it is released
    spi_write(band_address(0, LOCK_THRESHOLD), 32'h0001_2345);
    expect_read("LOCK_THRESHOLD", band_address(0, LOCK_THRESHOLD), 32'h0001_2345);
    spi_write(REG_SOFT_RESET, 1);
    expect_read("band 0 in the frame after its soft reset", band_address(0, BAND_INFO), 0);
    check_status("STATUS of a held band", 32'h1 | (1 << STATUS_ACCESS_ERROR));
    clear_status();
    spi_write(band_address(0, LOCK_THRESHOLD), 32'h0000_0777);
    check_status("STATUS after a write to a held band", 32'h1 | (1 << STATUS_ACCESS_ERROR));
    clear_status();
    check_status("STATUS cleared while held", 32'h1);
    expect_read("SOFT_RESET", REG_SOFT_RESET, 1);
    spi_write(REG_SOFT_RESET, 0);
    expect_read("band 0 in the frame after the release", band_address(0, BAND_INFO), band_info_value());
    expect_read("LOCK_THRESHOLD after the soft reset", band_address(0, LOCK_THRESHOLD), 0);
    check_status("STATUS after the release", 0);

    // Other bands stay served while one is held
    spi_write(REG_SOFT_RESET, 4'b1010);
    expect_read("band 0 beside held bands", band_address(0, BAND_INFO), band_info_value());
    expect_read("band 2 beside held bands", band_address(2, BAND_INFO), band_info_value());
    expect_read("band 3 held", band_address(3, BAND_INFO), 0);
    check_status("STATUS with bands 1 and 3 held", 32'hA | (1 << STATUS_ACCESS_ERROR));
    spi_write(REG_SOFT_RESET, 0);
    clear_status();

    // Restart sweep: a restart long before the access is served and a late
    // one refused. One-cycle steps between them put an access in the first
    // cycle after held falls.
    sweep_held(1, 1, 44, 80, 39, 96);
    clear_status();

    // Stop sweep: served while the band runs and refused from the cycle held
    // rises. An access passed just before the rise may be answered by the
    // band or refused, never anything else.
    sweep_held(0, 2, 50, 76, 51, 84);
    clear_status();
    check_status("STATUS at the end", 0);

    restart_three_edges();
    check_twin_channels();
endtask

// A clock that returns for exactly 12 samples gives 3 edges of the divided
// clock, whatever its phase, one short of the 4 that release the hold. The
// band must stay held through and after them.
task automatic restart_three_edges();
    bit [31:0] data;
    longint    start;
    longint    first_sample;
    stop_adc(1);
    repeat (110) @(posedge core_clk);
    align_frame();
    start = cycle;
    fork
        spi_read_now(REG_STATUS, data);
        begin
            while (cycle < start + ACCESS_POINT - 66)
                @(posedge core_clk);
            first_sample = adc_samples[1];
            start_adc_now(1, adc_offset_ps[1]);

            // The source has already passed its own stop test when the 11th
            // sample ends, so it makes the 12th before it stops
            wait (adc_samples[1] == first_sample + 11);
            stop_adc(1);
        end
    join
    expect_equal("STATUS after 3 edges of band 1's divided clock", data, 32'h2);
    start_adc_now(1, adc_offset_ps[1]);
    repeat (150) @(posedge core_clk);
    check_status("STATUS after band 1's clock returned", 0);
endtask

// Channels of one band with the same configuration, enabled by one write,
// see the same samples, so their closed loops must produce the same words.
// Band 1 pairs an even and an odd channel, which take different solver
// lanes. Band 2 uses a 27-stage G1 with output taps at stages 22 and up.
// Band 3 runs every channel as a twin, so each channel's first loop update
// after its start must land.
task automatic check_twin_channels();
    int        twins [3][$] = '{'{0, 1, 2}, '{0, 2, 4}, '{}};
    int        band;
    bit [31:0] first [2];
    bit [31:0] data;
    bit        moved;

    for (int k = 0; k < channels; k++)
        twins[2].push_back(k);
    spi_write(REG_EPOCH_PERIOD, 2048);
    for (int t = 0; t < 3; t++) begin
        band = t + 1;
        spi_write(band_address(band, PLL_GAIN), (2 << 16) | 60);
        spi_write(band_address(band, DLL_GAIN), (3 << 16) | 500);
        spi_write(band_address(band, G1_TAPS), 27'h480_0021);
        spi_write(band_address(band, G1_INIT), 27'h2B4_D1E5);
        spi_write(band_address(band, G1_OUTPUT), 27'h4C0_0100);
        spi_write(band_address(band, G1_LENGTH), 10000);
        spi_write(band_address(band, CODE_LENGTH), 10230);
        spi_write(band_address(band, LOOP_CLOSE), all_channels());
        foreach (twins[t][i])
            spi_write(channel_address(band, twins[t][i], CODE_WORD), 32'h4000_0000);
        spi_write(band_address(band, CHANNEL_ENABLE), all_channels());
    end
    repeat (3 * 2048) @(posedge core_clk);

    // Band 3's reads take longer than an epoch, so the strobes are stopped
    // and the last loop updates left to land before any word is read
    spi_write(REG_EPOCH_PERIOD, 24'hFF_FFFF);
    repeat (1000) @(posedge core_clk);

    for (int t = 0; t < 3; t++) begin
        band  = t + 1;
        moved = 0;
        foreach (twins[t][i]) begin
            for (int w = 0; w < 2; w++) begin
                spi_read(channel_address(band, twins[t][i], w == 0 ? CARRIER_WORD : CODE_WORD), data);
                if (i == 0)
                    first[w] = data;
                else
                    expect_equal($sformatf("band %0d channel %0d %s beside its twin", band, twins[t][i],
                                           w == 0 ? "CARRIER_WORD" : "CODE_WORD"), data, first[w]);
            end
        end
        moved = (first[0] != 0) && (first[1] != 32'h4000_0000);
        if (!moved)
            fail($sformatf("band %0d twin loops left their words at %08h and %08h", band, first[0], first[1]));
    end
endtask

// ============================================================================
// after_reset: nothing from unwritten history
// ============================================================================

task automatic run_after_reset();
    int soft_epoch;

    watchdog_cycles = 300000;
    start_chip(EPOCH_EXACT);
    expect_read("ALARM after reset", REG_ALARM, 0);
    expect_read("LOG_COUNT after reset", REG_LOG_COUNT, 0);
    check_status("STATUS after reset", 0);

    configure_band(0, '{1, -4, 2});
    configure_band(1, '{4, 0, -1});
    configure_band(2, '{0, 2, -2});
    configure_band(3, '{-4, 1, 0});
    for (int k = 0; k < 3; k++)
        write_chip(REG_SLOT_CONFIG + k, 10'h21F);
    write_chip(REG_SD_THRESHOLD, 0);
    write_chip(REG_XB_THRESHOLD, 0);
    write_chip(REG_CMC_DEPTH, 3);
    write_chip(REG_CMC_THRESHOLD, 370);

    catch_up();
    enable_evaluation();
    enable_bands(3'b111);
    idle_epochs(5);

    // Soft reset of band 1 for one strobe
    next_window();
    write_chip(REG_SOFT_RESET, 4'b0010);
    soft_epoch = epoch_now;
    reference.bands.reset_band(1);
    reference.bands.mark_held(1, soft_epoch + 1);
    check_status("STATUS with band 1 held", 32'h2);
    next_window();
    write_chip(REG_SOFT_RESET, 0);
    reference.bands.mark_released(1, epoch_now);
    expect_read("band 1 IF_WORD after its soft reset", band_address(1, IF_WORD), 0);
    expect_read("band 1 CARRIER_WORD after its soft reset", channel_address(1, 0, CARRIER_WORD), 0);
    configure_band(1, '{4, 0, -1});
    catch_up();
    set_enable(1, 3'b111);

    // Restart band 0 channel 1, with a phase jump in its first partial epoch
    next_window();
    set_enable(0, 3'b101);
    next_window();
    set_enable(0, 3'b111);
    word_jump(0, 1, 0, 40, 21);
    idle_epochs(5);

    stop_records();
    drain_log(90);
endtask

// ============================================================================
// median: clock term, even counts and the fallback band
// ============================================================================

// All four sample clocks share one phase here and the period is not a
// multiple of 13 cycles, so every band latches 640 or 641 samples per
// epoch on the same epochs. Band 0's LATCH_COUNT, read every epoch, gives
// the sample count of all four.
task automatic read_latch_count();
    bit [31:0] data;
    longint    step;
    spi_read(band_address(0, LATCH_COUNT), data);
    for (int b = 0; b < 4; b++)
        reference.bands.latch_count[b][epoch_now] = data;
    if (reference.bands.latch_count[0].exists(epoch_now - 1)) begin
        step = data - reference.bands.latch_count[0][epoch_now - 1];
        if (step != 640 && step != 641)
            fail($sformatf("LATCH_COUNT stepped by %0d samples", step));
    end
endtask


task automatic run_median();
    int dopplers [$];

    watchdog_cycles = 320000;
    for (int b = 0; b < 4; b++)
        stop_adc(b);
    #(100000);
    for (int b = 0; b < 4; b++)
        start_adc(b, 600);
    start_chip(2081);

    // Band 0 in every slot, band 1 in five, band 2 in two and band 3 in one
    dopplers = '{0, 1, -1, 2, 4, -5, 1, 0, 3, -2};
    dopplers = dopplers[0:channels - 1];
    configure_band(0, dopplers);
    configure_band(1, '{3, -2, 0, 1, -4});
    configure_band(2, '{2, -3});
    configure_band(3, '{-1});
    write_chip(REG_SLOT_CONFIG + 0, {6'b111111, 4'b1111});
    write_chip(REG_SLOT_CONFIG + 1, {6'b001011, 4'b0111});
    for (int k = 2; k < 5; k++)
        write_chip(REG_SLOT_CONFIG + k, {6'b000001, 4'b0011});
    for (int k = 5; k < channels; k++)
        write_chip(REG_SLOT_CONFIG + k, {6'b000000, 4'b0001});
    write_chip(REG_BAND_SCALE + 1, 21000);
    write_chip(REG_BAND_SCALE + 2, 12000);
    write_chip(REG_BAND_SCALE + 3, 30000);
    write_chip(REG_SD_THRESHOLD, 3);
    write_chip(REG_XB_THRESHOLD, 4);

    latch_reads_on = 1;
    catch_up();
    enable_evaluation();
    next_window();
    set_enable(0, all_channels());
    set_enable(1, 8'h1F);
    next_window();
    set_enable(2, 8'h03);
    set_enable(3, 8'h01);
    idle_epochs(4);

    // A 0.82-cycle jump on band 0 slot 3 against 0.1-cycle thresholds
    write_chip(REG_SD_THRESHOLD, 410);
    write_chip(REG_XB_THRESHOLD, 410);
    next_window();
    word_jump(0, 3, 0, 40, 21);
    idle_epochs(3);

    // Scaled lanes saturated at both ends, seen through pair (0,1) of slot 3
    // against a band 1 lane of about 20,000
    next_window();
    word_jump(0, 3, 0, 2000, 21);
    next_window();
    word_jump(1, 3, 0, -186, 21);
    next_window();
    word_jump(0, 3, 0, -2000, 21);
    next_window();
    word_jump(1, 3, 0, 186, 21);
    idle_epochs(2);

    // Band 0 down to two lanes, so bands 2 and 3 follow band 1
    write_chip(REG_SD_THRESHOLD, 3);
    write_chip(REG_XB_THRESHOLD, 4);
    next_window();
    set_enable(0, 8'h03);
    idle_epochs(2);

    // No band with three lanes: the phase test is unavailable
    set_enable(1, 8'h03);
    idle_epochs(2);

    write_chip(REG_CONTROL, 0);
    idle_epochs(1);
    drain_log(120);
endtask

// ============================================================================
// resets: each reset alone and together, at minimum length
// ============================================================================

task automatic check_chip_reset_values();
    expect_read("CONTROL after reset",       REG_CONTROL,       0);
    expect_read("EPOCH_PERIOD after reset",  REG_EPOCH_PERIOD,  132990);
    expect_read("SD_THRESHOLD after reset",  REG_SD_THRESHOLD,  16'hFFFF);
    expect_read("LOG_COUNT after reset",     REG_LOG_COUNT,     0);
    expect_read("ALARM after reset",         REG_ALARM,         0);
    if (alarm !== 4'b0000)
        fail("alarm pins not 0 after reset");
endtask

// Traffic for the resets to cut into: evaluation with records every epoch
task automatic start_traffic();
    write_chip(REG_EPOCH_PERIOD, 2048);
    configure_band(0, '{3, -2});
    for (int k = 0; k < 2; k++)
        write_chip(REG_SLOT_CONFIG + k, 10'h005);
    write_chip(REG_CMC_DEPTH, 1);
    write_chip(REG_CMC_THRESHOLD, 0);
    write_chip(REG_CONTROL, 1);
    spi_write(band_address(0, CHANNEL_ENABLE), 2'b11);
    spi_write(band_address(2, CHANNEL_ENABLE), 2'b11);
endtask

// Pulse rst_n for its minimum 100 ns at a random point of a write frame,
// then access the chip in the first frame after the release
task automatic reset_in_frame();
    bit [31:0] data;
    longint    delay;
    delay = 30000 + $urandom % 1800000;
    align_frame();
    fork
        spi_frame(48, {1'b0, 15'(REG_SD_THRESHOLD), 32'h0000_0BBB, 8'h00}, data);
        begin
            #(delay);
            judge_outputs = 0;
            clear_core_edge();
            rst_n = 1'b0;
            #(100000);
            rst_n = 1'b1;
        end
    join
    reset_bench_state();
    @(posedge core_clk);
    #1000;
    judge_outputs = 1;
    spi_read_now(REG_CHIP_ID, data);
    expect_equal("CHIP_ID in the first frame after a 100 ns reset", data, 32'h434D_4301);
    check_chip_reset_values();
endtask

task automatic run_resets();
    bit [31:0] data;
    bit [31:0] record;
    int        tries;
    int        cut_edges [3] = '{1, 8, 15};

    watchdog_cycles = 200000;
    apply_reset(100000);
    read_channels();
    check_chip_reset_values();

    // rst_n alone, in mid-traffic, twice from random points
    repeat (2) begin
        start_traffic();
        repeat ($urandom % 3000) @(posedge core_clk);
        reset_in_frame();
        expect_read("band 0 CHANNEL_ENABLE after reset", band_address(0, CHANNEL_ENABLE), 0);
        expect_read("band 0 IF_WORD after reset", band_address(0, IF_WORD), 0);
    end

    // Soft reset alone in mid-traffic, then access the band at once
    start_traffic();
    repeat (2500) @(posedge core_clk);
    spi_write(REG_SOFT_RESET, 4'b0100);
    expect_read("band 2 held", band_address(2, BAND_INFO), 0);
    spi_write(REG_SOFT_RESET, 0);
    expect_read("band 2 after its soft reset", band_address(2, BAND_INFO), band_info_value());
    expect_read("band 2 CHANNEL_ENABLE after its soft reset", band_address(2, CHANNEL_ENABLE), 0);
    expect_read("band 0 CHANNEL_ENABLE beside it", band_address(0, CHANNEL_ENABLE), 2'b11);
    clear_status();

    // Clock stop alone, just past the 64-cycle detector
    stop_adc(0);
    repeat (90) @(posedge core_clk);
    start_adc(0, adc_offset_ps[0]);
    tries = 0;
    do begin
        spi_read(band_address(0, BAND_INFO), data);
        tries++;
    end while (data != band_info_value() && tries < 4);
    expect_equal("band 0 after its clock returned", data, band_info_value());
    expect_read("band 0 CHANNEL_ENABLE after its clock stopped", band_address(0, CHANNEL_ENABLE), 0);
    clear_status();

    // spi_cs_n alone: frames cut before their 16th edge, each followed by a
    // frame after the minimum high time
    foreach (cut_edges[i]) begin
        align_frame();
        spi_frame(cut_edges[i], {1'b1, 15'(REG_LOG_DATA), 40'h0}, data);
        spi_read_now(REG_CHIP_ID, data);
        expect_equal("CHIP_ID after a cut frame", data, 32'h434D_4301);
    end

    // All together at minimum length: rst_n in a frame while band 3 has
    // lost its clock and band 1 is in soft reset
    start_traffic();
    spi_write(REG_SOFT_RESET, 4'b0010);
    stop_adc(3);
    repeat (100) @(posedge core_clk);
    reset_in_frame();
    check_status("STATUS with band 3 still stopped", 32'h8);
    start_adc(3, adc_offset_ps[3] + 1879);
    repeat (300) @(posedge core_clk);
    check_status("STATUS after band 3 returned", 0);
    expect_read("band 1 after the reset", band_address(1, BAND_INFO), band_info_value());
    expect_read("band 3 after the reset", band_address(3, BAND_INFO), band_info_value());

    // The chip works after it: epochs run and the evaluation reports
    spi_write(REG_EPOCH_PERIOD, 2048);
    spi_write(REG_CONTROL, 1);
    repeat (4700) @(posedge core_clk);
    spi_write(REG_CONTROL, 0);
    spi_read(REG_LOG_COUNT, data);
    if (data < 2 || data > 3)
        fail($sformatf("LOG_COUNT %0d after two short epochs with no channel", data));
    spi_read(REG_LOG_DATA, record);
    expect_equal("record fields after the resets", record[23:15], {4'd15, 2'd3, 3'd0});
    expect_read("ALARM after the resets", REG_ALARM, 4'b1000);

    scan_mode_frame();
    reset_with_stopped_clock();
    evaluation_timing();
endtask

// The pins are updated once every band that is not held has delivered. All
// bands run the same channels on sample clocks of the same frequency, so
// holding band 3 must not move the update by more than a few cycles.
// SLOT_CONFIG[0] toggles between epochs, so band 0 alternates between
// three and two valid lanes and pin 3 changes at every update.
task automatic wait_alarm_change(output longint when);
    longint limit;
    bit [3:0] previous_pins;
    previous_pins = alarm;
    limit  = cycle + 3000;
    while (alarm === previous_pins && cycle < limit)
        @(posedge core_clk);
    if (alarm === previous_pins)
        fail("alarm pins did not change for 3000 cycles");
    when = cycle;
endtask

task automatic evaluation_timing();
    longint change [5];

    spi_write(REG_EPOCH_PERIOD, 2048);
    spi_write(band_address(0, CHANNEL_ENABLE), 3'b111);
    for (int k = 0; k < 3; k++)
        spi_write(REG_SLOT_CONFIG + k, 10'h001);
    spi_write(REG_CONTROL, 1);
    repeat (5 * 2048) @(posedge core_clk);

    // Band 3 is held for the third update and back for the fourth
    for (int i = 0; i < 5; i++) begin
        spi_write(REG_SLOT_CONFIG, (i % 2 == 0) ? 10'h000 : 10'h001);
        if (i == 2)
            spi_write(REG_SOFT_RESET, 4'b1000);
        if (i == 3)
            spi_write(REG_SOFT_RESET, 0);
        wait_alarm_change(change[i]);
        repeat (100) @(posedge core_clk);
    end
    $display("pin updates at cycles %0d %0d %0d %0d %0d", change[0], change[1], change[2], change[3], change[4]);
    // An update that raises pin 3 comes earlier in the epoch than one that
    // clears it, so updates of the same kind, two epochs apart, are compared
    for (int i = 2; i < 5; i++)
        if (change[i] - change[i - 2] < 4096 - 12 || change[i] - change[i - 2] > 4096 + 12)
            fail($sformatf("pin updates %0d cycles apart across a change of band 3's hold", change[i] - change[i - 2]));
    spi_write(REG_CONTROL, 0);
endtask

// A core clock edge with every sample clock low, so that switching the test
// clock multiplexers makes no edge of its own
task automatic quiet_clock_point();
    for (int tries = 0; tries < 40; tries++) begin
        @(negedge core_clk);
        #500;
        if (!adc_clk[0] && !adc_clk[1] && !adc_clk[2] && !adc_clk[3])
            return;
    end
endtask

// In scan mode the SPI frame logic and every sample domain run on core_clk,
// and spi_cs_n resets nothing. One read frame is clocked by core_clk, then
// the sample counts of bands 0 and 1, which share a clock phase, must agree.
task automatic scan_mode_frame();
    bit [55:0] bits;
    bit [63:0] captured;
    bit [31:0] data;
    bit [31:0] count [2];

    spi_write(REG_EPOCH_PERIOD, 24'hFF_FFFF);
    repeat (800) @(posedge core_clk);

    bits = {1'b1, 15'(REG_CHIP_ID), 40'h0};
    captured = '0;
    quiet_clock_point();
    judge_outputs = 0;
    spi_cs_n  = 1'b0;
    spi_mosi  = bits[55];
    test_mode = 1'b1;
    for (int i = 0; i < 56; i++) begin
        @(posedge core_clk);
        captured = {captured[62:0], spi_miso};
        #(core_ps / 4);
        spi_mosi = (i < 55) ? bits[54 - i] : 1'b0;
    end
    repeat (4) @(posedge core_clk);
    quiet_clock_point();
    test_mode = 1'b0;
    spi_mosi  = 1'b0;
    #(2 * SCK_HALF_PS);
    clear_core_edge();
    spi_cs_n = 1'b1;
    #(2 * SCK_HALF_PS);
    judge_outputs = 1;

    data = captured[31:0];
    if (data == 32'hFFFF_FFFF) begin
        check_status("STATUS after a late read in scan mode", 1 << STATUS_LATE_READ);
    end else begin
        expect_equal("CHIP_ID read in scan mode", data, 32'h434D_4301);
        check_status("STATUS after a read in scan mode", 0);
    end
    clear_status();

    // A strobe at once, since the count is past the new period
    spi_write(REG_EPOCH_PERIOD, 2048);
    repeat (700) @(posedge core_clk);
    spi_read(band_address(0, LATCH_COUNT), count[0]);
    spi_read(band_address(1, LATCH_COUNT), count[1]);
    if (count[0] == 0)
        fail("LATCH_COUNT of band 0 is 0 after the scan mode frame");
    expect_equal("band 1 LATCH_COUNT beside band 0 after scan mode", count[1], count[0]);
endtask

// rst_n while band 2 has lost its clock, with the clock back 28 cycles into
// the first frame, early enough that the divided clock is seen before the
// 64-cycle gap. The activity hold is cleared by rst_n, so the band leaves
// reset after its two sample edges and the synchronizers, well before the
// 4 edges of the divided clock that would release a hold.
task automatic reset_with_stopped_clock();
    bit [31:0] data;
    stop_adc(2);
    repeat (100) @(posedge core_clk);
    judge_outputs = 0;
    clear_core_edge();
    rst_n = 1'b0;
    #(100000);
    @(posedge core_clk);
    #1000;
    rst_n = 1'b1;
    reset_bench_state();
    @(posedge core_clk);
    #1000;
    judge_outputs = 1;
    fork
        spi_read_now(REG_STATUS, data);
        begin
            repeat (28) @(posedge core_clk);
            start_adc_now(2, adc_offset_ps[2]);
        end
    join
    expect_equal("STATUS after rst_n with band 2's clock back", data, 0);
    expect_read("band 2 after rst_n with its clock back", band_address(2, BAND_INFO), band_info_value());
endtask

// ============================================================================
// cmc_depth: the code-minus-carrier test and its depth
// ============================================================================

task automatic run_cmc_depth();
    watchdog_cycles = 320000;
    start_chip(EPOCH_EXACT);

    configure_band(0, '{1, -2, 3, 0});
    configure_band(1, '{2, -1, 0, 5});
    configure_band(3, '{0, 0, 0, 0});
    spi_write(band_address(1, CODE_RATIO), 1540);
    reference.bands.code_ratio[1] = 1540;
    spi_write(band_address(3, CODE_RATIO), 40000);
    reference.bands.code_ratio[3] = 40000;
    for (int k = 0; k < 4; k++)
        write_chip(REG_SLOT_CONFIG + k, 10'h01B);
    write_chip(REG_CMC_DEPTH, 2);
    write_chip(REG_CMC_THRESHOLD, 119);

    catch_up();
    enable_evaluation();
    next_window();
    set_enable(0, 4'hF);
    set_enable(1, 4'hF);
    next_window();
    set_enable(3, 4'hF);
    idle_epochs(3);

    // A code jump of 3 x 84 samples at ratio 1540 saturates the record
    next_window();
    word_jump(1, 2, 1, 3, 21);
    idle_epochs(3);

    // A ratio with bit 15 set: 84 samples of one code unit on band 3 channel 1
    // give 40000 x 84 / 16 = 210000, a change of 13392 modulo 2^16
    next_window();
    word_jump(3, 1, 1, 1, 21);
    idle_epochs(3);

    // N = 1, then N = 5 on channels that are deep enough
    write_chip(REG_CMC_DEPTH, 1);
    idle_epochs(1);
    write_chip(REG_CMC_DEPTH, 5);
    write_chip(REG_CMC_THRESHOLD, 399);
    idle_epochs(1);

    // N = 3, and a restart of band 0 channel 2, which waits for depth 4
    // again. A wrapping change: 5 x 84 samples at ratio 1540 is -25111 in
    // 16 bits.
    write_chip(REG_CMC_DEPTH, 3);
    set_enable(0, 4'b1011);
    next_window();
    set_enable(0, 4'b1111);
    idle_epochs(2);
    word_jump(1, 0, 1, 5, 21);
    idle_epochs(3);

    // Evaluation off for four epochs, with a code jump on band 1 channel 0
    // while history B is not written. Band 1 channel 3 drifts by 600 in
    // three epochs, so every epoch that is tested raises its record and
    // the first one after the restart shows where the test resumes.
    next_window();
    write_chip(REG_CONTROL, 0);
    next_window();
    word_jump(1, 0, 1, 2, 21);
    idle_epochs(3);
    write_chip(REG_CONTROL, 1);
    idle_epochs(6);

    // Off and on again inside one window, with no strobe missed, still
    // restarts the evaluation depth
    write_chip(REG_CONTROL, 0);
    write_chip(REG_CONTROL, 1);
    idle_epochs(5);

    stop_records();
    drain_log(150);
endtask

// ============================================================================
// log: fill, overflow and reads meeting writes
// ============================================================================

// Reads while records arrive. The epoch's records are expected before its
// results come in, so an empty read is allowed only while nothing older is
// still waiting.
task automatic read_log_during_arrival(int arriving_epoch);
    bit [31:0] record;
    spi_read(REG_LOG_DATA, record);
    if (record == 0) begin
        if (reference.log.count() > 0 && reference.oldest() >> 24 != (arriving_epoch - reference.result_lag) % 250)
            fail($sformatf("LOG_DATA empty with records of epoch %0d waiting", reference.oldest() >> 24));
    end else if (!reference.take_record(record)) begin
        fail($sformatf("LOG_DATA read %08h during arrivals, oldest expected %08h", record, reference.oldest()));
    end
endtask

task automatic run_log();
    int dopplers [$];
    int start_epoch;

    watchdog_cycles = 400000;
    start_chip(EPOCH_EXACT);
    expect_read("LOG_DATA of an empty log", REG_LOG_DATA, 0);
    check_log_count();

    for (int b = 0; b < 4; b++) begin
        dopplers.delete();
        for (int k = 0; k < channels; k++)
            dopplers.push_back((k % 2 == 0) ? k + 1 + b : -(k + 1));
        configure_band(b, dopplers);
        spi_write(band_address(b, LOOP_CLOSE), all_channels());
    end
    for (int k = 0; k < channels; k++)
        write_chip(REG_SLOT_CONFIG + k, 10'h00F);
    write_chip(REG_CMC_DEPTH, 1);
    write_chip(REG_CMC_THRESHOLD, 0);

    catch_up();
    enable_evaluation();
    next_window();
    for (int b = 0; b < 4; b++)
        set_enable(b, all_channels());
    start_epoch = epoch_now;
    next_window();

    // Reads straight through two epochs of 4 x CHANNELS arrivals each
    for (int e = start_epoch + 2; e < start_epoch + 4; e++) begin
        reference.step(e);
        while (cycle < window_open(e) - 330)
            read_log_during_arrival(e);
        while (cycle < window_open(e))
            @(posedge core_clk);
        epoch_now = e;
        check_pins(e);
    end
    check_log_count();

    // Fill without reading until a whole epoch is dropped
    while (reference.log.dropped < 4 * channels)
        next_window();
    check_log_count();
    check_status("STATUS with the log full", 1 << STATUS_LOG_OVERFLOW);
    spi_write(REG_STATUS, 1 << STATUS_LOG_OVERFLOW);
    reference.log.overflow = 0;
    check_status("STATUS after clearing log_overflow", 0);

    // The oldest records are still there
    stop_records();
    check_log_count();
    repeat (6)
        read_log_record();
    check_log_count();

    // The loops are closed with zero gains, so every update must leave the
    // words exactly as written
    for (int b = 0; b < 4; b++) begin
        expect_read($sformatf("band %0d CARRIER_WORD under a zero-gain loop", b), channel_address(b, 1, CARRIER_WORD),
                    (2048 - 2) << 20);
        expect_read($sformatf("band %0d CODE_WORD under a zero-gain loop", b), channel_address(b, 1, CODE_WORD), 0);
    end
endtask
