// ============================================================================
// clock_removal.v: band result collection and receiver clock terms
// ============================================================================

`include "cmc_defines.vh"

module clock_removal (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         epoch_strobe,
    input  wire [7:0]   epoch_number,
    input  wire [3:0]   band_held,

    input  wire [4:0]   cmc_depth,
    input  wire [4:0]   eval_depth,
    input  wire [15:0]  cmc_threshold,
    input  wire [63:0]  band_scale,
    input  wire [99:0]  slot_config,

    // Band results, four bands side by side
    input  wire [3:0]   res_valid,
    input  wire [15:0]  res_channel,
    input  wire [31:0]  res_epoch,
    input  wire [95:0]  res_sd,
    input  wire [63:0]  res_cmc,
    input  wire [19:0]  res_depth,
    input  wire [7:0]   res_flags,

    // History A
    output reg          history_a_en,
    output reg          history_a_write,
    output reg  [7:0]   history_a_addr,
    output reg  [63:0]  history_a_wdata,
    output wire [63:0]  history_a_wmask,
    input  wire [63:0]  history_a_rdata,

    // History B
    output reg          history_b_en,
    output reg          history_b_write,
    output reg  [7:0]   history_b_addr,
    output reg  [63:0]  history_b_wdata,
    output wire [63:0]  history_b_wmask,
    input  wire [63:0]  history_b_rdata,

    // Slot reads for the cross-band check
    input  wire         check_read_request,
    input  wire [3:0]   check_read_slot,
    output wire         check_read_grant,

    // Evaluation hand-off
    output reg          eval_start,
    output reg  [7:0]   eval_epoch,
    output reg  [39:0]  eval_valid,
    output reg  [63:0]  eval_terms,
    output reg          eval_incomplete,
    output reg          eval_unavailable,
    output reg          eval_cmc_alarm,
    input  wire         eval_done,

    // Code-minus-carrier records
    output reg          cmc_record_valid,
    output reg  [31:0]  cmc_record
);

    localparam CHANNELS = `CMC_CHANNELS;
    localparam [12:0] TIMEOUT_CYCLES = 13'd4096;
    localparam RESULT_WIDTH = 59;

    integer i;
    integer j;

    // Slot of an epoch in the 25-epoch ring, epochs 0 to 249
    function [4:0] ring_slot;
        input [7:0] epoch;
        integer     k;
        begin
            ring_slot = epoch[4:0];
            for (k = 1; k < 10; k = k + 1) begin
                if ({24'd0, epoch} >= 25 * k) begin
                    ring_slot = epoch[4:0] - 5'd25 * k[4:0];
                end
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Result queues, one per band
    // ------------------------------------------------------------------------

    wire [3:0]              queue_empty;
    wire [4*RESULT_WIDTH-1:0] queue_head;
    reg  [3:0]              queue_pop;

    genvar gb;
    generate
        for (gb = 0; gb < 4; gb = gb + 1) begin : g_queue
            result_fifo #(
                .WIDTH (RESULT_WIDTH)
            ) u_queue (
                .clk       (clk),
                .rst_n     (rst_n),
                .push      (res_valid[gb]),
                .push_data ({res_channel[4*gb +: 4],
                             res_epoch[8*gb +: 8],
                             res_sd[24*gb +: 24],
                             res_cmc[16*gb +: 16],
                             res_depth[5*gb +: 5],
                             res_flags[2*gb +: 2]}),
                .pop       (queue_pop[gb]),
                .empty     (queue_empty[gb]),
                .head      (queue_head[RESULT_WIDTH*gb +: RESULT_WIDTH])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Round-robin issue, one result every second cycle
    // ------------------------------------------------------------------------

    reg  [1:0] next_band;
    reg        issued_last;
    reg        issue_found;
    reg  [1:0] issue_band;
    reg  [1:0] candidate;

    always @(*) begin
        issue_found = 1'b0;
        issue_band  = 2'd0;
        for (i = 3; i >= 0; i = i - 1) begin
            candidate = next_band + i[1:0];
            if (!queue_empty[candidate]) begin
                issue_found = 1'b1;
                issue_band  = candidate;
            end
        end
    end

    // History B takes a read and a write for every result
    wire issue = issue_found && !issued_last;

    always @(*) begin
        queue_pop = issue ? (4'b0001 << issue_band) : 4'b0000;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_band   <= 2'd0;
            issued_last <= 1'b0;
        end else begin
            issued_last <= issue;
            if (issue) begin
                next_band <= issue_band + 2'd1;
            end
        end
    end

    wire [RESULT_WIDTH-1:0] issue_entry = queue_head[RESULT_WIDTH*issue_band +: RESULT_WIDTH];

    // ------------------------------------------------------------------------
    // Stage 1: issued result
    // ------------------------------------------------------------------------

    reg               s1_valid;
    reg  [1:0]        s1_band;
    reg  [3:0]        s1_channel;
    reg  [7:0]        s1_epoch;
    reg  signed [23:0] s1_sd;
    reg  [15:0]       s1_cmc;
    reg  [4:0]        s1_depth;
    reg               s1_sd_valid;
    reg               s1_enabled;
    reg  [15:0]       s1_scale;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid    <= 1'b0;
            s1_band     <= 2'd0;
            s1_channel  <= 4'd0;
            s1_epoch    <= 8'd0;
            s1_sd       <= 24'sd0;
            s1_cmc      <= 16'd0;
            s1_depth    <= 5'd0;
            s1_sd_valid <= 1'b0;
            s1_enabled  <= 1'b0;
            s1_scale    <= 16'd0;
        end else begin
            s1_valid    <= issue;
            s1_band     <= issue_band;
            s1_channel  <= issue_entry[58:55];
            s1_epoch    <= issue_entry[54:47];
            s1_sd       <= issue_entry[46:23];
            s1_cmc      <= issue_entry[22:7];
            s1_depth    <= issue_entry[6:2];
            s1_sd_valid <= issue_entry[1];
            s1_enabled  <= issue_entry[0];
            s1_scale    <= band_scale[16*issue_band +: 16];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 2: ring slot, partial products, slot membership
    // ------------------------------------------------------------------------

    reg         s1_in_slot;

    always @(*) begin
        s1_in_slot = 1'b0;
        for (i = 0; i < CHANNELS; i = i + 1) begin
            if (s1_channel == i[3:0]) begin
                s1_in_slot = slot_config[10*i + {30'd0, s1_band}];
            end
        end
    end

    // Scale multiply split into two 24 x 8 products
    wire signed [33:0] s1_product_low  = s1_sd * $signed({2'b00, s1_scale[7:0]});
    wire signed [33:0] s1_product_high = s1_sd * $signed({2'b00, s1_scale[15:8]});

    reg               s2_valid;
    reg  [1:0]        s2_band;
    reg  [3:0]        s2_channel;
    reg  [7:0]        s2_epoch;
    reg  [4:0]        s2_slot;
    reg  [15:0]       s2_cmc;
    reg               s2_depth_ok;
    reg               s2_sd_valid;
    reg               s2_counts;
    reg  signed [33:0] s2_product_low;
    reg  signed [33:0] s2_product_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid        <= 1'b0;
            s2_band         <= 2'd0;
            s2_channel      <= 4'd0;
            s2_epoch        <= 8'd0;
            s2_slot         <= 5'd0;
            s2_cmc          <= 16'd0;
            s2_depth_ok     <= 1'b0;
            s2_sd_valid     <= 1'b0;
            s2_counts       <= 1'b0;
            s2_product_low  <= 34'sd0;
            s2_product_high <= 34'sd0;
        end else begin
            s2_valid        <= s1_valid;
            s2_band         <= s1_band;
            s2_channel      <= s1_channel;
            s2_epoch        <= s1_epoch;
            s2_slot         <= ring_slot(s1_epoch);
            s2_cmc          <= s1_cmc;
            s2_depth_ok     <= (s1_depth > cmc_depth) && (eval_depth > cmc_depth);
            s2_sd_valid     <= s1_sd_valid;
            s2_counts       <= s1_enabled && s1_in_slot && (s1_channel < CHANNELS);
            s2_product_low  <= s1_product_low;
            s2_product_high <= s1_product_high;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 3: addresses, product sum, history B read
    // ------------------------------------------------------------------------

    wire [4:0] s2_old_slot = (s2_slot >= cmc_depth) ? s2_slot - cmc_depth
                                                     : s2_slot + 5'd25 - cmc_depth;
    wire [7:0] s2_addr_old = {s2_old_slot, 3'b000} + {2'b00, s2_old_slot, 1'b0} + {4'd0, s2_channel};
    wire [7:0] s2_addr_cur = {s2_slot, 3'b000} + {2'b00, s2_slot, 1'b0} + {4'd0, s2_channel};

    reg               s3_valid;
    reg  [1:0]        s3_band;
    reg  [3:0]        s3_channel;
    reg  [7:0]        s3_epoch;
    reg  [7:0]        s3_addr_cur;
    reg  [15:0]       s3_cmc;
    reg               s3_depth_ok;
    reg               s3_sd_valid;
    reg               s3_counts;
    reg  signed [27:0] s3_shifted;

    // Bits below 2^-14 only carry into the scaled value
    /* verilator lint_off UNUSEDSIGNAL */
    wire        [41:0] s2_product = ({{8{s2_product_high[33]}}, s2_product_high} << 8) +
                                    {{8{s2_product_low[33]}}, s2_product_low};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid    <= 1'b0;
            s3_band     <= 2'd0;
            s3_channel  <= 4'd0;
            s3_epoch    <= 8'd0;
            s3_addr_cur <= 8'd0;
            s3_cmc      <= 16'd0;
            s3_depth_ok <= 1'b0;
            s3_sd_valid <= 1'b0;
            s3_counts   <= 1'b0;
            s3_shifted  <= 28'sd0;
        end else begin
            s3_valid    <= s2_valid;
            s3_band     <= s2_band;
            s3_channel  <= s2_channel;
            s3_epoch    <= s2_epoch;
            s3_addr_cur <= s2_addr_cur;
            s3_cmc      <= s2_cmc;
            s3_depth_ok <= s2_depth_ok;
            s3_sd_valid <= s2_sd_valid;
            s3_counts   <= s2_counts;
            s3_shifted  <= s2_product[41:14];
        end
    end

    // ------------------------------------------------------------------------
    // Stage 4: scaled second difference, history writes
    // ------------------------------------------------------------------------

    wire               s3_fits    = (s3_shifted[27:15] == {13{s3_shifted[15]}});
    wire        [15:0] s3_scaled  = s3_fits ? s3_shifted[15:0]
                                            : (s3_shifted[27] ? 16'h8000 : 16'h7FFF);

    reg               s4_valid;
    reg  [1:0]        s4_band;
    reg  [3:0]        s4_channel;
    reg  [7:0]        s4_epoch;
    reg  [15:0]       s4_cmc;
    reg               s4_depth_ok;
    reg               s4_sd_valid;
    reg               s4_counts;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid    <= 1'b0;
            s4_band     <= 2'd0;
            s4_channel  <= 4'd0;
            s4_epoch    <= 8'd0;
            s4_cmc      <= 16'd0;
            s4_depth_ok <= 1'b0;
            s4_sd_valid <= 1'b0;
            s4_counts   <= 1'b0;
        end else begin
            s4_valid    <= s3_valid;
            s4_band     <= s3_band;
            s4_channel  <= s3_channel;
            s4_epoch    <= s3_epoch;
            s4_cmc      <= s3_cmc;
            s4_depth_ok <= s3_depth_ok;
            s4_sd_valid <= s3_sd_valid;
            s4_counts   <= s3_counts;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 5: old code-minus-carrier word
    // ------------------------------------------------------------------------

    reg               s5_valid;
    reg  [1:0]        s5_band;
    reg  [3:0]        s5_channel;
    reg  [7:0]        s5_epoch;
    reg  [15:0]       s5_cmc;
    reg  [63:0]       s5_old_word;
    reg               s5_depth_ok;
    reg               s5_sd_valid;
    reg               s5_counts;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid    <= 1'b0;
            s5_band     <= 2'd0;
            s5_channel  <= 4'd0;
            s5_epoch    <= 8'd0;
            s5_cmc      <= 16'd0;
            s5_old_word <= 64'd0;
            s5_depth_ok <= 1'b0;
            s5_sd_valid <= 1'b0;
            s5_counts   <= 1'b0;
        end else begin
            s5_valid    <= s4_valid;
            s5_band     <= s4_band;
            s5_channel  <= s4_channel;
            s5_epoch    <= s4_epoch;
            s5_cmc      <= s4_cmc;
            s5_old_word <= history_b_rdata;
            s5_depth_ok <= s4_depth_ok;
            s5_sd_valid <= s4_sd_valid;
            s5_counts   <= s4_counts;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 6: code-minus-carrier change
    // ------------------------------------------------------------------------

    reg               s6_valid;
    reg  [1:0]        s6_band;
    reg  [3:0]        s6_channel;
    reg  [7:0]        s6_epoch;
    reg  signed [15:0] s6_change;
    reg               s6_depth_ok;
    reg               s6_sd_valid;
    reg               s6_counts;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s6_valid    <= 1'b0;
            s6_band     <= 2'd0;
            s6_channel  <= 4'd0;
            s6_epoch    <= 8'd0;
            s6_change   <= 16'sd0;
            s6_depth_ok <= 1'b0;
            s6_sd_valid <= 1'b0;
            s6_counts   <= 1'b0;
        end else begin
            s6_valid    <= s5_valid;
            s6_band     <= s5_band;
            s6_channel  <= s5_channel;
            s6_epoch    <= s5_epoch;
            s6_change   <= s5_cmc - s5_old_word[16*s5_band +: 16];
            s6_depth_ok <= s5_depth_ok;
            s6_sd_valid <= s5_sd_valid;
            s6_counts   <= s5_counts;
        end
    end

    // ------------------------------------------------------------------------
    // Stage 7: threshold and record
    // ------------------------------------------------------------------------

    reg                epoch_open;
    reg  [7:0]         open_epoch;

    wire        [15:0] s6_magnitude = s6_change[15] ? 16'd0 - s6_change : s6_change;
    wire               s6_current   = epoch_open && (s6_epoch == open_epoch);
    wire               s6_tested    = s6_valid && s6_current && s6_counts && s6_depth_ok;
    wire               s6_alarm     = s6_tested && (s6_magnitude > cmc_threshold);
    wire        [14:0] s6_value     = (s6_change > 16'sd16383)  ? 15'h3FFF :
                                      (s6_change < -16'sd16384) ? 15'h4000 :
                                                                  s6_change[14:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmc_record_valid <= 1'b0;
            cmc_record       <= 32'd0;
        end else begin
            cmc_record_valid <= s6_alarm;
            cmc_record       <= {s6_epoch, s6_channel, 2'd2, 1'b0, s6_band, s6_value};
        end
    end

    // ------------------------------------------------------------------------
    // History B port: read at stage 3, write at stage 4
    // ------------------------------------------------------------------------

    reg [3:0] history_b_lane;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_b_en    <= 1'b0;
            history_b_write <= 1'b0;
            history_b_addr  <= 8'd0;
            history_b_wdata <= 64'd0;
            history_b_lane  <= 4'd0;
        end else begin
            history_b_en    <= s2_valid || s3_valid;
            history_b_write <= s3_valid;
            history_b_addr  <= s3_valid ? s3_addr_cur : s2_addr_old;
            history_b_wdata <= {4{s3_cmc}};
            history_b_lane  <= 4'b0001 << s3_band;
        end
    end

    assign history_b_wmask = {{16{history_b_lane[3]}}, {16{history_b_lane[2]}},
                              {16{history_b_lane[1]}}, {16{history_b_lane[0]}}};

    // ------------------------------------------------------------------------
    // Epoch bookkeeping
    // ------------------------------------------------------------------------

    reg  [3:0]  held_at_strobe;
    reg  [15:0] delivered;
    reg  [39:0] lane_valid;
    reg         cmc_seen;
    reg  [12:0] timeout_count;
    reg         eval_busy;

    // Counts as they stand after this cycle's result
    reg  [15:0] delivered_next;
    reg  [39:0] lane_valid_next;
    reg         all_delivered_next;

    // Constant indices only, because one synthesis path turns a variable
    // part-select write into a shift that another simulator reads wrongly
    always @(*) begin
        delivered_next  = delivered;
        lane_valid_next = lane_valid;
        for (i = 0; i < 4; i = i + 1) begin
            if (s6_valid && s6_current && s6_band == i[1:0]) begin
                delivered_next[4*i +: 4] = delivered[4*i +: 4] + 4'd1;
                for (j = 0; j < CHANNELS; j = j + 1) begin
                    if (s6_counts && s6_sd_valid && s6_channel == j[3:0]) begin
                        lane_valid_next[10*i + j] = 1'b1;
                    end
                end
            end
        end
        all_delivered_next = 1'b1;
        for (i = 0; i < 4; i = i + 1) begin
            if (!held_at_strobe[i] && delivered_next[4*i +: 4] < CHANNELS) begin
                all_delivered_next = 1'b0;
            end
        end
    end

    wire cmc_seen_next = cmc_seen || s6_alarm;
    wire timed_out     = (timeout_count == TIMEOUT_CYCLES - 13'd1);
    wire close_epoch   = epoch_open && ((epoch_strobe) ||
                                        (!eval_busy && (all_delivered_next || timed_out)));

    reg  [7:0] eval_base;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_open      <= 1'b0;
            open_epoch      <= 8'd0;
            held_at_strobe  <= 4'd0;
            delivered       <= 16'd0;
            lane_valid      <= 40'd0;
            cmc_seen        <= 1'b0;
            timeout_count   <= 13'd0;
            eval_epoch      <= 8'd0;
            eval_valid      <= 40'd0;
            eval_incomplete <= 1'b0;
            eval_cmc_alarm  <= 1'b0;
            eval_base       <= 8'd0;
        end else begin
            delivered  <= delivered_next;
            lane_valid <= lane_valid_next;
            cmc_seen   <= cmc_seen_next;
            if (epoch_open && !timed_out) begin
                timeout_count <= timeout_count + 13'd1;
            end

            if (close_epoch) begin
                epoch_open      <= 1'b0;
                eval_epoch      <= open_epoch;
                eval_valid      <= lane_valid_next;
                eval_incomplete <= !all_delivered_next;
                eval_cmc_alarm  <= cmc_seen_next;
                eval_base       <= {ring_slot(open_epoch), 3'b000} + {2'b00, ring_slot(open_epoch), 1'b0};
            end

            if (epoch_strobe) begin
                epoch_open     <= 1'b1;
                open_epoch     <= epoch_number;
                held_at_strobe <= band_held;
                delivered      <= 16'd0;
                lane_valid     <= 40'd0;
                cmc_seen       <= 1'b0;
                timeout_count  <= 13'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Medians of the valid lanes, read back from history A
    // ------------------------------------------------------------------------

    reg         median_start;
    wire        median_read_request;
    wire [3:0]  median_read_slot;
    wire        median_read_grant;
    wire        median_done;
    wire [63:0] band_median;
    wire [3:0]  band_enough;

    median_select #(
        .CHANNELS (CHANNELS)
    ) u_median (
        .clk             (clk),
        .rst_n           (rst_n),
        .start           (median_start),
        .lane_valid      (eval_valid),
        .read_request    (median_read_request),
        .read_slot       (median_read_slot),
        .read_grant      (median_read_grant),
        .history_a_rdata (history_a_rdata),
        .done            (median_done),
        .medians         (band_median),
        .enough          (band_enough)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            median_start <= 1'b0;
        end else begin
            median_start <= close_epoch;
        end
    end

    // ------------------------------------------------------------------------
    // History A port: collect writes first, then median reads, then checks
    // ------------------------------------------------------------------------

    reg [3:0] history_a_lane;

    assign history_a_wmask = {{16{history_a_lane[3]}}, {16{history_a_lane[2]}},
                              {16{history_a_lane[1]}}, {16{history_a_lane[0]}}};

    assign median_read_grant = median_read_request && !s3_valid;
    assign check_read_grant  = check_read_request && !s3_valid && !median_read_request;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_a_en    <= 1'b0;
            history_a_write <= 1'b0;
            history_a_addr  <= 8'd0;
            history_a_wdata <= 64'd0;
            history_a_lane  <= 4'd0;
        end else begin
            history_a_en    <= s3_valid || median_read_grant || check_read_grant;
            history_a_write <= s3_valid;
            history_a_wdata <= {4{s3_scaled}};
            history_a_lane  <= 4'b0001 << s3_band;
            if (s3_valid) begin
                history_a_addr <= s3_addr_cur;
            end else if (median_read_request) begin
                history_a_addr <= eval_base + {4'd0, median_read_slot};
            end else begin
                history_a_addr <= eval_base + {4'd0, check_read_slot};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Clock terms, borrowed from the lowest band with three lanes
    // ------------------------------------------------------------------------

    reg  [15:0] borrowed_term;
    reg         any_enough;

    always @(*) begin
        borrowed_term = 16'd0;
        any_enough    = 1'b0;
        for (i = 3; i >= 0; i = i - 1) begin
            if (band_enough[i]) begin
                borrowed_term = band_median[16*i +: 16];
                any_enough    = 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eval_start       <= 1'b0;
            eval_terms       <= 64'd0;
            eval_unavailable <= 1'b0;
            eval_busy        <= 1'b0;
        end else begin
            eval_start <= median_done;
            if (median_done) begin
                eval_unavailable <= !any_enough;
                for (i = 0; i < 4; i = i + 1) begin
                    eval_terms[16*i +: 16] <= band_enough[i] ? band_median[16*i +: 16] : borrowed_term;
                end
            end
            if (close_epoch) begin
                eval_busy <= 1'b1;
            end else if (eval_done) begin
                eval_busy <= 1'b0;
            end
        end
    end

`ifndef SYNTHESIS
    // The next strobe comes at least 2048 cycles after the last close
    assert property (@(posedge clk) disable iff (!rst_n) !(close_epoch && eval_busy))
        else $error("clock_removal: epoch closed while the last one is evaluated");

    // A history B read reaches its registered flag in its fourth cycle
    reg [3:1] history_b_read_age;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_b_read_age <= 3'd0;
        end else begin
            history_b_read_age <= {history_b_read_age[2:1], history_b_en && !history_b_write};
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) history_b_read_age[3] |-> s6_valid)
        else $error("clock_removal: history B read did not reach its flag in four cycles");
`endif

endmodule
