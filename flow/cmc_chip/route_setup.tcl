# ============================================================================
# route_setup.tcl: layer capacity and diodes at the band edges
# ============================================================================

source [file join [file dirname [info script]] .. scripts global_route_setup.tcl]
set ::env(SETUP_SLACK_MARGIN) $::env(TREE_SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Band edge diodes
# ----------------------------------------------------------------------------

# The band's abstract carries no antenna areas, so the router cannot see the
# gates behind its inputs or count the wire on the chip side against them.
# A diode is put beside every band input and beside every gate that a band
# output drives, before the wires exist.
set diode_block  [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    utl::error FLW 941 "route_setup: no sg13g2_antennanp in the libraries"
}

set diode_points {}
foreach band [$diode_block getInsts] {
    if {[[$band getMaster] getName] ne "cmc_band"} continue
    foreach iterm [$band getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set direction [[$iterm getMTerm] getIoType]
        if {$direction eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                utl::error FLW 942 "route_setup: [$band getName]/[[$iterm getMTerm] getName] has no shape"
            }
            lappend diode_points [list $net $x $y]
        } elseif {$direction eq "OUTPUT"} {
            foreach load [$net getITerms] {
                if {[$load getInst] eq $band || [[$load getMTerm] getIoType] ne "INPUT"} continue
                lassign [[$load getInst] getLocation] x y
                lappend diode_points [list $net $x $y]
            }
        }
    }
}

set diode_count 0
foreach point $diode_points {
    lassign $point net x y
    set diode [odb::dbInst_create $diode_block $diode_master band_diode_$diode_count]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diode_count
}
global_connect
detailed_placement
check_placement -verbose
puts "route_setup: $diode_count diodes at the band edges"
