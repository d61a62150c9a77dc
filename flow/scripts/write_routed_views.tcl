# ============================================================================
# write_routed_views.tcl: abstract and one corner's view, routed
# ============================================================================

foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# View mode leaves out the driving cells, which would count into every arc
set ::env(CMC_SDC_MODE) view
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The routed level's own parasitics, read after the constraints so that their
# loads are timed with the wires. An extraction in this session would not
# reach the timer, and the views would then carry no wire delay.
read_spef $::env(VIEW_SPEF)

if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
