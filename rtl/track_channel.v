// ============================================================================
// track_channel.v: NCOs, code generator and correlators of one channel
// ============================================================================

module track_channel (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        enable,
    input  wire        epoch_edge,
    input  wire        nco_load,

    input  wire [1:0]  sample_i,
    input  wire [1:0]  sample_q,

    input  wire [31:0] carrier_word,
    input  wire [31:0] code_word,
    input  wire [3:0]  if_word_top,
    input  wire [7:0]  dither,
    input  wire [26:0] g1_taps,
    input  wire [26:0] g1_init,
    input  wire [26:0] g1_output,
    input  wire [13:0] g1_length,
    input  wire [26:0] g2_taps,
    input  wire [13:0] code_length,
    input  wire [26:0] g2_init,
    input  wire [26:0] g2_output,

    input  wire [2:0]  dump_select,
    output reg  [31:0] dump_word,
    output reg         epoch_enabled,
    output reg         running
);

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    // The clock stays on for one edge after the enable falls, so running clears
    wire channel_clk;

    cmc_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable | running),
        .test_enable (test_mode),
        .gated_clk   (channel_clk)
    );

    // ------------------------------------------------------------------------
    // Carrier mixing
    // ------------------------------------------------------------------------

    reg [31:0] carrier_acc;
    reg [19:0] carrier_cycles;
    reg [31:0] carrier_step;
    reg [1:0]  carrier_turn;

    // The dither spreads the index over the two steps nearest to acc
    wire [10:0] index_sum = carrier_acc[31:21] + {3'd0, dither} - 11'd128;

    reg signed [2:0] cosine;
    reg signed [2:0] sine;

    always @(*) begin
        case (index_sum[10:8])
            3'd0:    begin cosine =  3'sd2; sine =  3'sd1; end
            3'd1:    begin cosine =  3'sd1; sine =  3'sd2; end
            3'd2:    begin cosine = -3'sd1; sine =  3'sd2; end
            3'd3:    begin cosine = -3'sd2; sine =  3'sd1; end
            3'd4:    begin cosine = -3'sd2; sine = -3'sd1; end
            3'd5:    begin cosine = -3'sd1; sine = -3'sd2; end
            3'd6:    begin cosine =  3'sd1; sine = -3'sd2; end
            default: begin cosine =  3'sd2; sine = -3'sd1; end
        endcase
    end

    // Sign and magnitude: 00 +1, 01 +3, 10 -1, 11 -3
    wire signed [2:0] value_i = sample_i[1] ? (sample_i[0] ? -3'sd3 : -3'sd1) : (sample_i[0] ? 3'sd3 : 3'sd1);
    wire signed [2:0] value_q = sample_q[1] ? (sample_q[0] ? -3'sd3 : -3'sd1) : (sample_q[0] ? 3'sd3 : 3'sd1);

    wire signed [5:0] mixed_i = value_i * cosine + value_q * sine;
    wire signed [5:0] mixed_q = value_q * cosine - value_i * sine;

    wire [32:0] carrier_sum = {1'b0, carrier_acc} + {1'b0, carrier_step};

    // Whole cycles follow the word within half a sample rate of IF_WORD, as
    // the nominal carrier does, so words on both sides of it count alike
    wire [4:0] top_difference = {1'b0, carrier_word[31:28]} - {1'b0, if_word_top};
    wire [1:0] turn_new       = (top_difference[4:3] == 2'b01) ? 2'b11 :
                                (top_difference[4:3] == 2'b10) ? 2'b01 : 2'b00;
    wire [19:0] cycle_step    = {{18{carrier_turn[1]}}, carrier_turn} + {19'd0, carrier_sum[32]};

    // ------------------------------------------------------------------------
    // Code NCO and generator
    // ------------------------------------------------------------------------

    reg [31:0] code_acc;
    reg [19:0] code_chips;
    reg [31:0] code_step;
    reg [26:0] g1;
    reg [26:0] g2;
    reg [13:0] code_position;
    reg [13:0] g1_count;
    reg        prompt_chip;
    reg        late_chip;

    wire [32:0] code_sum       = {1'b0, code_acc} + {1'b0, code_step};
    wire        chip_end       = code_sum[32];
    wire        half_chip_tick = chip_end | (~code_acc[31] & code_sum[31]);
    wire        early_chip     = (^(g1 & g1_output)) ^ (^(g2 & g2_output));
    wire        g1_feedback    = ^(g1 & g1_taps);
    wire        g2_feedback    = ^(g2 & g2_taps);
    wire        code_wrap      = code_position == code_length - 14'd1;
    wire        g1_wrap        = g1_count == g1_length - 14'd1;

    // ------------------------------------------------------------------------
    // Correlators
    // ------------------------------------------------------------------------

    reg [19:0] corr_early_i;
    reg [19:0] corr_early_q;
    reg [19:0] corr_prompt_i;
    reg [19:0] corr_prompt_q;
    reg [19:0] corr_late_i;
    reg [19:0] corr_late_q;

    // Replica chip 0 stands for +1 and 1 for -1
    wire [19:0] product_i     = {{14{mixed_i[5]}}, mixed_i};
    wire [19:0] product_q     = {{14{mixed_q[5]}}, mixed_q};
    wire [19:0] term_early_i  = early_chip  ? -product_i : product_i;
    wire [19:0] term_early_q  = early_chip  ? -product_q : product_q;
    wire [19:0] term_prompt_i = prompt_chip ? -product_i : product_i;
    wire [19:0] term_prompt_q = prompt_chip ? -product_q : product_q;
    wire [19:0] term_late_i   = late_chip   ? -product_i : product_i;
    wire [19:0] term_late_q   = late_chip   ? -product_q : product_q;

    // ------------------------------------------------------------------------
    // Epoch latches
    // ------------------------------------------------------------------------

    reg [19:0] latch_early_i;
    reg [19:0] latch_early_q;
    reg [19:0] latch_prompt_i;
    reg [19:0] latch_prompt_q;
    reg [19:0] latch_late_i;
    reg [19:0] latch_late_q;
    reg [31:0] latch_carrier;
    reg [31:0] latch_code;

    // The latches are clocked only at the epoch edge, which saves a hold
    // multiplexer on each of their bits
    wire latch_clk;

    cmc_clock_gate u_latch_gate (
        .clk         (clk),
        .enable      (epoch_edge & running),
        .test_enable (test_mode),
        .gated_clk   (latch_clk)
    );

    always @(posedge latch_clk or negedge rst_n) begin
        if (!rst_n) begin
            latch_early_i  <= 20'd0;
            latch_early_q  <= 20'd0;
            latch_prompt_i <= 20'd0;
            latch_prompt_q <= 20'd0;
            latch_late_i   <= 20'd0;
            latch_late_q   <= 20'd0;
            latch_carrier  <= 32'd0;
            latch_code     <= 32'd0;
        end else begin
            latch_early_i  <= corr_early_i;
            latch_early_q  <= corr_early_q;
            latch_prompt_i <= corr_prompt_i;
            latch_prompt_q <= corr_prompt_q;
            latch_late_i   <= corr_late_i;
            latch_late_q   <= corr_late_q;
            latch_carrier  <= {carrier_cycles, carrier_acc[31:20]};
            latch_code     <= {code_chips, code_acc[31:20]};
        end
    end

    // ------------------------------------------------------------------------
    // Sample processing
    // ------------------------------------------------------------------------

    // The first edge after enable and the edge after disable both load the
    // start state, so no state is held across a disabled spell
    wire processing = running & enable;

    always @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
        end else begin
            running <= enable;
        end
    end

    always @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_step <= 32'd0;
            carrier_turn <= 2'd0;
            code_step    <= 32'd0;
        end else if (!processing || nco_load) begin
            carrier_step <= carrier_word;
            carrier_turn <= turn_new;
            code_step    <= code_word;
        end
    end

    always @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            carrier_acc    <= 32'd0;
            carrier_cycles <= 20'd0;
            code_acc       <= 32'd0;
            code_chips     <= 20'd0;
            prompt_chip    <= 1'b0;
            late_chip      <= 1'b0;
        end else if (!processing) begin
            carrier_acc    <= 32'd0;
            carrier_cycles <= 20'd0;
            code_acc       <= 32'd0;
            code_chips     <= 20'd0;
            prompt_chip    <= 1'b0;
            late_chip      <= 1'b0;
        end else begin
            carrier_acc    <= carrier_sum[31:0];
            carrier_cycles <= carrier_cycles + cycle_step;
            code_acc       <= code_sum[31:0];
            code_chips     <= code_chips + {19'd0, chip_end};
            if (half_chip_tick) begin
                prompt_chip <= early_chip;
                late_chip   <= prompt_chip;
            end
        end
    end

    // Code generator
    always @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            g1            <= 27'd0;
            g2            <= 27'd0;
            code_position <= 14'd0;
            g1_count      <= 14'd0;
        end else if (!processing || (chip_end && code_wrap)) begin
            g1            <= g1_init;
            g2            <= g2_init;
            code_position <= 14'd0;
            g1_count      <= 14'd0;
        end else if (chip_end) begin
            code_position <= code_position + 14'd1;
            g2            <= {g2[25:0], g2_feedback};
            if (g1_wrap) begin
                g1       <= g1_init;
                g1_count <= 14'd0;
            end else begin
                g1       <= {g1[25:0], g1_feedback};
                g1_count <= g1_count + 14'd1;
            end
        end
    end

    // Correlators restart with the epoch edge sample
    always @(posedge channel_clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_early_i  <= 20'd0;
            corr_early_q  <= 20'd0;
            corr_prompt_i <= 20'd0;
            corr_prompt_q <= 20'd0;
            corr_late_i   <= 20'd0;
            corr_late_q   <= 20'd0;
        end else if (!processing) begin
            corr_early_i  <= 20'd0;
            corr_early_q  <= 20'd0;
            corr_prompt_i <= 20'd0;
            corr_prompt_q <= 20'd0;
            corr_late_i   <= 20'd0;
            corr_late_q   <= 20'd0;
        end else if (epoch_edge) begin
            corr_early_i  <= term_early_i;
            corr_early_q  <= term_early_q;
            corr_prompt_i <= term_prompt_i;
            corr_prompt_q <= term_prompt_q;
            corr_late_i   <= term_late_i;
            corr_late_q   <= term_late_q;
        end else begin
            corr_early_i  <= corr_early_i + term_early_i;
            corr_early_q  <= corr_early_q + term_early_q;
            corr_prompt_i <= corr_prompt_i + term_prompt_i;
            corr_prompt_q <= corr_prompt_q + term_prompt_q;
            corr_late_i   <= corr_late_i + term_late_i;
            corr_late_q   <= corr_late_q + term_late_q;
        end
    end

    // ------------------------------------------------------------------------
    // Whole-epoch enable flag
    // ------------------------------------------------------------------------

    // Ungated, so a disabled channel still reports its flag at the epoch edge
    reg whole_epoch;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            whole_epoch   <= 1'b0;
            epoch_enabled <= 1'b0;
        end else if (epoch_edge) begin
            whole_epoch   <= processing;
            epoch_enabled <= whole_epoch;
        end else begin
            whole_epoch   <= whole_epoch & processing;
        end
    end

    // ------------------------------------------------------------------------
    // Dump word select
    // ------------------------------------------------------------------------

    always @(*) begin
        case (dump_select)
            3'd0:    dump_word = {{12{latch_early_i[19]}}, latch_early_i};
            3'd1:    dump_word = {{12{latch_early_q[19]}}, latch_early_q};
            3'd2:    dump_word = {{12{latch_prompt_i[19]}}, latch_prompt_i};
            3'd3:    dump_word = {{12{latch_prompt_q[19]}}, latch_prompt_q};
            3'd4:    dump_word = {{12{latch_late_i[19]}}, latch_late_i};
            3'd5:    dump_word = {{12{latch_late_q[19]}}, latch_late_q};
            3'd6:    dump_word = latch_carrier;
            default: dump_word = latch_code;
        endcase
    end

endmodule
