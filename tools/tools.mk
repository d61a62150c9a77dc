# ============================================================================
# tools.mk: command lines of synthesis, layout and equivalence
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_EXE := gatesyn

# $(1) level: runs tools/synth.tcl with the level's settings in SYNTH_* variables
define SYNTH_RUN
SYNTH_TOP='$($(1)_TOP)' \
SYNTH_RTL='$(abspath $($(1)_RTL))' \
SYNTH_INCLUDE='$(abspath $($(1)_INCLUDE))' \
SYNTH_LIBS='$(STDCELL_SLOW_LIB) $($(1)_SLOW_LIBS)' \
SYNTH_LEF='$(TECH_LEF) $(STDCELL_LEF)' \
SYNTH_SDC='$(abspath $($(1)_SDC))' \
SYNTH_BLACKBOXES='$($(1)_BLACKBOXES)' \
SYNTH_DONT_USE='$($(1)_DONT_USE)' \
SYNTH_NETLIST='$(abspath $(LEVEL_BUILD)/$(1)/synth/netlist.v)' \
SYNTH_STAGES='$(abspath $(LEVEL_BUILD)/$(1)/synth/stages)' \
SYNTH_REPORT='$(abspath $(LEVEL_BUILD)/$(1)/synth/cells.txt)' \
SYNTH_THREADS='$(THREADS)' \
$(SYNTH_EXE) tools/synth.tcl > $(LEVEL_BUILD)/$(1)/synth/synth.log 2>&1 \
  || { tail -30 $(LEVEL_BUILD)/$(1)/synth/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout tool takes OpenROAD's command line, scripts and make flow
PNR_EXE := /usr/local/bin/laypnr

# The router's own option for metal-only stages: its antenna cure at the
# end of detailed routing uses metal bridges alone and adds no diode
METAL_ROUTE_OPTIONS := -bridge_antennas

# $(1) script, $(2) log: one batch session
define PNR_RUN
$(PNR_EXE) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
  || { tail -30 $(2); exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_EXE := eqcheck

# $(1) level, $(2) work folder (a real path, inputs in its in/ folder)
define EQUIV_REFERENCE
$(SYNTH_EXE) ref --top $($(1)_TOP) $(foreach lib,$(realpath $(STDCELL_SLOW_LIB) $($(1)_SLOW_LIBS)),--lib $(lib)) \
  $(foreach dir,$($(1)_INCLUDE),-I $(abspath $(dir))) \
  $(foreach port,$($(1)_SCAN_OUTPUTS),--remove-port $(port)) \
  --findings $(2)/in/reference.findings -o $(2)/in/reference.v $(abspath $($(1)_RTL)) \
  > $(2)/reference.log 2>&1 || { tail -30 $(2)/reference.log; exit 1; }
endef

# $(1) level, $(2) work folder: registers free, scan held off, macros compared at their pins.
# The checker refuses paths through a symbolic link, such as build, so library
# paths are resolved.
define EQUIV_JOB
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$($(1)_TOP)'"; \
  echo "verilog_design2_top: '$($(1)_TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(realpath $(STDCELL_SLOW_LIB) $($(1)_SLOW_LIBS)),'$(lib)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: dont_care"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$($(1)_CLOCKS),'$(clock)'))]"; \
  echo "control_rule: off"; \
  echo "constants: {$($(1)_SCAN_ENABLE): 0}"; \
  echo "hints: ['in/stages']"; \
  echo "budget_wall_s: 1800"; \
  echo "threads: $(THREADS)"; } > $(2)/job.yaml
endef

define EQUIV_RUN
cd $(2) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; status=$$?; \
  grep -i "verdict" equiv.log | tail -1; \
  if [ $$status -ne 0 ]; then tail -15 equiv.log; echo "equivalence: exit $$status (only 0 is a proof)"; exit 1; fi
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIM_EXE := poppy

# ----------------------------------------------------------------------------
# Tool presence
# ----------------------------------------------------------------------------

# A missing tool fails here, before any step that needs it
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) poppy signoff verilator openroad tclsh; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTH_EXE) --version | head -1
	@$(PNR_EXE) -version | head -1
	@$(EQUIV_EXE) --version | head -1
	@poppy --version | head -1
	@signoff --version
	@verilator --version

# ----------------------------------------------------------------------------
# Unit benches
# ----------------------------------------------------------------------------

SIM_EXE := poppy

# The phase monitor across the sample count wrap, once as written and once
# with a spoiled reference, which must fail
UNIT_WRAP_FILES := rtl/cmc_clock_gate.v rtl/cmc_history_ram.v rtl/phase_monitor.v \
  tb/models/sg13g2_slgcp_1.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  model/band_model.sv tests/unit/phase_monitor_wrap_tb.sv

# The dump writer's headers past 2^25 samples
UNIT_COUNT_FILES := rtl/dump_writer.v tests/unit/dump_writer_count_tb.sv

.PHONY: unit-tests
unit-tests:
	@mkdir -p $(BUILD)/unit
	$(SIM_EXE) sim -DFUNCTIONAL -Irtl $(UNIT_WRAP_FILES) --top phase_monitor_wrap_tb --seed 1 \
	  > $(BUILD)/unit/wrap.log 2>&1 || { tail -20 $(BUILD)/unit/wrap.log; exit 1; }
	@tail -1 $(BUILD)/unit/wrap.log
	@if $(SIM_EXE) sim -DFUNCTIONAL -Irtl $(UNIT_WRAP_FILES) --top phase_monitor_wrap_tb --seed 1 \
	  +bad_reference > $(BUILD)/unit/wrap_bad.log 2>&1; then \
	  echo "unit bench passed a spoiled reference"; exit 1; fi
	@echo "unit bench fails on a spoiled reference, as it must"
	$(SIM_EXE) sim -Irtl $(UNIT_COUNT_FILES) --top dump_writer_count_tb --seed 1 \
	  > $(BUILD)/unit/count.log 2>&1 || { tail -20 $(BUILD)/unit/count.log; exit 1; }
	@tail -1 $(BUILD)/unit/count.log
	@if $(SIM_EXE) sim -Irtl $(UNIT_COUNT_FILES) --top dump_writer_count_tb --seed 1 \
	  +bad_reference > $(BUILD)/unit/count_bad.log 2>&1; then \
	  echo "dump writer unit bench passed a spoiled reference"; exit 1; fi
	@echo "dump writer unit bench fails on a spoiled reference, as it must"
	@$(MAKE) --no-print-directory unit-carrier
	@$(MAKE) --no-print-directory unit-alarm-latch
	@$(MAKE) --no-print-directory unit-alarm-mask

# Carrier turn and dither benches on the whole band, once as written and
# once with a spoiled reference, which must fail. The band's sources are
# those that flow/scripts/rtl_files.tcl finds under rtl/, so a file that a
# release lacks is left out.
UNIT_BAND_FILES = $(cmc_band_RTL) tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_2.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
UNIT_TURN_FILES   = $(UNIT_BAND_FILES) tests/unit/carrier_turn_tb.sv
UNIT_DITHER_FILES = $(UNIT_BAND_FILES) tests/unit/carrier_dither_tb.sv

.PHONY: unit-carrier
unit-carrier:
	@mkdir -p $(BUILD)/unit
	$(SIM_EXE) sim -DFUNCTIONAL -Irtl $(UNIT_TURN_FILES) --top carrier_turn_tb --seed 1 \
	  > $(BUILD)/unit/turn.log 2>&1 || { tail -20 $(BUILD)/unit/turn.log; exit 1; }
	@tail -1 $(BUILD)/unit/turn.log | grep "^UNIT PASS carrier turn" \
	  || { tail -20 $(BUILD)/unit/turn.log; echo "carrier turn bench: no pass line"; exit 1; }
	@if $(SIM_EXE) sim -DFUNCTIONAL -Irtl $(UNIT_TURN_FILES) --top carrier_turn_tb --seed 1 \
	  +bad_reference > $(BUILD)/unit/turn_bad.log 2>&1; then \
	  echo "carrier turn bench passed a spoiled reference"; exit 1; fi
	@grep -q "^UNIT FAIL carrier turn" $(BUILD)/unit/turn_bad.log \
	  || { tail -20 $(BUILD)/unit/turn_bad.log; echo "carrier turn bench did not reach its verdict"; exit 1; }
	@echo "carrier turn bench fails on a spoiled reference, as it must"
	$(SIM_EXE) sim -DFUNCTIONAL -Irtl $(UNIT_DITHER_FILES) --top carrier_dither_tb --seed 1 \
	  > $(BUILD)/unit/dither.log 2>&1 || { tail -20 $(BUILD)/unit/dither.log; exit 1; }
	@tail -1 $(BUILD)/unit/dither.log | grep "^UNIT PASS carrier dither" \
	  || { tail -20 $(BUILD)/unit/dither.log; echo "carrier dither bench: no pass line"; exit 1; }
	@if $(SIM_EXE) sim -DFUNCTIONAL -Irtl $(UNIT_DITHER_FILES) --top carrier_dither_tb --seed 1 \
	  +bad_reference > $(BUILD)/unit/dither_bad.log 2>&1; then \
	  echo "carrier dither bench passed a spoiled reference"; exit 1; fi
	@grep -q "^UNIT FAIL carrier dither" $(BUILD)/unit/dither_bad.log \
	  || { tail -20 $(BUILD)/unit/dither_bad.log; echo "carrier dither bench did not reach its verdict"; exit 1; }
	@echo "carrier dither bench fails on a spoiled reference, as it must"

# Release 1.2's latched alarm pins at exact cycles, on the patched sources
UNIT_LATCH_FILES = $(addprefix $(REL12_SRC)/rtl/,cmc_sync.v chip_regs.v alarm_log.v) tests/unit/alarm_latch_tb.sv

.PHONY: unit-alarm-latch
unit-alarm-latch: rel12-sources
	@mkdir -p $(BUILD)/unit
	$(SIM_EXE) sim -I$(REL12_SRC)/rtl $(UNIT_LATCH_FILES) --top alarm_latch_tb --seed 1 \
	  > $(BUILD)/unit/latch.log 2>&1 || { tail -20 $(BUILD)/unit/latch.log; exit 1; }
	@tail -1 $(BUILD)/unit/latch.log
	@if $(SIM_EXE) sim -I$(REL12_SRC)/rtl $(UNIT_LATCH_FILES) --top alarm_latch_tb --seed 1 \
	  +bad_reference > $(BUILD)/unit/latch_bad.log 2>&1; then \
	  echo "alarm latch unit bench passed a spoiled reference"; exit 1; fi
	@echo "alarm latch unit bench fails on a spoiled reference, as it must"

# Release 1.3's alarm-pin mask at exact cycles, on the patched sources
UNIT_MASK_FILES = $(addprefix $(REL13_SRC)/rtl/,cmc_sync.v chip_regs.v alarm_log.v) tests/unit/alarm_mask_tb.sv

.PHONY: unit-alarm-mask
unit-alarm-mask: rel13-sources
	@mkdir -p $(BUILD)/unit
	$(SIM_EXE) sim -I$(REL13_SRC)/rtl $(UNIT_MASK_FILES) --top alarm_mask_tb --seed 1 \
	  > $(BUILD)/unit/mask.log 2>&1 || { tail -20 $(BUILD)/unit/mask.log; exit 1; }
	@tail -1 $(BUILD)/unit/mask.log
	@if $(SIM_EXE) sim -I$(REL13_SRC)/rtl $(UNIT_MASK_FILES) --top alarm_mask_tb --seed 1 \
	  +bad_reference > $(BUILD)/unit/mask_bad.log 2>&1; then \
	  echo "alarm mask unit bench passed a spoiled reference"; exit 1; fi
	@echo "alarm mask unit bench fails on a spoiled reference, as it must"

# The band's loop updates against a channel restart at the 143.22 MHz grade's
# clocks. The release patches leave the band's sources alone, so rtl/ serves.
GRADE_LOOP_START_FILES := rtl/cmc_sync.v rtl/cmc_reset_sync.v rtl/cmc_clock_mux.v rtl/cmc_clock_gate.v \
  tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_mux2_2.v \
  rtl/band_ctrl.v rtl/band_regs.v rtl/track_channel.v rtl/loop_solver.v rtl/loop_engine.v \
  tests/grade/band_loop_start_tb.sv
GRADE_LOOP_START_SIM = $(SIM_EXE) sim -DFUNCTIONAL -Irtl --timescale 1ps/1ps $(GRADE_LOOP_START_FILES) \
  --top band_loop_start_tb --seed 1

.PHONY: grade-loop-start grade-loop-start-bad
grade-loop-start:
	@mkdir -p $(BUILD)/grade
	$(GRADE_LOOP_START_SIM) > $(BUILD)/grade/loop_start.log 2>&1 \
	  || { tail -20 $(BUILD)/grade/loop_start.log; exit 1; }
	@grep -A8 "^loop updates near a channel start" $(BUILD)/grade/loop_start.log
	@tail -1 $(BUILD)/grade/loop_start.log | grep -q "^GRADE PASS$$" \
	  || { echo "loop start bench: no pass line"; exit 1; }
	@tail -1 $(BUILD)/grade/loop_start.log

# The spoiled reference lets the update one cycle after the start land, so
# the bench must fail on exactly that case
grade-loop-start-bad:
	@mkdir -p $(BUILD)/grade
	@if $(GRADE_LOOP_START_SIM) +bad_reference > $(BUILD)/grade/loop_start_bad.log 2>&1; then \
	  echo "loop start bench passed a spoiled reference"; exit 1; fi
	@grep -m 1 "^ERROR cycle .*update one cycle after the start: .*(lands)" $(BUILD)/grade/loop_start_bad.log \
	  || { tail -20 $(BUILD)/grade/loop_start_bad.log; echo "loop start bench failed, but not on the spoiled case"; exit 1; }
	@if grep "^ERROR cycle" $(BUILD)/grade/loop_start_bad.log | grep -v "update one cycle after the start: .*(lands)"; then \
	  echo "loop start bench also failed on other cases"; exit 1; fi
	@echo "loop start bench fails on a spoiled reference, as it must"

# ----------------------------------------------------------------------------
# Scan shift and four-state simulations
# ----------------------------------------------------------------------------

SIM_CHECKS := $(LEVEL_BUILD)/sim_checks

KIT_REF     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
SRAM_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/, \
               RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
               RM_IHPSG13_1P_core_behavioral_bm_bist.v)

