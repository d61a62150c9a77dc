# ============================================================================
# check_floorplan.tcl: placed level against its floorplan and scan targets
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
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [area_um2 $core]
set allowance_name [dict get $targets allowance_variable]
set allowance [expr {[dict exists $settings $allowance_name] ? [dict get $settings $allowance_name] : 0.0}]
set placed [expr {($cell_area + $macro_area) / $core_area}]
set projected [expr {($cell_area * (1.0 + $allowance) + $macro_area) / $core_area}]
set goal [dict get $targets utilization]
set tolerance [dict get $targets tolerance]
check utilization [expr {abs($projected - $goal) <= $tolerance && $placed <= $goal + $tolerance}] \
    [format "placed %.1f%%, %.1f%% with %.0f%% for tree and repair, target %.0f%% +/- %.0f" \
        [expr {100 * $placed}] [expr {100 * $projected}] [expr {100 * $allowance}] [expr {100 * $goal}] [expr {100 * $tolerance}]]

set setting_goal [expr {[dict exists $settings OUTLINE_UTILIZATION] ? [dict get $settings OUTLINE_UTILIZATION] : "unset"}]
check outline_setting [expr {$setting_goal eq $goal}] "OUTLINE_UTILIZATION $setting_goal"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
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
set halo_setting [expr {[dict exists $settings MACRO_HALO] ? [dict get $settings MACRO_HALO] : 0}]
check keep_out [expr {$intruders == 0 && $halo_setting >= $halo}] \
    "MACRO_HALO $halo_setting um, $intruders cells within $halo um of a macro $example"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set misplaced {}
set counted 0
dict for {edge rule} [dict get $targets pins] {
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
            top    { set side_ok [expr {[$box yMax] == [$die yMax]}] }
            bottom { set side_ok [expr {[$box yMin] == [$die yMin]}] }
            left   { set side_ok [expr {[$box xMin] == [$die xMin]}] }
            right  { set side_ok [expr {[$box xMax] == [$die xMax]}] }
        }
        if {$edge in {top bottom}} {
            set share [expr {double([$box xMin] - [$die xMin]) / $width}]
        } else {
            set share [expr {double([$box yMin] - [$die yMin]) / ([$die yMax] - [$die yMin])}]
        }
        if {!$side_ok || $share < $from || $share > $to} {
            lappend misplaced "$name not on $edge [format %.2f-%.2f $from $to]"
        } elseif {$layer ni [dict get $targets pin_layers]} {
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
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} {
                continue
            }
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
check routing_layers [expr {$setting_layer eq $top_layer && $high_wires == 0}] \
    "MAX_ROUTING_LAYER $setting_layer, $high_wires signal wires above $top_layer"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Next step of a chain from a net: a scan input, a lockup latch or an output port, found
# directly or behind the buffers and inverters that repair put in (breadth first)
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
            set master [[[$iterm getInst] getMaster] getName]
            if {[[$iterm getMTerm] getName] ne "A"} {
                continue
            }
            if {[string match sg13g2_buf* $master]} {
                set out [[[$iterm getInst] findITerm X] getNet]
                set next_flip $flip
            } elseif {[string match sg13g2_inv* $master]} {
                set out [[[$iterm getInst] findITerm Y] getNet]
                set next_flip [expr {!$flip}]
            } else {
                continue
            }
            if {$out ne "NULL"} {
                lappend queue [list $out $next_flip]
            }
        }
    }
    return ""
}

set scan_flops 0
set plain_flops 0
foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $name]} {
        incr scan_flops
    } elseif {[string match sg13g2_df* $name]} {
        incr plain_flops
    }
}
check scan_flops [expr {$scan_flops > 0 && $plain_flops == 0}] "$scan_flops scan flip-flops, $plain_flops without scan"

set chained 0
foreach chain [dict get $targets chains] {
    lassign $chain in_name out_name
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
    check chain [expr {$end eq $out_name && $length > 0 && !$bad_end && !$inverted}] \
        "$in_name -> $end, $length flip-flops, $latches lockup latches[expr {$inverted ? ", inverted" : ""}][expr {$bad_end ? ", ends on [$last getName]" : ""}]"
}
check chain_cover [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flip-flops on the chains"

if {$failed} {
    puts "check: FAIL"
    exit 1
}
puts "check: PASS"
