# ============================================================================
# Makefile: synthesis, layout and checks of every level
# ============================================================================

BUILD   ?= build

# Thread count of every step. Layouts repeat exactly only at a fixed count:
# the signed-off layouts were built at 8.
THREADS ?= 8

# Cores for the sign-off's own parallel checks (benches and mutants)
SIGNOFF_JOBS ?= 12

# Hold buffers may take this share of a level's standard-cell area
HOLD_LIMIT_PCT ?= 8.0

# build is a link into a cache folder that a fresh machine may lack
BUILD_REAL := $(shell mkdir -p "$$(readlink -f $(BUILD))" && readlink -f $(BUILD))

PLATFORM_DIR     := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF         := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STDCELL_SLOW_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STDCELL_TYP_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_DIR         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Layout stages in order, as the layout flow names its saved databases
STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
          3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# Layout stages after placement, up to the filled database
ROUTE_STAGES := 4_1_cts 5_1_grt 5_2_route 5_3_fillcell 6_1_fill

# Databases written out as DEF for sign-off, checks and pictures
DEF_STAGES := 2_floorplan 3_3_place_gp 3_place

.PHONY: all ci FORCE
all:

# ----------------------------------------------------------------------------
# Routed layouts that the project's checks and the hand-off read
# ----------------------------------------------------------------------------

# rel20: the 143.22 MHz grade of revision 2.0, laid out from synthesis,
# which builds release 2.1. rel13: release 1.3, the metal-only ECO of
# eco/release_1_3.mk on the 1.2 chip, with the band of release 1.2; rel12: release 1.2, the ECOs of
# eco/release_1_2.mk on the 1.1 databases; eco: release 1.1, the timing ECO
# of eco/eco.mk on the 1.0 databases; base: release 1.0's databases as the
# layout flow builds them. A level's own LEVEL_ROUTED_* values stand before
# the release's.
ROUTED ?= rel20
LEVEL_BUILD := $(BUILD)
GRADE       :=
ifeq ($(ROUTED),rel20)
LEVEL_BUILD    := $(BUILD)/rel20
GRADE          := 2_0
ROUTED_DIR     := handoff
ROUTED_VARIANT := base
ROUTED_GDS_DIR := $(LEVEL_BUILD)/cmc_chip/gds
ROUTED_SUFFIX  := _2_0
ROUTED_TARGET  := handoff
else ifeq ($(ROUTED),rel13)
ROUTED_DIR     := rel13/handoff
ROUTED_VARIANT := rel13
ROUTED_GDS_DIR := $(BUILD)/cmc_chip/rel13/gds
ROUTED_SUFFIX  := _1_3
ROUTED_TARGET  := rel13-handoff
cmc_band_ROUTED_DIR     := rel12/handoff
cmc_band_ROUTED_VARIANT := rel12
cmc_band_ROUTED_SUFFIX  := _1_2
cmc_band_ROUTED_TARGET  := rel12-handoff
else ifeq ($(ROUTED),rel12)
ROUTED_DIR     := rel12/handoff
ROUTED_VARIANT := rel12
ROUTED_GDS_DIR := $(BUILD)/cmc_chip/rel12/gds
ROUTED_SUFFIX  := _1_2
ROUTED_TARGET  := rel12-handoff
else ifeq ($(ROUTED),eco)
ROUTED_DIR     := eco/handoff
ROUTED_VARIANT := eco
ROUTED_GDS_DIR := $(BUILD)/cmc_chip/eco/gds
ROUTED_SUFFIX  := _eco
ROUTED_TARGET  := eco-handoff
else ifeq ($(ROUTED),base)
ROUTED_DIR     := handoff
ROUTED_VARIANT := base
ROUTED_GDS_DIR := $(BUILD)/cmc_chip/gds
ROUTED_SUFFIX  :=
ROUTED_TARGET  := handoff
else
$(error ROUTED is rel20, rel13, rel12, eco or base)
endif

