# ============================================================================
# write_mode_sdc.tcl: one mode's constraints as the timer reads them
# ============================================================================

foreach lib $::env(MODE_LIBS) {
    read_liberty $lib
}
read_db $::env(MODE_ODB)

# The band's port budgets count from the mean clock arrival, which needs the wires
if {$::env(MODE_SPEF) ne ""} {
    read_spef $::env(MODE_SPEF)
}

set mode $::env(MODE_NAME)
if {$mode eq "view"} {
    set ::env(CMC_SDC_MODE) view
} else {
    set SIGNOFF_MODE $mode
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

write_sdc -digits 4 $::env(MODE_OUT)

# Constraints that the written file must hold, counted in the source mode
set text [read [set channel [open $::env(MODE_OUT)]]]
close $channel
foreach command {create_clock set_input_delay set_output_delay set_case_analysis set_max_delay
                 set_false_path set_multicycle_path set_driving_cell set_timing_derate} {
    puts "sdc: $mode $command [regexp -all -line "^$command\\M" $text]"
}
