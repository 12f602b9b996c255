# Layout flow
#
# tools/tools.mk names the place-and-route tool in PNR and makes $(NETLIST).

FLOW_THREADS ?= 8
LAYOUT_DIR ?= $(LEVEL_BUILD)/layout
NETLIST ?= $(LEVEL_BUILD)/synth/pipsissewa.v
# The layout times func by constraints/layout.sdc, which reads func.sdc and
# bounds the paths that func leaves false but the layout must still keep short
FUNC_SDC ?= constraints/layout.sdc
FUNC_SDC_FILES = $(FUNC_SDC) constraints/func.sdc
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# The clock tree starts from the stitched scan chain once that stage exists
CTS_INPUT ?= $(LAYOUT_DIR)/$(if $(wildcard flow/scan.tcl),scan,place).odb

# A script of the layout tool's own may set how the stages after placement
# estimate wires
FLOW_ENV = LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(NETLIST) FUNC_SDC=$(FUNC_SDC) CTS_INPUT=$(CTS_INPUT) \
    WIRE_ESTIMATE_TCL=$(WIRE_ESTIMATE_TCL)

# Inputs of each stage
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/settings.tcl $(NETLIST)
MACROS_INPUTS = flow/macros.tcl flow/settings.tcl $(LAYOUT_DIR)/floorplan.odb $(LAYOUT_DIR)/floorplan.plan
PDN_INPUTS = flow/pdn.tcl flow/settings.tcl $(LAYOUT_DIR)/macros.odb $(LAYOUT_DIR)/floorplan.plan
PLACE_INPUTS = flow/place.tcl flow/settings.tcl $(LAYOUT_DIR)/pdn.odb $(FUNC_SDC_FILES)
CTS_INPUTS = flow/cts.tcl flow/clock_balance.tcl flow/settings.tcl scripts/scan_procs.tcl $(CTS_INPUT) $(FUNC_SDC_FILES) $(WIRE_ESTIMATE_TCL)
ROUTE_INPUTS = flow/route.tcl flow/clock_balance.tcl flow/modes.tcl $(WIRE_ESTIMATE_TCL) flow/settings.tcl $(LAYOUT_DIR)/cts.odb $(LAYOUT_DIR)/floorplan.plan $(FUNC_SDC_FILES) \
    constraints/shift.sdc constraints/capture.sdc
FINISH_INPUTS = scripts/finish.py $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/floorplan.plan
FLOW_CHECK_INPUTS = flow/flow_check.tcl flow/settings.tcl $(LAYOUT_DIR)/place.odb $(FUNC_SDC_FILES)
# The floorplan check reads CHECK_DESIGN where given, else the placed design
FLOORPLAN_CHECK_INPUTS = scripts/check_floorplan.tcl flow/settings.tcl $(or $(CHECK_DESIGN),$(LAYOUT_DIR)/place.odb)

# Rewrite a stage's stamp only when the hash of its inputs changes, so that
# a stage reruns on new content and not on a new date
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# Run one stage, keep its log and show its progress
define run_stage
	@echo "flow: $(1)"
	@$(FLOW_ENV) $(PNR) -threads $(FLOW_THREADS) -exit $(2) > $(LAYOUT_DIR)/$(1).log 2>&1; \
	status=$$?; \
	grep -E '^($(1)|check_floorplan|flow_check): |^  [a-zA-Z]|^Warning|ERROR|^Error|^(wns|tns|worst slack) ' \
	    $(LAYOUT_DIR)/$(1).log; \
	exit $$status
endef

.PHONY: floorplan macros pdn place cts route eco layout picture-final flow-check check-floorplan check-floorplan-notch picture
.PHONY: check-floorplan-outline
.PHONY: FORCE
FORCE:

floorplan: $(LAYOUT_DIR)/floorplan.odb
macros: $(LAYOUT_DIR)/macros.odb
pdn: $(LAYOUT_DIR)/pdn.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb
layout: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/signoff.odb

$(LAYOUT_DIR)/floorplan.sha: $(FLOORPLAN_INPUTS) FORCE
	$(call update_stamp,$(FLOORPLAN_INPUTS))

$(LAYOUT_DIR)/floorplan.odb $(LAYOUT_DIR)/floorplan.plan &: $(LAYOUT_DIR)/floorplan.sha
	$(call run_stage,floorplan,flow/floorplan.tcl)

$(LAYOUT_DIR)/macros.sha: $(MACROS_INPUTS) FORCE
	$(call update_stamp,$(MACROS_INPUTS))

