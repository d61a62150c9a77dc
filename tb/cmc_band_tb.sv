// ============================================================================
// cmc_band_tb.sv: self-checking testbench of the band partition
// ============================================================================

`timescale 1ns / 1ps

module cmc_band_tb;

    import band_model_pkg::*;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    localparam real ADC_PERIOD_NS      = 24.437;
    localparam real RESET_MIN_NS       = 100.0;
    // The band needs 63.9 ns of soft reset; the spine holds it for at
    // least one SPI write frame (1.92 us)
    localparam int  SOFT_RESET_CYCLES  = 9;
    localparam int  SOFT_RESET_FRAME   = 256;
    localparam int  CFG_LIMIT          = 8;
    localparam int  RESULT_SPACING     = 8;
    localparam int  WATCHDOG_CYCLES    = 3_000_000;
    localparam int  MIN_EPOCH_CYCLES   = 300;

    // Sign-magnitude quantizer threshold, about one sigma of the input
    localparam real QUANT_THRESHOLD    = 1.0;

    real    core_period_ns;
    real    adc_period_ns;
    string  test_name;
    int     seed;
    bit     verbose;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    reg     core_clk;
    reg     adc_clk;
    bit     adc_running;
    real    adc_restart_delay;
    longint adc_restart_sample = -1;

    initial begin
        core_period_ns = 7.519;
        if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 7.519;
        core_clk = 1'b0;
        forever begin
            #(core_period_ns / 2.0) core_clk = 1'b1;
            #(core_period_ns / 2.0) core_clk = 1'b0;
        end
    end

    initial begin
        adc_period_ns     = ADC_PERIOD_NS;
        adc_running       = 1'b1;
        adc_restart_delay = 0.0;
        adc_clk           = 1'b0;
        #(3.1);
        forever begin
            if (!adc_running) begin
                adc_clk = 1'b0;
                wait (adc_running);
                #(adc_restart_delay);
            end
            #(adc_period_ns / 2.0) adc_clk = 1'b1;
            #(adc_period_ns / 2.0) adc_clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    reg         rst_n;
    reg  [1:0]  adc_i;
    reg  [1:0]  adc_q;
    reg         test_mode;
    reg         scan_en;
    reg  [1:0]  scan_in;
    wire [1:0]  scan_out;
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
    reg         soft_reset;
    wire        held;

    cmc_band dut (
        .core_clk     (core_clk),
        .adc_clk      (adc_clk),
        .rst_n        (rst_n),
        .adc_i        (adc_i),
        .adc_q        (adc_q),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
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
        .soft_reset   (soft_reset),
        .held         (held)
    );

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------

    band_model    model;
    random_source rng;
    random_source data_rng;
    int           channels;
    int           errors;
    longint       cycle = 0;
    longint       sample_index = 0;

    function automatic real real_abs(real value);
        return (value < 0.0) ? -value : value;
    endfunction

    function automatic void fail(string text);
        errors++;
        $display("ERROR at cycle %0d: %s", cycle, text);
    endfunction

    always @(posedge core_clk) cycle <= cycle + 1;
    always @(posedge adc_clk) sample_index <= sample_index + 1;

    initial begin
        #(real'(WATCHDOG_CYCLES) * 7.519);
        fail("watchdog expired");
        finish_run();
    end

    // ------------------------------------------------------------------------
    // Sample stimulus
    // ------------------------------------------------------------------------

    typedef enum int { DATA_ZERO, DATA_WHITE, DATA_SIGNAL, DATA_ALTERNATE } data_kind_t;

    data_kind_t data_kind;
    int         signal_count;
    real        signal_amplitude;
    real        noise_sigma;
    bit         signal_on     [MAX_CHANNELS];
    longint     signal_origin [MAX_CHANNELS];
    real        code_rate     [MAX_CHANNELS];
    real        code_offset   [MAX_CHANNELS];
    real        carrier_rate  [MAX_CHANNELS];
    real        carrier_offset[MAX_CHANNELS];
    bit         code_chips    [MAX_CHANNELS][1023];
    int         sample_shift;

    function automatic bit [1:0] quantize(real value);
        bit negative;
        negative = (value < 0.0);
        if (negative) value = -value;
        return {negative, value > QUANT_THRESHOLD};
    endfunction

    // Sum of the satellites in view, each locked to the replica timing of
    // its channel with a known code and carrier offset
    function automatic bit [3:0] signal_sample(longint index);
        real    sum_i;
        real    sum_q;
        real    phase;
        real    chip_position;
        longint label;
        int     chip;
        real    sign;
        sum_i = noise_sigma * data_rng.gaussian();
        sum_q = noise_sigma * data_rng.gaussian();
        label = index - sample_shift;
        for (int k = 0; k < signal_count; k++) begin
            if (!signal_on[k]) continue;
            chip_position = real'(label - signal_origin[k]) * code_rate[k] + code_offset[k];
            chip = int'($floor(chip_position)) % 1023;
            if (chip < 0) chip += 1023;
            sign  = code_chips[k][chip] ? -1.0 : 1.0;
            phase = 2.0 * 3.14159265358979323846 *
                    (real'(label - signal_origin[k]) * carrier_rate[k] + carrier_offset[k]);
            sum_i += signal_amplitude * sign * $cos(phase);
            sum_q += signal_amplitude * sign * $sin(phase);
        end
        return {quantize(sum_i), quantize(sum_q)};
    endfunction

    // Data offset between the band's sample edges and the samples in bench
    // order, as the model found it, for the alternating stimulus
    int alternate_offset;

    // Mixed values of (5, 5) and (-5, -5) in turn at a carrier phase of 0.
    // The sample meets table entry 0 where the band's dither byte at its
    // edge is 128 or more and entry 7 where it is below: (+1, +3) and
    // (-1, -3) on entry 0, (+3, +1) and (-3, -1) on entry 7
    function automatic bit [3:0] alternate_sample(longint index);
        longint band_edge;
        bit     entry_zero;
        band_edge  = model.sample_count - alternate_offset;
        if (band_edge < 0) band_edge = 0;
        entry_zero = dither_at(band_edge) >= 8'd128;
        case ({entry_zero, index[0]})
            2'b10:   return 4'b0001;
            2'b11:   return 4'b1011;
            2'b00:   return 4'b0100;
            default: return 4'b1110;
        endcase
    endfunction

    function automatic bit [3:0] next_sample(longint index);
        case (data_kind)
            DATA_WHITE:  return data_rng.next() >> 7;
            DATA_SIGNAL: return signal_sample(index);
            DATA_ALTERNATE: return alternate_sample(index);
            default:     return 4'b0000;
        endcase
    endfunction

    // The sample for the next rising edge is set up on the falling edge
    initial begin
        data_kind    = DATA_ZERO;
        {adc_i, adc_q} = 4'b0000;
        wait (model != null);
        model.push_sample(4'b0000);
        forever begin
            @(negedge adc_clk);
            {adc_i, adc_q} = next_sample(sample_index);
            model.push_sample({adc_i, adc_q});
        end
    end

    // ------------------------------------------------------------------------
    // Output monitor
    // ------------------------------------------------------------------------

    result_t result_queue[$];
    int      expected_epochs[$];
    int      next_result_channel;
    longint  last_result_cycle;
    int      max_spacing;
    bit      checks_on;
    bit      held_allowed;
    bit      cfg_outstanding;
    longint  first_result_cycle;
    longint  held_rise_cycle;
    longint  held_fall_cycle;
    bit      held_seen;
    longint  grace_until;

    always @(negedge core_clk) begin
        if (checks_on) begin
            if ($isunknown({held, cfg_ready, res_valid})) fail("control output unknown");
            if (held) begin
                if (!held_seen) held_rise_cycle = cycle;
                held_seen = 1;
                if (!held_allowed) fail("held raised without a reset");
                if (res_valid) fail("result while held");
                if (cfg_ready) fail("cfg_ready while held");
            end else if (held_seen) begin
                held_seen       = 0;
                held_fall_cycle = cycle;
            end
            if (cfg_ready && !cfg_outstanding) fail("cfg_ready without a request");
            if (res_valid) take_result();
        end
    end

    function automatic void take_result();
        result_t result;
        if ($isunknown({res_channel, res_epoch, res_sd, res_cmc, res_depth, res_flags})) begin
            fail("result fields unknown");
        end
        result.cycle   = cycle;
        result.channel = res_channel;
        result.epoch   = res_epoch;
        result.sd      = res_sd;
        result.cmc     = res_cmc;
        result.depth   = res_depth;
        result.flags   = res_flags;
        if (expected_epochs.size() == 0) begin
            // A result already leaving as a reset arrives
            if (cycle <= grace_until) return;
            fail($sformatf("result with no epoch outstanding: channel %0d epoch %0d", res_channel, res_epoch));
            return;
        end
        if (int'(res_epoch) != expected_epochs[0]) begin
            fail($sformatf("result epoch %0d, expected %0d", res_epoch, expected_epochs[0]));
        end
        if (int'(res_channel) != next_result_channel) begin
            fail($sformatf("result channel %0d, expected %0d", res_channel, next_result_channel));
        end
        if (next_result_channel == 0) begin
            first_result_cycle = cycle;
        end else begin
            if (cycle - last_result_cycle > max_spacing) max_spacing = int'(cycle - last_result_cycle);
            if (cycle - last_result_cycle != RESULT_SPACING) begin
                fail($sformatf("results %0d cycles apart, expected %0d", cycle - last_result_cycle, RESULT_SPACING));
            end
        end
        last_result_cycle = cycle;
        result_queue.push_back(result);
        next_result_channel++;
        if (next_result_channel == channels) begin
            next_result_channel = 0;
            void'(expected_epochs.pop_front());
        end
    endfunction

    function automatic void forget_results();
        result_queue.delete();
        expected_epochs.delete();
        next_result_channel = 0;
        grace_until = cycle + 3;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration port
    // ------------------------------------------------------------------------

    longint cfg_free_cycle;
    longint cfg_start_cycle;

    task automatic cfg_access(input bit write, input bit [9:0] address, input bit [31:0] data,
                              output bit [31:0] read_data, output bit error);
        while (cycle < cfg_free_cycle) @(negedge core_clk);
        cfg_valid       = 1'b1;
        cfg_write       = write;
        cfg_addr        = address;
        cfg_wdata       = data;
        cfg_outstanding = 1'b1;
        cfg_start_cycle = cycle;
        do @(negedge core_clk); while (!cfg_ready && cycle - cfg_start_cycle <= CFG_LIMIT + 2);
        read_data = cfg_rdata;
        error     = cfg_error;
        if (!cfg_ready) begin
            fail($sformatf("no cfg_ready for address %h", address));
        end else if (cycle - cfg_start_cycle > CFG_LIMIT) begin
            fail($sformatf("cfg_ready %0d cycles after the request", cycle - cfg_start_cycle));
        end
        if ($isunknown({read_data, error})) fail($sformatf("read data unknown at address %h", address));

        // The spine drops the request in the cycle after cfg_ready
        @(negedge core_clk);
        cfg_outstanding = 1'b0;
        if (cfg_ready) fail("cfg_ready longer than one cycle");
        cfg_valid      = 1'b0;
        cfg_write      = rng.next() & 1;
        cfg_addr       = rng.next();
        cfg_wdata      = rng.next();
        cfg_free_cycle = cycle + 1;
    endtask

    task automatic write_register(input bit [9:0] address, input bit [31:0] data);
        bit [31:0] read_data;
        bit        error;
        bit        expected_error;
        bit        implemented;
        bit        writable;
        void'(model.register_mask(address, implemented, writable));
        cfg_access(1'b1, address, data, read_data, error);
        expected_error = model.write_register(address, data);
        if (error !== expected_error) begin
            fail($sformatf("write %h to %h: cfg_error %b, expected %b", data, address, error, expected_error));
        end
        if (!implemented && read_data !== 32'h0) begin
            fail($sformatf("write to unimplemented %h: cfg_rdata %h, expected 0", address, read_data));
        end
    endtask

    task automatic read_register(input bit [9:0] address, output bit [31:0] value);
        bit        error;
        bit        known;
        bit        implemented;
        bit        writable;
        bit [31:0] expected;
        int        channel;
        void'(model.register_mask(address, implemented, writable));
        cfg_access(1'b0, address, rng.next(), value, error);
        if (!implemented) begin
            if (error !== 1'b1 || value !== 32'h0) begin
                fail($sformatf("read of unimplemented %h: error %b data %h", address, error, value));
            end
            return;
        end
        if (error !== 1'b0) fail($sformatf("read of %h refused", address));
        channel = int'(address[7:4]);
        if (address[9:8] == 2'b01 && address[3:0] == 4'(R_CARRIER_WORD)) begin
            model.check_carrier_word(channel, value);
        end else if (address[9:8] == 2'b01 && address[3:0] == 4'(R_CODE_WORD)) begin
            model.check_code_word(channel, value);
        end else begin
            expected = model.read_value(address, known);
            if (known && value !== expected) begin
                fail($sformatf("read %h: %h, expected %h", address, value, expected));
            end
        end
    endtask

    task automatic read_raw(input bit [9:0] address, output bit [31:0] value);
        bit error;
        cfg_access(1'b0, address, rng.next(), value, error);
        if (error) fail($sformatf("read of %h refused", address));
    endtask

    task automatic read_words();
        bit [31:0] value;
        for (int k = 0; k < channels; k++) begin
            read_register(channel_address(k, R_CARRIER_WORD), value);
            read_register(channel_address(k, R_CODE_WORD), value);
        end
    endtask

    // ------------------------------------------------------------------------
    // Epochs
    // ------------------------------------------------------------------------

    int     epoch_period;
    int     epoch_next;
    longint strobe_cycle;
    longint previous_strobe_cycle;
    longint strobe_sample;
    int     result_latency;
    bit     first_epoch;
    bit [31:0] latched_count;
    bit [31:0] previous_count;
    int     count_steps[$];
    result_t last_results[$];

    task automatic strobe_epoch();
        previous_strobe_cycle = strobe_cycle;
        epoch_strobe  = 1'b1;
        epoch_number  = 8'(epoch_next);
        strobe_cycle  = cycle;
        strobe_sample = sample_index;
        expected_epochs.push_back(epoch_next);
        @(negedge core_clk);
        epoch_strobe = 1'b0;
        epoch_number = 8'(rng.next());
        epoch_next   = (epoch_next + 1) % 250;
    endtask

    task automatic wait_results();
        longint deadline;
        deadline = cycle + 4000;
        while (result_queue.size() < channels && cycle < deadline) @(negedge core_clk);
        if (result_queue.size() < channels) begin
            fail($sformatf("only %0d results of epoch %0d", result_queue.size(),
                           (epoch_next + 249) % 250));
        end
    endtask

    // Results, then the latched count that the model needs to judge them
    task automatic finish_epoch();
        result_t results[$];
        bit [31:0] count;
        bit        error;
        real       expected_step;
        int        step;

        wait_results();
        if (result_queue.size() < channels) begin
            forget_results();
            return;
        end
        for (int k = 0; k < channels; k++) results.push_back(result_queue.pop_front());
        result_latency = int'(results[0].cycle - strobe_cycle);
        last_results   = results;

        cfg_access(1'b0, A_LATCH_COUNT, 32'h0, count, error);
        if (error) fail("LATCH_COUNT read refused");
        step = int'(count - previous_count);
        if (!first_epoch) begin
            expected_step = real'(strobe_cycle - previous_strobe_cycle) * core_period_ns / adc_period_ns;
            if (real_abs(real'(step) - expected_step) > 2.0) begin
                fail($sformatf("latched count moved by %0d, expected about %0.1f", step, expected_step));
            end
            count_steps.push_back(step);
        end else if (count > 32'(sample_index)) begin
            fail($sformatf("first latched count %0d after reset exceeds the samples since", count));
        end
        previous_count = count;
        latched_count  = count;
        first_epoch    = 0;

        model.check_epoch(count, results, int'(strobe_sample - longint'(count)));
    endtask

    task automatic wait_epoch_end();
        while (cycle < strobe_cycle + epoch_period) @(negedge core_clk);
    endtask

    task automatic run_epoch();
        wait_epoch_end();
        strobe_epoch();
        finish_epoch();
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    int restart_edges[$];

    function automatic void after_reset_model();
        forget_results();
        model.reset();
        first_epoch    = 1;
        previous_count = 0;
        count_steps.delete();
    endfunction

    // After a sample clock restart the divided clock needs 13 sample edges
    // for its 4th edge even at its most favourable phase, and the sample
    // reset synchronizer two more, so held cannot fall before edge 15
    localparam int RESTART_MIN_EDGES = 15;

    task automatic wait_held_fall(input int limit, input string what);
        longint start;
        longint edges;
        start = cycle;
        while (held && cycle - start <= limit) @(negedge core_clk);
        if (held) fail($sformatf("held still 1 %0d cycles after %s", limit, what));
        held_allowed = 0;

        if (adc_restart_sample >= 0 && !held) begin
            edges = sample_index - adc_restart_sample;
            if (edges < RESTART_MIN_EDGES) begin
                fail($sformatf("held fell %0d sample edges after the sample clock restarted, expected at least %0d",
                               edges, RESTART_MIN_EDGES));
            end
            restart_edges.push_back(int'(edges));
        end
        adc_restart_sample = -1;
    endtask

    task automatic wait_held_rise(input int limit, input string what);
        longint start;
        start = cycle;
        while (!held && cycle - start <= limit) @(negedge core_clk);
        if (!held) fail($sformatf("held not raised %0d cycles after %s", limit, what));
    endtask

    task automatic pulse_rst(input real length_ns);
        held_allowed = 1;
        #(rng.uniform() * 2.0);
        rst_n = 1'b0;
        after_reset_model();
        #(length_ns);
        rst_n = 1'b1;
        after_reset_model();
        @(negedge core_clk);
        if (!held) fail("held not 1 at the end of rst_n");
    endtask

    task automatic pulse_soft(input int length);
        held_allowed = 1;
        soft_reset   = 1'b1;
        after_reset_model();
        for (int c = 0; c < length; c++) begin
            @(negedge core_clk);
            if (c >= 2 && !held) fail("held not 1 during soft_reset");
        end
        soft_reset = 1'b0;
        after_reset_model();
    endtask

    task automatic stop_adc(input int length);
        longint stop_cycle;
        held_allowed = 1;
        @(negedge adc_clk);
        adc_running = 1'b0;
        stop_cycle  = cycle;
        wait_held_rise(90, "the sample clock stopped");
        if (cycle - stop_cycle < 48) fail($sformatf("held after only %0d cycles without a sample clock",
                                                     cycle - stop_cycle));
        after_reset_model();
        while (cycle - stop_cycle < length) begin
            @(negedge core_clk);
            if (!held) fail("held fell while the sample clock was stopped");
        end
        adc_restart_delay  = rng.uniform() * adc_period_ns;
        adc_restart_sample = sample_index;
        adc_running = 1'b1;
        after_reset_model();
    endtask

    // First cycle after held falls: a register read and an epoch strobe
    task automatic access_after_reset(input bit [9:0] address);
        bit [31:0] value;
        held_allowed = 0;
        fork
            read_register(address, value);
            strobe_epoch();
        join
    endtask

    // ------------------------------------------------------------------------
    // Band set-up
    // ------------------------------------------------------------------------

    localparam bit [26:0] CA_G1_TAPS   = 27'h204;
    localparam bit [26:0] CA_G2_TAPS   = 27'h3A6;
    localparam bit [26:0] CA_OUTPUT    = 27'h200;
    localparam bit [26:0] CA_INIT      = 27'h3FF;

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

    bit [31:0] nominal_if;
    bit [31:0] nominal_chip;

    task automatic program_ca_code();
        write_register(A_G1_TAPS,     32'(CA_G1_TAPS));
        write_register(A_G1_INIT,     32'(CA_INIT));
        write_register(A_G1_OUTPUT,   32'(CA_OUTPUT));
        write_register(A_G1_LENGTH,   32'd1023);
        write_register(A_G2_TAPS,     32'(CA_G2_TAPS));
        write_register(A_CODE_LENGTH, 32'd1023);
        for (int k = 0; k < channels; k++) begin
            write_register(channel_address(k, R_G2_INIT),   32'(CA_INIT));
            write_register(channel_address(k, R_G2_OUTPUT), 32'(ca_taps(k + 1)));
        end
    endtask

    // A short random code, so that both reload rules act within a few epochs
    task automatic program_short_code();
        write_register(A_G1_TAPS,     rng.next() | 32'h0400_0000);
        write_register(A_G1_INIT,     rng.next() | 32'h1);
        write_register(A_G1_OUTPUT,   rng.next());
        write_register(A_G1_LENGTH,   32'(rng.range(20, 90)));
        write_register(A_G2_TAPS,     rng.next() | 32'h0400_0000);
        write_register(A_CODE_LENGTH, 32'(rng.range(60, 300)));
        for (int k = 0; k < channels; k++) begin
            write_register(channel_address(k, R_G2_INIT),   rng.next() | 32'h1);
            write_register(channel_address(k, R_G2_OUTPUT), rng.next());
        end
    endtask

    // Nominal IF of 4.092 MHz and chip rate of 1.023 MHz at 40.92 MHz sampling
    task automatic program_rates(input bit fast_code);
        int samples_per_epoch;
        nominal_if   = 32'd429496730;
        nominal_chip = fast_code ? 32'd858993459 : 32'd107374182;
        write_register(A_IF_WORD,    nominal_if);
        write_register(A_CHIP_WORD,  nominal_chip);
        write_register(A_CODE_RATIO, fast_code ? 32'(rng.range(100, 1600)) : 32'd1540);
        samples_per_epoch = int'(real'(epoch_period) * core_period_ns / adc_period_ns);
        // About the median of abs(IP) + abs(QP) for white samples
        write_register(A_LOCK_THRESHOLD, 32'(int'(8.0 * $sqrt(real'(samples_per_epoch)))));
    endtask

    // Words near the nominal ones, with a Doppler of up to 5 kHz
    task automatic program_words(input int channel);
        int doppler;
        doppler = rng.range(-52000, 52000);
        write_register(channel_address(channel, R_CARRIER_WORD), nominal_if + 32'(doppler));
        write_register(channel_address(channel, R_CODE_WORD),
                       nominal_chip + 32'(doppler / 1540) + 32'(rng.range(-300, 300)));
    endtask

    function automatic bit all_exact();
        for (int k = 0; k < channels; k++) if (!model.exact(k)) return 0;
        return 1;
    endfunction

    task automatic enable_channels(input bit [9:0] mask);
        write_register(A_CHANNEL_ENABLE, 32'(mask));
    endtask

    function automatic bit [9:0] all_channels();
        return 10'((1 << channels) - 1);
    endfunction

    // Random values in every writable register, channels left disabled
    task automatic program_random();
        for (int a = 1; a <= 14; a++) begin
            if (a == int'(A_CHANNEL_ENABLE)) continue;
            write_register(10'(a), rng.next());
        end
        for (int k = 0; k < channels; k++) begin
            for (int r = 0; r < 4; r++) write_register(channel_address(k, r), rng.next());
        end
    endtask

    task automatic start_bench();
        bit [31:0] info;
        bit        error;

        rst_n        = 1'b0;
        soft_reset   = 1'b0;
        test_mode    = 1'b0;
        scan_en      = 1'b0;
        scan_in      = 2'b00;
        epoch_strobe = 1'b0;
        epoch_number = 8'h0;
        cfg_valid    = 1'b0;
        cfg_write    = 1'b0;
        cfg_addr     = 10'h0;
        cfg_wdata    = 32'h0;
        checks_on    = 0;
        held_allowed = 1;
        epoch_next   = 0;
        max_spacing  = 0;
        cfg_free_cycle = 0;
        errors       = 0;

        // Reset long enough for every domain before anything is judged
        #(3.0 * RESET_MIN_NS);
        rst_n = 1'b1;
        repeat (2) @(negedge core_clk);
        checks_on = 1;
        wait_held_fall(60, "rst_n");

        cfg_access(1'b0, A_BAND_INFO, 32'h0, info, error);
        channels = int'(info[3:0]);
        if (error || info[31:16] != 0 || info[15:8] != 8'h01 || info[7:4] != 0 ||
            channels < 6 || channels > MAX_CHANNELS) begin
            fail($sformatf("BAND_INFO %h", info));
            if (channels < 1 || channels > MAX_CHANNELS) channels = 8;
        end
        model.channels = channels;
        after_reset_model();
    endtask

    // ------------------------------------------------------------------------
    // Run: config
    // ------------------------------------------------------------------------

    task automatic check_register_map();
        bit [31:0] value;
        bit [9:0]  address;

        // Reset values and refusals over the whole space
        for (int a = 0; a < 1024; a++) read_register(10'(a), value);

        // Every writable bit
        program_random();
        program_random();
        for (int a = 0; a < 16; a++) read_register(10'(a), value);
        for (int k = 0; k < MAX_CHANNELS + 2 && k < 16; k++) begin
            for (int r = 0; r < 16; r++) read_register(channel_address(k, r), value);
        end

        // Refused writes change nothing
        write_register(A_BAND_INFO, rng.next());
        write_register(A_LATCH_COUNT, rng.next());
        for (int n = 0; n < 96; n++) begin
            case (n % 4)
                0: address = {2'b00, 8'(rng.range(16, 255))};
                1: address = {2'b01, 4'(rng.range(0, channels - 1)), 4'(rng.range(4, 15))};
                2: address = {2'b01, 4'(rng.range(channels, 15)), 4'(rng.range(0, 15))};
                default: address = {2'(rng.range(2, 3)), 8'(rng.next())};
            endcase
            write_register(address, rng.next());
        end
        for (int a = 0; a < 16; a++) read_register(10'(a), value);
        for (int k = 0; k < channels; k++) begin
            for (int r = 0; r < 4; r++) read_register(channel_address(k, r), value);
        end
    endtask

    // A point whose loop update leaves the word equal to the written base
    // is read and compared, but tells neither order, so it is no part of
    // the boundary
    typedef struct {
        int offset;
        bit updated;
        bit untold;
    } sweep_point_t;

    sweep_point_t code_points[$];
    sweep_point_t carrier_points[$];

    // Updated before the write lands, overwritten after: the boundary
    // must be a single step in the write's offset from the result
    function automatic void check_sweep(sweep_point_t points[$], string what);
        int last_updated;
        int first_written;
        int untold;
        last_updated  = -1000;
        first_written = 1000;
        untold        = 0;
        foreach (points[p]) begin
            if (points[p].untold) begin
                untold++;
                continue;
            end
            if (points[p].updated && points[p].offset > last_updated) last_updated = points[p].offset;
            if (!points[p].updated && points[p].offset < first_written) first_written = points[p].offset;
        end
        if (untold > 0) $display("%s sweep: %0d point(s) with an update equal to the written base left out", what, untold);
        if (last_updated == -1000 || first_written == 1000) begin
            fail($sformatf("%s sweep never crossed the loop engine update", what));
        end else if (last_updated >= first_written) begin
            fail($sformatf("%s sweep: update seen at offset %0d after a winning write at %0d",
                           what, last_updated, first_written));
        end else begin
            $display("%s write against loop update: updated up to offset %0d, write wins from %0d",
                     what, last_updated, first_written);
        end
    endfunction

    task automatic timed_write(input int channel, input int register, input int offset,
                               input bit [31:0] data, output int seen_offset);
        longint target;
        longint issued;
        bit [31:0] read_data;
        bit        error;
        target = strobe_cycle + result_latency + RESULT_SPACING * channel + offset;
        while (cycle < target) @(negedge core_clk);
        issued = cycle;
        cfg_access(1'b1, channel_address(channel, register), data, read_data, error);
        void'(model.write_register(channel_address(channel, register), data));
        if (error) fail("timed word write refused");
        while (first_result_cycle <= strobe_cycle && cycle < issued + 2000) @(negedge core_clk);
        seen_offset = int'(issued - (first_result_cycle + RESULT_SPACING * channel));
    endtask

    task automatic run_config();
        int        code_channel;
        int        carrier_channel;
        int        offset;
        int        seen_code;
        int        seen_carrier;
        bit [31:0] value;
        bit [31:0] code_write;
        bit [31:0] carrier_write;
        int        low;
        int        high;

        epoch_period = 1100;
        data_kind    = DATA_WHITE;
        check_register_map();

        // Clean configuration for the loop cycles
        pulse_rst(RESET_MIN_NS);
        wait_held_fall(60, "rst_n");
        access_after_reset(A_IF_WORD);
        finish_epoch();
        program_short_code();
        program_rates(1'b1);

        code_channel    = 1;
        carrier_channel = channels - 3;
        low  = -40;
        high = 48;
        for (int step = 0; step < 30; step++) begin
            if (step < 22) offset = low + (high - low) * step / 21;
            else begin
                // Refine around the boundary found so far
                int last_updated;
                last_updated = low;
                foreach (code_points[p]) if (code_points[p].updated && code_points[p].offset > last_updated)
                    last_updated = code_points[p].offset;
                offset = last_updated - 2 + (step - 22);
            end

            // Restart every channel with fresh words and gains
            enable_channels(10'h0);
            for (int k = 0; k < channels; k++) program_words(k);
            write_register(A_PLL_GAIN, {16'(rng.range(0, 40)), 16'(rng.range(0, 200))});
            write_register(A_DLL_GAIN, {16'(rng.range(0, 40)), 16'(rng.range(0, 200))});
            write_register(A_LOOP_CLOSE, 32'h0);
            enable_channels(all_channels());
            for (int e = 0; e < 5 && !all_exact(); e++) run_epoch();
            if (!all_exact()) fail("channels not running after restart");

            // One closed epoch, with a word written near the update
            write_register(A_LOOP_CLOSE, 32'(all_channels()));
            read_words();
            wait_epoch_end();
            strobe_epoch();
            code_write    = nominal_chip + 32'(rng.range(-5000, 5000));
            carrier_write = nominal_if + 32'(rng.range(-50000, 50000));
            timed_write(code_channel, R_CODE_WORD, offset, code_write, seen_code);
            timed_write(carrier_channel, R_CARRIER_WORD, offset, carrier_write, seen_carrier);
            finish_epoch();
            repeat (40) @(negedge core_clk);
            for (int k = 0; k < channels; k++) begin
                if (k == code_channel) begin
                    bit untold;
                    read_raw(channel_address(k, R_CODE_WORD), value);
                    untold = value == model.code_base[k] && model.words_known[k] && model.code_word[k] == value;
                    code_points.push_back('{seen_code, model.resolve_code_write(k, value), untold});
                end else begin
                    read_register(channel_address(k, R_CODE_WORD), value);
                end
                if (k == carrier_channel) begin
                    read_raw(channel_address(k, R_CARRIER_WORD), value);
                    carrier_points.push_back('{seen_carrier, model.resolve_carrier_write(k, value), 1'b0});
                end else begin
                    read_register(channel_address(k, R_CARRIER_WORD), value);
                end
            end
            write_register(A_LOOP_CLOSE, 32'h0);
        end
        check_sweep(code_points, "CODE_WORD");
        check_sweep(carrier_points, "CARRIER_WORD");
        check_code_saturation();
    endtask

    // ------------------------------------------------------------------------
    // Code error of +1.0
    // ------------------------------------------------------------------------

    // At a zero carrier word the dithered table index takes entry 0 or 7 by
    // the band's dither byte, and samples chosen for that entry give mixed
    // values of (5, 5) and (-5, -5) in turn, which cancel over an even
    // number of samples. With chips of +1, -1, +1 and about 201 samples the
    // late replica holds +1 over the first whole epoch while the early one
    // changes sign in it, so IL = QL = 0 and IE is not where that change
    // falls at an odd sample.
    task automatic check_code_saturation();
        int chip_samples;

        if (model.offsets.size() != 1) begin
            fail($sformatf("code error of +1.0: %0d data offsets open, one needed for the dithered stimulus",
                           model.offsets.size()));
            return;
        end
        alternate_offset = model.offsets[0];
        enable_channels(10'h0);
        write_register(A_LOOP_CLOSE, 32'h0);
        write_register(A_G1_TAPS,     32'h0);
        write_register(A_G1_INIT,     32'h1);
        write_register(A_G1_OUTPUT,   32'h2);
        write_register(A_G1_LENGTH,   32'd1023);
        write_register(A_G2_TAPS,     32'h0);
        write_register(A_CODE_LENGTH, 32'd1023);
        for (int k = 0; k < channels; k++) begin
            write_register(channel_address(k, R_G2_INIT),      32'h1);
            write_register(channel_address(k, R_G2_OUTPUT),    32'h0);
            write_register(channel_address(k, R_CARRIER_WORD), 32'h0);
        end
        write_register(A_PLL_GAIN, 32'h0);
        write_register(A_DLL_GAIN, {16'd3, 16'd5});
        write_register(A_LOOP_CLOSE, 32'(all_channels()));
        data_kind    = DATA_ALTERNATE;
        epoch_period = 650;

        // Started mid-epoch, so the first chip change lands in the first whole epoch
        for (int pass = 0; pass < 3; pass++) begin
            enable_channels(10'h0);
            for (int k = 0; k < channels; k++) begin
                chip_samples = 201 + (k + pass) % 2;
                write_register(channel_address(k, R_CODE_WORD), 32'(64'h1_0000_0000 / chip_samples + 1));
            end
            run_epoch();
            enable_channels(all_channels());
            repeat (2) run_epoch();
            repeat (40) @(negedge core_clk);
            read_words();
        end
        $display("code error of +1.0 met %0d times on exactly tracked channels", model.saturated_checks);
        if (model.saturated_checks == 0) fail("no epoch with IL = QL = 0 and IE not 0");
        data_kind = DATA_WHITE;
    endtask

    // ------------------------------------------------------------------------
    // Runs: slip, wrap, restart
    // ------------------------------------------------------------------------

    task automatic setup_exact(input bit fast_code);
        data_kind = DATA_WHITE;
        if (fast_code) program_short_code();
        else program_ca_code();
        program_rates(fast_code);
        for (int k = 0; k < channels; k++) program_words(k);
        write_register(A_PLL_GAIN, 32'h0);
        write_register(A_DLL_GAIN, 32'h0);
    endtask

    task automatic run_slip();
        int slips;
        epoch_period = 1301;
        strobe_epoch();
        finish_epoch();
        setup_exact(1'b0);
        // Zero gains keep the words, so closed channels stay exact
        write_register(A_LOOP_CLOSE, 32'h55);
        enable_channels(all_channels());
        for (int e = 0; e < 26; e++) begin
            run_epoch();
            check_no_step();
            if (e % 4 == 3) read_words();
        end
        slips = 0;
        for (int s = 1; s < count_steps.size(); s++) if (count_steps[s] != count_steps[s - 1]) slips++;
        $display("latched count steps changed %0d times", slips);
        if (slips < 4) fail($sformatf("only %0d slips of the epoch latch", slips));
        for (int k = 0; k < channels; k++) if (!model.exact(k)) fail($sformatf("channel %0d not tracked exactly", k));
    endtask

    // A slip moves a phase only by the Doppler over one sample, so the
    // second differences stay within truncation of the code phase
    bit [31:0] cmc_newest [MAX_CHANNELS];
    bit [31:0] cmc_middle [MAX_CHANNELS];
    int        cmc_count  [MAX_CHANNELS];

    task automatic check_no_step();
        int        second;
        int        limit;
        bit [31:0] value;
        limit = 4 * int'(model.code_ratio) + 16;
        for (int k = 0; k < channels; k++) begin
            if (!last_results[k].flags[0]) begin
                cmc_count[k] = 0;
                continue;
            end
            if (last_results[k].flags[1] && abs_int(int'($signed(last_results[k].sd))) > 3) begin
                fail($sformatf("channel %0d second difference %0d at constant words", k,
                               int'($signed(last_results[k].sd))));
            end
            value = last_results[k].cmc;
            if (cmc_count[k] >= 2) begin
                second = int'(value - (cmc_newest[k] << 1) + cmc_middle[k]);
                if (abs_int(second) > limit) begin
                    fail($sformatf("channel %0d code-minus-carrier steps by %0d", k, second));
                end
            end
            cmc_middle[k] = cmc_newest[k];
            cmc_newest[k] = value;
            cmc_count[k]++;
        end
    endtask

    task automatic run_wrap();
        epoch_period = 700;
        strobe_epoch();
        finish_epoch();
        setup_exact(1'b1);
        write_register(A_LOOP_CLOSE, 32'(rng.next()) & 32'(all_channels()));
        enable_channels(all_channels());
        for (int e = 0; e < 305; e++) begin
            run_epoch();
            if (e == 150) begin
                // A restart before the wrap, so a depth count also crosses it
                enable_channels(all_channels() & ~10'h4);
                enable_channels(all_channels());
            end
        end
        for (int k = 0; k < channels; k++) if (!model.exact(k)) fail($sformatf("channel %0d not tracked exactly", k));
    endtask

    task automatic run_restart();
        bit [9:0]  mask;
        int        victim;
        bit [31:0] value;
        epoch_period = 800;
        strobe_epoch();
        finish_epoch();
        setup_exact(1'b1);
        enable_channels(all_channels());
        for (int e = 0; e < 60; e++) begin
            run_epoch();
            mask = model.channel_enable;
            victim = rng.range(0, channels - 1);
            case (e % 10)
                // Back-to-back clear and set
                2: begin
                    enable_channels(mask & ~(10'h1 << victim));
                    enable_channels(mask);
                end
                // Off for some epochs, with a new code for that channel
                4: enable_channels(mask & ~10'h3);
                5: begin
                    write_register(channel_address(0, R_G2_INIT), rng.next() | 32'h1);
                    write_register(channel_address(1, R_G2_OUTPUT), rng.next());
                    program_words(0);

                    // A second word while the first is still crossing, read at once
                    write_register(channel_address(1, R_CARRIER_WORD), nominal_if + 32'(rng.range(-52000, 52000)));
                    repeat (e / 10 * 3) @(negedge core_clk);
                    write_register(channel_address(1, R_CARRIER_WORD), nominal_if + 32'(rng.range(-52000, 52000)));
                    read_register(channel_address(1, R_CARRIER_WORD), value);
                end
                // Enable right behind a word write: the channel starts with the new word
                7: begin
                    write_register(channel_address(1, R_CODE_WORD), nominal_chip + 32'(rng.range(-2000, 2000)));
                    repeat (e / 10) @(negedge core_clk);
                    enable_channels(mask | 10'h3);
                end
                8: begin
                    enable_channels(mask & ~(10'h1 << victim));
                    write_register(A_LOOP_CLOSE, 32'(rng.next()) & 32'(all_channels()));
                end
                9: enable_channels(all_channels());
                default: ;
            endcase
        end

        check_joined_flip();
        check_held_word();

        // Long enough undisturbed for every depth to saturate
        enable_channels(all_channels());
        repeat (DEPTH_LIMIT + 4) run_epoch();
        for (int k = 0; k < channels; k++) begin
            if (model.depth[k] != DEPTH_LIMIT || !model.exact(k)) begin
                fail($sformatf("channel %0d depth %0d at the end", k, model.depth[k]));
            end
        end
    endtask

    // Channels 2 and 3 run open loop on equal words from one enable. Words
    // written to both between the stream header and the loop engine's last
    // update join the loop's flip and load at one sample edge, so their
    // second differences stay equal and their code-minus-carrier values keep
    // their distance. The writes follow the result of channel 0, well before
    // the update of the last channel.
    task automatic check_joined_flip();
        localparam bit [9:0] PAIR = 10'hC;
        bit [31:0] carrier;
        bit [31:0] code;
        bit [31:0] offset;
        bit        offset_known;
        int        checked;
        longint    mark;

        enable_channels(model.channel_enable & ~PAIR);
        write_register(A_LOOP_CLOSE, model.loop_close & ~32'(PAIR));
        carrier = nominal_if + 32'(rng.range(-52000, 52000));
        code    = nominal_chip + 32'(rng.range(-2000, 2000));
        for (int k = 2; k <= 3; k++) begin
            write_register(channel_address(k, R_CARRIER_WORD), carrier);
            write_register(channel_address(k, R_CODE_WORD), code);
        end
        // Both loads settle before the common enable
        repeat (60) @(negedge core_clk);
        enable_channels(model.channel_enable | PAIR);

        offset_known = 0;
        checked      = 0;
        for (int e = 0; e < 10; e++) begin
            wait_epoch_end();
            strobe_epoch();
            if (e == 4 || e == 7) begin
                // 2^24 moves the phase by 16 LSB per sample of load offset
                carrier = carrier + ((e == 4) ? 32'h0100_0000 : -32'h0280_0000);
                mark = cycle;
                while (result_queue.size() == 0 && cycle < mark + 2000) @(negedge core_clk);
                write_register(channel_address(2, R_CARRIER_WORD), carrier);
                write_register(channel_address(3, R_CARRIER_WORD), carrier);
            end
            finish_epoch();
            if (!last_results[2].flags[0] || !last_results[3].flags[0]) continue;
            if (last_results[2].flags[1] && last_results[3].flags[1] && last_results[2].sd != last_results[3].sd) begin
                fail($sformatf("epoch %0d: second differences %h and %h of channels 2 and 3 on joined word loads",
                               last_results[2].epoch, last_results[2].sd, last_results[3].sd));
            end
            if (offset_known && last_results[3].cmc - last_results[2].cmc != offset) begin
                fail($sformatf("epoch %0d: code-minus-carrier of channels 2 and 3 now %h apart, before %h",
                               last_results[2].epoch, last_results[3].cmc - last_results[2].cmc, offset));
            end
            offset       = last_results[3].cmc - last_results[2].cmc;
            offset_known = 1;
            checked++;
        end
        if (checked < 7) fail($sformatf("channels 2 and 3 compared in only %0d epochs", checked));

        // Fresh starts, so both are tracked exactly again
        enable_channels(model.channel_enable & ~PAIR);
        enable_channels(model.channel_enable | PAIR);
    endtask

    // A word written while its channel's enable is still crossing to the
    // sample side is held until the channel runs, so the channel starts on
    // its previous words and the model fails one that starts on the new
    // word. The writes land 5 to 15 cycles after the enable write, and the
    // start is reported 10 to 13 cycles after it. A step of 2^24 moves the
    // phase by 16 LSB for each sample that the load is early or late.
    localparam int HELD_WORD_PASSES = 12;

    task automatic check_held_word();
        int        channel;
        int        register;
        int        starts_before;
        bit [31:0] word;
        bit [31:0] value;

        starts_before = model.late_word_starts;
        for (int pass = 0; pass < HELD_WORD_PASSES; pass++) begin
            channel  = (pass * 5) % channels;
            register = (pass % 2) ? R_CODE_WORD : R_CARRIER_WORD;
            word     = (register == R_CODE_WORD) ? model.code_word[channel] : model.carrier_word[channel];
            word     = word + ((pass % 4 < 2) ? 32'h0100_0000 : -32'h0100_0000);

            // Stopped first, so the start is not held up by the old run
            enable_channels(model.channel_enable & ~(10'h1 << channel));
            run_epoch();
            for (int e = 0; e < 3 && model.mode[channel] != CH_DISABLED; e++) run_epoch();
            if (model.mode[channel] != CH_DISABLED) fail($sformatf("channel %0d did not stop", channel));

            enable_channels(model.channel_enable | (10'h1 << channel));
            repeat (pass) @(negedge core_clk);
            write_register(channel_address(channel, register), word);
            read_register(channel_address(channel, register), value);
            for (int e = 0; e < 3 && !model.exact(channel); e++) run_epoch();
            if (!model.exact(channel)) fail($sformatf("channel %0d not tracked after a word written during its start", channel));
        end
        $display("words written during a start: %0d of %0d starts found, previous words in use for %0d to %0d samples",
                 model.late_word_starts - starts_before, HELD_WORD_PASSES, model.late_samples_min, model.late_samples_max);
        if (model.late_word_starts - starts_before != HELD_WORD_PASSES) begin
            fail($sformatf("only %0d of %0d starts with a word written during the start were found",
                           model.late_word_starts - starts_before, HELD_WORD_PASSES));
        end
    endtask

    // ------------------------------------------------------------------------
    // Runs: resets and reset_min
    // ------------------------------------------------------------------------

    task automatic start_traffic();
        setup_exact(1'b1);
        enable_channels(all_channels());
        repeat (4) run_epoch();
    endtask

    task automatic run_resets();
        longint mark;
        epoch_period = 900;
        strobe_epoch();
        finish_epoch();
        start_traffic();

        // rst_n while results stream out
        wait_epoch_end();
        strobe_epoch();
        mark = cycle;
        while (result_queue.size() < 3 && cycle < mark + 2000) @(negedge core_clk);
        pulse_rst(2.0 * RESET_MIN_NS);
        wait_held_fall(60, "rst_n");
        access_after_reset(A_CHANNEL_ENABLE);
        finish_epoch();
        start_traffic();

        // soft_reset while the dump is written
        wait_epoch_end();
        strobe_epoch();
        repeat (rng.range(20, 80)) @(negedge core_clk);
        pulse_soft(30);
        wait_held_fall(40, "soft_reset");
        access_after_reset(A_IF_WORD);
        finish_epoch();
        start_traffic();

        // Sample clock stopped mid-epoch, restarted at a random phase
        wait_epoch_end();
        strobe_epoch();
        repeat (rng.range(5, 300)) @(negedge core_clk);
        stop_adc(600);
        wait_held_fall(120, "the sample clock restarted");
        access_after_reset(A_LOOP_CLOSE);
        finish_epoch();
        start_traffic();
        repeat (3) run_epoch();
    endtask

    // Every cycle where a strobe, a bank or a word update crosses between
    // the clocks, and every fourth cycle while the dump is being written
    function automatic bit reset_cycle(int offset, int latency, int span);
        if (offset <= 24) return 1;
        if (offset >= latency - 60 && offset <= latency + 10) return 1;
        if (offset >= span - 56) return 1;
        return (offset % 4) == 0;
    endfunction

    task automatic run_reset_min();
        int        span;
        int        kind;
        int        placed;
        bit [9:0]  address;
        bit [31:0] value;
        epoch_period = 800;
        strobe_epoch();
        finish_epoch();
        setup_exact(1'b1);
        enable_channels(all_channels());
        repeat (2) run_epoch();
        span = result_latency + RESULT_SPACING * channels + 40;
        $display("result latency %0d cycles, resets placed over %0d cycles", result_latency, span);
        epoch_period = MIN_EPOCH_CYCLES;

        placed = 0;
        for (int offset = 0; offset <= span; offset++) begin
            if (!reset_cycle(offset, result_latency, span)) continue;
            kind = (placed % 16 == 7) ? 3 : placed % 3;

            // Random state: registers, running channels, closed loops
            if (placed % 16 == 0) begin
                enable_channels(10'h0);
                program_random();
                setup_exact(1'b1);
            end else begin
                write_register(channel_address(rng.range(0, channels - 1), R_CARRIER_WORD), rng.next());
                write_register(channel_address(rng.range(0, channels - 1), R_CODE_WORD), rng.next());
            end
            write_register(A_PLL_GAIN, rng.next());
            write_register(A_DLL_GAIN, rng.next());
            write_register(A_LOOP_CLOSE, rng.next());
            enable_channels(10'(rng.next()) | 10'h1);

            wait_epoch_end();
            strobe_epoch();
            while (cycle < strobe_cycle + offset) @(negedge core_clk);
            case (kind)
                0: pulse_rst(RESET_MIN_NS);
                1: pulse_soft(SOFT_RESET_CYCLES);
                2: fork
                       pulse_rst(RESET_MIN_NS);
                       pulse_soft((placed % 2) ? SOFT_RESET_FRAME : SOFT_RESET_CYCLES);
                   join
                default: stop_adc(100);
            endcase
            wait_held_fall(120, "a minimum-length reset");
            placed++;

            // Every register is back at its reset value
            address = (offset % 5 == 4) ? channel_address(rng.range(0, channels - 1), rng.range(0, 3))
                                        : 10'(rng.range(0, 15));
            access_after_reset(address);
            finish_epoch();
            if (placed % 8 == 0) begin
                for (int a = 0; a < 16; a++) read_register(10'(a), value);
            end
        end
        $display("%0d resets placed", placed);
    endtask

    // ------------------------------------------------------------------------
    // Run: workload
    // ------------------------------------------------------------------------

    localparam int WORKLOAD_EPOCHS = 40;
    localparam int SETTLED_EPOCHS  = 24;

    int  lock_count    [MAX_CHANNELS];
    real carrier_track [MAX_CHANNELS][WORKLOAD_EPOCHS];
    real code_track    [MAX_CHANNELS][WORKLOAD_EPOCHS];

    function automatic real word_hz(bit [31:0] word, bit [31:0] reference);
        return real'(int'(word - reference)) * 40.92e6 / 4294967296.0;
    endfunction

    // Mean of the settled epochs, which must sit within four standard
    // errors of the true rate and well inside the starting offset
    function automatic void check_converged(int channel, string what, real start_hz, real track[WORKLOAD_EPOCHS],
                                            real floor_hz, bit halve);
        real mean;
        real spread;
        real limit;
        int  count;
        mean  = 0.0;
        count = 0;
        for (int e = WORKLOAD_EPOCHS - SETTLED_EPOCHS; e < WORKLOAD_EPOCHS; e++) begin
            mean += track[e];
            count++;
        end
        mean /= count;
        spread = 0.0;
        for (int e = WORKLOAD_EPOCHS - SETTLED_EPOCHS; e < WORKLOAD_EPOCHS; e++) spread += (track[e] - mean) ** 2;
        spread = $sqrt(spread / (count - 1));
        limit  = 4.0 * spread / $sqrt(real'(count)) + floor_hz;
        $display("channel %0d %s word: started %0.1f Hz off, settled %0.1f Hz off (jitter %0.1f Hz, limit %0.1f Hz)",
                 channel, what, start_hz, mean, spread, limit);
        if (real_abs(mean) > limit || (halve && real_abs(mean) > 0.5 * real_abs(start_hz))) begin
            fail($sformatf("channel %0d %s loop settled %0.1f Hz off", channel, what, mean));
        end
    endfunction

    task automatic run_workload();
        bit [31:0]      true_carrier [MAX_CHANNELS];
        bit [31:0]      true_code    [MAX_CHANNELS];
        real            carrier_start [MAX_CHANNELS];
        real            code_start    [MAX_CHANNELS];
        int             samples;
        int             doppler;
        bit [31:0]      word;
        code_config_t   setup;
        channel_state_t state;
        bit [31:0]      value;

        epoch_period = 6650;
        strobe_epoch();
        finish_epoch();
        data_kind = DATA_WHITE;
        program_ca_code();
        program_rates(1'b0);
        samples = int'(real'(epoch_period) * core_period_ns / adc_period_ns);
        write_register(A_LOCK_THRESHOLD, 32'(int'(30.0 * $sqrt(real'(samples)))));
        write_register(A_PLL_GAIN, {16'd1, 16'd6});
        write_register(A_DLL_GAIN, {16'd1, 16'd4});

        // Dopplers spread over the band keep the satellites' codes apart
        // within a short epoch; each channel starts off its satellite
        for (int k = 0; k < channels; k++) begin
            doppler         = (k - channels / 2) * 2600000 + rng.range(-20000, 20000);
            true_carrier[k] = nominal_if + 32'(doppler);
            true_code[k]    = nominal_chip + 32'(doppler / 1540);
            word            = true_carrier[k] + 32'(rng.range(40000, 60000) * (rng.range(0, 1) ? 1 : -1));
            carrier_start[k] = word_hz(word, true_carrier[k]);
            write_register(channel_address(k, R_CARRIER_WORD), word);
            // Without the code loop this rate error would lose the code within the run
            word            = true_code[k] + 32'(rng.range(42000, 52000) * (rng.range(0, 1) ? 1 : -1));
            code_start[k]   = word_hz(word, true_code[k]);
            write_register(channel_address(k, R_CODE_WORD), word);
            setup = model.code_config(k);
            state = start_state(setup, 0, 0);
            for (int c = 0; c < 1023; c++) begin
                code_chips[k][c] = state.early;
                advance_chip(state, setup);
            end
        end
        enable_channels(all_channels());
        for (int e = 0; e < 6 && !all_exact(); e++) run_epoch();

        // Satellites placed against each channel's replica timing
        sample_shift = model.offsets[0];
        for (int k = 0; k < channels; k++) begin
            if (!model.exact(k)) begin
                fail($sformatf("channel %0d start not found", k));
                continue;
            end
            signal_origin[k]  = model.first_guess(k).start;
            code_rate[k]      = real'(true_code[k]) / 4294967296.0;
            carrier_rate[k]   = real'(true_carrier[k]) / 4294967296.0;
            // Prompt is half a chip behind the early replica
            code_offset[k]    = -0.5 + (rng.range(0, 1) ? 0.2 : -0.2);
            carrier_offset[k] = rng.uniform();
            signal_on[k]      = 1;
        end
        signal_count     = channels;
        signal_amplitude = 0.5;
        noise_sigma      = 0.2;
        data_kind        = DATA_SIGNAL;
        write_register(A_LOOP_CLOSE, 32'(all_channels()));

        for (int k = 0; k < MAX_CHANNELS; k++) lock_count[k] = 0;
        for (int e = 0; e < WORKLOAD_EPOCHS; e++) begin
            run_epoch();
            for (int k = 0; k < channels; k++) begin
                if (e >= WORKLOAD_EPOCHS - 10 && last_results[k].flags[2] && last_results[k].flags[3]) lock_count[k]++;
                read_register(channel_address(k, R_CARRIER_WORD), value);
                carrier_track[k][e] = word_hz(value, true_carrier[k]);
                read_register(channel_address(k, R_CODE_WORD), value);
                code_track[k][e] = word_hz(value, true_code[k]);
                if (verbose && k < 2) begin
                    $display("epoch %0d ch %0d flags %b carrier %0.1f Hz code %0.3f Hz", e, k,
                             last_results[k].flags, carrier_track[k][e], code_track[k][e]);
                end
            end
        end

        for (int k = 0; k < channels; k++) begin
            check_converged(k, "carrier", carrier_start[k], carrier_track[k], 10.0, 1'b1);
            check_converged(k, "code", code_start[k], code_track[k], 10.0, 1'b0);
            if (lock_count[k] < 8) fail($sformatf("channel %0d locked in only %0d of the last 10 epochs", k, lock_count[k]));
        end
    endtask

`include "band_loop_start_run.svh"

    // ------------------------------------------------------------------------
    // Main
    // ------------------------------------------------------------------------

    task automatic finish_run();
        int total;
        total = errors + ((model == null) ? 0 : model.errors);
        if (model != null) $display("model: %s", model.summary());
        if (max_spacing > 0) $display("FIGURE channel_update_cycles %0d", max_spacing);
        if (restart_edges.size() > 0) begin
            $display("held fell %0d to %0d sample edges after a sample clock restart (%0d restarts)",
                     restart_edges.min()[0], restart_edges.max()[0], restart_edges.size());
        end
        if (total == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", total);
            $display("BENCH FAIL");
            $error("BENCH FAIL");
        end
        $finish;
    endtask

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        verbose = $test$plusargs("verbose");
        rng      = new(64'(seed) * 64'd7919 + 64'd17);
        data_rng = new(64'(seed) * 64'd104729 + 64'd3);
        model    = new(8);
        signal_count = 0;
        for (int k = 0; k < MAX_CHANNELS; k++) signal_on[k] = 0;

        start_bench();
        case (test_name)
            "workload":  run_workload();
            "slip":      run_slip();
            "wrap":      run_wrap();
            "resets":    run_resets();
            "reset_min": run_reset_min();
            "restart":   run_restart();
            "config":    run_config();
            "loop_start": run_loop_start();
            default:     fail($sformatf("unknown test %s", test_name));
        endcase
        repeat (20) @(negedge core_clk);
        finish_run();
    end

endmodule
