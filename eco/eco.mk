# ============================================================================
# eco.mk: release 1.1, a timing ECO on the routed databases of release 1.0
# ============================================================================
#
# Release 1.0's RTL, constraints and flow scripts are left as they are, so
# that the layout flow rebuilds the 1.0 databases (variant base). Each level's
# ECO starts from its 1.0 routed database and runs the rounds of
# eco/eco_round.tcl, one corner and mode a session, into the layout flow's
# variant eco, whose final report and GDS merge the flow then writes. The
# chip's ECO reads the band's ECO views. See doc/release_notes.rst, release 1.1.

ECO_VARIANT := eco

# Via resistance of the technology LEF, ohms a cut, which the layout flow's
# extraction rules leave out and sign-off counts
ECO_CUT_RESISTANCE := Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2

# Sign-off's capacitance at the slow and the fast corner against the rules'
# nominal extraction
ECO_CAP_SCALE_slow := 1.12
ECO_CAP_SCALE_fast := 0.88

# Rounds, each corner:mode:setup margin:hold margin (ns; none for no repair
# of that side). The setup margin is held in this session's view of
# sign-off's parasitics, which reads 0.05 to 0.1 ns below sign-off; with it
# the metal fill's 0.1 ns finds every path that it reaches at 0.15 ns or
# more. Hold in shift comes first: the band's scan input then gets its hold
# cells before func setup is repaired over them (in the other order they
# took 0.002 ns more than func setup had at the slow corner), and a last
# setup round repairs what the fast corner's hold cells took.
ECO_ROUNDS := slow:scan_shift:none:0.03 slow:func:0.15:0.03 fast:func:none:0.02 fast:scan_shift:none:0.02 \
              slow:func:0.15:none
cmc_band_ECO_ROUNDS := $(ECO_ROUNDS)
# The chip's spine reaches 0.10 ns by sizing nine cells; a round aiming at
# 0.15 from there buffered 582 nets to reach 0.51, so the chip aims at 0.10
cmc_chip_ECO_ROUNDS := $(subst :0.15:,:0.10:,$(ECO_ROUNDS))

cmc_band_ECO_LAYERS      := Metal2 Metal5
cmc_band_ECO_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15
cmc_chip_ECO_LAYERS      := Metal2 TopMetal1
cmc_chip_ECO_ADJUSTMENTS := Metal2 0.3 Metal3 0.2 Metal4 0.1 Metal5 0.1 TopMetal1 0.0
# Over the chip's SRAMs a marked net is taken below TopMetal1
cmc_chip_ECO_MARKER_LAYERS := Metal2-Metal5

ECO_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ECO_DONT_USE   := sg13g2_IOPad* sg13g2_dlh* sg13g2_ebufn* sg13g2_einvn* \
                  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# The band's ECO views, which the chip's ECO and sign-off read
cmc_band_ECO_HANDOFF := $(BUILD)/cmc_band/eco/handoff
cmc_chip_ECO_HANDOFF := $(BUILD)/cmc_chip/eco/handoff
cmc_band_ECO_SLOW_LIBS := $(cmc_band_SLOW_LIBS)
cmc_band_ECO_FAST_LIBS := $(cmc_band_FAST_LIBS)
cmc_band_ECO_TYP_LIBS  := $(cmc_band_TYP_LIBS)
cmc_chip_ECO_SLOW_LIBS := $(patsubst $(cmc_band_VIEWS)/%,$(cmc_band_ECO_HANDOFF)/%,$(cmc_chip_SLOW_LIBS))
cmc_chip_ECO_FAST_LIBS := $(patsubst $(cmc_band_VIEWS)/%,$(cmc_band_ECO_HANDOFF)/%,$(cmc_chip_FAST_LIBS))
cmc_chip_ECO_TYP_LIBS  := $(patsubst $(cmc_band_VIEWS)/%,$(cmc_band_ECO_HANDOFF)/%,$(cmc_chip_TYP_LIBS))
cmc_band_ECO_NEEDS :=
cmc_chip_ECO_NEEDS := $(cmc_band_ECO_HANDOFF)/cmc_band_slow.lib $(cmc_band_ECO_HANDOFF)/cmc_band_fast.lib
# What each level's ECO sign-off reads besides its ECO views: the 1.0 DEF
# that [frozen] compares with, and the chip's sealed and filled GDS
cmc_band_ECO_SIGNOFF_NEEDS := $(BUILD)/cmc_band/handoff/cmc_band.def
cmc_chip_ECO_SIGNOFF_NEEDS := $(BUILD)/cmc_chip/handoff/cmc_chip.def cmc_chip-eco-gds
# The chip's final report and GDS merge take the band's ECO abstract and GDS
cmc_band_ECO_FLOW_VARS :=
cmc_chip_ECO_FLOW_VARS := BAND_VIEWS=$(abspath $(cmc_band_ECO_HANDOFF))

