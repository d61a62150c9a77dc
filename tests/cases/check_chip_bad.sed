# ============================================================================
# check_chip_bad.sed: turns a placed chip DEF into a bad input
# ============================================================================

# Northeast band stacked on the northwest one
/^    - u_band0 cmc_band /h
/^    - u_band1 cmc_band /{
    G
    s/^\(.* FIXED \)( [0-9]* [0-9]* )\( [A-Z0-9]* ;\)\n.*\(( [0-9]* [0-9]* )\).*/\1\3\2/
}

# Southwest band unmirrored, so that its core-side pins face the south ring
/^    - u_band2 cmc_band / s/) FS ;/) N ;/

# Southeast band moved east by up to 100 um, which widens the plain channel
/^    - u_band3 cmc_band / s/( \([0-9]*\)[0-9]\{5\} \([0-9]*\) )/( \199840 \2 )/

# Alarm log turned so that its pins face north, away from its logic
/^    - u_alarm_log_ram\.u_sram RM_IHPSG13_1P_256x32_c2_bm_bist / s/) N ;/) FS ;/

# History B stacked on history A
/^    - u_history_a\.u_sram RM_IHPSG13_1P_256x64_c2_bm_bist /h
/^    - u_history_b\.u_sram RM_IHPSG13_1P_256x64_c2_bm_bist /{
    G
    s/^\(.* FIXED \)( [0-9]* [0-9]* )\( [A-Z0-9]* ;\)\n.*\(( [0-9]* [0-9]* )\).*/\1\3\2/
}

# scan_in[8] pin moved from the west edge to the die centre
/^    - scan_in\[8\] + NET/,/;$/ s/FIXED ( [0-9]* [0-9]* )/FIXED ( 1896480 2060000 )/

# Chain 6 cut between its pad and band 3
/( u_pad_ring\.u_pad_scan_in_6 p2c )/ s/ ( u_band3 scan_in\[0\] )//
