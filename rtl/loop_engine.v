// ============================================================================
// loop_engine.v: discriminators and carrier and code loop filters
// ============================================================================

module loop_engine #(
    parameter CHANNELS = 8
) (
    input  wire                     clk,
    input  wire                     rst_n,

    input  wire                     stream_valid,
    input  wire [3:0]               stream_channel,
    input  wire [2:0]               stream_word,
    input  wire [19:0]              stream_data,
    input  wire [CHANNELS-1:0]      stream_enabled,

    input  wire [CHANNELS-1:0]      channel_enable,
    input  wire [CHANNELS-1:0]      loop_close,
    input  wire [31:0]              pll_gain,
    input  wire [31:0]              dll_gain,
    input  wire [CHANNELS*32-1:0]   carrier_base_all,
    input  wire [CHANNELS*32-1:0]   carrier_integral_all,
    input  wire [CHANNELS*32-1:0]   code_base_all,
    input  wire [CHANNELS*32-1:0]   code_integral_all,

    output wire                     update_valid,
    output wire [3:0]               update_channel,
    output wire [31:0]              carrier_word_new,
    output wire [31:0]              carrier_integral_new,
    output wire [31:0]              code_word_new,
    output wire [31:0]              code_integral_new,
    output reg                      nco_request
);

    // ------------------------------------------------------------------------
    // Correlator capture, as magnitudes
    // ------------------------------------------------------------------------

    localparam INDEX_BITS = $clog2(CHANNELS);

    reg [19:0] mag_early_i;
    reg [19:0] mag_early_q;
    reg [19:0] mag_prompt_i;
    reg [19:0] mag_prompt_q;
    reg [19:0] mag_late_i;
    reg [19:0] mag_late_q;
    reg        prompt_i_negative;
    reg        prompt_q_negative;
    reg [3:0]  capture_channel;
    reg        capture_close;

    wire [19:0] stream_magnitude = stream_data[19] ? -stream_data : stream_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mag_early_i       <= 20'd0;
            mag_early_q       <= 20'd0;
            mag_prompt_i      <= 20'd0;
            mag_prompt_q      <= 20'd0;
            mag_late_i        <= 20'd0;
            mag_late_q        <= 20'd0;
            prompt_i_negative <= 1'b0;
            prompt_q_negative <= 1'b0;
            capture_channel   <= 4'd0;
            capture_close     <= 1'b0;
        end else if (stream_valid) begin
            case (stream_word)
                3'd0: begin
                    mag_early_i     <= stream_magnitude;
                    capture_channel <= stream_channel;
                    capture_close   <= stream_enabled[stream_channel[INDEX_BITS-1:0]] & loop_close[stream_channel[INDEX_BITS-1:0]];
                end
                3'd1: mag_early_q <= stream_magnitude;
                3'd2: begin
                    mag_prompt_i      <= stream_magnitude;
                    prompt_i_negative <= stream_data[19];
                end
                3'd3: begin
                    mag_prompt_q      <= stream_magnitude;
                    prompt_q_negative <= stream_data[19];
                end
                3'd4:    mag_late_i <= stream_magnitude;
                3'd5:    mag_late_q <= stream_magnitude;
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Operand pipeline
    // ------------------------------------------------------------------------

    reg [3:1] stage_valid;
    reg [3:0] stage_channel [1:3];
    reg [3:1] stage_close;

    wire captured = stream_valid & (stream_word == 3'd5);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid      <= 3'd0;
            stage_close      <= 3'd0;
            stage_channel[1] <= 4'd0;
            stage_channel[2] <= 4'd0;
            stage_channel[3] <= 4'd0;
        end else begin
            stage_valid      <= {stage_valid[2:1], captured};
            stage_close      <= {stage_close[2:1], capture_close};
            stage_channel[1] <= capture_channel;
            stage_channel[2] <= stage_channel[1];
            stage_channel[3] <= stage_channel[2];
        end
    end

    // Stage 1: envelopes and normalizing shift
    reg [19:0] early_envelope;
    reg [19:0] late_envelope;
    reg [4:0]  normal_shift;
    reg        prompt_i_zero;
    reg        prompt_q_zero;

    wire [19:0] prompt_bits = mag_prompt_i | mag_prompt_q;

    reg [4:0] leading_zeros;
    integer   bit_index;

    always @(*) begin
        leading_zeros = 5'd0;
        for (bit_index = 0; bit_index < 20; bit_index = bit_index + 1) begin
            if (prompt_bits[bit_index]) begin
                leading_zeros = 5'd19 - bit_index[4:0];
            end
        end
    end

    wire        early_i_larger = mag_early_i >= mag_early_q;
    wire        late_i_larger  = mag_late_i >= mag_late_q;
    wire [19:0] early_max      = early_i_larger ? mag_early_i : mag_early_q;
    wire [18:0] early_half_min = early_i_larger ? mag_early_q[19:1] : mag_early_i[19:1];
    wire [19:0] late_max       = late_i_larger ? mag_late_i : mag_late_q;
    wire [18:0] late_half_min  = late_i_larger ? mag_late_q[19:1] : mag_late_i[19:1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            early_envelope <= 20'd0;
            late_envelope  <= 20'd0;
            normal_shift   <= 5'd0;
            prompt_i_zero  <= 1'b0;
            prompt_q_zero  <= 1'b0;
        end else if (stage_valid[1]) begin
            early_envelope <= early_max + {1'b0, early_half_min};
            late_envelope  <= late_max + {1'b0, late_half_min};
            normal_shift   <= leading_zeros;
            prompt_i_zero  <= mag_prompt_i == 20'd0;
            prompt_q_zero  <= mag_prompt_q == 20'd0;
        end
    end

    // Stage 2: sum, difference and normalized prompt
    reg        [20:0] envelope_sum;
    reg signed [21:0] envelope_difference;
    reg               envelope_zero;
    reg        [19:0] norm_prompt_i;
    reg        [19:0] norm_prompt_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            envelope_sum        <= 21'd0;
            envelope_difference <= 22'sd0;
            envelope_zero       <= 1'b0;
            norm_prompt_i       <= 20'd0;
            norm_prompt_q       <= 20'd0;
        end else if (stage_valid[2]) begin
            envelope_sum        <= {1'b0, early_envelope} + {1'b0, late_envelope};
            envelope_difference <= $signed({2'b00, early_envelope}) - $signed({2'b00, late_envelope});
            envelope_zero       <= (early_envelope == 20'd0) | (late_envelope == 20'd0);
            norm_prompt_i       <= mag_prompt_i << normal_shift;
            norm_prompt_q       <= mag_prompt_q << normal_shift;
        end
    end

    // Stage 3: solver operands
    wire        [20:0] envelope_magnitude = envelope_difference[21] ? -envelope_difference[20:0]
                                                                     : envelope_difference[20:0];
    wire               sum_zero           = envelope_sum == 21'd0;
    wire               quotient_one       = envelope_zero & ~sum_zero;
    wire        [21:0] remainder_start    = quotient_one ? 22'd0 : {1'b0, envelope_magnitude};
    wire signed [23:0] solver_x           = $signed({4'b0000, norm_prompt_i});
    wire signed [23:0] solver_y_positive  = $signed({4'b0000, norm_prompt_q});
    wire signed [23:0] solver_y           = (prompt_i_negative ^ prompt_q_negative) ? -solver_y_positive
                                                                                     : solver_y_positive;

    // ------------------------------------------------------------------------
    // Two solver lanes, even and odd channels
    // ------------------------------------------------------------------------

    // Each lane takes 16 cycles, so alternating lanes keep up with a channel every 8 cycles
    wire [1:0]        lane_load;
    wire [1:0]        lane_done;
    wire signed [20:0] lane_angle [0:1];
    wire [15:0]       lane_quotient [0:1];

    reg  [3:0] lane_channel   [0:1];
    reg  [1:0] lane_close;
    reg  [1:0] lane_i_zero;
    reg  [1:0] lane_q_zero;
    reg  [1:0] lane_q_negative;
    reg  [1:0] lane_sum_zero;
    reg  [1:0] lane_difference_negative;

    genvar lane;
    generate
        for (lane = 0; lane < 2; lane = lane + 1) begin : g_lane
            assign lane_load[lane] = stage_valid[3] & (stage_channel[3][0] == lane);

            loop_solver u_solver (
                .clk          (clk),
                .rst_n        (rst_n),
                .load         (lane_load[lane]),
                .x_in         (solver_x),
                .y_in         (solver_y),
                .remainder_in (remainder_start),
                .divisor_in   ({2'b00, envelope_sum}),
                .quotient_top (quotient_one),
                .done         (lane_done[lane]),
                .angle        (lane_angle[lane]),
                .quotient     (lane_quotient[lane])
            );

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    lane_channel[lane]             <= 4'd0;
                    lane_close[lane]               <= 1'b0;
                    lane_i_zero[lane]              <= 1'b0;
                    lane_q_zero[lane]              <= 1'b0;
                    lane_q_negative[lane]          <= 1'b0;
                    lane_sum_zero[lane]            <= 1'b0;
                    lane_difference_negative[lane] <= 1'b0;
                end else if (lane_load[lane]) begin
                    lane_channel[lane]             <= stage_channel[3];
                    lane_close[lane]               <= stage_close[3];
                    lane_i_zero[lane]              <= prompt_i_zero;
                    lane_q_zero[lane]              <= prompt_q_zero;
                    lane_q_negative[lane]          <= prompt_q_negative;
                    lane_sum_zero[lane]            <= sum_zero;
                    lane_difference_negative[lane] <= envelope_difference[21];
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Discriminator outputs
    // ------------------------------------------------------------------------

    wire               finished_lane = lane_done[1];
    wire               finished      = |lane_done;
    wire signed [20:0] angle         = lane_angle[finished_lane];
    wire        [15:0] quotient      = lane_quotient[finished_lane];

    // Round 2^-20 cycle to 2^-16 and keep within a quarter cycle
    wire signed [20:0] angle_rounded = (angle + 21'sd8) >>> 4;
    wire signed [15:0] angle_limited = (angle_rounded > 21'sd16384)  ?  16'sd16384 :
                                       (angle_rounded < -21'sd16384) ? -16'sd16384 :
                                       angle_rounded[15:0];

    // A quotient of exactly one does not fit 16 bits signed
    wire [15:0] quotient_limited = quotient[15] ? 16'h7FFF : quotient;

    reg signed [15:0] phase_error;
    reg signed [15:0] code_error;
    reg        [3:0]  back_channel;
    reg               back_close;
    reg        [7:0]  back_pipe;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_error  <= 16'sd0;
            code_error   <= 16'sd0;
            back_channel <= 4'd0;
            back_close   <= 1'b0;
        end else if (finished) begin
            back_channel <= lane_channel[finished_lane];
            back_close   <= lane_close[finished_lane];

            if (lane_i_zero[finished_lane] && lane_q_zero[finished_lane]) begin
                phase_error <= 16'sd0;
            end else if (lane_i_zero[finished_lane]) begin
                phase_error <= lane_q_negative[finished_lane] ? -16'sd16384 : 16'sd16384;
            end else begin
                phase_error <= angle_limited;
            end

            if (lane_sum_zero[finished_lane]) begin
                code_error <= 16'sd0;
            end else if (quotient == 16'h8000 && lane_difference_negative[finished_lane]) begin
                code_error <= -16'sd32768;
            end else if (lane_difference_negative[finished_lane]) begin
                code_error <= -$signed(quotient_limited);
            end else begin
                code_error <= $signed(quotient_limited);
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_pipe <= 8'd0;
        end else begin
            back_pipe <= {back_pipe[6:0], finished};
        end
    end

    // ------------------------------------------------------------------------
    // Gain products, one per cycle in two stages
    // ------------------------------------------------------------------------

    reg        [15:0] multiplier_gain;
    reg signed [15:0] multiplier_error;

    always @(*) begin
        if (back_pipe[0]) begin
            multiplier_gain  = pll_gain[31:16];
            multiplier_error = phase_error;
        end else if (back_pipe[1]) begin
            multiplier_gain  = pll_gain[15:0];
            multiplier_error = phase_error;
        end else if (back_pipe[2]) begin
            multiplier_gain  = dll_gain[31:16];
            multiplier_error = code_error;
        end else begin
            multiplier_gain  = dll_gain[15:0];
            multiplier_error = code_error;
        end
    end

    reg signed [24:0] partial_low;
    reg signed [24:0] partial_high;
    reg signed [31:0] product;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_low  <= 25'sd0;
            partial_high <= 25'sd0;
            product      <= 32'sd0;
        end else begin
            partial_low  <= $signed({1'b0, multiplier_gain[7:0]}) * multiplier_error;
            partial_high <= $signed({1'b0, multiplier_gain[15:8]}) * multiplier_error;
            product      <= ($signed({{7{partial_high[24]}}, partial_high}) <<< 8)
                          + $signed({{7{partial_low[24]}}, partial_low});
        end
    end

    reg [31:0] carrier_integral_step;
    reg [31:0] carrier_proportional;
    reg [31:0] code_integral_step;
    reg [31:0] code_proportional;
    reg [31:0] carrier_step_sum;
    reg [31:0] code_step_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_integral_step <= 32'd0;
            carrier_proportional  <= 32'd0;
            code_integral_step    <= 32'd0;
            code_proportional     <= 32'd0;
            carrier_step_sum      <= 32'd0;
            code_step_sum         <= 32'd0;
        end else begin
            if (back_pipe[2]) begin
                carrier_integral_step <= product;
            end
            if (back_pipe[3]) begin
                carrier_proportional <= product;
            end
            if (back_pipe[4]) begin
                code_integral_step <= product;
                carrier_step_sum   <= carrier_integral_step + carrier_proportional;
            end
            if (back_pipe[5]) begin
                code_proportional <= product;
            end
            if (back_pipe[6]) begin
                code_step_sum <= code_integral_step + code_proportional;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Word update
    // ------------------------------------------------------------------------

    // Base and integral are read in the update cycle itself, so a register
    // write in any earlier cycle is already part of the new word
    wire [31:0] carrier_base     = carrier_base_all[back_channel[INDEX_BITS-1:0]*32 +: 32];
    wire [31:0] carrier_integral = carrier_integral_all[back_channel[INDEX_BITS-1:0]*32 +: 32];
    wire [31:0] code_base        = code_base_all[back_channel[INDEX_BITS-1:0]*32 +: 32];
    wire [31:0] code_integral    = code_integral_all[back_channel[INDEX_BITS-1:0]*32 +: 32];

    assign update_valid         = back_pipe[7] & back_close & channel_enable[back_channel[INDEX_BITS-1:0]];
    assign update_channel       = back_channel;
    assign carrier_integral_new = carrier_integral + carrier_integral_step;
    assign carrier_word_new     = carrier_base + carrier_integral + carrier_step_sum;
    assign code_integral_new    = code_integral + code_integral_step;
    assign code_word_new        = code_base + code_integral + code_step_sum;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nco_request <= 1'b0;
        end else begin
            nco_request <= back_pipe[7] & (back_channel == CHANNELS - 1);
        end
    end

endmodule
