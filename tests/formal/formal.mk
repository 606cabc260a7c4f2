# Formal checks that no tail row of the contexts unit is read before it is written, included by the Makefile

SHELL := /bin/bash

FORMAL_DIR ?= tests/formal
FORMAL_WORK ?= build/formal
FORMAL_YOSYS ?= yosys
FORMAL_SBY ?= sby
FORMAL_SECONDS ?= 3600
FORMAL_INDUCTION ?= 3
FORMAL_DEPTH ?= 12

FORMAL_COMMON = rtl/hce_pkg.sv rtl/hce_clock_gate.sv models/ICGx1_ASAP7_75t_R.sv $(FORMAL_DIR)/hce_beat_framing.sv
FORMAL_PARSER = $(FORMAL_COMMON) rtl/hce_parser.sv $(FORMAL_DIR)/hce_parser_binds.sv
FORMAL_CONVERTER_UNIT = $(FORMAL_COMMON) $(FORMAL_DIR)/hce_commit_order.sv $(FORMAL_DIR)/hce_request_protocol.sv \
  rtl/hce_converter_fifo.sv
FORMAL_CONVERTER = $(FORMAL_CONVERTER_UNIT) rtl/hce_converter.sv $(FORMAL_DIR)/hce_converter_binds.sv
FORMAL_REQUESTS = $(FORMAL_CONVERTER_UNIT) rtl/hce_converter.sv $(FORMAL_DIR)/hce_converter_request_binds.sv
FORMAL_CONTEXTS_UNIT = rtl/hce_pkg.sv rtl/hce_clock_gate.sv models/ICGx1_ASAP7_75t_R.sv \
  $(FORMAL_DIR)/hce_commit_order.sv $(FORMAL_DIR)/hce_request_protocol.sv $(FORMAL_DIR)/hce_contexts_tail_check.sv \
  $(FORMAL_DIR)/hce_contexts_environment.sv rtl/hce_contexts_entry.sv
FORMAL_CONTEXTS = $(FORMAL_CONTEXTS_UNIT) rtl/hce_contexts.sv $(FORMAL_DIR)/hce_contexts_binds.sv

# Model of check $(1): top $(2), read options $(3), sources $(4), sby mode, engine and depth $(5) to $(7).
# The design's own assertions are taken out, so that each check holds exactly the ones of this folder.
formal_model = mkdir -p $(FORMAL_WORK)/$(1) && \
  $(FORMAL_YOSYS) -q -l $(FORMAL_WORK)/$(1)/model.log -p "read_slang $(3) --top $(2) $(4); \
    chformal -remove t:\$$check a:src=*$(FORMAL_DIR)/* %d; prep -top $(2); memory_map; opt_clean; \
    write_json $(FORMAL_WORK)/$(1)/gated.json" > /dev/null && \
  python3 $(FORMAL_DIR)/clock_enables.py $(FORMAL_WORK)/$(1)/gated.json $(FORMAL_WORK)/$(1)/model.json clk && \
  printf '%s\n' '[options]' 'mode $(5)' 'depth $(7)' 'timeout $(FORMAL_SECONDS)' '' '[engines]' '$(6)' '' \
    '[script]' 'read_json model.json' 'prep -top $(2)' '' '[files]' 'model.json' > $(FORMAL_WORK)/$(1)/check.sby

formal_run = (cd $(FORMAL_WORK)/$(1) && $(FORMAL_SBY) -f check.sby) > $(FORMAL_WORK)/$(1)/check.log 2>&1; \
  status=$$?; grep -E 'summary: +(engine_|failed)|DONE' $(FORMAL_WORK)/$(1)/check.log

# Check $(1) must end in PASS. A time-out, an error or an undecided engine fails.
formal_pass = $(formal_run); test $$status -eq 0 && grep -q 'DONE (PASS, rc=0)' $(FORMAL_WORK)/$(1)/check.log

# Check $(1) on a bad input must end in FAIL, on the assertion of file $(2)
formal_fail = $(formal_run); grep -q 'DONE (FAIL, rc=2)' $(FORMAL_WORK)/$(1)/check.log && \
  grep -q 'summary: *failed assertion .*$(2)' $(FORMAL_WORK)/$(1)/check.log

# Variant $(1) of RTL file $(2) by sed expression $(3), which must change exactly one line
formal_variant = mkdir -p $(FORMAL_WORK)/variants/$(1) && \
  sed '$(3)' $(2) > $(FORMAL_WORK)/variants/$(1)/$(notdir $(2)) && \
  test $$(diff $(2) $(FORMAL_WORK)/variants/$(1)/$(notdir $(2)) | grep -c '^>') -eq 1

