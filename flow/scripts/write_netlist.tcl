# ============================================================================
# write_netlist.tcl: Verilog of a saved layout for equivalence
# ============================================================================

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

# Ports that only the layout has lose their pins in this session's copy
foreach pattern $::env(NETLIST_DROP_PORTS) {
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}

# Bond pads are metal alone and have no model
set metal_only {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {[[[ord::get_db] findMaster $master] getType] eq "COVER"} {
        lappend metal_only $master
    }
}

if {[llength $metal_only]} {
    write_verilog -remove_cells $metal_only $::env(NETLIST_OUT)
} else {
    write_verilog $::env(NETLIST_OUT)
}
