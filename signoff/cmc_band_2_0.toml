# ============================================================================
# cmc_band_2_0.toml: sign-off configuration of the band, 143.22 MHz grade
# ============================================================================
#
# The band laid out afresh from synthesis at 6.982 ns, with the kit's own
# cell Liberty at every stage and corner, against the same locked limits.
# The goal below binds core_clk's func period, so that the verdict is the
# grade's.

include = "signoff/cmc_band.limits.toml"
design  = "designs/cmc_band_2_0.json"

[files]
synth = "build/rel20/cmc_band/synth/netlist.v"
def   = "build/rel20/cmc_band/handoff/cmc_band.def"
gds   = "build/rel20/cmc_band/handoff/cmc_band.gds"

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# The kit's Liberty (revision 0.1.4), the only cell Liberty that the grade's
# synthesis, layout, views and checks read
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
# Grade
# ----------------------------------------------------------------------------

# core_clk's period in func, the first mode
[[goal]]
figure = "period_core_clk_ns"
max    = 6.982

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/grade_2_0/cmc_band.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/grade_2_0/cmc_band.sdc"]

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
input_ns  = [0.1, 4.482]
output_ns = [0.0, 4.482]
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
from   = ["u_regs.g_channel[*].carrier_word", "u_regs.g_channel[*].code_word", "u_regs.if_word_top"]
reason = "NCO words and the IF word's top bits for the turns are held in core_clk until the synchronized update toggle loads them"

[[crossing]]
scheme = "static"
from   = ["u_regs.g1_taps", "u_regs.g1_init", "u_regs.g1_output", "u_regs.g1_length", "u_regs.g2_taps", "u_regs.code_length", "u_regs.g_channel[*].g2_init", "u_regs.g_channel[*].g2_output"]
reason = "the code configuration is written only while the channels that use it are disabled"
