// ============================================================================
// cmc_band.v: band partition of Landfall-CMC
// ============================================================================

`include "cmc_defines.vh"

module cmc_band #(
    parameter CHANNELS = `CMC_CHANNELS
) (
    input  wire        core_clk,
    input  wire        adc_clk,
    input  wire        rst_n,

    input  wire [1:0]  adc_i,
    input  wire [1:0]  adc_q,

    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    input  wire [1:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [1:0]  scan_out,

    input  wire        epoch_strobe,
    input  wire [7:0]  epoch_number,

    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [9:0]  cfg_addr,
    input  wire [31:0] cfg_wdata,
    output wire        cfg_ready,
    output wire [31:0] cfg_rdata,
    output wire        cfg_error,

    output wire        res_valid,
    output wire [3:0]  res_channel,
    output wire [7:0]  res_epoch,
    output wire [23:0] res_sd,
    output wire [31:0] res_cmc,
    output wire [4:0]  res_depth,
    output wire [4:0]  res_flags,

    input  wire        soft_reset,
    output wire        held
);

    // Chains are stitched into the netlist later
    assign scan_out = 2'b00;

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    // Both resets are also read as data, by the held status and the loop gates
    /* verilator lint_off SYNCASYNCNET */
    wire sample_clk;
    wire core_rst_n;
    wire sample_rst_n;
    /* verilator lint_on SYNCASYNCNET */

    wire                epoch_edge;
    wire                nco_load;
    wire                nco_flip;
    wire                nco_busy;
    wire                nco_request_loop;
    wire [CHANNELS-1:0] channel_enable;
    wire [CHANNELS-1:0] sample_enable;
    wire [CHANNELS-1:0] enable_loading;
    wire [CHANNELS-1:0] word_pending;
    wire [CHANNELS-1:0] running;
    wire [CHANNELS-1:0] channel_running;
    wire                bank_ready;
    wire                bank_ready_sync;

    reg                 epoch_strobe_q;

    band_ctrl #(
        .CHANNELS (CHANNELS)
    ) u_ctrl (
        .core_clk         (core_clk),
        .adc_clk          (adc_clk),
        .rst_n            (rst_n),
        .test_mode        (test_mode),
        .soft_reset       (soft_reset),
        .sample_clk       (sample_clk),
        .core_rst_n       (core_rst_n),
        .sample_rst_n     (sample_rst_n),
        .held             (held),
        .epoch_strobe     (epoch_strobe_q),
        .epoch_edge       (epoch_edge),
        .nco_flip         (nco_flip),
        .nco_busy         (nco_busy),
        .nco_load         (nco_load),
        .channel_enable   (channel_enable),
        .sample_enable    (sample_enable),
        .enable_loading   (enable_loading),
        .word_pending     (word_pending),
        .running          (running),
        .channel_running  (channel_running),
        .bank_ready       (bank_ready),
        .bank_ready_sync  (bank_ready_sync)
    );

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    reg [1:0]  adc_i_q;
    reg [1:0]  adc_q_q;
    reg [7:0]  epoch_number_q;
    reg        cfg_valid_q;
    reg        cfg_write_q;
    reg [9:0]  cfg_addr_q;
    reg [31:0] cfg_wdata_q;

    always @(posedge sample_clk or negedge sample_rst_n) begin
        if (!sample_rst_n) begin
            adc_i_q <= 2'b00;
            adc_q_q <= 2'b00;
        end else begin
            adc_i_q <= adc_i;
            adc_q_q <= adc_q;
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            epoch_strobe_q <= 1'b0;
            epoch_number_q <= 8'd0;
            cfg_valid_q    <= 1'b0;
            cfg_write_q    <= 1'b0;
            cfg_addr_q     <= 10'd0;
            cfg_wdata_q    <= 32'd0;
        end else begin
            epoch_strobe_q <= epoch_strobe;
            epoch_number_q <= epoch_number;
            cfg_valid_q    <= cfg_valid;
            cfg_write_q    <= cfg_write;
            cfg_addr_q     <= cfg_addr;
            cfg_wdata_q    <= cfg_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    wire [31:0]            latch_count;
    wire                   stream_header;
    wire                   update_valid;
    wire [3:0]             update_channel;
    wire [31:0]            carrier_word_new;
    wire [31:0]            carrier_integral_new;
    wire [31:0]            code_word_new;
    wire [31:0]            code_integral_new;

    wire [31:0]            if_word;
    wire [3:0]             if_word_top;
    wire [31:0]            chip_word;
    wire [15:0]            code_ratio;
    wire [31:0]            pll_gain;
    wire [31:0]            dll_gain;
    wire [26:0]            g1_taps;
    wire [26:0]            g1_init;
    wire [26:0]            g1_output;
    wire [13:0]            g1_length;
    wire [26:0]            g2_taps;
    wire [13:0]            code_length;
    wire [CHANNELS-1:0]    loop_close;
    wire [19:0]            lock_threshold;

    wire [CHANNELS*32-1:0] carrier_word_all;
    wire [CHANNELS*32-1:0] code_word_all;
    wire [CHANNELS*32-1:0] carrier_base_all;
    wire [CHANNELS*32-1:0] code_base_all;
    wire [CHANNELS*32-1:0] carrier_integral_all;
    wire [CHANNELS*32-1:0] code_integral_all;
    wire [CHANNELS*27-1:0] g2_init_all;
    wire [CHANNELS*27-1:0] g2_output_all;

    band_regs #(
        .CHANNELS (CHANNELS)
    ) u_regs (
        .clk                  (core_clk),
        .rst_n                (core_rst_n),
        .test_mode            (test_mode),
        .cfg_valid            (cfg_valid_q),
        .cfg_write            (cfg_write_q),
        .cfg_addr             (cfg_addr_q),
        .cfg_wdata            (cfg_wdata_q),
        .cfg_ready            (cfg_ready),
        .cfg_rdata            (cfg_rdata),
        .cfg_error            (cfg_error),
        .latch_count          (latch_count),
        .update_valid         (update_valid),
        .update_channel       (update_channel),
        .carrier_word_new     (carrier_word_new),
        .carrier_integral_new (carrier_integral_new),
        .code_word_new        (code_word_new),
        .code_integral_new    (code_integral_new),
        .if_word              (if_word),
        .if_word_top          (if_word_top),
        .chip_word            (chip_word),
        .code_ratio           (code_ratio),
        .pll_gain             (pll_gain),
        .dll_gain             (dll_gain),
        .g1_taps              (g1_taps),
        .g1_init              (g1_init),
        .g1_output            (g1_output),
        .g1_length            (g1_length),
        .g2_taps              (g2_taps),
        .code_length          (code_length),
        .channel_enable       (channel_enable),
        .loop_close           (loop_close),
        .lock_threshold       (lock_threshold),
        .carrier_word_all     (carrier_word_all),
        .code_word_all        (code_word_all),
        .carrier_base_all     (carrier_base_all),
        .code_base_all        (code_base_all),
        .carrier_integral_all (carrier_integral_all),
        .code_integral_all    (code_integral_all),
        .g2_init_all          (g2_init_all),
        .g2_output_all        (g2_output_all),
        .epoch_strobe         (epoch_strobe_q),
        .stream_start         (stream_header),
        .loop_request         (nco_request_loop),
        .nco_busy             (nco_busy),
        .enable_loading       (enable_loading),
        .channel_running      (channel_running),
        .word_pending         (word_pending),
        .nco_flip             (nco_flip)
    );

    // ------------------------------------------------------------------------
    // Tracking channels
    // ------------------------------------------------------------------------

    wire [2:0]             dump_select;
    wire [CHANNELS*32-1:0] dump_words;
    wire [CHANNELS-1:0]    epoch_enabled;
    wire [7:0]             dither;

    carrier_dither u_dither (
        .clk    (sample_clk),
        .rst_n  (sample_rst_n),
        .dither (dither)
    );

    genvar index;
    generate
        for (index = 0; index < CHANNELS; index = index + 1) begin : g_channel
            track_channel u_channel (
                .clk           (sample_clk),
                .rst_n         (sample_rst_n),
                .test_mode     (test_mode),
                .enable        (sample_enable[index]),
                .epoch_edge    (epoch_edge),
                .nco_load      (nco_load),
                .sample_i      (adc_i_q),
                .sample_q      (adc_q_q),
                .carrier_word  (carrier_word_all[index*32 +: 32]),
                .code_word     (code_word_all[index*32 +: 32]),
                .if_word_top   (if_word_top),
                .dither        (dither),
                .g1_taps       (g1_taps),
                .g1_init       (g1_init),
                .g1_output     (g1_output),
                .g1_length     (g1_length),
                .g2_taps       (g2_taps),
                .code_length   (code_length),
                .g2_init       (g2_init_all[index*27 +: 27]),
                .g2_output     (g2_output_all[index*27 +: 27]),
                .dump_select   (dump_select),
                .dump_word     (dump_words[index*32 +: 32]),
                .epoch_enabled (epoch_enabled[index]),
                .running       (running[index])
            );
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Dump buffer
    // ------------------------------------------------------------------------

    wire        dump_write;
    wire [7:0]  dump_write_address;
    wire [31:0] dump_wdata;
    wire        dump_read;
    wire [7:0]  dump_read_address;
    wire [31:0] dump_rdata;

    dump_writer #(
        .CHANNELS (CHANNELS)
    ) u_dump_writer (
        .clk         (sample_clk),
        .rst_n       (sample_rst_n),
        .epoch_edge  (epoch_edge),
        .dump_select (dump_select),
        .dump_words  (dump_words),
        .ram_write   (dump_write),
        .ram_address (dump_write_address),
        .ram_wdata   (dump_wdata),
        .bank_ready  (bank_ready)
    );

    cmc_dump_ram u_dump_ram (
        .test_mode (test_mode),
        .wr_clk    (sample_clk),
        .wr_en     (dump_write),
        .wr_addr   (dump_write_address),
        .wr_data   (dump_wdata),
        .rd_clk    (core_clk),
        .rd_en     (dump_read),
        .rd_addr   (dump_read_address),
        .rd_data   (dump_rdata)
    );

    wire                stream_valid;
    wire [3:0]          stream_channel;
    wire [2:0]          stream_word;
    wire [31:0]         stream_data;
    wire [7:0]          stream_epoch;
    wire [CHANNELS-1:0] stream_enabled;
    wire                engine_active;

    dump_reader #(
        .CHANNELS (CHANNELS)
    ) u_dump_reader (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .epoch_strobe    (epoch_strobe_q),
        .epoch_number    (epoch_number_q),
        .bank_ready_sync (bank_ready_sync),
        .sample_enabled  (epoch_enabled),
        .ram_read        (dump_read),
        .ram_address     (dump_read_address),
        .ram_rdata       (dump_rdata),
        .stream_header   (stream_header),
        .stream_valid    (stream_valid),
        .stream_channel  (stream_channel),
        .stream_word     (stream_word),
        .stream_data     (stream_data),
        .stream_epoch    (stream_epoch),
        .stream_enabled  (stream_enabled),
        .engine_active   (engine_active)
    );

    // ------------------------------------------------------------------------
    // Loop engine
    // ------------------------------------------------------------------------

    wire loop_clk;

    cmc_clock_gate u_loop_gate (
        .clk         (core_clk),
        .enable      (engine_active),
        .test_enable (test_mode),
        .gated_clk   (loop_clk)
    );

    loop_engine #(
        .CHANNELS (CHANNELS)
    ) u_loop (
        .clk                  (loop_clk),
        .rst_n                (core_rst_n),
        .stream_valid         (stream_valid),
        .stream_channel       (stream_channel),
        .stream_word          (stream_word),
        .stream_data          (stream_data[19:0]),
        .stream_enabled       (stream_enabled),
        .channel_enable       (channel_enable),
        .loop_close           (loop_close),
        .pll_gain             (pll_gain),
        .dll_gain             (dll_gain),
        .carrier_base_all     (carrier_base_all),
        .carrier_integral_all (carrier_integral_all),
        .code_base_all        (code_base_all),
        .code_integral_all    (code_integral_all),
        .update_valid         (update_valid),
        .update_channel       (update_channel),
        .carrier_word_new     (carrier_word_new),
        .carrier_integral_new (carrier_integral_new),
        .code_word_new        (code_word_new),
        .code_integral_new    (code_integral_new),
        .nco_request          (nco_request_loop)
    );

    // ------------------------------------------------------------------------
    // Phase monitor and history
    // ------------------------------------------------------------------------

    wire monitor_clk;

    cmc_clock_gate u_monitor_gate (
        .clk         (core_clk),
        .enable      (engine_active),
        .test_enable (test_mode),
        .gated_clk   (monitor_clk)
    );

    wire        history_enable;
    wire        history_write;
    wire [7:0]  history_address;
    wire [63:0] history_wdata;
    // The code-minus-carrier half is written for the record but never read back
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] history_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    phase_monitor #(
        .CHANNELS (CHANNELS)
    ) u_monitor (
        .clk             (monitor_clk),
        .rst_n           (core_rst_n),
        .stream_header   (stream_header),
        .stream_valid    (stream_valid),
        .stream_channel  (stream_channel),
        .stream_word     (stream_word),
        .stream_data     (stream_data),
        .stream_epoch    (stream_epoch),
        .stream_enabled  (stream_enabled),
        .if_word         (if_word),
        .chip_word       (chip_word),
        .code_ratio      (code_ratio),
        .lock_threshold  (lock_threshold),
        .loop_close      (loop_close),
        .history_enable  (history_enable),
        .history_write   (history_write),
        .history_address (history_address),
        .history_wdata   (history_wdata),
        .history_rdata   (history_rdata[63:32]),
        .latch_count     (latch_count),
        .res_valid       (res_valid),
        .res_channel     (res_channel),
        .res_epoch       (res_epoch),
        .res_sd          (res_sd),
        .res_cmc         (res_cmc),
        .res_depth       (res_depth),
        .res_flags       (res_flags)
    );

    cmc_history_ram u_history_ram (
        .clk       (core_clk),
        .test_mode (test_mode),
        .en        (history_enable),
        .write     (history_write),
        .addr      (history_address),
        .wdata     (history_wdata),
        .wmask     ({64{1'b1}}),
        .rdata     (history_rdata)
    );

endmodule
