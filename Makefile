# Link-loss and replay unit

SHELL := /bin/bash
DESIGN := d2d_llr
RESULTS := build/$(DESIGN)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include scripts/checks.mk
include flow/views.mk

.DEFAULT_GOAL := all

BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
MACRO_MODELS := $(wildcard macros/*.sv)
PERIOD_NS := 0.888889

.PHONY: all bench model lint early ci signoff-early signoff signoff-base signoff-base-run signoff-timing bumps hold_buffers clean

all: placed

# Lint the RTL
lint:
	verilator --lint-only -Wall --top-module $(DESIGN) $(RTL_FILES) $(MACRO_MODELS)

# Build the testbench and run every run of design.json
$(RESULTS)/bench/bench: $(RTL_FILES) $(BENCH_FILES) $(MACRO_MODELS) design.json
	@mkdir -p $(RESULTS)/bench
	$(SIM_BUILD) --Mdir $(RESULTS)/bench/obj --top-module $(DESIGN)_tb -o ../bench $(BENCH_FILES) $(RTL_FILES) $(MACRO_MODELS) > $(RESULTS)/bench/build.log 2>&1 || { tail -20 $(RESULTS)/bench/build.log; exit 1; }

bench: $(RESULTS)/bench/bench
	@passed=0; failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$${run//,/ }; \
	  log=$(RESULTS)/bench/$${run//[^a-z0-9_=]/_}.log; \
	  timeout 120 $(RESULTS)/bench/bench $$args +period_ns=$(PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    passed=$$((passed + 1)); echo "bench $$args: pass $$(grep -h '^FIGURE' $$log)"; \
	  else \
	    failed=$$((failed + 1)); echo "bench $$args: FAIL, see $$log"; grep -m 3 "BENCH FAIL\|Error" $$log; \
	  fi; \
	done; \
	echo "bench: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Protocol models, outside CI
model:
	model/check $(RESULTS)/model

# Bump feed points of the static drop analysis, from the supply grid of the placed design
bumps: $(RESULTS)/placed.def
	python3 scripts/bump_sources.py $< signoff/$(DESIGN).bumps.toml

# Hold buffers of the routed design by the endpoint they protect
HOLD_DEF ?= $(RESULTS)/final.def
hold_buffers: $(HOLD_DEF)
	HOLD_DEF=$(HOLD_DEF) $(OPENROAD) scripts/hold_buffers.tcl

# Constraints and taps of the placed design
early: $(RESULTS)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(RESULTS)/placed.def

# Timing checks of the routed layout, between layouts
signoff-timing: $(RESULTS)/final.def
	signoff run signoff/$(DESIGN).toml --only slack,electrical,clocks --out build/signoff/$(DESIGN)_timing

# Whole sign-off of both revisions, each followed by the own checks on the same layout
# Both layouts are built first, and the two runs then go side by side at their pinned thread counts, each with
# its log in build/signoff. Every step runs even when another fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record writes the figures of a passing run into runs/signoff.csv, and --release applies the release bars.
SIGNOFF_OUT := build/signoff/$(DESIGN)_full
SIGNOFF_FLAGS ?=
signoff: $(RESULTS)/final.gds $(RESULTS)/final.v $(ECO_RESULTS)/final.gds $(ECO_RESULTS)/final.v
	@mkdir -p build/signoff
	@echo "make signoff: both revisions side by side, logs build/signoff/base.log and build/signoff/eco.log"
	@$(MAKE) --no-print-directory signoff-base-run > build/signoff/base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory signoff-eco-run > build/signoff/eco.log 2>&1 & eco=$$!; \
	failed=""; \
	wait $$base || failed="$$failed base"; \
	echo "make signoff, base: $$(tail -n 1 build/signoff/base.log)"; \
	wait $$eco || failed="$$failed eco"; \
	echo "make signoff, eco:  $$(tail -n 1 build/signoff/eco.log)"; \
	echo "make signoff:$${failed:- both revisions passed}$${failed:+ failed}"; \
	[ -z "$$failed" ]

# Base: the placed design's floorplan check and the RTL's reset check come with it
# The -run target takes the layout as it stands, so that the two runs of make signoff never check the stamps of
# the same stages at once.
signoff-base: $(RESULTS)/final.gds $(RESULTS)/final.v
	@$(MAKE) --no-print-directory signoff-base-run

signoff-base-run:
	@failed=""; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory scan_shift SCAN_NETLIST=$(RESULTS)/final.v || failed="$$failed scan_shift"; \
	$(MAKE) --no-print-directory check_floorplan || failed="$$failed check_floorplan"; \
	$(MAKE) --no-print-directory reset_x || failed="$$failed reset_x"; \
	$(MAKE) --no-print-directory clock_metrics CLOCK_DEF=$(RESULTS)/final.def CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics || failed="$$failed clock_metrics"; \
	echo "make signoff-base:$${failed:- every step passed}"; \
	[ -z "$$failed" ]

# Everything that CI runs
ci:
	.ci/steps

clean:
	rm -rf $(RESULTS)
