# ============================================================================
# patch_1_3.sdc: arrival of the patch's inputs in the 1.2 chip
# ============================================================================

# The patch is timed against a virtual clock of the core period. The inputs
# of the last read-data gates and the next values of the changed registers
# come late, from the 1.2 read path and alarm logic; target_chip is a 1.2
# decode, about 1.6 ns after the clock; every other input is a register
# output or an early decode.
create_clock -name core_clk -period 7.519

set_input_delay  0.5 -clock core_clk [all_inputs]
set_input_delay  1.6 -clock core_clk [get_ports {target_chip decode_n address_zero}]
set_input_delay  6.0 -clock core_clk [get_ports {read0_n read1_or read_keep[*] access_error_next alarm_next[*]}]
set_output_delay 0.4 -clock core_clk [all_outputs]
