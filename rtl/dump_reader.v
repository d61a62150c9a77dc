// ============================================================================
// dump_reader.v: reads each dump bank into the core-side stream
// ============================================================================

module dump_reader #(
    parameter CHANNELS = 8
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire                 epoch_strobe,
    input  wire [7:0]           epoch_number,
    input  wire                 bank_ready_sync,
    input  wire [CHANNELS-1:0]  sample_enabled,

    output reg                  ram_read,
    output reg  [7:0]           ram_address,
    input  wire [31:0]          ram_rdata,

    output reg                  stream_header,
    output reg                  stream_valid,
    output reg  [3:0]           stream_channel,
    output reg  [2:0]           stream_word,
    output reg  [31:0]          stream_data,
    output reg  [7:0]           stream_epoch,
    output reg  [CHANNELS-1:0]  stream_enabled,

    output reg                  engine_active
);

    // Channel 0 starts this many cycles after the header, time enough for
    // the nominal phase products
    localparam [5:0] HEADER_GAP = 6'd32;

    // ------------------------------------------------------------------------
    // Epoch number and bank arrival
    // ------------------------------------------------------------------------

    reg [7:0] epoch_held;
    reg       bank_seen;

    wire bank_arrived = bank_ready_sync != bank_seen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            epoch_held <= 8'd0;
            bank_seen  <= 1'b0;
        end else begin
            bank_seen <= bank_ready_sync;
            if (epoch_strobe) begin
                epoch_held <= epoch_number;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read sequence
    // ------------------------------------------------------------------------

    reg       reading;
    reg       bank;
    reg [5:0] gap_count;
    reg [3:0] channel;
    reg [2:0] word;

    reg       issue_header;
    reg       issue_valid;
    reg [3:0] issue_channel;
    reg [2:0] issue_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading        <= 1'b0;
            bank           <= 1'b0;
            gap_count      <= 6'd0;
            channel        <= 4'd0;
            word           <= 3'd0;
            ram_read       <= 1'b0;
            ram_address    <= 8'd0;
            issue_header   <= 1'b0;
            issue_valid    <= 1'b0;
            issue_channel  <= 4'd0;
            issue_word     <= 3'd0;
            stream_epoch   <= 8'd0;
            stream_enabled <= {CHANNELS{1'b0}};
        end else if (bank_arrived && !reading) begin
            // The bank written last is the one before the toggle changed
            reading        <= 1'b1;
            bank           <= bank_seen;
            gap_count      <= 6'd1;
            channel        <= 4'd0;
            word           <= 3'd0;
            ram_read       <= 1'b1;
            ram_address    <= {bank_seen, 7'd0};
            issue_header   <= 1'b1;
            issue_valid    <= 1'b0;
            stream_epoch   <= epoch_held;
            stream_enabled <= sample_enabled;
        end else if (reading && gap_count != HEADER_GAP) begin
            gap_count    <= gap_count + 6'd1;
            ram_read     <= 1'b0;
            issue_header <= 1'b0;
            issue_valid  <= 1'b0;
        end else if (reading) begin
            ram_read      <= 1'b1;
            ram_address   <= {bank, channel, word} + 8'd1;
            issue_header  <= 1'b0;
            issue_valid   <= 1'b1;
            issue_channel <= channel;
            issue_word    <= word;
            word          <= word + 3'd1;
            if (word == 3'd7) begin
                channel <= channel + 4'd1;
                if (channel == CHANNELS - 1) begin
                    reading <= 1'b0;
                end
            end
        end else begin
            ram_read     <= 1'b0;
            issue_header <= 1'b0;
            issue_valid  <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Stream, aligned with the registered read data
    // ------------------------------------------------------------------------

    reg       read_header;
    reg       read_valid;
    reg [3:0] read_channel;
    reg [2:0] read_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_header    <= 1'b0;
            read_valid     <= 1'b0;
            read_channel   <= 4'd0;
            read_word      <= 3'd0;
            stream_header  <= 1'b0;
            stream_valid   <= 1'b0;
            stream_channel <= 4'd0;
            stream_word    <= 3'd0;
            stream_data    <= 32'd0;
        end else begin
            read_header    <= issue_header;
            read_valid     <= issue_valid;
            read_channel   <= issue_channel;
            read_word      <= issue_word;
            stream_header  <= read_header;
            stream_valid   <= read_valid;
            stream_channel <= read_channel;
            stream_word    <= read_word;
            if (read_header || read_valid) begin
                stream_data <= ram_rdata;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Clock enable of the loop engine and monitor
    // ------------------------------------------------------------------------

    // Held on for 64 cycles past the last read, longer than either pipeline
    reg [6:0] drain_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_count   <= 7'd0;
            engine_active <= 1'b0;
        end else if (reading || bank_arrived) begin
            drain_count   <= 7'd64;
            engine_active <= 1'b1;
        end else if (drain_count != 7'd0) begin
            drain_count   <= drain_count - 7'd1;
            engine_active <= 1'b1;
        end else begin
            engine_active <= 1'b0;
        end
    end

endmodule
