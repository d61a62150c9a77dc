# ============================================================================
# eco_repair.tcl: the router's repair calls in an ECO round
# ============================================================================
#
# Sourced by eco/eco_round.tcl. The options beyond OpenROAD's own keep the
# ECO small: no cell moves and no last-gasp changes near the clock tree in
# setup repair, no hold cell taken out again by setup repair, and hold cells only at the ends under the margin (without
# -hold_missed_only the router pads every end near the margin, which took
# 800 buffers in a trial round where 37 ends were short).

proc eco_repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -skip_last_gasp -skip_cell_moves -skip_buffer_removal -verbose
}

proc eco_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -verbose
}
