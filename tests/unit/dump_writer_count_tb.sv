// ============================================================================
// dump_writer_count_tb.sv: dump headers past 2^25 samples
// ============================================================================

`timescale 1ns / 1ps

module dump_writer_count_tb;

    localparam int     CHANNELS  = 6;
    localparam real    PERIOD_NS = 24.437;

    // ------------------------------------------------------------------------
    // Unit under test
    // ------------------------------------------------------------------------

    reg                    clk;
    reg                    rst_n;
    reg                    epoch_edge;
    wire [2:0]             dump_select;
    reg  [CHANNELS*32-1:0] dump_words;
    wire                   ram_write;
    wire [7:0]             ram_address;
    wire [31:0]            ram_wdata;
    wire                   bank_ready;

    dump_writer #(
        .CHANNELS (CHANNELS)
    ) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .epoch_edge  (epoch_edge),
        .dump_select (dump_select),
        .dump_words  (dump_words),
        .ram_write   (ram_write),
        .ram_address (ram_address),
        .ram_wdata   (ram_wdata),
        .bank_ready  (bank_ready)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    // Latched words stand for each channel's correlators and phases
    function automatic bit [31:0] channel_word(int channel, int word);
        return 32'hC000_0000 | (32'(channel) << 8) | 32'(word);
    endfunction

    always @(*) begin
        for (int k = 0; k < CHANNELS; k++) dump_words[k*32 +: 32] = channel_word(k, dump_select);
    end

    // ------------------------------------------------------------------------
    // Reference
    // ------------------------------------------------------------------------

    int        errors;
    int        headers;
    bit        bad_reference;
    longint    edge_index;
    bit [31:0] expected_count [$];
    bit [7:0]  expected_address [$];
    bit [31:0] expected_data [$];
    bit        bank;
    bit        ready_expected;

    function automatic void fail(string text);
        errors++;
        $display("ERROR at sample %0d: %s", edge_index, text);
    endfunction

    // One bank per epoch edge: the header, then eight words a channel
    function automatic void expect_bank(bit [31:0] count);
        expected_address.push_back({bank, 7'd0});
        expected_data.push_back(bad_reference ? count + 32'd1 : count);
        for (int k = 0; k < CHANNELS; k++) begin
            for (int w = 0; w < 8; w++) begin
                expected_address.push_back({bank, 7'(1 + 8 * k + w)});
                expected_data.push_back(channel_word(k, w));
            end
        end
        bank = ~bank;
    endfunction

    // Edge n after the reset is the (n+1)th, and the count before its own
    // sample is n
    always @(posedge clk) begin
        if (rst_n) begin
            if (epoch_edge) expect_bank(32'(edge_index));
            edge_index <= edge_index + 1;
        end
    end

    always @(negedge clk) begin
        if (rst_n && ram_write) begin
            if (expected_address.size() == 0) begin
                fail($sformatf("write of %h to %h with no bank due", ram_wdata, ram_address));
            end else begin
                if (ram_address !== expected_address[0] || ram_wdata !== expected_data[0]) begin
                    fail($sformatf("write of %h to %h, expected %h to %h", ram_wdata, ram_address,
                                   expected_data[0], expected_address[0]));
                end
                if (ram_address[6:0] == 7'd0) headers++;
                void'(expected_address.pop_front());
                void'(expected_data.pop_front());
                if (expected_address.size() == 0) ready_expected = ~ready_expected;
            end
        end
        if (rst_n && !ram_write && bank_ready !== ready_expected) fail("bank_ready out of step with the banks");
    end

    // ------------------------------------------------------------------------
    // Epochs
    // ------------------------------------------------------------------------

    task automatic epoch_at(longint sample);
        while (edge_index < sample) @(negedge clk);
        epoch_edge = 1'b1;
        @(negedge clk);
        epoch_edge = 1'b0;
    endtask

    initial begin
        errors         = 0;
        headers        = 0;
        edge_index     = 0;
        bank           = 0;
        ready_expected = 0;
        bad_reference  = $test$plusargs("bad_reference");
        rst_n          = 1'b0;
        epoch_edge     = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // Every bit up to 24 set, then bit 25 alone. Bit 26 would take
        // twice as long again.
        epoch_at(64'd1000);
        epoch_at(64'h01FF_FFFF);
        epoch_at(64'h0200_0000 + 64'd200);
        repeat (120) @(negedge clk);

        if (expected_address.size() != 0) fail($sformatf("%0d words never written", expected_address.size()));
        if (headers != 3) fail($sformatf("%0d headers written, expected 3", headers));
        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("%0d errors", errors);
            $display("UNIT FAIL");
            $error("UNIT FAIL");
        end
        $finish;
    end

endmodule
