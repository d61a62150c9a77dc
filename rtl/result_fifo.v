// ============================================================================
// result_fifo.v: two-entry queue for one band's results
// ============================================================================

module result_fifo #(
    parameter WIDTH = 59
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             push,
    input  wire [WIDTH-1:0] push_data,

    input  wire             pop,
    output wire             empty,
    output wire [WIDTH-1:0] head
);

    reg [WIDTH-1:0] entry0;
    reg [WIDTH-1:0] entry1;
    reg             write_slot;
    reg             read_slot;
    reg [1:0]       count;

    // Entries load straight from the band pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry0     <= {WIDTH{1'b0}};
            entry1     <= {WIDTH{1'b0}};
            write_slot <= 1'b0;
        end else if (push) begin
            if (write_slot) begin
                entry1 <= push_data;
            end else begin
                entry0 <= push_data;
            end
            write_slot <= ~write_slot;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_slot <= 1'b0;
            count     <= 2'd0;
        end else begin
            if (pop) begin
                read_slot <= ~read_slot;
            end
            count <= count + {1'b0, push} - {1'b0, pop};
        end
    end

    assign empty = (count == 2'd0);
    assign head  = read_slot ? entry1 : entry0;

`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == 2'd2))
        else $error("result_fifo: band result lost");

    assert property (@(posedge clk) disable iff (!rst_n) !(pop && count == 2'd0))
        else $error("result_fifo: pop from an empty queue");
`endif

endmodule
