# Release 1.0, the base of the metal-only change
#
# The base is rebuilt from the release commit's own sources, so that its
# layers stay what was released. Its final DEF must equal the one that
# release 1.0 signed off.

BASE_COMMIT ?= a241ff7627c2827436d4da01d2e622ff3d7dd8f1
BASE_DIR ?= build/base
BASE_LAYOUT = $(BASE_DIR)/build/layout
BASE_DEF_SHA256 = flow/base.sha256

.PHONY: base check-base

base: $(BASE_LAYOUT)/signoff.odb

# Unpack the release commit
$(BASE_DIR)/commit: FORCE
	@mkdir -p $(@D)
	@git cat-file -e $(BASE_COMMIT)^{commit} 2> /dev/null || \
	    { echo "base: commit $(BASE_COMMIT) is not in this clone's history"; exit 1; }
	@if [ "$$(cat $@ 2> /dev/null)" != "$(BASE_COMMIT)" ]; then \
	    echo "base: unpacking $(BASE_COMMIT) into $(BASE_DIR)"; \
	    find $(BASE_DIR) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +; \
	    git archive --format=tar $(BASE_COMMIT) | tar -x -C $(BASE_DIR); \
	    echo $(BASE_COMMIT) > $@; \
	fi

# Build the released layout with its own makefile
# Its stages rerun only on new content, so a second call is quick. The
# call starts from a clean environment, so that no variable of this make
# reaches the base.
$(BASE_LAYOUT)/signoff.odb: $(BASE_DIR)/commit
	@echo "base: building release 1.0 in $(BASE_DIR), log in $(BASE_DIR)/layout.log"
	@env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(BASE_DIR) layout FLOW_THREADS=$(FLOW_THREADS) \
	    > $(BASE_DIR)/layout.log 2>&1 || { tail -20 $(BASE_DIR)/layout.log; exit 1; }
	@grep -E '^flow: ' $(BASE_DIR)/layout.log || true

# Compare the rebuilt final DEF with release 1.0's
# flow/base.sha256 holds the hash of the DEF that runs signoff-6 and
# release-1 signed off. The output goes to $(BASE_DIR)/check.log as well,
# and bash runs the recipe, so that pipefail keeps the exit status.
check-base: SHELL := /bin/bash
check-base: $(BASE_LAYOUT)/signoff.odb $(BASE_DEF_SHA256)
	@set -o pipefail; \
	{ cd $(BASE_LAYOUT) && sha256sum --check --strict $(abspath $(BASE_DEF_SHA256)) \
	    || { echo "check-base: the rebuilt DEF differs from release 1.0's"; exit 1; }; \
	  echo "check-base: the final DEF equals release 1.0's"; } 2>&1 | tee $(BASE_DIR)/check.log
