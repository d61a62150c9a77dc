# ============================================================================
# clock_skew.tcl: insertion delay and skew of each chip clock
# ============================================================================

set check clock
source [file join [file dirname [info script]] flat_design.tcl]

set insertion_limit   $::env(INSERTION_LIMIT_NS)
set core_skew_limit   $::env(CORE_SKEW_LIMIT_NS)
set sample_skew_limit $::env(SAMPLE_SKEW_LIMIT_NS)

set failed 0

# ----------------------------------------------------------------------------
# Limits by clock
# ----------------------------------------------------------------------------

set skew_limit(core_clk) $core_skew_limit
foreach key [array names sample_clock] {
    set skew_limit([lindex [split $key ,] 1]) $sample_skew_limit
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Flip-flop and SRAM clock pins and lockup latch enables
set sinks [all_registers -clock_pins]

# Sinks that act on the falling source edge: the SPI output flip-flops behind
# their inverter, and the lockup latches
foreach pin [all_registers -fall_clock [all_clocks] -clock_pins] {
    set falling([get_full_name $pin]) 1
}

# Spare flip-flops have their clock pins tied low (specification, section
# 8.4), so they are counted apart and must be reached by no clock. A spare
# that a metal-only change took into use has left its tie net at D, and
# counts as an ordinary sink.
proc spare_in_use {clock_pin} {
    set inst [get_cells -of_objects $clock_pin]
    set d [get_pins -quiet [get_full_name $inst]/D]
    if {[llength $d] == 0} {
        return 0
    }
    set net [get_nets -quiet -of_objects $d]
    if {[llength $net] == 0} {
        return 0
    }
    return [expr {![regexp {(^|/)spare_[0-9]+_(low|high)_[0-9]+$} [get_full_name $net]]}]
}

set unclocked 0
set multiple  0
set spares    0
set spares_used 0
foreach pin $sinks {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {([string match spare_* $name] || [string match */spare_* $name]) && [spare_in_use $pin]} {
        incr spares_used
    } elseif {[string match spare_* $name] || [string match */spare_* $name]} {
        if {[llength $clocks] == 0} {
            incr spares
        } else {
            incr multiple
            puts "clock: $corner $SIGNOFF_MODE spare reached by a clock: $name"
        }
        continue
    }
    if {[llength $clocks] == 0} {
        incr unclocked
        puts "clock: $corner $SIGNOFF_MODE sink reached by no clock: $name"
        continue
    }
    if {[llength $clocks] > 1} {
        incr multiple
        puts "clock: $corner $SIGNOFF_MODE sink with [llength $clocks] clocks: $name"
        continue
    }
    set clock_of($name) $clocks
    set pin_of($name) $pin
    set level_of($name) spine
    foreach band $bands {
        if {[string match [get_full_name $band]/* $name]} {
            set level_of($name) [get_full_name $band]
        }
    }
}
puts "clock: $corner $SIGNOFF_MODE sinks [array size clock_of], reached by no clock $unclocked, by several $multiple, spares with tied clocks $spares, spares in use $spares_used"
if {$unclocked > 0 || $multiple > 0} {
    set failed 1
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Insertion is the arrival of the active source edge at the sink, counted
# from that edge. Where the tree does not invert, the falling transition
# trails the rising one by about half a period, which tells inverted sinks
# apart. Waveforms are the default ones, so the falling edge is at half a
# period.
proc read_arrivals {array_name} {
    upvar $array_name arrival
    global clock_of pin_of falling
    set unread 0
    foreach name [array names clock_of] {
        set rise   [get_property $pin_of($name) arrival_max_rise]
        set fall   [get_property $pin_of($name) arrival_max_fall]
        set period [get_property $clock_of($name) period]
        if {![string is double -strict $rise] || ![string is double -strict $fall]} {
            incr unread
            continue
        }
        set inverted [expr {$fall < $rise}]
        if {[info exists falling($name)]} {
            set value [expr {($inverted ? $rise : $fall) - $period / 2.0}]
        } else {
            set value [expr {$inverted ? $fall : $rise}]
        }
        if {$value < 0 || $value >= $period} {
            incr unread
            continue
        }
        set arrival($name) $value
    }
    return $unread
}

# Insertion with the late derate of the constraints; skew on nominal delays,
# because the derates are a margin of the timing checks and no spread of the
# tree
set unread [read_arrivals late]
unset_timing_derate
incr unread [read_arrivals nominal]
if {$unread > 0} {
    puts "clock: FAIL $corner $SIGNOFF_MODE $unread sink arrivals not read or outside one period"
    exit 1
}

# ----------------------------------------------------------------------------
# Figures by clock and edge
# ----------------------------------------------------------------------------

# Skew compares sinks that act on the same source edge. The few that act on
# the falling edge (lockup latches, SPI output flip-flops) form a group of
# their own, because the tree delays a falling transition differently.
foreach name [array names clock_of] {
    set edge [expr {[info exists falling($name)] ? "falling" : "rising"}]
    lappend sinks_of([get_name $clock_of($name)],$edge) $name
}

foreach group [lsort [array names sinks_of]] {
    lassign [split $group ,] clock edge
    set names $sinks_of($group)

    set latest   [lindex $names 0]
    set earliest [lindex $names 0]
    set last     [lindex $names 0]
    foreach name $names {
        if {$late($name) > $late($latest)} {
            set latest $name
        }
        if {$nominal($name) < $nominal($earliest)} {
            set earliest $name
        }
        if {$nominal($name) > $nominal($last)} {
            set last $name
        }
        set level $level_of($name)
        if {![info exists level_min($group,$level)] || $nominal($name) < $level_min($group,$level)} {
            set level_min($group,$level) $nominal($name)
        }
        if {![info exists level_max($group,$level)] || $nominal($name) > $level_max($group,$level)} {
            set level_max($group,$level) $nominal($name)
        }
        incr level_count($group,$level)
    }

    set insertion $late($latest)
    set result [expr {$insertion > $insertion_limit ? "FAIL" : "PASS"}]
    if {$result eq "FAIL"} {
        set failed 1
    }
    puts [format "clock: %s %s %s %s insertion %.3f at %s limit %.3f %s" $corner $SIGNOFF_MODE $clock $edge \
        $insertion $latest $insertion_limit $result]

    set skew [expr {$nominal($last) - $nominal($earliest)}]
    if {[info exists skew_limit($clock)]} {
        set limit [format %.3f $skew_limit($clock)]
        set result [expr {$skew > $skew_limit($clock) ? "FAIL" : "PASS"}]
        if {$result eq "FAIL"} {
            set failed 1
        }
    } else {
        set limit none
        set result PASS
    }
    puts [format "clock: %s %s %s %s skew %.3f over %d sinks, nominal %.3f at %s to %.3f at %s limit %s %s" \
        $corner $SIGNOFF_MODE $clock $edge $skew [llength $names] \
        $nominal($earliest) $earliest $nominal($last) $last $limit $result]

    foreach key [lsort [array names level_count $group,*]] {
        set level [lindex [split $key ,] 2]
        puts [format "clock: %s %s %s %s level %s sinks %d nominal %.3f to %.3f" $corner $SIGNOFF_MODE \
            $clock $edge $level $level_count($key) $level_min($key) $level_max($key)]
    }
}

if {$failed} {
    puts "clock: FAIL $corner $SIGNOFF_MODE"
    exit 1
}
puts "clock: PASS $corner $SIGNOFF_MODE"
