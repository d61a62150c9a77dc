// ============================================================================
// four_state_tb.sv: control outputs of the chip known after reset
// ============================================================================

`timescale 1ps/1ps

module four_state_tb;

    `include "cmc_chip_harness.sv"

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

    localparam int EPOCH_CYCLES = 2048;
    localparam int EPOCHS       = 8;

    // Two reset synchronizer stages and margin
    localparam int RESET_CYCLES = 4;

    // ========================================================================
    // Control outputs
    // ========================================================================

    // Every output of the chip is a control output: the alarm pins, MISO
    // (driven 0 while deselected, so judged in every cycle) and the scan
    // outputs, which carry the last flip-flop of each chain in the netlist.
    bit     judging = 0;
    longint first_judged;
    longint judged = 0;
    int     unknown = 0;
    int     reported = 0;

    function automatic bit check_output(string name, logic [9:0] value, string shown);
        if (!$isunknown(value))
            return 0;
        reported++;
        if (reported <= 8)
            $display("four-state: %s = %s unknown at cycle %0d", name, shown, cycle);
        return 1;
    endfunction

    always @(posedge core_clk) begin
        bit seen;
        if (judging) begin
            judged++;
            seen = check_output("alarm", alarm, $sformatf("%b", alarm));
            seen |= check_output("spi_miso", spi_miso, $sformatf("%b", spi_miso));
            seen |= check_output("scan_out", scan_out, $sformatf("%b", scan_out));
            if (seen)
                unknown++;
        end
    end

    // A bad input for the check itself: one alarm pin unknown from a chosen cycle
    initial begin
        longint force_cycle;
        if ($value$plusargs("unknown_alarm_at=%d", force_cycle)) begin
            wait (judging);
            while (cycle < first_judged + force_cycle)
                @(posedge core_clk);
            #1000;
            force alarm[2] = 1'bx;
            $display("four-state: alarm[2] forced unknown at cycle %0d", cycle);
        end
    end

    // ========================================================================
    // Configuration
    // ========================================================================

    int channels;

    task automatic configure_bands();
        int prn_taps_a [4] = '{2, 3, 4, 5};
        int prn_taps_b [4] = '{6, 7, 8, 9};
        for (int b = 0; b < 4; b++) begin
            spi_write(band_address(b, IF_WORD), 429496730);
            spi_write(band_address(b, CHIP_WORD), 107374182);
            spi_write(band_address(b, PLL_GAIN), (3 << 16) | 40);
            spi_write(band_address(b, DLL_GAIN), (1 << 16) | 30);
            spi_write(band_address(b, G1_TAPS), 'h204);
            spi_write(band_address(b, G1_INIT), 'h3FF);
            spi_write(band_address(b, G1_OUTPUT), 'h200);
            spi_write(band_address(b, G1_LENGTH), 1023);
            spi_write(band_address(b, G2_TAPS), 'h3A6);
            spi_write(band_address(b, CODE_LENGTH), 1023);
            spi_write(band_address(b, LOCK_THRESHOLD), 64);
            spi_write(channel_address(b, 0, CARRIER_WORD), 429496730 + 105 * 900);
            spi_write(channel_address(b, 0, G2_INIT), 'h3FF);
            spi_write(channel_address(b, 0, G2_OUTPUT), (1 << (prn_taps_a[b] - 1)) | (1 << (prn_taps_b[b] - 1)));
            spi_write(band_address(b, LOOP_CLOSE), (1 << channels) - 1);
        end
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        bit [31:0] data;
        bit [31:0] epoch_count;
        bit [31:0] log_count;
        longint    last_cycle;

        wait (clocks_started);
        build_ca_codes();
        for (int b = 0; b < 4; b++) begin
            for (int s = 0; s < SATELLITES; s++) begin
                sat_prn[b][s]           = (b + s) % 8;
                sat_carrier_word[b][s]  = 429496730 + 105 * (600 * s - 900 + 250 * b);
                sat_carrier_phase[b][s] = 64'd37 * (b * 4 + s) << 24;
            end
            code_start_sample[b] = 0;
            start_adc(b, adc_offset_ps[b]);
        end
        signal_on     = 1;
        samples_ready = 1;

        // Reset pulse, then the outputs are judged in every core cycle
        #(200000);
        clear_core_edge();
        rst_n = 1'b1;
        repeat (RESET_CYCLES) @(posedge core_clk);
        first_judged = cycle;
        judging = 1;

        spi_read(band_address(0, BAND_INFO), data);
        channels = data[3:0];
        if (channels < 6 || channels > 10)
            $fatal(1, "four-state: BAND_INFO read %08h", data);
        spi_write(REG_EPOCH_PERIOD, EPOCH_CYCLES);
        configure_bands();
        for (int k = 0; k < channels; k++)
            spi_write(REG_SLOT_CONFIG + k, {6'b111111, 4'b1111});
        spi_write(REG_SD_THRESHOLD, 16'h0004);
        spi_write(REG_XB_THRESHOLD, 16'h0004);
        spi_write(REG_CMC_THRESHOLD, 16'h0004);
        spi_write(REG_CMC_DEPTH, 3);
        spi_write(REG_CONTROL, 1);
        for (int b = 0; b < 4; b++) begin
            spi_write(band_address(b, CHANNEL_ENABLE), (1 << channels) - 1);
            code_start_sample[b] = adc_samples[b] + 26;
        end
        $display("four-state: set-up written by cycle %0d", cycle);

        // Epochs with evaluation on, the log and pins read back meanwhile
        last_cycle = cycle + EPOCHS * EPOCH_CYCLES;
        while (cycle < last_cycle) begin
            spi_read(REG_LOG_DATA, data);
            spi_read(REG_ALARM, data);
            spi_read(REG_STATUS, data);
        end
        spi_read(REG_EPOCH_COUNT, epoch_count);
        spi_read(REG_LOG_COUNT, log_count);
        $display("four-state: epoch %0d, %0d records in the log, alarm pins %b", epoch_count, log_count, alarm);
        judging = 0;

        if (unknown != 0)
            $error("four-state: %0d of %0d cycles from cycle %0d had an unknown control output FAIL",
                   unknown, judged, first_judged);
        else
            $display("four-state: %0d cycles from cycle %0d, no unknown control output PASS", judged, first_judged);
        $finish;
    end

    // A run that stops short fails
    initial begin
        wait (clocks_started);
        while (cycle < 200000)
            @(posedge core_clk);
        $fatal(1, "four-state: run did not finish by cycle %0d", cycle);
    end

endmodule