BAND_NETLIST := $(call routed_views,cmc_band)/cmc_band.v
CHIP_NETLIST := $(call routed_views,cmc_chip)/cmc_chip.v

# The chip's RTL of the routed release: releases 1.2 and 1.3 run their
# patched sources
FOUR_STATE_RTL = $(if $(filter rel20,$(ROUTED)),$(cmc_chip_RTL),$(if $(filter rel13,$(ROUTED)),$($(REL13_CHIP)_RTL),$(if $(filter rel12,$(ROUTED)),$($(REL12_CHIP)_RTL),$(cmc_chip_RTL))))
FOUR_STATE_INCLUDE = $(if $(filter rel20,$(ROUTED)),$(REL21_SRC)/rtl,$(if $(filter rel13,$(ROUTED)),$(REL13_SRC)/rtl,$(if $(filter rel12,$(ROUTED)),$(REL12_SRC)/rtl,rtl)))
FOUR_STATE_SOURCES = $(if $(filter rel20,$(ROUTED)),rel21-sources,$(if $(filter rel13,$(ROUTED)),rel13-sources,$(if $(filter rel12,$(ROUTED)),rel12-sources)))

# Four states from X, with the cells' specify blocks off
SIM_CHECK_RUN = $(SIM_EXE) sim -nospecify -DFUNCTIONAL --threads $(THREADS) --seed 1