$(LAYOUT_DIR)/macros.odb: $(LAYOUT_DIR)/macros.sha
	$(call run_stage,macros,flow/macros.tcl)

$(LAYOUT_DIR)/pdn.sha: $(PDN_INPUTS) FORCE
	$(call update_stamp,$(PDN_INPUTS))

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/pdn.sha
	$(call run_stage,pdn,flow/pdn.tcl)

$(LAYOUT_DIR)/place.sha: $(PLACE_INPUTS) FORCE
	$(call update_stamp,$(PLACE_INPUTS))

$(LAYOUT_DIR)/place.odb $(LAYOUT_DIR)/place.def &: $(LAYOUT_DIR)/place.sha
	$(call run_stage,place,flow/place.tcl)

$(LAYOUT_DIR)/cts.sha: $(CTS_INPUTS) FORCE
	$(call update_stamp,$(CTS_INPUTS))

$(LAYOUT_DIR)/cts_func.odb: $(LAYOUT_DIR)/cts.sha
	$(call run_stage,cts,flow/cts.tcl)

# Repair every mode together, since func leaves the tester's inputs untimed
REPAIR_MODES_INPUTS = flow/repair_modes.tcl flow/modes.tcl flow/settings.tcl $(LAYOUT_DIR)/cts_func.odb \
    $(FUNC_SDC_FILES) constraints/shift.sdc constraints/capture.sdc

$(LAYOUT_DIR)/repair_modes.sha: $(REPAIR_MODES_INPUTS) FORCE
	$(call update_stamp,$(REPAIR_MODES_INPUTS))

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/repair_modes.sha
	$(call run_stage,repair_modes,flow/repair_modes.tcl)

$(LAYOUT_DIR)/route.sha: $(ROUTE_INPUTS) FORCE
	$(call update_stamp,$(ROUTE_INPUTS))

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route.sha
	$(call run_stage,route,flow/route.tcl)

# Repair what the extracted routes miss, from the routed checkpoint
ECO_INPUTS = flow/eco.tcl flow/clock_balance.tcl flow/modes.tcl flow/settings.tcl $(LAYOUT_DIR)/route.odb \
    $(FUNC_SDC_FILES) constraints/shift.sdc constraints/capture.sdc

$(LAYOUT_DIR)/eco.sha: $(ECO_INPUTS) FORCE
	$(call update_stamp,$(ECO_INPUTS))

