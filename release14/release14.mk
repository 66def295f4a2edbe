# release 1.4: release 1.3's layout scripts with two corrections of the
# function, as a new place and route
# Releases 1.0 to 1.3 keep their sources and scripts. Release 1.4's RTL,
# model, bench and cases are release14/rtl.patch applied to release 1.2's
# patched copy.
R14_SOURCE ?= build/release14/src
r14_results = $(LP_WORK)/results/ihp-sg13g2/corsica_bpm/release14
r14_reports = $(LP_WORK)/reports/ihp-sg13g2/corsica_bpm/release14
r14_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/release14/config.mk \
	WORK_HOME=$(LP_WORK) LOWPOWER_SOURCE=$(R14_SOURCE)
r14_signoff = signoff run signoff/corsica_bpm_release14.toml
# the delivered layout: the flow's routed database after release14/eco.tcl
r14_final = $(LP_WORK)/results/ihp-sg13g2/corsica_bpm/release14_eco

.PHONY: r14-source r14-check-cases r14-model-test r14-bench r14-function r14-synth r14-place r14-cts \
	r14-route r14-finish r14-place-ci r14-early r14-check-floorplan r14-check-placed r14-four-state \
	r14-eco r14-clock-check r14-abstract r14-clones signoff-1.4

# Files whose content is unchanged keep their dates, so that the flow's
# stages are not made again for nothing.
r14-source: lp-source
ifndef SOURCES_READY
	rm -rf build/release14/patched
	mkdir -p build/release14/patched $(R14_SOURCE)
	cp -r $(LP_SOURCE)/. build/release14/patched/
	patch -p1 -s -d build/release14/patched < release14/rtl.patch
	rsync -rc --delete --exclude __pycache__ build/release14/patched/ $(R14_SOURCE)/
endif

# the patched cases are those that the patched model writes
r14-check-cases: r14-source
	rm -rf build/release14/cases
	mkdir -p build/release14/cases
	cp -r $(R14_SOURCE)/model $(R14_SOURCE)/tests build/release14/cases/
	python3 build/release14/cases/model/gen_cases.py
	diff -r --brief $(R14_SOURCE)/tests/cases build/release14/cases/tests/cases

r14-model-test: r14-source
	cd $(R14_SOURCE) && python3 -m pytest -q -p no:cacheprovider model

r14-bench: r14-source
	$(r14_signoff) --only lock,design,bench --out build/signoff/r14_bench

r14-function: r14-source
	$(r14_signoff) --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/r14_function

# the flow's stages, each made by a second make once the copy is in place
r14-synth: r14-source
	$(r14_orfs) synth

r14-place: r14-source
	$(r14_orfs) place

r14-cts: r14-source
	$(r14_orfs) cts

r14-route: r14-source
	$(r14_orfs) route

r14-finish: r14-source
	$(r14_orfs) finish

# the ECO on the flow's routed database (release14/eco.tcl), a flow variant
# of its own, then the flow's final report and GDS
r14-eco: r14-finish
	$(MAKE) --no-print-directory $(r14_final)/6_final.gds

$(r14_final)/6_1_fill.odb: $(r14_results)/6_final.odb $(r14_results)/6_final.sdc release14/eco.tcl \
		eco/check.tcl eco/route.tcl flow/eco.tcl flow/clone_registers.tcl
	rm -f $@
	$(r14_orfs) FLOW_VARIANT=release14_eco run RUN_SCRIPT=release14/eco.tcl RUN_LOG_NAME_STEM=5_eco \
		ECO_START=$(r14_results)/6_final.odb ECO_START_SDC=$(r14_results)/6_final.sdc
	test -s $@

$(r14_final)/6_final.gds: $(r14_final)/6_1_fill.odb
	$(r14_orfs) FLOW_VARIANT=release14_eco do-6_final.sdc do-6_report do-gds

# CI's placement, a variant of its own without the setup repair
R14_PLACED ?= $(LP_WORK)/results/ihp-sg13g2/corsica_bpm/release14_ci
r14-place-ci: r14-source
	$(r14_orfs) FLOW_VARIANT=release14_ci POST_DETAIL_PLACE_TCL=lowpower/place_ci.tcl place

