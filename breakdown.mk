# Power, area and hold cells of a layout by class of cell, from the sign-off's
# power table and the clock tables, and the same from an estimate at an
# intermediate stage

BREAKDOWN_POWER ?= build/signoff/$(DESIGN)/power/instances.tsv
BREAKDOWN_CLOCK ?= $(CLOCK_TABLES)
BREAKDOWN_REPORT ?= build/signoff/$(DESIGN)/report.json
BREAKDOWN_SOURCE ?= the sign-off's power table $(BREAKDOWN_POWER) and the clock tables in $(BREAKDOWN_CLOCK)
BREAKDOWN = python3 scripts/power_breakdown.py --lef-dir $(FLOW_HOME)/platforms/asap7/lef

.PHONY: power-breakdown test-power-breakdown power-estimate

power-breakdown:
	@mkdir -p $(FLOW_WORK)
	@$(BREAKDOWN) --power $(BREAKDOWN_POWER) --clock $(BREAKDOWN_CLOCK) --report $(BREAKDOWN_REPORT) \
	  --source "$(BREAKDOWN_SOURCE)" --json $(FLOW_WORK)/breakdown.json > $(FLOW_WORK)/breakdown.rst; \
	  status=$$?; grep -h "^MISS" $(FLOW_WORK)/breakdown.rst; exit $$status
	@echo "power-breakdown: $(FLOW_WORK)/breakdown.rst and breakdown.json"

# A power table with text for a number, one without its leakage column, one
# without rows, one with a short row, one with a cell that the LEFs lack, and
# a hold table with a cell that the power table lacks must each fail and be
# named.
BREAKDOWN_BAD = $(FLOW_WORK)/breakdown_bad

test-power-breakdown:
	@test -s $(BREAKDOWN_POWER) || { echo "MISS: no power table at $(BREAKDOWN_POWER)"; exit 1; }
	@test -s $(BREAKDOWN_CLOCK)/hold_cells.tsv || { echo "MISS: no clock tables in $(BREAKDOWN_CLOCK)"; exit 1; }
	@rm -rf $(BREAKDOWN_BAD) && mkdir -p $(BREAKDOWN_BAD)/clock
	@awk -F'\t' 'BEGIN { OFS = FS } NR > 1 && !done && $$2 ~ /^BUF/ { $$4 = "high"; done = 1 } { print }' \
	  $(BREAKDOWN_POWER) > $(BREAKDOWN_BAD)/text.tsv
	@! $(BREAKDOWN) --power $(BREAKDOWN_BAD)/text.tsv --no-clock > $(BREAKDOWN_BAD)/text.log
	@grep -q "^MISS: .*text.tsv line [0-9]*: switching_w is not a number" $(BREAKDOWN_BAD)/text.log \
	  || { echo "power_breakdown missed the power that is no number"; exit 1; }
	@cut -f1-4,6 $(BREAKDOWN_POWER) > $(BREAKDOWN_BAD)/no_leakage.tsv
	@! $(BREAKDOWN) --power $(BREAKDOWN_BAD)/no_leakage.tsv --no-clock > $(BREAKDOWN_BAD)/column.log
	@grep -q "^MISS: .*no_leakage.tsv lacks the column leakage_w" $(BREAKDOWN_BAD)/column.log \
	  || { echo "power_breakdown missed the missing column"; exit 1; }
	@head -1 $(BREAKDOWN_POWER) > $(BREAKDOWN_BAD)/header_only.tsv
	@! $(BREAKDOWN) --power $(BREAKDOWN_BAD)/header_only.tsv --no-clock > $(BREAKDOWN_BAD)/empty.log
	@grep -q "^MISS: .*header_only.tsv has no rows" $(BREAKDOWN_BAD)/empty.log \
	  || { echo "power_breakdown missed the empty table"; exit 1; }
	@sed '3s/\t[^\t]*$$//' $(BREAKDOWN_POWER) > $(BREAKDOWN_BAD)/short_row.tsv
	@! $(BREAKDOWN) --power $(BREAKDOWN_BAD)/short_row.tsv --no-clock > $(BREAKDOWN_BAD)/fields.log
	@grep -q "^MISS: .*short_row.tsv line 3: 5 fields, not 6" $(BREAKDOWN_BAD)/fields.log \
	  || { echo "power_breakdown missed the row without its last field"; exit 1; }
	@sed '4s/\t[^\t]*_ASAP7_75t_[A-Z]*\t/\tNOSUCHx1_ASAP7_75t_R\t/' $(BREAKDOWN_POWER) > $(BREAKDOWN_BAD)/unknown_cell.tsv
	@! $(BREAKDOWN) --power $(BREAKDOWN_BAD)/unknown_cell.tsv --no-clock > $(BREAKDOWN_BAD)/cell.log
	@grep -q "^MISS: .*unknown_cell.tsv line 4: cell NOSUCHx1_ASAP7_75t_R of .* has no size in the LEFs" $(BREAKDOWN_BAD)/cell.log \
	  || { echo "power_breakdown missed the cell without a size"; exit 1; }
	@cp $(BREAKDOWN_CLOCK)/clock_sinks.tsv $(BREAKDOWN_BAD)/clock/
	@sed '2s/^hold[0-9]*\t/hold_absent\t/' $(BREAKDOWN_CLOCK)/hold_cells.tsv > $(BREAKDOWN_BAD)/clock/hold_cells.tsv
	@! $(BREAKDOWN) --power $(BREAKDOWN_POWER) --clock $(BREAKDOWN_BAD)/clock > $(BREAKDOWN_BAD)/hold.log
	@grep -q "^MISS: hold cell hold_absent of .*hold_cells.tsv is not in the power table" $(BREAKDOWN_BAD)/hold.log \
	  || { echo "power_breakdown missed the hold cell without power"; exit 1; }
	@cd $(BREAKDOWN_BAD) && grep -h "^MISS" text.log column.log empty.log fields.log cell.log hold.log
	@echo "test-power-breakdown: the number given as text, the missing column, the empty table, the short row," \
	  "the cell without a size and the hold cell without power were rejected"