# Releases 1.0 to 1.3 rebuild their layouts from the RTL before release
# 2.1 changed the band, so their flows and ECOs run at tag v2.0
ifneq ($(ROUTED),rel20)
$(error ROUTED=$(ROUTED): the flows of releases 1.0 to 1.3 run at tag v2.0, commit 9447d93)
endif
# $(1) level: its routed views, databases and sign-off report
routed_views   = $(LEVEL_BUILD)/$(1)/$(or $($(1)_ROUTED_DIR),$(ROUTED_DIR))
routed_results = $(abspath $(LEVEL_BUILD)/$(1)/orfs)/results/ihp-sg13g2/$(1)/$(or $($(1)_ROUTED_VARIANT),$(ROUTED_VARIANT))
routed_suffix  = $(or $($(1)_ROUTED_SUFFIX),$(ROUTED_SUFFIX))
routed_target  = $(or $($(1)_ROUTED_TARGET),$(ROUTED_TARGET))
routed_report  = $(BUILD)/signoff/$(1)$(call routed_suffix,$(1))/report.json

# Each release's layouts keep folders of their own below LEVEL_BUILD
LEVEL_BUILD_REAL := $(shell mkdir -p "$$(readlink -f $(BUILD))/$(patsubst $(BUILD)%,%,$(LEVEL_BUILD))" && readlink -f $(LEVEL_BUILD))

# Sign-off configuration of a level's own flow: the grade's where ROUTED names one
level_toml = signoff/$(1)$(if $(GRADE),_$(GRADE)).toml

include tools/tools.mk

comma := ,
empty :=
space := $(empty) $(empty)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(1) stamp, $(2) inputs: the stamp is rewritten only when the inputs' content changes
define content_stamp
mkdir -p $(dir $(1)) && md5sum $(2) > $(1).new && \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(1) level, $(2) stages after placement if any: the stage=file,file arguments of
# flow/scripts/restart.tcl
define stage_inputs
$(foreach stage,$(STAGES) $(2),$(stage)=$(subst $(space),$(comma),$(strip \
  $(if $(filter 1_synth,$(stage)),$($(1)_RESULTS)/1_2_yosys.v $($(1)_RESULTS)/1_2_yosys.sdc $($(1)_SDC_SOURCES)) \
  $($(1)_STAGE_FILES_$(stage)))))
endef

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------

# $(1) level, $(2) target database
define LAYOUT_RUN
MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $($(1)_CONFIG)) WORK_HOME=$($(1)_WORK) FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) CMC_GRADE=$(GRADE) \
  VERILOG_FILES=$(abspath $(LEVEL_BUILD)/$(1)/synth/netlist.v) \
  -o $($(1)_RESULTS)/1_2_yosys.v -o $($(1)_RESULTS)/1_2_yosys.sdc \
  $($(1)_RESULTS)/$(2).odb > $(LEVEL_BUILD)/$(1)/layout.log 2>&1
endef

# $(1) level: final report, parasitics, netlist and merged GDS of the filled database
define LAYOUT_FINISH
MAKEFLAGS= make --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $($(1)_CONFIG)) WORK_HOME=$($(1)_WORK) FLOW_VARIANT=base \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) CMC_GRADE=$(GRADE) \
  VERILOG_FILES=$(abspath $(LEVEL_BUILD)/$(1)/synth/netlist.v) \
  -o $($(1)_RESULTS)/1_2_yosys.v -o $($(1)_RESULTS)/1_2_yosys.sdc \
  finish > $(LEVEL_BUILD)/$(1)/finish.log 2>&1 || { tail -40 $(LEVEL_BUILD)/$(1)/finish.log; exit 1; }
endef