# $(1) level, $(2) corner: the Liberty files of that corner
eco_libs = $(if $(filter slow,$(2)),$(STDCELL_SLOW_LIB) $($(1)_ECO_SLOW_LIBS),$(STDCELL_FAST_LIB) $($(1)_ECO_FAST_LIBS))

# $(1) level, $(2) round input, $(3) round output, $(4) corner:mode:setup:hold, $(5) log stem
define ECO_ROUND
ECO_IN=$(2) ECO_OUT=$(3) ECO_CORNER=$(word 1,$(subst :, ,$(4))) ECO_MODE=$(word 2,$(subst :, ,$(4))) \
ECO_SETUP_MARGIN=$(word 3,$(subst :, ,$(4))) ECO_HOLD_MARGIN=$(word 4,$(subst :, ,$(4))) \
ECO_LIBS="$(call eco_libs,$(1),$(word 1,$(subst :, ,$(4))))" ECO_SDC=$(abspath $($(1)_SDC)) \
ECO_CAP_SCALE=$(ECO_CAP_SCALE_$(word 1,$(subst :, ,$(4)))) ECO_CUT_RESISTANCE="$(ECO_CUT_RESISTANCE)" \
ECO_MIN_LAYER=$(word 1,$($(1)_ECO_LAYERS)) ECO_MAX_LAYER=$(word 2,$($(1)_ECO_LAYERS)) \
ECO_LAYER_ADJUSTMENTS="$($(1)_ECO_ADJUSTMENTS)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_DONT_USE="$(ECO_DONT_USE)" \
$(if $($(1)_ECO_MARKER_LAYERS),ECO_MARKER_LAYERS=$($(1)_ECO_MARKER_LAYERS)) \
ECO_REPORT=$(5).txt ECO_DRC=$(5).drc ECO_REPAIR_HOOK=$(abspath tools/eco_repair.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
$(call PNR_RUN,eco/eco_round.tcl,$(5).log)
endef

# $(1) level
define eco_level
$(1)_ECO_RESULTS := $$($(1)_WORK)/results/ihp-sg13g2/$(1)/$(ECO_VARIANT)
$(1)_ECO_DIR     := $(BUILD)/$(1)/eco

.PHONY: $(1)-eco $(1)-eco-handoff $(1)-eco-hold $(1)-eco-signoff

