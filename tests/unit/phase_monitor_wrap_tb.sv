// ============================================================================
// phase_monitor_wrap_tb.sv: phase monitor across the sample count wrap
// ============================================================================

`timescale 1ns / 1ps

module phase_monitor_wrap_tb;

    import band_model_pkg::*;

    localparam int  CHANNELS      = 8;
    localparam int  EPOCHS        = 40;
    localparam int  STEP          = 400;
    localparam int  HEADER_GAP    = 40;
    localparam real PERIOD_NS     = 7.519;

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------

    reg                 clk;
    reg                 rst_n;
    reg                 stream_header;
    reg                 stream_valid;
    reg  [3:0]          stream_channel;
    reg  [2:0]          stream_word;
    reg  [31:0]         stream_data;
    reg  [7:0]          stream_epoch;
    reg  [CHANNELS-1:0] stream_enabled;
    reg  [31:0]         if_word;
    reg  [31:0]         chip_word;
    reg  [15:0]         code_ratio;
    reg  [19:0]         lock_threshold;
    reg  [CHANNELS-1:0] loop_close;
    wire                history_enable;
    wire                history_write;
    wire [7:0]          history_address;
    wire [63:0]         history_wdata;
    wire [63:0]         history_rdata;
    wire [31:0]         latch_count;
    wire                res_valid;
    wire [3:0]          res_channel;
    wire [7:0]          res_epoch;
    wire [23:0]         res_sd;
    wire [31:0]         res_cmc;
    wire [4:0]          res_depth;
    wire [4:0]          res_flags;

    phase_monitor #(
        .CHANNELS (CHANNELS)
    ) dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .stream_header   (stream_header),
        .stream_valid    (stream_valid),
        .stream_channel  (stream_channel),
        .stream_word     (stream_word),
        .stream_data     (stream_data),
        .stream_epoch    (stream_epoch),
        .stream_enabled  (stream_enabled),
        .if_word         (if_word),
        .chip_word       (chip_word),
        .code_ratio      (code_ratio),
        .lock_threshold  (lock_threshold),
        .loop_close      (loop_close),
        .history_enable  (history_enable),
        .history_write   (history_write),
        .history_address (history_address),
        .history_wdata   (history_wdata),
        .history_rdata   (history_rdata[63:32]),
        .latch_count     (latch_count),
        .res_valid       (res_valid),
        .res_channel     (res_channel),
        .res_epoch       (res_epoch),
        .res_sd          (res_sd),
        .res_cmc         (res_cmc),
        .res_depth       (res_depth),
        .res_flags       (res_flags)
    );

    cmc_history_ram history (
        .clk       (clk),
        .test_mode (1'b0),
        .en        (history_enable),
        .write     (history_write),
        .addr      (history_address),
        .wdata     (history_wdata),
        .wmask     ({64{1'b1}}),
        .rdata     (history_rdata)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    int        errors;
    bit        bad_reference;
    result_t   expected[$];
    bit [51:0] nominal_carrier;
    bit [51:0] nominal_code;
    bit [31:0] count_previous;
    bit [31:0] carrier_previous1 [CHANNELS];
    bit [31:0] carrier_previous2 [CHANNELS];
    int        depth [CHANNELS];
    bit [31:0] carrier_word [CHANNELS];
    bit [31:0] code_word    [CHANNELS];
    bit [31:0] cmc_newest   [CHANNELS];
    bit [31:0] cmc_middle   [CHANNELS];

    // Phases as a channel would have latched them, from an unwrapped count
    function automatic bit [31:0] channel_phase(longint unsigned samples, bit [31:0] word);
        return phase_after(samples, word);
    endfunction

    function automatic void expect_epoch(int epoch, longint unsigned count, bit [31:0] words[CHANNELS][8]);
        bit [31:0] step;
        bit [31:0] carrier;
        bit [31:0] code;
        bit [31:0] second;
        result_t   result;
        int        ip;
        int        qp;

        step            = 32'(count) - count_previous;
        count_previous  = 32'(count);
        nominal_carrier = nominal_carrier + 52'(if_word) * 52'(step);
        nominal_code    = nominal_code + 52'(chip_word) * 52'(step);

        // A nominal phase taken from the count itself jumps at the wrap
        if (bad_reference) begin
            nominal_carrier = 52'(if_word) * 52'(32'(count));
            nominal_code    = 52'(chip_word) * 52'(32'(count));
        end

        for (int k = 0; k < CHANNELS; k++) begin
            depth[k]       = (depth[k] >= 25) ? 25 : depth[k] + 1;
            carrier        = words[k][6] - nominal_carrier[51:20];
            code           = words[k][7] - nominal_code[51:20];
            second         = carrier - (carrier_previous1[k] << 1) + carrier_previous2[k];
            ip             = signed20(words[k][2][19:0]);
            qp             = signed20(words[k][3][19:0]);
            result.channel = 4'(k);
            result.epoch   = 8'(epoch);
            result.depth   = 5'(depth[k]);
            result.cmc     = 32'(code_ratio) * code - carrier;
            result.flags   = {loop_close[k], (abs_int(ip) + abs_int(qp)) >= int'(lock_threshold),
                              abs_int(ip) > 2 * abs_int(qp), depth[k] >= 3, 1'b1};
            result.sd      = (depth[k] >= 3) ? saturate24(second) : 24'h0;
            expected.push_back(result);
            carrier_previous2[k] = carrier_previous1[k];
            carrier_previous1[k] = carrier;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Result check
    // ------------------------------------------------------------------------

    int checked;

    always @(negedge clk) begin
        if (rst_n && res_valid) begin
            result_t want;
            if (expected.size() == 0) begin
                errors++;
                $display("ERROR: unexpected result of channel %0d", res_channel);
            end else begin
                want = expected.pop_front();
                if (res_channel != want.channel || res_epoch != want.epoch || res_sd != want.sd ||
                    res_cmc != want.cmc || res_depth != want.depth || res_flags != want.flags) begin
                    errors++;
                    $display("ERROR: epoch %0d channel %0d: got sd %h cmc %h depth %0d flags %b, expected sd %h cmc %h depth %0d flags %b",
                             res_epoch, res_channel, res_sd, res_cmc, res_depth, res_flags,
                             want.sd, want.cmc, want.depth, want.flags);
                end
                checked++;
                check_no_step(int'(res_channel), res_sd, res_cmc, res_flags);
            end
        end
    end

    // Constant words: no step in either value where the count wraps
    function automatic void check_no_step(int channel, bit [23:0] sd, bit [31:0] cmc, bit [4:0] flags);
        int second;
        if (flags[1] && abs_int(int'($signed(sd))) > 3) begin
            errors++;
            $display("ERROR: channel %0d second difference %0d", channel, int'($signed(sd)));
        end
        if (depth[channel] >= 3) begin
            second = int'(cmc - (cmc_newest[channel] << 1) + cmc_middle[channel]);
            if (abs_int(second) > 4 * int'(code_ratio) + 16) begin
                errors++;
                $display("ERROR: channel %0d code-minus-carrier steps by %0d", channel, second);
            end
        end
        cmc_middle[channel] = cmc_newest[channel];
        cmc_newest[channel] = cmc;
    endfunction

    // ------------------------------------------------------------------------
    // Stream
    // ------------------------------------------------------------------------

    task automatic send_epoch(int epoch, longint unsigned count, bit [31:0] words[CHANNELS][8]);
        @(negedge clk);
        stream_header = 1'b1;
        stream_data   = 32'(count);
        stream_epoch  = 8'(epoch);
        @(negedge clk);
        stream_header = 1'b0;
        stream_data   = 32'h0;
        repeat (HEADER_GAP) @(negedge clk);
        for (int k = 0; k < CHANNELS; k++) begin
            for (int w = 0; w < 8; w++) begin
                stream_valid   = 1'b1;
                stream_channel = 4'(k);
                stream_word    = 3'(w);
                stream_data    = words[k][w];
                @(negedge clk);
            end
        end
        stream_valid = 1'b0;
        repeat (60) @(negedge clk);
    endtask

    initial begin
        random_source    rng;
        bit [31:0]       words [CHANNELS][8];
        longint unsigned start_count;
        longint unsigned count;
        longint unsigned first;
        int              doppler;

        errors        = 0;
        checked       = 0;
        bad_reference = $test$plusargs("bad_reference");
        rng           = new(64'd4242);

        rst_n          = 1'b0;
        stream_header  = 1'b0;
        stream_valid   = 1'b0;
        stream_channel = 4'd0;
        stream_word    = 3'd0;
        stream_data    = 32'd0;
        stream_epoch   = 8'd0;
        stream_enabled = {CHANNELS{1'b1}};
        if_word        = 32'd429496730;
        chip_word      = 32'd107374182;
        code_ratio     = 16'd1540;
        lock_threshold = 20'd300;
        loop_close     = 8'h5A;
        nominal_carrier = 0;
        nominal_code    = 0;
        count_previous  = 0;
        for (int k = 0; k < CHANNELS; k++) begin
            doppler         = rng.range(-52000, 52000);
            carrier_word[k] = if_word + 32'(doppler);
            code_word[k]    = chip_word + 32'(doppler / 1540) + 32'(rng.range(-300, 300));
            depth[k]        = 0;
            carrier_previous1[k] = 0;
            carrier_previous2[k] = 0;
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // The count passes 2^32 half way through the run; the band was reset
        // 2^32 - 20 epochs of samples earlier, so the first step is the
        // whole count
        start_count = 64'h1_0000_0000 - 64'(EPOCHS / 2) * STEP - 7;
        first       = 5000;
        for (int e = 0; e < EPOCHS; e++) begin
            count = start_count + longint'(e) * STEP + longint'(rng.range(0, 1));
            for (int k = 0; k < CHANNELS; k++) begin
                for (int w = 0; w < 6; w++) words[k][w] = 32'($signed(20'(rng.next())));
                words[k][6] = channel_phase(count - first, carrier_word[k]);
                words[k][7] = channel_phase(count - first, code_word[k]);
            end
            expect_epoch(e % 250, count, words);
            send_epoch(e % 250, count, words);
            if (latch_count != 32'(count)) begin
                errors++;
                $display("ERROR: latch_count %h, expected %h", latch_count, 32'(count));
            end
        end

        if (expected.size() != 0) begin
            errors++;
            $display("ERROR: %0d results missing", expected.size());
        end
        $display("%0d results checked across the sample count wrap", checked);
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("%0d errors", errors);
            $display("UNIT FAIL");
            $error("UNIT FAIL");
        end
        $finish;
    end

endmodule
