// ============================================================================
// alarm_latch_tb.sv: chip registers and alarm pins around the update
// ============================================================================

`timescale 1ns / 1ps

module alarm_latch_tb;

    localparam real       PERIOD_NS    = 7.519;
    localparam bit [14:0] ADDR_CONTROL = 15'h01;
    localparam bit [14:0] ADDR_ALARM   = 15'h0C;

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    reg          clk;
    reg          rst_n;
    reg          request_toggle;
    reg  [15:0]  request_command;
    reg  [31:0]  request_wdata;
    wire         read_toggle;
    wire [31:0]  read_data;
    wire [3:0]   band_cfg_valid;
    wire         band_cfg_write;
    wire [9:0]   band_cfg_addr;
    wire [31:0]  band_cfg_wdata;
    reg  [3:0]   band_held;
    wire [3:0]   band_held_q;
    wire [3:0]   band_soft_reset;
    wire         eval_enable;
    wire         alarm_latch;
    wire [3:0]   alarm_clear;
    wire [23:0]  epoch_period;
    wire [4:0]   cmc_depth;
    wire [15:0]  cmc_threshold;
    wire [15:0]  sd_threshold;
    wire [15:0]  xb_threshold;
    wire [63:0]  band_scale;
    wire [99:0]  slot_config;
    wire [8:0]   log_count;
    wire         log_overflow;
    wire         log_read_request;
    wire         log_read_ack;
    wire         log_read_present;
    wire [31:0]  log_read_data;
    wire         log_pop;
    wire         record_space;
    wire         ram_en;
    wire         ram_write;
    wire [7:0]   ram_addr;
    wire [31:0]  ram_wdata;
    reg          pins_update;
    reg  [3:0]   pins;
    wire [3:0]   alarm;

    chip_regs u_chip_regs (
        .clk              (clk),
        .rst_n            (rst_n),
        .request_toggle   (request_toggle),
        .request_command  (request_command),
        .request_wdata    (request_wdata),
        .late_toggle      (1'b0),
        .read_toggle      (read_toggle),
        .read_data        (read_data),
        .band_cfg_valid   (band_cfg_valid),
        .band_cfg_write   (band_cfg_write),
        .band_cfg_addr    (band_cfg_addr),
        .band_cfg_wdata   (band_cfg_wdata),
        .band_cfg_ready   (4'd0),
        .band_cfg_rdata   (128'd0),
        .band_cfg_error   (4'd0),
        .band_held        (band_held),
        .band_held_q      (band_held_q),
        .band_soft_reset  (band_soft_reset),
        .eval_enable      (eval_enable),
        .alarm_latch      (alarm_latch),
        .alarm_clear      (alarm_clear),
        .epoch_period     (epoch_period),
        .cmc_depth        (cmc_depth),
        .cmc_threshold    (cmc_threshold),
        .sd_threshold     (sd_threshold),
        .xb_threshold     (xb_threshold),
        .band_scale       (band_scale),
        .slot_config      (slot_config),
        .epoch_count      (8'd0),
        .log_count        (log_count),
        .alarm_pins       (alarm),
        .log_overflow     (log_overflow),
        .log_read_request (log_read_request),
        .log_read_ack     (log_read_ack),
        .log_read_present (log_read_present),
        .log_read_data    (log_read_data),
        .log_pop          (log_pop)
    );

    // No records arrive, so the log SRAM stays idle and reads as 0
    alarm_log u_alarm_log (
        .clk               (clk),
        .rst_n             (rst_n),
        .eval_enable       (eval_enable),
        .cmc_record_valid  (1'b0),
        .cmc_record        (32'd0),
        .eval_record_valid (1'b0),
        .eval_record       (32'd0),
        .record_space      (record_space),
        .pins_update       (pins_update),
        .pins              (pins),
        .alarm_latch       (alarm_latch),
        .alarm_clear       (alarm_clear),
        .log_read_request  (log_read_request),
        .log_read_ack      (log_read_ack),
        .log_read_present  (log_read_present),
        .log_read_data     (log_read_data),
        .log_pop           (log_pop),
        .log_count         (log_count),
        .log_overflow      (log_overflow),
        .ram_en            (ram_en),
        .ram_write         (ram_write),
        .ram_addr          (ram_addr),
        .ram_wdata         (ram_wdata),
        .ram_rdata         (32'd0),
        .alarm             (alarm)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    // ------------------------------------------------------------------------
    // Stimulus by cycle
    // ------------------------------------------------------------------------

    // Cycle n runs from rising edge n to rising edge n + 1. Inputs are driven
    // at the falling edge inside a cycle, so the edge that ends the cycle
    // takes them. An access is listed by the cycle in which chip_regs
    // decodes it, and its request toggle is driven decode_delay cycles
    // earlier.
    typedef struct {
        bit        read;
        bit [14:0] address;
        bit [31:0] data;
    } access_t;

    int        cycle = 0;
    int        decode_delay = 3;
    access_t   decoded [int];
    bit [3:0]  update_at [int];
    bit [3:0]  expected_after [int];
    string     case_name [int];

    bit random_held = 0;

    // Driven a little after the falling edge, so that the main process,
    // which runs at the edge, can still list an access for this cycle
    always @(negedge clk) begin
        #(PERIOD_NS / 16.0);
        pins_update = update_at.exists(cycle);
        pins        = update_at.exists(cycle) ? update_at[cycle] : 4'($urandom);
        if (decoded.exists(cycle + decode_delay)) begin
            request_toggle  = ~request_toggle;
            request_command = {decoded[cycle + decode_delay].read, decoded[cycle + decode_delay].address};
            request_wdata   = decoded[cycle + decode_delay].data;
        end
        if (random_held && $urandom % 64 == 0)
            band_held = band_held ^ (4'b0001 << ($urandom % 4));
    end

    task automatic wait_cycle(int target);
        while (cycle < target)
            @(negedge clk);
    endtask

    task automatic write_at(int when, bit [14:0] address, bit [31:0] data);
        access_t access;
        access.read    = 1'b0;
        access.address = address;
        access.data    = data;
        decoded[when]  = access;
    endtask

    task automatic read_at(int when, bit [14:0] address);
        access_t access;
        access.read    = 1'b1;
        access.address = address;
        access.data    = 32'd0;
        decoded[when]  = access;
    endtask

    // Pins expected from cycle after_update on, by the outcome table
    task automatic expect_pins(int after_update, bit [3:0] value, string what);
        expected_after[after_update + 1] = value;
        case_name[after_update + 1]      = what;
    endtask

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    // Stepped at each rising edge from the values held in the cycle that it
    // ends, and counts the cycles. With +bad_reference a clear decoded in
    // the update cycle itself is taken by that update, one cycle too late
    // for the rule.
    bit        reference_on = 0;
    bit        bad_reference;
    bit [3:0]  model_pins;
    bit [3:0]  model_pending;
    bit        model_latch;
    bit        model_eval;
    bit        eval_at [int];
    bit [31:0] expected_reads [$];
    bit        read_toggle_seen;
    int        errors = 0;
    int        updates = 0;
    int        skipped = 0;
    int        reads = 0;
    int        cases = 0;

    task automatic error(string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    always @(negedge rst_n) begin
        model_pins    = 4'd0;
        model_pending = 4'd0;
        model_latch   = 1'b0;
        model_eval    = 1'b0;
        expected_reads.delete();
    end

    always @(posedge clk) begin
        int       n;
        bit [3:0] taken;
        bit [3:0] next_pins;
        bit [3:0] next_pending;
        bit       next_latch;
        bit       next_eval;
        access_t  access;

        n = cycle;
        eval_at[n] = model_eval;
        if (reference_on && rst_n) begin
            next_pins    = model_pins;
            next_pending = model_pending;
            next_latch   = model_latch;
            next_eval    = model_eval;

            // Update: the bench places none within two cycles of a change
            // of evaluation enable
            if (update_at.exists(n)) begin
                if (eval_at.exists(n - 2) && (eval_at[n - 2] != model_eval || eval_at[n - 1] != model_eval))
                    error("bench placed an update next to a change of evaluation enable");
                if (model_eval) begin
                    taken = model_pending;
                    if (bad_reference && decoded.exists(n) && !decoded[n].read && decoded[n].address == ADDR_ALARM
                        && model_latch)
                        taken = taken | decoded[n].data[3:0];
                    next_pins    = model_latch ? (update_at[n] | (model_pins & ~taken)) : update_at[n];
                    next_pending = 4'd0;
                    updates++;
                end else begin
                    skipped++;
                end
            end

            // Access decoded in this cycle
            if (decoded.exists(n)) begin
                access = decoded[n];
                if (access.read) begin
                    if (access.address == ADDR_ALARM)
                        expected_reads.push_back({28'd0, model_pins});
                    else
                        expected_reads.push_back({30'd0, model_latch, model_eval});
                end else if (access.address == ADDR_ALARM) begin
                    if (model_latch)
                        next_pending = next_pending | access.data[3:0];
                end else if (access.address == ADDR_CONTROL) begin
                    next_latch = access.data[1];
                    next_eval  = access.data[0];
                end
            end

            model_pins    = next_pins;
            model_pending = next_pending;
            model_latch   = next_latch;
            model_eval    = next_eval;
        end
        cycle = n + 1;
    end

    // Outputs against the reference in the middle of each cycle
    always @(negedge clk) begin
        bit [31:0] expected_read;
        if (reference_on && rst_n) begin
            if (alarm !== model_pins)
                error($sformatf("alarm %b, expected %b", alarm, model_pins));
            if (alarm_latch !== model_latch || eval_enable !== model_eval)
                error($sformatf("alarm_latch %b and eval_enable %b, expected %b and %b", alarm_latch, eval_enable,
                                model_latch, model_eval));
            if (expected_after.exists(cycle)) begin
                cases++;
                if (alarm !== expected_after[cycle])
                    error($sformatf("%s: alarm %b, the outcome table gives %b", case_name[cycle], alarm,
                                    expected_after[cycle]));
            end
            if (read_toggle !== read_toggle_seen) begin
                read_toggle_seen = read_toggle;
                reads++;
                if (expected_reads.size() == 0)
                    error($sformatf("read data %08h with no read decoded", read_data));
                else begin
                    expected_read = expected_reads.pop_front();
                    if (read_data !== expected_read)
                        error($sformatf("read data %08h, expected %08h", read_data, expected_read));
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // rst_n is asserted between edges, so every register clears at once.
    // The held request clears with it, as in the SPI logic.
    task automatic reset_pulse(int low_cycles);
        @(negedge clk);
        #(PERIOD_NS / 8.0);
        rst_n           = 1'b0;
        request_toggle  = 1'b0;
        request_command = 16'd0;
        request_wdata   = 32'd0;
        #1;
        if (reference_on && (alarm !== 4'd0 || alarm_latch !== 1'b0 || eval_enable !== 1'b0))
            error($sformatf("rst_n left alarm %b, alarm_latch %b, eval_enable %b", alarm, alarm_latch, eval_enable));
        repeat (low_cycles) @(negedge clk);
        read_toggle_seen = 1'b0;
        rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Directed cases
    // ------------------------------------------------------------------------

    // The delay from a request toggle to its decode, from the cycle in which
    // a CONTROL write shows at eval_enable
    task automatic measure_decode_delay();
        int presented;
        @(negedge clk);
        presented       = cycle;
        request_toggle  = ~request_toggle;
        request_command = {1'b0, ADDR_CONTROL};
        request_wdata   = 32'd1;
        while (eval_enable !== 1'b1 && cycle < presented + 20)
            @(negedge clk);
        decode_delay = cycle - 1 - presented;
        $display("decode delay %0d cycles", decode_delay);
        if (decode_delay < 1 || decode_delay > 10)
            error("CONTROL write did not reach eval_enable");
    endtask

    // Pins 0000 from an update with alarm_latch 0 at base + 8
    task automatic clean_pins(int base);
        write_at(base, ADDR_CONTROL, 32'h1);
        update_at[base + 8] = 4'b0000;
    endtask

    // Then alarm_latch set, and pins 0100 held from an update at base + 22
    task automatic hold_pin2(int base);
        clean_pins(base);
        write_at(base + 14, ADDR_CONTROL, 32'h3);
        update_at[base + 22] = 4'b0100;
    endtask

    function automatic string cycle_name(int offset);
        if (offset == 0)
            return "U";
        return (offset < 0) ? $sformatf("U-%0d", -offset) : $sformatf("U+%0d", offset);
    endfunction

    // A clear of pin 2 decoded in U + offset: taken at U for offsets below
    // 0, else at the next update
    task automatic sweep_clear(int first, int last);
        int u;
        for (int offset = first; offset <= last; offset++) begin
            u = cycle + 50;
            hold_pin2(u - 40);
            write_at(u + offset, ADDR_ALARM, 32'h4);
            update_at[u] = 4'b0000;
            update_at[u + 20] = 4'b0000;
            expect_pins(u, (offset < 0) ? 4'b0000 : 4'b0100, $sformatf("clear decoded in %s", cycle_name(offset)));
            expect_pins(u + 20, 4'b0000, $sformatf("update after a clear decoded in %s", cycle_name(offset)));
            wait_cycle(u + 30);
        end
    endtask

    // alarm_latch 1 to 0 decoded in U + offset
    task automatic sweep_latch_off(int first, int last);
        int u;
        for (int offset = first; offset <= last; offset++) begin
            u = cycle + 50;
            hold_pin2(u - 40);
            write_at(u + offset, ADDR_CONTROL, 32'h1);
            update_at[u] = 4'b0000;
            update_at[u + 20] = 4'b0001;
            update_at[u + 28] = 4'b0000;
            expect_pins(u, (offset < 0) ? 4'b0000 : 4'b0100, $sformatf("alarm_latch 1 to 0 in %s", cycle_name(offset)));
            expect_pins(u + 20, 4'b0001, $sformatf("update after alarm_latch 1 to 0 in %s", cycle_name(offset)));
            expect_pins(u + 28, 4'b0000, $sformatf("second update after alarm_latch 1 to 0 in %s", cycle_name(offset)));
            wait_cycle(u + 36);
        end
    endtask

    // alarm_latch 0 to 1 decoded in U + offset, with pin 2 set by the last
    // update and pin 0 by this one
    task automatic sweep_latch_on(int first, int last);
        int u;
        for (int offset = first; offset <= last; offset++) begin
            u = cycle + 50;
            clean_pins(u - 40);
            update_at[u - 20] = 4'b0100;
            write_at(u + offset, ADDR_CONTROL, 32'h3);
            update_at[u] = 4'b0001;
            update_at[u + 20] = 4'b0000;
            expect_pins(u, (offset < 0) ? 4'b0101 : 4'b0001, $sformatf("alarm_latch 0 to 1 in %s", cycle_name(offset)));
            expect_pins(u + 20, (offset < 0) ? 4'b0101 : 4'b0001,
                        $sformatf("update after alarm_latch 0 to 1 in %s", cycle_name(offset)));
            wait_cycle(u + 30);
        end
    endtask

    task automatic directed_cases();
        int u;

        // Several clears before one update act as one, and a read shows the
        // pins with the clears pending
        u = cycle + 70;
        hold_pin2(u - 60);
        write_at(u - 30, ADDR_ALARM, 32'h4);
        write_at(u - 24, ADDR_ALARM, 32'hC);
        write_at(u - 18, ADDR_ALARM, 32'h4);
        read_at(u - 12, ADDR_ALARM);
        read_at(u - 6, ADDR_CONTROL);
        update_at[u] = 4'b0100;
        update_at[u + 20] = 4'b0000;
        expect_pins(u, 4'b0100, "several clears, pin set again by the result");
        expect_pins(u + 20, 4'b0100, "update after several clears");
        wait_cycle(u + 30);

        // A clear of a pin that is not set is taken, and the pin follows the
        // result, which sets it
        u = cycle + 40;
        write_at(u - 20, ADDR_ALARM, 32'h1);
        update_at[u] = 4'b0001;
        update_at[u + 20] = 4'b0000;
        expect_pins(u, 4'b0101, "clear of a pin that is not set");
        expect_pins(u + 20, 4'b0101, "update after a clear of a pin that was not set");
        wait_cycle(u + 30);

        // A clear with alarm_latch 0 is dropped, and alarm_latch set later
        // holds the pin that the last update set
        u = cycle + 60;
        write_at(u - 50, ADDR_CONTROL, 32'h1);
        update_at[u - 40] = 4'b0100;
        write_at(u - 30, ADDR_ALARM, 32'hF);
        write_at(u - 20, ADDR_CONTROL, 32'h3);
        update_at[u] = 4'b0000;
        expect_pins(u, 4'b0100, "clear with alarm_latch 0, then alarm_latch set");
        wait_cycle(u + 10);

        // A clear stays pending while alarm_latch goes to 0 and back to 1
        // before the update
        u = cycle + 70;
        hold_pin2(u - 60);
        write_at(u - 30, ADDR_ALARM, 32'h4);
        write_at(u - 24, ADDR_CONTROL, 32'h1);
        write_at(u - 18, ADDR_CONTROL, 32'h3);
        update_at[u] = 4'b0000;
        expect_pins(u, 4'b0000, "clear pending across alarm_latch 1 to 0 to 1");
        wait_cycle(u + 10);

        // Evaluation off: no update, and the clears pending or written
        // meanwhile wait for the first update after it is set again
        u = cycle + 90;
        hold_pin2(u - 80);
        write_at(u - 40, ADDR_ALARM, 32'h4);
        write_at(u - 30, ADDR_CONTROL, 32'h2);
        write_at(u - 20, ADDR_ALARM, 32'h8);
        update_at[u - 10] = 4'b1000;
        read_at(u - 4, ADDR_CONTROL);
        read_at(u + 4, ADDR_ALARM);
        write_at(u + 12, ADDR_CONTROL, 32'h3);
        update_at[u + 30] = 4'b0000;
        expect_pins(u - 10, 4'b0100, "update with evaluation off");
        expect_pins(u + 30, 4'b0000, "first update with evaluation on again");
        wait_cycle(u + 40);

        // A band's held falling changes nothing in the chip registers
        u = cycle + 60;
        hold_pin2(u - 50);
        @(negedge clk);
        band_held = 4'b0010;
        wait_cycle(u - 12);
        band_held = 4'b0000;
        write_at(u - 11, ADDR_ALARM, 32'h4);
        write_at(u - 5, ADDR_ALARM, 32'h4);
        update_at[u] = 4'b0000;
        expect_pins(u, 4'b0000, "clear in the first cycles after held falls");
        wait_cycle(u + 10);
    endtask

    // A write in the first cycle after rst_n is released: to ALARM it
    // changes nothing, to CONTROL it takes effect
    task automatic first_cycle_after_reset();
        int u;
        u = cycle + 50;
        hold_pin2(u - 40);
        write_at(u - 10, ADDR_ALARM, 32'h4);
        wait_cycle(u - 5);
        reset_pulse(3);
        write_at(cycle + decode_delay, ADDR_ALARM, 32'hF);
        read_at(cycle + decode_delay + 6, ADDR_CONTROL);
        read_at(cycle + decode_delay + 12, ADDR_ALARM);
        wait_cycle(cycle + 20);

        reset_pulse(3);
        u = cycle + 30;
        write_at(cycle + decode_delay, ADDR_CONTROL, 32'h3);
        read_at(cycle + decode_delay + 6, ADDR_CONTROL);
        update_at[u] = 4'b0010;
        update_at[u + 20] = 4'b0000;
        expect_pins(u + 20, 4'b0010, "alarm_latch written in the first cycle after rst_n");
        wait_cycle(u + 30);
    endtask

    // ------------------------------------------------------------------------
    // Random cases
    // ------------------------------------------------------------------------

    // Segments with one update each. Evaluation enable changes only by the
    // write at a segment's start, and the other accesses, at least five
    // cycles apart, cluster round the update half of the time.
    task automatic random_segments(int count);
        int       start;
        int       length;
        int       u;
        int       when;
        int       placed [$];
        bit       enable;
        bit       clash;
        bit [3:0] result;
        int       accesses;

        for (int s = 0; s < count; s++) begin
            if ($urandom % 60 == 0) begin
                reset_pulse(1 + $urandom % 4);
            end
            start  = cycle + decode_delay + 2;
            length = 30 + $urandom % 40;
            u      = start + 12 + $urandom % (length - 20);
            enable = ($urandom % 6 != 0);
            result = ($urandom % 3 == 0) ? 4'd0 : 4'($urandom);
            placed.delete();
            write_at(start, ADDR_CONTROL, {30'd0, 1'($urandom), enable});
            placed.push_back(start);
            update_at[u] = result;
            accesses = $urandom % 5;
            for (int a = 0; a < accesses; a++) begin
                for (int tries = 0; tries < 8; tries++) begin
                    if ($urandom % 2)
                        when = u - 6 + $urandom % 13;
                    else
                        when = start + 6 + $urandom % (length - 8);
                    clash = 0;
                    foreach (placed[i])
                        if (when > placed[i] - 5 && when < placed[i] + 5)
                            clash = 1;
                    if (!clash)
                        break;
                end
                if (clash)
                    continue;
                placed.push_back(when);
                case ($urandom % 6)
                    0:       write_at(when, ADDR_CONTROL, {30'd0, 1'($urandom), enable});
                    1, 2, 3: write_at(when, ADDR_ALARM, 32'($urandom));
                    4:       read_at(when, ADDR_ALARM);
                    default: read_at(when, ADDR_CONTROL);
                endcase
            end
            wait_cycle(start + length);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        bad_reference   = $test$plusargs("bad_reference");
        rst_n           = 1'b0;
        request_toggle  = 1'b0;
        request_command = 16'd0;
        request_wdata   = 32'd0;
        band_held       = 4'd0;
        pins_update     = 1'b0;
        pins            = 4'd0;
        read_toggle_seen = 1'b0;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        measure_decode_delay();
        reset_pulse(2);
        reference_on = 1;

        first_cycle_after_reset();
        sweep_clear(-8, 8);
        sweep_latch_off(-4, 4);
        sweep_latch_on(-4, 4);
        directed_cases();
        random_held = 1;
        random_segments(400);
        wait_cycle(cycle + 20);

        if (expected_reads.size() != 0)
            error($sformatf("%0d reads did not return", expected_reads.size()));
        $display("%0d updates taken, %0d with evaluation off, %0d table cases, %0d reads", updates, skipped, cases,
                 reads);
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
