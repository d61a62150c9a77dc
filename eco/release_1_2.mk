# ============================================================================
# release_1_2.mk: latched alarm pins and spare cells
# ============================================================================

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# rtl/, tb/ and model/ keep the sources of releases 1.0 and 1.1, so that
# both rebuild to their digests. Release 1.2's sources are those with the
# patches of eco/ applied, in a copy.
REL12_PATCHES := eco/rtl_1_2.patch $(wildcard eco/bench_1_2.patch)
REL12_SRC     := $(BUILD)/rel12/src

.PHONY: rel12-sources
rel12-sources:
	@rm -rf $(REL12_SRC).new && mkdir -p $(REL12_SRC).new
	@cp -r rtl tb model $(REL12_SRC).new/
	@for patch in $(REL12_PATCHES); do \
	  patch -p1 -s -d $(REL12_SRC).new < $$patch || { echo "rel12: $$patch does not apply"; exit 1; }; \
	done
	@find $(REL12_SRC).new -name '*.orig' -delete
	@if [ -d $(REL12_SRC) ] && diff -r -q $(REL12_SRC) $(REL12_SRC).new > /dev/null; then \
	  rm -rf $(REL12_SRC).new; echo "rel12: patched sources up to date"; \
	else rm -rf $(REL12_SRC) && mv $(REL12_SRC).new $(REL12_SRC) && echo "rel12: patched sources written"; fi

# ----------------------------------------------------------------------------
# The chip's patched RTL, synthesized as release 1.0 synthesized the chip
# ----------------------------------------------------------------------------

# The changed logic is taken from this netlist into the 1.1 layout, and the
# chip's 1.2 sign-off proves the layout against it
REL12_CHIP := rel12/cmc_chip
$(REL12_CHIP)_TOP        := $(cmc_chip_TOP)
$(REL12_CHIP)_RTL        := $(patsubst rtl/%,$(REL12_SRC)/rtl/%,$(cmc_chip_RTL))
$(REL12_CHIP)_INCLUDE    := $(REL12_SRC)/rtl
$(REL12_CHIP)_SDC        := $(cmc_chip_SDC)
$(REL12_CHIP)_SLOW_LIBS  := $(cmc_chip_SLOW_LIBS)
$(REL12_CHIP)_BLACKBOXES := $(cmc_chip_BLACKBOXES)
$(REL12_CHIP)_DONT_USE   := $(cmc_chip_DONT_USE)
REL12_SYNTH := $(BUILD)/$(REL12_CHIP)/synth

.PHONY: rel12-synth
rel12-synth: rel12-sources
	@mkdir -p $(REL12_SYNTH)
	@$(call content_stamp,$(REL12_SYNTH)/inputs.md5,$($(REL12_CHIP)_RTL) $(cmc_chip_SDC) tools/synth.tcl $(cmc_chip_SLOW_LIBS))
	@if [ -f $(REL12_SYNTH)/netlist.v ] && [ $(REL12_SYNTH)/netlist.v -nt $(REL12_SYNTH)/inputs.md5 ]; then \
	  echo "rel12: patched netlist up to date"; exit 0; fi; \
	$(call SYNTH_RUN,$(REL12_CHIP))
	@grep -m1 -E "^ +[0-9]+ +[0-9.]+ +cells" $(REL12_SYNTH)/cells.txt

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

# The cones that differ between the 1.0 netlist (which the 1.1 layout still
# implements, sizes and buffers aside) and the patched one, as commands for
# the layout tool
REL12_CONES := $(BUILD)/rel12/cones
REL12_CONE_LIBS = $(STDCELL_SLOW_LIB) $(cmc_chip_SLOW_LIBS)

.PHONY: rel12-cones
rel12-cones: rel12-synth $(BUILD)/cmc_chip/synth/netlist.v
	@mkdir -p $(REL12_CONES)
	@python3 scripts/eco_cones.py --old $(BUILD)/cmc_chip/synth/netlist.v --new $(REL12_SYNTH)/netlist.v \
	  --lib $(REL12_CONE_LIBS) --report $(REL12_CONES)/cones.txt --tcl $(REL12_CONES)/cones.tcl.new
	@if cmp -s $(REL12_CONES)/cones.tcl.new $(REL12_CONES)/cones.tcl; then rm $(REL12_CONES)/cones.tcl.new; \
	else mv $(REL12_CONES)/cones.tcl.new $(REL12_CONES)/cones.tcl; fi
	@sed -n 's/^sinks changed: /rel12: sinks changed: /p; s/^cone cells copied: /rel12: cone cells: /p' $(REL12_CONES)/cones.txt

