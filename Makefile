FLOW_HOME ?= /opt/orfs/flow
# the flow's own makefile runs its steps one at a time
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk
signoff = signoff run signoff/corsica_bpm.toml
results = build/flow/results/ihp-sg13g2/corsica_bpm/base
reports = build/flow/reports/ihp-sg13g2/corsica_bpm/base

.PHONY: cases check-cases model-test bench function synth floorplan place early check-floorplan check-placed four-state ci ci-function ci-layout own-checks finish signoff signoff-1.0 signoff-1.1

# reference model and its cases
cases:
	python3 model/gen_cases.py

check-cases: cases
	git diff --exit-code --stat tests/cases

model-test:
	python3 -m pytest -q model

# function checks: bench, mutants and coverage on the RTL
bench:
	$(signoff) --only lock,design,bench --out build/signoff/bench

function:
	$(signoff) --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/function

# flow
synth:
	$(orfs) synth

floorplan:
	$(orfs) floorplan

place:
	$(orfs) place

finish:
	$(orfs) finish

early: place
	$(signoff) --early $(results)/3_place.odb --out build/signoff/early

check-floorplan: place
	openroad -python -exit flow/check_floorplan.py

check-placed: place
	openroad -no_init -no_splash -exit -threads 2 flow/check_placed.tcl

four-state:
	scripts/four_state.sh

# continuous integration: release 1.4's model tests and cases, its bench,
# mutants and coverage, and beside them its flow up to the placed design
# with its checks
ci: r14-check-cases r14-model-test
	$(MAKE) -j 2 ci-function ci-layout SOURCES_READY=1

ci-function: r14-function

ci-layout: r14-early r14-check-floorplan r14-check-placed r14-four-state

# layout picture of the placed design for the documents
doc/placed.png: $(results)/3_place.odb flow/image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/image.tcl

# layout picture of the routed design, from the flow's final report
doc/routed.png: build/flow/reports/ihp-sg13g2/corsica_bpm/base/final_routing.webp.png
	magick $< -resize 1400x $@

# release 1.1's layout with the cells that the ECO added highlighted
doc/eco.png: build/flow/results/ihp-sg13g2/corsica_bpm/eco/6_final.odb eco/image.tcl
	IMAGE_BASE_ODB=$(results)/6_final.odb IMAGE_ODB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -gui -exit eco/image.tcl

# own checks on the final results of a routed run
own-checks:
	scripts/own_checks.sh

# full sign-off: the flow to GDS from a clean build, then the command and the
# own checks; a failing own check fails the target
# SIGNOFF_ARGS passes options such as --record
SIGNOFF_JOBS ?= 10
# The hand-off views come first, and the routed netlist's bench runs on their
# SPEF beside the sign-off run, which takes the other cores.
ROUTED_JOBS ?= 5
# Release 1.4 is the delivered release. Its sign-off also makes release
# 1.0's routed database and views, which its frozen check and abstract
# comparison read. The sign-off targets of releases 1.0 to 1.3 stay for
# reference and are not part of make signoff.
signoff: signoff-1.4

signoff-1.0: finish
	status=0; $(MAKE) views || status=1; \
	ROUTED_SPEF_DIR=build/views ROUTED_BENCH_JOBS=$(ROUTED_JOBS) scripts/routed_bench.sh > build/routed_bench.log 2>&1 & bench=$$!; \
	$(signoff) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/corsica_bpm || status=1; \
	wait $$bench || status=1; \
	tail -n 30 build/routed_bench.log; \
	scripts/own_checks.sh || status=1; \
	$(MAKE) check-views || status=1; \
	python3 scripts/clone_list.py --routed build/signoff/corsica_bpm/timing/func/slow_1p08V_125C/sta.tsv \
		-o build/clones.rst $(reports)/3_4_clones.tsv || status=1; \
	exit $$status

# hand-off views of the routed block, and a check that each of them loads
VIEWS_RESULTS ?= $(results)
VIEWS_DIR ?= build/views
.PHONY: views check-views

