# ============================================================================
# write_views.tcl: abstract LEF or one corner's timing view
# ============================================================================

# One corner per session, since several loaded corners give every view the slow clock-to-output
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)
set ::env(CMC_SDC_MODE) view
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

if {$::env(VIEW_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