# $(1) level, $(2) last stage, $(3) stages after placement if any: copy the netlist in,
# restart where inputs changed, run, stamp
define layout_to
	@mkdir -p $$($(1)_RESULTS)
	@cmp -s $(LEVEL_BUILD)/$(1)/synth/netlist.v $$($(1)_RESULTS)/1_2_yosys.v \
	  || cp $(LEVEL_BUILD)/$(1)/synth/netlist.v $$($(1)_RESULTS)/1_2_yosys.v
	@cmp -s $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc \
	  || cp $$($(1)_SDC) $$($(1)_RESULTS)/1_2_yosys.sdc
	@for file in $$($(1)_SDC_SOURCES); do \
	  cmp -s $$$$file $$($(1)_RESULTS)/$$$$(basename $$$$file) || cp $$$$file $$($(1)_RESULTS)/ || exit 1; \
	done
	@tclsh flow/scripts/restart.tcl check $$($(1)_RESULTS) $(LEVEL_BUILD)/$(1)/stamps $$($(1)_CONFIG) \
	  $$(call stage_inputs,$(1),$(3))
	@$$(call LAYOUT_RUN,$(1),$(2)); status=$$$$?; \
	  tclsh flow/scripts/restart.tcl commit $$($(1)_RESULTS) $(LEVEL_BUILD)/$(1)/stamps $$($(1)_CONFIG) \
	    $$(call stage_inputs,$(1),$(3)); \
	  if [ $$$$status -ne 0 ]; then tail -40 $(LEVEL_BUILD)/$(1)/layout.log; exit 1; fi
	@for stage in $(DEF_STAGES); do \
	  if [ -f $$($(1)_RESULTS)/$$$$stage.odb ] && \
	     [ $$($(1)_RESULTS)/$$$$stage.odb -nt $(LEVEL_BUILD)/$(1)/def/$$$$stage.def ]; then \
	    mkdir -p $(LEVEL_BUILD)/$(1)/def; \
	    DEF_ODB=$$($(1)_RESULTS)/$$$$stage.odb DEF_OUT=$(abspath $(LEVEL_BUILD)/$(1)/def)/$$$$stage.def \
	      $$(call PNR_RUN,flow/scripts/write_def.tcl,$(LEVEL_BUILD)/$(1)/def/$$$$stage.log) || exit 1; \
	  fi; \
	done
endef

# $(1) level, $(2) stage whose DEF is checked against the level's floorplan targets
define FLOORPLAN_CHECK
CHECK_DEF=$(LEVEL_BUILD)/$(1)/def/$(2).def CHECK_TARGETS=$($(1)_CHECK_TARGETS) \
CHECK_LEFS="$(TECH_LEF) $(STDCELL_LEF) $($(1)_LEFS)" CHECK_CONFIG=$($(1)_CONFIG) \
  openroad -no_init -exit scripts/check_floorplan.tcl
endef

# $(1) level, $(2) saved stage, $(3) work folder, $(4) results folder if not
# the layout flow's base variant: that stage's netlist against the RTL
define EQUIV_CHECK
rm -rf $(LEVEL_BUILD_REAL)/$(1)/$(3) && mkdir -p $(LEVEL_BUILD_REAL)/$(1)/$(3)/in
$(call EQUIV_REFERENCE,$(1),$(LEVEL_BUILD_REAL)/$(1)/$(3))
NETLIST_ODB=$(or $(4),$($(1)_RESULTS))/$(2).odb NETLIST_OUT=$(LEVEL_BUILD_REAL)/$(1)/$(3)/in/netlist.v \
  NETLIST_DROP_PORTS="$(addsuffix *,$($(1)_SCAN_OUTPUTS))" \
  $(call PNR_RUN,flow/scripts/write_netlist.tcl,$(LEVEL_BUILD_REAL)/$(1)/$(3)/netlist.log)
cp -r $(LEVEL_BUILD)/$(1)/synth/stages $(LEVEL_BUILD_REAL)/$(1)/$(3)/in/stages
$(call EQUIV_JOB,$(1),$(LEVEL_BUILD_REAL)/$(1)/$(3))
$(call EQUIV_RUN,$(1),$(LEVEL_BUILD_REAL)/$(1)/$(3))
endef

# $(1) level: the routed database that the hold-buffer report reads; the repair names
# its hold buffers hold<N>
define HOLD_RUN
HOLD_ODB=$($(1)_RESULTS)/6_final.odb HOLD_SPEF=$(LEVEL_BUILD)/$(1)/handoff/$(1).spef \
HOLD_SDC=$($(1)_SDC) HOLD_PATTERN='hold*' PLATFORM_DIR=$(PLATFORM_DIR)
endef

# ----------------------------------------------------------------------------
# Targets of one level
# ----------------------------------------------------------------------------

define level_flow
LEVELS += $(1)
$(1)_WORK    := $(abspath $(LEVEL_BUILD)/$(1)/orfs)
$(1)_RESULTS := $$($(1)_WORK)/results/ihp-sg13g2/$(1)/base
$(1)_VIEWS   ?= $(LEVEL_BUILD)/$(1)/views
$(1)_VIEW_CORNERS ?= slow fast typ
$(1)_CHECK_BAD    ?= tests/cases/check_floorplan_bad.sed

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-views $(1)-timing $(1)-picture $(1)-check $(1)-check-routed $(1)-check-bad $(1)-early $(1)-early-synth $(1)-bench $(1)-gate $(1)-equiv $(1)-ci
.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-handoff $(1)-route-picture $(1)-hold $(1)-hold-bad $(1)-signoff $(1)-equiv-routed $(1)-extra-drc

