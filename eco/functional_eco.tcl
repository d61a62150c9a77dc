# ============================================================================
# functional_eco.tcl: changed logic cones into a routed database
# ============================================================================
#
# Sources the commands that scripts/eco_cones.py writes from the patched
# netlist, builds the new cones and registers, hangs the changed register
# pins on them, removes the logic that no longer drives anything, stitches
# the new registers into a scan chain and places the new cells beside the
# cells that they connect to. Every cell of the start database keeps its
# place. Then only the nets whose pins changed are routed again.
#
#   FUNC_IN, FUNC_OUT        routed database in and out
#   FUNC_LIBS                Liberty files of the slow corner
#   FUNC_CONES               the generated commands
#   FUNC_SCAN_AFTER          register after which the new registers join its chain
#   FUNC_PREFIX              name prefix of new cells and nets
#   FUNC_REPORT              the ECO's figures, FUNC_DRC the router's markers
#   ECO_MIN_LAYER, ECO_MAX_LAYER, ECO_LAYER_ADJUSTMENTS, ECO_FILL_CELLS, and
#   ECO_MARKER_LAYERS for nets that the router leaves with a marker

proc eco_env {name} {
    if {![info exists ::env($name)]} {
        puts "eco: FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

proc eco_fail {text} {
    puts "eco: FAIL $text"
    exit 1
}

foreach lib [eco_env FUNC_LIBS] {
    read_liberty $lib
}
read_db [eco_env FUNC_IN]
set db    [ord::get_db]
set block [ord::get_db_block]
set prefix [eco_env FUNC_PREFIX]

set report [open [eco_env FUNC_REPORT] w]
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
# State before the change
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

global_route -start_incremental

# ----------------------------------------------------------------------------
# Cone building commands
# ----------------------------------------------------------------------------

# Names from the netlist carry bus brackets that the database escapes
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} {
        set inst [$::block findInst $name]
    }
    if {$inst eq "NULL"} {
        eco_fail "no instance $name in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        eco_fail "no pin $pin on [$inst getName]"
    }
    return $iterm
}

proc find_master {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        eco_fail "no master $name"
    }
    return $master
}

set nets [dict create]
set new_insts {}
set new_registers {}
set rewired_nets {}
set source_loads [dict create]

# A new register is the scan twin of the patched netlist's cell, on the
# clock, reset and scan enable nets of the register that it shares them with
proc eco_register {master name sibling q_net} {
    set scan_master [string map {sg13g2_dfrbpq sg13g2_sdfrbpq} $master]
    set inst [odb::dbInst_create $::block [find_master $scan_master] [db_name $name]]
    set other [find_inst $sibling]
    foreach pin {CLK RESET_B SCE} {
        set net [[find_iterm $other $pin] getNet]
        [find_iterm $inst $pin] connect $net
        dict lappend ::source_loads [$net getName] [find_iterm $inst $pin]
    }
    set net [odb::dbNet_create $::block [db_name $q_net]]
    [find_iterm $inst Q] connect $net
    dict set ::nets $q_net $net
    lappend ::new_insts $inst
    lappend ::new_registers $inst
}

proc eco_source {net_name inst_name pin} {
    set net [[find_iterm [find_inst $inst_name] $pin] getNet]
    if {$net eq "NULL"} {
        eco_fail "$inst_name/$pin drives no net"
    }
    dict set ::nets $net_name $net
}

proc eco_net {net_name new_name} {
    dict set ::nets $net_name [odb::dbNet_create $::block $new_name]
}

proc eco_cell {master name connections} {
    set inst [odb::dbInst_create $::block [find_master $master] $name]
    foreach {pin net_name} $connections {
        if {![dict exists $::nets $net_name]} {
            eco_fail "net $net_name of $name was not made"
        }
        set net [dict get $::nets $net_name]
        set iterm [find_iterm $inst $pin]
        $iterm connect $net
        if {![string match ${::prefix}* [$net getName]] && [$iterm isInputSignal]} {
            dict lappend ::source_loads [$net getName] $iterm
        }
    }
    lappend ::new_insts $inst
}

