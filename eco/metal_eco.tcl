# ============================================================================
# metal_eco.tcl: a patch wired into placed spare cells
# ============================================================================
#
# Sources the commands that scripts/spare_map.py writes, takes each spare
# cell off its tie nets and onto the patch's nets, moves the changed sinks,
# clocks and resets the spare registers from existing leaves, and routes
# the nets whose pins changed. No cell is added, removed, moved or resized,
# and filler cells stay, so only metal and via layers change.
#
#   META_IN, META_OUT        routed database in and out
#   META_LIBS                Liberty files of the slow corner
#   META_SPARES              the generated commands
#   META_SCAN_AFTER          register after which the spare registers join its chain
#   META_BUFFER_UM           loads farther from their driver go behind a spare buffer
#   META_BUFFER_NEAR_UM      if one lies this near the driver
#   META_REPORT              the ECO's figures, META_DRC the router's markers
#   META_NET_LAYERS          layers of the changed nets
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
# State before the change
# ----------------------------------------------------------------------------

set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [cell_state]

global_route -start_incremental

# ----------------------------------------------------------------------------
# Patch commands
# ----------------------------------------------------------------------------

set nets [dict create]
set spares_used {}
set added_loads [dict create]
set registers {}
set left [dict create]

proc patch_net {name} {
    if {![dict exists $::nets $name]} {
        eco_fail "patch net $name was not made"
    }
    return [dict get $::nets $name]
}

proc spare_net {name kind args} {
    switch $kind {
        source {
            lassign $args inst_name pin
            set net [[find_iterm [find_inst $inst_name] $pin] getNet]
        }
        current {
            lassign $args inst_name pin
            set net [[find_iterm [find_inst $inst_name] $pin] getNet]
        }
        named {
            set net [$::block findNet [db_name [lindex $args 0]]]
        }
        new {
            set net [odb::dbNet_create $::block [lindex $args 0]]
            if {$net eq "NULL"} {
                eco_fail "net [lindex $args 0] exists already"
            }
        }
    }
    if {$net eq "NULL"} {
        eco_fail "no net for patch net $name"
    }
    dict set ::nets $name $net
}

proc spare_cell {spare connections} {
    set inst [find_inst $spare]
    foreach {pin name} $connections {
        set net [patch_net $name]
        set iterm [find_iterm $inst $pin]
        rewire $iterm $net
        if {[$iterm isInputSignal] && ![string match eco13_* [$net getName]]} {
            dict lappend ::added_loads [$net getName] $iterm
        }
    }
    lappend ::spares_used $inst
}

proc spare_register {spare name module d_name q_name} {
    set inst [find_inst $spare]
    rewire [find_iterm $inst D] [patch_net $d_name]
    rewire [find_iterm $inst Q] [patch_net $q_name]
    lappend ::spares_used $inst
    lappend ::registers [list $inst $name $module]
}

proc spare_sink {inst_name pin name} {
    rewire [find_iterm [find_inst $inst_name] $pin] [patch_net $name]
}

# The pad's driver chain of buffers and inverters is followed back to the
# register that feeds it, and its first cell is moved onto the new output
proc spare_pad {name inst_name pin} {
    set load [find_iterm [find_inst $inst_name] $pin]
    for {set hop 0} {$hop < 8} {incr hop} {
        set net [$load getNet]
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            eco_fail "no driver on the chain of $inst_name/$pin"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *dfrbp* $master]} {
            eco_note "pad $inst_name/$pin: chain from [[$driver getInst] getName] through [[$load getInst] getName]"
            rewire $load [patch_net $name]
            return
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            eco_fail "the chain of $inst_name/$pin passes $master"
        }
        set load [find_iterm [$driver getInst] A]
    }
    eco_fail "the chain of $inst_name/$pin is longer than 8 cells"
}

proc spare_left {master names} {
    dict set ::left $master $names
}

source [eco_env META_SPARES]
eco_note "spares wired [llength $spares_used], of which registers [llength $registers]"

# ----------------------------------------------------------------------------
# Clock and reset of the spare registers
# ----------------------------------------------------------------------------

set fanout_limit 8

