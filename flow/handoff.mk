# Hand-off views

# Point HANDOFF_LAYOUT_DIR at a copy of signoff.odb, final.gds and final.def
# to build the views while the layout is rebuilt
HANDOFF_LAYOUT_DIR ?= $(LEVEL_BUILD)/layout
HANDOFF_DIR ?= $(LEVEL_BUILD)/handoff
HANDOFF_LOG_DIR ?= $(LEVEL_BUILD)/handoff_logs
HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_DB = $(HANDOFF_LAYOUT_DIR)/signoff.odb
HANDOFF_SCRIPTS = flow/handoff.tcl flow/settings.tcl

# Memories and clk period of the level, from its sign-off configuration
# make handoff-lf runs this file in a second make, which keeps the
# DESIGN_JSON and CLK_PERIOD_NS that the first one exported for the
# standard part, so the hand-off takes neither from the environment.
HANDOFF_CONFIG = $(SIGNOFF_CONFIG)
HANDOFF_SETTINGS := $(shell $(PYTHON_EXE) scripts/check_handoff.py --config $(HANDOFF_CONFIG) --settings 2> /dev/null)
HANDOFF_MEMORIES = $(patsubst memory:%,%,$(filter memory:%,$(HANDOFF_SETTINGS)))
HANDOFF_CLK_PERIOD = $(patsubst period:%,%,$(filter period:%,$(HANDOFF_SETTINGS)))
HANDOFF_CONFIG_FILES = $(patsubst file:%,%,$(filter file:%,$(HANDOFF_SETTINGS)))

# Liberty of each corner, as the sign-off reads it
# The sign-off takes the standard cells from the flow's platform and the pads
# and memories from the kit. Its mended copies of the 1P memories match the
# kit's files.
HANDOFF_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
handoff_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
    $(HANDOFF_KIT)/sg13g2_io/lib/sg13g2_io_$(2).lib \
    $(foreach memory,$(HANDOFF_MEMORIES),$(HANDOFF_KIT)/sg13g2_sram/lib/$(memory)_$(3).lib)
HANDOFF_LIBS_slow_1p08V_125C = $(call handoff_libs,slow_1p08V_125C,slow_1p08V_3p0V_125C,slow_1p08V_125C)
HANDOFF_LIBS_typ_1p20V_25C = $(call handoff_libs,typ_1p20V_25C,typ_1p2V_3p3V_25C,typ_1p20V_25C)
HANDOFF_LIBS_fast_1p32V_m40C = $(call handoff_libs,fast_1p32V_m40C,fast_1p32V_3p6V_m40C,fast_1p32V_m55C)
HANDOFF_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# View files
HANDOFF_GDS = $(HANDOFF_DIR)/gds/pipsissewa.gds
HANDOFF_NETLISTS = $(HANDOFF_DIR)/netlist/pipsissewa.v $(HANDOFF_DIR)/netlist/pipsissewa.pg.v
HANDOFF_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(mode).sdc $(HANDOFF_DIR)/sdc/$(mode)_effective.sdc)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/pipsissewa_$(corner).spef)
HANDOFF_LEF = $(HANDOFF_DIR)/lef/pipsissewa.lef
HANDOFF_MODELS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/pipsissewa_$(corner).lib)
HANDOFF_VIEWS = $(HANDOFF_GDS) $(HANDOFF_NETLISTS) $(HANDOFF_SDCS) $(HANDOFF_SPEFS) $(HANDOFF_LEF) $(HANDOFF_MODELS)

HANDOFF_ENV = LAYOUT_DIR=$(HANDOFF_LAYOUT_DIR) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_RULES=$(HANDOFF_RULES) \
    CLK_PERIOD_NS=$(HANDOFF_CLK_PERIOD)
HANDOFF_CHECK = $(PYTHON_EXE) scripts/check_handoff.py --config $(HANDOFF_CONFIG) \
    --def $(HANDOFF_LAYOUT_DIR)/final.def --gds $(HANDOFF_LAYOUT_DIR)/final.gds --constraints constraints

# Run one view's session, show its progress and check what it wrote
# A session or check that fails removes the files, so that none is left
# half written or unchecked. With a fourth argument the session reads the
# files instead of writing them.
define run_handoff
	@test -n "$(HANDOFF_CLK_PERIOD)" || $(PYTHON_EXE) scripts/check_handoff.py --config $(HANDOFF_CONFIG) --settings
	@mkdir -p $(HANDOFF_LOG_DIR) $(sort $(dir $(3)))
	$(if $(4),,@rm -f $(3))
	@{ $(HANDOFF_ENV) $(2) $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/handoff.tcl 2>&1; \
	    echo "openroad exit $$?"; } | tee $(HANDOFF_LOG_DIR)/$(1).log \
	    | grep --line-buffered -E '^(handoff:|worst slack|\[(ERROR|WARNING)|Error)' || true
	@tail -1 $(HANDOFF_LOG_DIR)/$(1).log | grep -qx 'openroad exit 0' \
	    || { echo "handoff: $(1) failed, see $(HANDOFF_LOG_DIR)/$(1).log"; rm -f $(3); exit 1; }
	@$(HANDOFF_CHECK) $(3) || { rm -f $(3); exit 1; }
endef

.PHONY: handoff
.NOTPARALLEL: handoff

handoff: $(HANDOFF_VIEWS)
	@echo "handoff: checking every view"
	@$(HANDOFF_CHECK) $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && sha256sum $(patsubst $(HANDOFF_DIR)/%,%,$(HANDOFF_VIEWS)) > MANIFEST
	@echo "handoff: $(HANDOFF_DIR)/MANIFEST"
	@cat $(HANDOFF_DIR)/MANIFEST

