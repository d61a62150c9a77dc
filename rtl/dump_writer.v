// ============================================================================
// dump_writer.v: writes latched epoch records into the dump buffer
// ============================================================================

module dump_writer #(
    parameter CHANNELS = 8
) (
    input  wire                    clk,
    input  wire                    rst_n,
    input  wire                    epoch_edge,

    output wire [2:0]              dump_select,
    input  wire [CHANNELS*32-1:0]  dump_words,

    output reg                     ram_write,
    output reg  [7:0]              ram_address,
    output reg  [31:0]             ram_wdata,
    output reg                     bank_ready
);

    // ------------------------------------------------------------------------
    // Sample counter
    // ------------------------------------------------------------------------

    reg [31:0] sample_count;
    reg [31:0] latched_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_count  <= 32'd0;
            latched_count <= 32'd0;
        end else begin
            sample_count <= sample_count + 32'd1;
            if (epoch_edge) begin
                latched_count <= sample_count;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write sequence
    // ------------------------------------------------------------------------

    localparam INDEX_BITS = $clog2(CHANNELS);

    reg       writing;
    reg       header;
    reg [3:0] channel;
    reg [2:0] word;
    reg       bank;

    wire last_word = (channel == CHANNELS - 1) && (word == 3'd7);

    assign dump_select = word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            writing     <= 1'b0;
            header      <= 1'b0;
            channel     <= 4'd0;
            word        <= 3'd0;
            bank        <= 1'b0;
            bank_ready  <= 1'b0;
            ram_write   <= 1'b0;
            ram_address <= 8'd0;
            ram_wdata   <= 32'd0;
        end else if (epoch_edge) begin
            writing   <= 1'b1;
            header    <= 1'b1;
            channel   <= 4'd0;
            word      <= 3'd0;
            ram_write <= 1'b0;
        end else if (writing) begin
            ram_write <= 1'b1;
            if (header) begin
                ram_address <= {bank, 7'd0};
                ram_wdata   <= latched_count;
                header      <= 1'b0;
            end else begin
                ram_address <= {bank, channel, word} + 8'd1;
                ram_wdata   <= dump_words[channel[INDEX_BITS-1:0]*32 +: 32];
                word        <= word + 3'd1;
                if (word == 3'd7) begin
                    channel <= channel + 4'd1;
                end
                if (last_word) begin
                    writing <= 1'b0;
                end
            end
        end else begin
            ram_write <= 1'b0;
            // The toggle flips on the edge that writes the last word
            if (ram_write) begin
                bank       <= ~bank;
                bank_ready <= ~bank_ready;
            end
        end
    end

endmodule
