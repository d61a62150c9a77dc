// ============================================================================
// cmc_chip_harness.sv: clocks, SPI master and sample sources
// ============================================================================

// Chip register addresses
localparam int REG_CHIP_ID       = 'h00;
localparam int REG_CONTROL       = 'h01;
localparam int REG_EPOCH_PERIOD  = 'h02;
localparam int REG_SOFT_RESET    = 'h03;
localparam int REG_STATUS        = 'h04;
localparam int REG_EPOCH_COUNT   = 'h05;
localparam int REG_CMC_DEPTH     = 'h06;
localparam int REG_CMC_THRESHOLD = 'h07;
localparam int REG_SD_THRESHOLD  = 'h08;
localparam int REG_XB_THRESHOLD  = 'h09;
localparam int REG_LOG_COUNT     = 'h0A;
localparam int REG_LOG_DATA      = 'h0B;
localparam int REG_ALARM         = 'h0C;
localparam int REG_BAND_SCALE    = 'h10;
localparam int REG_SLOT_CONFIG   = 'h20;

// Band register offsets
localparam int BAND_INFO      = 'h000;
localparam int IF_WORD        = 'h001;
localparam int CHIP_WORD      = 'h002;
localparam int CODE_RATIO     = 'h003;
localparam int PLL_GAIN       = 'h004;
localparam int DLL_GAIN       = 'h005;
localparam int G1_TAPS        = 'h006;
localparam int G1_INIT        = 'h007;
localparam int G1_OUTPUT      = 'h008;
localparam int G1_LENGTH      = 'h009;
localparam int G2_TAPS        = 'h00A;
localparam int CODE_LENGTH    = 'h00B;
localparam int CHANNEL_ENABLE = 'h00C;
localparam int LOOP_CLOSE     = 'h00D;
localparam int LOCK_THRESHOLD = 'h00E;
localparam int LATCH_COUNT    = 'h00F;
localparam int CARRIER_WORD   = 'h0;
localparam int CODE_WORD      = 'h1;
localparam int G2_INIT        = 'h2;
localparam int G2_OUTPUT      = 'h3;

localparam int STATUS_ACCESS_ERROR = 8;
localparam int STATUS_LATE_READ    = 9;
localparam int STATUS_LOG_OVERFLOW = 10;

function automatic int band_address(int band, int offset);
    return 'h4000 + 'h400 * band + offset;
endfunction

function automatic int channel_address(int band, int channel, int offset);
    return 'h4000 + 'h400 * band + 'h100 + 16 * channel + offset;
endfunction

// ============================================================================
// Pads
// ============================================================================

reg        core_clk  = 1'b0;
reg        rst_n     = 1'b0;
reg        test_mode = 1'b0;
reg        scan_en   = 1'b0;
reg  [9:0] scan_in   = 10'd0;
wire [9:0] scan_out;
reg        adc_clk [4];
reg  [1:0] adc_i [4];
reg  [1:0] adc_q [4];
reg        spi_sck   = 1'b0;
reg        spi_cs_n  = 1'b1;
reg        spi_mosi  = 1'b0;
wire       spi_miso;
wire [3:0] alarm;

// ============================================================================
// Core clock
// ============================================================================

// Rising edges fall on whole multiples of the period, and the cycle count
// is raised just before each one, so a process woken by the edge sees it.
longint core_ps = 7519;
longint cycle   = 0;
bit     clocks_started = 0;

initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
        core_ps = longint'(period_ns * 1000.0);
    clocks_started = 1;
    forever begin
        #(core_ps - core_ps / 2);
        cycle = cycle + 1;
        core_clk = 1'b1;
        #(core_ps / 2);
        core_clk = 1'b0;
    end
end

// ============================================================================
// Sample clocks
// ============================================================================

// Four sample periods last exactly 13 core periods (40.92 MHz against
// 132.99 MHz), so each band sees the same clock phases every 13 core cycles.
// An epoch of 2080 core cycles then holds exactly 640 samples, and the
// latched sample count steps by 640 with no slip.
longint adc_origin [4]  = '{0, 0, 0, 0};
bit     adc_run [4]     = '{0, 0, 0, 0};
longint adc_samples [4] = '{0, 0, 0, 0};
bit     samples_ready   = 0;

// The bands share one phase unless a run moves one. Every distinct sample
// edge costs the simulators a time step, and with four phases the runs
// took twice as long.
int     adc_offset_ps [4] = '{600, 600, 600, 600};

function automatic longint adc_edge_time(int band, longint index, bit falling);
    if (falling)
        return adc_origin[band] + ((2 * index + 1) * 13 * core_ps) / 8;
    return adc_origin[band] + (index * 13 * core_ps) / 4;
endfunction

