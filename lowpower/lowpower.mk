# release 1.2: release 1.1's function at lower power, as a new place and
# route from release 1.0's floorplan, pin and grid scripts
# Release 1.0's and 1.1's sources and scripts stay as they are. Release
# 1.2's RTL is lowpower/rtl.patch applied to release 1.1's patched copy.
FLOW_HOME ?= /opt/orfs/flow
LP_SOURCE ?= build/lowpower/src
LP_WORK ?= build/flow
lp_results = $(LP_WORK)/results/ihp-sg13g2/corsica_bpm/lowpower
lp_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/lowpower/config.mk \
	WORK_HOME=$(LP_WORK) LOWPOWER_SOURCE=$(LP_SOURCE)
lp_signoff = signoff run signoff/corsica_bpm_low_power.toml

.PHONY: lp-source lp-bench lp-function lp-synth lp-place lp-cts lp-route lp-finish lp-place-ci lp-early \
	lp-check-floorplan lp-check-placed lp-four-state

# Files whose content is unchanged keep their dates, so that the flow's
# stages are not made again for nothing.
lp-source: eco-source
ifndef SOURCES_READY
	rm -rf build/lowpower/patched
	mkdir -p build/lowpower/patched $(LP_SOURCE)
	cp -r $(eco_source)/. build/lowpower/patched/
	patch -p1 -s -d build/lowpower/patched < lowpower/rtl.patch
	rsync -rc --delete build/lowpower/patched/ $(LP_SOURCE)/
endif

lp-bench: lp-source
	$(lp_signoff) --only lock,design,bench --out build/signoff/lp_bench

lp-function: lp-source
	$(lp_signoff) --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/lp_function

# the flow's stages, each made by a second make once the copy is in place
lp-synth: lp-source
	$(lp_orfs) synth

lp-place: lp-source
	$(lp_orfs) place

lp-cts: lp-source
	$(lp_orfs) cts

lp-route: lp-source
	$(lp_orfs) route

lp-finish: lp-source
	$(lp_orfs) finish

# CI's placement, a variant of its own without the setup repair
LP_PLACED ?= $(LP_WORK)/results/ihp-sg13g2/corsica_bpm/lowpower_ci
lp-place-ci: lp-source
	$(lp_orfs) FLOW_VARIANT=lowpower_ci POST_DETAIL_PLACE_TCL=lowpower/place_ci.tcl place

lp-early: lp-place-ci
	$(lp_signoff) --early $(LP_PLACED)/3_place.odb --out build/signoff/lp_early

lp-check-placed: lp-place-ci
	RESULTS=$(LP_PLACED) openroad -no_init -no_splash -exit -threads 2 flow/check_placed.tcl

lp-check-floorplan: lp-place-ci
	openroad -python -exit flow/check_floorplan.py --odb $(LP_PLACED)/3_place.odb --netlist $(LP_PLACED)/1_2_yosys.v \
		--pending signoff/pending --key lp-check-floorplan

lp-four-state: lp-source
	DESIGN_JSON=lowpower/design.json CHECKS_DIR=build/lowpower/checks scripts/four_state.sh

# own checks of release 1.2: every register against release 1.1's, and the
# SRAM clock schedule of a database with its tree
.PHONY: lp-lockstep lp-clock-check signoff-1.2
lp-lockstep: lp-source
	CHECKS_DIR=build/lowpower/checks scripts/lockstep.sh all

LP_CLOCK_ODB ?= $(lp_results)/6_final.odb
LP_CLOCK_SPEF ?= $(lp_results)/6_final.spef
lp-clock-check:
	ODB=$(LP_CLOCK_ODB) SPEF=$(LP_CLOCK_SPEF) openroad -no_init -no_splash -exit -threads 4 lowpower/clock_check.tcl

# sign-off of release 1.2: its views, the routed netlist's bench, the
# command, the own checks, the views check and the abstract compared with
# release 1.0's; the frozen check reads release 1.0's routed database
lp_views = build/lowpower/views
signoff-1.2: lp-source lp-finish
	status=0; $(MAKE) views VIEWS_RESULTS=$(lp_results) VIEWS_DIR=$(lp_views) || status=1; \
	DESIGN_JSON=lowpower/design.json ROUTED_NETLIST_DIR=$(lp_results) ROUTED_SPEF_DIR=$(lp_views) \
		ROUTED_BENCH_DIR=build/lowpower/routed_bench ROUTED_BENCH_JOBS=$(ROUTED_JOBS) \
		scripts/routed_bench.sh > build/lowpower/routed_bench.log 2>&1 & bench=$$!; \
	$(lp_signoff) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/corsica_bpm_low_power || status=1; \
	wait $$bench || status=1; \
	tail -n 30 build/lowpower/routed_bench.log; \
	DESIGN_JSON=lowpower/design.json CHECKS_DIR=build/lowpower/checks scripts/own_checks.sh $(lp_results) || status=1; \
	$(MAKE) lp-clock-check || status=1; \
	$(MAKE) lp-lockstep SOURCES_READY=1 || status=1; \
	$(MAKE) check-views VIEWS_DIR=$(lp_views) || status=1; \
	python3 scripts/compare_lef.py build/views/corsica_bpm.lef $(lp_views)/corsica_bpm.lef || status=1; \
	exit $$status

# release 1.2's layout with the clock gates and their subtrees highlighted
doc/lowpower.png: $(lp_results)/6_final.odb lowpower/image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit lowpower/image.tcl

# release 1.0's pin placement, written from its routed database; the
# committed file is what the flow reads
.PHONY: lp-pins
lp-pins:
	PINS_ODB=build/flow/results/ihp-sg13g2/corsica_bpm/base/6_final.odb PINS_TCL=lowpower/release_pins.tcl \
		PINS_SOURCE="release 1.0's routed database" openroad -no_init -no_splash -exit lowpower/write_pins.tcl

# worst setup slack into each unit of release 1.2's synthesized netlist,
# slow corner, no wires (used to compare mapping scripts)
.PHONY: lp-synth-slack
lp-synth-slack:
	NETLIST=$(lp_results)/1_2_yosys.v sta -no_init -exit scripts/synth_slack.tcl
