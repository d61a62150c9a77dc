# ============================================================================
# cmc_band.sdc: band partition constraints, 143.22 MHz grade
# ============================================================================

# Sign-off names the mode, and the layout flow uses its own
if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(CMC_SDC_MODE)]} {
    set mode $::env(CMC_SDC_MODE)
} else {
    set mode flow
}

source [file join [file dirname [info script]] clocks.sdc]

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------

set sample_inputs  [get_ports {adc_i[*] adc_q[*]}]
set core_inputs    [get_ports {epoch_strobe epoch_number[*] cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] soft_reset}]
set core_outputs   [get_ports {cfg_ready cfg_rdata[*] cfg_error res_valid res_channel[*] res_epoch[*] res_sd[*] res_cmc[*] res_depth[*] res_flags[*] held}]
set scan_inputs    [get_ports {scan_in[*]}]
set scan_outputs   [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

if {$mode eq "scan_shift"} {
    set core_period $grade_shift_period
} else {
    set core_period $grade_core_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.2  [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# adc_clk
# ----------------------------------------------------------------------------

# In scan_shift the test multiplexer passes core_clk, so the sample clock clocks nothing
if {$mode ne "scan_shift"} {
    create_clock -name adc_clk -period $grade_sample_period [get_ports adc_clk]
    set_clock_uncertainty -setup 0.6  [get_clocks adc_clk]
    set_clock_uncertainty -hold  0.05 [get_clocks adc_clk]
}

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# test_mode is static and 0 outside shift, so the sample tree carries adc_clk in the flow too
if {$mode eq "scan_shift"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
}

# scan_en is held in the sign-off modes and left free in the flow, so that shift paths get hold repair
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "scan_shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# On-chip variation and design rules
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ----------------------------------------------------------------------------
# Loads and drivers
# ----------------------------------------------------------------------------

set driven_inputs [concat $sample_inputs $core_inputs $scan_inputs [get_ports {core_clk adc_clk rst_n}]]
if {$mode ne "func"} {
    lappend driven_inputs {*}[get_ports scan_en]
}
# Timing views are written without drivers, which would count into every arc
if {$mode ne "view"} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven_inputs
}
set_load 0.03 [concat $core_outputs $scan_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# The partition keeps 2.5 ns of each core period for one register, a pin buffer and wire
set inside_budget 2.5
set outside_budget [expr {$core_period - $inside_budget}]
set core_outside [at_mean_arrival core_clk]

set core_ports_in [concat $core_inputs $scan_inputs]
if {$mode eq "flow"} {
    lappend core_ports_in {*}[get_ports scan_en]
}
set_input_delay  {*}$core_outside -max $outside_budget $core_ports_in
set_input_delay  {*}$core_outside -min 0.1             $core_ports_in
set_output_delay {*}$core_outside -max $outside_budget [concat $core_outputs $scan_outputs]
set_output_delay {*}$core_outside -min 0.0             [concat $core_outputs $scan_outputs]

# Sample inputs keep the chip's pad budget, counted from the sample registers'
# clock. In shift they only feed functional inputs of scan flip-flops, so they
# take the core ports' budget.
if {$mode eq "scan_shift"} {
    set_input_delay {*}$core_outside -max $outside_budget $sample_inputs
    set_input_delay {*}$core_outside -min 0.1             $sample_inputs
} else {
    set sample_outside [at_mean_arrival adc_clk]
    set_input_delay {*}$sample_outside -max 11.5 $sample_inputs
    set_input_delay {*}$sample_outside -min 1.0  $sample_inputs
}

# ----------------------------------------------------------------------------
# Asynchronous reset
# ----------------------------------------------------------------------------

# rst_n is asserted asynchronously and released through the reset synchronizers. Its
# nominal delay only keeps every input constrained, and the bound below replaces its setup check.
set_input_delay {*}$core_outside 0.0 [get_ports rst_n]
# Paths from rst_n to the clear pins are bounded to one core period, whatever the clocks
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# Hold on the asynchronous reset is covered by the synchronizers' release, not by its arrival
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

if {$mode ne "scan_shift"} {
    # One core period bounds the skew between the bits that one load samples. Core to sample
    # crossings pass a synchronizer, carry held data that a synchronized toggle qualifies, or
    # carry code configuration that is written only while its channels are disabled.
    set_max_delay $grade_core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks adc_clk]
    # Sample to core crossings (bank_ready, the divided clock-activity toggle, bank contents) alike
    set_max_delay $grade_core_period -ignore_clock_latency -from [get_clocks adc_clk] -to [get_clocks core_clk]
    # The synchronizers' first stages take the crossing's hold risk, so hold is not timed across
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks adc_clk]
    # The same for crossings into the core domain
    set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks core_clk]
}
