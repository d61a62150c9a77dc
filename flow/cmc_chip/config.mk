# ============================================================================
# config.mk: layout settings of the chip top
# ============================================================================

CMC_ROOT  := $(abspath $(dir $(DESIGN_CONFIG))/../..)
CHIP_DIR  := $(CMC_ROOT)/flow/cmc_chip
SRAM_DIR  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HIST_RAM  := RM_IHPSG13_1P_256x64_c2_bm_bist
LOG_RAM   := RM_IHPSG13_1P_256x32_c2_bm_bist
BAND_VIEWS ?= $(CMC_ROOT)/build/cmc_band/views

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = cmc_chip
export DESIGN_NICKNAME = cmc_chip
export PLATFORM        = ihp-sg13g2
export SDC_FILE        = $(CHIP_DIR)/cmc_chip.sdc

export ADDITIONAL_LEFS      = $(BAND_VIEWS)/cmc_band.lef \
                              $(SRAM_DIR)/lef/$(HIST_RAM).lef $(SRAM_DIR)/lef/$(LOG_RAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(HIST_RAM).gds $(SRAM_DIR)/gds/$(LOG_RAM).gds
export ADDITIONAL_SLOW_LIBS = $(BAND_VIEWS)/cmc_band_slow.lib \
                              $(SRAM_DIR)/lib/$(HIST_RAM)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(LOG_RAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(BAND_VIEWS)/cmc_band_fast.lib \
                              $(SRAM_DIR)/lib/$(HIST_RAM)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(LOG_RAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(BAND_VIEWS)/cmc_band_typ.lib \
                              $(SRAM_DIR)/lib/$(HIST_RAM)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(LOG_RAM)_typ_1p20V_25C.lib
export CORNERS              = slow fast

# Pads stay out of synthesis and repair; the pads are the chip's port drivers
export DONT_USE_CELLS    += sg13g2_IOPad* sg13g2_dlh* sg13g2_ebufn* sg13g2_einvn*
export DONT_BUFFER_PORTS  = 1

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Die and core come from the band outline and the spine's cells, as
# flow/cmc_chip/README.rst derives them
export PRE_FLOORPLAN_TCL = $(CHIP_DIR)/floorplan.tcl
export FOOTPRINT_TCL     = $(CHIP_DIR)/pad_ring.tcl

export POST_FLOORPLAN_TCL = $(CMC_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_ENABLE        = scan_en

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(CHIP_DIR)/macros.tcl
export TAPCELL_TCL         = $(CHIP_DIR)/rows.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL = $(CHIP_DIR)/grid.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CHIP_DIR)/stitch.tcl
export SCAN_CHAINS                   = scan_in[8]:scan_out[8] scan_in[9]:scan_out[9]

export PLACE_DENSITY     = 0.55
export GPL_TIMING_DRIVEN = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
