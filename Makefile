# Stateful counter stage

SHELL := /bin/bash
SIGNOFF_CONFIG := signoff/sra_stage.toml
SIGNOFF_OUT := build/signoff
SIGNOFF_THREADS ?= 8

.PHONY: test function coverage early early-only latency own-check-faults clean

# Bench, lock and mutants
test:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage,goals --out $(SIGNOFF_OUT)/test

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
own-check-faults: flow-check-cases
	@if python3 scripts/latency_match.py --case tests/cases/latency/corrupt_results.txt; then \
	    echo "own-check-faults: the corrupted latency results were not refused"; exit 1; \
	fi
	@echo "own-check-faults: the corrupted latency results were refused"

clean:
	rm -rf build/*

include flow/flow.mk
-include formal/model.mk
