# ============================================================================
# stitch.tcl: first placement of the spine, then its scan chains
# ============================================================================

# The pads fix every chip pin, so the flow skips its placement without pins
# and the cells would still stand at the origin. Place them here so that the
# chains follow their locations.
global_placement -skip_io -density [place_density_with_lb_addon]

source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]
