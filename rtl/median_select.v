// ============================================================================
// median_select.v: clock term medians streamed from history A
// ============================================================================

module median_select #(
    parameter CHANNELS = 8
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         start,
    input  wire [39:0]  lane_valid,

    // History A slot reads
    output wire         read_request,
    output wire [3:0]   read_slot,
    input  wire         read_grant,
    input  wire [63:0]  history_a_rdata,

    output reg          done,
    output reg  [63:0]  medians,
    output reg  [3:0]   enough
);

    localparam [3:0] LAST_CHANNEL = CHANNELS - 1;
    localparam [3:0] LAST_STEP    = CHANNELS;

    integer b;
    integer k;

    // ------------------------------------------------------------------------
    // Target ranks of each band
    // ------------------------------------------------------------------------

    reg [3:0] lane_count [0:3];

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            lane_count[b] = 4'd0;
            for (k = 0; k < CHANNELS; k = k + 1) begin
                lane_count[b] = lane_count[b] + {3'd0, lane_valid[10*b + k]};
            end
        end
    end

    reg [3:0] low_rank  [0:3];
    reg [3:0] high_rank [0:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enough <= 4'd0;
            for (b = 0; b < 4; b = b + 1) begin
                low_rank[b]  <= 4'd0;
                high_rank[b] <= 4'd0;
            end
        end else if (start) begin
            for (b = 0; b < 4; b = b + 1) begin
                low_rank[b]  <= (lane_count[b] - 4'd1) >> 1;
                high_rank[b] <= lane_count[b] >> 1;
                enough[b]    <= (lane_count[b] >= 4'd3);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read sequence: the candidate slot, then every slot to rank it against
    // ------------------------------------------------------------------------

    reg       running;
    reg [3:0] candidate;
    reg [3:0] step;

    assign read_request = running;
    assign read_slot    = (step == 4'd0) ? candidate : step - 4'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running   <= 1'b0;
            candidate <= 4'd0;
            step      <= 4'd0;
        end else if (start) begin
            running   <= 1'b1;
            candidate <= 4'd0;
            step      <= 4'd0;
        end else if (read_grant) begin
            if (step == LAST_STEP) begin
                step      <= 4'd0;
                candidate <= candidate + 4'd1;
                if (candidate == LAST_CHANNEL) begin
                    running <= 1'b0;
                end
            end else begin
                step <= step + 4'd1;
            end
        end
    end

    // Read tokens follow the SRAM latency and the read data register
    reg       token1_valid;
    reg       token1_first;
    reg       token1_last;
    reg [3:0] token1_slot;
    reg [3:0] token1_candidate;
    reg       token2_valid;
    reg       token2_first;
    reg       token2_last;
    reg [3:0] token2_slot;
    reg [3:0] token2_candidate;
    reg       token3_valid;
    reg       token3_first;
    reg       token3_last;
    reg [3:0] token3_slot;
    reg [3:0] token3_candidate;
    reg [63:0] read_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            token1_valid     <= 1'b0;
            token1_first     <= 1'b0;
            token1_last      <= 1'b0;
            token1_slot      <= 4'd0;
            token1_candidate <= 4'd0;
            token2_valid     <= 1'b0;
            token2_first     <= 1'b0;
            token2_last      <= 1'b0;
            token2_slot      <= 4'd0;
            token2_candidate <= 4'd0;
            token3_valid     <= 1'b0;
            token3_first     <= 1'b0;
            token3_last      <= 1'b0;
            token3_slot      <= 4'd0;
            token3_candidate <= 4'd0;
        end else begin
            token1_valid     <= read_grant;
            token1_first     <= (step == 4'd0);
            token1_last      <= (step == LAST_STEP);
            token1_slot      <= read_slot;
            token1_candidate <= candidate;
            token2_valid     <= token1_valid;
            token2_first     <= token1_first;
            token2_last      <= token1_last;
            token2_slot      <= token1_slot;
            token2_candidate <= token1_candidate;
            token3_valid     <= token2_valid;
            token3_first     <= token2_first;
            token3_last      <= token2_last;
            token3_slot      <= token2_slot;
            token3_candidate <= token2_candidate;
        end
    end

    // A lane of the read word loads only with its slot's read data and only
    // when it is valid. The lane of a band with no result was never written,
    // so it holds instead.
    reg [3:0] arrive_lanes;

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            arrive_lanes[b] = 1'b0;
            for (k = 0; k < CHANNELS; k = k + 1) begin
                if (token2_slot == k[3:0]) begin
                    arrive_lanes[b] = lane_valid[10*b + k];
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= 64'd0;
        end else if (token2_valid) begin
            for (b = 0; b < 4; b = b + 1) begin
                if (arrive_lanes[b]) begin
                    read_word[16*b +: 16] <= history_a_rdata[16*b +: 16];
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Rank of the candidate in each band
    // ------------------------------------------------------------------------

    reg signed [15:0] candidate_value [0:3];
    reg               candidate_valid [0:3];
    reg        [3:0]  rank            [0:3];
    reg        [3:0]  below;
    reg               slot_valid;

    // Equal values are ranked by slot so that every rank is taken once
    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            slot_valid = 1'b0;
            for (k = 0; k < CHANNELS; k = k + 1) begin
                if (token3_slot == k[3:0]) begin
                    slot_valid = lane_valid[10*b + k];
                end
            end
            below[b] = slot_valid &&
                       (($signed(read_word[16*b +: 16]) < candidate_value[b]) ||
                        ($signed(read_word[16*b +: 16]) == candidate_value[b] &&
                         token3_slot < token3_candidate));
        end
    end

    reg candidate_lanes [0:3];

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            candidate_lanes[b] = 1'b0;
            for (k = 0; k < CHANNELS; k = k + 1) begin
                if (token3_candidate == k[3:0]) begin
                    candidate_lanes[b] = lane_valid[10*b + k];
                end
            end
        end
    end

    reg pick;
    reg pick_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick      <= 1'b0;
            pick_last <= 1'b0;
            for (b = 0; b < 4; b = b + 1) begin
                candidate_value[b] <= 16'sd0;
                candidate_valid[b] <= 1'b0;
                rank[b]            <= 4'd0;
            end
        end else begin
            pick      <= token3_valid && token3_last;
            pick_last <= token3_valid && token3_last && token3_candidate == LAST_CHANNEL;
            if (token3_valid) begin
                for (b = 0; b < 4; b = b + 1) begin
                    if (token3_first) begin
                        candidate_value[b] <= read_word[16*b +: 16];
                        candidate_valid[b] <= candidate_lanes[b];
                        rank[b]            <= 4'd0;
                    end else begin
                        rank[b] <= rank[b] + {3'd0, below[b]};
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Middle values, and their mean rounded down
    // ------------------------------------------------------------------------

    reg signed [15:0] low_value  [0:3];
    reg signed [15:0] high_value [0:3];
    reg               finish;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish <= 1'b0;
            for (b = 0; b < 4; b = b + 1) begin
                low_value[b]  <= 16'sd0;
                high_value[b] <= 16'sd0;
            end
        end else begin
            finish <= pick && pick_last;
            if (pick) begin
                for (b = 0; b < 4; b = b + 1) begin
                    if (candidate_valid[b] && rank[b] == low_rank[b]) begin
                        low_value[b] <= candidate_value[b];
                    end
                    if (candidate_valid[b] && rank[b] == high_rank[b]) begin
                        high_value[b] <= candidate_value[b];
                    end
                end
            end
        end
    end

    // Bit 0 of the sum is dropped by the halving
    /* verilator lint_off UNUSEDSIGNAL */
    wire [67:0] middle_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    genvar gb;
    generate
        for (gb = 0; gb < 4; gb = gb + 1) begin : g_sum
            assign middle_sum[17*gb +: 17] = {low_value[gb][15], low_value[gb]} +
                                             {high_value[gb][15], high_value[gb]};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done    <= 1'b0;
            medians <= 64'd0;
        end else begin
            done <= finish;
            if (finish) begin
                for (b = 0; b < 4; b = b + 1) begin
                    medians[16*b +: 16] <= middle_sum[17*b + 1 +: 16];
                end
            end
        end
    end

endmodule