# Chip GDS
$(HANDOFF_LOG_DIR)/gds.sha: $(HANDOFF_LAYOUT_DIR)/final.gds FORCE
	$(call update_stamp,$(HANDOFF_LAYOUT_DIR)/final.gds)

$(HANDOFF_GDS): $(HANDOFF_LOG_DIR)/gds.sha
	@echo "handoff: gds: copying $(HANDOFF_LAYOUT_DIR)/final.gds"
	@mkdir -p $(@D)
	@cp $(HANDOFF_LAYOUT_DIR)/final.gds $@.part && mv -f $@.part $@
	@$(HANDOFF_CHECK) $@ || { rm -f $@; exit 1; }

# Netlists with and without supplies
HANDOFF_NETLIST_INPUTS = $(HANDOFF_SCRIPTS) $(HANDOFF_DB)

$(HANDOFF_LOG_DIR)/netlist.sha: $(HANDOFF_NETLIST_INPUTS) FORCE
	$(call update_stamp,$(HANDOFF_NETLIST_INPUTS))

$(HANDOFF_NETLISTS) &: $(HANDOFF_LOG_DIR)/netlist.sha
	$(call run_handoff,netlist,HANDOFF_VIEW=netlist,$(HANDOFF_NETLISTS))

# LEF abstract
HANDOFF_LEF_INPUTS = $(HANDOFF_SCRIPTS) $(HANDOFF_DB)

$(HANDOFF_LOG_DIR)/lef.sha: $(HANDOFF_LEF_INPUTS) FORCE
	$(call update_stamp,$(HANDOFF_LEF_INPUTS))

$(HANDOFF_LEF): $(HANDOFF_LOG_DIR)/lef.sha
	$(call run_handoff,lef,HANDOFF_VIEW=lef,$@)

# Constraints of each mode, committed and as read with the built tree
define handoff_mode
HANDOFF_SDC_INPUTS_$(1) = $(HANDOFF_SCRIPTS) $(HANDOFF_DB) constraints/$(1).sdc $(HANDOFF_CONFIG_FILES) \
    $(HANDOFF_LIBS_slow_1p08V_125C)

$(HANDOFF_LOG_DIR)/sdc_$(1).sha: $$(HANDOFF_SDC_INPUTS_$(1)) FORCE
	$$(call update_stamp,$$(HANDOFF_SDC_INPUTS_$(1)))

$(HANDOFF_DIR)/sdc/$(1).sdc $(HANDOFF_DIR)/sdc/$(1)_effective.sdc &: $(HANDOFF_LOG_DIR)/sdc_$(1).sha
	$$(call run_handoff,sdc_$(1),HANDOFF_VIEW=sdc HANDOFF_MODE=$(1) HANDOFF_SDC=constraints/$(1).sdc \
	    HANDOFF_LIBS="$(HANDOFF_LIBS_slow_1p08V_125C)",$(HANDOFF_DIR)/sdc/$(1).sdc $(HANDOFF_DIR)/sdc/$(1)_effective.sdc)
endef

$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

# Parasitics and timing model of each corner
# Each model is written in a session that loads its corner alone. With the
# slow corner loaded beside it, the fast model took the slow corner's
# clock-to-output delays and its 125 C and 1.08 V. A second session reads
# the model back into a small top around the LEF abstract and compares its
# early and late arrivals with the flat design's.
define handoff_corner
HANDOFF_SPEF_INPUTS_$(1) = $(HANDOFF_SCRIPTS) $(HANDOFF_DB) $(HANDOFF_RULES)
HANDOFF_MODEL_INPUTS_$(1) = $(HANDOFF_SCRIPTS) $(HANDOFF_DB) $(HANDOFF_DIR)/spef/pipsissewa_$(1).spef \
    $(HANDOFF_LEF) constraints/func.sdc $(HANDOFF_CONFIG_FILES) $(HANDOFF_LIBS_$(1))

$(HANDOFF_LOG_DIR)/spef_$(1).sha: $$(HANDOFF_SPEF_INPUTS_$(1)) FORCE
	$$(call update_stamp,$$(HANDOFF_SPEF_INPUTS_$(1)))

$(HANDOFF_DIR)/spef/pipsissewa_$(1).spef: $(HANDOFF_LOG_DIR)/spef_$(1).sha
	$$(call run_handoff,spef_$(1),HANDOFF_VIEW=spef HANDOFF_CORNER=$(1),$$@)

$(HANDOFF_LOG_DIR)/lib_$(1).sha: $$(HANDOFF_MODEL_INPUTS_$(1)) FORCE
	$$(call update_stamp,$$(HANDOFF_MODEL_INPUTS_$(1)))

$(HANDOFF_DIR)/lib/pipsissewa_$(1).lib: $(HANDOFF_LOG_DIR)/lib_$(1).sha
	$$(call run_handoff,lib_$(1),HANDOFF_VIEW=liberty HANDOFF_CORNER=$(1) HANDOFF_SDC=constraints/func.sdc \
	    HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_FIGURES=$(HANDOFF_LOG_DIR)/lib_$(1)_flat.tcl,$$@)
	$$(call run_handoff,readback_$(1),HANDOFF_VIEW=readback HANDOFF_CORNER=$(1) \
	    HANDOFF_FIGURES=$(HANDOFF_LOG_DIR)/lib_$(1)_flat.tcl,$$@,read)
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Show that the hand-off check fails on spoiled copies of the views
.PHONY: check-handoff-bad
check-handoff-bad:
	@$(PYTHON_EXE) tests/cases/spoil_handoff.py --handoff $(HANDOFF_DIR) --out $(HANDOFF_LOG_DIR)/bad \
	    --layout $(HANDOFF_LAYOUT_DIR) --config $(HANDOFF_CONFIG)