// Offsets between 400 ps and 1480 ps keep every sample edge at least 400 ps
// from any core clock edge, so neither simulator has to order equal times.
function automatic longint next_adc_origin(int offset_ps);
    longint base;
    base = ($time / (13 * core_ps) + 2) * 13 * core_ps;
    return base + offset_ps;
endfunction

for (genvar b = 0; b < 4; b++) begin : g_adc
    initial begin
        longint index;
        longint edge_time;
        adc_clk[b] = 1'b0;
        adc_i[b]   = 2'b00;
        adc_q[b]   = 2'b00;
        wait (samples_ready);
        forever begin
            if (!adc_run[b]) begin
                wait (adc_run[b]);
                index = 0;
            end
            edge_time = adc_edge_time(b, index, 1'b0);
            if (edge_time > $time)
                #(edge_time - $time);
            adc_clk[b] = 1'b1;
            edge_time = adc_edge_time(b, index, 1'b1);
            #(edge_time - $time);
            adc_clk[b] = 1'b0;
            adc_samples[b] = adc_samples[b] + 1;
            drive_sample(b);
            index = index + 1;
        end
    end
end

task automatic start_adc(int band, int offset_ps);
    adc_origin[band] = next_adc_origin(offset_ps);
    adc_run[band]    = 1'b1;
endtask

// Restart at the next core edge plus an offset, at one-cycle resolution
task automatic start_adc_now(int band, int offset_ps);
    adc_origin[band] = ($time / core_ps + 1) * core_ps + offset_ps;
    adc_run[band]    = 1'b1;
endtask

task automatic stop_adc(int band);
    adc_run[band] = 1'b0;
endtask

// ============================================================================
// Sample sources
// ============================================================================

// Open-loop runs need only activity on the inputs, because the phases follow
// the programmed words. The workload run sends C/A-coded satellites.
bit        signal_on = 0;
bit [15:0] noise_state [4] = '{16'hACE1, 16'h1D2B, 16'h7F31, 16'h5A0F};

localparam int SATELLITES = 4;
bit     ca_code [8][1023];
longint sat_carrier_word [4][SATELLITES];
longint sat_carrier_phase [4][SATELLITES];
longint code_start_sample [4];
int     sat_prn [4][SATELLITES];

// Channel 0 of each band sees one strong satellite among three weak ones
int     sat_amplitude [SATELLITES] = '{8, 1, 1, 1};

// Sine of a 5-bit phase, amplitude 64
int sine_table [32] = '{0, 12, 24, 36, 45, 53, 59, 63, 64, 63, 59, 53, 45, 36, 24, 12,
                        0, -12, -24, -36, -45, -53, -59, -63, -64, -63, -59, -53, -45, -36, -24, -12};

function automatic bit [15:0] noise_step(bit [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
endfunction

function automatic bit [1:0] quantize(int value, int threshold);
    bit sign;
    bit big;
    sign = (value < 0);
    big  = ((value < 0) ? -value : value) > threshold;
    return {sign, big};
endfunction

task automatic drive_sample(int band);
    int in_phase;
    int quadrature;
    int phase_index;
    int chip;
    int noise_i;
    int noise_q;
    longint code_samples;

    noise_state[band] = noise_step(noise_step(noise_state[band]));
    if (!signal_on) begin
        adc_i[band] = noise_state[band][1:0];
        adc_q[band] = noise_state[band][3:2];
        return;
    end

    in_phase   = 0;
    quadrature = 0;
    code_samples = adc_samples[band] - code_start_sample[band];
    for (int s = 0; s < SATELLITES; s++) begin
        sat_carrier_phase[band][s] = (sat_carrier_phase[band][s] + sat_carrier_word[band][s]) & 64'hFFFF_FFFF;
        phase_index = int'(sat_carrier_phase[band][s] >> 27);
        chip = int'(((code_samples % 40920) + 40920) % 40920 / 40);
        if (ca_code[sat_prn[band][s]][chip]) begin
            in_phase   -= sine_table[(phase_index + 8) % 32] * sat_amplitude[s] / 4;
            quadrature -= sine_table[phase_index] * sat_amplitude[s] / 4;
        end else begin
            in_phase   += sine_table[(phase_index + 8) % 32] * sat_amplitude[s] / 4;
            quadrature += sine_table[phase_index] * sat_amplitude[s] / 4;
        end
    end
    noise_i = (int'(noise_state[band][7:0]) - 128) / 4;
    noise_q = (int'(noise_state[band][15:8]) - 128) / 4;
    adc_i[band] = quantize(in_phase + noise_i, 64);
    adc_q[band] = quantize(quadrature + noise_q, 64);
endtask

// GPS C/A codes for PRN 1 to 8, from G1 and the G2 phase taps
task automatic build_ca_codes();
    int tap_a [8] = '{2, 3, 4, 5, 1, 2, 1, 2};
    int tap_b [8] = '{6, 7, 8, 9, 9, 10, 8, 9};
    bit [10:1] g1;
    bit [10:1] g2;
    bit feedback1;
    bit feedback2;
    for (int prn = 0; prn < 8; prn++) begin
        g1 = '1;
        g2 = '1;
        for (int chip = 0; chip < 1023; chip++) begin
            ca_code[prn][chip] = g1[10] ^ g2[tap_a[prn]] ^ g2[tap_b[prn]];
            feedback1 = g1[3] ^ g1[10];
            feedback2 = g2[2] ^ g2[3] ^ g2[6] ^ g2[8] ^ g2[9] ^ g2[10];
            g1 = {g1[9:1], feedback1};
            g2 = {g2[9:1], feedback2};
        end
    end
endtask

// ============================================================================
// SPI master
// ============================================================================

localparam longint SCK_HALF_PS = 20000;

longint    frame_start_cycle;
bit [63:0] frame_bits;

// Keep pin changes driven by the bench off the core clock edges
task automatic clear_core_edge();
    longint phase;
    phase = $time % core_ps;
    if (phase < 100 || (phase > core_ps / 2 - 100 && phase < core_ps / 2 + 100) || phase > core_ps - 100)
        #300;
endtask

// Frames start 1 ns after a core edge whose cycle is a multiple of 13, so
// two frames started a whole number of 13-cycle steps apart see the same
// clock phases and take the same number of cycles to act.
task automatic align_frame();
    @(posedge core_clk);
    while (cycle % 13 != 0)
        @(posedge core_clk);
    #1000;
endtask

task automatic wait_cycle_aligned(longint target);
    while (cycle < target)
        @(posedge core_clk);
    #1000;
endtask

// One process drives every frame, and the tasks below only hand it a
// request, so each call site stays small. A request starts at once, on the
// next 13-cycle step, or on a given 13-cycle step.
localparam int START_NOW     = 0;
localparam int START_ALIGNED = 1;
localparam int START_AT      = 2;

int        request_start;
longint    request_cycle;
int        request_edges;
bit [55:0] request_bits;
longint    request_half;
bit        request_busy = 0;
bit [31:0] request_word;

initial begin
    bit [63:0] captured;
    forever begin
        wait (request_busy);
        if (request_start == START_ALIGNED)
            align_frame();
        else if (request_start == START_AT)
            wait_cycle_aligned(request_cycle);
        captured = '0;
        frame_start_cycle = cycle;
        spi_cs_n = 1'b0;
        spi_mosi = request_bits[55];
        #(request_half);
        for (int i = 0; i < request_edges; i++) begin
            spi_sck  = 1'b1;
            captured = {captured[62:0], spi_miso};
            #(request_half);
            spi_sck  = 1'b0;
            spi_mosi = (i < 55) ? request_bits[54 - i] : 1'b0;
            #(request_half);
        end
        clear_core_edge();
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(2 * SCK_HALF_PS);
        clear_core_edge();
        request_word = captured[31:0];
        frame_bits   = captured;
        request_busy = 1'b0;
    end
end

task automatic spi_request(input int start, input int edges, input bit [55:0] mosi_bits,
                           output bit [31:0] miso_word, input longint half_ps = SCK_HALF_PS);
    request_start = start;
    request_edges = edges;
    request_bits  = mosi_bits;
    request_half  = half_ps;
    request_busy  = 1'b1;
    wait (!request_busy);
    miso_word = request_word;
endtask

// Frames of any length, started at once
task automatic spi_frame(input int edges, input bit [55:0] mosi_bits, output bit [31:0] miso_word,
                         input longint half_ps = SCK_HALF_PS);
    spi_request(START_NOW, edges, mosi_bits, miso_word, half_ps);
endtask

task automatic spi_write_now(int address, bit [31:0] data);
    bit [31:0] unused;
    spi_request(START_NOW, 48, {1'b0, 15'(address), data, 8'h00}, unused);
endtask

task automatic spi_read_now(input int address, output bit [31:0] data);
    spi_request(START_NOW, 56, {1'b1, 15'(address), 40'h0}, data);
endtask

task automatic spi_write(int address, bit [31:0] data);
    bit [31:0] unused;
    spi_request(START_ALIGNED, 48, {1'b0, 15'(address), data, 8'h00}, unused);
endtask

task automatic spi_read(input int address, output bit [31:0] data);
    spi_request(START_ALIGNED, 56, {1'b1, 15'(address), 40'h0}, data);
endtask

task automatic spi_write_at(longint target, int address, bit [31:0] data);
    bit [31:0] unused;
    request_cycle = target;
    spi_request(START_AT, 48, {1'b0, 15'(address), data, 8'h00}, unused);
endtask
