# ============================================================================
# eco_round.tcl: one timing ECO round on a routed database
# ============================================================================
#
# Starts from a routed database of release 1.0 (or of an earlier round),
# times it at one corner with the kit's Liberty and the wires extracted in
# this session, repairs setup (with a margin for
# the chip's metal fill, which this extraction does not see) and hold, and
# routes again only the nets whose pins changed or moved. Registers, latches,
# clock gates and the clock tree's cells are held in place and size, so the
# tree and its sinks stay as released.
#
#   ECO_IN, ECO_OUT          routed database in and out
#   ECO_MODE                 constraint mode of this round (func, scan_shift)
#   ECO_SDC                  the level's constraints
#   ECO_CORNER               slow or fast; ECO_LIBS its Liberty files. One corner a
#                            session, as sign-off times: with two corners loaded the
#                            port budgets count from another reference register, and
#                            hold at the ports reads up to 0.05 ns better than sign-off
#   ECO_SETUP_MARGIN         setup slack to reach, or "none" for a hold-only round
#   ECO_HOLD_MARGIN          hold slack to reach, or "none" for a setup-only round
#   ECO_MIN_LAYER, ECO_MAX_LAYER, ECO_LAYER_ADJUSTMENTS, ECO_FILL_CELLS, ECO_DONT_USE
#   ECO_REPORT               the round's figures, ECO_DRC the router's markers
#   PLATFORM_DIR             the layout flow's platform (extraction rules, wire RC)