.PHONY: scan-shift scan-shift-bad four-state four-state-bad

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# $(1) top, $(2) chains, $(3) netlists with the top level last, $(4) name: chain
# lengths and polarities traced from the netlist into $(4)_chains.f
define SCAN_TRACE
rm -f $(SIM_CHECKS)/$(4)_chains.f; \
python3 scripts/scan_chains.py --top $(1) --chains $(2) $(foreach netlist,$(3),--netlist $(netlist)) --spare 'spare_*' \
  $(foreach model,$(CELL_MODELS) $(SRAM_MODELS),--cells $(model)) \
  --args $(SIM_CHECKS)/$(4)_chains.f > $(SIM_CHECKS)/$(4)_trace.txt 2>&1; \
  status=$$?; sed 's/^/$(4) trace: /' $(SIM_CHECKS)/$(4)_trace.txt; [ $$status -eq 0 ]
endef

# $(1) defines, $(2) netlists, $(3) chain lengths, $(4) log: passes on exit 0 and
# the bench's summary line alone
define SCAN_SIM
$(SIM_CHECK_RUN) $(1) tb/scan_shift_tb.sv $(2) $(CELL_MODELS) $(SRAM_MODELS) \
  --top scan_shift_tb -f $(3) > $(4) 2>&1; status=$$?; \
  grep -E "^chain |scan shift:" $(4) || tail -20 $(4); \
  [ $$status -eq 0 ] && grep -q "^scan shift: .* PASS" $(4)
endef

scan-shift: $(BAND_NETLIST) $(CHIP_NETLIST)
	@mkdir -p $(SIM_CHECKS)
	@$(call SCAN_TRACE,cmc_band,2,$(BAND_NETLIST),band)
	@echo "band netlist:"
	@$(call SCAN_SIM,,$(BAND_NETLIST),$(SIM_CHECKS)/band_chains.f,$(SIM_CHECKS)/scan_band.log)
	@$(call SCAN_TRACE,cmc_chip,10,$(BAND_NETLIST) $(CHIP_NETLIST),chip)
	@echo "chip netlist, spi_cs_n high:"
	@$(call SCAN_SIM,-DCHIP,$(CHIP_NETLIST) $(BAND_NETLIST),$(SIM_CHECKS)/chip_chains.f,$(SIM_CHECKS)/scan_chip.log)

