# Scan chain stage and scan simulations
#
# Uses LAYOUT_DIR, FLOW_ENV, FLOW_THREADS and FORCE from flow/flow.mk, and PNR
# from tools/tools.mk.

SCAN_INPUTS = flow/scan.tcl flow/settings.tcl scripts/scan_procs.tcl scripts/check_scan_chain.tcl \
    $(LAYOUT_DIR)/place.odb
SCAN_LOG_PATTERN = '^(scan|check_scan_chain|scan_cut_link|reset_removed): |^Warning|ERROR|^Error'

# Netlists that the simulations read, and the four-state simulator's
# command, which tools/tools.mk names
SCAN_NETLIST ?= $(LAYOUT_DIR)/scan.v
XCHECK_NETLIST ?= $(LAYOUT_DIR)/scan.v
SIM_ENV = SIMULATOR='$(NETLIST_SIMULATOR)'

# Rewrite the stamp only when the hash of the inputs changes
define scan_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Run a layout script, keep its log and show its progress
define scan_script
	@echo "flow: $(1)"
	@$(FLOW_ENV) $(PNR) -threads $(FLOW_THREADS) -exit $(2) > $(LAYOUT_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E $(SCAN_LOG_PATTERN) $(LAYOUT_DIR)/$(1).log; \
	exit $$status
endef

.PHONY: check-scan-gate check-scan-output scan check-scan check-scan-cut scan-sim scan-sim-cut xcheck xcheck-no-reset

scan: $(LAYOUT_DIR)/scan.odb

$(LAYOUT_DIR)/scan.sha: $(SCAN_INPUTS) FORCE
	$(call scan_stamp,$(SCAN_INPUTS))

$(LAYOUT_DIR)/scan.odb $(LAYOUT_DIR)/scan.def $(LAYOUT_DIR)/scan.v &: $(LAYOUT_DIR)/scan.sha
	$(call scan_script,scan,flow/scan.tcl)

# Check the chain of a stitched design (CHECK_DESIGN, by default scan.odb)
check-scan: $(LAYOUT_DIR)/scan.odb scripts/check_scan_chain.tcl
	$(call scan_script,check_scan_chain,scripts/check_scan_chain.tcl)

# Show that the chain check fails on a cut link
check-scan-cut: $(LAYOUT_DIR)/scan.odb tests/cases/scan_cut_link.tcl scripts/check_scan_chain.tcl
	$(call scan_script,scan_cut_link,tests/cases/scan_cut_link.tcl)
	@if $(FLOW_ENV) CHECK_DESIGN=$(LAYOUT_DIR)/scan_cut.odb $(PNR) -threads $(FLOW_THREADS) \
	    -exit scripts/check_scan_chain.tcl > $(LAYOUT_DIR)/scan_cut_check.log 2>&1; then \
	    echo "check-scan-cut: the check passed a cut chain"; exit 1; \
	else \
	    grep -E 'FAIL' $(LAYOUT_DIR)/scan_cut_check.log; \
	    echo "check-scan-cut: the check failed as it should"; \
	fi

# Show that the chain check fails on a clock gate that scan_en does not open
check-scan-gate: $(LAYOUT_DIR)/scan.odb tests/cases/scan_cut_link.tcl scripts/check_scan_chain.tcl
	@$(FLOW_ENV) SCAN_BREAK=gate $(PNR) -threads $(FLOW_THREADS) -exit tests/cases/scan_cut_link.tcl \
	    > $(LAYOUT_DIR)/scan_gate.log 2>&1 || { tail -5 $(LAYOUT_DIR)/scan_gate.log; exit 1; }
	@grep '^scan_cut_link: tied' $(LAYOUT_DIR)/scan_gate.log
	@if $(FLOW_ENV) CHECK_DESIGN=$(LAYOUT_DIR)/scan_cut.odb $(PNR) -threads $(FLOW_THREADS) \
	    -exit scripts/check_scan_chain.tcl > $(LAYOUT_DIR)/scan_gate_check.log 2>&1; then \
	    echo "check-scan-gate: the check passed a gate that scan_en does not open"; exit 1; \
	elif grep -q 'test enable of clock gate' $(LAYOUT_DIR)/scan_gate_check.log; then \
	    grep -E 'FAIL' $(LAYOUT_DIR)/scan_gate_check.log; \
	    echo "check-scan-gate: the check failed as it should"; \
	else \
	    tail -5 $(LAYOUT_DIR)/scan_gate_check.log; \
	    echo "check-scan-gate: the check failed, but not on the gate"; exit 1; \
	fi

# Show that the chain check fails on a scan_out that test_mode does not gate
check-scan-output: $(LAYOUT_DIR)/scan.odb tests/cases/scan_cut_link.tcl scripts/check_scan_chain.tcl
	@$(FLOW_ENV) SCAN_BREAK=output $(PNR) -threads $(FLOW_THREADS) -exit tests/cases/scan_cut_link.tcl \
	    > $(LAYOUT_DIR)/scan_output.log 2>&1 || { tail -5 $(LAYOUT_DIR)/scan_output.log; exit 1; }
	@grep '^scan_cut_link: tied' $(LAYOUT_DIR)/scan_output.log
	@if $(FLOW_ENV) CHECK_DESIGN=$(LAYOUT_DIR)/scan_cut.odb $(PNR) -threads $(FLOW_THREADS) \
	    -exit scripts/check_scan_chain.tcl > $(LAYOUT_DIR)/scan_output_check.log 2>&1; then \
	    echo "check-scan-output: the check passed a scan_out that test_mode does not gate"; exit 1; \
	elif grep -q 'scan_out is not gated by test_mode' $(LAYOUT_DIR)/scan_output_check.log; then \
	    grep -E 'FAIL' $(LAYOUT_DIR)/scan_output_check.log; \
	    echo "check-scan-output: the check failed as it should"; \
	else \
	    tail -5 $(LAYOUT_DIR)/scan_output_check.log; \
	    echo "check-scan-output: the check failed, but not on scan_out"; exit 1; \
	fi

# Shift 0011 and a random pattern through the chain
scan-sim: $(SCAN_NETLIST) scripts/scan_shift.sh scripts/scan_shift_tb.sv
	@$(SIM_ENV) scripts/scan_shift.sh $(SCAN_NETLIST)

# Show that the shift simulation fails on a cut link
scan-sim-cut: $(LAYOUT_DIR)/scan.odb tests/cases/scan_cut_link.tcl scripts/scan_shift.sh scripts/scan_shift_tb.sv
	$(call scan_script,scan_cut_link,tests/cases/scan_cut_link.tcl)
	@if $(SIM_ENV) SIM_DIR=$(LAYOUT_DIR)/scan_sim_cut scripts/scan_shift.sh $(LAYOUT_DIR)/scan_cut.v; then \
	    echo "scan-sim-cut: the simulation passed a cut chain"; exit 1; \
	else \
	    echo "scan-sim-cut: the simulation failed as it should"; \
	fi

# Four-state reset simulation from an unknown state
xcheck: $(XCHECK_NETLIST) scripts/reset_xcheck.sh scripts/reset_xcheck_tb.sv
	@$(SIM_ENV) scripts/reset_xcheck.sh $(XCHECK_NETLIST)

# Show that the reset simulation fails on an output register without reset
xcheck-no-reset: $(LAYOUT_DIR)/scan.odb tests/cases/reset_removed.tcl scripts/reset_xcheck.sh scripts/reset_xcheck_tb.sv
	$(call scan_script,reset_removed,tests/cases/reset_removed.tcl)
	@if $(SIM_ENV) SIM_DIR=$(LAYOUT_DIR)/xcheck_no_reset scripts/reset_xcheck.sh $(LAYOUT_DIR)/reset_removed.v; then \
	    echo "xcheck-no-reset: the simulation passed a register without reset"; exit 1; \
	elif ! grep -q '^reset_xcheck: .*host_ready.* is x' $(LAYOUT_DIR)/xcheck_no_reset/sim.log; then \
	    echo "xcheck-no-reset: the simulation failed without naming host_ready"; exit 1; \
	else \
	    echo "xcheck-no-reset: the simulation failed on host_ready as it should"; \
	fi
