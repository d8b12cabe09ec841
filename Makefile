# Harbor-EQ build

SHELL := /bin/bash
BUILD := build
CONFIG := signoff/harbor_eq.toml
THREADS ?= 4
.DEFAULT_GOAL := all

include tools/tools.mk
-include tools/sim.mk

.PHONY: all ci test model-test bench function

all: ci

# Function: the reference model's self-test and the sign-off bench checks
model-test:
	python3 model/test_model.py

function:
	mkdir -p $(BUILD)/ci
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/ci/function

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
	set -o pipefail; python3 scripts/count_cells.py --expand u_solver --expand u_fir $< | tee $(SYNTH_DIR)/cells.txt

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

$(PNR_DIR)/placed.def: $(PNR_DIR)/2_pdn.odb flow/place.tcl flow/steps.tcl flow/parasitics.tcl tools/pnr_hooks.tcl scripts/congestion_map.py $(wildcard constraints/*.sdc)
	set -o pipefail; $(PNR_ENV) $(PNR) flow/place.tcl 2>&1 | tee $(PNR_DIR)/3_place.log
	python3 scripts/congestion_map.py $(PNR_DIR)/reports/congestion.rpt --floorplan $(PNR_DIR)/floorplan.json \
	  --png $(PNR_DIR)/reports/congestion.png

early: $(PNR_DIR)/placed.def
	signoff run $(CONFIG) --early $< --out $(PNR_DIR)/early

check-floorplan: $(PNR_DIR)/placed.def
	@echo "check-floorplan: the faulty layout must be rejected"
	! python3 scripts/check_floorplan.py tests/cases/floorplan/faults.def > $(PNR_DIR)/check_faults.txt
	for fault in "macro orientation" "macro halos" "pin sides" "pin layers" "grid layers" "scan flops"; do \
	  grep -q "FAIL $$fault" $(PNR_DIR)/check_faults.txt || { echo "check-floorplan: $$fault not caught"; exit 1; }; \
	done
	python3 scripts/check_floorplan.py $< --sources $(PNR_DIR)/power_sources.toml --config $(CONFIG)

layout-image: $(PNR_DIR)/placed.def
	DEF=$< PNG=$(PNR_DIR)/layout.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_image.tcl

# Picture of the final layout, which doc/layout.png is a copy of
.PHONY: final-image
final-image: $(BUILD)/be/9_final.def
	DEF=$< PNG=$(BUILD)/be/layout.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/layout_image.tcl

# Scan, clock tree, routing, finishing and hand-off views
BE_DIR ?= $(BUILD)/be
BE_PYTHON ?= $(or $(PYTHON_EXE),python3)
BE_ENV := $(PNR_ENV) BE_BUILD_DIR=$(BE_DIR) PYTHON_EXE=$(BE_PYTHON)
BE_STAGE := flow/stage.tcl flow/settings.tcl flow/steps.tcl flow/parasitics.tcl tools/pnr_hooks.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
  $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

.PHONY: scan cts global_route route eco finish views checklist
scan: $(BE_DIR)/4_scan.odb
cts: $(BE_DIR)/6_cts.odb
global_route: $(BE_DIR)/7_global_route.odb
route: $(BE_DIR)/8_route.odb
eco: $(BE_DIR)/8_eco.odb
finish: $(BE_DIR)/harbor_eq.gds

$(BE_DIR)/4_scan.odb: $(PNR_DIR)/placed.def flow/scan_stitch.tcl $(BE_STAGE)
	mkdir -p $(BE_DIR)
	set -o pipefail; $(BE_ENV) $(PNR) flow/scan_stitch.tcl 2>&1 | tee $(BE_DIR)/4_scan.log

$(BE_DIR)/5_spares_decap.odb: $(BE_DIR)/4_scan.odb flow/spares_decap.tcl $(BE_STAGE)
	set -o pipefail; $(BE_ENV) $(PNR) flow/spares_decap.tcl 2>&1 | tee $(BE_DIR)/5_spares_decap.log

$(BE_DIR)/6_cts.odb: $(BE_DIR)/5_spares_decap.odb flow/cts.tcl scripts/clock_report.tcl $(BE_STAGE) $(wildcard constraints/*.sdc)
	set -o pipefail; $(BE_ENV) $(PNR) flow/cts.tcl 2>&1 | tee $(BE_DIR)/6_cts.log

$(BE_DIR)/7_global_route.odb: $(BE_DIR)/6_cts.odb flow/route.tcl $(BE_STAGE)
	set -o pipefail; $(BE_ENV) ROUTE_STEP=global $(PNR) flow/route.tcl 2>&1 | tee $(BE_DIR)/7_global_route.log

$(BE_DIR)/8_route.odb: $(BE_DIR)/7_global_route.odb flow/route.tcl $(BE_STAGE)
	set -o pipefail; $(BE_ENV) ROUTE_STEP=detailed $(PNR) flow/route.tcl 2>&1 | tee $(BE_DIR)/8_route.log

# Routed ECO: repair on sign-off's parasitics and route the changes
$(BE_DIR)/8_eco.odb: $(BE_DIR)/8_route.odb flow/eco.tcl $(BE_STAGE)
	set -o pipefail; $(BE_ENV) $(PNR) flow/eco.tcl 2>&1 | tee $(BE_DIR)/8_eco.log

$(BE_DIR)/harbor_eq.gds: $(BE_DIR)/8_eco.odb flow/finish.tcl scripts/gds_merge.py scripts/gds_fill.py scripts/critical_wires.py scripts/clock_report.tcl $(BE_STAGE)
	set -o pipefail; $(BE_ENV) $(PNR) flow/finish.tcl 2>&1 | tee $(BE_DIR)/9_finish.log

# Hand-off views, which must reject a faulty copy before the real ones are compared with the final database
VIEW_BE ?= $(BE_DIR)
VIEW_DIR := $(VIEW_BE)/views
VIEW_CHECK = $(BE_PYTHON) scripts/check_views.py --def $(VIEW_BE)/9_final.def --config $(CONFIG)

views: $(VIEW_DIR)/harbor_eq_slow.lib $(VIEW_DIR)/harbor_eq_typ.lib $(VIEW_DIR)/harbor_eq_fast.lib $(VIEW_DIR)/harbor_eq.gds
	@echo "views: the faulty views must be rejected"
	rm -rf $(VIEW_DIR)/faults
	$(BE_PYTHON) tests/cases/views/plant_faults.py $(VIEW_DIR) $(VIEW_DIR)/faults
	! $(VIEW_CHECK) --views $(VIEW_DIR)/faults > $(VIEW_DIR)/faults/check.txt
	for fault in "LEF outline" "LEF pin directions" "LEF pin shapes" "LEF supply pins" "LEF layers" \
	  "Liberty slow port timing" "Liberty typ pins" "Liberty fast area" "SPEF fast scale"; do \
	  grep -q "^check_views: FAIL $$fault:" $(VIEW_DIR)/faults/check.txt || { echo "views: $$fault not caught"; exit 1; }; \
	done
	set -o pipefail; $(VIEW_CHECK) --views $(VIEW_DIR) | tee $(VIEW_DIR)/check.txt

$(VIEW_DIR)/harbor_eq.gds: $(VIEW_BE)/harbor_eq.gds
	mkdir -p $(VIEW_DIR)
	cp $< $@

$(VIEW_DIR)/harbor_eq_%.lib: $(VIEW_BE)/harbor_eq.gds flow/views.tcl flow/settings.tcl flow/parasitics.tcl $(CONFIG) \
  $(wildcard constraints/*.sdc)
	mkdir -p $(VIEW_DIR)
	set -o pipefail; $(BE_ENV) BE_BUILD_DIR=$(VIEW_BE) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$* VIEW_CONFIG=$(CONFIG) \
	  $(PNR) flow/views.tcl 2>&1 \
	  | tee $(VIEW_DIR)/$*.log

# Load the final database in one session at a time
$(VIEW_DIR)/harbor_eq_typ.lib: | $(VIEW_DIR)/harbor_eq_slow.lib
$(VIEW_DIR)/harbor_eq_fast.lib: | $(VIEW_DIR)/harbor_eq_typ.lib

# The checklist must reject the faulty layout before it judges the real one
CHECKLIST_SRAM_LEF := $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
CHECKLIST_SIGNOFF ?= $(BUILD)/signoff/report.json
CHECKLIST_BE ?= $(BE_DIR)

checklist: $(CHECKLIST_BE)/harbor_eq.gds
	@echo "checklist: the faulty layout must be rejected"
	mkdir -p $(CHECKLIST_BE)/checklist_faults
	$(BE_PYTHON) scripts/gds_merge.py --def tests/cases/checklist/faults.def --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(CHECKLIST_SRAM_LEF) \
	  --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds --allow-empty RM_IHPSG13_1P_256x48_c2_bm_bist \
	  --out $(CHECKLIST_BE)/checklist_faults/faults.gds
	! $(BE_PYTHON) scripts/checklist.py --def tests/cases/checklist/faults.def --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --lef $(CHECKLIST_SRAM_LEF) --database-gds $(CHECKLIST_BE)/checklist_faults/faults.gds --gds $(CHECKLIST_BE)/checklist_faults/faults.gds \
	  --clocks tests/cases/checklist/faults_clocks.txt --signoff-report tests/cases/checklist/faults_signoff.json \
	  --report $(CHECKLIST_BE)/checklist_faults/checklist.txt
	for fault in "decap share" "largest square of rows without decap" "spare pitch" "scan chain 0" "signal layers" \
	  "macro clock lead" "density Metal1" "density windows Metal3" "density windows Metal4" "cells inside keep-outs" \
	  "macro keep-outs" "macro orientation" "pin sides" "pin layers" "sign-off antennas" "sign-off DRC" "sign-off LVS" \
	  "spare sg13g2_nand2_2 pitch" "spare sg13g2_dfrbpq_1 pitch" "spare sg13g2_inv_4 pitch"; do \
	  grep -q "^FAIL	$$fault" $(CHECKLIST_BE)/checklist_faults/checklist.txt || { echo "checklist: $$fault not caught"; exit 1; }; \
	done
	grep -q "^FAIL	scan chain 1	1 flops on core_clk, last u_core.held_q, a scan net reaches 0 scan inputs" \
	  $(CHECKLIST_BE)/checklist_faults/checklist.txt || { echo "checklist: the scan multiplexer off the scan enable not caught"; exit 1; }
	for used in "sg13g2_nand2_2 pitch	1 free, 1 used" "sg13g2_dfrbpq_1 pitch	1 free, 1 used" "sg13g2_inv_4 pitch	0 free, 1 used"; do \
	  grep -q "^FAIL	spare $$used," $(CHECKLIST_BE)/checklist_faults/checklist.txt || { echo "checklist: used spare $$used not counted"; exit 1; }; \
	done
	$(BE_PYTHON) scripts/checklist.py --def $(CHECKLIST_BE)/9_final.def $(addprefix --lef ,$(CELL_LEFS)) \
	  --database-gds $(CHECKLIST_BE)/9_final_unfilled.gds --gds $(CHECKLIST_BE)/harbor_eq.gds \
	  --clocks $(CHECKLIST_BE)/reports/final_clocks.txt --signoff-report $(CHECKLIST_SIGNOFF) \
	  --report $(CHECKLIST_BE)/reports/checklist.txt --pending signoff/pending

# Gate of the routed stage: router violations, unrouted nets, macros, supplies, constraints, the slack after
# the ECO and the load of the SRAM read-data nets
.PHONY: check-route
check-route: $(BE_DIR)/8_eco.odb sram-nets-cases
	@echo "check-route: a stage without its facts must be rejected"
	head -2 $(BE_DIR)/reports/route_checks.txt > $(BE_DIR)/reports/route_checks_cut.txt
	! python3 scripts/check_route.py $(BE_DIR)/reports/route_checks_cut.txt $(BE_DIR)/8_route.log
	python3 scripts/check_route.py $(BE_DIR)/reports/route_checks.txt $(BE_DIR)/8_route.log
	python3 scripts/check_slack.py $(BE_DIR)/reports/eco_summary.txt --stage eco
	python3 scripts/sram_read_nets.py --def $(BE_DIR)/8_eco.def --spef $(BE_DIR)/eco_parasitics/slow.spef \
	  --corner-scale 1 $(SRAM_NETS_VIEWS) --report $(BE_DIR)/reports/sram_read_nets.txt

# Load of the SRAM read-data nets at slow: the faulty cases must be rejected, the good ones pass
# The flow's SPEF files of the slow corner carry sign-off's factor in their capacitance unit already.
SRAM_NETS_DIR := $(BUILD)/sram_nets
SRAM_NETS_CASES := tests/cases/sram_nets
SRAM_NETS_VIEWS := $(addprefix --lef ,$(CELL_LEFS)) --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --liberty $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
  --liberty $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: sram-nets-cases sram-nets-place
sram-nets-cases:
	@echo "sram-nets: the faulty case must be rejected"
	mkdir -p $(SRAM_NETS_DIR)
	! python3 scripts/sram_read_nets.py --def $(SRAM_NETS_CASES)/faults.def --spef $(SRAM_NETS_CASES)/faults.spef \
	  --corner-scale 1.12 $(SRAM_NETS_VIEWS) --report $(SRAM_NETS_DIR)/faults.txt
	grep -qF "FAIL u_buffer.g_bank[0].u_sram.u_macro: 1 read-data net over" $(SRAM_NETS_DIR)/faults.txt
	grep -qF "FAIL u_solver.g_bank[0].u_bank.u_macro: A_DOUT[0] net u_solver.g_bank[0].u_bank._000_ has no parasitics" \
	  $(SRAM_NETS_DIR)/faults.txt
	! python3 scripts/sram_read_nets.py --def $(SRAM_NETS_CASES)/faults.def $(SRAM_NETS_VIEWS) \
	  --report $(SRAM_NETS_DIR)/faults_placed.txt
	grep -qF "FAIL u_buffer.g_bank[0].u_sram.u_macro: 1 read-data net over" $(SRAM_NETS_DIR)/faults_placed.txt
	python3 scripts/sram_read_nets.py --def $(SRAM_NETS_CASES)/good.def --spef $(SRAM_NETS_CASES)/good.spef \
	  --corner-scale 1.12 $(SRAM_NETS_VIEWS)
	python3 scripts/sram_read_nets.py --def $(SRAM_NETS_CASES)/good.def $(SRAM_NETS_VIEWS)

# Half-perimeter estimate on the placed design
sram-nets-place: $(PNR_DIR)/placed.def sram-nets-cases
	python3 scripts/sram_read_nets.py --def $< $(SRAM_NETS_VIEWS) --report $(PNR_DIR)/reports/sram_read_nets.txt

# Current through each supply feed point, from a whole sign-off run's IR check and its power figure
# The cases of tests/cases/feed_currents/ must be rejected first: a point that no current leaves, a line that cannot be
# read, and points that deliver too little of the rail's current.
FEED_CONFIG ?= $(CONFIG)
FEED_RUN ?= $(BUILD)/signoff
FEED_OUT ?= $(BE_DIR)/reports/feed_currents.tsv
FEED_CASES := tests/cases/feed_currents

FEED_FAULTS = $(BUILD)/feed_currents_cases

.PHONY: feed-currents feed-currents-cases
feed-currents-cases:
	@echo "feed-currents: the faulty cases must be rejected"
	mkdir -p $(FEED_FAULTS)
	for case in no_current bad_line; do \
	  ! python3 scripts/feed_currents.py --config $(FEED_CASES)/config.toml --ir $(FEED_CASES)/$$case \
	    --out $(FEED_FAULTS)/$$case.tsv > $(FEED_FAULTS)/$$case.txt || exit 1; \
	  grep -q "^feed_currents: FAIL" $(FEED_FAULTS)/$$case.txt || exit 1; \
	done
	! python3 scripts/feed_currents.py --config $(FEED_CASES)/config.toml --ir $(FEED_CASES)/good --total-ma 10 \
	  --out $(FEED_FAULTS)/short.tsv > $(FEED_FAULTS)/short.txt
	grep -q "^feed_currents: FAIL VDD: the points deliver 4.50 mA" $(FEED_FAULTS)/short.txt
	python3 scripts/feed_currents.py --config $(FEED_CASES)/config.toml --ir $(FEED_CASES)/good --total-ma 4.6 \
	  --out $(FEED_FAULTS)/good.tsv > $(FEED_FAULTS)/good.txt
	grep -q "^VDD	all	all	3	4.50	5.63$$" $(FEED_FAULTS)/good.tsv

feed-currents: feed-currents-cases
	@echo "feed-currents: the run's feed points"
	mkdir -p $(dir $(FEED_OUT))
	python3 scripts/feed_currents.py --config $(FEED_CONFIG) --ir $(FEED_RUN)/ir --report $(FEED_RUN)/report.json \
	  --out $(FEED_OUT)

# Clock insertion delay at the registers, from a whole sign-off run's timing of the functional mode
# The cases of tests/cases/clock_insertion/ must be rejected first: a clock without sinks and an unread arrival.
CLOCK_RUN ?= $(BUILD)/signoff
CLOCK_OUT ?= $(BE_DIR)/reports/clock_insertion.tsv
CLOCK_CASES := tests/cases/clock_insertion
CLOCK_FAULTS = $(BUILD)/clock_insertion_cases
CLOCK_INSERTION = python3 scripts/clock_insertion.py --clocks core_clk reg_clk

.PHONY: clock-insertion clock-insertion-cases
clock-insertion-cases:
	@echo "clock-insertion: the faulty cases must be rejected"
	mkdir -p $(CLOCK_FAULTS)
	for case in no_reg_clk bad_arrival; do \
	  ! $(CLOCK_INSERTION) --timing $(CLOCK_CASES)/$$case --corners slow --out $(CLOCK_FAULTS)/$$case.tsv \
	    > $(CLOCK_FAULTS)/$$case.txt || exit 1; \
	  grep -q "^clock_insertion: FAIL" $(CLOCK_FAULTS)/$$case.txt || exit 1; \
	done
	$(CLOCK_INSERTION) --timing $(CLOCK_CASES)/good --corners slow --out $(CLOCK_FAULTS)/good.tsv > $(CLOCK_FAULTS)/good.txt
	grep -q "^slow	core_clk	2	2.000	2.200	2.400$$" $(CLOCK_FAULTS)/good.tsv

clock-insertion: clock-insertion-cases
	@echo "clock-insertion: the run's registers"
	mkdir -p $(dir $(CLOCK_OUT))
	$(CLOCK_INSERTION) --timing $(CLOCK_RUN)/timing --corners slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C \
	  --out $(CLOCK_OUT)

# Slack gate of the placement, against signoff/pending
.PHONY: check-place-slack
check-place-slack: $(PNR_DIR)/placed.def
	@echo "check-place-slack: a summary with a missing scene must be rejected"
	head -3 $(PNR_DIR)/reports/place_summary.txt > $(PNR_DIR)/reports/place_summary_cut.txt
	! python3 scripts/check_slack.py $(PNR_DIR)/reports/place_summary_cut.txt --stage place
	python3 scripts/check_slack.py $(PNR_DIR)/reports/place_summary.txt --stage place

# Continuous integration: the checks that every landing runs
ci: model-test function
	$(MAKE) synth cells THREADS=8
	$(MAKE) place THREADS=8
	$(MAKE) check-place-slack check-floorplan sram-nets-place early
	$(MAKE) eco THREADS=8
	$(MAKE) check-route
	$(MAKE) equiv NETLIST=$(BE_DIR)/8_eco.def THREADS=8
	$(MAKE) xcheck
	$(MAKE) scan-sim NETLIST=$(BE_DIR)/8_eco.def
	$(MAKE) collision-sim
	$(MAKE) mbist-sim NETLIST=$(BE_DIR)/8_eco.def
	$(MAKE) finish THREADS=8
	$(MAKE) feed-currents-cases clock-insertion-cases
	@echo "ci: 19 passed, 0 failed"

# Sign-off: the level from a clean build to GDS and views, the project's own scripts, the whole
# sign-off run of signoff/harbor_eq.toml, and then the checklist and the comparison of the flow's timing, which take
# figures from that run, and the reset check on the final netlist
# The fill comparison and the workload at 8 lanes run one after the other beside the sign-off run, whose DRC
# takes most of its two hours; their output goes to $(BUILD)/signoff_side.log, and either failing fails the target.
# RECORD=--record renews the harbor_eq rows of runs/signoff.csv, the figures that the record check compares with.
.PHONY: signoff
signoff:
	$(MAKE) synth cells THREADS=8
	$(MAKE) place THREADS=8
	$(MAKE) check-place-slack check-floorplan sram-nets-place
	$(MAKE) finish THREADS=8
	$(MAKE) check-route
	$(MAKE) views
	$(MAKE) xcheck
	$(MAKE) scan-sim NETLIST=$(BE_DIR)/9_final.def
	$(MAKE) collision-sim
	$(MAKE) mbist-sim NETLIST=$(BE_DIR)/9_final.def
	$(MAKE) equiv NETLIST=$(BE_DIR)/9_final.def THREADS=8
	status=0; \
	  { $(MAKE) fill-timing THREADS=4 && tests/run_lanes.sh 8; } > $(BUILD)/signoff_side.log 2>&1 & side=$$!; \
	  signoff run $(CONFIG) -j 8 --out $(BUILD)/signoff $(RECORD) || status=$$?; \
	  wait $$side || { echo "signoff: fill-timing or the 8-lane workload failed, see $(BUILD)/signoff_side.log"; status=1; }; \
	  tail -n 25 $(BUILD)/signoff_side.log; \
	  $(MAKE) checklist correlate || status=1; \
	  $(MAKE) xcheck-netlist NETLIST=$(BE_DIR)/9_final.def || status=1; exit $$status

# Equivalence of a netlist or DEF with the RTL
NETLIST ?= $(SYNTH_DIR)/harbor_eq.v

.PHONY: equiv
equiv:
	$(EQUIV_STEPS)

# The flow's endpoint slack against the sign-off run's on the same layout, 20 worst endpoints of each mode,
# corner and check; a list without a scene must be rejected
.PHONY: correlate
correlate:
	@echo "correlate: a list without the fast scenes must be rejected"
	grep -v '_fast' $(BE_DIR)/reports/final_endpoints.tsv > $(BE_DIR)/reports/final_endpoints_cut.tsv
	! python3 scripts/correlate.py --flow $(BE_DIR)/reports/final_endpoints_cut.tsv --signoff $(BUILD)/signoff/timing \
	  --report $(BE_DIR)/reports/correlation_cut.tsv
	python3 scripts/correlate.py --flow $(BE_DIR)/reports/final_endpoints.tsv --signoff $(BUILD)/signoff/timing \
	  --report $(BE_DIR)/reports/correlation.tsv

# Pictures of the final layout for the run records: each unit's cells shaded with fill, decap and taps left
# out, and the congestion of the routing stage's global routes
.PHONY: run-images
run-images: $(BE_DIR)/9_final.def
	python3 scripts/unit_map.py $< $(addprefix --lef ,$(CELL_LEFS)) --png $(BE_DIR)/units.png
	python3 scripts/congestion_map.py $(BE_DIR)/reports/global_route_congestion.rpt --floorplan $(PNR_DIR)/floorplan.json \
	  --png $(BE_DIR)/congestion.png

# Timing with and without the metal fill, extracted and timed as sign-off does
# The fill goes in as shapes of a grounded net, since the extraction skips a DEF's fill section, so the change
# it gives is an upper bound for floating fill.
FILL_DIR := $(BUILD)/fill_timing
FILL_RUNS := $(foreach layout,unfilled filled,$(foreach mode,func scan_shift mbist,$(foreach corner,slow fast,$(layout)_$(mode)_$(corner))))
FILL_FLOW := flow/fill_timing.tcl flow/settings.tcl flow/parasitics.tcl

.PHONY: fill-timing
fill-timing: $(addprefix $(FILL_DIR)/,$(addsuffix .tsv,$(FILL_RUNS))) scripts/fill_timing.py
	set -o pipefail; python3 scripts/fill_timing.py --dir $(FILL_DIR) | tee $(FILL_DIR)/summary.txt

$(FILL_DIR)/9_final_filled.def: $(BE_DIR)/harbor_eq.gds scripts/fill_def.py scripts/gds_fill.py
	mkdir -p $(FILL_DIR)
	$(BE_PYTHON) scripts/fill_def.py --def $(BE_DIR)/9_final.def --gds $< \
	  --unfilled-gds $(BE_DIR)/9_final_unfilled.gds --out $@

$(FILL_DIR)/unfilled_fast.spef: $(BE_DIR)/harbor_eq.gds $(FILL_FLOW)
	mkdir -p $(FILL_DIR)
	set -o pipefail; BE_BUILD_DIR=$(BE_DIR) FILL_BUILD_DIR=$(FILL_DIR) FILL_STEP=extract FILL_LAYOUT=unfilled \
	  FILL_DEF=$(BE_DIR)/9_final.def $(OPENROAD) -threads $(THREADS) flow/fill_timing.tcl 2>&1 | tee $(FILL_DIR)/extract_unfilled.log

$(FILL_DIR)/filled_fast.spef: $(FILL_DIR)/9_final_filled.def $(FILL_FLOW)
	set -o pipefail; BE_BUILD_DIR=$(BE_DIR) FILL_BUILD_DIR=$(FILL_DIR) FILL_STEP=extract FILL_LAYOUT=filled \
	  FILL_DEF=$< $(OPENROAD) -threads $(THREADS) flow/fill_timing.tcl 2>&1 | tee $(FILL_DIR)/extract_filled.log

# Each run times one layout in one mode at one corner, so that make -j4 runs four at a time
$(FILL_DIR)/%.tsv: $(FILL_DIR)/unfilled_fast.spef $(FILL_DIR)/filled_fast.spef $(FILL_FLOW) $(wildcard constraints/*.sdc)
	BE_BUILD_DIR=$(BE_DIR) FILL_BUILD_DIR=$(FILL_DIR) FILL_STEP=time FILL_RUN=$* $(OPENROAD) flow/fill_timing.tcl \
	  > $(FILL_DIR)/$*.log 2>&1 || { tail -5 $(FILL_DIR)/$*.log; exit 1; }
	grep "fill timing:" $(FILL_DIR)/$*.log

