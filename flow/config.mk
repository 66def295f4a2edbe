export DESIGN_NAME = corsica_bpm
export DESIGN_NICKNAME = corsica_bpm
export PLATFORM = ihp-sg13g2

# paths count from the repository root, where make runs
export WORK_HOME ?= build/flow
export NUM_CORES = 8

PDK_ROOT ?= /opt/pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# sources
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
export VERILOG_FILES ?= $(if $(DESIGN_FILES),$(DESIGN_FILES),$(sort $(wildcard rtl/*.sv)))
export SDC_FILE = constraints/func.sdc

# test_mode and scan_en stay free in the flow, so that shift paths get hold repair
export SCAN_FREE = 1

# libraries, with the SRAM views at both corners
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# ABC's delay script and Booth multipliers: WNS -2.49 ns against -3.02 ns with
# the area script, and 10% fewer cells (runs/place2.rst)
export ABC_AREA = 0
export SYNTH_ARGS = -booth

# floorplan
export PRE_FLOORPLAN_TCL = flow/floorplan.tcl
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/fastroute.tcl
export REMOVE_ABC_BUFFERS = 1
export SKIP_REPAIR_TIE_FANOUT = 1
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export PDN_TCL = flow/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export PRE_RESIZE_TCL = flow/clone_registers.tcl
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl

# clock tree
# The kit's fanout limit of 8 binds the tree too. Timing repair waits until
# the constraints are read again with the tree built.
export PRE_CTS_TCL = flow/clock.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
# Hold is repaired after the tree to a margin of 50 ps, since sign-off's
# fast corner found hold misses of 45 ps in run full1. A setup margin of
# 0.1 ns left setup worse after the tree (-0.39 ns against -0.33 ns
# without, runs exp_c2 and exp_c3), so setup has none.
export HOLD_SLACK_MARGIN = 0.05
export CONSTRAINTS_SDC = constraints/func.sdc
export POST_CTS_TCL = flow/cts.tcl

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Slew, load and timing are repaired again at global route, with the routed
# lengths at the corner wire models. Placement estimates draw a net straight
# across the gain and energy tables, which block Metal1 to Metal4, while the
# router takes it round them: in run final1 three such calibration nets of
# about 200 um span carried 0.12 to 0.14 pF after routing and setup fell from
# -0.05 ns after the tree to -2.40 ns.
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = flow/antenna.tcl
export POST_GLOBAL_ROUTE_TCL = flow/antenna_margin.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export PRE_DETAIL_ROUTE_TCL = flow/decap.tcl
export PRE_FILLCELL_TCL = flow/eco.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
