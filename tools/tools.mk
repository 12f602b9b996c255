# Team tools

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Layout tool under its generic name
PNR ?= $(LAYPNR)

# Its own setting of the wire estimates after placement
WIRE_ESTIMATE_TCL ?= tools/estimate.tcl

# Kit views at the slow corner, with the level's memories
# flow/levels.mk gives the level's design description, RTL, defines and
# memories.
LIB_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_SLOW_LIBS := $(foreach macro,$(DESIGN_MACROS),$(LIB_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SLOW_LIBS := \
    $(LIB_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(MACRO_SLOW_LIBS) \
    $(LIB_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

SYNTH_DIR ?= $(LEVEL_BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/pipsissewa.v

# Rebuild only when the content of an input changes
# The stamp is rewritten only when the hash differs, so its date moves only then.
# Of the design description only what synthesis reads counts, so a change
# to the bench's runs starts nothing. The clock period comes in through the
# environment, so it is hashed too.
SYNTH_DESCRIPTION := $(shell python3 -c 'import json; description = json.load(open("$(DESIGN_JSON)")); \
    print(json.dumps({key: description.get(key) for key in ("top", "files", "defines", "macros")}, sort_keys=True))')
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc /opt/signoff/sdc.tcl tools/synthesis.tcl
SYNTH_HASH = $(shell { echo '$(SYNTH_DESCRIPTION)' $(LIB_REF) $(CLK_PERIOD_NS); $(GATESYN) --version; \
    cat $(SYNTH_INPUTS); } | sha256sum | cut -c1-64)

.PHONY: synth equivalence check-tools FORCE

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@echo '$(SYNTH_HASH)' | cmp -s - $@ || echo '$(SYNTH_HASH)' > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(words $(RTL_FILES)) RTL files, log in $(SYNTH_DIR)/synthesis.log"
	@rm -f $@
	@$(GATESYN) tools/synthesis.tcl $(SYNTH_DIR) 2>&1 | tee $(SYNTH_DIR)/synthesis.log | grep --line-buffered -E '^(synthesis:|ERROR|Note: \[FLOW-04[0-6]\])'
	@test -s $@ || { echo "synthesis: failed, see $(SYNTH_DIR)/synthesis.log"; exit 1; }

# Equivalence of the netlist with the RTL
# eqcheck refuses paths through the build link and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
EQCHECK_DIR ?= $(shell realpath -m $(LEVEL_BUILD))/eqcheck

# Fill in the kit's folder and the level's memories
EQCHECK_JOB = sed -e 's|@LIB_REF@|$(LIB_REF)|g' tools/eqcheck.yaml | while IFS= read -r line; do \
    if [ "$$line" = "  - '@MACRO_LIBS@'" ]; then \
        for library in $(MACRO_SLOW_LIBS); do echo "  - '$$library'"; done; \
    else printf '%s\n' "$$line"; fi; done

# Take scan_out off both sides, where the scan chain will end
# Awk turns the port into a wire in the netlist and in each synthesis stage.
EQCHECK_STRIP := /^ *(output|wire) scan_out;$$/ { if (seen++) next; sub(/output/, "wire") } { sub(/ scan_out,/, "") } 1

equivalence: $(EQCHECK_DIR)/equivalent

$(EQCHECK_DIR)/equivalent: $(SYNTH_NETLIST) tools/eqcheck.yaml
	@rm -rf $(EQCHECK_DIR)
	@mkdir -p $(EQCHECK_DIR)/in/stages
	@echo "eqcheck: writing the reference from $(words $(RTL_FILES)) RTL files"
	@$(GATESYN) ref --top pipsissewa $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix -D ,$(RTL_DEFINES)) --remove-port scan_out \
	    --findings $(EQCHECK_DIR)/in/reference.findings -o $(EQCHECK_DIR)/in/reference.v $(RTL_FILES) \
	    > $(EQCHECK_DIR)/reference.log 2>&1
	@awk '$(EQCHECK_STRIP)' $(SYNTH_NETLIST) > $(EQCHECK_DIR)/in/pipsissewa.v
	@for stage in $(SYNTH_DIR)/stages/*; do \
	    case $$stage in \
	        *.v) awk '$(EQCHECK_STRIP)' $$stage > $(EQCHECK_DIR)/in/stages/$${stage##*/} ;; \
	        *) cp $$stage $(EQCHECK_DIR)/in/stages/ ;; \
	    esac; \
	done
	@$(EQCHECK_JOB) > $(EQCHECK_DIR)/job.yaml
	@echo "eqcheck: proving $(SYNTH_NETLIST) in $(EQCHECK_DIR)"
	@cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep 'Verdict' run.log; exit $$status
	@touch $@

# Equivalence of the placed and stitched netlist with the RTL
# The netlist has the scan flops and chain, the repair buffers and the pad
# ring's physical cells; prepare_equivalence.py drops the physical cells,
# holds the scan flops in functional mode and takes the chain off the
# scan_out pad. No synthesis hints apply here.
PLACED_NETLIST ?= $(LEVEL_BUILD)/layout/scan.v
EQCHECK_PLACED_DIR ?= $(shell realpath -m $(LEVEL_BUILD))/eqcheck_placed

.PHONY: equivalence-placed
equivalence-placed: $(EQCHECK_PLACED_DIR)/equivalent

$(EQCHECK_PLACED_DIR)/equivalent: $(PLACED_NETLIST) $(EQCHECK_DIR)/equivalent tools/eqcheck.yaml scripts/prepare_equivalence.py
	@rm -rf $(EQCHECK_PLACED_DIR)
	@mkdir -p $(EQCHECK_PLACED_DIR)/in
	@cp $(EQCHECK_DIR)/in/reference.v $(EQCHECK_DIR)/in/reference.v.boxes $(EQCHECK_PLACED_DIR)/in/
	@python3 scripts/prepare_equivalence.py $(PLACED_NETLIST) $(EQCHECK_PLACED_DIR)/prepared.v
	@awk '$(EQCHECK_STRIP)' $(EQCHECK_PLACED_DIR)/prepared.v > $(EQCHECK_PLACED_DIR)/in/pipsissewa.v
	@$(EQCHECK_JOB) | sed '/^hints:/d' > $(EQCHECK_PLACED_DIR)/job.yaml
	@echo "eqcheck: proving $(PLACED_NETLIST) in $(EQCHECK_PLACED_DIR)"
	@cd $(EQCHECK_PLACED_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep 'Verdict' run.log | cut -c1-200; exit $$status
	@touch $@

# Four-state netlist simulation for the scan shift and reset checks
# The kit's cell models carry specify blocks that the simulator need not run.
NETLIST_SIMULATOR ?= $(POPPY) sim -nospecify

# Four-state RTL simulator for directed own tests, on one thread
RTL_SIMULATOR ?= $(POPPY) sim -nospecify --threads 1

# Stop at once if a team tool is missing
check-tools:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	    command -v $$tool > /dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: all four team tools found"

include tools/rtl_equivalence.mk
