# Equivalence of the RTL with a release's

# Release of each part
# The standard part is held to release 3.0's RTL and the large-field part to
# release 5.0's. Each release's RTL is read with that part's design
# description at the release's commit. The banks of the shot queue moved into
# the generate block 'banks' after 3.0, so 3.0's reference takes the new
# instance names before the boxes are paired. Release 5.0 has them already.
ifeq ($(LEVEL),pipsissewa)
RTL_RELEASE := 3.0
RTL_RELEASE_COMMIT ?= f5dc81c4c1f6f21b1a15d6c79fd14edbc4e808ba
RTL_RELEASE_DESCRIPTION := design.json
RTL_RELEASE_RENAME := s/\\core\.queue\.shot_ram_/\\core.queue.banks.shot_ram_/g
else
RTL_RELEASE := 5.0
RTL_RELEASE_COMMIT ?= acb68b3273a9af069e11d9e04c8bb9863df13de6
RTL_RELEASE_DESCRIPTION := designs/pipsissewa_lf.json
RTL_RELEASE_RENAME :=
endif

RTL_EQUIVALENCE_DIR ?= $(shell realpath -m $(LEVEL_BUILD))/rtl_equivalence
RTL_EQUIVALENCE_BAD_DIR ?= $(shell realpath -m $(LEVEL_BUILD))/rtl_equivalence_bad
YOSYS ?= yosys

# Files of the reset repairs, taken from release 6.0
# The repairs of the host port's reset and flush handshake and of the
# coefficient commit changed these files after 6.0, so the proof takes
# release 6.0's copies of them, and it covers every other RTL file of the
# level. The repaired files are held by the testbench and the handshake
# proof instead.
RTL_REPAIR_BASE ?= a3c61b4075267a3d848007312389d7f4a50864b1
RTL_REPAIRED_FILES := rtl/host_receiver.sv rtl/distortion_corrector.sv rtl/pattern_core.sv

# The level's RTL, defines and memories at the slow corner
RTL_EQUIVALENCE_FILES := $(RTL_FILES)
RTL_EQUIVALENCE_DEFINES := $(addprefix -D ,$(RTL_DEFINES))
RTL_EQUIVALENCE_LIBS := $(SLOW_LIBS)

# Defines and RTL files of the release's own design description
RTL_RELEASE_ARGUMENTS = python3 -c 'import json; description = json.load(open("$(RTL_RELEASE_DESCRIPTION)")); \
    defines = description.get("defines") or {}; \
    print(" ".join([f"-D {key}={value}" for key, value in defines.items()] + description["files"]))'

# Fill in the kit's folder and the level's memories
RTL_EQUIVALENCE_JOB = sed -e 's|@LIB_REF@|$(LIB_REF)|g' tools/rtl_equivalence.yaml | while IFS= read -r line; do \
    if [ "$$line" = "  - '@MACRO_LIBS@'" ]; then \
        for library in $(MACRO_SLOW_LIBS); do echo "  - '$$library'"; done; \
    else printf '%s\n' "$$line"; fi; done

# Write the references of the release and of the RTL in folder $(2)
# $(1) is the working folder. eqcheck reads word-level cells in the golden
# alone, so Yosys lowers the current reference to one-bit gates without
# optimisation and ties its x bits to 0.
define rtl_equivalence_references
	@git cat-file -e $(RTL_RELEASE_COMMIT)^{commit} 2> /dev/null || \
	    { echo "rtl-equivalence: commit $(RTL_RELEASE_COMMIT) of release $(RTL_RELEASE) is not in this clone's history"; exit 1; }
	@git cat-file -e $(RTL_REPAIR_BASE)^{commit} 2> /dev/null || \
	    { echo "rtl-equivalence: commit $(RTL_REPAIR_BASE) of release 6.0 is not in this clone's history"; exit 1; }
	@echo "rtl-equivalence: taking $(RTL_REPAIRED_FILES) from release 6.0 ($(RTL_REPAIR_BASE))"
	@git archive $(RTL_REPAIR_BASE) $(RTL_REPAIRED_FILES) | tar -x -C $(2)
	@mkdir -p $(1)/release $(1)/ref $(1)/in
	@git archive $(RTL_RELEASE_COMMIT) rtl $(RTL_RELEASE_DESCRIPTION) | tar -x -C $(1)/release
	@echo "rtl-equivalence: writing the reference of release $(RTL_RELEASE) ($(RTL_RELEASE_COMMIT))"
	@cd $(1)/release && $(RTL_RELEASE_ARGUMENTS) > $(1)/ref/release.arguments || \
	    { echo "rtl-equivalence: cannot read the release's $(RTL_RELEASE_DESCRIPTION)"; exit 1; }
	@cd $(1)/release && $(GATESYN) ref --top pipsissewa $(addprefix --lib ,$(RTL_EQUIVALENCE_LIBS)) \
	    --findings $(1)/ref/release.findings -o $(1)/ref/release.v $$(cat $(1)/ref/release.arguments) \
	    > $(1)/release.log 2>&1 || { echo "rtl-equivalence: gatesyn failed, see $(1)/release.log"; exit 1; }
	@sed -e '$(RTL_RELEASE_RENAME)' $(1)/ref/release.v > $(1)/in/release.v
	@cp $(1)/ref/release.v.boxes $(1)/in/release.v.boxes
	@echo "rtl-equivalence: writing the reference of $(words $(RTL_EQUIVALENCE_FILES)) RTL files in $(2)$(if $(RTL_DEFINES), with $(RTL_DEFINES))"
	@cd $(2) && $(GATESYN) ref --top pipsissewa $(addprefix --lib ,$(RTL_EQUIVALENCE_LIBS)) $(RTL_EQUIVALENCE_DEFINES) \
	    --findings $(1)/ref/current.findings -o $(1)/ref/current.v $(RTL_EQUIVALENCE_FILES) \
	    > $(1)/current.log 2>&1 || { echo "rtl-equivalence: gatesyn failed, see $(1)/current.log"; exit 1; }
	@$(YOSYS) -q -l $(1)/lower.log \
	    -p 'read_verilog -icells $(1)/ref/current.v; techmap; setundef -zero; write_verilog -noattr -noexpr $(1)/in/current.v' \
	    > /dev/null 2>&1 || { echo "rtl-equivalence: lowering failed, see $(1)/lower.log"; exit 1; }
	@cp $(1)/ref/current.v.boxes $(1)/in/current.v.boxes
	@$(RTL_EQUIVALENCE_JOB) > $(1)/job.yaml
