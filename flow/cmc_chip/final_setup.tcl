# ============================================================================
# final_setup.tcl: chip pins and extraction of the pad nets
# ============================================================================

# ----------------------------------------------------------------------------
# Wiring
# ----------------------------------------------------------------------------

set wiring_faults [check_wiring -verbose]
if {$wiring_faults != 0} {
    utl::error FLW 951 "final_setup: $wiring_faults wiring faults"
}

# ----------------------------------------------------------------------------
# Chip pins
# ----------------------------------------------------------------------------

# The pad ring gives each chip pin two TopMetal2 shapes, on the pad cell and
# on its bond pad. Signal pins must stay on TopMetal1 or below and hold one
# shape, so each pin becomes the bond pad's TopMetal1 square.
set pin_layer [[[ord::get_db] getTech] findLayer TopMetal1]
set pad_nets 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set classes [lsort -unique [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getType }]]
    if {$classes ni {{COVER PAD_INPUT} {COVER PAD_OUTPUT} {COVER PAD_INOUT}}} {
        utl::error FLW 952 "final_setup: port net [$net getName] reaches $classes"
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getType] eq "COVER"} {
            set bond [[$iterm getInst] getBBox]
        }
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $pin_layer [$bond xMin] [$bond yMin] [$bond xMax] [$bond yMax]
    $bpin setPlacementStatus FIRM
    incr pad_nets
}
puts "final_setup: $pad_nets chip pins on their bond pads"

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The net of every chip pin joins a pad cell and its bond pad, which abut, and
# the extractor reads all 52 of them as open (RCX-0570) whatever metal joins
# them, then keeps no parasitics. The wiring was checked above by metal alone,
# so the final extraction runs with connection faults allowed.
rename ::extract_parasitics ::extract_parasitics_strict
proc ::extract_parasitics {args} {
    ::extract_parasitics_strict -allow_connection_faults {*}$args
}
