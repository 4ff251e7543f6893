# Hand-off views and final checks

SHELL := /bin/bash
HANDOFF_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
HANDOFF_PROJECT := $(abspath $(dir $(HANDOFF_MAKEFILE))/..)
HANDOFF_RESULTS ?= $(HANDOFF_PROJECT)/build/flow/results/asap7/sra_stage/base
HANDOFF_KIT ?= $(HANDOFF_PROJECT)/build/kit/asap7
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_NETLIST ?= $(HANDOFF_RESULTS)/1_2_yosys.v
HANDOFF_DIR ?= $(HANDOFF_PROJECT)/build/handoff
HANDOFF_TRIAL ?= 0
HANDOFF_CORNERS = slow typical fast
HANDOFF_SDC = $(HANDOFF_PROJECT)/flow/constraints/sra_stage.sdc
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_OPENROAD = openroad -exit -no_init -no_splash -threads 4
HANDOFF_ENV = FLOW_KIT=$(HANDOFF_KIT) HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_TRIAL=$(HANDOFF_TRIAL)
CHECKS_DIR = $(HANDOFF_PROJECT)/build/checks

.PHONY: handoff handoff-trial handoff-input handoff-views handoff-model-sdc handoff-timing handoff-gds final-checks final-check-cases

# Every view of the final design
handoff: handoff-views handoff-timing handoff-gds
	@echo "handoff: views in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && ls -l sra_stage*

# The same views of the placed design, while there is no final one
handoff-trial:
	$(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) handoff HANDOFF_TRIAL=1 \
	    HANDOFF_ODB=$(HANDOFF_RESULTS)/3_place.odb HANDOFF_DIR=$(HANDOFF_PROJECT)/build/handoff/trial

handoff-input:
	@test -f $(HANDOFF_ODB) || { echo "handoff: no database $(HANDOFF_ODB)"; exit 1; }
	@mkdir -p $(HANDOFF_LOGS)

# Abstract, netlist, constraints as used and pin order
handoff-views: handoff-timing-typical
	set -o pipefail; $(HANDOFF_ENV) FLOW_SDC=$(HANDOFF_SDC) \
	    $(HANDOFF_OPENROAD) $(HANDOFF_PROJECT)/flow/scripts/handoff_views.tcl 2>&1 \
	    | tee $(HANDOFF_LOGS)/views.log | grep --line-buffered -E '^(handoff_views|\[ERROR|Error)'

# Constraints for the timing models, without the driving cell
# write_timing_model counts the input driver into every arc, which would make the top see
# the ports about 25 ps slower than flat timing does.
handoff-model-sdc: handoff-input
	sed '/^[[:space:]]*set_driving_cell/d' $(HANDOFF_SDC) > $(HANDOFF_DIR)/sra_stage_model.sdc
	@! grep -q set_driving_cell $(HANDOFF_DIR)/sra_stage_model.sdc || { echo "handoff: set_driving_cell left in the model constraints"; exit 1; }
	@echo "handoff: wrote $(HANDOFF_DIR)/sra_stage_model.sdc"

# Liberty and SPEF, one session a corner
handoff-timing: $(addprefix handoff-timing-,$(HANDOFF_CORNERS))

handoff-timing-%: handoff-model-sdc
	set -o pipefail; $(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_DIR)/sra_stage_model.sdc \
	    $(HANDOFF_OPENROAD) $(HANDOFF_PROJECT)/flow/scripts/handoff_timing.tcl 2>&1 \
	    | tee $(HANDOFF_LOGS)/timing_$*.log | grep --line-buffered -E '^(handoff_timing|worst slack|\[ERROR|Error)'

# Layout
handoff-gds: handoff-input
ifeq ($(HANDOFF_TRIAL),1)
	@echo "handoff: trial, so no GDS"
else
	@test -f $(HANDOFF_GDS) || { echo "handoff: no GDS $(HANDOFF_GDS)"; exit 1; }
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/sra_stage.gds
	@echo "handoff: wrote $(HANDOFF_DIR)/sra_stage.gds"
endif

# SLVT share and outline of the final design
final-checks:
	CHECK_DESIGN=$(HANDOFF_ODB) $(HANDOFF_OPENROAD) $(HANDOFF_PROJECT)/scripts/slvt_share.tcl
	FLOW_KIT=$(HANDOFF_KIT) CHECK_ODB=$(HANDOFF_ODB) CHECK_NETLIST=$(HANDOFF_NETLIST) \
	    $(HANDOFF_OPENROAD) $(HANDOFF_PROJECT)/scripts/check_outline.tcl

# Bad inputs that those checks must refuse, made from the globally placed design that CI builds
final-check-cases:
	mkdir -p $(CHECKS_DIR)
	CHECK_ODB=$(HANDOFF_RESULTS)/3_3_place_gp.odb BAD_ODB=$(CHECKS_DIR)/slvt_swapped.odb \
	    $(HANDOFF_OPENROAD) $(HANDOFF_PROJECT)/tests/cases/slvt_swapped.tcl
	if CHECK_DESIGN=$(CHECKS_DIR)/slvt_swapped.odb $(HANDOFF_OPENROAD) $(HANDOFF_PROJECT)/scripts/slvt_share.tcl; then \
	    echo "final-check-cases: slvt_swapped was not refused"; exit 1; \
	fi
	@echo "final-check-cases: slvt_swapped refused"
	CHECK_ODB=$(HANDOFF_RESULTS)/3_3_place_gp.odb BAD_ODB=$(CHECKS_DIR)/outline_rows_cut.odb \
	    $(HANDOFF_OPENROAD) $(HANDOFF_PROJECT)/tests/cases/outline_rows_cut.tcl
	if FLOW_KIT=$(HANDOFF_KIT) CHECK_ODB=$(CHECKS_DIR)/outline_rows_cut.odb CHECK_NETLIST=$(HANDOFF_NETLIST) \
	    $(HANDOFF_OPENROAD) $(HANDOFF_PROJECT)/scripts/check_outline.tcl; then \
	    echo "final-check-cases: outline_rows_cut was not refused"; exit 1; \
	fi
	@echo "final-check-cases: outline_rows_cut refused"
	if CHECK_DESIGN=$(CHECKS_DIR)/missing.odb $(HANDOFF_OPENROAD) $(HANDOFF_PROJECT)/scripts/slvt_share.tcl; then \
	    echo "final-check-cases: a missing database was not refused"; exit 1; \
	fi
	@echo "final-check-cases: missing database refused"
