// ============================================================================
// band_ctrl.v: band clocks, resets and clock-domain crossings
// ============================================================================

module band_ctrl #(
    parameter CHANNELS = 8
) (
    input  wire                 core_clk,
    input  wire                 adc_clk,
    input  wire                 rst_n,
    input  wire                 test_mode,
    input  wire                 soft_reset,

    output wire                 sample_clk,
    output wire                 core_rst_n,
    output wire                 sample_rst_n,
    output reg                  held,

    input  wire                 epoch_strobe,
    output wire                 epoch_edge,

    input  wire                 nco_flip,
    output wire                 nco_busy,
    output wire                 nco_load,

    input  wire [CHANNELS-1:0]  channel_enable,
    output wire [CHANNELS-1:0]  sample_enable,
    output wire [CHANNELS-1:0]  enable_loading,
    input  wire [CHANNELS-1:0]  word_pending,
    input  wire [CHANNELS-1:0]  running,
    output wire [CHANNELS-1:0]  channel_running,

    input  wire                 bank_ready,
    output wire                 bank_ready_sync
);

    // ------------------------------------------------------------------------
    // Sample clock root
    // ------------------------------------------------------------------------

    cmc_clock_mux u_sample_clock_mux (
        .func_clk  (adc_clk),
        .test_clk  (core_clk),
        .test_mode (test_mode),
        .clk_out   (sample_clk)
    );

    // ------------------------------------------------------------------------
    // Chip reset alone
    // ------------------------------------------------------------------------

    wire core_base_rst_n;
    wire sample_base_rst_n;

    cmc_reset_sync u_core_base_reset (
        .clk        (core_clk),
        .rst_n_in   (rst_n),
        .test_rst_n (rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (core_base_rst_n)
    );

    cmc_reset_sync u_sample_base_reset (
        .clk        (sample_clk),
        .rst_n_in   (rst_n),
        .test_rst_n (rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (sample_base_rst_n)
    );

    // ------------------------------------------------------------------------
    // Soft reset
    // ------------------------------------------------------------------------

    reg soft_reset_q;

    always @(posedge core_clk or negedge core_base_rst_n) begin
        if (!core_base_rst_n) begin
            soft_reset_q <= 1'b0;
        end else begin
            soft_reset_q <= soft_reset;
        end
    end

    // ------------------------------------------------------------------------
    // Clock-activity detector
    // ------------------------------------------------------------------------

    reg [2:0] sample_divider;

    always @(posedge sample_clk or negedge sample_base_rst_n) begin
        if (!sample_base_rst_n) begin
            sample_divider <= 3'd0;
        end else begin
            sample_divider <= sample_divider + 3'd1;
        end
    end

    wire divided_sync;
    reg  divided_seen;
    reg  [6:0] gap_count;
    reg  [2:0] edge_count;
    reg  activity_hold;

    cmc_sync u_divided_sync (
        .clk   (core_clk),
        .rst_n (core_base_rst_n),
        .d     (sample_divider[2]),
        .q     (divided_sync)
    );

    // Both edges of the divided clock count
    wire divided_edge      = divided_sync != divided_seen;
    wire activity_hold_set = ~divided_edge & (gap_count == 7'd63);

    always @(posedge core_clk or negedge core_base_rst_n) begin
        if (!core_base_rst_n) begin
            divided_seen  <= 1'b0;
            gap_count     <= 7'd0;
            edge_count    <= 3'd0;
            activity_hold <= 1'b0;
        end else begin
            divided_seen <= divided_sync;
            if (divided_edge) begin
                gap_count <= 7'd0;
                if (edge_count != 3'd4) begin
                    edge_count <= edge_count + 3'd1;
                end
                if (activity_hold && edge_count == 3'd3) begin
                    activity_hold <= 1'b0;
                end
            end else if (activity_hold_set) begin
                gap_count     <= 7'd64;
                edge_count    <= 3'd0;
                activity_hold <= 1'b1;
            end else if (gap_count != 7'd64) begin
                gap_count <= gap_count + 7'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Band resets
    // ------------------------------------------------------------------------

    // Scan shift takes resets from the rst_n pad alone
    wire band_hold  = (soft_reset_q | activity_hold) & ~test_mode;
    wire band_rst_n = rst_n & ~band_hold;

    cmc_reset_sync u_core_reset (
        .clk        (core_clk),
        .rst_n_in   (band_rst_n),
        .test_rst_n (rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (core_rst_n)
    );

    cmc_reset_sync u_sample_reset (
        .clk        (sample_clk),
        .rst_n_in   (band_rst_n),
        .test_rst_n (rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (sample_rst_n)
    );

    wire sample_out_of_reset;

    cmc_sync u_sample_reset_sync (
        .clk   (core_clk),
        .rst_n (core_base_rst_n),
        .d     (sample_rst_n),
        .q     (sample_out_of_reset)
    );

    // The raw soft reset and the hold about to rise are included, so held
    // rises in the same cycle as the band reset itself
    wire hold_rising = activity_hold_set & ~test_mode;
    wire soft_rising = soft_reset & ~test_mode;

    always @(posedge core_clk or negedge core_base_rst_n) begin
        if (!core_base_rst_n) begin
            held <= 1'b1;
        end else begin
            held <= ~core_rst_n | ~sample_out_of_reset | band_hold | soft_rising | hold_rising;
        end
    end

    // ------------------------------------------------------------------------
    // Epoch toggle
    // ------------------------------------------------------------------------

    reg  epoch_toggle;
    wire epoch_sync;
    reg  epoch_seen;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            epoch_toggle <= 1'b0;
        end else if (epoch_strobe) begin
            epoch_toggle <= ~epoch_toggle;
        end
    end

    cmc_sync u_epoch_sync (
        .clk   (sample_clk),
        .rst_n (sample_rst_n),
        .d     (epoch_toggle),
        .q     (epoch_sync)
    );

    always @(posedge sample_clk or negedge sample_rst_n) begin
        if (!sample_rst_n) begin
            epoch_seen <= 1'b0;
        end else begin
            epoch_seen <= epoch_sync;
        end
    end

    assign epoch_edge = epoch_sync != epoch_seen;

    // ------------------------------------------------------------------------
    // NCO update toggle
    // ------------------------------------------------------------------------

    // The toggle is flipped only after the previous load has been reported
    // back, because two flips inside one synchronizer window would cancel
    reg  nco_toggle;
    wire nco_sync;
    reg  nco_seen;
    wire nco_returned;

    assign nco_busy = nco_toggle != nco_returned;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            nco_toggle <= 1'b0;
        end else if (nco_flip) begin
            nco_toggle <= ~nco_toggle;
        end
    end

    cmc_sync u_nco_sync (
        .clk   (sample_clk),
        .rst_n (sample_rst_n),
        .d     (nco_toggle),
        .q     (nco_sync)
    );

    always @(posedge sample_clk or negedge sample_rst_n) begin
        if (!sample_rst_n) begin
            nco_seen <= 1'b0;
        end else begin
            nco_seen <= nco_sync;
        end
    end

    assign nco_load = nco_sync != nco_seen;

    cmc_sync u_nco_return_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (nco_seen),
        .q     (nco_returned)
    );

    // ------------------------------------------------------------------------
    // Channel enables
    // ------------------------------------------------------------------------

    // A cleared enable stays low toward the sample side until that side has
    // stopped, so a quick restart is never lost in the synchronizer. A set
    // enable waits for the channel's pending words, so it starts with them.
    reg  [CHANNELS-1:0] enable_request;
    wire [CHANNELS-1:0] running_sync;

    genvar index;
    generate
        for (index = 0; index < CHANNELS; index = index + 1) begin : g_enable
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    enable_request[index] <= 1'b0;
                end else if (!channel_enable[index]) begin
                    enable_request[index] <= 1'b0;
                end else if (!running_sync[index] && !word_pending[index]) begin
                    enable_request[index] <= 1'b1;
                end
            end

            cmc_sync u_enable_sync (
                .clk   (sample_clk),
                .rst_n (sample_rst_n),
                .d     (enable_request[index]),
                .q     (sample_enable[index])
            );

            cmc_sync u_running_sync (
                .clk   (core_clk),
                .rst_n (core_rst_n),
                .d     (running[index]),
                .q     (running_sync[index])
            );

            // The channel loads its words again when it starts
            assign enable_loading[index]  = enable_request[index] & ~running_sync[index];
            assign channel_running[index] = enable_request[index] & running_sync[index];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bank ready toggle
    // ------------------------------------------------------------------------

    cmc_sync u_bank_ready_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (bank_ready),
        .q     (bank_ready_sync)
    );

endmodule
