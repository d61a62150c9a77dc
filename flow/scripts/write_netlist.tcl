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

write_verilog $::env(NETLIST_OUT)
