# ============================================================================
# flat_timing.tcl: setup and hold of the chip timed flat
# ============================================================================

set check flat
source [file join [file dirname [info script]] flat_design.tcl]

set failed 0

proc verdict {slack} {
    if {$slack < 0} {
        return FAIL
    }
    return PASS
}

# ----------------------------------------------------------------------------
# Whole chip
# ----------------------------------------------------------------------------

foreach {side min_max} {setup max hold min} {
    with_output_to_variable worst [list report_worst_slack -$min_max -digits 3]
    with_output_to_variable total [list report_tns -$min_max -digits 3]
    if {![regexp "worst slack (?:$min_max )?(\[-0-9.\]+)" $worst -> wns]
        || ![regexp "tns (?:$min_max )?(\[-0-9.\]+)" $total -> tns]} {
        puts "flat: FAIL $corner $SIGNOFF_MODE $side slack not reported: [string trim $worst] [string trim $total]"
        exit 1
    }
    set result [verdict $wns]
    if {$result eq "FAIL"} {
        set failed 1
    }
    puts [format "flat: %s %s %s wns %+.3f tns %.3f %s" $corner $SIGNOFF_MODE $side $wns $tns $result]
}

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

foreach {side min_max} {setup max hold min} {
    foreach path_end [find_timing_paths -path_delay $min_max -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $path_end slack]
        set clock [$path_end target_clk]
        set group [expr {$clock eq "NULL" || $clock eq "" ? "unclocked" : [get_name $clock]}]
        append group /[string map {" " _} [$path_end check_role]]
        if {[$path_end is_path_delay]} {
            append group /bounded
        }
        puts [format "flat: %s %s %s group %s worst %+.3f at %s %s" $corner $SIGNOFF_MODE $side \
            $group $slack [get_full_name [get_property $path_end endpoint]] [verdict $slack]]
    }
}

# ----------------------------------------------------------------------------
# Band boundary
# ----------------------------------------------------------------------------

# Every band port is registered on both sides, so a boundary path runs from a
# spine register to a band register or back
foreach register [all_registers -cells] {
    set level spine
    foreach band $bands {
        if {[string match [get_full_name $band]/* [get_full_name $register]]} {
            set level [get_full_name $band]
        }
    }
    lappend registers_of($level) $register
}

set boundary_ends {}
foreach band $bands {
    set name [get_full_name $band]
    set inward  [list $registers_of(spine) $registers_of($name)]
    set outward [list $registers_of($name) $registers_of(spine)]
    foreach {side min_max} {setup max hold min} {
        foreach {direction ends} [list in $inward out $outward] {
            lassign $ends from to
            set path_end [lindex [find_timing_paths -path_delay $min_max -from $from -to $to -sort_by_slack] 0]
            if {$path_end eq ""} {
                puts "flat: FAIL $corner $SIGNOFF_MODE boundary $side $name $direction no path found"
                set failed 1
                continue
            }
            set slack [get_property $path_end slack]
            set start [get_full_name [get_property $path_end startpoint]]
            set end   [get_full_name [get_property $path_end endpoint]]
            puts [format "flat: %s %s boundary %s %s %-3s worst %+.3f from %s to %s %s" $corner $SIGNOFF_MODE \
                $side $name $direction $slack $start $end [verdict $slack]]
            lappend boundary_ends [list $slack $min_max $start $end]
        }
    }
}

# Worst boundary paths in full
foreach entry [lrange [lsort -real -index 0 $boundary_ends] 0 3] {
    lassign $entry slack min_max start end
    report_checks -path_delay $min_max -through [get_pins $start] -to [get_pins $end] \
        -fields {slew cap fanout} -digits 3
}

if {$failed} {
    puts "flat: FAIL $corner $SIGNOFF_MODE"
    exit 1
}
puts "flat: PASS $corner $SIGNOFF_MODE"
