# Releases rebuilt from their own commits

RELEASE_11_COMMIT = e6617e2775c62b50a285bd4187cb1ca2da27953e
RELEASE_11_DIR ?= build/release-1.1
RELEASE_11_LAYOUT = $(RELEASE_11_DIR)/build/layout
RELEASE_11_SHA256 = flow/release-1.1.sha256

RELEASE_20_COMMIT = 6fb8523efc16ed80ec9e19f7c6d965169844d916
RELEASE_20_DIR ?= build/release-2.0
RELEASE_20_LAYOUT = $(RELEASE_20_DIR)/build/layout
RELEASE_20_SHA256 = flow/release-2.0.sha256
RELEASE_20_THREADS = 8

RELEASE_30_COMMIT = f5dc81c4c1f6f21b1a15d6c79fd14edbc4e808ba
RELEASE_30_DIR ?= build/release-3.0
RELEASE_30_LAYOUT = $(RELEASE_30_DIR)/build/layout
RELEASE_30_SHA256 = flow/release-3.0.sha256
RELEASE_30_THREADS = 8

RELEASE_40_COMMIT = af5f1eddfb587f5bee75571f172d7755097b8c9a
RELEASE_40_DIR ?= build/release-4.0
RELEASE_40_LEVEL = pipsissewa_lf
RELEASE_40_LAYOUT = $(RELEASE_40_DIR)/build/$(RELEASE_40_LEVEL)/layout
RELEASE_40_SHA256 = flow/release-4.0.sha256
RELEASE_40_THREADS = 8

RELEASE_50_COMMIT = acb68b3273a9af069e11d9e04c8bb9863df13de6
RELEASE_50_DIR ?= build/release-5.0
RELEASE_50_LEVEL = pipsissewa_lf
RELEASE_50_LAYOUT = $(RELEASE_50_DIR)/build/$(RELEASE_50_LEVEL)/layout
RELEASE_50_SHA256 = flow/release-5.0.sha256
RELEASE_50_THREADS = 8

.PHONY: release-1.0 check-release-1.0
.PHONY: release-1.1-tree release-1.1 check-release-1.1 check-release-1.1-bad
.PHONY: release-2.0-tree release-2.0 check-release-2.0 check-release-2.0-bad
.PHONY: release-3.0-tree release-3.0 check-release-3.0 check-release-3.0-bad
.PHONY: release-4.0-tree release-4.0 check-release-4.0 check-release-4.0-bad
.PHONY: release-5.0-tree release-5.0 check-release-5.0 check-release-5.0-bad

# Check out a release's commit, or show that its clone is still at it
# $(1) is the release, $(2) its commit and $(3) the clone. The clone is a git
# checkout, since release 1.1's makefile unpacks 1.0 with git archive. It
# shares this repository's objects (git clone --shared), so this repository
# must keep them. A clone at another commit or with local changes stops the
# build and is not replaced, since it may hold a build.
define release_tree
	@git cat-file -e $(2)^{commit} 2> /dev/null || \
	    { echo "release-$(1): commit $(2) is not in this clone's history"; exit 1; }
	@if [ ! -e $(3)/.git ]; then \
	    if [ -e $(3) ] && [ -n "$$(ls -A $(3))" ]; then \
	        echo "release-$(1): $(3) exists and is not a git checkout"; exit 1; \
	    fi; \
	    echo "release-$(1): checking out $(2) into $(3)"; \
	    mkdir -p $(dir $(3)) && \
	    git clone --quiet --shared --no-checkout . $(3) && \
	    git -C $(3) -c advice.detachedHead=false checkout --quiet --detach $(2) || exit 1; \
	fi
	@head=$$(git -C $(3) rev-parse HEAD) || exit 1; \
	if [ "$$head" != "$(2)" ]; then \
	    echo "release-$(1): $(3) is at $$head, not at $(2)"; exit 1; \
	fi
	@changes=$$(git -C $(3) status --porcelain) || exit 1; \
	if [ -n "$$changes" ]; then \
	    echo "release-$(1): $(3) differs from its commit:"; echo "$$changes"; exit 1; \
	fi
	@mkdir -p $(3)/build
endef

# Run a release's own make in its clone
# $(1) is the release, $(2) the clone, $(3) the target with its variables and
# $(4) the prefixes of the log lines to show. The inner make runs every time,
# and its stages rerun only on new content, so a second call is quick.
# MAKEFLAGS and MAKELEVEL are dropped, so that no variable given to this make
# reaches the release.
define release_build
	@echo "release-$(1): building release $(1) in $(2), log in $(2)/build/release.log"
	@env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory -C $(2) $(3) \
	    > $(2)/build/release.log 2>&1 || { tail -20 $(2)/build/release.log; exit 1; }
	@grep -E '^($(4)): ' $(2)/build/release.log || true
endef

