// ============================================================================
// sg13g2_slgcp_1.v: simulation model of the kit's test-enable clock gate
// ============================================================================

module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latch;

    // Transparent while the clock is low
    always @(*) begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
