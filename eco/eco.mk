# Release 1.1: SCAN_PROGRESS as a functional ECO on release 1.0's layout

ECO_DIR := build/eco1
ECO_SOURCE := $(ECO_DIR)/src
ECO_CONFIG := signoff/sra_stage_eco1.toml
ECO_OUT := build/signoff
ECO_COPIED := rtl tb model scripts tests design.json
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/tb.patch)

.PHONY: eco-source test-eco1 function-eco1 latency-eco1 eco1-synth eco1-layout eco1-final eco1-handoff eco1-views signoff-run-eco1 own-signoff-eco1 eco1 eco-check-cases eco1-report

# Patched copy of the release 1.0 sources
# The copy is made again only when the content of its inputs changes, so that the
# resynthesis behind it is not redone for a new checkout's dates alone.
eco-source:
	@mkdir -p $(ECO_DIR)
	@sum=$$(find $(ECO_COPIED) $(ECO_PATCHES) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_SOURCE)/.inputs ] && [ "$$(cat $(ECO_SOURCE)/.inputs)" = "$$sum" ]; then \
	    echo "eco-source: $(ECO_SOURCE) is up to date"; exit 0; \
	fi; \
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
	rsync -a $(ECO_COPIED) $(ECO_SOURCE)/ || exit 1; \
	for patch in $(ECO_PATCHES); do \
	    echo "eco-source: applying $$patch"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || { rm -rf $(ECO_SOURCE); exit 1; }; \
	done; \
	echo "$$sum" > $(ECO_SOURCE)/.inputs; \
	echo "eco-source: patched copy in $(ECO_SOURCE)"

# Bench, lock, mutants and coverage of release 1.1
test-eco1: eco-source
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out $(ECO_OUT)/test_eco1

function-eco1: eco-source
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(ECO_OUT)/function_eco1

# Latency match of the patched copy against its reference model
latency-eco1: eco-source
	cd $(ECO_SOURCE) && python3 scripts/latency_match.py

# Resynthesis of the patched RTL, the reference of the equivalence check
ECO_FLOW := $(abspath $(ECO_DIR))/flow
ECO_SYNTH := $(ECO_FLOW)/results/asap7/sra_stage/base/1_2_yosys.v

eco1-synth: eco-source
	$(MAKE) --no-print-directory synth FLOW_WORK=$(ECO_FLOW) \
	    VERILOG_FILES="$(sort $(wildcard $(abspath $(ECO_SOURCE))/rtl/*.sv))"

# Layout ECO on release 1.0's final database
# The ECO writes the fill stage's result of a flow variant of its own, and the flow's
# final report and GDS steps finish it as they finish release 1.0.
ECO_VARIANT := eco1
ECO_RESULTS := $(ECO_FLOW)/results/asap7/sra_stage/$(ECO_VARIANT)
ECO_REPORTS := $(ECO_FLOW)/reports/asap7/sra_stage/$(ECO_VARIANT)
ECO_LOGS := $(ECO_FLOW)/logs/asap7/sra_stage/$(ECO_VARIANT)
ECO_START := $(FLOW_RESULTS)/6_final.odb
ECO_ORFS = $(ORFS) WORK_HOME=$(ECO_FLOW) FLOW_VARIANT=$(ECO_VARIANT) \
	PRE_FINAL_REPORT_TCL=$(abspath eco/final_prepare.tcl)

eco1-layout: $(ECO_RESULTS)/6_1_fill.odb

# The detailed router can stop on a pin of an untouched net that has no access point
# (DRT-1231). Each such pin is then added to the list, whose nets are routed again too, and
# the ECO starts over, at most five times.
ECO_ACCESS_PINS = $(ECO_RESULTS)/access_pins.txt

# Passes of the detailed router
# On run T's layout the router was clean after two passes; it stops as soon as it is clean.
ECO_ROUTE_PASSES ?= 16