# ----------------------------------------------------------------------------
# Layout ECOs on the 1.1 databases
# ----------------------------------------------------------------------------

REL12_VARIANT := rel12

# The band's 1.2 views, which the chip's ECO and sign-off read
cmc_band_REL12_HANDOFF := $(BUILD)/cmc_band/rel12/handoff
cmc_chip_REL12_HANDOFF := $(BUILD)/cmc_chip/rel12/handoff
cmc_band_REL12_SLOW_LIBS := $(cmc_band_SLOW_LIBS)
cmc_band_REL12_FAST_LIBS := $(cmc_band_FAST_LIBS)
cmc_band_REL12_TYP_LIBS  := $(cmc_band_TYP_LIBS)
cmc_chip_REL12_SLOW_LIBS := $(patsubst $(cmc_band_VIEWS)/%,$(cmc_band_REL12_HANDOFF)/%,$(cmc_chip_SLOW_LIBS))
cmc_chip_REL12_FAST_LIBS := $(patsubst $(cmc_band_VIEWS)/%,$(cmc_band_REL12_HANDOFF)/%,$(cmc_chip_FAST_LIBS))
cmc_chip_REL12_TYP_LIBS  := $(patsubst $(cmc_band_VIEWS)/%,$(cmc_band_REL12_HANDOFF)/%,$(cmc_chip_TYP_LIBS))
cmc_band_REL12_NEEDS :=
cmc_chip_REL12_NEEDS := $(cmc_band_REL12_HANDOFF)/cmc_band_slow.lib $(cmc_band_REL12_HANDOFF)/cmc_band_fast.lib rel12-cones
cmc_band_REL12_INPUTS :=
cmc_chip_REL12_INPUTS  = $(REL12_CONES)/cones.tcl eco/functional_eco.tcl
cmc_band_REL12_FLOW_VARS :=
cmc_chip_REL12_FLOW_VARS := BAND_VIEWS=$(abspath $(cmc_band_REL12_HANDOFF))
cmc_band_REL12_SIGNOFF_NEEDS := $(BUILD)/cmc_band/eco/handoff/cmc_band.def
cmc_chip_REL12_SIGNOFF_NEEDS := $(BUILD)/cmc_chip/eco/handoff/cmc_chip.def cmc_chip-rel12-gds

# The new registers join the scan chain behind this one, on their clock leaf
REL12_SCAN_AFTER := u_alarm_log.alarm[0]$$_DFFE_PP0P_

# Timing rounds after the change, each corner:mode:setup margin:hold margin,
# in the order of the 1.1 rounds. Every start cell keeps its place and size
# in them, and only the new cells (REL12_FREE) and the cells that a round
# adds are placed and sized. The copied cones come unsized from synthesis,
# and their longest path missed slow setup by 2.5 ns before the first round.
# A round marked design also buffers the nets over a slew or load limit: the
# global router reroutes nets around the congestion that the new nets make,
# and three of them came out 1.5 to 3 times longer. The band's spares change
# no timed path, and it has no rounds.
cmc_band_REL12_ROUNDS :=
cmc_chip_REL12_ROUNDS := slow:scan_shift:none:0.03 slow:func:0.10:0.03 slow:func:none:none:design \
                         fast:func:none:0.02 fast:scan_shift:none:0.02 slow:func:0.10:none
cmc_band_REL12_FREE :=
cmc_chip_REL12_FREE := eco12_*

# $(1) level, $(2) corner: the Liberty files of that corner
rel12_libs = $(if $(filter slow,$(2)),$(STDCELL_SLOW_LIB) $($(1)_REL12_SLOW_LIBS),$(STDCELL_FAST_LIB) $($(1)_REL12_FAST_LIBS))

# $(1) level: the routing settings of the 1.1 rounds
define REL12_ROUTING
ECO_MIN_LAYER=$(word 1,$($(1)_ECO_LAYERS)) ECO_MAX_LAYER=$(word 2,$($(1)_ECO_LAYERS)) \
ECO_LAYER_ADJUSTMENTS="$($(1)_ECO_ADJUSTMENTS)" ECO_FILL_CELLS="$(ECO_FILL_CELLS)" \
$(if $($(1)_ECO_MARKER_LAYERS),ECO_MARKER_LAYERS=$($(1)_ECO_MARKER_LAYERS))
endef

