# ============================================================================
# cmc_band_1_2.toml: sign-off configuration of the band partition, release 1.2
# ============================================================================
#
# The band with the spare cells of release 1.2 (eco/release_1_2.mk) on its
# routed layout of release 1.1, judged against the same locked limits, with
# the kit's own cell Liberty at every corner.

include = "signoff/cmc_band.limits.toml"
design  = "designs/cmc_band.json"

[files]
synth = "build/cmc_band/synth/netlist.v"
def   = "build/cmc_band/rel12/handoff/cmc_band.def"
gds   = "build/cmc_band/rel12/handoff/cmc_band.gds"

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The cells are timed with the kit's Liberty (revision 0.1.4), the files that
# synthesis, the timing views and the project's flat timing read, rather
# than the layout flow platform's older copies (revision 0.1.3), which are
# up to 0.38 ns faster on the loop solver's paths
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib  = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

# ----------------------------------------------------------------------------
# The ECO against release 1.1
# ----------------------------------------------------------------------------

# Spare cells only: the start cells keep their places, sizes and
# connections, the clock tree and the logic are those of release 1.1, and
# the spares, which are new cells on tie nets of their own, are the one
# exception
[frozen]
start  = "build/cmc_band/eco/handoff/cmc_band.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["spare_*"]
reason = "release 1.2 adds spare cells to the routed band of release 1.1, and nothing else; the spares are added cells, named spare_*, on their own tie nets"

# The ECO's size: the spare-cell stage of eco/release_1_2.mk added 855
# cells and moved, resized and removed none, and the router rerouted 456
# nets beside the tie nets (run 49)
[[goal]]
figure = "cells_added"
max    = 900

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 500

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
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["g_channel[*].u_channel.running", "u_ctrl.enable_request", "u_ctrl.epoch_toggle", "u_ctrl.nco_seen", "u_ctrl.nco_toggle", "u_ctrl.sample_divider[2]", "u_dump_writer.bank_ready"]
reason = "toggles and levels between core_clk and adc_clk pass two-stage synchronizers"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "u_ctrl.activity_hold", "u_ctrl.soft_reset_q", "u_ctrl.u_sample_reset.sync_stage2"]
reason = "the chip reset, the soft reset and the clock-activity hold assert asynchronously and release through reset synchronizers"

[[crossing]]
scheme = "other"
modes  = ["scan_shift"]
from   = ["rst_n"]
reason = "in shift the reset synchronizers are bypassed and every reset comes from the rst_n pad"

[[crossing]]
scheme = "qualified"
from   = ["g_channel[*].u_channel.epoch_enabled"]
reason = "each channel's enable for the epoch is held with its dump record and read after the synchronized bank_ready toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.g_channel[*].carrier_word", "u_regs.g_channel[*].code_word"]
reason = "NCO words are held in core_clk until the synchronized update toggle loads them"

[[crossing]]
scheme = "static"
from   = ["u_regs.g1_taps", "u_regs.g1_init", "u_regs.g1_output", "u_regs.g1_length", "u_regs.g2_taps", "u_regs.code_length", "u_regs.g_channel[*].g2_init", "u_regs.g_channel[*].g2_output"]
reason = "the code configuration is written only while the channels that use it are disabled"
