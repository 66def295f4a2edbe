include flow/config.mk

export FLOW_VARIANT = eco

# patched sources
ECO_SOURCE ?= build/eco/src
export VERILOG_FILES = $(addprefix $(ECO_SOURCE)/,$(DESIGN_FILES))
