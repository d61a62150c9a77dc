# ============================================================================
# macros.tcl: band partitions and spine SRAMs by query
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

# ============================================================================
# Band partitions
# ============================================================================

foreach band {0 1 2 3} {
    set inst [chip::band_instance $band]
    lassign [chip::band_place $band] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Spine SRAMs
# ============================================================================

# One row on the spine's centre line, pins on the south edge
set x $chip::sram_x
foreach inst $chip::srams {
    place_macro -macro_name [$inst getName] -location [list $x $chip::sram_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + [chip::um [[$inst getMaster] getWidth]] + $chip::sram_gap}]
}

# ============================================================================
# Channels
# ============================================================================

# The plain channels between the partitions and the ring channel around
# them carry the clock trunk, reset and scan wiring. Soft blockages keep the
# spine's logic out and still admit the buffers of the tree and repair.
set west_edge  [expr {$chip::west_band_x + $chip::band_width}]
set north_edge [expr {$chip::north_band_y + $chip::band_height}]
create_blockage -soft -region [list $west_edge $chip::north_band_y $chip::east_band_x $north_edge]
create_blockage -soft -region [list $west_edge $chip::south_band_y $chip::east_band_x $chip::spine_lly]
create_blockage -soft -region [list $chip::core_llx $chip::core_lly $chip::core_urx $chip::south_band_y]
create_blockage -soft -region [list $chip::core_llx $north_edge $chip::core_urx $chip::core_ury]
create_blockage -soft -region [list $chip::core_llx $chip::south_band_y $chip::west_band_x $north_edge]
create_blockage -soft -region [list [expr {$chip::east_band_x + $chip::band_width}] $chip::south_band_y $chip::core_urx $north_edge]
