# ============================================================================
# check_floorplan.tcl: level layout against its floorplan and scan targets
# ============================================================================

set failed 0
proc check {name ok text} {
    upvar #0 failed failed
    puts [format "check: %-18s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} {
        set failed 1
    }
}

foreach name {CHECK_DEF CHECK_LEFS CHECK_CONFIG CHECK_TARGETS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "check: $name is not set"
        exit 1
    }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_CONFIG) $::env(CHECK_TARGETS) $::env(CHECK_LEFS)] {
    if {![file readable $path]} {
        puts "check: $path cannot be read"
        exit 1
    }
}

source $::env(CHECK_TARGETS)

# A misspelt key would drop its check without a word
set known_keys {
    utilization tolerance allowance_variable macros macro_halo halo_variable
    partitions ring_channel channels channel_max centre_pins srams sram_gap
    pins pin_layers routed_pin_layers pin_depth max_routing_layer chains no_chain_end spares
}
foreach key [dict keys $targets] {
    if {$key ni $known_keys} {
        puts "check: unknown target $key in $::env(CHECK_TARGETS)"
        exit 1
    }
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Settings of the layout flow, as make would see them
set settings [dict create]
set channel [open $::env(CHECK_CONFIG) r]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $channel

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc area_um2 {box} {
    expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}
}

# Distance between two boxes in um; zero or less where they touch or overlap
proc gap_um {a b} {
    set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    um [expr {max($dx, $dy)}]
}

proc centre {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [area_um2 [$inst getBBox]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master isCore] && ![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}

# A routed DEF already holds the tree and repair cells, so the allowance for
# them is not added again. Fill cells are left out in either case.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

if {[dict exists $targets utilization]} {
    set core_area [area_um2 $core]
    set goal [dict get $targets utilization]
    set tolerance [dict get $targets tolerance]
    set placed [expr {($cell_area + $macro_area) / $core_area}]
    if {$routed} {
        check utilization [expr {abs($placed - $goal) <= $tolerance}] \
            [format "routed %.1f%% with tree, repair and no fill, target %.0f%% +/- %.0f" \
                [expr {100 * $placed}] [expr {100 * $goal}] [expr {100 * $tolerance}]]
    } else {
        set allowance_name [dict get $targets allowance_variable]
        set allowance [expr {[dict exists $settings $allowance_name] ? [dict get $settings $allowance_name] : 0.0}]
        set projected [expr {($cell_area * (1.0 + $allowance) + $macro_area) / $core_area}]
        check utilization [expr {abs($projected - $goal) <= $tolerance && $placed <= $goal + $tolerance}] \
            [format "placed %.1f%%, %.1f%% with %.0f%% for tree and repair, target %.0f%% +/- %.0f" \
                [expr {100 * $placed}] [expr {100 * $projected}] [expr {100 * $allowance}] [expr {100 * $goal}] [expr {100 * $tolerance}]]
    }

    set setting_goal [expr {[dict exists $settings OUTLINE_UTILIZATION] ? [dict get $settings OUTLINE_UTILIZATION] : "unset"}]
    check outline_setting [expr {$setting_goal eq $goal}] "OUTLINE_UTILIZATION $setting_goal"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
if {[dict exists $targets macros]} {
    dict for {master_name rule} [dict get $targets macros] {
        lassign $rule orient anchor
        set found [lsearch -all -inline -exact [lmap inst $macros {[$inst getMaster] getName}] $master_name]
        if {[llength $found] != 1} {
            check "macro" 0 "$master_name: [llength $found] instances"
            continue
        }
        set inst [lindex $macros [lsearch -exact [lmap inst $macros {[$inst getMaster] getName}] $master_name]]
        set box [$inst getBBox]
        set x [um [expr {[$box xMin] - [$core xMin]}]]
        set y [um [expr {[$box yMin] - [$core yMin]}]]
        set middle [um [expr {([$box yMin] + [$box yMax] - [$core yMin] - [$core yMax]) / 2}]]
        switch -- $anchor {
            west_middle { set placed_ok [expr {abs($x) < 1.0 && abs($middle) <= $row_height}] }
            southwest   { set placed_ok [expr {abs($x) < 1.0 && abs($y) < 1.0}] }
            default     { set placed_ok 0 }
        }
        check "macro" [expr {[$inst getOrient] eq $orient && $placed_ok}] \
            [format "%s %s at %.1f %.1f from the core corner, wanted %s %s" \
                [$inst getName] [$inst getOrient] $x $y $orient $anchor]
    }
}

# Keep-out ring: no standard cell nearer to a macro than the halo
set halo [dict get $targets macro_halo]
set margin [expr {int(($halo - 0.01) * $dbu)}]
set intruders 0
set example ""
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
            incr intruders
            if {$example eq ""} {
                set example "[$cell getName] by [$inst getName]"
            }
        }
    }
}

