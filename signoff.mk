# Own sign-off checks beside the sign-off command, included by the Makefile

SHELL := /bin/bash

SIM_MK ?= tools/sim.mk
include $(SIM_MK)

# Product names. The netlists of hce_c8 and hce_1g2 hold hce's units below u_hce, and
# paths in the layout's folder are printed relative to the work tree.
SIGNOFF_FLOW = $(patsubst $(CURDIR)/%,%,$(FLOW_WORK))
SIGNOFF_TOP = $(DESIGN)
SIGNOFF_HIERARCHY = $(if $(filter hce,$(DESIGN)),,u_hce.)
SIGNOFF_DEFINES = $(if $(filter hce_c8,$(DESIGN)),+define+HCE_C8)$(if $(filter hce_1g2,$(DESIGN)),+define+HCE_1G2)

SIGNOFF_WORK ?= $(BUILD)/scripts
SIGNOFF_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# NETLIST from the command line or the environment, else the placed netlist.
# The synthesized netlist, which is NETLIST's default for equivalence, has no
# chains yet.
PLACED_NETLIST ?= $(SIGNOFF_FLOW)/$(DESIGN)_placed.v
CHECK_NETLIST = $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(PLACED_NETLIST))
CHECK_NAME = $(basename $(notdir $(CHECK_NETLIST)))

