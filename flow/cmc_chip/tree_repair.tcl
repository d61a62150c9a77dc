# ============================================================================
# tree_repair.tcl: repair on the built tree, shift hold included
# ============================================================================

# The floorplan's repair reads both margins too, so they are given here,
# after placement
set ::env(HOLD_SLACK_MARGIN)  $::env(TREE_HOLD_MARGIN)
set ::env(SETUP_SLACK_MARGIN) $::env(TREE_SETUP_MARGIN)

# ----------------------------------------------------------------------------
# Leaves that cross an SRAM
# ----------------------------------------------------------------------------

if {[catch {source [file join [file dirname [info script]] leaf_sides.tcl]} leaf_error]} {
    puts $::errorInfo
    error $leaf_error
}

# ----------------------------------------------------------------------------
# Flow constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] flow_constraints.tcl]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# ----------------------------------------------------------------------------
# Shift hold
# ----------------------------------------------------------------------------

set ::shift_hold_parasitics -placement
source [file join [file dirname [info script]] shift_hold.tcl]
check_placement -verbose

# The stage's own report comes ahead of this hook, so the slack after repair is logged here
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
