# ============================================================================
# gate_unmatched.sdc: band constraints with one that matches nothing
# ============================================================================

source flow/cmc_band/cmc_band.sdc

# No such port: the gate checks must fail on this file
set_max_delay 1.0 -from [get_ports no_such_port]
