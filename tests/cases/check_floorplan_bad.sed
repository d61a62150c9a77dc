# ============================================================================
# check_floorplan_bad.sed: turns a placed band DEF into a bad input
# ============================================================================

# Dump buffer turned so that its pins face north
/- u_dump_ram\.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist/ s/) N ;/) FS ;/

# First scan chain cut at its input
/^    - scan_in\[0\] ( PIN scan_in\[0\] )/ s/ ( [^ ]* A )//
