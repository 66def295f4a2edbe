# release 1.4: release 1.3's outline, floorplan, pin and grid scripts with
# the corrected RTL of release14/rtl.patch (specification, section Floorplan
# (release 1.3))
include compact/config.mk

export FLOW_VARIANT = release14

# the clock plan with release 1.4's gate count
export PRE_CTS_TCL = release14/clock.tcl
