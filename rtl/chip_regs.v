// ============================================================================
// chip_regs.v: chip registers and band register bus
// ============================================================================

module chip_regs (
    input  wire         clk,
    input  wire         rst_n,

    // SPI requests, held in the spi_sck domain
    input  wire         request_toggle,
    input  wire [15:0]  request_command,
    input  wire [31:0]  request_wdata,
    input  wire         late_toggle,
    output reg          read_toggle,
    output reg  [31:0]  read_data,

    // Band register bus
    output reg  [3:0]   band_cfg_valid,
    output reg          band_cfg_write,
    output reg  [9:0]   band_cfg_addr,
    output reg  [31:0]  band_cfg_wdata,
    input  wire [3:0]   band_cfg_ready,
    input  wire [127:0] band_cfg_rdata,
    input  wire [3:0]   band_cfg_error,
    input  wire [3:0]   band_held,
    output reg  [3:0]   band_held_q,
    output reg  [3:0]   band_soft_reset,

    // Settings
    output reg          eval_enable,
    output reg  [23:0]  epoch_period,
    output reg  [4:0]   cmc_depth,
    output reg  [15:0]  cmc_threshold,
    output reg  [15:0]  sd_threshold,
    output reg  [15:0]  xb_threshold,
    output wire [63:0]  band_scale,
    output wire [99:0]  slot_config,

    // Status sources
    input  wire [7:0]   epoch_count,
    input  wire [8:0]   log_count,
    input  wire [3:0]   alarm_pins,
    input  wire         log_overflow,

    // Alarm log reads
    output reg          log_read_request,
    input  wire         log_read_ack,
    input  wire         log_read_present,
    input  wire [31:0]  log_read_data,
    output reg          log_pop
);

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------

    localparam [5:0] ADDR_CHIP_ID       = 6'h00;
    localparam [5:0] ADDR_CONTROL       = 6'h01;
    localparam [5:0] ADDR_EPOCH_PERIOD  = 6'h02;
    localparam [5:0] ADDR_SOFT_RESET    = 6'h03;
    localparam [5:0] ADDR_STATUS        = 6'h04;
    localparam [5:0] ADDR_EPOCH_COUNT   = 6'h05;
    localparam [5:0] ADDR_CMC_DEPTH     = 6'h06;
    localparam [5:0] ADDR_CMC_THRESHOLD = 6'h07;
    localparam [5:0] ADDR_SD_THRESHOLD  = 6'h08;
    localparam [5:0] ADDR_XB_THRESHOLD  = 6'h09;
    localparam [5:0] ADDR_LOG_COUNT     = 6'h0A;
    localparam [5:0] ADDR_LOG_DATA      = 6'h0B;
    localparam [5:0] ADDR_ALARM         = 6'h0C;

    localparam [31:0] CHIP_ID = 32'h434D4301;

    localparam [1:0] STATE_IDLE      = 2'd0;
    localparam [1:0] STATE_DECODE    = 2'd1;
    localparam [1:0] STATE_BAND_WAIT = 2'd2;
    localparam [1:0] STATE_LOG_WAIT  = 2'd3;

    // ------------------------------------------------------------------------
    // Request crossing
    // ------------------------------------------------------------------------

    wire request_sync;
    wire late_sync;

    cmc_sync u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request_toggle),
        .q     (request_sync)
    );

    cmc_sync u_late_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (late_toggle),
        .q     (late_sync)
    );

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------

    reg [15:0] band_scale_reg [0:3];
    reg [9:0]  slot_config_reg [0:9];

    genvar gi;
    generate
        for (gi = 0; gi < 4; gi = gi + 1) begin : g_scale
            assign band_scale[16*gi +: 16] = band_scale_reg[gi];
        end
        for (gi = 0; gi < 10; gi = gi + 1) begin : g_slot
            assign slot_config[10*gi +: 10] = slot_config_reg[gi];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Access decode
    // ------------------------------------------------------------------------

    reg [1:0]  state;
    reg        request_seen;
    reg        late_seen;
    reg        access_read;
    reg [14:0] access_addr;
    reg [31:0] access_wdata;

    wire [5:0] reg_addr    = access_addr[5:0];
    wire [1:0] access_band = access_addr[11:10];
    wire       target_chip = (access_addr[14:6] == 9'd0);
    wire       target_band = (access_addr[14:12] == 3'b100);

    wire scale_hit = (reg_addr[5:2] == 4'b0100);
    wire slot_hit  = (reg_addr[5:4] == 2'b10) && (reg_addr[3:0] < 4'd10);

    reg chip_hit;
    reg chip_writable;

    always @(*) begin
        chip_hit      = 1'b0;
        chip_writable = 1'b0;
        case (reg_addr)
            ADDR_CHIP_ID, ADDR_EPOCH_COUNT, ADDR_LOG_COUNT, ADDR_LOG_DATA, ADDR_ALARM: begin
                chip_hit = 1'b1;
            end
            ADDR_CONTROL, ADDR_EPOCH_PERIOD, ADDR_SOFT_RESET, ADDR_STATUS, ADDR_CMC_DEPTH,
            ADDR_CMC_THRESHOLD, ADDR_SD_THRESHOLD, ADDR_XB_THRESHOLD: begin
                chip_hit      = 1'b1;
                chip_writable = 1'b1;
            end
            default: begin
                chip_hit      = scale_hit | slot_hit;
                chip_writable = scale_hit | slot_hit;
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    reg        access_error;
    reg        late_read;
    reg        overflow_flag;
    reg [31:0] chip_read_value;
    reg [9:0]  slot_read_value;

    integer i;

    always @(*) begin
        slot_read_value = 10'd0;
        for (i = 0; i < 10; i = i + 1) begin
            if (reg_addr[3:0] == i[3:0]) begin
                slot_read_value = slot_config_reg[i];
            end
        end
    end

    always @(*) begin
        chip_read_value = 32'd0;
        case (reg_addr)
            ADDR_CHIP_ID:       chip_read_value = CHIP_ID;
            ADDR_CONTROL:       chip_read_value = {31'd0, eval_enable};
            ADDR_EPOCH_PERIOD:  chip_read_value = {8'd0, epoch_period};
            ADDR_SOFT_RESET:    chip_read_value = {28'd0, band_soft_reset};
            ADDR_STATUS:        chip_read_value = {21'd0, overflow_flag, late_read, access_error, 4'd0, band_held_q};
            ADDR_EPOCH_COUNT:   chip_read_value = {24'd0, epoch_count};
            ADDR_CMC_DEPTH:     chip_read_value = {27'd0, cmc_depth};
            ADDR_CMC_THRESHOLD: chip_read_value = {16'd0, cmc_threshold};
            ADDR_SD_THRESHOLD:  chip_read_value = {16'd0, sd_threshold};
            ADDR_XB_THRESHOLD:  chip_read_value = {16'd0, xb_threshold};
            ADDR_LOG_COUNT:     chip_read_value = {23'd0, log_count};
            ADDR_ALARM:         chip_read_value = {28'd0, alarm_pins};
            default: begin
                if (scale_hit) begin
                    chip_read_value = {16'd0, band_scale_reg[reg_addr[1:0]]};
                end else if (slot_hit) begin
                    chip_read_value = {22'd0, slot_read_value};
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Write values with their limits
    // ------------------------------------------------------------------------

    // Reserved bits are dropped before the limits apply
    wire [23:0] period_value = (access_wdata[23:0] < 24'd2048) ? 24'd2048 : access_wdata[23:0];

    wire [4:0]  depth_value  = (access_wdata[4:0] == 5'd0) ? 5'd1  :
                               (access_wdata[4:0] > 5'd24) ? 5'd24 :
                                                             access_wdata[4:0];

    // ------------------------------------------------------------------------
    // Access sequencer
    // ------------------------------------------------------------------------

    wire chip_write = (state == STATE_DECODE) && target_chip && !access_read && chip_hit && chip_writable;
    wire status_clear = chip_write && (reg_addr == ADDR_STATUS);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= STATE_IDLE;
            request_seen     <= 1'b0;
            late_seen        <= 1'b0;
            access_read      <= 1'b0;
            access_addr      <= 15'd0;
            access_wdata     <= 32'd0;
            read_toggle      <= 1'b0;
            read_data        <= 32'd0;
            band_cfg_valid   <= 4'd0;
            band_cfg_write   <= 1'b0;
            band_cfg_addr    <= 10'd0;
            band_cfg_wdata   <= 32'd0;
            log_read_request <= 1'b0;
            log_pop          <= 1'b0;
            access_error     <= 1'b0;
            late_read        <= 1'b0;
        end else begin
            log_read_request <= 1'b0;
            log_pop          <= 1'b0;

            if (status_clear && access_wdata[8]) begin
                access_error <= 1'b0;
            end
            if (late_sync != late_seen) begin
                late_seen <= late_sync;
                late_read <= 1'b1;
            end else if (status_clear && access_wdata[9]) begin
                late_read <= 1'b0;
            end

            case (state)
                STATE_IDLE: begin
                    if (request_sync != request_seen) begin
                        request_seen <= request_sync;
                        access_read  <= request_command[15];
                        access_addr  <= request_command[14:0];
                        access_wdata <= request_wdata;
                        state        <= STATE_DECODE;
                    end
                end

                STATE_DECODE: begin
                    if (target_band && !band_held_q[access_band]) begin
                        band_cfg_valid              <= 4'b0001 << access_band;
                        band_cfg_write              <= !access_read;
                        band_cfg_addr               <= access_addr[9:0];
                        band_cfg_wdata              <= access_wdata;
                        state                       <= STATE_BAND_WAIT;
                    end else if (target_chip && access_read && reg_addr == ADDR_LOG_DATA) begin
                        log_read_request <= 1'b1;
                        state            <= STATE_LOG_WAIT;
                    end else if (access_read) begin
                        read_data   <= (target_chip && chip_hit) ? chip_read_value : 32'd0;
                        read_toggle <= ~read_toggle;
                        if (!(target_chip && chip_hit)) begin
                            access_error <= 1'b1;
                        end
                        state <= STATE_IDLE;
                    end else begin
                        // A write to a read-only register is dropped quietly
                        if (!(target_chip && chip_hit)) begin
                            access_error <= 1'b1;
                        end
                        state <= STATE_IDLE;
                    end
                end

                STATE_BAND_WAIT: begin
                    if (band_cfg_ready[access_band]) begin
                        band_cfg_valid <= 4'd0;
                        if (access_read) begin
                            read_data   <= band_cfg_rdata[32*access_band +: 32];
                            read_toggle <= ~read_toggle;
                        end
                        if (band_cfg_error[access_band]) begin
                            access_error <= 1'b1;
                        end
                        state <= STATE_IDLE;
                    end else if (band_held_q[access_band]) begin
                        // The band went into reset and will not answer
                        band_cfg_valid <= 4'd0;
                        access_error   <= 1'b1;
                        if (access_read) begin
                            read_data   <= 32'd0;
                            read_toggle <= ~read_toggle;
                        end
                        state <= STATE_IDLE;
                    end
                end

                default: begin
                    // The read removes the record that it returns
                    if (log_read_ack) begin
                        read_data   <= log_read_data;
                        read_toggle <= ~read_toggle;
                        log_pop     <= log_read_present;
                        state       <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Settings and status
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            eval_enable     <= 1'b0;
            epoch_period    <= 24'd132990;
            band_soft_reset <= 4'd0;
            cmc_depth       <= 5'd10;
            cmc_threshold   <= 16'hFFFF;
            sd_threshold    <= 16'hFFFF;
            xb_threshold    <= 16'hFFFF;
            band_held_q     <= 4'd0;
            overflow_flag   <= 1'b0;
            for (i = 0; i < 4; i = i + 1) begin
                band_scale_reg[i] <= 16'd16384;
            end
            for (i = 0; i < 10; i = i + 1) begin
                slot_config_reg[i] <= 10'd0;
            end
        end else begin
            band_held_q <= band_held;

            if (log_overflow) begin
                overflow_flag <= 1'b1;
            end else if (status_clear && access_wdata[10]) begin
                overflow_flag <= 1'b0;
            end

            if (chip_write) begin
                case (reg_addr)
                    ADDR_CONTROL:       eval_enable     <= access_wdata[0];
                    ADDR_EPOCH_PERIOD:  epoch_period    <= period_value;
                    ADDR_SOFT_RESET:    band_soft_reset <= access_wdata[3:0];
                    ADDR_CMC_DEPTH:     cmc_depth       <= depth_value;
                    ADDR_CMC_THRESHOLD: cmc_threshold   <= access_wdata[15:0];
                    ADDR_SD_THRESHOLD:  sd_threshold    <= access_wdata[15:0];
                    ADDR_XB_THRESHOLD:  xb_threshold    <= access_wdata[15:0];
                    default: begin
                        for (i = 0; i < 4; i = i + 1) begin
                            if (scale_hit && reg_addr[1:0] == i[1:0]) begin
                                band_scale_reg[i] <= access_wdata[15:0];
                            end
                        end
                        for (i = 0; i < 10; i = i + 1) begin
                            if (slot_hit && reg_addr[3:0] == i[3:0]) begin
                                slot_config_reg[i] <= access_wdata[9:0];
                            end
                        end
                    end
                endcase
            end
        end
    end

endmodule
