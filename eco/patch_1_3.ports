# ============================================================================
# patch_1_3.ports: the 1.3 patch's ports in the routed 1.2 chip
# ============================================================================
#
# port                     kind      where
#   source   the net that INSTANCE/PIN drives
#   named    the net of that name: a decode that the 1.2 chip has, found by
#            its values in simulation and proved with the whole layout by
#            the equivalence check against the 1.3 netlist
#   net      the net on INSTANCE/PIN before the change
#   sink     INSTANCE/PIN moves onto the patch output
#   q, d     pin of a new register, built from a spare flip-flop
#   pad      the register's output takes over the pad's driver chain
#
# place CELL SPARE: the patch cell goes on that spare, not the nearest one
#
# register NAME MODULE: a new register, clocked and reset as MODULE's are

register mask_0 u_chip_regs
register mask_1 u_chip_regs
register mask_2 u_chip_regs
register mask_3 u_chip_regs
register pin_0  u_alarm_log
register pin_1  u_alarm_log
register pin_2  u_alarm_log
register pin_3  u_alarm_log

# The address and read strobe are taken from buffered copies on the 1.2
# decode's branches, off the 1.2 read paths that the registers' own
# outputs drive
decode_n                 named     _03247_
target_chip              named     eco12_net_59
address_zero             named     eco12_net_44
address_high_zero        named     _03207_
access_read              source    rebuffer7221/X
access_addr[0]           source    eco12_fanout_3/X
access_addr[1]           source    eco12_fanout_4/X
access_addr[2]           source    eco12_fanout_5/X
access_addr[3]           source    rebuffer7215/X
access_wdata[0]          source    u_chip_regs.access_wdata[0]$_DFFE_PP0P_/Q
access_wdata[1]          source    u_chip_regs.access_wdata[1]$_DFFE_PP0P_/Q
access_wdata[2]          source    u_chip_regs.access_wdata[2]$_DFFE_PP0P_/Q
access_wdata[3]          source    u_chip_regs.access_wdata[3]$_DFFE_PP0P_/Q
access_error             source    u_chip_regs.access_error$_DFFE_PP0P_/Q
access_error_next        net       u_chip_regs.access_error$_DFFE_PP0P_/D
read0_q                  net       _19115_/B1
read0_hold_n             named     _03583_
read1_or                 net       eco12_cell_160/B1
read_keep[2]             net       _19232_/B1
read_keep[3]             net       _19261_/B1
read_keep[4]             net       _19291_/B1
pins_update              source    u_crossband_check.pins_update$_DFF_PP0_/Q
source_clocked           source    u_alarm_log.source_clocked$_DFF_PP0_/Q
alarm_next[0]            net       u_alarm_log.alarm[0]$_DFFE_PP0P_/D
alarm_next[1]            net       u_alarm_log.alarm[1]$_DFFE_PP0P_/D
alarm_next[2]            net       u_alarm_log.alarm[2]$_DFFE_PP0P_/D
alarm_next[3]            net       u_alarm_log.alarm[3]$_DFFE_PP0P_/D
alarm_mask[0]            q         mask_0
alarm_mask[1]            q         mask_1
alarm_mask[2]            q         mask_2
alarm_mask[3]            q         mask_3
alarm_pin[0]             q         pin_0
alarm_pin[1]             q         pin_1
alarm_pin[2]             q         pin_2
alarm_pin[3]             q         pin_3
alarm_mask_next[0]       d         mask_0
alarm_mask_next[1]       d         mask_1
alarm_mask_next[2]       d         mask_2
alarm_mask_next[3]       d         mask_3
alarm_pin_next[0]        d         pin_0
alarm_pin_next[1]        d         pin_1
alarm_pin_next[2]        d         pin_2
alarm_pin_next[3]        d         pin_3
read0_q_patched          sink      _19115_/B1
read0_hold_patched       sink      _19115_/B2
read1_or_patched         sink      eco12_cell_160/B1
read_keep_patched[2]     sink      _19232_/B1
read_keep_patched[3]     sink      _19261_/B1
read_keep_patched[4]     sink      _19291_/B1
access_error_patched     sink      u_chip_regs.access_error$_DFFE_PP0P_/D

pin_0                    pad       u_pad_ring.u_pad_alarm_0/c2p
pin_1                    pad       u_pad_ring.u_pad_alarm_1/c2p
pin_2                    pad       u_pad_ring.u_pad_alarm_2/c2p
pin_3                    pad       u_pad_ring.u_pad_alarm_3/c2p

# The address terms beside the address registers (6), the late stages on
# the clusters beside the decode (7) and the read-data registers (8), whose slack leaves no room for a longer wire. The mask
# registers and their enables lie in the clusters next to the chip
# registers' write data (3 to 6), with the write strobe in the middle.
place u_addr_high                spare_6_nand_1
place u_addr_low                 spare_6_nand_2
place u_addr                     spare_6_nor_1
place u_read_n                   spare_6_inv_1
place u_read_low                 spare_6_nor_2
place u_mask_read                spare_6_nand_3
place u_target_n                 spare_7_inv_1
place u_late                     spare_7_nor_1
place u_late_n                   spare_7_inv_2
place u_mask                     spare_7_nor_2
place u_force0_n                 spare_7_nand_1
place u_force2_n                 spare_7_nand_2
place u_force3_n                 spare_7_nand_3
place u_force4                   spare_7_nor_3
place u_error                    spare_7_mux_1
place u_read0_hold               spare_8_nand_1
place u_read0_q_n                spare_9_inv_1
place u_read0_q                  spare_9_nand_1
place u_read1                    spare_8_mux_1
place u_keep2_n                  spare_8_nand_2
place u_keep2                    spare_8_inv_1
place u_keep3_n                  spare_8_nand_3
place u_keep3                    spare_8_nor_1
place u_keep4_n                  spare_8_inv_2
place u_keep4                    spare_8_nor_2
place u_write                    spare_5_nor_3
place register:mask_0            spare_4_flop_1
place register:mask_1            spare_5_flop_1
place register:mask_2            spare_6_flop_1
place register:mask_3            spare_3_flop_1
place \g_bit[0].u_mask_enable   spare_4_mux_1
place \g_bit[1].u_mask_enable   spare_5_mux_1
place \g_bit[2].u_mask_enable   spare_6_mux_1
place \g_bit[3].u_mask_enable   spare_3_mux_1
place u_write_far                spare_5_buf_1
place u_alarm_n0                 spare_4_inv_1
place u_alarm_n1                 spare_4_nand_1
place u_alarm_n2                 spare_4_nand_2
place u_alarm_n3                 spare_4_inv_2
place \g_bit[0].u_masked        spare_4_nor_1
place \g_bit[1].u_masked        spare_4_nor_2
place \g_bit[2].u_masked        spare_5_nor_1
place \g_bit[3].u_masked        spare_4_nor_3
place \g_bit[0].u_pin_buffer    spare_4_buf_1
place \g_bit[1].u_pin_buffer    spare_4_buf_2
place \g_bit[2].u_pin_buffer    spare_6_buf_1
place \g_bit[3].u_pin_buffer    spare_5_buf_2
