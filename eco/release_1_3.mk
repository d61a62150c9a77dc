# ============================================================================
# release_1_3.mk: alarm-pin mask and metal revision, metal only
# ============================================================================

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# Release 1.3's sources are release 1.2's with the 1.3 patches applied
# after them, in a copy of their own
REL13_PATCHES := $(REL12_PATCHES) eco/rtl_1_3.patch $(wildcard eco/bench_1_3.patch)
REL13_SRC     := $(BUILD)/rel13/src

.PHONY: rel13-sources
rel13-sources:
	@rm -rf $(REL13_SRC).new && mkdir -p $(REL13_SRC).new
	@cp -r rtl tb model $(REL13_SRC).new/
	@for patch in $(REL13_PATCHES); do \
	  patch -p1 -s -d $(REL13_SRC).new < $$patch || { echo "rel13: $$patch does not apply"; exit 1; }; \
	done
	@find $(REL13_SRC).new -name '*.orig' -delete
	@if [ -d $(REL13_SRC) ] && diff -r -q $(REL13_SRC) $(REL13_SRC).new > /dev/null; then \
	  rm -rf $(REL13_SRC).new; echo "rel13: patched sources up to date"; \
	else rm -rf $(REL13_SRC) && mv $(REL13_SRC).new $(REL13_SRC) && echo "rel13: patched sources written"; fi

# ----------------------------------------------------------------------------
# The chip's 1.3 RTL, synthesized as release 1.0 synthesized the chip
# ----------------------------------------------------------------------------

# The ECO's change is derived from this netlist, and the chip's 1.3
# sign-off proves the layout against it
REL13_CHIP := rel13/cmc_chip
$(REL13_CHIP)_TOP        := $(cmc_chip_TOP)
$(REL13_CHIP)_RTL        := $(patsubst rtl/%,$(REL13_SRC)/rtl/%,$(cmc_chip_RTL))
$(REL13_CHIP)_INCLUDE    := $(REL13_SRC)/rtl
$(REL13_CHIP)_SDC        := $(cmc_chip_SDC)
$(REL13_CHIP)_SLOW_LIBS  := $(cmc_chip_SLOW_LIBS)
$(REL13_CHIP)_BLACKBOXES := $(cmc_chip_BLACKBOXES)
$(REL13_CHIP)_DONT_USE   := $(cmc_chip_DONT_USE)
REL13_SYNTH := $(BUILD)/$(REL13_CHIP)/synth

.PHONY: rel13-synth
rel13-synth: rel13-sources
	@mkdir -p $(REL13_SYNTH)
	@$(call content_stamp,$(REL13_SYNTH)/inputs.md5,$($(REL13_CHIP)_RTL) $(cmc_chip_SDC) tools/synth.tcl $(cmc_chip_SLOW_LIBS))
	@if [ -f $(REL13_SYNTH)/netlist.v ] && [ $(REL13_SYNTH)/netlist.v -nt $(REL13_SYNTH)/inputs.md5 ]; then \
	  echo "rel13: patched netlist up to date"; exit 0; fi; \
	$(call SYNTH_RUN,$(REL13_CHIP))
	@grep -m1 -E "^ +[0-9]+ +[0-9.]+ +cells" $(REL13_SYNTH)/cells.txt

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

# The sinks whose logic differs between the 1.2 and 1.3 netlists, which the
# patch below must change and no other. Every sink of the two changed
# modules is proved, since a change that one register address reaches
# escapes random values.
REL13_CONES := $(BUILD)/rel13/cones

.PHONY: rel13-cones
rel13-cones: rel13-synth rel12-synth
	@mkdir -p $(REL13_CONES)
	@python3 scripts/eco_cones.py --old $(REL12_SYNTH)/netlist.v --new $(REL13_SYNTH)/netlist.v \
	  --lib $(REL12_CONE_LIBS) --report $(REL13_CONES)/cones.txt --tcl $(REL13_CONES)/cones.tcl \
	  --prefix eco13_ --prove '^(u_chip_regs|u_alarm_log)\.'
	@sed -n 's/^sinks changed: /rel13: sinks changed: /p; s/^registers added: /rel13: registers added: /p' $(REL13_CONES)/cones.txt