$(LEVEL_BUILD)/$(1)/synth/inputs.md5: FORCE
	@$$(call content_stamp,$$@,$$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl)

$(LEVEL_BUILD)/$(1)/synth/netlist.v: $(LEVEL_BUILD)/$(1)/synth/inputs.md5
	@mkdir -p $$(@D)
	$$(call SYNTH_RUN,$(1))
	@grep -m1 -E "^ +[0-9]+ +[0-9.]+ +cells" $(LEVEL_BUILD)/$(1)/synth/cells.txt

$(1)-synth: $(LEVEL_BUILD)/$(1)/synth/netlist.v

$(1)-floorplan: $(LEVEL_BUILD)/$(1)/synth/netlist.v
$(call layout_to,$(1),2_floorplan)

$(1)-place: $(LEVEL_BUILD)/$(1)/synth/netlist.v
$(call layout_to,$(1),3_place)

$(1)-picture: $(1)-place
	PICTURE_DEF=$(LEVEL_BUILD)/$(1)/def/3_place.def PICTURE_PNG=$(LEVEL_BUILD)/$(1)/picture.png \
	PICTURE_LEFS="$(TECH_LEF) $(STDCELL_LEF) $$($(1)_LEFS)" PICTURE_SIZE=800 \
	openroad -no_init -exit flow/scripts/picture.tcl \
	  > $(LEVEL_BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(LEVEL_BUILD)/$(1)/picture.log; exit 1; }

$(1)-check: $(1)-place
	$$(call FLOORPLAN_CHECK,$(1),3_place)

# The same targets held to the routed layout
$(1)-check-routed: $(1)-handoff
	@mkdir -p $(LEVEL_BUILD)/$(1)/def && cp $(LEVEL_BUILD)/$(1)/handoff/$(1).def $(LEVEL_BUILD)/$(1)/def/routed.def
	$$(call FLOORPLAN_CHECK,$(1),routed)

# Slow-corner timing of the placed level in each sign-off mode
$(1)-timing: $(1)-place
	@for mode in $$($(1)_MODES); do \
	  SIGNOFF_MODE=$$$$mode REPORT_ODB=$$($(1)_RESULTS)/3_place.odb REPORT_SDC=$$($(1)_SDC) \
	  PLATFORM_DIR=$(PLATFORM_DIR) REPORT_LIBS="$(STDCELL_SLOW_LIB) $$($(1)_SLOW_LIBS)" \
	  $$(call PNR_RUN,flow/scripts/report_placed.tcl,$(LEVEL_BUILD)/$(1)/timing_$$$$mode.txt) || exit 1; \
	  grep -E "^mode|^tns|^wns|^worst" $(LEVEL_BUILD)/$(1)/timing_$$$$mode.txt; \
	done

# Abstract and timing views of the placed level, one corner a session
$(1)-views: $(1)-place
	@mkdir -p $$($(1)_VIEWS)
	@for corner in slow fast typ; do \
	  case $$$$corner in \
	    slow) libs="$(STDCELL_SLOW_LIB) $$($(1)_SLOW_LIBS)";; \
	    fast) libs="$(STDCELL_FAST_LIB) $$($(1)_FAST_LIBS)";; \
	    typ)  libs="$(STDCELL_TYP_LIB) $$($(1)_TYP_LIBS)";; \
	  esac; \
	  lef=; [ $$$$corner = slow ] && lef=$$($(1)_VIEWS)/$(1).lef; \
	  VIEW_LIBS="$$$$libs" VIEW_ODB=$$($(1)_RESULTS)/3_place.odb VIEW_SDC=$$($(1)_SDC) \
	  VIEW_NAME=$(1)_$$$$corner VIEW_LIB=$$($(1)_VIEWS)/$(1)_$$$$corner.lib VIEW_LEF=$$$$lef \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(call PNR_RUN,flow/scripts/write_views.tcl,$$($(1)_VIEWS)/$$$$corner.log) || exit 1; \
	done
	@ls $$($(1)_VIEWS)