$(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(LAYOUT_DIR)/eco.sha
	$(call run_stage,eco,flow/eco.tcl)

# Stream the chip: cells, memories, pads, fill and seal ring
$(LAYOUT_DIR)/finish.sha: $(FINISH_INPUTS) FORCE
	$(call update_stamp,$(FINISH_INPUTS))

$(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/metal_fill.txt &: $(LAYOUT_DIR)/finish.sha
	@echo "flow: finish"
	@LAYOUT_DIR=$(LAYOUT_DIR) FLOORPLAN_PLAN=$(LAYOUT_DIR)/floorplan.plan $(PYTHON_EXE) scripts/finish.py \
	    > $(LAYOUT_DIR)/finish.log 2>&1; \
	status=$$?; grep -E '^finish: |Error' $(LAYOUT_DIR)/finish.log; exit $$status

# Write the sign-off database from the routed DEF, every view and the GDS's metal fill
$(LAYOUT_DIR)/signoff.odb: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/metal_fill.txt flow/export.tcl flow/settings.tcl
	@echo "flow: export"
	@$(FLOW_ENV) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit flow/export.tcl \
	    > $(LAYOUT_DIR)/export.log 2>&1 || (tail -5 $(LAYOUT_DIR)/export.log; exit 1)
	@grep '^export:' $(LAYOUT_DIR)/export.log

# Check constraints, legality and the supply nets of the placed design
flow-check: $(FLOW_CHECK_INPUTS)
	$(call run_stage,flow_check,flow/flow_check.tcl)

# Hold the placed design to the floorplan targets
check-floorplan: $(FLOORPLAN_CHECK_INPUTS)
	$(call run_stage,check_floorplan,scripts/check_floorplan.tcl)

# Show that the floorplan check fails on a cell moved into the notch
check-floorplan-notch: $(FLOORPLAN_CHECK_INPUTS) tests/cases/notch_cell.tcl
	$(call run_stage,notch_cell,tests/cases/notch_cell.tcl)
	@if $(FLOW_ENV) CHECK_DESIGN=$(LAYOUT_DIR)/notch_cell.def $(PNR) -threads $(FLOW_THREADS) \
	    -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/notch_cell_check.log 2>&1; then \
	    echo "check-floorplan-notch: the check passed a cell in the notch"; exit 1; \
	else \
	    grep -E 'MISS|FAIL' $(LAYOUT_DIR)/notch_cell_check.log; \
	    echo "check-floorplan-notch: the check failed as it should"; \
	fi

# Show that the floorplan check fails on the other part's outline
# The check reads the other level's planned core and notch, so the outline
# judges must miss on this level's placed design.
OTHER_LEVEL = $(if $(filter pipsissewa,$(LEVEL)),pipsissewa_lf,pipsissewa)

check-floorplan-outline: $(FLOORPLAN_CHECK_INPUTS)
	@if $(FLOW_ENV) LEVEL=$(OTHER_LEVEL) CHECK_DESIGN=$(LAYOUT_DIR)/place.odb $(PNR) -threads $(FLOW_THREADS) \
	    -exit scripts/check_floorplan.tcl > $(LAYOUT_DIR)/outline_check.log 2>&1; then \
	    echo "check-floorplan-outline: the check passed $(OTHER_LEVEL)'s outline"; exit 1; \
	elif grep -q 'core as planned.*MISS' $(LAYOUT_DIR)/outline_check.log; then \
	    grep 'as planned' $(LAYOUT_DIR)/outline_check.log; \
	    echo "check-floorplan-outline: the check failed on $(OTHER_LEVEL)'s outline as it should"; \
	else \
	    tail -5 $(LAYOUT_DIR)/outline_check.log; \
	    echo "check-floorplan-outline: the check failed, but not on the outline"; exit 1; \
	fi

# Draw the placed design
picture: $(LAYOUT_DIR)/place.png

$(LAYOUT_DIR)/place.png: $(LAYOUT_DIR)/place.def flow/picture.tcl flow/settings.tcl
	@echo "flow: picture"
	@$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(FLOW_THREADS) \
	    -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || (tail -5 $(LAYOUT_DIR)/picture.log; exit 1)
	@grep '^picture:' $(LAYOUT_DIR)/picture.log

# Draw the routed design
picture-final: $(LAYOUT_DIR)/final.png

$(LAYOUT_DIR)/final.png: $(LAYOUT_DIR)/final.def flow/picture.tcl flow/settings.tcl
	@echo "flow: picture-final"
	@$(FLOW_ENV) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -threads $(FLOW_THREADS) \
	    -exit flow/picture.tcl > $(LAYOUT_DIR)/picture_final.log 2>&1 || (tail -5 $(LAYOUT_DIR)/picture_final.log; exit 1)
	@grep '^picture:' $(LAYOUT_DIR)/picture_final.log

# Time the placed design in every mode and hold it to the placement bounds
# The test modes must meet. func may miss at placement, since the clock tree
# and its repair come later: the repaired receiver of release 7.0 moved the
# unrepaired ordering loop from -0.39 to -0.54 ns (standard part) and -0.51
# ns (large-field part) at placement, and to -0.68 ns on the standard part
# with port_gate (run signoff-19), and both close after routing, so func may
# miss by 10% of the 7.5 ns period.
PLACE_BOUNDS = func:-0.75 shift:0.00 capture:0.00

.PHONY: place-modes
place-modes: $(LAYOUT_DIR)/place.odb constraints/func.sdc constraints/shift.sdc constraints/capture.sdc flow/place_modes.tcl
	@for bound in $(PLACE_BOUNDS); do \
	    mode=$${bound%%:*}; least=$${bound#*:}; \
	    $(FLOW_ENV) MODE=$$mode $(PNR) -threads $(FLOW_THREADS) -exit flow/place_modes.tcl \
	        > $(LAYOUT_DIR)/place_$$mode.log 2>&1 || { tail -5 $(LAYOUT_DIR)/place_$$mode.log; exit 1; }; \
	    awk -v mode=$$mode -v least=$$least ' \
	        /^wns max / { found = 1; wns = $$3 } \
	        END { \
	            if (!found) { print "place-modes: " mode ": no WNS in the report"; exit 1 } \
	            verdict = (wns + 0 >= least + 0) ? "pass" : "FAIL"; \
	            printf "place-modes: %s WNS %s ns, bound %s ns, %s\n", mode, wns, least, verdict; \
	            exit verdict != "pass" \
	        }' $(LAYOUT_DIR)/place_$$mode.log || exit 1; \
	done
