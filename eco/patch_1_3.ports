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
# register NAME MODULE: a new register, clocked and reset as MODULE's are

register mask_0 u_chip_regs
register mask_1 u_chip_regs
register mask_2 u_chip_regs
register mask_3 u_chip_regs
register pin_0  u_alarm_log
register pin_1  u_alarm_log
register pin_2  u_alarm_log
register pin_3  u_alarm_log

decode_n                 named     _03247_
target_chip              named     eco12_net_59
address_zero             named     eco12_net_44
address_high_zero        named     _03207_
access_read              source    u_chip_regs.access_read$_DFFE_PP0P_/Q
access_addr[0]           source    u_chip_regs.access_addr[0]$_DFFE_PP0P_/Q
access_addr[1]           source    u_chip_regs.access_addr[1]$_DFFE_PP0P_/Q
access_addr[2]           source    u_chip_regs.access_addr[2]$_DFFE_PP0P_/Q
access_addr[3]           source    u_chip_regs.access_addr[3]$_DFFE_PP0P_/Q
access_wdata[0]          source    u_chip_regs.access_wdata[0]$_DFFE_PP0P_/Q
access_wdata[1]          source    u_chip_regs.access_wdata[1]$_DFFE_PP0P_/Q
access_wdata[2]          source    u_chip_regs.access_wdata[2]$_DFFE_PP0P_/Q
access_wdata[3]          source    u_chip_regs.access_wdata[3]$_DFFE_PP0P_/Q
access_error             source    u_chip_regs.access_error$_DFFE_PP0P_/Q
access_error_next        net       u_chip_regs.access_error$_DFFE_PP0P_/D
read_data_next[0]        net       u_chip_regs.read_data[0]$_DFFE_PP0P_/D
read_data_next[1]        net       u_chip_regs.read_data[1]$_DFFE_PP0P_/D
read_data_next[2]        net       u_chip_regs.read_data[2]$_DFFE_PP0P_/D
read_data_next[3]        net       u_chip_regs.read_data[3]$_DFFE_PP0P_/D
read_data_next[4]        net       u_chip_regs.read_data[4]$_DFFE_PP0P_/D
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
read_data_patched[0]     sink      u_chip_regs.read_data[0]$_DFFE_PP0P_/D
read_data_patched[1]     sink      u_chip_regs.read_data[1]$_DFFE_PP0P_/D
read_data_patched[2]     sink      u_chip_regs.read_data[2]$_DFFE_PP0P_/D
read_data_patched[3]     sink      u_chip_regs.read_data[3]$_DFFE_PP0P_/D
read_data_patched[4]     sink      u_chip_regs.read_data[4]$_DFFE_PP0P_/D
access_error_patched     sink      u_chip_regs.access_error$_DFFE_PP0P_/D

pin_0                    pad       u_pad_ring.u_pad_alarm_0/c2p
pin_1                    pad       u_pad_ring.u_pad_alarm_1/c2p
pin_2                    pad       u_pad_ring.u_pad_alarm_2/c2p
pin_3                    pad       u_pad_ring.u_pad_alarm_3/c2p