# The check must fail on a DEF that the level's spoiling script has spoiled
$(1)-check-bad: $(1)-place
	sed -f $$($(1)_CHECK_BAD) $(LEVEL_BUILD)/$(1)/def/3_place.def > $(LEVEL_BUILD)/$(1)/def/bad.def
	@if $$(call FLOORPLAN_CHECK,$(1),bad) > $(LEVEL_BUILD)/$(1)/check_bad.log 2>&1; then \
	  echo "floorplan check passed a bad input"; exit 1; fi
	@grep "^check:.*FAIL" $(LEVEL_BUILD)/$(1)/check_bad.log

$(1)-early: $(1)-place
	signoff run $(call level_toml,$(1)) --early $(LEVEL_BUILD)/$(1)/def/3_place.def

# A level that CI does not place is held to its constraints on the synthesized netlist
$(1)-early-synth: $(LEVEL_BUILD)/$(1)/synth/netlist.v
	signoff run $(call level_toml,$(1)) --early $(LEVEL_BUILD)/$(1)/synth/netlist.v

$(1)_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
$(1)-bench:
	signoff run $(call level_toml,$(1)) --only $$($(1)_BENCH_CHECKS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$(1).bench

# CI: the flow through placement, held to its gate checks
$(1)-gate: $(LEVEL_BUILD)/$(1)/synth/netlist.v
$(call layout_to,$(1),3_place)
	@GATE_ODB=$$($(1)_RESULTS)/3_place.odb GATE_SDC=$$($(1)_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  GATE_LIBS="$(STDCELL_SLOW_LIB) $$($(1)_SLOW_LIBS)" \
	  $$(call PNR_RUN,flow/scripts/gate_checks.tcl,$(LEVEL_BUILD)/$(1)/gate.log); \
	  status=$$$$?; grep "^gate:" $(LEVEL_BUILD)/$(1)/gate.log; [ $$$$status -eq 0 ] || exit 1
	@! grep -E "not found|does nothing" $(LEVEL_BUILD)/$(1)/gate.log \
	  || { echo "gate: constraints that match nothing"; exit 1; }

# Equivalence of the CI flow's last netlist with the RTL, scan held off
$(1)-equiv: $(1)-gate
	@$$(call EQUIV_CHECK,$(1),3_place,equiv)

# Equivalence of the routed netlist with the RTL
$(1)-equiv-routed: $(1)-handoff
	@$$(call EQUIV_CHECK,$(1),6_final,equiv_routed)

# Clock tree, routing and finishing, restarted from the first stage whose inputs changed
$(1)-cts: $(LEVEL_BUILD)/$(1)/synth/netlist.v
$(call layout_to,$(1),4_1_cts,$(ROUTE_STAGES))

$(1)-grt: $(LEVEL_BUILD)/$(1)/synth/netlist.v
$(call layout_to,$(1),5_1_grt,$(ROUTE_STAGES))

$(1)-route: $(LEVEL_BUILD)/$(1)/synth/netlist.v
$(call layout_to,$(1),6_1_fill,$(ROUTE_STAGES))

# Hand-off views of the routed level: GDS, DEF, netlist, parasitics, constraints,
# abstract and one timing view a corner, each corner in a session of its own.
# The GDS gets fixed dates, so that a rebuilt layout keeps the bytes that an
# earlier sign-off run judged.
$(1)-handoff: $(1)-route
	@$$(call LAYOUT_FINISH,$(1))
	@rm -rf $(LEVEL_BUILD)/$(1)/handoff && mkdir -p $(LEVEL_BUILD)/$(1)/handoff
	@python3 scripts/gds_dates.py $$($(1)_RESULTS)/6_final.gds $(LEVEL_BUILD)/$(1)/handoff/$(1).gds
	@cp $$($(1)_RESULTS)/6_final.def $(LEVEL_BUILD)/$(1)/handoff/$(1).def
	@cp $$($(1)_RESULTS)/6_final.v $(LEVEL_BUILD)/$(1)/handoff/$(1).v
	@cp $$($(1)_RESULTS)/6_final.spef $(LEVEL_BUILD)/$(1)/handoff/$(1).spef
	@cp $$($(1)_SDC) $(LEVEL_BUILD)/$(1)/handoff/$(1).sdc
	@for file in $$($(1)_SDC_SOURCES); do cp $$$$file $(LEVEL_BUILD)/$(1)/handoff/ || exit 1; done
	@for corner in $$($(1)_VIEW_CORNERS); do \
	  case $$$$corner in \
	    slow) libs="$(STDCELL_SLOW_LIB) $$($(1)_SLOW_LIBS)";; \
	    fast) libs="$(STDCELL_FAST_LIB) $$($(1)_FAST_LIBS)";; \
	    typ)  libs="$(STDCELL_TYP_LIB) $$($(1)_TYP_LIBS)";; \
	  esac; \
	  lef=; [ $$$$corner = slow ] && lef=$(LEVEL_BUILD)/$(1)/handoff/$(1).lef; \
	  VIEW_LIBS="$$$$libs" VIEW_ODB=$$($(1)_RESULTS)/6_final.odb VIEW_SDC=$$($(1)_SDC) \
	  VIEW_SPEF=$(LEVEL_BUILD)/$(1)/handoff/$(1).spef \
	  VIEW_NAME=$(1)_$$$$corner VIEW_LIB=$(LEVEL_BUILD)/$(1)/handoff/$(1)_$$$$corner.lib VIEW_LEF=$$$$lef \
	  PLATFORM_DIR=$(PLATFORM_DIR) \
	  $$(call PNR_RUN,flow/scripts/write_routed_views.tcl,$(LEVEL_BUILD)/$(1)/handoff_$$$$corner.log) || exit 1; \
	done
	@ls $(LEVEL_BUILD)/$(1)/handoff