proc eco_env {name} {
    if {![info exists ::env($name)]} {
        puts "eco: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

set corner [eco_env ECO_CORNER]
foreach lib [eco_env ECO_LIBS] {
    read_liberty $lib
}
read_db [eco_env ECO_IN]
set block [ord::get_db_block]

# The wires are extracted as sign-off extracts them: with the via resistances
# of the technology LEF (ECO_CUT_RESISTANCE, layer and ohms a cut), and the
# capacitance scaled for the corner (ECO_CAP_SCALE: 1.12 at slow, 0.88 at
# fast). This session's extractor reads 0.05 to 0.1 ns more setup loss from
# that than sign-off's does, so the repair keeps that in hand.
source [eco_env PLATFORM_DIR]/setRC.tcl
foreach {layer ohms} [eco_env ECO_CUT_RESISTANCE] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set spef_raw    [file rootname [eco_env ECO_OUT]]_raw.spef
set spef_scaled [file rootname [eco_env ECO_OUT]]_[eco_env ECO_CORNER].spef
proc eco_extract {} {
    extract_parasitics -allow_connection_faults -ext_model_file [eco_env PLATFORM_DIR]/rcx_patterns.rules
    write_spef $::spef_raw
    set channel [open $::spef_raw r]
    set text [read $channel]
    close $channel
    set at [string first "*C_UNIT 1 PF" $text]
    if {$at < 0} {
        puts "eco: FAIL no capacitance unit in $::spef_raw"
        exit 1
    }
    set text [string replace $text $at [expr {$at + 11}] "*C_UNIT [eco_env ECO_CAP_SCALE] PF"]
    set channel [open $::spef_scaled w]
    puts -nonewline $channel $text
    close $channel
    file delete $::spef_raw
    read_spef $::spef_scaled
}

# The port budgets count from the mean clock arrival, which needs the wires,
# and the loads that the constraints set are timed only once the wires are
# read again
eco_extract
set SIGNOFF_MODE [eco_env ECO_MODE]
set ::clock_tree_built 1
read_sdc [eco_env ECO_SDC]
set_propagated_clock [all_clocks]
foreach pattern [eco_env ECO_DONT_USE] {
    set cells [get_lib_cells -quiet $pattern]
    if {[llength $cells]} {
        set_dont_use $cells
    }
}
set_routing_layers -signal [eco_env ECO_MIN_LAYER]-[eco_env ECO_MAX_LAYER]
foreach {layer adjustment} [eco_env ECO_LAYER_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layer $adjustment
}

set report [open [eco_env ECO_REPORT] w]
proc eco_note {text} {
    puts "eco: $text"
    puts $::report $text
    flush $::report
}

proc eco_slacks {when} {
    foreach {side min_max} {setup max hold min} {
        with_output_to_variable worst [list report_worst_slack -$min_max -digits 4]
        with_output_to_variable total [list report_tns -$min_max -digits 4]
        if {![regexp {(-?[0-9.]+)\s*$} [string trim $worst] -> wns] || ![regexp {(-?[0-9.]+)\s*$} [string trim $total] -> tns]} {
            puts "eco: FAIL $side slack not reported: $worst $total"
            exit 1
        }
        eco_note [format "%s %s %s: worst %s %+.4f ns, total negative %.4f ns" $when $::SIGNOFF_MODE $::corner $side $wns $tns]
    }
}

# ----------------------------------------------------------------------------
# State before the round
# ----------------------------------------------------------------------------

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

remove_fillers

set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}
set places_before [dict create]
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Registers, latches, clock gates and the tree's cells keep place and size.
# With ECO_KEEP_PLACEMENT set, every placed cell keeps its place and size
# but those that ECO_FREE_CELLS names (patterns), so that only those and the
# cells that the round adds are placed and sized.
set keep_all [expr {[info exists ::env(ECO_KEEP_PLACEMENT)] && $::env(ECO_KEEP_PLACEMENT)}]
set free_patterns [expr {[info exists ::env(ECO_FREE_CELLS)] ? $::env(ECO_FREE_CELLS) : {}}]
proc eco_free {name} {
    foreach pattern $::free_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
set held {}
set touch_freed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {($keep_all && ![eco_free [$inst getName]]) || [string match *dfrbp* $master] || [string match *dllrq* $master]
        || [string match *lgcp* $master] || [string match clkbuf_* [$inst getName]]
        || [string match clkload* [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus FIRM
            lappend held $inst
        }
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend touch_freed $inst
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend touch_freed $net
    }
}
eco_note "[llength $held] clock network and register cells held"

eco_extract
eco_slacks before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
# No repair of slew and load: sign-off's electrical check passes both 1.0
# levels with the kit's Liberty, and in this session's view of sign-off's
# parasitics repair_design buffered 2,910 of the chip's nets (3,145 with
# margins of 20%) in trial rounds. Timing repair keeps within the limits.
# The repair calls with the router's own options come from ECO_REPAIR_HOOK;
# without it, OpenROAD's plain calls
if {[info exists ::env(ECO_REPAIR_HOOK)]} {
    source $::env(ECO_REPAIR_HOOK)
} else {
    proc eco_repair_setup {margin} {
        repair_timing -setup -setup_margin $margin -skip_last_gasp -verbose
    }
    proc eco_repair_hold {margin} {
        repair_timing -hold -hold_margin $margin -verbose
    }
}
set setup_margin [eco_env ECO_SETUP_MARGIN]
if {$setup_margin ne "none"} {
    eco_repair_setup $setup_margin
}
set hold_margin [eco_env ECO_HOLD_MARGIN]
if {$hold_margin ne "none"} {
    eco_repair_hold $hold_margin
}

# With ECO_REPAIR_DESIGN set, the nets that break a slew, load or fanout
# limit in this session are buffered, and every other net keeps its wires:
# the router's repair_design also buffers nets into and over blocks against
# coupling, which no limit asks for (4,463 buffers in a trial round). The
# nets on pad pins are left out, since sign-off holds the board-facing pads
# to their delay tables rather than to the Liberty limits.
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
    with_output_to_variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
    set repaired [dict create]
    foreach line [split $violators \n] {
        if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        set pin [get_pins -quiet $pin_name]
        if {![llength $pin]} continue
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
        if {$net eq "NULL"} continue
        set on_pad 0
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isPad]} {
                set on_pad 1
            }
        }
        if {!$on_pad} {
            dict set repaired [$net getName] $net
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $repaired [$net getName]]} continue
        $net setDoNotTouch 1
        lappend touch_freed $net
    }
    eco_note "nets over a slew, load or fanout limit, repaired: [lsort [dict keys $repaired]]"
    if {[dict size $repaired]} {
        repair_design -verbose
    }
}
detailed_placement
check_placement -verbose
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach object $touch_freed {
    $object setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

set added 0
set resized 0
set moved 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    if {![dict exists $places_before $name]} {
        incr added
    } else {
        set was [dict get $places_before $name]
        if {$was eq $now} continue
        if {[lindex $was 2] ne [lindex $now 2]} {
            incr resized
        }
        if {[lrange $was 0 1] ne [lrange $now 0 1]} {
            incr moved
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed [expr {[dict size $places_before] + $added - [llength [$block getInsts]]}]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
set rewired 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
    }
}
eco_note "cells added $added, removed $removed, resized $resized, moved $moved; nets touched [dict size $touched], wires removed $rewired"

global_route -end_incremental
detailed_route -output_drc [eco_env ECO_DRC] -droute_end_iter 64 \
    -bottom_routing_layer [eco_env ECO_MIN_LAYER] -top_routing_layer [eco_env ECO_MAX_LAYER] -verbose 1

# A net that the router leaves with a marker is routed again within
# ECO_MARKER_LAYERS, where it can pass round a macro through a gap
proc eco_marked_nets {report} {
    set marked {}
    if {[file exists $report]} {
        set channel [open $report r]
        foreach line [split [read $channel] \n] {
            foreach source [regexp -all -inline {net:\S+} $line] {
                lappend marked [string map {\\[ [ \\] ]} [string range $source 4 end]]
            }
        }
        close $channel
    }
    return [lsort -unique $marked]
}
if {[info exists ::env(ECO_MARKER_LAYERS)]} {
    for {set round 1} {$round <= 2} {incr round} {
        set marked [eco_marked_nets [eco_env ECO_DRC]]
        if {![llength $marked]} {
            break
        }
        eco_note "[llength $marked] nets with router markers routed again on $::env(ECO_MARKER_LAYERS)"
        set_net_routing -layers $::env(ECO_MARKER_LAYERS) [get_nets $marked]
        global_route -start_incremental
        foreach name $marked {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        detailed_route -output_drc [eco_env ECO_DRC] -droute_end_iter 64 \
            -bottom_routing_layer [eco_env ECO_MIN_LAYER] -top_routing_layer [eco_env ECO_MAX_LAYER] -verbose 1
    }
}

# Rerouted nets have not been through the flow's antenna rounds
for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas]} {
        break
    }
    repair_antennas -ratio_margin 10
    detailed_route -output_drc [eco_env ECO_DRC] -droute_end_iter 64 \
        -bottom_routing_layer [eco_env ECO_MIN_LAYER] -top_routing_layer [eco_env ECO_MAX_LAYER] -verbose 1
}

eco_note "router markers left: [llength [eco_marked_nets [eco_env ECO_DRC]]] nets"

filler_placement [eco_env ECO_FILL_CELLS]
global_connect
check_placement -verbose

eco_extract
eco_slacks after
close $report
write_db [eco_env ECO_OUT]
if {[info exists ::env(ECO_DEF)]} {
    write_def $::env(ECO_DEF)
}
