# ============================================================================
# metal_round.tcl: hold or setup repair with spare buffers, metal only
# ============================================================================
#
# Times a routed database at one corner and mode with the wires extracted in
# this session, and puts a free spare buffer in front of every endpoint whose
# hold slack is below the margin, the spare nearest to the endpoint. Then
# only the nets whose pins changed are routed again. No cell is added,
# removed, moved or resized.
#
#   META_IN, META_OUT        routed database in and out
#   META_LIBS                Liberty files of the corner
#   META_CORNER, META_MODE   corner (slow, fast) and constraint mode
#   META_SDC                 the level's constraints
#   META_HOLD_MARGIN         hold slack to reach
#   META_HOLD_STEP           delay of one spare buffer and its wires, for the count
#   ECO_CAP_SCALE, ECO_CUT_RESISTANCE, PLATFORM_DIR
#   META_NET_LAYERS, META_ROUTE_ITERATIONS, META_REPORT, META_DRC
#   ECO_MIN_LAYER, ECO_MAX_LAYER, ECO_LAYER_ADJUSTMENTS

source [file join [file dirname [info script]] metal_common.tcl]

foreach lib [eco_env META_LIBS] {
    read_liberty $lib
}
read_db [eco_env META_IN]
set db    [ord::get_db]
set block [ord::get_db_block]

set report [open [eco_env META_REPORT] w]
proc eco_note {text} {
    puts "eco: $text"
    puts $::report $text
    flush $::report
}

set_routing_layers -signal [eco_env ECO_MIN_LAYER]-[eco_env ECO_MAX_LAYER]
foreach {layer adjustment} [eco_env ECO_LAYER_ADJUSTMENTS] {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Timing with the wires extracted as sign-off extracts them
# ----------------------------------------------------------------------------

source [eco_env PLATFORM_DIR]/setRC.tcl
foreach {layer ohms} [eco_env ECO_CUT_RESISTANCE] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set spef_raw    [file rootname [eco_env META_OUT]]_raw.spef
set spef_scaled [file rootname [eco_env META_OUT]]_[eco_env META_CORNER].spef
extract_parasitics -allow_connection_faults -ext_model_file [eco_env PLATFORM_DIR]/rcx_patterns.rules
write_spef $spef_raw
set channel [open $spef_raw r]
set text [read $channel]
close $channel
set at [string first "*C_UNIT 1 PF" $text]
if {$at < 0} {
    eco_fail "no capacitance unit in $spef_raw"
}
set text [string replace $text $at [expr {$at + 11}] "*C_UNIT [eco_env ECO_CAP_SCALE] PF"]
set channel [open $spef_scaled w]
puts -nonewline $channel $text
close $channel
file delete $spef_raw
read_spef $spef_scaled

set SIGNOFF_MODE [eco_env META_MODE]
set ::clock_tree_built 1
read_sdc [eco_env META_SDC]
set_propagated_clock [all_clocks]

proc slack_of {min_max} {
    with_output_to_variable worst [list report_worst_slack -$min_max -digits 4]
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $worst] -> value]} {
        eco_fail "$min_max slack not reported: $worst"
    }
    return $value
}
eco_note [format "before: %s %s setup %+.4f ns, hold %+.4f ns" [eco_env META_MODE] [eco_env META_CORNER] \
    [slack_of max] [slack_of min]]

# ----------------------------------------------------------------------------
# Spare buffers in front of the hold endpoints
# ----------------------------------------------------------------------------

set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [cell_state]
global_route -start_incremental

# A spare buffer is free while its input is on its cluster's tie net
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_buf_[0-9]+$} [$inst getName]]} continue
    set input [[find_iterm $inst A] getNet]
    if {$input ne "NULL" && [regexp {^spare_[0-9]+_(low|high)_[0-9]+$} [$input getName]]} {
        lappend free $inst
    }
}
eco_note "free spare buffers: [llength $free]"

# Free spare inverters, for setup rounds: two in one cluster act as a buffer
set free_inverters {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_inv_[0-9]+$} [$inst getName]]} continue
    set input [[find_iterm $inst A] getNet]
    if {$input ne "NULL" && [regexp {^spare_[0-9]+_(low|high)_[0-9]+$} [$input getName]]} {
        lappend free_inverters $inst
    }
}

# ----------------------------------------------------------------------------
# Setup: a spare buffer behind the slowest driver of each late path
# ----------------------------------------------------------------------------