views:
	mkdir -p $(VIEWS_DIR)
	VIEWS_RESULTS=$(VIEWS_RESULTS) VIEWS_DIR=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) \
		openroad -no_init -no_splash -exit -threads 4 -log $(VIEWS_DIR)/views.log scripts/views.tcl

check-views:
	VIEWS_DIR=$(VIEWS_DIR) FLOW_HOME=$(FLOW_HOME) scripts/check_views.sh

# abstract of a result against an earlier one's
LEF_BEFORE ?= build/views/corsica_bpm.lef
.PHONY: compare-lef
compare-lef:
	python3 scripts/compare_lef.py $(LEF_BEFORE) $(VIEWS_DIR)/corsica_bpm.lef

# the routed netlist's bench, zero-delay and with SDF delays at both corners,
# on the SPEF that sign-off writes
.PHONY: routed-bench

routed-bench:
	scripts/routed_bench.sh

# release 1.1: a functional ECO on release 1.0's routed database
# Release 1.0's RTL, bench, model and cases stay as they are, so that the
# targets above rebuild it. The changes of release 1.1 are patches that are
# applied to a copy in build/eco/src.
eco_source = build/eco/src
eco_results = build/flow/results/ihp-sg13g2/corsica_bpm/eco
eco_signoff = signoff run signoff/corsica_bpm_eco.toml
.PHONY: eco-source eco-check-cases eco-model-test eco-bench eco-function

# Files whose content is unchanged keep their dates, so that the ECO's
# synthesis and later stages are not made again for nothing.
# SOURCES_READY=1 leaves the copies as an earlier make made them, so that
# make targets run side by side do not copy into the same folder.
eco-source:
ifndef SOURCES_READY
	rm -rf build/eco/patched
	mkdir -p build/eco/patched $(eco_source)
	cp -r rtl tb model tests build/eco/patched/
	patch -p1 -s -d build/eco/patched < eco/rtl.patch
	patch -p1 -s -d build/eco/patched < eco/bench.patch
	rsync -rc --delete build/eco/patched/ $(eco_source)/
endif

# the patched cases are those that the patched model writes
eco-check-cases: eco-source
	rm -rf build/eco/cases
	mkdir -p build/eco/cases
	cp -r $(eco_source)/model $(eco_source)/tests build/eco/cases/
	python3 build/eco/cases/model/gen_cases.py
	diff -r --brief $(eco_source)/tests/cases build/eco/cases/tests/cases

eco-model-test: eco-source
	cd $(eco_source) && python3 -m pytest -q -p no:cacheprovider model

eco-bench: eco-source
	$(eco_signoff) --only lock,design,bench --out build/signoff/eco_bench

eco-function: eco-source
	$(eco_signoff) --only lock,design,bench,mutants,coverage -j 6 --out build/signoff/eco_function

include eco/eco.mk

# sign-off of release 1.1: the ECO's views, the routed netlist's bench with
# the new cases, the command, the own checks and the views check, and the
# abstract compared with release 1.0's
eco_views = build/eco/views
signoff-1.1: eco-source eco-finish
	status=0; $(MAKE) views VIEWS_RESULTS=$(eco_results) VIEWS_DIR=$(eco_views) || status=1; \
	DESIGN_JSON=eco/design.json ROUTED_NETLIST_DIR=$(eco_results) ROUTED_SPEF_DIR=$(eco_views) \
		ROUTED_BENCH_DIR=build/eco/routed_bench ROUTED_BENCH_JOBS=$(ROUTED_JOBS) \
		scripts/routed_bench.sh > build/eco/routed_bench.log 2>&1 & bench=$$!; \
	$(eco_signoff) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/corsica_bpm_eco || status=1; \
	wait $$bench || status=1; \
	tail -n 30 build/eco/routed_bench.log; \
	DESIGN_JSON=eco/design.json CHECKS_DIR=build/eco/checks scripts/own_checks.sh $(eco_results) || status=1; \
	$(MAKE) check-views VIEWS_DIR=$(eco_views) || status=1; \
	python3 scripts/compare_lef.py build/views/corsica_bpm.lef $(eco_views)/corsica_bpm.lef || status=1; \
	exit $$status
include lowpower/lowpower.mk
include compact/compact.mk
include release14/release14.mk
