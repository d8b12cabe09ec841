# Simulation targets

SIM_DIR ?= $(BUILD)/sim
SIM_THREADS ?= 2
SIM_RUN = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_MACROS = $(addprefix $(SIM_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
SIM_DEFINES = $(shell python3 -c 'import json; print(" ".join("+define+" + d for d in json.load(open("design.json"))["defines"]))')

# Netlists run from X on the kit's cell models, with their specify blocks off
SIM_GATES = $(SIM_RUN) -nospecify

# Scan shift: NETLIST is a stitched netlist or DEF, CHAINS the stitching report
SCAN_DIR = $(SIM_DIR)/scan
SCAN_NETLIST = $(if $(filter command line environment override,$(origin NETLIST)),$(NETLIST),$(BE_DIR)/harbor_eq.v)
CHAINS ?= $(BE_DIR)/reports/scan_chains.txt
SCAN_VERILOG = $(if $(filter %.def,$(SCAN_NETLIST)),$(SCAN_DIR)/netlist.v,$(SCAN_NETLIST))
SCAN_FAULTS = tests/cases/scan/faults.txt
SCAN_LENGTHS = $$(awk '$$1 == "chain" {printf "+length%d=%d +clock%d=%s ", $$2, $$6, $$2, $$4}' $(1))
SCAN_SIM = $(SIM_GATES) --top scan_shift_tb -f $(1)/files.f $(call SCAN_LENGTHS,$(2))

.PHONY: scan-sim
scan-sim:
	@test -f $(SCAN_NETLIST) || { echo "scan-sim: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(CHAINS) || { echo "scan-sim: no chain report $(CHAINS)"; exit 1; }
	mkdir -p $(SCAN_DIR)/faults
	if [[ $(SCAN_NETLIST) == *.def ]]; then \
	  echo "scan-sim: writing $(SCAN_NETLIST) as a netlist"; \
	  NETLIST_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(CELL_LEFS)" NETLIST_DEF=$(SCAN_NETLIST) \
	    NETLIST_VERILOG=$(SCAN_VERILOG) $(OPENROAD) scripts/def_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 \
	    || { tail -5 $(SCAN_DIR)/netlist.log; exit 1; }; \
	fi
	@echo "scan-sim: the chains of $(SCAN_FAULTS) must fail, and only those"
	python3 scripts/scan_faults.py --netlist $(SCAN_VERILOG) --chains $(CHAINS) --faults $(SCAN_FAULTS) --out $(SCAN_DIR)/faults
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(SCAN_DIR)/faults/netlist.v tb/scan_shift_tb.sv > $(SCAN_DIR)/faults/files.f
	start=$$SECONDS; $(call SCAN_SIM,$(SCAN_DIR)/faults,$(SCAN_DIR)/faults/scan_chains.txt) > $(SCAN_DIR)/faults/sim.log 2>&1; \
	  status=$$?; echo "scan-sim: faulty netlist exit $$status in $$((SECONDS - start)) s"; \
	  grep '^scan: \(PASS\|FAIL\) chain' $(SCAN_DIR)/faults/sim.log; \
	  grep '^scan: \(PASS\|FAIL\) chain' $(SCAN_DIR)/faults/sim.log | cut -d, -f1 | diff - $(SCAN_DIR)/faults/expected.txt \
	    && test $$status = 1 || { echo "scan-sim: the faulty netlist was not caught as expected"; exit 1; }
	@echo "scan-sim: shifting every chain of $(SCAN_NETLIST)"
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(SCAN_VERILOG) tb/scan_shift_tb.sv > $(SCAN_DIR)/files.f
	set -o pipefail; start=$$SECONDS; $(call SCAN_SIM,$(SCAN_DIR),$(CHAINS)) 2>&1 | tee $(SCAN_DIR)/sim.log | grep -v ': warning: '; \
	  status=$$?; echo "scan-sim: exit $$status in $$((SECONDS - start)) s"; exit $$status
	grep -q '^SCAN PASS' $(SCAN_DIR)/sim.log

# Known control outputs after reset, on the RTL and on a netlist (NETLIST, by default the synthesized one)
XCHECK_DIR = $(SIM_DIR)/xcheck
XCHECK_MODELS = tb/models/sg13g2_slgcp_1.sv tb/models/sg13g2_mux2_1.sv $(SIM_MACROS)
XCHECK_RTL_FAULT = tests/cases/xcheck/rtl_fault.txt
XCHECK_NETLIST_FAULT = tests/cases/xcheck/netlist_fault.txt
XCHECK_RTL_SIM = $(SIM_RUN) $(SIM_DEFINES) --top reset_x_tb -f $(1)/files.f
XCHECK_NETLIST_SIM = $(SIM_GATES) --top reset_x_tb -f $(1)/files.f

# Require a failing run that names the fault's output as unknown: directory, fault file
define XCHECK_CAUGHT
status=$$?; echo "$@: faulty run exit $$status"; grep '^xcheck: .* unknown in' $(1)/sim.log; \
  test $$status = 1 && grep -q "^xcheck: $$(awk 'NF && !/^#/ {print $$NF}' $(2)) unknown in" $(1)/sim.log \
  || { echo "$@: the fault of $(2) was not caught"; exit 1; }
endef

.PHONY: xcheck xcheck-netlist
xcheck:
	mkdir -p $(XCHECK_DIR)/rtl_fault
	@echo "xcheck: the RTL with the fault of $(XCHECK_RTL_FAULT) must fail"
	python3 scripts/drop_reset.py --fault $(XCHECK_RTL_FAULT) --design design.json --out $(XCHECK_DIR)/rtl_fault
	printf '%s\n' $$(cat $(XCHECK_DIR)/rtl_fault/files.txt) $(XCHECK_MODELS) tb/reset_x_tb.sv > $(XCHECK_DIR)/rtl_fault/files.f
	$(call XCHECK_RTL_SIM,$(XCHECK_DIR)/rtl_fault) > $(XCHECK_DIR)/rtl_fault/sim.log 2>&1; \
	  $(call XCHECK_CAUGHT,$(XCHECK_DIR)/rtl_fault,$(XCHECK_RTL_FAULT))
	@echo "xcheck: the RTL of design.json"
	printf '%s\n' $(RTL) $(XCHECK_MODELS) tb/reset_x_tb.sv > $(XCHECK_DIR)/files.f
	set -o pipefail; $(call XCHECK_RTL_SIM,$(XCHECK_DIR)) 2>&1 | tee $(XCHECK_DIR)/sim.log | grep -v ': warning: '
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log

xcheck-netlist:
	@test -f $(NETLIST) || { echo "xcheck-netlist: no netlist $(NETLIST)"; exit 1; }
	mkdir -p $(XCHECK_DIR)/netlist_fault
	@echo "xcheck-netlist: $(NETLIST) with the fault of $(XCHECK_NETLIST_FAULT) must fail"
	python3 scripts/drop_reset.py --fault $(XCHECK_NETLIST_FAULT) --netlist $(NETLIST) --out $(XCHECK_DIR)/netlist_fault
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(XCHECK_DIR)/netlist_fault/netlist.v tb/reset_x_tb.sv > $(XCHECK_DIR)/netlist_fault/files.f
	$(call XCHECK_NETLIST_SIM,$(XCHECK_DIR)/netlist_fault) > $(XCHECK_DIR)/netlist_fault/sim.log 2>&1; \
	  $(call XCHECK_CAUGHT,$(XCHECK_DIR)/netlist_fault,$(XCHECK_NETLIST_FAULT))
	@echo "xcheck-netlist: $(NETLIST)"
	mkdir -p $(XCHECK_DIR)/netlist
	printf '%s\n' $(SIM_CELLS) $(SIM_MACROS) $(NETLIST) tb/reset_x_tb.sv > $(XCHECK_DIR)/netlist/files.f
	set -o pipefail; $(call XCHECK_NETLIST_SIM,$(XCHECK_DIR)/netlist) 2>&1 | tee $(XCHECK_DIR)/netlist/sim.log | grep -v ': warning: '
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/netlist/sim.log
