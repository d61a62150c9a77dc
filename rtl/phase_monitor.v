// ============================================================================
// phase_monitor.v: relative phases, history and band results
// ============================================================================

module phase_monitor #(
    parameter CHANNELS = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 stream_header,
    input  wire                 stream_valid,
    input  wire [3:0]           stream_channel,
    input  wire [2:0]           stream_word,
    input  wire [31:0]          stream_data,
    input  wire [7:0]           stream_epoch,
    input  wire [CHANNELS-1:0]  stream_enabled,

    input  wire [31:0]          if_word,
    input  wire [31:0]          chip_word,
    input  wire [15:0]          code_ratio,
    input  wire [19:0]          lock_threshold,
    input  wire [CHANNELS-1:0]  loop_close,

    output reg                  history_enable,
    output reg                  history_write,
    output reg  [7:0]           history_address,
    output reg  [63:0]          history_wdata,
    input  wire [31:0]          history_rdata,

    output reg  [31:0]          latch_count,

    output reg                  res_valid,
    output reg  [3:0]           res_channel,
    output reg  [7:0]           res_epoch,
    output reg  [23:0]          res_sd,
    output reg  [31:0]          res_cmc,
    output reg  [4:0]           res_depth,
    output reg  [4:0]           res_flags
);

    // ------------------------------------------------------------------------
    // Nominal phases, once per epoch
    // ------------------------------------------------------------------------

    localparam INDEX_BITS = $clog2(CHANNELS);

    reg [51:0] nominal_carrier;
    reg [51:0] nominal_code;
    reg [51:0] carrier_addend;
    reg [51:0] code_addend;
    reg [31:0] count_step;
    reg [5:0]  multiply_count;
    reg [7:0]  epoch;

    // The product is formed one bit of the count step per cycle, which
    // finishes well inside the gap between the header and channel 0
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latch_count     <= 32'd0;
            nominal_carrier <= 52'd0;
            nominal_code    <= 52'd0;
            carrier_addend  <= 52'd0;
            code_addend     <= 52'd0;
            count_step      <= 32'd0;
            multiply_count  <= 6'd0;
            epoch           <= 8'd0;
        end else if (stream_header) begin
            latch_count    <= stream_data;
            count_step     <= stream_data - latch_count;
            carrier_addend <= {20'd0, if_word};
            code_addend    <= {20'd0, chip_word};
            multiply_count <= 6'd32;
            epoch          <= stream_epoch;
        end else if (multiply_count != 6'd0) begin
            if (count_step[0]) begin
                nominal_carrier <= nominal_carrier + carrier_addend;
                nominal_code    <= nominal_code + code_addend;
            end
            carrier_addend <= {carrier_addend[50:0], 1'b0};
            code_addend    <= {code_addend[50:0], 1'b0};
            count_step     <= {1'b0, count_step[31:1]};
            multiply_count <= multiply_count - 6'd1;
        end
    end

    // ------------------------------------------------------------------------
    // History slots
    // ------------------------------------------------------------------------

    reg [7:0] epoch_slot;
    reg [7:0] base_current;
    reg [7:0] base_previous;
    reg [7:0] base_before;

    // Epoch modulo 25 by repeated subtraction, settled ten cycles after the header
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_slot <= 8'd0;
        end else if (stream_header) begin
            epoch_slot <= stream_epoch;
        end else if (epoch_slot >= 8'd25) begin
            epoch_slot <= epoch_slot - 8'd25;
        end
    end

    wire [4:0] slot_current  = epoch_slot[4:0];
    wire [4:0] slot_previous = (slot_current == 5'd0) ? 5'd24 : slot_current - 5'd1;
    wire [4:0] slot_before   = (slot_current <= 5'd1) ? slot_current + 5'd23 : slot_current - 5'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_current  <= 8'd0;
            base_previous <= 8'd0;
            base_before   <= 8'd0;
        end else begin
            base_current  <= {slot_current, 3'b000} + {2'b00, slot_current, 1'b0};
            base_previous <= {slot_previous, 3'b000} + {2'b00, slot_previous, 1'b0};
            base_before   <= {slot_before, 3'b000} + {2'b00, slot_before, 1'b0};
        end
    end

    // ------------------------------------------------------------------------
    // Channel context
    // ------------------------------------------------------------------------

    reg [4:0] depth [0:CHANNELS-1];

    wire       word_start   = stream_valid & (stream_word == 3'd0);
    wire [INDEX_BITS-1:0] stream_index = stream_channel[INDEX_BITS-1:0];

    wire [4:0] depth_stored = depth[stream_index];
    wire       enabled_now  = stream_enabled[stream_index];
    wire [4:0] depth_next   = !enabled_now            ? 5'd0 :
                              (depth_stored >= 5'd25) ? 5'd25 :
                              depth_stored + 5'd1;

    reg [3:0] slot_channel;
    reg       slot_enabled;
    reg [4:0] slot_depth;
    reg       slot_sd_valid;
    reg       slot_loop_closed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_channel     <= 4'd0;
            slot_enabled     <= 1'b0;
            slot_depth       <= 5'd0;
            slot_sd_valid    <= 1'b0;
            slot_loop_closed <= 1'b0;
        end else if (word_start) begin
            slot_channel     <= stream_channel;
            slot_enabled     <= enabled_now;
            slot_depth       <= depth_next;
            slot_sd_valid    <= depth_next >= 5'd3;
            slot_loop_closed <= loop_close[stream_index];
        end
    end

    // ------------------------------------------------------------------------
    // Lock flags from the prompt correlators
    // ------------------------------------------------------------------------

    reg signed [19:0] prompt_i;
    reg signed [19:0] prompt_q;
    reg        [19:0] mag_prompt_i;
    reg        [19:0] mag_prompt_q;
    reg        [20:0] prompt_envelope;
    reg               carrier_lock;
    reg               code_lock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prompt_i        <= 20'sd0;
            prompt_q        <= 20'sd0;
            mag_prompt_i    <= 20'd0;
            mag_prompt_q    <= 20'd0;
            prompt_envelope <= 21'd0;
            carrier_lock    <= 1'b0;
            code_lock       <= 1'b0;
        end else if (stream_valid) begin
            case (stream_word)
                3'd2: prompt_i <= stream_data[19:0];
                3'd3: prompt_q <= stream_data[19:0];
                3'd4: begin
                    mag_prompt_i <= prompt_i[19] ? -prompt_i : prompt_i;
                    mag_prompt_q <= prompt_q[19] ? -prompt_q : prompt_q;
                end
                3'd5: begin
                    carrier_lock    <= {1'b0, mag_prompt_i} > {mag_prompt_q, 1'b0};
                    prompt_envelope <= {1'b0, mag_prompt_i} + {1'b0, mag_prompt_q};
                end
                3'd6:    code_lock <= prompt_envelope >= {1'b0, lock_threshold};
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Relative phases and second difference
    // ------------------------------------------------------------------------

    reg [31:0] history_previous;
    reg [31:0] history_before;
    reg [31:0] carrier_relative;
    reg [31:0] code_relative;
    reg [31:0] second_difference_raw;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_previous      <= 32'd0;
            history_before        <= 32'd0;
            carrier_relative      <= 32'd0;
            code_relative         <= 32'd0;
            second_difference_raw <= 32'd0;
        end else if (stream_valid) begin
            case (stream_word)
                3'd2: begin
                    if (slot_sd_valid) begin
                        history_previous <= history_rdata;
                    end
                end
                3'd3: begin
                    if (slot_sd_valid) begin
                        history_before <= history_rdata;
                    end
                end
                3'd6: carrier_relative <= stream_data - nominal_carrier[51:20];
                3'd7: begin
                    code_relative         <= stream_data - nominal_code[51:20];
                    second_difference_raw <= carrier_relative - (history_previous + history_previous) + history_before;
                end
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Result pipeline after the last word
    // ------------------------------------------------------------------------

    reg [4:1] tail;

    wire word_last = stream_valid & (stream_word == 3'd7);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail <= 4'd0;
        end else begin
            tail <= {tail[3:1], word_last};
        end
    end

    reg [3:0] result_channel;
    reg       result_enabled;
    reg [4:0] result_depth;
    reg       result_sd_valid;
    reg       result_loop_closed;
    reg       result_carrier_lock;
    reg       result_code_lock;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_channel      <= 4'd0;
            result_enabled      <= 1'b0;
            result_depth        <= 5'd0;
            result_sd_valid     <= 1'b0;
            result_loop_closed  <= 1'b0;
            result_carrier_lock <= 1'b0;
            result_code_lock    <= 1'b0;
        end else if (word_last) begin
            result_channel      <= slot_channel;
            result_enabled      <= slot_enabled;
            result_depth        <= slot_depth;
            result_sd_valid     <= slot_sd_valid;
            result_loop_closed  <= slot_loop_closed;
            result_carrier_lock <= carrier_lock;
            result_code_lock    <= code_lock;
        end
    end

    // Code-minus-carrier, ratio times code phase in two stages
    reg [23:0] ratio_partial [0:3];
    reg [31:0] ratio_product;
    reg [31:0] code_minus_carrier;
    reg [23:0] second_difference;

    wire signed [31:0] difference_signed = second_difference_raw;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ratio_partial[0]   <= 24'd0;
            ratio_partial[1]   <= 24'd0;
            ratio_partial[2]   <= 24'd0;
            ratio_partial[3]   <= 24'd0;
            ratio_product      <= 32'd0;
            code_minus_carrier <= 32'd0;
            second_difference  <= 24'd0;
        end else begin
            if (tail[1]) begin
                ratio_partial[0] <= code_ratio * code_relative[7:0];
                ratio_partial[1] <= code_ratio * code_relative[15:8];
                ratio_partial[2] <= code_ratio * code_relative[23:16];
                ratio_partial[3] <= code_ratio * code_relative[31:24];

                if (difference_signed > 32'sd8388607) begin
                    second_difference <= 24'h7FFFFF;
                end else if (difference_signed < -32'sd8388608) begin
                    second_difference <= 24'h800000;
                end else begin
                    second_difference <= second_difference_raw[23:0];
                end
            end
            if (tail[2]) begin
                ratio_product <= {8'd0, ratio_partial[0]}
                               + {ratio_partial[1], 8'd0}
                               + {ratio_partial[2][15:0], 16'd0}
                               + {ratio_partial[3][7:0], 24'd0};
            end
            if (tail[3]) begin
                code_minus_carrier <= ratio_product - carrier_relative;
            end
        end
    end

    // ------------------------------------------------------------------------
    // History port
    // ------------------------------------------------------------------------

    // Reads land two and three cycles after the slot starts and the write
    // twelve cycles after, so the accesses of neighbouring channels never meet
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_enable  <= 1'b0;
            history_write   <= 1'b0;
            history_address <= 8'd0;
            history_wdata   <= 64'd0;
        end else if (word_start) begin
            history_enable  <= depth_next >= 5'd3;
            history_write   <= 1'b0;
            history_address <= base_previous + {4'd0, stream_channel};
        end else if (stream_valid && stream_word == 3'd1) begin
            history_enable  <= slot_sd_valid;
            history_write   <= 1'b0;
            history_address <= base_before + {4'd0, slot_channel};
        end else if (tail[4]) begin
            history_enable  <= result_enabled;
            history_write   <= 1'b1;
            history_address <= base_current + {4'd0, result_channel};
            history_wdata   <= {carrier_relative, code_minus_carrier};
        end else begin
            history_enable  <= 1'b0;
            history_write   <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    integer channel_index;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (channel_index = 0; channel_index < CHANNELS; channel_index = channel_index + 1) begin
                depth[channel_index] <= 5'd0;
            end
        end else if (tail[4]) begin
            depth[result_channel[INDEX_BITS-1:0]] <= result_depth;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid   <= 1'b0;
            res_channel <= 4'd0;
            res_epoch   <= 8'd0;
            res_sd      <= 24'd0;
            res_cmc     <= 32'd0;
            res_depth   <= 5'd0;
            res_flags   <= 5'd0;
        end else begin
            res_valid <= tail[4];
            if (tail[4]) begin
                res_channel  <= result_channel;
                res_epoch    <= epoch;
                res_sd       <= result_sd_valid ? second_difference : 24'd0;
                res_cmc      <= result_enabled ? code_minus_carrier : 32'd0;
                res_depth    <= result_depth;
                res_flags[0] <= result_enabled;
                res_flags[1] <= result_sd_valid;
                res_flags[2] <= result_enabled & result_carrier_lock;
                res_flags[3] <= result_enabled & result_code_lock;
                res_flags[4] <= result_loop_closed;
            end
        end
    end

endmodule
