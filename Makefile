# Dresden-HCE build

SHELL := /bin/bash

# Product: hce (release 1.0, six contexts), hce_c8 (eight contexts) or the
# speed grade hce_1g2 (hce at 833 ps), each with its own build folder
DESIGN ?= hce
BUILD ?= $(if $(filter hce,$(DESIGN)),build,build/$(DESIGN))

TOOLS_MK ?= tools/tools.mk
include $(TOOLS_MK)

NUM_CORES ?= 8
FLOW_NETLIST ?= $(SYNTH_DIR)/$(DESIGN).v
# The speed grade's constraints are hce's at 833 ps, written by make speed-grade-sdc;
# hce_c8 takes hce's.
SDC_PREFIX = constraints/$(if $(filter hce_1g2,$(DESIGN)),hce_1g2,hce)
FLOW_SDC ?= $(firstword $(wildcard $(SDC_PREFIX)_flow.sdc) $(SDC_PREFIX)_func.sdc)
# The product whose settings the layout reads (outline, pins, macros, grid):
# the speed grade is laid out as hce, under its own name and top module, so
# the flow's settings and stage inputs stay as they are for hce and hce_c8.
FLOW_PRODUCT = $(if $(filter hce_1g2,$(DESIGN)),hce,$(DESIGN))
FLOW_NAME = $(if $(filter-out $(FLOW_PRODUCT),$(DESIGN)),DESIGN_NAME=$(DESIGN) DESIGN_NICKNAME=$(DESIGN))
FLOW_WORK ?= $(CURDIR)/$(BUILD)/flow
PICTURE_EXE ?= openroad