# Estimate at an intermediate stage (STAGE=4_cts or 5_1_grt) before any
# sign-off: placement or global routing parasitics, inputs at 0.1 toggles a
# cycle. The flow defines slow and fast corners only, so the typical corner is
# added for this run, with the slow one that the SDC's driving cells name.
# The clock tables are made from the final layout, so the breakdown runs with
# --no-clock unless ESTIMATE_CLOCK names tables of the same stage.
STAGE ?= 4_cts
ESTIMATE_DB = $(FLOW_RESULTS)/$(STAGE).odb
ESTIMATE_TSV = $(FLOW_WORK)/estimate_$(STAGE).tsv
ESTIMATE_LOG = $(FLOW_LOGS)/base/7_estimate_$(STAGE).log
ESTIMATE_CLOCK ?=

$(ESTIMATE_TSV): $(ESTIMATE_DB) flow/power_estimate.tcl
	@test -s $(FLOW_INPUTS)/config.mk || { echo "MISS: no flow inputs in $(FLOW_INPUTS)"; exit 1; }
	@test -s $(basename $<).sdc || { echo "MISS: no $(basename $<).sdc beside the database"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/power_estimate.tcl RUN_LOG_NAME_STEM=$(basename $(notdir $(ESTIMATE_LOG))) \
	  CORNERS='typical slow' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)' \
	  HCE_ESTIMATE_DB=$< HCE_ESTIMATE_TSV=$@.new > /dev/null \
	  || { grep -h "rror" $(ESTIMATE_LOG) | tail -5; echo "power_estimate: failed, see $(ESTIMATE_LOG)"; exit 1; }
	@grep "^power_estimate:" $(ESTIMATE_LOG)
	@mv $@.new $@

power-estimate: $(ESTIMATE_TSV)
	@$(BREAKDOWN) --power $< $(if $(ESTIMATE_CLOCK),--clock $(ESTIMATE_CLOCK),--no-clock) \
	  --json $(FLOW_WORK)/estimate_$(STAGE).json --target power-estimate \
	  --source "the estimate of $(STAGE) in $(FLOW_WORK) $$(sed -n 's/^power_estimate: .* mW \(at the .*\), from .*/\1/p' $(ESTIMATE_LOG))" \
	  > $(FLOW_WORK)/estimate_$(STAGE).rst; status=$$?; grep -h "^MISS" $(FLOW_WORK)/estimate_$(STAGE).rst; exit $$status
	@echo "power-estimate: $(FLOW_WORK)/estimate_$(STAGE).rst"
