# Egress credit loop of the drain group in simulation, included by the Makefile

SHELL := /bin/bash

SIM_MK ?= tools/sim.mk
include $(SIM_MK)

BUILD ?= build
EGRESS_WORK ?= $(BUILD)/egress
EGRESS_LIST ?= tests/egress/hce_drain.f
EGRESS_CYCLES ?= 20000

# Both context counts run in every check, whatever DESIGN is.
EGRESS_PRODUCTS = hce hce_c8
EGRESS_DEFINES_hce =
EGRESS_DEFINES_hce_c8 = +define+HCE_C8

# tready high, low and high in turn, or random, with short and long A-MSDUs
EGRESS_CASES = ready_12 ready_3_40 ready_200_240 stall_1_1 stall_4_12 stall_12_4 stall_14_2 stall_48_16 \
  stall_32_48 random_30 random_60 random_90
EGRESS_ARGS_ready_12 = +rows_min=12 +rows_max=12
EGRESS_ARGS_ready_3_40 = +rows_min=3 +rows_max=40
EGRESS_ARGS_ready_200_240 = +rows_min=200 +rows_max=240
EGRESS_ARGS_stall_1_1 = +ready_low=1 +ready_high=1 +rows_min=12 +rows_max=12
EGRESS_ARGS_stall_4_12 = +ready_low=4 +ready_high=12 +rows_min=3 +rows_max=40
EGRESS_ARGS_stall_12_4 = +ready_low=12 +ready_high=4 +rows_min=12 +rows_max=12
EGRESS_ARGS_stall_14_2 = +ready_low=14 +ready_high=2 +rows_min=200 +rows_max=240
EGRESS_ARGS_stall_48_16 = +ready_low=48 +ready_high=16 +rows_min=12 +rows_max=12
EGRESS_ARGS_stall_32_48 = +ready_low=32 +ready_high=48 +rows_min=200 +rows_max=240
EGRESS_ARGS_random_30 = +ready_percent=30 +rows_min=12 +rows_max=12
EGRESS_ARGS_random_60 = +ready_percent=60 +rows_min=3 +rows_max=40
EGRESS_ARGS_random_90 = +ready_percent=90 +rows_min=200 +rows_max=240

EGRESS_RUN_COUNT = $(words $(foreach product,$(EGRESS_PRODUCTS),$(EGRESS_CASES)))

# One run: work folder $(1), file list $(2), product $(3), case $(4)
egress_run = printf '%s\n' $(EGRESS_DEFINES_$(3)) $$(cat $(2)) > $(1)/$(3)/$(4).f; \
  $(SIM_RUN) rtl hce_drain_tb $(1)/$(3)/$(4).f $(1)/$(3)/$(4).log +run=$(3)/$(4) +cycles=$(EGRESS_CYCLES) \
    $(EGRESS_ARGS_$(4)); \
  status=$$?; \
  grep -E '^(egress|MISS)' $(1)/$(3)/$(4).log; \
  grep -q '^egress ' $(1)/$(3)/$(4).log || echo "MISS: $(3)/$(4) printed no result line"; \
  test $$status -eq 0 || grep -q '^EGRESS CREDIT FAIL' $(1)/$(3)/$(4).log \
    || echo "MISS: $(3)/$(4): the simulator exited with status $$status, see $(1)/$(3)/$(4).log";

# The whole set: work folder $(1), file list $(2)
egress_check = rm -rf $(1) && mkdir -p $(addprefix $(1)/,$(EGRESS_PRODUCTS)) || exit 1; \
  { $(foreach product,$(EGRESS_PRODUCTS),$(foreach case,$(EGRESS_CASES),$(call egress_run,$(1),$(2),$(product),$(case)))) } \
    | tee $(1)/summary.txt; \
  runs=$$(grep -c '^egress ' $(1)/summary.txt); \
  misses=$$(grep -c '^MISS' $(1)/summary.txt); \
  echo "egress-credit: $$runs of $(EGRESS_RUN_COUNT) runs gave a result, $$misses MISS lines"; \
  test $$misses -eq 0 && test $$runs -eq $(EGRESS_RUN_COUNT)

.PHONY: egress-credit test-egress-credit

egress-credit:
	@$(call egress_check,$(EGRESS_WORK)/rtl,$(EGRESS_LIST))

# The same check on a copy of the egress with one FIFO entry and credit
# fewer. With tready high it must see one idle cycle in 10 at six contexts
# and one in 11 at eight.
EGRESS_SHORT = $(EGRESS_WORK)/short_fifo
EGRESS_SHORT_MISSES = "MISS: hce/ready_12, 6 contexts, port 0: [0-9]* idle cycles after a read held for a credit, one in 10 ready cycles" \
  "MISS: hce/ready_12, 6 contexts, port 1: [0-9]* idle cycles after a read held for a credit, one in 10 ready cycles" \
  "MISS: hce_c8/ready_12, 8 contexts, port 0: [0-9]* idle cycles after a read held for a credit, one in 11 ready cycles" \
  "MISS: hce_c8/ready_12, 8 contexts, port 1: [0-9]* idle cycles after a read held for a credit, one in 11 ready cycles"

test-egress-credit:
	@rm -rf $(EGRESS_SHORT) && mkdir -p $(EGRESS_SHORT)/rtl
	@sed 's/^\( *localparam int DEPTH = \)\(.*\);/\1\2 - 1;/' rtl/hce_egress.sv > $(EGRESS_SHORT)/rtl/hce_egress.sv
	@test $$(diff rtl/hce_egress.sv $(EGRESS_SHORT)/rtl/hce_egress.sv | grep -c '^>') -eq 1 \
	  || { echo "test-egress-credit: no single DEPTH line in rtl/hce_egress.sv"; exit 1; }
	@sed 's#^rtl/hce_egress.sv$$#$(EGRESS_SHORT)/rtl/hce_egress.sv#' $(EGRESS_LIST) > $(EGRESS_SHORT)/files.f
	@! cmp -s $(EGRESS_LIST) $(EGRESS_SHORT)/files.f || { echo "test-egress-credit: no egress in $(EGRESS_LIST)"; exit 1; }
	@! ( $(call egress_check,$(EGRESS_SHORT)/runs,$(EGRESS_SHORT)/files.f) ) > $(EGRESS_SHORT)/check.log 2>&1 \
	  || { echo "test-egress-credit: the short FIFO passed"; exit 1; }
	@for miss in $(EGRESS_SHORT_MISSES); do \
	  grep -q "^$$miss$$" $(EGRESS_SHORT)/check.log || { echo "test-egress-credit: no '$$miss'"; exit 1; }; \
	done
	@grep -E '^MISS: hce(_c8)?/ready_12,' $(EGRESS_SHORT)/check.log
	@tail -1 $(EGRESS_SHORT)/check.log
	@echo "test-egress-credit: the egress with one FIFO entry fewer was rejected"
