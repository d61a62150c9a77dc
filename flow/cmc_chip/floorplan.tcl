# ============================================================================
# floorplan.tcl: die and core from the chip geometry
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set ::env(DIE_AREA)  [list 0 0 $chip::die_width $chip::die_height]
set ::env(CORE_AREA) [list $chip::core_llx $chip::core_lly $chip::core_urx $chip::core_ury]

puts [format "chip floorplan: band %.2f x %.2f um, spine cells %.0f um2, spine %.2f um tall" \
    $chip::band_width $chip::band_height $chip::spine_cell_area $chip::spine_height]
puts [format "chip floorplan: core %.2f x %.2f um, die %.2f x %.2f um" \
    $chip::core_width $chip::core_height $chip::die_width $chip::die_height]
