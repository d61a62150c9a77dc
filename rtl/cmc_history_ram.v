// ============================================================================
// cmc_history_ram.v: phase history, 256 x 64 single-port SRAM
// ============================================================================

module cmc_history_ram (
    input  wire        clk,
    input  wire        test_mode,
    input  wire        en,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask,
    output wire [63:0] rdata
);

    // Memory is disabled in scan shift
    wire access = en & ~test_mode;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (access),
        .A_WEN       (access & write),
        .A_REN       (access & ~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (rdata),
        .A_BM        (wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

endmodule