FLOW_INPUTS = $(FLOW_WORK)/inputs
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/$(DESIGN)
FLOW_FILES = flow/config.mk flow/pin_order.txt $(wildcard flow/*.tcl)

# The stock flow would rebuild its synthesis stage on every call, so its two
# outputs are staged here and marked old for it. Its stages share files, so it
# runs one job at a time even under make -j.
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_INPUTS)/config.mk WORK_HOME=$(FLOW_WORK) HCE_DESIGN=$(FLOW_PRODUCT) $(FLOW_NAME) \
  OPENROAD_EXE=$(shell command -v $(PNR_EXE)) NUM_CORES=$(NUM_CORES) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-inputs floorplan place place-detail ci-flow flow-picture check-floorplan test-check-floorplan

# Inputs are copied only when their content differs, so a stage is redone
# only when what it reads has changed.
flow-inputs: $(FLOW_NETLIST) $(FLOW_SDC)
	@mkdir -p $(FLOW_INPUTS) $(FLOW_RESULTS)
	@for file in $(FLOW_FILES); do \
	  cmp -s $$file $(FLOW_INPUTS)/$$(basename $$file) || cp $$file $(FLOW_INPUTS)/; \
	done
	@cmp -s $(FLOW_NETLIST) $(FLOW_INPUTS)/hce.v || cp $(FLOW_NETLIST) $(FLOW_INPUTS)/hce.v
	@cmp -s $(FLOW_SDC) $(FLOW_INPUTS)/hce.sdc || cp $(FLOW_SDC) $(FLOW_INPUTS)/hce.sdc
	@cmp -s $(FLOW_INPUTS)/hce.v $(FLOW_RESULTS)/1_2_yosys.v || cp -p $(FLOW_INPUTS)/hce.v $(FLOW_RESULTS)/1_2_yosys.v
	@cmp -s $(FLOW_INPUTS)/hce.sdc $(FLOW_RESULTS)/1_2_yosys.sdc || cp -p $(FLOW_INPUTS)/hce.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: flow-inputs
	$(ORFS) $(FLOW_RESULTS)/2_floorplan.odb

place: flow-inputs
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb

# The flow's placed database after resizing and detailed placement, which the
# clock tree stage reads
place-detail: flow-inputs
	$(ORFS) $(FLOW_RESULTS)/3_place.odb

# placed design: checks, DEF and netlist for sign-off and equivalence
$(FLOW_WORK)/$(DESIGN)_placed.def: $(FLOW_RESULTS)/3_3_place_gp.odb flow/placed.tcl
	FLOW_WORK=$(FLOW_WORK) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/placed.tcl RUN_LOG_NAME_STEM=3_placed

$(FLOW_WORK)/%.png: $(FLOW_WORK)/%.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init flow/picture.tcl \
	  > $(FLOW_WORK)/$*_picture.log 2>&1

flow-picture: $(FLOW_WORK)/$(DESIGN)_placed.png

check-floorplan: $(FLOW_WORK)/$(DESIGN)_placed.def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk --pin-order flow/pin_order.txt \
	  --floorplan-log $(FLOW_LOGS)/base/2_1_floorplan.log --design $(FLOW_PRODUCT)

# The check must reject a floorplan that breaks its rules, and name each fault.
test-check-floorplan:
	@! python3 scripts/check_floorplan.py --def tests/cases/bad_floorplan.def \
	    --config flow/config.mk --pin-order tests/cases/bad_pin_order.txt > $(FLOW_WORK)/bad_floorplan.log
	@for miss in "die ratio" "not the fixed outline" "bank_a has no halo" "orientation MX" "on the east edge" \
	    "out of order" "ingress pin" "chain 0 does not run"; do \
	  grep -q "MISS.*$$miss" $(FLOW_WORK)/bad_floorplan.log || { echo "check_floorplan missed: $$miss"; exit 1; }; \
	done
	@echo "check_floorplan rejected the bad floorplan"

# Distance of the lookup unit's hash, request and return registers from the
# station banks, on the placed design
LOOKUP_PREFIX = $(if $(filter-out hce,$(DESIGN)),u_hce.)

.PHONY: lookup-place

lookup-place: $(FLOW_WORK)/$(DESIGN)_placed.def
	python3 scripts/lookup_place.py $< $(if $(LOOKUP_PREFIX),--prefix $(LOOKUP_PREFIX))
	@grep -h "^lookup: bank" $(FLOW_LOGS)/base/3_placed.log

# Constraints of the speed grade hce_1g2: hce's functional, layout and view
# constraints at 833 ps, with the scan ports at 20% of the period and every
# other budget in picoseconds as in hce. The files are committed with this
# generator; the test writes them again and must find them unchanged, and must
# see a source that it cannot convert refused.
SPEED_GRADE_PERIOD = 833
SPEED_GRADE_SDC = func flow views
SPEED_GRADE_TEST = build/hce_1g2/sdc
period_sdc = python3 scripts/period_sdc.py constraints/hce_$(1).sdc $(2) --period $(SPEED_GRADE_PERIOD) \
  --product hce_1g2 $(if $(filter views,$(1)),--scan-lines 0)

.PHONY: speed-grade-sdc test-speed-grade-sdc

speed-grade-sdc:
	@$(foreach mode,$(SPEED_GRADE_SDC),$(call period_sdc,$(mode),constraints/hce_1g2_$(mode).sdc) || exit 1;)

test-speed-grade-sdc:
	@rm -rf $(SPEED_GRADE_TEST) && mkdir -p $(SPEED_GRADE_TEST)
	@$(foreach mode,$(SPEED_GRADE_SDC),$(call period_sdc,$(mode),$(SPEED_GRADE_TEST)/hce_1g2_$(mode).sdc) || exit 1; \
	  cmp constraints/hce_1g2_$(mode).sdc $(SPEED_GRADE_TEST)/hce_1g2_$(mode).sdc \
	  || { echo "MISS: constraints/hce_1g2_$(mode).sdc differs from its generator's output"; exit 1; };)
	@sed 's/-max 200 \[get_ports scan_out\*\]/-max 150 [get_ports scan_out*]/' constraints/hce_func.sdc \
	  > $(SPEED_GRADE_TEST)/scan_budget.sdc
	@! python3 scripts/period_sdc.py $(SPEED_GRADE_TEST)/scan_budget.sdc $(SPEED_GRADE_TEST)/scan_budget_out.sdc \
	  --period $(SPEED_GRADE_PERIOD) --product hce_1g2 > $(SPEED_GRADE_TEST)/scan_budget.log
	@grep -q "MISS: .*scan budget 150 is not 20% of the source's period" $(SPEED_GRADE_TEST)/scan_budget.log \
	  || { echo "period_sdc missed the scan budget that is not 20% of the period"; exit 1; }
	@sed 's/-period 1000/-period 1000 -waveform {0 500}/' constraints/hce_func.sdc > $(SPEED_GRADE_TEST)/waveform.sdc
	@! python3 scripts/period_sdc.py $(SPEED_GRADE_TEST)/waveform.sdc $(SPEED_GRADE_TEST)/waveform_out.sdc \
	  --period $(SPEED_GRADE_PERIOD) --product hce_1g2 > $(SPEED_GRADE_TEST)/waveform.log
	@grep -q "MISS: .*sets a period in a form this script does not convert" $(SPEED_GRADE_TEST)/waveform.log \
	  || { echo "period_sdc missed the clock it cannot convert"; exit 1; }
	@grep -h MISS $(SPEED_GRADE_TEST)/scan_budget.log $(SPEED_GRADE_TEST)/waveform.log
	@echo "test-speed-grade-sdc: the speed grade's constraints match their generator, and the sources it cannot convert were refused"

ci-flow: place
	$(MAKE) --no-print-directory $(FLOW_WORK)/$(DESIGN)_placed.def
	$(MAKE) --no-print-directory check-floorplan test-check-floorplan flow-picture
	$(MAKE) --no-print-directory barred-cells test-barred-cells BARRED_NETLISTS=$(FLOW_WORK)/$(DESIGN)_placed.v

# Layout from the netlist to GDS. The stock flow takes the design through
# clock tree, global and detailed routing to its routed database. The ECO
# stage repairs that database on extracted parasitics, and the flow's final
# stages then write the report, DEF and merged GDS from the ECO's variant.
ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/eco
# The ECO's variant has no earlier stages, so the flow is told that the
# inputs of its 5_route files are old. Marking 5_route.odb itself old would
# also stop the final stages from following a new ECO result.
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco -o $(ECO_RESULTS)/5_3_fillcell.odb -o $(ECO_RESULTS)/5_1_grt.sdc

.PHONY: cts global-route route eco layout layout-final layout-picture

cts: flow-inputs
	$(ORFS) $(FLOW_RESULTS)/4_cts.odb

global-route: flow-inputs
	$(ORFS) $(FLOW_RESULTS)/5_1_grt.odb

route: flow-inputs
	$(ORFS) $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc

$(ECO_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.odb flow/eco.tcl flow/hold_repair.tcl $(HCE_PNR_HOOKS)
	@mkdir -p $(ECO_RESULTS)
	HCE_ECO_RESULTS=$(ECO_RESULTS) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  > /dev/null
	@grep "^eco:" $(FLOW_LOGS)/base/5_4_eco.log

eco: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) $@

# The sign-off configuration reads the final DEF and GDS here.
$(FLOW_WORK)/final.def $(FLOW_WORK)/final.gds: $(FLOW_WORK)/final.%: $(ECO_RESULTS)/6_final.gds
	cmp -s $(ECO_RESULTS)/6_final.$* $@ || cp $(ECO_RESULTS)/6_final.$* $@

layout-final: $(FLOW_WORK)/final.def $(FLOW_WORK)/final.gds $(FLOW_WORK)/final.png

layout-picture: $(FLOW_WORK)/final.png

# Each stage is redone only when what it reads has changed.
layout: route
	$(MAKE) --no-print-directory layout-final

# Clock arrivals by branch and hold cells by path class, from the final layout
CLOCK_TABLES = $(FLOW_WORK)/clock

.PHONY: clock-tables test-clock-tables

$(CLOCK_TABLES)/clock_sinks.tsv: $(ECO_RESULTS)/6_final.gds flow/clock_report.tcl
	@mkdir -p $(@D)
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=7_clock_report \
	  HCE_REPORT_DB=$(ECO_RESULTS)/6_final.odb HCE_REPORT_SDC=$(ECO_RESULTS)/5_route.sdc \
	  HCE_REPORT_SPEF=$(ECO_RESULTS)/6_final.spef HCE_REPORT_DIR=$(@D) > /dev/null
	@grep "^clock_report:" $(FLOW_LOGS)/eco/7_clock_report.log

CLOCK_TABLES_SOURCE ?= the final layout in $(FLOW_WORK)

clock-tables: $(CLOCK_TABLES)/clock_sinks.tsv scripts/clock_tables.py
	python3 scripts/clock_tables.py $(CLOCK_TABLES) --source "$(CLOCK_TABLES_SOURCE)" > $(CLOCK_TABLES)/tables.rst

# The same tables on the sign-off's own extraction of the slow and fast
# corners, after make signoff
CLOCK_TABLES_SIGNOFF = $(FLOW_WORK)/clock_signoff
SIGNOFF_PARASITICS = build/signoff/$(DESIGN)/parasitics

.PHONY: clock-tables-signoff

clock-tables-signoff: $(ECO_RESULTS)/6_final.gds flow/clock_report.tcl scripts/clock_tables.py
	@test -s $(SIGNOFF_PARASITICS)/SS.spef && test -s $(SIGNOFF_PARASITICS)/FF.spef \
	  || { echo "MISS: no sign-off extraction in $(SIGNOFF_PARASITICS)"; exit 1; }
	@mkdir -p $(CLOCK_TABLES_SIGNOFF)
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=7_clock_report_signoff \
	  HCE_REPORT_DB=$(ECO_RESULTS)/6_final.odb HCE_REPORT_SDC=$(ECO_RESULTS)/5_route.sdc \
	  HCE_REPORT_SPEF=$(CURDIR)/$(SIGNOFF_PARASITICS)/SS.spef HCE_REPORT_SPEF_FAST=$(CURDIR)/$(SIGNOFF_PARASITICS)/FF.spef \
	  HCE_REPORT_DIR=$(CLOCK_TABLES_SIGNOFF) > /dev/null
	@grep "^clock_report:" $(FLOW_LOGS)/eco/7_clock_report_signoff.log
	python3 scripts/clock_tables.py $(CLOCK_TABLES_SIGNOFF) \
	  --source "the final layout in $(FLOW_WORK) on the sign-off's extraction in $(SIGNOFF_PARASITICS)" \
	  > $(CLOCK_TABLES_SIGNOFF)/tables.rst

# Hold slack of every endpoint at the fast corner on the ECO stage's own
# extraction and on the sign-off's, after make signoff. Each is timed in a
# session of its own with the fast corner alone. The paths can name another
# build's files.
HOLD_GAP_DIR ?= $(FLOW_WORK)/hold_gap
HOLD_GAP_DB ?= $(ECO_RESULTS)/6_final.odb
HOLD_GAP_SDC ?= $(ECO_RESULTS)/5_route.sdc
HOLD_GAP_SPEF ?= $(SIGNOFF_PARASITICS)/FF.spef
HOLD_GAP_REPORT ?= $(SIGNOFF_TIMING)/func/FF/sta.tsv
HOLD_GAP_SOURCE ?= $(HOLD_GAP_DB) on the ECO stage's extraction and on $(HOLD_GAP_SPEF)
HOLD_GAP = python3 scripts/hold_gap.py $(HOLD_GAP_DIR)/eco.tsv $(HOLD_GAP_DIR)/signoff.tsv
# The flow's settings come from flow/config.mk itself, so that the build's staged inputs stay as they are.
HOLD_GAP_RUN = $(ORFS_ECO) DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(TOOL_THREADS) CORNERS=fast \
  run RUN_SCRIPT=$(CURDIR)/flow/hold_gap.tcl HCE_GAP_DB=$(abspath $(HOLD_GAP_DB)) HCE_GAP_SDC=$(abspath $(HOLD_GAP_SDC))

.PHONY: hold-gap test-hold-gap

hold-gap:
	@for file in $(HOLD_GAP_DB) $(HOLD_GAP_SDC) $(HOLD_GAP_SPEF); do \
	  test -s $$file || { echo "MISS: no $$file"; exit 1; }; \
	done
	@mkdir -p $(HOLD_GAP_DIR)
	$(HOLD_GAP_RUN) RUN_LOG_NAME_STEM=7_hold_gap_eco HCE_GAP_SPEF=eco HCE_GAP_TABLE=$(abspath $(HOLD_GAP_DIR))/eco.tsv > /dev/null
	$(HOLD_GAP_RUN) RUN_LOG_NAME_STEM=7_hold_gap_signoff HCE_GAP_SPEF=$(abspath $(HOLD_GAP_SPEF)) \
	  HCE_GAP_TABLE=$(abspath $(HOLD_GAP_DIR))/signoff.tsv > /dev/null
	@grep -h "^hold_gap:" $(FLOW_LOGS)/eco/7_hold_gap_eco.log $(FLOW_LOGS)/eco/7_hold_gap_signoff.log
	$(HOLD_GAP) $(if $(wildcard $(HOLD_GAP_REPORT)),--signoff-report $(HOLD_GAP_REPORT)) --source "$(HOLD_GAP_SOURCE)" \
	  > $(HOLD_GAP_DIR)/hold_gap.rst

# Tables that cannot be read, have no rows, or lack endpoints of the other must fail.
HOLD_GAP_BAD = $(HOLD_GAP_DIR)/bad

test-hold-gap:
	@test -s $(HOLD_GAP_DIR)/eco.tsv && test -s $(HOLD_GAP_DIR)/signoff.tsv \
	  || { echo "MISS: no tables of make hold-gap in $(HOLD_GAP_DIR)"; exit 1; }
	@rm -rf $(HOLD_GAP_BAD) && mkdir -p $(HOLD_GAP_BAD)
	@$(HOLD_GAP) > $(HOLD_GAP_BAD)/whole.log 2>&1 || { cat $(HOLD_GAP_BAD)/whole.log; exit 1; }
	@sed '2s/\t[^\t]*$$/\tnone/' $(HOLD_GAP_DIR)/signoff.tsv > $(HOLD_GAP_BAD)/number.tsv
	@! python3 scripts/hold_gap.py $(HOLD_GAP_DIR)/eco.tsv $(HOLD_GAP_BAD)/number.tsv > $(HOLD_GAP_BAD)/number.log
	@grep -q "MISS: .* has a slack that is not a number" $(HOLD_GAP_BAD)/number.log \
	  || { echo "hold_gap missed the slack that is no number"; exit 1; }
	@head -1 $(HOLD_GAP_DIR)/signoff.tsv > $(HOLD_GAP_BAD)/empty.tsv
	@! python3 scripts/hold_gap.py $(HOLD_GAP_DIR)/eco.tsv $(HOLD_GAP_BAD)/empty.tsv > $(HOLD_GAP_BAD)/empty.log
	@grep -q "MISS: .* has no rows" $(HOLD_GAP_BAD)/empty.log || { echo "hold_gap missed the empty table"; exit 1; }
	@sed '2,11d' $(HOLD_GAP_DIR)/signoff.tsv > $(HOLD_GAP_BAD)/short.tsv
	@! python3 scripts/hold_gap.py $(HOLD_GAP_DIR)/eco.tsv $(HOLD_GAP_BAD)/short.tsv > $(HOLD_GAP_BAD)/short.log 2>&1
	@grep -q "MISS: 10 endpoints are in one table alone" $(HOLD_GAP_BAD)/short.log \
	  || { echo "hold_gap missed the endpoints of one table alone"; exit 1; }
	@grep -h MISS $(HOLD_GAP_BAD)/number.log $(HOLD_GAP_BAD)/empty.log $(HOLD_GAP_BAD)/short.log
	@echo "test-hold-gap: the tables were read, and the slack that is no number, the empty table and the table" \
	  "without 10 endpoints were rejected"

# Each scan chain's end as chosen after the tree against the sign-off's
# extraction; a log cut before the chain ends must fail.
CHAIN_ENDS_SINKS ?= $(CLOCK_TABLES_SIGNOFF)/clock_sinks.tsv

.PHONY: chain-ends test-chain-ends

chain-ends:
	python3 scripts/chain_ends.py $(FLOW_LOGS)/base/4_1_cts.log $(CHAIN_ENDS_SINKS) \
	  --source "the clock tree stage's log and $(CHAIN_ENDS_SINKS)" > $(FLOW_WORK)/chain_ends.rst

test-chain-ends:
	@mkdir -p $(FLOW_WORK)/bad_chain_ends
	@sed '/^scan: chain 9 ends/,$$d' $(FLOW_LOGS)/base/4_1_cts.log > $(FLOW_WORK)/bad_chain_ends/cut.log
	@! python3 scripts/chain_ends.py $(FLOW_WORK)/bad_chain_ends/cut.log $(CHAIN_ENDS_SINKS) > $(FLOW_WORK)/bad_chain_ends/cut.txt
	@grep -q "MISS: .* names no end for chains 9, 10" $(FLOW_WORK)/bad_chain_ends/cut.txt \
	  || { echo "chain_ends missed the cut log"; exit 1; }
	@cat $(FLOW_WORK)/bad_chain_ends/cut.txt
	@echo "test-chain-ends: the cut log was rejected"

# A table with a row that is no number, and hold cells on no early path, must fail.
test-clock-tables: $(CLOCK_TABLES)/clock_sinks.tsv
	@rm -rf $(CLOCK_TABLES)/bad && mkdir -p $(CLOCK_TABLES)/bad
	@sed '2s/\t[0-9.]*\t[0-9.]*$$/\tlate\tearly/' $(CLOCK_TABLES)/clock_sinks.tsv > $(CLOCK_TABLES)/bad/clock_sinks.tsv
	@cp $(CLOCK_TABLES)/hold_cells.tsv $(CLOCK_TABLES)/bad/
	@! python3 scripts/clock_tables.py $(CLOCK_TABLES)/bad > $(CLOCK_TABLES)/bad/number.log
	@grep -q "MISS: .* has a row that is not a number" $(CLOCK_TABLES)/bad/number.log \
	  || { echo "clock_tables missed the row that is no number"; exit 1; }
	@cp $(CLOCK_TABLES)/clock_sinks.tsv $(CLOCK_TABLES)/bad/
	@sed '2s/^\([^\t]*\t[^\t]*\t[^\t]*\t[^\t]*\t\)[^\t]*\t[^\t]*/\1-\t-/' $(CLOCK_TABLES)/hold_cells.tsv \
	  > $(CLOCK_TABLES)/bad/hold_cells.tsv
	@! python3 scripts/clock_tables.py $(CLOCK_TABLES)/bad > $(CLOCK_TABLES)/bad/path.log
	@grep -q "MISS: 1 hold cells lie on no early path" $(CLOCK_TABLES)/bad/path.log \
	  || { echo "clock_tables missed the hold cell on no path"; exit 1; }
	@grep -h MISS $(CLOCK_TABLES)/bad/number.log $(CLOCK_TABLES)/bad/path.log
	@echo "test-clock-tables: the bad tables were rejected"

# Worst register paths of the last sign-off run, and the congestion after global route
SIGNOFF_TIMING = build/signoff/$(DESIGN)/timing
WORST_PATH_REPORTS = func-SS-setup=$(SIGNOFF_TIMING)/func/SS/setup.rpt shift-SS-setup=$(SIGNOFF_TIMING)/shift/SS/setup.rpt \
  func-FF-hold=$(SIGNOFF_TIMING)/func/FF/hold.rpt shift-FF-hold=$(SIGNOFF_TIMING)/shift/FF/hold.rpt

.PHONY: worst-paths test-worst-paths

worst-paths:
	@python3 scripts/worst_paths.py --route-log $(FLOW_LOGS)/base/5_1_grt.log $(WORST_PATH_REPORTS) \
	  | tee $(FLOW_WORK)/worst_paths.txt

# A report cut off before its first register path, and a missing one, must fail.
test-worst-paths:
	@mkdir -p $(FLOW_WORK)/bad_paths
	@sed '/^Path Group: clk/,$$d' $(SIGNOFF_TIMING)/func/SS/setup.rpt > $(FLOW_WORK)/bad_paths/setup.rpt
	@! python3 scripts/worst_paths.py cut=$(FLOW_WORK)/bad_paths/setup.rpt > $(FLOW_WORK)/bad_paths/cut.log
	@grep -q "MISS: .* has no path of group clk" $(FLOW_WORK)/bad_paths/cut.log \
	  || { echo "worst_paths missed the cut report"; exit 1; }
	@! python3 scripts/worst_paths.py missing=$(FLOW_WORK)/bad_paths/none.rpt > $(FLOW_WORK)/bad_paths/missing.log
	@grep -q "MISS: cannot read" $(FLOW_WORK)/bad_paths/missing.log || { echo "worst_paths missed the missing report"; exit 1; }
	@cat $(FLOW_WORK)/bad_paths/cut.log $(FLOW_WORK)/bad_paths/missing.log
	@echo "test-worst-paths: the cut and the missing report were rejected"

# Hand-off views for integration: GDS, abstract LEF, a Liberty view for each
# corner and mode, netlist, SPEF and the constraints of both modes
HANDOFF ?= $(CURDIR)/$(BUILD)/handoff
HANDOFF_WORK ?= $(FLOW_WORK)/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_LIBS = $(HANDOFF_CORNERS:%=$(DESIGN)_%.lib) $(HANDOFF_CORNERS:%=$(DESIGN)_shift_%.lib)
HANDOFF_FILES = $(DESIGN).gds $(DESIGN).v $(DESIGN).spef $(DESIGN).lef $(HANDOFF_LIBS) $(DESIGN)_func.sdc $(DESIGN)_shift.sdc
HANDOFF_CLOCK = clk
HANDOFF_RESET = rst_n
ORFS_HANDOFF = $(ORFS_ECO) run TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
ORFS_VIEWS = $(ORFS_HANDOFF) RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl HCE_HANDOFF=$(HANDOFF)
# The block's constraints of each mode and those of its views: the speed
# grade's functional ones at 833 ps, the shift ones those of every product
BLOCK_SDC_func = $(SDC_PREFIX)_func.sdc
BLOCK_SDC_shift = constraints/hce_shift.sdc
VIEWS_SDC_func = $(SDC_PREFIX)_views.sdc
VIEWS_SDC_shift = constraints/hce_views_shift.sdc
# The views of release 1.0 were written without the block's on-chip variation;
# test-handoff-compare writes them so again, from a copy of these constraints
# without the derates, and must see them fail.
HANDOFF_VIEWS_SDC_func = $(CURDIR)/$(VIEWS_SDC_func)
HANDOFF_VIEWS_SDC_shift = $(CURDIR)/$(VIEWS_SDC_shift)
# Views and arrivals are measured on the sign-off's extraction of each corner,
# and the arrivals at the register that the sign-off chose as its reference
# there, so that a view reads the boundary as the flat sign-off does.
HANDOFF_SIGNOFF_CORNER_slow = SS
HANDOFF_SIGNOFF_CORNER_typical = TT
HANDOFF_SIGNOFF_CORNER_fast = FF
HANDOFF_SPEF = $(CURDIR)/build/signoff/$(DESIGN)/parasitics/$(HANDOFF_SIGNOFF_CORNER_$(1)).spef
HANDOFF_REFERENCE = grep -m1 -o -P 'reference_pin\tpins:\K[^\t]+' $(SIGNOFF_TIMING)/$(2)/$(HANDOFF_SIGNOFF_CORNER_$(1))/sta.tsv

.PHONY: handoff handoff-files

handoff: layout
	$(MAKE) --no-print-directory handoff-files

handoff-files: $(HANDOFF_FILES:%=$(HANDOFF)/%)
	@ls -l $^

$(HANDOFF)/$(DESIGN).gds: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN).spef: $(HANDOFF)/$(DESIGN).%: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.$* $@