# ----------------------------------------------------------------------------
# The patch on the spine's spare cells
# ----------------------------------------------------------------------------

# The change at the 1.2 chip's register boundary, written from the 1.3 RTL
# and the cones above, is synthesized onto the spare clusters' cell types,
# and each of its cells is given the nearest free spare of its type
REL13_PATCH       := $(BUILD)/rel13/patch
REL13_SPARES      := $(BUILD)/rel13/spares
REL13_SPARE_TYPES := sg13g2_(nand2_1|nor2_1|inv_2|mux2_1|xor2_1|buf_2)
REL13_CRITICAL    := ^(read0_n|read1_or|read_keep|read0_patched|read1_or_patched|read_keep_patched|access_error_next|access_error_patched|alarm_next|alarm_pin_next)
REL13_MACRO_LEFS  := $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

.PHONY: rel13-patch rel13-spares
rel13-patch:
	@mkdir -p $(REL13_PATCH)
	@{ md5sum eco/patch_1_3.v eco/patch_1_3.sdc tools/tools.mk $(STDCELL_SLOW_LIB); echo "types $(REL13_SPARE_TYPES)"; } > $(REL13_PATCH)/inputs.new
	@if [ -f $(REL13_PATCH)/patch.v ] && cmp -s $(REL13_PATCH)/inputs.new $(REL13_PATCH)/inputs.md5; then \
	  rm $(REL13_PATCH)/inputs.new; echo "rel13: patch netlist up to date"; exit 0; fi; \
	$(call PATCH_SYNTH_RUN,eco/patch_1_3.v,patch_1_3,$(REL13_PATCH)/patch.v,$(REL13_PATCH)/synth.log,$(REL13_SPARE_TYPES),eco/patch_1_3.sdc); \
	mv $(REL13_PATCH)/inputs.new $(REL13_PATCH)/inputs.md5
	@if grep -o -E '\bsg13g2_[a-z0-9_]+' $(REL13_PATCH)/patch.v | grep -v -x -E '$(REL13_SPARE_TYPES)'; then \
	  echo "rel13: the patch uses cells that the spare clusters lack"; exit 1; fi
	@grep -o -E '\bsg13g2_[a-z0-9_]+' $(REL13_PATCH)/patch.v | sort | uniq -c | sed 's/^/rel13: patch /'

rel13-spares: rel13-patch cmc_chip-rel12
	@mkdir -p $(REL13_SPARES)
	@python3 scripts/spare_map.py --patch $(REL13_PATCH)/patch.v --ports eco/patch_1_3.ports --macro-lef $(REL13_MACRO_LEFS) \
	  --critical '$(REL13_CRITICAL)' \
	  --def $(cmc_chip_REL12_RESULTS)/6_final.def --tcl $(REL13_SPARES)/spares.tcl.new --report $(REL13_SPARES)/spares.txt
	@if cmp -s $(REL13_SPARES)/spares.tcl.new $(REL13_SPARES)/spares.tcl; then rm $(REL13_SPARES)/spares.tcl.new; \
	else mv $(REL13_SPARES)/spares.tcl.new $(REL13_SPARES)/spares.tcl; fi

# ----------------------------------------------------------------------------
# Metal-only ECO on the 1.2 chip
# ----------------------------------------------------------------------------

# The spare registers join the chain behind this one. The changed nets keep
# to Metal2 to Metal5, so that Metal1 and the top metals stay as released.
REL13_SCAN_AFTER := u_alarm_log.alarm[0]$$_DFFE_PP0P_
REL13_NET_LAYERS := Metal2-Metal5

# Loads farther than a cluster pitch from their driver go behind a spare
# buffer, if one lies near the driver
REL13_BUFFER_UM      := 250
REL13_BUFFER_NEAR_UM := 150
REL13_VARIANT    := rel13

cmc_chip_REL13_RESULTS := $(cmc_chip_WORK)/results/ihp-sg13g2/cmc_chip/$(REL13_VARIANT)
cmc_chip_REL13_DIR     := $(BUILD)/cmc_chip/rel13
cmc_chip_REL13_HANDOFF := $(BUILD)/cmc_chip/rel13/handoff
REL13_LIBS = $(call rel12_libs,cmc_chip,slow)

