FLOW_HOME ?= /opt/orfs/flow
# the flow's own makefile runs its steps one at a time
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk
signoff = signoff run signoff/corsica_bpm.toml
results = build/flow/results/ihp-sg13g2/corsica_bpm/base
reports = build/flow/reports/ihp-sg13g2/corsica_bpm/base

.PHONY: cases check-cases model-test bench function synth floorplan place early check-floorplan check-placed four-state ci ci-function ci-layout own-checks finish signoff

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

# continuous integration: everything up to the placed design, the function
# checks beside the flow
ci: check-cases model-test
	$(MAKE) -j 2 ci-function ci-layout

ci-function: function

ci-layout: early check-floorplan check-placed four-state

# layout picture of the placed design for the documents
doc/placed.png: $(results)/3_place.odb flow/image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/image.tcl

# layout picture of the routed design, from the flow's final report
doc/routed.png: build/flow/reports/ihp-sg13g2/corsica_bpm/base/final_routing.webp.png
	magick $< -resize 1400x $@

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
signoff: finish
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

# the routed netlist's bench, zero-delay and with SDF delays at both corners,
# on the SPEF that sign-off writes
.PHONY: routed-bench

routed-bench:
	scripts/routed_bench.sh
