# Mask checks on the chip GDS

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
KLAYOUT ?= klayout
MASK_CHECK_DIR ?= $(LEVEL_BUILD)/mask_checks
MASK_CHECK_THREADS ?= 4

# Antenna deck, made strict, on the whole GDS
ANTENNA_GDS ?= $(LAYOUT_DIR)/final.gds
ANTENNA_DIR ?= $(MASK_CHECK_DIR)/antenna
ANTENNA_LIMIT_SHARE ?= 0.9
ANTENNA = $(KLAYOUT_PYTHON) scripts/check_antenna.py --klayout $(KLAYOUT) --threads $(MASK_CHECK_THREADS) \
    --limit-share $(ANTENNA_LIMIT_SHARE)

# The kit's main deck and extra rules on windows around the core supply pads,
# where the grid's straps and vias meet the kit's pads
PAD_RING_GDS ?= $(LAYOUT_DIR)/final.gds
PAD_RING_DIR ?= $(MASK_CHECK_DIR)/pad_ring
PAD_RING = $(KLAYOUT_PYTHON) scripts/check_pad_ring.py --klayout $(KLAYOUT) --threads $(MASK_CHECK_THREADS) \
    --plan $(LAYOUT_DIR)/floorplan.plan

.PHONY: antenna-deck mask-checks-bad pad-ring-deck pad-ring-deck-bad

# Keep each check's output in a log beside its results
# bash runs these recipes, since the exit status must survive tee and the
# system shell may lack pipefail.
antenna-deck pad-ring-deck pad-ring-deck-bad: SHELL := /bin/bash

antenna-deck:
	@mkdir -p $(ANTENNA_DIR); set -o pipefail; \
	$(ANTENNA) --gds $(ANTENNA_GDS) --work $(ANTENNA_DIR) 2>&1 | tee $(ANTENNA_DIR)/check.log

pad-ring-deck:
	@mkdir -p $(PAD_RING_DIR); set -o pipefail; \
	$(PAD_RING) --gds $(PAD_RING_GDS) --work $(PAD_RING_DIR) 2>&1 | tee $(PAD_RING_DIR)/check.log

# Show that the pad ring's check fails on the chip GDS with a TopVia1 array
# too dense in a bond pad and a TopMetal1 square too wide for no slits
# (tests/cases/pad_ring_gds.py)
pad-ring-deck-bad:
	@mkdir -p $(MASK_CHECK_DIR)/bad; bad=$(MASK_CHECK_DIR)/bad; set -o pipefail; \
	$(KLAYOUT_PYTHON) tests/cases/pad_ring_gds.py $(PAD_RING_GDS) $$bad/pad_ring_bad.gds || exit 1; \
	if $(PAD_RING) --gds $$bad/pad_ring_bad.gds --work $$bad/pad_ring > $$bad/pad_ring.log 2>&1; then \
	    echo "pad-ring-deck-bad: the check passed the bad GDS"; exit 1; \
	fi; \
	grep -E 'marker|FAIL' $$bad/pad_ring.log; \
	for rule in TV1.b Slt.c.TM1; do \
	    grep -q "marker $$rule:" $$bad/pad_ring.log || { echo "pad-ring-deck-bad: no $$rule marker"; exit 1; }; \
	done; \
	echo "pad-ring-deck-bad: the check failed on both faults as it should"

# Expect a mask check to fail on a bad input, for the reason given
define expect_mask_failure
	echo "mask-checks-bad: $(1)"; \
	if $(3) > $(MASK_CHECK_DIR)/bad_$(1).log 2>&1; then \
	    echo "mask-checks-bad: $(1) passed a bad input"; passed="$$passed $(1)"; \
	elif grep -qE '$(2)' $(MASK_CHECK_DIR)/bad_$(1).log; then \
	    grep -E 'FAIL|DIFFERENT|worst ratio' $(MASK_CHECK_DIR)/bad_$(1).log | head -8; \
	else \
	    echo "mask-checks-bad: $(1) failed, but not on the bad input"; tail -3 $(MASK_CHECK_DIR)/bad_$(1).log; \
	    passed="$$passed $(1)"; \
	fi;
endef

# Show that the antenna check fails on a bad input
# Two gates on 600 um of bare Metal2 break every limit. Two on 62 um stay
# under the kit's limit of 200 but above 90% of it, which the check marks.
mask-checks-bad:
	@mkdir -p $(MASK_CHECK_DIR)/bad; \
	bad=$(MASK_CHECK_DIR)/bad; \
	passed=""; \
	$(KLAYOUT_PYTHON) tests/cases/antenna_gds.py $$bad/antenna_bad.gds || exit 1; \
	$(KLAYOUT_PYTHON) tests/cases/antenna_gds.py --length 62 $$bad/antenna_near.gds || exit 1; \
	$(call expect_mask_failure,antenna,antenna marker,$(ANTENNA) --gds $$bad/antenna_bad.gds --work $$bad/antenna) \
	$(call expect_mask_failure,antenna_near,antenna marker,$(ANTENNA) --gds $$bad/antenna_near.gds --work $$bad/antenna_near) \
	if [ -n "$$passed" ]; then echo "mask-checks-bad: FAIL, passed bad inputs:$$passed"; exit 1; fi; \
	echo "mask-checks-bad: every check failed as it should"
