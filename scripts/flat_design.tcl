# ============================================================================
# flat_design.tcl: routed chip and bands linked flat for timing
# ============================================================================

set corner $::env(FLAT_CORNER)
set SIGNOFF_MODE $::env(FLAT_MODE)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_BAND_NETLIST)
read_verilog $::env(FLAT_CHIP_NETLIST)
link_design cmc_chip

set bands [get_cells -filter "ref_name == cmc_band" *]
if {[llength $bands] == 0} {
    puts "$check: FAIL $corner $SIGNOFF_MODE no cmc_band instance in the chip netlist"
    exit 1
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Sample clocks: every clock other than core_clk that reaches a band register
foreach pin [all_registers -clock_pins] {
    foreach band $bands {
        if {![string match [get_full_name $band]/* [get_full_name $pin]]} continue
        foreach clock [get_property $pin clocks] {
            if {[get_name $clock] ne "core_clk"} {
                set sample_clock([get_full_name $band],[get_name $clock]) 1
            }
        }
    }
}

# The chip's constraints see each band through its timing view, so they carry
# none of the band's own crossings between core_clk and its sample clock.
# Flat, those paths would be timed as synchronous, so each copy gets the
# bounds of the band's constraints again.
set core_period [get_property [get_clocks core_clk] period]
foreach key [array names sample_clock] {
    set clock [get_clocks [lindex [split $key ,] 1]]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $clock
    set_max_delay $core_period -ignore_clock_latency -from $clock -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to $clock
    set_false_path -hold -from $clock -to [get_clocks core_clk]
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef $::env(FLAT_CHIP_SPEF)

# A copy may bring its own parasitics in FLAT_BAND_SPEF_<instance>, such as
# an extraction with the chip's fill over that copy
foreach band $bands {
    set band_spef $::env(FLAT_BAND_SPEF)
    if {[info exists ::env(FLAT_BAND_SPEF_[get_full_name $band])]} {
        set band_spef $::env(FLAT_BAND_SPEF_[get_full_name $band])
    }
    read_spef -path [get_full_name $band] $band_spef
}

# Drivers without wires are allowed only where nothing is loaded (unused SRAM
# outputs, spare tie cells)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "$check: FAIL $corner $SIGNOFF_MODE parasitic annotation report not read"
    exit 1
}
set loaded_unannotated 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        incr loaded_unannotated
        puts "$check: $corner $SIGNOFF_MODE unannotated driver not found: $name"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > 0} {
        incr loaded_unannotated
        puts "$check: $corner $SIGNOFF_MODE unannotated driver with loads: $name"
    }
}
puts "$check: $corner $SIGNOFF_MODE parasitics on every loaded net, $unannotated unloaded drivers without wires"
if {$loaded_unannotated > 0} {
    puts "$check: FAIL $corner $SIGNOFF_MODE $loaded_unannotated loaded drivers without parasitics"
    exit 1
}
