// ============================================================================
// cmc_chip.v: chip top with pad ring, spine and bands
// ============================================================================

module cmc_chip (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [9:0] scan_in,
    output wire [9:0] scan_out,
    input  wire       adc0_clk,
    input  wire [1:0] adc0_i,
    input  wire [1:0] adc0_q,
    input  wire       adc1_clk,
    input  wire [1:0] adc1_i,
    input  wire [1:0] adc1_q,
    input  wire       adc2_clk,
    input  wire [1:0] adc2_i,
    input  wire [1:0] adc2_q,
    input  wire       adc3_clk,
    input  wire [1:0] adc3_i,
    input  wire [1:0] adc3_q,
    input  wire       spi_sck,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire [3:0] alarm
);

    // ------------------------------------------------------------------------
    // Pad ring
    // ------------------------------------------------------------------------

    wire       pad_core_clk;
    wire       pad_rst_n;
    wire       pad_test_mode;
    wire       pad_scan_en;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [9:0] pad_scan_in;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [9:0] pad_scan_out;
    wire [3:0] pad_adc_clk;
    wire [7:0] pad_adc_i;
    wire [7:0] pad_adc_q;
    wire       pad_spi_sck;
    wire       pad_spi_cs_n;
    wire       pad_spi_mosi;
    wire       pad_spi_miso;
    wire [3:0] pad_alarm;

    cmc_pad_ring u_pad_ring (
        .core_clk           (core_clk),
        .rst_n              (rst_n),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in),
        .scan_out           (scan_out),
        .adc0_clk           (adc0_clk),
        .adc0_i             (adc0_i),
        .adc0_q             (adc0_q),
        .adc1_clk           (adc1_clk),
        .adc1_i             (adc1_i),
        .adc1_q             (adc1_q),
        .adc2_clk           (adc2_clk),
        .adc2_i             (adc2_i),
        .adc2_q             (adc2_q),
        .adc3_clk           (adc3_clk),
        .adc3_i             (adc3_i),
        .adc3_q             (adc3_q),
        .spi_sck            (spi_sck),
        .spi_cs_n           (spi_cs_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso),
        .alarm              (alarm),
        .core_clk_to_core   (pad_core_clk),
        .rst_n_to_core      (pad_rst_n),
        .test_mode_to_core  (pad_test_mode),
        .scan_en_to_core    (pad_scan_en),
        .scan_in_to_core    (pad_scan_in),
        .scan_out_from_core (pad_scan_out),
        .adc0_clk_to_core   (pad_adc_clk[0]),
        .adc0_i_to_core     (pad_adc_i[1:0]),
        .adc0_q_to_core     (pad_adc_q[1:0]),
        .adc1_clk_to_core   (pad_adc_clk[1]),
        .adc1_i_to_core     (pad_adc_i[3:2]),
        .adc1_q_to_core     (pad_adc_q[3:2]),
        .adc2_clk_to_core   (pad_adc_clk[2]),
        .adc2_i_to_core     (pad_adc_i[5:4]),
        .adc2_q_to_core     (pad_adc_q[5:4]),
        .adc3_clk_to_core   (pad_adc_clk[3]),
        .adc3_i_to_core     (pad_adc_i[7:6]),
        .adc3_q_to_core     (pad_adc_q[7:6]),
        .spi_sck_to_core    (pad_spi_sck),
        .spi_cs_n_to_core   (pad_spi_cs_n),
        .spi_mosi_to_core   (pad_spi_mosi),
        .spi_miso_from_core (pad_spi_miso),
        .alarm_from_core    (pad_alarm)
    );

    // Spine chains are not stitched yet
    assign pad_scan_out[9:8] = 2'b00;

    // ------------------------------------------------------------------------
    // Resets and test clocks
    // ------------------------------------------------------------------------

    // The core reset also disables the assertions
    /* verilator lint_off SYNCASYNCNET */
    wire core_rst_n;
    /* verilator lint_on SYNCASYNCNET */
    wire spi_clk;
    wire spi_frame_rst_n;

    test_ctrl u_test_ctrl (
        .core_clk        (pad_core_clk),
        .rst_n           (pad_rst_n),
        .test_mode       (pad_test_mode),
        .spi_sck         (pad_spi_sck),
        .spi_cs_n        (pad_spi_cs_n),
        .core_rst_n      (core_rst_n),
        .spi_clk         (spi_clk),
        .spi_frame_rst_n (spi_frame_rst_n)
    );

    // ------------------------------------------------------------------------
    // SPI frames
    // ------------------------------------------------------------------------

    wire        spi_request_toggle;
    wire [15:0] spi_request_command;
    wire [31:0] spi_request_wdata;
    wire        spi_late_toggle;
    wire        spi_read_toggle;
    wire [31:0] spi_read_data;

    spi_slave u_spi_slave (
        .spi_clk         (spi_clk),
        .frame_rst_n     (spi_frame_rst_n),
        .rst_n           (core_rst_n),
        .spi_mosi        (pad_spi_mosi),
        .spi_miso        (pad_spi_miso),
        .request_toggle  (spi_request_toggle),
        .request_command (spi_request_command),
        .request_wdata   (spi_request_wdata),
        .late_toggle     (spi_late_toggle),
        .read_toggle     (spi_read_toggle),
        .read_data       (spi_read_data)
    );

    // ------------------------------------------------------------------------
    // Chip registers
    // ------------------------------------------------------------------------

    wire [3:0]   band_cfg_valid;
    wire         band_cfg_write;
    wire [9:0]   band_cfg_addr;
    wire [31:0]  band_cfg_wdata;
    wire [3:0]   band_cfg_ready;
    wire [127:0] band_cfg_rdata;
    wire [3:0]   band_cfg_error;
    wire [3:0]   band_held;
    wire [3:0]   band_held_q;
    wire [3:0]   band_soft_reset;

    wire         eval_enable;
    wire [23:0]  epoch_period;
    wire [4:0]   cmc_depth;
    wire [15:0]  cmc_threshold;
    wire [15:0]  sd_threshold;
    wire [15:0]  xb_threshold;
    wire [63:0]  band_scale;
    wire [99:0]  slot_config;

    wire         epoch_strobe;
    wire [7:0]   epoch_number;
    wire [4:0]   eval_depth;
    wire [8:0]   log_count;
    wire         log_overflow;
    wire         log_read_request;
    wire         log_read_ack;
    wire         log_read_present;
    wire [31:0]  log_read_data;
    wire         log_pop;

    chip_regs u_chip_regs (
        .clk              (pad_core_clk),
        .rst_n            (core_rst_n),
        .request_toggle   (spi_request_toggle),
        .request_command  (spi_request_command),
        .request_wdata    (spi_request_wdata),
        .late_toggle      (spi_late_toggle),
        .read_toggle      (spi_read_toggle),
        .read_data        (spi_read_data),
        .band_cfg_valid   (band_cfg_valid),
        .band_cfg_write   (band_cfg_write),
        .band_cfg_addr    (band_cfg_addr),
        .band_cfg_wdata   (band_cfg_wdata),
        .band_cfg_ready   (band_cfg_ready),
        .band_cfg_rdata   (band_cfg_rdata),
        .band_cfg_error   (band_cfg_error),
        .band_held        (band_held),
        .band_held_q      (band_held_q),
        .band_soft_reset  (band_soft_reset),
        .eval_enable      (eval_enable),
        .epoch_period     (epoch_period),
        .cmc_depth        (cmc_depth),
        .cmc_threshold    (cmc_threshold),
        .sd_threshold     (sd_threshold),
        .xb_threshold     (xb_threshold),
        .band_scale       (band_scale),
        .slot_config      (slot_config),
        .epoch_count      (epoch_number),
        .log_count        (log_count),
        .alarm_pins       (pad_alarm),
        .log_overflow     (log_overflow),
        .log_read_request (log_read_request),
        .log_read_ack     (log_read_ack),
        .log_read_present (log_read_present),
        .log_read_data    (log_read_data),
        .log_pop          (log_pop)
    );

    // ------------------------------------------------------------------------
    // Epoch timer
    // ------------------------------------------------------------------------

    epoch_timer u_epoch_timer (
        .clk          (pad_core_clk),
        .rst_n        (core_rst_n),
        .epoch_period (epoch_period),
        .eval_enable  (eval_enable),
        .epoch_strobe (epoch_strobe),
        .epoch_number (epoch_number),
        .eval_depth   (eval_depth)
    );

    // ------------------------------------------------------------------------
    // Bands
    // ------------------------------------------------------------------------

    wire [3:0]  res_valid;
    wire [15:0] res_channel;
    wire [31:0] res_epoch;
    wire [95:0] res_sd;
    wire [19:0] res_depth;

    // Only bits 19:4 of code-minus-carrier enter the history, and only the
    // enabled and sd_valid flags enter the evaluation
    /* verilator lint_off UNUSEDSIGNAL */
    wire [127:0] res_cmc;
    wire [19:0]  res_flags;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [63:0] res_cmc_used;
    wire [7:0]  res_flags_used;

    genvar gb;
    generate
        for (gb = 0; gb < 4; gb = gb + 1) begin : g_band_bits
            assign res_cmc_used[16*gb +: 16] = res_cmc[32*gb + 4 +: 16];
            assign res_flags_used[2*gb +: 2] = res_flags[5*gb +: 2];
        end
    endgenerate

    cmc_band u_band0 (
        .core_clk     (pad_core_clk),
        .adc_clk      (pad_adc_clk[0]),
        .rst_n        (pad_rst_n),
        .adc_i        (pad_adc_i[1:0]),
        .adc_q        (pad_adc_q[1:0]),
        .test_mode    (pad_test_mode),
        .scan_en      (pad_scan_en),
        .scan_in      (pad_scan_in[1:0]),
        .scan_out     (pad_scan_out[1:0]),
        .epoch_strobe (epoch_strobe),
        .epoch_number (epoch_number),
        .cfg_valid    (band_cfg_valid[0]),
        .cfg_write    (band_cfg_write),
        .cfg_addr     (band_cfg_addr),
        .cfg_wdata    (band_cfg_wdata),
        .cfg_ready    (band_cfg_ready[0]),
        .cfg_rdata    (band_cfg_rdata[31:0]),
        .cfg_error    (band_cfg_error[0]),
        .res_valid    (res_valid[0]),
        .res_channel  (res_channel[3:0]),
        .res_epoch    (res_epoch[7:0]),
        .res_sd       (res_sd[23:0]),
        .res_cmc      (res_cmc[31:0]),
        .res_depth    (res_depth[4:0]),
        .res_flags    (res_flags[4:0]),
        .soft_reset   (band_soft_reset[0]),
        .held         (band_held[0])
    );

    cmc_band u_band1 (
        .core_clk     (pad_core_clk),
        .adc_clk      (pad_adc_clk[1]),
        .rst_n        (pad_rst_n),
        .adc_i        (pad_adc_i[3:2]),
        .adc_q        (pad_adc_q[3:2]),
        .test_mode    (pad_test_mode),
        .scan_en      (pad_scan_en),
        .scan_in      (pad_scan_in[3:2]),
        .scan_out     (pad_scan_out[3:2]),
        .epoch_strobe (epoch_strobe),
        .epoch_number (epoch_number),
        .cfg_valid    (band_cfg_valid[1]),
        .cfg_write    (band_cfg_write),
        .cfg_addr     (band_cfg_addr),
        .cfg_wdata    (band_cfg_wdata),
        .cfg_ready    (band_cfg_ready[1]),
        .cfg_rdata    (band_cfg_rdata[63:32]),
        .cfg_error    (band_cfg_error[1]),
        .res_valid    (res_valid[1]),
        .res_channel  (res_channel[7:4]),
        .res_epoch    (res_epoch[15:8]),
        .res_sd       (res_sd[47:24]),
        .res_cmc      (res_cmc[63:32]),
        .res_depth    (res_depth[9:5]),
        .res_flags    (res_flags[9:5]),
        .soft_reset   (band_soft_reset[1]),
        .held         (band_held[1])
    );

    cmc_band u_band2 (
        .core_clk     (pad_core_clk),
        .adc_clk      (pad_adc_clk[2]),
        .rst_n        (pad_rst_n),
        .adc_i        (pad_adc_i[5:4]),
        .adc_q        (pad_adc_q[5:4]),
        .test_mode    (pad_test_mode),
        .scan_en      (pad_scan_en),
        .scan_in      (pad_scan_in[5:4]),
        .scan_out     (pad_scan_out[5:4]),
        .epoch_strobe (epoch_strobe),
        .epoch_number (epoch_number),
        .cfg_valid    (band_cfg_valid[2]),
        .cfg_write    (band_cfg_write),
        .cfg_addr     (band_cfg_addr),
        .cfg_wdata    (band_cfg_wdata),
        .cfg_ready    (band_cfg_ready[2]),
        .cfg_rdata    (band_cfg_rdata[95:64]),
        .cfg_error    (band_cfg_error[2]),
        .res_valid    (res_valid[2]),
        .res_channel  (res_channel[11:8]),
        .res_epoch    (res_epoch[23:16]),
        .res_sd       (res_sd[71:48]),
        .res_cmc      (res_cmc[95:64]),
        .res_depth    (res_depth[14:10]),
        .res_flags    (res_flags[14:10]),
        .soft_reset   (band_soft_reset[2]),
        .held         (band_held[2])
    );

    cmc_band u_band3 (
        .core_clk     (pad_core_clk),
        .adc_clk      (pad_adc_clk[3]),
        .rst_n        (pad_rst_n),
        .adc_i        (pad_adc_i[7:6]),
        .adc_q        (pad_adc_q[7:6]),
        .test_mode    (pad_test_mode),
        .scan_en      (pad_scan_en),
        .scan_in      (pad_scan_in[7:6]),
        .scan_out     (pad_scan_out[7:6]),
        .epoch_strobe (epoch_strobe),
        .epoch_number (epoch_number),
        .cfg_valid    (band_cfg_valid[3]),
        .cfg_write    (band_cfg_write),
        .cfg_addr     (band_cfg_addr),
        .cfg_wdata    (band_cfg_wdata),
        .cfg_ready    (band_cfg_ready[3]),
        .cfg_rdata    (band_cfg_rdata[127:96]),
        .cfg_error    (band_cfg_error[3]),
        .res_valid    (res_valid[3]),
        .res_channel  (res_channel[15:12]),
        .res_epoch    (res_epoch[31:24]),
        .res_sd       (res_sd[95:72]),
        .res_cmc      (res_cmc[127:96]),
        .res_depth    (res_depth[19:15]),
        .res_flags    (res_flags[19:15]),
        .soft_reset   (band_soft_reset[3]),
        .held         (band_held[3])
    );

    // ------------------------------------------------------------------------
    // Evaluation clock
    // ------------------------------------------------------------------------

    wire eval_clk;

    cmc_clock_gate u_eval_clock_gate (
        .clk         (pad_core_clk),
        .enable      (eval_enable),
        .test_enable (pad_test_mode),
        .gated_clk   (eval_clk)
    );

    // ------------------------------------------------------------------------
    // Cross-band histories
    // ------------------------------------------------------------------------

    wire        history_a_en;
    wire        history_a_write;
    wire [7:0]  history_a_addr;
    wire [63:0] history_a_wdata;
    wire [63:0] history_a_wmask;
    wire [63:0] history_a_rdata;
    wire        history_b_en;
    wire        history_b_write;
    wire [7:0]  history_b_addr;
    wire [63:0] history_b_wdata;
    wire [63:0] history_b_wmask;
    wire [63:0] history_b_rdata;

    cmc_history_ram u_history_a (
        .clk       (eval_clk),
        .test_mode (pad_test_mode),
        .en        (history_a_en),
        .write     (history_a_write),
        .addr      (history_a_addr),
        .wdata     (history_a_wdata),
        .wmask     (history_a_wmask),
        .rdata     (history_a_rdata)
    );

    cmc_history_ram u_history_b (
        .clk       (eval_clk),
        .test_mode (pad_test_mode),
        .en        (history_b_en),
        .write     (history_b_write),
        .addr      (history_b_addr),
        .wdata     (history_b_wdata),
        .wmask     (history_b_wmask),
        .rdata     (history_b_rdata)
    );

    // ------------------------------------------------------------------------
    // Collect step and clock terms
    // ------------------------------------------------------------------------

    wire        check_read_request;
    wire [3:0]  check_read_slot;
    wire        check_read_grant;
    wire        eval_start;
    wire [7:0]  eval_epoch;
    wire [39:0] eval_valid;
    wire [63:0] eval_terms;
    wire        eval_incomplete;
    wire        eval_unavailable;
    wire        eval_cmc_alarm;
    wire        eval_done;
    wire        cmc_record_valid;
    wire [31:0] cmc_record;

    clock_removal u_clock_removal (
        .clk                (eval_clk),
        .rst_n              (core_rst_n),
        .epoch_strobe       (epoch_strobe),
        .epoch_number       (epoch_number),
        .band_held          (band_held_q),
        .cmc_depth          (cmc_depth),
        .eval_depth         (eval_depth),
        .cmc_threshold      (cmc_threshold),
        .band_scale         (band_scale),
        .slot_config        (slot_config),
        .res_valid          (res_valid),
        .res_channel        (res_channel),
        .res_epoch          (res_epoch),
        .res_sd             (res_sd),
        .res_cmc            (res_cmc_used),
        .res_depth          (res_depth),
        .res_flags          (res_flags_used),
        .history_a_en       (history_a_en),
        .history_a_write    (history_a_write),
        .history_a_addr     (history_a_addr),
        .history_a_wdata    (history_a_wdata),
        .history_a_wmask    (history_a_wmask),
        .history_a_rdata    (history_a_rdata),
        .history_b_en       (history_b_en),
        .history_b_write    (history_b_write),
        .history_b_addr     (history_b_addr),
        .history_b_wdata    (history_b_wdata),
        .history_b_wmask    (history_b_wmask),
        .history_b_rdata    (history_b_rdata),
        .check_read_request (check_read_request),
        .check_read_slot    (check_read_slot),
        .check_read_grant   (check_read_grant),
        .eval_start         (eval_start),
        .eval_epoch         (eval_epoch),
        .eval_valid         (eval_valid),
        .eval_terms         (eval_terms),
        .eval_incomplete    (eval_incomplete),
        .eval_unavailable   (eval_unavailable),
        .eval_cmc_alarm     (eval_cmc_alarm),
        .eval_done          (eval_done),
        .cmc_record_valid   (cmc_record_valid),
        .cmc_record         (cmc_record)
    );

    // ------------------------------------------------------------------------
    // Cross-band check
    // ------------------------------------------------------------------------

    wire        record_space;
    wire        eval_record_valid;
    wire [31:0] eval_record;
    wire        pins_update;
    wire [3:0]  pins;

    crossband_check u_crossband_check (
        .clk                (eval_clk),
        .rst_n              (core_rst_n),
        .eval_start         (eval_start),
        .eval_epoch         (eval_epoch),
        .eval_valid         (eval_valid),
        .eval_terms         (eval_terms),
        .eval_incomplete    (eval_incomplete),
        .eval_unavailable   (eval_unavailable),
        .eval_cmc_alarm     (eval_cmc_alarm),
        .eval_done          (eval_done),
        .slot_config        (slot_config),
        .sd_threshold       (sd_threshold),
        .xb_threshold       (xb_threshold),
        .check_read_request (check_read_request),
        .check_read_slot    (check_read_slot),
        .check_read_grant   (check_read_grant),
        .history_a_read     (history_a_en && !history_a_write),
        .history_a_rdata    (history_a_rdata),
        .record_space       (record_space),
        .record_valid       (eval_record_valid),
        .record             (eval_record),
        .pins_update        (pins_update),
        .pins               (pins)
    );

    // ------------------------------------------------------------------------
    // Alarm log
    // ------------------------------------------------------------------------

    wire        log_ram_en;
    wire        log_ram_write;
    wire [7:0]  log_ram_addr;
    wire [31:0] log_ram_wdata;
    wire [31:0] log_ram_rdata;

    alarm_log u_alarm_log (
        .clk               (pad_core_clk),
        .rst_n             (core_rst_n),
        .eval_enable       (eval_enable),
        .cmc_record_valid  (cmc_record_valid),
        .cmc_record        (cmc_record),
        .eval_record_valid (eval_record_valid),
        .eval_record       (eval_record),
        .record_space      (record_space),
        .pins_update       (pins_update),
        .pins              (pins),
        .log_read_request  (log_read_request),
        .log_read_ack      (log_read_ack),
        .log_read_present  (log_read_present),
        .log_read_data     (log_read_data),
        .log_pop           (log_pop),
        .log_count         (log_count),
        .log_overflow      (log_overflow),
        .ram_en            (log_ram_en),
        .ram_write         (log_ram_write),
        .ram_addr          (log_ram_addr),
        .ram_wdata         (log_ram_wdata),
        .ram_rdata         (log_ram_rdata),
        .alarm             (pad_alarm)
    );

    cmc_log_ram u_alarm_log_ram (
        .clk       (pad_core_clk),
        .test_mode (pad_test_mode),
        .en        (log_ram_en),
        .write     (log_ram_write),
        .addr      (log_ram_addr),
        .wdata     (log_ram_wdata),
        .rdata     (log_ram_rdata)
    );

endmodule
