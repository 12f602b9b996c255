# Releases 1.0 and 1.1, each rebuilt from its own commit
#
# release-1.0 is make base (flow/base.mk). release-1.1 clones this
# repository at release 1.1's commit into build/release-1.1 and runs that
# commit's own make patch there: it rebuilds release 1.0 from its commit in
# the clone's build/base, rewires the spare cells and routes the touched nets,
# up to the final DEF. No GDS and no sign-off are made for 1.1; the 1.0 base
# inside it is built to its GDS and sign-off database, since release 1.1's
# makefile asks for them. The clone is a git checkout, since release 1.1's
# makefile unpacks 1.0 with git archive; it shares this repository's objects
# (git clone --shared), so this repository must keep them.

RELEASE_11_COMMIT = e6617e2775c62b50a285bd4187cb1ca2da27953e
RELEASE_11_DIR ?= build/release-1.1
RELEASE_11_LAYOUT = $(RELEASE_11_DIR)/build/layout
RELEASE_11_LOG = $(RELEASE_11_DIR)/build/release.log
RELEASE_11_SHA256 = flow/release-1.1.sha256

.PHONY: release-1.0 check-release-1.0 release-1.1 release-1.1-tree check-release-1.1 check-release-1.1-bad

release-1.0: base
check-release-1.0: check-base

# Check out release 1.1's commit, or show that the clone is still at it
# A clone at another commit or with local changes stops the build; it is not
# replaced, since it may hold a build.
release-1.1-tree:
	@git cat-file -e $(RELEASE_11_COMMIT)^{commit} 2> /dev/null || \
	    { echo "release-1.1: commit $(RELEASE_11_COMMIT) is not in this clone's history"; exit 1; }
	@if [ ! -e $(RELEASE_11_DIR)/.git ]; then \
	    if [ -e $(RELEASE_11_DIR) ] && [ -n "$$(ls -A $(RELEASE_11_DIR))" ]; then \
	        echo "release-1.1: $(RELEASE_11_DIR) exists and is not a git checkout"; exit 1; \
	    fi; \
	    echo "release-1.1: checking out $(RELEASE_11_COMMIT) into $(RELEASE_11_DIR)"; \
	    mkdir -p $(dir $(RELEASE_11_DIR)) && \
	    git clone --quiet --shared --no-checkout . $(RELEASE_11_DIR) && \
	    git -C $(RELEASE_11_DIR) -c advice.detachedHead=false checkout --quiet --detach $(RELEASE_11_COMMIT) || exit 1; \
	fi
	@head=$$(git -C $(RELEASE_11_DIR) rev-parse HEAD) || exit 1; \
	if [ "$$head" != "$(RELEASE_11_COMMIT)" ]; then \
	    echo "release-1.1: $(RELEASE_11_DIR) is at $$head, not at $(RELEASE_11_COMMIT)"; exit 1; \
	fi
	@changes=$$(git -C $(RELEASE_11_DIR) status --porcelain) || exit 1; \
	if [ -n "$$changes" ]; then \
	    echo "release-1.1: $(RELEASE_11_DIR) differs from its commit:"; echo "$$changes"; exit 1; \
	fi
	@mkdir -p $(RELEASE_11_DIR)/build

# Build release 1.1 with its own makefile up to the patch stage
# The inner make runs every time; its stages rerun only on new content, so a
# second call is quick. It starts from a clean environment, so that no
# variable of this make reaches the release.
release-1.1: release-1.1-tree
	@echo "release-1.1: building release 1.1 in $(RELEASE_11_DIR), log in $(RELEASE_11_LOG)"
	@env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(RELEASE_11_DIR) patch $(if $(FLOW_THREADS),FLOW_THREADS=$(FLOW_THREADS)) \
	    > $(RELEASE_11_LOG) 2>&1 || { tail -20 $(RELEASE_11_LOG); exit 1; }
	@grep -E '^(base|flow|patch): ' $(RELEASE_11_LOG) || true

# Compare a final DEF with a file of sha256 sums
# $(1) is the folder of the DEF, $(2) the sum file, $(3) the log. A missing
# DEF, a sum file without a well-formed line and a wrong sum all fail.
define check_release_def
	set -o pipefail; \
	{ test -s $(2) || { echo "check-release: $(2) is missing or empty"; exit 1; }; \
	  test -d $(1) || { echo "check-release: $(1) does not exist"; exit 1; }; \
	  cd $(1) && sha256sum --check --strict $(abspath $(2)); } 2>&1 | tee $(3)
endef

# Compare the rebuilt final DEF with release 1.1's
# flow/release-1.1.sha256 holds the hash of the DEF that run signoff-8
# signed off. bash runs the recipe, so that pipefail keeps the exit status.
check-release-1.1: SHELL := /bin/bash
check-release-1.1: release-1.1
	@$(call check_release_def,$(RELEASE_11_LAYOUT),$(RELEASE_11_SHA256),$(RELEASE_11_DIR)/build/check.log) \
	    || { echo "check-release-1.1: the rebuilt DEF differs from release 1.1's" | tee -a $(RELEASE_11_DIR)/build/check.log; exit 1; }
	@echo "check-release-1.1: the final DEF equals release 1.1's" | tee -a $(RELEASE_11_DIR)/build/check.log

# Show that the comparison fails on a wrong sum and on a missing DEF
# The wrong sum is the committed one with its first digit changed, in a
# scratch file; the missing DEF is an empty folder. Each must fail.
RELEASE_11_BAD = $(RELEASE_11_DIR)/build/bad

check-release-1.1-bad: SHELL := /bin/bash
check-release-1.1-bad: release-1.1
	@rm -rf $(RELEASE_11_BAD) && mkdir -p $(RELEASE_11_BAD)/empty
	@awk '!/^#/ && !done { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); done = 1 } 1' \
	    $(RELEASE_11_SHA256) > $(RELEASE_11_BAD)/wrong.sha256
	@if cmp -s $(RELEASE_11_SHA256) $(RELEASE_11_BAD)/wrong.sha256; then \
	    echo "check-release-1.1-bad: the scratch sum file equals the committed one"; exit 1; fi
	@if $(call check_release_def,$(RELEASE_11_LAYOUT),$(RELEASE_11_BAD)/wrong.sha256,$(RELEASE_11_BAD)/wrong.log); then \
	    echo "check-release-1.1-bad: the comparison passed a wrong sum"; exit 1; \
	else echo "check-release-1.1-bad: a wrong sum fails as it should"; fi
	@if $(call check_release_def,$(RELEASE_11_BAD)/empty,$(RELEASE_11_SHA256),$(RELEASE_11_BAD)/missing.log); then \
	    echo "check-release-1.1-bad: the comparison passed a missing DEF"; exit 1; \
	else echo "check-release-1.1-bad: a missing DEF fails as it should"; fi
