# ============================================================================
# global_route_setup.tcl: hold margin and layer capacity
# ============================================================================

# Hold margin as after the tree
set ::env(HOLD_SLACK_MARGIN) $::env(TREE_HOLD_MARGIN)

# Crowded Metal2 slows detailed routing most, so the lower layers keep spare tracks
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
