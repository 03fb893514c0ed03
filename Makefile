# Wadi-WFST build

SHELL := /bin/bash
.DEFAULT_GOAL := place

include flow/flow.mk
include flow/checks.mk
include flow/views.mk
include flow/eco.mk

SIGNOFF_CONFIG := signoff/wfst_decoder.toml
FLOW_HOME ?= /opt/orfs/flow
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: ci lint unit unit-bad model-test bench-checks bench signoff-function check-tools

# Everything that runs on every landing
ci: lint unit unit-bad model-test signoff-function ci-place equiv early

# Lint the RTL with the macro and cell models
lint:
	mkdir -p $(FLOW_OUT)
	verilator --lint-only -Wall -Wno-fatal -Wno-UNUSEDPARAM --top-module wfst_decoder \
	  $(RTL_FILES) $(sort $(wildcard sim/*.sv)) $(CELL_MODELS) > $(FLOW_OUT)/lint.log 2>&1 \
	  || { grep -E '%Error' $(FLOW_OUT)/lint.log | head -20; exit 1; }
	@echo "lint: $$(grep -c '%Warning' $(FLOW_OUT)/lint.log) warnings, no errors"

# Unit testbenches
unit:
	tests/unit/run_token_bank.sh
	tests/unit/run_search.sh
	tests/unit/run_history.sh
	tests/unit/run_ref_counter.sh
	tests/unit/run_sweep_skip.sh
	tests/unit/run_walk_rate.sh
	tests/unit/run_infra.sh
	tests/unit/run_frame_load.sh
	tests/unit/run_word_output.sh

# The frame load bench must fail on release 1.4's counter, which counts every
# cycle of the window, at the busy count, and the word output bench on
# release 1.6's word output, which counts words as they leave the FIFO
unit-bad:
	mkdir -p $(FLOW_OUT)
	! tests/unit/run_frame_load.sh --counter tests/cases/frame_load_window_count/status_counters.sv > $(FLOW_OUT)/unit_bad.log 2>&1
	grep -q "^ERROR cycle .*: frame_load busy count" $(FLOW_OUT)/unit_bad.log
	@echo "unit-bad: the frame load bench fails on release 1.4's counter, at the busy count"
	! tests/unit/run_word_output.sh --rtl tests/cases/words_counted_at_pop/word_output.sv > $(FLOW_OUT)/unit_bad_words.log 2>&1
	grep -q "^ERROR cycle .*: WORDS count" $(FLOW_OUT)/unit_bad_words.log
	@echo "unit-bad: the word output bench fails on release 1.6's word output, at the WORDS count"

# Reference model self-test
model-test:
	tests/model/run_model_selftest.sh

# Top-level testbench, all runs
bench:
	EXTRA_MODELS=$(CELL_MODELS) tests/run_bench.sh

# The testbench with checkers bound into the gated registers and the
# stabilizer, which sign-off's bench may not reach inside the design for.
# The checkers slow the runs to about 450 s in all, so the limit is 900 s.
bench-checks:
	BENCH_OUT=build/tb/bench_checks EXTRA_MODELS=$(CELL_MODELS) BENCH_CHECKS="$(sort $(wildcard tests/bench/*.sv))" \
	  BENCH_SECONDS=900 tests/run_bench.sh

# Sign-off's function group on the RTL: lock, design, bench and mutants
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

# Installed tools that the project needs
check-tools:
	@for tool in make verilator signoff sha256sum $(SYNTH) $(PNR) $(SIM) $(EQUIV) $(VIEWER); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@echo "check-tools: every tool found"

# Every stage to the GDS and the hand-off views, the whole sign-off, then the
# project's own checks on the final layout. The verdict is kept, so the own
# checks run even when the sign-off fails, and the target fails if any check
# does.
.PHONY: signoff
signoff: final views views-check capture-timing spares-image
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/wfst_decoder; echo $$? > build/signoff/verdict.rc
	$(MAKE) own-checks clock-report SCAN_NETLIST=$(FLOW_OUT)/6_final.v VT_INPUT=$(FLOW_OUT)/6_final.def \
	  IR_REPORT=build/signoff/wfst_decoder/report.json
	@test "$$(cat build/signoff/verdict.rc)" = 0