# Distance from a counter bit to its read data register beyond which a buffer drives the
# wire (um): on run T's layout an INVx3 reached 180 ps of slew at SS over 130 um
ECO_LONG_WIRE_UM ?= 90

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_START) eco/scan_progress.tcl eco/route_markers.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_ACCESS_PINS) && touch $(ECO_ACCESS_PINS)
	set -o pipefail; for attempt in 1 2 3 4 5; do \
	    log=$(ECO_LOGS)/6_0_eco_$$attempt.log; \
	    if ECO_START=$(ECO_START) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) ECO_ACCESS_PINS=$(ECO_ACCESS_PINS) \
	        ECO_ROUTE_PASSES=$(ECO_ROUTE_PASSES) ECO_LONG_WIRE_UM=$(ECO_LONG_WIRE_UM) \
	        openroad -exit -no_init -no_splash -threads $(FLOW_THREADS) eco/scan_progress.tcl 2>&1 \
	        | tee $$log | grep --line-buffered -E '^(eco:|\[ERROR|Error)'; then \
	        exit 0; \
	    fi; \
	    pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $$log); \
	    test -n "$$pins" || exit 1; \
	    echo "$$pins" >> $(ECO_ACCESS_PINS); \
	    echo "eco: attempt $$attempt stopped on a pin without access point: $$pins"; \
	done; exit 1
	cp $(dir $(ECO_START))6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc

eco1-final: eco1-layout
	$(ECO_ORFS) do-6_report do-gds

# Hand-off views of release 1.1, beside release 1.0's
ECO_HANDOFF := $(abspath $(ECO_DIR))/handoff
ECO_VIEWS := views/1.1
ECO_HANDOFF_VARS = HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_NETLIST=$(ECO_SYNTH)

eco1-handoff:
	$(MAKE) --no-print-directory handoff $(ECO_HANDOFF_VARS)

eco1-views:
	$(MAKE) --no-print-directory views $(ECO_HANDOFF_VARS) VIEWS_DIR=$(abspath $(ECO_VIEWS))

# Sign-off of release 1.1 and the own checks on its final netlist
# The checks run in the patched copy, so that they build apart from release 1.0's. The
# chains are release 1.0's, since the ECO adds no flop.
signoff-run-eco1:
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out $(ECO_OUT)/sra_stage_eco1

own-signoff-eco1: latency-eco1
	cd $(ECO_SOURCE) && python3 scripts/cell_models.py $(FLOW_KIT)/verilog/stdcell build/latency/cells
	cd $(ECO_SOURCE) && python3 scripts/latency_match.py --netlist $(ECO_RESULTS)/6_final.v --cells build/latency/cells
	cd $(ECO_SOURCE) && python3 scripts/scan_shift.py --database $(ECO_RESULTS)/6_final.odb --chains $(FLOW_REPORTS)/scan_chains.txt
	cd $(ECO_SOURCE) && python3 scripts/xcheck.py
	cd $(ECO_SOURCE) && python3 scripts/xcheck.py --netlist $(ECO_RESULTS)/6_final.v
	$(MAKE) --no-print-directory final-checks abstract-check model-check $(ECO_HANDOFF_VARS)
	scripts/check_kit.sh $(FLOW_KIT) $(ECO_SYNTH)

# Release 1.1 from release 1.0's final database
eco1: eco1-synth eco1-final
	$(MAKE) --no-print-directory eco1-handoff

# Router reports that the ECO's marker check must refuse, and one that it must pass
ECO_CASES := tests/cases/eco
eco-check-cases:
	MARKERS_REPORT=$(ECO_CASES)/markers_kept.rpt $(OPENROAD) $(ECO_CASES)/markers.tcl
	@for case in on_change on_touched_net unreadable; do \
	    if MARKERS_REPORT=$(ECO_CASES)/markers_$$case.rpt $(OPENROAD) $(ECO_CASES)/markers.tcl; then \
	        echo "eco-check-cases: markers_$$case was not refused"; exit 1; \
	    fi; \
	    echo "eco-check-cases: markers_$$case refused"; \
	done

# Picture of the ECO's cells on the layout
eco1-report:
	$(PYTHON_EXE) flow/scripts/save_layout.py $(FLOW_KIT) $(ECO_RESULTS)/6_final.def $(ECO_FLOW)/eco_cells.png mark eco_