endef

.PHONY: rtl-equivalence rtl-equivalence-bad

# Prove the RTL equal to its release's
rtl-equivalence:
	@rm -rf $(RTL_EQUIVALENCE_DIR)
	@mkdir -p $(RTL_EQUIVALENCE_DIR)/copy
	@cp --parents $(RTL_EQUIVALENCE_FILES) $(RTL_EQUIVALENCE_DIR)/copy/
	$(call rtl_equivalence_references,$(RTL_EQUIVALENCE_DIR),$(RTL_EQUIVALENCE_DIR)/copy)
	@echo "rtl-equivalence: proving in $(RTL_EQUIVALENCE_DIR)"
	@cd $(RTL_EQUIVALENCE_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep 'Verdict' run.log | sed 's/.*Verdict/rtl-equivalence: Verdict/'; \
	    if [ $$status -ne 0 ]; then echo "rtl-equivalence: failed with exit code $$status, see $(RTL_EQUIVALENCE_DIR)/run.log"; fi; \
	    exit $$status

# Show that the proof fails on a changed copy of the RTL
# The copy reads the shot queue's banks while the half is open (~ added to
# half_closed in read_fire). On the standard part this shows at the banks'
# pins one cycle after the reset, and on the large-field part eqcheck finds
# a trace of 14 frames. A change that needs a long trace, such as the chip ID
# or the bank enables, can end undecided here, because some unread register
# bits have no partner. Only a difference found (exit code 1) passes, so a
# crash or an undecided proof fails this target too.
rtl-equivalence-bad:
	@rm -rf $(RTL_EQUIVALENCE_BAD_DIR)
	@mkdir -p $(RTL_EQUIVALENCE_BAD_DIR)/copy
	@cp --parents $(RTL_EQUIVALENCE_FILES) $(RTL_EQUIVALENCE_BAD_DIR)/copy/
	@sed -i 's/assign read_fire = ~clear & half_closed\[read_half\]/assign read_fire = ~clear \& ~half_closed[read_half]/' \
	    $(RTL_EQUIVALENCE_BAD_DIR)/copy/rtl/shot_queue.sv
	@if cmp -s rtl/shot_queue.sv $(RTL_EQUIVALENCE_BAD_DIR)/copy/rtl/shot_queue.sv; then \
	    echo "rtl-equivalence-bad: the change did not apply to the copy"; exit 1; fi
	$(call rtl_equivalence_references,$(RTL_EQUIVALENCE_BAD_DIR),$(RTL_EQUIVALENCE_BAD_DIR)/copy)
	@echo "rtl-equivalence-bad: proving the changed copy in $(RTL_EQUIVALENCE_BAD_DIR)"
	@cd $(RTL_EQUIVALENCE_BAD_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep 'Verdict' run.log | sed 's/.*Verdict/rtl-equivalence-bad: Verdict/' | cut -c1-300; \
	    if [ $$status -eq 1 ]; then echo "rtl-equivalence-bad: the proof fails on the changed copy, as it should"; \
	    else echo "rtl-equivalence-bad: expected exit code 1 (not equivalent), got $$status"; exit 1; fi
