# ============================================================================
# scan_falling_step.sed: one band scan register moved to the falling edge
# ============================================================================

# The activity hold flip-flop takes its clock through a new inverter, so its
# chain steps from a rising-edge register to a falling-edge one and back
/ \\u_ctrl\.activity_hold\$_DFFE_PP0P_ /,/;/ {
    /\.CLK(/ {
        h
        s/.*\.CLK(\([^)]*\)).*/ sg13g2_inv_1 scan_falling_inverter (.A(\1), .Y(scan_falling_clock));/
        x
        s/\.CLK([^)]*)/.CLK(scan_falling_clock)/
    }
    /;/ G
}
