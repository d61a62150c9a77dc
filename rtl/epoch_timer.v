// ============================================================================
// epoch_timer.v: epoch strobe and epoch number
// ============================================================================

module epoch_timer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [23:0] epoch_period,
    input  wire        eval_enable,

    output reg         epoch_strobe,
    output reg  [7:0]  epoch_number,
    output reg  [4:0]  eval_depth
);

    reg  [23:0] cycle_count;
    reg  [23:0] last_cycle;
    reg  [7:0]  next_number;

    // Period minus one, registered to keep the compare short
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_cycle <= 24'd132989;
        end else begin
            last_cycle <= epoch_period - 24'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count  <= 24'd0;
            epoch_strobe <= 1'b0;
            epoch_number <= 8'd0;
            next_number  <= 8'd0;
        end else if (cycle_count >= last_cycle) begin
            cycle_count  <= 24'd0;
            epoch_strobe <= 1'b1;
            epoch_number <= next_number;
            next_number  <= (next_number == 8'd249) ? 8'd0 : next_number + 8'd1;
        end else begin
            cycle_count  <= cycle_count + 24'd1;
            epoch_strobe <= 1'b0;
        end
    end

    // Evaluation depth, counted outside the gated evaluation logic because
    // history B is not written while that logic is stopped
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eval_depth <= 5'd0;
        end else if (!eval_enable) begin
            eval_depth <= 5'd0;
        end else if (cycle_count >= last_cycle && eval_depth != 5'd25) begin
            eval_depth <= eval_depth + 5'd1;
        end
    end

endmodule
