# release 1.1: a functional ECO on release 1.0's routed database
# Release 1.0's results are inputs only: nothing here can rebuild them.
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
ECO_BASE ?= build/flow/results/ihp-sg13g2/corsica_bpm/base
ECO_SOURCE ?= build/eco/src
ECO_WORK ?= build/flow
eco_results = $(ECO_WORK)/results/ihp-sg13g2/corsica_bpm/eco
eco_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/eco/config.mk \
	WORK_HOME=$(ECO_WORK) ECO_SOURCE=$(ECO_SOURCE)
eco_srams = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

eco_rtl = $(addprefix $(ECO_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
.PHONY: eco-synth eco-change eco-route eco-finish eco

eco: eco-finish

# Each stage is made by a second make once the patched copy (eco-source in
# the Makefile) is in place, so that its dates are read after the copy.
eco-synth: eco-source
	$(MAKE) --no-print-directory $(eco_results)/1_2_yosys.v

eco-change: eco-synth
	$(MAKE) --no-print-directory $(eco_results)/eco.change

eco-route: eco-change
	$(MAKE) --no-print-directory $(eco_results)/6_1_fill.odb

eco-finish: eco-route
	$(MAKE) --no-print-directory $(eco_results)/6_final.gds

# synthesis with the flow's own settings
$(eco_results)/1_2_yosys.v: $(eco_rtl)
	$(eco_orfs) $@

# the netlist change against release 1.0's routed netlist
$(eco_results)/eco.change: $(eco_results)/1_2_yosys.v $(ECO_BASE)/1_2_yosys.v $(ECO_BASE)/6_final.v \
		eco/netlist_change.py
	python3 eco/netlist_change.py --base $(ECO_BASE)/1_2_yosys.v --new $(eco_results)/1_2_yosys.v \
		--routed $(ECO_BASE)/6_final.v \
		--liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--lef $(eco_srams) --output $@.tmp
	mv $@.tmp $@

# the change placed, clocked, stitched, repaired and routed on a copy of
# release 1.0's routed database, then release 1.0's ECO rounds
$(eco_results)/6_1_fill.odb: $(eco_results)/eco.change $(ECO_BASE)/6_final.odb $(ECO_BASE)/6_final.sdc \
		eco/route.tcl eco/check.tcl
	rm -f $@
	$(eco_orfs) run RUN_SCRIPT=eco/route.tcl RUN_LOG_NAME_STEM=5_eco \
		ECO_START=$(ECO_BASE)/6_final.odb ECO_START_SDC=$(ECO_BASE)/6_final.sdc ECO_CHANGE=$(eco_results)/eco.change
	test -s $@

# the flow's final report and GDS
$(eco_results)/6_final.gds: $(eco_results)/6_1_fill.odb
	$(eco_orfs) do-6_final.sdc do-6_report do-gds
