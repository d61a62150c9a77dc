# ============================================================================
# pins.tcl: pin regions by interface
# ============================================================================

set pin_block [ord::get_db_block]
set dbu       [$pin_block getDbUnitsPerMicron]
set die       [$pin_block getDieArea]

set unplanned {}
set planned   {}
# One {edge from to patterns} entry per interface, from and to as shares of the edge
foreach entry $::env(PIN_PLAN) {
    lassign $entry edge from to patterns

    set names {}
    foreach bterm [$pin_block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    if {![llength $names]} {
        utl::error FLW 931 "pins: no port matches $patterns"
    }
    lappend planned {*}$names

    if {$edge in {top bottom}} {
        set low  [$die xMin]
        set high [$die xMax]
    } else {
        set low  [$die yMin]
        set high [$die yMax]
    }
    set begin [expr {($low + $from * ($high - $low)) / $dbu}]
    set end   [expr {($low + $to * ($high - $low)) / $dbu}]
    set_io_pin_constraint -region [format "%s:%.2f-%.2f" $edge $begin $end] -pin_names $names
    utl::info FLW 932 [format "pins: %d ports on %s %.1f to %.1f um" [llength $names] $edge $begin $end]
}

# Every port has its place in the plan
foreach bterm [$pin_block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $planned} {
        lappend unplanned [$bterm getName]
    }
}
if {[llength $unplanned]} {
    utl::error FLW 933 "pins: no region for [join $unplanned {, }]"
}
