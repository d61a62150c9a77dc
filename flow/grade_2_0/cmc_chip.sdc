# ============================================================================
# cmc_chip.sdc: chip top constraints, 143.22 MHz grade
# ============================================================================

# Mode: func and scan_shift come from sign-off, the layout flow runs in flow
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
set core_period   $grade_core_period
set shift_period  $grade_shift_period
set sample_period $grade_sample_period
set spi_period    $grade_spi_period
set board_slew    0.5
set board_load    10.0

# ============================================================================
# core_clk
# ============================================================================

if {$mode eq "scan_shift"} {
    create_clock -name core_clk -period $shift_period [get_ports core_clk]
} else {
    create_clock -name core_clk -period $core_period [get_ports core_clk]
}
set_clock_uncertainty -setup 0.2  [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# ============================================================================
# adc0_clk to adc3_clk and spi_sck
# ============================================================================

if {$mode eq "scan_shift"} {
    # The test program holds the sample and SPI clocks low in shift, where
    # the test multiplexers pass core_clk and these clocks clock nothing
    set_case_analysis 0 [get_ports {adc0_clk adc1_clk adc2_clk adc3_clk spi_sck}]
} else {
    foreach band {0 1 2 3} {
        create_clock -name adc${band}_clk -period $sample_period [get_ports adc${band}_clk]
        set_clock_uncertainty -setup 0.6  [get_clocks adc${band}_clk]
        set_clock_uncertainty -hold  0.05 [get_clocks adc${band}_clk]
    }

    create_clock -name spi_sck -period $spi_period [get_ports spi_sck]
    set_clock_uncertainty -setup 0.6  [get_clocks spi_sck]
    set_clock_uncertainty -hold  0.05 [get_clocks spi_sck]
}

# ============================================================================
# Modes
# ============================================================================

# Static test select: 1 in shift only
if {$mode eq "scan_shift"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports test_mode]
}

# Shift enable: held in the sign-off modes, left free in the flow so that
# shift paths get hold repair
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "scan_shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ============================================================================
# On-chip variation and design rules
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

set_max_fanout 8 [current_design]

# ============================================================================
# Board
# ============================================================================

set_input_transition $board_slew [all_inputs]
set_load $board_load [all_outputs]

# ============================================================================
# Sample inputs
# ============================================================================

if {$mode eq "scan_shift"} {
    # The test program holds the samples low in shift as well. The band's
    # timing view checks them only against its adc_clk pin, which is held
    # still here, so they get no budget in this mode.
    set_case_analysis 0 [get_ports {adc*_i[*] adc*_q[*]}]
} else {
    foreach band {0 1 2 3} {
        set samples [get_ports "adc${band}_i\[*\] adc${band}_q\[*\]"]
        set_input_delay -clock adc${band}_clk -max 11.0 $samples
        set_input_delay -clock adc${band}_clk -min 2.0  $samples
    }
}

# ============================================================================
# SPI
# ============================================================================

if {$mode ne "scan_shift"} {
    set_input_delay -clock spi_sck -clock_fall -max 16.0 [get_ports spi_mosi]
    set_input_delay -clock spi_sck -clock_fall -min 2.0  [get_ports spi_mosi]

    # Chip select falls at least half a period before the first rising edge,
    # a launch from the falling edge with no delay. Its release of the frame
    # logic is then timed as recovery and removal against spi_sck.
    set_input_delay -clock spi_sck -clock_fall -max 0.0 [get_ports spi_cs_n]
    set_input_delay -clock spi_sck -clock_fall -min 0.0 [get_ports spi_cs_n]

    # Valid 12 ns after the falling edge is 8 ns before the next rising one
    set_output_delay -clock spi_sck -max 8.0 [get_ports spi_miso]
    set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]
} else {
    # The SPI flip-flops run on core_clk in shift, where the tester drives
    # spi_mosi in the same window as the scan inputs
    set_input_delay  -clock core_clk -max 12.0 [get_ports spi_mosi]
    set_input_delay  -clock core_clk -min 8.0  [get_ports spi_mosi]
    set_output_delay -clock core_clk -max 8.0  [get_ports spi_miso]
    set_output_delay -clock core_clk -min 0.0  [get_ports spi_miso]

    # The test program holds spi_cs_n high in shift, as the scan shift
    # simulation does. Test mode then gates it off the frame logic, but
    # synthesis keeps a redundant term of that multiplexer, so the constant
    # is stated here rather than left to a false path.
    set_case_analysis 1 [get_ports spi_cs_n]
}

# ============================================================================
# Alarm pins
# ============================================================================

set_output_delay -clock core_clk -max 0.0 [get_ports {alarm[*]}]
set_output_delay -clock core_clk -min 0.0 [get_ports {alarm[*]}]

# The alarm register loads once per epoch, and an epoch is 2,048 cycles at
# least. The chip testbench fails when the pins change twice within 1,024
# cycles, so the pins get two cycles, with hold kept at the launch edge. The
# output pad alone takes about 4.5 ns into the board load at the slow corner,
# which one cycle after the tree cannot hold.
if {$mode ne "scan_shift"} {
    set_multicycle_path 2 -setup -to [get_ports {alarm[*]}]
    set_multicycle_path 1 -hold  -to [get_ports {alarm[*]}]
}

# ============================================================================
# Scan ports
# ============================================================================

# The tester drives the scan inputs 8 to 12 ns after the falling core_clk
# pad edge in shift. A spine chain starts with the SPI's falling-edge
# registers, which must take each bit half a cycle after it is driven, or
# the chain shifts one cycle short. The 4 ns insertion of the tree needs no
# hold delay on them. Outside shift they are bounded below.
if {$mode eq "scan_shift"} {
    set_input_delay -clock core_clk -clock_fall -max 12.0 [get_ports {scan_in[*] scan_en}]
    set_input_delay -clock core_clk -clock_fall -min 8.0  [get_ports {scan_in[*] scan_en}]
}

set_output_delay -clock core_clk -max 10.0 [get_ports {scan_out[*]}]
set_output_delay -clock core_clk -min 0.0  [get_ports {scan_out[*]}]

if {$mode ne "scan_shift"} {
    # scan_en is held at 0 in func, so every scan multiplexer passes its
    # functional input and scan_in reaches no register. The band's timing
    # view cannot carry that case analysis and keeps its scan arcs, which
    # are bounded like a crossing instead.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports {scan_in[*]}]
}

if {$mode ne "scan_shift"} {
    # The scan outputs follow the last flip-flop of each chain, and their
    # 40 ns shift budget means nothing at the core period, so they are timed
    # in scan_shift alone
    set_false_path -to [get_ports {scan_out[*]}]
}

# ============================================================================
# Asynchronous reset
# ============================================================================

# rst_n is asserted asynchronously and released through the reset
# synchronizers (bypassed in shift), so its paths to the clear pins are
# bounded rather than timed against a clock. The bound is 15 ns because the
# shortest rst_n pulse is 100 ns and its assertion must reach every clear
# pin well within it, through the pad and the reset buffer tree.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports rst_n]
# Hold on the asynchronous reset is covered by the synchronizers' release
set_false_path -hold -from [get_ports rst_n]

# ============================================================================
# Clock-domain crossings
# ============================================================================

if {$mode ne "scan_shift"} {
    # The SPI frame toggle, held command and data and the chip-select arming
    # cross into core_clk through synchronizers or qualified registers. One
    # core period bounds the skew between the bits that the toggle samples.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
    # The read-data toggle and held read data cross back alike
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
    # The synchronizers' first stages take the hold risk of a crossing
    set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
    # The same for crossings into spi_sck
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]
}
