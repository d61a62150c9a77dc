# ============================================================================
# rows.tcl: standard-cell rows cut around the macros
# ============================================================================

# The rows stop 10 um short of every partition and SRAM, which keeps their
# pins reachable and leaves no rail that the grid cannot reach
cut_rows -halo_width_x 10.0 -halo_width_y 10.0