# With META_SETUP_MARGIN the round mends setup instead of hold: on the worst
# path to each endpoint below the margin, the driver with the longest delay
# that has a free spare buffer within META_SETUP_NEAR um hands all its loads
# to that buffer, so that the buffer drives the long wire; where no buffer is
# that near, two free spare inverters of one cluster serve as one
if {[info exists ::env(META_SETUP_MARGIN)] && $::env(META_SETUP_MARGIN) ne ""} {
    set margin $::env(META_SETUP_MARGIN)
    set near [expr {[eco_env META_SETUP_NEAR] * 1000}]
    set count 0
    set buffered {}
    foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$margin * 1e-9}]] {
        set endpoint [get_full_name [$path pin]]
        set slack [expr {[$path slack] * 1e9}]
        set stages {}
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne "" && [get_property $pin direction] eq "output"} {
                lappend stages [list [expr {$arrival - $previous}] [get_full_name $pin]]
            }
            set previous $arrival
        }
        set chosen ""
        foreach stage [lsort -real -decreasing -index 0 $stages] {
            lassign $stage delay pin_name
            if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin]} continue
            set driver [find_inst $inst_name]
            set output [find_iterm $driver $pin]
            set net [$output getNet]
            if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [lsearch -exact $buffered [$net getName]] >= 0} continue
            set best ""
            foreach candidate $free {
                set gap [distance $candidate $driver]
                if {$gap <= $near && ($best eq "" || $gap < $best_gap)} {
                    set best $candidate
                    set best_gap $gap
                }
            }
            if {$best ne ""} {
                set chosen [list $delay $net [list $best] $best_gap]
                break
            }
            set pairs [dict create]
            foreach candidate $free_inverters {
                set gap [distance $candidate $driver]
                if {$gap <= $near} {
                    regexp {^spare_([0-9]+)_} [$candidate getName] -> cluster
                    dict lappend pairs $cluster [list $gap $candidate]
                }
            }
            set best_pair ""
            dict for {cluster members} $pairs {
                if {[llength $members] < 2} continue
                set members [lsort -real -index 0 $members]
                set gap [lindex $members 1 0]
                if {$best_pair eq "" || $gap < $best_gap} {
                    set best_pair [list [lindex $members 0 1] [lindex $members 1 1]]
                    set best_gap $gap
                }
            }
            if {$best_pair ne ""} {
                set chosen [list $delay $net $best_pair $best_gap]
                break
            }
        }
        if {$chosen eq ""} {
            eco_note [format "setup %s: slack %+.4f ns, no driver on its path has a free spare buffer near" $endpoint $slack]
            continue
        }
        lassign $chosen delay net cells best_gap
        lappend buffered [$net getName]
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set input $net
        foreach cell $cells {
            set free [lsearch -all -inline -not -exact $free $cell]
            set free_inverters [lsearch -all -inline -not -exact $free_inverters $cell]
            set output [odb::dbNet_create $block eco13_setup_[eco_env META_MODE]_[eco_env META_CORNER]_$count]
            incr count
            rewire [find_iterm $cell A] $input
            rewire [find_iterm $cell [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] $output
            set input $output
        }
        foreach iterm $loads {
            rewire $iterm $input
        }
        set names {}
        foreach cell $cells {
            lappend names [$cell getName]
        }
        eco_note [format "setup %s: slack %+.4f ns, driver of %s (%.3f ns) behind spare %s %s (%.1f um), %d loads" \
            $endpoint $slack [$net getName] $delay [expr {[llength $cells] == 1 ? "buffer" : "inverters"}] \
            [join $names ", "] [expr {$best_gap / 1000.0}] [llength $loads]]
    }
    eco_note "spare cells for setup: $count"
    if {[dict size [cell_state]] != [dict size $cells_before]} {
        eco_fail "the cell count changed"
    }
    source [file join [file dirname [info script]] metal_route.tcl]
    exit 0
}

set margin [eco_env META_HOLD_MARGIN]
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$margin * 1e-9}]] {
    lappend endpoints [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]
}
# One spare buffer with its wires delays by about META_HOLD_STEP, so an
# endpoint gets as many in a chain as its miss needs, up to four
set step [eco_env META_HOLD_STEP]
set count 0
foreach {name slack} $endpoints {
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin]} {
        eco_fail "cannot split endpoint $name"
    }
    set inst [find_inst $inst_name]
    set iterm [find_iterm $inst $pin]
    set needed [expr {min(4, max(1, int(ceil(($margin - $slack) / $step))))}]
    set chain {}
    for {set index 0} {$index < $needed} {incr index} {
        set best ""
        foreach candidate $free {
            set gap [distance $candidate $inst]
            if {$best eq "" || $gap < $best_gap} {
                set best $candidate
                set best_gap $gap
            }
        }
        if {$best eq ""} {
            eco_fail "no free spare buffer for $name"
        }
        set free [lsearch -all -inline -not -exact $free $best]
        set net [$iterm getNet]
        set output [odb::dbNet_create $block eco13_hold_[eco_env META_MODE]_[eco_env META_CORNER]_$count]
        incr count
        rewire [find_iterm $best A] $net
        rewire [find_iterm $best X] $output
        rewire $iterm $output
        set iterm [find_iterm $best A]
        lappend chain [format "%s (%.1f um)" [$best getName] [expr {$best_gap / 1000.0}]]
    }
    eco_note [format "hold %s: slack %+.4f ns, spare buffers %s" $name $slack [join $chain ", "]]
}
eco_note "spare buffers for hold: $count"

if {[dict size [cell_state]] != [dict size $cells_before]} {
    eco_fail "the cell count changed"
}

source [file join [file dirname [info script]] metal_route.tcl]
