# ============================================================================
# config.mk: layout settings of the band partition
# ============================================================================

CMC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
DUMP_RAM := RM_IHPSG13_2P_256x32_c2_bm_bist
HIST_RAM := RM_IHPSG13_1P_256x64_c2_bm_bist

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = cmc_band
export DESIGN_NICKNAME = cmc_band
export PLATFORM        = ihp-sg13g2
export SDC_FILE        = $(CMC_ROOT)/flow/cmc_band/cmc_band.sdc

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(DUMP_RAM).lef $(SRAM_DIR)/lef/$(HIST_RAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(DUMP_RAM).gds $(SRAM_DIR)/gds/$(HIST_RAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(DUMP_RAM)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(HIST_RAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(DUMP_RAM)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(HIST_RAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(DUMP_RAM)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(HIST_RAM)_typ_1p20V_25C.lib
export CORNERS              = slow fast

# The 143.22 MHz grade reads the kit's cell Liberty at every stage, in place
# of the flow platform's older copies
KIT_CELL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
ifeq ($(CMC_GRADE),2_0)
export SDC_FILE       = $(CMC_ROOT)/flow/grade_2_0/cmc_band.sdc
export SLOW_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export TYP_LIB_FILES  = $(KIT_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_TYP_LIBS)
export LIB_FILES      = $(TYP_LIB_FILES)
endif

export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_dlh* sg13g2_ebufn* sg13g2_einvn*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline from the specification's 52% utilization, as flow/cmc_band/README.rst derives it
export PRE_FLOORPLAN_TCL   = $(CMC_ROOT)/flow/scripts/outline.tcl
export OUTLINE_UTILIZATION = 0.52
export OUTLINE_ALLOWANCE   = 0.15
export OUTLINE_ASPECT      = 1.0
export OUTLINE_MARGIN      = 4.0

# The 143.22 MHz grade keeps release 1.x's core, and with it the band's
# outline, its pins and the chip's floorplan
ifeq ($(CMC_GRADE),2_0)
export OUTLINE_CORE = 1444.32 1447.74
endif

export POST_FLOORPLAN_TCL = $(CMC_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_ENABLE        = scan_en

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL = $(CMC_ROOT)/flow/scripts/macro_place.tcl
export MACRO_HALO          = 10
export MACRO_RULES         = {$(DUMP_RAM) west_middle R0} {$(HIST_RAM) southwest MX}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

export PDN_TCL = $(CMC_ROOT)/flow/scripts/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CMC_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS                   = scan_in[0]:scan_out[0] scan_in[1]:scan_out[1]

# Both chains start on a core_clk register, so no scan input is a crossing
ifeq ($(CMC_GRADE),2_0)
export SCAN_PORT_BRANCH_FIRST = 1
endif

export PRE_IO_PLACEMENT_TCL = $(CMC_ROOT)/flow/scripts/pins.tcl
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal4
export PIN_PLAN             = \
    {top 0.30 0.70 {adc_clk adc_i* adc_q* scan_in* scan_out*}} \
    {bottom 0.55 0.98 {core_clk rst_n test_mode scan_en epoch_* cfg_* res_* soft_reset held}}

export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL  = $(CMC_ROOT)/flow/scripts/pre_cts.tcl
export POST_CTS_TCL = $(CMC_ROOT)/flow/scripts/post_cts.tcl
export TREE_SDC     = $(SDC_FILE)

# The fanout limit of 8 binds clock nets too, and the skew bound keeps the
# builder from spending skew on data paths. The builder spaces buffers by
# 40 rows at least, which is 151.2 um here.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 151.2
export CTS_MAX_SKEW     = 0.2
export CTS_ARGS         = -sink_clustering_enable -repair_clock_nets \
                          -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                          -distance_between_buffers $(CTS_BUF_DISTANCE) \
                          -max_skew $(CTS_MAX_SKEW)

# Repair waits until the port budgets have been set against the built tree
export SKIP_CTS_REPAIR_TIMING = 1

# The 143.22 MHz grade carries its spare clusters from the start: placed on
# the built tree as release 1.2 placed them on the routed band (grid pitch,
# dense count, split of a dense tile, named modules)
ifeq ($(CMC_GRADE),2_0)
export POST_CTS_TCL    = $(CMC_ROOT)/flow/scripts/cts_spares.tcl
export SPARE_NEXT_HOOK = $(CMC_ROOT)/flow/scripts/post_cts_shift.tcl
export SPARE_SCRIPT    = $(CMC_ROOT)/eco/spare_cells.tcl
export SPARE_IN_FLOW   = 1
export SPARE_LEVEL     = cmc_band
export SPARE_SETTINGS  = 240 250 {2 2} {u_regs.* u_ctrl.* u_loop.*}
export SPARE_REPORT    = $(REPORTS_DIR)/spares.txt
endif

# The SRAMs' input hold needs margin at the slow corner
export TREE_HOLD_MARGIN = 0.1

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL         = $(CMC_ROOT)/flow/scripts/global_route_setup.tcl

# The grade repairs shift hold again after the flow's repair at global route.
# A scan input's hold delay counts against its func setup too, and a margin
# of 0.1 ns left scan_in[0] 33 ps short of setup at the first scan register.
ifeq ($(CMC_GRADE),2_0)
export POST_GLOBAL_ROUTE_TCL = $(CMC_ROOT)/flow/scripts/route_shift_hold.tcl
export SHIFT_HOLD_MARGIN     = 0.05
endif
export ROUTE_LAYER_ADJUSTMENTS      = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Decap cells break Metal1 spacing next to some cells, so rows get plain fill
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
