# Harbor-EQ build

SHELL := /bin/bash
BUILD := build
CONFIG := signoff/harbor_eq.toml
THREADS ?= 4

include tools/tools.mk

.PHONY: all ci test model-test bench function

all: ci

# Function: the reference model's self-test and the sign-off bench checks
model-test:
	python3 model/test_model.py

function:
	mkdir -p $(BUILD)/ci
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/ci/function

# Synthesis
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR := $(BUILD)/synth

.PHONY: synth cells
synth: $(SYNTH_DIR)/harbor_eq.v

$(SYNTH_DIR)/harbor_eq.v: design.json $(RTL) $(wildcard constraints/*.sdc) tools/synth.tcl tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	cp constraints/*.sdc $(SYNTH_DIR)/
	$(SYNTH) $@ constraints/func.sdc $(RTL)

cells: $(SYNTH_DIR)/harbor_eq.v
	python3 scripts/count_cells.py --expand u_solver $< | tee $(SYNTH_DIR)/cells.txt

# Floorplan and placement
PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_DIR)/harbor_eq.v
FLOORPLAN_ARGS ?=
OPENROAD ?= openroad -no_init -exit
PNR_ENV := PNR_NETLIST=$(PNR_NETLIST) PNR_BUILD_DIR=$(PNR_DIR) PNR_THREADS=$(THREADS)

.PHONY: floorplan pdn place early check-floorplan layout-image
floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/placed.def

$(PNR_DIR)/floorplan_data.tcl: $(PNR_NETLIST) scripts/floorplan.py flow/settings.tcl
	mkdir -p $(PNR_DIR)
	python3 scripts/floorplan.py --netlist $(PNR_NETLIST) $(FLOORPLAN_ARGS) --out $@ --summary $(PNR_DIR)/floorplan.json

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/floorplan_data.tcl flow/floorplan.tcl flow/scan_swap.tcl
	set -o pipefail; $(PNR_ENV) $(PNR) flow/floorplan.tcl 2>&1 | tee $(PNR_DIR)/1_floorplan.log

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb flow/pdn.tcl
	set -o pipefail; $(PNR_ENV) $(PNR) flow/pdn.tcl 2>&1 | tee $(PNR_DIR)/2_pdn.log

$(PNR_DIR)/placed.def: $(PNR_DIR)/2_pdn.odb flow/place.tcl $(wildcard constraints/*.sdc)
	set -o pipefail; $(PNR_ENV) $(PNR) flow/place.tcl 2>&1 | tee $(PNR_DIR)/3_place.log

early: $(PNR_DIR)/placed.def
	signoff run $(CONFIG) --early $< --out $(PNR_DIR)/early

check-floorplan: $(PNR_DIR)/placed.def
	@echo "check-floorplan: the faulty layout must be rejected"
	! python3 scripts/check_floorplan.py tests/cases/floorplan/faults.def > $(PNR_DIR)/check_faults.txt
	for fault in "macro orientation" "macro halos" "pin sides" "pin layers" "grid layers" "scan flops"; do \
	  grep -q "FAIL $$fault" $(PNR_DIR)/check_faults.txt || { echo "check-floorplan: $$fault not caught"; exit 1; }; \
	done
	python3 scripts/check_floorplan.py $< --sources $(PNR_DIR)/power_sources.toml

layout-image: $(PNR_DIR)/placed.def
	DEF=$< PNG=$(PNR_DIR)/layout.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_image.tcl

# Continuous integration: the checks that every landing runs
ci: model-test function
