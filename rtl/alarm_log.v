// ============================================================================
// alarm_log.v: alarm record log and alarm pins
// ============================================================================

module alarm_log (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        eval_enable,

    // Records from the gated evaluation logic
    input  wire        cmc_record_valid,
    input  wire [31:0] cmc_record,
    input  wire        eval_record_valid,
    input  wire [31:0] eval_record,
    output wire        record_space,
    input  wire        pins_update,
    input  wire [3:0]  pins,

    // Register access
    input  wire        log_read_request,
    output reg         log_read_ack,
    output reg         log_read_present,
    output reg  [31:0] log_read_data,
    input  wire        log_pop,
    output reg  [8:0]  log_count,
    output reg         log_overflow,

    // Log SRAM
    output reg         ram_en,
    output reg         ram_write,
    output reg  [7:0]  ram_addr,
    output reg  [31:0] ram_wdata,
    input  wire [31:0] ram_rdata,

    output reg  [3:0]  alarm
);

    integer i;

    // ------------------------------------------------------------------------
    // Gated source qualification
    // ------------------------------------------------------------------------

    // The evaluation logic stops on a clock gate, so its outputs hold after
    // its last edge. Each is taken once, in the cycle after an edge that the
    // gate passed.
    reg source_clocked;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            source_clocked <= 1'b0;
        end else begin
            source_clocked <= eval_enable;
        end
    end

    wire cmc_push  = cmc_record_valid && source_clocked;
    wire eval_push = eval_record_valid && source_clocked;

    // ------------------------------------------------------------------------
    // Record queue
    // ------------------------------------------------------------------------

    reg  [31:0] queue [0:3];
    reg  [1:0]  queue_write;
    reg  [1:0]  queue_read;
    reg  [2:0]  queue_count;
    reg         fetch_pending;
    reg         fetch_wait;
    reg         fetch_data;
    reg         fetch_load;
    reg  [31:0] ram_read_word;

    wire        fetch_busy = fetch_pending || fetch_wait || fetch_data || fetch_load;

    wire        drain = (queue_count != 3'd0) && !fetch_pending;
    wire [2:0]  queue_pushes = {2'b00, cmc_push} + {2'b00, eval_push};

    assign record_space = (queue_count <= 3'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 2'd0;
            queue_read  <= 2'd0;
            queue_count <= 3'd0;
            for (i = 0; i < 4; i = i + 1) begin
                queue[i] <= 32'd0;
            end
        end else begin
            if (cmc_push) begin
                queue[queue_write] <= cmc_record;
            end
            if (eval_push) begin
                queue[queue_write + {1'b0, cmc_push}] <= eval_record;
            end
            queue_write <= queue_write + queue_pushes[1:0];
            if (drain) begin
                queue_read <= queue_read + 2'd1;
            end
            queue_count <= queue_count + queue_pushes - {2'b00, drain};
        end
    end

    // ------------------------------------------------------------------------
    // Log pointers and head record
    // ------------------------------------------------------------------------

    reg  [7:0]  head_pointer;
    reg  [7:0]  tail_pointer;
    reg  [31:0] head_record;
    reg         read_pending;

    wire        log_full   = log_count[8];
    wire        store      = drain && !log_full;
    wire        take       = log_pop && !fetch_busy;
    wire [8:0]  count_next = log_count + {8'd0, store} - {8'd0, take};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_pointer     <= 8'd0;
            tail_pointer     <= 8'd0;
            head_record      <= 32'd0;
            log_count        <= 9'd0;
            log_overflow     <= 1'b0;
            fetch_pending    <= 1'b0;
            fetch_wait       <= 1'b0;
            fetch_data       <= 1'b0;
            fetch_load       <= 1'b0;
            ram_read_word    <= 32'd0;
            read_pending     <= 1'b0;
            log_read_ack     <= 1'b0;
            log_read_present <= 1'b0;
            log_read_data    <= 32'd0;
            ram_en           <= 1'b0;
            ram_write        <= 1'b0;
            ram_addr         <= 8'd0;
            ram_wdata        <= 32'd0;
        end else begin
            log_overflow <= drain && log_full;
            log_count    <= count_next;
            log_read_ack <= 1'b0;

            // SRAM port: a head fetch goes before queued records
            ram_en    <= fetch_pending || store;
            ram_write <= !fetch_pending;
            ram_addr  <= fetch_pending ? head_pointer : tail_pointer;
            ram_wdata <= queue[queue_read];

            if (store) begin
                tail_pointer <= tail_pointer + 8'd1;
                if (log_count == 9'd0) begin
                    head_record <= queue[queue_read];
                end
            end

            // Fetch: address registered, SRAM read, data registered, head
            fetch_wait    <= fetch_pending;
            fetch_data    <= fetch_wait;
            fetch_load    <= fetch_data;
            ram_read_word <= ram_rdata;
            if (fetch_pending) begin
                fetch_pending <= 1'b0;
            end
            if (fetch_load) begin
                head_record <= ram_read_word;
            end

            if (take) begin
                head_pointer <= head_pointer + 8'd1;
                if (count_next != 9'd0) begin
                    fetch_pending <= 1'b1;
                end
            end

            // Reads see every record stored up to the cycle of the request
            if (log_read_request) begin
                read_pending <= 1'b1;
            end
            if (read_pending && !fetch_busy) begin
                read_pending     <= 1'b0;
                log_read_ack     <= 1'b1;
                log_read_present <= (log_count != 9'd0);
                log_read_data    <= (log_count != 9'd0) ? head_record : 32'd0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Alarm pins
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            alarm <= 4'd0;
        end else if (pins_update && source_clocked) begin
            alarm <= pins;
        end
    end

`ifndef SYNTHESIS
    assert property (@(posedge clk) disable iff (!rst_n) queue_count + queue_pushes <= 3'd4)
        else $error("alarm_log: record queue overrun");

    assert property (@(posedge clk) disable iff (!rst_n)
                     !(log_pop && (fetch_busy || log_count == 9'd0)))
        else $error("alarm_log: pop without a head record");
`endif

endmodule
