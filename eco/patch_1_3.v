// ============================================================================
// patch_1_3.v: release 1.3 change at the 1.2 chip's register boundary
// ============================================================================
//
// The reads of ALARM_MASK and of the metal revision force bits of the next
// read data to 1. The 1.2 read path leaves these bits with 0.6 to 1.0 ns of
// slow-corner slack at the registers' D pins, too little for a gate and the
// wires to a spare cluster and back. So the force enters one gate earlier,
// at an input of each bit's last 1.2 gate that has more slack, and the
// late decode target_chip enters last, after the early terms:
//
//   bit 0  D = ~((A1 & A2) | (read0_q & read0_hold))  (1.2 a22oi and inverter;
//                                             the hold term gains the force)
//   bit 1  D = (A1 & A2) | read1_or          (1.2 a21o, read1_or gains the force)
//   bit i  D = ~((A1 | A2) & read_keep[i])   (1.2 o21ai, i = 2..4, read_keep
//                                             is cleared by the force)
//
// force[i] = target_chip & !decode_n & early[i], early[i] from the address,
// the access direction and ALARM_MASK (mask_read & ALARM_MASK[i] for the
// mask's bits, the CHIP_ID read for bits 1 and 4). target_chip and decode_n are 1.2
// decodes that settle about 1.6 ns after the clock, as late as the early
// terms' own depth, so they enter last. The cells of the late stages are
// instantiated here so that synthesis keeps this order; eco/patch_1_3.ports
// places them on the spare clusters beside the decode and the read-data
// registers.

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

    // Inputs of the last 1.2 gates of read-data bits 0 to 4
    input  wire        read0_q,
    input  wire        read0_hold_n,
    input  wire        read1_or,
    input  wire [4:2]  read_keep,

    // Alarm pins
    input  wire        pins_update,
    input  wire        source_clocked,
    input  wire [3:0]  alarm_next,

    // New registers
    input  wire [3:0]  alarm_mask,
    input  wire [3:0]  alarm_pin,
    output wire [3:0]  alarm_mask_next,
    output wire [3:0]  alarm_pin_next,

    // Changed inputs of the last 1.2 read-data gates and of access_error
    output wire        read0_q_patched,
    output wire        read0_hold_patched,
    output wire        read1_or_patched,
    output wire [4:2]  read_keep_patched,
    output wire        access_error_patched
);

    // ------------------------------------------------------------------------
    // Early terms: the address and the access direction, beside the address
    // registers
    // ------------------------------------------------------------------------
    wire addr_high_n, addr_low_n, addr_match, read_n, read_low, mask_read_n;

    // addr_match: reg_addr[5:4] zero and access_addr[3:0] = 4'b11x1
    sg13g2_nand2_1 u_addr_high (.A (access_addr[3]), .B (address_high_zero), .Y (addr_high_n));
    sg13g2_nand2_1 u_addr_low  (.A (access_addr[2]), .B (access_addr[0]), .Y (addr_low_n));
    sg13g2_nor2_1  u_addr      (.A (addr_high_n), .B (addr_low_n), .Y (addr_match));
    // mask_read_n: not a read of address 0x0D, before the late decodes
    sg13g2_inv_2   u_read_n    (.A (access_read), .Y (read_n));
    sg13g2_nor2_1  u_read_low  (.A (access_addr[1]), .B (read_n), .Y (read_low));
    sg13g2_nand2_1 u_mask_read (.A (addr_match), .B (read_low), .Y (mask_read_n));

    wire hit_n    = !(addr_match && !access_addr[1]);
    wire write_n  = !(addr_match && !access_addr[1] && !access_read);
    wire id_n     = !(access_read && address_zero);
    wire early1   = (!mask_read_n && alarm_mask[1]) || !id_n;

    // ------------------------------------------------------------------------
    // The late decodes enter: chip target and decode state, then the forces,
    // the hit and the mask write
    // ------------------------------------------------------------------------
    wire target_n, late, late_n, mask_read, force0_n, force1_n, force2_n, force3_n, force4;
    wire mask_hit, mask_write;

    sg13g2_inv_2   u_target_n (.A (target_chip), .Y (target_n));
    sg13g2_nor2_1  u_late     (.A (target_n), .B (decode_n), .Y (late));
    sg13g2_inv_2   u_late_n   (.A (late), .Y (late_n));
    sg13g2_nor2_1  u_mask     (.A (late_n), .B (mask_read_n), .Y (mask_read));
    sg13g2_nand2_1 u_force0_n (.A (mask_read), .B (alarm_mask[0]), .Y (force0_n));
    sg13g2_nand2_1 u_force2_n (.A (mask_read), .B (alarm_mask[2]), .Y (force2_n));
    sg13g2_nand2_1 u_force3_n (.A (mask_read), .B (alarm_mask[3]), .Y (force3_n));
    sg13g2_nor2_1  u_force4   (.A (late_n), .B (id_n), .Y (force4));
    sg13g2_nand2_1 u_force1_n (.A (late), .B (early1), .Y (force1_n));
    sg13g2_nor2_1  u_hit      (.A (late_n), .B (hit_n), .Y (mask_hit));
    sg13g2_nor2_1  u_write    (.A (late_n), .B (write_n), .Y (mask_write));

    // The write strobe to the far mask registers (bits 0 and 3) through a
    // spare buffer
    wire mask_write_far;
    sg13g2_buf_2   u_write_far (.A (mask_write), .X (mask_write_far));

    // ------------------------------------------------------------------------
    // The forces into the last 1.2 read-data gates
    // ------------------------------------------------------------------------
    wire keep2_n, keep3_n, keep4_n;

    // bit 0: both inputs of the hold term forced to 1
    wire read0_q_n;
    sg13g2_inv_2   u_read0_q_n (.A (read0_q), .Y (read0_q_n));
    sg13g2_nand2_1 u_read0_q   (.A (read0_q_n), .B (force0_n), .Y (read0_q_patched));
    sg13g2_nand2_1 u_read0_hold (.A (read0_hold_n), .B (force0_n), .Y (read0_hold_patched));
    // bit 1: read1_or | force1; while force1_n is 0, late is 1
    sg13g2_mux2_1  u_read1   (.A0 (late), .A1 (read1_or), .S (force1_n), .X (read1_or_patched));
    // bit 2: keep & ~force2
    sg13g2_nand2_1 u_keep2_n (.A (read_keep[2]), .B (force2_n), .Y (keep2_n));
    sg13g2_inv_2   u_keep2   (.A (keep2_n), .Y (read_keep_patched[2]));
    // bit 3: keep & ~force3, the NOR as an inverter
    sg13g2_nand2_1 u_keep3_n (.A (read_keep[3]), .B (force3_n), .Y (keep3_n));
    sg13g2_nor2_1  u_keep3   (.A (keep3_n), .B (keep3_n), .Y (read_keep_patched[3]));
    // bit 4: keep & ~force4
    sg13g2_inv_2   u_keep4_n (.A (read_keep[4]), .Y (keep4_n));
    sg13g2_nor2_1  u_keep4   (.A (keep4_n), .B (force4), .Y (read_keep_patched[4]));

    // The new address is no access error
    sg13g2_mux2_1  u_error   (.A0 (access_error_next), .A1 (access_error), .S (mask_hit), .X (access_error_patched));

    // ------------------------------------------------------------------------
    // ALARM_MASK and the masked pins. The enables are the spare clusters'
    // multiplexers, one beside each new register, and the pins' select is
    // the inverted update strobe.
    // ------------------------------------------------------------------------
    wire       pins_take_n = !(pins_update && source_clocked);

    // alarm_next & ~alarm_mask beside the alarm registers, NANDs with both
    // inputs joined serving as inverters, then a spare buffer towards the
    // pin registers
    wire [3:0] alarm_next_n, alarm_masked_near, alarm_masked;
    sg13g2_inv_2   u_alarm_n0 (.A (alarm_next[0]), .Y (alarm_next_n[0]));
    sg13g2_nand2_1 u_alarm_n1 (.A (alarm_next[1]), .B (alarm_next[1]), .Y (alarm_next_n[1]));
    sg13g2_nand2_1 u_alarm_n2 (.A (alarm_next[2]), .B (alarm_next[2]), .Y (alarm_next_n[2]));
    sg13g2_inv_2   u_alarm_n3 (.A (alarm_next[3]), .Y (alarm_next_n[3]));

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_bit
            sg13g2_nor2_1 u_masked (
                .A (alarm_next_n[bit_index]),
                .B (alarm_mask[bit_index]),
                .Y (alarm_masked_near[bit_index])
            );

            sg13g2_buf_2 u_pin_buffer (
                .A (alarm_masked_near[bit_index]),
                .X (alarm_masked[bit_index])
            );

            sg13g2_mux2_1 u_mask_enable (
                .A0 (alarm_mask[bit_index]),
                .A1 (access_wdata[bit_index]),
                .S  ((bit_index == 0 || bit_index == 3) ? mask_write_far : mask_write),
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

endmodule
