# ============================================================================
# scan_chain_break.sed: cuts one band scan chain in a netlist copy
# ============================================================================

# The activity hold flip-flop takes its scan data from its own output
/ \\u_ctrl\.activity_hold\$_DFFE_PP0P_ /,/;/ s/\.SCD([^)]*)/.SCD(\\u_ctrl.activity_hold )/