$(HANDOFF)/$(DESIGN).lef: $(ECO_RESULTS)/6_final.gds flow/handoff.tcl
	@mkdir -p $(@D)
	HCE_VIEW=lef $(ORFS_VIEWS) RUN_LOG_NAME_STEM=7_view_lef > /dev/null

$(HANDOFF)/$(DESIGN)_shift_%.lib: $(ECO_RESULTS)/6_final.gds flow/handoff.tcl $(VIEWS_SDC_shift)
	@mkdir -p $(@D)
	test -s $(call HANDOFF_SPEF,$*)
	HCE_VIEW=liberty HCE_VIEW_MODE=shift HCE_VIEWS_SDC=$(HANDOFF_VIEWS_SDC_shift) $(ORFS_VIEWS) CORNERS=$* \
	  HCE_SPEF=$(call HANDOFF_SPEF,$*) RUN_LOG_NAME_STEM=7_view_shift_$* > /dev/null

$(HANDOFF)/$(DESIGN)_%.lib: $(ECO_RESULTS)/6_final.gds flow/handoff.tcl $(VIEWS_SDC_func)
	@mkdir -p $(@D)
	test -s $(call HANDOFF_SPEF,$*)
	HCE_VIEW=liberty HCE_VIEW_MODE=func HCE_VIEWS_SDC=$(HANDOFF_VIEWS_SDC_func) $(ORFS_VIEWS) CORNERS=$* \
	  HCE_SPEF=$(call HANDOFF_SPEF,$*) RUN_LOG_NAME_STEM=7_view_$* > /dev/null

