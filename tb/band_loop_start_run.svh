// ============================================================================
// band_loop_start_run.svh: loop updates against a channel restart
// ============================================================================

    // ------------------------------------------------------------------------
    // Clock edge record
    // ------------------------------------------------------------------------

    localparam int  EDGE_RING      = 256;
    localparam real EDGE_MARGIN_NS = 0.05;

    real core_edge_time [EDGE_RING];
    real adc_edge_times [$];

    // Edge n starts cycle n
    always @(posedge core_clk) core_edge_time[int'((cycle + 1) % EDGE_RING)] = $realtime;

    always @(posedge adc_clk) begin
        adc_edge_times.push_back($realtime);
        if (adc_edge_times.size() > 64) void'(adc_edge_times.pop_front());
    end

    // Edges still to come are extrapolated from the last period seen
    function automatic real core_time(longint number);
        real step;
        step = core_edge_time[int'(cycle % EDGE_RING)] - core_edge_time[int'((cycle - 1) % EDGE_RING)];
        if (number <= cycle) return core_edge_time[int'(number % EDGE_RING)];
        return core_edge_time[int'(cycle % EDGE_RING)] + real'(number - cycle) * step;
    endfunction

    function automatic real adc_edge_after(real after, int count, inout bit clear);
        real step;
        real moment;
        int  seen;
        int  last;
        last = adc_edge_times.size() - 1;
        step = adc_edge_times[last] - adc_edge_times[last - 1];
        seen   = 0;
        moment = 0.0;
        for (int n = 0; seen < count; n++) begin
            moment = (n <= last) ? adc_edge_times[n] : adc_edge_times[last] + real'(n - last) * step;
            if (real_abs(moment - after) < EDGE_MARGIN_NS) clear = 0;
            if (moment > after) seen++;
        end
        return moment;
    endfunction

    // First cycle in which the core side sees a channel running that was
    // enabled by a write in write_cycle. The enable is passed at the edge
    // after the bit is set, the start words are taken at the third sample
    // edge after that, and running is seen two core edges later. clear is 0
    // when two edges of the clocks fall too close for their order to be sure.
    function automatic longint running_cycle(longint write_cycle, output bit clear);
        real    pass_time;
        real    take_time;
        longint number;
        int     seen;
        clear     = 1;
        pass_time = core_time(write_cycle + 2);
        take_time = adc_edge_after(pass_time, 3, clear);
        number    = write_cycle + 2;
        seen      = 0;
        while (seen < 2) begin
            number++;
            if (real_abs(core_time(number) - take_time) < EDGE_MARGIN_NS) clear = 0;
            if (core_time(number) > take_time) seen++;
        end
        return number;
    endfunction

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    typedef enum int {
        UPDATE_EARLIER,
        UPDATE_BEFORE,
        UPDATE_INSIDE,
        UPDATE_AFTER,
        UPDATE_LATER,
        UPDATE_UNSURE
    } start_case_t;

    localparam int START_CASES = 6;

    function automatic start_case_t start_case(longint update, longint write_cycle, longint running);
        if (update < write_cycle) return UPDATE_EARLIER;
        if (update == write_cycle) return UPDATE_BEFORE;
        if (update < running) return UPDATE_INSIDE;
        if (update == running) return UPDATE_AFTER;
        return UPDATE_LATER;
    endfunction

    function automatic string case_name(start_case_t which);
        case (which)
            UPDATE_EARLIER: return "two or more cycles before the start";
            UPDATE_BEFORE:  return "one cycle before the start";
            UPDATE_INSIDE:  return "in the start";
            UPDATE_AFTER:   return "one cycle after the start";
            UPDATE_LATER:   return "later in the epoch";
            default:        return "edges too close to order";
        endcase
    endfunction

    // Write cycle aimed at a case, from the predicted start end
    function automatic longint aim_write(start_case_t wanted, longint update, int inside_place);
        longint running;
        bit     clear;
        case (wanted)
            UPDATE_EARLIER: return update + 1;
            UPDATE_BEFORE:  return update;
            UPDATE_LATER:   return update - 14;
            default: ;
        endcase
        for (longint write_cycle = update - 1; write_cycle >= update - 14; write_cycle--) begin
            running = running_cycle(write_cycle, clear);
            if (!clear) continue;
            if (wanted == UPDATE_AFTER && running == update) return write_cycle;
            if (wanted == UPDATE_INSIDE && update - write_cycle == longint'(inside_place) && running > update) begin
                return write_cycle;
            end
            if (wanted == UPDATE_INSIDE && inside_place < 0 && running == update + 1) return write_cycle;
        end
        // Not reachable at this epoch's clock phase
        return update - 6;
    endfunction

    // ------------------------------------------------------------------------
    // Loop update timing
    // ------------------------------------------------------------------------

    // Cycles from cfg_valid to cfg_ready. A write falls in the cycle before
    // the register reads its new value, two cycles before cfg_ready.
    int cfg_latency;

    task automatic write_in_cycle(input bit [9:0] address, input bit [31:0] data, input longint fall_cycle);
        while (cycle < fall_cycle + 2 - longint'(cfg_latency)) @(negedge core_clk);
        write_register(address, data);
        if (cycle - 3 != fall_cycle) begin
            fail($sformatf("write to %h aimed at cycle %0d fell in cycle %0d", address, fall_cycle, cycle - 3));
        end
    endtask

    // Cycles from the result of channel 0 to the loop engine's update of the
    // last channel. Both come from one read stream, so the distance is fixed.
    int update_delay;

    // A read returns the word of the cycle two before its cfg_ready. Polls
    // five cycles apart, shifted by one cycle an epoch, close in on the
    // update, and a word write on each side of it must lose and win.
    task automatic measure_update_delay(input int victim);
        int        low;
        int        high;
        longint    reference;
        longint    poll;
        longint    last_old;
        longint    first_new;
        bit [31:0] previous;
        bit [31:0] value;
        bit [31:0] written;
        bit        updated;

        low  = 1;
        high = 400;
        for (int pass = 0; pass < 12 && low < high; pass++) begin
            wait_epoch_end();
            strobe_epoch();
            while (first_result_cycle <= strobe_cycle && cycle < strobe_cycle + 2000) @(negedge core_clk);
            reference = first_result_cycle;
            poll      = reference + 1 + (pass % 5);
            while (cycle < poll) @(negedge core_clk);
            read_raw(channel_address(victim, R_CARRIER_WORD), previous);
            last_old  = cycle - 3;
            first_new = -1;
            while (cycle < reference + 400 && first_new < 0) begin
                read_raw(channel_address(victim, R_CARRIER_WORD), value);
                if (value == previous) last_old = cycle - 3;
                else first_new = cycle - 3;
            end
            finish_epoch();
            read_register(channel_address(victim, R_CARRIER_WORD), value);
            read_register(channel_address(victim, R_CODE_WORD), value);
            if (first_new < 0) continue;
            if (int'(last_old - reference) > low) low = int'(last_old - reference);
            if (int'(first_new - 1 - reference) < high) high = int'(first_new - 1 - reference);
        end
        if (low != high) begin
            fail($sformatf("loop update of channel %0d not placed: %0d to %0d cycles after the first result",
                           victim, low, high));
        end
        update_delay = low;
        $display("loop update of channel %0d: %0d cycles after the result of channel 0", victim, update_delay);

        // The update lands on a word written one cycle earlier and loses to one in its own cycle
        for (int pass = 0; pass < 2; pass++) begin
            wait_epoch_end();
            strobe_epoch();
            while (first_result_cycle <= strobe_cycle && cycle < strobe_cycle + 2000) @(negedge core_clk);
            written = nominal_if + 32'(rng.range(-50000, 50000));
            write_in_cycle(channel_address(victim, R_CARRIER_WORD), written,
                           first_result_cycle + update_delay - 1 + pass);
            finish_epoch();
            while (cycle < first_result_cycle + update_delay + 8) @(negedge core_clk);
            read_raw(channel_address(victim, R_CARRIER_WORD), value);
            updated = model.resolve_carrier_write(victim, value);
            if (updated && pass == 1) begin
                fail("CARRIER_WORD written in the cycle of the measured update: the update landed on it");
            end
            if (!updated && pass == 0) begin
                fail("CARRIER_WORD written one cycle before the measured update: the write won");
            end
            read_register(channel_address(victim, R_CODE_WORD), value);
        end
    endtask

    // ------------------------------------------------------------------------
    // Words in use after the first landing update
    // ------------------------------------------------------------------------

    function automatic bit [31:0] loaded_cmc(guess_t guess, longint load_at, longint edge_count,
                                             bit [31:0] carrier_new, bit [31:0] code_new);
        bit [51:0] carrier;
        bit [51:0] code;
        carrier = {guess.state.carrier_cycles, guess.state.carrier_acc} +
                  52'(load_at - guess.at) * 52'(guess.state.carrier_word) +
                  52'(edge_count - load_at) * 52'(carrier_new);
        code    = {guess.state.code_chips, guess.state.code_acc} +
                  52'(load_at - guess.at) * 52'(guess.state.code_word) +
                  52'(edge_count - load_at) * 52'(code_new);
        return 32'(model.code_ratio) * (code[51:20] - model.nominal_code[51:20]) -
               (carrier[51:20] - model.nominal_carrier[51:20]);
    endfunction

    // Guesses of the channel at the epoch edge before the update, its new words,
    // and the sample count at the update
    guess_t    landed_guesses[$];
    bit [31:0] landed_carrier;
    bit [31:0] landed_code;
    longint    landed_mark;
    int        load_min;
    int        load_max;
    int        loads_seen;
    int        loads_unsure;

    // The loop's flip follows the update by a few core cycles and passes a
    // two-stage synchronizer, so the load lands a few samples later
    localparam int LOAD_LATEST = 8;

    // The result of the next epoch must fit the new words taken at the
    // first load after the update, and not the start words throughout
    function automatic void check_load(int victim);
        bit     fits_load;
        bit     fits_none;
        int     offset;
        int     first_offset;
        longint edge_count;
        edge_count = longint'(latched_count);
        fits_load  = 0;
        fits_none  = 0;
        first_offset = 0;
        foreach (landed_guesses[g]) begin
            for (longint load_at = landed_guesses[g].at; load_at <= edge_count; load_at++) begin
                if (loaded_cmc(landed_guesses[g], load_at, edge_count, landed_carrier, landed_code) !=
                    last_results[victim].cmc) continue;
                if (load_at == edge_count) begin
                    fits_none = 1;
                    continue;
                end
                offset = int'(load_at - (landed_mark - longint'(landed_guesses[g].data_offset)));
                if (offset < 0 || offset > LOAD_LATEST) continue;
                if (!fits_load) first_offset = offset;
                fits_load = 1;
            end
        end
        if (!fits_load) begin
            fail($sformatf("channel %0d: code-minus-carrier %h after the landing update fits no load of words %h %h",
                           victim, last_results[victim].cmc, landed_carrier, landed_code));
            return;
        end
        if (fits_none) loads_unsure++;
        if (loads_seen == 0 || first_offset < load_min) load_min = first_offset;
        if (loads_seen == 0 || first_offset > load_max) load_max = first_offset;
        loads_seen++;
    endfunction

    // ------------------------------------------------------------------------
    // Run: loop_start
    // ------------------------------------------------------------------------

    localparam int LOOP_START_TRIALS = 10;
    localparam int LOOP_START_EXTRA  = 8;

    task automatic run_loop_start();
        int          victim;
        bit [9:0]    others;
        int          reached [START_CASES];
        int          dropped [START_CASES];
        int          first_cycle;
        int          last_cycle;
        int          landed;
        int          length_min;
        int          length_max;
        bit          check_pending;
        start_case_t plan [LOOP_START_TRIALS];
        start_case_t wanted;
        start_case_t seen;
        int          inside_place;
        longint      update;
        longint      write_cycle;
        longint      running;
        longint      predicted;
        bit          clear;
        bit          ignored;
        bit [31:0]   start_carrier;
        bit [31:0]   start_code;
        bit [31:0]   carrier;
        bit [31:0]   code;
        string       tally;

        epoch_period = 800;
        strobe_epoch();
        finish_epoch();
        setup_exact(1'b1);
        enable_channels(all_channels());
        for (int e = 0; e < 5 && !all_exact(); e++) run_epoch();
        if (!all_exact()) fail("channels not running before the loop start trials");

        // Only the last channel closed, so its update ends the loop's run
        victim = channels - 1;
        others = all_channels() & ~(10'h1 << victim);
        write_register(A_PLL_GAIN, 32'h0040_0400);
        write_register(A_DLL_GAIN, 32'h0040_0400);
        write_register(A_LOOP_CLOSE, 32'h1 << victim);
        cfg_latency = int'(cycle - 1 - cfg_start_cycle);
        measure_update_delay(victim);

        plan = '{UPDATE_AFTER, UPDATE_BEFORE, UPDATE_INSIDE, UPDATE_AFTER, UPDATE_INSIDE,
                 UPDATE_LATER, UPDATE_EARLIER, UPDATE_INSIDE, UPDATE_BEFORE, UPDATE_AFTER};
        foreach (reached[c]) begin
            reached[c] = 0;
            dropped[c] = 0;
        end
        first_cycle   = 0;
        last_cycle    = 0;
        landed        = 0;
        length_min    = 1000;
        length_max    = 0;
        check_pending = 0;
        loads_seen    = 0;
        loads_unsure  = 0;

        for (int trial = 0; trial < LOOP_START_TRIALS + LOOP_START_EXTRA; trial++) begin
            // In the start: its first cycle, its last, or the fifth
            inside_place = (trial % 3 == 2) ? 1 : (trial % 3 == 1) ? -1 : 5;
            if (trial < LOOP_START_TRIALS) begin
                wanted = plan[trial];
            end else if (reached[UPDATE_AFTER] == 0) begin
                wanted = UPDATE_AFTER;
            end else if (reached[UPDATE_BEFORE] == 0) begin
                wanted = UPDATE_BEFORE;
            end else if (first_cycle == 0 || last_cycle == 0) begin
                wanted       = UPDATE_INSIDE;
                inside_place = (last_cycle == 0) ? -1 : 1;
            end else begin
                break;
            end

            // Trial epoch: the channel ran all of the last one, so its update comes
            wait_epoch_end();
            strobe_epoch();
            read_register(channel_address(victim, R_CARRIER_WORD), start_carrier);
            read_register(channel_address(victim, R_CODE_WORD), start_code);
            while (cycle < strobe_cycle + 100) @(negedge core_clk);
            enable_channels(others);
            model.drop_loop_update(victim);

            while (first_result_cycle <= strobe_cycle && cycle < strobe_cycle + 2000) @(negedge core_clk);
            update      = first_result_cycle + update_delay;
            write_cycle = aim_write(wanted, update, inside_place);
            predicted   = running_cycle(write_cycle, ignored);
            write_in_cycle(A_CHANNEL_ENABLE, 32'(all_channels()), write_cycle);
            finish_epoch();

            // The last trial's landing update, seen in this epoch's result
            if (check_pending) check_load(victim);
            check_pending = 0;

            // Case from the clock edges seen
            while (cycle < update + 8 || cycle < write_cycle + 16) @(negedge core_clk);
            running = running_cycle(write_cycle, clear);
            seen    = clear ? start_case(update, write_cycle, running) : UPDATE_UNSURE;
            if (clear && running != predicted) begin
                fail($sformatf("trial %0d: start end seen in cycle %0d, predicted %0d", trial, running, predicted));
            end
            if (clear && running - write_cycle - 1 < length_min) length_min = int'(running - write_cycle - 1);
            if (clear && running - write_cycle - 1 > length_max) length_max = int'(running - write_cycle - 1);
            if (seen == UPDATE_INSIDE && update == write_cycle + 1) first_cycle++;
            if (seen == UPDATE_INSIDE && update == running - 1) last_cycle++;

            // Dropped: the start words stay in use and read back
            read_register(channel_address(victim, R_CARRIER_WORD), carrier);
            read_register(channel_address(victim, R_CODE_WORD), code);
            $display("loop_start trial %0d: enable written %0d cycles after the update, start of %0d cycles, update %s: words %h %h",
                     trial, write_cycle - update, running - write_cycle - 1, case_name(seen), carrier, code);
            reached[seen]++;
            if (carrier == start_carrier && code == start_code) begin
                dropped[seen]++;
            end else begin
                fail($sformatf("trial %0d: update %s landed, words %h %h, start words %h %h", trial,
                               case_name(seen), carrier, code, start_carrier, start_code));
            end

            // Part of this epoch disabled: no update
            run_epoch();

            // Whole epoch enabled, after the next strobe: the update lands
            wait_epoch_end();
            strobe_epoch();
            finish_epoch();
            landed_guesses.delete();
            foreach (model.guesses[g]) if (model.guesses[g].channel == victim) landed_guesses.push_back(model.guesses[g]);
            update = first_result_cycle + update_delay;
            while (cycle < update + 1) @(negedge core_clk);
            landed_mark = sample_index;
            while (cycle < update + 8) @(negedge core_clk);
            read_register(channel_address(victim, R_CARRIER_WORD), landed_carrier);
            read_register(channel_address(victim, R_CODE_WORD), landed_code);
            if (landed_carrier == start_carrier && landed_code == start_code) begin
                fail($sformatf("trial %0d: update after the next epoch strobe did not land", trial));
            end else begin
                landed++;
            end
            check_pending = landed_guesses.size() > 0;
            if (!check_pending) fail($sformatf("trial %0d: channel %0d not tracked after its restart", trial, victim));
        end
        run_epoch();
        if (check_pending) check_load(victim);

        // Cases reached and dropped
        tally = "";
        for (int c = 0; c < START_CASES; c++) begin
            tally = {tally, $sformatf("\n    %-36s reached %0d, dropped %0d", case_name(start_case_t'(c)),
                                      reached[c], dropped[c])};
        end
        $display("loop updates near a channel start:%s", tally);
        $display("in the start: %0d in its first cycle, %0d in its last; starts of %0d to %0d cycles",
                 first_cycle, last_cycle, length_min, length_max);
        $display("after the next epoch strobe: %0d updates landed, %0d checked in the next result, loaded %0d to %0d samples after the update (%0d also fit no load)",
                 landed, loads_seen, load_min, load_max, loads_unsure);
        if (reached[UPDATE_BEFORE] == 0) fail("no loop update one cycle before a start");
        if (reached[UPDATE_INSIDE] == 0) fail("no loop update in a start");
        if (reached[UPDATE_AFTER] == 0) fail("no loop update one cycle after a start");
        if (loads_seen == 0) fail("no landing update checked in the next epoch's result");
    endtask
