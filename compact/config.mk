# release 1.3: release 1.2's synthesized netlist on an outline sized for
# 53% utilization (specification, section Floorplan (release 1.3))
include lowpower/config.mk

export FLOW_VARIANT = compact

# The release's flow runs alone on the machine, so it takes 12 threads,
# fixed so that a run repeats exactly.
export NUM_CORES = 12

export PRE_FLOORPLAN_TCL = compact/floorplan.tcl
export MACRO_PLACEMENT_TCL = compact/macros.tcl
export PDN_TCL = compact/pdn.tcl

# Every pin is placed by compact/pins.tcl before the pin placer runs, which
# then finds none left. Pin constraints are left out, since with them and
# every pin placed the placer stops on an assertion.
export PRE_IO_PLACEMENT_TCL = compact/pins.tcl