# The RTL leaves out the other products' top modules.
PRODUCT_TOPS ?= rtl/hce_c8.sv rtl/hce_1g2.sv
RTL_FILES = rtl/hce_pkg.sv $(filter-out rtl/hce_pkg.sv $(filter-out rtl/$(DESIGN).sv,$(PRODUCT_TOPS)),$(sort $(wildcard rtl/*.sv)))
MODEL_FILES = $(sort $(wildcard models/*.sv))

# Gate-level models
# The kit models only its RVT cells. LVT and SLVT cells have the same
# function, so they get copies of those models under their own names. The
# kit's clock gate model stands in for the project's own one.
CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(SIGNOFF_WORK)/cells/asap7_cells.v
GATE_MODELS = $(CELL_MODELS) models/fakeram_256x64.sv models/fakeram_256x128.sv

$(CELL_MODELS): $(wildcard $(CELL_DIR)/*.v)
	@mkdir -p $(@D)
	@{ for vt in R L SL; do \
	     for file in $(CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v; do sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file; done; \
	   done; cat $(CELL_DIR)/empty.v; } > $@

.PHONY: signoff-scripts scan-shift test-scan-shift reset-x reset-x-netlist test-reset-x \
  slvt-share test-slvt-share barred-cells test-barred-cells test-skid-stage test-limit-clamp lookup-latency test-lookup-latency

# Scan shift
SCAN_CHAINS ?= 16

# netlist $(1), work folder $(2)
scan_shift_run = mkdir -p $(2); \
  python3 scripts/scan_chains.py --netlist $(1) --top $(SIGNOFF_TOP) --chains $(SCAN_CHAINS) --plusargs $(2)/chains.args \
    > $(2)/chains.log; \
  trace=$$?; cat $(2)/chains.log; \
  printf '%s\n' $(SIGNOFF_DEFINES) $(GATE_MODELS) $(1) tests/scan/hce_scan_shift_tb.sv > $(2)/files.f; \
  $(SIM_RUN) gate hce_scan_shift_tb $(2)/files.f $(2)/shift.log $$(cat $(2)/chains.args); \
  grep -E '^(MISS|chain|SCAN SHIFT)' $(2)/shift.log || tail -20 $(2)/shift.log; \
  grep -q '^SCAN SHIFT PASS' $(2)/shift.log && test $$trace -eq 0

scan-shift: $(CELL_MODELS)
	@$(call scan_shift_run,$(CHECK_NETLIST),$(SIGNOFF_WORK)/scan/$(CHECK_NAME))

# Chain 5 takes its first bit from scan_in[6], which both the trace and the
# shift must catch. The placed netlist serves, because there scan_in[5] still
# reaches its first cell's SI pin directly, without a port buffer.
BROKEN_CHAIN_DIR = $(SIGNOFF_WORK)/scan/broken_chain
test-scan-shift: $(CELL_MODELS)
	@mkdir -p $(BROKEN_CHAIN_DIR)
	@sed 's/\.SI(scan_in\[5\])/.SI(scan_in[6])/' $(PLACED_NETLIST) > $(BROKEN_CHAIN_DIR)/$(DESIGN)_broken_chain.v
	@test $$(grep -c 'SI(scan_in\[6\])' $(BROKEN_CHAIN_DIR)/$(DESIGN)_broken_chain.v) -eq 2 \
	  || { echo "test-scan-shift: no SI pin on scan_in[5] to reconnect"; exit 1; }
	@! ( $(call scan_shift_run,$(BROKEN_CHAIN_DIR)/$(DESIGN)_broken_chain.v,$(BROKEN_CHAIN_DIR)) ) > $(BROKEN_CHAIN_DIR)/check.log 2>&1 \
	  || { echo "test-scan-shift: the broken chain passed"; exit 1; }
	@for miss in "MISS: chain 5 starts at scan_in\[6\]" "MISS: chain 5 cycle" "SCAN SHIFT FAIL: 1 of 16"; do \
	  grep -q "$$miss" $(BROKEN_CHAIN_DIR)/check.log || { echo "test-scan-shift: no '$$miss'"; exit 1; }; \
	done
	@grep -E '^(MISS|SCAN SHIFT)' $(BROKEN_CHAIN_DIR)/check.log
	@echo "test-scan-shift: the broken chain was rejected"

# Outputs after reset
# design files $(1) as a list, work folder $(2), rtl or gate $(3)
reset_x_run = mkdir -p $(2); \
  printf '%s\n' $(SIGNOFF_DEFINES) $(1) tests/signoff/hce_reset_x_tb.sv > $(2)/files.f; \
  $(SIM_RUN) $(3) hce_reset_x_tb $(2)/files.f $(2)/reset_x.log; \
  grep -E '^(MISS|reset|scan_out|RESET X)' $(2)/reset_x.log || tail -20 $(2)/reset_x.log; \
  grep -q '^RESET X PASS' $(2)/reset_x.log

reset-x:
	@$(call reset_x_run,$(RTL_FILES) $(MODEL_FILES),$(SIGNOFF_WORK)/reset/rtl,rtl)

reset-x-netlist: $(CELL_MODELS)
	@$(call reset_x_run,$(GATE_MODELS) $(CHECK_NETLIST),$(SIGNOFF_WORK)/reset/$(CHECK_NAME),gate)

# The parsers' count of outstanding lookups loses its reset, so both tready
# outputs stay unknown.
RESET_VARIANT_DIR = $(SIGNOFF_WORK)/reset/no_outstanding_reset
test-reset-x:
	@rm -rf $(RESET_VARIANT_DIR) && mkdir -p $(RESET_VARIANT_DIR)/rtl
	@cp $(RTL_FILES) $(RESET_VARIANT_DIR)/rtl/
	@sed -i "s/^\( *\)outstanding <= '0;/\1outstanding <= outstanding;/" $(RESET_VARIANT_DIR)/rtl/hce_parser.sv
	@! cmp -s rtl/hce_parser.sv $(RESET_VARIANT_DIR)/rtl/hce_parser.sv \
	  || { echo "test-reset-x: no reset of outstanding to remove"; exit 1; }
	@! ( $(call reset_x_run,$(addprefix $(RESET_VARIANT_DIR)/,$(RTL_FILES)) $(MODEL_FILES),$(RESET_VARIANT_DIR),rtl) ) \
	  > $(RESET_VARIANT_DIR)/check.log 2>&1 || { echo "test-reset-x: the variant passed"; exit 1; }
	@for miss in "MISS: ig0_tready unknown" "MISS: ig1_tready unknown"; do \
	  grep -q "$$miss" $(RESET_VARIANT_DIR)/check.log || { echo "test-reset-x: no '$$miss'"; exit 1; }; \
	done
	@grep -E '^(MISS|RESET X)' $(RESET_VARIANT_DIR)/check.log
	@echo "test-reset-x: the variant without the reset was rejected"

# Threshold flavours
VT_DESIGN ?= $(SIGNOFF_FLOW)/$(DESIGN)_placed.def
VT_MAX_SLVT_PCT ?= 25

slvt-share:
	@python3 scripts/vt_share.py $(VT_DESIGN) --max-slvt-pct $(VT_MAX_SLVT_PCT)

test-slvt-share:
	@mkdir -p $(SIGNOFF_WORK)/vt
	@! python3 scripts/vt_share.py tests/cases/slvt_heavy.def --max-slvt-pct $(VT_MAX_SLVT_PCT) \
	  > $(SIGNOFF_WORK)/vt/slvt_heavy.log || { echo "test-slvt-share: the SLVT-heavy case passed"; exit 1; }
	@grep -q "MISS: SLVT share 37.50%" $(SIGNOFF_WORK)/vt/slvt_heavy.log \
	  || { echo "test-slvt-share: no miss on the SLVT share"; exit 1; }
	@grep MISS $(SIGNOFF_WORK)/vt/slvt_heavy.log
	@echo "test-slvt-share: the SLVT-heavy case was rejected"

# Barred cells: none of the layout's barred list in the placed or final netlist,
# beyond the scan flops, clock gates and hold cells that the flow places itself
BARRED_NETLISTS ?= $(wildcard $(SIGNOFF_FLOW)/$(DESIGN)_placed.v) $(NETLIST)

barred-cells:
	@python3 scripts/barred_cells.py $(BARRED_NETLISTS) --config flow/config.mk

test-barred-cells:
	@mkdir -p $(SIGNOFF_WORK)/barred
	@! python3 scripts/barred_cells.py tests/cases/barred_netlist.v --config flow/config.mk \
	  > $(SIGNOFF_WORK)/barred/one_barred.log || { echo "test-barred-cells: the netlist with a barred cell passed"; exit 1; }
	@grep -q "MISS: 1 barred cells of 1 masters" $(SIGNOFF_WORK)/barred/one_barred.log \
	  || { echo "test-barred-cells: no miss on the barred cell"; exit 1; }
	@grep -q "barred INVxp33_ASAP7_75t_R  *1$$" $(SIGNOFF_WORK)/barred/one_barred.log \
	  || { echo "test-barred-cells: the barred master was not named"; exit 1; }
	@grep MISS $(SIGNOFF_WORK)/barred/one_barred.log
	@echo "test-barred-cells: the netlist with a barred cell was rejected"

# Skid stage at the ready inputs: the bench must fail an egress stage that
# reads a registered copy of tready instead, which loses or repeats a beat
# when the ready falls or rises under a valid beat, and a descriptor queue
# that reads a registered copy of desc_ready.
SKID_VARIANT_DIR = $(SIGNOFF_WORK)/skid
SKID_VARIANT_RUNS = backpressure:7 mixed:12

# A copy of the RTL with one file changed must fail the bench: variant folder $(1), RTL file $(2),
# its sed program $(3), lines it must add $(4), the make target $(5), the runs as test:seed $(6),
# what the change is $(7)
bench_variant = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(RTL_FILES) $(1)/rtl/ && sed -i $(3) $(1)/rtl/$(2) && \
  { test "$$(diff rtl/$(2) $(1)/rtl/$(2) | grep -c '^>')" -eq $(4) \
    || { echo "$(5): the lines of $(2) to replace were not found"; exit 1; }; } && \
  printf '%s\n' $(SIGNOFF_DEFINES) $(addprefix $(1)/,$(RTL_FILES)) $(MODEL_FILES) $(BENCH_FILES) > $(1)/files.f && \
  for run in $(6); do \
    test=$${run%%:*}; seed=$${run\#\#*:}; log=$(1)/$$test.log; \
    $(SIM_RUN) rtl hce_tb $(1)/files.f $$log +test=$$test +seed=$$seed; \
    grep -q "^BENCH FAIL" $$log || { echo "$(5): $(2) with $(7) passed $$test"; tail -5 $$log; exit 1; }; \
    grep -m 3 "^ERROR" $$log; grep "^BENCH FAIL" $$log; \
  done

# variant folder $(1), RTL file $(2), its sed program $(3), lines it must add $(4)
skid_variant = $(call bench_variant,$(1),$(2),$(3),$(4),test-skid-stage,$(SKID_VARIANT_RUNS),a registered ready)

SKID_EGRESS_SED = -e "s/^  assign pop = count != 4'd0 \&\& !skid_valid;/  assign pop = count != 4'd0 \&\& output_free;/" \
  -e "s/^  assign output_free = !tvalid || tready;/  assign output_free = !tvalid || ready_q;/" \
  -e "s/^      skid_valid <= (skid_valid || pop) \&\& !output_free;/      skid_valid <= 1'b0;/"
SKID_DESCRIPTOR_SED = -e "s/^  assign head_free = !desc_valid || desc_ready;/  logic desc_ready_q;\n  always_ff @(posedge clk) desc_ready_q <= desc_ready;\n  assign head_free = !desc_valid || desc_ready_q;/"

test-skid-stage:
	@$(call skid_variant,$(SKID_VARIANT_DIR)/egress,hce_egress.sv,$(SKID_EGRESS_SED),3)
	@$(call skid_variant,$(SKID_VARIANT_DIR)/descriptor,hce_descriptor.sv,$(SKID_DESCRIPTOR_SED),3)
	@echo "test-skid-stage: the bench failed the egress stage and the descriptor queue with a registered ready"

# Clamp of AMSDU_LIMIT: the limits run must fail a configuration unit that compares
# only the low 11 bits of the written value with 3839, which lets 3840 to 4095 stand
# unclamped.
CLAMP_VARIANT_DIR = $(SIGNOFF_WORK)/clamp
CLAMP_VARIANT_RUNS = limits:5
CLAMP_SED = -e "s/^    if (pending_value\[11:0\] > 12'd3839) begin/    if (pending_value[10:0] > 12'd3839) begin/"

test-limit-clamp:
	@$(call bench_variant,$(CLAMP_VARIANT_DIR),hce_config.sv,$(CLAMP_SED),1,test-limit-clamp,$(CLAMP_VARIANT_RUNS),an 11-bit comparison in the clamp of AMSDU_LIMIT)
	@echo "test-limit-clamp: the bench failed the clamp of AMSDU_LIMIT that compares 11 bits"

# Lookup latency
LOOKUP_MAX_CYCLES ?= 8
LOOKUP_PLUSARGS = +test=lookup +seed=2
BENCH_FILES = tb/hce_model_pkg.sv tb/hce_tb.sv
PROBE_FILES = $(BENCH_FILES) tests/signoff/hce_lookup_probe.sv

.PHONY: lookup-latency-rtl

# The bench's figure, derived from the latency to egress: netlist $(1), work folder $(2)
lookup_run = mkdir -p $(2); \
  printf '%s\n' $(SIGNOFF_DEFINES) $(GATE_MODELS) $(1) $(BENCH_FILES) > $(2)/files.f; \
  $(SIM_RUN) gate hce_tb $(2)/files.f $(2)/lookup.log $(LOOKUP_PLUSARGS); \
  python3 scripts/bench_figure.py $(2)/lookup.log --figure lookup_cycles --max $(LOOKUP_MAX_CYCLES) --show "lookup ingress"

# The probe's figures, from the header beat at ingress to the station and key registered at the
# converter: design files $(1) as a list, --rtl or --netlist FILE for the taps $(2), work folder $(3),
# rtl or gate $(4)
probe_run = rm -rf $(3) && mkdir -p $(3) || exit 1; \
  python3 scripts/lookup_probe_top.py $(2) --hierarchy '$(SIGNOFF_HIERARCHY)' \
    --output $(3)/hce_lookup_probe_top.sv || exit 1; \
  printf '%s\n' $(SIGNOFF_DEFINES) $(1) $(PROBE_FILES) $(3)/hce_lookup_probe_top.sv > $(3)/files.f; \
  $(SIM_RUN) $(4) hce_lookup_probe_top $(3)/files.f $(3)/probe.log $(LOOKUP_PLUSARGS); \
  python3 scripts/lookup_probe.py $(3)/probe.log --max $(LOOKUP_MAX_CYCLES)

lookup-latency-rtl:
	@echo "lookup probe on the RTL"
	@$(call probe_run,$(RTL_FILES) $(MODEL_FILES),--rtl,$(SIGNOFF_WORK)/lookup/rtl_probe,rtl)

# Header loop and context return, on the RTL only. The tap table names the internal signals of one
# RTL release.
RETURN_PLUSARGS ?= +test=workload +seed=1
RETURN_MAX_LOOP ?= 3
RETURN_MAX_RETURN ?= 20
RETURN_MAX_ROWS ?= 16
RETURN_TAPS ?= 1.0
RETURN_CONTEXTS = $(if $(filter hce_c8,$(DESIGN)),8,6)
RETURN_DIR = $(SIGNOFF_WORK)/return/rtl_probe
RETURN_CHECK = python3 scripts/return_probe.py --max-loop $(RETURN_MAX_LOOP) --max-return $(RETURN_MAX_RETURN) \
  --max-rows $(RETURN_MAX_ROWS)

.PHONY: return-probe test-return-probe

return-probe:
	@echo "return probe on the RTL of $(SIGNOFF_TOP), $(RETURN_PLUSARGS)"
	@rm -rf $(RETURN_DIR) && mkdir -p $(RETURN_DIR)
	@python3 scripts/return_probe_top.py --taps $(RETURN_TAPS) --hierarchy '$(SIGNOFF_HIERARCHY)' \
	  --contexts $(RETURN_CONTEXTS) --product $(SIGNOFF_TOP) --output $(RETURN_DIR)/hce_return_probe_top.sv
	@printf '%s\n' $(SIGNOFF_DEFINES) $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) tests/signoff/hce_return_probe.sv \
	  $(RETURN_DIR)/hce_return_probe_top.sv > $(RETURN_DIR)/files.f
	@$(SIM_RUN) rtl hce_return_probe_top $(RETURN_DIR)/files.f $(RETURN_DIR)/probe.log $(RETURN_PLUSARGS); \
	  $(RETURN_CHECK) $(RETURN_DIR)/probe.log

# The short log holds header loops of 4 cycles and returns of 26 to 29 cycles at idle egress, from
# release 1.0.1 at eight contexts. Its copy with one line cut short passes both bounds, so only the
# cut line fails it. The empty log has no figure and no verdict.
RETURN_TEST_DIR = $(SIGNOFF_WORK)/return/bad_logs
SLOW_RETURN_MISSES = "MISS: pipe 0 header loop of 4 cycles, above 3" "MISS: pipe 1 header loop of 4 cycles, above 3" \
  "MISS: pair 0 returned in 26 cycles at idle egress, above 20" "MISS: pair 1 returned in 27 cycles at idle egress, above 20" \
  "MISS: pair 2 returned in 29 cycles at idle egress, above 20" "MISS: pair 3 returned in 28 cycles at idle egress, above 20"
CUT_RETURN_MISS = MISS: unparsed probe line 'RETURN context=5 pair=2 pipe=1 cause=commit commit=2992'
EMPTY_RETURN_MISSES = "MISS: no HEADER line" "MISS: no RETURN line" "MISS: the run printed no RETURN PROBE END line" \
  "MISS: the run did not end in BENCH PASS or BENCH FAIL"

test-return-probe:
	@mkdir -p $(RETURN_TEST_DIR)
	@! $(RETURN_CHECK) tests/cases/return_probe_slow.log > $(RETURN_TEST_DIR)/slow.log \
	  || { echo "test-return-probe: the slow log passed"; exit 1; }
	@for miss in $(SLOW_RETURN_MISSES); do \
	  grep -qF "$$miss" $(RETURN_TEST_DIR)/slow.log || { echo "test-return-probe: no '$$miss'"; exit 1; }; \
	done
	@grep MISS $(RETURN_TEST_DIR)/slow.log
	@python3 scripts/return_probe.py tests/cases/return_probe_slow.log --max-loop 4 --max-return 29 > /dev/null \
	  || { echo "test-return-probe: the slow log failed bounds that it meets"; exit 1; }
	@sed 's/ closing=2993 written=2998 .*//' tests/cases/return_probe_slow.log > $(RETURN_TEST_DIR)/cut.log
	@! python3 scripts/return_probe.py $(RETURN_TEST_DIR)/cut.log --max-loop 4 --max-return 29 > $(RETURN_TEST_DIR)/cut_check.log \
	  || { echo "test-return-probe: the log with a cut line passed"; exit 1; }
	@grep -qxF "$(CUT_RETURN_MISS)" $(RETURN_TEST_DIR)/cut_check.log \
	  || { echo "test-return-probe: no miss on the cut line"; exit 1; }
	@grep MISS $(RETURN_TEST_DIR)/cut_check.log
	@: > $(RETURN_TEST_DIR)/empty.log
	@! $(RETURN_CHECK) $(RETURN_TEST_DIR)/empty.log > $(RETURN_TEST_DIR)/empty_check.log \
	  || { echo "test-return-probe: the empty log passed"; exit 1; }
	@for miss in $(EMPTY_RETURN_MISSES); do \
	  grep -qF "$$miss" $(RETURN_TEST_DIR)/empty_check.log || { echo "test-return-probe: no '$$miss'"; exit 1; }; \
	done
	@grep MISS $(RETURN_TEST_DIR)/empty_check.log
	@echo "test-return-probe: the slow log, the cut one and the empty one were rejected"

# Every step runs, and the target fails if any of them did.
lookup-latency: $(CELL_MODELS)
	@failed=0; \
	$(SIGNOFF_MAKE) lookup-latency-rtl || failed=1; \
	echo "bench figure on $(CHECK_NETLIST)"; \
	( $(call lookup_run,$(CHECK_NETLIST),$(SIGNOFF_WORK)/lookup/$(CHECK_NAME)) ) || failed=1; \
	echo "lookup probe on $(CHECK_NETLIST)"; \
	( $(call probe_run,$(GATE_MODELS) $(CHECK_NETLIST),--netlist $(CHECK_NETLIST) --top $(SIGNOFF_TOP),$(SIGNOFF_WORK)/lookup/$(CHECK_NAME)_probe,gate) ) \
	  || failed=1; \
	test $$failed -eq 0

# Bank 3's macro never reads, so its lookups fail and the run gives no
# figure, and the probe finds an unknown station at the converter. A small log
# with a figure over the bound must fail too.
BROKEN_LOOKUP_DIR = $(SIGNOFF_WORK)/lookup/broken_bank
BROKEN_BANK_NETLIST = $(BROKEN_LOOKUP_DIR)/$(DESIGN)_broken_bank.v
BROKEN_PROBE_MISS = MISS: pipe 0 candidate A bank 3 registered station x key x at the converter

# Every lookup that reads bank 3 returns a cycle late, with the right entry. The
# idle lookup takes exactly the bound, so each frame whose entry lies in bank 3
# must go over it on both pipes. Frames whose other candidate lies in bank 3 are
# late too. The short log lost one frame before the converter and registered a
# wrong station for another, and an empty log has no result at all.
LATE_BANK_DIR = $(SIGNOFF_WORK)/lookup/late_bank
LATE_BANK_NETLIST = $(LATE_BANK_DIR)/$(DESIGN)_late_bank.v
LATE_BANK_MISSES = $(foreach pipe,0 1,$(foreach candidate,A B,"MISS: pipe $(pipe) candidate $(candidate) bank 3 took 9 cycles, above $(LOOKUP_MAX_CYCLES)"))
SHORT_PROBE_MISSES = "MISS: no figure for pipe 1 candidate B bank 5" \
  "MISS: pipe 1 frame to d8c7e9b19dd4 from cycle 3103 never reached the converter" \
  "MISS: pipe 0 candidate B bank 2 registered station 1026 key 2 at the converter, not station 1058 key 2"
EMPTY_PROBE_MISSES = "MISS: no figure for pipe 0 candidate A bank 0" "MISS: the run printed no LOOKUP PROBE END line" \
  "MISS: the run did not end in BENCH PASS (no verdict line)"

test-lookup-latency: $(CELL_MODELS)
	@mkdir -p $(BROKEN_LOOKUP_DIR)
	@python3 scripts/reconnect_pin.py $(CHECK_NETLIST) $(BROKEN_BANK_NETLIST) \
	  --instance '\$(SIGNOFF_HIERARCHY)u_front.u_lookup.g_bank[3].u_bank.u_sram.u_macro' --pin ce_in --net "1'b0"
	@! ( $(call lookup_run,$(BROKEN_BANK_NETLIST),$(BROKEN_LOOKUP_DIR)) ) > $(BROKEN_LOOKUP_DIR)/check.log 2>&1 \
	  || { echo "test-lookup-latency: the broken lookup passed"; exit 1; }
	@for miss in "MISS: the run printed no FIGURE" "MISS: the run did not end in BENCH PASS"; do \
	  grep -q "$$miss" $(BROKEN_LOOKUP_DIR)/check.log || { echo "test-lookup-latency: no '$$miss'"; exit 1; }; \
	done
	@grep MISS $(BROKEN_LOOKUP_DIR)/check.log
	@! ( $(call probe_run,$(GATE_MODELS) $(BROKEN_BANK_NETLIST),--netlist $(BROKEN_BANK_NETLIST) --top $(SIGNOFF_TOP),$(BROKEN_LOOKUP_DIR)/probe,gate) ) \
	  > $(BROKEN_LOOKUP_DIR)/probe_check.log 2>&1 || { echo "test-lookup-latency: the probe passed the broken lookup"; exit 1; }
	@grep -qF "$(BROKEN_PROBE_MISS)" $(BROKEN_LOOKUP_DIR)/probe_check.log \
	  || { echo "test-lookup-latency: no '$(BROKEN_PROBE_MISS)'"; exit 1; }
	@grep -F "$(BROKEN_PROBE_MISS)" $(BROKEN_LOOKUP_DIR)/probe_check.log
	@! python3 scripts/bench_figure.py tests/cases/lookup_slow.log --figure lookup_cycles --max $(LOOKUP_MAX_CYCLES) \
	  > $(BROKEN_LOOKUP_DIR)/slow.log || { echo "test-lookup-latency: a figure of 9 passed"; exit 1; }
	@grep MISS $(BROKEN_LOOKUP_DIR)/slow.log
	@echo "test-lookup-latency: the broken lookup and the slow figure were rejected"
	@mkdir -p $(LATE_BANK_DIR)
	@python3 scripts/late_bank.py $(CHECK_NETLIST) $(LATE_BANK_NETLIST) --bank 3 --cycles 1 --top $(SIGNOFF_TOP) \
	  --hierarchy '$(SIGNOFF_HIERARCHY)'
	@! ( $(call probe_run,$(GATE_MODELS) $(LATE_BANK_NETLIST),--netlist $(LATE_BANK_NETLIST) --top $(SIGNOFF_TOP),$(LATE_BANK_DIR)/probe,gate) ) \
	  > $(LATE_BANK_DIR)/check.log 2>&1 || { echo "test-lookup-latency: the late bank passed"; exit 1; }
	@for miss in $(LATE_BANK_MISSES); do \
	  grep -qF "$$miss" $(LATE_BANK_DIR)/check.log || { echo "test-lookup-latency: no '$$miss'"; exit 1; }; \
	done
	@grep -E '^(lookup pipe|worst|MISS|LOOKUP LATENCY)' $(LATE_BANK_DIR)/check.log
	@! python3 scripts/lookup_probe.py tests/cases/lookup_probe_short.log --max $(LOOKUP_MAX_CYCLES) > $(LATE_BANK_DIR)/short.log \
	  || { echo "test-lookup-latency: the short probe log passed"; exit 1; }
	@for miss in $(SHORT_PROBE_MISSES); do \
	  grep -qF "$$miss" $(LATE_BANK_DIR)/short.log || { echo "test-lookup-latency: no '$$miss'"; exit 1; }; \
	done
	@grep MISS $(LATE_BANK_DIR)/short.log
	@: > $(LATE_BANK_DIR)/empty.log
	@! python3 scripts/lookup_probe.py $(LATE_BANK_DIR)/empty.log --max $(LOOKUP_MAX_CYCLES) > $(LATE_BANK_DIR)/empty_check.log \
	  || { echo "test-lookup-latency: the empty probe log passed"; exit 1; }
	@for miss in $(EMPTY_PROBE_MISSES); do \
	  grep -qF "$$miss" $(LATE_BANK_DIR)/empty_check.log || { echo "test-lookup-latency: no '$$miss'"; exit 1; }; \
	done
	@grep -v "no figure for" $(LATE_BANK_DIR)/empty_check.log | grep MISS
	@echo "test-lookup-latency: the late bank, the short probe log and the empty one were rejected"

# All own checks and their bad inputs, one after the other
SIGNOFF_SCRIPTS = check-floorplan test-check-floorplan scan-shift test-scan-shift reset-x \
  reset-x-netlist test-reset-x slvt-share test-slvt-share barred-cells test-barred-cells \
  test-skid-stage test-limit-clamp lookup-latency test-lookup-latency return-probe test-return-probe

signoff-scripts: $(CELL_MODELS)
	@passed=0; failed=0; \
	for target in $(SIGNOFF_SCRIPTS); do \
	  echo "== $$target"; start=$$SECONDS; \
	  if $(SIGNOFF_MAKE) $$target; then \
	    passed=$$((passed + 1)); echo "== $$target passed in $$((SECONDS - start)) s"; \
	  else \
	    failed=$$((failed + 1)); echo "== $$target FAILED in $$((SECONDS - start)) s"; \
	  fi; \
	done; \
	echo "signoff-scripts: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
