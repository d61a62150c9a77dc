# ============================================================================
# picture.tcl: layout picture of one DEF
# ============================================================================

foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The supply grid would hide the cells, so it is dropped from this session's copy
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# The web renderer draws without a display
save_image -web -width $::env(PICTURE_SIZE) $::env(PICTURE_PNG)
