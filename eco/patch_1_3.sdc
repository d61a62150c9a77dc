# ============================================================================
# patch_1_3.sdc: arrival of the patch's inputs in the 1.2 chip
# ============================================================================

# The patch is timed against a virtual clock of the core period. The next
# values of the changed registers come late, from the 1.2 read path and
# alarm logic, so the synthesis puts them one gate from the outputs; every
# other input is a register output.
create_clock -name core_clk -period 7.519

set_input_delay  0.5 -clock core_clk [all_inputs]
set_input_delay  6.0 -clock core_clk [get_ports {read_data_next[*] access_error_next alarm_next[*]}]
set_output_delay 0.4 -clock core_clk [all_outputs]