# An empty halo_variable means that the floorplan script cuts the rows itself
set halo_variable [expr {[dict exists $targets halo_variable] ? [dict get $targets halo_variable] : "MACRO_HALO"}]
if {$halo_variable eq ""} {
    check keep_out [expr {$intruders == 0}] "rows cut by the floorplan, $intruders cells within $halo um of a macro $example"
} else {
    set halo_setting [expr {[dict exists $settings $halo_variable] ? [dict get $settings $halo_variable] : 0}]
    check keep_out [expr {$intruders == 0 && $halo_setting >= $halo}] \
        "$halo_variable $halo_setting um, $intruders cells within $halo um of a macro $example"
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

if {[dict exists $targets partitions]} {
    set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
    set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
    set ring [dict get $targets ring_channel]
    set partitions {}

    # Orientation, core quadrant and the ring channel to the two outer core edges
    dict for {name rule} [dict get $targets partitions] {
        lassign $rule orient corner
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            check partition 0 "$name: no such partition"
            continue
        }
        dict set partitions $name $inst
        set box [$inst getBBox]
        set north [expr {([$box yMin] + [$box yMax]) / 2.0 > $core_middle_y}]
        set west  [expr {([$box xMin] + [$box xMax]) / 2.0 < $core_middle_x}]
        set found [expr {$north ? "north" : "south"}][expr {$west ? "west" : "east"}]
        set side_x [um [expr {$west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]]
        set side_y [um [expr {$north ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]]
        set ring_ok [expr {$side_x >= $ring && $side_x < $ring + $row_height && $side_y >= $ring && $side_y < $ring + $row_height}]
        check partition [expr {[$inst getOrient] eq $orient && $found eq $corner && $ring_ok}] \
            [format "%s %s %s, ring channels %.2f %s and %.2f %s, wanted %s %s and %.0f um" \
                $name [$inst getOrient] $found $side_x [expr {$west ? "west" : "east"}] \
                $side_y [expr {$north ? "north" : "south"}] $orient $corner $ring]
    }

    # Nothing may touch a partition, be it a cell, an SRAM, a pad or another partition
    set touching {}
    set nearest {0.0 none none}
    dict for {name inst} $partitions {
        set box [$inst getBBox]
        foreach other [$block getInsts] {
            if {$other eq $inst} {
                continue
            }
            set gap [gap_um $box [$other getBBox]]
            if {[lindex $nearest 1] eq "none" || $gap < [lindex $nearest 0]} {
                set nearest [list $gap $name [$other getName]]
            }
            if {$gap <= 0.0} {
                lappend touching "$name by [$other getName]"
            }
        }
    }
    check separation [expr {[dict size $partitions] > 0 && ![llength $touching]}] \
        [format "nearest instance %.2f um (%s, %s)%s" {*}$nearest \
            [expr {[llength $touching] ? ", touching: [join [lrange $touching 0 2] {, }]" : ""}]]

    # Plain channels between neighbouring partitions, which must face each other over their whole side
    set channel_max [dict get $targets channel_max]
    foreach pair [dict get $targets channels] {
        lassign $pair west_name east_name
        if {![dict exists $partitions $west_name] || ![dict exists $partitions $east_name]} {
            check channel 0 "$west_name | $east_name: no such partitions"
            continue
        }
        set west_box [[dict get $partitions $west_name] getBBox]
        set east_box [[dict get $partitions $east_name] getBBox]
        set width [um [expr {[$east_box xMin] - [$west_box xMax]}]]
        set aligned [expr {[$west_box yMin] == [$east_box yMin] && [$west_box yMax] == [$east_box yMax]}]
        check channel [expr {$width > 0.0 && $width <= $channel_max && $aligned}] \
            [format "%s | %s %.2f um wide%s, at most %.0f um" $west_name $east_name $width \
                [expr {$aligned ? "" : ", sides not aligned"}] $channel_max]
    }

    # Core-side pins on the partition edge that faces the spine, in the half nearer the die centre
    set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
    foreach pin_name [dict get $targets centre_pins] {
        dict for {name inst} $partitions {
            set iterm [$inst findITerm $pin_name]
            if {$iterm eq "NULL"} {
                check centre_pin 0 "$name has no pin $pin_name"
                continue
            }
            set box [$inst getBBox]
            set pin_box [$iterm getBBox]
            if {([$box yMin] + [$box yMax]) / 2.0 > $die_middle_y} {
                set edge_ok [expr {[$pin_box yMin] == [$box yMin]}]
            } else {
                set edge_ok [expr {[$pin_box yMax] == [$box yMax]}]
            }
            lassign [centre $pin_box] pin_x pin_y
            set box_middle_x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
            set inner_ok [expr {abs($pin_x - [um $die_middle_x]) < abs($box_middle_x - [um $die_middle_x])}]
            set dx [expr {$pin_x - [um $die_middle_x]}]
            set dy [expr {$pin_y - [um $die_middle_y]}]
            check centre_pin [expr {$edge_ok && $inner_ok}] \
                [format "%s %s %.1f um %s and %.1f um %s of the die centre%s%s" $name $pin_name \
                    [expr {abs($dx)}] [expr {$dx < 0 ? "west" : "east"}] [expr {abs($dy)}] [expr {$dy < 0 ? "south" : "north"}] \
                    [expr {$edge_ok ? "" : ", not on the spine edge"}] [expr {$inner_ok ? "" : ", in the outer half"}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Spine SRAMs
# ----------------------------------------------------------------------------

# Side of an instance on which the given pins lie, from their mean position
proc pin_side {inst iterms} {
    set box [$inst getBBox]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [centre [$iterm getBBox]] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    lassign [centre $box] middle_x middle_y
    set dx [expr {($sum_x / [llength $iterms] - $middle_x) / [um [expr {[$box xMax] - [$box xMin]}]]}]
    set dy [expr {($sum_y / [llength $iterms] - $middle_y) / [um [expr {[$box yMax] - [$box yMin]}]]}]
    if {abs($dx) > abs($dy)} {
        return [expr {$dx < 0 ? "west" : "east"}]
    }
    return [expr {$dy < 0 ? "south" : "north"}]
}

# True where a box lies wholly beyond the given side of another
proc beyond {box side limit} {
    switch -- $side {
        south { expr {[$box yMax] <= [$limit yMin]} }
        north { expr {[$box yMin] >= [$limit yMax]} }
        west  { expr {[$box xMax] <= [$limit xMin]} }
        east  { expr {[$box xMin] >= [$limit xMax]} }
    }
}

if {[dict exists $targets srams]} {
    set gap_min [dict get $targets sram_gap]
    set srams {}
    foreach {name orient side} [dict get $targets srams] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
            check sram 0 "$name: no such SRAM"
            continue
        }
        lappend srams $inst

        # Logic on the SRAM's signal nets must lie beyond the side that its pins are on.
        # Nets of more than the fanout limit of 8 are left out.
        set signal_iterms {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend signal_iterms $iterm
            }
        }
        set found_side [expr {[llength $signal_iterms] ? [pin_side $inst $signal_iterms] : "none"}]
        set logic 0
        set facing 0
        foreach iterm $signal_iterms {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 9} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    incr logic
                    incr facing [beyond [[$other getInst] getBBox] $found_side [$inst getBBox]]
                }
            }
        }
        set share [expr {$logic ? double($facing) / $logic : 0.0}]
        check sram [expr {[$inst getOrient] eq $orient && $found_side eq $side && $share > 0.5}] \
            [format "%s %s, pins %s, %.0f%% of %d cells on their nets beyond that side, wanted %s pins %s" \
                $name [$inst getOrient] $found_side [expr {100 * $share}] $logic $orient $side]
    }

    # One row, west to east as listed, centred on the spine between the partitions and
    # inside the ring channels
    set row_ok [expr {[llength $srams] > 0}]
    set gaps {}
    set previous ""
    foreach inst $srams {
        set box [$inst getBBox]
        if {$previous ne ""} {
            set gap [um [expr {[$box xMin] - [$previous xMax]}]]
            lappend gaps [format %.2f $gap]
            if {$gap < $gap_min || [$box yMin] != [$previous yMin]} {
                set row_ok 0
            }
        }
        set previous $box
    }
    set row_text "gaps [join $gaps { }] um"
    if {$row_ok && [dict exists $targets partitions]} {
        set first [[lindex $srams 0] getBBox]
        set spine_bottom [$core yMin]
        set spine_top [$core yMax]
        dict for {name inst} $partitions {
            set box [$inst getBBox]
            if {[$box yMax] <= [$first yMin]} {
                set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
            } else {
                set spine_top [expr {min($spine_top, [$box yMin])}]
            }
        }
        set offset [um [expr {([$first yMin] + [$first yMax] - $spine_bottom - $spine_top) / 2.0}]]
        set west_room [um [expr {[$first xMin] - [$core xMin]}]]
        set east_room [um [expr {[$core xMax] - [$previous xMax]}]]
        set row_ok [expr {abs($offset) <= $row_height && $west_room >= $ring && $east_room >= $ring}]
        append row_text [format ", %.2f um off the spine centre line, %.2f and %.2f um to the core edges" \
            $offset $west_room $east_room]
    }
    check sram_row $row_ok "$row_text, gaps at least $gap_min um"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# A pin lies within pin_depth of its die edge (pads stand in from the edge); an
# edge may carry several groups
set depth [expr {[dict exists $targets pin_depth] ? round([dict get $targets pin_depth] * $dbu) : 0}]
set pin_layers [dict get $targets pin_layers]
if {$routed && [dict exists $targets routed_pin_layers]} {
    set pin_layers [dict get $targets routed_pin_layers]
}
set misplaced {}
set counted 0
foreach {edge rule} [dict get $targets pins] {
    lassign $rule from to patterns
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        if {!$wanted} {
            continue
        }
        incr counted
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend misplaced "$name unplaced"
            continue
        }
        set box [[lindex $pins 0] getBBox]
        set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
        set width [expr {[$die xMax] - [$die xMin]}]
        switch -- $edge {
            top    { set side_ok [expr {[$die yMax] - [$box yMax] <= $depth}] }
            bottom { set side_ok [expr {[$box yMin] - [$die yMin] <= $depth}] }
            left   { set side_ok [expr {[$box xMin] - [$die xMin] <= $depth}] }
            right  { set side_ok [expr {[$die xMax] - [$box xMax] <= $depth}] }
        }
        if {$edge in {top bottom}} {
            set share [expr {double([$box xMin] - [$die xMin]) / $width}]
        } else {
            set share [expr {double([$box yMin] - [$die yMin]) / ([$die yMax] - [$die yMin])}]
        }
        if {!$side_ok || $share < $from || $share > $to} {
            lappend misplaced "$name not on $edge [format %.2f-%.2f $from $to]"
        } elseif {$layer ni $pin_layers} {
            lappend misplaced "$name on $layer"
        }
    }
}
check pins [expr {$counted > 0 && ![llength $misplaced]}] \
    "$counted ports [join [lrange $misplaced 0 4] {, }][expr {[llength $misplaced] > 5 ? " and [expr {[llength $misplaced] - 5}] more" : ""}]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer [dict get $targets max_routing_layer]