# Compare a final DEF with a file of sha256 sums
# $(1) is the folder of the DEF, $(2) the sum file, $(3) the log. A missing
# DEF, a sum file without a well-formed line and a wrong sum all fail.
define check_release_def
	set -o pipefail; \
	{ test -s $(2) || { echo "check-release: $(2) is missing or empty"; exit 1; }; \
	  test -d $(1) || { echo "check-release: $(1) does not exist"; exit 1; }; \
	  cd $(1) && sha256sum --check --strict $(abspath $(2)); } 2>&1 | tee $(3)
endef

# Compare a rebuilt final DEF with its release's
# $(1) is the release, $(2) the folder of the DEF, $(3) the sum file and $(4)
# the clone. The target must set SHELL to bash, so that pipefail keeps the
# exit status.
define check_release
	@$(call check_release_def,$(2),$(3),$(4)/build/check.log) \
	    || { echo "check-release-$(1): the rebuilt DEF differs from release $(1)'s" | tee -a $(4)/build/check.log; exit 1; }
	@echo "check-release-$(1): the final DEF equals release $(1)'s" | tee -a $(4)/build/check.log
endef

# Show that the comparison fails on a wrong sum and on a missing DEF
# $(1) is the release, $(2) the folder of the DEF, $(3) the sum file and $(4)
# a scratch folder. The wrong sum is the committed one with its first digit
# changed, and the missing DEF is an empty folder. Each must fail.
define check_release_bad
	@rm -rf $(4) && mkdir -p $(4)/empty
	@awk '!/^#/ && !done { $$0 = (substr($$0, 1, 1) == "0" ? "1" : "0") substr($$0, 2); done = 1 } 1' \
	    $(3) > $(4)/wrong.sha256
	@if cmp -s $(3) $(4)/wrong.sha256; then \
	    echo "check-release-$(1)-bad: the scratch sum file equals the committed one"; exit 1; fi
	@if $(call check_release_def,$(2),$(4)/wrong.sha256,$(4)/wrong.log); then \
	    echo "check-release-$(1)-bad: the comparison passed a wrong sum"; exit 1; \
	else echo "check-release-$(1)-bad: a wrong sum fails as it should"; fi
	@if $(call check_release_def,$(4)/empty,$(3),$(4)/missing.log); then \
	    echo "check-release-$(1)-bad: the comparison passed a missing DEF"; exit 1; \
	else echo "check-release-$(1)-bad: a missing DEF fails as it should"; fi
endef

# Release 1.0
release-1.0: base
check-release-1.0: check-base

# Release 1.1 up to its patch stage
# Release 1.1's makefile rebuilds release 1.0 from its commit in the clone's
# build/base, to the GDS and sign-off database that it asks for, then rewires
# the spare cells and routes the touched nets up to the final DEF. No GDS and
# no sign-off are made for 1.1.
release-1.1-tree:
	$(call release_tree,1.1,$(RELEASE_11_COMMIT),$(RELEASE_11_DIR))

release-1.1: release-1.1-tree
	$(call release_build,1.1,$(RELEASE_11_DIR),patch $(if $(FLOW_THREADS),FLOW_THREADS=$(FLOW_THREADS)),base|flow|patch)

# flow/release-1.1.sha256 holds the hash of the DEF that run signoff-8 signed off
check-release-1.1: SHELL := /bin/bash
check-release-1.1: release-1.1
	$(call check_release,1.1,$(RELEASE_11_LAYOUT),$(RELEASE_11_SHA256),$(RELEASE_11_DIR))

check-release-1.1-bad: SHELL := /bin/bash
check-release-1.1-bad: release-1.1
	$(call check_release_bad,1.1,$(RELEASE_11_LAYOUT),$(RELEASE_11_SHA256),$(RELEASE_11_DIR)/build/bad)

# Release 2.0 up to its final DEF
# Release 2.0 is a new mask set. At its commit, make eco runs synthesis and
# every layout stage up to the ECO stage, which writes the final DEF. No GDS
# and no sign-off are made. The flow repeats exactly only at the thread count
# that built the release, so the build runs on 8 threads whatever
# FLOW_THREADS says.
release-2.0-tree:
	$(call release_tree,2.0,$(RELEASE_20_COMMIT),$(RELEASE_20_DIR))

release-2.0: release-2.0-tree
	$(if $(filter-out $(RELEASE_20_THREADS),$(FLOW_THREADS)),@echo "release-2.0: building on $(RELEASE_20_THREADS) threads and not on FLOW_THREADS=$(FLOW_THREADS)")
	$(call release_build,2.0,$(RELEASE_20_DIR),eco FLOW_THREADS=$(RELEASE_20_THREADS),synthesis|flow|eco)

# flow/release-2.0.sha256 holds the hash of the DEF that run signoff-12 signed off
check-release-2.0: SHELL := /bin/bash
check-release-2.0: release-2.0
	$(call check_release,2.0,$(RELEASE_20_LAYOUT),$(RELEASE_20_SHA256),$(RELEASE_20_DIR))

