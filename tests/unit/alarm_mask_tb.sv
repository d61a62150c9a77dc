// ============================================================================
// alarm_mask_tb.sv: alarm-pin mask around the update
// ============================================================================

`timescale 1ns / 1ps

module alarm_mask_tb;

    localparam real       PERIOD_NS       = 7.519;
    localparam bit [14:0] ADDR_CHIP_ID    = 15'h00;
    localparam bit [14:0] ADDR_CONTROL    = 15'h01;
    localparam bit [14:0] ADDR_STATUS     = 15'h04;
    localparam bit [14:0] ADDR_ALARM      = 15'h0C;
    localparam bit [14:0] ADDR_ALARM_MASK = 15'h0D;
    localparam bit [14:0] ADDR_UNLISTED   = 15'h0E;
    localparam bit [31:0] CHIP_ID_VALUE   = 32'h434D_4313;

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
    wire [3:0]   band_held_q;
    wire [3:0]   band_soft_reset;
    wire         eval_enable;
    wire         alarm_latch;
    wire [3:0]   alarm_clear;
    wire [3:0]   alarm_mask;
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
    wire [3:0]   alarm_pin;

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
        .band_held        (4'd0),
        .band_held_q      (band_held_q),
        .band_soft_reset  (band_soft_reset),
        .eval_enable      (eval_enable),
        .alarm_latch      (alarm_latch),
        .alarm_clear      (alarm_clear),
        .alarm_mask       (alarm_mask),
        .epoch_period     (epoch_period),
        .cmc_depth        (cmc_depth),
        .cmc_threshold    (cmc_threshold),
        .sd_threshold     (sd_threshold),
        .xb_threshold     (xb_threshold),
        .band_scale       (band_scale),
        .slot_config      (slot_config),
        .epoch_count      (8'd0),
        .log_count        (log_count),
        .alarm_state      (alarm),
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
        .alarm_mask        (alarm_mask),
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
        .alarm             (alarm),
        .alarm_pin         (alarm_pin)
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
    bit [3:0]  pins_after [int];
    bit [3:0]  state_after [int];
    string     case_name [int];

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

    // Pins and alarm state expected from the cycle after an update on, by
    // the outcome table
    task automatic expect_after(int update, bit [3:0] pin_value, bit [3:0] state_value, string what);
        pins_after[update + 1]  = pin_value;
        state_after[update + 1] = state_value;
        case_name[update + 1]   = what;
    endtask

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    // Stepped at each rising edge from the values held in the cycle that it
    // ends. With +bad_reference a mask write decoded in the update cycle
    // itself is taken by that update, one cycle too late for the rule.
    bit        reference_on = 0;
    bit        bad_reference;
    bit [3:0]  model_state;
    bit [3:0]  model_pins;
    bit [3:0]  model_pending;
    bit [3:0]  model_mask;
    bit        model_latch;
    bit        model_eval;
    bit        model_error;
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
        model_state   = 4'd0;
        model_pins    = 4'd0;
        model_pending = 4'd0;
        model_mask    = 4'd0;
        model_latch   = 1'b0;
        model_eval    = 1'b0;
        model_error   = 1'b0;
        expected_reads.delete();
    end

    function automatic bit [31:0] read_value(bit [14:0] address);
        case (address)
            ADDR_CHIP_ID:    return CHIP_ID_VALUE;
            ADDR_CONTROL:    return {30'd0, model_latch, model_eval};
            ADDR_STATUS:     return {23'd0, model_error, 8'd0};
            ADDR_ALARM:      return {28'd0, model_state};
            ADDR_ALARM_MASK: return {28'd0, model_mask};
            default:         return 32'd0;
        endcase
    endfunction

    always @(posedge clk) begin
        int       n;
        bit [3:0] taken;
        bit [3:0] mask_taken;
        bit [3:0] next_state;
        bit [3:0] next_pins;
        bit [3:0] next_pending;
        bit [3:0] next_mask;
        bit       next_latch;
        bit       next_eval;
        bit       next_error;
        access_t  access;

        n = cycle;
        eval_at[n] = model_eval;
        if (reference_on && rst_n) begin
            next_state   = model_state;
            next_pins    = model_pins;
            next_pending = model_pending;
            next_mask    = model_mask;
            next_latch   = model_latch;
            next_eval    = model_eval;
            next_error   = model_error;

            // Update: the bench places none within two cycles of a change
            // of evaluation enable
            if (update_at.exists(n)) begin
                if (eval_at.exists(n - 2) && (eval_at[n - 2] != model_eval || eval_at[n - 1] != model_eval))
                    error("bench placed an update next to a change of evaluation enable");
                if (model_eval) begin
                    taken      = model_pending;
                    mask_taken = model_mask;
                    if (bad_reference && decoded.exists(n) && !decoded[n].read
                        && decoded[n].address == ADDR_ALARM_MASK)
                        mask_taken = decoded[n].data[3:0];
                    next_state   = model_latch ? (update_at[n] | (model_state & ~taken)) : update_at[n];
                    next_pins    = next_state & ~mask_taken;
                    next_pending = 4'd0;
                    updates++;
                end else begin
                    skipped++;
                end
            end

            // Access decoded in this cycle
            if (decoded.exists(n)) begin
                access = decoded[n];
                if (access.read)
                    expected_reads.push_back(read_value(access.address));
                else begin
                    case (access.address)
                        ADDR_ALARM:      if (model_latch) next_pending = next_pending | access.data[3:0];
                        ADDR_ALARM_MASK: next_mask = access.data[3:0];
                        ADDR_STATUS:     if (access.data[8]) next_error = 1'b0;
                        ADDR_CONTROL: begin
                            next_latch = access.data[1];
                            next_eval  = access.data[0];
                        end
                        default: ;
                    endcase
                end
                if (access.address == ADDR_UNLISTED)
                    next_error = 1'b1;
            end

            model_state   = next_state;
            model_pins    = next_pins;
            model_pending = next_pending;
            model_mask    = next_mask;
            model_latch   = next_latch;
            model_eval    = next_eval;
            model_error   = next_error;
        end
        cycle = n + 1;
    end

    // Outputs against the reference in the middle of each cycle
    always @(negedge clk) begin
        bit [31:0] expected_read;
        if (reference_on && rst_n) begin
            if (alarm_pin !== model_pins)
                error($sformatf("alarm_pin %b, expected %b", alarm_pin, model_pins));
            if (alarm !== model_state)
                error($sformatf("alarm state %b, expected %b", alarm, model_state));
            if (alarm_mask !== model_mask)
                error($sformatf("alarm_mask %b, expected %b", alarm_mask, model_mask));
            if (alarm_latch !== model_latch || eval_enable !== model_eval)
                error($sformatf("alarm_latch %b and eval_enable %b, expected %b and %b", alarm_latch, eval_enable,
                                model_latch, model_eval));
            if (pins_after.exists(cycle)) begin
                cases++;
                if (alarm_pin !== pins_after[cycle] || alarm !== state_after[cycle])
                    error($sformatf("%s: alarm_pin %b and alarm state %b, the outcome table gives %b and %b",
                                    case_name[cycle], alarm_pin, alarm, pins_after[cycle], state_after[cycle]));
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
        if (reference_on && (alarm !== 4'd0 || alarm_pin !== 4'd0 || alarm_mask !== 4'd0 || alarm_latch !== 1'b0))
            error($sformatf("rst_n left alarm %b, alarm_pin %b, alarm_mask %b, alarm_latch %b", alarm, alarm_pin,
                            alarm_mask, alarm_latch));
        repeat (low_cycles) @(negedge clk);
        read_toggle_seen = 1'b0;
        rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Directed cases
    // ------------------------------------------------------------------------

    task automatic measure_decode_delay();
        int presented;
        @(negedge clk);
        presented       = cycle;
        request_toggle  = ~request_toggle;
        request_command = {1'b0, ADDR_ALARM_MASK};
        request_wdata   = 32'd5;
        while (alarm_mask !== 4'd5 && cycle < presented + 20)
            @(negedge clk);
        decode_delay = cycle - 1 - presented;
        $display("decode delay %0d cycles", decode_delay);
        if (decode_delay < 1 || decode_delay > 10)
            error("ALARM_MASK write did not reach alarm_mask");
    endtask

    function automatic string cycle_name(int offset);
        if (offset == 0)
            return "U";
        return (offset < 0) ? $sformatf("U-%0d", -offset) : $sformatf("U+%0d", offset);
    endfunction

    // Evaluation on, alarm_latch as given, mask 0, and an update at base + 8
    // that leaves the state at the given value
    task automatic start_state(int base, bit latch, bit [3:0] state);
        write_at(base, ADDR_CONTROL, {30'd0, latch, 1'b1});
        write_at(base + 6, ADDR_ALARM_MASK, 32'h0);
        update_at[base + 14] = state;
    endtask

    // Bit 2 of the alarm state rises at U and stays 1 through U': set by
    // each result with alarm_latch 0, held with alarm_latch 1. The mask of
    // pin 2 is set by a write decoded in U + offset: taken at U for offsets
    // below 0, else the pin shows the state as updated at U until U'.
    task automatic sweep_mask_set(bit latch, int first, int last);
        int u;
        for (int offset = first; offset <= last; offset++) begin
            u = cycle + 50;
            start_state(u - 40, 1'b0, 4'b0000);
            write_at(u - 20, ADDR_CONTROL, {30'd0, latch, 1'b1});
            write_at(u + offset, ADDR_ALARM_MASK, 32'h4);
            update_at[u] = 4'b0100;
            update_at[u + 20] = latch ? 4'b0000 : 4'b0100;
            expect_after(u, (offset < 0) ? 4'b0000 : 4'b0100, 4'b0100,
                         $sformatf("mask set in %s with alarm_latch %0d", cycle_name(offset), latch));
            expect_after(u + 20, 4'b0000, 4'b0100,
                         $sformatf("update after a mask set in %s with alarm_latch %0d", cycle_name(offset), latch));
            wait_cycle(u + 30);
        end
    endtask

    // The same with pin 2 masked first and the mask cleared in U + offset
    task automatic sweep_mask_clear(bit latch, int first, int last);
        int u;
        for (int offset = first; offset <= last; offset++) begin
            u = cycle + 50;
            start_state(u - 40, latch, 4'b0100);
            write_at(u - 20, ADDR_ALARM_MASK, 32'h4);
            update_at[u - 10] = latch ? 4'b0000 : 4'b0100;
            write_at(u + offset, ADDR_ALARM_MASK, 32'h0);
            update_at[u] = latch ? 4'b0000 : 4'b0100;
            update_at[u + 20] = latch ? 4'b0000 : 4'b0100;
            expect_after(u - 10, 4'b0000, 4'b0100, $sformatf("mask before a clear in %s", cycle_name(offset)));
            expect_after(u, (offset < 0) ? 4'b0100 : 4'b0000, 4'b0100,
                         $sformatf("mask cleared in %s with alarm_latch %0d", cycle_name(offset), latch));
            expect_after(u + 20, 4'b0100, 4'b0100,
                         $sformatf("update after a mask cleared in %s with alarm_latch %0d", cycle_name(offset),
                                   latch));
            wait_cycle(u + 30);
        end
    endtask

    // The rules of revision 1.2 with the mask at 0, where the pins are the
    // alarm state: pin 2 held from an update at base + 28
    task automatic hold_pin2(int base);
        start_state(base, 1'b0, 4'b0000);
        write_at(base + 20, ADDR_CONTROL, 32'h3);
        update_at[base + 28] = 4'b0100;
    endtask

    // A clear of pin 2 decoded in U + offset: taken at U for offsets below
    // 0, else at U'
    task automatic sweep_clear(int first, int last);
        int u;
        for (int offset = first; offset <= last; offset++) begin
            u = cycle + 50;
            hold_pin2(u - 40);
            write_at(u + offset, ADDR_ALARM, 32'h4);
            update_at[u] = 4'b0000;
            update_at[u + 20] = 4'b0000;
            expect_after(u, (offset < 0) ? 4'b0000 : 4'b0100, (offset < 0) ? 4'b0000 : 4'b0100,
                         $sformatf("clear decoded in %s", cycle_name(offset)));
            expect_after(u + 20, 4'b0000, 4'b0000, $sformatf("update after a clear decoded in %s", cycle_name(offset)));
            wait_cycle(u + 30);
        end
    endtask

    // alarm_latch 1 to 0, and 0 to 1, decoded in U + offset
    task automatic sweep_latch(int first, int last);
        int u;
        for (int offset = first; offset <= last; offset++) begin
            u = cycle + 50;
            hold_pin2(u - 40);
            write_at(u + offset, ADDR_CONTROL, 32'h1);
            update_at[u] = 4'b0000;
            update_at[u + 20] = 4'b0001;
            expect_after(u, (offset < 0) ? 4'b0000 : 4'b0100, (offset < 0) ? 4'b0000 : 4'b0100,
                         $sformatf("alarm_latch 1 to 0 in %s", cycle_name(offset)));
            expect_after(u + 20, 4'b0001, 4'b0001, $sformatf("update after alarm_latch 1 to 0 in %s",
                                                             cycle_name(offset)));
            wait_cycle(u + 30);
            u = cycle + 50;
            start_state(u - 40, 1'b0, 4'b0000);
            update_at[u - 20] = 4'b0100;
            write_at(u + offset, ADDR_CONTROL, 32'h3);
            update_at[u] = 4'b0001;
            expect_after(u, (offset < 0) ? 4'b0101 : 4'b0001, (offset < 0) ? 4'b0101 : 4'b0001,
                         $sformatf("alarm_latch 0 to 1 in %s", cycle_name(offset)));
            wait_cycle(u + 10);
        end
    endtask

    task automatic directed_cases();
        int u;

        // Register at 0x0D: reserved bits read 0, a write reads back from
        // its decode cycle + 1, and no access to it sets access_error, while
        // one to 0x0E does
        u = cycle + 10;
        read_at(u, ADDR_CHIP_ID);
        write_at(u + 6, ADDR_ALARM_MASK, 32'hFFFF_FFF0);
        read_at(u + 12, ADDR_ALARM_MASK);
        write_at(u + 18, ADDR_ALARM_MASK, 32'h5A5A_5A5B);
        read_at(u + 24, ADDR_ALARM_MASK);
        read_at(u + 30, ADDR_STATUS);
        read_at(u + 36, ADDR_UNLISTED);
        read_at(u + 42, ADDR_STATUS);
        write_at(u + 48, ADDR_STATUS, 32'h100);
        read_at(u + 54, ADDR_STATUS);
        write_at(u + 60, ADDR_ALARM_MASK, 32'h0);
        wait_cycle(u + 70);

        // Software of revision 1.2 writes all ones to CONTROL: the mask
        // stays 0 and pin 2 is held as in revision 1.2
        u = cycle + 40;
        write_at(u - 30, ADDR_CONTROL, 32'hFFFF_FFFF);
        update_at[u - 20] = 4'b0100;
        read_at(u - 14, ADDR_ALARM_MASK);
        read_at(u - 8, ADDR_CONTROL);
        update_at[u] = 4'b0000;
        expect_after(u, 4'b0100, 4'b0100, "held pin after all ones to CONTROL");
        wait_cycle(u + 10);

        // Held alarm masked: the state holds and ALARM reads it, a clear
        // acts on the state alone; set again and unmasked, the pin shows it
        u = cycle + 110;
        start_state(u - 100, 1'b1, 4'b0100);
        write_at(u - 80, ADDR_ALARM_MASK, 32'h4);
        update_at[u - 70] = 4'b0000;
        read_at(u - 64, ADDR_ALARM);
        write_at(u - 58, ADDR_ALARM, 32'h4);
        update_at[u - 50] = 4'b0000;
        read_at(u - 44, ADDR_ALARM);
        update_at[u - 30] = 4'b0100;
        write_at(u - 20, ADDR_ALARM_MASK, 32'h0);
        update_at[u] = 4'b0000;
        expect_after(u - 70, 4'b0000, 4'b0100, "held alarm masked");
        expect_after(u - 50, 4'b0000, 4'b0000, "clear of a masked pin with alarm_latch 1");
        expect_after(u - 30, 4'b0000, 4'b0100, "masked pin set again");
        expect_after(u, 4'b0100, 4'b0100, "held alarm unmasked");
        wait_cycle(u + 10);

        // Between a mask write and the update that takes it, ALARM_MASK
        // reads the new mask while the pins still use the old one
        u = cycle + 50;
        start_state(u - 40, 1'b1, 4'b0100);
        write_at(u - 20, ADDR_ALARM_MASK, 32'h4);
        read_at(u - 14, ADDR_ALARM_MASK);
        read_at(u - 8, ADDR_ALARM);
        update_at[u] = 4'b0000;
        expect_after(u - 26, 4'b0100, 4'b0100, "pins before the update that takes the mask");
        expect_after(u, 4'b0000, 4'b0100, "update after a mask write");
        wait_cycle(u + 10);

        // A clear and the unmask decoded between the same two updates are
        // both taken at the second, so the alarm held while masked never
        // shows; with the clear decoded in U' itself, the pin shows the held
        // 1 until the update after it
        u = cycle + 40;
        write_at(u - 20, ADDR_ALARM, 32'h4);
        write_at(u - 14, ADDR_ALARM_MASK, 32'h0);
        update_at[u] = 4'b0000;
        expect_after(u, 4'b0000, 4'b0000, "clear and unmask between the same two updates");
        wait_cycle(u + 10);
        u = cycle + 70;
        write_at(u - 60, ADDR_ALARM_MASK, 32'h4);
        update_at[u - 50] = 4'b0100;
        write_at(u - 14, ADDR_ALARM_MASK, 32'h0);
        write_at(u, ADDR_ALARM, 32'h4);
        update_at[u] = 4'b0000;
        update_at[u + 20] = 4'b0000;
        expect_after(u - 50, 4'b0000, 4'b0100, "held alarm masked before its unmask");
        expect_after(u, 4'b0100, 4'b0100, "unmask with the clear decoded in the update cycle");
        expect_after(u + 20, 4'b0000, 4'b0000, "update after a clear decoded in the update cycle");
        wait_cycle(u + 30);

        // Clear of a masked pin with alarm_latch 0 is dropped, and ALARM
        // reads each result
        u = cycle + 60;
        start_state(u - 50, 1'b0, 4'b0100);
        write_at(u - 30, ADDR_ALARM_MASK, 32'h4);
        write_at(u - 24, ADDR_ALARM, 32'h4);
        update_at[u - 18] = 4'b0100;
        read_at(u - 12, ADDR_ALARM);
        write_at(u - 6, ADDR_ALARM, 32'hF);
        update_at[u] = 4'b0110;
        expect_after(u - 18, 4'b0000, 4'b0100, "clear of a masked pin with alarm_latch 0");
        expect_after(u, 4'b0010, 4'b0110, "update after a dropped clear of a masked pin");
        wait_cycle(u + 10);

        // Mask written with the evaluation off: read back, no update, and
        // the first update with the evaluation on again takes it
        u = cycle + 80;
        start_state(u - 70, 1'b0, 4'b0100);
        write_at(u - 50, ADDR_CONTROL, 32'h2);
        write_at(u - 40, ADDR_ALARM_MASK, 32'h4);
        read_at(u - 34, ADDR_ALARM_MASK);
        read_at(u - 28, ADDR_STATUS);
        update_at[u - 20] = 4'b0001;
        write_at(u - 10, ADDR_CONTROL, 32'h3);
        update_at[u] = 4'b0000;
        expect_after(u - 20, 4'b0100, 4'b0100, "update with the evaluation off under a new mask");
        expect_after(u, 4'b0000, 4'b0100, "first update with the evaluation on again");
        wait_cycle(u + 10);
    endtask

    // rst_n with a mask and a held alarm, then accesses to ALARM_MASK in the
    // first cycle after the release: a read returns 0, a write takes effect
    task automatic first_cycle_after_reset();
        int u;
        u = cycle + 50;
        start_state(u - 40, 1'b1, 4'b1100);
        write_at(u - 20, ADDR_ALARM_MASK, 32'h8);
        update_at[u - 10] = 4'b0000;
        expect_after(u - 10, 4'b0100, 4'b1100, "held alarm with pin 3 masked");
        wait_cycle(u);
        reset_pulse(3);
        read_at(cycle + decode_delay, ADDR_ALARM_MASK);
        wait_cycle(cycle + 20);

        reset_pulse(3);
        u = cycle + 40;
        write_at(cycle + decode_delay, ADDR_ALARM_MASK, 32'h2);
        read_at(cycle + decode_delay + 6, ADDR_ALARM_MASK);
        write_at(cycle + decode_delay + 12, ADDR_CONTROL, 32'h1);
        update_at[u] = 4'b0011;
        expect_after(u, 4'b0001, 4'b0011, "mask written in the first cycle after rst_n");
        wait_cycle(u + 10);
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
        int       accesses;

        for (int s = 0; s < count; s++) begin
            if ($urandom % 60 == 0)
                reset_pulse(1 + $urandom % 4);
            start  = cycle + decode_delay + 2;
            length = 30 + $urandom % 40;
            u      = start + 12 + $urandom % (length - 20);
            enable = ($urandom % 6 != 0);
            placed.delete();
            write_at(start, ADDR_CONTROL, {30'd0, 1'($urandom), enable});
            placed.push_back(start);
            update_at[u] = ($urandom % 3 == 0) ? 4'd0 : 4'($urandom);
            accesses = $urandom % 6;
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
                case ($urandom % 8)
                    0, 1, 2: write_at(when, ADDR_ALARM_MASK, 32'($urandom));
                    3:       write_at(when, ADDR_ALARM, 32'($urandom));
                    4:       read_at(when, ADDR_ALARM);
                    5:       read_at(when, ADDR_ALARM_MASK);
                    6:       read_at(when, ADDR_STATUS);
                    default: write_at(when, ADDR_CONTROL, {30'd0, 1'($urandom), enable});
                endcase
            end
            wait_cycle(start + length);
        end
    endtask

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    initial begin
        bad_reference    = $test$plusargs("bad_reference");
        rst_n            = 1'b0;
        request_toggle   = 1'b0;
        request_command  = 16'd0;
        request_wdata    = 32'd0;
        pins_update      = 1'b0;
        pins             = 4'd0;
        read_toggle_seen = 1'b0;

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        measure_decode_delay();
        reset_pulse(2);
        reference_on = 1;

        first_cycle_after_reset();
        sweep_clear(-8, 8);
        sweep_latch(-4, 4);
        sweep_mask_set(1'b0, -5, 4);
        sweep_mask_clear(1'b0, -5, 4);
        sweep_mask_set(1'b1, -5, 4);
        sweep_mask_clear(1'b1, -5, 4);
        directed_cases();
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
