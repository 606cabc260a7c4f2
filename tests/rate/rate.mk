# Rate probe on the RTL of all three products, included by the Makefile: the Throughput rules and
# the free time of a dropped frame's context (interface specification, Throughput and Contexts)

RATE_WORK ?= $(BUILD)/rate
RATE_JOBS ?= 4
RATE_BYTES ?= 17-400
RATE_SUBFRAMES ?= 2,3,4
RATE_FRAMES ?= 960
RATE_SKEWS ?= $(shell seq -s, -24 -1),$(shell seq -s, 1 24)
DROP_BYTES ?= 17-72

SIM_MK ?= tools/sim.mk
include $(SIM_MK)

RATE_SWEEP = python3 scripts/rate_sweep.py --jobs $(RATE_JOBS) --build-command "$(SIM_BUILD)"
DROP_SWEEP = python3 scripts/drop_sweep.py --jobs $(RATE_JOBS) --build-command "$(SIM_BUILD)"

.PHONY: rate-rules test-rate-rules rate-skew drop-free test-drop-free rate-ci

# Both pipes in step, one stream a pipe and two in hce_c8: every case that meets the three rules
# must keep the rate.
rate-rules:
	@rm -rf $(RATE_WORK)/rules && mkdir -p $(RATE_WORK)/rules
	@$(RATE_SWEEP) --bytes $(RATE_BYTES) --subframes $(RATE_SUBFRAMES) --streams 1,2 --frames $(RATE_FRAMES) \
	  --work $(RATE_WORK)/rules/runs --output $(RATE_WORK)/rules/results.csv
	@python3 scripts/rate_rules.py $(RATE_WORK)/rules/results.csv --table $(RATE_WORK)/rules/table.csv \
	  --admitted $(RATE_WORK)/rules/admitted.csv

# Release 1.3.1's rules admit 32-byte frames four to an A-MSDU with two streams on each pipe of
# hce_c8, and 41-byte frames two to an A-MSDU with one stream on each pipe of hce, which miss the
# rate, so the same results must fail them.
RATE_OLD_MISSES = "MISS: hce_c8, 32-byte frames, 4 to an A-MSDU, 2 stream(s) a pipe, skew 0: the rules hold" \
  "MISS: hce, 41-byte frames, 2 to an A-MSDU, 1 stream(s) a pipe, skew 0: the rules hold" \
  "MISS: hce_1g2, 41-byte frames, 2 to an A-MSDU, 1 stream(s) a pipe, skew 0: the rules hold"

test-rate-rules:
	@test -s $(RATE_WORK)/rules/results.csv || { echo "test-rate-rules: no results, run make rate-rules"; exit 1; }
	@! python3 scripts/rate_rules.py $(RATE_WORK)/rules/results.csv --rules 1.3.1 > $(RATE_WORK)/rules/old_rules.log \
	  || { echo "test-rate-rules: release 1.3.1's rules passed"; exit 1; }
	@for miss in $(RATE_OLD_MISSES); do \
	  grep -qF "$$miss" $(RATE_WORK)/rules/old_rules.log || { echo "test-rate-rules: no '$$miss'"; exit 1; }; \
	done
	@tail -1 $(RATE_WORK)/rules/old_rules.log
	@echo "test-rate-rules: release 1.3.1's rules were rejected"

# The cases that meet the rules out of step: ingress 1 starting 1 to 24 cycles after ingress 0, and
# ingress 0 as much after ingress 1 (skews below zero).
rate-skew:
	@test -s $(RATE_WORK)/rules/admitted.csv || { echo "rate-skew: no admitted cases, run make rate-rules"; exit 1; }
	@rm -rf $(RATE_WORK)/skew && mkdir -p $(RATE_WORK)/skew
	@$(RATE_SWEEP) --cases $(RATE_WORK)/rules/admitted.csv --skews=$(RATE_SKEWS) --frames 480 \
	  --work $(RATE_WORK)/skew/runs --output $(RATE_WORK)/skew/results.csv
	@python3 scripts/rate_rules.py $(RATE_WORK)/skew/results.csv --table $(RATE_WORK)/skew/table.csv

# A dropped frame's context: the smallest gap at which the next frame gets it back, against the rule
drop-free:
	@rm -rf $(RATE_WORK)/drop && mkdir -p $(RATE_WORK)/drop
	@$(DROP_SWEEP) --bytes $(DROP_BYTES) --work $(RATE_WORK)/drop/runs --output $(RATE_WORK)/drop/results.csv

# Release 1.3.1's figure (13 cycles, 12 for a length field larger than the frame) must fail on the
# frames whose context comes back sooner or later than it says.
DROP_OLD_MISSES = "MISS: hce ingress 0, tuser drop of 20 bytes, tagged 0: the context came back for a header at the converter 12 cycles after the last beat, the rule gives 13" \
  "MISS: hce ingress 1, length drop of 30 bytes, tagged 1: the context came back for a header at the converter 13 cycles after the last beat, the rule gives 12"

test-drop-free:
	@rm -rf $(RATE_WORK)/drop_old && mkdir -p $(RATE_WORK)/drop_old
	@! $(DROP_SWEEP) --products hce --bytes 17-40 --rule 1.3.1 --work $(RATE_WORK)/drop_old/runs \
	  --output $(RATE_WORK)/drop_old/results.csv > $(RATE_WORK)/drop_old/check.log \
	  || { echo "test-drop-free: release 1.3.1's figure passed"; exit 1; }
	@for miss in $(DROP_OLD_MISSES); do \
	  grep -qxF "$$miss" $(RATE_WORK)/drop_old/check.log || { echo "test-drop-free: no '$$miss'"; exit 1; }; \
	done
	@tail -1 $(RATE_WORK)/drop_old/check.log
	@echo "test-drop-free: release 1.3.1's figure was rejected"

# The short set in CI: frames of 17 to 80 bytes, 240 frames a pipe, and drops of 17 to 49 bytes. Each
# test reads what the step before it wrote, so the steps run one after the other also under -j.
rate-ci:
	@$(MAKE) --no-print-directory rate-rules RATE_BYTES=17-80 RATE_FRAMES=240
	@$(MAKE) --no-print-directory test-rate-rules
	@$(MAKE) --no-print-directory drop-free DROP_BYTES=17-49
	@$(MAKE) --no-print-directory test-drop-free
