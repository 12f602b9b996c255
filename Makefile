# Pipsissewa

export PDK_ROOT ?= /opt/pdk

.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk
include flow/scan.mk
include scripts/checks.mk

.PHONY: test model cases bench signoff-early

# Check the reference model and the committed cases
model:
	python3 model/pipsissewa_model.py

cases:
	python3 model/make_cases.py --check

# Build the testbench and run every run
bench:
	tb/run_bench.sh

# Hold the placed design's constraints to the limits
signoff-early: $(LAYOUT_DIR)/place.def
	signoff run signoff/pipsissewa.toml --early $(LAYOUT_DIR)/place.def

# Landing checks
test:
	scripts/run_checks.sh
