# Tool programs and their rules, included by the Makefile

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

TOOL_THREADS ?= 4

.PHONY: tool-check

tool-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTH_EXE) --version | head -1
	@$(PNR_EXE) -version | head -1
	@$(SIM_EXE) --version | head -1
	@$(EQUIV_EXE) --version | head -1

# Synthesis
# The stamp holds a hash of every input and setting. Its date moves only when that hash changes,
# so a checkout or a touch that leaves the contents alone does not start a new synthesis.
DESIGN ?= hce
BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_SDC ?= constraints/hce_func.sdc
# A product's RTL is every file but the other products' top modules, with the package first.
PRODUCT_TOPS ?= rtl/hce_c8.sv
SYNTH_RTL ?= rtl/hce_pkg.sv $(filter-out rtl/hce_pkg.sv $(filter-out rtl/$(DESIGN).sv,$(PRODUCT_TOPS)),$(sort $(wildcard rtl/*.sv)))
SYNTH_INPUTS = $(SYNTH_RTL) $(SYNTH_SDC) tools/synth.tcl tools/tools.mk
NUM_CONTEXTS ?=

.PHONY: synth equiv tools-stamp-always

synth: $(SYNTH_DIR)/$(DESIGN).v

tools-stamp-always: ;

$(SYNTH_DIR)/inputs.sha256: tools-stamp-always
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); $(SYNTH_EXE) --version; echo "NUM_CONTEXTS=$(NUM_CONTEXTS)"; $(if $(filter-out hce,$(DESIGN)),echo "TOP=$(DESIGN)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/$(DESIGN).v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(SYNTH_SDC) SYNTH_RTL="$(SYNTH_RTL)" SYNTH_TOP=$(DESIGN) \
	SYNTH_THREADS=$(TOOL_THREADS) NUM_CONTEXTS=$(NUM_CONTEXTS) \
	$(SYNTH_EXE) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cell_counts.txt

# Equivalence of a netlist against the RTL, by default the synthesized one
NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
EQUIV_STAGES ?= $(SYNTH_DIR)/stages
EQUIV_DIR ?= $(BUILD)/equiv/$(basename $(notdir $(NETLIST)))
EQUIV_WALL_S ?= 3600

equiv: $(NETLIST)
	SYNTH_EXE=$(SYNTH_EXE) EQUIV_EXE=$(EQUIV_EXE) EQUIV_WALL_S=$(EQUIV_WALL_S) TOOL_THREADS=$(TOOL_THREADS) \
	NUM_CONTEXTS=$(NUM_CONTEXTS) EQUIV_TOP=$(DESIGN) \
	tools/equiv.sh $(NETLIST) $(EQUIV_STAGES) $(EQUIV_DIR) $(SYNTH_RTL)
