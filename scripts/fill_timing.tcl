# ============================================================================
# fill_timing.tcl: flat setup and hold with parasitics of the fill
# ============================================================================

set check fill
source [file join [file dirname [info script]] flat_design.tcl]

set label $::env(FILL_LABEL)
set failed 0

puts "fill: $label $corner $SIGNOFF_MODE chip parasitics $::env(FLAT_CHIP_SPEF)"
foreach band $bands {
    set name [get_full_name $band]
    set spef $::env(FLAT_BAND_SPEF)
    if {[info exists ::env(FLAT_BAND_SPEF_$name)]} {
        set spef $::env(FLAT_BAND_SPEF_$name)
    }
    puts "fill: $label $corner $SIGNOFF_MODE $name parasitics $spef"
}

# ----------------------------------------------------------------------------
# Whole chip
# ----------------------------------------------------------------------------

set path_nets [open $::env(FILL_PATH_NETS) w]
foreach {side min_max} {setup max hold min} {
    with_output_to_variable worst [list report_worst_slack -$min_max -digits 3]
    with_output_to_variable total [list report_tns -$min_max -digits 3]
    if {![regexp "worst slack (?:$min_max )?(\[-0-9.\]+)" $worst -> wns]
        || ![regexp "tns (?:$min_max )?(\[-0-9.\]+)" $total -> tns]} {
        puts "fill: FAIL $label $corner $SIGNOFF_MODE $side slack not reported: [string trim $worst] [string trim $total]"
        exit 1
    }
    set result [expr {$wns < 0 ? "FAIL" : "PASS"}]
    if {$result eq "FAIL"} {
        set failed 1
    }
    puts [format "fill: %s %s %s %s wns %+.3f tns %.3f %s" $label $corner $SIGNOFF_MODE $side $wns $tns $result]

    # Worst path and its nets
    set path_end [lindex [find_timing_paths -path_delay $min_max -sort_by_slack] 0]
    if {$path_end eq ""} {
        puts "fill: FAIL $label $corner $SIGNOFF_MODE $side no path found"
        exit 1
    }
    # The worst slack is printed to three digits, which the report may round
    # or cut, so the two agree within one unit of the last digit
    set slack [get_property $path_end slack]
    if {abs($slack - $wns) > 0.001} {
        puts "fill: FAIL $label $corner $SIGNOFF_MODE $side worst path $slack against wns $wns"
        exit 1
    }
    puts [format "fill: %s %s %s %s worst %+.3f from %s to %s" $label $corner $SIGNOFF_MODE $side $slack \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    set nets {}
    foreach point [get_property $path_end points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {[llength $net] == 1 && [get_full_name $net] ni $nets} {
            lappend nets [get_full_name $net]
        }
    }
    foreach net $nets {
        puts $path_nets "$corner $SIGNOFF_MODE $side $net"
    }
    report_checks -path_delay $min_max -to [get_property $path_end endpoint] -fields {cap slew fanout} -digits 3
}
close $path_nets

if {$failed} {
    puts "fill: FAIL $label $corner $SIGNOFF_MODE"
    exit 1
}
puts "fill: PASS $label $corner $SIGNOFF_MODE"
