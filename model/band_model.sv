// ============================================================================
// band_model.sv: reference model of the band partition
// ============================================================================

package band_model_pkg;

    // ------------------------------------------------------------------------
    // Types
    // ------------------------------------------------------------------------

    typedef struct {
        bit [31:0] carrier_acc;
        bit [19:0] carrier_cycles;
        bit [31:0] code_acc;
        bit [19:0] code_chips;
        bit [26:0] g1;
        bit [26:0] g2;
        bit [13:0] position;
        bit [13:0] g1_count;
        bit        early;
        bit        prompt;
        bit        late;
        bit [19:0] ie;
        bit [19:0] qe;
        bit [19:0] ip;
        bit [19:0] qp;
        bit [19:0] il;
        bit [19:0] ql;
        bit [31:0] carrier_word;
        bit [31:0] code_word;
    } channel_state_t;

    typedef struct {
        bit [26:0] g1_taps;
        bit [26:0] g1_init;
        bit [26:0] g1_output;
        bit [13:0] g1_length;
        bit [26:0] g2_taps;
        bit [13:0] code_length;
        bit [26:0] g2_init;
        bit [26:0] g2_output;
        bit [3:0]  if_word_top;
    } code_config_t;

    typedef struct {
        longint    cycle;
        bit [3:0]  channel;
        bit [7:0]  epoch;
        bit [23:0] sd;
        bit [31:0] cmc;
        bit [4:0]  depth;
        bit [4:0]  flags;
    } result_t;

    // One guess at the unknown sample offsets of a running channel. A word
    // written during the channel's start loads at switch_at (-1: none).
    typedef struct {
        int             channel;
        int             data_offset;
        longint         start;
        longint         at;
        longint         switch_at;
        bit [31:0]      carrier_next;
        bit [31:0]      code_next;
        channel_state_t state;
        channel_state_t latch;
        bit [31:0]      carrier_prev1;
        bit [31:0]      carrier_prev2;
    } guess_t;

    // Start sample, and the sample from which a word written during the
    // start is in use
    typedef struct {
        longint start;
        longint switch_at;
        bit     first_new;
        bit     moved_later;
    } start_choice_t;

    typedef struct {
        int channel;
        int value;
    } choice_t;

    typedef enum int {
        CH_DISABLED,
        CH_STARTING,
        CH_EXACT,
        CH_LOOSE,
        CH_STOPPING
    } channel_mode_t;

    // ------------------------------------------------------------------------
    // Register map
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
    localparam bit [9:0] A_LATCH_COUNT    = 10'h00F;

    localparam int R_CARRIER_WORD = 0;
    localparam int R_CODE_WORD    = 1;
    localparam int R_G2_INIT      = 2;
    localparam int R_G2_OUTPUT    = 3;

    localparam int MAX_CHANNELS   = 10;
    localparam int DEPTH_LIMIT    = 25;
    localparam int PHASE_TOLERANCE = 64;
    localparam int SAMPLE_BITS    = 20;

    // A word held by a channel's start loads only after the start has been
    // reported, through the two-stage synchronizer of the load toggle
    localparam int HELD_LOAD_SAMPLES = 2;

    function automatic bit [9:0] channel_address(int channel, int register);
        return {2'b01, 4'(channel), 4'(register)};
    endfunction

    // ------------------------------------------------------------------------
    // Arithmetic
    // ------------------------------------------------------------------------

    function automatic int sample_value(bit [1:0] code);
        case (code)
            2'b00:   return 1;
            2'b01:   return 3;
            2'b10:   return -1;
            default: return -3;
        endcase
    endfunction

    function automatic int cos_table(bit [2:0] index);
        case (index)
            3'd0:    return 2;
            3'd1:    return 1;
            3'd2:    return -1;
            3'd3:    return -2;
            3'd4:    return -2;
            3'd5:    return -1;
            3'd6:    return 1;
            default: return 2;
        endcase
    endfunction

    function automatic int sin_table(bit [2:0] index);
        case (index)
            3'd0:    return 1;
            3'd1:    return 2;
            3'd2:    return 2;
            3'd3:    return 1;
            3'd4:    return -1;
            3'd5:    return -2;
            3'd6:    return -2;
            default: return -1;
        endcase
    endfunction

    // Turn of whole cycles that takes a carrier word within half a sample
    // rate of IF_WORD
    function automatic int carrier_turn(bit [31:0] word, bit [3:0] if_word_top);
        int difference;
        difference = int'(word[31:28]) - int'(if_word_top);
        if (difference >= 8) return -1;
        if (difference <= -9) return 1;
        return 0;
    endfunction

    // Carrier frequency that the whole-cycle count follows, 2^-32 cycle a sample
    function automatic longint carrier_rate(bit [31:0] word, bit [3:0] if_word_top);
        return longint'(word) + (longint'(carrier_turn(word, if_word_top)) <<< 32);
    endfunction

    // Dither register after a number of sample edges from its reset value
    localparam int DITHER_PERIOD = (1 << 20) - 1;

    bit [7:0] dither_table [DITHER_PERIOD];
    bit       dither_ready = 0;

    function automatic bit [7:0] dither_at(longint edge_count);
        bit [19:0] shift;
        longint    position;
        if (!dither_ready) begin
            shift = 20'd1;
            for (int n = 0; n < DITHER_PERIOD; n++) begin
                dither_table[n] = shift[7:0];
                shift = {shift[18:0], shift[19] ^ shift[16]};
            end
            dither_ready = 1;
        end
        position = edge_count % DITHER_PERIOD;
        return dither_table[int'(position)];
    endfunction

    function automatic int signed20(bit [19:0] value);
        return int'($signed(value));
    endfunction

    function automatic int abs_int(int value);
        return (value < 0) ? -value : value;
    endfunction

    function automatic bit [23:0] saturate24(bit [31:0] value);
        int signed_value;
        signed_value = int'($signed(value));
        if (signed_value > 32'sh007F_FFFF) return 24'h7F_FFFF;
        if (signed_value < -32'sh0080_0000) return 24'h80_0000;
        return value[23:0];
    endfunction

    // Phase of an accumulator pair, 20 whole units over 12 fraction bits
    function automatic bit [31:0] phase_word(bit [19:0] whole, bit [31:0] acc);
        return {whole, acc[31:20]};
    endfunction

    // Phase reached after a number of samples at a constant word
    function automatic bit [31:0] phase_after(longint unsigned samples, bit [31:0] word);
        longint unsigned product;
        product = samples * longint'(word);
        return product[51:20];
    endfunction

    // Phase after samples at one rate and then at another
    function automatic bit [31:0] phase_across(longint unsigned first_samples, longint first_rate,
                                               longint unsigned next_samples, longint next_rate);
        longint unsigned sum;
        sum = first_samples * longint'(first_rate) + next_samples * longint'(next_rate);
        return sum[51:20];
    endfunction

    // ------------------------------------------------------------------------
    // Code generator
    // ------------------------------------------------------------------------

    function automatic bit chip_value(bit [26:0] g1, bit [26:0] g2, code_config_t setup);
        return (^(g1 & setup.g1_output)) ^ (^(g2 & setup.g2_output));
    endfunction

    function automatic void advance_chip(inout channel_state_t state, input code_config_t setup);
        bit [13:0] next_position;
        bit [13:0] next_count;
        next_position = state.position + 14'd1;
        next_count    = state.g1_count + 14'd1;
        if (next_position == setup.code_length) begin
            state.position = 14'd0;
            state.g1       = setup.g1_init;
            state.g2       = setup.g2_init;
            state.g1_count = 14'd0;
        end else begin
            state.position = next_position;
            state.g2       = {state.g2[25:0], ^(state.g2 & setup.g2_taps)};
            if (next_count == setup.g1_length) begin
                state.g1       = setup.g1_init;
                state.g1_count = 14'd0;
            end else begin
                state.g1       = {state.g1[25:0], ^(state.g1 & setup.g1_taps)};
                state.g1_count = next_count;
            end
        end
        state.early = chip_value(state.g1, state.g2, setup);
    endfunction

    function automatic void restart_correlators(inout channel_state_t state);
        state.ie = 0;
        state.qe = 0;
        state.ip = 0;
        state.qp = 0;
        state.il = 0;
        state.ql = 0;
    endfunction

    function automatic channel_state_t start_state(code_config_t setup, bit [31:0] carrier_word,
                                                   bit [31:0] code_word);
        channel_state_t state;
        state = '{default: '0};
        state.g1           = setup.g1_init;
        state.g2           = setup.g2_init;
        state.early        = chip_value(setup.g1_init, setup.g2_init, setup);
        state.carrier_word = carrier_word;
        state.code_word    = code_word;
        return state;
    endfunction

    // ------------------------------------------------------------------------
    // One sample of one channel
    // ------------------------------------------------------------------------

    function automatic void step_sample(inout channel_state_t state, input code_config_t setup,
                                        input bit [3:0] sample, input bit [7:0] dither);
        int in_phase;
        int quadrature;
        int mixed_i;
        int mixed_q;
        int cosine;
        int sine;
        bit [32:0] carrier_sum;
        bit [32:0] code_sum;
        bit [10:0] index_sum;
        bit        tick;

        // Mixing
        in_phase   = sample_value(sample[3:2]);
        quadrature = sample_value(sample[1:0]);
        index_sum  = state.carrier_acc[31:21] + 11'(dither) - 11'd128;
        cosine     = cos_table(index_sum[10:8]);
        sine       = sin_table(index_sum[10:8]);
        mixed_i    = in_phase * cosine + quadrature * sine;
        mixed_q    = quadrature * cosine - in_phase * sine;

        // Correlators
        state.ie = state.early  ? state.ie - 20'(mixed_i) : state.ie + 20'(mixed_i);
        state.qe = state.early  ? state.qe - 20'(mixed_q) : state.qe + 20'(mixed_q);
        state.ip = state.prompt ? state.ip - 20'(mixed_i) : state.ip + 20'(mixed_i);
        state.qp = state.prompt ? state.qp - 20'(mixed_q) : state.qp + 20'(mixed_q);
        state.il = state.late   ? state.il - 20'(mixed_i) : state.il + 20'(mixed_i);
        state.ql = state.late   ? state.ql - 20'(mixed_q) : state.ql + 20'(mixed_q);

        // Carrier NCO
        carrier_sum       = {1'b0, state.carrier_acc} + {1'b0, state.carrier_word};
        state.carrier_acc = carrier_sum[31:0];
        state.carrier_cycles = state.carrier_cycles + 20'(carrier_sum[32]) +
                               20'(carrier_turn(state.carrier_word, setup.if_word_top));

        // Code NCO and replicas
        code_sum = {1'b0, state.code_acc} + {1'b0, state.code_word};
        tick     = code_sum[32] | (!state.code_acc[31] & code_sum[31]);
        state.code_acc = code_sum[31:0];
        if (tick) begin
            state.late   = state.prompt;
            state.prompt = state.early;
        end
        if (code_sum[32]) begin
            state.code_chips = state.code_chips + 20'd1;
            advance_chip(state, setup);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Discriminators
    // ------------------------------------------------------------------------

    // Reference value; the loop engine may differ by PHASE_TOLERANCE
    function automatic int phase_error(bit [19:0] ip_raw, bit [19:0] qp_raw);
        int  ip;
        int  qp;
        real angle;
        ip = signed20(ip_raw);
        qp = signed20(qp_raw);
        if (ip == 0 && qp == 0) return 0;
        if (ip == 0) return (qp > 0) ? 16384 : -16384;
        angle = $atan(real'(qp) / real'(ip)) / (2.0 * 3.14159265358979323846);
        return int'($floor(angle * 65536.0 + 0.5));
    endfunction

    function automatic int envelope(bit [19:0] i_raw, bit [19:0] q_raw);
        int magnitude_i;
        int magnitude_q;
        magnitude_i = abs_int(signed20(i_raw));
        magnitude_q = abs_int(signed20(q_raw));
        if (magnitude_i >= magnitude_q) return magnitude_i + magnitude_q / 2;
        return magnitude_q + magnitude_i / 2;
    endfunction

    function automatic int code_error(channel_state_t latch);
        longint early_env;
        longint late_env;
        longint quotient;
        early_env = envelope(latch.ie, latch.qe);
        late_env  = envelope(latch.il, latch.ql);
        if (early_env + late_env == 0) return 0;
        // SystemVerilog division truncates toward zero; +1.0 (L = 0) does
        // not fit 16 bits and is held at 32,767
        quotient = ((early_env - late_env) * 32768) / (early_env + late_env);
        if (quotient > 32767) quotient = 32767;
        return int'(quotient);
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus generator
    // ------------------------------------------------------------------------

    class random_source;
        bit [63:0] state;

        function new(bit [63:0] seed);
            state = seed ^ 64'h9E37_79B9_7F4A_7C15;
            if (state == 0) state = 64'h1;
        endfunction

        function bit [31:0] next();
            state ^= state << 13;
            state ^= state >> 7;
            state ^= state << 17;
            return state[63:32];
        endfunction

        function int range(int low, int high);
            bit [31:0] value;
            value = next();
            return low + int'(value % 32'(high - low + 1));
        endfunction

        function real uniform();
            return real'(next()) / 4294967296.0;
        endfunction

        function real gaussian();
            real u1;
            real u2;
            u1 = uniform();
            u2 = uniform();
            if (u1 < 1.0e-12) u1 = 1.0e-12;
            return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * 3.14159265358979323846 * u2);
        endfunction
    endclass

    // ------------------------------------------------------------------------
    // Band model
    // ------------------------------------------------------------------------

    class band_model;
        int channels;
        int errors;
        int exact_results;
        int loose_results;
        int starts_found;
        int word_checks;
        int saturated_checks;
        int late_word_starts;
        int late_samples_min;
        int late_samples_max;

        // Band registers
        bit [31:0] if_word;
        bit [31:0] chip_word;
        bit [15:0] code_ratio;
        bit [31:0] pll_gain;
        bit [31:0] dll_gain;
        bit [26:0] g1_taps;
        bit [26:0] g1_init;
        bit [26:0] g1_output;
        bit [13:0] g1_length;
        bit [26:0] g2_taps;
        bit [13:0] code_length;
        bit [9:0]  channel_enable;
        bit [9:0]  loop_close;
        bit [19:0] lock_threshold;
        bit [31:0] latch_count;
        bit [31:0] carrier_word [MAX_CHANNELS];
        bit [31:0] code_word    [MAX_CHANNELS];
        bit [26:0] g2_init      [MAX_CHANNELS];
        bit [26:0] g2_output    [MAX_CHANNELS];

        // Loop state
        bit [31:0] carrier_base     [MAX_CHANNELS];
        bit [31:0] code_base        [MAX_CHANNELS];
        bit [31:0] carrier_integral [MAX_CHANNELS];
        bit [31:0] code_integral    [MAX_CHANNELS];
        bit        carrier_check    [MAX_CHANNELS];
        choice_t   phase_choices[$];
        choice_t   code_choices[$];
        bit        code_open        [MAX_CHANNELS];
        bit [31:0] code_integral_before [MAX_CHANNELS];
        int        carrier_expect   [MAX_CHANNELS];
        bit        words_known      [MAX_CHANNELS];
        bit        loop_tracked     [MAX_CHANNELS];
        bit        infer_carrier    [MAX_CHANNELS];
        bit        infer_code       [MAX_CHANNELS];
        bit        words_moved      [MAX_CHANNELS];
        int        last_code_error  [MAX_CHANNELS];
        int        last_phase_error [MAX_CHANNELS];

        // Phase monitor
        bit [51:0] nominal_carrier;
        bit [51:0] nominal_code;
        bit [31:0] count_prev;
        longint    last_edge;
        int        depth [MAX_CHANNELS];

        // Channel tracking
        channel_mode_t mode [MAX_CHANNELS];
        guess_t    guesses[$];
        longint    start_low    [MAX_CHANNELS];
        bit        old_running  [MAX_CHANNELS];
        int        pending_age  [MAX_CHANNELS];
        bit [31:0] start_carrier [MAX_CHANNELS];
        bit [31:0] start_code    [MAX_CHANNELS];
        int        late_writes   [MAX_CHANNELS];
        bit        late_lead     [MAX_CHANNELS];
        bit        word_written  [MAX_CHANNELS];
        bit        pending_at_enable [MAX_CHANNELS];
        bit        update_dropped    [MAX_CHANNELS];
        int        offsets[$];
        bit        offsets_open;

        // Samples in bench order
        bit [3:0]  samples [1 << SAMPLE_BITS];
        longint    sample_count;

        function new(int channel_count);
            channels = channel_count;
            errors   = 0;
            exact_results = 0;
            loose_results = 0;
            starts_found  = 0;
            word_checks   = 0;
            saturated_checks = 0;
            late_word_starts = 0;
            late_samples_min = 0;
            late_samples_max = 0;
            sample_count = 0;
            reset();
        endfunction

        function void fail(string text);
            errors++;
            $display("MODEL MISMATCH: %s", text);
        endfunction

        // ----------------------------------------------------------------
        // Reset and registers
        // ----------------------------------------------------------------

        function void reset();
            if_word        = 0;
            chip_word      = 0;
            code_ratio     = 0;
            pll_gain       = 0;
            dll_gain       = 0;
            g1_taps        = 0;
            g1_init        = 0;
            g1_output      = 0;
            g1_length      = 0;
            g2_taps        = 0;
            code_length    = 0;
            channel_enable = 0;
            loop_close     = 0;
            lock_threshold = 0;
            latch_count    = 0;
            nominal_carrier = 0;
            nominal_code    = 0;
            count_prev      = 0;
            last_edge       = 0;
            offsets.delete();
            offsets_open = 1;
            guesses.delete();
            for (int k = 0; k < MAX_CHANNELS; k++) begin
                carrier_word[k]     = 0;
                code_word[k]        = 0;
                g2_init[k]          = 0;
                g2_output[k]        = 0;
                carrier_base[k]     = 0;
                code_base[k]        = 0;
                carrier_integral[k] = 0;
                code_integral[k]    = 0;
                carrier_check[k]    = 0;
                words_known[k]      = 1;
                words_moved[k]      = 0;
                loop_tracked[k]     = 1;
                infer_carrier[k]    = 0;
                infer_code[k]       = 0;
                depth[k]            = 0;
                mode[k]             = CH_DISABLED;
                old_running[k]      = 0;
                pending_age[k]      = 0;
                start_carrier[k]    = 0;
                start_code[k]       = 0;
                late_writes[k]      = 0;
                late_lead[k]        = 0;
                word_written[k]     = 0;
                pending_at_enable[k] = 0;
                update_dropped[k]   = 0;
            end
        endfunction

        function code_config_t code_config(int channel);
            code_config_t setup;
            setup.g1_taps     = g1_taps;
            setup.g1_init     = g1_init;
            setup.g1_output   = g1_output;
            setup.g1_length   = g1_length;
            setup.g2_taps     = g2_taps;
            setup.code_length = code_length;
            setup.g2_init     = g2_init[channel];
            setup.g2_output   = g2_output[channel];
            setup.if_word_top = if_word[31:28];
            return setup;
        endfunction

        // Valid bits of a register, 0 where the address is not implemented
        function bit [31:0] register_mask(bit [9:0] address, output bit implemented,
                                          output bit writable);
            implemented = 1;
            writable    = 1;
            if (address[9:8] == 2'b01) begin
                if (int'(address[7:4]) >= channels || address[3:0] > 4'd3) begin
                    implemented = 0;
                    writable    = 0;
                    return 0;
                end
                case (int'(address[3:0]))
                    R_CARRIER_WORD, R_CODE_WORD: return 32'hFFFF_FFFF;
                    default:                     return 32'h07FF_FFFF;
                endcase
            end
            if (address[9:8] != 2'b00 || address[7:0] > 8'h0F) begin
                implemented = 0;
                writable    = 0;
                return 0;
            end
            case (address)
                A_BAND_INFO:      begin writable = 0; return 32'h0000_FF0F; end
                A_LATCH_COUNT:    begin writable = 0; return 32'hFFFF_FFFF; end
                A_CODE_RATIO:     return 32'h0000_FFFF;
                A_G1_TAPS, A_G1_INIT, A_G1_OUTPUT, A_G2_TAPS: return 32'h07FF_FFFF;
                A_G1_LENGTH, A_CODE_LENGTH: return 32'h0000_3FFF;
                A_CHANNEL_ENABLE, A_LOOP_CLOSE: return (32'h1 << channels) - 1;
                A_LOCK_THRESHOLD: return 32'h000F_FFFF;
                default:          return 32'hFFFF_FFFF;
            endcase
        endfunction

        // Value that a read must return; words under loop control are unknown
        function bit [31:0] read_value(bit [9:0] address, output bit known);
            int channel;
            known = 1;
            if (address[9:8] == 2'b01) begin
                channel = int'(address[7:4]);
                if (channel >= channels) return 0;
                case (int'(address[3:0]))
                    R_CARRIER_WORD: begin
                        known = words_known[channel] && !carrier_check[channel];
                        return carrier_word[channel];
                    end
                    R_CODE_WORD: begin
                        known = words_known[channel];
                        return code_word[channel];
                    end
                    R_G2_INIT:   return 32'(g2_init[channel]);
                    R_G2_OUTPUT: return 32'(g2_output[channel]);
                    default:     return 0;
                endcase
            end
            if (address[9:8] != 2'b00) return 0;
            case (address)
                A_BAND_INFO:      return {16'h0, 8'h01, 4'h0, 4'(channels)};
                A_IF_WORD:        return if_word;
                A_CHIP_WORD:      return chip_word;
                A_CODE_RATIO:     return 32'(code_ratio);
                A_PLL_GAIN:       return pll_gain;
                A_DLL_GAIN:       return dll_gain;
                A_G1_TAPS:        return 32'(g1_taps);
                A_G1_INIT:        return 32'(g1_init);
                A_G1_OUTPUT:      return 32'(g1_output);
                A_G1_LENGTH:      return 32'(g1_length);
                A_G2_TAPS:        return 32'(g2_taps);
                A_CODE_LENGTH:    return 32'(code_length);
                A_CHANNEL_ENABLE: return 32'(channel_enable);
                A_LOOP_CLOSE:     return 32'(loop_close);
                A_LOCK_THRESHOLD: return 32'(lock_threshold);
                A_LATCH_COUNT:    return latch_count;
                default:          return 0;
            endcase
        endfunction

        // A write as the band must take it; returns the expected cfg_error
        function bit write_register(bit [9:0] address, bit [31:0] data);
            bit        implemented;
            bit        writable;
            bit [31:0] mask;
            bit [31:0] value;
            int        channel;
            bit [9:0]  old_enable;

            mask = register_mask(address, implemented, writable);
            if (!implemented || !writable) return 1;
            value = data & mask;

            if (address[9:8] == 2'b01) begin
                channel = int'(address[7:4]);
                // Words written during a start
                if (int'(address[3:0]) <= R_CODE_WORD) begin
                    if (mode[channel] == CH_STARTING) begin
                        late_writes[channel]++;
                        if (old_running[channel] || pending_at_enable[channel]) late_lead[channel] = 1;
                    end
                    word_written[channel] = 1;
                end
                case (int'(address[3:0]))
                    R_CARRIER_WORD: begin
                        carrier_word[channel]     = value;
                        carrier_base[channel]     = value;
                        carrier_integral[channel] = 0;
                        carrier_check[channel]    = 0;
                        words_moved[channel]      = 1;
                    end
                    R_CODE_WORD: begin
                        code_word[channel]     = value;
                        code_base[channel]     = value;
                        code_integral[channel] = 0;
                        words_moved[channel]   = 1;
                        words_known[channel]   = 1;
                    end
                    R_G2_INIT:   g2_init[channel]   = value[26:0];
                    default:     g2_output[channel] = value[26:0];
                endcase
                return 0;
            end

            case (address)
                A_IF_WORD:        if_word        = value;
                A_CHIP_WORD:      chip_word      = value;
                A_CODE_RATIO:     code_ratio     = value[15:0];
                A_PLL_GAIN:       pll_gain       = value;
                A_DLL_GAIN:       dll_gain       = value;
                A_G1_TAPS:        g1_taps        = value[26:0];
                A_G1_INIT:        g1_init        = value[26:0];
                A_G1_OUTPUT:      g1_output      = value[26:0];
                A_G1_LENGTH:      g1_length      = value[13:0];
                A_G2_TAPS:        g2_taps        = value[26:0];
                A_CODE_LENGTH:    code_length    = value[13:0];
                A_LOOP_CLOSE:     loop_close     = value[9:0];
                A_LOCK_THRESHOLD: lock_threshold = value[19:0];
                A_CHANNEL_ENABLE: begin
                    old_enable     = channel_enable;
                    channel_enable = value[9:0];
                    for (int k = 0; k < channels; k++) begin
                        if (!old_enable[k] && value[k]) enable_channel(k);
                        if (old_enable[k] && !value[k]) disable_channel(k);
                    end
                end
                default: ;
            endcase
            return 0;
        endfunction

        // ----------------------------------------------------------------
        // Channel enable and disable
        // ----------------------------------------------------------------

        // The start sample is not visible at the ports: it is found from the
        // first enabled result, somewhere after the last known epoch edge.
        function void enable_channel(int channel);
            old_running[channel] = (mode[channel] == CH_EXACT || mode[channel] == CH_LOOSE ||
                                    mode[channel] == CH_STOPPING);
            mode[channel]             = CH_STARTING;
            start_low[channel]        = last_edge;
            pending_age[channel]      = 0;
            carrier_integral[channel] = 0;
            code_integral[channel]    = 0;
            carrier_check[channel]    = 0;
            words_known[channel]      = 1;
            words_moved[channel]      = 0;
            loop_tracked[channel]     = 1;
            infer_carrier[channel]    = 0;
            infer_code[channel]       = 0;
            start_carrier[channel]    = carrier_word[channel];
            start_code[channel]       = code_word[channel];
            late_writes[channel]      = 0;
            late_lead[channel]        = 0;
            pending_at_enable[channel] = word_written[channel];
        endfunction

        function void disable_channel(int channel);
            if (mode[channel] == CH_EXACT || mode[channel] == CH_LOOSE) begin
                mode[channel]        = CH_STOPPING;
                pending_age[channel] = 0;
            end else if (mode[channel] == CH_STARTING) begin
                if (!old_running[channel]) mode[channel] = CH_DISABLED;
                else begin
                    mode[channel]        = CH_STOPPING;
                    pending_age[channel] = 0;
                end
            end
        endfunction

        // The channel was disabled ahead of the loop engine's update for the
        // epoch now being read, so that update is dropped, as is any other
        // before the strobe that follows a restart. Its words stay known.
        function void drop_loop_update(int channel);
            update_dropped[channel] = 1;
        endfunction

        // ----------------------------------------------------------------
        // Samples
        // ----------------------------------------------------------------

        function void push_sample(bit [3:0] sample);
            samples[int'(sample_count[SAMPLE_BITS-1:0])] = sample;
            sample_count++;
        endfunction

        // Older samples than the ring holds are never needed: a guess
        // reaches back at most a few epochs.
        function bit [3:0] sample_at(longint index);
            bit [63:0] position;
            if (index < 0 || index >= sample_count) return 4'b0000;
            position = 64'(index);
            return samples[int'(position[SAMPLE_BITS-1:0])];
        endfunction

        // ----------------------------------------------------------------
        // Epoch check
        // ----------------------------------------------------------------

        function void advance_guess(inout guess_t guess, input longint edge_count, input code_config_t setup);
            for (longint x = guess.at; x < edge_count; x++) begin
                if (x == guess.switch_at) begin
                    guess.state.carrier_word = guess.carrier_next;
                    guess.state.code_word    = guess.code_next;
                end
                step_sample(guess.state, setup, sample_at(x + guess.data_offset), dither_at(x));
            end
            guess.at = edge_count;
        endfunction

        function void expected_result(guess_t guess, int channel, int new_depth,
                                      output bit [23:0] sd, output bit [31:0] cmc,
                                      output bit [4:0] flags, output bit [31:0] carrier_phase);
            bit [31:0] code_phase;
            bit [31:0] second;
            int        ip;
            int        qp;
            carrier_phase = phase_word(guess.state.carrier_cycles, guess.state.carrier_acc) -
                            nominal_carrier[51:20];
            code_phase    = phase_word(guess.state.code_chips, guess.state.code_acc) -
                            nominal_code[51:20];
            cmc           = 32'(code_ratio) * code_phase - carrier_phase;
            second        = carrier_phase - (guess.carrier_prev1 << 1) + guess.carrier_prev2;
            ip            = signed20(guess.state.ip);
            qp            = signed20(guess.state.qp);
            flags[0]      = 1'b1;
            flags[1]      = (new_depth >= 3);
            flags[2]      = abs_int(ip) > 2 * abs_int(qp);
            flags[3]      = (abs_int(ip) + abs_int(qp)) >= int'(lock_threshold);
            flags[4]      = loop_close[channel];
            sd            = flags[1] ? saturate24(second) : 24'h0;
        endfunction

        function string describe(result_t result);
            return $sformatf("ch %0d ep %0d sd %h cmc %h depth %0d flags %b",
                             result.channel, result.epoch, result.sd, result.cmc,
                             result.depth, result.flags);
        endfunction

        function void check_disabled(int channel, result_t result);
            if (result.flags[3:0] != 0 || result.sd != 0 || result.cmc != 0 ||
                result.depth != 0 || result.flags[4] != loop_close[channel]) begin
                fail($sformatf("disabled channel: got %s, expected zeros and loop_closed %0d",
                               describe(result), loop_close[channel]));
            end
            depth[channel] = 0;
        endfunction

        // Only what follows from the flags and the depth rules
        function void check_loose(int channel, result_t result);
            int new_depth;
            new_depth = (depth[channel] >= DEPTH_LIMIT) ? DEPTH_LIMIT : depth[channel] + 1;
            if (result.flags[0] != 1'b1 || int'(result.depth) != new_depth ||
                result.flags[1] != (new_depth >= 3) || result.flags[4] != loop_close[channel] ||
                (!result.flags[1] && result.sd != 0)) begin
                fail($sformatf("running channel: got %s, expected depth %0d loop_closed %0d",
                               describe(result), new_depth, loop_close[channel]));
            end
            depth[channel] = new_depth;
            loose_results++;
        endfunction

        // Code-minus-carrier of a first result, from the samples at each word
        function bit [31:0] start_cmc(longint first_samples, bit [31:0] first_carrier, bit [31:0] first_code,
                                      longint next_samples, bit [31:0] next_carrier, bit [31:0] next_code);
            bit [31:0] carrier_phase;
            bit [31:0] code_phase;
            carrier_phase = phase_across(first_samples, carrier_rate(first_carrier, if_word[31:28]),
                                         next_samples, carrier_rate(next_carrier, if_word[31:28])) -
                            nominal_carrier[51:20];
            code_phase    = phase_across(first_samples, longint'(first_code), next_samples, longint'(next_code)) -
                            nominal_code[51:20];
            return 32'(code_ratio) * code_phase - carrier_phase;
        endfunction

        // Starts that fit a first result. A word written after the enable is
        // held by the start and loads at a later sample, or after this edge.
        // It can lead the start only while the enable still waits for the
        // old run to stop or for an earlier word to move.
        function void start_choices(int channel, result_t result, longint previous_edge, longint edge_count,
                                    output start_choice_t choices[$]);
            longint span;
            choices.delete();
            for (longint start = start_low[channel]; start <= previous_edge; start++) begin
                span = edge_count - start;
                if (late_writes[channel] == 0 || late_lead[channel]) begin
                    if (start_cmc(span, carrier_word[channel], code_word[channel], 0, 32'h0, 32'h0) == result.cmc) begin
                        choices.push_back('{start, -1, 1'b1, 1'b0});
                    end
                end
                if (late_writes[channel] == 0) continue;
                for (longint first = HELD_LOAD_SAMPLES; first <= span; first++) begin
                    if (start_cmc(first, start_carrier[channel], start_code[channel], span - first,
                                  carrier_word[channel], code_word[channel]) == result.cmc) begin
                        choices.push_back('{start, (first < span) ? start + first : -1, 1'b0, first == span});
                    end
                end
            end
        endfunction

        function guess_t start_guess(int channel, start_choice_t choice, int data_offset, code_config_t setup);
            guess_t guess;
            guess.channel       = channel;
            guess.data_offset   = data_offset;
            guess.start         = choice.start;
            guess.at            = choice.start;
            guess.switch_at     = choice.switch_at;
            guess.carrier_next  = carrier_word[channel];
            guess.code_next     = code_word[channel];
            guess.carrier_prev1 = 0;
            guess.carrier_prev2 = 0;
            if (choice.first_new) begin
                guess.state = start_state(setup, carrier_word[channel], code_word[channel]);
            end else begin
                guess.state = start_state(setup, start_carrier[channel], start_code[channel]);
            end
            return guess;
        endfunction

        // Earliest start that still fits the observed results
        function void find_start(int channel, result_t result, longint previous_edge, longint edge_count);
            code_config_t  setup;
            bit [31:0]     cmc;
            start_choice_t choices[$];
            guess_t        guess;
            guess_t        kept[$];
            bit            moved_later;
            int            first_samples;
            string         held;
            bit [23:0]     sd;
            bit [4:0]      flags;
            bit [31:0]     phase;

            // Two held words may load at different samples
            if (late_writes[channel] > 1) begin
                check_loose(channel, result);
                mode[channel] = CH_LOOSE;
                return;
            end

            start_choices(channel, result, previous_edge, edge_count, choices);
            if (choices.size() == 0) begin
                held = (late_writes[channel] > 0) ? " with the word written during its start held" : "";
                fail($sformatf("first result of channel %0d fits no start sample in [%0d, %0d]%s: %s",
                               channel, start_low[channel], previous_edge, held, describe(result)));
                mode[channel] = CH_LOOSE;
                depth[channel] = 1;
                return;
            end

            setup       = code_config(channel);
            moved_later = 0;
            foreach (choices[m]) begin
                foreach (offsets[o]) begin
                    guess = start_guess(channel, choices[m], offsets[o], setup);
                    if (previous_edge > choices[m].start) begin
                        advance_guess(guess, previous_edge, setup);
                        restart_correlators(guess.state);
                    end
                    advance_guess(guess, edge_count, setup);
                    expected_result(guess, channel, 1, sd, cmc, flags, phase);
                    if (flags == result.flags && sd == result.sd && result.depth == 1) begin
                        guess.carrier_prev2 = 0;
                        guess.carrier_prev1 = phase;
                        guess.latch         = guess.state;
                        restart_correlators(guess.state);
                        kept.push_back(guess);
                        if (choices[m].moved_later) moved_later = 1;
                    end
                end
            end
            if (kept.size() == 0) begin
                guess = start_guess(channel, choices[0], offsets[0], setup);
                advance_guess(guess, edge_count, setup);
                expected_result(guess, channel, 1, sd, cmc, flags, phase);
                fail($sformatf("first result of channel %0d: got %s, expected depth 1 flags %b sd 0 (start %0d)",
                               channel, describe(result), flags, choices[0].start));
                mode[channel] = CH_LOOSE;
                depth[channel] = 1;
                return;
            end
            replace_guesses(channel, kept);
            mode[channel]    = CH_EXACT;
            depth[channel]   = 1;
            starts_found++;

            // A word written during the start and loaded inside the epoch is
            // part of the guesses
            if (late_writes[channel] > 0) begin
                words_moved[channel] = moved_later;
                if (kept[0].switch_at >= 0) begin
                    first_samples = int'(kept[0].switch_at - kept[0].start);
                    if (late_word_starts == 0 || first_samples < late_samples_min) late_samples_min = first_samples;
                    if (first_samples > late_samples_max) late_samples_max = first_samples;
                    late_word_starts++;
                end
            end
        endfunction

        function void replace_guesses(int channel, guess_t kept[$]);
            guess_t others[$];
            foreach (guesses[g]) if (guesses[g].channel != channel) others.push_back(guesses[g]);
            foreach (kept[g]) others.push_back(kept[g]);
            guesses = others;
        endfunction

        function guess_t first_guess(int channel);
            foreach (guesses[g]) if (guesses[g].channel == channel) return guesses[g];
            return guesses[0];
        endfunction

        function void check_exact(int channel, result_t result, longint edge_count);
            code_config_t setup;
            guess_t       kept[$];
            guess_t       guess;
            bit [23:0]    sd;
            bit [31:0]    cmc;
            bit [4:0]     flags;
            bit [31:0]    phase;
            int           new_depth;
            string        first_expected;

            setup    = code_config(channel);
            new_depth = (depth[channel] >= DEPTH_LIMIT) ? DEPTH_LIMIT : depth[channel] + 1;
            for (int g = 0; g < guesses.size(); g++) begin
                if (guesses[g].channel != channel) continue;
                guess = guesses[g];
                advance_guess(guess, edge_count, setup);
                expected_result(guess, channel, new_depth, sd, cmc, flags, phase);
                if (first_expected == "") begin
                    first_expected = $sformatf("sd %h cmc %h depth %0d flags %b", sd, cmc, new_depth, flags);
                end
                if (sd == result.sd && cmc == result.cmc && flags == result.flags &&
                    int'(result.depth) == new_depth) begin
                    guess.carrier_prev2 = guess.carrier_prev1;
                    guess.carrier_prev1 = phase;
                    guess.latch         = guess.state;
                    restart_correlators(guess.state);
                    kept.push_back(guess);
                end
            end
            depth[channel] = new_depth;
            if (kept.size() == 0) begin
                fail($sformatf("channel %0d: got %s, expected %s", channel, describe(result), first_expected));
                mode[channel] = CH_LOOSE;
                return;
            end
            replace_guesses(channel, kept);
            exact_results++;
        endfunction

        // Data offsets that every exact channel still allows
        function void narrow_offsets();
            int still[$];
            bit found;
            bit allowed;
            foreach (offsets[o]) begin
                allowed = 1;
                for (int k = 0; k < channels; k++) begin
                    if (mode[k] != CH_EXACT) continue;
                    found = 0;
                    foreach (guesses[g]) if (guesses[g].channel == k && guesses[g].data_offset == offsets[o]) found = 1;
                    if (!found) allowed = 0;
                end
                if (allowed) still.push_back(offsets[o]);
            end
            if (still.size() == 0) begin
                fail("no data offset fits every channel");
                return;
            end
            offsets = still;
            begin
                guess_t kept[$];
                foreach (guesses[g]) begin
                    if (mode[guesses[g].channel] != CH_EXACT) continue;
                    foreach (offsets[o]) if (guesses[g].data_offset == offsets[o]) kept.push_back(guesses[g]);
                end
                guesses = kept;
            end
        endfunction

        // Loop filters after an exact epoch
        function void loop_update(int channel);
            channel_state_t latch;
            int             code_err;
            bit [31:0]      code_gain_i;
            bit [31:0]      code_gain_p;
            bit [31:0]      prior;
            latch    = first_guess(channel).latch;
            code_err = code_error(latch);

            // Guesses that differ only in data offset may give other errors
            begin
                choice_t others[$];
                choice_t other_codes[$];
                foreach (phase_choices[c]) if (phase_choices[c].channel != channel) others.push_back(phase_choices[c]);
                foreach (code_choices[c]) if (code_choices[c].channel != channel) other_codes.push_back(code_choices[c]);
                phase_choices = others;
                code_choices  = other_codes;
            end
            code_open[channel] = 0;
            foreach (guesses[g]) begin
                if (guesses[g].channel != channel) continue;
                if (code_error(guesses[g].latch) != code_err) code_open[channel] = 1;
                phase_choices.push_back('{channel, phase_error(guesses[g].latch.ip, guesses[g].latch.qp)});
                code_choices.push_back('{channel, code_error(guesses[g].latch)});
            end
            code_integral_before[channel] = code_integral[channel];
            if (code_err == 32767 && !code_open[channel] && envelope(latch.il, latch.ql) == 0) saturated_checks++;
            last_code_error[channel]  = code_err;
            last_phase_error[channel] = phase_error(latch.ip, latch.qp);
            code_gain_i = 32'(dll_gain[31:16]) * 32'(code_err);
            code_gain_p = 32'(dll_gain[15:0])  * 32'(code_err);
            prior      = code_word[channel];
            code_integral[channel] = code_integral[channel] + code_gain_i;
            code_word[channel]     = code_base[channel] + code_integral[channel] + code_gain_p;
            carrier_check[channel] = 1;
            carrier_expect[channel] = last_phase_error[channel];
            if (code_word[channel] != prior || pll_gain != 0) words_moved[channel] = 1;
        endfunction

        // Word read after the loop engine ran: exact for the code loop,
        // within the stated tolerance for the phase discriminator.
        function void check_carrier_word(int channel, bit [31:0] value);
            int        gain_sum;
            int        difference;
            int        error_seen;
            bit        near;
            bit [31:0] prior;
            if (infer_carrier[channel]) begin
                infer_carrier[channel] = 0;
                carrier_integral[channel] = infer_update(channel, "CARRIER_WORD", value, carrier_base[channel],
                                                         carrier_integral[channel], pll_gain, 16384);
                carrier_word[channel] = value;
                return;
            end
            if (!carrier_check[channel]) begin
                if (words_known[channel] && value != carrier_word[channel]) begin
                    fail($sformatf("CARRIER_WORD %0d: read %h, expected %h", channel, value, carrier_word[channel]));
                end
                return;
            end
            carrier_check[channel] = 0;
            gain_sum   = int'(pll_gain[31:16]) + int'(pll_gain[15:0]);
            prior     = carrier_base[channel] + carrier_integral[channel];
            difference = int'(value - prior);
            if (gain_sum == 0) begin
                if (difference != 0) fail($sformatf("CARRIER_WORD %0d: read %h with zero gains, expected %h",
                                                    channel, value, prior));
                carrier_word[channel] = value;
                return;
            end
            if (difference % gain_sum != 0) begin
                fail($sformatf("CARRIER_WORD %0d: read %h is not base %h plus a multiple of %0d",
                               channel, value, prior, gain_sum));
                words_known[channel] = 0;
                return;
            end
            error_seen = difference / gain_sum;
            word_checks++;
            near = 0;
            foreach (phase_choices[c]) begin
                if (phase_choices[c].channel == channel &&
                    abs_int(error_seen - phase_choices[c].value) <= PHASE_TOLERANCE) near = 1;
            end
            if (!near || abs_int(error_seen) > 16384) begin
                fail($sformatf("CARRIER_WORD %0d: phase error %0d, expected %0d within %0d (%0d guesses)",
                               channel, error_seen, carrier_expect[channel], PHASE_TOLERANCE, offsets.size()));
            end
            carrier_integral[channel] = carrier_integral[channel] + 32'(pll_gain[31:16]) * 32'(error_seen);
            carrier_word[channel]     = value;
        endfunction

        // Error that a loop update must have used, from the word read back
        function bit [31:0] infer_update(int channel, string name, bit [31:0] value, bit [31:0] base,
                                         bit [31:0] integral, bit [31:0] gains, int limit);
            int gain_sum;
            int difference;
            int error_seen;
            gain_sum   = int'(gains[31:16]) + int'(gains[15:0]);
            difference = int'(value - base - integral);
            word_checks++;
            if (gain_sum == 0) begin
                if (difference != 0) fail($sformatf("%s %0d: read %h with zero gains, expected %h",
                                                    name, channel, value, base + integral));
                return integral;
            end
            error_seen = difference / gain_sum;
            if (difference % gain_sum != 0 || abs_int(error_seen) > limit) begin
                fail($sformatf("%s %0d: read %h is not the base %h and integral %h plus a multiple of %0d",
                               name, channel, value, base, integral, gain_sum));
                loop_tracked[channel] = 0;
                return integral;
            end
            return integral + 32'(gains[31:16]) * 32'(error_seen);
        endfunction

        function void check_code_word(int channel, bit [31:0] value);
            bit [31:0] candidate;
            bit        found;
            // Several data offsets still open: the word tells which error was used
            if (code_open[channel]) begin
                code_open[channel] = 0;
                found = 0;
                foreach (code_choices[c]) begin
                    if (code_choices[c].channel != channel || found) continue;
                    candidate = code_base[channel] + code_integral_before[channel] +
                                32'(dll_gain[31:16]) * 32'(code_choices[c].value) +
                                32'(dll_gain[15:0]) * 32'(code_choices[c].value);
                    if (candidate == value) begin
                        found = 1;
                        code_integral[channel] = code_integral_before[channel] +
                                                 32'(dll_gain[31:16]) * 32'(code_choices[c].value);
                    end
                end
                word_checks++;
                if (!found) fail($sformatf("CODE_WORD %0d: read %h fits no code error of the open guesses", channel, value));
                code_word[channel] = value;
                return;
            end
            if (infer_code[channel]) begin
                infer_code[channel] = 0;
                code_integral[channel] = infer_update(channel, "CODE_WORD", value, code_base[channel],
                                                      code_integral[channel], dll_gain, 32768);
                code_word[channel] = value;
                return;
            end
            if (words_known[channel]) word_checks++;
            if (words_known[channel] && value != code_word[channel]) begin
                fail($sformatf("CODE_WORD %0d: read %h, expected %h", channel, value, code_word[channel]));
            end
            code_word[channel] = value;
        endfunction

        // Results of one epoch. The latch sample cannot be seen at the ports,
        // so the count read back from LATCH_COUNT places it; with that count
        // every phase is exact and no truncation tolerance is needed.
        // offset_guess relates bench sample numbers to the band's count.
        function void check_epoch(bit [31:0] count, result_t results[$], int offset_guess);
            bit [31:0] step;
            longint    previous_edge;
            longint    edge_count;

            if (results.size() != channels) begin
                fail($sformatf("%0d results in the epoch, expected %0d", results.size(), channels));
                return;
            end

            // A pending word moves within one NCO load, far shorter than an
            // epoch, so an enable after this check no longer waits for one
            for (int k = 0; k < MAX_CHANNELS; k++) begin
                word_written[k]      = 0;
                pending_at_enable[k] = 0;
            end

            // Nominal phases
            step            = count - count_prev;
            count_prev      = count;
            latch_count     = count;
            nominal_carrier = nominal_carrier + 52'(if_word) * 52'(step);
            nominal_code    = nominal_code + 52'(chip_word) * 52'(step);
            previous_edge       = last_edge;
            edge_count            = longint'(count);
            last_edge       = edge_count;

            if (offsets_open) begin
                offsets.delete();
                for (int d = -4; d <= 8; d++) offsets.push_back(offset_guess + d);
                offsets_open = 0;
            end

            for (int k = 0; k < channels; k++) begin
                result_t result;
                result = results[k];
                if (int'(result.channel) != k) fail($sformatf("result %0d carries channel %0d", k, result.channel));

                case (mode[k])
                    CH_DISABLED: check_disabled(k, result);
                    CH_STARTING: begin
                        pending_age[k]++;
                        if (result.flags[0] && old_running[k]) begin
                            check_loose(k, result);
                            if (pending_age[k] > 3) fail($sformatf("channel %0d restart never seen", k));
                        end else if (result.flags[0]) begin
                            find_start(k, result, previous_edge, edge_count);
                        end else begin
                            check_disabled(k, result);
                            old_running[k] = 0;
                            if (start_low[k] < previous_edge + 1) start_low[k] = previous_edge + 1;
                            if (pending_age[k] > 4) fail($sformatf("channel %0d enable never seen", k));
                        end
                    end
                    CH_STOPPING: begin
                        pending_age[k]++;
                        if (result.flags[0]) begin
                            check_loose(k, result);
                            if (pending_age[k] > 3) fail($sformatf("channel %0d disable never seen", k));
                        end else begin
                            check_disabled(k, result);
                            mode[k] = CH_DISABLED;
                        end
                    end
                    CH_EXACT: begin
                        if (!result.flags[0]) begin
                            fail($sformatf("channel %0d dropped out: %s", k, describe(result)));
                            check_disabled(k, result);
                            mode[k] = CH_LOOSE;
                        end else begin
                            check_exact(k, result, edge_count);
                        end
                    end
                    default: begin
                        if (!result.flags[0]) begin
                            fail($sformatf("channel %0d dropped out: %s", k, describe(result)));
                        end
                        check_loose(k, result);
                    end
                endcase

                // Loop words of a channel that is not tracked exactly are
                // unknown, but each must still be the old integral plus a
                // whole multiple of the gain sum
                if (mode[k] != CH_EXACT && result.flags[0] && loop_close[k] && !update_dropped[k]) begin
                    if (infer_carrier[k] || infer_code[k] || carrier_check[k]) loop_tracked[k] = 0;
                    words_known[k]   = 0;
                    carrier_check[k] = 0;
                    infer_carrier[k] = loop_tracked[k];
                    infer_code[k]    = loop_tracked[k];
                end
                update_dropped[k] = 0;
            end

            narrow_offsets();

            // Words that changed in the sample domain end exact tracking
            for (int k = 0; k < channels; k++) begin
                if (mode[k] == CH_EXACT && loop_close[k] && results[k].flags[0]) loop_update(k);
            end
            for (int k = 0; k < channels; k++) begin
                if (mode[k] == CH_EXACT && words_moved[k]) mode[k] = CH_LOOSE;
                if (mode[k] == CH_STARTING && words_moved[k]) words_moved[k] = 0;
            end
        endfunction

        // A word written near the loop engine's update: either the write
        // came first and the update applied on top, or the write won.
        function bit resolve_code_write(int channel, bit [31:0] value);
            if (value == code_base[channel] && words_known[channel] && code_word[channel] == value) begin
                $display("CODE_WORD %0d: the update equals the written base %h, so the read tells neither",
                         channel, value);
            end
            if (value == code_base[channel]) begin
                code_word[channel]     = value;
                code_integral[channel] = 0;
                return 0;
            end
            if (words_known[channel] && value == code_word[channel]) return 1;
            fail($sformatf("CODE_WORD %0d: read %h, expected %h (write won) or %h (update on the written base)",
                           channel, value, code_base[channel], code_word[channel]));
            return 0;
        endfunction

        function bit resolve_carrier_write(int channel, bit [31:0] value);
            if (value == carrier_base[channel]) begin
                carrier_word[channel]     = value;
                carrier_integral[channel] = 0;
                carrier_check[channel]    = 0;
                return 0;
            end
            check_carrier_word(channel, value);
            return 1;
        endfunction

        function string summary();
            return $sformatf("%0d results exact, %0d by flags and depth, %0d starts found (%0d with a word written after the enable), %0d loop words checked, %0d saturated code errors, data offsets left %0d",
                             exact_results, loose_results, starts_found, late_word_starts, word_checks, saturated_checks, offsets.size());
        endfunction

        function bit exact(int channel);
            return mode[channel] == CH_EXACT;
        endfunction
    endclass

endpackage
