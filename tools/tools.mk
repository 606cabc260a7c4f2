# Tool programs and their rules, included by the Makefile

SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

TOOL_THREADS ?= 4

# Procedures with the router's own options, sourced by the layout's scripts
export HCE_PNR_HOOKS ?= $(CURDIR)/tools/pnr_hooks.tcl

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
# The speed grade hce_1g2 has functional constraints of its own at 833 ps; hce_c8 takes hce's.
SYNTH_SDC ?= constraints/$(if $(filter hce_1g2,$(DESIGN)),hce_1g2,hce)_func.sdc
# A product's RTL is every file but the other products' top modules, with the package first.
PRODUCT_TOPS ?= rtl/hce_c8.sv rtl/hce_1g2.sv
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

# Comparison with an earlier release
# The earlier release's RTL is taken from git and synthesized by the rule above in a folder of
# its own, and eqcheck pairs the registers of the two netlists one to one.
# Release 1.2.1
RELEASE_BASE ?= 1c4d149
RELEASE_DIR ?= $(BUILD)/release_compare
RELEASE_FILES = $(filter %.sv,$(shell git ls-tree --name-only $(RELEASE_BASE) rtl/))
RELEASE_RTL = $(addprefix $(RELEASE_DIR)/base/,rtl/hce_pkg.sv \
  $(filter-out rtl/hce_pkg.sv $(filter-out rtl/$(DESIGN).sv,$(PRODUCT_TOPS)),$(sort $(RELEASE_FILES))))
RELEASE_WALL_S ?= 1800

# eqcheck's list of differing points depends on the thread count. At 8 threads it paired the
# fewest points of hce with registers of other names (4 and 12 paired more, 2 gave no list).
RELEASE_THREADS ?= 8

RELEASE_SUMMARY = python3 tools/release_compare.py $(RELEASE_DIR)/eq $(RELEASE_DIR)/base/rtl rtl \
  --top $(DESIGN) --inputs $(RELEASE_DIR)/base/synth/inputs.sha256 $(SYNTH_DIR)/inputs.sha256 \
  --base "release $(RELEASE_BASE)" --new "the working tree"

.PHONY: release-compare test-release-compare

release-compare: $(SYNTH_DIR)/$(DESIGN).v
	@test -n "$(RELEASE_FILES)" || { echo "MISS: no RTL at $(RELEASE_BASE)"; exit 1; }
	rm -rf $(RELEASE_DIR)/base/rtl
	mkdir -p $(RELEASE_DIR)/base
	git archive $(RELEASE_BASE) rtl | tar -x -C $(RELEASE_DIR)/base
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(RELEASE_DIR)/base/synth SYNTH_RTL="$(RELEASE_RTL)"
	EQUIV_EXE=$(EQUIV_EXE) EQUIV_TOP=$(DESIGN) COMPARE_THREADS=$(RELEASE_THREADS) COMPARE_WALL_S=$(RELEASE_WALL_S) \
	tools/release_compare.sh $(RELEASE_DIR)/base/synth/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).v $(RELEASE_DIR)/eq
	@$(RELEASE_SUMMARY) > $(RELEASE_DIR)/summary.txt; status=$$?; cat $(RELEASE_DIR)/summary.txt; exit $$status

# The summary must read the last run's report, and fail on a cut copy of it, on a copy without
# its diagnosis and on a run without an exit status.
RELEASE_TEST = $(RELEASE_DIR)/test
RELEASE_REPORT = $(RELEASE_DIR)/eq/report.json

test-release-compare:
	@test -s $(RELEASE_REPORT) || { echo "MISS: no report of make release-compare at $(RELEASE_REPORT)"; exit 1; }
	@rm -rf $(RELEASE_TEST) && mkdir -p $(RELEASE_TEST)
	@$(RELEASE_SUMMARY) > $(RELEASE_TEST)/whole.log || { cat $(RELEASE_TEST)/whole.log; exit 1; }
	@head -c $$(( $$(stat -c %s $(RELEASE_REPORT)) / 2 )) $(RELEASE_REPORT) > $(RELEASE_TEST)/cut.json
	@! $(RELEASE_SUMMARY) --report $(RELEASE_TEST)/cut.json > $(RELEASE_TEST)/cut.log
	@grep "^MISS: " $(RELEASE_TEST)/cut.log
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["diagnosis"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(RELEASE_REPORT) $(RELEASE_TEST)/no_diagnosis.json
	@! $(RELEASE_SUMMARY) --report $(RELEASE_TEST)/no_diagnosis.json > $(RELEASE_TEST)/no_diagnosis.log
	@grep "^MISS: " $(RELEASE_TEST)/no_diagnosis.log
	@: > $(RELEASE_TEST)/empty.status
	@! $(RELEASE_SUMMARY) --status $(RELEASE_TEST)/empty.status > $(RELEASE_TEST)/no_status.log
	@grep "^MISS: " $(RELEASE_TEST)/no_status.log
	@echo "test-release-compare: the report was read, and the cut report, the report without its diagnosis" \
	  "and the run without an exit status were rejected"
