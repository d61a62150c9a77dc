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
SYNTH_NETLIST='$(abspath $(BUILD)/$(1)/synth/netlist.v)' \
SYNTH_STAGES='$(abspath $(BUILD)/$(1)/synth/stages)' \
SYNTH_REPORT='$(abspath $(BUILD)/$(1)/synth/cells.txt)' \
SYNTH_THREADS='$(THREADS)' \
$(SYNTH_EXE) tools/synth.tcl > $(BUILD)/$(1)/synth/synth.log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/synth/synth.log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout tool takes OpenROAD's command line, scripts and make flow
PNR_EXE := /usr/local/bin/laypnr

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
$(SYNTH_EXE) ref --top $($(1)_TOP) --lib $(STDCELL_SLOW_LIB) $(foreach lib,$($(1)_SLOW_LIBS),--lib $(lib)) \
  $(foreach dir,$($(1)_INCLUDE),-I $(abspath $(dir))) \
  $(foreach port,$($(1)_SCAN_OUTPUTS),--remove-port $(port)) \
  --findings $(2)/in/reference.findings -o $(2)/in/reference.v $(abspath $($(1)_RTL)) \
  > $(2)/reference.log 2>&1 || { tail -30 $(2)/reference.log; exit 1; }
endef

# $(1) level, $(2) work folder: registers free, scan held off, macros compared at their pins
define EQUIV_JOB
{ echo "input_paths:"; \
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
  echo "verilog_design1_top: '$($(1)_TOP)'"; \
  echo "verilog_design2_top: '$($(1)_TOP)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(STDCELL_SLOW_LIB) $($(1)_SLOW_LIBS),'$(lib)'))]"; \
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
