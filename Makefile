# Pipsissewa

export PDK_ROOT ?= /opt/pdk

.DEFAULT_GOAL := test

include flow/levels.mk
include tools/tools.mk
include flow/base.mk
include flow/releases.mk
include flow/flow.mk
include flow/scan.mk
include scripts/checks.mk
include scripts/pictures.mk
include scripts/review.mk
include flow/handoff.mk
include scripts/mask_checks.mk
include scripts/lockstep.mk

.PHONY: test model cases bench bench-117 signoff-early signoff

# Check the reference model and the committed cases
model:
	python3 model/pipsissewa_model.py

cases:
	python3 model/make_cases.py --check

# Build the testbench and run every run
# The runner gives each run clk at 8.5 ns, the 117.6 MHz grade, where the run
# names no period of its own. The sign-off runs them at 7.5 ns from
# design.json.
bench:
	BENCH_LEVEL=$(LEVEL) tb/run_bench.sh

# Run the workload and startup runs at 8.5 ns, the 117.6 MHz grade
# The output also goes to a log, which the tapeout checklist reads.
BENCH_117_BUILD ?= $(LEVEL_BUILD)/bench_117
BENCH_117_LOG ?= $(BENCH_117_BUILD)/bench.log

bench-117: SHELL := /bin/bash
bench-117:
	@mkdir -p $(BENCH_117_BUILD)
	set -o pipefail; BENCH_LEVEL=$(LEVEL) BENCH_BUILD=$(BENCH_117_BUILD) tb/run_bench.sh workload startup 2>&1 \
	    | tee $(BENCH_117_LOG)

# Hold the placed design's constraints to the limits
signoff-early: $(LAYOUT_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT_DIR)/place.def

# Landing checks
test:
	scripts/run_checks.sh

# Rebuild the chip to its GDS and sign it off
# After the sign-off come the checks that it leaves to the project: the scan
# shift and reset simulations, the floorplan, the cycle of STATUS bit
# dropped, the host receiver's reset values from an unknown state, the workload and startup runs at 8.5 ns, the memories' access
# power, the power against the part's release, the power grid at the chip's
# peak, the power and timing at 8.5 ns, the proof that test_mode stuck at 1
# in the output clock
# select leaves the pins alone, the proof of the host FIFO's flush
# handshake, the own measurements, the clock tree report
# of clk, the kit's antenna deck on the whole GDS, and the kit's main deck
# and extra rules around the core supply pads. The sign-off command
# runs first, since the IR drop and port checks read its parasitics and
# currents. Each step reads the layout that the flow built once. Every step
# runs, and the target fails at the end if any failed. SIGNOFF_ARGS=--record
# writes runs/signoff.csv. Both parts measure the 117.6 MHz grade of their
# masks and prove their RTL equal to their release's, the standard part to
# release 3.0's and the large-field part to release 5.0's.
SIGNOFF_ARGS ?=
ifeq ($(LEVEL),pipsissewa)
LEVEL_SIGNOFF_STEPS = rtl-equivalence rtl-equivalence-bad grade-power grade-timing
else
LEVEL_SIGNOFF_STEPS = rtl-equivalence rtl-equivalence-bad grade-power grade-timing queue-lockstep queue-lockstep-bad queue-assertion-bad
endif

# The steps call make through STEP_MAKE, so that make -n lists them and
# runs none: a recipe that names $(MAKE) itself would run under -n.
STEP_MAKE = $(MAKE) --no-print-directory

signoff: layout $(SYNTH_NETLIST)
	@failed=""; \
	step() { \
	    name=$$1; shift; started=$$(date +%s); \
	    "$$@"; status=$$?; \
	    if [ $$status -eq 0 ]; then verdict=passed; else verdict=failed; failed="$$failed $$name"; fi; \
	    echo "signoff: step $$name $$verdict, exit $$status, $$(( $$(date +%s) - started )) s"; \
	}; \
	step signoff signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS); \
	step scan-sim $(STEP_MAKE) scan-sim SCAN_NETLIST=$(LAYOUT_DIR)/final.v; \
	step xcheck $(STEP_MAKE) xcheck XCHECK_NETLIST=$(LAYOUT_DIR)/final.v; \
	step check-floorplan env CHECK_DESIGN=$(LAYOUT_DIR)/final.def $(STEP_MAKE) check-floorplan; \
	for target in dropped-timing reset-state reset-state-bad bench-117 check-macro-power release-power release-power-bad grid-basis grid-basis-bad $(LEVEL_SIGNOFF_STEPS) \
	    test-mode-proof test-mode-proof-bad host-flush-proof host-flush-proof-bad own-checks clock-tree-report \
	    clock-tree-report-bad antenna-deck pad-ring-deck pad-ring-deck-bad; do \
	    step $$target $(STEP_MAKE) $$target; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Rebuild the large-field part to its GDS and sign it off, and write its views
.PHONY: signoff-lf handoff-lf
signoff-lf:
	$(MAKE) --no-print-directory signoff LEVEL=pipsissewa_lf

handoff-lf:
	$(MAKE) --no-print-directory handoff LEVEL=pipsissewa_lf
