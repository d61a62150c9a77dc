// ============================================================================
// loop_solver.v: iterative arctangent and code-error divider
// ============================================================================

module loop_solver (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               load,
    input  wire signed [23:0] x_in,
    input  wire signed [23:0] y_in,
    input  wire        [21:0] remainder_in,
    input  wire        [22:0] divisor_in,
    input  wire               quotient_top,
    output reg                done,
    output wire signed [20:0] angle,
    output wire        [15:0] quotient
);

    // ------------------------------------------------------------------------
    // Iteration state
    // ------------------------------------------------------------------------

    reg signed [23:0] x;
    reg signed [23:0] y;
    reg signed [20:0] z;
    reg        [21:0] remainder;
    reg        [22:0] divisor;
    reg        [15:0] quotient_bits;
    reg        [3:0]  step;
    reg               busy;

    // Angle table, atan(2^-i) / 2 pi in 2^-20 cycle
    reg signed [20:0] atan_step;

    always @(*) begin
        case (step)
            4'd0:    atan_step = 21'sd131072;
            4'd1:    atan_step = 21'sd77376;
            4'd2:    atan_step = 21'sd40884;
            4'd3:    atan_step = 21'sd20753;
            4'd4:    atan_step = 21'sd10417;
            4'd5:    atan_step = 21'sd5213;
            4'd6:    atan_step = 21'sd2607;
            4'd7:    atan_step = 21'sd1304;
            4'd8:    atan_step = 21'sd652;
            4'd9:    atan_step = 21'sd326;
            4'd10:   atan_step = 21'sd163;
            4'd11:   atan_step = 21'sd81;
            default: atan_step = 21'sd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Vectoring step
    // ------------------------------------------------------------------------

    wire signed [23:0] x_shifted = x >>> step;
    wire signed [23:0] y_shifted = y >>> step;
    wire               rotate    = step < 4'd12;

    // ------------------------------------------------------------------------
    // Restoring division step
    // ------------------------------------------------------------------------

    wire [22:0] remainder_doubled = {remainder, 1'b0};
    wire [21:0] remainder_reduced = remainder_doubled[21:0] - divisor[21:0];
    wire        quotient_bit      = remainder_doubled >= divisor;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            x             <= 24'sd0;
            y             <= 24'sd0;
            z             <= 21'sd0;
            remainder     <= 22'd0;
            divisor       <= 23'd0;
            quotient_bits <= 16'd0;
            step          <= 4'd0;
            busy          <= 1'b0;
            done          <= 1'b0;
        end else if (load) begin
            x             <= x_in;
            y             <= y_in;
            z             <= 21'sd0;
            remainder     <= remainder_in;
            divisor       <= divisor_in;
            quotient_bits <= {15'd0, quotient_top};
            step          <= 4'd0;
            busy          <= 1'b1;
            done          <= 1'b0;
        end else if (busy) begin
            if (rotate) begin
                if (!y[23]) begin
                    x <= x + y_shifted;
                    y <= y - x_shifted;
                    z <= z + atan_step;
                end else begin
                    x <= x - y_shifted;
                    y <= y + x_shifted;
                    z <= z - atan_step;
                end
            end

            if (quotient_bit) begin
                remainder <= remainder_reduced;
            end else begin
                remainder <= remainder_doubled[21:0];
            end
            quotient_bits <= {quotient_bits[14:0], quotient_bit};

            step <= step + 4'd1;
            busy <= step != 4'd14;
            done <= step == 4'd14;
        end else begin
            done <= 1'b0;
        end
    end

    assign angle    = z;
    assign quotient = quotient_bits;

endmodule
