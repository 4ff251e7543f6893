# Stateful counter stage

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/sra_stage.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_THREADS ?= 8
# Extra flags of the whole sign-off, such as --release or --record
SIGNOFF_FLAGS ?=

.PHONY: test function coverage early early-only latency own-check-faults signoff signoff-run own-signoff power-breakdown \
	power-breakdown-cases release-1.1 clean

# Bench, lock, mutants, coverage and the planted faults
# The goals wait for the whole sign-off, since they need the layout.
test:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage,faults --out $(SIGNOFF_OUT)/test

# Bench alone, for quick work
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(SIGNOFF_OUT)/function

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only coverage --out $(SIGNOFF_OUT)/coverage

# Constraints and taps on the globally placed database
early: flow-check early-only

early-only:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out $(SIGNOFF_OUT)/early

# Response timing against the reference model
latency:
	python3 scripts/latency_match.py

# Show that the own checks refuse bad inputs
own-check-faults: flow-check-cases final-check-cases abstract-check-cases eco-check-cases
	@if python3 scripts/latency_match.py --case tests/cases/latency/corrupt_results.txt; then \
	    echo "own-check-faults: the corrupted latency results were not refused"; exit 1; \
	fi
	@echo "own-check-faults: the corrupted latency results were refused"

# Whole sign-off of the current release, from the RTL to GDS and its views
signoff: final
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory -j 1 -k signoff-run own-signoff

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/sra_stage

# Own checks of what signoff doesn't measure
own-signoff: latency latency-netlist scan-shift xcheck xcheck-netlist final-checks abstract-check model-check \
	gate-clock-check gate-clock-check-cases power-breakdown power-breakdown-cases
	$(FLOW_PROJECT)/scripts/check_kit.sh $(FLOW_KIT) $(FLOW_RESULTS)/1_2_yosys.v

# Power of the sign-off run by part, and the broken tables that the breakdown must refuse
POWER_BREAKDOWN = python3 scripts/power_breakdown.py $(SIGNOFF_OUT)/sra_stage
power-breakdown:
	$(POWER_BREAKDOWN) --flow-logs $(FLOW_WORK)/logs/asap7/sra_stage/base

power-breakdown-cases:
	@for case in tests/cases/power/*.tsv; do \
	    $(POWER_BREAKDOWN) --instances $$case > /dev/null; status=$$?; \
	    if [ $$status -ne 1 ]; then echo "power-breakdown-cases: $$case was not refused (exit $$status)"; exit 1; fi; \
	    echo "power-breakdown-cases: $$case refused"; \
	done

# Releases 1.0 and 1.1, rebuilt exactly from their release commit and signed off there
# The commit's own make signoff rebuilds release 1.0 to GDS and applies release 1.1's ECO to
# it. Their views stay committed in views/ and views/1.1.
RELEASE_1_1_COMMIT := 153d4f1
RELEASE_1_1_DIR := build/release_1_1
release-1.1:
	@if [ ! -d $(RELEASE_1_1_DIR) ]; then \
	    git worktree prune && git worktree add --detach $(RELEASE_1_1_DIR) $(RELEASE_1_1_COMMIT) || exit 1; \
	fi
	@test "$$(git -C $(RELEASE_1_1_DIR) rev-parse --short=7 HEAD)" = $(RELEASE_1_1_COMMIT) \
	    || { echo "release-1.1: $(RELEASE_1_1_DIR) is not at $(RELEASE_1_1_COMMIT)"; exit 1; }
	$(MAKE) -C $(RELEASE_1_1_DIR) signoff FLOW_THREADS=$(FLOW_THREADS) SIGNOFF_THREADS=$(SIGNOFF_THREADS) \
	    SIGNOFF_FLAGS=--release

clean:
	rm -rf build/*

include flow/flow.mk
include flow/handoff.mk
include tests/checks.mk
include formal/model.mk
