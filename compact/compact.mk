# release 1.3: release 1.2's synthesized netlist on an outline sized for 53%
# utilization, with floorplan, pin and grid scripts of its own
# Releases 1.0, 1.1 and 1.2 keep their sources and scripts. Release 1.3
# starts from the netlist that lp-synth makes.
cp_results = $(LP_WORK)/results/ihp-sg13g2/corsica_bpm/compact
cp_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/compact/config.mk \
	WORK_HOME=$(LP_WORK) LOWPOWER_SOURCE=$(LP_SOURCE)
cp_signoff = signoff run signoff/corsica_bpm_compact.toml
# release 1.2's synthesis results, which the flow's floorplan reads
synth_files = 1_1_yosys_canonicalize.rtlil 1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc clock_period.txt mem.json

.PHONY: compact-synth compact-place compact-cts compact-route compact-finish compact-place-ci compact-early \
	compact-check-floorplan compact-check-placed compact-clock-check compact-abstract signoff-1.3

# The copies keep their dates, and an unchanged copy is left alone, so that
# the flow's later stages are not made again for nothing.
COMPACT_VARIANT ?= compact
compact-synth: lp-synth
	mkdir -p $(LP_WORK)/results/ihp-sg13g2/corsica_bpm/$(COMPACT_VARIANT)
	cd $(lp_results) && rsync -ct $(synth_files) $(CURDIR)/$(LP_WORK)/results/ihp-sg13g2/corsica_bpm/$(COMPACT_VARIANT)/

compact-place: compact-synth
	$(cp_orfs) place

compact-cts: compact-synth
	$(cp_orfs) cts

compact-route: compact-synth
	$(cp_orfs) route

compact-finish: compact-synth
	$(cp_orfs) finish

# CI's placement, a variant of its own without the setup repair
CP_PLACED ?= $(LP_WORK)/results/ihp-sg13g2/corsica_bpm/compact_ci
compact-place-ci:
	$(MAKE) compact-synth COMPACT_VARIANT=compact_ci
	$(cp_orfs) FLOW_VARIANT=compact_ci POST_DETAIL_PLACE_TCL=lowpower/place_ci.tcl place

compact-early: compact-place-ci
	$(cp_signoff) --early $(CP_PLACED)/3_place.odb --out build/signoff/compact_early

compact-check-placed: compact-place-ci
	RESULTS=$(CP_PLACED) openroad -no_init -no_splash -exit -threads 2 flow/check_placed.tcl

compact-check-floorplan: compact-place-ci
	openroad -python -exit compact/check_floorplan.py --odb $(CP_PLACED)/3_place.odb --netlist $(CP_PLACED)/1_2_yosys.v

# release 1.2's SRAM clock check on release 1.3's database
CP_CLOCK_ODB ?= $(cp_results)/6_final.odb
CP_CLOCK_SPEF ?= $(cp_results)/6_final.spef
compact-clock-check:
	ODB=$(CP_CLOCK_ODB) SPEF=$(CP_CLOCK_SPEF) openroad -no_init -no_splash -exit -threads 4 lowpower/clock_check.tcl

# release 1.3's abstract against release 1.0's: names, edges, order, layers
# and shapes kept, outline and positions new
cp_views = build/compact/views
compact-abstract:
	python3 compact/compare_abstract.py build/views/corsica_bpm.lef $(cp_views)/corsica_bpm.lef

# sign-off of release 1.3: its views, the routed netlist's bench, the
# command, the own checks, the SRAM clock check, the views check and the
# abstract comparison; the frozen check reads release 1.0's routed database
# and the abstract comparison release 1.0's views. Release 1.3's RTL is
# release 1.2's, so release 1.2's lockstep check stands for it.
signoff-1.3: lp-source compact-finish
	mkdir -p build/compact; status=0; $(MAKE) views VIEWS_RESULTS=$(cp_results) VIEWS_DIR=$(cp_views) || status=1; \
	DESIGN_JSON=lowpower/design.json ROUTED_NETLIST_DIR=$(cp_results) ROUTED_SPEF_DIR=$(cp_views) \
		ROUTED_BENCH_DIR=build/compact/routed_bench ROUTED_BENCH_JOBS=$(ROUTED_JOBS) \
		scripts/routed_bench.sh > build/compact/routed_bench.log 2>&1 & bench=$$!; \
	$(cp_signoff) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/corsica_bpm_compact || status=1; \
	wait $$bench || status=1; \
	tail -n 30 build/compact/routed_bench.log; \
	DESIGN_JSON=lowpower/design.json CHECKS_DIR=build/compact/checks scripts/own_checks.sh $(cp_results) || status=1; \
	$(MAKE) compact-clock-check || status=1; \
	$(MAKE) check-views VIEWS_DIR=$(cp_views) || status=1; \
	$(MAKE) compact-abstract || status=1; \
	exit $$status

# release 1.3's routed layout
doc/compact.png: $(cp_results)/6_final.odb lowpower/image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit lowpower/image.tcl
