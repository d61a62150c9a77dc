# ============================================================================
# cmc_chip_2_0.toml: sign-off configuration of the chip, 143.22 MHz grade
# ============================================================================
#
# The chip of release 1.3's sources, laid out afresh from synthesis at
# 6.982 ns with the grade's band, with the kit's own cell and pad Liberty at
# every stage and corner, against the same locked limits. The goal below
# binds core_clk's func period, so that the verdict is the grade's.

include = "signoff/cmc_chip.limits.toml"
design  = "designs/cmc_chip_2_0.json"

# The chip's GDS by name: cmc_chip with seal ring and fill, sealed without fill
[vars]
chip_gds = "cmc_chip"

[files]
synth = "build/rel20/cmc_chip/synth/netlist.v"
def   = "build/rel20/cmc_chip/handoff/cmc_chip.def"
gds   = "build/rel20/cmc_chip/gds/$chip_gds.gds"

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/grade_2_0/cmc_chip.sdc"]

[[mode]]
name = "scan_shift"
sdc  = ["flow/grade_2_0/cmc_chip.sdc"]

# The kit's cell Liberty (revision 0.1.4), the only cell Liberty that the
# grade's synthesis, layout, views and checks read; the pad ring's views
# come with each corner
[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
lib       = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Grade
# ----------------------------------------------------------------------------

# core_clk's period in func, the first mode
[[goal]]
figure = "period_core_clk_ns"
max    = 6.982

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The band partition by the views written from its own layout
[[macro]]
name = "cmc_band"
lef  = "build/rel20/cmc_band/handoff/cmc_band.lef"
gds  = "build/rel20/cmc_band/handoff/cmc_band.gds"
lib  = { slow = "build/rel20/cmc_band/handoff/cmc_band_slow.lib", typical = "build/rel20/cmc_band/handoff/cmc_band_typ.lib", fast = "build/rel20/cmc_band/handoff/cmc_band_fast.lib" }
# The netlist simulations take the band by its routed netlist. By its RTL
# from a random start, a band whose reset synchronizer's last stage starts
# at 0 sees no falling reset edge, and its clock-gated registers keep their
# start values, which the level-sensitive clear pins of the netlist do not.
model = "build/rel20/cmc_band/handoff/cmc_band.v"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The pad ring's cells and bond pads as the layout flow's platform gives
# them. The I/O library's LEF comes with its corner cell, and the bond pad,
# which is metal only, has a view and a model of its own.
[[macro]]
name = "sg13g2_Corner"
lef  = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"
gds  = "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"

[[macro]]
name  = "bondpad_70x70"
lef   = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds   = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib   = "flow/cmc_chip/views/bondpad_70x70.lib"
model = "flow/cmc_chip/views/bondpad_70x70.v"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# Scan pads: the tester drives them 8 to 12 ns after the core_clk pad edge
[[timing.port]]
name     = ["scan_in*"]
modes    = ["scan_shift"]
input_ns = [8.0, 12.0]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["scan_shift"]
output_ns = [0.0, 10.0]
load_ff   = 10000

[[timing.port]]
name    = ["scan_out*"]
modes   = ["func"]
load_ff = 10000

# Chip select releases the SPI frame logic asynchronously
[[timing.port]]
name     = ["spi_cs_n"]
modes    = ["func"]
input_ns = [0.0, 0.0]

# Alarm pins are registered and change once per epoch
[[timing.port]]
name      = ["alarm*"]
output_ns = [0.0, 0.0]
load_ff   = 10000

[[timing.port]]
name     = ["spi_mosi"]
modes    = ["scan_shift"]
input_ns = [8.0, 12.0]

[[timing.port]]
name      = ["spi_miso"]
modes     = ["scan_shift"]
output_ns = [0.0, 8.0]
load_ff   = 10000

# The output pads' Liberty limits (2.1 pF and 1.2 ns at the slow corner) lie
# below the specification's 10 pF board load, while their delay tables reach
# 15 pF (30 pF for the 30 mA pad), so these pins are held to the tables' range
[[timing.macro_pin]]
name   = ["u_pad_ring.u_pad_alarm_*/pad", "u_pad_ring.u_pad_scan_out_*/pad", "u_pad_ring.u_pad_spi_miso/pad"]
reason = "the board load of 10 pF is above the output pads' own capacitance and slew limits and within their delay tables"

# ----------------------------------------------------------------------------
# Scan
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
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["spi_cs_n", "u_chip_regs.read_toggle", "u_spi_slave.late_toggle", "u_spi_slave.request_toggle"]
reason = "chip select and the SPI frame, late-read and read-data toggles pass two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_spi_slave.request_command", "u_spi_slave.request_wdata"]
reason = "the held command and write data are taken into core_clk after the synchronized frame toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_chip_regs.read_data"]
reason = "the held read data is loaded into the SPI shift register after the synchronized read-data toggle"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["u_test_ctrl.u_core_reset_sync.sync_stage2", "u_test_ctrl.spi_armed"]
reason = "the synchronized chip reset and the arming register reset the SPI frame logic asynchronously; the arming releases it only while spi_cs_n is high, when spi_sck does not run"

[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_n"]
to     = ["u_band*.rst_n"]
reason = "each band synchronizes rst_n to its own clocks, and the band's sign-off checks those synchronizers"

# Synthesis folds the synchronizer's scan bypass into the clear tree as
# rst_n AND (test_mode OR sync_stage2), since the bypass input is rst_n too,
# so the pad reaches every clear pin beside the synchronizer. Assertion is
# asynchronous by design, and release still waits for sync_stage2.
[[crossing]]
scheme = "other"
modes  = ["func"]
from   = ["rst_n"]
reason = "rst_n asserts every clear asynchronously; the spine's clears are released through the reset synchronizers, whose output gates the same clear tree, and the SPI arming synchronizer and spi_armed are released straight from the pad, where the synchronizer's second stage absorbs a release that upsets its first"

[[crossing]]
scheme = "other"
modes  = ["scan_shift"]
from   = ["rst_n"]
reason = "in shift the reset synchronizers are bypassed and every reset comes from the rst_n pad"

[[crossing]]
scheme = "static"
modes  = ["func"]
from   = ["scan_in"]
reason = "scan_en is 0 in func, so the scan inputs reach no register"


# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra rules take over an hour on this die, and a release of over
# 10,000 cells leaves them out as well; the main rules and density all run.
# The project's own deck checks TM2.bR, TopMetal2 space beside wide lines,
# as the design rules state it, where the kit's deck misses two wide lines
[decks]
extra_rules = false
own = ["signoff/decks/topmetal2_wide_space.drc"]