$(1)-route-picture: $(1)-handoff
	PICTURE_DEF=$(LEVEL_BUILD)/$(1)/handoff/$(1).def PICTURE_PNG=$(LEVEL_BUILD)/$(1)/routed.png \
	PICTURE_LEFS="$(TECH_LEF) $(STDCELL_LEF) $$($(1)_LEFS)" PICTURE_SIZE=800 \
	openroad -no_init -exit flow/scripts/picture.tcl \
	  > $(LEVEL_BUILD)/$(1)/routed_picture.log 2>&1 || { tail -20 $(LEVEL_BUILD)/$(1)/routed_picture.log; exit 1; }

# Hold buffers of the routed level against the specification's share of cell area, at each
# corner and mode
$(1)-hold: $(1)-handoff
	@for corner in slow fast; do for mode in $$($(1)_MODES); do \
	  case $$$$corner in \
	    slow) libs="$(STDCELL_SLOW_LIB) $$($(1)_SLOW_LIBS)";; \
	    fast) libs="$(STDCELL_FAST_LIB) $$($(1)_FAST_LIBS)";; \
	  esac; \
	  HOLD_LIBS="$$$$libs" HOLD_CORNER=$$$$corner HOLD_MODE=$$$$mode HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) \
	  $$(call HOLD_RUN,$(1)) \
	  $$(call PNR_RUN,flow/scripts/hold_buffers.tcl,$(LEVEL_BUILD)/$(1)/hold_$$$${corner}_$$$$mode.log) || exit 1; \
	  grep "^hold:" $(LEVEL_BUILD)/$(1)/hold_$$$${corner}_$$$$mode.log; \
	done; done

# The hold-buffer check must fail when the limit is below the level's own share
$(1)-hold-bad: $(1)-handoff
	@if HOLD_LIBS="$(STDCELL_SLOW_LIB) $$($(1)_SLOW_LIBS)" HOLD_CORNER=slow HOLD_MODE=func \
	  HOLD_LIMIT_PCT=0.01 $$(call HOLD_RUN,$(1)) \
	  $(PNR_EXE) -no_init -threads $(THREADS) -exit flow/scripts/hold_buffers.tcl \
	  > $(LEVEL_BUILD)/$(1)/hold_bad.log 2>&1; then \
	  echo "hold-buffer check passed a share over its limit"; exit 1; fi
	@grep "^hold:" $(LEVEL_BUILD)/$(1)/hold_bad.log

