# Fretwork-ROE build

SHELL := /bin/bash
CONFIG := signoff/fretwork_roe.toml
THREADS ?= 8

.PHONY: all lint bench mutants function ci signoff model width clean picture

all: place

include flow/flow.mk
-include model/model.mk
include tests/gates/gates.mk
include scripts/signoff.mk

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

# Rebuild everything and run the whole sign-off
signoff: route
	signoff run $(CONFIG) --out build/signoff/full

clean:
	rm -rf build/*

# Draw the layout picture of a checkpoint
PICTURE_DB ?= $(FLOW_OUT)/3_place.odb
PICTURE ?= $(FLOW_OUT)/reports/layout.png
picture: $(PICTURE_DB)
	@mkdir -p $(dir $(PICTURE))
	echo "read_db $(PICTURE_DB); write_def $(FLOW_OUT)/picture.def" | openroad -exit -no_init > $(FLOW_OUT)/logs/picture.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def_file=$(FLOW_OUT)/picture.def -rd out_file=$(PICTURE) \
	    -rd width=900 -rd height=500