set setting_layer [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
# Each wire is decoded step by step, and the decoder's layer after a via is the
# layer that the via lands on
set high_wires 0
set skipped_ops [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op ni $skipped_ops && [[$decoder getLayer] getRoutingLevel] > $top_level} {
            incr high_wires
            break
        }
    }
}
check routing_layers [expr {$setting_layer eq $top_layer && $high_wires == 0}] \
    "MAX_ROUTING_LAYER $setting_layer, $high_wires signal wires above $top_layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Cells that a chain passes through: master, input pin, output pin, inverting
set chain_passes {
    sg13g2_buf*      A   X   0
    sg13g2_dlygate*  A   X   0
    sg13g2_inv*      A   Y   1
    sg13g2_IOPadIn   pad p2c 0
    sg13g2_IOPadOut* c2p pad 0
}

# Next step of a chain from a net: a scan input, a lockup latch, an output port or a
# partition's scan input, found directly or behind the buffers, delay cells, inverters
# and pads above (breadth first)
proc chain_next {start} {
    set queue [list [list $start 0]]
    set seen [dict create]
    while {[llength $queue] && [dict size $seen] < 500} {
        set queue [lassign $queue entry]
        lassign $entry net flip
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
                return [list flop [$iterm getInst] $flip]
            }
            if {[string match sg13g2_dll* $master] && $pin eq "D"} {
                return [list latch [$iterm getInst] $flip]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                return [list port $bterm $flip]
            }
        }
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]
                && [string match scan_in* [[$iterm getMTerm] getName]]} {
                return [list block $iterm $flip]
            }
        }
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            foreach {pattern in_pin out_pin inverting} $::chain_passes {
                if {$pin ne $in_pin || ![string match $pattern $master]} {
                    continue
                }
                set out [[[$iterm getInst] findITerm $out_pin] getNet]
                if {$out ne "NULL"} {
                    lappend queue [list $out [expr {$flip ^ $inverting}]]
                }
                break
            }
        }
    }
    return ""
}

