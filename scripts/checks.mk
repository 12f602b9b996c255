# Own measurements of the final layout

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FINAL_DB ?= $(LAYOUT_DIR)/final.def
FINAL_DEF ?= $(LAYOUT_DIR)/final.def
FINAL_GDS ?= $(LAYOUT_DIR)/final.gds
SIGNOFF_OUT ?= build/signoff/pipsissewa
OWN_CHECK_DIR ?= $(LAYOUT_DIR)/own_checks
CHECK_MODES ?= func shift capture
CHECK_THREADS ?= 2

# Pin list, from the sign-off database that openroad writes
PIN_LIST_LAYOUT ?= $(LAYOUT_DIR)
PIN_LIST_DB ?= $(PIN_LIST_LAYOUT)/signoff.odb
PIN_LIST_DOC ?= doc/pin_list.rst
PIN_LIST_BUILD ?= build/pin_list
PIN_LIST = $(OPENROAD) -no_init -no_splash -threads 1 -python -exit scripts/pin_list.py --database $(PIN_LIST_DB)

# Run one check, keep its log, show its figures and note a failure
define own_check
	echo "own-checks: $(1)"; \
	if $(2) > $(OWN_CHECK_DIR)/$(1).log 2>&1; then \
	    grep -E '^(check_|  )' $(OWN_CHECK_DIR)/$(1).log; \
	else \
	    grep -E '^(check_|  )' $(OWN_CHECK_DIR)/$(1).log || tail -5 $(OWN_CHECK_DIR)/$(1).log; \
	    failed="$$failed $(1)"; \
	fi;
endef

# Run every check, going on past a failure, and fail at the end
.PHONY: own-checks
own-checks:
	@mkdir -p $(OWN_CHECK_DIR); \
	failed=""; \
	$(call own_check,decap,env CHECK_DESIGN=$(FINAL_DB) $(PNR) -exit scripts/check_decap.tcl) \
	$(call own_check,spares,env CHECK_DESIGN=$(FINAL_DB) $(PNR) -exit scripts/check_spares.tcl) \
	$(call own_check,fill,$(KLAYOUT_PYTHON) scripts/check_fill.py --gds $(FINAL_GDS) --threads $(CHECK_THREADS)) \
	$(call own_check,power_grid,$(KLAYOUT_PYTHON) scripts/check_power_grid.py --ir-dir $(SIGNOFF_OUT)/ir --def $(FINAL_DEF)) \
	$(call own_check,port_skew,env CHECK_DESIGN=$(FINAL_DB) SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	    $(PNR) -threads $(CHECK_THREADS) -exit scripts/check_port_skew.tcl) \
	$(foreach mode,$(CHECK_MODES),$(call own_check,clock_slew_$(mode),env CHECK_DESIGN=$(FINAL_DB) \
	    SPEF_DIR=$(SIGNOFF_OUT)/parasitics MODE=$(mode) REPORT_DIR=$(OWN_CHECK_DIR) \
	    $(PNR) -threads $(CHECK_THREADS) -exit scripts/check_clock_slew.tcl)) \
	$(call own_check,pin_list,$(PIN_LIST) --output $(OWN_CHECK_DIR)/pin_list.rst --compare $(PIN_LIST_DOC)) \
	$(call own_check,fill_timing,python3 scripts/check_fill_timing.py --odb $(LAYOUT_DIR)/signoff.odb \
	    --work $(OWN_CHECK_DIR)/fill_timing --threads $(CHECK_THREADS) --openroad $(OPENROAD)) \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

# Expect a check to fail on a bad input
define expect_failure
	echo "own-checks-bad: $(1)"; \
	if $(2) > $(OWN_CHECK_DIR)/bad_$(1).log 2>&1; then \
	    echo "own-checks-bad: $(1) passed a bad input"; passed="$$passed $(1)"; \
	else \
	    grep -E 'MISS|FAIL|over:' $(OWN_CHECK_DIR)/bad_$(1).log | head -5; \
	fi;