# The clock pad or port that a clock net comes from, through buffers,
# inverters and test clock multiplexers; empty where a clock gate or any
# other cell stands ahead
proc clock_root {net} {
    for {set hop 0} {$hop < 100} {incr hop} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            return [expr {[llength $bterms] ? [list [[lindex $bterms 0] getName] $hop] : ""}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isPad]} {
            return [list [$inst getName] $hop]
        }
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[find_iterm $inst A] getNet]
        } elseif {[string match sg13g2_mux2_* $master]} {
            set net [[find_iterm $inst A0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Reset: the nearest reset net of the module's registers with room
proc pick_net {inst module pin} {
    set best NULL
    set best_distance 0
    foreach other [$::block getInsts] {
        set name [$other getName]
        if {![string match $module.* $name]} continue
        if {![string match *dfrbp* [[$other getMaster] getName]]} continue
        set net [[find_iterm $other $pin] getNet]
        if {$net eq "NULL" || [loads_of $net] >= $::fanout_limit} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set gap [distance $inst [$driver getInst]]
        if {$best eq "NULL" || $gap < $best_distance} {
            set best $net
            set best_distance $gap
        }
    }
    if {$best eq "NULL"} {
        eco_fail "no $pin net of $module with room for [$inst getName]"
    }
    return $best
}

# Clock: the nearest leaf with room that comes ungated from the same clock
# pad as the nearest register of the module, through as many tree levels,
# so that the new register's clock arrives with its neighbours' (a port
# register's skew is bounded)
proc pick_clock {inst module} {
    set reference ""
    set nearest 0
    foreach other [$::block getInsts] {
        if {![string match $module.* [$other getName]] || ![string match *dfrbp* [[$other getMaster] getName]]} continue
        set gap [distance $inst $other]
        if {$reference ne "" && $gap >= $nearest} continue
        set root [clock_root [[find_iterm $other CLK] getNet]]
        if {$root eq ""} continue
        set reference $root
        set nearest $gap
    }
    if {$reference eq ""} {
        eco_fail "no ungated clock among the registers of $module"
    }
    set best NULL
    set best_distance 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || ![string match clknet_* [$net getName]] || [loads_of $net] >= $::fanout_limit} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
            }
        }
        if {!$leaf} continue
        set gap [distance $inst [$driver getInst]]
        if {$best ne "NULL" && $gap >= $best_distance} continue
        if {[clock_root $net] ne $reference} continue
        set best $net
        set best_distance $gap
    }
    if {$best eq "NULL"} {
        eco_fail "no clock leaf with room for [$inst getName] at tree depth [lindex $reference 1]"
    }
    return [list $best $best_distance]
}

foreach entry $registers {
    lassign $entry inst name module
    lassign [pick_clock $inst $module] clock gap
    rewire [find_iterm $inst CLK] $clock
    set reset [pick_net $inst $module RESET_B]
    rewire [find_iterm $inst RESET_B] $reset
    eco_note [format "register %s on %s: clock leaf %s (%d loads, driver %.1f um away), reset %s (%d loads)" \
        $name [$inst getName] [$clock getName] [loads_of $clock] [expr {$gap / 1000.0}] [$reset getName] [loads_of $reset]]
}

# ----------------------------------------------------------------------------
# Scan chain
# ----------------------------------------------------------------------------

# Full scan: the spare registers join the chain behind META_SCAN_AFTER, in
# the order of a nearest-neighbour walk from it, and take the scan enable of
# a register of their module. The successor is found through hold buffers.
foreach entry $registers {
    lassign $entry inst name module
    set enable [pick_net $inst $module SCE]
    rewire [find_iterm $inst SCE] $enable
}
set after [find_inst [eco_env META_SCAN_AFTER]]
set net [[find_iterm $after Q] getNet]
set successor NULL
for {set hop 0} {$successor eq "NULL" && $hop < 8} {incr hop} {
    set next_net NULL
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            set successor $iterm
        } elseif {[string match hold* [$inst getName]] || [string match *dlygate* [[$inst getMaster] getName]]} {
            set next_net [[find_iterm $inst X] getNet]
        }
    }
    if {$successor eq "NULL"} {
        if {$next_net eq "NULL"} {
            eco_fail "no chain successor behind [$after getName]"
        }
        set net $next_net
    }
}
if {$successor eq "NULL"} {
    eco_fail "no chain successor behind [$after getName]"
}
set chain_net [$successor getNet]
set remaining {}
foreach entry $registers {
    lappend remaining [lindex $entry 0]
}
set order {}
set here $after
while {[llength $remaining]} {
    set best [lindex $remaining 0]
    foreach inst $remaining {
        if {[distance $here $inst] < [distance $here $best]} {
            set best $inst
        }
    }
    lappend order $best
    set remaining [lsearch -all -inline -not -exact $remaining $best]
    set here $best
}
set previous $chain_net
foreach inst $order {
    rewire [find_iterm $inst SCD] $previous
    set previous [[find_iterm $inst Q] getNet]
}
rewire $successor $previous
set names {}
foreach inst $order {
    lappend names [$inst getName]
}
eco_note "scan: [llength $order] registers between [$after getName] and [[$successor getInst] getName]: $names"

# ----------------------------------------------------------------------------
# Spare buffers for fanout and distance
# ----------------------------------------------------------------------------

