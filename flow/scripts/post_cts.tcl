# ============================================================================
# post_cts.tcl: port budgets on the built tree, then repair
# ============================================================================

# The floorplan's setup repair reads HOLD_SLACK_MARGIN too, so the margin is
# given here, after placement, and kept in the environment for global route
set ::env(HOLD_SLACK_MARGIN) $::env(TREE_HOLD_MARGIN)

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The constraints count port delays from the registers' mean clock arrival,
# which exists only now that the tree is built
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose

# The stage's own report comes ahead of this hook, so the slack after repair is logged here
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