endef

# Show that each check fails on a copy of its input made bad
# The checks read the bad copies from OWN_CHECK_DIR, and the power grid check
# also fails on the small hand-made grid in tests/cases, overloaded.
.PHONY: own-checks-bad
own-checks-bad:
	@mkdir -p $(OWN_CHECK_DIR)/bad; \
	bad=$(OWN_CHECK_DIR)/bad; \
	passed=""; \
	env CHECK_DESIGN=$(FINAL_DB) BAD_DESIGN=$$bad/no_decap.def $(PNR) -exit tests/cases/no_decap.tcl \
	    | grep '^no_decap:'; \
	env CHECK_DESIGN=$(FINAL_DB) BAD_DESIGN=$$bad/no_west_spares.def $(PNR) -exit tests/cases/no_west_spares.tcl \
	    | grep '^no_west_spares:'; \
	$(KLAYOUT_PYTHON) tests/cases/strip_fill.py $(FINAL_GDS) $$bad/no_metal3_fill.gds; \
	python3 tests/cases/overload_grid.py tests/cases/grid $$bad/grid; \
	python3 tests/cases/load_nets.py $(SIGNOFF_OUT)/parasitics $$bad/port_parasitics --net 'core.dac_port.dac_x?0?'; \
	python3 tests/cases/load_nets.py $(SIGNOFF_OUT)/parasitics $$bad/clock_parasitics --net '*'; \
	python3 tests/cases/swap_pads.py $(PIN_LIST_DOC) $$bad/pin_list_swapped.rst; \
	$(call expect_failure,decap,env CHECK_DESIGN=$$bad/no_decap.def $(PNR) -exit scripts/check_decap.tcl) \
	$(call expect_failure,spares,env CHECK_DESIGN=$$bad/no_west_spares.def $(PNR) -exit scripts/check_spares.tcl) \
	$(call expect_failure,fill,$(KLAYOUT_PYTHON) scripts/check_fill.py --gds $$bad/no_metal3_fill.gds \
	    --threads $(CHECK_THREADS)) \
	$(call expect_failure,power_grid,$(KLAYOUT_PYTHON) scripts/check_power_grid.py --ir-dir $$bad/grid \
	    --def tests/cases/grid/grid.def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef) \
	$(call expect_failure,port_skew,env CHECK_DESIGN=$(FINAL_DB) SPEF_DIR=$$bad/port_parasitics \
	    $(PNR) -threads $(CHECK_THREADS) -exit scripts/check_port_skew.tcl) \
	$(call expect_failure,clock_slew,env CHECK_DESIGN=$(FINAL_DB) SPEF_DIR=$$bad/clock_parasitics MODE=func \
	    REPORT_DIR=$$bad $(PNR) -threads $(CHECK_THREADS) -exit scripts/check_clock_slew.tcl) \
	$(call expect_failure,pin_list,$(PIN_LIST) --output $$bad/pin_list.rst --compare $$bad/pin_list_swapped.rst) \
	$(call expect_failure,fill_timing,python3 scripts/check_fill_timing.py --odb $(LAYOUT_DIR)/signoff.odb \
	    --work $$bad/fill_timing --threads $(CHECK_THREADS) --openroad $(OPENROAD) \
	    --mode func=tests/cases/extra_uncertainty.sdc --corner slow_1p08V_125C) \
	if [ -n "$$passed" ]; then echo "own-checks-bad: FAIL, passed bad inputs:$$passed"; exit 1; fi; \
	echo "own-checks-bad: every check failed as it should"

# Write the pin list from the sign-off database
.PHONY: pin-list check-pin-list
pin-list:
	@$(PIN_LIST) --output $(PIN_LIST_DOC)

# Regenerate the pin list and fail where the committed one differs
check-pin-list:
	@mkdir -p $(PIN_LIST_BUILD)
	@$(PIN_LIST) --output $(PIN_LIST_BUILD)/pin_list.rst --compare $(PIN_LIST_DOC)
