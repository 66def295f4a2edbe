# release 1.2: a new place and route of release 1.1's function with clock
# gates, from release 1.0's floorplan, pin, grid and flow scripts
include flow/config.mk

export FLOW_VARIANT = lowpower

# release 1.2's patched sources (lowpower/rtl.patch on release 1.1's copy)
LOWPOWER_SOURCE ?= build/lowpower/src
export VERILOG_FILES = $(addprefix $(LOWPOWER_SOURCE)/,$(DESIGN_FILES))

# Mapping. With release 1.0's delay script (ABC_AREA = 0) the patched RTL
# mapped the time-of-flight and energy products 0.8 to 1.2 ns deeper than
# release 1.0's own netlist, with their RTL unchanged, and run lp4 ended
# 1.26 ns short at the slow corner. ABC's delay target does not reach that
# script. The area script maps the same RTL with 0.79 to 2.80 ns of slack on
# the time-of-flight products, 0.97 to 1.91 ns in the energy unit and 1.16
# to 1.38 ns in the rotation unit (synthesized netlist, no wires, slow
# corner), with 8.5% less cell area and 53,158 logic cells against 60,475;
# placement then ended at +0.002 ns against -0.806 ns (run record Release
# 1.2, power recovery, section Run lp5).
export ABC_AREA = 1

# Pins of release 1.0. The chip's floorplan holds release 1.0's pin
# positions and order, which the pin placer changes with a new placement
# (run lp4's frozen check: 339 pins moved), so every pin is placed where
# release 1.0 has it before the placer runs, and the placer finds none
# left. The pin constraints of flow/pins.tcl are left out: with them and
# every pin placed, the placer stops on an assertion.
export PRE_IO_PLACEMENT_TCL = lowpower/release_pins.tcl

# Clock tree of release 1.2 (specification, section Clock tree). Release
# 1.1's tree was built of sg13g2_buf_16 alone, which the builder infers
# when given no list: 1,670 of them took 29.6 mW of the 89.0 mW in the
# workload run, 19.7 mW of it their own internal power. Leaves of at most 8
# flip-flops within 60 um need no such drive, so the leaves are buf_4, the
# trunk buf_8 and only the root buf_16, and the builder's dummy loads,
# which balance by adding capacitance, are left out. The builder's latency
# balancing stays on: without it (-no_insertion_delay) it left no delay
# buffer in front of the SRAM clock pins, but clocked the gated flip-flops
# up to 1.5 ns after the free ones (run record Release 1.2, power recovery,
# section Run cts2).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-distance_between_buffers $(CTS_BUF_DISTANCE) \
	-sink_clustering_size $(CTS_CLUSTER_SIZE) \
	-sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
	-buf_list "sg13g2_buf_4 sg13g2_buf_8" -root_buf sg13g2_buf_16 \
	-sink_clustering_buffer sg13g2_buf_4 -dont_use_dummy_load

# the clock plan with release 1.2's gate count
export PRE_CTS_TCL = lowpower/clock.tcl

# after the tree: the SRAM clock pins are moved up their branches to the
# schedule of the specification (lowpower/sram_clock.tcl), then release
# 1.0's repair after the tree runs
export POST_CTS_TCL = lowpower/cts.tcl
