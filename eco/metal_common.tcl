# ============================================================================
# metal_common.tcl: lookups shared by the metal-only ECO stages
# ============================================================================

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

proc cell_state {} {
    set state [dict create]
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
    return $state
}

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

proc loads_of {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INOUT")} {
            incr count
        }
    }
    return $count
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A spare pin leaves its tie net, which is routed again without it. Spares
# are held with dont_touch, which is lifted for the change and set again.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    foreach other [list $old $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} {
            $other setDoNotTouch 0
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $held
}

