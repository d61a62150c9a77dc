// ============================================================================
// chip_model.sv: reference model of the spine evaluation
// ============================================================================

package cmc_chip_model_pkg;

    localparam int BANDS = 4;
    localparam int SLOTS = 10;
    localparam int LOG_DEPTH = 256;

    // Record types
    localparam int TYPE_PHASE      = 0;
    localparam int TYPE_CROSSBAND  = 1;
    localparam int TYPE_CMC        = 2;
    localparam int TYPE_INCOMPLETE = 3;

    // One band result as the spine receives it
    typedef struct {
        bit counted;
        bit enabled;
        int depth;
        int sd;
        int cmc16;
    } lane_input_t;

    typedef lane_input_t lane_array_t [BANDS][SLOTS];

    function automatic longint saturate(longint value, int bits);
        longint top;
        longint bottom;
        top    = (longint'(1) <<< (bits - 1)) - 1;
        bottom = -(longint'(1) <<< (bits - 1));
        if (value > top)
            return top;
        if (value < bottom)
            return bottom;
        return value;
    endfunction

    function automatic longint magnitude(longint value);
        return (value < 0) ? -value : value;
    endfunction

    function automatic bit [31:0] make_record(int epoch, int slot, int kind, int source, longint value);
        bit [31:0] word;
        longint tested;
        tested       = saturate(value, 15);
        word[31:24]  = epoch % 250;
        word[23:20]  = slot;
        word[19:18]  = kind;
        word[17:15]  = source;
        word[14:0]   = tested[14:0];
        return word;
    endfunction

    // Band pair of each SLOT_CONFIG pair bit
    function automatic void pair_bands(int pair, output int first, output int second);
        case (pair)
            0: begin first = 0; second = 1; end
            1: begin first = 0; second = 2; end
            2: begin first = 0; second = 3; end
            3: begin first = 1; second = 2; end
            4: begin first = 1; second = 3; end
            default: begin first = 2; second = 3; end
        endcase
    endfunction

    // ========================================================================
    // Spine evaluation
    // ========================================================================

    class chip_model;

        int channels;

        // Chip registers that steer the evaluation
        int band_scale [BANDS];
        int slot_config [SLOTS];
        int sd_threshold;
        int xb_threshold;
        int cmc_threshold;
        int cmc_depth;

        // History B lanes, by band and address
        int history_b [BANDS][256];
        bit history_b_written [BANDS][256];

        // Outcome of the last evaluated epoch
        bit [31:0] records [$];
        bit [3:0]  pins;
        int        clock_term [BANDS];
        int        valid_count [BANDS];
        bit        phase_available;

        function new(int channels);
            this.channels = channels;
            reset();
        endfunction

        function void reset();
            foreach (band_scale[b])
                band_scale[b] = 16384;
            foreach (slot_config[k])
                slot_config[k] = 0;
            sd_threshold  = 16'hFFFF;
            xb_threshold  = 16'hFFFF;
            cmc_threshold = 16'hFFFF;
            cmc_depth     = 10;
            foreach (history_b_written[b, a])
                history_b_written[b][a] = 0;
            records.delete();
            pins = 0;
        endfunction

        // Register writes with the clamps of the register map
        function void write_cmc_depth(int value);
            value = value & 32'h1F;
            if (value == 0)
                cmc_depth = 1;
            else if (value > 24)
                cmc_depth = 24;
            else
                cmc_depth = value;
        endfunction

        // Insertion sort into a local queue: one simulator returned the
        // wrong element after sorting the argument in place
        function int median(int values [$]);
            int sorted [$];
            int count;
            int position;
            foreach (values[i]) begin
                position = 0;
                while (position < sorted.size() && sorted[position] <= values[i])
                    position++;
                sorted.insert(position, values[i]);
            end
            count = sorted.size();
            if (count % 2 == 1)
                return sorted[count / 2];
            // Mean of the middle pair, rounded toward minus infinity
            return int'((longint'(sorted[count / 2 - 1]) + longint'(sorted[count / 2])) >>> 1);
        endfunction

        function void evaluate(int epoch, lane_array_t lanes, bit timeout, int evaluation_depth);
            int  scaled [BANDS][SLOTS];
            bit  valid [BANDS][SLOTS];
            int  values [$];
            int  reference_band;
            bit  [3:0] bands_of_slot;
            longint product;
            longint change;
            longint corrected [BANDS];
            longint difference;
            int  address_now;
            int  address_back;
            int  test_depth;
            int  first;
            int  second;

            records.delete();
            pins = 0;

            // Collect step, in arrival order
            for (int k = 0; k < channels; k++) begin
                bands_of_slot = slot_config[k][3:0];
                for (int b = 0; b < BANDS; b++) begin
                    valid[b][k]  = 0;
                    scaled[b][k] = 0;
                    if (!lanes[b][k].counted)
                        continue;

                    // Every arriving result is written to history B, but only
                    // counted ones are tested or enter the clock term
                    address_now  = 10 * (epoch % 25) + k;
                    if (!(lanes[b][k].enabled && bands_of_slot[b])) begin
                        history_b[b][address_now]         = lanes[b][k].cmc16 & 16'hFFFF;
                        history_b_written[b][address_now] = 1;
                        continue;
                    end

                    product      = longint'(lanes[b][k].sd) * longint'(band_scale[b]);
                    scaled[b][k] = int'(saturate(product >>> 14, 16));
                    valid[b][k]  = (lanes[b][k].depth >= 3);

                    address_back = 10 * ((epoch - cmc_depth + 250) % 25) + k;
                    test_depth = (lanes[b][k].depth < evaluation_depth) ? lanes[b][k].depth : evaluation_depth;
                    if (test_depth >= cmc_depth + 1) begin
                        if (!history_b_written[b][address_back])
                            $error("chip_model: history B lane %0d/%0d read before it was written", b, address_back);
                        change = longint'(16'(lanes[b][k].cmc16 - history_b[b][address_back]));
                        change = (change >= 32768) ? change - 65536 : change;
                        if (magnitude(change) > cmc_threshold)
                            records.push_back(make_record(epoch, k, TYPE_CMC, b, change));
                    end
                    history_b[b][address_now]         = lanes[b][k].cmc16 & 16'hFFFF;
                    history_b_written[b][address_now] = 1;
                end
            end

            // Clock term of each band
            reference_band = -1;
            for (int b = 0; b < BANDS; b++) begin
                values.delete();
                for (int k = 0; k < channels; k++)
                    if (valid[b][k])
                        values.push_back(scaled[b][k]);
                valid_count[b] = values.size();
                clock_term[b]  = (values.size() > 0) ? median(values) : 0;
                if (reference_band < 0 && valid_count[b] >= 3)
                    reference_band = b;
            end
            phase_available = (reference_band >= 0);
            for (int b = 0; b < BANDS; b++)
                if (phase_available && valid_count[b] < 3)
                    clock_term[b] = clock_term[reference_band];

            if (timeout)
                records.push_back(make_record(epoch, 15, TYPE_INCOMPLETE, 0, 0));
            if (!phase_available)
                records.push_back(make_record(epoch, 15, TYPE_INCOMPLETE, 0, 0));

            // Cross-band check, slot by slot
            if (phase_available) begin
                for (int k = 0; k < channels; k++) begin
                    for (int b = 0; b < BANDS; b++) begin
                        corrected[b] = longint'(scaled[b][k]) - longint'(clock_term[b]);
                        if (valid[b][k] && magnitude(corrected[b]) > sd_threshold)
                            records.push_back(make_record(epoch, k, TYPE_PHASE, b, corrected[b]));
                    end
                    for (int pair = 0; pair < 6; pair++) begin
                        if (!slot_config[k][4 + pair])
                            continue;
                        pair_bands(pair, first, second);
                        if (!(valid[first][k] && valid[second][k]))
                            continue;
                        difference = corrected[first] - corrected[second];
                        if (magnitude(difference) > xb_threshold)
                            records.push_back(make_record(epoch, k, TYPE_CROSSBAND, pair, difference));
                    end
                end
            end

            // Alarm pins of the epoch
            foreach (records[i])
                pins[records[i][19:18]] = 1'b1;
        endfunction

    endclass

    // ========================================================================
    // Alarm log
    // ========================================================================

    class log_model;

        bit [31:0] entries [$];
        bit        overflow;
        int        dropped;

        function new();
            clear();
        endfunction

        function void clear();
            entries.delete();
            overflow = 0;
            dropped  = 0;
        endfunction

        function void push(bit [31:0] record);
            if (entries.size() >= LOG_DEPTH) begin
                overflow = 1;
                dropped++;
            end else begin
                entries.push_back(record);
            end
        endfunction

        function int count();
            return entries.size();
        endfunction

    endclass

    // ========================================================================
    // Band results from the programmed words
    // ========================================================================

    // Open-loop channels with words in whole units of 2^20 keep their phases
    // exact in 2^-12 cycle: the relative carrier phase of channel k is
    // (word - IF word) / 2^20 times the latched sample count, plus a constant
    // fixed at its enable. A word change held for a known number of samples
    // adds a known step.
    typedef struct {
        int band;
        int channel;
        int epoch;
        longint carrier;
        longint code;
    } jump_t;

    class band_phase_model;

        int     channels;
        int     samples_per_epoch;
        int     if_units [BANDS];
        int     word_units [BANDS][SLOTS];
        int     code_ratio [BANDS];
        int     enable_epoch [BANDS][SLOTS];
        jump_t  jumps [$];
        bit     held_at [BANDS][int];
        longint latch_count [BANDS][int];

        function new(int channels);
            this.channels = channels;
            samples_per_epoch = 640;
            reset();
        endfunction

        function void reset();
            for (int b = 0; b < BANDS; b++) begin
                reset_band(b);
                held_at[b].delete();
                latch_count[b].delete();
            end
            jumps.delete();
        endfunction

        function void reset_band(int band);
            if_units[band]   = 0;
            code_ratio[band] = 0;
            for (int k = 0; k < SLOTS; k++) begin
                word_units[band][k]   = 0;
                enable_epoch[band][k] = -1;
            end
        endfunction

        // Enable written in the window of an epoch: the next latch is partial
        function void set_enable(int band, int mask, int epoch);
            for (int k = 0; k < SLOTS; k++) begin
                if (!mask[k])
                    enable_epoch[band][k] = -1;
                else if (enable_epoch[band][k] < 0)
                    enable_epoch[band][k] = epoch;
            end
        endfunction

        function void add_jump(int band, int channel, int epoch, bit code, longint amount);
            jump_t jump;
            jump.band    = band;
            jump.channel = channel;
            jump.epoch   = epoch;
            jump.carrier = code ? 0 : amount;
            jump.code    = code ? amount : 0;
            jumps.push_back(jump);
        endfunction

        // Held from the strobe after a reset until released
        function void mark_held(int band, int first);
            for (int e = first; e < first + 400; e++)
                held_at[band][e] = 1;
        endfunction

        function void mark_released(int band, int last_held);
            for (int e = last_held + 1; e < last_held + 400; e++)
                held_at[band].delete(e);
        endfunction

        function int doppler(int band, int channel);
            return word_units[band][channel] - if_units[band];
        endfunction

        function longint offset(int band, int channel, int epoch, bit code);
            longint total = 0;
            foreach (jumps[i])
                if (jumps[i].band == band && jumps[i].channel == channel && jumps[i].epoch < epoch)
                    total += code ? jumps[i].code : jumps[i].carrier;
            return total;
        endfunction

        // Second difference of the latched sample count, 0 where every
        // epoch holds the same number of samples and no count was read
        function longint latch_step(int band, int epoch);
            if (latch_count[band].exists(epoch) && latch_count[band].exists(epoch - 1)
                && latch_count[band].exists(epoch - 2))
                return latch_count[band][epoch] - 2 * latch_count[band][epoch - 1] + latch_count[band][epoch - 2];
            return 0;
        endfunction

        function lane_input_t predict(int band, int channel, int epoch);
            lane_input_t lane;
            int     start;
            longint phase;
            longint cmc;

            start        = enable_epoch[band][channel];
            lane.counted = !(held_at[band].exists(epoch) && held_at[band][epoch]);
            lane.enabled = (channel < channels) && (start >= 0) && (epoch >= start + 2);
            lane.depth   = lane.enabled ? ((epoch - start - 1 > 25) ? 25 : epoch - start - 1) : 0;
            lane.sd      = 0;
            lane.cmc16   = 0;
            if (!lane.enabled)
                return lane;

            if (lane.depth >= 3) begin
                phase = longint'(doppler(band, channel)) * latch_step(band, epoch)
                      + offset(band, channel, epoch, 0)
                      - 2 * offset(band, channel, epoch - 1, 0)
                      + offset(band, channel, epoch - 2, 0);
                lane.sd = int'(saturate(phase, 24));
            end

            // Code-minus-carrier up to a constant of the channel. Every term
            // is a multiple of 16, so bits 19:4 differ exactly.
            cmc = longint'(code_ratio[band]) * offset(band, channel, epoch, 1) - offset(band, channel, epoch, 0);
            cmc = cmc / 16 - longint'(doppler(band, channel)) * (samples_per_epoch / 16) * epoch;
            lane.cmc16 = int'(cmc & 'hFFFF);
            return lane;
        endfunction

    endclass

    // ========================================================================
    // Expected records and pins of the chip
    // ========================================================================

    class chip_reference;

        chip_model       spine;
        log_model        log;
        band_phase_model bands;

        // CONTROL[0] as it stands at each strobe, and the epoch of the
        // strobe that followed its last setting
        bit evaluation_on;
        int set_epoch;
        int control_from [$];
        bit control_value [$];
        int control_set [$];
        bit ever_set;
        int modelled_epoch;
        int result_lag;
        int records_expected;
        bit [3:0] pins_now;
        bit [3:0] expected_pins [int];

        function new(int channels);
            spine = new(channels);
            log   = new();
            bands = new(channels);
            result_lag = 0;
            reset();
        endfunction

        function void reset();
            spine.reset();
            log.clear();
            bands.reset();
            evaluation_on    = 0;
            set_epoch        = 0;
            ever_set         = 0;
            control_from.delete();
            control_value.delete();
            control_set.delete();
            modelled_epoch   = -1;
            records_expected = 0;
            pins_now         = 0;
            expected_pins.delete();
        endfunction

        // A write in the window of an epoch takes effect at the next strobe.
        // Setting the bit restarts the evaluation depth, even when it was
        // cleared in the same window and no strobe was missed.
        function void control_write(bit enable, int epoch);
            if (enable && !evaluation_on)
                set_epoch = epoch;
            evaluation_on = enable;
            ever_set      = ever_set || enable;
            control_from.push_back(epoch + 1);
            control_value.push_back(enable);
            control_set.push_back(set_epoch);
        endfunction

        function bit evaluating();
            return ever_set;
        endfunction

        // Index of the last write in effect at the strobe of an epoch. The
        // writes are kept in queues, because one simulator's prev() on an
        // associative array misses earlier keys.
        function int control_index(int epoch);
            int found = -1;
            foreach (control_from[i])
                if (control_from[i] <= epoch)
                    found = i;
            return found;
        endfunction

        function bit evaluated(int epoch);
            int index = control_index(epoch);
            return (index >= 0) && control_value[index];
        endfunction

        // Strobes since the bit was last set, the current one included
        function int evaluation_depth(int epoch);
            int index = control_index(epoch);
            if (index < 0 || !control_value[index])
                return 0;
            return (epoch - control_set[index] > 25) ? 25 : epoch - control_set[index];
        endfunction

        // Evaluate one epoch, once, and queue its records in the log
        function void step(int epoch);
            lane_array_t lanes;
            if (epoch <= modelled_epoch)
                return;
            modelled_epoch = epoch;
            if (!evaluated(epoch)) begin
                expected_pins[epoch] = pins_now;
                return;
            end
            for (int b = 0; b < BANDS; b++)
                for (int k = 0; k < SLOTS; k++)
                    lanes[b][k] = bands.predict(b, k, epoch);
            spine.evaluate(epoch - result_lag, lanes, 1'b0, evaluation_depth(epoch));
            pins_now = spine.pins;
            expected_pins[epoch] = pins_now;
            foreach (spine.records[i]) begin
                log.push(spine.records[i]);
                records_expected++;
            end
        endfunction

        // Type 3 records carry no tested value
        function bit record_matches(bit [31:0] expected, bit [31:0] got);
            if (expected[19:18] == 2'd3)
                return expected[31:15] == got[31:15];
            return expected == got;
        endfunction

        // Records of one epoch may leave in any order among themselves
        function bit take_record(bit [31:0] got);
            bit [7:0] head_epoch;
            if (log.entries.size() == 0)
                return 0;
            head_epoch = log.entries[0][31:24];
            for (int i = 0; i < log.entries.size(); i++) begin
                if (log.entries[i][31:24] != head_epoch)
                    break;
                if (record_matches(log.entries[i], got)) begin
                    log.entries.delete(i);
                    return 1;
                end
            end
            return 0;
        endfunction

        function bit [31:0] oldest();
            return (log.entries.size() > 0) ? log.entries[0] : 0;
        endfunction

    endclass

endpackage
