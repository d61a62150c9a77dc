// ============================================================================
// cmc_pad_ring.v: signal and supply pads of the chip
// ============================================================================

// Pad supply pins are joined by the flow, so they stay open here
/* verilator lint_off PINMISSING */

module cmc_pad_ring (
    // Pads
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire [9:0] scan_in,
    output wire [9:0] scan_out,
    input  wire       adc0_clk,
    input  wire [1:0] adc0_i,
    input  wire [1:0] adc0_q,
    input  wire       adc1_clk,
    input  wire [1:0] adc1_i,
    input  wire [1:0] adc1_q,
    input  wire       adc2_clk,
    input  wire [1:0] adc2_i,
    input  wire [1:0] adc2_q,
    input  wire       adc3_clk,
    input  wire [1:0] adc3_i,
    input  wire [1:0] adc3_q,
    input  wire       spi_sck,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire [3:0] alarm,

    // Core side
    output wire       core_clk_to_core,
    output wire       rst_n_to_core,
    output wire       test_mode_to_core,
    output wire       scan_en_to_core,
    output wire [9:0] scan_in_to_core,
    input  wire [9:0] scan_out_from_core,
    output wire       adc0_clk_to_core,
    output wire [1:0] adc0_i_to_core,
    output wire [1:0] adc0_q_to_core,
    output wire       adc1_clk_to_core,
    output wire [1:0] adc1_i_to_core,
    output wire [1:0] adc1_q_to_core,
    output wire       adc2_clk_to_core,
    output wire [1:0] adc2_i_to_core,
    output wire [1:0] adc2_q_to_core,
    output wire       adc3_clk_to_core,
    output wire [1:0] adc3_i_to_core,
    output wire [1:0] adc3_q_to_core,
    output wire       spi_sck_to_core,
    output wire       spi_cs_n_to_core,
    output wire       spi_mosi_to_core,
    input  wire       spi_miso_from_core,
    input  wire [3:0] alarm_from_core
);

    // ------------------------------------------------------------------------
    // West edge
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn      u_pad_core_clk   (.pad (core_clk),    .p2c (core_clk_to_core));
    sg13g2_IOPadIn      u_pad_rst_n      (.pad (rst_n),       .p2c (rst_n_to_core));
    sg13g2_IOPadIn      u_pad_test_mode  (.pad (test_mode),   .p2c (test_mode_to_core));
    sg13g2_IOPadIn      u_pad_scan_en    (.pad (scan_en),     .p2c (scan_en_to_core));

    // The spine chains start here once stitched, so keep the pads meanwhile
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_8 (.pad (scan_in[8]), .p2c (scan_in_to_core[8]));
    (* keep *) sg13g2_IOPadIn u_pad_scan_in_9 (.pad (scan_in[9]), .p2c (scan_in_to_core[9]));

    sg13g2_IOPadOut16mA u_pad_scan_out_8 (.pad (scan_out[8]), .c2p (scan_out_from_core[8]));
    sg13g2_IOPadOut16mA u_pad_scan_out_9 (.pad (scan_out[9]), .c2p (scan_out_from_core[9]));

    // ------------------------------------------------------------------------
    // North edge, bands 0 and 1
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn      u_pad_adc0_clk   (.pad (adc0_clk),    .p2c (adc0_clk_to_core));
    sg13g2_IOPadIn      u_pad_adc0_i_0   (.pad (adc0_i[0]),   .p2c (adc0_i_to_core[0]));
    sg13g2_IOPadIn      u_pad_adc0_i_1   (.pad (adc0_i[1]),   .p2c (adc0_i_to_core[1]));
    sg13g2_IOPadIn      u_pad_adc0_q_0   (.pad (adc0_q[0]),   .p2c (adc0_q_to_core[0]));
    sg13g2_IOPadIn      u_pad_adc0_q_1   (.pad (adc0_q[1]),   .p2c (adc0_q_to_core[1]));
    sg13g2_IOPadIn      u_pad_scan_in_0  (.pad (scan_in[0]),  .p2c (scan_in_to_core[0]));
    sg13g2_IOPadIn      u_pad_scan_in_1  (.pad (scan_in[1]),  .p2c (scan_in_to_core[1]));
    sg13g2_IOPadOut16mA u_pad_scan_out_0 (.pad (scan_out[0]), .c2p (scan_out_from_core[0]));
    sg13g2_IOPadOut16mA u_pad_scan_out_1 (.pad (scan_out[1]), .c2p (scan_out_from_core[1]));

    sg13g2_IOPadIn      u_pad_adc1_clk   (.pad (adc1_clk),    .p2c (adc1_clk_to_core));
    sg13g2_IOPadIn      u_pad_adc1_i_0   (.pad (adc1_i[0]),   .p2c (adc1_i_to_core[0]));
    sg13g2_IOPadIn      u_pad_adc1_i_1   (.pad (adc1_i[1]),   .p2c (adc1_i_to_core[1]));
    sg13g2_IOPadIn      u_pad_adc1_q_0   (.pad (adc1_q[0]),   .p2c (adc1_q_to_core[0]));
    sg13g2_IOPadIn      u_pad_adc1_q_1   (.pad (adc1_q[1]),   .p2c (adc1_q_to_core[1]));
    sg13g2_IOPadIn      u_pad_scan_in_2  (.pad (scan_in[2]),  .p2c (scan_in_to_core[2]));
    sg13g2_IOPadIn      u_pad_scan_in_3  (.pad (scan_in[3]),  .p2c (scan_in_to_core[3]));
    sg13g2_IOPadOut16mA u_pad_scan_out_2 (.pad (scan_out[2]), .c2p (scan_out_from_core[2]));
    sg13g2_IOPadOut16mA u_pad_scan_out_3 (.pad (scan_out[3]), .c2p (scan_out_from_core[3]));

    // ------------------------------------------------------------------------
    // South edge, bands 2 and 3
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn      u_pad_adc2_clk   (.pad (adc2_clk),    .p2c (adc2_clk_to_core));
    sg13g2_IOPadIn      u_pad_adc2_i_0   (.pad (adc2_i[0]),   .p2c (adc2_i_to_core[0]));
    sg13g2_IOPadIn      u_pad_adc2_i_1   (.pad (adc2_i[1]),   .p2c (adc2_i_to_core[1]));
    sg13g2_IOPadIn      u_pad_adc2_q_0   (.pad (adc2_q[0]),   .p2c (adc2_q_to_core[0]));
    sg13g2_IOPadIn      u_pad_adc2_q_1   (.pad (adc2_q[1]),   .p2c (adc2_q_to_core[1]));
    sg13g2_IOPadIn      u_pad_scan_in_4  (.pad (scan_in[4]),  .p2c (scan_in_to_core[4]));
    sg13g2_IOPadIn      u_pad_scan_in_5  (.pad (scan_in[5]),  .p2c (scan_in_to_core[5]));
    sg13g2_IOPadOut16mA u_pad_scan_out_4 (.pad (scan_out[4]), .c2p (scan_out_from_core[4]));
    sg13g2_IOPadOut16mA u_pad_scan_out_5 (.pad (scan_out[5]), .c2p (scan_out_from_core[5]));

    sg13g2_IOPadIn      u_pad_adc3_clk   (.pad (adc3_clk),    .p2c (adc3_clk_to_core));
    sg13g2_IOPadIn      u_pad_adc3_i_0   (.pad (adc3_i[0]),   .p2c (adc3_i_to_core[0]));
    sg13g2_IOPadIn      u_pad_adc3_i_1   (.pad (adc3_i[1]),   .p2c (adc3_i_to_core[1]));
    sg13g2_IOPadIn      u_pad_adc3_q_0   (.pad (adc3_q[0]),   .p2c (adc3_q_to_core[0]));
    sg13g2_IOPadIn      u_pad_adc3_q_1   (.pad (adc3_q[1]),   .p2c (adc3_q_to_core[1]));
    sg13g2_IOPadIn      u_pad_scan_in_6  (.pad (scan_in[6]),  .p2c (scan_in_to_core[6]));
    sg13g2_IOPadIn      u_pad_scan_in_7  (.pad (scan_in[7]),  .p2c (scan_in_to_core[7]));
    sg13g2_IOPadOut16mA u_pad_scan_out_6 (.pad (scan_out[6]), .c2p (scan_out_from_core[6]));
    sg13g2_IOPadOut16mA u_pad_scan_out_7 (.pad (scan_out[7]), .c2p (scan_out_from_core[7]));

    // ------------------------------------------------------------------------
    // East edge, SPI and alarms
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn      u_pad_spi_sck    (.pad (spi_sck),     .p2c (spi_sck_to_core));
    sg13g2_IOPadIn      u_pad_spi_cs_n   (.pad (spi_cs_n),    .p2c (spi_cs_n_to_core));
    sg13g2_IOPadIn      u_pad_spi_mosi   (.pad (spi_mosi),    .p2c (spi_mosi_to_core));
    sg13g2_IOPadOut30mA u_pad_spi_miso   (.pad (spi_miso),    .c2p (spi_miso_from_core));
    sg13g2_IOPadOut16mA u_pad_alarm_0    (.pad (alarm[0]),    .c2p (alarm_from_core[0]));
    sg13g2_IOPadOut16mA u_pad_alarm_1    (.pad (alarm[1]),    .c2p (alarm_from_core[1]));
    sg13g2_IOPadOut16mA u_pad_alarm_2    (.pad (alarm[2]),    .c2p (alarm_from_core[2]));
    sg13g2_IOPadOut16mA u_pad_alarm_3    (.pad (alarm[3]),    .c2p (alarm_from_core[3]));

    // ------------------------------------------------------------------------
    // Supply pads, two core pairs and one I/O pair a side
    // ------------------------------------------------------------------------

    (* keep *) sg13g2_IOPadVdd   u_pad_north_vdd0  ();
    (* keep *) sg13g2_IOPadVss   u_pad_north_vss0  ();
    (* keep *) sg13g2_IOPadVdd   u_pad_north_vdd1  ();
    (* keep *) sg13g2_IOPadVss   u_pad_north_vss1  ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss ();

    (* keep *) sg13g2_IOPadVdd   u_pad_south_vdd0  ();
    (* keep *) sg13g2_IOPadVss   u_pad_south_vss0  ();
    (* keep *) sg13g2_IOPadVdd   u_pad_south_vdd1  ();
    (* keep *) sg13g2_IOPadVss   u_pad_south_vss1  ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd ();
    (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss ();

    (* keep *) sg13g2_IOPadVdd   u_pad_east_vdd0   ();
    (* keep *) sg13g2_IOPadVss   u_pad_east_vss0   ();
    (* keep *) sg13g2_IOPadVdd   u_pad_east_vdd1   ();
    (* keep *) sg13g2_IOPadVss   u_pad_east_vss1   ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd  ();
    (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss  ();

    (* keep *) sg13g2_IOPadVdd   u_pad_west_vdd0   ();
    (* keep *) sg13g2_IOPadVss   u_pad_west_vss0   ();
    (* keep *) sg13g2_IOPadVdd   u_pad_west_vdd1   ();
    (* keep *) sg13g2_IOPadVss   u_pad_west_vss1   ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd  ();
    (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss  ();

endmodule

/* verilator lint_on PINMISSING */
