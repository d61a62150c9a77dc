// ============================================================================
// cmc_clock_mux.v: static test clock multiplexer
// ============================================================================

module cmc_clock_mux (
    input  wire func_clk,
    input  wire test_clk,
    input  wire test_mode,
    output wire clk_out
);

    // Select is static in each mode, so a plain mux cell serves
    sg13g2_mux2_2 u_mux (
        .A0 (func_clk),
        .A1 (test_clk),
        .S  (test_mode),
        .X  (clk_out)
    );

endmodule
