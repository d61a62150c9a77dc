// ============================================================================
// carrier_dither.v: dither of the carrier phase index
// ============================================================================

module carrier_dither (
    input  wire       clk,
    input  wire       rst_n,
    output wire [7:0] dither
);

    // x^20 + x^17 + 1, stepped with the sample count
    reg [19:0] shift;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift <= 20'd1;
        end else begin
            shift <= {shift[18:0], shift[19] ^ shift[16]};
        end
    end

    assign dither = shift[7:0];

endmodule
