# ============================================================================
# cmc_band.toml: sign-off configuration of the band partition
# ============================================================================

include = "signoff/cmc_band.limits.toml"
design  = "designs/cmc_band.json"

[files]
synth = "build/cmc_band/synth/netlist.v"
def   = "build/cmc_band/def/3_place.def"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/cmc_band/cmc_band.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/cmc_band/cmc_band.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Sample inputs come straight from the band's pads at the chip
[[timing.port]]
name     = ["adc_i*", "adc_q*"]
modes    = ["func"]
input_ns = [1.0, 11.5]
driver   = "sg13g2_buf_4"
load_ff  = 30

# Spine partners are registers, so the partition keeps 2.5 ns of the period
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.1, 5.019]
output_ns = [0.0, 5.019]
driver    = "sg13g2_buf_4"
load_ff   = 30

[[timing.port]]
name      = ["*"]
modes     = ["scan_shift"]
input_ns  = [0.1, 37.5]
output_ns = [0.0, 37.5]
driver    = "sg13g2_buf_4"
load_ff   = 30

# ----------------------------------------------------------------------------
# Scan and structure
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clock tree branches"

# ----------------------------------------------------------------------------
# Project goals
# ----------------------------------------------------------------------------

# The locked planned size is twice the specification's 17,000 cells, so the
# specification's own bound of 1.5 x 17,000 is held here as well
[[goal]]
figure = "logic_cells"
max    = 25500