# A band netlist copy with one chain cut by tests/cases/scan_chain_break.sed must
# fail both the trace and the simulation with the intact netlist's lengths
scan-shift-bad: $(BAND_NETLIST)
	@mkdir -p $(SIM_CHECKS)/broken
	@$(call SCAN_TRACE,cmc_band,2,$(BAND_NETLIST),band)
	@sed -f tests/cases/scan_chain_break.sed $(BAND_NETLIST) > $(SIM_CHECKS)/broken/cmc_band.v
	@if cmp -s $(BAND_NETLIST) $(SIM_CHECKS)/broken/cmc_band.v; then \
	  echo "scan shift: the break found nothing to change in the netlist"; exit 1; fi
	@if $(call SCAN_TRACE,cmc_band,2,$(SIM_CHECKS)/broken/cmc_band.v,broken); then \
	  echo "scan shift: the trace passed a broken chain"; exit 1; fi
	@if $(call SCAN_SIM,,$(SIM_CHECKS)/broken/cmc_band.v,$(SIM_CHECKS)/band_chains.f,$(SIM_CHECKS)/scan_broken.log); then \
	  echo "scan shift: the simulation passed a broken chain"; exit 1; fi
	@echo "scan shift fails on a broken chain, as it must"
	@$(MAKE) --no-print-directory scan-shift-bad-falling

# A band netlist copy with one register moved to the falling edge by
# tests/cases/scan_falling_step.sed must fail the trace on its shift count and
# the simulation with the intact netlist's lengths
.PHONY: scan-shift-bad-falling
scan-shift-bad-falling: $(BAND_NETLIST)
	@mkdir -p $(SIM_CHECKS)/falling
	@$(call SCAN_TRACE,cmc_band,2,$(BAND_NETLIST),band)
	@sed -f tests/cases/scan_falling_step.sed $(BAND_NETLIST) > $(SIM_CHECKS)/falling/cmc_band.v
	@if cmp -s $(BAND_NETLIST) $(SIM_CHECKS)/falling/cmc_band.v; then \
	  echo "scan shift: the falling-edge step found nothing to change in the netlist"; exit 1; fi
	@if $(call SCAN_TRACE,cmc_band,2,$(SIM_CHECKS)/falling/cmc_band.v,falling); then \
	  echo "scan shift: the trace passed a chain that loses a bit"; exit 1; fi
	@if $(call SCAN_SIM,,$(SIM_CHECKS)/falling/cmc_band.v,$(SIM_CHECKS)/band_chains.f,$(SIM_CHECKS)/scan_falling.log); then \
	  echo "scan shift: the simulation passed a chain that loses a bit"; exit 1; fi
	@echo "scan shift fails on a chain that loses a bit, as it must"

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------

# $(1) design files, $(2) plusargs, $(3) log: passes on exit 0 and the summary line
define FOUR_STATE_SIM
$(SIM_CHECK_RUN) -I$(FOUR_STATE_INCLUDE) -Itb --timescale 1ps/1ps tb/four_state_tb.sv $(1) $(CELL_MODELS) $(SRAM_MODELS) \
  --top four_state_tb $(2) > $(3) 2>&1; status=$$?; \
  grep -E "four-state:" $(3) || tail -20 $(3); \
  [ $$status -eq 0 ] && grep -q "^four-state: .* PASS" $(3)
endef

# The chip's RTL with the kit's SRAM models, then the routed netlists
four-state: $(BAND_NETLIST) $(CHIP_NETLIST) $(FOUR_STATE_SOURCES)
	@mkdir -p $(SIM_CHECKS)
	@[ -n "$(FOUR_STATE_RTL)" ] || { echo "four-state: no source list of the chip"; exit 1; }
	@echo "chip RTL:"
	@$(call FOUR_STATE_SIM,$(FOUR_STATE_RTL),,$(SIM_CHECKS)/four_state_rtl.log)
	@echo "routed netlists:"
	@$(call FOUR_STATE_SIM,$(CHIP_NETLIST) $(BAND_NETLIST),,$(SIM_CHECKS)/four_state_gate.log)

# An alarm pin forced unknown after reset must fail both runs
four-state-bad: $(BAND_NETLIST) $(CHIP_NETLIST) $(FOUR_STATE_SOURCES)
	@mkdir -p $(SIM_CHECKS)
	@[ -n "$(FOUR_STATE_RTL)" ] || { echo "four-state: no source list of the chip"; exit 1; }
	@if $(call FOUR_STATE_SIM,$(FOUR_STATE_RTL),+unknown_alarm_at=20000,$(SIM_CHECKS)/four_state_rtl_bad.log); then \
	  echo "four-state: the RTL run passed an unknown alarm pin"; exit 1; fi
	@if $(call FOUR_STATE_SIM,$(CHIP_NETLIST) $(BAND_NETLIST),+unknown_alarm_at=20000,$(SIM_CHECKS)/four_state_gate_bad.log); then \
	  echo "four-state: the netlist run passed an unknown alarm pin"; exit 1; fi
	@echo "four-state simulation fails on an unknown alarm pin, as it must"

# ----------------------------------------------------------------------------
# Chip bench at the 143.22 MHz grade's clocks
# ----------------------------------------------------------------------------

# The 2.1 chip RTL with the kit's cell, pad and SRAM models, as in the
# four-state run, at 6.982 ns with free-running sample clocks and a 40 ns SCK
GRADE_CHIP_FILES = tests/grade/chip_grade_tb.sv $(patsubst rtl/%,$(REL21_SRC)/rtl/%,$(shell tclsh flow/scripts/rtl_files.tcl cmc_chip rtl)) $(CELL_MODELS) $(SRAM_MODELS)

# $(1) plusargs, $(2) log, $(3) run: passes on exit 0 and the run's pass line
define GRADE_CHIP_SIM
$(SIM_EXE) sim -nospecify -DFUNCTIONAL --threads 1 --seed 1 -I$(REL21_SRC)/rtl -Itests/grade \
  --timescale 1ps/1ps $(GRADE_CHIP_FILES) --top chip_grade_tb $(1) > $(2) 2>&1; status=$$?; \
  grep -E "^(case |run |GRADE )" $(2) || tail -20 $(2); \
  [ $$status -eq 0 ] && grep -q "^GRADE PASS $(3)$$" $(2)