# The block's constraints count the port budgets from the clock arrival at a
# reference register, which only the built layout gives. The hand-off copies
# count them from the clock port instead, with that register's early and late
# arrival at each corner measured on the final layout under the constraints of
# the same mode, and the reset's bound shortened by the tree's insertion.
HANDOFF_ARRIVALS_func = $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/clock_arrival_func_%.txt)
HANDOFF_ARRIVALS_shift = $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/clock_arrival_shift_%.txt)

define HANDOFF_ARRIVAL_RULE
$$(HANDOFF_WORK)/clock_arrival_$(1)_%.txt: $$(ECO_RESULTS)/6_final.gds flow/handoff_sdc.tcl $(BLOCK_SDC_$(1))
	@mkdir -p $$(@D)
	test -s $$(call HANDOFF_SPEF,$$*)
	$$(call HANDOFF_REFERENCE,$$*,$(1)) > $$@.reference || \
	  { echo "no reference register in the sign-off's $(1) table at $$*"; exit 1; }
	$$(ORFS_HANDOFF) RUN_SCRIPT=$$(CURDIR)/flow/handoff_sdc.tcl CORNERS=$$* RUN_LOG_NAME_STEM=7_arrival_$(1)_$$* \
	  HCE_BLOCK_SDC=$$(CURDIR)/$(BLOCK_SDC_$(1)) HCE_MODE=$(1) HCE_CLOCK=$$(HANDOFF_CLOCK) \
	  HCE_RESET=$$(HANDOFF_RESET) HCE_ARRIVAL_REPORT=$$@ HCE_SPEF=$$(call HANDOFF_SPEF,$$*) \
	  HCE_REFERENCE_FILE=$$@.reference > /dev/null
	@grep "^clock arrival:" $$(FLOW_LOGS)/eco/7_arrival_$(1)_$$*.log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call HANDOFF_ARRIVAL_RULE,$(mode))))

