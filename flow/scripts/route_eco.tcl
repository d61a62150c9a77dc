# ============================================================================
# route_eco.tcl: electrical and timing repair on the routed wires
# ============================================================================

# A net that detailed routing takes round a macro can come out several
# times longer than its global route, beyond the slew and load limits that
# repair met before routing. Repair runs again on the extracted wires, and
# only the nets whose pins changed or moved are routed again.
set eco_block [ord::get_db_block]
# Sign-off read the spine's long paths 0.3 to 0.4 ns worse than this session
# did at the slow corner, so setup is repaired with that in hand
set eco_setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.5}]
set eco_hold_margin  [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.1}]

# ----------------------------------------------------------------------------
# State before the repair
# ----------------------------------------------------------------------------

proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getId]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# A buffer that the first round adds is routed only afterwards, and can
# itself be taken round a macro, so a second round repairs on those wires.
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 2}]

for {set eco_round 1} {$eco_round <= $eco_rounds} {incr eco_round} {
    puts "route_eco: round $eco_round of $eco_rounds"
    set eco_pins_before [dict create]
    foreach net [$eco_block getNets] {
        if {[$net isSpecial]} continue
        dict set eco_pins_before [$net getId] [eco_net_pins $net]
    }
    set eco_places_before [dict create]
    foreach inst [$eco_block getInsts] {
        dict set eco_places_before [$inst getId] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }

    # ----------------------------------------------------------------------------
    # Clock network held
    # ----------------------------------------------------------------------------

    # Registers, latches, clock gates and tree cells stay as and where they are,
    # so that no clock wire is routed again without the tree's care: registers
    # that this repair moved or sized came out up to 0.4 ns late and missed hold
    set eco_held {}
    set eco_touch_freed {}
    foreach inst [$eco_block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *dfrbpq* $master] || [string match *dllrq* $master]
            || [string match *lgcp* $master] || [string match clkbuf_* [$inst getName]]
            || [string match clkload* [$inst getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus FIRM
                lappend eco_held $inst
            }
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend eco_touch_freed $inst
            }
        }
    }
    puts "route_eco: [llength $eco_held] clock network cells held"

    # ----------------------------------------------------------------------------
    # Repair on the extracted wires
    # ----------------------------------------------------------------------------

    extract_parasitics -for_timing -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    puts "route_eco: before repair"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators

    # Sign-off extracts with the largest RC at the slow corner, so slew and load
    # are repaired with a fifth in hand
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20 -verbose
    repair_timing -setup -setup_margin $eco_setup_margin -verbose
    repair_timing -hold -hold_margin $eco_hold_margin -verbose
    detailed_placement
    check_placement -verbose
    foreach inst $eco_held {
        $inst setPlacementStatus PLACED
    }
    foreach inst $eco_touch_freed {
        $inst setDoNotTouch 0
    }

    # ----------------------------------------------------------------------------
    # Nets to route again
    # ----------------------------------------------------------------------------

    set eco_moved {}
    foreach inst [$eco_block getInsts] {
        set id [$inst getId]
        set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
        if {![dict exists $eco_places_before $id] || [dict get $eco_places_before $id] ne $now} {
            lappend eco_moved $inst
        }
    }
    set eco_nets [dict create]
    foreach inst $eco_moved {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set eco_nets [$net getId] $net
            }
        }
    }
    foreach net [$eco_block getNets] {
        if {[$net isSpecial]} continue
        set id [$net getId]
        if {![dict exists $eco_pins_before $id] || [dict get $eco_pins_before $id] ne [eco_net_pins $net]} {
            dict set eco_nets $id $net
        }
    }
    set eco_rewired 0
    dict for {id net} $eco_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr eco_rewired
        }
    }
    puts "route_eco: [llength $eco_moved] cells changed or moved, [dict size $eco_nets] nets touched, $eco_rewired wires removed"

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1

    extract_parasitics -for_timing -allow_connection_faults -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    puts "route_eco: after repair"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators
}