endef

.PHONY: grade-chip grade-chip-bad
grade-chip: rel21-sources
	@mkdir -p $(BUILD)/grade
	@$(call GRADE_CHIP_SIM,+run=registers,$(BUILD)/grade/chip_registers.log,registers)
	@$(call GRADE_CHIP_SIM,+run=control_clear,$(BUILD)/grade/chip_control_clear.log,control_clear)

# The spoiled reference moves the frozen epoch's records to the next epoch
# number, so the bench must fail on those two records alone
grade-chip-bad: rel21-sources
	@mkdir -p $(BUILD)/grade
	@if $(call GRADE_CHIP_SIM,+run=control_clear +bad_reference,$(BUILD)/grade/chip_control_clear_bad.log,control_clear); then \
	  echo "chip grade bench passed a spoiled record"; exit 1; fi
	@[ $$(grep -c "^GRADE FAIL control_clear: .* record of the frozen epoch is " $(BUILD)/grade/chip_control_clear_bad.log) -eq 2 ] \
	  || { echo "chip grade bench did not fail on the two spoiled records"; exit 1; }
	@if grep "^GRADE FAIL control_clear: " $(BUILD)/grade/chip_control_clear_bad.log | grep -v " record of the frozen epoch is "; then \
	  echo "chip grade bench also failed on other checks"; exit 1; fi
	@echo "chip grade bench fails on a spoiled record, as it must"

# ----------------------------------------------------------------------------
# Flat timing, insertion delay and skew of the chip
# ----------------------------------------------------------------------------

TIMING_DIR = $(LEVEL_BUILD)/timing_checks

# Limits of the clock trees
INSERTION_LIMIT_NS   ?= 6.0
CORE_SKEW_LIMIT_NS   ?= 0.7
SAMPLE_SKEW_LIMIT_NS ?= 0.6

# ----------------------------------------------------------------------------
# Flat chip
# ----------------------------------------------------------------------------

FLAT_CHIP_VIEWS = $(call routed_views,cmc_chip)
FLAT_BAND_VIEWS = $(call routed_views,cmc_band)
FLAT_INPUTS     = $(FLAT_CHIP_VIEWS)/cmc_chip.v $(FLAT_CHIP_VIEWS)/cmc_chip.spef \
                  $(FLAT_BAND_VIEWS)/cmc_band.v $(FLAT_BAND_VIEWS)/cmc_band.spef \
                  $(cmc_chip_SDC) $(cmc_chip_SDC_SOURCES) scripts/flat_design.tcl

FLAT_SRAMS     = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
                 RM_IHPSG13_2P_256x32_c2_bm_bist
