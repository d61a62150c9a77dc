# ============================================================================
# grid.tcl: chip power grid from the pad ring to partitions
# ============================================================================

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VDD   -pin_pattern {^VDD!$}
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD   -pin_pattern {^vdd$}
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS   -pin_pattern {^VSS!$}
add_global_connection -net VSS   -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# The ring sits in the room between the pad ring and the core, fed by the
# core supply pads of every edge. Its upright sides are on TopMetal1, 15 um
# wide and 3 um apart, 4 um off the core. Its level sides are on TopMetal2,
# where the kit's recommended rule TM2.bR wants 5 um between lines that run
# side by side for more than 50 um where one is wider than 5 um: they are
# 13 um wide and 5 um apart, 6 um off the core. Both reach the same outer
# edges, 19 um and 37 um off the core, so every TopMetal1 shape of the grid
# ends where a 15 um level side would have put it.
define_pdn_grid -name core -voltage_domains CORE

add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {15.0 13.0} -spacings {3.0 5.0} \
    -core_offsets {4.0 6.0} -connect_to_pads

add_pdn_stripe -grid core -layer Metal1    -width 0.44  -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20  -pitch 75.60 -offset 13.60 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 10.00 -pitch 75.60 -offset 20.00 -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ============================================================================
# Band partitions
# ============================================================================

# Their TopMetal1 straps are the supply pins; the chip's TopMetal2 straps
# cross them
define_pdn_grid -name band -macro -cells cmc_band -voltage_domains CORE -grid_over_pg_pins

add_pdn_connect -grid band -layers {TopMetal1 TopMetal2}

# ============================================================================
# Spine SRAMs
# ============================================================================

# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE -halo {2 2 2 2}

add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -pitch 12.60 -offset 3.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