proc eco_sink {inst_name pin net_name} {
    set iterm [find_iterm [find_inst $inst_name] $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::rewired_nets $old
    }
    $iterm connect [dict get $::nets $net_name]
}

source [eco_env FUNC_CONES]
eco_note "cells made [llength $new_insts], of which registers [llength $new_registers]"

# ----------------------------------------------------------------------------
# Logic that drives nothing
# ----------------------------------------------------------------------------

proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INOUT")} {
            incr count
        }
    }
    return $count
}

# Only combinational cells go: registers, latches, clock gates, macros and
# pads are never swept
proc sweepable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master isCore] == 0} {
        return 0
    }
    set name [$master getName]
    foreach pattern {*dfrbp* *dllrq* *lgcp* *dlh* *tie*} {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

set removed_names {}
set queue {}
foreach net $rewired_nets {
    lappend queue [$net getName]
}
while {[llength $queue]} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [loads_of $net] > 0} continue
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    foreach inst $drivers {
        if {![sweepable $inst]} continue
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} {
                lappend queue [$input getName]
            }
        }
        lappend removed_names [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
eco_note "cells removed [llength $removed_names]: [lsort $removed_names]"

# ----------------------------------------------------------------------------
# Fanout of the nets that the new cells read
# ----------------------------------------------------------------------------

# The kit's Liberty allows a fanout of 8. A source net that the new loads
# take over it gets a buffer for them, and for as many of its own loads as
# keep both within the limit. Clock nets are not buffered here.
set fanout_limit 8
set buffer_count 0
dict for {net_name iterms} $source_loads {
    set net [$block findNet $net_name]
    set loads [loads_of $net]
    if {$loads <= $fanout_limit} continue
    if {[$net getSigType] eq "CLOCK"} {
        eco_fail "clock net $net_name would drive $loads loads"
    }
    set moving [lsort -unique $iterms]
    set others {}
    foreach iterm [$net getITerms] {
        if {([$iterm isInputSignal] || ([$iterm getIoType] eq "INOUT")) && [lsearch -exact $moving $iterm] < 0} {
            lappend others $iterm
        }
    }
    while {[llength $others] + 1 > $fanout_limit} {
        lappend moving [lindex $others end]
        set others [lrange $others 0 end-1]
    }
    if {[llength $moving] > $fanout_limit} {
        eco_fail "net $net_name needs more than one buffer ([llength $moving] loads)"
    }
    set buffer [odb::dbInst_create $block [find_master sg13g2_buf_2] ${prefix}fanout_$buffer_count]
    set output [odb::dbNet_create $block ${prefix}fanout_net_$buffer_count]
    incr buffer_count
    [find_iterm $buffer A] connect $net
    [find_iterm $buffer X] connect $output
    foreach iterm $moving {
        $iterm disconnect
        $iterm connect $output
    }
    lappend new_insts $buffer
}
eco_note "fanout buffers $buffer_count"

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# The new registers join the chain behind FUNC_SCAN_AFTER, on whose clock
# leaf most of them are, in name order. Its successor is found through the
# hold buffers between them.
set after [find_inst [eco_env FUNC_SCAN_AFTER]]
set net [[find_iterm $after Q] getNet]
set successor NULL
set hops 0
while {$successor eq "NULL" && $hops < 8} {
    set next_net NULL
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set successor $iterm
        } elseif {[string match hold* [$inst getName]] || [string match *dlygate* $master]} {
            set next_net [[find_iterm $inst X] getNet]
        }
    }
    if {$successor eq "NULL"} {
        if {$next_net eq "NULL"} {
            eco_fail "no chain successor behind [$after getName]"
        }
        set net $next_net
    }
    incr hops
}
set chain_net [$successor getNet]
$successor disconnect
set previous $chain_net
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_registers] {
    [find_iterm $inst SCD] connect $previous
    set previous [[find_iterm $inst Q] getNet]
}
$successor connect $previous
eco_note "scan: [llength $new_registers] registers between [$after getName] and [[$successor getInst] getName]"

