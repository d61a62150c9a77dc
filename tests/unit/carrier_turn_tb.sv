// ============================================================================
// carrier_turn_tb.sv: carrier turn against the IF word, band level
// ============================================================================

`timescale 1ns / 1ps

module carrier_turn_tb;

    localparam real CORE_PERIOD_NS = 6.982;
    localparam real ADC_PERIOD_NS  = 24.437;
    localparam int  EPOCH_PERIOD   = 10379;
    localparam int  CASE_EPOCHS    = 12;
    localparam int  CHANNELS       = 6;
    localparam int  CFG_LIMIT      = 8;
    localparam int  RESULT_WAIT    = 4000;

    // A live IF_WORD write lands in the next epoch's samples, so that
    // epoch's phase mixes both turns, and s(e) carries it for two epochs
    localparam int  CHANGE_EPOCHS  = 2;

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
    localparam bit [9:0] A_LATCH_COUNT    = 10'h00F;

    localparam int R_CARRIER_WORD = 0;
    localparam int R_CODE_WORD    = 1;
    localparam int R_G2_INIT      = 2;
    localparam int R_G2_OUTPUT    = 3;

    localparam bit [31:0] CHIP_WORD  = 32'h0800_0000;
    localparam bit [31:0] CODE_RATIO = 32'd1540;

    function automatic bit [9:0] channel_address(int channel, int register);
        return {2'b01, 4'(channel), 4'(register)};
    endfunction

    // G2 output taps of GPS C/A PRN 1 to 6, stage n at bit n-1
    function automatic bit [26:0] ca_taps(int prn);
        case (prn)
            1:       return 27'h022;
            2:       return 27'h044;
            3:       return 27'h088;
            4:       return 27'h110;
            5:       return 27'h101;
            default: return 27'h202;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    reg core_clk;
    reg adc_clk;

    initial begin
        core_clk = 1'b0;
        forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    end

    initial begin
        adc_clk = 1'b0;
        #(3.1);
        forever #(ADC_PERIOD_NS / 2.0) adc_clk = ~adc_clk;
    end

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

    int     errors;
    bit     bad_reference;
    longint cycle;
    bit [63:0] noise_state;

    always @(posedge core_clk) cycle <= cycle + 1;

    function automatic bit [63:0] next_random();
        noise_state ^= noise_state << 13;
        noise_state ^= noise_state >> 7;
        noise_state ^= noise_state << 17;
        return noise_state;
    endfunction

    int case_errors;

    function automatic void fail(string text);
        errors++;
        case_errors++;
        if (case_errors <= 12) $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    // White samples of any content; the carrier phase report does not
    // depend on them
    always @(negedge adc_clk) {adc_i, adc_q} <= 4'(next_random() >> 20);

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

    task automatic read_register(input bit [9:0] address, output bit [31:0] data);
        cfg_access(1'b0, address, 32'h0, data);
    endtask

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    int        result_count;
    bit [23:0] result_sd    [CHANNELS];
    bit [31:0] result_cmc   [CHANNELS];
    bit [4:0]  result_flags [CHANNELS];

    always @(negedge core_clk) begin
        if (rst_n && res_valid) begin
            if (result_count >= CHANNELS || int'(res_channel) != result_count) begin
                fail($sformatf("result of channel %0d out of order", res_channel));
            end else begin
                result_sd[result_count]    = res_sd;
                result_cmc[result_count]   = res_cmc;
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
    // Reference
    // ------------------------------------------------------------------------

    // The channel's whole-cycle count follows CARRIER_WORD + t x 2^32, with
    // the turn t that brings CARRIER_WORD[31:28] + 16 t - IF_WORD[31:28]
    // into -8 to 7. The spoiled reference keeps t at 0.
    function automatic int turn(bit [31:0] word, bit [31:0] if_word);
        int difference;
        if (bad_reference) return 0;
        difference = int'(word[31:28]) - int'(if_word[31:28]);
        if (difference > 7) return -1;
        if (difference < -8) return 1;
        return 0;
    endfunction

    // Offset from the nominal carrier, 2^-32 cycle a sample
    function automatic longint offset(bit [31:0] word, bit [31:0] if_word);
        return longint'(word) + (longint'(turn(word, if_word)) <<< 32) - longint'(if_word);
    endfunction

    // One sample of slip moves s(e) by the offset for one sample; each of
    // the three phases in s(e) loses less than 1 to the 12-bit fraction
    function automatic int sd_bound(bit [31:0] word, bit [31:0] if_word);
        longint magnitude;
        magnitude = offset(word, if_word);
        if (magnitude < 0) magnitude = -magnitude;
        return int'((magnitude + 64'hF_FFFF) >>> 20) + 3;
    endfunction

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    typedef struct {
        string     name;
        bit [31:0] if_word;
        bit [31:0] words [CHANNELS];
        bit [31:0] new_if_word;
        int        change_epoch;
    } test_case_t;

    string summary [$];
    int    case_failures;

    task automatic reset_band();
        rst_n          = 1'b0;
        strobe_running = 1'b0;
        cfg_valid      = 1'b0;
        cfg_write      = 1'b0;
        cfg_addr       = 10'h0;
        cfg_wdata      = 32'h0;
        #(300.0);
        rst_n = 1'b1;
        repeat (4) @(negedge core_clk);
        while (held) @(negedge core_clk);
    endtask

    task automatic program_band(test_case_t test);
        bit [31:0] info;
        read_register(A_BAND_INFO, info);
        if (int'(info[3:0]) != CHANNELS) fail($sformatf("BAND_INFO %h: expected %0d channels", info, CHANNELS));
        write_register(A_IF_WORD,     test.if_word);
        write_register(A_CHIP_WORD,   CHIP_WORD);
        write_register(A_CODE_RATIO,  CODE_RATIO);
        write_register(A_PLL_GAIN,    32'h0);
        write_register(A_DLL_GAIN,    32'h0);
        write_register(A_LOOP_CLOSE,  32'h0);

        // C/A code set
        write_register(A_G1_TAPS,     32'h204);
        write_register(A_G1_INIT,     32'h3FF);
        write_register(A_G1_OUTPUT,   32'h200);
        write_register(A_G1_LENGTH,   32'd1023);
        write_register(A_G2_TAPS,     32'h3A6);
        write_register(A_CODE_LENGTH, 32'd1023);
        for (int k = 0; k < CHANNELS; k++) begin
            write_register(channel_address(k, R_G2_INIT),      32'h3FF);
            write_register(channel_address(k, R_G2_OUTPUT),    32'(ca_taps(k + 1)));
            write_register(channel_address(k, R_CARRIER_WORD), test.words[k]);
            write_register(channel_address(k, R_CODE_WORD),    CHIP_WORD);
        end
        write_register(A_CHANNEL_ENABLE, 32'((1 << CHANNELS) - 1));
    endtask

    task automatic run_case(test_case_t test);
        bit [31:0] if_word;
        bit [31:0] count;
        bit [31:0] count_previous;
        int        step;
        int        step_previous;
        int        slips;
        int        checked;
        int        quiet_until;
        int        largest_sd     [CHANNELS];
        int        largest_bound  [CHANNELS];
        bit [31:0] cmc_previous1  [CHANNELS];
        bit [31:0] cmc_previous2  [CHANNELS];
        int        cmc_valid      [CHANNELS];
        int        failures_before;
        string     figures;

        failures_before = errors;
        case_errors     = 0;
        reset_band();
        program_band(test);
        strobe_running = 1'b1;
        if_word        = test.if_word;
        count_previous = 0;
        step_previous  = -1;
        slips          = 0;
        checked        = 0;
        quiet_until    = -1;
        for (int k = 0; k < CHANNELS; k++) begin
            largest_sd[k]    = 0;
            largest_bound[k] = 0;
            cmc_valid[k]     = 0;
        end

        for (int e = 0; e < CASE_EPOCHS; e++) begin

            // Strobe, results, then the count that they were formed from
            @(strobe_sent);
            for (int wait_cycles = 0; wait_cycles < RESULT_WAIT && result_count < CHANNELS; wait_cycles++) begin
                @(negedge core_clk);
            end
            if (result_count != CHANNELS) begin
                fail($sformatf("%s: %0d results in epoch %0d", test.name, result_count, e));
                continue;
            end
            read_register(A_LATCH_COUNT, count);
            step           = int'(count - count_previous);
            count_previous = count;

            if (e > 0 && step_previous >= 0) begin
                if (step != step_previous) slips++;
                if (step - step_previous > 1 || step_previous - step > 1) begin
                    fail($sformatf("%s: epoch %0d count step %0d after %0d, more than one sample of slip",
                                   test.name, e, step, step_previous));
                end
            end
            step_previous = (e > 0) ? step : -1;

            for (int k = 0; k < CHANNELS; k++) begin
                int        sd;
                int        bound;
                int        drift;
                int        bend;
                longint    expected;
                bit [31:0] cmc;

                if (!result_flags[k][0]) begin
                    cmc_valid[k] = 0;
                    continue;
                end
                cmc   = result_cmc[k];
                bound = sd_bound(test.words[k], if_word);
                if (e > quiet_until) begin

                    // Second difference of carrier phase
                    if (result_flags[k][1]) begin
                        sd = int'($signed(result_sd[k]));
                        if (sd < 0) sd = -sd;
                        if (sd > largest_sd[k] || largest_bound[k] == 0) begin
                            largest_sd[k]    = sd;
                            largest_bound[k] = bound;
                        end
                        if (sd > bound) begin
                            fail($sformatf("%s: epoch %0d channel %0d res_sd %0d beyond %0d",
                                           test.name, e, k, $signed(result_sd[k]), bound));
                        end
                        checked++;
                    end

                    // Code-minus-carrier. The code phase holds still, since
                    // CODE_WORD equals CHIP_WORD, so m(e) moves by minus the
                    // carrier offset times the count step, within 2 for the
                    // fractions dropped from two carrier phases.
                    if (cmc_valid[k] >= 1) begin
                        expected = -((offset(test.words[k], if_word) * longint'(step)) >>> 20);
                        drift    = int'(cmc - cmc_previous1[k] - 32'(expected));
                        if (drift > 2 || drift < -2) begin
                            fail($sformatf("%s: epoch %0d channel %0d res_cmc moved by %0d, expected %0d",
                                           test.name, e, k, int'(cmc - cmc_previous1[k]), int'(32'(expected))));
                        end
                    end
                    if (cmc_valid[k] >= 2) begin
                        bend = int'(cmc - (cmc_previous1[k] << 1) + cmc_previous2[k]);
                        if (bend > bound || bend < -bound) begin
                            fail($sformatf("%s: epoch %0d channel %0d res_cmc second difference %0d beyond %0d",
                                           test.name, e, k, bend, bound));
                        end
                    end
                end
                cmc_previous2[k] = cmc_previous1[k];
                cmc_previous1[k] = cmc;
                cmc_valid[k]++;
            end

            // Live IF change
            if (e == test.change_epoch) begin
                write_register(A_IF_WORD, test.new_if_word);
                if_word     = test.new_if_word;
                quiet_until = e + CHANGE_EPOCHS;
            end
        end

        if (slips == 0) fail($sformatf("%s: the epoch edge never slipped, so the second difference saw no offset", test.name));
        if (checked == 0) fail($sformatf("%s: no second difference was checked", test.name));

        figures = "";
        for (int k = 0; k < CHANNELS; k++) begin
            figures = {figures, $sformatf(" %0d/%0d", largest_sd[k], largest_bound[k])};
        end
        $display("%s: largest |res_sd| / bound by channel%s, %0d slips, %0d checks, %s",
                 test.name, figures, slips, checked, (errors == failures_before) ? "pass" : "FAIL");
        summary.push_back($sformatf("%s%s", test.name, figures));
        if (errors != failures_before) case_failures++;
    endtask

    initial begin
        test_case_t cases [5];

        errors        = 0;
        case_failures = 0;
        cycle         = 0;
        noise_state   = 64'h9E37_79B9_7F4A_7C15;
        bad_reference = $test$plusargs("bad_reference");
        rst_n         = 1'b0;
        epoch_strobe  = 1'b0;
        epoch_number  = 8'd0;
        adc_i         = 2'b00;
        adc_q         = 2'b00;

        cases[0] = '{"zero IF", 32'h0000_0000,
                     '{32'hFFF0_0000, 32'h0010_0000, 32'h0018_0000, 32'h0020_0000, 32'h0028_0000, 32'h0030_0000},
                     32'h0, -1};
        cases[1] = '{"IF below 2^32", 32'hF800_0000,
                     '{32'hFFF0_0000, 32'hFFD0_0000, 32'h0000_0000, 32'h0010_0000, 32'h0030_0000, 32'hF810_0000},
                     32'h0, -1};
        cases[2] = '{"IF at 2^31", 32'h8000_0000,
                     '{32'h7FF0_0000, 32'h7FD0_0000, 32'h8000_0000, 32'h8010_0000, 32'h8030_0000, 32'h7F00_0000},
                     32'h0, -1};
        cases[3] = '{"turn edges at fs/4", 32'h4000_0000,
                     '{32'h3FF0_0000, 32'h4010_0000, 32'hBFF0_0000, 32'hC000_0000, 32'hC010_0000, 32'h0000_0000},
                     32'h0, -1};
        cases[4] = '{"IF written live", 32'h0000_0000,
                     '{32'hFFF0_0000, 32'h0010_0000, 32'hF810_0000, 32'h0020_0000, 32'hFFD0_0000, 32'h0030_0000},
                     32'hF800_0000, 3};

        foreach (cases[c]) run_case(cases[c]);

        if (errors == 0) begin
            $display("UNIT PASS carrier turn: %0d cases;%s", $size(cases), summary_text());
        end else begin
            $display("UNIT FAIL carrier turn: %0d errors in %0d of %0d cases;%s", errors, case_failures,
                     $size(cases), summary_text());
            $error("UNIT FAIL");
        end
        $finish;
    end

    function automatic string summary_text();
        string text;
        text = "";
        foreach (summary[s]) text = {text, " ", summary[s], ";"};
        return text;
    endfunction

endmodule
