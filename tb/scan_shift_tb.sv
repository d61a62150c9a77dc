// ============================================================================
// scan_shift_tb.sv: pattern through every scan chain of a netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef CHIP
    localparam int CHAINS = 10;
`else
    localparam int CHAINS = 2;
`endif

    localparam real PERIOD = 40.0;

    // Cycles shifted beyond the longest chain, all of them compared
    localparam int EXTRA = 200;

    // ========================================================================
    // Pins
    // ========================================================================

    reg                core_clk  = 1'b0;
    reg                rst_n     = 1'b0;
    reg                test_mode = 1'b1;
    reg                scan_en   = 1'b1;
    reg  [CHAINS-1:0]  scan_in   = '0;
    wire [CHAINS-1:0]  scan_out;

    // Sample and SPI clocks are held low in scan_shift, and the chip select
    // stays high for the whole run
    reg                sample_clk = 1'b0;
    reg                spi_sck    = 1'b0;
    reg                spi_cs_n   = 1'b1;

    always #(PERIOD / 2) core_clk = ~core_clk;

`ifdef CHIP
    wire       spi_miso;
    wire [3:0] alarm;

    cmc_chip dut (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out),
        .adc0_clk  (sample_clk),
        .adc0_i    (2'b00),
        .adc0_q    (2'b00),
        .adc1_clk  (sample_clk),
        .adc1_i    (2'b00),
        .adc1_q    (2'b00),
        .adc2_clk  (sample_clk),
        .adc2_i    (2'b00),
        .adc2_q    (2'b00),
        .adc3_clk  (sample_clk),
        .adc3_i    (2'b00),
        .adc3_q    (2'b00),
        .spi_sck   (spi_sck),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .alarm     (alarm)
    );
`else
    wire        cfg_ready;
    wire [31:0] cfg_rdata;
    wire        cfg_error;
    wire        res_valid;
    wire [3:0]  res_channel;
    wire [7:0]  res_epoch;
    wire [23:0] res_sd;
    wire [31:0] res_cmc;
    wire [4:0]  res_depth;
    wire [4:0]  res_flags;
    wire        held;

    cmc_band dut (
        .core_clk     (core_clk),
        .adc_clk      (sample_clk),
        .rst_n        (rst_n),
        .adc_i        (2'b00),
        .adc_q        (2'b00),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out),
        .epoch_strobe (1'b0),
        .epoch_number (8'd0),
        .cfg_valid    (1'b0),
        .cfg_write    (1'b0),
        .cfg_addr     (10'd0),
        .cfg_wdata    (32'd0),
        .cfg_ready    (cfg_ready),
        .cfg_rdata    (cfg_rdata),
        .cfg_error    (cfg_error),
        .res_valid    (res_valid),
        .res_channel  (res_channel),
        .res_epoch    (res_epoch),
        .res_sd       (res_sd),
        .res_cmc      (res_cmc),
        .res_depth    (res_depth),
        .res_flags    (res_flags),
        .soft_reset   (1'b0),
        .held         (held)
    );
`endif

    // ========================================================================
    // Chain lengths from the netlist trace
    // ========================================================================

    int cycles [CHAINS];
    int registers [CHAINS];
    bit inverted [CHAINS];
    int longest = 0;
    int chains_given;

    task automatic read_lengths();
        int value;
        if (!$value$plusargs("chains=%d", chains_given) || chains_given != CHAINS)
            $fatal(1, "scan shift: the trace gives no length for %0d chains", CHAINS);
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("cycles_%0d=%%d", chain), cycles[chain]))
                $fatal(1, "scan shift: no length for chain %0d", chain);
            if (!$value$plusargs($sformatf("registers_%0d=%%d", chain), registers[chain]))
                $fatal(1, "scan shift: no register count for chain %0d", chain);
            if (!$value$plusargs($sformatf("inverted_%0d=%%d", chain), value))
                $fatal(1, "scan shift: no polarity for chain %0d", chain);
            inverted[chain] = value[0];
            if (cycles[chain] > longest)
                longest = cycles[chain];
            if (registers[chain] > longest)
                longest = registers[chain];
        end
    endtask

    // ========================================================================
    // Shift
    // ========================================================================

    bit   stimulus [CHAINS][$];
    logic response [CHAINS][$];

    // One pseudo-random stream a chain, so that any shift or inversion shows
    function automatic bit [31:0] lfsr_step(bit [31:0] state);
        return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    task automatic shift(int total);
        bit [31:0] state [CHAINS];
        for (int chain = 0; chain < CHAINS; chain++)
            state[chain] = 32'h1D872B41 + 32'h01000193 * chain;

        // scan_out is sampled and scan_in changes a quarter period before each
        // rising edge, which gives a falling-edge register at the head of a
        // chain its own shift cycle
        @(posedge core_clk);
        for (int step = 0; step < total; step++) begin
            #(3 * PERIOD / 4);
            for (int chain = 0; chain < CHAINS; chain++) begin
                response[chain].push_back(scan_out[chain]);
                state[chain] = lfsr_step(state[chain]);
                scan_in[chain] = state[chain][0];
                stimulus[chain].push_back(state[chain][0]);
            end
            @(posedge core_clk);
        end
    endtask

    // ========================================================================
    // Judgement
    // ========================================================================

    // Smallest delay at which the output follows the input, or -1
    function automatic int measured_delay(int chain, int total, output bit flipped);
        for (int delay = 0; delay + 64 <= total; delay++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                bit matched = 1;
                for (int step = delay; step < total && matched; step++)
                    matched = (response[chain][step] === (stimulus[chain][step - delay] ^ polarity[0]));
                if (matched) begin
                    flipped = polarity[0];
                    return delay;
                end
            end
        end
        return -1;
    endfunction

    initial begin
        int  total;
        int  failures;
        int  unknown;
        int  mismatches;
        int  delay;
        bit  flipped;
        bit  passed;
        string found;

        read_lengths();
        total = longest + EXTRA;
        failures = 0;

        // Reset pulse, then shift with rst_n high
        #(5 * PERIOD + PERIOD / 4);
        rst_n = 1'b1;
        #(2 * PERIOD);
        shift(total);

        // Every chain must shift exactly one cycle per register
        for (int chain = 0; chain < CHAINS; chain++) begin
            unknown = 0;
            mismatches = 0;
            for (int step = registers[chain]; step < total; step++) begin
                if ($isunknown(response[chain][step]))
                    unknown++;
                else if (response[chain][step] !== (stimulus[chain][step - registers[chain]] ^ inverted[chain]))
                    mismatches++;
            end
            delay = measured_delay(chain, total, flipped);
            if (delay < 0)
                found = "no delay matches";
            else
                found = $sformatf("follows after %0d%s", delay, flipped ? " inverted" : "");
            passed = unknown == 0 && mismatches == 0 && cycles[chain] == registers[chain];
            $display("chain %0d  %0d registers  traced %0d cycles  %s  %0d unknown  %0d mismatches  %s",
                     chain, registers[chain], cycles[chain], found, unknown, mismatches,
                     passed ? "PASS" : "FAIL");
            if (!passed)
                failures++;
        end

        if (failures != 0)
            $error("scan shift: %0d of %0d chains FAIL", failures, CHAINS);
        else
            $display("scan shift: %0d chains PASS, %0d cycles shifted", CHAINS, total);
        $finish;
    end

endmodule