check-release-2.0-bad: SHELL := /bin/bash
check-release-2.0-bad: release-2.0
	$(call check_release_bad,2.0,$(RELEASE_20_LAYOUT),$(RELEASE_20_SHA256),$(RELEASE_20_DIR)/build/bad)

# Release 3.0 up to its final DEF
# Release 3.0 is the 7.5 ns grade on a new mask set and is rebuilt as 2.0
# is, by its commit's own make eco. Its flow too repeats exactly only at the
# thread count of its sign-off, so the build runs on 8 threads whatever
# FLOW_THREADS says.
release-3.0-tree:
	$(call release_tree,3.0,$(RELEASE_30_COMMIT),$(RELEASE_30_DIR))

release-3.0: release-3.0-tree
	$(if $(filter-out $(RELEASE_30_THREADS),$(FLOW_THREADS)),@echo "release-3.0: building on $(RELEASE_30_THREADS) threads and not on FLOW_THREADS=$(FLOW_THREADS)")
	$(call release_build,3.0,$(RELEASE_30_DIR),eco FLOW_THREADS=$(RELEASE_30_THREADS),synthesis|flow|eco)

# flow/release-3.0.sha256 holds the hash of the DEF that run signoff-15 signed off
check-release-3.0: SHELL := /bin/bash
check-release-3.0: release-3.0
	$(call check_release,3.0,$(RELEASE_30_LAYOUT),$(RELEASE_30_SHA256),$(RELEASE_30_DIR))

check-release-3.0-bad: SHELL := /bin/bash
check-release-3.0-bad: release-3.0
	$(call check_release_bad,3.0,$(RELEASE_30_LAYOUT),$(RELEASE_30_SHA256),$(RELEASE_30_DIR)/build/bad)

# Release 4.0 up to the large-field part's final DEF
# Release 4.0 is the large-field part alone, so its commit's make eco runs
# with LEVEL=pipsissewa_lf and leaves the DEF in the clone's
# build/pipsissewa_lf/layout. The GDS, the sign-off database and the sign-off
# are not made. As for 3.0, the build runs on 8 threads whatever FLOW_THREADS
# says, since the flow repeats exactly only at the thread count of the
# sign-off.
release-4.0-tree:
	$(call release_tree,4.0,$(RELEASE_40_COMMIT),$(RELEASE_40_DIR))

release-4.0: release-4.0-tree
	$(if $(filter-out $(RELEASE_40_THREADS),$(FLOW_THREADS)),@echo "release-4.0: building on $(RELEASE_40_THREADS) threads and not on FLOW_THREADS=$(FLOW_THREADS)")
	$(call release_build,4.0,$(RELEASE_40_DIR),eco LEVEL=$(RELEASE_40_LEVEL) FLOW_THREADS=$(RELEASE_40_THREADS),synthesis|flow|eco)

# flow/release-4.0.sha256 holds the hash of the DEF that run signoff-lf-2 signed off
check-release-4.0: SHELL := /bin/bash
check-release-4.0: release-4.0
	$(call check_release,4.0,$(RELEASE_40_LAYOUT),$(RELEASE_40_SHA256),$(RELEASE_40_DIR))

check-release-4.0-bad: SHELL := /bin/bash
check-release-4.0-bad: release-4.0
	$(call check_release_bad,4.0,$(RELEASE_40_LAYOUT),$(RELEASE_40_SHA256),$(RELEASE_40_DIR)/build/bad)

# Release 5.0 up to the large-field part's final DEF
# Release 5.0 is a new mask set of the large-field part at 7.5 ns. The
# standard part of 5.0 keeps the final DEF of release 3.0, which
# check-release-3.0 covers. As for 4.0, the commit's make eco runs with
# LEVEL=pipsissewa_lf on 8 threads whatever FLOW_THREADS says, the thread
# count of run signoff-lf-6.
release-5.0-tree:
	$(call release_tree,5.0,$(RELEASE_50_COMMIT),$(RELEASE_50_DIR))

release-5.0: release-5.0-tree
	$(if $(filter-out $(RELEASE_50_THREADS),$(FLOW_THREADS)),@echo "release-5.0: building on $(RELEASE_50_THREADS) threads and not on FLOW_THREADS=$(FLOW_THREADS)")
	$(call release_build,5.0,$(RELEASE_50_DIR),eco LEVEL=$(RELEASE_50_LEVEL) FLOW_THREADS=$(RELEASE_50_THREADS),synthesis|flow|eco)

# flow/release-5.0.sha256 holds the hash of the DEF that run signoff-lf-6 signed off
check-release-5.0: SHELL := /bin/bash
check-release-5.0: release-5.0
	$(call check_release,5.0,$(RELEASE_50_LAYOUT),$(RELEASE_50_SHA256),$(RELEASE_50_DIR))

check-release-5.0-bad: SHELL := /bin/bash
check-release-5.0-bad: release-5.0
	$(call check_release_bad,5.0,$(RELEASE_50_LAYOUT),$(RELEASE_50_SHA256),$(RELEASE_50_DIR)/build/bad)
