// ============================================================================
// patch_1_3.v: release 1.3 change at the 1.2 chip's register boundary
// ============================================================================

module patch_1_3 (
    // Chip register access, with decodes that the 1.2 chip already has
    input  wire        decode_n,
    input  wire        target_chip,
    input  wire        address_zero,
    input  wire        address_high_zero,
    input  wire        access_read,
    input  wire [3:0]  access_addr,
    input  wire [3:0]  access_wdata,
    input  wire        access_error,
    input  wire        access_error_next,
    input  wire [4:0]  read_data_next,

    // Alarm pins
    input  wire        pins_update,
    input  wire        source_clocked,
    input  wire [3:0]  alarm_next,

    // New registers
    input  wire [3:0]  alarm_mask,
    input  wire [3:0]  alarm_pin,
    output wire [3:0]  alarm_mask_next,
    output wire [3:0]  alarm_pin_next,

    // Changed register inputs
    output wire [4:0]  read_data_patched,
    output wire        access_error_patched
);

    // Decode of the new address and of CHIP_ID
    wire mask_hit    = !decode_n && target_chip && address_high_zero && (access_addr == 4'hD);
    wire id_read     = !decode_n && target_chip && access_read && address_zero;
    wire mask_write  = mask_hit && !access_read;
    wire mask_read   = mask_hit && access_read;

    // ALARM_MASK and the masked pins. The enables are the spare clusters'
    // multiplexers, one beside each new register, and the pins' select is
    // the inverted update strobe.
    wire       pins_take_n = !(pins_update && source_clocked);
    wire [3:0] alarm_masked = alarm_next & ~alarm_mask;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_bit
            sg13g2_mux2_1 u_mask_enable (
                .A0 (alarm_mask[bit_index]),
                .A1 (access_wdata[bit_index]),
                .S  (mask_write),
                .X  (alarm_mask_next[bit_index])
            );

            sg13g2_mux2_1 u_pin_enable (
                .A0 (alarm_masked[bit_index]),
                .A1 (alarm_pin[bit_index]),
                .S  (pins_take_n),
                .X  (alarm_pin_next[bit_index])
            );
        end
    endgenerate

    // Reads of ALARM_MASK and of the metal revision in CHIP_ID[7:0]
    assign read_data_patched[0] = read_data_next[0] | (mask_read & alarm_mask[0]);
    assign read_data_patched[1] = read_data_next[1] | (mask_read & alarm_mask[1]) | id_read;
    assign read_data_patched[2] = read_data_next[2] | (mask_read & alarm_mask[2]);
    assign read_data_patched[3] = read_data_next[3] | (mask_read & alarm_mask[3]);
    assign read_data_patched[4] = read_data_next[4] | id_read;

    // The new address is no access error
    assign access_error_patched = mask_hit ? access_error : access_error_next;

endmodule
