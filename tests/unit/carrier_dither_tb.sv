// ============================================================================
// carrier_dither_tb.sv: second differences of tracked carriers near fs/4
// ============================================================================

`timescale 1ns / 1ps

module carrier_dither_tb;

    localparam real CORE_PERIOD_NS = 6.982;
    localparam real ADC_PERIOD_NS  = 24.437;
    localparam real SAMPLE_RATE    = 40.92e6;
    localparam real CHIP_RATE      = 1.023e6;
    localparam real L1_FREQUENCY   = 1575.42e6;
    localparam real TWO_PI         = 6.283185307179586;
    localparam int  EPOCH_PERIOD   = 143220;
    localparam int  CHANNELS       = 6;

    // From a start error of up to a quarter cycle the loop rings down by
    // 0.56 an epoch, and after 12 epochs its second difference is under 6
    localparam int  SETTLE_EPOCHS  = 12;
    localparam int  MEASURE_EPOCHS = 8;

    localparam int  CFG_LIMIT      = 8;
    localparam int  RESULT_WAIT    = 4000;

    // Signal and front end
    localparam real AMPLITUDE      = 1.0;
    localparam real NOISE_RMS      = 2.0;
    localparam real QUANT_LEVEL    = 2.6;

    // A tracked channel's prompt envelope is about 60,000 at these levels,
    // and noise alone gives about 1,000
    localparam int  LOCK_LEVEL     = 20000;

    // Second-difference limit in 2^-12 cycle. The mixer's phase follows the
    // reported phase to within 49 over each epoch. A proportional gain of 1
    // moves the word by the phase error, which turns the phase by 0.624 of
    // that error over the next epoch, and the second difference of this
    // loop's response to an offset sums to 2.0 times the offset, so 98. The
    // prompt phase noise at these levels is about 8.7 rms, 9.3 rms in the
    // second difference, and five times that gives 46. The start transient
    // adds the last 6.
    localparam int  SD_BOUND       = 150;
    localparam int  NOISE_RMS_SD   = 9;

    // Threshold of interest, for the printed margin only
    localparam int  SD_THRESHOLD   = 291;

    // ------------------------------------------------------------------------
    // Band registers
    // ------------------------------------------------------------------------

    localparam bit [9:0] A_BAND_INFO      = 10'h000;
    localparam bit [9:0] A_IF_WORD        = 10'h001;
    localparam bit [9:0] A_CHIP_WORD      = 10'h002;
    localparam bit [9:0] A_CODE_RATIO     = 10'h003;
    localparam bit [9:0] A_PLL_GAIN       = 10'h004;
    localparam bit [9:0] A_DLL_GAIN       = 10'h005;
    localparam bit [9:0] A_G1_TAPS        = 10'h006;
    localparam bit [9:0] A_G1_INIT        = 10'h007;
    localparam bit [9:0] A_G1_OUTPUT      = 10'h008;
    localparam bit [9:0] A_G1_LENGTH      = 10'h009;
    localparam bit [9:0] A_G2_TAPS        = 10'h00A;
    localparam bit [9:0] A_CODE_LENGTH    = 10'h00B;
    localparam bit [9:0] A_CHANNEL_ENABLE = 10'h00C;
    localparam bit [9:0] A_LOOP_CLOSE     = 10'h00D;
    localparam bit [9:0] A_LOCK_THRESHOLD = 10'h00E;

    localparam int R_CARRIER_WORD = 0;
    localparam int R_CODE_WORD    = 1;
    localparam int R_G2_INIT      = 2;
    localparam int R_G2_OUTPUT    = 3;

    localparam bit [26:0] G1_TAPS     = 27'h204;
    localparam bit [26:0] G1_OUTPUT   = 27'h200;
    localparam bit [26:0] G2_TAPS     = 27'h3A6;
    localparam bit [26:0] CA_INIT     = 27'h3FF;
    localparam int        CODE_LENGTH = 1023;

    function automatic bit [9:0] channel_address(int channel, int register);
        return {2'b01, 4'(channel), 4'(register)};
    endfunction

    // G2 output taps of GPS C/A PRN 1 to 10, stage n at bit n-1
    function automatic bit [26:0] ca_taps(int prn);
        case (prn)
            1:  return 27'h022;
            2:  return 27'h044;
            3:  return 27'h088;
            4:  return 27'h110;
            5:  return 27'h101;
            6:  return 27'h202;
            7:  return 27'h081;
            8:  return 27'h102;
            9:  return 27'h204;
            default: return 27'h006;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    reg     core_clk;
    reg     adc_clk;
    longint cycle;
    longint sample_index;

    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    end

    initial begin
        adc_clk = 1'b0;
        #(3.1);
        forever #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
    end

    always @(posedge core_clk) cycle <= cycle + 1;
    always @(posedge adc_clk) sample_index <= sample_index + 1;

    // ------------------------------------------------------------------------
    // Band
    // ------------------------------------------------------------------------

    reg         rst_n;
    reg  [1:0]  adc_i;
    reg  [1:0]  adc_q;
    reg         epoch_strobe;
    reg  [7:0]  epoch_number;
    reg         cfg_valid;
    reg         cfg_write;
    reg  [9:0]  cfg_addr;
    reg  [31:0] cfg_wdata;
    wire        cfg_ready;
    wire [31:0] cfg_rdata;
    wire        cfg_error;
    wire        res_valid;
    wire [3:0]  res_channel;
    wire [7:0]  res_epoch;
    wire [23:0] res_sd;
    wire [31:0] res_cmc;
    wire [4:0]  res_depth;
    wire [4:0]  res_flags;
    wire [1:0]  scan_out;
    wire        held;

    cmc_band dut (
        .core_clk     (core_clk),
        .adc_clk      (adc_clk),
        .rst_n        (rst_n),
        .adc_i        (adc_i),
        .adc_q        (adc_q),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (2'b00),
        .scan_out     (scan_out),
        .epoch_strobe (epoch_strobe),
        .epoch_number (epoch_number),
        .cfg_valid    (cfg_valid),
        .cfg_write    (cfg_write),
        .cfg_addr     (cfg_addr),
        .cfg_wdata    (cfg_wdata),
        .cfg_ready    (cfg_ready),
        .cfg_rdata    (cfg_rdata),
        .cfg_error    (cfg_error),
        .res_valid    (res_valid),
        .res_channel  (res_channel),
        .res_epoch    (res_epoch),
        .res_sd       (res_sd),
        .res_cmc      (res_cmc),
        .res_depth    (res_depth),
        .res_flags    (res_flags),
        .soft_reset   (1'b0),
        .held         (held)
    );

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    int        errors;
    int        case_errors;
    bit        bad_reference;
    bit        verbose;
    bit [63:0] random_state;

    function automatic void fail(string text);
        errors++;
        case_errors++;
        if (case_errors <= 12) $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function automatic bit [63:0] next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state;
    endfunction

    function automatic real uniform();
        return (real'(next_random() >> 11) + 0.5) / 9007199254740992.0;
    endfunction

    real spare_gaussian;
    bit  spare_ready;

    function automatic real gaussian();
        real radius;
        real angle;
        if (spare_ready) begin
            spare_ready = 1'b0;
            return spare_gaussian;
        end
        radius         = $sqrt(-2.0 * $ln(uniform()));
        angle          = TWO_PI * uniform();
        spare_gaussian = radius * $sin(angle);
        spare_ready    = 1'b1;
        return radius * $cos(angle);
    endfunction

    // ------------------------------------------------------------------------
    // Satellites
    // ------------------------------------------------------------------------

    bit     signal_on;
    longint signal_origin;
    real    carrier_rate  [CHANNELS];
    real    carrier_start [CHANNELS];
    real    code_rate     [CHANNELS];
    bit     code_chips    [CHANNELS][CODE_LENGTH];

    // Chips as the band's generator makes them from its start states
    task automatic make_code(int channel, int prn);
        bit [26:0] g1;
        bit [26:0] g2;
        bit [26:0] g2_output;
        g1        = CA_INIT;
        g2        = CA_INIT;
        g2_output = ca_taps(prn);
        for (int chip = 0; chip < CODE_LENGTH; chip++) begin
            code_chips[channel][chip] = ^(g1 & G1_OUTPUT) ^ ^(g2 & g2_output);
            g1 = {g1[25:0], ^(g1 & G1_TAPS)};
            g2 = {g2[25:0], ^(g2 & G2_TAPS)};
        end
    endtask

    function automatic bit [1:0] quantize(real value);
        bit negative;
        negative = (value < 0.0);
        if (negative) value = -value;
        return {negative, value > QUANT_LEVEL};
    endfunction

    // The prompt replica runs half a chip behind the code count, so each
    // satellite's chip edges are placed there
    function automatic bit [3:0] next_sample(longint index);
        real    sum_i;
        real    sum_q;
        real    elapsed;
        real    phase;
        real    sign;
        longint chip;
        sum_i = NOISE_RMS * gaussian();
        sum_q = NOISE_RMS * gaussian();
        if (signal_on) begin
            elapsed = real'(index - signal_origin);
            for (int k = 0; k < CHANNELS; k++) begin
                chip = longint'($floor(elapsed * code_rate[k] - 0.5)) % CODE_LENGTH;
                if (chip < 0) chip += CODE_LENGTH;
                sign  = code_chips[k][chip] ? -AMPLITUDE : AMPLITUDE;
                phase = TWO_PI * (carrier_start[k] + elapsed * carrier_rate[k]);
                phase = phase - TWO_PI * $floor(phase / TWO_PI);
                sum_i += sign * $cos(phase);
                sum_q += sign * $sin(phase);
            end
        end
        return {quantize(sum_i), quantize(sum_q)};
    endfunction

    // The sample of the next rising edge is set up on the falling edge
    always @(negedge adc_clk) {adc_i, adc_q} <= next_sample(sample_index);

    // ------------------------------------------------------------------------
    // Configuration port
    // ------------------------------------------------------------------------

    task automatic cfg_access(input bit write, input bit [9:0] address, input bit [31:0] data,
                              output bit [31:0] read_data);
        longint start;
        @(negedge core_clk);
        cfg_valid = 1'b1;
        cfg_write = write;
        cfg_addr  = address;
        cfg_wdata = data;
        start     = cycle;
        do @(negedge core_clk); while (!cfg_ready && cycle - start <= CFG_LIMIT + 2);
        if (!cfg_ready) fail($sformatf("no cfg_ready for address %h", address));
        else if (cfg_error) fail($sformatf("access to %h refused", address));
        read_data = cfg_rdata;
        @(negedge core_clk);
        cfg_valid = 1'b0;
    endtask

    task automatic write_register(input bit [9:0] address, input bit [31:0] data);
        bit [31:0] unused;
        cfg_access(1'b1, address, data, unused);
    endtask

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    int        result_count;
    bit [23:0] result_sd    [CHANNELS];
    bit [4:0]  result_flags [CHANNELS];

    always @(negedge core_clk) begin
        if (rst_n && res_valid) begin
            if (result_count >= CHANNELS || int'(res_channel) != result_count) begin
                fail($sformatf("result of channel %0d out of order", res_channel));
            end else begin
                result_sd[result_count]    = res_sd;
                result_flags[result_count] = res_flags;
            end
            result_count++;
        end
    end

    // ------------------------------------------------------------------------
    // Epoch strobe
    // ------------------------------------------------------------------------

    bit   strobe_running;
    int   strobe_count;
    event strobe_sent;

    always @(negedge core_clk) begin
        epoch_strobe <= 1'b0;
        if (strobe_running) begin
            strobe_count <= strobe_count + 1;
            if (strobe_count == EPOCH_PERIOD - 1) begin
                strobe_count <= 0;
                epoch_strobe <= 1'b1;
                epoch_number <= (epoch_number == 8'd249) ? 8'd0 : epoch_number + 8'd1;
                result_count = 0;
                -> strobe_sent;
            end
        end else begin
            strobe_count <= 0;
            epoch_number <= 8'd249;
        end
    end

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    typedef struct {
        string name;
        real   if_offset_hz;
    } test_case_t;

    localparam int DOPPLER_HZ [CHANNELS] = '{-15, -9, -3, 2, 8, 14};
    localparam int PRN        [CHANNELS] = '{2, 4, 5, 7, 9, 10};

    string summary [$];

    function automatic bit [31:0] word_of(real cycles_per_sample);
        return 32'(longint'($floor(cycles_per_sample * 4294967296.0 + 0.5)));
    endfunction

    task automatic reset_band();
        rst_n          = 1'b0;
        strobe_running = 1'b0;
        signal_on      = 1'b0;
        cfg_valid      = 1'b0;
        cfg_write      = 1'b0;
        cfg_addr       = 10'h0;
        cfg_wdata      = 32'h0;
        #(300.0);
        rst_n = 1'b1;
        repeat (4) @(negedge core_clk);
        while (held) @(negedge core_clk);
    endtask

    task automatic run_case(test_case_t test);
        real       if_rate;
        bit [31:0] if_word;
        bit [31:0] unused;
        int        largest   [CHANNELS];
        int        measured  [CHANNELS];
        int        overall;
        int        limit;
        string     figures;

        case_errors = 0;
        reset_band();
        cfg_access(1'b0, A_BAND_INFO, 32'h0, unused);
        if (int'(unused[3:0]) != CHANNELS) fail($sformatf("BAND_INFO %h: expected %0d channels", unused, CHANNELS));

        // The spoiled reference leaves no room for the offset or the noise
        // peaks, so a mended band must fail it
        limit = bad_reference ? NOISE_RMS_SD : SD_BOUND;

        if_rate = 0.25 + test.if_offset_hz / SAMPLE_RATE;
        if_word = word_of(if_rate);
        write_register(A_IF_WORD,        if_word);
        write_register(A_CHIP_WORD,      word_of(CHIP_RATE / SAMPLE_RATE));
        write_register(A_CODE_RATIO,     32'd1540);
        write_register(A_PLL_GAIN,       32'd1);
        write_register(A_DLL_GAIN,       32'd1);
        write_register(A_LOCK_THRESHOLD, 32'(LOCK_LEVEL));
        write_register(A_G1_TAPS,        32'(G1_TAPS));
        write_register(A_G1_INIT,        32'(CA_INIT));
        write_register(A_G1_OUTPUT,      32'(G1_OUTPUT));
        write_register(A_G1_LENGTH,      32'(CODE_LENGTH));
        write_register(A_G2_TAPS,        32'(G2_TAPS));
        write_register(A_CODE_LENGTH,    32'(CODE_LENGTH));
        for (int k = 0; k < CHANNELS; k++) begin
            real doppler;
            doppler          = real'(DOPPLER_HZ[k]);
            carrier_rate[k]  = if_rate + doppler / SAMPLE_RATE;
            code_rate[k]     = CHIP_RATE * (1.0 + doppler / L1_FREQUENCY) / SAMPLE_RATE;
            carrier_start[k] = uniform();
            make_code(k, PRN[k]);
            write_register(channel_address(k, R_G2_INIT),      32'(CA_INIT));
            write_register(channel_address(k, R_G2_OUTPUT),    32'(ca_taps(PRN[k])));
            write_register(channel_address(k, R_CARRIER_WORD), word_of(carrier_rate[k]));
            write_register(channel_address(k, R_CODE_WORD),    word_of(code_rate[k]));
        end
        write_register(A_LOOP_CLOSE, 32'((1 << CHANNELS) - 1));

        // Satellites start with code chip 0 near the channels' start, which
        // falls about three sample edges after the enable is accepted
        write_register(A_CHANNEL_ENABLE, 32'((1 << CHANNELS) - 1));
        signal_origin  = sample_index + 3;
        signal_on      = 1'b1;
        strobe_running = 1'b1;

        for (int k = 0; k < CHANNELS; k++) begin
            largest[k]  = 0;
            measured[k] = 0;
        end
        for (int e = 1; e <= SETTLE_EPOCHS + MEASURE_EPOCHS; e++) begin
            @(strobe_sent);
            for (int wait_cycles = 0; wait_cycles < RESULT_WAIT && result_count < CHANNELS; wait_cycles++) begin
                @(negedge core_clk);
            end
            if (result_count != CHANNELS) begin
                fail($sformatf("%s: %0d results in epoch %0d", test.name, result_count, e));
                continue;
            end
            if (verbose) begin
                string line;
                line = "";
                for (int k = 0; k < CHANNELS; k++) begin
                    line = {line, $sformatf(" %6d/%b", $signed(result_sd[k]), result_flags[k])};
                end
                $display("%s: epoch %2d res_sd/flags%s", test.name, e, line);
            end
            if (e <= SETTLE_EPOCHS) continue;
            for (int k = 0; k < CHANNELS; k++) begin
                int sd;
                if (result_flags[k][3:0] != 4'b1111) begin
                    fail($sformatf("%s: epoch %0d channel %0d flags %b, not tracking", test.name, e, k,
                                   result_flags[k]));
                end
                if (result_flags[k][1]) begin
                    sd = int'($signed(result_sd[k]));
                    if (sd < 0) sd = -sd;
                    if (sd > largest[k]) largest[k] = sd;
                    measured[k]++;
                end
            end
        end

        overall = 0;
        figures = "";
        for (int k = 0; k < CHANNELS; k++) begin
            if (largest[k] > overall) overall = largest[k];
            figures = {figures, $sformatf(" %0d", largest[k])};
            if (measured[k] != MEASURE_EPOCHS) begin
                fail($sformatf("%s: channel %0d gave %0d second differences of %0d", test.name, k,
                               measured[k], MEASURE_EPOCHS));
            end
            if (largest[k] >= limit) begin
                fail($sformatf("%s: channel %0d (PRN %0d, %0d Hz) largest |res_sd| %0d reaches %0d",
                               test.name, k, PRN[k], DOPPLER_HZ[k], largest[k], limit));
            end
        end
        $display("%s: IF_WORD %h, largest |res_sd| by channel%s (bound %0d, threshold %0d), %s",
                 test.name, if_word, figures, limit, SD_THRESHOLD, (case_errors == 0) ? "pass" : "FAIL");
        summary.push_back($sformatf("%s%s", test.name, figures));
        strobe_running = 1'b0;
        signal_on      = 1'b0;
    endtask

    initial begin
        test_case_t cases [2];
        string      text;

        errors        = 0;
        cycle         = 0;
        sample_index  = 0;
        spare_ready   = 1'b0;
        random_state  = 64'h2545_F491_4F6C_DD1D;
        bad_reference = $test$plusargs("bad_reference");
        verbose       = $test$plusargs("verbose");
        rst_n         = 1'b0;
        epoch_strobe  = 1'b0;
        epoch_number  = 8'd0;

        cases[0] = '{"fs/4", 0.0};
        cases[1] = '{"fs/4 + 320 kHz", 320.0e3};
        foreach (cases[c]) run_case(cases[c]);

        text = "";
        foreach (summary[s]) text = {text, " ", summary[s], ";"};
        if (errors == 0) begin
            $display("UNIT PASS carrier dither: largest |res_sd| under %0d;%s", SD_BOUND, text);
        end else begin
            $display("UNIT FAIL carrier dither: %0d errors;%s", errors, text);
            $error("UNIT FAIL");
        end
        $finish;
    end

endmodule