# The full sign-off of the routed level, its figures recorded in runs/signoff.csv
$(1)-signoff: $(1)-handoff $(1)-hold $$($(1)_SIGNOFF_NEEDS)
	signoff run $(call level_toml,$(1)) -j $(SIGNOFF_JOBS) --record

# The kit's extra DRC rules on the level's own layout, which the sign-off
# leaves out at this size, in a configuration copied with them turned on
$(1)-extra-drc: $(1)-handoff $$($(1)_SIGNOFF_NEEDS)
	@mkdir -p $(LEVEL_BUILD)/$(1)/extra_drc
	@{ sed '/^extra_rules *=/d' $(call level_toml,$(1)); \
	   grep -q '^\[decks\]' $(call level_toml,$(1)) || printf '\n[decks]\n'; } \
	  | sed 's/^\[decks\]$$$$/[decks]\nextra_rules = true/' > $(LEVEL_BUILD)/$(1)/extra_drc/extra.toml
	@[ $$$$(grep -c '^extra_rules = true$$$$' $(LEVEL_BUILD)/$(1)/extra_drc/extra.toml) -eq 1 ] \
	  || { echo "extra drc: no decks setting written"; exit 1; }
	signoff run $(LEVEL_BUILD)/$(1)/extra_drc/extra.toml --only drc -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/$(1)$(if $(GRADE),_$(GRADE))_extra

$(1)-ci: $(1)-gate $(1)-equiv
	$$(call FLOORPLAN_CHECK,$(1),3_place)
	signoff run $(call level_toml,$(1)) --early $(LEVEL_BUILD)/$(1)/def/3_place.def

all: $(1)-place $(1)-picture $(1)-check
endef

CI_TARGETS := check-tools unit-tests grade-loop-start grade-chip tm2-space-cases

