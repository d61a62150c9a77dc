# ============================================================================
# scan_swap.tcl: replace flip-flops by their scan twins
# ============================================================================

set scan_twins {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

set scan_block  [ord::get_db_block]
set scan_db     [ord::get_db]
set scan_enable [expr {[info exists ::env(SCAN_ENABLE)] ? $::env(SCAN_ENABLE) : "scan_en"}]

set enable_term [$scan_block findBTerm $scan_enable]
if {$enable_term eq "NULL"} {
    utl::error FLW 901 "scan swap: no port $scan_enable"
}
set enable_net [$enable_term getNet]

# At the chip the port's net is the bond pad's side: take the pad's core side
foreach iterm [$enable_net getITerms] {
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
        set enable_net [[[$iterm getInst] findITerm p2c] getNet]
        break
    }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

set swapped 0
set left_plain {}
foreach inst [$scan_block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $scan_twins $master_name]} {
        set twin [$scan_db findMaster [dict get $scan_twins $master_name]]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] $net
            }
        }
        set orient [$inst getOrient]
        lassign [$inst getLocation] x y
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst

        # The twin has two more pins, so it is built anew under the same name
        set scan_inst [odb::dbInst_create $scan_block $twin $name]
        if {$scan_inst eq "NULL"} {
            utl::error FLW 902 "scan swap: $name could not be rebuilt as [$twin getName]"
        }
        $scan_inst setOrient $orient
        $scan_inst setLocation $x $y
        $scan_inst setPlacementStatus $status
        foreach {pin net} $pins {
            [$scan_inst findITerm $pin] connect $net
        }

        # SCD stays open until the chains are stitched after global placement
        [$scan_inst findITerm SCE] connect $enable_net
        incr swapped
    } elseif {[$inst isCore] && [[$inst getMaster] isSequential]
              && ![string match sg13g2_sdf* $master_name]
              && ![string match sg13g2_*lgcp* $master_name]} {
        lappend left_plain "[$inst getName] ($master_name)"
    }
}

# Latches and flip-flops without a twin would leave holes in the chains
if {[llength $left_plain]} {
    utl::error FLW 903 "scan swap: no scan twin for [join $left_plain {, }]"
}
utl::info FLW 904 "scan swap: $swapped flip-flops replaced by scan flip-flops"