# $(1) level, $(2) round input, $(3) round output, $(4) corner:mode:setup:hold, $(5) log stem
define REL12_ROUND
ECO_IN=$(2) ECO_OUT=$(3) ECO_CORNER=$(word 1,$(subst :, ,$(4))) ECO_MODE=$(word 2,$(subst :, ,$(4))) \
ECO_SETUP_MARGIN=$(word 3,$(subst :, ,$(4))) ECO_HOLD_MARGIN=$(word 4,$(subst :, ,$(4))) \
ECO_REPAIR_DESIGN=$(if $(filter design,$(word 5,$(subst :, ,$(4)))),1,0) \
ECO_LIBS="$(call rel12_libs,$(1),$(word 1,$(subst :, ,$(4))))" ECO_SDC=$(abspath $($(1)_SDC)) \
ECO_CAP_SCALE=$(ECO_CAP_SCALE_$(word 1,$(subst :, ,$(4)))) ECO_CUT_RESISTANCE="$(ECO_CUT_RESISTANCE)" \
$(call REL12_ROUTING,$(1)) ECO_DONT_USE="$(ECO_DONT_USE)" ECO_KEEP_PLACEMENT=1 ECO_FREE_CELLS='$($(1)_REL12_FREE)' \
ECO_REPORT=$(5).txt ECO_DRC=$(5).drc ECO_REPAIR_HOOK=$(abspath tools/eco_repair.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
$(call PNR_RUN,eco/eco_round.tcl,$(5).log)
endef

# $(1) level: the stages of its ECO, each from the database of the one before
define rel12_level
$(1)_REL12_RESULTS := $$($(1)_WORK)/results/ihp-sg13g2/$(1)/$(REL12_VARIANT)
$(1)_REL12_DIR     := $(BUILD)/$(1)/rel12

.PHONY: $(1)-rel12 $(1)-rel12-handoff $(1)-rel12-hold $(1)-rel12-signoff

$(1)-rel12: $(1)-eco $$($(1)_REL12_NEEDS)
	@mkdir -p $$($(1)_REL12_DIR)/stages $$($(1)_REL12_RESULTS)
	@{ md5sum $$($(1)_ECO_RESULTS)/6_final.odb $$($(1)_ECO_RESULTS)/6_final.sdc $$($(1)_SDC) \
	    eco/spare_cells.tcl eco/eco_round.tcl tools/eco_repair.tcl $$($(1)_REL12_INPUTS) $$($(1)_REL12_NEEDS:rel12-cones=) \
	    $$(call rel12_libs,$(1),slow) $$(call rel12_libs,$(1),fast); \
	   echo "rounds $$($(1)_REL12_ROUNDS) free $$($(1)_REL12_FREE) threads $(THREADS) scan $(REL12_SCAN_AFTER)"; \
	   echo "cuts $(ECO_CUT_RESISTANCE) scale $(ECO_CAP_SCALE_slow) $(ECO_CAP_SCALE_fast)"; \
	   echo "layers $$($(1)_ECO_LAYERS) $$($(1)_ECO_ADJUSTMENTS) $$($(1)_ECO_MARKER_LAYERS)"; \
	   echo "cells $(ECO_FILL_CELLS) $(ECO_DONT_USE) $$($(1)_REL12_FLOW_VARS)"; } > $$($(1)_REL12_DIR)/inputs.new
	@if [ -f $$($(1)_REL12_RESULTS)/6_final.odb ] && [ -f $$($(1)_REL12_RESULTS)/6_final.gds ] && \
	    cmp -s $$($(1)_REL12_DIR)/inputs.new $$($(1)_REL12_DIR)/inputs.md5; then \
	  rm $$($(1)_REL12_DIR)/inputs.new; echo "rel12: $(1) database up to date"; exit 0; fi; \
	rm -f $$($(1)_REL12_DIR)/inputs.md5 $$($(1)_REL12_DIR)/stages/*; \
	previous=$$($(1)_ECO_RESULTS)/6_final.odb; stages=$(abspath $$($(1)_REL12_DIR))/stages; \
	if [ -n "$$($(1)_REL12_INPUTS)" ]; then \
	  $$(MAKE) --no-print-directory rel12-function-$(1) REL12_IN=$$$$previous REL12_STEM=$$$$stages/function || exit 1; \
	  sed "s/^/rel12: $(1) function: /" $$$$stages/function.txt | cut -c1-200; \
	  previous=$$$$stages/function.odb; \
	fi; \
	$$(MAKE) --no-print-directory rel12-spares-$(1) REL12_IN=$$$$previous REL12_STEM=$$$$stages/spares || exit 1; \
	tail -4 $$$$stages/spares.txt | sed "s/^/rel12: $(1) spares: /"; \
	previous=$$$$stages/spares.odb; number=0; \
	for round in $$($(1)_REL12_ROUNDS); do \
	  number=$$$$((number + 1)); stem=$$$$stages/round_$$$$number; \
	  $$(MAKE) --no-print-directory rel12-round-$(1) REL12_IN=$$$$previous REL12_STEM=$$$$stem \
	    REL12_SPEC=$$$$round || exit 1; \
	  sed "s/^/rel12: $(1) round $$$$number $$$$round: /" $$$$stem.txt; \
	  previous=$$$$stem.odb; \
	done; \
	cp $$$$previous $$($(1)_REL12_RESULTS)/6_1_fill.odb; \
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_REL12_RESULTS)/6_1_fill.sdc; \
	cp $$($(1)_RESULTS)/6_final.sdc $$($(1)_REL12_RESULTS)/6_final.sdc; \
	MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $$($(1)_CONFIG)) WORK_HOME=$$($(1)_WORK) FLOW_VARIANT=$(REL12_VARIANT) \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) $$($(1)_REL12_FLOW_VARS) \
	  VERILOG_FILES=$(abspath $(BUILD)/$(1)/synth/netlist.v) \
	  do-6_report do-gds > $$($(1)_REL12_DIR)/finish.log 2>&1 || { tail -40 $$($(1)_REL12_DIR)/finish.log; exit 1; }; \
	mv $$($(1)_REL12_DIR)/inputs.new $$($(1)_REL12_DIR)/inputs.md5
	@ls -l $$($(1)_REL12_RESULTS)/6_final.odb $$($(1)_REL12_RESULTS)/6_final.gds

# Hand-off views of the 1.2 level, one corner a session
$(1)-rel12-handoff: $(1)-rel12
	@rm -rf $$($(1)_REL12_HANDOFF) && mkdir -p $$($(1)_REL12_HANDOFF)
	@python3 scripts/gds_dates.py $$($(1)_REL12_RESULTS)/6_final.gds $$($(1)_REL12_HANDOFF)/$(1).gds
	@cp $$($(1)_REL12_RESULTS)/6_final.def $$($(1)_REL12_HANDOFF)/$(1).def
	@cp $$($(1)_REL12_RESULTS)/6_final.v $$($(1)_REL12_HANDOFF)/$(1).v
	@cp $$($(1)_REL12_RESULTS)/6_final.spef $$($(1)_REL12_HANDOFF)/$(1).spef
	@cp $$($(1)_SDC) $$($(1)_REL12_HANDOFF)/$(1).sdc
	@for corner in $$($(1)_VIEW_CORNERS); do \
	  case $$$$corner in \
	    slow) libs="$(STDCELL_SLOW_LIB) $$($(1)_REL12_SLOW_LIBS)";; \
	    fast) libs="$(STDCELL_FAST_LIB) $$($(1)_REL12_FAST_LIBS)";; \
	    typ)  libs="$(STDCELL_TYP_LIB) $$($(1)_REL12_TYP_LIBS)";; \
	  esac; \
	  lef=; [ $$$$corner = slow ] && lef=$$($(1)_REL12_HANDOFF)/$(1).lef; \
	  VIEW_LIBS="$$$$libs" VIEW_ODB=$$($(1)_REL12_RESULTS)/6_final.odb VIEW_SDC=$$($(1)_SDC) \
	  VIEW_SPEF=$$($(1)_REL12_HANDOFF)/$(1).spef \
	  VIEW_NAME=$(1)_$$$$corner VIEW_LIB=$$($(1)_REL12_HANDOFF)/$(1)_$$$$corner.lib VIEW_LEF=$$$$lef \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(call PNR_RUN,flow/scripts/write_routed_views.tcl,$$($(1)_REL12_DIR)/handoff_$$$$corner.log) || exit 1; \
	done
	@ls $$($(1)_REL12_HANDOFF)

# Hold buffers of the 1.2 level at each corner and mode
$(1)-rel12-hold: $(1)-rel12-handoff
	@for corner in slow fast; do for mode in $$($(1)_MODES); do \
	  HOLD_LIBS="$$(call rel12_libs,$(1),$$$$corner)" HOLD_CORNER=$$$$corner HOLD_MODE=$$$$mode \
	  HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) HOLD_ODB=$$($(1)_REL12_RESULTS)/6_final.odb \
	  HOLD_SPEF=$$($(1)_REL12_HANDOFF)/$(1).spef HOLD_SDC=$$($(1)_SDC) HOLD_PATTERN='hold*' \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(call PNR_RUN,flow/scripts/hold_buffers.tcl,$$($(1)_REL12_DIR)/hold_$$$${corner}_$$$$mode.log) || exit 1; \
	  grep "^hold:" $$($(1)_REL12_DIR)/hold_$$$${corner}_$$$$mode.log; \
	done; done

# The 1.2 sign-off, figures recorded in runs/signoff.csv
$(1)-rel12-signoff: $(1)-rel12-handoff $(1)-rel12-hold $$($(1)_REL12_SIGNOFF_NEEDS)
	signoff run signoff/$(1)_1_2.toml -j $(SIGNOFF_JOBS) --record
endef

# Each stage in a make call of its own, so that its command line is the one
# written here
.PHONY: rel12-function-cmc_chip rel12-spares-cmc_band rel12-spares-cmc_chip rel12-round-cmc_band rel12-round-cmc_chip
rel12-function-cmc_chip:
	@FUNC_IN=$(REL12_IN) FUNC_OUT=$(REL12_STEM).odb FUNC_LIBS="$(call rel12_libs,cmc_chip,slow)" \
	  FUNC_CONES=$(abspath $(REL12_CONES))/cones.tcl FUNC_SCAN_AFTER='$(REL12_SCAN_AFTER)' FUNC_PREFIX=eco12_ \
	  FUNC_REPORT=$(REL12_STEM).txt FUNC_DRC=$(REL12_STEM).drc $(call REL12_ROUTING,cmc_chip) \
	  $(call PNR_RUN,eco/functional_eco.tcl,$(REL12_STEM).log)
rel12-spares-cmc_band rel12-spares-cmc_chip: rel12-spares-%:
	@SPARE_IN=$(REL12_IN) SPARE_OUT=$(REL12_STEM).odb SPARE_LEVEL=$* SPARE_REPORT=$(REL12_STEM).txt \
	  SPARE_LIBS="$(call rel12_libs,$*,slow)" $(call REL12_ROUTING,$*) \
	  $(call PNR_RUN,eco/spare_cells.tcl,$(REL12_STEM).log)
rel12-round-cmc_band rel12-round-cmc_chip: rel12-round-%:
	@$(call REL12_ROUND,$*,$(REL12_IN),$(REL12_STEM).odb,$(REL12_SPEC),$(REL12_STEM))

$(foreach level,cmc_band cmc_chip,$(eval $(call rel12_level,$(level))))

# The chip's ECO reads the band's 1.2 views
$(cmc_band_REL12_HANDOFF)/cmc_band_slow.lib $(cmc_band_REL12_HANDOFF)/cmc_band_fast.lib:
	$(MAKE) --no-print-directory cmc_band-rel12-handoff

# The 1.1 hand-off DEFs, which the 1.2 sign-off's [frozen] tables start from
$(BUILD)/cmc_band/eco/handoff/cmc_band.def:
	$(MAKE) --no-print-directory cmc_band-eco-handoff
$(BUILD)/cmc_chip/eco/handoff/cmc_chip.def:
	$(MAKE) --no-print-directory cmc_chip-eco-handoff

# ----------------------------------------------------------------------------
# Release 1.1 rebuilt
# ----------------------------------------------------------------------------

# The 1.2 ECOs start from the 1.1 databases, which the 1.1 ECO rebuilds from
# the 1.0 databases: their digests must be the release's (runs 45 and 46 at
# 8 threads)
REL11_DIGESTS := eco/release_1_1.md5

.PHONY: rel11-check rel11-check-bad
rel11-check: cmc_band-eco cmc_chip-eco-gds
	@md5sum --check $(REL11_DIGESTS)

# A digest that differs in one digit must fail, on the files that
# rel11-check has built
rel11-check-bad:
	@for file in $$(awk '{ print $$2 }' $(REL11_DIGESTS)); do \
	  [ -f $$file ] || { echo "1.1 check: $$file is not built; run rel11-check first"; exit 1; }; \
	done
	@mkdir -p $(BUILD)/rel12
	@awk 'NR == 2 { $$1 = (substr($$1, 1, 1) == "0" ? "1" : "0") substr($$1, 2) } { print $$1 "  " $$2 }' \
	  $(REL11_DIGESTS) > $(BUILD)/rel12/release_1_1_bad.md5
	@if md5sum --check --quiet $(BUILD)/rel12/release_1_1_bad.md5 2>/dev/null; then \
	  echo "1.1 check passed a wrong digest"; exit 1; fi
	@md5sum --check $(BUILD)/rel12/release_1_1_bad.md5 2>&1 | grep FAILED

# ----------------------------------------------------------------------------
# The chip's sealed and filled GDS of release 1.2
# ----------------------------------------------------------------------------

CHIP_REL12_GDS_DIR    := $(BUILD)/cmc_chip/rel12/gds
CHIP_REL12_GDS_INPUTS  = $(cmc_chip_REL12_RESULTS)/6_final.odb $(cmc_chip_REL12_RESULTS)/6_final.def \
                         $(cmc_chip_REL12_RESULTS)/6_final.gds \
                         $(KIT_KLAYOUT)/tech/scripts/sealring.py scripts/chip_fill.py scripts/gds_dates.py

.PHONY: cmc_chip-rel12-gds
cmc_chip-rel12-gds: cmc_chip-rel12
	@mkdir -p $(CHIP_REL12_GDS_DIR)
	@{ md5sum $(CHIP_REL12_GDS_INPUTS); echo "threads $(THREADS)"; } > $(CHIP_REL12_GDS_DIR)/inputs.new
	@if [ -f $(CHIP_REL12_GDS_DIR)/cmc_chip.gds ] && \
	    cmp -s $(CHIP_REL12_GDS_DIR)/inputs.new $(CHIP_REL12_GDS_DIR)/inputs.md5; then \
	  rm $(CHIP_REL12_GDS_DIR)/inputs.new; echo "gds: sealed and filled 1.2 GDS up to date"; exit 0; fi; \
	set -- $$(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit }' \
	  $(cmc_chip_REL12_RESULTS)/6_final.def); \
	$(KIT_KLAYOUT_RUN) $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd input=$(abspath $(cmc_chip_REL12_RESULTS))/6_final.gds -rd output=$(abspath $(CHIP_REL12_GDS_DIR))/sealed.gds \
	  -rd width=$$2 -rd height=$$1 > $(CHIP_REL12_GDS_DIR)/sealring.log 2>&1 \
	  || { tail -20 $(CHIP_REL12_GDS_DIR)/sealring.log; exit 1; }; \
	klayout -b -r scripts/chip_fill.py -rd input=$(abspath $(CHIP_REL12_GDS_DIR))/sealed.gds \
	  -rd output=$(abspath $(CHIP_REL12_GDS_DIR))/filled.gds -rd threads=$(THREADS) \
	  > $(CHIP_REL12_GDS_DIR)/fill.log 2>&1 || { tail -20 $(CHIP_REL12_GDS_DIR)/fill.log; exit 1; }; \
	python3 scripts/gds_dates.py $(abspath $(CHIP_REL12_GDS_DIR))/filled.gds $(abspath $(CHIP_REL12_GDS_DIR))/cmc_chip.gds \
	  && mv $(CHIP_REL12_GDS_DIR)/inputs.new $(CHIP_REL12_GDS_DIR)/inputs.md5
	@ls -l $(CHIP_REL12_GDS_DIR)/cmc_chip.gds

# ----------------------------------------------------------------------------
# Checks of the 1.2 layouts that release 1.0 ran on its own
# ----------------------------------------------------------------------------

.PHONY: cmc_band-rel12-check-routed cmc_chip-rel12-check-routed cmc_band-rel12-equiv-routed
.PHONY: cmc_band-rel12-hold-bad cmc_chip-rel12-hold-bad cmc_band-rel12-picture cmc_chip-rel12-picture

# The floorplan targets held to the 1.2 routed layout
cmc_band-rel12-check-routed cmc_chip-rel12-check-routed: %-rel12-check-routed: %-rel12-handoff
	@mkdir -p $(BUILD)/$*/def && cp $($*_REL12_HANDOFF)/$*.def $(BUILD)/$*/def/routed_rel12.def
	$(call FLOORPLAN_CHECK,$*,routed_rel12)

# Equivalence of the band's 1.2 routed netlist with the RTL
cmc_band-rel12-equiv-routed: cmc_band-rel12-handoff
	@$(call EQUIV_CHECK,cmc_band,6_final,equiv_routed_rel12,$(cmc_band_REL12_RESULTS))

# The hold-buffer check must fail when the limit is below the level's own share
cmc_band-rel12-hold-bad cmc_chip-rel12-hold-bad: %-rel12-hold-bad: %-rel12-handoff
	@if HOLD_LIBS="$(call rel12_libs,$*,slow)" HOLD_CORNER=slow HOLD_MODE=func \
	  HOLD_LIMIT_PCT=0.01 HOLD_ODB=$($*_REL12_RESULTS)/6_final.odb HOLD_SPEF=$($*_REL12_HANDOFF)/$*.spef \
	  HOLD_SDC=$($*_SDC) HOLD_PATTERN='hold*' PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_EXE) -no_init -threads $(THREADS) -exit flow/scripts/hold_buffers.tcl \
	  > $($*_REL12_DIR)/hold_bad.log 2>&1; then \
	  echo "hold-buffer check passed a share over its limit"; exit 1; fi
	@grep "^hold:" $($*_REL12_DIR)/hold_bad.log