$(HANDOFF)/$(DESIGN)_func.sdc: $(BLOCK_SDC_func)
$(HANDOFF)/$(DESIGN)_shift.sdc: $(BLOCK_SDC_shift)
$(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc: $(HANDOFF)/$(DESIGN)_%.sdc: scripts/handoff_sdc.py \
    $(HANDOFF_ARRIVALS_func) $(HANDOFF_ARRIVALS_shift)
	@mkdir -p $(@D)
	python3 scripts/handoff_sdc.py --sdc $(BLOCK_SDC_$*) --arrival $(HANDOFF_ARRIVALS_$*) \
	  --layout $(ECO_RESULTS)/6_final.odb $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SPEF,$(corner))) --out $@

# Top-level read of the hand-off views: the ports and pins of the netlist,
# views and abstract, then the block in an empty top with each corner's view
# and the constraints of each mode. scan_en is held by case analysis and has no
# arc in the views, and rst_n is bounded by set_max_delay alone. A boundary
# path without a constraint, or with negative slack, fails.
HANDOFF_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
HANDOFF_CELL_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(HANDOFF_KIT_CORNER_$(1))_nldm_220122.lib.gz
HANDOFF_KIT_CORNER_slow = SS
HANDOFF_KIT_CORNER_typical = TT
HANDOFF_KIT_CORNER_fast = FF
HANDOFF_CHECK_DIR ?= $(HANDOFF_WORK)/top
HANDOFF_CHECK_LEF ?= $(HANDOFF)/$(DESIGN).lef
HANDOFF_CHECK_VIEWS ?= $(HANDOFF)
HANDOFF_CHECK_SDC_func ?= $(HANDOFF)/$(DESIGN)_func.sdc
HANDOFF_CHECK_SDC_shift ?= $(HANDOFF)/$(DESIGN)_shift.sdc
HANDOFF_VIEW_func = $(DESIGN)_$(1).lib
HANDOFF_VIEW_shift = $(DESIGN)_shift_$(1).lib
HANDOFF_SLACK_func = slack_$(1).txt
HANDOFF_SLACK_shift = slack_shift_$(1).txt

.PHONY: handoff-check handoff-top-read test-handoff-check

handoff-check: handoff-files
	@$(MAKE) --no-print-directory handoff-top-read