include $(wildcard flow/*/level.mk)
include flow/handoff.mk
include eco/eco.mk
include eco/release_1_2.mk
include eco/release_1_3.mk
include eco/release_2_1.mk

# Release 2.0's CI runs the grade's chip bench in place of release 1.3's
ifeq ($(ROUTED),rel20)
CI_TARGETS := $(filter-out rel13-bench,$(CI_TARGETS)) cmc_chip-bench
endif

# Each level adds its CI targets to CI_TARGETS; every step runs, and the
# summary counts them
ci:
	CI_STEPS="$(CI_TARGETS)" scripts/ci.sh

# Every level from a clean checkout to GDS, each signed off whole in turn,
# then the project's own checks, each with its failing bad input. The flat
# timing with the fill held at ground misses slow setup and fails here, as a
# listed miss
ifeq ($(ROUTED),rel20)
# Release 2.0: the 143.22 MHz grade, both levels from the 1.3 sources to GDS
# in folders of their own, their sign-off, and the project's checks on them
SIGNOFF_STEPS := cmc_band-signoff cmc_chip-signoff tm2-space-cases unit-alarm-latch unit-alarm-mask unit-carrier \
                 cmc_band-equiv-routed \
                 cmc_band-check-routed cmc_band-check-bad cmc_chip-check-routed cmc_chip-check-bad \
                 scan-shift scan-shift-bad four-state four-state-bad \
                 cmc_chip-flat-timing cmc_chip-flat-timing-bad cmc_chip-skew cmc_chip-skew-bad \
                 cmc_band-hold-bad cmc_chip-hold-bad cmc_band-view-check cmc_band-view-check-bad \
                 cmc_chip-figures cmc_chip-figures-bad cmc_chip-fill-timing cmc_chip-fill-timing-bad \
                 grade-loop-start grade-loop-start-bad grade-chip grade-chip-bad \
                 hold-report
else ifeq ($(ROUTED),rel13)
# Release 1.3: releases 1.0, 1.1 and 1.2 rebuilt to their own digests, the
# metal-only ECO of release 1.3 on the 1.2 chip, the sign-off of the band
# (unchanged, its 1.2 configuration) and of the 1.3 chip, and the project's
# checks on the 1.3 chip with the 1.2 band
SIGNOFF_STEPS := eco-base-check eco-base-check-bad rel11-check rel11-check-bad rel12-check rel12-check-bad \
                 rel13-check rel13-check-bad \
                 cmc_band-rel12-signoff cmc_chip-rel13-signoff rel13-mutants unit-alarm-latch unit-alarm-mask \
                 cmc_band-rel12-equiv-routed \
                 cmc_band-rel12-check-routed cmc_band-check-bad cmc_chip-rel13-check-routed cmc_chip-check-bad \
                 rel13-layers rel13-layers-bad \
                 scan-shift scan-shift-bad four-state four-state-bad \
                 cmc_chip-flat-timing cmc_chip-flat-timing-bad cmc_chip-skew cmc_chip-skew-bad \
                 cmc_band-rel12-hold-bad cmc_chip-rel13-hold-bad cmc_band-view-check cmc_band-view-check-bad \
                 cmc_chip-figures cmc_chip-figures-bad cmc_chip-fill-timing cmc_chip-fill-timing-bad \
                 hold-report
else ifeq ($(ROUTED),rel12)
# Release 1.2: releases 1.0 and 1.1 rebuilt to their own digests, the ECOs of
# release 1.2 on them, their sign-off at both levels and the project's checks
# on the 1.2 layouts
SIGNOFF_STEPS := eco-base-check eco-base-check-bad rel11-check rel11-check-bad \
                 cmc_band-rel12-signoff cmc_chip-rel12-signoff rel12-mutants unit-alarm-latch \
                 cmc_band-rel12-equiv-routed \
                 cmc_band-rel12-check-routed cmc_band-check-bad cmc_chip-rel12-check-routed cmc_chip-check-bad \
                 scan-shift scan-shift-bad four-state four-state-bad \
                 cmc_chip-flat-timing cmc_chip-flat-timing-bad cmc_chip-skew cmc_chip-skew-bad \
                 cmc_band-rel12-hold-bad cmc_chip-rel12-hold-bad cmc_band-view-check cmc_band-view-check-bad \
                 cmc_chip-figures cmc_chip-figures-bad cmc_chip-fill-timing cmc_chip-fill-timing-bad \
                 hold-report
else ifeq ($(ROUTED),eco)
# Release 1.1: release 1.0 rebuilt to its own digests, the ECO on it, the
# ECO's sign-off at both levels and the project's checks on the ECO'd layouts
SIGNOFF_STEPS := eco-base-check eco-base-check-bad cmc_band-eco-signoff cmc_chip-eco-signoff \
                 cmc_band-eco-equiv-routed \
                 cmc_band-eco-check-routed cmc_band-check-bad cmc_chip-eco-check-routed cmc_chip-check-bad \
                 scan-shift scan-shift-bad four-state four-state-bad \
                 cmc_chip-flat-timing cmc_chip-flat-timing-bad cmc_chip-skew cmc_chip-skew-bad \
                 cmc_band-eco-hold-bad cmc_chip-eco-hold-bad cmc_band-view-check cmc_band-view-check-bad \
                 cmc_chip-figures cmc_chip-figures-bad cmc_chip-fill-timing cmc_chip-fill-timing-bad \
                 hold-report
else
# Release 1.0
SIGNOFF_STEPS := cmc_band-signoff cmc_chip-signoff cmc_band-equiv-routed \
                 cmc_band-check-routed cmc_band-check-bad cmc_chip-check-routed cmc_chip-check-bad \
                 scan-shift scan-shift-bad four-state four-state-bad \
                 cmc_chip-flat-timing cmc_chip-flat-timing-bad cmc_chip-skew cmc_chip-skew-bad \
                 cmc_band-hold-bad cmc_chip-hold-bad cmc_band-view-check cmc_band-view-check-bad \
                 cmc_chip-figures cmc_chip-figures-bad cmc_chip-fill-timing cmc_chip-fill-timing-bad \
                 hold-report

endif

# ----------------------------------------------------------------------------
# The project's own deck of the kit's rule TM2.bR
# ----------------------------------------------------------------------------

# The chip's sign-off runs signoff/decks/topmetal2_wide_space.drc among its
# decks. Here it runs on a layout of test cases: each case that breaks the
# rule must give one marker and each other none, so the deck is seen to fail
# on every bad input among them
.PHONY: tm2-space-cases
tm2-space-cases:
	python3 scripts/tm2_space_cases.py signoff/decks/topmetal2_wide_space.drc $(BUILD)/tm2_space_cases

.PHONY: signoff
signoff:
	CI_STEPS="$(SIGNOFF_STEPS)" scripts/ci.sh

FORCE:
