# ============================================================================
# level.mk: chip top sources, views and stage inputs
# ============================================================================

IO_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io

cmc_chip_TOP        := cmc_chip
cmc_chip_INCLUDE    := rtl
cmc_chip_RTL        := $(shell tclsh flow/scripts/rtl_files.tcl cmc_chip rtl)
cmc_chip_SDC        := flow/cmc_chip/cmc_chip.sdc

# The 143.22 MHz grade is built from release 2.1's sources, the patches of
# releases 1.2, 1.3 and 2.1 applied to a copy (eco/release_2_1.mk)
ifeq ($(GRADE),2_0)
cmc_chip_INCLUDE     := $(BUILD)/rel21/src/rtl
cmc_chip_RTL         := $(patsubst rtl/%,$(BUILD)/rel21/src/rtl/%,$(cmc_chip_RTL))
cmc_chip_SDC         := flow/grade_2_0/cmc_chip.sdc
cmc_chip_SDC_SOURCES := flow/grade_2_0/clocks.sdc
cmc_chip_SOURCES     := rel21-sources
endif
cmc_chip_CONFIG     := flow/cmc_chip/config.mk
cmc_chip_BLACKBOXES := cmc_band
cmc_chip_DONT_USE   := sg13g2_IOPad*

# The hardened band by its own views, written from its layout
export BAND_VIEWS    = $(abspath $(cmc_band_VIEWS))
cmc_chip_SLOW_LIBS  := $(IO_LIB_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                       $(cmc_band_VIEWS)/cmc_band_slow.lib
cmc_chip_FAST_LIBS  := $(IO_LIB_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                       $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                       $(cmc_band_VIEWS)/cmc_band_fast.lib
cmc_chip_LEFS       := $(IO_LIB_DIR)/lef/sg13g2_io.lef \
                       $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                       $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
                       $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
                       $(cmc_band_VIEWS)/cmc_band.lef
cmc_chip_SCAN_OUTPUTS  := scan_out
cmc_chip_MODES         := func scan_shift
cmc_chip_CLOCKS        := core_clk adc0_clk adc1_clk adc2_clk adc3_clk spi_sck
cmc_chip_SCAN_ENABLE   := scan_en
cmc_chip_CHECK_TARGETS := flow/cmc_chip/targets.tcl
cmc_chip_CHECK_BAD     := tests/cases/check_chip_bad.sed

# The chip is the top, so its hand-off has no abstract or timing views
cmc_chip_VIEW_CORNERS  :=

# Sign-off reads the chip's GDS with its seal ring and fill
cmc_chip_SIGNOFF_NEEDS := cmc_chip-gds

# Hook files by the stage that first runs them; the band outline sets the floorplan
cmc_chip_STAGE_FILES_2_1_floorplan        := flow/cmc_chip/geometry.tcl flow/cmc_chip/floorplan.tcl \
                                             flow/cmc_chip/pad_ring.tcl flow/scripts/scan_swap.tcl \
                                             $(cmc_band_VIEWS)/cmc_band.lef
cmc_chip_STAGE_FILES_2_2_floorplan_macro  := flow/cmc_chip/macros.tcl
cmc_chip_STAGE_FILES_2_3_floorplan_tapcell := flow/cmc_chip/rows.tcl
cmc_chip_STAGE_FILES_2_4_floorplan_pdn    := flow/cmc_chip/grid.tcl
cmc_chip_STAGE_FILES_3_1_place_gp_skip_io := flow/cmc_chip/stitch.tcl flow/scripts/scan_stitch.tcl
cmc_chip_STAGE_FILES_4_1_cts              := flow/cmc_chip/tree_repair.tcl flow/cmc_chip/leaf_sides.tcl \
                                             flow/cmc_chip/flow_constraints.tcl \
                                             flow/cmc_chip/shift_hold.tcl \
                                             $(if $(GRADE),flow/scripts/cts_spares.tcl eco/spare_cells.tcl) \
                                             $(cmc_band_VIEWS)/cmc_band_slow.lib $(cmc_band_VIEWS)/cmc_band_fast.lib
cmc_chip_STAGE_FILES_5_1_grt              := flow/cmc_chip/route_setup.tcl flow/cmc_chip/route_hold.tcl \
                                             flow/scripts/global_route_setup.tcl
cmc_chip_STAGE_FILES_5_2_route            := flow/cmc_chip/route_repair.tcl flow/scripts/route_eco.tcl

$(eval $(call level_flow,cmc_chip))

# Patched sources are written before synthesis reads them
$(LEVEL_BUILD)/cmc_chip/synth/inputs.md5: | $(cmc_chip_SOURCES)

# Synthesis times the band by its slow view, and sign-off's netlist
# simulations take the band's routed netlist, which the bench checks look for
$(LEVEL_BUILD)/cmc_chip/synth/netlist.v: $(cmc_band_VIEWS)/cmc_band_slow.lib
cmc_chip-bench: $(cmc_band_VIEWS)/cmc_band_slow.lib
cmc_chip-bench cmc_chip-signoff: | $(cmc_chip_SOURCES)

# The band's views come from its routed layout
$(cmc_band_VIEWS)/cmc_band_slow.lib:
	$(MAKE) --no-print-directory cmc_band-handoff

# CI: the bench checks, and the constraints on the synthesized chip
CI_TARGETS += cmc_chip-bench cmc_chip-early-synth

# ----------------------------------------------------------------------------
# Seal ring and fill
# ----------------------------------------------------------------------------

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_KLAYOUT_RUN := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r

# The kit's seal ring takes its width along y, so the die's height is given
# as its width. The seal ring goes into the top cell of the merged GDS, and the
# project's fill after it, since the kit's fill script did not end in 15
# minutes on this die.
#
# The sealed and filled GDS is made again only when the routed layout or the
# scripts change in content, so that later steps keep the bytes that
# sign-off judged
CHIP_GDS_INPUTS = $(cmc_chip_RESULTS)/6_final.odb $(cmc_chip_RESULTS)/6_final.def \
                  $(KIT_KLAYOUT)/tech/scripts/sealring.py scripts/chip_fill.py scripts/gds_dates.py

.PHONY: cmc_chip-gds
cmc_chip-gds: cmc_chip-route
	@$(call LAYOUT_FINISH,cmc_chip)
	@mkdir -p $(LEVEL_BUILD)/cmc_chip/gds
	@{ md5sum $(CHIP_GDS_INPUTS); echo "threads $(THREADS)"; } > $(LEVEL_BUILD)/cmc_chip/gds/inputs.new
	@if [ -f $(LEVEL_BUILD)/cmc_chip/gds/cmc_chip.gds ] && \
	    cmp -s $(LEVEL_BUILD)/cmc_chip/gds/inputs.new $(LEVEL_BUILD)/cmc_chip/gds/inputs.md5; then \
	  rm $(LEVEL_BUILD)/cmc_chip/gds/inputs.new; echo "gds: sealed and filled GDS up to date"; exit 0; fi; \
	set -- $$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit }' \
	  $(cmc_chip_RESULTS)/6_final.def); \
	$(KIT_KLAYOUT_RUN) $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd input=$(cmc_chip_RESULTS)/6_final.gds -rd output=$(LEVEL_BUILD_REAL)/cmc_chip/gds/sealed.gds \
	  -rd width=$$2 -rd height=$$1 > $(LEVEL_BUILD)/cmc_chip/gds/sealring.log 2>&1 \
	  || { tail -20 $(LEVEL_BUILD)/cmc_chip/gds/sealring.log; exit 1; }; \
	klayout -b -r scripts/chip_fill.py -rd input=$(LEVEL_BUILD_REAL)/cmc_chip/gds/sealed.gds \
	  -rd output=$(LEVEL_BUILD_REAL)/cmc_chip/gds/filled.gds -rd threads=$(THREADS) \
	  > $(LEVEL_BUILD)/cmc_chip/gds/fill.log 2>&1 || { tail -20 $(LEVEL_BUILD)/cmc_chip/gds/fill.log; exit 1; }; \
	python3 scripts/gds_dates.py $(LEVEL_BUILD_REAL)/cmc_chip/gds/filled.gds $(LEVEL_BUILD_REAL)/cmc_chip/gds/cmc_chip.gds \
	  && mv $(LEVEL_BUILD)/cmc_chip/gds/inputs.new $(LEVEL_BUILD)/cmc_chip/gds/inputs.md5
	@ls -l $(LEVEL_BUILD)/cmc_chip/gds/cmc_chip.gds

# The core ring's south-west corner on TopMetal1, TopVia2 and TopMetal2, from
# the sealed and filled GDS (runs/cmc_chip_ring_2_1.png)
.PHONY: cmc_chip-ring-picture
cmc_chip-ring-picture: cmc_chip-gds
	klayout -b -r scripts/ring_picture.py -rd gds=$(LEVEL_BUILD_REAL)/cmc_chip/gds/cmc_chip.gds \
	  -rd png=$(LEVEL_BUILD_REAL)/cmc_chip/ring.png -rd box=300,300,460,400 -rd size=640
