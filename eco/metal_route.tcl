# ============================================================================
# metal_route.tcl: routing of the nets that a metal-only stage changed
# ============================================================================
#
# Sourced at the end of a stage, with pins_before and cells_before taken at
# its start and global_route -start_incremental called then. Needs META_NET_LAYERS,
# META_ROUTE_ITERATIONS, META_DRC, META_OUT, ECO_MIN_LAYER and ECO_MAX_LAYER.

# Options of the router's own for this step (META_ROUTE_OPTIONS, from the
# tools' make include): the antenna cure may use metal bridges alone
set route_options [expr {[info exists ::env(META_ROUTE_OPTIONS)] ? $::env(META_ROUTE_OPTIONS) : ""}]

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

set touched [dict create]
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
eco_note "nets touched [dict size $touched], wires removed $rewired"

# The changed nets keep to META_NET_LAYERS, so that the masks above stay
set names {}
dict for {name net} $touched {
    lappend names [string map {\\[ [ \\] ]} $name]
}
set_net_routing -layers [eco_env META_NET_LAYERS] [get_nets $names]

global_route -end_incremental
detailed_route -output_drc [eco_env META_DRC] -droute_end_iter [eco_env META_ROUTE_ITERATIONS] \
    -bottom_routing_layer [eco_env ECO_MIN_LAYER] -top_routing_layer [eco_env ECO_MAX_LAYER] -verbose 1 {*}$route_options

# A marker that names only nets whose wires this ECO left alone lies in the
# start database's wiring, which sign-off judged; one on a changed net stops
proc check_markers {} {
    set markers 0
    set untouched 0
    if {[file exists [eco_env META_DRC]]} {
        set channel [open [eco_env META_DRC] r]
        set text [read $channel]
        close $channel
        foreach marker [lrange [split [string map [list "violation type" \x01] $text] \x01] 1 end] {
            set ours 0
            foreach source [regexp -all -inline {net:\S+} $marker] {
                if {[dict exists $::touched [string range $source 4 end]]} {
                    set ours 1
                }
            }
            if {$ours} {
                incr markers
            } else {
                incr untouched
                eco_note "router marker on unchanged wiring: [string map {\n " " \t ""} [string trim $marker]]"
            }
        }
    }
    eco_note "router markers on changed nets: $markers, on unchanged wiring: $untouched"
    if {$markers} {
        eco_fail "$markers router markers left on changed nets"
    }
}
check_markers

# Diodes would add cells, so antenna violations are repaired with metal
# bridges alone, and any left stop the ECO
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    eco_note "antenna violations before bridge round $round: $antennas"
    if {!$antennas} {
        break
    }
    repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 10
    detailed_route -output_drc [eco_env META_DRC] -droute_end_iter [eco_env META_ROUTE_ITERATIONS] \
        -bottom_routing_layer [eco_env ECO_MIN_LAYER] -top_routing_layer [eco_env ECO_MAX_LAYER] -verbose 1 {*}$route_options
}
check_markers
set antennas [check_antennas]
eco_note "antenna violations: $antennas"
if {$antennas} {
    eco_fail "antenna violations on the rerouted nets"
}
if {[dict size [cell_state]] != [dict size $cells_before]} {
    eco_fail "the antenna repair changed the cell count"
}

check_placement -verbose
close $report
write_db [eco_env META_OUT]
