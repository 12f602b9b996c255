# Pictures of the sign-off database

# Clock tree picture
# The arrivals come from the sign-off database and the sign-off's parasitics
# at the slow corner, in a session of their own, and the picture is drawn
# from them. The sign-off database is openroad's, so the session runs there.
# CLOCK_PICTURE_RUN names the run in the picture's title.
CLOCK_PICTURE ?= $(if $(filter pipsissewa_lf,$(LEVEL)),doc/clock_tree_lf.png,doc/clock_tree.png)
CLOCK_PICTURE_DIR ?= $(LEVEL_BUILD)/clock_picture
CLOCK_PICTURE_DB ?= $(LAYOUT_DIR)/signoff.odb
CLOCK_PICTURE_SPEF ?= $(SIGNOFF_OUT)/parasitics
CLOCK_PICTURE_RUN ?=
CLOCK_PICTURE_THREADS ?= 4
CLOCK_PICTURE_BAD ?= $(CLOCK_PICTURE_DIR)/bad
CLOCK_PICTURE_CORNER := slow_1p08V_125C
CLOCK_ARRIVALS := $(CLOCK_PICTURE_DIR)/arrivals_$(CLOCK_PICTURE_CORNER).csv

CLOCK_ARRIVALS_SESSION = $(OPENROAD) -no_init -no_splash -threads $(CLOCK_PICTURE_THREADS) -exit scripts/clock_arrivals.tcl
CLOCK_PICTURE_DRAW = $(or $(PYTHON_EXE),python3) scripts/clock_picture.py

.PHONY: clock-arrivals clock-picture clock-picture-bad

# Write the arrivals, the tree's wires and the layout's outline
clock-arrivals:
	@mkdir -p $(CLOCK_PICTURE_DIR)
	@echo "clock-picture: arrivals at $(CLOCK_PICTURE_CORNER), log in $(CLOCK_PICTURE_DIR)/arrivals.log"
	@rm -f $(CLOCK_ARRIVALS) $(CLOCK_PICTURE_DIR)/clock_wires.csv $(CLOCK_PICTURE_DIR)/layout_outline.csv
	@CORNER=$(CLOCK_PICTURE_CORNER) CHECK_DESIGN=$(CLOCK_PICTURE_DB) SPEF_DIR=$(CLOCK_PICTURE_SPEF) \
	    OUTPUT_DIR=$(CLOCK_PICTURE_DIR) $(CLOCK_ARRIVALS_SESSION) > $(CLOCK_PICTURE_DIR)/arrivals.log 2>&1; \
	status=$$?; \
	grep -E '^(clock_arrivals:|  )' $(CLOCK_PICTURE_DIR)/arrivals.log || tail -5 $(CLOCK_PICTURE_DIR)/arrivals.log; \
	exit $$status

# Draw the tree over the layout
clock-picture: clock-arrivals
	@$(CLOCK_PICTURE_DRAW) --arrivals $(CLOCK_ARRIVALS) --wires $(CLOCK_PICTURE_DIR)/clock_wires.csv \
	    --outline $(CLOCK_PICTURE_DIR)/layout_outline.csv --output $(CLOCK_PICTURE) \
	    --title "clk tree of $(LEVEL) at $(CLOCK_PICTURE_CORNER), sign-off parasitics" \
	    --title "$(if $(CLOCK_PICTURE_RUN),run $(CLOCK_PICTURE_RUN),$(CLOCK_PICTURE_DB))"

# Expect a step to fail on a bad input, for the reason given
define clock_picture_bad
	echo "clock-picture-bad: $(1)"; \
	if $(2) > $$bad/$(1).log 2>&1; then \
	    echo "clock-picture-bad: $(1) passed"; passed="$$passed $(1)"; \
	elif grep -q -F '$(3)' $$bad/$(1).log; then \
	    grep 'FAIL' $$bad/$(1).log | head -3; \
	else \
	    tail -3 $$bad/$(1).log; echo "clock-picture-bad: $(1) failed without '$(3)'"; passed="$$passed $(1)"; \
	fi;
endef

# Show that the picture fails without parasitics, on parasitics of one net,
# on empty arrivals, on arrivals without a register and on a tree without wires
clock-picture-bad: clock-arrivals
	@mkdir -p $(CLOCK_PICTURE_BAD)/spef $(CLOCK_PICTURE_BAD)/no_spef; \
	bad=$(CLOCK_PICTURE_BAD); \
	arrivals=$(CLOCK_ARRIVALS); \
	wires=$(CLOCK_PICTURE_DIR)/clock_wires.csv; \
	rm -f $$bad/no_spef/* $$bad/picture.png; \
	awk '/^\*D_NET/ && ++nets > 1 {exit} 1' $(CLOCK_PICTURE_SPEF)/$(CLOCK_PICTURE_CORNER).spef \
	    > $$bad/spef/$(CLOCK_PICTURE_CORNER).spef; \
	: > $$bad/empty.csv; \
	grep -v '^register,' $$arrivals > $$bad/no_registers.csv; \
	head -1 $$wires > $$bad/no_wires.csv; \
	session() { env CORNER=$(CLOCK_PICTURE_CORNER) CHECK_DESIGN=$(CLOCK_PICTURE_DB) SPEF_DIR=$$1 OUTPUT_DIR=$$2 \
	    $(CLOCK_ARRIVALS_SESSION); }; \
	draw() { $(CLOCK_PICTURE_DRAW) --arrivals $$1 --wires $$2 --outline $(CLOCK_PICTURE_DIR)/layout_outline.csv \
	    --output $$bad/picture.png; }; \
	passed=""; \
	$(call clock_picture_bad,no_parasitics,session $$bad/no_spef $$bad/no_parasitics,no parasitics at) \
	$(call clock_picture_bad,one_net_spef,session $$bad/spef $$bad/one_net_spef,tree nets have no parasitics) \
	$(call clock_picture_bad,empty_arrivals,draw $$bad/empty.csv $$wires,is empty) \
	$(call clock_picture_bad,no_registers,draw $$bad/no_registers.csv $$wires,no register arrivals) \
	$(call clock_picture_bad,no_wires,draw $$arrivals $$bad/no_wires.csv,holds no rows) \
	if [ -n "$$passed" ]; then echo "clock-picture-bad: FAIL, not caught:$$passed"; exit 1; fi; \
	if [ -f $$bad/picture.png ]; then echo "clock-picture-bad: FAIL, a bad input left a picture"; exit 1; fi; \
	echo "clock-picture-bad: every bad input failed as it should"
