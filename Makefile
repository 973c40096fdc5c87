# Fretwork-ROE build

SHELL := /bin/bash
CONFIG := signoff/fretwork_roe.toml
THREADS ?= 8
# make views with neither a revision nor a run named builds both revisions' databases and views
VIEWS_BOTH := $(if $(filter-out undefined,$(origin VIEWS_REVISION) $(origin VIEWS_FLOW)),,1)

.PHONY: all lint bench mutants function ci signoff model width clean picture

all: place

include flow/flow.mk
-include model/model.mk
include tests/gates/gates.mk
include scripts/signoff.mk
include scripts/views.mk

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module fretwork_roe \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	    tb/models/*.sv

# Run the bench under sign-off
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

# Run bench, coverage and mutants under sign-off
function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Build and run the wrap case at W = 96 and 192
width:
	scripts/run_width.sh

# Run the landing checks
ci:
	scripts/ci.sh

# Rebuild everything to GDS, run the whole sign-off, then the own checks and their bad-input cases, for A0 and then
# for the B0 change on A0's database
# Every step runs even when one before it fails, so that one pass lists every miss of both revisions.
B0_CONFIG := signoff/fretwork_roe_b0.toml
OWN_CHECKS := check_clocks check_cells gates_four_state gates_scan_flush \
	check_clocks_bad_input check_cells_bad_input gates_four_state_bad_input gates_scan_flush_bad_input
B0_CHECKS := check_frozen_macros check_frozen_macros_bad_input
B0_OWN_CHECKS := check_clocks check_cells
signoff: gds
	@failed=""; \
	mkdir -p build/signoff; \
	signoff run $(CONFIG) --out build/signoff/full -j $(THREADS) 2>&1 | tee build/signoff/full.log; \
	grep -q '^SIGNOFF PASS' build/signoff/full.log || failed="$$failed a0:signoff"; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed a0:$$check"; \
	done; \
	if $(MAKE) --no-print-directory eco; then \
	    signoff run $(B0_CONFIG) --out build/signoff/b0 -j $(THREADS) 2>&1 | tee build/signoff/b0.log; \
	    grep -q '^SIGNOFF PASS' build/signoff/b0.log || failed="$$failed b0:signoff"; \
	    for check in $(B0_CHECKS); do \
	        $(MAKE) --no-print-directory $$check || failed="$$failed b0:$$check"; \
	    done; \
	    for check in $(B0_OWN_CHECKS); do \
	        $(MAKE) --no-print-directory $$check CHECK_DB=$(ECO_OUT)/b0_vt.odb CHECK_OUT=build/checks_b0 || \
	            failed="$$failed b0:$$check"; \
	    done; \
	else \
	    failed="$$failed b0:eco"; \
	fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: SIGNOFF PASS for A0 and B0, and every own check passed"

clean:
	rm -rf build/*

# Build the hand-off views: with VIEWS_REVISION or VIEWS_FLOW, of one revision from its routed database; with
# neither, A0's database (make gds) and its views into build/views/a0, then B0's (make eco) into build/views/b0
ifeq ($(VIEWS_BOTH),1)
views:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory views VIEWS_REVISION=a0
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory views VIEWS_REVISION=b0
else
views: $(VIEWS_FILES)
	@echo "views: $(words $(VIEWS_FILES)) views of $(VIEWS_DB) in $(VIEWS_OUT)"
endif

# Draw the layout picture of a checkpoint
PICTURE_DB ?= $(FLOW_OUT)/3_place.odb
PICTURE ?= $(FLOW_OUT)/reports/layout.png
picture: $(PICTURE_DB)
	@mkdir -p $(dir $(PICTURE))
	echo "read_db $(PICTURE_DB); write_def $(FLOW_OUT)/picture.def" | openroad -exit -no_init > $(FLOW_OUT)/logs/picture.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(FLOW_OUT)/picture.def -rd out_file=$(PICTURE) \
	    -rd width=900 -rd height=500
