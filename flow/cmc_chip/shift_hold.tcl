# ============================================================================
# shift_hold.tcl: hold repair on the scan_shift constraints
# ============================================================================

# In scan_shift the SPI registers take core_clk through the test multiplexer,
# 4 ns after the pad, so spi_mosi and the chain from scan_in[8] need hold
# delay that the flow constraints never ask for (they see a crossing there).
# Hold alone is repaired on the shift constraints, then the flow's come back.
delete_clock [get_clocks {adc*_clk spi_sck}]
set ::env(CMC_SDC_MODE) scan_shift
read_sdc $::env(TREE_SDC)
unset ::env(CMC_SDC_MODE)

estimate_parasitics $::shift_hold_parasitics
repair_timing -hold -hold_margin $::env(TREE_HOLD_MARGIN) -match_cell_footprint -verbose
detailed_placement

# Clock deletion also removes the delays and exceptions that name a clock
delete_clock -all
unset_case_analysis [get_ports {test_mode scan_en spi_cs_n spi_sck adc0_clk adc1_clk adc2_clk
                                adc3_clk adc*_i[*] adc*_q[*]}]
source [file join [file dirname [info script]] flow_constraints.tcl]
estimate_parasitics $::shift_hold_parasitics
