# Revision 1: metal-only ECO on release 1.0's final database

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_BE := $(ECO_DIR)/be
ECO_CONFIG := signoff/harbor_eq_eco.toml

.PHONY: eco-src
eco-src: $(ECO_SRC)/design.json

# Apply the patches to a copy of the RTL and the testbench
$(ECO_SRC)/design.json: design.json $(RTL) $(wildcard tb/*.sv) $(ECO_PATCHES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-src: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; \
	  d["bench"]["files"] = [sys.argv[1] + "/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1] + "/design.json", "w"), indent=2)' $(ECO_SRC)

# Netlist of the patched RTL, which the sign-off equivalence check compares the changed layout with
.PHONY: eco-synth
eco-synth: $(ECO_DIR)/synth/harbor_eq.v

$(ECO_DIR)/synth/harbor_eq.v: $(ECO_SRC)/design.json constraints/func.sdc tools/synth.tcl tools/tools.mk
	mkdir -p $(ECO_DIR)/synth
	$(SYNTH) $@ constraints/func.sdc $(ECO_RTL)

# Connections of the spare cells on release 1.0's final DEF, which its GDS rule makes; the changed nets lose their wiring
$(ECO_BE)/eco_connected.def: $(BE_DIR)/harbor_eq.gds eco/connections.txt scripts/eco_connect.py tests/cases/eco/faults.txt
	mkdir -p $(ECO_BE)/reports $(ECO_BE)/faults
	@echo "eco-connect: the faulty changes must be refused"
	! python3 scripts/eco_connect.py --def $(BE_DIR)/9_final.def --changes tests/cases/eco/faults.txt \
	  --chains $(BE_DIR)/reports/scan_chains.txt --out $(ECO_BE)/faults/connected.def \
	  --nets $(ECO_BE)/faults/eco_nets.txt --out-chains $(ECO_BE)/faults/scan_chains.txt > $(ECO_BE)/faults/connect.txt
	grep -q "FAIL spare_75_nor2_2/A is on spare_75_low, not on spare_74_low" $(ECO_BE)/faults/connect.txt
	grep -q "FAIL no instance spare_9999_nor2_2" $(ECO_BE)/faults/connect.txt
	test ! -f $(ECO_BE)/faults/connected.def
	python3 scripts/eco_connect.py --def $(BE_DIR)/9_final.def --changes eco/connections.txt \
	  --chains $(BE_DIR)/reports/scan_chains.txt --out $@ --nets $(ECO_BE)/reports/eco_nets.txt \
	  --out-chains $(ECO_BE)/reports/scan_chains.txt

# Equivalence of a netlist or DEF of the change with the patched RTL (NETLIST, by default the changed layout)
ECO_NETLIST ?= $(ECO_BE)/9_final.def

.PHONY: eco-equiv eco-equiv-release
eco-equiv: $(ECO_SRC)/design.json
	$(MAKE) equiv NETLIST=$(ECO_NETLIST) RTL="$(ECO_RTL)"

# Against release 1.0's RTL the proof must fail at the interrupt or the read data, and pass with both left out
eco-equiv-release:
	$(MAKE) equiv-differs NETLIST=$(ECO_NETLIST) EQUIV_NAME=eco_against_release EQUIV_EXPECT="reg_irq reg_rdata"
	$(MAKE) equiv NETLIST=$(ECO_NETLIST) EQUIV_NAME=eco_against_release_rest EQUIV_SCAN_OUTPUTS="test_scan_out reg_irq reg_rdata"

# GDS of the ECO: the routed DEF merged as in the release, and release 1.0's fill redone around the changed nets
# The changed nets join release 1.0's near-critical nets, so that the new fill keeps the wider clearance from them.
.PHONY: eco-gds
eco-gds: $(ECO_BE)/harbor_eq.gds

$(ECO_BE)/9_final_unfilled.gds: $(ECO_BE)/9_final.def scripts/gds_merge.py
	$(BE_PYTHON) scripts/gds_merge.py --def $< --map $(PLATFORM_DIR)/sg13g2.map \
	  --allow-empty 'RM_IHPSG13_[12]P_BITKIT_' --out $@ --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  $(addprefix --lef ,$(CELL_LEFS)) --gds $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	  --gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds --gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

$(ECO_BE)/reports/fill_clear_nets.txt: $(BE_DIR)/reports/fill_clear_nets.txt $(ECO_BE)/reports/eco_nets.txt
	sort -u $^ > $@

$(ECO_BE)/fill_clear_wires.gds: $(ECO_BE)/9_final.def $(ECO_BE)/reports/fill_clear_nets.txt scripts/critical_wires.py
	$(BE_PYTHON) scripts/critical_wires.py --def $< --map $(PLATFORM_DIR)/sg13g2.map \
	  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(addprefix --lef ,$(CELL_LEFS)) \
	  --nets $(ECO_BE)/reports/fill_clear_nets.txt --out $@

ECO_FILL = $(BE_PYTHON) scripts/eco_fill.py --release-def $(BE_DIR)/9_final.def \
  --nets $(ECO_BE)/reports/eco_nets.txt --gds $(ECO_BE)/9_final_unfilled.gds --release-gds $(BE_DIR)/harbor_eq.gds \
  --keep-clear $(ECO_BE)/fill_clear_wires.gds --map $(PLATFORM_DIR)/sg13g2.map \
  --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(addprefix --lef ,$(CELL_LEFS)) \
  --macro RM_IHPSG13_1P_256x48_c2_bm_bist --macro RM_IHPSG13_2P_256x32_c2_bm_bist --jobs $(THREADS)

# The faulty copy lengthens one wire of the first unlisted net by 0.2 um
$(ECO_BE)/harbor_eq.gds: $(ECO_BE)/9_final.def $(ECO_BE)/9_final_unfilled.gds $(ECO_BE)/fill_clear_wires.gds \
    $(ECO_BE)/reports/eco_nets.txt $(BE_DIR)/9_final.def $(BE_DIR)/harbor_eq.gds scripts/eco_fill.py scripts/gds_fill.py
	@echo "eco-gds: a wire changed outside the listed nets must be rejected"
	rm -rf $(ECO_BE)/fill_faults
	mkdir -p $(ECO_BE)/fill_faults
	awk 'NR == FNR { listed[$$1] = 1; next } /^NETS / { nets = 1 } nets && $$1 == "-" { name = $$2 } \
	  nets && !done && !(name in listed) && $$1 == "NEW" && $$7 == "(" && $$9 == "*" { $$8 += 200; done = 1 } \
	  { print }' $(ECO_BE)/reports/eco_nets.txt $(ECO_BE)/9_final.def > $(ECO_BE)/fill_faults/9_final.def
	! $(ECO_FILL) --def $(ECO_BE)/fill_faults/9_final.def --report $(ECO_BE)/fill_faults/eco_fill.txt \
	  --out $(ECO_BE)/fill_faults/harbor_eq.gds > $(ECO_BE)/fill_faults/eco_fill.log 2>&1
	grep -q "FAIL wires on layer .* changed outside the listed nets" $(ECO_BE)/fill_faults/eco_fill.log \
	  || { echo "eco-gds: the changed wire was not caught"; exit 1; }
	rm -f $(ECO_BE)/fill_faults/9_final.def
	@echo "eco-gds: the fill of the ECO"
	set -o pipefail; $(ECO_FILL) --def $(ECO_BE)/9_final.def --report $(ECO_BE)/reports/eco_fill.txt --out $@ 2>&1 \
	  | tee $(ECO_BE)/eco_fill.log

# Timing of the planned connections on placement estimates, before the change is routed
.PHONY: eco-plan-timing
eco-plan-timing: $(ECO_BE)/eco_connected.def flow/eco_timing.tcl eco/timing_endpoints.txt $(BE_STAGE)
	set -o pipefail; $(BE_ENV) BE_BUILD_DIR=$(ECO_BE) ECO_TIMING_STEP=plan ECO_TIMING_DEF=$< \
	  ECO_TIMING_ENDPOINTS=eco/timing_endpoints.txt $(PNR) flow/eco_timing.tcl 2>&1 | tee $(ECO_BE)/eco_plan_timing.log

# Timing of the routed change on the flow's extraction, and the clock arrivals that the checklist reads
.PHONY: eco-timing
eco-timing: $(ECO_BE)/9_final.def flow/eco_timing.tcl eco/timing_endpoints.txt scripts/clock_report.tcl $(BE_STAGE)
	set -o pipefail; $(BE_ENV) BE_BUILD_DIR=$(ECO_BE) ECO_TIMING_STEP=routed ECO_TIMING_DEF=$< \
	  ECO_TIMING_ENDPOINTS=eco/timing_endpoints.txt $(PNR) flow/eco_timing.tcl 2>&1 | tee $(ECO_BE)/eco_timing.log

# GDS layers against release 1.0: the faulty pair must be rejected and the metal-only pair pass
GDS_COMPARE_CASES := $(BUILD)/gds_compare_cases

.PHONY: gds-compare gds-compare-cases
gds-compare-cases:
	@echo "gds-compare: the pair with a changed Activ shape must be rejected"
	$(BE_PYTHON) tests/cases/gds_compare/make_pairs.py $(GDS_COMPARE_CASES)
	! $(BE_PYTHON) scripts/gds_compare.py $(GDS_COMPARE_CASES)/release.gds $(GDS_COMPARE_CASES)/base_layer.gds \
	  --report $(GDS_COMPARE_CASES)/base_layer.txt
	grep -q "^FAIL	layers below Metal1 or outside the metal stack differ: Activ.drawing 1/0;" $(GDS_COMPARE_CASES)/base_layer.txt
	grep -q "^Metal2.drawing	10/0	metal	differs" $(GDS_COMPARE_CASES)/base_layer.txt
	grep -q "^TopMetal1	unchanged" $(GDS_COMPARE_CASES)/base_layer.txt
	@echo "gds-compare: the metal-only pair must pass"
	$(BE_PYTHON) scripts/gds_compare.py $(GDS_COMPARE_CASES)/release.gds $(GDS_COMPARE_CASES)/metal.gds \
	  --report $(GDS_COMPARE_CASES)/metal.txt
	grep -q "^GatPoly.drawing	5/0	base	identical" $(GDS_COMPARE_CASES)/metal.txt
	grep -q "^Via1.drawing	19/0	metal	differs" $(GDS_COMPARE_CASES)/metal.txt
	grep -q "^TopMetal1	changed" $(GDS_COMPARE_CASES)/metal.txt

gds-compare: $(BE_DIR)/harbor_eq.gds $(ECO_DIR)/be/harbor_eq.gds gds-compare-cases
	mkdir -p $(ECO_DIR)/be/reports
	$(BE_PYTHON) scripts/gds_compare.py $(BE_DIR)/harbor_eq.gds $(ECO_DIR)/be/harbor_eq.gds --jobs $(THREADS) \
	  --report $(ECO_DIR)/be/reports/gds_compare.txt

# Routing of the changed nets, spliced into the connected DEF with every other line kept
# The router moves neighbouring wires to make way, so it runs on a scratch copy in which every other net's wiring
# is special wiring, and only the changed nets' wiring is taken back. The faulty copy must fail both comparisons.
ECO_ROUTE_ENV = $(BE_ENV) BE_BUILD_DIR=$(ECO_BE) ECO_ROUTE_HOOKS=tools/eco_route_hooks.tcl
ECO_ROUTE_CHECK = python3 scripts/eco_splice.py check --before $(ECO_BE)/eco_connected.def \
  --release $(BE_DIR)/9_final.def --nets $(ECO_BE)/reports/eco_nets.txt

.PHONY: eco-route
eco-route: $(ECO_BE)/9_final.def

$(ECO_BE)/9_final.def: $(ECO_BE)/eco_connected.def flow/eco_route.tcl flow/settings.tcl tools/eco_route_hooks.tcl \
    scripts/eco_splice.py
	rm -f $@ $(ECO_BE)/9_final.odb $(ECO_BE)/eco_routed.def $(ECO_BE)/eco_spliced.def
	set -o pipefail; $(ECO_ROUTE_ENV) ECO_ROUTE_STEP=route $(PNR) flow/eco_route.tcl 2>&1 | tee $(ECO_BE)/eco_route.log
	python3 scripts/eco_splice.py splice --input $< --routed $(ECO_BE)/eco_routed.def \
	  --nets $(ECO_BE)/reports/eco_nets.txt --run $(ECO_BE)/reports/eco_route_run.txt \
	  --output $(ECO_BE)/eco_spliced.def --report $(ECO_BE)/reports/eco_route.txt
	@echo "eco-route: the faulty copy must be rejected"
	rm -rf $(ECO_BE)/faults
	mkdir -p $(ECO_BE)/faults/reports
	cp $(ECO_BE)/reports/eco_nets.txt $(ECO_BE)/faults/reports/
	python3 scripts/eco_splice.py plant --after $(ECO_BE)/eco_spliced.def --nets $(ECO_BE)/reports/eco_nets.txt \
	  --output $(ECO_BE)/faults/eco_spliced.def
	! $(ECO_ROUTE_CHECK) --after $(ECO_BE)/faults/eco_spliced.def > $(ECO_BE)/faults/check.txt
	for fault in "instances: 1 moved" "1 turned" "1 resized or swapped" "held nets: 1 differ" \
	  "changed nets: .* is unrouted" "release nets: 1 unlisted nets differ"; do \
	  grep -q "^eco_check: FAIL .*$$fault" $(ECO_BE)/faults/check.txt || { echo "eco-route: $$fault not caught"; exit 1; }; \
	done
	! $(ECO_ROUTE_ENV) BE_BUILD_DIR=$(ECO_BE)/faults ECO_ROUTE_STEP=final $(PNR) flow/eco_route.tcl \
	  > $(ECO_BE)/faults/final.log 2>&1
	grep -q "the final database fails: [1-9][0-9]* wiring faults, .* [1-9][0-9]* design rule violations" \
	  $(ECO_BE)/faults/final.log || { echo "eco-route: the faulty wiring was not caught"; exit 1; }
	rm -f $(ECO_BE)/faults/eco_spliced.def
	@echo "eco-route: the spliced DEF against its input and release 1.0"
	$(ECO_ROUTE_CHECK) --after $(ECO_BE)/eco_spliced.def --report $(ECO_BE)/reports/eco_route.txt
	set -o pipefail; $(ECO_ROUTE_ENV) ECO_ROUTE_STEP=final $(PNR) flow/eco_route.tcl 2>&1 \
	  | tee $(ECO_BE)/eco_route_final.log
	mv $(ECO_BE)/eco_spliced.def $@

# Revision 1 from release 1.0's database: connections, routing and GDS, then the views, the own checks on the
# changed netlist, the whole sign-off run of its configuration and the checklist
.PHONY: metal-eco eco-views eco-checks eco-signoff eco-ci
metal-eco: $(ECO_BE)/harbor_eq.gds

# Hand-off views of the changed layout, with the LEF equal to release 1.0's pin for pin
# The database read from the DEF lists the supply pins first, so the LEF is compared pin by pin, not byte by byte.
# A copy with one supply pin's shape moved by 0.1 um must be rejected first.
eco-views: $(ECO_BE)/harbor_eq.gds
	$(MAKE) views VIEW_BE=$(ECO_BE) CONFIG=$(ECO_CONFIG)
	@echo "eco-views: a LEF with a moved pin shape must be rejected"
	awk '/^ *PIN VDD/ {pin = 1} pin && /RECT/ && !done {$$3 = sprintf("%.2f", $$3 + 0.1); done = 1} {print}' \
	  $(ECO_BE)/views/harbor_eq.lef > $(ECO_BE)/views/faults/harbor_eq_moved_pin.lef
	! python3 scripts/lef_compare.py $(BE_DIR)/views/harbor_eq.lef $(ECO_BE)/views/faults/harbor_eq_moved_pin.lef \
	  > $(ECO_BE)/views/faults/lef_compare.txt
	grep -q "^lef_compare: FAIL 1 pins differ, first \['VDD'\]" $(ECO_BE)/views/faults/lef_compare.txt
	set -o pipefail; python3 scripts/lef_compare.py $(BE_DIR)/views/harbor_eq.lef $(ECO_BE)/views/harbor_eq.lef \
	  | tee $(ECO_BE)/views/lef_compare.txt

# Own checks on the changed netlist: equivalence both ways, scan shift, memory BIST and the GDS layers
eco-checks: $(ECO_BE)/harbor_eq.gds eco-synth
	$(MAKE) eco-equiv eco-equiv-release
	$(MAKE) scan-sim NETLIST=$(ECO_BE)/9_final.def CHAINS=$(ECO_BE)/reports/scan_chains.txt SIM_DIR=$(ECO_DIR)/sim
	$(MAKE) mbist-sim NETLIST=$(ECO_BE)/9_final.def SIM_DIR=$(ECO_DIR)/sim
	$(MAKE) gds-compare

# The whole change from release 1.0's database, with its sign-off run; RECORD=--record renews its figures
# The reset check on the changed netlist runs last, because it fails on test_scan_out as on release 1.0's.
eco-signoff: eco-src
	$(MAKE) metal-eco THREADS=8
	$(MAKE) eco-views
	$(MAKE) eco-timing THREADS=8
	$(MAKE) eco-checks THREADS=8
	status=0; signoff run $(ECO_CONFIG) -j 8 --out $(ECO_DIR)/signoff $(RECORD) || status=$$?; \
	  $(MAKE) eco-checklist || status=1; \
	  $(MAKE) xcheck-netlist NETLIST=$(ECO_BE)/9_final.def SIM_DIR=$(ECO_DIR)/sim || status=1; exit $$status

# Slack of the changed endpoints and of every scene, from release 1.0's whole sign-off run and the change's
.PHONY: eco-slack
eco-slack:
	python3 scripts/eco_slack_table.py --before $(BUILD)/signoff/timing --after $(ECO_DIR)/signoff/timing \
	  --endpoints eco/timing_endpoints.txt --out $(ECO_BE)/reports/eco_slack.tsv

# Feed-point currents of the change's whole sign-off run
.PHONY: eco-feed-currents
eco-feed-currents:
	$(MAKE) feed-currents FEED_CONFIG=$(ECO_CONFIG) FEED_RUN=$(ECO_DIR)/signoff FEED_OUT=$(ECO_BE)/reports/feed_currents.tsv

# Clock insertion delay at the registers in the change's whole sign-off run
.PHONY: eco-clock-insertion
eco-clock-insertion:
	$(MAKE) clock-insertion CLOCK_RUN=$(ECO_DIR)/signoff CLOCK_OUT=$(ECO_BE)/reports/clock_insertion.tsv

# Checklist on the changed database and GDS, with the sign-off report of the change
.PHONY: eco-checklist
eco-checklist:
	$(MAKE) checklist CHECKLIST_BE=$(ECO_BE) CHECKLIST_SIGNOFF=$(ECO_DIR)/signoff/report.json

# The change in CI: its bench, its routing stage and its equivalence proofs, on the routed release database
eco-ci: eco-src
	mkdir -p $(ECO_DIR)/ci
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(ECO_DIR)/ci/function
	$(MAKE) eco-route THREADS=8
	$(MAKE) eco-synth THREADS=8
	$(MAKE) eco-equiv eco-equiv-release THREADS=8
	$(MAKE) scan-sim NETLIST=$(ECO_BE)/9_final.def CHAINS=$(ECO_BE)/reports/scan_chains.txt SIM_DIR=$(ECO_DIR)/sim

# Picture of the changed wiring for the run record, which runs/images/eco_revision1.png is a copy of
.PHONY: eco-image
eco-image: $(ECO_BE)/9_final.def scripts/eco_image.py
	python3 scripts/eco_image.py --def $< --nets $(ECO_BE)/reports/eco_nets.txt --clusters 10,52,73,74,75,96 \
	  --window 350,0,1650,900 --scale 1.5 $(addprefix --lef ,$(filter $(SRAM_DIR)/%,$(CELL_LEFS))) --png $(ECO_BE)/eco_wiring.png

# Revision 1's products against another build of them (REFERENCE, a build folder): the netlists, DEFs, chains and
# views byte for byte, and both GDS files record for record with their dates left out (scripts/gds_same.py)
# The GDS cases must be judged first: a copy with other dates passes, a copy with one point moved fails.
ECO_PRODUCTS := eco/synth/harbor_eq.v eco/be/eco_connected.def eco/be/eco_routed.def eco/be/9_final.def \
  eco/be/reports/eco_nets.txt eco/be/reports/scan_chains.txt eco/be/reports/eco_fill.txt eco/be/views/harbor_eq.lef \
  eco/be/views/harbor_eq_slow.lib eco/be/views/harbor_eq_typ.lib eco/be/views/harbor_eq_fast.lib \
  eco/be/views/harbor_eq_slow.spef eco/be/views/harbor_eq_typ.spef eco/be/views/harbor_eq_fast.spef \
  eco/be/views/harbor_eq_func.sdc eco/be/views/harbor_eq_mbist.sdc eco/be/views/harbor_eq_scan_shift.sdc \
  eco/be/views/harbor_eq.v eco/be/views/harbor_eq_power.v
GDS_SAME_CASES := $(BUILD)/gds_same_cases

.PHONY: gds-same-cases eco-compare
gds-same-cases:
	@echo "gds-same: a copy with other dates must pass and a copy with a moved point must fail"
	python3 tests/cases/gds_same/make_cases.py $(GDS_SAME_CASES)
	python3 scripts/gds_same.py $(GDS_SAME_CASES)/reference.gds $(GDS_SAME_CASES)/dated.gds
	! python3 scripts/gds_same.py $(GDS_SAME_CASES)/reference.gds $(GDS_SAME_CASES)/moved.gds \
	  > $(GDS_SAME_CASES)/moved.txt
	grep -q "^gds_same: FAIL record 10: XY at byte 116 differs" $(GDS_SAME_CASES)/moved.txt

eco-compare: gds-same-cases
	@test -n "$(REFERENCE)" || { echo "eco-compare: give REFERENCE, the build folder to compare with"; exit 1; }
	mkdir -p $(ECO_DIR)/compare
	cd $(REFERENCE) && sha256sum $(ECO_PRODUCTS) > $(abspath $(ECO_DIR))/compare/reference.sha256
	set -o pipefail; cd $(BUILD) && sha256sum --strict -c $(abspath $(ECO_DIR))/compare/reference.sha256 \
	  | tee $(abspath $(ECO_DIR))/compare/products.txt
	set -o pipefail; python3 scripts/gds_same.py $(REFERENCE)/eco/be/harbor_eq.gds $(ECO_BE)/harbor_eq.gds \
	  | tee $(ECO_DIR)/compare/gds.txt
	set -o pipefail; python3 scripts/gds_same.py $(REFERENCE)/be/harbor_eq.gds $(BE_DIR)/harbor_eq.gds \
	  | tee $(ECO_DIR)/compare/release_gds.txt
