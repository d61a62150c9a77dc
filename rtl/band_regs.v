// ============================================================================
// band_regs.v: band and channel configuration registers
// ============================================================================

module band_regs #(
    parameter CHANNELS = 8
) (
    input  wire                     clk,
    input  wire                     rst_n,
    input  wire                     test_mode,

    input  wire                     cfg_valid,
    input  wire                     cfg_write,
    input  wire [9:0]               cfg_addr,
    input  wire [31:0]              cfg_wdata,
    output reg                      cfg_ready,
    output reg  [31:0]              cfg_rdata,
    output reg                      cfg_error,

    input  wire [31:0]              latch_count,

    input  wire                     update_valid,
    input  wire [3:0]               update_channel,
    input  wire [31:0]              carrier_word_new,
    input  wire [31:0]              carrier_integral_new,
    input  wire [31:0]              code_word_new,
    input  wire [31:0]              code_integral_new,

    output reg  [31:0]              if_word,
    output reg  [3:0]               if_word_top,
    output reg  [31:0]              chip_word,
    output reg  [15:0]              code_ratio,
    output reg  [31:0]              pll_gain,
    output reg  [31:0]              dll_gain,
    output reg  [26:0]              g1_taps,
    output reg  [26:0]              g1_init,
    output reg  [26:0]              g1_output,
    output reg  [13:0]              g1_length,
    output reg  [26:0]              g2_taps,
    output reg  [13:0]              code_length,
    output reg  [CHANNELS-1:0]      channel_enable,
    output reg  [CHANNELS-1:0]      loop_close,
    output reg  [19:0]              lock_threshold,

    output wire [CHANNELS*32-1:0]   carrier_word_all,
    output wire [CHANNELS*32-1:0]   code_word_all,
    output wire [CHANNELS*32-1:0]   carrier_base_all,
    output wire [CHANNELS*32-1:0]   code_base_all,
    output wire [CHANNELS*32-1:0]   carrier_integral_all,
    output wire [CHANNELS*32-1:0]   code_integral_all,
    output wire [CHANNELS*27-1:0]   g2_init_all,
    output wire [CHANNELS*27-1:0]   g2_output_all,

    input  wire                     epoch_strobe,
    input  wire                     stream_start,
    input  wire                     loop_request,
    input  wire                     nco_busy,
    input  wire [CHANNELS-1:0]      enable_loading,
    input  wire [CHANNELS-1:0]      channel_running,
    output wire [CHANNELS-1:0]      word_pending,
    output wire                     nco_flip
);

    localparam [3:0] CHANNEL_COUNT = CHANNELS;
    localparam       INDEX_BITS    = $clog2(CHANNELS);

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------

    reg answered;

    wire       request        = cfg_valid & ~answered;
    wire       band_space     = (cfg_addr[9:8] == 2'd0) & (cfg_addr[7:4] == 4'd0);
    wire       channel_space  = (cfg_addr[9:8] == 2'd1) & (cfg_addr[7:4] < CHANNELS) & (cfg_addr[3:2] == 2'd0);
    wire [3:0] channel        = cfg_addr[7:4];
    wire       read_only      = band_space & ((cfg_addr[3:0] == 4'h0) | (cfg_addr[3:0] == 4'hF));
    wire       refused        = ~(band_space | channel_space) | (cfg_write & read_only);
    wire       band_write     = request & cfg_write & band_space & ~read_only;
    wire       channel_write  = request & cfg_write & channel_space;

    wire       carrier_write  = channel_write & (cfg_addr[1:0] == 2'd0);
    wire       code_write     = channel_write & (cfg_addr[1:0] == 2'd1);
    wire       g2_init_write  = channel_write & (cfg_addr[1:0] == 2'd2);
    wire       g2_out_write   = channel_write & (cfg_addr[1:0] == 2'd3);
    wire       enable_write   = band_write & (cfg_addr[3:0] == 4'hC);
    wire       if_write       = band_write & (cfg_addr[3:0] == 4'h1);

    // ------------------------------------------------------------------------
    // Band registers
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            if_word        <= 32'd0;
            chip_word      <= 32'd0;
            code_ratio     <= 16'd0;
            pll_gain       <= 32'd0;
            dll_gain       <= 32'd0;
            g1_taps        <= 27'd0;
            g1_init        <= 27'd0;
            g1_output      <= 27'd0;
            g1_length      <= 14'd0;
            g2_taps        <= 27'd0;
            code_length    <= 14'd0;
            channel_enable <= {CHANNELS{1'b0}};
            loop_close     <= {CHANNELS{1'b0}};
            lock_threshold <= 20'd0;
        end else if (band_write) begin
            case (cfg_addr[3:0])
                4'h1:    if_word        <= cfg_wdata;
                4'h2:    chip_word      <= cfg_wdata;
                4'h3:    code_ratio     <= cfg_wdata[15:0];
                4'h4:    pll_gain       <= cfg_wdata;
                4'h5:    dll_gain       <= cfg_wdata;
                4'h6:    g1_taps        <= cfg_wdata[26:0];
                4'h7:    g1_init        <= cfg_wdata[26:0];
                4'h8:    g1_output      <= cfg_wdata[26:0];
                4'h9:    g1_length      <= cfg_wdata[13:0];
                4'hA:    g2_taps        <= cfg_wdata[26:0];
                4'hB:    code_length    <= cfg_wdata[13:0];
                4'hC:    channel_enable <= cfg_wdata[CHANNELS-1:0];
                4'hD:    loop_close     <= cfg_wdata[CHANNELS-1:0];
                4'hE:    lock_threshold <= cfg_wdata[19:0];
                default: ;
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // NCO word hand-over
    // ------------------------------------------------------------------------

    // The word registers are the data that the sample side loads, so they
    // change only while no load is in flight. A written word waits in its
    // base register, marked pending, until then. During the loop engine's
    // updates the flip is held back, so no load starts under them.
    reg loop_window;
    reg flip_owed;

    wire [CHANNELS-1:0]    carrier_flush;
    wire [CHANNELS-1:0]    code_flush;
    wire [CHANNELS*32-1:0] carrier_use_all;
    wire [CHANNELS*32-1:0] code_use_all;

    reg  if_pending;
    wire if_flush;

    wire word_moves = |{carrier_flush, code_flush, if_flush};

    assign nco_flip = flip_owed & ~nco_busy & ~loop_window;

    wire flush_allowed = ~nco_busy & ~nco_flip;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_window <= 1'b0;
            flip_owed   <= 1'b0;
        end else begin
            if (stream_start) begin
                loop_window <= 1'b1;
            end else if (loop_request) begin
                loop_window <= 1'b0;
            end
            if (word_moves || loop_request) begin
                flip_owed <= 1'b1;
            end else if (nco_flip) begin
                flip_owed <= 1'b0;
            end
        end
    end

    // The channels take IF_WORD[31:28] for their turns with every load, so
    // those bits move as a written word does, once no channel is starting
    assign if_flush = if_pending & flush_allowed & ~|enable_loading;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            if_pending  <= 1'b0;
            if_word_top <= 4'd0;
        end else begin
            if_pending <= if_write | (if_pending & ~if_flush);
            if (if_flush) begin
                if_word_top <= if_word[31:28];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Channel registers
    // ------------------------------------------------------------------------

    genvar index;
    generate
        for (index = 0; index < CHANNELS; index = index + 1) begin : g_channel
            reg  restart_hold;

            wire selected       = channel == index;
            wire updated        = update_valid & (update_channel == index) & ~restart_hold;
            wire enable_rise    = enable_write & cfg_wdata[index] & ~channel_enable[index];
            wire carrier_select = carrier_write & selected;
            wire code_select    = code_write & selected;
            wire g2_init_select = g2_init_write & selected;
            wire g2_out_select  = g2_out_write & selected;

            reg [31:0] carrier_word;
            reg [31:0] code_word;
            reg [31:0] carrier_base;
            reg [31:0] code_base;
            reg [31:0] carrier_integral;
            reg [31:0] code_integral;
            reg [26:0] g2_init;
            reg [26:0] g2_output;
            reg        carrier_pending;
            reg        code_pending;

            // Until the first epoch strobe after a restarted channel runs, the
            // loop engine works from the correlators of its earlier run. Those
            // updates are dropped, so no word moves under the start words.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    restart_hold <= 1'b0;
                end else if (enable_rise) begin
                    restart_hold <= 1'b1;
                end else if (epoch_strobe && channel_running[index]) begin
                    restart_hold <= 1'b0;
                end
            end

            // A loop update after the write replaces the pending word, one in
            // the same cycle loses to it
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    carrier_pending <= 1'b0;
                    code_pending    <= 1'b0;
                end else begin
                    carrier_pending <= carrier_select | (carrier_pending & ~updated & ~carrier_flush[index]);
                    code_pending    <= code_select | (code_pending & ~updated & ~code_flush[index]);
                end
            end

            assign carrier_flush[index] = carrier_pending & flush_allowed & ~enable_loading[index];
            assign code_flush[index]    = code_pending & flush_allowed & ~enable_loading[index];
            assign word_pending[index]  = carrier_pending | code_pending;

            // Each group is clocked only when it changes, which saves a hold
            // multiplexer on every bit of these rarely written registers
            wire carrier_word_clk;
            wire carrier_integral_clk;
            wire carrier_base_clk;
            wire code_word_clk;
            wire code_integral_clk;
            wire code_base_clk;
            wire g2_init_clk;
            wire g2_output_clk;

            cmc_clock_gate u_carrier_word_gate (
                .clk         (clk),
                .enable      (carrier_flush[index] | updated),
                .test_enable (test_mode),
                .gated_clk   (carrier_word_clk)
            );

            cmc_clock_gate u_carrier_integral_gate (
                .clk         (clk),
                .enable      (carrier_select | enable_rise | updated),
                .test_enable (test_mode),
                .gated_clk   (carrier_integral_clk)
            );

            cmc_clock_gate u_carrier_base_gate (
                .clk         (clk),
                .enable      (carrier_select),
                .test_enable (test_mode),
                .gated_clk   (carrier_base_clk)
            );

            cmc_clock_gate u_code_word_gate (
                .clk         (clk),
                .enable      (code_flush[index] | updated),
                .test_enable (test_mode),
                .gated_clk   (code_word_clk)
            );

            cmc_clock_gate u_code_integral_gate (
                .clk         (clk),
                .enable      (code_select | enable_rise | updated),
                .test_enable (test_mode),
                .gated_clk   (code_integral_clk)
            );

            cmc_clock_gate u_code_base_gate (
                .clk         (clk),
                .enable      (code_select),
                .test_enable (test_mode),
                .gated_clk   (code_base_clk)
            );

            cmc_clock_gate u_g2_init_gate (
                .clk         (clk),
                .enable      (g2_init_select),
                .test_enable (test_mode),
                .gated_clk   (g2_init_clk)
            );

            cmc_clock_gate u_g2_output_gate (
                .clk         (clk),
                .enable      (g2_out_select),
                .test_enable (test_mode),
                .gated_clk   (g2_output_clk)
            );

            always @(posedge carrier_word_clk or negedge rst_n) begin
                if (!rst_n) begin
                    carrier_word <= 32'd0;
                end else if (updated) begin
                    carrier_word <= carrier_word_new;
                end else begin
                    carrier_word <= carrier_base;
                end
            end

            always @(posedge carrier_integral_clk or negedge rst_n) begin
                if (!rst_n) begin
                    carrier_integral <= 32'd0;
                end else if (carrier_select || enable_rise) begin
                    carrier_integral <= 32'd0;
                end else begin
                    carrier_integral <= carrier_integral_new;
                end
            end

            always @(posedge carrier_base_clk or negedge rst_n) begin
                if (!rst_n) begin
                    carrier_base <= 32'd0;
                end else begin
                    carrier_base <= cfg_wdata;
                end
            end

            always @(posedge code_word_clk or negedge rst_n) begin
                if (!rst_n) begin
                    code_word <= 32'd0;
                end else if (updated) begin
                    code_word <= code_word_new;
                end else begin
                    code_word <= code_base;
                end
            end

            always @(posedge code_integral_clk or negedge rst_n) begin
                if (!rst_n) begin
                    code_integral <= 32'd0;
                end else if (code_select || enable_rise) begin
                    code_integral <= 32'd0;
                end else begin
                    code_integral <= code_integral_new;
                end
            end

            always @(posedge code_base_clk or negedge rst_n) begin
                if (!rst_n) begin
                    code_base <= 32'd0;
                end else begin
                    code_base <= cfg_wdata;
                end
            end

            always @(posedge g2_init_clk or negedge rst_n) begin
                if (!rst_n) begin
                    g2_init <= 27'd0;
                end else begin
                    g2_init <= cfg_wdata[26:0];
                end
            end

            always @(posedge g2_output_clk or negedge rst_n) begin
                if (!rst_n) begin
                    g2_output <= 27'd0;
                end else begin
                    g2_output <= cfg_wdata[26:0];
                end
            end

            // Reads see a pending word as already in use
            assign carrier_use_all[index*32 +: 32]      = carrier_pending ? carrier_base : carrier_word;
            assign code_use_all[index*32 +: 32]         = code_pending ? code_base : code_word;

            assign carrier_word_all[index*32 +: 32]     = carrier_word;
            assign code_word_all[index*32 +: 32]        = code_word;
            assign carrier_base_all[index*32 +: 32]     = carrier_base;
            assign code_base_all[index*32 +: 32]        = code_base;
            assign carrier_integral_all[index*32 +: 32] = carrier_integral;
            assign code_integral_all[index*32 +: 32]    = code_integral;
            assign g2_init_all[index*27 +: 27]          = g2_init;
            assign g2_output_all[index*27 +: 27]        = g2_output;
        end
    endgenerate

`ifndef SYNTHESIS
    // Word registers hold still from each flip until the load is reported
    assert property (@(posedge clk) disable iff (!rst_n) nco_busy |-> !(word_moves || update_valid));
`endif

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg [31:0] band_data;
    reg [31:0] channel_data;

    always @(*) begin
        case (cfg_addr[3:0])
            4'h0:    band_data = {16'd0, 8'h01, 4'd0, CHANNEL_COUNT};
            4'h1:    band_data = if_word;
            4'h2:    band_data = chip_word;
            4'h3:    band_data = {16'd0, code_ratio};
            4'h4:    band_data = pll_gain;
            4'h5:    band_data = dll_gain;
            4'h6:    band_data = {5'd0, g1_taps};
            4'h7:    band_data = {5'd0, g1_init};
            4'h8:    band_data = {5'd0, g1_output};
            4'h9:    band_data = {18'd0, g1_length};
            4'hA:    band_data = {5'd0, g2_taps};
            4'hB:    band_data = {18'd0, code_length};
            4'hC:    band_data = {{(32-CHANNELS){1'b0}}, channel_enable};
            4'hD:    band_data = {{(32-CHANNELS){1'b0}}, loop_close};
            4'hE:    band_data = {12'd0, lock_threshold};
            default: band_data = latch_count;
        endcase
    end

    always @(*) begin
        channel_data = 32'd0;
        if (channel < CHANNELS) begin
            case (cfg_addr[1:0])
                2'd0:    channel_data = carrier_use_all[channel[INDEX_BITS-1:0]*32 +: 32];
                2'd1:    channel_data = code_use_all[channel[INDEX_BITS-1:0]*32 +: 32];
                2'd2:    channel_data = {5'd0, g2_init_all[channel[INDEX_BITS-1:0]*27 +: 27]};
                default: channel_data = {5'd0, g2_output_all[channel[INDEX_BITS-1:0]*27 +: 27]};
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------

    // The channel registers are picked one cycle ahead, so the read
    // multiplexer takes two cycles. The address stays stable until cfg_ready.
    reg [31:0] channel_pick;
    reg        answer_due;
    reg        answer_refused;
    reg        answer_empty;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_pick <= 32'd0;
        end else begin
            channel_pick <= channel_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            answered       <= 1'b0;
            answer_due     <= 1'b0;
            answer_refused <= 1'b0;
            answer_empty   <= 1'b0;
            cfg_ready      <= 1'b0;
            cfg_rdata      <= 32'd0;
            cfg_error      <= 1'b0;
        end else begin
            answered       <= cfg_valid & (answered | request);
            answer_due     <= request;
            answer_refused <= request & refused;
            answer_empty   <= refused | cfg_write;
            cfg_ready      <= answer_due;
            cfg_error      <= answer_refused;
            if (answer_due) begin
                if (answer_empty) begin
                    cfg_rdata <= 32'd0;
                end else if (band_space) begin
                    cfg_rdata <= band_data;
                end else begin
                    cfg_rdata <= channel_pick;
                end
            end
        end
    end

endmodule
