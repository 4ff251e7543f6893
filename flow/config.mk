# sra_stage flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# Design
export DESIGN_NAME = sra_stage
export DESIGN_NICKNAME = sra_stage
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/kit/asap7
export SDC_FILE = $(FLOW_DIR)/constraints/sra_stage.sdc
export FLOW_SDC = $(SDC_FILE)

# Register file macro (the RTL's model is not read: the macro stays a black box)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export INDICES ?= 192
export VERILOG_TOP_PARAMS = INDICES $(INDICES)
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS ?= -noabc
export ABC_AREA ?= 0
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/clock_gate.tcl

# Corners for repair and reports
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# Core of 170.64 x 131.76 um from flow/scripts/outline.tcl (make outline) on the frozen netlist
export DIE_AREA ?= 0 0 174.96 136.08
export CORE_AREA ?= 2.16 2.16 172.80 133.92
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/scripts/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7

# Placement
export PLACE_DENSITY ?= 0.60

# Leave slew margin in design repair
# The first routed layout had 118 pass-through D pins over their 320 ps limit at the slow
# corner, because the routed bus nets came out longer than the placement estimate.
export SLEW_MARGIN ?= 25
export CAP_MARGIN ?= 15
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/place_prepare.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/pin_regions.tcl

# Pins of release 1.1, which release 1.2 keeps
export SRA_PIN_ORDER ?= $(PROJECT_DIR)/views/1.1/sra_stage_pins.csv
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/place_check.tcl
export TNS_END_PERCENT = 100

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SRA_SDC_FILE = $(FLOW_DIR)/constraints/sra_stage.sdc
export HOLD_SLACK_MARGIN ?= 10

# Longest reach from a leaf clock buffer to a flop, in um
export SRA_CLOCK_REACH ?= 40

# Levels of the register tree above the leaf from which the register file clock gates hang
export SRA_GATE_TREE_LEVELS ?= 3
# Register files whose clock gates share one buffer at most
export SRA_GATE_SHARE ?= 3

# ECO on the routed design, before the fill cells
# Run K's routed layout missed setup by 20 ps and the slew limit on 26 pins at SS, where the
# extracted pass-through nets came out longer than the global route's estimate. Setup and
# hold must keep the ECO margins (ps) at sign-off. Hold is repaired to a wider margin,
# since the new route moves it by a few ps.
export PRE_FILLCELL_TCL = $(FLOW_DIR)/scripts/eco.tcl
export SRA_ECO_SETUP_MARGIN ?= 5
export SRA_ECO_HOLD_MARGIN ?= 5
export SRA_ECO_HOLD_REPAIR_MARGIN ?= 10

# Slew that the ECO sizes to, 15% under the cells' limit of 320 ps (ps)
export SRA_ECO_SLEW_TARGET ?= 272
export SRA_ECO_SLEW_LIMIT ?= 320
export SRA_ECO_SPLIT_BUFFER ?= BUFx8_ASAP7_75t_L

# Passes of the ECO's detailed route (the router's default), and its attempts when a pin
# has no access point
export SRA_ECO_ROUTE_PASSES ?= 64
export SRA_ECO_ROUTE_ATTEMPTS ?= 4

# Finishing
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_corners.tcl

# Reports
export SKIP_REPORT_METRICS ?= 0