.PHONY: mutant-proof formal-parser formal-converter formal-requests formal-contexts test-mutant-proof

mutant-proof: formal-parser formal-converter formal-requests formal-contexts

formal-parser:
	@$(call formal_model,parser0,hce_parser,-G PIPE=0,$(FORMAL_PARSER),prove,abc pdr,1)
	@$(call formal_pass,parser0)
	@$(call formal_model,parser1,hce_parser,-G PIPE=1,$(FORMAL_PARSER),prove,abc pdr,1)
	@$(call formal_pass,parser1)

formal-converter:
	@$(call formal_model,converter,hce_converter,-G NUM_CONTEXTS=6,$(FORMAL_CONVERTER),prove,abc pdr,1)
	@$(call formal_pass,converter)

formal-requests:
	@$(call formal_model,requests,hce_converter,-G NUM_CONTEXTS=6,$(FORMAL_REQUESTS),prove,abc pdr,1)
	@$(call formal_pass,requests)

# k-induction over FORMAL_INDUCTION cycles, with the invariants of the contexts environment
formal-contexts:
	@$(call formal_model,contexts,hce_contexts,-G NUM_CONTEXTS=6,$(FORMAL_CONTEXTS),prove,smtbmc yices,$(FORMAL_INDUCTION))
	@$(call formal_pass,contexts)

# Every check must fail on a unit that breaks what it checks. The parser variant flags each last beat
# as a first beat too. The converter variants commit frames whose header was dropped, and never mark
# a request fresh. The contexts variant keeps a context open after its opening frame was dropped, so
# that the next frame of that station joins it and reads a tail row that no commit wrote. It must
# break the contexts proof, and the tail check alone, without the invariants, must catch the read.
test-mutant-proof:
	@$(call formal_variant,parser,rtl/hce_parser.sv,s/assign beat_first = head.first;/assign beat_first = head.first | head.last;/)
	@$(call formal_model,bad_parser,hce_parser,-G PIPE=1,$(filter-out rtl/hce_parser.sv,$(FORMAL_PARSER)) \
	  $(FORMAL_WORK)/variants/parser/hce_parser.sv,prove,abc pdr,1)
	@$(call formal_fail,bad_parser,hce_beat_framing.sv)
	@$(call formal_variant,converter,rtl/hce_converter.sv,s/assign merge_frame     = r_valid && !r_header_drop;/assign merge_frame     = r_valid;/)
	@$(call formal_model,bad_converter,hce_converter,-G NUM_CONTEXTS=6,$(FORMAL_CONVERTER_UNIT) \
	  $(FORMAL_WORK)/variants/converter/hce_converter.sv $(FORMAL_DIR)/hce_converter_binds.sv,prove,abc pdr,1)
	@$(call formal_fail,bad_converter,hce_commit_order.sv)
	@$(call formal_variant,requests,rtl/hce_converter.sv,s/hr_fresh <= take_first && !header_drop;/hr_fresh <= 1'"'"'b0;/)
	@$(call formal_model,bad_requests,hce_converter,-G NUM_CONTEXTS=6,$(FORMAL_CONVERTER_UNIT) \
	  $(FORMAL_WORK)/variants/requests/hce_converter.sv $(FORMAL_DIR)/hce_converter_request_binds.sv,prove,abc pdr,1)
	@$(call formal_fail,bad_requests,hce_request_protocol.sv)
	@$(call formal_variant,contexts,rtl/hce_contexts.sv,s/assign release_free  = .*;/assign release_free  = 1'"'"'b0;/)
	@$(call formal_model,bad_contexts,hce_contexts,-G NUM_CONTEXTS=6,$(FORMAL_CONTEXTS_UNIT) \
	  $(FORMAL_WORK)/variants/contexts/hce_contexts.sv $(FORMAL_DIR)/hce_contexts_binds.sv,bmc,abc bmc3,$(FORMAL_DEPTH))
	@$(call formal_fail,bad_contexts,hce_contexts_environment.sv)
	@$(call formal_model,bad_contexts_tail,hce_contexts,-G NUM_CONTEXTS=6,$(FORMAL_CONTEXTS_UNIT) \
	  $(FORMAL_WORK)/variants/contexts/hce_contexts.sv $(FORMAL_DIR)/hce_contexts_tail_binds.sv,bmc,abc bmc3,$(FORMAL_DEPTH))
	@$(call formal_fail,bad_contexts_tail,hce_contexts_tail_check.sv)
	@echo "test-mutant-proof: every variant failed its check on the named assertion"