handoff-top-read:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	python3 scripts/handoff_check.py --netlist $(HANDOFF)/$(DESIGN).v --lef $(HANDOFF_CHECK_LEF) --module $(DESIGN) \
	  --lib $(HANDOFF_LIBS:%=$(HANDOFF_CHECK_VIEWS)/%) --pin-order flow/pin_order.txt \
	  --config flow/config.mk --top-netlist $(HANDOFF_CHECK_DIR)/hce_top.v
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  HCE_MODE=$(mode) HCE_CORNER=$(corner) HCE_DESIGN=$(DESIGN) HCE_TECH_LEF=$(HANDOFF_TECH_LEF) HCE_LEF=$(HANDOFF_CHECK_LEF) \
	  HCE_CELL_LIB=$(call HANDOFF_CELL_LIB,$(corner)) HCE_LIB=$(HANDOFF_CHECK_VIEWS)/$(call HANDOFF_VIEW_$(mode),$(corner)) \
	  HCE_TOP_NETLIST=$(HANDOFF_CHECK_DIR)/hce_top.v HCE_SDC=$(HANDOFF_CHECK_SDC_$(mode)) \
	  HCE_CONSTANT_PORTS=scan_en HCE_BOUNDED_PORTS=$(HANDOFF_RESET) \
	  HCE_TOP_REPORT=$(HANDOFF_CHECK_DIR)/$(call HANDOFF_SLACK_$(mode),$(corner)) \
	  $(PNR_EXE) -exit -threads $(TOOL_THREADS) flow/handoff_top.tcl > $(HANDOFF_CHECK_DIR)/top_$(mode)_$(corner).log 2>&1 \
	  || { grep -h "MISS\|rror" $(HANDOFF_CHECK_DIR)/top_$(mode)_$(corner).log; \
	       echo "handoff top: $(mode) at the $(corner) corner failed, see $(HANDOFF_CHECK_DIR)/top_$(mode)_$(corner).log"; exit 1; }; \
	  grep -h "^handoff top:" $(HANDOFF_CHECK_DIR)/top_$(mode)_$(corner).log;))
	@grep -hv "^#" $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/$(call HANDOFF_SLACK_$(mode),$(corner))))

# Each kind of fault must fail the top-level read and be named: a pin taken
# out of the abstract, a pin moved to another layer, a view that does not
# load, outputs left without a budget, a reset without its bound, and a shift
# budget that leaves a negative slack. The constraint writer must refuse a
# budget line that it cannot convert.
HANDOFF_BAD = $(HANDOFF_WORK)/bad

test-handoff-check: handoff-files
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/views
	@sed '/^  PIN ig0_tdata\[5\]$$/,/^  END ig0_tdata\[5\]$$/d' $(HANDOFF)/$(DESIGN).lef > $(HANDOFF_BAD)/no_pin.lef
	@! $(MAKE) --no-print-directory handoff-top-read HANDOFF_CHECK_LEF=$(HANDOFF_BAD)/no_pin.lef \
	    HANDOFF_CHECK_DIR=$(HANDOFF_BAD)/no_pin > $(HANDOFF_BAD)/no_pin.log 2>&1
	@grep -q "MISS: port ig0_tdata\[5\] of the netlist is missing from .*no_pin.lef" $(HANDOFF_BAD)/no_pin.log \
	  || { echo "handoff check missed the pin taken out of the abstract"; exit 1; }
	@sed '/^  PIN eg0_tdata\[3\]$$/,/^  END eg0_tdata\[3\]$$/s/LAYER M7 ;/LAYER M6 ;/' $(HANDOFF)/$(DESIGN).lef \
	  > $(HANDOFF_BAD)/layer.lef
	@! $(MAKE) --no-print-directory handoff-top-read HANDOFF_CHECK_LEF=$(HANDOFF_BAD)/layer.lef \
	    HANDOFF_CHECK_DIR=$(HANDOFF_BAD)/layer > $(HANDOFF_BAD)/layer.log 2>&1
	@grep -q "MISS: pin eg0_tdata\[3\] is on M6, not M7" $(HANDOFF_BAD)/layer.log \
	  || { echo "handoff check missed the pin on the wrong layer"; exit 1; }
	@for lib in $(filter-out $(DESIGN)_slow.lib,$(HANDOFF_LIBS)); do ln -sf $(HANDOFF)/$$lib $(HANDOFF_BAD)/views/; done
	@sed '0,/^  cell ("$(DESIGN)") {$$/s//  cell ("$(DESIGN)") {\n    area : ;/' $(HANDOFF)/$(DESIGN)_slow.lib > $(HANDOFF_BAD)/views/$(DESIGN)_slow.lib
	@! $(MAKE) --no-print-directory handoff-top-read HANDOFF_CHECK_VIEWS=$(HANDOFF_BAD)/views \
	    HANDOFF_CHECK_DIR=$(HANDOFF_BAD)/view > $(HANDOFF_BAD)/view.log 2>&1
	@grep -q "MISS: the func view at the slow corner does not load" $(HANDOFF_BAD)/view.log \
	  || { echo "handoff check missed the view that does not load"; exit 1; }
	@grep -v "egress_out$$" $(HANDOFF)/$(DESIGN)_func.sdc > $(HANDOFF_BAD)/no_output_delay.sdc
	@! $(MAKE) --no-print-directory handoff-top-read HANDOFF_CHECK_SDC_func=$(HANDOFF_BAD)/no_output_delay.sdc \
	    HANDOFF_CHECK_DIR=$(HANDOFF_BAD)/sdc > $(HANDOFF_BAD)/sdc.log 2>&1
	@grep -q "MISS: eg0_tdata\[0\] has no setup path in func" $(HANDOFF_BAD)/sdc.log \
	  || { echo "handoff check missed the outputs without a budget"; exit 1; }
	@grep -v "^set_max_delay .* -from \[get_ports $(HANDOFF_RESET)\]$$" $(HANDOFF)/$(DESIGN)_func.sdc > $(HANDOFF_BAD)/no_reset_bound.sdc
	@! $(MAKE) --no-print-directory handoff-top-read HANDOFF_CHECK_SDC_func=$(HANDOFF_BAD)/no_reset_bound.sdc \
	    HANDOFF_CHECK_DIR=$(HANDOFF_BAD)/reset > $(HANDOFF_BAD)/reset.log 2>&1
	@grep -q "MISS: $(HANDOFF_RESET) has no setup path in func" $(HANDOFF_BAD)/reset.log \
	  || { echo "handoff check missed the reset without its bound"; exit 1; }
	@sed 's/-max \[expr {2000 + $$clock_late}\] \[get_ports {scan_en scan_in\*}\]/-max [expr {9990 + $$clock_late}] [get_ports {scan_en scan_in*}]/' \
	  $(HANDOFF)/$(DESIGN)_shift.sdc > $(HANDOFF_BAD)/late_scan_in.sdc
	@! cmp -s $(HANDOFF)/$(DESIGN)_shift.sdc $(HANDOFF_BAD)/late_scan_in.sdc || { echo "the scan input budget was not found"; exit 1; }
	@! $(MAKE) --no-print-directory handoff-top-read HANDOFF_CHECK_SDC_shift=$(HANDOFF_BAD)/late_scan_in.sdc \
	    HANDOFF_CHECK_DIR=$(HANDOFF_BAD)/shift > $(HANDOFF_BAD)/shift.log 2>&1
	@grep -q "MISS: scan_in\[[0-9]*\] has negative setup slack in shift at the slow corner" $(HANDOFF_BAD)/shift.log \
	  || { echo "handoff check missed the negative shift slack"; exit 1; }
	@sed 's/-max 500 \[get_ports desc_ready\]/500 [get_ports desc_ready]/' $(BLOCK_SDC_func) \
	  > $(HANDOFF_BAD)/unconverted.sdc
	@! python3 scripts/handoff_sdc.py --sdc $(HANDOFF_BAD)/unconverted.sdc --source unconverted.sdc \
	    --arrival $(HANDOFF_ARRIVALS_func) --layout $(HANDOFF)/$(DESIGN).v --out $(HANDOFF_BAD)/unconverted_out.sdc \
	    > $(HANDOFF_BAD)/unconverted.log 2>&1
	@grep -q "line 47 uses \$$outside in a form this script does not convert" $(HANDOFF_BAD)/unconverted.log \
	  || { echo "handoff_sdc missed the budget line it cannot convert"; exit 1; }
	@grep -v "^set_max_delay .* -from \[get_ports $(HANDOFF_RESET)\]$$" $(BLOCK_SDC_func) > $(HANDOFF_BAD)/no_reset.sdc
	@! python3 scripts/handoff_sdc.py --sdc $(HANDOFF_BAD)/no_reset.sdc --source no_reset.sdc \
	    --arrival $(HANDOFF_ARRIVALS_func) --layout $(HANDOFF)/$(DESIGN).v --out $(HANDOFF_BAD)/no_reset_out.sdc \
	    > $(HANDOFF_BAD)/no_reset.log 2>&1
	@grep -q "no 'set_max_delay N -ignore_clock_latency -from \[get_ports NAME\]' line for the reset" $(HANDOFF_BAD)/no_reset.log \
	  || { echo "handoff_sdc missed the reset without its bound"; exit 1; }
	@for case in no_pin layer view sdc reset shift; do grep -m1 "MISS" $(HANDOFF_BAD)/$$case.log; done
	@grep -m1 "handoff_sdc:" $(HANDOFF_BAD)/unconverted.log $(HANDOFF_BAD)/no_reset.log
	@echo "handoff check rejected the abstract without a pin, the pin on the wrong layer, the view that does not load, the outputs without a budget, the reset without its bound and the negative shift slack, and the writer refused the budget line it cannot convert and the constraints without a reset bound"

