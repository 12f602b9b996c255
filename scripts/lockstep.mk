# Shot queue lockstep with release 4.0

LOCKSTEP_BUILD ?= $(shell realpath -m build)/queue_lockstep
LOCKSTEP_JOBS ?= 4
LOCKSTEP_SEEDS ?= 1 2 3 4
LOCKSTEP_CYCLES ?= 2000000
LOCKSTEP_RUN = LOCKSTEP_JOBS=$(LOCKSTEP_JOBS) LOCKSTEP_CYCLES=$(LOCKSTEP_CYCLES) tb/run_lockstep.sh

# Every run goes through both simulators, since only the four-state one
# tells an unknown word or flag apart from a value.
LOCKSTEP_FOUR_STATE ?= $(RTL_SIMULATOR)

# Changed copies of the queue, one sed script each
LOCKSTEP_BAD_EDITS := $(wildcard tests/cases/queue_lockstep/*.sed)

.PHONY: queue-lockstep queue-lockstep-bad

# Compare the queue with release 4.0's on random traffic and in the large-field bench
queue-lockstep:
	@test -n "$(LOCKSTEP_FOUR_STATE)" || { echo "queue-lockstep: no four-state simulator command (RTL_SIMULATOR is empty)"; exit 1; }
	@failed=""; \
	for half in 2048 1024; do \
	    SIMULATOR= LOCKSTEP_BUILD=$(LOCKSTEP_BUILD) LOCKSTEP_HALF_SHOTS=$$half $(LOCKSTEP_RUN) random $(LOCKSTEP_SEEDS) \
	        || failed="$$failed two-state-$$half"; \
	    SIMULATOR='$(LOCKSTEP_FOUR_STATE)' LOCKSTEP_BUILD=$(LOCKSTEP_BUILD) LOCKSTEP_HALF_SHOTS=$$half \
	        $(LOCKSTEP_RUN) random $(LOCKSTEP_SEEDS) || failed="$$failed four-state-$$half"; \
	done; \
	SIMULATOR= LOCKSTEP_BUILD=$(LOCKSTEP_BUILD) $(LOCKSTEP_RUN) chip || failed="$$failed two-state-chip"; \
	SIMULATOR='$(LOCKSTEP_FOUR_STATE)' LOCKSTEP_BUILD=$(LOCKSTEP_BUILD) $(LOCKSTEP_RUN) chip || failed="$$failed four-state-chip"; \
	if [ -n "$$failed" ]; then echo "queue-lockstep: FAIL:$$failed"; exit 1; fi; \
	echo "queue-lockstep: PASS, no difference from release 4.0's queue"

# Show that the lockstep fails on changed copies of the queue, in both simulators
queue-lockstep-bad:
	@test -n "$(LOCKSTEP_BAD_EDITS)" || { echo "queue-lockstep-bad: no changes in tests/cases/queue_lockstep"; exit 1; }
	@test -n "$(LOCKSTEP_FOUR_STATE)" || { echo "queue-lockstep-bad: no four-state simulator command (RTL_SIMULATOR is empty)"; exit 1; }
	@missed=""; \
	for edit in $(LOCKSTEP_BAD_EDITS); do \
	    name=$$(basename $$edit .sed); \
	    build=$(LOCKSTEP_BUILD)/bad_$$name; \
	    mkdir -p $$build; \
	    sed -f $$edit rtl/shot_queue.sv > $$build/shot_queue.sv; \
	    if cmp -s rtl/shot_queue.sv $$build/shot_queue.sv; then \
	        echo "queue-lockstep-bad: $$name does not apply to rtl/shot_queue.sv"; missed="$$missed $$name"; continue; \
	    fi; \
	    for kind in two-state four-state; do \
	        if [ $$kind = four-state ]; then simulator='$(LOCKSTEP_FOUR_STATE)'; else simulator=; fi; \
	        log=$$build/$$kind.log; \
	        SIMULATOR="$$simulator" LOCKSTEP_BUILD=$$build LOCKSTEP_QUEUE=$$build/shot_queue.sv LOCKSTEP_HALF_SHOTS=2048 \
	            $(LOCKSTEP_RUN) random 1 > $$log 2>&1; status=$$?; \
	        if [ $$status -ne 0 ] && grep -q '^ *queue_lockstep: DIFFERENCE at cycle' $$log \
	            && ! grep -q -e 'build failed' -e 'ORDER' $$log; then \
	            echo "queue-lockstep-bad: $$name failed as it should, $$kind, log in $$log"; \
	            grep -m 1 'queue_lockstep: DIFFERENCE' $$log | sed 's/^ */    /'; \
	        else \
	            echo "queue-lockstep-bad: $$name did not fail on a difference, $$kind (exit $$status), log in $$log"; \
	            missed="$$missed $$name/$$kind"; \
	        fi; \
	    done; \
	done; \
	if [ -n "$$missed" ]; then echo "queue-lockstep-bad: FAIL, not caught:$$missed"; exit 1; fi; \
	echo "queue-lockstep-bad: the lockstep caught every changed queue"

# Show the bank assertions firing on a queue whose banks are not interleaved
.PHONY: queue-assertion-bad
queue-assertion-bad:
	QUEUE_BAD_BUILD=$(shell realpath -m build)/queue_assertion_bad BENCH_JOBS=$(LOCKSTEP_JOBS) scripts/queue_assertion_bad.sh
