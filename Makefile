# Stateful counter stage

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/sra_stage.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_THREADS ?= 8
# Extra flags of the whole sign-off, such as --release or --record
SIGNOFF_FLAGS ?=

.PHONY: test function coverage early early-only latency own-check-faults signoff signoff-release signoff-eco1 signoff-run own-signoff clean

# Bench, lock, mutants and coverage of both releases
# The goals wait for the whole sign-off, since the die-area goal needs the layout.
test:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/test
	$(MAKE) --no-print-directory test-eco1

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

# Whole sign-off of both releases
# Release 1.0 is rebuilt to GDS with its views. Its sign-off then runs beside the ECO of
# release 1.1, whose own sign-off follows.
signoff: final
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory -k -j 2 signoff-release signoff-eco1

signoff-release:
	$(MAKE) --no-print-directory -j 1 -k signoff-run own-signoff

signoff-eco1:
	$(MAKE) --no-print-directory -j 1 eco1
	$(MAKE) --no-print-directory -j 1 -k signoff-run-eco1 own-signoff-eco1

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/sra_stage

# Own checks of what signoff doesn't measure
own-signoff: latency latency-netlist scan-shift xcheck xcheck-netlist final-checks abstract-check model-check
	$(FLOW_PROJECT)/scripts/check_kit.sh $(FLOW_KIT) $(FLOW_RESULTS)/1_2_yosys.v

clean:
	rm -rf build/*

include flow/flow.mk
include flow/handoff.mk
include tests/checks.mk
include formal/model.mk
include eco/eco.mk
