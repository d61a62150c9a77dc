# ============================================================================
# path_sessions.tcl: one path reported stage by stage in a chosen session
# ============================================================================
#
# Reports the worst setup or hold path between two pins with slew, load and
# delay at every stage, so that the same path can be compared between the
# band timed alone (as its sign-off times it) and the chip timed flat, and
# between Liberty files and parasitics.
#
#   PATH_SESSION   band: the band's routed database alone, with PATH_SPEF and
#                  the band's constraints; flat: the chip and its bands linked
#                  by scripts/flat_design.tcl (FLAT_* variables)
#   PATH_FROM      start pin, PATH_TO end pin (flat names get the instance)
#   PATH_DELAY     max or min
#   PATH_LIBS      Liberty files of the band session

set session $::env(PATH_SESSION)
set check path

if {$session eq "band"} {
    foreach lib $::env(PATH_LIBS) {
        read_liberty $lib
    }
    read_db $::env(PATH_ODB)
    read_spef $::env(PATH_SPEF)
    set SIGNOFF_MODE $::env(PATH_MODE)
    set ::clock_tree_built 1
    read_sdc $::env(PATH_SDC)
    read_spef $::env(PATH_SPEF)
} elseif {$session eq "flat"} {
    source [file join [file dirname [info script]] flat_design.tcl]
} else {
    puts "path: FAIL unknown session $session"
    exit 1
}

# A pin, or else a port of that name
proc path_point {name} {
    set found [get_pins -quiet $name]
    if {[llength $found] == 0} {
        set found [get_ports -quiet $name]
    }
    return $found
}
set from [path_point $::env(PATH_FROM)]
set to   [path_point $::env(PATH_TO)]
if {[llength $from] != 1 || [llength $to] != 1} {
    puts "path: FAIL pins not found: $::env(PATH_FROM) $::env(PATH_TO)"
    exit 1
}
set path_end [lindex [find_timing_paths -path_delay $::env(PATH_DELAY) -from $from -to $to] 0]
if {$path_end eq ""} {
    puts "path: FAIL no path from $::env(PATH_FROM) to $::env(PATH_TO)"
    exit 1
}
puts [format "path: %s slack %.4f" $session [get_property $path_end slack]]
report_checks -path_delay $::env(PATH_DELAY) -from $from -to $to -fields {slew cap fanout} -digits 4

# The reference pins that the constraints' port budgets count from
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        puts "path: reference $key"
    }
}
foreach clock [all_clocks] {
    if {[catch {mean_clock_arrival [get_name $clock]} mean]} {
        continue
    }
    puts [format "path: mean arrival %s %.4f" [get_name $clock] $mean]
}