# The spares are small cells spread over the spine, so a patch net can run
# far from a weak driver. Loads farther than META_BUFFER_UM from their driver
# go behind a free spare buffer within META_BUFFER_NEAR_UM of the driver, so
# that a stronger cell drives the long wire and an existing net keeps its
# own load. So do the patch's loads on a net that they take over the fanout
# limit, with the old loads farthest from the driver until the net is
# within it.
set buffer_reach [expr {int([eco_env META_BUFFER_UM] * 1000)}]
set buffer_near  [expr {int([eco_env META_BUFFER_NEAR_UM] * 1000)}]
set buffers_used 0

proc point_distance {inst x y} {
    lassign [centre $inst] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

proc insert_spare_buffer {net moving {required 1}} {
    set driver [[driver_of $net] getInst]
    set names [dict get $::left sg13g2_buf_2]
    set best ""
    foreach candidate $names {
        set gap [distance [find_inst $candidate] $driver]
        if {$best eq "" || $gap < $best_gap} {
            set best $candidate
            set best_gap $gap
        }
    }
    if {$best eq "" || (!$required && $best_gap > $::buffer_near)} {
        if {$required} {
            eco_fail "no spare buffer left for [$net getName]"
        }
        return NULL
    }
    dict set ::left sg13g2_buf_2 [lsearch -all -inline -not -exact $names $best]
    set buffer [find_inst $best]
    set output [odb::dbNet_create $::block eco13_buffered_$::buffers_used]
    incr ::buffers_used
    rewire [find_iterm $buffer A] $net
    rewire [find_iterm $buffer X] $output
    foreach iterm $moving {
        rewire $iterm $output
    }
    lappend ::spares_used $buffer
    dict lappend ::added_loads [$net getName] [find_iterm $buffer A]
    return $buffer
}

# Nets that the patch made or reads, each with the loads that may move
set patch_loads [dict create]
dict for {net_name iterms} $added_loads {
    dict set patch_loads $net_name [lsort -unique $iterms]
}
foreach net [$block getNets] {
    set name [$net getName]
    if {![string match eco13_* $name] || [string match eco13_buffered_* $name]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    dict set patch_loads $name $loads
}

# Existing nets first, so that the buffers nearest to their drivers keep
# the 1.2 paths through them as they were
set ordered {}
foreach net_name [dict keys $patch_loads] {
    lappend ordered [list [string match eco13_* $net_name] $net_name]
}
foreach entry [lsort -integer -index 0 $ordered] {
    set net_name [lindex $entry 1]
    set iterms [dict get $patch_loads $net_name]
    set net [$block findNet $net_name]
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        eco_fail "patch net $net_name has no driver"
    }
    set far {}
    foreach iterm $iterms {
        if {[distance [$driver getInst] [$iterm getInst]] > $buffer_reach} {
            lappend far $iterm
        }
    }
    if {[llength $far]} {
        set buffer [insert_spare_buffer $net $far 0]
        if {$buffer eq "NULL"} {
            eco_note [format "net %s: %d loads beyond %.0f um, no spare buffer near its driver" $net_name \
                [llength $far] [expr {$buffer_reach / 1000.0}]]
        } else {
            eco_note [format "net %s: %d loads beyond %.0f um behind spare buffer %s" $net_name [llength $far] \
                [expr {$buffer_reach / 1000.0}] [$buffer getName]]
        }
    }
}

dict for {net_name iterms} $added_loads {
    set net [$block findNet $net_name]
    if {[loads_of $net] <= $fanout_limit} continue
    set moving {}
    foreach iterm [lsort -unique $iterms] {
        if {[$iterm getNet] eq $net} {
            lappend moving $iterm
        }
    }
    set others {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $moving $iterm] < 0} {
            lappend others [list [distance [[driver_of $net] getInst] [$iterm getInst]] $iterm]
        }
    }
    set others [lsort -real -decreasing -index 0 $others]
    while {[loads_of $net] - [llength $moving] + 1 > $fanout_limit} {
        lappend moving [lindex $others 0 1]
        set others [lrange $others 1 end]
    }
    if {[llength $moving] > $fanout_limit} {
        eco_fail "net $net_name needs more than one buffer"
    }
    set buffer [insert_spare_buffer $net $moving]
    eco_note "net $net_name: [llength $moving] loads behind spare buffer [$buffer getName] for fanout"
}
eco_note "spare buffers used $buffers_used"

# ----------------------------------------------------------------------------
# No cell added, removed, moved or resized
# ----------------------------------------------------------------------------

set cells_after [cell_state]
if {[dict size $cells_after] != [dict size $cells_before]} {
    eco_fail "cell count changed from [dict size $cells_before] to [dict size $cells_after]"
}
set changed 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
        incr changed
    }
}
if {$changed} {
    eco_fail "$changed cells changed place, orientation or master"
}

source [file join [file dirname [info script]] metal_route.tcl]