# The ECO'd database, written again only when its inputs' content changes
$(1)-eco: $(1)-route $$($(1)_ECO_NEEDS)
	@mkdir -p $$($(1)_ECO_DIR)/rounds $$($(1)_ECO_RESULTS)
	@{ md5sum $$($(1)_RESULTS)/6_final.odb $$($(1)_RESULTS)/6_final.sdc $$($(1)_SDC) \
	    eco/eco_round.tcl tools/eco_repair.tcl $$($(1)_ECO_NEEDS) \
	    $$(call eco_libs,$(1),slow) $$(call eco_libs,$(1),fast); \
	   echo "rounds $$($(1)_ECO_ROUNDS) threads $(THREADS)"; \
	   echo "cuts $(ECO_CUT_RESISTANCE) scale $(ECO_CAP_SCALE_slow) $(ECO_CAP_SCALE_fast)"; \
	   echo "layers $$($(1)_ECO_LAYERS) $$($(1)_ECO_ADJUSTMENTS) $$($(1)_ECO_MARKER_LAYERS)"; \
	   echo "cells $(ECO_FILL_CELLS) $(ECO_DONT_USE) $$($(1)_ECO_FLOW_VARS)"; } > $$($(1)_ECO_DIR)/inputs.new
	@if [ -f $$($(1)_ECO_RESULTS)/6_final.odb ] && [ -f $$($(1)_ECO_RESULTS)/6_final.gds ] && \
	    cmp -s $$($(1)_ECO_DIR)/inputs.new $$($(1)_ECO_DIR)/inputs.md5; then \
	  rm $$($(1)_ECO_DIR)/inputs.new; echo "eco: $(1) ECO database up to date"; exit 0; fi; \
	rm -f $$($(1)_ECO_DIR)/inputs.md5 $$($(1)_ECO_DIR)/rounds/*; \
	previous=$$($(1)_RESULTS)/6_final.odb; number=0; \
	for round in $$($(1)_ECO_ROUNDS); do \
	  number=$$$$((number + 1)); stem=$(abspath $$($(1)_ECO_DIR))/rounds/$$$$number; \
	  $$(MAKE) --no-print-directory eco-round-$(1) ECO_ROUND_IN=$$$$previous ECO_ROUND_OUT=$$$$stem.odb \
	    ECO_ROUND_SPEC=$$$$round ECO_ROUND_STEM=$$$$stem || exit 1; \
	  sed "s/^/eco: $(1) round $$$$number $$$$round: /" $$$$stem.txt; \
	  previous=$$$$stem.odb; \
	done; \
	cp $$$$previous $$($(1)_ECO_RESULTS)/6_1_fill.odb; \
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_ECO_RESULTS)/6_1_fill.sdc; \
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_ECO_RESULTS)/6_final.sdc; \
	MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $$($(1)_CONFIG)) WORK_HOME=$$($(1)_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) $$($(1)_ECO_FLOW_VARS) \
	  VERILOG_FILES=$(abspath $(BUILD)/$(1)/synth/netlist.v) \
	  do-6_report do-gds > $$($(1)_ECO_DIR)/finish.log 2>&1 || { tail -40 $$($(1)_ECO_DIR)/finish.log; exit 1; }; \
	mv $$($(1)_ECO_DIR)/inputs.new $$($(1)_ECO_DIR)/inputs.md5
	@ls -l $$($(1)_ECO_RESULTS)/6_final.odb $$($(1)_ECO_RESULTS)/6_final.gds

# Hand-off views of the ECO'd level, as $(1)-handoff writes those of 1.0
$(1)-eco-handoff: $(1)-eco
	@rm -rf $$($(1)_ECO_HANDOFF) && mkdir -p $$($(1)_ECO_HANDOFF)
	@python3 scripts/gds_dates.py $$($(1)_ECO_RESULTS)/6_final.gds $$($(1)_ECO_HANDOFF)/$(1).gds
	@cp $$($(1)_ECO_RESULTS)/6_final.def $$($(1)_ECO_HANDOFF)/$(1).def
	@cp $$($(1)_ECO_RESULTS)/6_final.v $$($(1)_ECO_HANDOFF)/$(1).v
	@cp $$($(1)_ECO_RESULTS)/6_final.spef $$($(1)_ECO_HANDOFF)/$(1).spef
	@cp $$($(1)_SDC) $$($(1)_ECO_HANDOFF)/$(1).sdc
	@for corner in $$($(1)_VIEW_CORNERS); do \
	  case $$$$corner in \
	    slow) libs="$(STDCELL_SLOW_LIB) $$($(1)_ECO_SLOW_LIBS)";; \
	    fast) libs="$(STDCELL_FAST_LIB) $$($(1)_ECO_FAST_LIBS)";; \
	    typ)  libs="$(STDCELL_TYP_LIB) $$($(1)_ECO_TYP_LIBS)";; \
	  esac; \
	  lef=; [ $$$$corner = slow ] && lef=$$($(1)_ECO_HANDOFF)/$(1).lef; \
	  VIEW_LIBS="$$$$libs" VIEW_ODB=$$($(1)_ECO_RESULTS)/6_final.odb VIEW_SDC=$$($(1)_SDC) \
	  VIEW_SPEF=$$($(1)_ECO_HANDOFF)/$(1).spef \
	  VIEW_NAME=$(1)_$$$$corner VIEW_LIB=$$($(1)_ECO_HANDOFF)/$(1)_$$$$corner.lib VIEW_LEF=$$$$lef \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(call PNR_RUN,flow/scripts/write_routed_views.tcl,$$($(1)_ECO_DIR)/handoff_$$$$corner.log) || exit 1; \
	done
	@ls $$($(1)_ECO_HANDOFF)

# Hold buffers of the ECO'd level at each corner and mode
$(1)-eco-hold: $(1)-eco-handoff
	@for corner in slow fast; do for mode in $$($(1)_MODES); do \
	  case $$$$corner in \
	    slow) libs="$(STDCELL_SLOW_LIB) $$($(1)_ECO_SLOW_LIBS)";; \
	    fast) libs="$(STDCELL_FAST_LIB) $$($(1)_ECO_FAST_LIBS)";; \
	  esac; \
	  HOLD_LIBS="$$$$libs" HOLD_CORNER=$$$$corner HOLD_MODE=$$$$mode HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) \
	  HOLD_ODB=$$($(1)_ECO_RESULTS)/6_final.odb HOLD_SPEF=$$($(1)_ECO_HANDOFF)/$(1).spef \
	  HOLD_SDC=$$($(1)_SDC) HOLD_PATTERN='hold*' PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(call PNR_RUN,flow/scripts/hold_buffers.tcl,$$($(1)_ECO_DIR)/hold_$$$${corner}_$$$$mode.log) || exit 1; \
	  grep "^hold:" $$($(1)_ECO_DIR)/hold_$$$${corner}_$$$$mode.log; \
	done; done

# The ECO's own sign-off, figures recorded in runs/signoff.csv
$(1)-eco-signoff: $(1)-eco-handoff $(1)-eco-hold $$($(1)_ECO_SIGNOFF_NEEDS)
	signoff run signoff/$(1)_eco.toml -j $(SIGNOFF_JOBS) --record
endef

# One round in a make call of its own, so that its command line is the one
# that eco/eco.mk writes for every round
.PHONY: eco-round-cmc_band eco-round-cmc_chip
eco-round-cmc_band:
	@$(call ECO_ROUND,cmc_band,$(ECO_ROUND_IN),$(ECO_ROUND_OUT),$(ECO_ROUND_SPEC),$(ECO_ROUND_STEM))
eco-round-cmc_chip:
	@$(call ECO_ROUND,cmc_chip,$(ECO_ROUND_IN),$(ECO_ROUND_OUT),$(ECO_ROUND_SPEC),$(ECO_ROUND_STEM))

$(foreach level,cmc_band cmc_chip,$(eval $(call eco_level,$(level))))

# The chip's ECO reads the band's ECO views
$(cmc_band_ECO_HANDOFF)/cmc_band_slow.lib $(cmc_band_ECO_HANDOFF)/cmc_band_fast.lib:
	$(MAKE) --no-print-directory cmc_band-eco-handoff

# The 1.0 hand-off DEFs, which the ECO sign-off's [frozen] tables start from
$(BUILD)/cmc_band/handoff/cmc_band.def:
	$(MAKE) --no-print-directory cmc_band-handoff
$(BUILD)/cmc_chip/handoff/cmc_chip.def:
	$(MAKE) --no-print-directory cmc_chip-handoff

# ----------------------------------------------------------------------------
# The chip's sealed and filled GDS after the ECO
# ----------------------------------------------------------------------------

CHIP_ECO_GDS_DIR    := $(BUILD)/cmc_chip/eco/gds
CHIP_ECO_GDS_INPUTS  = $(cmc_chip_ECO_RESULTS)/6_final.odb $(cmc_chip_ECO_RESULTS)/6_final.def \
                       $(cmc_chip_ECO_RESULTS)/6_final.gds \
                       $(KIT_KLAYOUT)/tech/scripts/sealring.py scripts/chip_fill.py scripts/gds_dates.py

.PHONY: cmc_chip-eco-gds
cmc_chip-eco-gds: cmc_chip-eco
	@mkdir -p $(CHIP_ECO_GDS_DIR)
	@{ md5sum $(CHIP_ECO_GDS_INPUTS); echo "threads $(THREADS)"; } > $(CHIP_ECO_GDS_DIR)/inputs.new
	@if [ -f $(CHIP_ECO_GDS_DIR)/cmc_chip.gds ] && \
	    cmp -s $(CHIP_ECO_GDS_DIR)/inputs.new $(CHIP_ECO_GDS_DIR)/inputs.md5; then \
	  rm $(CHIP_ECO_GDS_DIR)/inputs.new; echo "gds: sealed and filled ECO GDS up to date"; exit 0; fi; \
	set -- $$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit }' \
	  $(cmc_chip_ECO_RESULTS)/6_final.def); \
	$(KIT_KLAYOUT_RUN) $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd input=$(abspath $(cmc_chip_ECO_RESULTS))/6_final.gds -rd output=$(abspath $(CHIP_ECO_GDS_DIR))/sealed.gds \
	  -rd width=$$2 -rd height=$$1 > $(CHIP_ECO_GDS_DIR)/sealring.log 2>&1 \
	  || { tail -20 $(CHIP_ECO_GDS_DIR)/sealring.log; exit 1; }; \
	klayout -b -r scripts/chip_fill.py -rd input=$(abspath $(CHIP_ECO_GDS_DIR))/sealed.gds \
	  -rd output=$(abspath $(CHIP_ECO_GDS_DIR))/filled.gds -rd threads=$(THREADS) \
	  > $(CHIP_ECO_GDS_DIR)/fill.log 2>&1 || { tail -20 $(CHIP_ECO_GDS_DIR)/fill.log; exit 1; }; \
	python3 scripts/gds_dates.py $(abspath $(CHIP_ECO_GDS_DIR))/filled.gds $(abspath $(CHIP_ECO_GDS_DIR))/cmc_chip.gds \
	  && mv $(CHIP_ECO_GDS_DIR)/inputs.new $(CHIP_ECO_GDS_DIR)/inputs.md5
	@ls -l $(CHIP_ECO_GDS_DIR)/cmc_chip.gds

# ----------------------------------------------------------------------------
# Checks of the ECO'd layouts that release 1.0 ran on its own
# ----------------------------------------------------------------------------

.PHONY: cmc_band-eco-check-routed cmc_chip-eco-check-routed cmc_band-eco-equiv-routed
.PHONY: cmc_band-eco-hold-bad cmc_chip-eco-hold-bad cmc_band-eco-picture cmc_chip-eco-picture

# The floorplan targets held to the ECO'd routed layout
cmc_band-eco-check-routed cmc_chip-eco-check-routed: %-eco-check-routed: %-eco-handoff
	@mkdir -p $(BUILD)/$*/def && cp $($*_ECO_HANDOFF)/$*.def $(BUILD)/$*/def/routed_eco.def
	$(call FLOORPLAN_CHECK,$*,routed_eco)

