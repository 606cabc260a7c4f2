# Setup timing of a product's placed database at another clock period, with a
# plain setup repair of a copy, included by the Makefile

SCALE_PERIOD ?= 833
SCALE_DB ?= $(FLOW_RESULTS)/3_place.odb
SCALE_SDC_SOURCE ?= constraints/hce_func.sdc
SCALE_DIR ?= $(FLOW_WORK)/speed_scale_$(SCALE_PERIOD)
SCALE_LOG_STEM ?= 8_$(notdir $(SCALE_DIR))
SCALE_LOG = $(FLOW_LOGS)/base/$(SCALE_LOG_STEM).log
SCALE_REPAIR ?= 1
SCALE_THREADS ?= 4

.PHONY: speed-scale test-speed-scale

# The functional constraints with only the clock period changed. The rule
# fails unless exactly one create_clock line of clk took the new period.
speed-scale:
	@test -s $(SCALE_DB) || { echo "MISS: no placed database at $(SCALE_DB)"; exit 1; }
	@rm -rf $(SCALE_DIR) && mkdir -p $(SCALE_DIR) $(FLOW_INPUTS) $(FLOW_LOGS)/base
	@cmp -s flow/config.mk $(FLOW_INPUTS)/config.mk || cp flow/config.mk $(FLOW_INPUTS)/
	@sed 's/^create_clock -name clk -period [0-9.]* /create_clock -name clk -period $(SCALE_PERIOD) /' \
	  $(SCALE_SDC_SOURCE) > $(SCALE_DIR)/func.sdc
	@test "$$(grep -c '^create_clock -name clk -period $(SCALE_PERIOD) ' $(SCALE_DIR)/func.sdc)" = 1 \
	  || { echo "MISS: $(SCALE_SDC_SOURCE) has no single create_clock of clk to set to $(SCALE_PERIOD) ps"; exit 1; }
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/speed_scale.tcl RUN_LOG_NAME_STEM=$(SCALE_LOG_STEM) \
	  CORNERS=slow NUM_CORES=$(SCALE_THREADS) HCE_SCALE_DB=$(abspath $(SCALE_DB)) \
	  HCE_SCALE_SDC=$(abspath $(SCALE_DIR)/func.sdc) HCE_SCALE_PERIOD=$(SCALE_PERIOD) \
	  HCE_SCALE_DIR=$(abspath $(SCALE_DIR)) HCE_SCALE_REPAIR=$(SCALE_REPAIR) > /dev/null \
	  || { grep -h "^FAIL\|rror" $(SCALE_LOG) | tail -5; echo "speed_scale: failed, see $(SCALE_LOG)"; exit 1; }
	@python3 scripts/speed_scale.py $(SCALE_DIR) --log $(SCALE_LOG) --period $(SCALE_PERIOD) \
	  $(if $(filter 1,$(SCALE_REPAIR)),--repair) --source "$(DESIGN), $(SCALE_DB)" > $(SCALE_DIR)/tables.rst; \
	  status=$$?; cat $(SCALE_DIR)/tables.rst; exit $$status

# A missing database, a cut one, constraints that name a port the design
# lacks, constraints whose clock line the rule cannot set, a cut endpoint
# table and a log cut before its end must each fail and be named.
SCALE_BAD = $(FLOW_WORK)/speed_scale_bad
SCALE_BAD_RUN = $(MAKE) --no-print-directory speed-scale SCALE_REPAIR=0

test-speed-scale:
	@test -s $(SCALE_DIR)/endpoints_placed.tsv || { echo "MISS: no study in $(SCALE_DIR) to test against"; exit 1; }
	@rm -rf $(SCALE_BAD) && mkdir -p $(SCALE_BAD)/tables
	@! $(SCALE_BAD_RUN) SCALE_DB=$(SCALE_BAD)/none.odb SCALE_DIR=$(SCALE_BAD)/none SCALE_LOG_STEM=8_speed_scale_bad_none \
	  > $(SCALE_BAD)/none.log 2>&1
	@grep -q "^MISS: no placed database" $(SCALE_BAD)/none.log || { echo "speed-scale missed the missing database"; exit 1; }
	@head -c 1000000 $(SCALE_DB) > $(SCALE_BAD)/cut.odb
	@! $(SCALE_BAD_RUN) SCALE_DB=$(SCALE_BAD)/cut.odb SCALE_DIR=$(SCALE_BAD)/cut SCALE_LOG_STEM=8_speed_scale_bad_cut \
	  > $(SCALE_BAD)/cut.log 2>&1
	@grep -q "^speed_scale: failed" $(SCALE_BAD)/cut.log || { echo "speed-scale missed the cut database"; exit 1; }
	@sed 's/get_ports desc_ready/get_ports desc_ack/' $(SCALE_SDC_SOURCE) > $(SCALE_BAD)/port.sdc
	@! $(SCALE_BAD_RUN) SCALE_SDC_SOURCE=$(SCALE_BAD)/port.sdc SCALE_DIR=$(SCALE_BAD)/port SCALE_LOG_STEM=8_speed_scale_bad_port \
	  > $(SCALE_BAD)/port.log 2>&1
	@grep -q "^FAIL constraint: .*desc_ack" $(SCALE_BAD)/port.log || { echo "speed-scale missed the unknown port"; exit 1; }
	@sed 's/^create_clock -name clk -period \([0-9.]*\) /create_clock -period \1 -name clk /' $(SCALE_SDC_SOURCE) \
	  > $(SCALE_BAD)/clock.sdc
	@! $(SCALE_BAD_RUN) SCALE_SDC_SOURCE=$(SCALE_BAD)/clock.sdc SCALE_DIR=$(SCALE_BAD)/clock SCALE_LOG_STEM=8_speed_scale_bad_clock \
	  > $(SCALE_BAD)/clock.log 2>&1
	@grep -q "^MISS: .* has no single create_clock of clk" $(SCALE_BAD)/clock.log \
	  || { echo "speed-scale missed the clock line it could not set"; exit 1; }
	@head -n 1000 $(SCALE_DIR)/endpoints_placed.tsv > $(SCALE_BAD)/tables/endpoints_placed.tsv
	@! python3 scripts/speed_scale.py $(SCALE_BAD)/tables --log $(SCALE_LOG) --period $(SCALE_PERIOD) > $(SCALE_BAD)/table.log
	@grep -q "^MISS: the placed table has 999 endpoints" $(SCALE_BAD)/table.log \
	  || { echo "speed_scale.py missed the cut table"; exit 1; }
	@sed '/^speed_scale: done/,$$d' $(SCALE_LOG) > $(SCALE_BAD)/tables/cut.log
	@! python3 scripts/speed_scale.py $(SCALE_DIR) --log $(SCALE_BAD)/tables/cut.log --period $(SCALE_PERIOD) \
	  > $(SCALE_BAD)/log.log
	@grep -q "^MISS: .* does not end with 'speed_scale: done'" $(SCALE_BAD)/log.log \
	  || { echo "speed_scale.py missed the cut log"; exit 1; }
	@grep -h "^MISS\|^FAIL\|^speed_scale: failed" $(SCALE_BAD)/*.log
	@echo "test-speed-scale: the missing and the cut database, the unknown port, the clock line that could not be set," \
	  "the cut table and the cut log were rejected"