.PHONY: cmc_chip-rel13 cmc_chip-rel13-handoff rel13-metal
cmc_chip-rel13: cmc_chip-rel12 rel13-spares
	@mkdir -p $(cmc_chip_REL13_DIR)/stages $(cmc_chip_REL13_RESULTS)
	@{ md5sum $(cmc_chip_REL12_RESULTS)/6_final.odb $(cmc_chip_REL12_RESULTS)/6_final.sdc $(cmc_chip_SDC) \
	    $(REL13_SPARES)/spares.tcl eco/metal_eco.tcl $(REL13_LIBS); \
	   echo "threads $(THREADS) scan $(REL13_SCAN_AFTER) nets $(REL13_NET_LAYERS) buffer $(REL13_BUFFER_UM) $(REL13_BUFFER_NEAR_UM)"; \
	   echo "rounds $(REL13_ROUNDS) step $(REL13_HOLD_STEP) iterations $(REL13_ROUTE_ITERATIONS) cuts $(ECO_CUT_RESISTANCE) scale $(ECO_CAP_SCALE_slow) $(ECO_CAP_SCALE_fast)"; \
	   md5sum eco/metal_round.tcl eco/metal_route.tcl eco/metal_common.tcl $(call rel12_libs,cmc_chip,fast); \
	   echo "layers $(cmc_chip_ECO_LAYERS) $(cmc_chip_ECO_ADJUSTMENTS) $(cmc_chip_REL12_FLOW_VARS)"; } \
	  > $(cmc_chip_REL13_DIR)/inputs.new
	@if [ -f $(cmc_chip_REL13_RESULTS)/6_final.odb ] && [ -f $(cmc_chip_REL13_RESULTS)/6_final.gds ] && \
	    cmp -s $(cmc_chip_REL13_DIR)/inputs.new $(cmc_chip_REL13_DIR)/inputs.md5; then \
	  rm $(cmc_chip_REL13_DIR)/inputs.new; echo "rel13: cmc_chip database up to date"; exit 0; fi; \
	rm -f $(cmc_chip_REL13_DIR)/inputs.md5 $(cmc_chip_REL13_DIR)/stages/*; \
	stages=$(abspath $(cmc_chip_REL13_DIR))/stages; \
	$(MAKE) --no-print-directory rel13-metal REL13_IN=$(cmc_chip_REL12_RESULTS)/6_final.odb \
	  REL13_STEM=$$stages/metal || exit 1; \
	sed "s/^/rel13: cmc_chip metal: /" $$stages/metal.txt | cut -c1-200; \
	previous=$$stages/metal.odb; number=0; \
	for round in $(REL13_ROUNDS); do \
	  number=$$((number + 1)); stem=$$stages/round_$$number; \
	  $(MAKE) --no-print-directory rel13-round REL13_IN=$$previous REL13_STEM=$$stem REL13_SPEC=$$round || exit 1; \
	  grep -v "^router marker" $$stem.txt | sed "s/^/rel13: cmc_chip round $$number $$round: /" | cut -c1-200; \
	  previous=$$stem.odb; \
	done; \
	cp $$previous $(cmc_chip_REL13_RESULTS)/6_1_fill.odb; \
	cp $(cmc_chip_RESULTS)/6_final.sdc $(cmc_chip_REL13_RESULTS)/6_1_fill.sdc; \
	cp $(cmc_chip_RESULTS)/6_final.sdc $(cmc_chip_REL13_RESULTS)/6_final.sdc; \
	MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(abspath $(cmc_chip_CONFIG)) WORK_HOME=$(cmc_chip_WORK) FLOW_VARIANT=$(REL13_VARIANT) \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) $(cmc_chip_REL12_FLOW_VARS) \
	  VERILOG_FILES=$(abspath $(BUILD)/cmc_chip/synth/netlist.v) \
	  do-6_report do-gds > $(cmc_chip_REL13_DIR)/finish.log 2>&1 || { tail -40 $(cmc_chip_REL13_DIR)/finish.log; exit 1; }; \
	mv $(cmc_chip_REL13_DIR)/inputs.new $(cmc_chip_REL13_DIR)/inputs.md5
	@ls -l $(cmc_chip_REL13_RESULTS)/6_final.odb $(cmc_chip_REL13_RESULTS)/6_final.gds

# Hold rounds, each corner:mode:hold margin, with spare buffers alone. A
# spare buf_2 and its wires delay by about 0.08 ns at the fast corner.
REL13_ROUNDS    := fast:func:0.02 fast:scan_shift:0.02 fast:func:0.02
REL13_HOLD_STEP := 0.08

# The router's repair passes on the changed nets
REL13_ROUTE_ITERATIONS := 64

# Each stage in a make call of its own, so that its command line is the one
# written here
.PHONY: rel13-round
rel13-round:
	@META_IN=$(REL13_IN) META_OUT=$(REL13_STEM).odb META_CORNER=$(word 1,$(subst :, ,$(REL13_SPEC))) \
	  META_MODE=$(word 2,$(subst :, ,$(REL13_SPEC))) META_HOLD_MARGIN=$(word 3,$(subst :, ,$(REL13_SPEC))) META_HOLD_STEP=$(REL13_HOLD_STEP) \
	  META_LIBS="$(call rel12_libs,cmc_chip,$(word 1,$(subst :, ,$(REL13_SPEC))))" META_SDC=$(abspath $(cmc_chip_SDC)) \
	  ECO_CAP_SCALE=$(ECO_CAP_SCALE_$(word 1,$(subst :, ,$(REL13_SPEC)))) ECO_CUT_RESISTANCE="$(ECO_CUT_RESISTANCE)" \
	  META_NET_LAYERS=$(REL13_NET_LAYERS) META_ROUTE_ITERATIONS=$(REL13_ROUTE_ITERATIONS) \
	  META_REPORT=$(REL13_STEM).txt META_DRC=$(REL13_STEM).drc $(call REL12_ROUTING,cmc_chip) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call PNR_RUN,eco/metal_round.tcl,$(REL13_STEM).log)

rel13-metal:
	@META_IN=$(REL13_IN) META_OUT=$(REL13_STEM).odb META_LIBS="$(REL13_LIBS)" \
	  META_SPARES=$(abspath $(REL13_SPARES))/spares.tcl META_SCAN_AFTER='$(REL13_SCAN_AFTER)' \
	  META_NET_LAYERS=$(REL13_NET_LAYERS) META_ROUTE_ITERATIONS=$(REL13_ROUTE_ITERATIONS) META_BUFFER_UM=$(REL13_BUFFER_UM) META_BUFFER_NEAR_UM=$(REL13_BUFFER_NEAR_UM) META_REPORT=$(REL13_STEM).txt META_DRC=$(REL13_STEM).drc \
	  $(call REL12_ROUTING,cmc_chip) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call PNR_RUN,eco/metal_eco.tcl,$(REL13_STEM).log)

# Hand-off views of the 1.3 chip
cmc_chip-rel13-handoff: cmc_chip-rel13
	@rm -rf $(cmc_chip_REL13_HANDOFF) && mkdir -p $(cmc_chip_REL13_HANDOFF)
	@python3 scripts/gds_dates.py $(cmc_chip_REL13_RESULTS)/6_final.gds $(cmc_chip_REL13_HANDOFF)/cmc_chip.gds
	@cp $(cmc_chip_REL13_RESULTS)/6_final.def $(cmc_chip_REL13_HANDOFF)/cmc_chip.def
	@cp $(cmc_chip_REL13_RESULTS)/6_final.v $(cmc_chip_REL13_HANDOFF)/cmc_chip.v
	@cp $(cmc_chip_REL13_RESULTS)/6_final.spef $(cmc_chip_REL13_HANDOFF)/cmc_chip.spef
	@cp $(cmc_chip_SDC) $(cmc_chip_REL13_HANDOFF)/cmc_chip.sdc
	@ls $(cmc_chip_REL13_HANDOFF)