# Spare flip-flops stay off the chains until a change takes them into use;
# those that a change wired in are counted with the chains
set spare_patterns [expr {[dict exists $targets spares] ? [dict get $targets spares] : {}}]
set scan_flops 0
set spare_flops 0
set plain_flops 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
        foreach pattern $spare_patterns {
            if {[string match $pattern [$inst getName]]} {
                # a spare is in use once its D pin has left its cluster's tie net
                set d [$inst findITerm D]
                set d_net [expr {$d eq "NULL" ? "NULL" : [$d getNet]}]
                if {$d_net eq "NULL" || [regexp {^spare_[0-9]+_(low|high)_[0-9]+$} [$d_net getName]]} {
                    incr spare_flops
                }
                break
            }
        }
    } elseif {[string match sg13g2_df* $name]} {
        incr plain_flops
    }
}
check scan_flops [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flip-flops, $plain_flops without scan"

# A chain of a partition enters it by the given scan input and leaves it by the
# given scan output, with no flip-flop of this level on its way
set chained 0
foreach chain [dict get $targets chains] {
    lassign $chain in_name out_name through_name through_in through_out
    set in_term [$block findBTerm $in_name]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
        check chain 0 "$in_name: no such port"
        continue
    }
    set net [$in_term getNet]
    set length 0
    set latches 0
    set last ""
    set end ""
    set inverted 0
    set through ""
    while {1} {
        set step [chain_next $net]
        if {$step eq ""} {
            set end "broken after [expr {$last eq "" ? $in_name : [$last getName]}]"
            break
        }
        lassign $step kind object flip
        set inverted [expr {$inverted ^ $flip}]
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {$kind eq "block"} {
            set inst [$object getInst]
            set entered "[$inst getName] [[$object getMTerm] getName]"
            if {$through ne "" || $entered ne "$through_name $through_in"} {
                set end "enters $entered"
                break
            }
            set through "$entered/$through_out"
            set net [[$inst findITerm $through_out] getNet]
            if {$net eq "NULL"} {
                set end "broken at $through"
                break
            }
            continue
        }
        if {$kind eq "flop"} {
            incr length
            set last $object
        } else {
            incr latches
        }
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL" || $length > $scan_flops} {
            set end "broken at [$object getName]"
            break
        }
    }
    set bad_end 0
    foreach pattern [dict get $targets no_chain_end] {
        if {$last ne "" && [string match $pattern [$last getName]]} {
            set bad_end 1
        }
    }
    incr chained $length
    if {$through_name eq ""} {
        check chain [expr {$end eq $out_name && $length > 0 && !$bad_end && !$inverted}] \
            "$in_name -> $end, $length flip-flops, $latches lockup latches[expr {$inverted ? ", inverted" : ""}][expr {$bad_end ? ", ends on [$last getName]" : ""}]"
    } else {
        set through_text [expr {$through eq "" ? "not through $through_name" : "through $through"}]
        check chain [expr {$end eq $out_name && $through ne "" && $length == 0 && $latches == 0 && !$inverted}] \
            "$in_name -> $end, $through_text, $length flip-flops and $latches lockup latches of this level[expr {$inverted ? ", inverted" : ""}]"
    }
}
check chain_cover [expr {$chained == $scan_flops - $spare_flops}] \
    "$chained of [expr {$scan_flops - $spare_flops}] scan flip-flops on the chains, $spare_flops spares off them"

if {$failed} {
    puts "check: FAIL"
    exit 1
}
puts "check: PASS"
