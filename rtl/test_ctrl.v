// ============================================================================
// test_ctrl.v: spine resets, SPI arming and test clock
// ============================================================================

module test_ctrl (
    input  wire core_clk,
    input  wire rst_n,
    input  wire test_mode,
    input  wire spi_sck,
    input  wire spi_cs_n,

    output wire core_rst_n,
    output wire spi_clk,
    output wire spi_frame_rst_n
);

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    cmc_reset_sync u_core_reset_sync (
        .clk        (core_clk),
        .rst_n_in   (rst_n),
        .test_rst_n (rst_n),
        .test_mode  (test_mode),
        .rst_n_out  (core_rst_n)
    );

    // ------------------------------------------------------------------------
    // SPI clock, core_clk in scan shift
    // ------------------------------------------------------------------------

    cmc_clock_mux u_spi_clock_mux (
        .func_clk  (spi_sck),
        .test_clk  (core_clk),
        .test_mode (test_mode),
        .clk_out   (spi_clk)
    );

    // ------------------------------------------------------------------------
    // SPI arming
    // ------------------------------------------------------------------------

    wire cs_high_sync;
    reg  spi_armed;

    // Reset straight from the pad, so that spi_cs_n is sampled from the first
    // edge after rst_n and a frame may start three core cycles later. With
    // spi_cs_n high the release can upset the first stage, whose input then
    // differs from its reset value. The second stage and spi_armed still see
    // their reset values at that edge, so the second stage absorbs it.
    cmc_sync u_cs_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (spi_cs_n),
        .q     (cs_high_sync)
    );

    always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            spi_armed <= 1'b0;
        end else if (cs_high_sync) begin
            spi_armed <= 1'b1;
        end
    end

    // The frame reset is released by the falling spi_cs_n and timed as
    // recovery against spi_sck. Scan shift leaves only the rst_n pad.
    assign spi_frame_rst_n = test_mode ? rst_n : (spi_armed & ~spi_cs_n);

endmodule
