# ============================================================================
# restart.tcl: content stamps of the layout stages
# ============================================================================

package require md5

# check removes the results from the first changed stage on; commit records the stamps
lassign $argv action results stamps config
set stage_args [lrange $argv 4 end]

# Sections of the settings file and the stage that first reads them
set section_stage {
    design       1_synth
    floorplan    2_1_floorplan
    macros       2_2_floorplan_macro
    "power grid" 2_4_floorplan_pdn
    placement    3_1_place_gp_skip_io
    routing      2_1_floorplan
    "clock tree"     4_1_cts
    "global route"   5_1_grt
    "detailed route" 5_2_route
}

# Later results that are copies or follow-ups of a stage
set extra_results {
    2_4_floorplan_pdn {2_floorplan.odb 2_floorplan.sdc}
    3_5_place_dp      {3_place.odb 3_place.sdc}
    4_1_cts           {4_cts.odb 4_cts.sdc}
    5_3_fillcell      {5_route.odb 5_route.sdc}
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ----------------------------------------------------------------------------
# Inputs of each stage
# ----------------------------------------------------------------------------

set stages {}
set files [dict create]
foreach arg $stage_args {
    lassign [split $arg =] stage list
    lappend stages $stage
    dict set files $stage [lsearch -all -inline -not [split $list ,] {}]
}

set sections [dict create]
set title ""
set lines [split [read_text $config] \n]
for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^# -{20,}$} $line] && [regexp {^# -{20,}$} [lindex $lines $i+2]]} {
        set title [string tolower [string trim [string range [lindex $lines $i+1] 1 end]]]
        incr i 2
        continue
    }
    if {$title ne "" && ![regexp {^\s*(#|$)} $line]} {
        dict append sections $title "$line\n"
    }
}

set digest ""
set digests [dict create]
foreach stage $stages {
    set text $digest
    dict for {title owner} $section_stage {
        if {$owner eq $stage && [dict exists $sections $title]} {
            append text [dict get $sections $title]
        }
    }
    foreach path [dict get $files $stage] {
        if {![file exists $path]} {
            puts stderr "restart: $path is missing"
            exit 1
        }
        append text [exec md5sum $path] \n
    }
    set digest [md5::md5 -hex -- $text]
    dict set digests $stage $digest
}

# ----------------------------------------------------------------------------
# Check or commit
# ----------------------------------------------------------------------------

file mkdir $stamps
set restart ""
foreach stage $stages {
    set stamp [file join $stamps $stage.md5]
    set result [file join $results $stage.odb]
    if {$action eq "check"} {
        set recorded [expr {[file exists $stamp] ? [string trim [read_text $stamp]] : ""}]
        if {$restart eq "" && ($recorded ne [dict get $digests $stage] || ![file exists $result])} {
            set restart $stage
        }
        if {$restart ne ""} {
            file delete -force $result $stamp
            if {[dict exists $extra_results $stage]} {
                foreach name [dict get $extra_results $stage] {
                    file delete -force [file join $results $name]
                }
            }
        }
    } elseif {[file exists $result]} {
        set channel [open $stamp w]
        puts $channel [dict get $digests $stage]
        close $channel
    } else {
        file delete -force $stamp
    }
}
if {$action eq "check"} {
    puts [expr {$restart eq "" ? "layout: every stage up to date" : "layout: restart at $restart"}]
}