# Pictures of the 1.2 routed layouts
cmc_band-rel12-picture cmc_chip-rel12-picture: %-rel12-picture: %-rel12-handoff
	PICTURE_DEF=$($*_REL12_HANDOFF)/$*.def PICTURE_PNG=$($*_REL12_DIR)/routed.png \
	PICTURE_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(patsubst $(cmc_band_VIEWS)/%,$(cmc_band_REL12_HANDOFF)/%,$($*_LEFS))" \
	PICTURE_SIZE=800 openroad -no_init -exit flow/scripts/picture.tcl \
	  > $($*_REL12_DIR)/routed_picture.log 2>&1 || { tail -20 $($*_REL12_DIR)/routed_picture.log; exit 1; }

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# The chip's bench checks run on the patched sources, in place of those on
# the 1.0 sources, which releases 1.0 and 1.1 signed off and which do not
# change. Its netlist simulations take the band's 1.2 routed netlist, so CI
# builds the band's 1.2 views.
.PHONY: rel12-bench
rel12-bench: rel12-sources $(cmc_band_REL12_HANDOFF)/cmc_band_slow.lib
	signoff run signoff/cmc_chip_1_2.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/cmc_chip_1_2.bench

# Mutants drawn in the two changed modules alone: every other module is
# simulated as written (signoff/cmc_chip_1_2_mutants.toml)
.PHONY: rel12-mutants
rel12-mutants: rel12-sources $(cmc_band_REL12_HANDOFF)/cmc_band_slow.lib
	signoff run signoff/cmc_chip_1_2_mutants.toml --only mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/cmc_chip_1_2_mutants

CI_TARGETS := $(filter-out cmc_chip-bench,$(CI_TARGETS)) rel12-bench rel12-mutants

# ----------------------------------------------------------------------------
# The kit's extra DRC rules on the 1.2 chip
# ----------------------------------------------------------------------------

# A variant of the chip's 1.2 configuration that runs only the decks, with
# the kit's extra rules, in a folder of its own. It must run alone: beside
# other runs its largest part was stopped by the memory limit at 28 GB.
REL12_EXTRA_CONFIG := $(BUILD)/rel12/cmc_chip_1_2_extra.toml

.PHONY: cmc_chip-rel12-extra-drc
cmc_chip-rel12-extra-drc: cmc_chip-rel12-gds
	@mkdir -p $(dir $(REL12_EXTRA_CONFIG))
	@sed -e 's/^extra_rules = false$$/extra_rules = true/' signoff/cmc_chip_1_2.toml > $(REL12_EXTRA_CONFIG)
	@grep -q '^extra_rules = true$$' $(REL12_EXTRA_CONFIG) || { echo "rel12: no decks setting to change"; exit 1; }
	signoff run $(REL12_EXTRA_CONFIG) --only drc -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/cmc_chip_1_2_extra