# Equivalence of the ECO'd routed netlist with the RTL
cmc_band-eco-equiv-routed: cmc_band-eco-handoff
	@$(call EQUIV_CHECK,cmc_band,6_final,equiv_routed_eco,$(cmc_band_ECO_RESULTS))

# The hold-buffer check must fail when the limit is below the level's own share
cmc_band-eco-hold-bad cmc_chip-eco-hold-bad: %-eco-hold-bad: %-eco-handoff
	@if HOLD_LIBS="$(STDCELL_SLOW_LIB) $($*_ECO_SLOW_LIBS)" HOLD_CORNER=slow HOLD_MODE=func \
	  HOLD_LIMIT_PCT=0.01 HOLD_ODB=$($*_ECO_RESULTS)/6_final.odb HOLD_SPEF=$($*_ECO_HANDOFF)/$*.spef \
	  HOLD_SDC=$($*_SDC) HOLD_PATTERN='hold*' PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_EXE) -no_init -threads $(THREADS) -exit flow/scripts/hold_buffers.tcl \
	  > $($*_ECO_DIR)/hold_bad.log 2>&1; then \
	  echo "hold-buffer check passed a share over its limit"; exit 1; fi
	@grep "^hold:" $($*_ECO_DIR)/hold_bad.log

# Pictures of the ECO'd routed layouts
cmc_band-eco-picture cmc_chip-eco-picture: %-eco-picture: %-eco-handoff
	PICTURE_DEF=$($*_ECO_HANDOFF)/$*.def PICTURE_PNG=$($*_ECO_DIR)/routed.png \
	PICTURE_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(patsubst $(cmc_band_VIEWS)/%,$(cmc_band_ECO_HANDOFF)/%,$($*_LEFS))" \
	PICTURE_SIZE=800 openroad -no_init -exit flow/scripts/picture.tcl \
	  > $($*_ECO_DIR)/routed_picture.log 2>&1 || { tail -20 $($*_ECO_DIR)/routed_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Release 1.0 rebuilt
