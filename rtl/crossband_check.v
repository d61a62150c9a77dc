// ============================================================================
// crossband_check.v: corrected second differences and cross-band tests
// ============================================================================

`include "cmc_defines.vh"

module crossband_check (
    input  wire         clk,
    input  wire         rst_n,

    // Evaluation hand-off
    input  wire         eval_start,
    input  wire [7:0]   eval_epoch,
    input  wire [39:0]  eval_valid,
    input  wire [63:0]  eval_terms,
    input  wire         eval_incomplete,
    input  wire         eval_unavailable,
    input  wire         eval_cmc_alarm,
    output reg          eval_done,

    input  wire [99:0]  slot_config,
    input  wire [15:0]  sd_threshold,
    input  wire [15:0]  xb_threshold,

    // History A slot reads
    output reg          check_read_request,
    output reg  [3:0]   check_read_slot,
    input  wire         check_read_grant,
    input  wire         history_a_read,
    input  wire [63:0]  history_a_rdata,

    // Records and pins
    input  wire         record_space,
    output reg          record_valid,
    output reg  [31:0]  record,
    output reg          pins_update,
    output reg  [3:0]   pins
);

    localparam CHANNELS = `CMC_CHANNELS;
    localparam [3:0] LAST_CHANNEL = CHANNELS - 1;

    localparam [2:0] STATE_IDLE        = 3'd0;
    localparam [2:0] STATE_TIMEOUT     = 3'd1;
    localparam [2:0] STATE_UNAVAILABLE = 3'd2;
    localparam [2:0] STATE_REQUEST     = 3'd3;
    localparam [2:0] STATE_WAIT        = 3'd4;
    localparam [2:0] STATE_RECORDS     = 3'd5;
    localparam [2:0] STATE_PINS        = 3'd6;

    // Band pairs in the order of the SLOT_CONFIG pair bits
    localparam [11:0] PAIR_FIRST  = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};
    localparam [11:0] PAIR_SECOND = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1};

    integer i;

    reg  [2:0] state;
    reg  [3:0] slot_lanes;
    reg  [5:0] slot_pairs;

    always @(*) begin
        slot_lanes = 4'd0;
        slot_pairs = 6'd0;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            if (check_read_slot == i[3:0]) begin
                slot_pairs    = slot_config[10*i + 4 +: 6];
                slot_lanes[0] = eval_valid[i];
                slot_lanes[1] = eval_valid[10 + i];
                slot_lanes[2] = eval_valid[20 + i];
                slot_lanes[3] = eval_valid[30 + i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot pipeline, cycle 1 is the SRAM read
    // ------------------------------------------------------------------------

    reg [6:1] token;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token <= 6'd0;
        end else begin
            token <= {token[5:1], check_read_grant};
        end
    end

    // Cycle 2: read data registered
    reg signed [15:0] lane [0:3];

    // A lane loads only its slot's read data and only when it is valid. The
    // lane of a band with no result was never written, so it holds instead.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                lane[i] <= 16'sd0;
            end
        end else if (token[2]) begin
            for (i = 0; i < 4; i = i + 1) begin
                if (slot_lanes[i]) begin
                    lane[i] <= history_a_rdata[16*i +: 16];
                end
            end
        end
    end

    // Cycle 3: clock term subtracted
    reg signed [16:0] corrected [0:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                corrected[i] <= 17'sd0;
            end
        end else if (token[3]) begin
            for (i = 0; i < 4; i = i + 1) begin
                corrected[i] <= lane[i] - $signed(eval_terms[16*i +: 16]);
            end
        end
    end

    // Cycle 4: cross-band differences
    reg signed [16:0] corrected_hold [0:3];
    reg signed [17:0] difference [0:5];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < 4; i = i + 1) begin
                corrected_hold[i] <= 17'sd0;
            end
            for (i = 0; i < 6; i = i + 1) begin
                difference[i] <= 18'sd0;
            end
        end else if (token[4]) begin
            for (i = 0; i < 4; i = i + 1) begin
                corrected_hold[i] <= corrected[i];
            end
            for (i = 0; i < 6; i = i + 1) begin
                difference[i] <= corrected[PAIR_FIRST[2*i +: 2]] - corrected[PAIR_SECOND[2*i +: 2]];
            end
        end
    end

    // Cycle 5: thresholds compared
    reg [9:0]  exceeds;
    reg [14:0] tested_value [0:9];
    reg [17:0] magnitude;
    reg [9:0]  exceeds_next;
    reg [14:0] value_next [0:9];

    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            magnitude       = corrected_hold[i][16] ? 18'd0 - {corrected_hold[i][16], corrected_hold[i]}
                                                    : {1'b0, corrected_hold[i]};
            exceeds_next[i] = magnitude > {2'b00, sd_threshold};
            value_next[i]   = (corrected_hold[i] > 17'sd16383)  ? 15'h3FFF :
                              (corrected_hold[i] < -17'sd16384) ? 15'h4000 :
                                                                  corrected_hold[i][14:0];
        end
        for (i = 0; i < 6; i = i + 1) begin
            magnitude           = difference[i][17] ? 18'd0 - difference[i] : difference[i];
            exceeds_next[4 + i] = magnitude > {2'b00, xb_threshold};
            value_next[4 + i]   = (difference[i] > 18'sd16383)  ? 15'h3FFF :
                                  (difference[i] < -18'sd16384) ? 15'h4000 :
                                                                  difference[i][14:0];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            exceeds <= 10'd0;
            for (i = 0; i < 10; i = i + 1) begin
                tested_value[i] <= 15'd0;
            end
        end else if (token[5]) begin
            exceeds <= exceeds_next;
            for (i = 0; i < 10; i = i + 1) begin
                tested_value[i] <= value_next[i];
            end
        end
    end

    // Cycle 6: alarm flags registered
    reg [9:0] flags;
    reg [5:0] pair_lanes;

    always @(*) begin
        for (i = 0; i < 6; i = i + 1) begin
            pair_lanes[i] = slot_pairs[i] &&
                            slot_lanes[PAIR_FIRST[2*i +: 2]] &&
                            slot_lanes[PAIR_SECOND[2*i +: 2]];
        end
    end

    wire       flag_load = token[6];
    reg        sd_any;
    reg        xb_any;
    reg        pushed_last;
    reg  [3:0]  next_flag;
    reg  [14:0] next_value;
    reg         flag_found;

    always @(*) begin
        next_flag  = 4'd0;
        next_value = 15'd0;
        flag_found = 1'b0;
        for (i = 9; i >= 0; i = i - 1) begin
            if (flags[i]) begin
                next_flag  = i[3:0];
                next_value = tested_value[i];
                flag_found = 1'b1;
            end
        end
    end

    // One record every second cycle at most keeps the log queue short
    wire push = (state == STATE_RECORDS) && flag_found && record_space && !pushed_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags <= 10'd0;
        end else if (flag_load) begin
            flags <= exceeds & {pair_lanes, slot_lanes};
        end else if (push) begin
            for (i = 0; i < 10; i = i + 1) begin
                if (next_flag == i[3:0]) begin
                    flags[i] <= 1'b0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    wire type3_push = ((state == STATE_TIMEOUT && eval_incomplete) ||
                       (state == STATE_UNAVAILABLE && eval_unavailable)) &&
                      record_space && !pushed_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= STATE_IDLE;
            check_read_request <= 1'b0;
            check_read_slot    <= 4'd0;
            eval_done          <= 1'b0;
            record_valid       <= 1'b0;
            record             <= 32'd0;
            pins_update        <= 1'b0;
            pins               <= 4'd0;
            sd_any             <= 1'b0;
            xb_any             <= 1'b0;
            pushed_last        <= 1'b0;
        end else begin
            eval_done    <= 1'b0;
            pins_update  <= 1'b0;
            record_valid <= push || type3_push;
            pushed_last  <= push || type3_push;

            if (push) begin
                if (next_flag < 4'd4) begin
                    record <= {eval_epoch, check_read_slot, 2'd0, 1'b0, next_flag[1:0], next_value};
                end else begin
                    record <= {eval_epoch, check_read_slot, 2'd1, next_flag[2:0] - 3'd4, next_value};
                end
            end else if (type3_push) begin
                record <= {eval_epoch, 4'd15, 2'd3, 3'd0, 15'd0};
            end

            case (state)
                STATE_IDLE: begin
                    if (eval_start) begin
                        sd_any <= 1'b0;
                        xb_any <= 1'b0;
                        state  <= STATE_TIMEOUT;
                    end
                end

                STATE_TIMEOUT: begin
                    if (!eval_incomplete || type3_push) begin
                        state <= STATE_UNAVAILABLE;
                    end
                end

                STATE_UNAVAILABLE: begin
                    if (eval_unavailable) begin
                        if (type3_push) begin
                            state <= STATE_PINS;
                        end
                    end else begin
                        check_read_slot    <= 4'd0;
                        check_read_request <= 1'b1;
                        state              <= STATE_REQUEST;
                    end
                end

                STATE_REQUEST: begin
                    if (check_read_grant) begin
                        check_read_request <= 1'b0;
                        state              <= STATE_WAIT;
                    end
                end

                STATE_WAIT: begin
                    if (flag_load) begin
                        state <= STATE_RECORDS;
                    end
                end

                STATE_RECORDS: begin
                    if (flags == 10'd0) begin
                        if (check_read_slot == LAST_CHANNEL) begin
                            state <= STATE_PINS;
                        end else begin
                            check_read_slot    <= check_read_slot + 4'd1;
                            check_read_request <= 1'b1;
                            state              <= STATE_REQUEST;
                        end
                    end
                    if (push && next_flag < 4'd4) begin
                        sd_any <= 1'b1;
                    end
                    if (push && next_flag >= 4'd4) begin
                        xb_any <= 1'b1;
                    end
                end

                default: begin
                    pins_update <= 1'b1;
                    pins        <= {eval_incomplete || eval_unavailable, eval_cmc_alarm, xb_any, sd_any};
                    eval_done   <= 1'b1;
                    state       <= STATE_IDLE;
                end
            endcase
        end
    end

`ifndef SYNTHESIS
    // The history A read of a slot reaches its registered flags in cycle 6
    reg [5:1] check_read_age;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_read_age <= 5'd0;
        end else begin
            check_read_age <= {check_read_age[4:1], token[1] && history_a_read};
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) token[1] |-> history_a_read)
        else $error("crossband_check: slot read not issued to history A");

    assert property (@(posedge clk) disable iff (!rst_n) check_read_age[5] |-> flag_load)
        else $error("crossband_check: history A read did not reach its flag in six cycles");
`endif

endmodule