# Boundary slack of the views at the top against the flat block's own port
# paths in the last sign-off run, setup at SS and hold at FF. A view that reads
# better than the flat block by more than HANDOFF_TOLERANCE ps fails: the two
# timers extract the parasitics separately.
HANDOFF_TOLERANCE = 5
HANDOFF_COMPARE = python3 scripts/boundary_compare.py --flat-ss $(SIGNOFF_TIMING)/func/SS/sta.tsv \
  --flat-ff $(SIGNOFF_TIMING)/func/FF/sta.tsv --tolerance $(HANDOFF_TOLERANCE) --reset $(HANDOFF_RESET)

.PHONY: handoff-compare test-handoff-compare

handoff-compare:
	@mkdir -p $(HANDOFF_WORK)
	@$(HANDOFF_COMPARE) --view-slow $(HANDOFF_CHECK_DIR)/slack_slow.txt --view-fast $(HANDOFF_CHECK_DIR)/slack_fast.txt \
	  --source "$(HANDOFF_COMPARE_SOURCE)" > $(HANDOFF_WORK)/boundary.rst; status=$$?; \
	  cat $(HANDOFF_WORK)/boundary.rst; exit $$status

HANDOFF_COMPARE_SOURCE ?= the sign-off tables in $(SIGNOFF_TIMING) and the top-level read in $(HANDOFF_CHECK_DIR)

# Three bad inputs must fail: a top-level report without the egress 1 row,
# the functional views written as in release 1.0 without the block's on-chip
# variation, and the reset bound of release 1.0, which kept the full 500 ps at
# the top.
HANDOFF_OLD = $(HANDOFF_WORK)/release_1.0

test-handoff-compare: handoff-files
	@rm -rf $(HANDOFF_OLD) && mkdir -p $(HANDOFF_OLD)/views
	@grep -v "egress_1 " $(HANDOFF_CHECK_DIR)/slack_fast.txt > $(HANDOFF_OLD)/bad_slack_fast.txt
	@! $(HANDOFF_COMPARE) --view-slow $(HANDOFF_CHECK_DIR)/slack_slow.txt \
	  --view-fast $(HANDOFF_OLD)/bad_slack_fast.txt > $(HANDOFF_OLD)/no_row.log
	@grep "MISS: no hold slack for the inputs of egress 1 (view)" $(HANDOFF_OLD)/no_row.log \
	  || { echo "boundary_compare missed the interface without a row"; exit 1; }
	@grep -v "^set_timing_derate -\(early\|late\) [0-9.]* -\(cell\|net\)_delay$$" $(VIEWS_SDC_func) \
	  > $(HANDOFF_OLD)/views_without_derates.sdc
	@test $$(grep -c "^set_timing_derate" $(HANDOFF_OLD)/views_without_derates.sdc) -eq 2 \
	  || { echo "the views' on-chip variation lines were not found"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  spef=$(CURDIR)/build/signoff/$(DESIGN)/parasitics/$$(case $$corner in slow) echo SS;; typical) echo TT;; *) echo FF;; esac).spef; \
	  HCE_VIEW=liberty HCE_VIEW_MODE=func HCE_VIEWS_SDC=$(HANDOFF_OLD)/views_without_derates.sdc \
	    $(ORFS_VIEWS) HCE_HANDOFF=$(HANDOFF_OLD)/views CORNERS=$$corner HCE_SPEF=$$spef RUN_LOG_NAME_STEM=7_old_view_$$corner \
	    > /dev/null || exit 1; \
	done
	@for lib in $(HANDOFF_CORNERS:%=$(DESIGN)_shift_%.lib); do ln -sf $(HANDOFF)/$$lib $(HANDOFF_OLD)/views/; done
	@$(MAKE) --no-print-directory handoff-top-read HANDOFF_CHECK_VIEWS=$(HANDOFF_OLD)/views \
	  HANDOFF_CHECK_DIR=$(HANDOFF_OLD)/top > $(HANDOFF_OLD)/top.log 2>&1 \
	  || { tail -5 $(HANDOFF_OLD)/top.log; echo "the views without derates did not read at the top"; exit 1; }
	@! $(HANDOFF_COMPARE) --view-slow $(HANDOFF_OLD)/top/slack_slow.txt \
	  --view-fast $(HANDOFF_OLD)/top/slack_fast.txt > $(HANDOFF_OLD)/views.log
	@grep -q "MISS: .* better than the flat block" $(HANDOFF_OLD)/views.log \
	  || { echo "boundary_compare missed the views without derates"; exit 1; }
	@sed 's/^set_max_delay \[expr {\([0-9]*\) - $$reset_insertion}\]/set_max_delay \1/' $(HANDOFF)/$(DESIGN)_func.sdc \
	  > $(HANDOFF_OLD)/reset_bound.sdc
	@! cmp -s $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF_OLD)/reset_bound.sdc || { echo "the reset bound was not found"; exit 1; }
	@$(MAKE) --no-print-directory handoff-top-read HANDOFF_CHECK_SDC_func=$(HANDOFF_OLD)/reset_bound.sdc \
	  HANDOFF_CHECK_DIR=$(HANDOFF_OLD)/reset > $(HANDOFF_OLD)/reset_top.log 2>&1 \
	  || { tail -5 $(HANDOFF_OLD)/reset_top.log; echo "the old reset bound did not read at the top"; exit 1; }
	@! $(HANDOFF_COMPARE) --view-slow $(HANDOFF_OLD)/reset/slack_slow.txt \
	  --view-fast $(HANDOFF_OLD)/reset/slack_fast.txt > $(HANDOFF_OLD)/reset.log
	@grep -q "MISS: reset: .* better than the flat block" $(HANDOFF_OLD)/reset.log \
	  || { echo "boundary_compare missed the reset bound of release 1.0"; exit 1; }
	@grep -h "MISS" $(HANDOFF_OLD)/no_row.log $(HANDOFF_OLD)/views.log $(HANDOFF_OLD)/reset.log
	@echo "test-handoff-compare: the report without egress 1, the views without derates and the reset bound of release 1.0 were rejected"