FLAT_IO_LIBS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
FLAT_SLOW_LIBS = $(STDCELL_SLOW_LIB) $(FLAT_IO_LIBS)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 $(foreach sram,$(FLAT_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
FLAT_FAST_LIBS = $(STDCELL_FAST_LIB) $(FLAT_IO_LIBS)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                 $(foreach sram,$(FLAT_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)

# $(1) band SPEF: the session's inputs, with the corner and mode in the shell
# variables corner and mode. One corner a session, because several corners in
# one session mix their clock latencies.
define FLAT_ENV
case $$corner in \
  slow) libs="$(FLAT_SLOW_LIBS)";; \
  fast) libs="$(FLAT_FAST_LIBS)";; \
esac; \
FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_LIBS="$$libs" \
FLAT_CHIP_NETLIST=$(FLAT_CHIP_VIEWS)/cmc_chip.v FLAT_CHIP_SPEF=$(FLAT_CHIP_VIEWS)/cmc_chip.spef \
FLAT_BAND_NETLIST=$(FLAT_BAND_VIEWS)/cmc_band.v FLAT_BAND_SPEF=$(1) \
FLAT_SDC=$(cmc_chip_SDC) \
INSERTION_LIMIT_NS=$(INSERTION_LIMIT_NS) CORE_SKEW_LIMIT_NS=$(CORE_SKEW_LIMIT_NS) \
SAMPLE_SKEW_LIMIT_NS=$(SAMPLE_SKEW_LIMIT_NS)
endef

# $(1) script, $(2) log prefix, $(3) grep prefix: every corner and mode runs,
# then the target fails if any of them failed or left no verdict
define FLAT_CHECK
@mkdir -p $(TIMING_DIR); status=0; \
md5sum $(FLAT_INPUTS) > $(TIMING_DIR)/$(2)_inputs.md5; \
for corner in slow fast; do for mode in $(cmc_chip_MODES); do \
  log=$(TIMING_DIR)/$(2)_$${corner}_$$mode.log; \
  ( $(call FLAT_ENV,$(FLAT_BAND_VIEWS)/cmc_band.spef) $(call PNR_RUN,$(1),$$log) ) > /dev/null || status=1; \
  grep "^$(3):" $$log; \
  grep -q "^$(3): PASS $$corner $$mode$$" $$log || { echo "$(3): $$corner $$mode failed, see $$log"; status=1; }; \
done; done; \
md5sum --check --quiet $(TIMING_DIR)/$(2)_inputs.md5 || { echo "$(3): inputs changed during the run"; status=1; }; \
exit $$status
endef

.PHONY: cmc_chip-flat-timing cmc_chip-flat-timing-bad cmc_chip-skew cmc_chip-skew-bad

# Setup and hold of the routed chip and its four bands timed flat
cmc_chip-flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl
	$(call FLAT_CHECK,scripts/flat_timing.tcl,flat,flat)

# Insertion delay and skew of every clock from its pad
cmc_chip-skew: $(FLAT_INPUTS) scripts/clock_skew.tcl
	$(call FLAT_CHECK,scripts/clock_skew.tcl,skew,clock)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# One sample-clock leaf net of the band with its resistance scaled up, which
# delays a cluster of channel flip-flops by several nanoseconds. The delay
# must stay under half a sample period, or the skew check takes the late
# sinks for inverted ones and stops before its insertion and skew lines:
# on the 2.1 band 25,000 did that, and 1,000 adds about 5 ns
SPOIL_PIN    = g_channel[0].u_channel.code_acc[0]$$_DFF_PP0_/CLK
SPOIL_FACTOR = 1000

$(TIMING_DIR)/cmc_band_bad.spef: $(FLAT_BAND_VIEWS)/cmc_band.spef scripts/spoil_spef.tcl tools/tools.mk
	@mkdir -p $(TIMING_DIR)
	tclsh scripts/spoil_spef.tcl $< $@ '$(SPOIL_PIN)' $(SPOIL_FACTOR)

# Both checks must fail on the spoiled band, on the sample clocks that pass
# on the real one
cmc_chip-flat-timing-bad: $(FLAT_INPUTS) scripts/flat_timing.tcl $(TIMING_DIR)/cmc_band_bad.spef
	@corner=slow; mode=func; log=$(TIMING_DIR)/flat_bad.log; \
	if $(call FLAT_ENV,$(TIMING_DIR)/cmc_band_bad.spef) \
	  $(PNR_EXE) -no_init -threads $(THREADS) -exit scripts/flat_timing.tcl > $$log 2>&1; then \
	  echo "flat timing passed a band with a spoiled clock net"; exit 1; fi; \
	grep "^flat: slow func hold wns" $$log; \
	grep "^flat: slow func hold group adc.*FAIL" $$log \
	  || { echo "flat timing missed the spoiled sample clock"; exit 1; }

cmc_chip-skew-bad: $(FLAT_INPUTS) scripts/clock_skew.tcl $(TIMING_DIR)/cmc_band_bad.spef
	@corner=slow; mode=func; log=$(TIMING_DIR)/skew_bad.log; \
	if $(call FLAT_ENV,$(TIMING_DIR)/cmc_band_bad.spef) \
	  $(PNR_EXE) -no_init -threads $(THREADS) -exit scripts/clock_skew.tcl > $$log 2>&1; then \
	  echo "skew check passed a band with a spoiled clock net"; exit 1; fi; \
	grep "^clock: slow func adc.* insertion .*FAIL" $$log \
	  || { echo "insertion check missed the spoiled sample clock"; exit 1; }; \
	grep "^clock: slow func adc.* skew .*FAIL" $$log \
	  || { echo "skew check missed the spoiled sample clock"; exit 1; }

# ----------------------------------------------------------------------------
# Flat timing with the metal fill
# ----------------------------------------------------------------------------

# The chip's fill is drawn into the sealed GDS after routing, so neither
# level's SPEF holds it. Its squares are loaded into copies of the routed
# databases as ground wires and extracted again: the chip with all fill in
# the die, each band with the fill over its copy in its own coordinates.
FILL_DIR          = $(TIMING_DIR)/fill
FILL_GDS         ?= $(ROUTED_GDS_DIR)/cmc_chip.gds
FILL_CHIP_RESULTS = $(call routed_results,cmc_chip)
FILL_BAND_RESULTS = $(call routed_results,cmc_band)
FILL_MARGIN_UM    = 5.0
FILL_THREADS      = 4
FILL_INPUTS       = $(FILL_GDS) $(FLAT_CHIP_VIEWS)/cmc_chip.def $(FLAT_CHIP_VIEWS)/cmc_chip.gds \
                    $(FLAT_BAND_VIEWS)/cmc_band.gds \
                    $(FILL_CHIP_RESULTS)/6_final.odb $(FILL_CHIP_RESULTS)/6_final.sdc \
                    $(FILL_BAND_RESULTS)/6_final.odb $(FILL_BAND_RESULTS)/6_final.sdc \
                    $(FLAT_BAND_VIEWS)/cmc_band_slow.lib $(FLAT_BAND_VIEWS)/cmc_band_fast.lib

# The extraction reads the cells' Liberty, so each level gets the files of its
# flow's final report: the platform's copies of the cell and pad libraries in
# releases 1.x, the kit's in the 143.22 MHz grade. Only then does the plain
# extraction equal the hand-off SPEF.
FILL_CELL_LIBS = $(if $(GRADE),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib,$(PLATFORM_DIR)/lib)
FILL_IO_LIBS   = $(if $(GRADE),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib,$(PLATFORM_DIR)/lib)
FILL_CHIP_SLOW_LIBS = $(FILL_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib $(FLAT_BAND_VIEWS)/cmc_band_slow.lib \
                      $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
                      $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                      $(FILL_IO_LIBS)/sg13g2_io_slow_1p08V_3p0V_125C.lib
FILL_CHIP_FAST_LIBS = $(FILL_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(FLAT_BAND_VIEWS)/cmc_band_fast.lib \
                      $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
                      $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                      $(FILL_IO_LIBS)/sg13g2_io_fast_1p32V_3p6V_m40C.lib
FILL_BAND_SLOW_LIBS = $(FILL_CELL_LIBS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
                      $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
FILL_BAND_FAST_LIBS = $(FILL_CELL_LIBS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
                      $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# The chip's pad nets read as open to the extractor, so its final report
# extracts with connection faults allowed, and so does this one
FILL_CHIP_EXTRACT_OPTIONS = -allow_connection_faults

# $(1) level (chip or a band instance), $(2) database, $(3) SDC, $(4) slow and
# $(5) fast libraries, $(6) hand-off SPEF, $(7) extraction options: the plain
# extraction must equal the hand-off SPEF
define FILL_EXTRACT
FILL_SLOW_LIBS="$(4)" FILL_FAST_LIBS="$(5)" FILL_ODB=$(2) FILL_SDC=$(3) \
FILL_RULES=$(PLATFORM_DIR)/rcx_patterns.rules PLATFORM_DIR=$(PLATFORM_DIR) FILL_NET=VSS \
FILL_EXTRACT_OPTIONS="$(7)" FILL_BOXES=$(FILL_DIR)/boxes/$(1).fill \
FILL_PLAIN_SPEF=$(FILL_DIR)/$(1)_plain.spef FILL_SPEF=$(FILL_DIR)/$(1).spef \
$(PNR_EXE) -no_init -threads $(FILL_THREADS) -exit scripts/fill_spef.tcl > $(FILL_DIR)/$(1)_spef.log 2>&1 \
  || { tail -30 $(FILL_DIR)/$(1)_spef.log; exit 1; }; \
grep "^fill: [0-9]* rectangles" $(FILL_DIR)/$(1)_spef.log | sed "s/^fill: /fill: $(1) /"; \
cmp -s $(FILL_DIR)/$(1)_plain.spef $(6) \
  || { echo "fill: FAIL $(1) plain extraction differs from $(6)"; exit 1; }
endef

.PHONY: cmc_chip-fill-timing cmc_chip-fill-timing-bad

# Flat setup and hold on the hand-off SPEFs (plain) and on the extractions
# with fill, from one script; fails if the fill adds no capacitance
cmc_chip-fill-timing: $(FILL_INPUTS) $(FLAT_INPUTS) scripts/fill_extract.py scripts/fill_spef.tcl \
                      scripts/fill_timing.tcl scripts/spef_totals.py
	@rm -rf $(FILL_DIR) && mkdir -p $(FILL_DIR)
	@md5sum $(FILL_INPUTS) $(FLAT_INPUTS) > $(FILL_DIR)/inputs.md5
	@klayout -b -r scripts/fill_extract.py -rd gds=$(FILL_GDS) -rd def=$(FLAT_CHIP_VIEWS)/cmc_chip.def \
	  -rd routed=$(FLAT_CHIP_VIEWS)/cmc_chip.gds -rd band_gds=$(FLAT_BAND_VIEWS)/cmc_band.gds \
	  -rd output=$(FILL_DIR)/boxes -rd margin=$(FILL_MARGIN_UM) > $(FILL_DIR)/boxes.log 2>&1 \
	  || { tail -20 $(FILL_DIR)/boxes.log; exit 1; }
	@grep -E "equal to|GDS instance|rectangles" $(FILL_DIR)/boxes.log
	@$(call FILL_EXTRACT,chip,$(FILL_CHIP_RESULTS)/6_final.odb,$(FILL_CHIP_RESULTS)/6_final.sdc,$(FILL_CHIP_SLOW_LIBS),$(FILL_CHIP_FAST_LIBS),$(FLAT_CHIP_VIEWS)/cmc_chip.spef,$(FILL_CHIP_EXTRACT_OPTIONS))
	@for box in $(FILL_DIR)/boxes/*.fill; do \
	  band=$$(basename $$box .fill); [ $$band = chip ] && continue; \
	  $(call FILL_EXTRACT,$$band,$(FILL_BAND_RESULTS)/6_final.odb,$(FILL_BAND_RESULTS)/6_final.sdc,$(FILL_BAND_SLOW_LIBS),$(FILL_BAND_FAST_LIBS),$(FLAT_BAND_VIEWS)/cmc_band.spef,); \
	done
	@pairs="--pair chip $(FLAT_CHIP_VIEWS)/cmc_chip.spef $(FILL_DIR)/chip.spef"; \
	for box in $(FILL_DIR)/boxes/u_band*.fill; do \
	  band=$$(basename $$box .fill); pairs="$$pairs --pair $$band $(FLAT_BAND_VIEWS)/cmc_band.spef $(FILL_DIR)/$$band.spef"; \
	done; echo "$$pairs" > $(FILL_DIR)/pairs.txt; \
	python3 scripts/spef_totals.py $$pairs > $(FILL_DIR)/capacitance.log 2>&1; status=$$?; \
	grep "^fill:" $(FILL_DIR)/capacitance.log || tail -20 $(FILL_DIR)/capacitance.log; exit $$status
	@status=0; bands=; \
	for box in $(FILL_DIR)/boxes/u_band*.fill; do \
	  band=$$(basename $$box .fill); bands="$$bands FLAT_BAND_SPEF_$$band=$(FILL_DIR)/$$band.spef"; \
	done; \
	for label in plain fill; do for corner in slow fast; do for mode in $(cmc_chip_MODES); do \
	  log=$(FILL_DIR)/$${label}_$${corner}_$$mode.log; \
	  chip_spef=$(FLAT_CHIP_VIEWS)/cmc_chip.spef; band_spefs=; \
	  [ $$label = fill ] && { chip_spef=$(FILL_DIR)/chip.spef; band_spefs="$$bands"; }; \
	  ( $(call FLAT_ENV,$(FLAT_BAND_VIEWS)/cmc_band.spef) FLAT_CHIP_SPEF=$$chip_spef \
	    env $$band_spefs FILL_LABEL=$$label FILL_PATH_NETS=$(FILL_DIR)/$${label}_$${corner}_$$mode.nets \
	    $(PNR_EXE) -no_init -threads $(FILL_THREADS) -exit scripts/fill_timing.tcl > $$log 2>&1 ) || status=1; \
	  grep -E "^fill: .* (wns|worst) " $$log; \
	  grep -q "^fill: PASS $$label $$corner $$mode$$" $$log || { echo "fill: $$label $$corner $$mode failed, see $$log"; status=1; }; \
	done; done; done; \
	awk '$$1 == "fill:" && $$6 == "wns" { wns[$$3 " " $$4 " " $$5, $$2] = $$7; seen[$$3 " " $$4 " " $$5] = 1 } \
	  END { for (key in seen) printf "fill: %-20s wns plain %+.3f fill %+.3f change %+.3f\n", key, \
	    wns[key, "plain"], wns[key, "fill"], wns[key, "fill"] - wns[key, "plain"] }' \
	  $(FILL_DIR)/plain_*.log $(FILL_DIR)/fill_*.log | sort -r; \
	cat $(FILL_DIR)/fill_*.nets > $(FILL_DIR)/paths.nets; \
	python3 scripts/spef_totals.py $$(cat $(FILL_DIR)/pairs.txt) --paths $(FILL_DIR)/paths.nets --top 0 \
	  > $(FILL_DIR)/paths.log 2>&1 || status=1; \
	grep "worst path" $(FILL_DIR)/paths.log || { tail -5 $(FILL_DIR)/paths.log; status=1; }; \
	md5sum --check --quiet $(FILL_DIR)/inputs.md5 || { echo "fill: inputs changed during the run"; status=1; }; \
	exit $$status

# The sealed GDS before fill must fail on its capacitance
FILL_BAD_GDS ?= $(ROUTED_GDS_DIR)/sealed.gds

cmc_chip-fill-timing-bad: $(FILL_BAD_GDS)
	@mkdir -p $(TIMING_DIR)
	@if $(MAKE) --no-print-directory cmc_chip-fill-timing FILL_GDS=$< FILL_DIR=$(TIMING_DIR)/fill_bad \
	  > $(TIMING_DIR)/fill_bad.log 2>&1; then \
	  echo "fill timing passed a GDS without fill"; exit 1; fi
	@grep "^fill: FAIL" $(TIMING_DIR)/fill_bad.log
	@grep -q "^fill: FAIL the filled extraction holds no more capacitance" $(TIMING_DIR)/fill_bad.log \
	  || { echo "fill timing failed on a GDS without fill for another reason"; exit 1; }

# ----------------------------------------------------------------------------
# Integration figures
# ----------------------------------------------------------------------------

FIGURES_LAYOUT = $(FLAT_CHIP_VIEWS)/cmc_chip.def $(FLAT_BAND_VIEWS)/cmc_band.lef

# $(1) chip DEF, $(2) log: distance of each clock pad to the band pins it feeds
define PIN_DISTANCE
python3 scripts/pin_distance.py --def $(1) --lef $(FLAT_BAND_VIEWS)/cmc_band.lef > $(2) 2>&1
endef

.PHONY: cmc_chip-figures cmc_chip-figures-bad

# Figures of the integration notes, from the routed chip timed flat and its DEF
cmc_chip-figures: $(FLAT_INPUTS) $(FIGURES_LAYOUT) scripts/integration_figures.tcl scripts/pin_distance.py
	$(call FLAT_CHECK,scripts/integration_figures.tcl,figures,figures)
	@md5sum $(FIGURES_LAYOUT) > $(TIMING_DIR)/figures_layout.md5; \
	log=$(TIMING_DIR)/figures_layout.log; status=0; \
	$(call PIN_DISTANCE,$(FLAT_CHIP_VIEWS)/cmc_chip.def,$$log) || status=1; \
	grep "^figures:" $$log || tail -5 $$log; \
	grep -q "^figures: PASS layout$$" $$log || { echo "figures: layout failed, see $$log"; status=1; }; \
	md5sum --check --quiet $(TIMING_DIR)/figures_layout.md5 || { echo "figures: layout inputs changed during the run"; status=1; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------

# One spine SRAM renamed in a copy of the chip netlist, and one band renamed
# in a copy of the DEF
FIGURES_BAD_SRAM = s/u_history_a\.u_sram\([ :]\)/u_history_a.u_sram_spare\1/g
FIGURES_BAD_BAND = s/^    - u_band3 cmc_band /    - u_band3_spare cmc_band /

# The timing figures must fail on the renamed SRAM, and the distances on the
# renamed band
cmc_chip-figures-bad: $(FLAT_INPUTS) $(FIGURES_LAYOUT) scripts/integration_figures.tcl scripts/pin_distance.py
	@mkdir -p $(TIMING_DIR)/figures_bad
	@sed '$(FIGURES_BAD_SRAM)' $(FLAT_CHIP_VIEWS)/cmc_chip.v > $(TIMING_DIR)/figures_bad/cmc_chip.v
	@sed '$(FIGURES_BAD_BAND)' $(FLAT_CHIP_VIEWS)/cmc_chip.def > $(TIMING_DIR)/figures_bad/cmc_chip.def
	@for file in cmc_chip.v cmc_chip.def; do \
	  if cmp -s $(FLAT_CHIP_VIEWS)/$$file $(TIMING_DIR)/figures_bad/$$file; then \
	    echo "figures: the rename found nothing to change in $$file"; exit 1; fi; \
	done
	@corner=slow; mode=func; log=$(TIMING_DIR)/figures_bad.log; \
	if $(call FLAT_ENV,$(FLAT_BAND_VIEWS)/cmc_band.spef) \
	  FLAT_CHIP_NETLIST=$(TIMING_DIR)/figures_bad/cmc_chip.v \
	  $(PNR_EXE) -no_init -threads $(THREADS) -exit scripts/integration_figures.tcl > $$log 2>&1; then \
	  echo "figures passed a chip with a renamed SRAM"; exit 1; fi; \
	grep "^figures: FAIL" $$log; \
	grep -q "^figures: FAIL slow func M7 no SRAM u_history_a.u_sram$$" $$log \
	  || { echo "figures missed the renamed SRAM"; exit 1; }
	@log=$(TIMING_DIR)/figures_bad_layout.log; \
	if $(call PIN_DISTANCE,$(TIMING_DIR)/figures_bad/cmc_chip.def,$$log); then \
	  echo "distances passed a DEF without u_band3"; exit 1; fi; \
	cat $$log; \
	grep -q "^figures: FAIL layout no instance u_band3 " $$log \
	  || { echo "distances missed the renamed band"; exit 1; }
	@echo "figures fail on a renamed SRAM and on a renamed band, as they must"

# ----------------------------------------------------------------------------
# Patch synthesis onto the spare cells' types
# ----------------------------------------------------------------------------

# $(1) patch Verilog, $(2) top, $(3) netlist, $(4) log, $(5) cells kept (regex),
# $(6) constraints: every other cell of the kit's library is barred
define PATCH_SYNTH_RUN
$(SYNTH_EXE) --top $(2) --lib $(STDCELL_SLOW_LIB) --lef $(TECH_LEF) --lef $(STDCELL_LEF) --sdc $(6) \
  $$(sed -n 's/^[[:space:]]*cell[[:space:]]*([[:space:]]*"\{0,1\}\(sg13g2_[a-z0-9_]*\).*/\1/p' $(STDCELL_SLOW_LIB) \
     | grep -v -x -E '$(5)' | sed 's/^/--dont-use /') \
  -o $(3) $(1) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
endef
