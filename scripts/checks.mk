# Own measurements of the final layout

KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FINAL_DB ?= $(LAYOUT_DIR)/final.def
FINAL_DEF ?= $(LAYOUT_DIR)/final.def
FINAL_GDS ?= $(LAYOUT_DIR)/final.gds
SIGNOFF_OUT ?= build/signoff/$(LEVEL)
OWN_CHECK_DIR ?= $(LAYOUT_DIR)/own_checks
CHECK_MODES ?= func shift capture
CHECK_THREADS ?= 2

# Pin list, from the sign-off database that openroad writes
PIN_LIST_LAYOUT ?= $(LAYOUT_DIR)
PIN_LIST_DB ?= $(PIN_LIST_LAYOUT)/signoff.odb
PIN_LIST_DOC ?= $(if $(filter pipsissewa_lf,$(LEVEL)),doc/pin_list_lf.rst,doc/pin_list.rst)
PIN_LIST_BUILD ?= $(LEVEL_BUILD)/pin_list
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

# The large-field part's pins against the standard part's released list and
# against release 4.0's list of its own, from git
# Only clk's and dac_clk's periods and the core outline may differ.
ifeq ($(LEVEL),pipsissewa_lf)
LEVEL_OWN_CHECKS = $(call own_check,pin_list_release,python3 scripts/compare_pin_lists.py doc/pin_list.rst \
    $(OWN_CHECK_DIR)/pin_list.rst) \
    $(call own_check,pin_list_4.0,sh -c 'git show $(RELEASE_40_COMMIT):doc/pin_list_lf.rst \
    > $(OWN_CHECK_DIR)/pin_list_4.0.rst && python3 scripts/compare_pin_lists.py $(OWN_CHECK_DIR)/pin_list_4.0.rst \
    $(OWN_CHECK_DIR)/pin_list.rst')
LEVEL_OWN_CHECKS_BAD = $(call expect_failure,pin_list_release,python3 scripts/compare_pin_lists.py doc/pin_list.rst \
    $$bad/pin_list_swapped.rst)
endif

# Run every check, going on past a failure, and fail at the end
.PHONY: own-checks
own-checks:
	@mkdir -p $(OWN_CHECK_DIR); \
	failed=""; \
	$(call own_check,decap,env CHECK_DESIGN=$(FINAL_DB) $(PNR) -exit scripts/check_decap.tcl) \
	$(call own_check,spares,env CHECK_DESIGN=$(FINAL_DB) $(PNR) -exit scripts/check_spares.tcl) \
	$(call own_check,fill,$(KLAYOUT_PYTHON) scripts/check_fill.py --gds $(FINAL_GDS) --threads $(CHECK_THREADS)) \
	$(GRID_OWN_CHECKS) \
	$(call own_check,port_skew,env CHECK_DESIGN=$(FINAL_DB) SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	    $(PNR) -threads $(CHECK_THREADS) -exit scripts/check_port_skew.tcl) \
	$(call own_check,port_gate,env CHECK_DESIGN=$(FINAL_DB) SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	    $(PNR) -threads $(CHECK_THREADS) -exit scripts/check_port_gate.tcl) \
	$(foreach mode,$(CHECK_MODES),$(call own_check,clock_slew_$(mode),env CHECK_DESIGN=$(FINAL_DB) \
	    SPEF_DIR=$(SIGNOFF_OUT)/parasitics MODE=$(mode) REPORT_DIR=$(OWN_CHECK_DIR) \
	    $(PNR) -threads $(CHECK_THREADS) -exit scripts/check_clock_slew.tcl)) \
	$(call own_check,pin_list,$(PIN_LIST) --output $(OWN_CHECK_DIR)/pin_list.rst --compare $(PIN_LIST_DOC)) \
	$(call own_check,fill_timing,python3 scripts/check_fill_timing.py --odb $(LAYOUT_DIR)/signoff.odb --config $(SIGNOFF_CONFIG) \
	    --work $(OWN_CHECK_DIR)/fill_timing --threads $(CHECK_THREADS) --openroad $(OPENROAD)) \
	$(LEVEL_OWN_CHECKS) \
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
	$(call expect_failure,port_gate,env CHECK_DESIGN=$(FINAL_DB) SPEF_DIR=$(SIGNOFF_OUT)/parasitics GATE_BOUND_NS=1.0 \
	    $(PNR) -threads $(CHECK_THREADS) -exit scripts/check_port_gate.tcl) \
	$(call expect_failure,clock_slew,env CHECK_DESIGN=$(FINAL_DB) SPEF_DIR=$$bad/clock_parasitics MODE=func \
	    REPORT_DIR=$$bad $(PNR) -threads $(CHECK_THREADS) -exit scripts/check_clock_slew.tcl) \
	$(call expect_failure,pin_list,$(PIN_LIST) --output $$bad/pin_list.rst --compare $$bad/pin_list_swapped.rst) \
	$(call expect_failure,fill_timing,python3 scripts/check_fill_timing.py --odb $(LAYOUT_DIR)/signoff.odb --config $(SIGNOFF_CONFIG) \
	    --work $$bad/fill_timing --threads $(CHECK_THREADS) --openroad $(OPENROAD) \
	    --mode func=tests/cases/extra_uncertainty.sdc --corner slow_1p08V_125C) \
	$(LEVEL_OWN_CHECKS_BAD) \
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