r14-early: r14-place-ci
	$(r14_signoff) --early $(R14_PLACED)/3_place.odb --out build/signoff/r14_early

r14-check-placed: r14-place-ci
	RESULTS=$(R14_PLACED) openroad -no_init -no_splash -exit -threads 2 flow/check_placed.tcl

r14-check-floorplan: r14-place-ci
	openroad -python -exit compact/check_floorplan.py --odb $(R14_PLACED)/3_place.odb --netlist $(R14_PLACED)/1_2_yosys.v

r14-four-state: r14-source
	DESIGN_JSON=release14/design.json CHECKS_DIR=build/release14/checks scripts/four_state.sh

# release 1.2's SRAM clock check on release 1.4's database
R14_CLOCK_ODB ?= $(r14_final)/6_final.odb
R14_CLOCK_SPEF ?= $(r14_final)/6_final.spef
r14-clock-check:
	ODB=$(R14_CLOCK_ODB) SPEF=$(R14_CLOCK_SPEF) openroad -no_init -no_splash -exit -threads 4 lowpower/clock_check.tcl

# release 1.4's abstract against release 1.0's, as release 1.3's
r14_views = build/release14/views
r14-abstract:
	python3 compact/compare_abstract.py build/views/corsica_bpm.lef $(r14_views)/corsica_bpm.lef

# the list of cloned registers, from the flow's clone table and the sign-off
# timing at the slow corner, handed over with the views
r14-clones:
	python3 scripts/clone_list.py --routed build/signoff/corsica_bpm_release14/timing/func/slow_1p08V_125C/sta.tsv \
		-o $(r14_views)/clones.rst $(r14_reports)/3_4_clones.tsv

# sign-off of release 1.4: its views, the routed netlist's bench, the
# command, the own checks, the SRAM clock check, the views check, the
# abstract comparison and the clone list. The frozen check reads release
# 1.0's routed database and the abstract comparison release 1.0's views, which
# finish and views make first.
signoff-1.4: finish r14-source r14-eco
	mkdir -p build/release14; status=0; $(MAKE) views || status=1; \
	$(MAKE) views VIEWS_RESULTS=$(r14_final) VIEWS_DIR=$(r14_views) || status=1; \
	DESIGN_JSON=release14/design.json ROUTED_NETLIST_DIR=$(r14_final) ROUTED_SPEF_DIR=$(r14_views) \
		ROUTED_BENCH_DIR=build/release14/routed_bench ROUTED_BENCH_JOBS=$(ROUTED_JOBS) \
		scripts/routed_bench.sh > build/release14/routed_bench.log 2>&1 & bench=$$!; \
	$(r14_signoff) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/corsica_bpm_release14 || status=1; \
	wait $$bench || status=1; \
	tail -n 30 build/release14/routed_bench.log; \
	DESIGN_JSON=release14/design.json CHECKS_DIR=build/release14/checks scripts/own_checks.sh $(r14_final) || status=1; \
	$(MAKE) r14-clock-check || status=1; \
	$(MAKE) check-views VIEWS_DIR=$(r14_views) || status=1; \
	$(MAKE) r14-abstract || status=1; \
	$(MAKE) r14-clones || status=1; \
	exit $$status

# release 1.4's routed layout
doc/release14.png: $(r14_final)/6_final.odb lowpower/image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit lowpower/image.tcl

doc/release14_small.png: doc/release14.png
	magick $< -resize 640x $@

# release 1.4's pin table, from its abstract
doc/pins_release14.rst: $(r14_views)/corsica_bpm.lef scripts/pin_table.py
	python3 scripts/pin_table.py $< | sed "1s|.*|.. Generated by make doc/pins_release14.rst (scripts/pin_table.py on release 1.4's abstract LEF). Do not edit.|" > $@

# the delivered release's clone list for the documents
doc/clones.rst: $(r14_views)/clones.rst release14/clones_head.rst
	cat release14/clones_head.rst $< > $@
