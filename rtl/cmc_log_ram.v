// ============================================================================
// cmc_log_ram.v: alarm log, 256 x 32 single-port SRAM
// ============================================================================

module cmc_log_ram (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        en,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [31:0] wdata,
    output wire [31:0] rdata
);

    // Memory is disabled in scan shift
    wire access = en & ~test_mode;

    // Records are written whole, so every mask bit is set
    RM_IHPSG13_1P_256x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (access),
        .A_WEN       (access & write),
        .A_REN       (access & ~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

endmodule