# ----------------------------------------------------------------------------
# Placement beside the connected cells
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells on its nets and moves
# towards its new neighbours for a few passes; the legalizer then takes it to
# free sites while every start cell stays where it is
proc neighbours_of {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
        if {[llength [$net getITerms]] > 20} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst} {
                lappend result $neighbour
            }
        }
    }
    return $result
}

set placed [dict create]
foreach inst $new_insts {
    set x 0
    set y 0
    set count 0
    foreach neighbour [neighbours_of $inst] {
        if {[lsearch -exact $new_insts $neighbour] < 0} {
            set box [$neighbour getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count} {
        dict set placed $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
}
for {set pass 0} {$pass < 10} {incr pass} {
    foreach inst $new_insts {
        set x 0
        set y 0
        set count 0
        foreach neighbour [neighbours_of $inst] {
            if {[dict exists $placed $neighbour]} {
                lassign [dict get $placed $neighbour] nx ny
            } elseif {[lsearch -exact $new_insts $neighbour] < 0} {
                set box [$neighbour getBBox]
                set nx [expr {([$box xMin] + [$box xMax]) / 2}]
                set ny [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                continue
            }
            set x [expr {$x + $nx}]
            set y [expr {$y + $ny}]
            incr count
        }
        if {$count} {
            dict set placed $inst [list [expr {$x / $count}] [expr {$y / $count}]]
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $placed $inst]} {
        eco_fail "[$inst getName] has no placed neighbour"
    }
    lassign [dict get $placed $inst] x y
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

set held {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
check_placement -verbose
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_connect

set distance 0
foreach inst $new_insts {
    lassign [dict get $placed $inst] x y
    set location [$inst getLocation]
    set distance [expr {max($distance, abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y))}]
}
eco_note [format "largest legalization move of a new cell %.1f um" [expr {$distance / 1000.0}]]

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name]} {
        set was [dict get $places_before $name]
        if {[lrange $was 0 1] ne [list [$inst getLocation] [$inst getOrient]]} {
            incr moved
        }
    }
}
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
eco_note "start cells moved $moved; nets touched [dict size $touched], wires removed $rewired"
if {$moved} {
    eco_fail "$moved start cells moved"
}

global_route -end_incremental
detailed_route -output_drc [eco_env FUNC_DRC] -droute_end_iter 64 \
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
        set marked [eco_marked_nets [eco_env FUNC_DRC]]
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
        detailed_route -output_drc [eco_env FUNC_DRC] -droute_end_iter 64 \
            -bottom_routing_layer [eco_env ECO_MIN_LAYER] -top_routing_layer [eco_env ECO_MAX_LAYER] -verbose 1
    }
}

for {set round 1} {$round <= 3} {incr round} {
    if {![check_antennas]} {
        break
    }
    repair_antennas -ratio_margin 10
    detailed_route -output_drc [eco_env FUNC_DRC] -droute_end_iter 64 \
        -bottom_routing_layer [eco_env ECO_MIN_LAYER] -top_routing_layer [eco_env ECO_MAX_LAYER] -verbose 1
}

set markers 0
if {[file exists [eco_env FUNC_DRC]]} {
    set channel [open [eco_env FUNC_DRC] r]
    set markers [regexp -all {violation type} [read $channel]]
    close $channel
}
eco_note "router markers left: $markers"
if {$markers} {
    eco_fail "$markers router markers left"
}

filler_placement [eco_env ECO_FILL_CELLS]
global_connect
check_placement -verbose
close $report
write_db [eco_env FUNC_OUT]