# ----------------------------------------------------------------------------

# The ECO starts from the 1.0 databases, which the layout flow rebuilds from
# the unchanged 1.0 sources: their digests must be the release's (runs 35,
# 36 and 39 at 8 threads)
ECO_BASE_DIGESTS := eco/release_1_0.md5

.PHONY: eco-base-check eco-base-check-bad
eco-base-check: cmc_band-handoff cmc_chip-gds
	@md5sum --check $(ECO_BASE_DIGESTS)

# A digest that differs in one digit must fail, on the files that
# eco-base-check has built (each must be there, or the check proves nothing)
eco-base-check-bad:
	@for file in $$(awk '{ print $$2 }' $(ECO_BASE_DIGESTS)); do \
	  [ -f $$file ] || { echo "base check: $$file is not built; run eco-base-check first"; exit 1; }; \
	done
	@mkdir -p $(BUILD)/eco
	@awk 'NR == 1 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' \
	  $(ECO_BASE_DIGESTS) > $(BUILD)/eco/release_1_0_bad.md5
	@if md5sum --check --quiet $(BUILD)/eco/release_1_0_bad.md5 2>/dev/null; then \
	  echo "base check passed a wrong digest"; exit 1; fi
	@md5sum --check $(BUILD)/eco/release_1_0_bad.md5 2>&1 | grep FAILED

# ----------------------------------------------------------------------------
# The kit's extra DRC rules on the 1.1 chip
# ----------------------------------------------------------------------------

# The chip's sign-off leaves the kit's extra rules out (signoff/cmc_chip.toml,
# decks); this variant of the ECO configuration runs only the decks, with
# them, in a folder of its own. It takes over an hour and is no sign-off.
ECO_EXTRA_CONFIG := $(BUILD)/eco/cmc_chip_eco_extra.toml

.PHONY: cmc_chip-eco-extra-drc
cmc_chip-eco-extra-drc: cmc_chip-eco-gds
	@mkdir -p $(dir $(ECO_EXTRA_CONFIG))
	@sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/cmc_chip_eco.toml > $(ECO_EXTRA_CONFIG)
	@grep -q '^extra_rules = true$$' $(ECO_EXTRA_CONFIG) || { echo "eco: no decks setting to change"; exit 1; }
	signoff run $(ECO_EXTRA_CONFIG) --only drc -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cmc_chip_eco_extra
