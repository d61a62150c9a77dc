# ============================================================================
# pdn.tcl: standard-cell and SRAM power grid
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------

# TopMetal1 straps are the level's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# Metal5 runs parallel to the rails, so its straps lie mid-row, clear of the rails'
# via stacks to TopMetal1; pitches are whole numbers of 3.78 um rows
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.20 -pitch 75.60 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 50.40 -offset 12.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4, so Metal5 straps cross them
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -voltage_domains CORE

add_pdn_stripe -grid sram -layer Metal5 -width 1.20 -pitch 11.34 -offset 1.89

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
