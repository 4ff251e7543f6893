# Physical design targets

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_PROJECT := $(abspath $(FLOW_DIR)/..)
FLOW_WORK ?= $(FLOW_PROJECT)/build/flow
FLOW_KIT := $(FLOW_PROJECT)/build/kit/asap7
FLOW_THREADS ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/sra_stage/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/sra_stage/base

# The platform sets DONT_USE_CELLS with '=', so only the command line can add DFFHQx4,
# which has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

OPENROAD = openroad -exit -no_init -no_splash -threads 4

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: eco-check-cases kit synth outline floorplan place place-report place-repair cts global-route route final final-report flow-check flow-check-cases flow-clean

# Kit copy without the withdrawn macro
kit: $(FLOW_KIT).ready

$(FLOW_KIT).ready: $(FLOW_DIR)/kit_setup.sh
	$(FLOW_DIR)/kit_setup.sh $(FLOW_KIT)
	$(FLOW_PROJECT)/scripts/check_kit.sh $(FLOW_KIT)
	touch $@

# Flow stages
synth: kit
	$(ORFS) synth
	$(FLOW_PROJECT)/scripts/check_kit.sh $(FLOW_KIT) $(FLOW_RESULTS)/1_2_yosys.v

# Core outline for 50% starting utilization at 1.3 to 1, from the synthesized netlist
outline: synth
	FLOW_KIT=$(FLOW_KIT) OUTLINE_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
	    $(OPENROAD) $(FLOW_DIR)/scripts/outline.tcl | grep '^outline:'

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb $(OPENROAD) $(FLOW_PROJECT)/scripts/check_floorplan.tcl

# Timing, size and picture of the placed design
place-report:
	FLOW_KIT=$(FLOW_KIT) FLOW_SDC=$(FLOW_DIR)/constraints/sra_stage.sdc REPORT_ODB=$(FLOW_RESULTS)/3_place.odb \
	    $(OPENROAD) $(FLOW_DIR)/scripts/report_place.tcl | tee $(FLOW_REPORTS)/place_report.txt
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_WORK)/place.def' > $(FLOW_WORK)/place_def.tcl
	$(OPENROAD) $(FLOW_WORK)/place_def.tcl
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/save_layout.py $(FLOW_KIT) $(FLOW_WORK)/place.def $(FLOW_WORK)/place.png

place-repair: place
	$(ORFS) place_repair_timing

cts: place
	$(ORFS) cts

global-route: cts
	$(ORFS) grt

route: global-route
	$(ORFS) route

# Everything from the RTL to 6_final.odb and 6_final.gds
final: route
	$(ORFS) finish

# Timing, port register skew and clock slew of the routed design at each corner, and its pictures
# final.png draws the signal wires, final_floorplan.png the cells and macros without fill.
FLOW_EXCERPTS = $(FLOW_WORK)/excerpts
final-report:
	mkdir -p $(FLOW_EXCERPTS)
	for corner in slow fast typical; do \
	    FLOW_KIT=$(FLOW_KIT) FLOW_SDC=$(FLOW_DIR)/constraints/sra_stage.sdc SIGNOFF_MODE=func REPORT_CORNER=$$corner \
	        REPORT_ODB=$(FLOW_RESULTS)/6_final.odb REPORT_SPEF=$(FLOW_RESULTS)/6_final.spef \
	        $(OPENROAD) $(FLOW_DIR)/scripts/report_final.tcl > $(FLOW_EXCERPTS)/final_$$corner.txt || exit 1; \
	    grep '^report_final:' $(FLOW_EXCERPTS)/final_$$corner.txt; \
	done
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/save_layout.py $(FLOW_KIT) $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/final.png wires
	$(PYTHON_EXE) $(FLOW_DIR)/scripts/save_layout.py $(FLOW_KIT) $(FLOW_RESULTS)/6_final.def $(FLOW_WORK)/final_floorplan.png

# CI: through global placement, with the flow's own checks
flow-check: floorplan
	$(ORFS) $(FLOW_RESULTS)/3_3_place_gp.odb
	CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb $(OPENROAD) $(FLOW_PROJECT)/scripts/check_floorplan.tcl

# Bad inputs that the checks must refuse
FLOW_CASES = $(FLOW_PROJECT)/tests/cases
flow-check-cases:
	! $(FLOW_PROJECT)/scripts/check_kit.sh $(FLOW_HOME)/platforms/asap7
	! $(FLOW_PROJECT)/scripts/check_kit.sh $(FLOW_KIT) $(FLOW_CASES)/netlist_withdrawn_macro.v
	for case in floorplan_macro_r180 floorplan_pin_west floorplan_signal_m8; do \
	    CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb BAD_ODB=$(FLOW_WORK)/$$case.odb $(OPENROAD) $(FLOW_CASES)/$$case.tcl || exit 1; \
	    if CHECK_ODB=$(FLOW_WORK)/$$case.odb $(OPENROAD) $(FLOW_PROJECT)/scripts/check_floorplan.tcl; then \
	        echo "flow-check-cases: $$case was not refused"; exit 1; \
	    fi; \
	    echo "flow-check-cases: $$case refused"; \
	done
	if FLOW_KIT=$(FLOW_KIT) FLOW_DIR=$(FLOW_DIR) CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb \
	    $(OPENROAD) $(FLOW_CASES)/place_check_unmatched.tcl; then \
	    echo "flow-check-cases: place_check_unmatched was not refused"; exit 1; \
	fi
	echo "flow-check-cases: place_check_unmatched refused"

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# Router reports that the ECO's marker check must refuse, and one that it must pass
ECO_CASES := $(FLOW_PROJECT)/tests/cases/eco
eco-check-cases:
	MARKERS_REPORT=$(ECO_CASES)/markers_kept.rpt $(OPENROAD) $(ECO_CASES)/markers.tcl
	@for case in on_change on_touched_net unreadable; do \
	    if MARKERS_REPORT=$(ECO_CASES)/markers_$$case.rpt $(OPENROAD) $(ECO_CASES)/markers.tcl; then \
	        echo "eco-check-cases: markers_$$case was not refused"; exit 1; \
	    fi; \
	    echo "eco-check-cases: markers_$$case refused"; \
	done
