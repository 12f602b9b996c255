# Levels
#
# The standard part builds in build/ and the large-field part, the same RTL
# with halves of 2,048 shots, in build/pipsissewa_lf. Give LEVEL on make's
# command line to pick one. The settings below follow LEVEL alone, so a
# make that calls another for the other level never inherits them.

LEVEL ?= pipsissewa

ifeq ($(LEVEL),pipsissewa)
DESIGN_JSON := design.json
LEVEL_BUILD := build
CLK_PERIOD_NS := 7.5
QUEUE_READ_CYCLES := 1
QUEUE_BANK_MASTER := RM_IHPSG13_1P_512x64_c2_bm_bist
QUEUE_BANK_ACCESS_RATE :=
# Grid basis: one bank of each queue half at a time, shot_ram_0 and 1 holding
# half 0 and shot_ram_2 and 3 half 1
QUEUE_BANK_PAIRS := 0,2 0,3 1,2 1,3
# Memories' added access power at the 117.6 MHz grade, from run signoff-12
GRADE_MACRO_MW := RM_IHPSG13_2P_512x32_c2_bm_bist=0.99 RM_IHPSG13_1P_512x64_c2_bm_bist=1.62
# Release 6.0 keeps the power of release 3.0 (signoff-15) plus 0.5 mW at each grade
RELEASE_POWER_MAX_MW := 62.38
GRADE_POWER_MAX_MW := 55.26
else ifeq ($(LEVEL),pipsissewa_lf)
DESIGN_JSON := designs/pipsissewa_lf.json
LEVEL_BUILD := build/pipsissewa_lf
CLK_PERIOD_NS := 7.5
QUEUE_READ_CYCLES := 2
QUEUE_BANK_MASTER := RM_IHPSG13_1P_1024x64_c2_bm_bist
QUEUE_BANK_ACCESS_RATE := 0.5
QUEUE_BANK_PAIRS :=
# Memories' added access power at the 117.6 MHz grade, from runs signoff-lf-1 and signoff-lf-3
GRADE_MACRO_MW := RM_IHPSG13_2P_512x32_c2_bm_bist=0.97 RM_IHPSG13_1P_1024x64_c2_bm_bist=2.23
# Release 6.0 keeps the power of release 5.0 (signoff-lf-6) plus 0.5 mW at each grade
RELEASE_POWER_MAX_MW := 66.20
GRADE_POWER_MAX_MW := 58.56
else
$(error LEVEL must be pipsissewa or pipsissewa_lf, not $(LEVEL))
endif

SIGNOFF_CONFIG := signoff/$(LEVEL).toml

# Every script of a stage reads these
export LEVEL DESIGN_JSON CLK_PERIOD_NS QUEUE_READ_CYCLES

# RTL, defines and memories of the level's design description
DESIGN_FIELD = $(shell python3 -c 'import json, sys; \
    value = json.load(open("$(DESIGN_JSON)")).get("$(1)") or []; \
    print(" ".join(f"{k}={v}" for k, v in value.items()) if isinstance(value, dict) else " ".join(value))')
RTL_FILES := $(call DESIGN_FIELD,files)
RTL_DEFINES := $(call DESIGN_FIELD,defines)
DESIGN_MACROS := $(call DESIGN_FIELD,macros)

# Tell scripts where the level's layout lies
.PHONY: print-layout-dir
print-layout-dir:
	@echo $(LEVEL_BUILD)/layout