# STATUS bit dropped from the clk cycle after a drop
# A directed test on the RTL in the simulator. It probes the decomposer's
# primitive handshake and the STATUS value of the register block by
# hierarchical name, for each kind of dropped primitive, and sweeps SPI reads
# at the pins across the cycle of a drop.
DROPPED_TIMING_DIR ?= $(LEVEL_BUILD)/dropped_timing
DROPPED_TIMING_MODELS = \
    $(LIB_REF)/sg13g2_io/verilog/sg13g2_io.v \
    $(LIB_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(LIB_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
    $(foreach macro,$(DESIGN_MACROS),$(LIB_REF)/sg13g2_sram/verilog/$(macro).v) \
    $(LIB_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(LIB_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
DROPPED_TIMING_SIM = $(RTL_SIMULATOR) -DFUNCTIONAL $(addprefix -D,$(RTL_DEFINES)) --top dropped_timing_tb \
    $(RTL_FILES) $(DROPPED_TIMING_MODELS) tests/dropped_timing_tb.sv

.PHONY: dropped-timing dropped-timing-bad
dropped-timing:
	@mkdir -p $(DROPPED_TIMING_DIR)
	@$(DROPPED_TIMING_SIM) > $(DROPPED_TIMING_DIR)/sim.log 2>&1; status=$$?; \
	grep '^dropped_timing: ' $(DROPPED_TIMING_DIR)/sim.log | grep -v -E '^dropped_timing: (PASS|FAIL)$$' | head -40; \
	echo "dropped-timing: log in $(DROPPED_TIMING_DIR)/sim.log"; \
	if [ $$status -eq 0 ] && [ "$$(grep '^dropped_timing: ' $(DROPPED_TIMING_DIR)/sim.log | tail -n 1)" = "dropped_timing: PASS" ] \
	    && ! grep -q -E '^dropped_timing: MISS|^(ERROR|FATAL)' $(DROPPED_TIMING_DIR)/sim.log; then \
	    echo "dropped-timing: PASS"; \
	else \
	    echo "dropped-timing: FAIL (exit $$status)"; exit 1; \
	fi

# Show that the test fails when it expects the bit one cycle early or one cycle late
dropped-timing-bad:
	@mkdir -p $(DROPPED_TIMING_DIR)
	@passed=""; \
	for offset in 0 2; do \
	    log=$(DROPPED_TIMING_DIR)/bad_offset_$$offset.log; \
	    $(DROPPED_TIMING_SIM) +expect_offset=$$offset > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q "^dropped_timing: start, expecting dropped from $$offset cycles" $$log \
	        && grep -q '^dropped_timing: MISS' $$log; then \
	        echo "dropped-timing-bad: offset $$offset failed as it should, $$(grep -c '^dropped_timing: MISS' $$log) misses, log in $$log"; \
	        grep -m 2 '^dropped_timing: MISS' $$log; \
	    else \
	        echo "dropped-timing-bad: offset $$offset did not fail on a miss (exit $$status), log in $$log"; \
	        passed="$$passed $$offset"; \
	    fi; \
	done; \
	if [ -n "$$passed" ]; then echo "dropped-timing-bad: FAIL, not failed as it should:$$passed"; exit 1; fi; \
	echo "dropped-timing-bad: the test failed on both bad expectations"

# Reset values of the host receiver from an unknown state
# A directed four-state test on the RTL that probes the receiver's registers
# by hierarchical name. One copy of the chip resets its core side with
# host_clk stopped, another its host side with clk stopped, both from
# power-up. The bad case runs it on release 7.0's receiver, taken from git,
# and passes only if the test names read_gray, write_pointer and write_gray.
RESET_STATE_DIR ?= $(LEVEL_BUILD)/reset_state
RESET_STATE_BAD_COMMIT = dea63b7ff3f5a5ddfb77aec737798ed09b439af0
RESET_STATE_BAD_UNKNOWN = core:read_gray host:write_pointer host:write_gray
RESET_STATE_SIM = $(RTL_SIMULATOR) -DFUNCTIONAL $(addprefix -D,$(RTL_DEFINES)) --top reset_state_tb \
    $(1) $(DROPPED_TIMING_MODELS) tests/reset_state_tb.sv

# Judge a log of the test: the case summaries, the last line and no error
# $(1) is the log and $(2) the last line that it must end with.
define reset_state_verdict
[ "$$(grep '^reset_state: ' $(1) | tail -n 1)" = "reset_state: $(2)" ] \
    && [ $$(grep -c -E '^reset_state: (core|host) side: [0-9]+ registers at the release' $(1)) -eq 2 ] \
    && ! grep -q -E '^reset_state: WRONG|: error:|^(ERROR|%Error)' $(1)
endef

.PHONY: reset-state reset-state-bad
reset-state:
	@test -n "$(RTL_SIMULATOR)" || { echo "reset-state: no four-state simulator command (RTL_SIMULATOR is empty)"; exit 1; }
	@mkdir -p $(RESET_STATE_DIR)
	@echo "reset-state: $(LEVEL), $(words $(RTL_FILES)) RTL files$(if $(RTL_DEFINES), with $(RTL_DEFINES))"
	@start=$$(date +%s.%N); \
	$(call RESET_STATE_SIM,$(RTL_FILES)) > $(RESET_STATE_DIR)/sim.log 2>&1; status=$$?; \
	grep '^reset_state: ' $(RESET_STATE_DIR)/sim.log | grep -v -E '^reset_state: (PASS|FAIL)$$'; \
	echo "reset-state: $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "%.1f", end - start}') s, log in $(RESET_STATE_DIR)/sim.log"; \
	if [ $$status -eq 0 ] && $(call reset_state_verdict,$(RESET_STATE_DIR)/sim.log,PASS) \
	    && ! grep -q '^reset_state: UNKNOWN' $(RESET_STATE_DIR)/sim.log; then \
	    echo "reset-state: PASS"; \
	else \
	    echo "reset-state: FAIL (exit $$status)"; exit 1; \
	fi

# Show that the test names each register that release 7.0's receiver left unknown
reset-state-bad:
	@test -n "$(RTL_SIMULATOR)" || { echo "reset-state-bad: no four-state simulator command (RTL_SIMULATOR is empty)"; exit 1; }
	@test -n "$(filter rtl/host_receiver.sv,$(RTL_FILES))" || { echo "reset-state-bad: rtl/host_receiver.sv is not in $(DESIGN_JSON)"; exit 1; }
	@mkdir -p $(RESET_STATE_DIR)/bad
	@bad=$(RESET_STATE_DIR)/bad; \
	if ! git show $(RESET_STATE_BAD_COMMIT):rtl/host_receiver.sv > $$bad/host_receiver.sv || [ ! -s $$bad/host_receiver.sv ]; then \
	    echo "reset-state-bad: FAIL, no receiver at commit $(RESET_STATE_BAD_COMMIT)"; exit 1; \
	fi; \
	if cmp -s rtl/host_receiver.sv $$bad/host_receiver.sv; then \
	    echo "reset-state-bad: FAIL, release 7.0's receiver equals rtl/host_receiver.sv"; exit 1; \
	fi; \
	echo "reset-state-bad: $(LEVEL), release 7.0's receiver in $$bad/host_receiver.sv"; \
	start=$$(date +%s.%N); \
	$(call RESET_STATE_SIM,$(patsubst rtl/host_receiver.sv,$(RESET_STATE_DIR)/bad/host_receiver.sv,$(RTL_FILES))) \
	    > $$bad/sim.log 2>&1; status=$$?; \
	grep '^reset_state: ' $$bad/sim.log | grep -v -E '^reset_state: (PASS|FAIL)$$'; \
	echo "reset-state-bad: $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN {printf "%.1f", end - start}') s, log in $$bad/sim.log"; \
	missed=""; \
	for entry in $(RESET_STATE_BAD_UNKNOWN); do \
	    grep -q "^reset_state: UNKNOWN $${entry%%:*} side $${entry#*:}, " $$bad/sim.log || missed="$$missed $${entry#*:}"; \
	done; \
	if [ $$status -ne 0 ] && [ -z "$$missed" ] && $(call reset_state_verdict,$$bad/sim.log,FAIL); then \
	    echo "reset-state-bad: the test failed on release 7.0's receiver as it should"; \
	else \
	    echo "reset-state-bad: FAIL, the test did not fail on every unknown register (exit $$status, not named:$${missed:- none})"; \
	    exit 1; \
	fi

# Added SRAM access power: the power.macro_mw entries of the configuration
# against the access power that the run's activity and the Liberty energies give
MACRO_POWER_CONFIG ?= $(SIGNOFF_CONFIG)
MACRO_POWER_BAD ?= $(LEVEL_BUILD)/macro_power_bad
MACRO_POWER = python3 scripts/power_breakdown.py $(SIGNOFF_OUT) --config $(MACRO_POWER_CONFIG)

# Power grid with every memory at its highest rate
# The coefficient memories are read once a field in the workload, but the
# grid is judged with them at one read per shot. The sign-off's IR drop
# check runs again on a generated copy of the configuration that adds that
# power, and the own grid check reads its currents.
# A level with QUEUE_BANK_ACCESS_RATE has its queue banks taken at that many
# accesses a clk cycle. A refill after a release holds them there for about
# 2,048 cycles, which the workload's average over fields 2 and 3 hides.
GRID_CONFIG ?= $(LEVEL_BUILD)/grid/grid.toml
GRID_OUT ?= $(LEVEL_BUILD)/signoff/grid
GRID_BANK_BASIS = $(if $(QUEUE_BANK_ACCESS_RATE),--bank-master $(QUEUE_BANK_MASTER) \
    --bank-access-rate $(QUEUE_BANK_ACCESS_RATE))
GRID_CHECK = $(KLAYOUT_PYTHON) scripts/check_power_grid.py --def $(FINAL_DEF)

# Expect the basis to refuse every bank at one access a clk cycle
# $(1) is the folder for the log.
define grid_every_bank_bad
	echo "grid-basis-bad: every bank at one access a clk cycle"; \
	if $(MACRO_POWER) --grid-config $(1)/every_bank.toml --bank-master $(QUEUE_BANK_MASTER) --bank-access-rate 1 \
	    > $(1)/every_bank.log 2>&1 || ! grep "over the queue's one write and one read" $(1)/every_bank.log; then \
	    tail -3 $(1)/every_bank.log; passed="$$passed every_bank"; \
	fi;
endef

.PHONY: grid-basis grid-basis-bad
ifeq ($(QUEUE_BANK_PAIRS),)
GRID_OWN_CHECKS = $(call own_check,power_grid,$(GRID_CHECK) --ir-dir $(GRID_OUT)/ir)

grid-basis:
	@mkdir -p $(dir $(GRID_CONFIG))
	@$(MACRO_POWER) --grid-config $(GRID_CONFIG) $(GRID_BANK_BASIS)
	@signoff run $(GRID_CONFIG) --only ir --out $(GRID_OUT) > $(dir $(GRID_CONFIG))ir.log 2>&1; \
	status=$$?; grep -E 'ir |^figures|SIGNOFF' $(dir $(GRID_CONFIG))ir.log; \
	test -s $(GRID_OUT)/ir/VDD.current.csv || { echo "grid-basis: no currents in $(GRID_OUT)/ir"; exit 1; }; \
	exit $$status

# Show that the basis refuses more accesses than the queue can make
grid-basis-bad:
	@mkdir -p $(dir $(GRID_CONFIG))bad
	@passed=""; \
	$(call grid_every_bank_bad,$(dir $(GRID_CONFIG))bad) \
	if [ -n "$$passed" ]; then echo "grid-basis-bad: FAIL, not caught:$$passed"; exit 1; fi; \
	echo "grid-basis-bad: every bad input failed as it should"
else
# A level with QUEUE_BANK_PAIRS takes the refill's writes and the window's
# reads in one bank of each half at one access a clk cycle, with the partner
# banks idle, for each listed pair in turn. The sign-off's power.macro_mw
# adds power to every instance of a master, so scripts/grid_banks.py first
# gives each bank a renamed copy of its master in a copy of the sign-off
# database. Each pair's configuration reads that copy and adds the peak
# power to its two banks alone. The IR drop runs one pair at a time, then the
# own grid check judges every pair, and the target fails if any pair fails
# either.
GRID_DIR = $(patsubst %/,%,$(dir $(GRID_CONFIG)))
GRID_BANKS = $(OPENROAD) -no_init -no_splash -threads 1 -python -exit scripts/grid_banks.py
comma := ,
GRID_PAIR_FOLDERS = $(foreach pair,$(QUEUE_BANK_PAIRS),banks_$(subst $(comma),_,$(pair)))
GRID_OWN_CHECKS = $(foreach folder,$(GRID_PAIR_FOLDERS),$(call own_check,power_grid_$(folder),$(GRID_CHECK) \
    --ir-dir $(GRID_OUT)/$(folder)/ir))
GRID_CHECK_JOBS ?= 4

# Judge the currents of every pair and print a line for each
# $(1) holds a folder banks_A_B/ir for each pair, $(2) is the check without
# its --ir-dir, and the log goes to banks_A_B/power_grid.log under $(3). Up
# to GRID_CHECK_JOBS checks run at once, each on one thread.
define grid_judge
	checks=""; \
	for pair in $(QUEUE_BANK_PAIRS); do \
	    while [ $$(jobs -r | wc -l) -ge $(GRID_CHECK_JOBS) ]; do sleep 5; done; \
	    name=banks_$${pair/,/_}; \
	    mkdir -p $(3)/$$name; \
	    $(2) --ir-dir $(1)/$$name/ir > $(3)/$$name/power_grid.log 2>&1 & \
	    checks="$$checks $$pair:$$!"; \
	done; \
	for entry in $$checks; do \
	    pair=$${entry%%:*}; log=$(3)/banks_$${pair/,/_}/power_grid.log; \
	    if wait $${entry##*:}; then verdict=PASS; else verdict=FAIL; failed="$$failed $$pair"; fi; \
	    summary=$$(sed -n 's/^check_power_grid: summary, //p' $$log); \
	    echo "grid-basis: banks $$pair, $${summary:-$$(tail -n 1 $$log)}, $$verdict"; \
	done;
endef

# The pairings' drop analyses run side by side, each a sign-off run of its own.
grid-basis: SHELL := /bin/bash
grid-basis:
	@mkdir -p $(GRID_DIR)
	@echo "grid-basis: a master for each bank in $(GRID_DIR)/banks"; \
	$(GRID_BANKS) --config $(MACRO_POWER_CONFIG) --master $(QUEUE_BANK_MASTER) --output $(GRID_DIR)/banks \
	    > $(GRID_DIR)/banks.log 2>&1 || { tail -5 $(GRID_DIR)/banks.log; exit 1; }
	@failed=""; \
	jobs=""; \
	for pair in $(QUEUE_BANK_PAIRS); do \
	    name=banks_$${pair/,/_}; \
	    mkdir -p $(GRID_DIR)/$$name; \
	    echo "grid-basis: banks $$pair at one access a clk cycle, their partners idle, logs in $(GRID_DIR)/$$name"; \
	    if ! $(MACRO_POWER) --grid-config $(GRID_DIR)/$$name/grid.toml --bank-master $(QUEUE_BANK_MASTER) \
	        --bank-access-rate 1 --bank-pair $$pair --bank-split $(GRID_DIR)/banks/banks.toml \
	        > $(GRID_DIR)/$$name/basis.log 2>&1; then \
	        tail -3 $(GRID_DIR)/$$name/basis.log; failed="$$failed $$pair"; continue; \
	    fi; \
	    grep 'grid basis:' $(GRID_DIR)/$$name/basis.log; \
	    signoff run $(GRID_DIR)/$$name/grid.toml --only ir --out $(GRID_OUT)/$$name > $(GRID_DIR)/$$name/ir.log 2>&1 & \
	    jobs="$$jobs $$!:$$pair"; \
	done; \
	for job in $$jobs; do \
	    wait $${job%%:*} || failed="$$failed $${job#*:}"; \
	    name=banks_$${job#*:}; name=$${name/,/_}; \
	    grep -E 'ir |^SIGNOFF' $(GRID_DIR)/$$name/ir.log; \
	done; \
	$(call grid_judge,$(GRID_OUT),$(GRID_CHECK),$(GRID_DIR)) \
	if [ -n "$$failed" ]; then echo "grid-basis: FAIL, banks$$failed"; exit 1; fi; \
	echo "grid-basis: PASS, every pair of banks"

# Show that the basis refuses two banks of one half and every bank at one
# access a cycle, that the banks' masters are refused on a master that the
# banks do not have, and that a pair fails where its own grid check fails or
# finds no currents. The pairs' currents come from the small hand-made grid
# in tests/cases, overloaded for the second pair and left out for the fourth.
grid-basis-bad: SHELL := /bin/bash
grid-basis-bad:
	@mkdir -p $(GRID_DIR)/bad
	@bad=$(GRID_DIR)/bad; passed=""; \
	$(GRID_BANKS) --config $(MACRO_POWER_CONFIG) --master $(QUEUE_BANK_MASTER) --output $$bad/banks \
	    > $$bad/banks.log 2>&1 || { tail -5 $$bad/banks.log; exit 1; }; \
	echo "grid-basis-bad: banks 0 and 1, both of half 0"; \
	if $(MACRO_POWER) --grid-config $$bad/one_half.toml --bank-master $(QUEUE_BANK_MASTER) --bank-access-rate 1 \
	    --bank-pair 0,1 --bank-split $$bad/banks/banks.toml > $$bad/one_half.log 2>&1 \
	    || ! grep 'both hold half 0' $$bad/one_half.log; then \
	    tail -3 $$bad/one_half.log; passed="$$passed one_half"; \
	fi; \
	$(call grid_every_bank_bad,$$bad) \
	echo "grid-basis-bad: banks of another master"; \
	if $(GRID_BANKS) --config $(MACRO_POWER_CONFIG) --master RM_IHPSG13_1P_1024x64_c2_bm_bist \
	    --output $$bad/other_banks > $$bad/other_banks.log 2>&1 || ! grep '^grid_banks: FAIL' $$bad/other_banks.log; then \
	    tail -3 $$bad/other_banks.log; passed="$$passed other_master"; \
	fi; \
	echo "grid-basis-bad: the second pair overloaded and the fourth without currents"; \
	rm -rf $$bad/out; \
	for folder in $(GRID_PAIR_FOLDERS); do mkdir -p $$bad/out/$$folder; done; \
	cp -r tests/cases/grid $$bad/out/$(word 1,$(GRID_PAIR_FOLDERS))/ir; \
	cp -r tests/cases/grid $$bad/out/$(word 3,$(GRID_PAIR_FOLDERS))/ir; \
	python3 tests/cases/overload_grid.py tests/cases/grid $$bad/out/$(word 2,$(GRID_PAIR_FOLDERS))/ir; \
	failed=""; \
	$(call grid_judge,$$bad/out,$(KLAYOUT_PYTHON) scripts/check_power_grid.py --def tests/cases/grid/grid.def \
	    --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef,$$bad/out) \
	if [ "$$failed" != " $(word 2,$(QUEUE_BANK_PAIRS)) $(word 4,$(QUEUE_BANK_PAIRS))" ]; then \
	    echo "grid-basis-bad: the pairs that failed are '$$failed'"; passed="$$passed judge"; \
	fi; \
	if [ -n "$$passed" ]; then echo "grid-basis-bad: FAIL, not caught:$$passed"; exit 1; fi; \
	echo "grid-basis-bad: every bad input failed as it should"
endif

.PHONY: check-macro-power check-macro-power-bad
# The output also goes to a log, which the tapeout checklist reads; the
# target keeps the check's exit status.
MACRO_POWER_LOG ?= $(LEVEL_BUILD)/macro_power/check.log

check-macro-power:
	@mkdir -p $(dir $(MACRO_POWER_LOG))
	@$(MACRO_POWER) --check-config $(MACRO_POWER_CONFIG) > $(MACRO_POWER_LOG) 2>&1; \
	status=$$?; cat $(MACRO_POWER_LOG); exit $$status

# Show that the check fails on copies of the configuration with a wrong
# entry, a missing one, one for a memory that the design does not have and
# release 1.1's entry for the coefficient memories.
# Each copy must differ from the configuration, and each run must end in
# the check's own FAIL, not in an error.
check-macro-power-bad:
	@mkdir -p $(MACRO_POWER_BAD); \
	bad=$(MACRO_POWER_BAD); \
	passed=""; \
	sed 's/^\(macro_mw\.$(QUEUE_BANK_MASTER) = \).*/\11.72/' $(MACRO_POWER_CONFIG) > $$bad/wrong.toml; \
	grep -v '^macro_mw\.RM_IHPSG13_2P_512x32_c2_bm_bist = ' $(MACRO_POWER_CONFIG) > $$bad/missing.toml; \
	sed 's/^\(macro_mw\.$(QUEUE_BANK_MASTER) = .*\)$$/\1\nmacro_mw.RM_IHPSG13_1P_1024x16_c2_bm_bist = 0.50/' \
	    $(MACRO_POWER_CONFIG) > $$bad/unknown.toml; \
	sed 's/^\(macro_mw\.$(QUEUE_BANK_MASTER) = .*\)$$/\1\nmacro_mw.RM_IHPSG13_1P_256x64_c2_bm_bist = 1.44/' \
	    $(MACRO_POWER_CONFIG) > $$bad/read_every_shot.toml; \
	for copy in wrong missing unknown read_every_shot; do \
	    echo "check-macro-power-bad: $$copy"; \
	    if cmp -s $$bad/$$copy.toml $(MACRO_POWER_CONFIG); then \
	        echo "check-macro-power-bad: the $$copy copy equals $(MACRO_POWER_CONFIG)"; exit 1; \
	    fi; \
	    if $(MACRO_POWER) --check-config $$bad/$$copy.toml > $$bad/$$copy.log 2>&1; then \
	        echo "check-macro-power-bad: $$copy passed"; passed="$$passed $$copy"; \
	    elif grep '^check_macro_power: FAIL' $$bad/$$copy.log; then \
	        :; \
	    else \
	        tail -3 $$bad/$$copy.log; echo "check-macro-power-bad: $$copy failed without the check's verdict"; \
	        passed="$$passed $$copy"; \
	    fi; \
	done; \
	if [ -n "$$passed" ]; then echo "check-macro-power-bad: FAIL, not caught:$$passed"; exit 1; fi; \
	echo "check-macro-power-bad: every bad copy failed as it should"

# Power at the 117.6 MHz grade
# The same masks at clk 8.5 ns, measured by the sign-off's power check on a
# generated copy of the level's configuration. The copy reads copies of the
# level's design description, with every bench run at +period_ns=8.5, and of
# func.sdc, with clk at 8.5 ns, because the check runs the workload at the
# SDC's period. The memories' added access power at 8.5 ns is the level's
# GRADE_MACRO_MW, which the check of the entries holds to the grade's run.
# The bound's verdict also goes to a log, which the tapeout checklist reads.
GRADE_PERIOD_NS ?= 8.5
GRADE_POWER_MAX_MW ?= 61.5
GRADE_POWER_DIR ?= $(LEVEL_BUILD)/grade_power
GRADE_POWER_OUT ?= $(LEVEL_BUILD)/signoff/grade_power
GRADE_POWER_BAD ?= $(GRADE_POWER_DIR)/bad
GRADE_POWER_BAD_MAX_MW ?= 50
GRADE_POWER_THREADS ?= 4
GRADE_POWER_LOG ?= $(GRADE_POWER_DIR)/check.log
GRADE_POWER = python3 scripts/grade_power.py

.PHONY: grade-power grade-power-bad
grade-power:
	@mkdir -p $(GRADE_POWER_DIR)
	@$(GRADE_POWER) config --period-ns $(GRADE_PERIOD_NS) --out-dir $(GRADE_POWER_DIR) \
	    --config $(SIGNOFF_CONFIG) --design $(DESIGN_JSON) \
	    --synth $(SYNTH_DIR)/pipsissewa.v --odb $(LAYOUT_DIR)/signoff.odb --gds $(LAYOUT_DIR)/final.gds \
	    $(foreach entry,$(GRADE_MACRO_MW),--macro-mw $(entry))
	@echo "grade-power: power at $(GRADE_PERIOD_NS) ns, log in $(GRADE_POWER_DIR)/power.log"
	@rm -f $(GRADE_POWER_OUT)/report.json; \
	start=$$(date +%s); \
	signoff run $(GRADE_POWER_DIR)/grade_power.toml --only power -j $(GRADE_POWER_THREADS) --out $(GRADE_POWER_OUT) \
	    > $(GRADE_POWER_DIR)/power.log 2>&1; \
	status=$$?; \
	grep -E 'power |^SIGNOFF' $(GRADE_POWER_DIR)/power.log || tail -5 $(GRADE_POWER_DIR)/power.log; \
	echo "grade-power: the sign-off took $$(( $$(date +%s) - start )) s and exited $$status"; \
	$(GRADE_POWER) judge $(GRADE_POWER_OUT)/report.json --period-ns $(GRADE_PERIOD_NS) --max-mw $(GRADE_POWER_MAX_MW) \
	    > $(GRADE_POWER_LOG) 2>&1; \
	judged=$$?; \
	python3 scripts/power_breakdown.py $(GRADE_POWER_OUT) --config $(GRADE_POWER_DIR)/grade_power.toml \
	    --check-config $(GRADE_POWER_DIR)/grade_power.toml >> $(GRADE_POWER_LOG) 2>&1; \
	entries=$$?; cat $(GRADE_POWER_LOG); \
	[ $$judged -eq 0 ] && [ $$entries -eq 0 ] || exit 1; \
	exit $$status

# Power at 7.5 ns against the part's release
# The sign-off's own bound is the locked one; release 6.0 holds each part to
# its release's figure plus 0.5 mW, on the sign-off's power run.
RELEASE_POWER_LOG ?= $(LEVEL_BUILD)/release_power.log

.PHONY: release-power release-power-bad
release-power:
	@$(GRADE_POWER) judge $(SIGNOFF_OUT)/report.json --period-ns $(CLK_PERIOD_NS) --max-mw $(RELEASE_POWER_MAX_MW) \
	    > $(RELEASE_POWER_LOG) 2>&1; \
	status=$$?; cat $(RELEASE_POWER_LOG); exit $$status

# Show that the release's bound fails under a bound below the figure
release-power-bad:
	@mkdir -p $(GRADE_POWER_BAD)
	@bad=$(GRADE_POWER_BAD); \
	if $(GRADE_POWER) judge $(SIGNOFF_OUT)/report.json --period-ns $(CLK_PERIOD_NS) \
	        --max-mw $(GRADE_POWER_BAD_MAX_MW) > $$bad/release_low_bound.log 2>&1; then \
	    cat $$bad/release_low_bound.log; echo "release-power-bad: FAIL, a bound of $(GRADE_POWER_BAD_MAX_MW) mW passed"; \
	    exit 1; \
	fi; \
	cat $$bad/release_low_bound.log; echo "release-power-bad: the bound failed as it should"

# Judge a bad record and expect the bound's FAIL for the reason given
define grade_power_bad
	echo "grade-power-bad: $(1)"; \
	if $(GRADE_POWER) judge $(2) --period-ns $(GRADE_PERIOD_NS) --max-mw $(3) > $$bad/$(1).log 2>&1; then \
	    cat $$bad/$(1).log; echo "grade-power-bad: $(1) passed"; passed="$$passed $(1)"; \
	elif grep -q -F '$(4)' $$bad/$(1).log && tail -n 1 $$bad/$(1).log | grep -q ', FAIL$$'; then \
	    cat $$bad/$(1).log; \
	else \
	    cat $$bad/$(1).log; echo "grade-power-bad: $(1) failed without '$(4)'"; passed="$$passed $(1)"; \
	fi;
endef

# Show that the bound fails on records without the figure, at another
# period, and under a bound below the figure
grade-power-bad:
	@mkdir -p $(GRADE_POWER_BAD)
	@python3 tests/cases/spoil_power.py $(GRADE_POWER_OUT)/report.json $(GRADE_POWER_BAD) || exit 1; \
	bad=$(GRADE_POWER_BAD); \
	passed=""; \
	$(call grade_power_bad,no_figure,$$bad/no_figure.json,$(GRADE_POWER_MAX_MW),gives no power_mw figure) \
	$(call grade_power_bad,wrong_period,$$bad/wrong_period.json,$(GRADE_POWER_MAX_MW),not $(GRADE_PERIOD_NS) ns) \
	$(call grade_power_bad,low_bound,$(GRADE_POWER_OUT)/report.json,$(GRADE_POWER_BAD_MAX_MW),bound $(GRADE_POWER_BAD_MAX_MW)) \
	if [ -n "$$passed" ]; then echo "grade-power-bad: FAIL, not caught:$$passed"; exit 1; fi; \
	echo "grade-power-bad: every bad record failed as it should"

# Timing at the 117.6 MHz grade
# Mode func of the sign-off database with the sign-off's parasitics, at clk
# GRADE_PERIOD_NS: setup at the slow corner, hold at every corner. The
# committed constraints are timed beside it and must give the sign-off's
# own slacks. The copy at the grade keeps the 7.5 ns bounds of the clock
# crossings and the 1.5 ns port budgets, which are tighter than the grade
# needs. The log is read by the tapeout checklist.
GRADE_TIMING_DIR ?= $(LEVEL_BUILD)/grade_timing
GRADE_TIMING_LOG ?= $(GRADE_TIMING_DIR)/check.log
GRADE_TIMING_BAD ?= $(GRADE_TIMING_DIR)/bad
GRADE_TIMING_THREADS ?= 4
GRADE_TIMING_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
GRADE_TIMING = python3 scripts/grade_timing.py --odb $(LAYOUT_DIR)/signoff.odb --openroad $(OPENROAD) \
    --threads $(GRADE_TIMING_THREADS)
# Stop where the configuration gives no memories, because the sessions would
# then time without their Liberty and drop the bank reads unseen
grade_timing_memories = $(if $(HANDOFF_MEMORIES),,$(error grade-timing: no memories from $(HANDOFF_CONFIG)))
grade_timing_libs = $(grade_timing_memories)$(foreach corner,$(1),--liberty "$(corner)=$(strip $(HANDOFF_LIBS_$(corner)))")

.PHONY: grade-timing grade-timing-bad
grade-timing: SHELL := /bin/bash
grade-timing:
	@mkdir -p $(GRADE_TIMING_DIR)
	@set -o pipefail; \
	{ $(GRADE_POWER) sdc --period-ns $(GRADE_PERIOD_NS) --output $(GRADE_TIMING_DIR)/func.sdc \
	    && $(GRADE_TIMING) --sdc $(GRADE_TIMING_DIR)/func.sdc --period-ns $(GRADE_PERIOD_NS) \
	    --spef-dir $(SIGNOFF_OUT)/parasitics $(call grade_timing_libs,$(GRADE_TIMING_CORNERS)) \
	    --reference-sdc constraints/func.sdc --signoff-report $(SIGNOFF_OUT)/report.json \
	    --work $(GRADE_TIMING_DIR)/sessions; } 2>&1 | tee $(GRADE_TIMING_LOG)

# Expect the timing to fail on a bad input, for the reason given
define grade_timing_bad
	echo "grade-timing-bad: $(1)"; \
	if $(GRADE_TIMING) --work $$bad/$(1) $(2) > $$bad/$(1).log 2>&1; then \
	    tail -3 $$bad/$(1).log; echo "grade-timing-bad: $(1) passed"; passed="$$passed $(1)"; \
	elif grep -q -F '$(3)' $$bad/$(1).log && tail -n 1 $$bad/$(1).log | grep -q ', FAIL$$'; then \
	    grep -F '$(3)' $$bad/$(1).log | head -2; tail -n 1 $$bad/$(1).log; \
	else \
	    tail -3 $$bad/$(1).log; echo "grade-timing-bad: $(1) failed without '$(3)'"; passed="$$passed $(1)"; \
	fi;
endef

# Show that the timing fails with clk at 4 ns, with the committed
# constraints judged as the grade's, and without the fast corner's parasitics
grade-timing-bad:
	@mkdir -p $(GRADE_TIMING_BAD)
	@bad=$(GRADE_TIMING_BAD); \
	$(GRADE_POWER) sdc --period-ns $(GRADE_PERIOD_NS) --output $$bad/func.sdc || exit 1; \
	python3 tests/cases/spoil_grade_timing.py $$bad/func.sdc $(SIGNOFF_OUT)/parasitics $$bad || exit 1; \
	passed=""; \
	$(call grade_timing_bad,short_clock,--sdc $$bad/short_clock.sdc --period-ns 4.0 \
	    --spef-dir $(SIGNOFF_OUT)/parasitics $(call grade_timing_libs,slow_1p08V_125C),FAIL: setup -) \
	$(call grade_timing_bad,wrong_period,--sdc constraints/func.sdc --period-ns $(GRADE_PERIOD_NS) \
	    --spef-dir $(SIGNOFF_OUT)/parasitics $(call grade_timing_libs,slow_1p08V_125C),not $(GRADE_PERIOD_NS) ns) \
	$(call grade_timing_bad,no_fast_parasitics,--sdc $$bad/func.sdc --period-ns $(GRADE_PERIOD_NS) \
	    --spef-dir $$bad/no_fast_parasitics $(call grade_timing_libs,$(GRADE_TIMING_CORNERS)),no parasitics at) \
	if [ -n "$$passed" ]; then echo "grade-timing-bad: FAIL, not caught:$$passed"; exit 1; fi; \
	echo "grade-timing-bad: every bad input failed as it should"

# Clock tree of clk at each sign-off corner
# Cells by type, levels, gate placement and insertion delay, from the
# sign-off database and the sign-off's extracted parasitics. The level's
# release figures in the reference hold the tree's targets, and the report
# fails when one is missed.
CLOCK_TREE_DIR ?= $(LEVEL_BUILD)/clock_tree
CLOCK_TREE_DB ?= $(LAYOUT_DIR)/signoff.odb
CLOCK_TREE_SPEF ?= $(SIGNOFF_OUT)/parasitics
CLOCK_TREE_BAD ?= $(CLOCK_TREE_DIR)/bad
CLOCK_TREE_THREADS ?= $(CHECK_THREADS)
CLOCK_TREE_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CLOCK_TREE_REFERENCE ?= scripts/clock_tree_release.json
CLOCK_TREE_SCRIPT = python3 scripts/clock_tree_report.py --openroad $(OPENROAD) --threads $(CLOCK_TREE_THREADS)
CLOCK_TREE_REPORT = $(CLOCK_TREE_SCRIPT) --level $(LEVEL) --reference $(CLOCK_TREE_REFERENCE) --pending tb/pending

.PHONY: clock-tree-report clock-tree-report-bad
clock-tree-report: SHELL := /bin/bash
clock-tree-report:
	@mkdir -p $(CLOCK_TREE_DIR)
	@set -o pipefail; \
	$(CLOCK_TREE_REPORT) --database $(CLOCK_TREE_DB) --spef-dir $(CLOCK_TREE_SPEF) --output $(CLOCK_TREE_DIR) 2>&1 \
	    | tee $(CLOCK_TREE_DIR)/report.log

# Write the level's release figures into the reference
# Give the release, its sign-off run and the clean clone that ran it, and
# CLOCK_TREE_REPORT_RUN when the report was made by a later run of the same
# layout. The report is run again on the clone's database for the register
# arrivals, which the released report does not list, and must give the
# released figures.
CLOCK_TREE_RELEASE_DIR ?= $(CLOCK_TREE_DIR)/release
CLOCK_TREE_RELEASE_LAYOUT = $(CLOCK_TREE_RELEASE_CLONE)/$(LEVEL_BUILD)

.PHONY: clock-tree-release
clock-tree-release: SHELL := /bin/bash
clock-tree-release:
	@$(foreach variable,CLOCK_TREE_RELEASE CLOCK_TREE_RELEASE_RUN CLOCK_TREE_RELEASE_CLONE, \
	    $(if $($(variable)),,echo "clock-tree-release: FAIL, give $(variable)"; exit 1;)) true
	@mkdir -p $(CLOCK_TREE_RELEASE_DIR)
	@set -o pipefail; \
	$(CLOCK_TREE_SCRIPT) --no-reference --database $(CLOCK_TREE_RELEASE_LAYOUT)/layout/signoff.odb \
	    --spef-dir $(CLOCK_TREE_RELEASE_CLONE)/build/signoff/$(LEVEL)/parasitics \
	    --output $(CLOCK_TREE_RELEASE_DIR) 2>&1 | tee $(CLOCK_TREE_RELEASE_DIR)/report.log
	@python3 scripts/clock_tree_release.py --level $(LEVEL) --release $(CLOCK_TREE_RELEASE) \
	    --run $(CLOCK_TREE_RELEASE_RUN) $(if $(CLOCK_TREE_REPORT_RUN),--report-run $(CLOCK_TREE_REPORT_RUN)) \
	    --report $(CLOCK_TREE_RELEASE_LAYOUT)/clock_tree/report.txt \
	    --arrivals $(CLOCK_TREE_RELEASE_DIR)/register_arrivals.csv --reference $(CLOCK_TREE_REFERENCE)

# Expect the report to fail on a bad input, for the reason given
define clock_tree_bad
	echo "clock-tree-report-bad: $(1)"; \
	if $(CLOCK_TREE_REPORT) --corners slow_1p08V_125C --output $$bad/$(1) $(2) > $$bad/$(1).log 2>&1; then \
	    echo "clock-tree-report-bad: $(1) passed"; passed="$$passed $(1)"; \
	elif grep -q -F '$(3)' $$bad/$(1).log; then \
	    grep -F -e 'FAIL' -e '$(3)' $$bad/$(1).log | head -3; \
	else \
	    tail -3 $$bad/$(1).log; echo "clock-tree-report-bad: $(1) failed without '$(3)'"; passed="$$passed $(1)"; \
	fi;
endef

# Show that the report fails on a leaf buffer cut off its registers, on a
# tree with every buffer bypassed, on a memory whose branch buffer is renamed
# as a plain tree buffer, on parasitics that hold one net only or lack the
# fast corner, on registers that all count as spare flops, on a missing
# database, on a release whose latest register came 1 ns earlier, on a
# reference without one memory's lead, and on a skew missed that the pending
# list does not name. The early latest register and the skew are judged
# against an empty pending list, so that a pending row cannot excuse them.
clock-tree-report-bad:
	@mkdir -p $(CLOCK_TREE_BAD)/spef $(CLOCK_TREE_BAD)/two_corners $(CLOCK_TREE_BAD)/branch_spef; \
	bad=$(CLOCK_TREE_BAD); \
	passed=""; \
	: > $$bad/no_pending; \
	for spoil in early_latest no_memory_lead tight_skew; do \
	    python3 tests/cases/spoil_clock_reference.py --level $(LEVEL) --spoil $$spoil \
	        $(CLOCK_TREE_REFERENCE) $$bad/$$spoil.json || exit 1; \
	done; \
	for cut in leaf buffers branch; do \
	    CUT=$$cut CHECK_DESIGN=$(CLOCK_TREE_DB) BAD_DESIGN=$$bad/cut_$$cut.odb \
	        SPEF_IN=$(CLOCK_TREE_SPEF)/slow_1p08V_125C.spef SPEF_OUT=$$bad/branch_spef/slow_1p08V_125C.spef \
	        $(OPENROAD) -no_init -no_splash -threads 1 -exit tests/cases/cut_clock_leaf.tcl > $$bad/cut_$$cut.log 2>&1 \
	        || { tail -3 $$bad/cut_$$cut.log; exit 1; }; \
	    grep '^cut_clock_leaf:' $$bad/cut_$$cut.log | head -3; \
	done; \
	awk '/^\*D_NET/ && ++nets > 1 {exit} 1' $(CLOCK_TREE_SPEF)/slow_1p08V_125C.spef > $$bad/spef/slow_1p08V_125C.spef; \
	rm -f $$bad/two_corners/*.spef; \
	ln -s $(abspath $(CLOCK_TREE_SPEF))/slow_1p08V_125C.spef $(abspath $(CLOCK_TREE_SPEF))/typ_1p20V_25C.spef \
	    $$bad/two_corners/; \
	$(call clock_tree_bad,cut_leaf,--database $$bad/cut_leaf.odb --spef-dir $(CLOCK_TREE_SPEF),register clock pins hang off the clk tree) \
	$(call clock_tree_bad,no_buffers,--database $$bad/cut_buffers.odb --spef-dir $(CLOCK_TREE_SPEF),the clk tree has no buffer) \
	$(call clock_tree_bad,no_branch,--database $$bad/cut_branch.odb --spef-dir $$bad/branch_spef,hang on no branch buffer) \
	$(call clock_tree_bad,one_net_spef,--database $(CLOCK_TREE_DB) --spef-dir $$bad/spef,tree nets have no parasitics) \
	$(call clock_tree_bad,no_fast_corner,--database $(CLOCK_TREE_DB) --spef-dir $$bad/two_corners \
	    --corners $(CLOCK_TREE_CORNERS),fast_1p32V_m40C.spef) \
	$(call clock_tree_bad,spares_only,--database $(CLOCK_TREE_DB) --spef-dir $(CLOCK_TREE_SPEF) \
	    --spare-pattern '*',no clk register apart from) \
	$(call clock_tree_bad,no_database,--database $$bad/missing.odb --spef-dir $(CLOCK_TREE_SPEF),no database at) \
	$(call clock_tree_bad,early_latest,--database $(CLOCK_TREE_DB) --spef-dir $(CLOCK_TREE_SPEF) \
	    --reference $$bad/early_latest.json --pending $$bad/no_pending,MISS latest clk register at slow_1p08V_125C) \
	$(call clock_tree_bad,no_memory_lead,--database $(CLOCK_TREE_DB) --spef-dir $(CLOCK_TREE_SPEF) \
	    --reference $$bad/no_memory_lead.json,has no release figure for) \
	$(call clock_tree_bad,unlisted_skew,--database $(CLOCK_TREE_DB) --spef-dir $(CLOCK_TREE_SPEF) \
	    --reference $$bad/tight_skew.json --pending $$bad/no_pending,MISS clk register skew at slow_1p08V_125C) \
	if [ -n "$$passed" ]; then echo "clock-tree-report-bad: FAIL, not caught:$$passed"; exit 1; fi; \
	echo "clock-tree-report-bad: every bad input failed as it should"

# Proof of the host FIFO's flush handshake
# tests/run_host_flush_proof.sh proves the handshake of rtl/host_receiver.sv
# from any start state, with both clocks free to stop and every synchroniser
# free to resolve either way. The bad case runs it on release 6.0's receiver
# and on the two earlier repairs, taken from the history, and passes only
# if the proof fails on each.
HOST_FLUSH_PROOF_DIR ?= $(LEVEL_BUILD)/host_flush_proof

.PHONY: host-flush-proof host-flush-proof-bad
host-flush-proof:
	tests/run_host_flush_proof.sh --work $(HOST_FLUSH_PROOF_DIR)/proof

host-flush-proof-bad:
	tests/run_host_flush_proof.sh --bad --work $(HOST_FLUSH_PROOF_DIR)/bad

# Proof that test_mode stuck at 1 in the output clock select leaves the pins alone
# The mutant is planted in a copy of the output port, and the proof holds
# every output of the two copies equal with test_mode at 0, from any state
# after a reset. The bad case removes the reset's clock select instead, which
# the pins do show, and the proof must fail on it.
TEST_MODE_PROOF_DIR ?= $(LEVEL_BUILD)/test_mode_proof
TEST_MODE_PROOF_LOG ?= $(TEST_MODE_PROOF_DIR)/check.log
TEST_MODE_PROOF_FILES = rtl/pattern_pkg.sv rtl/output_port.sv rtl/sync_2ff.sv rtl/clock_mux.sv \
    tests/mux2_model.sv tests/test_mode_miter.sv tests/test_mode_proof.sby
TEST_MODE_SELECT = assign data_clock_select = test_mode | reset_clocking;

# Copy the port with its select replaced and run the proof
# $(1) is the folder, $(2) the mutant's select. The copy must differ from the
# port in exactly its name and its select.
define test_mode_proof
	rm -rf $(1) && mkdir -p $(1) && cp $(TEST_MODE_PROOF_FILES) $(1)/ && \
	sed -e 's/^module output_port (/module output_port_mutant (/' \
	    -e "s/^  $(TEST_MODE_SELECT)$$/  assign data_clock_select = $(2);/" \
	    rtl/output_port.sv > $(1)/output_port_mutant.sv && \
	changed=$$(diff rtl/output_port.sv $(1)/output_port_mutant.sv | grep -c '^>'); \
	if [ "$$changed" != 2 ]; then echo "test-mode-proof: the copy differs in $$changed lines, not 2"; exit 1; fi; \
	echo "test-mode-proof: select '$(2)' in $(1)/output_port_mutant.sv"; \
	(cd $(1) && timeout 1800 sby -f test_mode_proof.sby > proof.log 2>&1); \
	echo "test-mode-proof: $$(grep -E 'DONE \(' $(1)/proof.log | tail -1 | sed 's/^.*DONE/DONE/')"
endef

.PHONY: test-mode-proof test-mode-proof-bad
test-mode-proof: SHELL := /bin/bash
test-mode-proof:
	@mkdir -p $(TEST_MODE_PROOF_DIR)
	@set -o pipefail; { $(call test_mode_proof,$(TEST_MODE_PROOF_DIR)/mutant,1'b1 | reset_clocking); } \
	    | tee $(TEST_MODE_PROOF_LOG)
	@if grep -q '^test-mode-proof: DONE (PASS' $(TEST_MODE_PROOF_LOG); then \
	    echo "test-mode-proof: PASS, every output equal with test_mode at 0" | tee -a $(TEST_MODE_PROOF_LOG); \
	else echo "test-mode-proof: FAIL, see $(TEST_MODE_PROOF_DIR)/mutant/proof.log" | tee -a $(TEST_MODE_PROOF_LOG); exit 1; fi

test-mode-proof-bad: SHELL := /bin/bash
test-mode-proof-bad:
	@mkdir -p $(TEST_MODE_PROOF_DIR)
	@set -o pipefail; { $(call test_mode_proof,$(TEST_MODE_PROOF_DIR)/bad,test_mode); } \
	    | tee $(TEST_MODE_PROOF_DIR)/bad.log
	@if grep -q '^test-mode-proof: DONE (FAIL' $(TEST_MODE_PROOF_DIR)/bad.log; then \
	    echo "test-mode-proof-bad: the proof failed on a select without the reset, as it should"; \
	else echo "test-mode-proof-bad: FAIL, the proof did not fail on a select without the reset"; exit 1; fi