# The merged GDS of a rebuild against an earlier run's: its digest without
# the time stamps that each writing puts into the stream. Two streams of one
# layout written at different times must agree, and a moved edge or a cut
# stream must not.
GDS_TEST = $(FLOW_WORK)/gds_digest

.PHONY: test-gds-digest

test-gds-digest:
	@rm -rf $(GDS_TEST) && mkdir -p $(GDS_TEST)
	@python3 tests/gds/small_gds.py $(GDS_TEST)/first.gds
	@python3 tests/gds/small_gds.py $(GDS_TEST)/later.gds --date 2027 1 2 3 4 5
	@python3 tests/gds/small_gds.py $(GDS_TEST)/moved.gds --x0 10
	@python3 tests/gds/small_gds.py $(GDS_TEST)/cut.gds --truncate
	@! cmp -s $(GDS_TEST)/first.gds $(GDS_TEST)/later.gds || { echo "the two dates gave one stream"; exit 1; }
	@python3 scripts/gds_digest.py $(GDS_TEST)/first.gds $(GDS_TEST)/later.gds $(GDS_TEST)/moved.gds > $(GDS_TEST)/digests.txt
	@test $$(cut -d' ' -f1 $(GDS_TEST)/digests.txt | sort -u | wc -l) -eq 2 || { cat $(GDS_TEST)/digests.txt; \
	  echo "gds_digest: expected one digest for both dates and another for the moved edge"; exit 1; }
	@test "$$(sed -n 1p $(GDS_TEST)/digests.txt | cut -d' ' -f1)" = "$$(sed -n 2p $(GDS_TEST)/digests.txt | cut -d' ' -f1)" \
	  || { echo "gds_digest: the two dates gave two digests"; exit 1; }
	@! python3 scripts/gds_digest.py $(GDS_TEST)/cut.gds > $(GDS_TEST)/cut.log
	@grep "MISS:" $(GDS_TEST)/cut.log
	@echo "test-gds-digest: one digest for two dates, another for the moved edge, and the cut stream rejected"

# After make signoff: the views read at the top and the tables for the records
RELEASE_CHECKS = handoff-check test-handoff-check handoff-compare test-handoff-compare \
  clock-tables test-clock-tables worst-paths test-worst-paths test-gds-digest

.PHONY: release-checks

release-checks:
	@passed=0; failed=0; \
	for target in $(RELEASE_CHECKS); do \
	  echo "== $$target"; \
	  if $(MAKE) --no-print-directory $$target; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== $$target FAILED"; fi; \
	done; \
	echo "release-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Sign-off: everything from a clean checkout to GDS, the sign-off command on
# the final layout, and the project's own checks on the final netlist. The
# command's clock check gives skew and insertion delay itself.
include signoff.mk
include breakdown.mk
include speed_scale.mk

FINAL_NETLIST = $(ECO_RESULTS)/6_final.v
SIGNOFF_RECORD ?=

.PHONY: signoff

signoff: layout $(FLOW_WORK)/$(DESIGN)_placed.def
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_RECORD) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts NETLIST=$(FINAL_NETLIST) VT_DESIGN=$(FLOW_WORK)/final.def \
	  || status=1; \
	exit $$status

# Continuous integration: the bench on the RTL beside the layout through global
# placement, then equivalence and the early sign-off on the placed design.
SIGNOFF ?= signoff
SIGNOFF_CONFIG = signoff/$(DESIGN).toml
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Formal proof that the contexts unit reads no tail row before it is written
include tests/formal/formal.mk

# Egress credit loop of the drain group at both context counts
include tests/egress/egress.mk

# Rate probe: the Throughput rules and the free time of a dropped frame's context
include tests/rate/rate.mk

.PHONY: ci ci-function ci-layout ci-formal ci-derivative ci-derivative-flow ci-speed-grade

ci-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/signoff-function -j 4
	$(MAKE) --no-print-directory return-probe test-return-probe test-skid-stage test-limit-clamp

ci-layout: ci-flow
	$(MAKE) --no-print-directory equiv NETLIST=$(FLOW_WORK)/$(DESIGN)_placed.v
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(FLOW_WORK)/$(DESIGN)_placed.def --out $(BUILD)/signoff-early -j 4

ci-formal:
	$(MAKE) --no-print-directory mutant-proof test-mutant-proof
	$(MAKE) --no-print-directory egress-credit test-egress-credit
	$(MAKE) --no-print-directory rate-ci

# The derivative's function checks and its flow through placement run beside
# those of hce, in its own build folder.
ci-derivative:
	@$(MAKE) --no-print-directory DESIGN=hce_c8 -j 2 --output-sync=target -k ci-function ci-derivative-flow

ci-derivative-flow: ci-flow
	$(MAKE) --no-print-directory lookup-place

# The speed grade's function checks, the test of its constraints' generator and
# its flow through placement, in its own build folder. Its RTL below the top
# module and its bench runs are hce's at six contexts, whose coverage and
# mutants the checks of hce judge in the same run, so it runs the checks that
# its own top, bench define and clock bring: lock, design and bench.
CI_SPEED_GRADE_CHECKS ?= lock,design,bench

ci-speed-grade:
	@$(MAKE) --no-print-directory DESIGN=hce_1g2 CI_FUNCTION_CHECKS=$(CI_SPEED_GRADE_CHECKS) -j 2 --output-sync=target -k \
	  ci-function ci-derivative-flow test-speed-grade-sdc

# The locked limits must equal their locked copies.
ci:
	@$(SIGNOFF) lock || { echo "ci: failed"; exit 1; }
	@$(MAKE) --no-print-directory -j 4 --output-sync=target -k ci-function ci-layout ci-formal ci-derivative ci-speed-grade; \
	status=$$?; test $$status -eq 0 && echo "ci: passed" || { echo "ci: failed"; exit 1; }
