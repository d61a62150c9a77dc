# ============================================================================
# level.mk: chip top sources, views and stage inputs
# ============================================================================

IO_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io

cmc_chip_TOP        := cmc_chip
cmc_chip_INCLUDE    := rtl
cmc_chip_RTL        := $(shell tclsh flow/scripts/rtl_files.tcl cmc_chip rtl)
cmc_chip_SDC        := flow/cmc_chip/cmc_chip.sdc
cmc_chip_CONFIG     := flow/cmc_chip/config.mk
cmc_chip_BLACKBOXES := cmc_band
cmc_chip_DONT_USE   := sg13g2_IOPad*

# The hardened band by its own views, written from its layout
export BAND_VIEWS    = $(abspath $(cmc_band_VIEWS))
cmc_chip_SLOW_LIBS  := $(IO_LIB_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                       $(cmc_band_VIEWS)/cmc_band_slow.lib
cmc_chip_LEFS       := $(IO_LIB_DIR)/lef/sg13g2_io.lef \
                       $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                       $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                       $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                       $(cmc_band_VIEWS)/cmc_band.lef
cmc_chip_SCAN_OUTPUTS  := scan_out
cmc_chip_MODES         := func scan_shift
cmc_chip_CLOCKS        := core_clk adc0_clk adc1_clk adc2_clk adc3_clk spi_sck
cmc_chip_SCAN_ENABLE   := scan_en

# Hook files by the stage that first runs them; the band outline sets the floorplan
cmc_chip_STAGE_FILES_2_1_floorplan        := flow/cmc_chip/geometry.tcl flow/cmc_chip/floorplan.tcl \
                                             flow/cmc_chip/pad_ring.tcl flow/scripts/scan_swap.tcl \
                                             $(cmc_band_VIEWS)/cmc_band.lef
cmc_chip_STAGE_FILES_2_2_floorplan_macro  := flow/cmc_chip/macros.tcl
cmc_chip_STAGE_FILES_2_3_floorplan_tapcell := flow/cmc_chip/rows.tcl
cmc_chip_STAGE_FILES_2_4_floorplan_pdn    := flow/cmc_chip/grid.tcl
cmc_chip_STAGE_FILES_3_1_place_gp_skip_io := flow/cmc_chip/stitch.tcl flow/scripts/scan_stitch.tcl

$(eval $(call level_flow,cmc_chip))

# Synthesis times the band by its slow view
$(BUILD)/cmc_chip/synth/netlist.v: $(cmc_band_VIEWS)/cmc_band_slow.lib

# The band's views come from its placed layout
$(cmc_band_VIEWS)/cmc_band_slow.lib:
	$(MAKE) --no-print-directory cmc_band-views

# CI: the bench checks, and the constraints on the synthesized chip
CI_TARGETS += cmc_chip-bench cmc_chip-early-synth
