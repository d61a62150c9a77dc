// ============================================================================
// spi_slave.v: SPI mode 0 frame logic
// ============================================================================

module spi_slave (
    input  wire        spi_clk,
    input  wire        frame_rst_n,
    input  wire        rst_n,

    input  wire        spi_mosi,
    output reg         spi_miso,

    output reg         request_toggle,
    output reg  [15:0] request_command,
    output reg  [31:0] request_wdata,
    output reg         late_toggle,

    input  wire        read_toggle,
    input  wire [31:0] read_data
);

    // ------------------------------------------------------------------------
    // Read data toggle from core_clk
    // ------------------------------------------------------------------------

    wire read_toggle_sync;

    cmc_sync u_read_sync (
        .clk   (spi_clk),
        .rst_n (rst_n),
        .d     (read_toggle),
        .q     (read_toggle_sync)
    );

    // ------------------------------------------------------------------------
    // Frame state, cleared while spi_cs_n is high
    // ------------------------------------------------------------------------

    reg  [5:0]  edge_count;
    reg         frame_read;
    reg  [46:0] mosi_shift;
    reg         read_mark;

    always @(posedge spi_clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            edge_count <= 6'd0;
            frame_read <= 1'b0;
            mosi_shift <= 47'd0;
            read_mark  <= 1'b0;
        end else begin
            if (edge_count != 6'd63) begin
                edge_count <= edge_count + 6'd1;
            end

            if (edge_count == 6'd0) begin
                frame_read <= spi_mosi;
            end

            if (edge_count < 6'd47) begin
                mosi_shift <= {mosi_shift[45:0], spi_mosi};
            end

            // Toggle state as the read request leaves, to tell its answer apart
            if (edge_count == 6'd15) begin
                read_mark <= read_toggle_sync;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Requests, cleared by the core reset only
    // ------------------------------------------------------------------------

    always @(posedge spi_clk or negedge rst_n) begin
        if (!rst_n) begin
            request_toggle  <= 1'b0;
            request_command <= 16'd0;
            request_wdata   <= 32'd0;
        end else begin
            // Read request after the command
            if (edge_count == 6'd15 && frame_read) begin
                request_toggle  <= ~request_toggle;
                request_command <= {mosi_shift[14:0], spi_mosi};
            end

            // Write request after the last data bit
            if (edge_count == 6'd47 && !frame_read) begin
                request_toggle  <= ~request_toggle;
                request_command <= mosi_shift[46:31];
                request_wdata   <= {mosi_shift[30:0], spi_mosi};
            end
        end
    end

    // ------------------------------------------------------------------------
    // MISO, launched on the falling edge
    // ------------------------------------------------------------------------

    reg [30:0] miso_shift;

    wire read_returned = (read_toggle_sync != read_mark);
    wire first_bit     = frame_read && (edge_count == 6'd24);

    always @(negedge spi_clk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            spi_miso   <= 1'b0;
            miso_shift <= 31'd0;
        end else if (first_bit) begin
            if (read_returned) begin
                spi_miso   <= read_data[31];
                miso_shift <= read_data[30:0];
            end else begin
                spi_miso   <= 1'b1;
                miso_shift <= {31{1'b1}};
            end
        end else if (frame_read && edge_count > 6'd24 && edge_count < 6'd56) begin
            spi_miso   <= miso_shift[30];
            miso_shift <= {miso_shift[29:0], 1'b0};
        end else begin
            spi_miso <= 1'b0;
        end
    end

    // Late read, reported to core_clk by a toggle
    always @(negedge spi_clk or negedge rst_n) begin
        if (!rst_n) begin
            late_toggle <= 1'b0;
        end else if (first_bit && !read_returned) begin
            late_toggle <= ~late_toggle;
        end
    end

endmodule
